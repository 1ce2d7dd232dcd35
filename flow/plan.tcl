global block dbu
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc snap {value grid {direction down}} {
  set steps [expr {$value / $grid}]
  if {$direction eq "up"} {
    set steps [expr {ceil($steps - 1e-6)}]
  } else {
    set steps [expr {floor($steps + 1e-6)}]
  }
  return [expr {round($steps * $grid * 1000) / 1000.0}]
}

# die and grids
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# macros sit on a row boundary and on the M4 pitch, so their pins stay on tracks
set m4_pitch [[$tech findLayer M4] getPitch]
set a [um $row_height]
set b $m4_pitch
while {$b > 0} {
  set remainder [expr {$a % $b}]
  set a $b
  set b $remainder
}
set macro_y_grid [expr {[um $row_height] * $m4_pitch / $a / double($dbu)}]

# notch
set notch_width [snap [expr {$die_width * $::env(NOTCH_WIDTH_SHARE)}] $site_width up]
set notch_height [snap [expr {$die_height * $::env(NOTCH_HEIGHT_SHARE)}] $row_height up]
set notch_x [expr {$die_width - $notch_width}]
set notch_y [expr {$die_height - $notch_height}]

# spectrum column and accumulator cluster
set ram [[ord::get_db] findMaster fakeram7_64x256]
set ram_width [expr {[$ram getWidth] / double($dbu)}]
set ram_height [expr {[$ram getHeight] / double($dbu)}]
set halo $::env(MACRO_HALO)
set spec_x [snap $::env(INPUT_STRIP_WIDTH) $site_width up]
set spec_right [expr {$spec_x + $ram_width}]
set stack_gap $::env(MACRO_STACK_GAP)
set right_x [snap [expr {$notch_x - $ram_width}] $site_width]
set left_x [snap [expr {$right_x - $::env(CHANNEL_WIDTH) - $ram_width}] $site_width]
set cluster_y [snap [expr {$die_height - 2 * $ram_height - $stack_gap}] $macro_y_grid]

# the high bank stands against the north edge, on the M4 pitch, and a halo east
# of the pair, since the control pins of u_spec_lo_odd face its west side
set hi_x [snap [expr {$spec_right + $halo}] $site_width up]
set hi_y [snap [expr {$die_height - $ram_height}] [expr {$m4_pitch / double($dbu)}]]

# rows are cut rather than covered by blockages, so that no tap or filler lands
# in a keep-out
proc remove_rows {x1 y1 x2 y2} {
  global block
  set box [list [um $x1] [um $y1] [um $x2] [um $y2]]
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[$bbox yMin] >= [lindex $box 3] || [$bbox yMax] <= [lindex $box 1]} {
      continue
    }
    if {[$bbox xMin] >= [lindex $box 2] || [$bbox xMax] <= [lindex $box 0]} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set spacing [$row getSpacing]
    set x_min [$bbox xMin]
    set x_max [$bbox xMax]
    set y [$bbox yMin]
    odb::dbRow_destroy $row
    set site_dbu [$site getWidth]
    set west_sites [expr {([lindex $box 0] - $x_min) / $site_dbu}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $x_min $y $orient $direction $west_sites $spacing
    }
    set east_start [expr {$x_min + int(ceil(double([lindex $box 2] - $x_min) / $site_dbu)) * $site_dbu}]
    set east_sites [expr {($x_max - $east_start) / $site_dbu}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_start $y $orient $direction $east_sites $spacing
    }
  }
}

proc keep_out {x1 y1 x2 y2} {
  global block
  odb::dbBlockage_create $block [um $x1] [um $y1] [um $x2] [um $y2]
  remove_rows $x1 $y1 $x2 $y2
}

