set block [ord::get_db_block]
set routed $::env(RESULTS_DIR)/5_route.odb
set repaired $::env(RESULTS_DIR)/6_1_fill.odb
set report_file $::env(REPORTS_DIR)/6_eco.rpt

# The finish stage has already copied the routed database to 6_1_fill.odb. The copy is deleted and written again
# only at the end, so that a failed ECO leaves no database that the final report would take.
file delete $repaired

set sdc $::env(FLOW_SDC_FILE)
if {[env_var_exists_and_non_empty ECO_TEST_SDC]} {
  set sdc $::env(ECO_TEST_SDC)
}
set_dont_use $::env(DONT_USE_CELLS)

# The routed wires are extracted with the flow's rules, and every corner reads the same file. The constraints are
# read afterwards, because their port budgets count from the arrivals on the built tree.
proc time_routed {sdc} {
  set spef $::env(RESULTS_DIR)/6_eco.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  file delete $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

proc measure {} {
  set figures {}
  foreach corner $::env(CORNERS) {
    dict set figures "setup WNS $corner" [worst_slack -max -corner $corner]
    dict set figures "setup TNS $corner" [total_negative_slack -max -corner $corner]
    dict set figures "hold WNS $corner" [worst_slack -min -corner $corner]
    dict set figures "hold TNS $corner" [total_negative_slack -min -corner $corner]
  }
  dict set figures "slew violations" [sta::max_slew_violation_count]
  dict set figures "capacitance violations" [sta::max_capacitance_violation_count]
  dict set figures "fanout violations" [sta::max_fanout_violation_count]
  return $figures
}

# a slack fails below the stage's margin for its kind
proc failures {figures} {
  set failed {}
  dict for {name value} $figures {
    set margin 0
    if {[string match "setup WNS*" $name]} {
      set margin $::env(ECO_SETUP_MARGIN)
    } elseif {[string match "hold WNS*" $name]} {
      set margin $::env(ECO_HOLD_MARGIN)
    }
    if {([string match *WNS* $name] && $value < $margin) || ([string match *violations $name] && $value > 0)} {
      lappend failed $name
    }
  }
  return $failed
}

proc cell_state {inst} {
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  list [[$inst getMaster] getName] [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] \
    [$inst getOrient]
}

proc count_fill {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      incr count
    }
  }
  return $count
}

# Cells are kept by name with master, location and orientation, fill and decap cells left out, since they are
# removed and placed again. Nets are kept with their pins and a digest of their wire.
proc snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      dict set cells [$inst getName] [cell_state $inst]
    }
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    set wire [$net getWire]
    set digest {}
    if {$wire ne "NULL"} {
      for {set index 0} {$index < [$wire length]} {incr index} {
        append digest [$wire getOpcode $index] . [$wire getData $index] " "
      }
    }
    dict set nets [$net getName] [list [lsort $pins] $digest]
  }
  list $cells $nets
}

proc format_figure {value} {
  if {[string is integer -strict $value]} {
    return $value
  }
  if {$value == 0} {
    return 0.0
  }
  format %+.1f $value
}

# state before
time_routed $sdc
set before [measure]
set failed [failures $before]
set after $before
set changes {}

