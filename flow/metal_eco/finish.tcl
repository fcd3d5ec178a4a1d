# Metal-only ECO: final checks and database

set metal_eco_dir [file dirname [file normalize [info script]]]
source $metal_eco_dir/../eco/common.tcl
source $metal_eco_dir/common.tcl

read_db $results/$::env(STAGE_IN).odb
set block [ord::get_db_block]

# Check placement and routing as they stand, fill included
check_placement -verbose
file delete $reports/metal_eco_final_drc.rpt
detailed_route -check_only -output_drc $reports/metal_eco_final_drc.rpt
if {[file exists $reports/metal_eco_final_drc.rpt] && [file size $reports/metal_eco_final_drc.rpt] > 0} {
  error "metal eco: routing violations, see $reports/metal_eco_final_drc.rpt"
}

# Run sign-off's antenna check on the routed DEF
# A violation would be mended by moving the net's wire to a higher layer, never by a diode.
write_def $reports/antenna.def
file delete $reports/antenna.rpt
set log [exec env ANTENNA_DEF=$reports/antenna.def ANTENNA_REPORT=$reports/antenna.rpt {*}$::env(ANTENNA_CHECKER) \
  $metal_eco_dir/../antenna_check.tcl 2>@1]
if {![regexp {antenna check: (\d+) nets} $log -> antenna_nets]} {
  error "metal eco: the antenna check did not report, see its output:\n$log"
}
if {$antenna_nets > 0} {
  error "metal eco: $antenna_nets nets break an antenna rule, see $reports/antenna.rpt"
}
puts "metal eco: no antenna violation"

# Count the banned cells
set left 0
foreach inst [$block getInsts] {
  if {[master_of $inst] in $banned_cells} {
    incr left
  }
}
if {$left > 0} {
  error "metal eco: $left banned cells"
}

# Check that no used spare input is left on a tie cell
check_spare_inputs

save_stage final
