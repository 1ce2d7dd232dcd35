# detailed routing starts only from a global route without overflow
# The router writes a congestion report for a route only where edges
# overflow, and the last route of the stage, after power recovery, writes
# congestion_post_recover_power.rpt. The reports of earlier runs are removed
# as the stage starts (route_gate_start.tcl), so a report found here belongs
# to this run. An overflowed edge there stops the flow before its database is
# written.
proc overflowed_edges {report} {
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  if {$count == 0} {
    error "route gate: [file tail $report] lists no overflowed edge and cannot be read"
  }
  return $count
}

set overflowed [overflowed_edges $::env(REPORTS_DIR)/congestion_post_recover_power.rpt]
puts "route gate: $overflowed overflowed edges after the last global route"

# The incremental routes after repair reroute only the nets that changed, and
# in the speed grade left one or two edges of the accumulator channel a track
# over the reserve, with free tracks beside them. One full route of every net
# is then made, with the flow's settings, and the gate reads its report.
if {$overflowed > 0} {
  set report $::env(REPORTS_DIR)/congestion_full_route.rpt
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $report
  set overflowed [overflowed_edges $report]
  puts "route gate: $overflowed overflowed edges after a full route"
  if {$overflowed > 0} {
    error "route gate: global route overflow, detailed routing not started"
  }
  estimate_parasitics -global_routing
  write_guides $::env(RESULTS_DIR)/route.guide
}
