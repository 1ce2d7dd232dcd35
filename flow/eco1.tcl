source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco1_start.odb 5_eco1_start.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report_file $::env(REPORTS_DIR)/5_eco1.rpt
set changes {}

source $::env(ECO1_PATCH)

# the global route records the routed state, so that only changed nets are routed again
source $::env(FASTROUTE_TCL)
global_route -start_incremental

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: the layout has no cell $name"
  }
  return $inst
}

proc net_at {inst pin} {
  set net [[find_inst $inst] findITerm $pin]
  if {$net eq "NULL" || [set net [$net getNet]] eq "NULL"} {
    error "eco1: $inst/$pin is not connected in the layout"
  }
  return $net
}

# an input port is taken behind the buffer that the flow put at its pin
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco1: no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set load [lindex $loads 0]
    if {[string match BUF* [[[$load getInst] getMaster] getName]] && [$load isInputSignal]} {
      foreach iterm [[$load getInst] getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    lappend ::changes [list net $name]
  }
  return $net
}

# the net a signal of the patch stands for; clock and scan pins are joined later, once the cells are placed
proc resolve {signal} {
  switch [lindex $signal 0] {
    new { return [new_net [lindex $signal 1]] }
    existing { return [net_at [lindex $signal 1] [lindex $signal 2]] }
    port { return [port_net [lindex $signal 1]] }
    default { return {} }
  }
}

# existing nets are found before any pin moves
set pending {}
foreach entry $eco_reconnect {
  lassign $entry name pin signal
  set iterm [[find_inst $name] findITerm $pin]
  lappend pending [list $iterm [$iterm getNet] [resolve $signal]]
}

# new cells
# Flops come as their scan twins, as the flow swapped them after the floorplan.
remove_fillers
set new_cells {}
set deferred {}
set scan_flops {}
# Registers take their names from the patched netlist, with the brackets escaped as the database keeps them, so
# that the layout's readers do not take an index for a bus bit.
foreach entry [concat $eco_cells [lmap register $eco_registers {
  lassign $register name master connections
  list [string map {[ \\[ ] \\]} $name] $master $name $connections
}]] {
  lassign $entry name master source connections
  if {[regexp {^DFFHQNx([1-4])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    set master SDFHx${drive}_ASAP7_75t_$vt
  }
  # A new clock gate drives its registers without a tree below it, so it gets the drive that the tree's
  # buffers would give.
  if {[regexp {^ICGx1_ASAP7_75t_(\w+)$} $master -> vt]} {
    set master ICGx3_ASAP7_75t_$vt
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco1: cannot create $name of $master"
  }
  lappend new_cells $inst
  lappend changes [list patched $name $master $source]
  if {[string match SDF* $master]} {
    lappend scan_flops $inst
  }
  foreach connection $connections {
    lassign $connection pin signal
    set net [resolve $signal]
    if {$net eq {}} {
      lappend deferred [list $inst $pin $signal]
    } else {
      [$inst findITerm $pin] connect $net
    }
  }
}

# targets take their new inputs
set old_nets {}
foreach entry $pending {
  lassign $entry iterm old new
  $iterm disconnect
  $iterm connect $new
  lappend old_nets $old
  lappend changes [list reconnected [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$old getName] [$new getName]]
}

# dead logic of the replaced inputs
# A cell goes once no output of it has a load left, and the nets at its inputs are looked at again. Nets that lose
# a pin but stay are routed again.
set lost_pin {}
set queue [lmap net $old_nets {$net getName}]
while {[llength $queue]} {
  set name [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  dict set lost_pin $name 1
  if {[llength [$net getBTerms]]} {
    continue
  }
  set driver {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} {
    continue
  }
  if {$driver eq {}} {
    lappend changes [list net_removed $name]
    odb::dbNet_destroy $net
    continue
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG|fakeram)} $master]} {
    continue
  }
  set used 0
  set inputs {}
  set outputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs [$other getName]
      if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]]} {
        set used 1
      }
    } else {
      lappend inputs [$other getName]
    }
  }
  if {$used} {
    continue
  }
  lappend changes [list removed [$driver getName] $master]
  odb::dbInst_destroy $driver
  foreach output $outputs {
    set other [$block findNet $output]
    if {$other ne "NULL" && [llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
      lappend changes [list net_removed $output]
      odb::dbNet_destroy $other
    }
  }
  lappend queue {*}$inputs
}

