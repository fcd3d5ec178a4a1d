# Top clock trees

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/corners.tcl
source $flow_dir/settings.tcl

read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(TOP_SDC)
set_platform_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use [concat $dont_use_cells $delay_cells]

set block [ord::get_db_block]

proc centre_x {object} {
  set box [$object getBBox]
  ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Buffer the chain inputs, which the placement's port buffering skipped
# because the functional constraints hold them at 0
for {set k 0} {$k < $scan_chains} {incr k} {
  set bterm [$block findBTerm "scan_in\[$k\]"]
  set box [$bterm getBBox]
  insert_buffer -buffer_cell $port_buffer -net [[$bterm getNet] getName] -buffer_name scan_input \
    -location [list [centre_x $bterm] [expr {[ord::dbu_to_microns [$box yMin]] - 10.0}]]
}

# Keep the port buffers, with those of the edge path on one drive
# Repair would otherwise size each its own way, which spreads the edge
# path's legs beyond their 80 ps and leaves long port nets on drive-1 cells.
set port_master [[ord::get_db] findMaster $port_buffer]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
      continue
    }
    if {[regexp {^(pixel_edge|tdc_edge)\[} [$bterm getName]]} {
      $inst swapMaster $port_master
    }
    set_dont_touch [$inst getName]
    incr port_buffers
  }
}
puts "port buffers kept: $port_buffers"

# Find the quadrants' clock pins west to east
set quadrant_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tdca_quadrant"} {
    set pin [$inst findITerm clk_core]
    lappend quadrant_pins [list [centre_x $pin] [$inst getName]/clk_core]
  }
}
set quadrant_pins [lmap entry [lsort -real -index 0 $quadrant_pins] {get_pins [lindex $entry 1]}]
if {[llength $quadrant_pins] != 4} {
  error "expected four quadrant clock pins, found [llength $quadrant_pins]"
}

# Build both trees from the clock pins at the centre of the north edge
# The tree builder takes each quadrant's insertion delay from its timing
# view, so the trunk reaches the four quadrant pins that much ahead of the
# top's registers. A trunk laid by hand as an H, with the tree builder
# hanging the registers from its four leaves, left the leaves' trees up to
# 0.55 ns apart, because the builder balances the trees of the nets it is
# given only within each.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -apply_ndr none
join_regions
detailed_placement

# Give tree buffers that drive long wires a strong drive, where the settings ask for it
# The tree builder balances on estimated wires, and sign-off's slow corner
# slows a long branch behind a small buffer most.
if {[info exists clock_long_wire]} {
  lassign $clock_long_wire long_wire_um long_wire_driver
  set resized 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [[$inst getMaster] getName] eq $long_wire_driver} {
      continue
    }
    set box [[[$inst findITerm X] getNet] getTermBBox]
    set length [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]}]]
    if {$length > $long_wire_um} {
      $inst swapMaster [[ord::get_db] findMaster $long_wire_driver]
      incr resized
    }
  }
  puts "clock buffers driving more than $long_wire_um um, resized to $long_wire_driver: $resized"
  detailed_placement
}

# Time the ports against the tree, as sign-off does
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_balance

# Clock the FIFO SRAMs early by moving their clock pins up the tree
# Their inputs ask up to 0.94 ns of hold at the slow corner, which would
# take a chain of hold buffers on almost every input pin, and their read
# data has the time to spare.
set sram_clock_pins 0
set sram_clock_nets {}
set vacated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $fifo_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    lappend vacated_nets [$net getName]
    for {set level 0} {$level < $sram_clock_levels} {incr level} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    $iterm disconnect
    $iterm connect $net
    lappend sram_clock_nets $net
    incr sram_clock_pins
  }
}
puts "FIFO SRAM clock pins moved $sram_clock_levels levels up the tree: $sram_clock_pins"

# Give the nets that took SRAM clock pins a strong driver, where the settings name one
# The tree builder may drive such a net from a small buffer, and the SRAMs'
# clock pins and the wire to them then break the slew limit.
if {[info exists sram_clock_driver]} {
  set resized 0
  foreach net [lsort -unique $sram_clock_nets] {
    set driver [[$net getFirstOutput] getInst]
    if {[[$driver getMaster] getName] ne $sram_clock_driver} {
      $driver swapMaster [[ord::get_db] findMaster $sram_clock_driver]
      incr resized
    }
  }
  puts "FIFO SRAM clock nets: [llength [lsort -unique $sram_clock_nets]], drivers resized to $sram_clock_driver: $resized"
}

