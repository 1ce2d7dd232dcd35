# hold buffers of a finished layout by the clock branches of the paths they pad
foreach file $::env(HOLD_LIBERTY) {
  read_liberty $file
}
read_db $::env(HOLD_DB)
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set block [ord::get_db_block]

proc is_hold {inst} {
  string match hold* [$inst getName]
}

# the clock gate above a register, or the clock port where no gate stands between
proc branch_of {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    set clock [$inst findITerm clk]
  }
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return none
  }
  set net [$clock getNet]
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set input [$cell findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return none
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# early and late clock arrival of a register
proc arrival_of {inst} {
  foreach name {CLK clk} {
    set pin [sta::find_pin "[$inst getName]/$name"]
    if {$pin ne "NULL" && $pin ne ""} {
      return [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
  }
  return {}
}

# The class follows flow/hold_classes.tcl: the pins that a chain feeds, memory before scan before input before
# functional, and input where the chain hangs behind a port.
proc chain_class {first last} {
  set from_port 0
  set head $first
  while {1} {
    set net [[$head findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      set from_port 1
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set head [$driver getInst]
    if {![is_hold $head] && ![string match input* [$head getName]]} {
      break
    }
  }
  set classes {}
  set frontier [list $first]
  while {[llength $frontier]} {
    set frontier [lassign $frontier current]
    foreach sink [[[$current findITerm Y] getNet] getITerms] {
      if {[$sink getIoType] ne "INPUT"} {
        continue
      }
      set next [$sink getInst]
      if {[is_hold $next]} {
        lappend frontier $next
      } elseif {[[$next getMaster] isBlock]} {
        lappend classes memory
      } elseif {[[$sink getMTerm] getName] eq "SI"} {
        lappend classes scan
      } elseif {$from_port} {
        lappend classes input
      } else {
        lappend classes functional
      }
    }
  }
  foreach class {memory scan input functional} {
    if {$class in $classes} {
      return $class
    }
  }
  return functional
}

# chains of hold buffers, each from its first buffer
set groups [dict create]
set totals [dict create scan 0 memory 0 input 0 functional 0]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [is_hold [$driver getInst]]} {
    continue
  }
  set length 1
  set last $inst
  set more 1
  while {$more} {
    set more 0
    foreach sink [[[$last findITerm Y] getNet] getITerms] {
      if {[$sink getIoType] eq "INPUT" && [is_hold [$sink getInst]]} {
        set last [$sink getInst]
        incr length
        set more 1
        break
      }
    }
  }
  set class [chain_class $inst $last]
  dict incr totals $class $length

  # worst hold path through the chain
  set path [lindex [find_timing_paths -through [sta::find_pin "[$last getName]/Y"] -path_delay min \
    -group_path_count 1 -endpoint_path_count 1] 0]
  set launch port
  set capture none
  set skews {}
  if {$path ne ""} {
    set start [$block findITerm [get_full_name [get_property $path startpoint]]]
    set end [$block findITerm [get_full_name [get_property $path endpoint]]]
    if {$end ne "NULL"} {
      set capture [branch_of [$end getInst]]
      set capture_arrival [arrival_of [$end getInst]]
    }
    if {$start ne "NULL"} {
      set launch [branch_of [$start getInst]]
      set launch_arrival [arrival_of [$start getInst]]
      if {$end ne "NULL" && [llength $launch_arrival] == 2 && [llength $capture_arrival] == 2} {
        lassign $launch_arrival launch_early launch_late
        lassign $capture_arrival capture_early capture_late
        set skews [list [expr {($capture_early + $capture_late - $launch_early - $launch_late) / 2}] \
          [expr {$capture_late - $launch_early}]]
      }
    }
  }
  set key [list $class $launch $capture]
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 0 {} {}]
  }
  lassign [dict get $groups $key] buffers chains nominal checked
  if {[llength $skews]} {
    lappend nominal [lindex $skews 0]
    lappend checked [lindex $skews 1]
  }
  dict set groups $key [list [expr {$buffers + $length}] [incr chains] $nominal $checked]
}

# report
# Skew is the capturing register's clock arrival less the launching one's: nominal from midway arrivals, and as the
# hold check takes it, the late capture less the early launch before the credit for their common clock path.
set report [open $::env(HOLD_REPORT) w]
set total 0
dict for {class count} $totals {
  incr total $count
}
puts $report "hold buffers $total: [join [lmap class {scan memory input functional} {format "%s %d" $class [dict get $totals $class]}] {, }]"
puts $report [format "%-10s %7s %6s %8s %8s  %s" class buffers chains nominal checked "launching branch -> capturing branch"]
set rows {}
dict for {key value} $groups {
  lappend rows [concat $key $value]
}
proc mean {values} {
  expr {[llength $values] ? [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] : "-"}
}
set small [dict create]
foreach row [lsort -index 3 -integer -decreasing $rows] {
  lassign $row class launch capture buffers chains nominal checked
  if {$buffers < 5} {
    lassign [expr {[dict exists $small $class] ? [dict get $small $class] : {0 0 0 {} {}}}] groups_small sum chain_sum \
      nominal_all checked_all
    dict set small $class [list [incr groups_small] [incr sum $buffers] [incr chain_sum $chains] \
      [concat $nominal_all $nominal] [concat $checked_all $checked]]
    continue
  }
  puts $report [format "%-10s %7d %6d %8s %8s  %s -> %s" $class $buffers $chains [mean $nominal] [mean $checked] \
    [string map {\\ {}} $launch] [string map {\\ {}} $capture]]
}
dict for {class value} $small {
  lassign $value groups_small sum chain_sum nominal_all checked_all
  puts $report [format "%-10s %7d %6d %8s %8s  pairs of branches under 5 buffers each: %d" $class $sum \
    $chain_sum [mean $nominal_all] [mean $checked_all] $groups_small]
}
close $report
