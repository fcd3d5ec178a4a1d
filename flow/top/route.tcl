# Top routing

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/corners.tcl
source $flow_dir/settings.tcl

read_db $::env(RESULTS)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_platform_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use [concat $dont_use_cells $delay_cells]

set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(RESULTS)/reports
file mkdir $reports

proc dbu {um} {
  ord::microns_to_dbu $um
}

# Route globally and stop on any overflow, which the router leaves as
# markers of its own category
proc route_globally {args} {
  global block reports
  set category [$block findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  global_route -congestion_report_file $reports/5_route_congestion.rpt {*}$args
  set category [$block findMarkerCategory "Global route"]
  if {$category ne "NULL" && [$category getMarkerCount] > 0} {
    error "global route leaves [$category getMarkerCount] edges over, see $reports/5_route_congestion.rpt"
  }
}

# Route globally, with room kept on Metal2 beside the pins
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
route_globally -verbose
estimate_parasitics -global_routing
report_clock_balance
report_stage 5_global_route

# Repair on the global routes, with the scan enable free for the shift paths
unset_case_analysis [get_ports scan_en]
# Time hold between the clocks too, as shift mode does, which runs both from
# one tester source and so times the synchronizers' inputs for hold
unset_path_exceptions -hold -from [get_clocks clk_core] -to [get_clocks clk_fmt]
unset_path_exceptions -hold -from [get_clocks clk_fmt] -to [get_clocks clk_core]
global_route -start_incremental
repair_design -slew_margin $drv_margin -cap_margin $drv_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $route_hold_margin
# Repair slew and capacitance once more behind the hold buffers, where the settings ask for it
if {[info exists drv_after_hold] && $drv_after_hold} {
  repair_design -slew_margin $drv_margin -cap_margin $drv_margin
}
join_regions
detailed_placement
global_route -end_incremental
global_connect

# Protect the quadrants' pins from antennas, on the nets that repair left
# A net that meets a quadrant pin is judged from the quadrant's abstract
# alone, which need not give the gates and drivers behind the pin. Each
# input pin gets a diode just outside the quadrant's edge, and each gate that
# an output drives gets one beside it.
set diode_master [$db findMaster $antenna_cell]
set diodes 0

proc place_diode {net x y} {
  global block diode_master diodes
  set inst [odb::dbInst_create $block $diode_master antenna_quadrant_$diodes]
  $inst setLocation [expr {$x - [$diode_master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr diodes
}

foreach quadrant [$block getInsts] {
  if {[[$quadrant getMaster] getName] ne "tdca_quadrant"} {
    continue
  }
  set outline [$quadrant getBBox]
  foreach iterm [$quadrant getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[$box yMax] >= [$outline yMax]} {
        set y [expr {[$outline yMax] + [dbu [expr {$row_halo_y + 0.5}]]}]
      } else {
        set y [expr {[$outline yMin] - [dbu [expr {$row_halo_y + 4.0}]]}]
      }
      place_diode $net $x $y
    } else {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && ![[$inst getMaster] isBlock]} {
          lassign [$inst getLocation] x y
          place_diode $net $x $y
        }
      }
    }
  }
}
puts "antenna diodes at the quadrants' pins: $diodes"

global_connect
join_regions
detailed_placement
check_placement -verbose

# Route the repaired design afresh, since the incremental update may leave
# a few edges over
route_globally
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_clock_balance
report_stage 5_global_route_repaired

# Repair antennas on the global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
global_connect
check_placement -verbose

save_stage 5_1_global_route

# Route in detail
detailed_route -output_drc $reports/5_route_drc.rpt -droute_time_limit $droute_time_limit -verbose 1
check_antennas -report_file $reports/5_route_antenna.rpt
global_connect

save_stage 5_route