# first positions
# A new cell starts at the mean of the pins on its nets and settles as its neighbours do, with the placed cells
# as anchors.
set position {}
foreach inst $new_cells {
  dict set position [$inst getName] [list 0 0]
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $position [$neighbour getName]]} {
          if {$round == 0} {
            continue
          }
          lassign [dict get $position [$neighbour getName]] x y
        } else {
          lassign [location $neighbour] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_cells {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# clock and scan pins
# A new flop or gate takes the clock net of the nearest register that shares its clock in the patched netlist, so
# that it hangs on a leaf of the built tree. Scan enables come from the nearest flop or gate of the same kind.
proc nearest {inst candidates} {
  set here [location $inst]
  set best {}
  foreach candidate $candidates {
    set d [distance $here [location $candidate]]
    if {$best eq {} || $d < $best_distance} {
      set best $candidate
      set best_distance $d
    }
  }
  return $best
}

foreach entry $deferred {
  lassign $entry inst pin signal
  set master [[$inst getMaster] getName]
  if {[lindex $signal 0] eq "clock"} {
    set sibling [nearest $inst [lmap name [lrange $signal 1 end] {find_inst $name}]]
    [$inst findITerm $pin] connect [[$sibling findITerm $pin] getNet]
    lappend changes [list clocked [$inst getName] [[[$sibling findITerm $pin] getNet] getName] [$sibling getName]]
  } elseif {$pin eq "SE" && [string match ICG* $master]} {
    set gates {}
    foreach other [$block getInsts] {
      if {[string match ICG* [[$other getMaster] getName]] && $other ne $inst && [[$other findITerm SE] getNet] ne "NULL"} {
        lappend gates $other
      }
    }
    set sibling [nearest $inst $gates]
    [$inst findITerm SE] connect [[$sibling findITerm SE] getNet]
  } elseif {$pin eq "SI"} {
    lappend scan_flops $inst
  }
}

# scan chains
# The chains are traced from their inputs, so that each flop knows its chain. A new flop goes into the chain of the
# nearest flop on the same clock, just ahead of it, and takes its scan enable.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
  return {}
}

# the next scan input or scan output behind a net, through the buffers and inverter pairs that repair put on the way
proc next_link {net depth} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  if {$depth > 8} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set found [next_link [$output getNet] [expr {$depth + 1}]]
          if {$found ne {}} {
            return $found
          }
        }
      }
    }
  }
  return {}
}

proc trace_chains {} {
  set chains {}
  for {set index 0} {$index < 16} {incr index} {
    set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while {1} {
      set found [next_link $net 0]
      if {[lindex $found 0] eq "flop"} {
        set flop [lindex $found 1]
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
        if {[llength $flops] > 1000} {
          error "eco1: scan chain $index does not end"
        }
        continue
      }
      if {$found ne [list port "scan_out\[$index\]"]} {
        error "eco1: scan chain $index ends at [$net getName], not at scan_out\[$index\]"
      }
      break
    }
    dict set chains $index $flops
  }
  return $chains
}

set chains [trace_chains]
set chain_of {}
dict for {index flops} $chains {
  foreach flop $flops {
    dict set chain_of [$flop getName] $index
  }
}
set chain_clock {}
dict for {index flops} $chains {
  dict set chain_clock $index [clock_root [lindex $flops 0]]
}

