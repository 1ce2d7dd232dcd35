# The flow reads this file alone and leaves scan_en free, so that shift paths get hold repair too. The mode files set
# cde_mode to func or shift for sign-off.
if {![info exists cde_mode]} {
    set cde_mode flow
}
if {$cde_mode ni {flow func shift}} {
    error "constraints: unknown mode $cde_mode"
}
set shift [expr {$cde_mode eq "shift"}]

# core clock
# A speed grade gives its functional period in CORE_PERIOD_PS. Release 1.0 runs at 1000 ps.
set core_period 1000
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
}
create_clock -name clk -period [expr {$shift ? 10000 : $core_period}] [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register clock
create_clock -name reg_clk -period [expr {$shift ? 10000 : 4000}] [get_ports reg_clk]
set_clock_uncertainty -setup 100 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan enable
if {$cde_mode ne "flow"} {
    # scan_en selects the mode: 0 in func, 1 in shift
    set_case_analysis $shift [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs have a typical view only, so they carry twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

source /opt/signoff/sdc.tcl

# spectrum stream
set outside(clk) [at_mean_arrival clk]
set spectrum [get_ports {spec_valid spec_sob spec_data[*]}]
set_input_delay {*}$outside(clk) -max 400 $spectrum
set_input_delay {*}$outside(clk) -min 0 $spectrum

# result port
set_input_delay {*}$outside(clk) -max 550 [get_ports res_ready]
set_input_delay {*}$outside(clk) -min 0 [get_ports res_ready]
set result [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside(clk) -max 550 $result
set_output_delay {*}$outside(clk) -min 0 $result

# scan enable in the flow
if {$cde_mode eq "flow"} {
    set_input_delay {*}$outside(clk) -max 200 [get_ports scan_en]
    set_input_delay {*}$outside(clk) -min 0 [get_ports scan_en]
}

# register port
set outside(reg_clk) [at_mean_arrival reg_clk]
set requests [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside(reg_clk) -max 1800 $requests
set_input_delay {*}$outside(reg_clk) -min 0 $requests
set answers [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside(reg_clk) -max 1800 $answers
set_output_delay {*}$outside(reg_clk) -min 0 $answers

# scan chains
# A chain never mixes clocks, so both its ports are timed against the clock of its flops, with a fifth of that clock's
# period outside. Before the stitch the ports reach no flop and stay on clk.
set register_domain [lmap cell [all_registers -clock reg_clk -cells] {get_full_name $cell}]
for {set chain 0} {$chain < 16} {incr chain} {
    set scan_in [get_ports [format {scan_in[%d]} $chain]]
    set scan_out [get_ports [format {scan_out[%d]} $chain]]
    set ends [concat [get_fanout -from $scan_in -endpoints_only -flat] [get_fanin -to $scan_out -startpoints_only -flat]]
    set chain_clock clk
    foreach pin $ends {
        if {[get_full_name [$pin instance]] in $register_domain} {
            set chain_clock reg_clk
        }
    }
    set budget [expr {0.2 * [get_property [get_clocks $chain_clock] period]}]
    set_input_delay {*}$outside($chain_clock) -max $budget $scan_in
    set_input_delay {*}$outside($chain_clock) -min 0 $scan_in
    set_output_delay {*}$outside($chain_clock) -max $budget $scan_out
    set_output_delay {*}$outside($chain_clock) -min 0 $scan_out
}

# clock domain crossings
# clk and reg_clk are asynchronous. Every crossing ends in a two-flop synchronizer or is a word held stable under one,
# so each is bound to one core period, which keeps a held word settled before its synchronized qualifier can pass, and
# has no hold check.
set crossing_limit $core_period
set_max_delay -ignore_clock_latency $crossing_limit -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency $crossing_limit -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# asynchronous resets
# rst_n and reg_rst_n reach only the first stage of their reset synchronizers and have no budget. They are bound like
# a crossing and have no hold check.
set resets [get_ports {rst_n reg_rst_n}]
set_max_delay -ignore_clock_latency $crossing_limit -from $resets
set_false_path -hold -from $resets
