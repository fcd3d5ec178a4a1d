# Quadrant abstract and timing view of the placed layout

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common.tcl

read_db $::env(RESULTS)/4_place.odb
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "lib"}]

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/tdca_quadrant_placed.lef
} else {
  # Drop the driving cells, which would count the slow library's port driver into every arc
  set sdc_in [open $::env(QUADRANT_SDC)]
  set sdc_text [string map [list "\\\n" " "] [read $sdc_in]]
  close $sdc_in
  set sdc_path $::env(RESULTS)/abstract_$corner.sdc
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
  puts "abstract: dropped $dropped set_driving_cell lines from [file tail $::env(QUADRANT_SDC)]"

  read_sdc $sdc_path
  set_platform_rc
  estimate_parasitics -placement
  write_timing_model -library_name tdca_quadrant_$corner $::env(RESULTS)/tdca_quadrant_placed_$corner.lib
}
