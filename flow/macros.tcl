source [file join [file dirname [info script]] plan.tcl]

proc place_ram {pattern x y orientation} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one memory matching $pattern, found [llength $found]"
  }
  place_macro -macro_name [[lindex $found 0] getName] -location [list $x $y] -orientation $orientation
}

if {[info exists compact_places]} {
  dict for {name place} $compact_places {
    place_ram *${name}* {*}$place
  }
  return
}

# spectrum banks, pins east
place_ram *spec_lo_even* $spec_x 0 MY
place_ram *spec_lo_odd* $spec_x [expr {$ram_height + $stack_gap}] MY
place_ram *spec_hi* $hi_x $hi_y MY

# accumulator cluster, pins facing the channel
set upper_y [expr {$cluster_y + $ram_height + $stack_gap}]
place_ram *acc_a0* $left_x $upper_y MY
place_ram *acc_a1* $right_x $upper_y R0
place_ram *acc_b0* $left_x $cluster_y MY
place_ram *acc_b1* $right_x $cluster_y R0
