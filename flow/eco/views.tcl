# Kit update: abstract and timing views of the quadrant

set eco_dir [file dirname [file normalize [info script]]]
source $eco_dir/../common.tcl
source $eco_dir/settings.tcl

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
foreach line [split $sdc_text \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $sdc_out $line
  }
}
close $sdc_out

# Time the tree on the updated parasitics with this corner's spread, at this corner alone
set ::clock_tree_built 1
read_sdc $sdc_path
set_propagated_clock [all_clocks]
source $::env(ECO_SETRC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RULES)
set nominal $::env(RESULTS)/parasitics/views_$corner.spef
file mkdir [file dirname $nominal]
write_spef $nominal
set handle [open $nominal]
set text [read $handle]
close $handle
set handle [open $nominal w]
puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT [dict get $capacitance_spread $corner] PF"] $text]
close $handle
read_spef $nominal
write_timing_model -library_name tdca_quadrant_$corner $::env(RESULTS)/tdca_quadrant_$corner.lib
