source [file join [file dirname [info script]] plan.tcl]

# only the M8 and M9 straps stay supply pins. The core fills the die, so the
# grid meets the die edge on every layer and would make pins of all of them.
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      # A strap that ends on the north edge of the compact derivative gets a
      # pin along the whole edge, the notch included, where the strap itself
      # is cut. That part is dropped.
      set in_notch [expr {[$box xMax] > [um $notch_x] && [$box yMax] > [um $notch_y]}]
      if {[[$box getTechLayer] getName] in {M8 M9} && !([info exists compact_places] && $in_notch)} {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach box $boxes {
    odb::dbBox_create $bpin {*}$box
  }
  $bpin setPlacementStatus FIRM
}
