set corner SS
if {[info exists ::env(CLOCK_CORNER)]} {
    set corner $::env(CLOCK_CORNER)
}
if {$corner ni {SS TT FF}} {
    puts "FAIL corner $corner is none of SS, TT and FF"
    exit 1
}
foreach name {CLOCK_DEF CLOCK_SPEF CLOCK_SDC} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        puts "FAIL $name names no file: [expr {[info exists ::env($name)] ? $::env($name) : {unset}}]"
        exit 1
    }
}

# layout and parasitics
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_def $::env(CLOCK_DEF)

# gates held open or shut by a tie
# The timer passes no rising edge through a clock gate whose enable is held at 1, so its flops get no arrival. Such an
# enable is taken off its tie in this session only, and the gate is timed open, as it works. A spare gate held shut is
# opened the same way, to give the arrival that a change using its flops would see. This is done before the
# constraints are read, because the timer keeps the gate closed when the pin is taken off later.
set opened {}
foreach pin [get_pins -quiet */ENA] {
    set cell [get_cells -of_objects $pin]
    if {![string match ICG* [get_property $cell ref_name]]} {
        continue
    }
    set held [sta::pin_sim_logic_value $pin]
    if {$held eq "1" || ($held eq "0" && [string match spare_* [get_full_name $cell]])} {
        [[sta::sta_to_db_inst $cell] findITerm ENA] disconnect
        dict set opened [get_full_name $cell] $held
    }
}

read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc stats {values} {
    set sorted [lsort -real $values]
    list [lindex $sorted 0] [lindex $sorted end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# parasitics on every clock net
set unannotated 0
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
foreach line [split $text \n] {
    set pin [get_pins -quiet [string trim $line]]
    if {[llength $pin] != 1 || [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] < 2} {
        continue
    }
    if {[sta::is_clock $pin] && [incr unannotated] <= 10} {
        fail "clock net at [get_full_name $pin] has no parasitics from [file tail $::env(CLOCK_SPEF)]"
    }
}
if {$failures} {
    puts "clock report: $unannotated clock nets without parasitics"
    exit 1
}

# ports with a budget
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
set inputs {}
foreach port [get_ports -quiet {spec_* res_* reg_*} -filter "direction == input"] {
    if {[get_full_name $port] ni $clock_sources} {
        lappend inputs $port
    }
}
set outputs [get_ports -quiet {spec_* res_* reg_*} -filter "direction == output"]
set port_instances {}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if {![$end is_path_delay]} {
        dict set port_instances [get_full_name [[$end pin] instance]] 1
    }
}
foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    if {![$pin is_top_level_port]} {
        dict set port_instances [get_full_name [$pin instance]] 1
    }
}

if {[dict size $opened]} {
    dict for {name held} $opened {
        puts "clock gate $name: enable held at $held, taken off its tie for this report and timed open"
    }
} else {
    puts "clock gates: none held open or shut by a tie"
}

# flops behind the opened gates
set behind_opened {}
dict for {name held} $opened {
    set gated [[[[ord::get_db_block] findInst $name] findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        continue
    }
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            dict set behind_opened "[[$iterm getInst] getName]/CLK" $name
        }
    }
}

# registers that no clock reaches
set reached {}
foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        dict set reached [get_full_name $pin] 1
    }
}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![dict exists $reached [get_full_name $pin]]} {
        fail "[get_full_name $pin] is reached by no clock"
    }
}

foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    if {![get_property $clock is_propagated]} {
        fail "clock $clock_name is ideal"
        continue
    }

    # arrivals at registers and memories
    set late {}
    set early {}
    set memories {}
    set spares {}
    set opened_flops {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set max [get_property $pin arrival_max_rise]
        set min [get_property $pin arrival_min_rise]
        if {$max eq "" || $min eq "" || abs($max) > 1e9 || abs($min) > 1e9} {
            fail "$name has no arrival of $clock_name"
            continue
        }
        if {[dict exists $behind_opened $name]} {
            lappend opened_flops [list $name $max $min [dict get $behind_opened $name]]
        }
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            lappend memories [list $name $max $min]
        } elseif {[string match spare_* $name]} {
            lappend spares [list $name $max $min]
        } else {
            dict set late $name $max
            dict set early $name $min
        }
    }
    if {![dict size $late]} {
        fail "clock $clock_name reaches no register"
        continue
    }
    set latency {}
    dict for {name max} $late {
        dict set latency $name [expr {($max + [dict get $early $name]) / 2}]
    }

    lassign [stats [dict values $late]] late_min late_max late_mean
    lassign [stats [dict values $early]] early_min early_max early_mean
    lassign [stats [dict values $latency]] latency_min latency_max latency_mean
    puts ""
    puts "clock $clock_name at $corner: [dict size $late] registers, times in ps"
    puts [format "  %-22s %8s %8s %8s" "" min max mean]
    puts [format "  %-22s %8.1f %8.1f %8.1f" "late arrival" $late_min $late_max $late_mean]
    puts [format "  %-22s %8.1f %8.1f %8.1f" "early arrival" $early_min $early_max $early_mean]
    puts [format "  %-22s %8.1f %8.1f %8.1f" "latency (midway)" $latency_min $latency_max $latency_mean]
    puts [format "  skew %.1f, latest less earliest latency" [expr {$latency_max - $latency_min}]]

    # a bound on the mean latency, where the configuration sets one for this corner
    if {[info exists ::env(CLOCK_MEAN_LIMIT)] && [dict exists $::env(CLOCK_MEAN_LIMIT) $clock_name]} {
        set limit [dict get $::env(CLOCK_MEAN_LIMIT) $clock_name]
        if {$latency_mean > $limit} {
            fail [format "mean latency of %s %.1f ps is later than its bound of %.1f ps" $clock_name $latency_mean $limit]
        } else {
            puts [format "  mean latency within its bound of %.1f ps, %.1f ps earlier" $limit [expr {$limit - $latency_mean}]]
        }
    }

    # registers at ports
    set at_ports {}
    dict for {name value} $latency {
        if {[dict exists $port_instances [string range $name 0 [string last / $name]-1]]} {
            dict set at_ports $name $value
        }
    }
    if {[dict size $at_ports]} {
        lassign [stats [dict values $at_ports]] port_min port_max
        set farthest 0
        dict for {name value} $at_ports {
            if {abs($value - $latency_mean) >= $farthest} {
                set farthest [expr {abs($value - $latency_mean)}]
                set farthest_pin $name
            }
        }
        puts [format "  port registers %d, latency spread %.1f, farthest %.1f from the mean at %s" \
            [dict size $at_ports] [expr {$port_max - $port_min}] $farthest $farthest_pin]
    } else {
        puts "  port registers none"
    }

    # memories against the register means
    if {[llength $memories]} {
        puts [format "  %-30s %8s %8s %12s %12s" "memory clock pin" late early "late-mean" "early-mean"]
        foreach memory [lsort -index 0 $memories] {
            lassign $memory name max min
            puts [format "  %-30s %8.1f %8.1f %12.1f %12.1f" $name $max $min \
                [expr {$max - $late_mean}] [expr {$min - $early_mean}]]
        }
    }

    # spare flops against the register means
    if {[llength $spares]} {
        set spare_late {}
        set spare_early {}
        foreach spare $spares {
            lappend spare_late [expr {[lindex $spare 1] - $late_mean}]
            lappend spare_early [expr {[lindex $spare 2] - $early_mean}]
        }
        lassign [stats $spare_late] low high
        lassign [stats $spare_early] early_low early_high
        puts [format "  spare flops %d, late arrival %.1f to %.1f and early %.1f to %.1f from the means" \
            [llength $spares] $low $high $early_low $early_high]
    }

    # flops behind the opened gates against the register means
    foreach flop [lsort -index 0 $opened_flops] {
        lassign $flop name max min gate
        puts [format "  behind %s: %s late %.1f early %.1f, %+.1f and %+.1f from the means" \
            $gate $name $max $min [expr {$max - $late_mean}] [expr {$min - $early_mean}]]
    }
}

if {$failures} {
    puts "clock report: $failures failures"
    exit 1
}
