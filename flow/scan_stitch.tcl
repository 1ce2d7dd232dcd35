if {$::env(SPARE_GROUPS) > 0} {
  source [file join [file dirname [info script]] spares.tcl]
}
set block [ord::get_db_block]
set chain_count 16
set chain_limit 500

# a chain may not end on these, since the scan output would then load a
# synchronizer stage that must feed only its own next stage, or take its
# timing from a spare flop, whose gate is held off in the functional mode
set last_forbidden {*stage1_q* *reset_sync* spare_*}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "no clock port found behind [$inst getName]"
}

proc remove_dead_drivers {net} {
  global block
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      return
    }
    set driver [$iterm getInst]
  }
  set inputs {}
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_drivers $input
  }
}

# flops by clock, a synchronizer's second stage riding behind its first
set flops {}
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] $inst
    dict set registers [regsub {\$.*$} [$inst getName] ""] $inst
  }
}
set groups {}
dict for {name inst} $flops {
  set register [regsub {\$.*$} $name ""]
  if {[string match *stage2_q* $register] && [dict exists $registers [string map {stage2_q stage1_q} $register]]} {
    continue
  }
  set box [$inst getBBox]
  set unit [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  set second [string map {stage1_q stage2_q} $register]
  if {[string match *stage1_q* $register] && [dict exists $registers $second]} {
    lappend unit [dict get $registers $second]
  }
  dict lappend groups [clock_root $inst] $unit
}

# chains per clock, in proportion to its flops
set total [dict size $flops]
set sizes {}
set shares {}
dict for {clock units} $groups {
  set size 0
  foreach unit $units {
    incr size [expr {[llength $unit] - 2}]
  }
  dict set sizes $clock $size
  dict set shares $clock [expr {max(int(ceil($size / double($chain_limit))), \
    int(round($chain_count * $size / double($total))))}]
}
while {[tcl::mathop::+ {*}[dict values $shares]] != $chain_count} {
  set excess [expr {[tcl::mathop::+ {*}[dict values $shares]] > $chain_count}]
  set pick ""
  dict for {clock share} $shares {
    set load [expr {[dict get $sizes $clock] / double($share)}]
    if {$excess && $share > ceil([dict get $sizes $clock] / double($chain_limit))} {
      if {$pick eq "" || $load < $best} {
        set pick $clock
        set best $load
      }
    } elseif {!$excess && ($pick eq "" || $load > $best)} {
      set pick $clock
      set best $load
    }
  }
  if {$pick eq ""} {
    error "$total flops do not fit $chain_count chains of $chain_limit"
  }
  dict incr shares $pick [expr {$excess ? -1 : 1}]
}

# each chain takes a vertical stripe of its clock's flops and runs north in the
# stripe's west half and back south in its east half, so that both ends lie
# near the scan ports on the south edge
set chains {}
dict for {clock units} $groups {
  set share [dict get $shares $clock]
  set target [expr {int(ceil([dict get $sizes $clock] / double($share)))}]
  set stripes {}
  set stripe {}
  set filled 0
  foreach unit [lsort -real -index 0 $units] {
    if {$filled + [llength $unit] - 2 > $target && [llength $stripes] < $share - 1} {
      lappend stripes $stripe
      set stripe {}
      set filled 0
    }
    lappend stripe $unit
    incr filled [expr {[llength $unit] - 2}]
  }
  lappend stripes $stripe
  foreach stripe $stripes {
    set half [expr {[llength $stripe] / 2}]
    set west [lsort -real -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set east [lsort -real -decreasing -index 1 [lrange $stripe $half end]]
    set units [concat $west $east]
    for {set turn 0} {$turn < [llength $units]} {incr turn} {
      set last [[lindex $units end end] getName]
      set forbidden 0
      foreach pattern $last_forbidden {
        if {[string match $pattern $last]} {
          set forbidden 1
        }
      }
      if {!$forbidden} {
        break
      }
      set units [linsert [lrange $units 0 end-1] 0 [lindex $units end]]
    }
    set order {}
    foreach unit $units {
      lappend order {*}[lrange $unit 2 end]
    }
    set box [[lindex $order 0] getBBox]
    lappend chains [list [$box xMin] $clock $order]
  }
}

# stitch, chain 0 starting furthest west
set scan_enable [[$block findBTerm scan_en] getNet]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-5s %-8s %6s  %-48s %s" chain clock length first last]
set index 0
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain x clock order
  set input [$block findBTerm scan_in\[$index\]]
  set port_net [$input getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block scan_in\[$index\]]
    $input connect $port_net
  }

  # every scan input enters through a buffer beside its pin
  set first_flop [lindex $order 0]
  set buffer [odb::dbInst_create $block $port_buffer scan_in_buffer_$index]
  [$buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block scan_in_net_$index]
  [$buffer findITerm Y] connect $previous
  foreach power {VDD VSS} {
    set supply [[$first_flop findITerm $power] getNet]
    if {$supply ne "NULL"} {
      [$buffer findITerm $power] connect $supply
    }
  }
  set pin_box [$input getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {max([$pin_box xMin], [$core xMin])}] [expr {max([$pin_box yMin], [$core yMin])}]
  $buffer setPlacementStatus PLACED

  foreach inst $order {
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_qn]
      [$inst findITerm QN] connect $previous
    }
  }
  set output [$block findBTerm scan_out\[$index\]]
  set old [$output getNet]
  $output disconnect
  if {$old ne "NULL"} {
    remove_dead_drivers $old
  }

  # a buffer beside the last flop drives the port, whose load would otherwise
  # sit on that flop's functional net
  set last_flop [lindex $order end]
  set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$index]
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block scan_out_net_$index]
  [$buffer findITerm Y] connect $port_net
  $output connect $port_net
  foreach power {VDD VSS} {
    set supply [[$last_flop findITerm $power] getNet]
    if {$supply ne "NULL"} {
      [$buffer findITerm $power] connect $supply
    }
  }
  $buffer setLocation {*}[$last_flop getLocation]
  $buffer setPlacementStatus PLACED
  puts $report [format "%-5d %-8s %6d  %-48s %s" $index $clock [llength $order] \
    [string map {\\ ""} [[lindex $order 0] getName]] [string map {\\ ""} [[lindex $order end] getName]]]
  incr index
}
close $report
puts "scan stitch: $total flops in $index chains, report in $::env(REPORTS_DIR)/scan_chains.rpt"