foreach flop $scan_flops {
  set clock [clock_root $flop]
  set candidates {}
  dict for {index flops} $chains {
    if {[dict get $chain_clock $index] eq $clock && [llength $flops] < 500} {
      lappend candidates {*}$flops
    }
  }
  set ahead [nearest $flop $candidates]
  if {$ahead eq {}} {
    error "eco1: no chain on $clock has room for [$flop getName]"
  }
  set index [dict get $chain_of [$ahead getName]]
  set link [$ahead findITerm SI]
  set net [$link getNet]
  $link disconnect
  [$flop findITerm SI] connect $net
  $link connect [[$flop findITerm QN] getNet]
  [$flop findITerm SE] connect [[$ahead findITerm SE] getNet]
  set flops [dict get $chains $index]
  set slot [lsearch -exact $flops $ahead]
  dict set chains $index [linsert $flops $slot $flop]
  dict set chain_of [$flop getName] $index
  lappend changes [list scan [$flop getName] $index [$ahead getName]]
}

global_connect

# The cells of the 1.0 layout are kept from resizing and moving in the repair that follows, so that timing is mended
# on the new cells and on buffers alone.
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    $inst setDoNotTouch 1
  }
}

# place the new cells alone
# With every placed cell locked, the global placer spreads the new cells into the free sites at the flow's density
# from their first positions, since packed at their anchors they left the router no tracks.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_placement -skip_initial_place -skip_io -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
detailed_placement

# timing of the new logic, on placement estimates with the built clock tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
set setup_margin 0
if {[env_var_exists_and_non_empty ECO_SETUP_MARGIN]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

# Repair may restructure and buffer the new logic, so the new cells are counted again: every cell that is not kept.
set new_cells {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend new_cells $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
set displacement 0.0
foreach inst $new_cells {
  if {![dict exists $position [$inst getName]]} {
    continue
  }
  lassign [dict get $position [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  set displacement [expr {max($displacement, (abs($placed_x - $x) + abs($placed_y - $y)) / $dbu)}]
}

# routing of the touched nets
set touched {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach entry $pending {
  dict set touched [[lindex $entry 2] getName] [lindex $entry 2]
}
dict for {name value} $lost_pin {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
foreach change $changes {
  if {[lindex $change 0] eq "scan"} {
    set ahead [find_inst [lindex $change 3]]
    dict set touched [[[$ahead findITerm SI] getNet] getName] [[$ahead findITerm SI] getNet]
  }
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    odb::dbWire_destroy $wire
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/5_eco1_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
if {[file exists $drc_report] && [file size $drc_report] > 0} {
  error "eco1: detailed routing left violations, listed in $drc_report"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
source [file join [file dirname [info script]] slice_report.tcl]

# report
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  lappend changes [list added [$inst getName] [[$inst getMaster] getName] [format %.3f [expr {double($x) / $dbu}]] \
    [format %.3f [expr {double($y) / $dbu}]]]
}
set counts {}
foreach change $changes {
  dict incr counts [lindex $change 0]
}
set report [open $report_file w]
puts $report "ECO 1 on the routed 1.0 layout, patch [file tail $::env(ECO1_PATCH)]"
puts $report ""
foreach kind {patched added removed reconnected clocked scan net net_removed} {
  puts $report [format "%-12s %6d" $kind [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]]
}
puts $report [format "%-12s %6d" rerouted [dict size $touched]]
puts $report [format "largest move of a new cell in legalization: %.2f um" $displacement]
puts $report ""
puts $report "chain clock    length  first                                            last"
dict for {index flops} $chains {
  puts $report [format "%-5d %-10s %6d  %-48s %s" $index [dict get $chain_clock $index] [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
puts $report ""
foreach change $changes {
  puts $report [join $change " "]
}
dict for {name net} $touched {
  puts $report "rerouted $name"
}
close $report

# the chain table names the flops as the netlist and the DEF readers do, without the database's escapes
set chain_report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $chain_report "chain clock    length  first                                            last"
dict for {index flops} $chains {
  puts $chain_report [format "%-5d %-10s %6d  %-48s %s" $index [dict get $chain_clock $index] [llength $flops] \
    [string map {\\ {}} [[lindex $flops 0] getName]] [string map {\\ {}} [[lindex $flops end] getName]]]
}
close $chain_report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_eco1_start.sdc $::env(RESULTS_DIR)/5_route.sdc
puts "eco1: [dict size $counts] kinds of change, see $report_file"
