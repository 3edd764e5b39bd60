# nbic_tile clocks and port budgets, sourced by a mode file that sets $mode
source /opt/signoff/sdc.tcl

# Core clock
set core_period [expr {$mode eq "shift" ? 10000 : 741}]
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Margins
# The view leaves uncertainty and derates to the top, which applies them to the tile's arcs once.
if {$mode ne "view"} {
    set_clock_uncertainty -setup 22 [get_clocks core_clk]
    set_clock_uncertainty -hold 8 [get_clocks core_clk]
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
}

# Drivers and loads
# The view has no driving cell, because the top would count its delay into every arc.
if {$mode ne "view"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set core [at_mean_arrival core_clk]

# Samples from the top's input registers
set sample_inputs [get_ports {din[*] din_valid}]
set_input_delay {*}$core -max 350 $sample_inputs
set_input_delay {*}$core -min -20 $sample_inputs

# Samples to the north edge
set sample_outputs [get_ports {dout[*] dout_valid}]
set_output_delay {*}$core -max 400 $sample_outputs
set_output_delay {*}$core -min 0 $sample_outputs

# Control bus from the arbiter in the south strip
set control_inputs [get_ports {ctl_req ctl_write ctl_addr[*] ctl_wdata[*]}]
set_input_delay {*}$core -max 500 $control_inputs
set_input_delay {*}$core -min -20 $control_inputs
set control_outputs [get_ports {ctl_rdata[*] ctl_ack}]
set_output_delay {*}$core -max 500 $control_outputs
set_output_delay {*}$core -min 0 $control_outputs

# Reset from the top's reset pipeline
set_input_delay {*}$core -max 300 [get_ports core_rst_n]
set_input_delay {*}$core -min -20 [get_ports core_rst_n]

# Scan chains and test controls
set scan_budget [expr {$core_period / 2 + 150}]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core -min -20 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 400 $test_controls
set_input_delay {*}$core -min -20 $test_controls
