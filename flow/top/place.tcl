# Top placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common.tcl
source $flow_dir/settings.tcl

if {[info exists ::env(QUADRANT_LIB)] && $::env(QUADRANT_LIB) ne ""} {
  read_liberty $::env(QUADRANT_LIB)
}
read_db $::env(RESULTS)/2_pdn.odb
read_sdc $::env(TOP_SDC)
set_platform_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Keep the platform's and the kit update's banned cells out of repair
set_dont_use $dont_use_cells

# Reserve room for the drive-2 scan flops of the kit update
dict for {master sites} $scan_padding {
  set_placement_padding -masters $master -right $sites
}

# Place once for the stitch, then stitch the chains along the placement
global_placement -density $place_density
source $flow_dir/scan_top.tcl

# Place again with the lockup latches and chains in
global_placement -density $place_density

# Buffer the ports, so that the converter feedthroughs and the strip's input
# buffers sit at the die edge
# The buffers are the drivers that the quadrants' input budgets assume.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Fence each port buffer with the quadrant or stage that it serves
set block [ord::get_db_block]
set quadrants {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tdca_quadrant"} {
    lappend quadrants [list [[$inst getBBox] xMin] $inst]
  }
}
set quadrants [lmap entry [lsort -integer -index 0 $quadrants] {lindex $entry 1}]
set fenced 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  set inner "NULL"
  foreach iterm [$buffer getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set inner [$iterm getNet]
    }
  }
  if {$inner eq "NULL"} {
    continue
  }
  set group ""
  foreach iterm [$inner getITerms] {
    set inst [$iterm getInst]
    set q [lsearch $quadrants $inst]
    if {$q >= 0 && [regexp {^pixel_edge\[} [$bterm getName]]} {
      set group quadrant${q}_pixel
    } elseif {$q >= 0 && [regexp {^tdc_} [$bterm getName]]} {
      set group quadrant${q}_interface
    } elseif {[$inst getGroup] ne "NULL" && [regexp {^intensity_in\[} [$bterm getName]]} {
      set group [[$inst getGroup] getName]_input
    } elseif {[$inst getGroup] ne "NULL" && [regexp {^intensity_out\[} [$bterm getName]]} {
      set group [[$inst getGroup] getName]
    }
  }
  if {$group ne ""} {
    [$block findGroup $group] addInst $buffer
    incr fenced
  }
}
puts "fenced $fenced port buffers"

# Give the quadrants' reset pins a branch of their own, beside its driver
# The synchronized reset also reaches every register of the strip, and a tree
# built for slew alone passes through those loads on its way to the outer
# quadrants, which used up more than the quadrants' 3.0 ns reset budget. The
# strip's loads get a second branch, so that the driver sees two loads only.
set reset_nets [dict create]
foreach quadrant $quadrants {
  set iterm [$quadrant findITerm rst_core_n]
  dict lappend reset_nets [$iterm getNet] "[$quadrant getName]/rst_core_n"
}
dict for {net pins} $reset_nets {
  set driver ""
  set strip_pins {}
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {$name ni $pins} {
      lappend strip_pins $name
    }
  }
  set box [$driver getBBox]
  set at [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  insert_buffer -buffer_cell $reset_buffer -load_pins [get_pins $pins] -location $at \
    -buffer_name quadrant_reset -net_name quadrant_reset
  if {[llength $strip_pins]} {
    insert_buffer -buffer_cell $reset_buffer -load_pins [get_pins $strip_pins] -location $at \
      -buffer_name strip_reset -net_name strip_reset
  }
  puts "reset branches: [llength $pins] quadrant pins and [llength $strip_pins] strip pins off [$net getName]"
}

# Repair slew, load and fanout
repair_design
detailed_placement

# Repair setup at the slow corner, then the design rules that moves broke
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_design
detailed_placement
check_placement -verbose

# Join the new cells to the supplies, and fail on any supply pin left open
global_connect
set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
      incr open_pins
    }
  }
}
if {$open_pins} {
  error "$open_pins supply pins are open"
}

save_stage 3_place

# Report timing by path group, the worst paths and the design rules
set reports $::env(RESULTS)/reports
file mkdir $reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 3 > $reports/3_place_setup.rpt
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end \
  -digits 3 > $reports/3_place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_drv.rpt

# Sum up each path group's endpoints
set group ""
set groups [dict create]
set handle [open $reports/3_place_endpoints.rpt]
while {[gets $handle line] >= 0} {
  if {[regexp {^max_delay/setup group (.+)$} $line -> group]} {
    dict set groups $group {0 0 1e9 0.0}
  } elseif {$group ne "" && [regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
    lassign [dict get $groups $group] count failing worst total
    incr count
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    }
    dict set groups $group [list $count $failing [expr {min($worst, $slack)}] $total]
  }
}
close $handle
puts [format "%-16s %9s %8s %9s %10s" "path group" endpoints failing "WNS ns" "TNS ns"]
dict for {group figures} $groups {
  lassign $figures count failing worst total
  puts [format "%-16s %9d %8d %9.3f %10.3f" $group $count $failing $worst $total]
}

# Estimate congestion from a global route that is not kept
global_route -allow_congestion -verbose -congestion_report_file $reports/3_place_congestion.rpt
