# worst setup and hold of the paths into the registers that an ECO changed,
# at one corner, on the flow's extraction of the final layout
set corner $::env(PATHS_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_def $::env(PATHS_DEF)

# OpenSTA passes no rising edge through a clock gate whose enable is held at 1,
# so such an enable is taken off its tie for this report only and the gate is
# timed open. It must come before the constraints, or the gate stays closed.
foreach pin [get_pins -quiet */ENA] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]] && [sta::pin_sim_logic_value $pin] eq "1"} {
    [[sta::sta_to_db_inst $cell] findITerm ENA] disconnect
    puts "$corner clock gate [get_full_name $cell]: enable held at 1, taken off its tie and timed open"
  }
}

read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)

set failures 0
foreach name $::env(PATHS_INSTANCES) {
  set pins [get_pins -quiet $name/D]
  if {[llength $pins] != 1} {
    puts "FAIL no register $name"
    incr failures
    continue
  }
  foreach delay {max min} {
    set path [lindex [find_timing_paths -to $pins -path_delay $delay -group_path_count 1] 0]
    if {$path eq ""} {
      puts "FAIL no $delay path into $name"
      incr failures
      continue
    }
    puts [format "%-3s %-5s %8.1f ps  %s from %s" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
      [get_property $path slack] $name [get_full_name [get_property $path startpoint]]]
  }
}
exit [expr {$failures > 0}]
