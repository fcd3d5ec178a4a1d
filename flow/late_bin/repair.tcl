# Late-hit bin: timing repair, only where a report calls for it

set late_bin_dir [file dirname [file normalize [info script]]]
source $late_bin_dir/../eco/common.tcl
source $late_bin_dir/common.tcl

set stage $::env(STAGE)
read_db $results/$::env(STAGE_IN).odb
read_constraints $::env(ECO_SDC)
set_dont_use $eco_dont_use

# Time the layout as sign-off will
estimate_parasitics -placement
read_eco_parasitics ${stage}_before
report_eco ${stage}_before

# Count what the reports call for
set calls {}
foreach corner {slow fast} {
  if {[worst_slack -max -corner $corner] < 0} {
    lappend calls "setup at $corner"
  }
  if {[worst_slack -min -corner $corner] < 0} {
    lappend calls "hold at $corner"
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_before_drv_check.rpt
set handle [open $reports/${stage}_before_drv_check.rpt]
if {[regexp {VIOLATED} [read $handle]]} {
  lappend calls "slew, capacitance or fanout"
}
close $handle

if {[llength $calls] == 0} {
  puts "late bin: $stage, no report calls for a repair"
  save_stage $stage
  exit
}
puts "late bin: $stage, repair called for by [join $calls {, }]"

# Repair by sizing and buffers, the base cells keeping their places
set before [snapshot_cells]
set_routing
global_route -start_incremental
repair_design -slew_margin $eco_drv_margin -cap_margin $eco_drv_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_remap \
  -skip_cell_moves -skip_placing_again -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves -skip_placing_again
set changed [changed_cells $before]
puts "late bin: $stage, repair changed [llength $changed] cells"
foreach inst $changed {
  puts "late bin: repaired [$inst getName] [[$inst getMaster] getName]"
}
if {[llength $changed] > 0} {
  if {$level ne "quadrant"} {
    join_regions
  }
  legalize_changed $changed
  unroute_changed [changed_cells $before]
}
global_route -end_incremental
detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1
save_stage $stage

read_eco_parasitics $stage
report_eco $stage
