add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, supply pins on M8 and M9
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# the M5 straps may run on to the die's edge, so that the rails along it get vias too
set rail_strap_reach {}
if {[info exists ::env(RAIL_STRAP_TO_EDGE)] && $::env(RAIL_STRAP_TO_EDGE)} {
  set rail_strap_reach -extend_to_boundary
}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(RAIL_STRAP_PITCH) -offset 0.3 \
  {*}$rail_strap_reach
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# VDD straps on M5 at the rows' west ends beside a memory, whose first strap falls in the halo
if {[info exists ::env(ROW_END_VDD_STRAPS)]} {
  foreach x $::env(ROW_END_VDD_STRAPS) {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 200 -offset $x -nets VDD -number_of_straps 1
  }
}
# a VSS strap along the south edge, so that the M5 straps reach the bottom rail
if {[info exists ::env(SOUTH_EDGE_STRAP)] && $::env(SOUTH_EDGE_STRAP)} {
  add_pdn_stripe -grid core -layer M6 -width 0.16 -pitch 10.8 -offset 0.08 -nets VSS -number_of_straps 1
}
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.192 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $::env(M9_STRAP_WIDTH) -spacing $::env(M9_STRAP_SPACING) \
  -pitch $::env(M9_STRAP_PITCH) -offset $::env(M9_STRAP_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 both run east-west, so thin M7 straps join them. The via arrays
# from M6 up get a cut pitch, because the default arrays break the V6 and V8
# spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# M5 straps over the memories' M4 rails
if {!$::env(MACRO_GRID_JOIN_STACKED)} {
  define_pdn_grid -name memory -voltage_domains CORE -macro -cells fakeram7_64x256 \
    -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
  add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
  add_pdn_connect -grid memory -layers {M4 M5}
  add_pdn_connect -grid memory -layers {M5 M6}
} else {
  # each memory gets a grid of its own, with no halo on an edge that faces a memory stacked
  # within two halos. A grid keeps its straps out of every other grid's halo, so with the halo
  # there a stacked pair lost the vias of each rail within 0.9 um of the 0.096 um gap.
  set memories {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
      lappend memories $inst
    }
  }
  set halo 1.0
  set reach [ord::microns_to_dbu [expr {2 * $halo}]]
  foreach memory $memories {
    set box [$memory getBBox]
    set below $halo
    set above $halo
    foreach other $memories {
      set other_box [$other getBBox]
      if {$other eq $memory || [$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} {
        continue
      }
      set gap [expr {[$box yMin] - [$other_box yMax]}]
      if {$gap >= 0 && $gap < $reach} {
        set below 0
      }
      set gap [expr {[$other_box yMin] - [$box yMax]}]
      if {$gap >= 0 && $gap < $reach} {
        set above 0
      }
    }

    set name [$memory getName]
    set grid memory_[string map {. _} $name]
    define_pdn_grid -name $grid -voltage_domains CORE -macro -instances "^[string map {. \\.} $name]\$" \
      -halo [list $halo $below $halo $above] -grid_over_boundary
    add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
  }
}
