# clocks
# Both reach the block's clock pins straight from the parent's ports, so the block's timing model adds its own
# insertion delay and nothing else.
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 100 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]
set_clock_groups -asynchronous -group clk -group reg_clk
set_propagated_clock [all_clocks]

# The parent's registers at the ports are clocked at the mean arrival of the block's own registers, from which the
# block's budgets count. That arrival is the block's mean insertion delay from its clock pin at SS, the mean latency
# that scripts/clock_report.tcl prints for the final DEF of commit 586ef09 with the views' cde_ss.spef and timing.sdc.
# It must be taken again whenever the views are rebuilt from another layout. A layout with its own clock tree, as the
# compact derivative, gives its own means.
set insertion(clk) 215.4
set insertion(reg_clk) 87.9
if {[info exists ::env(PARENT_INSERTION)] && $::env(PARENT_INSERTION) ne ""} {
    array set insertion $::env(PARENT_INSERTION)
}

proc budget {clock delay ports} {
    set arrival $::insertion($clock)
    foreach port [get_ports $ports] {
        if {[get_property $port direction] eq "input"} {
            set_input_delay -clock $clock -max [expr {$arrival + $delay}] $port
            set_input_delay -clock $clock -min $arrival $port
        } else {
            set_output_delay -clock $clock -max [expr {$delay - $arrival}] $port
            set_output_delay -clock $clock -min [expr {-$arrival}] $port
        }
    }
}

# functional mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# spectrum stream
budget clk 400 {spec_valid spec_sob spec_data[*]}

# result port
budget clk 550 {res_ready res_valid res_data[*]}

# register port
budget reg_clk 1800 {reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}

# scan ports
# In the functional mode each chain's ports have a fifth of the period of the clock of its flops. The chain's clock
# is the one that the block's model times the port from.
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    set pin [get_pins u_cde/[get_name $port]]
    foreach clock {clk reg_clk} {
        if {[llength [get_timing_edges -from [get_pins u_cde/$clock] -to $pin]]} {
            budget $clock [expr {0.2 * [get_property [get_clocks $clock] period]}] $port
        }
    }
}

# resets
# Both are asserted asynchronously and reach only the first stage of a synchronizer inside the block, which needs
# the edge within one core period and has no hold check.
set_max_delay 1000 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
