# Metal-only ECO: route the changed nets

set metal_eco_dir [file dirname [file normalize [info script]]]
source $metal_eco_dir/../eco/common.tcl
source $metal_eco_dir/common.tcl

read_db $results/$::env(STAGE_IN).odb
set block [ord::get_db_block]
set before [snapshot_all]

# Read the nets that the edit changed
set handle [open $results/changed_nets.txt]
set names [split [string trim [read $handle]] \n]
close $handle

# Remove their wires, and route them again around every other net
set_routing
global_route -start_incremental
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal eco: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal eco: wires of [llength $names] nets removed"
global_route -end_incremental
detailed_route -output_drc $reports/$::env(STAGE)_drc.rpt -verbose 1
check_cells_unchanged $before
save_stage $::env(STAGE)
