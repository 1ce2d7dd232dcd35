source [file join [file dirname [info script]] plan.tcl]

# notch
# the row under the notch goes too, because its upper rail would reach into the notch
keep_out $notch_x [expr {$notch_y - $row_height}] $die_width $die_height
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [um $notch_x] [um $notch_y] [um $die_width] [um $die_height]
  }
}

# ports spread evenly along an edge, each on a track
proc place_edge_pins {ports edge layer_name from to} {
  global block
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$edge eq "west"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set count [llength $ports]
  set pitch [expr {($to - $from) / double($count)}]
  set width [expr {[$layer getWidth] / double([$block getDbUnitsPerMicron])}]
  set index 0
  foreach port $ports {
    set position [um [expr {$from + ($index + 0.5) * $pitch}]]
    set track [expr {$origin + round(double($position - $origin) / $step) * $step}]
    set track [expr {$track / double([$block getDbUnitsPerMicron])}]
    if {$edge eq "west"} {
      place_pin -pin_name $port -layer $layer_name -location [list 0.1 $track] \
        -pin_size [list 0.2 $width] -force_to_die_boundary
    } else {
      place_pin -pin_name $port -layer $layer_name -location [list $track 0.1] \
        -pin_size [list $width 0.2] -force_to_die_boundary
    }
    incr index
  }
}

proc ports_matching {pattern} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# stream on the west edge, bit 0 lowest
set stream [concat [ports_matching spec_valid] [ports_matching spec_sob] [ports_matching spec_data*]]
place_edge_pins $stream west M4 1.0 [expr {$die_height - 1.0}]

# the compact derivative's pins lie in the gaps between its memories, in
# release 1.1's order along the edge
if {[info exists compact_pins]} {
  place_edge_pins [ports_matching reg_*] south M3 {*}[dict get $compact_pins reg]
  set middle [concat [ports_matching clk] [ports_matching rst_n] [ports_matching scan_*]]
  lassign [dict get $compact_pins middle] from to
  set middle_span [expr {min($to - $from, [llength $middle] * 0.9)}]
  place_edge_pins $middle south M3 [expr {($from + $to - $middle_span) / 2}] [expr {($from + $to + $middle_span) / 2}]
  place_edge_pins [ports_matching res_*] south M3 {*}[dict get $compact_pins res]
  return
}

# register port under the lane region, clear of the strip kept free in front
# of the low banks' pins
place_edge_pins [ports_matching reg_*] south M3 [expr {$spec_right + $halo + $::env(PIN_FACE_CLEARANCE)}] \
  [expr {$left_x - $halo}]

# core clock, reset and scan in the middle
set middle [concat [ports_matching clk] [ports_matching rst_n] [ports_matching scan_*]]
set middle_span [expr {[llength $middle] * 0.9}]
place_edge_pins $middle south M3 \
  [expr {($die_width - $middle_span) / 2}] [expr {($die_width + $middle_span) / 2}]

# result port below the notch
place_edge_pins [ports_matching res_*] south M3 $notch_x [expr {$die_width - 1.0}]
