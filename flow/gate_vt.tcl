# clock gates on port-timed enables
# The platform bars clock gates from timing repair, so a gate whose enable
# comes from an input port keeps its setup time, 48 ps at the slow corner for
# ICGx1 in LVT, however short the port's budget inside the block. Such a gate
# whose check fails once the tree is built is swapped for its twin in
# PORT_GATE_VT, which has the same footprint and a setup time some 10 ps
# shorter. Nothing changes with PORT_GATE_VT empty.
if {$::env(PORT_GATE_VT) ne ""} {
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ICG*_ASAP7_75t_L $master]} {
      continue
    }
    set path [lindex [find_timing_paths -path_delay max -to [get_pins [$inst getName]/ENA]] 0]
    if {$path eq "" || [get_property $path slack] >= 0} {
      continue
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    if {[string first / $start] >= 0} {
      continue
    }
    set twin [regsub {_L$} $master _$::env(PORT_GATE_VT)]
    replace_cell $inst $twin
    incr swapped
    puts [format "port gate: %s from %s, %.1f ps, now %s" [$inst getName] $start $slack $twin]
  }
  estimate_parasitics -placement
  puts "port gate: $swapped clock gates swapped"
}
