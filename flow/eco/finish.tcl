# Kit update: fill and final database

source [file join [file dirname [file normalize [info script]]] common.tcl]

read_db $results/$::env(STAGE_IN).odb

# Fill the rows with plain filler cells
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check the routing and antennas once more with the fill in
file delete $reports/eco_final_drc.rpt
detailed_route -check_only -output_drc $reports/eco_final_drc.rpt
if {[file exists $reports/eco_final_drc.rpt] && [file size $reports/eco_final_drc.rpt] > 0} {
  error "eco: routing violations with the fill in, see $reports/eco_final_drc.rpt"
}
set antenna_violations [check_antennas -report_file $reports/eco_final_antenna.rpt]
if {$antenna_violations > 0} {
  error "eco: $antenna_violations antenna violations, see $reports/eco_final_antenna.rpt"
}

# Count what is left of the banned cells
set left 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $banned_cells} {
    incr left
  }
}
if {$left > 0} {
  error "eco: $left banned cells left"
}

# Write the database and DEF before any extraction, which drops the router's patches
save_stage final

# Time the final layout on the updated parasitics
read_constraints
read_eco_parasitics final
report_eco final
