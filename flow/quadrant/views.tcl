# Quadrant abstract and timing views of the routed layout

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common.tcl

read_db $::env(RESULTS)/final.odb
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "lib"}]

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/tdca_quadrant.lef
  exit
}

# Drop the driving cells, which would count the slow library's port driver into every arc
set sdc_in [open $::env(QUADRANT_SDC)]
set sdc_text [string map [list "\\\n" " "] [read $sdc_in]]
close $sdc_in
set sdc_path $::env(RESULTS)/views_$corner.sdc
set sdc_out [open $sdc_path w]
set dropped 0
foreach line [split $sdc_text \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
    continue
  }
  puts $sdc_out $line
}
close $sdc_out
puts "views: dropped $dropped set_driving_cell lines from [file tail $::env(QUADRANT_SDC)]"

# Time the built tree on extracted wires, at this session's corner alone
set ::clock_tree_built 1
read_sdc $sdc_path
set_propagated_clock [all_clocks]
set_platform_rc
extract_parasitics -for_timing
write_timing_model -library_name tdca_quadrant_$corner $::env(RESULTS)/tdca_quadrant_$corner.lib
