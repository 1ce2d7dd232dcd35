# reports of an earlier global route go, so that the gate reads this run's
foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] {
  file delete $report
}
