# Antenna check of a routed DEF, as sign-off runs it

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl

if {[info exists ::env(QUADRANT_LEF)] && $::env(QUADRANT_LEF) ne ""} {
  read_platform_lef $::env(QUADRANT_LEF)
} else {
  read_platform_lef
}
read_def $::env(ANTENNA_DEF)
puts "antenna check: [check_antennas -report_file $::env(ANTENNA_REPORT)] nets"
