# Late-hit bin: hand patch of the routed quadrant

set late_bin_dir [file dirname [file normalize [info script]]]
source $late_bin_dir/../eco/common.tcl
source $late_bin_dir/common.tcl

read_db $::env(BASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(FOUND_NETS)

remove_fillers
set before [snapshot_cells]

# Find the CONTROL register's write enable and the payload's bit 1
set clear_on_read [find_inst {u_config.clear_on_read$_DFFE_PP0P_}]
set load_mux [driver_of [pin_net $clear_on_read D]]
if {[[$load_mux getMaster] getName] ni {sg13g2_mux2_1 sg13g2_mux2_2}
    || [pin_net $load_mux A0] ne [pin_net $clear_on_read Q]} {
  error "late bin: clear_on_read is not loaded by a multiplexer that holds its output"
}
set control_write [pin_net $load_mux S]
set payload_port [$block findBTerm {cfg_data[1]}]
if {$payload_port eq "NULL"} {
  error "late bin: no port cfg_data\[1\]"
}
set payload [buffered_port_net [$payload_port getNet]]
puts "late bin: CONTROL write enable [$control_write getName], payload bit 1 [$payload getName]"

# Add the LATE_BIN register beside clear_on_read, on its clock, reset and scan enable
lassign [$clear_on_read getLocation] x y
set register [new_cell sg13g2_sdfrbpq_2 {u_config.late_bin$_DFFE_PP0P_} $x $y]
set late_bin [odb::dbNet_create $block {u_config.late_bin}]
set register_load [odb::dbNet_create $block late_bin_register_load_net]
set mux [new_cell sg13g2_mux2_1 late_bin_register_mux $x $y]
connect $mux A0 $late_bin
connect $mux A1 $payload
connect $mux S $control_write
connect $mux X $register_load
connect $register D $register_load
connect $register Q $late_bin
foreach pin {CLK RESET_B SCE} {
  set net [pin_net $clear_on_read $pin]
  if {[load_count $net] >= 8} {
    set net [pick_leaf $net $x $y]
  }
  connect $register $pin $net
}

# Stitch the register into a chain of 511 flops, ahead of the nearest flop of one
set chains [trace_chains]
set best ""
set best_distance 1e12
foreach chain $chains {
  if {[llength $chain] != 511} {
    continue
  }
  foreach flop $chain {
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
}
if {$best eq ""} {
  error "late bin: no chain of 511 flops"
}
set chain_input [pin_net $best SCD]
[$best findITerm SCD] disconnect
connect $register SCD $chain_input
connect $best SCD $late_bin
puts "late bin: register stitched ahead of [$best getName], [expr {$best_distance / 1000.0}] um away"

# Patch each hit lane at its stage-2 register inputs
# force = LATE_BIN and stage_valid and not sign and not the base's bin_valid
# input, which holds stage_valid and in_window. It is ORed into bin_valid, the
# six address bits and bin_half, so that the hit counts in bin 127.
set lane 0
while {[info exists lane_sign_terms($lane)]} {
  set prefix "u_hist_path.g_lane\\\[$lane\\\].u_lane"
  set valid_register [find_inst "$prefix.bin_valid\$_DFF_PP0_"]
  set stage_valid [pin_net [find_inst "$prefix.stage_valid\$_DFF_PP0_"] Q]
  set base_valid [pin_net $valid_register D]
  lassign [$valid_register getLocation] x y

  # Gather the NOR's inputs: not (LATE_BIN and stage_valid), the base's valid, the sign terms
  set enabled [odb::dbNet_create $block late_bin_lane${lane}_enabled_net]
  set nand [new_cell sg13g2_nand2_1 late_bin_lane${lane}_nand $x $y]
  connect $nand A $late_bin
  connect $nand B $stage_valid
  connect $nand Y $enabled
  set inputs [list $enabled $base_valid]
  set term_index 0
  foreach term $lane_sign_terms($lane) {
    lassign $term name polarity
    set net [find_net $name]
    if {$polarity eq "complement"} {
      set inverted [odb::dbNet_create $block late_bin_lane${lane}_sign_${term_index}_net]
      set inverter [new_cell sg13g2_inv_1 late_bin_lane${lane}_sign_inv_$term_index $x $y]
      connect $inverter A $net
      connect $inverter Y $inverted
      set net $inverted
    }
    lappend inputs $net
    incr term_index
  }
  set force [odb::dbNet_create $block late_bin_lane${lane}_force_net]
  switch [llength $inputs] {
    3 {set nor [new_cell sg13g2_nor3_2 late_bin_lane${lane}_force $x $y]}
    4 {set nor [new_cell sg13g2_nor4_2 late_bin_lane${lane}_force $x $y]}
    default {error "late bin: lane $lane has [llength $inputs] force terms"}
  }
  foreach net $inputs pin {A B C D} {
    if {$net ne ""} {
      connect $nor $pin $net
    }
  }
  connect $nor Y $force

  # OR the force into each register's input
  set targets [list "$prefix.bin_valid\$_DFF_PP0_" "$prefix.bin_half\$_DFF_PP0_"]
  for {set bit 0} {$bit < 6} {incr bit} {
    lappend targets "$prefix.bin_address\\\[$bit\\\]\$_DFF_PP0_"
  }
  set or_index 0
  foreach name $targets {
    set flop [find_inst $name]
    set old [pin_net $flop D]
    set new [odb::dbNet_create $block late_bin_lane${lane}_or_${or_index}_net]
    lassign [$flop getLocation] fx fy
    set gate [new_cell sg13g2_or2_1 late_bin_lane${lane}_or_$or_index $fx $fy]
    [$flop findITerm D] disconnect
    connect $gate A $old
    connect $gate B $force
    connect $gate X $new
    connect $flop D $new
    incr or_index
  }
  puts "late bin: lane $lane patched, [llength $lane_sign_terms($lane)] sign terms, $or_index register inputs"
  incr lane
}
if {$lane == 0} {
  error "late bin: no lane in the found nets"
}

# Place the new cells with every base cell locked, and route their nets
global_connect
set changed [changed_cells $before]
puts "late bin: [llength $changed] cells added"
set_routing
global_route -start_incremental
legalize_changed $changed
unroute_changed $changed
global_route -end_incremental
detailed_route -output_drc $reports/lb_1_patch_drc.rpt -verbose 1
check_base_unmoved $before
save_stage lb_1_patch

# Time the result on the updated parasitics
read_constraints
read_eco_parasitics lb_1_patch
report_eco lb_1_patch
