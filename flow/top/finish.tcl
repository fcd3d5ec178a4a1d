# Top fill and final database

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/corners.tcl
source $flow_dir/settings.tcl

read_db $::env(RESULTS)/$::env(FINISH_IN).odb
set reports $::env(RESULTS)/reports
file mkdir $reports

# Fill the rows with plain filler cells
# Decap cells break the kit's rule M1.b beside the routed Metal1.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check the routing once more with the fill in, and stop on any violation
file delete $reports/final_drc.rpt
detailed_route -check_only -output_drc $reports/final_drc.rpt
if {[file exists $reports/final_drc.rpt] && [file size $reports/final_drc.rpt] > 0} {
  error "routing violations with the fill in, see $reports/final_drc.rpt"
}
set antenna_violations [check_antennas -report_file $reports/final_antenna.rpt]
puts "final: $antenna_violations antenna violations"
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations, see $reports/final_antenna.rpt"
}

# Save before extraction, which drops the router's patches
save_stage final

# Time the extracted layout at both corners
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_platform_rc
extract_parasitics -for_timing
report_clock_balance
report_stage final

# Report the edge path and the top's legs of it
report_checks -path_delay max -corner slow -from [get_ports {pixel_edge[*]}] -to [get_ports {tdc_edge[*]}] \
  -group_path_count 64 -endpoint_path_count 1 -format end -digits 3 > $reports/final_edge.rpt
report_edge_legs slow
report_edge_legs fast
