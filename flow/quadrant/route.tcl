# Quadrant routing

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common.tcl
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl

read_db $::env(RESULTS)/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(QUADRANT_SDC)
set_propagated_clock [all_clocks]
set_platform_rc
set_dont_use [concat $dont_use_cells $delay_cells]

set reports $::env(RESULTS)/reports
file mkdir $reports

# Route globally on Metal2 to Metal5, with room left on the crowded lower layers for detailed routing
set_routing_layers -signal $min_routing_layer-$max_routing_layer
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/6_global_route_congestion.rpt -verbose

# Check timing and design rules on the global routes and repair what they broke
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design -cap_margin $drv_margin -slew_margin $drv_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
global_route -end_incremental

# Mend antenna violations with diodes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $reports/6_global_route_antennas.rpt

# Fill the rows before detailed routing, with plain fill cells only, since decap cells break rule M1.b
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route in detail
detailed_route -output_drc $reports/6_route_drc.rpt -verbose 1
check_antennas -report_file $reports/6_route_antennas.rpt
global_connect
save_stage 6_route

# Report the stage on extracted wires
set_platform_rc
extract_parasitics -for_timing
file delete $reports/6_route_summary.rpt
foreach report {{report_worst_slack -max} {report_worst_slack -min} report_tns report_design_area report_clock_skew} {
  tee -file $reports/6_route_summary.rpt -append $report
}
foreach scene {slow fast} {
  report_checks -path_delay max -scene $scene -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 3 > $reports/6_route_setup_$scene.rpt
  report_checks -path_delay min -scene $scene -group_path_count 10 -digits 3 > $reports/6_route_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_route_drv.rpt
