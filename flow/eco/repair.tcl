# Kit update: repair on the updated parasitics

source [file join [file dirname [file normalize [info script]]] common.tcl]

set stage_in $::env(STAGE_IN)
set stage $::env(STAGE)
read_db $results/$stage_in.odb
read_constraints $::env(ECO_SDC)
set_dont_use $eco_dont_use

# Time the routed layout as sign-off will
estimate_parasitics -placement
read_eco_parasitics ${stage}_before
report_eco ${stage}_before

# Repair design rules, setup and hold, sizing first and padding hold with buffers
# Cells keep their places, and the clock tree is left as it is.
set before [snapshot_cells]
set_routing
global_route -start_incremental
repair_design -slew_margin $eco_drv_margin -cap_margin $eco_drv_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_remap \
  -skip_cell_moves -skip_placing_again -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves -skip_placing_again
set changed [changed_cells $before]
puts "eco: repair changed [llength $changed] cells"

# Legalize the new and resized cells alone, and route their nets again
if {[llength $changed] > 0} {
  if {$level ne "quadrant"} {
    join_regions
  }
  legalize_changed $changed
  set changed [changed_cells $before]
  unroute_changed $changed
}
global_route -end_incremental
detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1
save_stage $stage

# Time the result
read_eco_parasitics $stage
report_eco $stage
