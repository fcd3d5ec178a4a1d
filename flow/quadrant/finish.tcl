# Quadrant final database

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common.tcl
source $flow_dir/settings.tcl

read_db $::env(RESULTS)/$::env(FINISH_IN).odb

# Check the routed layout once more
global_connect
check_placement -verbose
set antenna_violations [check_antennas]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations left"
}

# Check that no net is named like an instance, which netlist readers refuse
set block [ord::get_db_block]
set clashes 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts "finish: net [$net getName] is named like an instance"
    incr clashes
  }
}
if {$clashes > 0} {
  error "$clashes nets are named like instances"
}

# Write the database and DEF before any extraction, which drops the router's patches
write_db $::env(RESULTS)/final.odb
write_def $::env(RESULTS)/final.def
