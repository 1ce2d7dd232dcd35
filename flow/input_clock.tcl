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

  # a gated memory's branch is no tap, since a load there would move the
  # memory's clock after its tap was chosen
  if {$::env(MEMORY_CLOCK_GATED)} {
    set input_taps [lsearch -all -inline -not -glob -index 0 $input_taps *_clock_tap*]
  }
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
    lassign [[$gate findITerm CLK] getAvgXY] found x y

    # A buffer at the tap drives the wire to the gate. Hung on a far leaf net
    # without it, the gate saw a slow edge that the placement estimate missed,
    # and global routing found it some 20 ps later. The tap is wanted about one
    # buffer and its wire, 25 ps, ahead of the gate.
    set wanted [expr {[get_property $clock_input arrival_max_rise] - ($before - $input_target) - 25}]
    set choices [candidates $input_taps {} [expr {$x / 1000.0}] [expr {$y / 1000.0}] $wanted 8]
    set label [lindex [split $gate_name .] 1]
    set head [insert_buffer -buffer_cell [lindex $sizes end-1] -load_pins $clock_input \
      -buffer_name ${label}_clock_tap -net_name ${label}_clock_tap]

    # taps, then every size of buffer and of gate at the best three
    set tried {}
    foreach choice $choices {
      lassign $choice cost net tap_x tap_y
      move_head $head $net $tap_x $tap_y
      lappend tried [list [expr {abs([sink_mean $sinks] - $input_target)}] $net $tap_x $tap_y]
    }
    set best ""
    foreach trial [lrange [lsort -real -index 0 $tried] 0 2] {
      lassign $trial error net tap_x tap_y
      move_head $head $net $tap_x $tap_y
      foreach buffer $sizes {
        replace_cell $head $buffer
        foreach cell $::env(INPUT_CLOCK_GATES) {
          replace_cell $gate $cell
          estimate_parasitics -placement
          set error [expr {abs([sink_mean $sinks] - $input_target)}]
          if {$best eq "" || $error < [lindex $best 0]} {
            set best [list $error $net $tap_x $tap_y $buffer $cell]
          }
        }
      }
    }
    lassign $best error net tap_x tap_y buffer cell
    replace_cell $head $buffer
    replace_cell $gate $cell
    move_head $head $net $tap_x $tap_y
    puts [format "input clock: %s from %s through %s and %s, %d registers %.1f ahead of the register mean (%.1f before)" \
      $gate_name $net $buffer $cell [llength $sinks] [expr {$mean - [sink_mean $sinks]}] [expr {$mean - $before}]]
  }
}
