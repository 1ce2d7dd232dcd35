# The router moves every net that it can reach, so the nets that ECO 2 leaves
# alone become special nets here, their wires turned into special wiring, and
# only the changed nets are routed. Their wiring is then taken back into the
# edited layout.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(ECO2_EDIT_DEF)
set block [ord::get_db_block]

set routed {}
set file [open $::env(ECO2_NETS)]
foreach line [split [read $file] \n] {
  if {[llength $line] == 2} {
    dict set routed [lindex $line 0] 1
  }
}
close $file

# held nets as special wiring
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        lassign [$shape getViaXY] x y
        if {$via ne "NULL"} {
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getVia] $x $y NONE
        }
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco2 route: $held nets held as special wiring, $shapes shapes"

set_routing_layers -signal M2-M7
global_route -verbose
detailed_route -output_drc $::env(ECO2_DRC_REPORT) -verbose 1 -droute_end_iter 64
write_def $::env(ECO2_ROUTED_DEF)
