# input register clocks
# The stream's budgets count from the register nearest the mean arrival. Its
# early clock path parts from the input register's late one after the first
# buffers of the tree, so at the fast corner the derates alone asked about
# 20 ps of delay on each of the 256 stream bits. The gates of the input
# register and of the previous-beat register, which it feeds, are taken to an
# earlier pin of the ungated tree and sized, so that their registers are
# clocked INPUT_CLOCK_LEAD ahead of the register mean. Nothing changes at a
# lead of 0.
proc sink_mean {sinks} {
  set total 0.0
  foreach pin $sinks {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $sinks]}
}

if {$::env(INPUT_CLOCK_LEAD) > 0} {
  set input_target [expr {$mean - $::env(INPUT_CLOCK_LEAD)}]
  set input_taps [ungated_taps $block]
  foreach gate_name {u_capture.u_in_gate.u_icg u_capture.u_prev_gate.u_icg} {
    set gate [$block findInst $gate_name]

    # registers under the gate, through the buffers of its branch
    set sinks {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        if {[is_buffer $inst]} {
          lappend nets [[$inst findITerm Y] getNet]
        } else {
          lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
    set clock_input [get_pins $gate_name/CLK]
    set before [sink_mean $sinks]
    set wanted [expr {[get_property $clock_input arrival_max_rise] - ($before - $input_target)}]
    lassign [[$gate findITerm CLK] getAvgXY] found x y
    set choices [candidates $input_taps {} [expr {$x / 1000.0}] [expr {$y / 1000.0}] $wanted 8]

    # taps, then every size of gate at the best three
    set old_net [get_full_name [get_nets -of_objects $clock_input]]
    set tried {}
    foreach choice $choices {
      lassign $choice cost net
      disconnect_pin [get_full_name [get_nets -of_objects $clock_input]] $clock_input
      connect_pin $net $clock_input
      estimate_parasitics -placement
      lappend tried [list [expr {abs([sink_mean $sinks] - $input_target)}] $net]
    }
    set best [list [expr {abs($before - $input_target)}] $old_net [[$gate getMaster] getName]]
    foreach trial [lrange [lsort -real -index 0 $tried] 0 2] {
      lassign $trial error net
      disconnect_pin [get_full_name [get_nets -of_objects $clock_input]] $clock_input
      connect_pin $net $clock_input
      foreach cell $::env(INPUT_CLOCK_GATES) {
        replace_cell $gate $cell
        estimate_parasitics -placement
        set error [expr {abs([sink_mean $sinks] - $input_target)}]
        if {$error < [lindex $best 0]} {
          set best [list $error $net $cell]
        }
      }
    }
    lassign $best error net cell
    disconnect_pin [get_full_name [get_nets -of_objects $clock_input]] $clock_input
    connect_pin $net $clock_input
    replace_cell $gate $cell
    detailed_placement
    estimate_parasitics -placement
    puts [format "input clock: %s from %s through %s, %d registers %.1f ahead of the register mean (%.1f before)" \
      $gate_name $net $cell [llength $sinks] [expr {$mean - [sink_mean $sinks]}] [expr {$mean - $before}]]
  }
}