# Memory places of the compact derivative, by topology. Each returns the place
# of every memory, the west edge of the lane region and the west column of the
# accumulator path, which the pins, slices and spares take.
proc compact_places {topology sizes} {
  dict with sizes {}
  set pitch [expr {$ram_height + $stack_gap}]
  set channel $::env(CHANNEL_WIDTH)
  set places [dict create spec_lo_even [list $spec_x 0 MY] spec_lo_odd [list $spec_x $pitch MY]]
  set right_x [snap [expr {$notch_x - $ram_width}] $site_width]
  set left_x [snap [expr {$right_x - $channel - $ram_width}] $site_width]
  set top_y [snap [expr {$die_height - $ram_height}] $m4]
  switch $topology {
    high_under_notch {
      # release 1.1's cluster against the notch, the high bank in the corner
      # under it with its pins facing west
      set cluster_y [snap [expr {$die_height - 2 * $ram_height - $stack_gap}] $macro_y_grid]
      dict set places acc_a0 [list $left_x [expr {$cluster_y + $pitch}] MY]
      dict set places acc_a1 [list $right_x [expr {$cluster_y + $pitch}] R0]
      dict set places acc_b0 [list $left_x $cluster_y MY]
      dict set places acc_b1 [list $right_x $cluster_y R0]
      set hi_x [snap [expr {$die_width - $ram_width - $halo}] $site_width]
      dict set places spec_hi [list $hi_x 0 R0]
      set pins [dict create reg [list [expr {$spec_x + $ram_width + $halo + $::env(PIN_FACE_CLEARANCE)}] [expr {$left_x - $halo}]] \
        middle [list [expr {$left_x + $halo}] [expr {$notch_x - $halo}]] res [list $notch_x [expr {$hi_x - $halo}]]]
    }
    split_copies {
      # the high bank faces the even low bank across the crossbar channel,
      # copy A stands on the north edge against the notch and copy B on the
      # south edge east of the high bank, each pair around its own channel
      set hi_x [snap [expr {$spec_x + $ram_width + 2 * $halo + $::env(XBAR_CHANNEL_WIDTH)}] $site_width up]
      dict set places spec_hi [list $hi_x 0 R0]
      dict set places acc_a0 [list $left_x $top_y MY]
      dict set places acc_a1 [list $right_x $top_y R0]
      set b0_x [snap [expr {$hi_x + $ram_width + 2 * $halo}] $site_width up]
      set b1_x [snap [expr {$b0_x + $ram_width + $channel}] $site_width up]
      if {$b1_x + $ram_width + $halo > $die_width} {
        error "copy B ends at [expr {$b1_x + $ram_width}] um, past the east edge"
      }
      # copy B turned upside down brings its read and write pins up to the band
      # between the rows
      if {[info exists ::env(COPY_B_FLIPPED)] && $::env(COPY_B_FLIPPED)} {
        dict set places acc_b0 [list $b0_x 0 R180]
        dict set places acc_b1 [list $b1_x 0 MX]
      } else {
        dict set places acc_b0 [list $b0_x 0 MY]
        dict set places acc_b1 [list $b1_x 0 R0]
      }
      set clearance $::env(PIN_FACE_CLEARANCE)
      set pins [dict create reg [list [expr {$spec_x + $ram_width + $halo + $clearance}] [expr {$hi_x - $halo - $clearance}]] \
        middle [list [expr {$b0_x + $ram_width + $halo}] [expr {$b1_x - $halo}]] \
        res [list [expr {$b1_x + $ram_width + $halo}] [expr {$die_width - 1.0}]]]
      set reg_pins [expr {[info exists ::env(COMPACT_REG_PINS)] ? $::env(COMPACT_REG_PINS) : "crossbar"}]
      if {$reg_pins eq "copy_b"} {
        # in copy B's channel west of the middle group, which keeps 0.15 um a pin
        set from [expr {$b0_x + $ram_width + $halo}]
        set to [expr {$b1_x - $halo}]
        set split [expr {$to - 35 * 0.15}]
        dict set pins reg [list $from [expr {$split - 0.3}]]
        dict set pins middle [list $split $to]
      }
    }
    aligned_copies {
      # release 1.1's cluster opened by the band between the rows, copy A on
      # the north edge against the notch, copy B under it turned upside down,
      # and the high bank in the corner under the notch with its pins facing
      # west
      dict set places acc_a0 [list $left_x $top_y MY]
      dict set places acc_a1 [list $right_x $top_y R0]
      dict set places acc_b0 [list $left_x 0 R180]
      dict set places acc_b1 [list $right_x 0 MX]
      set hi_x [snap [expr {$die_width - $ram_width - $halo}] $site_width]
      dict set places spec_hi [list $hi_x 0 R0]
      set pins [dict create reg [list [expr {$spec_x + $ram_width + $halo + $::env(PIN_FACE_CLEARANCE)}] [expr {$left_x - $halo}]] \
        middle [list [expr {$left_x + $ram_width + $halo}] [expr {$right_x - $halo}]] \
        res [list [expr {$right_x + $ram_width + $halo}] [expr {$hi_x - $halo - $::env(PIN_FACE_CLEARANCE)}]]]
    }
    default {
      error "unknown compact topology $topology"
    }
  }
  return [list $places [expr {$spec_x + $ram_width}] $left_x $pins]
}
if {[info exists ::env(COMPACT_TOPOLOGY)]} {
  set sizes [dict create spec_x $spec_x ram_width $ram_width ram_height $ram_height stack_gap $stack_gap halo $halo \
    site_width $site_width die_width $die_width die_height $die_height notch_x $notch_x macro_y_grid $macro_y_grid \
    m4 [expr {$m4_pitch / double($dbu)}]]
  lassign [compact_places $::env(COMPACT_TOPOLOGY) $sizes] compact_places spec_right left_x compact_pins
}
