source [file join [file dirname [info script]] plan.tcl]

# each column holds one pipeline stage, at an offset from the west edge of the
# lane region or of the accumulator channel, both less the macro halo
set columns {
  select     lane     6.0 {u_xbar.low_select_q u_xbar.low_inside_q u_xbar.high_select_q}
  crossbar   lane     8.0 {u_xbar.low_q u_xbar.high_q}
  operand    lane    14.0 {u_lane.operand_low_q u_lane.operand_high_q}
  partial    lane    28.0 {u_lane.partial_q}
  product    lane    42.0 {u_lane.product_q}
  accumulate channel  1.0 {u_accum.product_q}
  read       channel  5.0 {u_accum.read_data_q}
  sum        channel 11.0 {u_accum.sum_q}
}
# the compact derivative's lane region is narrower, so its columns stand closer
if {[info exists ::env(SLICE_LANE_OFFSETS)]} {
  set updated {}
  set lane_offsets $::env(SLICE_LANE_OFFSETS)
  foreach {column region offset registers} $columns {
    if {$region eq "lane"} {
      set offset [lindex $lane_offsets 0]
      set lane_offsets [lrange $lane_offsets 1 end]
    }
    lappend updated $column $region $offset $registers
  }
  set columns $updated
}
set region_west [dict create \
  lane [expr {$spec_right + $halo}] \
  channel [expr {$left_x + $ram_width + $halo}]]

# slice registers by name, lane and bit
set owner {}
set column_x {}
set column_region {}
foreach {column region offset registers} $columns {
  dict set column_region $column $region
  foreach register $registers {
    dict set owner $register $column
  }
  dict set column_x $column [um [snap [expr {[dict get $region_west $region] + $offset}] $site_width]]
}
set found {}
set lanes {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![string match SDF* [[$inst getMaster] getName]] || ![regexp {^(.*)\[(\d+)\]\$} $name -> register index]} {
    continue
  }
  set lane ""
  if {[regexp {^u_lane\[(\d+)\]\.u_lane\.(.*)$} $register -> lane local]} {
    set register u_lane.$local
    dict set lanes $lane 1
  }
  if {[dict exists $owner $register]} {
    dict lappend found $register [list $inst $lane $index]
  }
}
set lane_count [dict size $lanes]

# slots of each lane, component after component, bit after bit
set slots {}
set slot_count {}
foreach {column region offset registers} $columns {
  set base 0
  foreach register $registers {
    if {![dict exists $found $register]} {
      error "slice register $register not found"
    }
    set width 0
    foreach entry [dict get $found $register] {
      set width [expr {max($width, [lindex $entry 2] + 1)}]
    }
    set whole [expr {[lindex [dict get $found $register] 0 1] eq ""}]
    if {$whole} {
      set width [expr {$width / $lane_count}]
    }
    foreach entry [dict get $found $register] {
      lassign $entry inst lane index
      if {$whole} {
        set lane [expr {$index / $width}]
        set index [expr {$index % $width}]
      }
      lappend slots [list $column $inst $lane [expr {$base + $index}]]
    }
    incr base $width
  }
  dict set slot_count $column $base
}

# lanes are horizontal bands through every column, centred on the read pins of
# u_spec_lo_odd, and no column stacks more than two flops abreast, or the
# variant's SLICE_LANE_ABREAST
set lane_abreast [expr {[info exists ::env(SLICE_LANE_ABREAST)] ? $::env(SLICE_LANE_ABREAST) : 2}]
set band_rows [expr {int(ceil([tcl::mathfunc::max {*}[dict values $slot_count]] / double($lane_abreast)))}]
set pin_low 1e9
set pin_high -1e9
foreach mterm [$ram getMTerms] {
  if {[string match rd_out* [$mterm getName]]} {
    set box [$mterm getBBox]
    set pin_low [expr {min($pin_low, [$box yMin] / double($dbu))}]
    set pin_high [expr {max($pin_high, [$box yMax] / double($dbu))}]
  }
}
set centre [expr {$ram_height + $stack_gap + ($pin_low + $pin_high) / 2}]
set first_row [expr {int(round(($centre - $lane_count * $band_rows * $row_height / 2) / $row_height))}]

