# Kit update: banned cells

source [file join [file dirname [file normalize [info script]]] common.tcl]

read_db $::env(FROZEN_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Count every banned master, zero counts too
set census [dict create]
foreach master $banned_cells {
  dict set census $master {}
}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $census $name]} {
    dict lappend census $name $inst
  }
}
set census_file [open $reports/eco_census.txt w]
puts $census_file "master count replacement"
dict for {master insts} $census {
  set count [llength $insts]
  if {$count == 0} {
    set line "$master 0 none needed ([dict get $absence_reasons $master])"
  } elseif {[dict exists $replacements $master]} {
    set line "$master $count [dict get $replacements $master]"
  } else {
    close $census_file
    error "eco: $count instances of $master, which has no replacement"
  }
  puts "eco census: $line"
  puts $census_file $line
}
close $census_file

# Take the fill out, so that the wider flops can take their padding
remove_fillers

# Swap each banned flop for its drive-2 version where it stands
set before [snapshot_cells]
set swapped 0
dict for {master insts} $census {
  if {[llength $insts] == 0} {
    continue
  }
  set replacement [$db findMaster [dict get $replacements $master]]
  foreach inst $insts {
    if {![$inst swapMaster $replacement]} {
      error "eco: [$inst getName] does not take [$replacement getName]"
    }
    incr swapped
  }
}
puts "eco: $swapped flops swapped"

# Legalize the swapped flops alone and route their nets again
set changed [changed_cells $before]
set_routing
global_route -start_incremental
set crowded [push_rows [changed_cells $before]]
if {[llength $crowded] > 0} {
  legalize_changed $crowded
}
set changed [changed_cells $before]
unroute_changed $changed
global_route -end_incremental
detailed_route -output_drc $reports/eco_swap_drc.rpt -verbose 1
save_stage eco_1_swap

# Time the result on the updated parasitics
read_constraints
read_eco_parasitics eco_1_swap
report_eco eco_1_swap
