# Metal-only ECO: REVISION in status word 0

set metal_eco_dir [file dirname [file normalize [info script]]]
source $metal_eco_dir/common.tcl

read_db $::env(BASE_DB)
set block [ord::get_db_block]
set before [snapshot_all]

# Find the net that clears the sticky flags
# Each flag's next state takes the flag itself and a buffered copy of "not
# status_written", the cycle that loads status word 0 into the FIFO word.
# The one buffer tree that reaches all eight flags is that net.
set sticky_flags {
  u_status.refused_flag[0]$_DFF_PP0_ u_status.refused_flag[1]$_DFF_PP0_
  u_status.refused_flag[2]$_DFF_PP0_ u_status.refused_flag[3]$_DFF_PP0_
  u_status.unknown_flag$_DFF_PP0_ u_status.overlap_flag$_DFF_PP0_
  u_status.cut_flag$_DFF_PP0_ u_status.bist_refused_flag$_DFF_PP0_
}
set common ""
foreach name $sticky_flags {
  set flag [find_inst $name]
  set own [pin_net $flag Q]
  set roots [dict create]
  set nets [list [pin_net $flag D]]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $nets {
      set driver [driver_of $net]
      if {$driver eq "" || [string match *_DFF* [$driver getName]]} {
        continue
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $own} {
          lappend next [$iterm getNet]
          dict set roots [tree_root [$iterm getNet]] 1
        }
      }
    }
    set nets $next
  }
  if {$common eq ""} {
    set common [dict keys $roots]
  } else {
    set common [lmap net $common {expr {[dict exists $roots $net] ? $net : [continue]}}]
  }
}
if {[llength $common] != 1} {
  error "metal eco: [llength $common] nets reach all eight sticky flags, not one"
}
set clear_root [lindex $common 0]
set clear_driver [driver_of $clear_root]
puts "metal eco: sticky flags cleared by [$clear_root getName], driven by [$clear_driver getName] ([master_of $clear_driver])"

# Check its polarity at a flag that ANDs it with its own state
# unknown_flag's next state is (keep AND flag) OR unknown_opcode.
set flag [find_inst {u_status.unknown_flag$_DFF_PP0_}]
set gate [driver_of [pin_net $flag D]]
if {[master_of $gate] ne "sg13g2_a21o_1"} {
  error "metal eco: unknown_flag is not held by an AND-OR gate"
}
set paired 0
foreach {pin other} {A1 A2 A2 A1} {
  if {[tree_root [pin_net $gate $pin]] eq $clear_root && [pin_net $gate $other] eq [pin_net $flag Q]} {
    set paired 1
  }
}
if {!$paired} {
  error "metal eco: the clear net does not hold unknown_flag, so its polarity is unknown"
}
puts "metal eco: [$clear_root getName] is low in the cycle that loads status word 0"

# Count the free loads on each net of the clear net's tree
set clear_nets [tree_nets $clear_root]
foreach net $clear_nets {
  puts "metal eco: clear tree net [$net getName], [llength [input_loads $net]] loads, [expr {8 - [llength [input_loads $net]]}] free"
}

# Return the net of the tree with a free load nearest to a cell
proc nearest_clear_net {cell} {
  global clear_nets
  set best ""
  set best_distance 1e18
  foreach net $clear_nets {
    if {[llength [input_loads $net]] >= 8} {
      continue
    }
    set span [distance [driver_of $net] $cell]
    if {$span < $best_distance} {
      set best $net
      set best_distance $span
    }
  }
  if {$best eq ""} {
    error "metal eco: no net of the clear tree has a free load"
  }
  return $best
}

# OR the load cycle into bits 48, 49 and 52 of the FIFO word
# D becomes NAND(NOT D, keep): the old value, or 1 while status word 0 loads.
# Both gates of a bit come from one group, so that the inverted value stays local.
foreach bit {48 49 52} {
  set register [find_inst "u_readout_merge.fifo_data\[$bit\]\$_DFFE_PP0P_"]
  set old [pin_net $register D]
  set group [nearest_group {sg13g2_inv_1 sg13g2_nand2_1} $register]
  set inverter [take_spare sg13g2_inv_1 $register "fifo_data\[$bit\] next state" $group]
  set nand [take_spare sg13g2_nand2_1 $register "fifo_data\[$bit\] load of REVISION" $group]
  set inverted [new_net metal_eco_revision_${bit}_inverted_net]
  set next [new_net metal_eco_revision_${bit}_next_net]
  connect $inverter A $old
  connect $inverter Y $inverted
  set keep [nearest_clear_net $nand]
  connect $nand A $inverted
  connect $nand B $keep
  connect $nand Y $next
  move_load [$register findITerm D] $next
  $inverter setDoNotTouch 1
  $nand setDoNotTouch 1
  puts "metal eco: fifo_data\[$bit\] takes [$keep getName], now with [llength [input_loads $keep]] loads"
}

foreach net [dict keys $::changed_nets] {
  set net [$block findNet $net]
  if {[llength [input_loads $net]] > 8} {
    error "metal eco: [$net getName] passes the fanout limit"
  }
}

check_cells_unchanged $before
write_changed $::env(RESULTS)/changed_nets.txt
write_spare_report $::env(RESULTS)/used_spares.txt
write_db $::env(RESULTS)/me_1_edit.odb
