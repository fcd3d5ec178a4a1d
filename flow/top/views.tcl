# Block abstract and timing views of the routed top

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common.tcl

set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "lib"}]
if {$view eq "lib"} {
  read_liberty [file join [file dirname $::env(QUADRANT_LEF)] tdca_quadrant_$corner.lib]
}
read_db $::env(TOP_DB)

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
  exit
}

# Time the built trees on extracted wires, at this session's corner alone
# The SDC has no set_driving_cell, whose slow port driver would count into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_platform_rc
extract_parasitics -for_timing
report_checks -path_delay max -group_path_count 1 -digits 3
write_timing_model -library_name tdca_$corner $::env(VIEW_OUT)
puts "views: wrote [file tail $::env(VIEW_OUT)] at the $corner corner"
