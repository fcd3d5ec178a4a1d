# Top level, scan shift mode

# Build values
# make writes each build's copy with these filled in. The defaults are release 1.0's.
if {![info exists top_edge_bound]} {set top_edge_bound 3.7}

# Both clocks at the tester's 25 MHz
# The tester drives both from one source in shift, so they are timed
# together, and the lockup latches of chains 6 and 7 carry the change.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_fmt -period 40.0 [get_ports clk_fmt]
set_clock_uncertainty -setup 1.20 [get_clocks {clk_core clk_fmt}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_fmt}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# Hold the chains in shift, with test mode holding the resets inactive and
# the clock gates open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fmt [at_mean_arrival clk_fmt]

# Tester pins
# At 25 MHz the tester gives every pin 16.0 ns of the 40 ns period, and it
# holds the functional pins still while it shifts. Chains 6 and 7 end on
# clk_fmt flops, the others on clk_core flops.
set core_in [get_ports {tdc_valid[*] tdc_code[*] cmd_valid cmd_data[*] scan_in[*]}]
set core_out [get_ports {cmd_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set fmt_in [get_ports {readout_ready intensity_in[*]}]
set fmt_out [get_ports {readout_valid readout_data[*] readout_first intensity_out[*] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 16.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max 16.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out
set_input_delay {*}$fmt -max 16.0 $fmt_in
set_input_delay {*}$fmt -min 0.0 $fmt_in
set_output_delay {*}$fmt -max 16.0 $fmt_out
set_output_delay {*}$fmt -min 0.0 $fmt_out

# Resets
# The resets still clear the synchronizers asynchronously in shift, so keep
# their 4.0 ns bound and cut their hold.
set resets [get_ports {rst_core_n rst_fmt_n}]
set_max_delay 4.0 -ignore_clock_latency -from $resets
# The same inputs have no hold relation to either clock.
set_false_path -hold -from $resets

# Edge switch
# The switch stays combinational in shift, so keep the $top_edge_bound ns bound.
set_max_delay $top_edge_bound -from [get_ports {pixel_edge[*]}] -to [get_ports {tdc_edge[*]}]
