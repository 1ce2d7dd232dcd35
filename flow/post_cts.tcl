# memory clocks
# each memory gets a buffer beside its clock pin, driven by a buffer at a pin of
# the ungated tree whose tap and size are tried until the memory is clocked
# MEMORY_CLOCK_LEAD ahead of the register mean, so that hold into the memories
# needs few delay cells
set block [ord::get_db_block]
estimate_parasitics -placement

set arrivals {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set target [expr {$mean - $::env(MEMORY_CLOCK_LEAD)}]
puts [format "memory clock: register mean %.1f, target %.1f" $mean $target]

# pins of the ungated tree
proc is_buffer {inst} {
  get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_buffer
}
proc ungated_taps {block} {
  set taps {}
  set nets [list [$block findNet clk]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || [[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      lappend taps [list [$net getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $arrival]
      if {[is_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $taps
}
set taps [ungated_taps $block]

# nearest pin of each free net, best placed for the wanted arrival first
proc candidates {taps used x y wanted count} {
  set nearest {}
  foreach tap $taps {
    lassign $tap net tap_x tap_y arrival
    if {$net in $used} {
      continue
    }
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {![dict exists $nearest $net] || $distance < [lindex [dict get $nearest $net] 3]} {
      dict set nearest $net [list $net $tap_x $tap_y $distance $arrival]
    }
  }
  set ranked {}
  dict for {net tap} $nearest {
    lassign $tap net tap_x tap_y distance arrival
    lappend ranked [list [expr {abs($arrival - $wanted) + 0.3 * $distance}] {*}$tap]
  }
  lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]
}

proc move_head {head net x y} {
  set input [get_pins [get_full_name $head]/A]
  disconnect_pin [get_full_name [get_nets -of_objects $input]] $input
  connect_pin $net $input
  place_inst -name [get_full_name $head] -location [list $x $y]
  detailed_placement
  estimate_parasitics -placement
}

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend memories $inst
  }
}

# A gated branch is longer by the gate, so the spectrum banks, which are
# clocked furthest ahead, choose their taps first, while the early nets of the
# tree are still free.
if {$::env(MEMORY_CLOCK_GATED)} {
  set spectrum {}
  set accumulator {}
  foreach inst $memories {
    if {[string match u_spec_* [$inst getName]]} {
      lappend spectrum $inst
    } else {
      lappend accumulator $inst
    }
  }
  set memories [concat $spectrum $accumulator]
}

set sizes $::env(MEMORY_CLOCK_TAP_BUFFERS)
set branch 75
set used {}
foreach inst $memories {
  set name [$inst getName]
  set label [lindex [split $name .] 0]
  set clock_pin [get_pins $name/clk]

  # the spectrum banks take their write data from the input registers, the
  # low ones straight, so they keep their lead on them when those are clocked
  # early
  set target [expr {$mean - $::env(MEMORY_CLOCK_LEAD)}]
  if {[string match u_spec_* $name]} {
    set target [expr {$target - $::env(SPECTRUM_CLOCK_LEAD)}]
  }
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set x [expr {$x / 1000.0}]
  set y [expr {$y / 1000.0}]
  set choices [candidates $taps $used $x $y [expr {$target - $branch}] 10]

  lassign [lindex $choices 0] cost net
  if {$::env(MEMORY_CLOCK_GATED)} {
    # the memory's own gate takes the place of the buffer beside the pin
    set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    place_inst -name [$gate getName] -location [list $x $y]
    set branch_input [get_pins [$gate getName]/CLK]
    connect_pin $net $branch_input
  } else {
    connect_pin $net $clock_pin
    set tail [insert_buffer -buffer_cell $::env(MEMORY_CLOCK_BUFFER) -load_pins $clock_pin \
      -location [list $x $y] -buffer_name ${label}_clock -net_name ${label}_clock]
    set branch_input [get_pins [get_full_name $tail]/A]
  }
  set head [insert_buffer -buffer_cell [lindex $sizes end-1] -load_pins $branch_input \
    -buffer_name ${label}_clock_tap -net_name ${label}_clock_tap]

  # The platform keeps clock gates from repair, so the gate is sized here, the
  # smallest whose edge at the memory's pin is within MEMORY_CLOCK_SLEW at the
  # slow corner.
  if {$::env(MEMORY_CLOCK_GATED)} {
    detailed_placement
    foreach cell $::env(MEMORY_CLOCK_GATES) {
      replace_cell $gate $cell
      estimate_parasitics -placement
      set slew [get_property $clock_pin slew_max_rise]
      if {$slew <= $::env(MEMORY_CLOCK_SLEW)} {
        break
      }
    }
    puts [format "memory clock: %s gated by %s, edge %.1f" $name $cell $slew]
  }

  # taps, with a head of middle size
  set tried {}
  foreach choice $choices {
    lassign $choice cost net tap_x tap_y distance tap_arrival
    move_head $head $net $tap_x $tap_y
    set error [expr {abs([get_property $clock_pin arrival_max_rise] - $target)}]
    lappend tried [list $error $net $tap_x $tap_y $tap_arrival]
  }

  # the three closest taps, with every size of head
  set best ""
  foreach trial [lrange [lsort -real -index 0 $tried] 0 2] {
    lassign $trial error net tap_x tap_y tap_arrival
    move_head $head $net $tap_x $tap_y
    foreach cell $sizes {
      replace_cell $head $cell
      detailed_placement
      estimate_parasitics -placement
      set error [expr {abs([get_property $clock_pin arrival_max_rise] - $target)}]
      if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error $net $tap_x $tap_y $tap_arrival $cell]
      }
    }
  }
  lassign $best error net tap_x tap_y tap_arrival cell
  replace_cell $head $cell
  move_head $head $net $tap_x $tap_y
  if {!$::env(MEMORY_CLOCK_SHARED_TAPS)} {
    lappend used $net
  }

  set arrival [get_property $clock_pin arrival_max_rise]
  set branch [expr {$arrival - $tap_arrival}]
  puts [format "memory clock: %s from %s (%.1f) through %s, %.1f ahead of the register mean" \
    $name $net $tap_arrival $cell [expr {$mean - $arrival}]]
}

source [file join [file dirname [info script]] input_clock.tcl]

# trunk of the tree
# The gated memory branches and the input gates hang on the first nets of the
# tree, whose buffers were sized for the registers alone, and in the first
# layout of cde_lp they made the whole tree 11 ps later at SS than release
# 1.1's. Each buffer that drives a branch is sized again for the earliest
# register mean.
if {$::env(MEMORY_CLOCK_GATED)} {
  set trunk {}
  foreach inst [$block getInsts] {
    if {![string match *_clock_tap* [$inst getName]]} {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set buffer [$driver getInst]
    if {[is_buffer $buffer] && ![string match *_clock_tap* [$buffer getName]] && $buffer ni $trunk} {
      lappend trunk $buffer
    }
  }
  set registers [all_registers -clock clk -edge_triggered -clock_pins]
  foreach buffer $trunk {
    set before [sink_mean $registers]
    set best ""
    foreach cell $::env(CTS_BUF_LIST) {
      replace_cell $buffer $cell
      estimate_parasitics -placement
      set trial [sink_mean $registers]
      if {$best eq "" || $trial < [lindex $best 0]} {
        set best [list $trial $cell]
      }
    }
    replace_cell $buffer [lindex $best 1]
    puts [format "trunk: %s now %s, register mean %.1f (%.1f before)" [$buffer getName] [lindex $best 1] \
      [lindex $best 0] $before]
  }
  detailed_placement
  estimate_parasitics -placement
}

# branch heads at the far end of the root's first wire
# In the compact derivative the port lies some 80 um from the tree's first
# branch, and the root's net runs that far before it reaches the tree's own
# buffer. The memory and input branch heads that the steps above hang on that
# net sit at its far end too, the pins nearest their gates, where they load
# the wire about four times over the tree's buffer: the wire's resistance into
# that load made every register some 8 ps later at the fast corner. With
# CLOCK_HEAD_DRIVER, a buffer beside the root, on the port's net, drives the
# heads named in CLOCK_HEAD_DRIVER_HEADS instead, and each of these is sized
# again from CLOCK_HEAD_SIZES to keep its lead on the register mean as tuned
# above. The heads left on the port's net and named in CLOCK_HEAD_FAST_VT take
# the faster Vt at their size, against the port's net's own delay from the new
# load there. The trials and their hold buffers are in the run record of the
# derivative (section Clock bound).
proc branch_sinks {inst} {
  set sinks {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[$load getMaster] getName]
      if {![$iterm isClocked] && ([is_buffer $load] || [string match ICG* $master])} {
        foreach out [$load getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } else {
        lappend sinks [get_pins [$load getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
if {$::env(CLOCK_HEAD_DRIVER) ne ""} {
  set port_net [$block findNet clk]
  set registers [all_registers -clock clk -edge_triggered -clock_pins]
  foreach iterm [$port_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set root [$iterm getInst]
    if {![is_buffer $root] || [string match *_clock_tap* [$root getName]]} {
      continue
    }
    set root_net [[$root findITerm Y] getNet]

    # the named heads on the port's net and on the root's
    set heads {}
    set port_heads {}
    foreach net [list $port_net $root_net] {
      foreach load [$net getITerms] {
        set name [[$load getInst] getName]
        if {[$load getIoType] ne "INPUT" || ![string match *_clock_tap* $name]} {
          continue
        }
        if {[matches_any $name $::env(CLOCK_HEAD_DRIVER_HEADS)]} {
          lappend heads [$load getInst]
          if {$net eq $port_net} {
            lappend port_heads $load
          }
        }
      }
    }
    if {![llength $heads]} {
      continue
    }
    set kept {}
    set root_heads {}
    foreach head $heads {
      set sinks [branch_sinks $head]
      lappend kept [list $head $sinks [sink_mean $sinks]]
      if {[[$head findITerm A] getNet] eq $root_net} {
        lappend root_heads [get_pins [$head getName]/A]
      }
    }

    # the driver beside the root, on the port's net
    set mean_before [sink_mean $registers]
    lassign [[$root findITerm Y] getAvgXY] found x y
    set driver [insert_buffer -buffer_cell $::env(CLOCK_HEAD_DRIVER) -load_pins $root_heads \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clock_head_driver \
      -net_name clock_head_driver]
    set driver_inst [$block findInst [get_full_name $driver]]
    set driver_input [$driver_inst findITerm A]
    $driver_input disconnect
    $driver_input connect $port_net
    set driver_net [[$driver_inst findITerm Y] getNet]
    foreach load $port_heads {
      $load disconnect
      $load connect $driver_net
    }
    detailed_placement
    estimate_parasitics -placement
    set shift [expr {[sink_mean $registers] - $mean_before}]
    puts [format "branch heads: %d heads driven from %s by %s, register mean %.1f (%.1f before)" [llength $heads] \
      [$port_net getName] [get_full_name $driver] [sink_mean $registers] $mean_before]

    # each head sized to keep its lead on the register mean
    foreach entry $kept {
      lassign $entry head sinks was
      set wanted [expr {$was + $shift}]
      set best ""
      foreach cell $::env(CLOCK_HEAD_SIZES) {
        replace_cell $head $cell
        estimate_parasitics -placement
        set error [expr {abs([sink_mean $sinks] - $wanted)}]
        if {$best eq "" || $error < [lindex $best 0]} {
          set best [list $error $cell]
        }
      }
      replace_cell $head [lindex $best 1]
      estimate_parasitics -placement
      puts [format "branch heads: %s now %s, its sinks at %.1f (wanted %.1f, %.1f before)" [$head getName] \
        [lindex $best 1] [sink_mean $sinks] $wanted $was]
    }

    # heads left on the port's net: the faster Vt at their size
    foreach load [$port_net getITerms] {
      set head [$load getInst]
      if {[$load getIoType] ne "INPUT" || ![string match *_clock_tap* [$head getName]]} {
        continue
      }
      if {[matches_any [$head getName] $::env(CLOCK_HEAD_FAST_VT)]} {
        set master [[$head getMaster] getName]
        set fast [string map {_75t_L _75t_SL} $master]
        replace_cell $head $fast
        puts "branch heads: [$head getName] $master now $fast"
      }
    }
    estimate_parasitics -placement
    puts [format "branch heads: register mean %.1f" [sink_mean $registers]]
  }
  detailed_placement
  estimate_parasitics -placement
}

# port budgets count from the built tree, so the constraints are read again
# with the tree in place before timing is repaired
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
if {$::env(SCAN_ORDER_BY_LEAF)} {
  source [file join [file dirname [info script]] scan_restitch.tcl]
}
source [file join [file dirname [info script]] gate_vt.tcl]
set hold_stage before
source [file join [file dirname [info script]] hold_classes.tcl]
set setup_stage tree_built
source [file join [file dirname [info script]] setup_classes.tcl]
if {$::env(MEMORY_CLOCK_GATED)} {
  set memory_stage tree_built
  source [file join [file dirname [info script]] memory_enables.tcl]
}
repair_timing_helper
detailed_placement
set hold_stage after
source [file join [file dirname [info script]] hold_classes.tcl]
set setup_stage tree_repaired
source [file join [file dirname [info script]] setup_classes.tcl]
if {$::env(MEMORY_CLOCK_GATED)} {
  set memory_stage tree_repaired
  source [file join [file dirname [info script]] memory_enables.tcl]
}