if {![llength $failed]} {
  puts "eco: every check met, no repair"
  exec cp $routed $repaired
} else {
  puts "eco: repair for [join $failed {, }]"
  lassign [snapshot $block] cells_before nets_before
  set fill_before [count_fill $block]

  # repair
  remove_fillers
  global_route -start_incremental
  repair_design_helper
  repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

  # legalize new and resized cells only
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_route -end_incremental

  # changed cells
  lassign [snapshot $block] cells_after nets_after
  set changed {}
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
      lappend changes [list added $name [lindex $state 0] {*}[lrange $state 1 2]]
      dict set changed $name 1
      continue
    }
    set old [dict get $cells_before $name]
    if {[lindex $old 0] ne [lindex $state 0]} {
      lappend changes [list resized $name [lindex $old 0] [lindex $state 0]]
      dict set changed $name 1
    }
    if {[lrange $old 1 end] ne [lrange $state 1 end]} {
      lappend changes [list moved $name {*}[lrange $old 1 2] {*}[lrange $state 1 2]]
      dict set changed $name 1
    }
  }
  dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
      lappend changes [list removed $name [lindex $state 0]]
    }
  }

  # Every net whose pins changed or moved loses its wire and is routed again from its new guides.
  set touched {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $nets_after $name]} {
      continue
    }
    set moved 0
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} {
        set moved 1
        break
      }
    }
    if {$moved || ![dict exists $nets_before $name]
        || [lindex [dict get $nets_before $name] 0] ne [lindex [dict get $nets_after $name] 0]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set touched $name 1
    }
  }
  puts "eco: [dict size $touched] nets to route again"

  # routing
  set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt
  set route_args [list -output_drc $drc_report -verbose 1]
  if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$route_args
  if {[file exists $drc_report] && [file size $drc_report] > 0} {
    error "eco: detailed routing left violations, listed in $drc_report"
  }
  if {![design_is_routed]} {
    error "eco: nets are left unrouted"
  }
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log]
  if {$antennas > 0} {
    error "eco: $antennas antenna violations"
  }
  filler_placement $::env(ECO_FILL_CELLS)
  global_connect
  check_placement

  # The router also moves wires of other nets to make way, so every wire is compared with its digest.
  set nets_routed [lindex [snapshot $block] 1]
  dict for {name state} $nets_routed {
    if {[dict exists $touched $name]} {
      lappend changes [list rerouted $name]
    } elseif {![dict exists $nets_before $name] || [lindex [dict get $nets_before $name] 1] ne [lindex $state 1]} {
      lappend changes [list displaced $name]
    }
  }
  set fill_after [count_fill $block]

  orfs_write_db $repaired
  time_routed $sdc
  set after [measure]
}

# report
set kinds {added removed resized moved rerouted displaced}
set counts {}
foreach kind $kinds {
  dict set counts $kind 0
}
foreach change $changes {
  dict incr counts [lindex $change 0]
}
set report [open $report_file w]
puts $report "ECO stage on [file tail $routed] with [file tail $sdc] and parasitics from [file tail $::env(RCX_RULES)]"
puts $report ""
puts $report "Slacks are in ps."
puts $report [format "%-30s %10s %10s" figure before after]
dict for {name value} $before {
  puts $report [format "%-30s %10s %10s" $name [format_figure $value] [format_figure [dict get $after $name]]]
}
puts $report ""
if {![llength $failed]} {
  puts $report "repair: none, every check was met"
  puts $report "changes: none, [file tail $repaired] is a copy of [file tail $routed]"
} else {
  puts $report "repair: for [join $failed {, }]"
  puts $report "changes: [join [lmap {kind count} $counts {string cat "$count $kind"}] {, }]"
  puts $report "fill and decap cells: $fill_before before, $fill_after after"
  puts $report "routing: 0 violations, 0 antenna violations, every net routed"
  set left [failures $after]
  if {[llength $left]} {
    puts $report "still failing: [join $left {, }]"
  }
  puts $report ""
  puts $report "Lines below, positions in um:"
  puts $report "  added NAME MASTER X Y"
  puts $report "  removed NAME MASTER"
  puts $report "  resized NAME OLD_MASTER MASTER"
  puts $report "  moved NAME OLD_X OLD_Y X Y"
  puts $report "  rerouted NET, whose pins changed or moved"
  puts $report "  displaced NET, whose wire the router moved to make way"
  foreach kind $kinds {
    foreach change [lsort -index 1 [lsearch -all -inline -index 0 $changes $kind]] {
      puts $report [join $change " "]
    }
  }
}
close $report
puts "eco: [expr {[llength $failed] ? "repaired, [llength $changes] changes" : "no change"}], see $report_file"
