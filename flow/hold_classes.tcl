# hold misses and hold buffers by class of their endpoint
# Sourced from post_cts.tcl with hold_stage set to "before" or "after" the
# repair. A path ends at a scan flop's SI pin (scan) or a memory pin (memory),
# or starts at an input port (input), or is an other path between registers
# (functional).
proc hold_class {pin from_port} {
  set inst [$pin getInst]
  if {[[$inst getMaster] isBlock]} {
    return memory
  }
  if {[[$pin getMTerm] getName] eq "SI"} {
    return scan
  }
  if {$from_port} {
    return input
  }
  return functional
}

proc hold_report_line {text} {
  global hold_report
  puts "hold classes: $text"
  puts $hold_report $text
}

set block [ord::get_db_block]
set ::hold_report [open $::env(REPORTS_DIR)/hold_classes_$hold_stage.rpt w]
estimate_parasitics -placement

# failing endpoints, with the worst path of each class
set counts [dict create scan 0 memory 0 input 0 functional 0]
set worst [dict create]
set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
foreach path $paths {
  set endpoint [get_property $path endpoint]
  set slack [get_property $path slack]
  set pin [$block findITerm [get_full_name $endpoint]]
  if {$pin eq "NULL"} {
    continue
  }
  set from_port [expr {[$block findBTerm [get_full_name [get_property $path startpoint]]] ne "NULL"}]
  set class [hold_class $pin $from_port]
  dict incr counts $class
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack [get_full_name [get_property $path startpoint]] [get_full_name $endpoint]]
  }
}
hold_report_line "$hold_stage repair: [llength $paths] endpoints below 0 ps hold slack"
foreach class {scan memory input functional} {
  set line [format "  %-10s %6d endpoints" $class [dict get $counts $class]]
  if {[dict exists $worst $class]} {
    lassign [dict get $worst $class] slack from to
    append line [format ", worst %.1f ps from %s to %s" $slack $from $to]
  }
  hold_report_line $line
}

# hold buffers by the class of the pins they feed, through chains of them
if {$hold_stage in {after final}} {
  set buffers [dict create scan {} memory {} input {} functional {}]
  set area 0.0
  set total 0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    incr total
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
    # the driver ahead of the chain of hold buffers
    set head $inst
    set from_port 0
    while {1} {
      set net [[$head findITerm A] getNet]
      if {[llength [$net getBTerms]] > 0} {
        set from_port 1
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set head [$driver getInst]
      # port buffers stand between an input and its hold buffers
      if {![string match hold* [$head getName]] && ![string match input* [$head getName]]} {
        break
      }
    }
    set classes {}
    set frontier [list $inst]
    set seen {}
    while {[llength $frontier]} {
      set frontier [lassign $frontier current]
      foreach iterm [$current getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach sink [[$iterm getNet] getITerms] {
          if {[$sink getIoType] ne "INPUT"} {
            continue
          }
          set next [$sink getInst]
          if {[string match hold* [$next getName]]} {
            if {[$next getName] ni $seen} {
              lappend seen [$next getName]
              lappend frontier $next
            }
          } else {
            lappend classes [hold_class $sink $from_port]
          }
        }
      }
    }
    # a buffer that feeds several classes counts under the first of them
    foreach class {memory scan input functional} {
      if {$class in $classes} {
        dict lappend buffers $class [$inst getName]
        break
      }
    }
  }
  hold_report_line [format "hold buffers: %d, %.1f um2" $total $area]
  foreach class {scan memory input functional} {
    hold_report_line [format "  %-10s %6d buffers" $class [llength [dict get $buffers $class]]]
  }
}
close $::hold_report
