source [file join [file dirname [info script]] plan.tcl]

# rows in a gap narrower than NARROW_GAP between a macro and another macro, the
# notch or the die edge are removed, since cells there are hard to reach and to
# tap. A gap thinner than a row holds none anyway.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set obstacles [concat $macros [list \
  [list $notch_x $notch_y $die_width $die_height] \
  [list -1 0 0 $die_height] [list $die_width 0 [expr {$die_width + 1}] $die_height] \
  [list 0 -1 $die_width 0] [list 0 $die_height $die_width [expr {$die_height + 1}]]]]
set gaps {}
foreach macro $macros {
  lassign $macro mx1 my1 mx2 my2
  foreach obstacle $obstacles {
    lassign $obstacle ox1 oy1 ox2 oy2
    set low [expr {max($my1, $oy1)}]
    set high [expr {min($my2, $oy2)}]
    if {$low < $high} {
      if {$ox1 >= $mx2} {
        lappend gaps [list [expr {$ox1 - $mx2}] $mx2 $low $ox1 $high]
      } elseif {$mx1 >= $ox2} {
        lappend gaps [list [expr {$mx1 - $ox2}] $ox2 $low $mx1 $high]
      }
    }
    set low [expr {max($mx1, $ox1)}]
    set high [expr {min($mx2, $ox2)}]
    if {$low < $high} {
      if {$oy1 >= $my2} {
        lappend gaps [list [expr {$oy1 - $my2}] $low $my2 $high $oy1]
      } elseif {$my1 >= $oy2} {
        lappend gaps [list [expr {$my1 - $oy2}] $low $oy2 $high $my1]
      }
    }
  }
}
foreach gap [lsort -unique $gaps] {
  lassign $gap distance x1 y1 x2 y2
  if {$distance >= $row_height && $distance < $::env(NARROW_GAP)} {
    puts "narrow gap kept free: $x1 $y1 $x2 $y2"
    keep_out $x1 $y1 $x2 $y2
  }
}

# pin faces of the spectrum banks
# Each bank brings its 512 data pins on M4 to its east edge, and the write
# data reaches them from the input register over the bank on M5 and M6, so a
# strip in front of the pins is kept free of cells beyond the halo for the vias
# and the escape wires. The accumulator memories get none, because the channel
# between them holds the accumulator path.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" || [string match *u_acc_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set east [expr {[$box xMax] / double($dbu) + $halo}]
  set low [expr {max(0, [$box yMin] / double($dbu) - $halo)}]
  set high [expr {min($die_height, [$box yMax] / double($dbu) + $halo)}]
  set clear [snap [expr {$east + $::env(PIN_FACE_CLEARANCE)}] $site_width up]
  # a bank turned R0 in the compact derivative has its pins on its west edge
  if {[$inst getOrient] eq "R0"} {
    set clear [expr {[$box xMin] / double($dbu) - $halo}]
    set east [snap [expr {$clear - $::env(PIN_FACE_CLEARANCE)}] $site_width]
  }

  # the strip ends at the halo of a memory in its way, u_spec_hi above the
  # low pair
  foreach other $macros {
    lassign $other ox1 oy1 ox2 oy2
    if {$ox1 < $clear && $ox2 > $east && $oy1 < $high && $oy2 > $low} {
      if {$oy1 + $oy2 > ([$box yMin] + [$box yMax]) / double($dbu)} {
        set high [expr {min($high, $oy1 - $halo)}]
      } else {
        set low [expr {max($low, $oy2 + $halo)}]
      }
    }
  }
  puts [format "pin face kept free: %.3f %.3f %.3f %.3f" $east $low $clear $high]
  keep_out $east $low $clear $high
}

# taps and end caps
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo \
  -halo_width_y $halo
