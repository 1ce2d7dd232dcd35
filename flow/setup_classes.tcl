# setup misses by class of their path
# Sourced with setup_stage naming the point in the flow, after the parasitics
# are estimated.
proc setup_report_line {text} {
  global setup_report
  puts "setup classes: $text"
  puts $setup_report $text
}

set ::setup_report [open $::env(REPORTS_DIR)/setup_classes_$setup_stage.rpt w]

# classes
# A path from or to a port goes by the port, every other by its endpoint's
# instance, and the first pattern that matches wins.
set ::setup_classes {
  {clip detection} {*clip*}
  {lanes}          {u_lane*}
  {crossbar}       {u_xbar.*}
  {accumulator}    {u_accum.*}
  {butterfly}      {u_ifft.u_butterfly.*}
  {fft control}    {u_ifft.*}
  {peak search}    {u_peak.*}
  {result fifo}    {u_result_fifo.*}
  {register if}    {u_reg_if.*}
  {sweep}          {u_sweep.*}
  {capture}        {u_capture.*}
}

proc class_of {start end} {
  global setup_classes
  foreach name [list $start $end] {
    if {[string first / $name] < 0} {
      return [expr {[string match reg_* $name] ? "register port" : "ports"}]
    }
  }
  foreach {class patterns} $setup_classes {
    foreach pattern $patterns {
      if {[string match $pattern $end]} {
        return $class
      }
    }
  }
  return other
}

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
set figures [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set class [class_of $start $end]
  if {![dict exists $figures $class]} {
    dict set figures $class [list 0 0.0 $slack $start $end]
  }
  lassign [dict get $figures $class] count total worst worst_start worst_end
  incr count
  set total [expr {$total + $slack}]
  if {$slack < $worst} {
    set worst $slack
    set worst_start $start
    set worst_end $end
  }
  dict set figures $class [list $count $total $worst $worst_start $worst_end]
}

setup_report_line [format "%s: %d failing setup endpoints" $setup_stage [llength $paths]]
setup_report_line [format "  %-16s %7s %10s %6s  %s" class wns_ps tns_ps count "worst path"]
foreach {name patterns} [concat {{register port} {} ports {}} $::setup_classes {other {}}] {
  if {![dict exists $figures $name]} {
    setup_report_line [format "  %-16s %7s %10s %6d" $name - - 0]
    continue
  }
  lassign [dict get $figures $name] count total worst worst_start worst_end
  setup_report_line [format "  %-16s %7.1f %10.1f %6d  %s -> %s" $name $worst $total $count $worst_start $worst_end]
}
close $::setup_report
