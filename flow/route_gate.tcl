# detailed routing starts only from a global route without overflow
# The router writes a congestion report for a route only where edges
# overflow, and the last route of the stage, after power recovery, writes
# congestion_post_recover_power.rpt. The reports of earlier runs are removed
# as the stage starts (route_gate_start.tcl), so a report found here belongs
# to this run. An overflowed edge there stops the flow before its database is
# written.
set report $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
set overflowed 0
if {[file exists $report]} {
  set stream [open $report]
  set overflowed [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  if {$overflowed == 0} {
    error "route gate: [file tail $report] lists no overflowed edge and cannot be read"
  }
}
puts "route gate: $overflowed overflowed edges after the last global route"
if {$overflowed > 0} {
  error "route gate: global route overflow, detailed routing not started"
}
