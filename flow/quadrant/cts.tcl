# Quadrant clock tree and repair

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common.tcl
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl
source $flow_dir/fanout_tree.tcl

read_db $::env(RESULTS)/4_place.odb
read_sdc $::env(QUADRANT_SDC)
set_platform_rc
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# Rebuild the reset and scan enable nets as balanced trees
# Repair left both as chains of some 30 buffers, which makes recovery and removal paths long and uneven.
set reset_gate [[lindex [[[$block findBTerm rst_core_n] getNet] getITerms] 0] getInst]
# Step past a buffer that placement repair put between the port and the reset gate
while {[regexp {^sg13g2_buf_\d+$} [[$reset_gate getMaster] getName]]} {
  foreach iterm [[[$reset_gate findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set reset_gate [$iterm getInst]
      break
    }
  }
}
build_fanout_tree [[$reset_gate findITerm X] getNet] $fanout_tree_size $fanout_tree_cells reset_tree
build_fanout_tree [[$block findBTerm scan_en] getNet] $fanout_tree_size $fanout_tree_cells scan_enable_tree

# Put a buffer between every port and the logic behind it, as sign-off asks of each port that switches
# The clock pin gets the tree instead, and the edge lines and the nets above already have theirs.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch] || [$bterm getName] eq "clk_core"} {
    continue
  }
  set loads {}
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      lappend loads $iterm
    }
  }

  # An input counts as buffered when it drives buffers alone, an output when a buffer drives it alone
  if {[$bterm getIoType] eq "INPUT"} {
    set ends $loads
    set buffered 1
  } else {
    set ends $drivers
    set buffered [expr {[llength $loads] == 0}]
  }
  foreach iterm $ends {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {!$buffered} {
    insert_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] -buffer_cell $port_buffer_cell \
      -buffer_name port_buffer
    incr port_buffers
  }
}
puts "ports: $port_buffers buffers added"

# Take the SRAM clock pins off the clock net, so that the tree balances the registers alone
set clock_net [[$block findBTerm clk_core] getNet]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq $clock_net} {
      $iterm disconnect
      lappend sram_clock_pins $iterm
    }
  }
}
puts "clock: [llength $sram_clock_pins] SRAM clock pins set aside"

# Build the register tree
detailed_placement
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -apply_ndr none

# Feed the SRAMs from a shallow branch of their own off the clock pin
# For each side, a buffer at the pin drives the wire down the column and along the band to an arm, which
# drives the clock pins of the SRAM above it and the one below it. With two stages against the tree's seven
# or more, the SRAMs see the edge about 0.7 ns before the bank registers at the slow corner.
set core [$block getCoreArea]
set column_x [expr {([$core xMin] + [$core xMax]) / 2}]
proc clock_buffer {name cell x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  return $output
}
lassign [tree_centre [$block findBTerm clk_core]] pin_x pin_y
lassign $sram_clock_cells trunk_cell arm_cell
set trunk_y [expr {$pin_y - [ord::microns_to_dbu $sram_trunk_gap]}]
set sram_buffers {}
set arms [dict create]
foreach iterm $sram_clock_pins {
  dict lappend arms [expr {[lindex [tree_centre $iterm] 0] < $column_x ? "west" : "east"}] $iterm
}
dict for {side iterms} $arms {
  set trunk [clock_buffer sram_clock_trunk_$side $trunk_cell $pin_x $trunk_y $clock_net]
  set xs [lmap iterm $iterms {lindex [tree_centre $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [tree_centre $iterm] 1}]
  set arm_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set arm_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set arm [clock_buffer sram_clock_$side $arm_cell $arm_x $arm_y $trunk]
  lappend sram_buffers sram_clock_trunk_$side sram_clock_$side
  foreach iterm $iterms {
    $iterm connect $arm
  }
}
set_dont_touch [get_cells $sram_buffers]
set_dont_touch [get_nets [lmap buffer $sram_buffers {string cat $buffer _net}]]
puts "clock: SRAM branch of [llength $sram_buffers] buffers"

detailed_placement
estimate_parasitics -placement
report_clock_skew
save_stage 5_1_cts

# Time the ports against the built tree
set ::clock_tree_built 1
read_sdc $::env(QUADRANT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Size the reset and scan enable trees and the port buffers, then keep timing repair from taking them out
repair_design -cap_margin $drv_margin -slew_margin $drv_margin
set_dont_touch [get_cells {reset_tree_* scan_enable_tree_* port_buffer*}]

# Repair setup and hold at both corners, padding hold with buffers rather than the delay cells that the kit update bans
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
set_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
global_connect
save_stage 5_cts

# Report the stage
set reports $::env(RESULTS)/reports
file mkdir $reports
estimate_parasitics -placement
file delete $reports/5_cts_summary.rpt
foreach report {{report_worst_slack -max} {report_worst_slack -min} report_tns report_design_area report_clock_skew} {
  tee -file $reports/5_cts_summary.rpt -append $report
}
foreach scene {slow fast} {
  report_checks -path_delay max -scene $scene -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 3 > $reports/5_cts_setup_$scene.rpt
  report_checks -path_delay min -scene $scene -group_path_count 10 -format full_clock_expanded -digits 3 \
    > $reports/5_cts_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_drv.rpt
