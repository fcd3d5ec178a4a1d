# Top level, functional mode

# Build values
# make writes each build's copy with these filled in. The defaults are release 1.0's.
if {![info exists clk_core_period]} {set clk_core_period 10.0}
if {![info exists clk_core_setup_uncertainty]} {set clk_core_setup_uncertainty 0.30}
if {![info exists top_edge_bound]} {set top_edge_bound 3.7}
if {![info exists top_edge_split]} {set top_edge_split {the\n# quadrant's 3.1 ns from pin to pin and 0.6 ns of legs, which leaves 0.3 ns\n# of the 4.0 ns limit for the kit's later rise in wire capacitance.}}

# clk_core
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
set_clock_uncertainty -setup $clk_core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_fmt
create_clock -name clk_fmt -period 12.5 [get_ports clk_fmt]
set_clock_uncertainty -setup 0.375 [get_clocks clk_fmt]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fmt]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# Hold scan shift and test mode off, since they are 0 in functional use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
# Hold the chain inputs too. They reach only the quadrants' chains, which
# scan_en holds off, and carry no meaning in functional use.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fmt [at_mean_arrival clk_fmt]

# Converter codes
set codes [get_ports {tdc_valid[*] tdc_code[*]}]
set_input_delay {*}$core -max 4.5 $codes
set_input_delay {*}$core -min 0.0 $codes

# Command stream
set_input_delay {*}$core -max 5.0 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$core -max 5.0 [get_ports cmd_ready]
set_output_delay {*}$core -min 0.0 [get_ports cmd_ready]

# Readout stream
set_output_delay {*}$fmt -max 5.6 [get_ports {readout_valid readout_data[*] readout_first}]
set_output_delay {*}$fmt -min 0.0 [get_ports {readout_valid readout_data[*] readout_first}]
set_input_delay {*}$fmt -max 5.6 [get_ports readout_ready]
set_input_delay {*}$fmt -min 0.0 [get_ports readout_ready]

# Intensity bus
set_input_delay {*}$fmt -max 4.4 [get_ports {intensity_in[*]}]
set_input_delay {*}$fmt -min 0.0 [get_ports {intensity_in[*]}]
set_output_delay {*}$fmt -max 4.4 [get_ports {intensity_out[*]}]
set_output_delay {*}$fmt -min 0.0 [get_ports {intensity_out[*]}]

# Scan outputs
# The last flop of each chain drives its scan_out in functional use too.
# Chains 6 and 7 end on clk_fmt flops and the others on clk_core flops, and
# each gets the command stream's 5.0 ns.
set chain_core [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set chain_fmt [get_ports {scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max 5.0 $chain_core
set_output_delay {*}$core -min 0.0 $chain_core
set_output_delay {*}$fmt -max 5.0 $chain_fmt
set_output_delay {*}$fmt -min 0.0 $chain_fmt

# Resets
# Both resets are asynchronous and reach only the reset synchronizers' clear
# pins. Bound their release to 4.0 ns, well inside the two edges that each
# synchronizer waits, and cut hold, which has no clock to relate to.
set resets [get_ports {rst_core_n rst_fmt_n}]
set_max_delay 4.0 -ignore_clock_latency -from $resets
# The same inputs have no hold relation to either clock.
set_false_path -hold -from $resets

# Edge switch
# The pixel lines carry no clock. Bound the whole path to $top_edge_bound ns, $top_edge_split
set_max_delay $top_edge_bound -from [get_ports {pixel_edge[*]}] -to [get_ports {tdc_edge[*]}]

# Clock domain crossings
# Every path between the clocks enters a two-stage synchronizer. These carry
# the FIFO's Gray pointers and side flags, and the BIST request, reply and
# read hold. Bound each to 4.0 ns, within one destination period, so that a
# pointer's bits arrive together, and cut hold, which has no meaning between
# these clocks.
set_max_delay 4.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fmt]
set_max_delay 4.0 -ignore_clock_latency -from [get_clocks clk_fmt] -to [get_clocks clk_core]
# The same crossings have no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fmt]
set_false_path -hold -from [get_clocks clk_fmt] -to [get_clocks clk_core]
