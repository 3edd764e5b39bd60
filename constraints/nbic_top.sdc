# nbic_top clocks, port budgets and crossings, sourced by a mode file that sets $mode
source /opt/signoff/sdc.tcl
set test_modes [expr {$mode in {shift capture}}]

# Core clock
set core_period [expr {$mode eq "shift" ? 10000 : 741}]
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Fabric clock
create_clock -name ahb_clk -period 2500 [get_ports ahb_clk]

# Test clock
create_clock -name tck -period 20000 [get_ports tck]

# Margins
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they take twice the derate
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival ahb_clk]
set jtag [at_mean_arrival tck]

# Samples from the front-ends
set sample_inputs [get_ports {din*}]
set_input_delay {*}$core -max 300 $sample_inputs
set_input_delay {*}$core -min 0 $sample_inputs

# Samples to the correlator
set sample_outputs [get_ports {dout*}]
set_output_delay {*}$core -max 330 $sample_outputs
set_output_delay {*}$core -min 0 $sample_outputs

# AHB-Lite
# In test mode the fabric registers run on core_clk through the clock multiplexer, so the bus is timed against it.
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set ahb [expr {$test_modes ? $core : $fabric}]
set_input_delay {*}$ahb -max 1250 $ahb_inputs
set_input_delay {*}$ahb -min 0 $ahb_inputs
set_output_delay {*}$ahb -max 1250 $ahb_outputs
set_output_delay {*}$ahb -min 0 $ahb_outputs
if {$mode eq "capture"} {
    # The tester holds the bus inputs through an at-speed capture and strobes the outputs after it,
    # so bus paths get the four core cycles that cover one fabric period, with hold on the launch edge.
    set_multicycle_path -setup 4 -from $ahb_inputs
    set_multicycle_path -hold 3 -from $ahb_inputs
    set_multicycle_path -setup 4 -to $ahb_outputs
    set_multicycle_path -hold 3 -to $ahb_outputs
}

# JTAG
set_input_delay {*}$jtag -max 10000 [get_ports {tdi tms}]
set_input_delay {*}$jtag -min 0 [get_ports {tdi tms}]
# TDO changes on the falling edge of TCK, as IEEE 1149.1 requires, so its budget counts from that edge.
set_output_delay {*}$jtag -clock_fall -max 10000 [get_ports tdo]
set_output_delay {*}$jtag -clock_fall -min 0 [get_ports tdo]

# Scan chains and test controls
set scan_budget [expr {$core_period / 2}]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
set_input_delay {*}$core -max 0 [get_ports test_mode]
set_input_delay {*}$core -min 0 [get_ports test_mode]
# The tester drives scan_en like the scan data, so shift, the only mode that times it, gives it the same
# half-period budget. The other modes hold it by case analysis.
set scan_enable_budget [expr {$mode eq "shift" ? $scan_budget : 0}]
set_input_delay {*}$core -max $scan_enable_budget [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Resets
# The TAP reset is asynchronous in every mode; it is bounded to one core period and has no removal check.
set_max_delay 741 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
if {$test_modes} {
    # Test mode bypasses the reset synchronizers, and the tester drives both resets in step with core_clk
    set_input_delay {*}$core -max 100 [get_ports {core_rst_n ahb_rst_n}]
    set_input_delay {*}$core -min 0 [get_ports {core_rst_n ahb_rst_n}]
} else {
    # Both resets enter through the two-flop synchronizers of their domains
    set_max_delay 741 -ignore_clock_latency -from [get_ports {core_rst_n ahb_rst_n}]
    set_false_path -hold -from [get_ports {core_rst_n ahb_rst_n}]
}

# Crossings between the asynchronous clocks
# Each crossing goes through a synchronizer or holds its data until a synchronized handshake, so it is
# bounded to one core period and has no hold check.
set_max_delay 741 -ignore_clock_latency -from [get_clocks ahb_clk] -to [get_clocks core_clk]
set_max_delay 741 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_clk]
set_false_path -hold -from [get_clocks ahb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_clk]
set_max_delay 741 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay 741 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
