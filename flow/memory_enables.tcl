# chip enables of the gated memories
# Each gate's enable is checked at the gate's clock input, which runs ahead of
# the memory's pin by the gate's delay, so it is the tightest path into the
# memory. Sourced with memory_stage naming the point in the flow.
set report [open $::env(REPORTS_DIR)/memory_enables_$memory_stage.rpt w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  set line [format "%-18s %-22s" [$inst getName] [[$gate getMaster] getName]]
  foreach pin [list [$gate getName]/ENA [$inst getName]/ce_in] {
    set path [lindex [find_timing_paths -path_delay max -to [get_pins $pin]] 0]
    append line [format "  %s %7.1f" [lindex [split $pin /] end] [get_property $path slack]]
  }
  # the memory's clock arrival and edge, once the tree is built
  if {$memory_stage ne "placed"} {
    set clock_pin [get_pins [$inst getName]/clk]
    append line [format "  clk %7.1f edge %5.1f" [get_property $clock_pin arrival_max_rise] \
      [get_property $clock_pin slew_max_rise]]
  }
  puts "memory enables: $memory_stage $line"
  puts $report $line
}
close $report
