# Quadrant, scan shift mode

# Build values
# make writes each build's copy with these filled in. The defaults are release 1.0's.
if {![info exists edge_switch_bound]} {set edge_switch_bound 3.1}
if {![info exists gate_enable_bound]} {set gate_enable_bound 3.0}

# clk_core at the tester's 25 MHz
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.20 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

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

# Tester pins
# At 25 MHz the tester gives every pin, scan or functional, 16.0 ns of the
# 40 ns period, and it holds the functional pins still while it shifts. The
# scan chains enter from the quadrant to the west or from the top's pins.
set tester_in [delete_from_list [all_inputs -no_clocks] [get_ports {pixel_edge[*] scan_en scan_mode}]]
set tester_out [delete_from_list [all_outputs] [get_ports {tdc_edge[*]}]]
set_input_delay {*}$core -max 16.0 $tester_in
set_input_delay {*}$core -min 0.0 $tester_in
set_output_delay {*}$core -max 16.0 $tester_out
set_output_delay {*}$core -min 0.0 $tester_out

# Edge switch
# The switch stays combinational in shift, so keep its $edge_switch_bound ns pin to pin
# bound.
set_max_delay $edge_switch_bound -from [get_ports {pixel_edge[*]}] -to [get_ports {tdc_edge[*]}]

# Shifting toggles the gate enables, which still cross into the unclocked
# gate latches, so keep the $gate_enable_bound ns bound of the functional mode.
set edge_gates [get_cells -hierarchical -filter "ref_name == sg13g2_lgcp_1" *]
set gate_pins [get_pins -of_objects $edge_gates -filter "name == GATE"]
set_max_delay $gate_enable_bound -ignore_clock_latency -from [get_clocks clk_core] -to $gate_pins
# The same crossing has no hold relation to clk_core.
set_false_path -hold -from [get_clocks clk_core] -to $gate_pins

# The hold cell ahead of each gate pulls the steered line low for the cycle
# in which the enable falls, and so closes the latch before a new select can
# arrive two cycles later. Bound its clk_core input like the enable. Its hold
# check is cut for the same reason, since an early or late release only moves
# the moment at which the closed latch sees the line again.
set hold_cells [get_cells -hierarchical -filter "ref_name == sg13g2_and2_1" *u_hold]
set hold_pins [get_pins -of_objects $hold_cells -filter "name == B"]
set_max_delay $gate_enable_bound -ignore_clock_latency -from [get_clocks clk_core] -to $hold_pins
# The same crossing has no hold relation to clk_core.
set_false_path -hold -from [get_clocks clk_core] -to $hold_pins
