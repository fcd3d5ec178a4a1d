# Metal-only ECO: time one mode on the updated rules

set metal_eco_dir [file dirname [file normalize [info script]]]
source $metal_eco_dir/../eco/common.tcl

set stage $::env(STAGE)
read_db $results/$::env(STAGE_IN).odb
read_constraints $::env(ECO_SDC)
read_eco_parasitics $stage
report_eco $stage

# Count what the reports call for
# No cell may change, so a call for repair stops the flow; it would be met
# with spares and wiring alone, as a stage of its own.
set calls {}
foreach corner {slow fast} {
  if {[worst_slack -max -corner $corner] < 0} {
    lappend calls "setup at $corner"
  }
  if {[worst_slack -min -corner $corner] < 0} {
    lappend calls "hold at $corner"
  }
}
set handle [open $reports/${stage}_drv.rpt]
if {[regexp {VIOLATED} [read $handle]]} {
  lappend calls "slew, capacitance or fanout"
}
close $handle
if {[llength $calls] > 0} {
  error "metal eco: $stage calls for a repair: [join $calls {, }]"
}
puts "metal eco: $stage, no report calls for a repair"
