# Quadrant, functional mode

# Build values
# make writes each build's copy with these filled in. The defaults are release 1.0's.
if {![info exists clk_core_period]} {set clk_core_period 10.0}
if {![info exists clk_core_setup_uncertainty]} {set clk_core_setup_uncertainty 0.30}
if {![info exists code_budget]} {set code_budget 5.0}
if {![info exists control_in_budget]} {set control_in_budget 2.0}
if {![info exists control_inside]} {set control_inside 8.0}
if {![info exists control_out_budget]} {set control_out_budget 2.0}
if {![info exists scan_out_budget]} {set scan_out_budget 2.0}
if {![info exists reset_budget]} {set reset_budget 3.0}
if {![info exists reset_inside]} {set reset_inside 7.0}
if {![info exists reset_wire]} {set reset_wire {about 1.5 ns}}
if {![info exists edge_switch_bound]} {set edge_switch_bound 3.1}
if {![info exists edge_switch_margin]} {set edge_switch_margin {which with the top's 0.6 ns of legs leaves 0.3 ns of the 4.0 ns limit for\n# the kit's later rise in wire capacitance.}}
if {![info exists gate_enable_bound]} {set gate_enable_bound 3.0}

# clk_core
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
set_clock_uncertainty -setup $clk_core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# Hold scan shift and test mode off, since they are 0 in functional use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Hold the scan inputs too. They reach only scan data pins, which scan_en
# holds off, and carry no meaning in functional use.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Converter codes
# The top's budget is 4.5 ns at its north edge, and the feedthrough buffers
# across the 250 um north strip add about 0.5 ns, so $code_budget ns here.
set codes [get_ports {tdc_valid[*] tdc_code[*]}]
set_input_delay {*}$core -max $code_budget $codes
set_input_delay {*}$core -min 0.0 $codes

# Configuration, control, histogram and BIST
# These pins face the top's interface register stage right above the column.
# Its clock-to-output (about 0.5 ns at the slow corner), a strip buffer and
# wire (about 0.5 ns) and up to 1.0 ns of skew between the top's trunk and
# this tree give $control_in_budget ns outside, and $control_inside ns are left inside.
set control_in [get_ports {quadrant_id[*] cfg_* ctl_acquire ctl_clear ctl_readout ctl_abort hist_ready bist_start}]
set_input_delay {*}$core -max $control_in_budget $control_in
set_input_delay {*}$core -min 0.0 $control_in

# The top's register setup (about 0.2 ns), the same wire and the skew round
# up to $control_out_budget ns.
set control_out [get_ports {ctl_drained ctl_busy ctl_rejected ctl_dropped[*] hist_valid hist_data[*] hist_last bist_done bist_fail[*]}]
set_output_delay {*}$core -max $control_out_budget $control_out
set_output_delay {*}$core -min 0.0 $control_out

# Scan outputs
# Once the chains are stitched, the last flop of each drives its scan_out in
# functional use too, toward the next quadrant or the top's segment, so it
# gets the same $scan_out_budget ns as the control outputs.
set_output_delay {*}$core -max $scan_out_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# Reset
# The top's synchronizer at the centre of the north strip releases it, and
# up to 2.4 mm of buffered wire to an outer quadrant ($reset_wire) and the
# clock-to-output give $reset_budget ns, which leaves $reset_inside ns to the reset tree.
set_input_delay {*}$core -max $reset_budget [get_ports rst_core_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_core_n]

# Edge switch
# The pixel lines carry no clock. Bound the switch from pin to pin to $edge_switch_bound ns,
# $edge_switch_margin
set_max_delay $edge_switch_bound -from [get_ports {pixel_edge[*]}] -to [get_ports {tdc_edge[*]}]

# Each gate cell is a latch clocked by the steered pixel line, so its enable
# crosses from clk_core into an unclocked latch. Bound the enable to $gate_enable_bound ns
# so that a falling enable closes the gate before a new select can reach the
# multiplexers one cycle later. Its hold check is cut, because a late or
# early enable only shifts the moment the gate opens while the line is low.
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