# bands end below the halo of u_spec_hi, or of any macro over the lane region
set lane_west [dict get $region_west lane]
set lane_east [expr {$left_x - $halo}]

set ceiling $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set low [expr {[$box yMin] / double($dbu)}]
  if {[$box xMax] / double($dbu) > $lane_west && [$box xMin] / double($dbu) < $lane_east && $low > $centre} {
    set ceiling [expr {min($ceiling, $low - $halo)}]
  }
}
set first_row [expr {min($first_row, int(floor($ceiling / $row_height + 1e-6)) - $lane_count * $band_rows)}]

# and above the halo of a macro under the lane region, as the compact
# derivative's high bank
if {[info exists compact_places]} {
  set floor 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    set high [expr {[$box yMax] / double($dbu)}]
    if {[$box xMax] / double($dbu) > $lane_west && [$box xMin] / double($dbu) < $lane_east && $high < $centre} {
      set floor [expr {max($floor, $high + $halo)}]
    }
  }
  set first_row [expr {max($first_row, int(ceil($floor / $row_height - 1e-6)))}]
  if {$first_row + $lane_count * $band_rows > int(floor($ceiling / $row_height + 1e-6))} {
    error "[expr {$lane_count * $band_rows}] band rows do not fit between $floor and $ceiling um"
  }
}
if {$first_row < 0} {
  error "[expr {$lane_count * $band_rows}] band rows do not fit under $ceiling um"
}

# free sites per row: row segments less taps, end caps and placed slices
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [[$inst getMaster] getType] ne "BLOCK"} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc free_site {y x width step} {
  upvar 1 segments segments taken taken
  for {set shift 0} {$shift < 200} {incr shift} {
    foreach candidate [list [expr {$x + $shift * $step}] [expr {$x - $shift * $step}]] {
      set inside ""
      foreach segment [dict get $segments $y] {
        lassign $segment low high orient
        if {$candidate >= $low && $candidate + $width <= $high} {
          set inside $orient
        }
      }
      if {$inside eq ""} {
        continue
      }
      set clear 1
      if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
          if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
            set clear 0
            break
          }
        }
      }
      if {$clear} {
        return [list $candidate $inside]
      }
    }
  }
  error "no free site near $x $y"
}

# place and fix
set sites [open $::env(RESULTS_DIR)/slice_sites.tsv w]
puts $sites "column\tlane\tslot\tinstance\tx\ty"
set moved 0
foreach slot [lsort -index 3 -integer $slots] {
  lassign $slot column inst lane position
  set count [dict get $slot_count $column]
  set abreast [expr {int(ceil($count / double($band_rows)))}]
  if {[dict get $column_region $column] eq "channel"} {
    set abreast [expr {max($abreast, $::env(SLICE_CHANNEL_ABREAST))}]
  }
  set height [expr {int(ceil($count / double($abreast)))}]
  set row [expr {$first_row + $lane * $band_rows + ($position / $abreast) * $band_rows / $height}]
  set width [[$inst getMaster] getWidth]
  set x [expr {[dict get $column_x $column] + ($position % $abreast) * ($width + [um $site_width])}]
  set y [um [expr {$row * $row_height}]]
  lassign [free_site $y $x $width [um $site_width]] placed_x orient
  if {$placed_x != $x} {
    incr moved
  }
  $inst setOrient $orient
  $inst setLocation $placed_x $y
  $inst setPlacementStatus FIRM
  dict lappend taken $y [list $placed_x [expr {$placed_x + $width}]]
  puts $sites [format "%s\t%d\t%d\t%s\t%.3f\t%.3f" $column $lane $position [$inst getName] \
    [expr {$placed_x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $sites
puts [format "slices: %d registers in %d columns, %d lanes of %d rows from y %.2f to %.2f um, %d set aside from a tap" \
  [llength $slots] [dict size $slot_count] $lane_count $band_rows [expr {$first_row * $row_height}] \
  [expr {($first_row + $lane_count * $band_rows) * $row_height}] $moved]
