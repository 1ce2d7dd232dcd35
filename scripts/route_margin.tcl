# global route margin: edges within one track of their capacity
# Each signal layer in turn loses one track on every gcell edge, beyond the
# flow's reserve, and every net is routed again. The edges that overflow then
# had at most one track to spare in that route. The report of a route names the
# direction of an edge but not its layer, so each layer gets a route of its own.
proc read_edges {report} {
  set edges {}
  if {![file exists $report]} {
    return $edges
  }
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend edges [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
  }
  close $stream
  return $edges
}

read_db $::env(MARGIN_DB)
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set tile [expr {$::env(MARGIN_TILE) * [$block getDbUnitsPerMicron]}]

# the route as the flow leaves it, which must be clean, and its gcell size
set report $::env(MARGIN_DIR)/margin_none.rpt
file delete $report
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion -congestion_report_file $report
set xs [[$block getGCellGrid] getGridX]
set gcell_um [expr {([lindex $xs 1] - [lindex $xs 0]) / double([$block getDbUnitsPerMicron])}]
puts [format "route margin: gcells of %.3f um, %d edges overflowed at the flow's reserve" $gcell_um \
  [llength [read_edges $report]]]

set reserves [dict create M2 $::env(PIN_LAYER_ROUTING_RESERVE)]
foreach layer {M3 M4 M5 M6 M7} {
  dict set reserves $layer $::env(UPPER_LAYER_ROUTING_RESERVE)
}

set total 0
dict for {layer reserve} $reserves {
  set pitch [[$tech findLayer $layer] getPitch]
  set tracks [expr {$gcell_um * [$block getDbUnitsPerMicron] / double($pitch)}]
  set tighter [expr {min(0.99, $reserve + 1.0 / $tracks)}]
  set_global_routing_layer_adjustment $layer $tighter
  set report $::env(MARGIN_DIR)/margin_$layer.rpt
  file delete $report
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion -congestion_report_file $report
  set_global_routing_layer_adjustment $layer $reserve

  set edges [read_edges $report]
  incr total [llength $edges]
  set tiles [dict create]
  foreach edge $edges {
    lassign $edge x y
    set key [format "(%d, %d)" [expr {int($x / $::env(MARGIN_TILE)) * $::env(MARGIN_TILE)}] \
      [expr {int($y / $::env(MARGIN_TILE)) * $::env(MARGIN_TILE)}]]
    dict incr tiles $key
  }
  set where {}
  foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $tiles] {
    lappend where "$key $count"
  }
  puts [format "route margin: %s, %.1f tracks an edge, reserve %.3f to %.3f: %d edges within one track%s" \
    $layer $tracks $reserve $tighter [llength $edges] \
    [expr {[llength $where] ? ", by tile of $::env(MARGIN_TILE) um: [join $where {, }]" : ""}]]
}
puts "route margin: $total edges within one track of capacity on M2 to M7"
