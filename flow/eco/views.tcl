# Kit update: abstract and timing views of either level

set eco_dir [file dirname [file normalize [info script]]]
source $eco_dir/../common.tcl
source $eco_dir/settings.tcl
source $eco_dir/cuts.tcl

set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "lib"}]
if {$view eq "lib" && $::env(LEVEL) eq "tdca"} {
  read_liberty [file join [file dirname $::env(QUADRANT_LEF)] tdca_quadrant_$corner.lib]
}
read_db $::env(VIEW_DB)

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
  exit
}

# Drop the driving cells, which would count the slow library's port driver into every arc
set sdc_in [open $::env(VIEW_SDC)]
set sdc_text [string map [list "\\\n" " "] [read $sdc_in]]
close $sdc_in
set sdc_path [file rootname $::env(VIEW_OUT)].sdc
set sdc_out [open $sdc_path w]
foreach line [split $sdc_text \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $sdc_out $line
  }
}
close $sdc_out

# Time the trees on the updated parasitics with this corner's spread, at this corner alone
set ::clock_tree_built 1
read_sdc $sdc_path
set_propagated_clock [all_clocks]
source $::env(ECO_SETRC)
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RULES)
set spef [file rootname $::env(VIEW_OUT)].spef
write_spef $spef
set handle [open $spef]
set text [read $handle]
close $handle
set handle [open $spef w]
puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT [dict get $capacitance_spread $corner] PF"] $text]
close $handle
read_spef $spef
report_checks -path_delay max -group_path_count 1 -digits 3
write_timing_model -library_name $::env(VIEW_NAME)_$corner $::env(VIEW_OUT)
puts "views: wrote [file tail $::env(VIEW_OUT)] at the $corner corner"