# Remove the clock buffers that the moved pins left without a load
# Such a buffer's net gets no wire, so extraction writes no parasitics for it
# and every later timer finds its driver unannotated.
set unloaded {}
foreach name [lsort -unique $vacated_nets] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set output [lindex [$net getITerms] 0]
    set driver [$output getInst]
    set input [$driver findITerm A]
    if {![$output isOutputSignal] || $input eq "NULL"} {
      break
    }
    lappend unloaded [$driver getName]
    set next [$input getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}
puts "clock buffers left without a load and removed: [llength $unloaded] ([join $unloaded {, }])"
estimate_parasitics -placement

# Delay the quadrants' clock pins and the clk_fmt root by whole buffers
# The tree builder leaves the top's clk_core registers later than the
# quadrants' registers, whose interface paths are budgeted for a balanced
# clock. In shift mode the tester drives both clocks from one source, and
# the paths between them, through the synchronizers and the lockup latches,
# are timed for hold, so clk_fmt is brought to clk_core's arrival. A buffer
# stays only if the delayed clock still arrives no later than its target,
# because a quadrant clocked late leaves its input registers, which sit at
# its pins, to be mended by a hold buffer on every input. The quadrants are
# therefore balanced at the fast corner, where hold is checked, and arrive
# a little early at the slow one, which their input budgets allow.
proc delay_clock {gap_command insert_command} {
  set gap [uplevel 1 $gap_command]
  for {set step 0} {$step < 16 && $gap > 0} {incr step} {
    set buffer [uplevel 1 $insert_command]
    estimate_parasitics -placement
    set next [uplevel 1 $gap_command]
    if {$next < 0} {
      remove_buffers [get_full_name $buffer]
      estimate_parasitics -placement
      break
    }
    set gap $next
  }
  return $step
}

set insertion [lindex [insertion_delay fast] 0]
set target [mean_clock_arrival clk_core fast]
foreach pin $quadrant_pins {
  set iterm [$block findITerm [get_full_name $pin]]
  set location [list [centre_x $iterm] [expr {[ord::dbu_to_microns [[$iterm getBBox] yMax]] + 6.0}]]
  set count [delay_clock {expr {$target - [clock_arrival $pin fast] - $insertion}} \
    {insert_buffer -buffer_cell $clock_delay_buffer -load_pins $pin -buffer_name quadrant_clock_delay \
      -net_name quadrant_clock_delay_net -location $location}]
  puts "[get_full_name $pin]: $count delay buffers"
}

set fmt_pin [$block findBTerm clk_fmt]
set fmt_net [[$fmt_pin getNet] getName]
set location [list [centre_x $fmt_pin] [expr {[ord::dbu_to_microns [[$fmt_pin getBBox] yMin]] - 10.0}]]
set count [delay_clock {expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_fmt slow]}} \
  {insert_buffer -buffer_cell $clock_delay_buffer -net $fmt_net -buffer_name clk_fmt_delay \
    -net_name clk_fmt_delay_net -location $location}]
puts "clk_fmt: $count delay buffers at the root"

# Legalize the new buffers and report the trees
join_regions
detailed_placement
estimate_parasitics -placement
report_clock_balance
report_stage 4_cts_tree

# Free the scan enable, so that hold repair sees the shift paths too
unset_case_analysis [get_ports scan_en]
# Time hold between the clocks too, as shift mode does, which runs both from
# one tester source and so times the synchronizers' inputs for hold
unset_path_exceptions -hold -from [get_clocks clk_core] -to [get_clocks clk_fmt]
unset_path_exceptions -hold -from [get_clocks clk_fmt] -to [get_clocks clk_core]

# Repair the tree's loads, then setup at the slow corner and hold at the fast one
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
join_regions
detailed_placement
check_placement -verbose

# Join the new cells to the supplies
global_connect

save_stage 4_cts

# Report with the scan enable held off again, as in functional use
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_clock_balance
report_stage 4_cts
