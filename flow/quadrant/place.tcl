# Quadrant placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common.tcl
source $flow_dir/settings.tcl

read_db $::env(RESULTS)/3_pdn.odb
read_sdc $::env(QUADRANT_SDC)
set_platform_rc

# Keep the platform's and the kit update's banned cells out of repair
set_dont_use $dont_use_cells

# Reserve room for the drive-2 scan flops of the kit update
dict for {master sites} $scan_padding {
  set_placement_padding -masters $master -right $sites
}

# Buffer every edge line once on each side of the switch, and keep repair off the switch's data path
# Repair otherwise buffers some pixel lines and not others, and the spread over the 1,024 edge paths
# then grows by the delay of the added cells.
set switch_cells [get_cells u_edge_switch.*]
set input_buffers {}
foreach port [get_ports pixel_edge*] {
  lappend input_buffers [insert_buffer -net [get_nets -of_objects $port] -buffer_cell sg13g2_buf_4 \
    -buffer_name edge_in]
}
set output_buffers {}
foreach port [get_ports tdc_edge*] {
  lappend output_buffers [insert_buffer -net [get_nets -of_objects $port] -buffer_cell sg13g2_buf_8 \
    -buffer_name edge_out]
}

# Give the fan-out buffers that synthesis put on the pixel lines one size
set fanout_buffers {}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $input_buffers -filter "direction == output"]] \
    -filter "direction == input"] {
  set cell [get_cells -of_objects $pin]
  if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
    replace_cell $cell sg13g2_buf_4
    lappend fanout_buffers $cell
  }
}
set edge_buffers [concat $input_buffers $output_buffers $fanout_buffers]
# Leave out the selects, the enables and the line-hold inputs, which are clk_core logic
set data_pins [get_pins -of_objects $switch_cells -filter "name != S0 && name != S1 && name != GATE && name != B"]
set_dont_touch $edge_buffers
set_dont_touch [get_nets -of_objects [concat $data_pins [get_pins -of_objects $edge_buffers]]]
puts "edge switch: [llength $switch_cells] cells, [llength $edge_buffers] edge buffers kept as placed"

# Put the flops that capture an SRAM output beside its pin, in the rows outside the halo
# The SRAM's clock to output leaves about 1.5 ns for wire and setup.
set block [ord::get_db_block]
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [ord::dbu_to_microns [lindex [$row getOrigin] 1]] [$row getOrient]
}
set site_width [ord::dbu_to_microns [[lindex [$block getRows] 0] getSpacing]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set core_lx [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_ly [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set capture_flops {}
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  set box [$sram getBBox]
  set facing_north [expr {[$sram getOrient] eq "MX"}]
  if {$facing_north} {
    set first_row [expr {int(ceil(([ord::dbu_to_microns [$box yMax]] + $macro_halo - $core_ly) / $row_height))}]
    set step 1
  } else {
    set first_row [expr {int(floor(([ord::dbu_to_microns [$box yMin]] - $macro_halo - $core_ly) / $row_height)) - 1}]
    set step -1
  }
  set loads {}
  foreach iterm [$sram getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_x [ord::dbu_to_microns [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]]
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} {
        lappend loads [list $pin_x [$load getInst]]
      }
    }
  }
  set row_ends [dict create]
  foreach entry [lsort -real -index 0 $loads] {
    lassign $entry pin_x flop
    set master [$flop getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set padding 0
    if {[dict exists $scan_padding [$master getName]]} {
      set padding [dict get $scan_padding [$master getName]]
    }
    set x [expr {$core_lx + round(($pin_x - $width / 2 - $core_lx) / $site_width) * $site_width}]
    set row $first_row
    while {[dict exists $row_ends $row] && [dict get $row_ends $row] > $x} {
      incr row $step
    }
    dict set row_ends $row [expr {$x + $width + $padding * $site_width}]
    set y [expr {$core_ly + $row * $row_height}]
    $flop setOrient [dict get $row_orient [ord::dbu_to_microns [ord::microns_to_dbu $y]]]
    $flop setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $flop setPlacementStatus FIRM
    lappend capture_flops $flop
  }
}
puts "placed [llength $capture_flops] SRAM capture flops at the pins"

# Place globally, then stitch the chains along the placement
global_placement -timing_driven -density $place_density
foreach flop $capture_flops {
  $flop setPlacementStatus PLACED
}
source $flow_dir/scan_stitch.tcl

# Rebuild the reset trees by fan-out
# The placer's timing repair strings long chains of buffers (5 ns deep) on the reset nets.
# Remove every buffer that serves only reset pins, and repair_design then builds trees.
set reset_buffers [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    dict set reset_buffers $inst 1
  }
}
set changed 1
while {$changed} {
  set changed 0
  dict for {inst _} $reset_buffers {
    set net [[$inst findITerm X] getNet]
    set keep [expr {$net ne "NULL" && [llength [$net getBTerms]] == 0}]
    if {$keep} {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        if {[[$iterm getMTerm] getName] ne "RESET_B" && ![dict exists $reset_buffers [$iterm getInst]]} {
          set keep 0
          break
        }
      }
    }
    if {!$keep} {
      dict unset reset_buffers $inst
      set changed 1
    }
  }
}
set names {}
foreach inst [dict keys $reset_buffers] {
  lappend names [$inst getName]
}
puts "reset trees: removing [llength $names] buffers"

# Guard the call, because remove_buffers without an argument strips every buffer in the design
if {[llength $names] > 0} {
  remove_buffers {*}[get_cells $names]
}

# Remove logic that drives nothing, where the settings ask for it
# Timing repair can hand every load of a cell to a copy and leave the cell
# behind, with an output net that no extraction annotates.
if {[info exists remove_dead_logic] && $remove_dead_logic} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} {
        continue
      }
      set outputs 0
      set loaded 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          set loaded 1
        }
      }
      if {$outputs == 0 || $loaded} {
        continue
      }
      set dead_nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend dead_nets [$iterm getNet]
        }
      }
      puts "dead logic: removing [$inst getName] ([$master getName])"
      odb::dbInst_destroy $inst
      foreach net $dead_nets {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  puts "dead logic: [set removed] cells removed"
}

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

save_stage 4_place

# Report timing at the corner in use
set reports $::env(RESULTS)/reports
file mkdir $reports
estimate_parasitics -placement
file delete $reports/4_place_summary.rpt
foreach report {{report_worst_slack -max} {report_worst_slack -min} report_tns report_design_area} {
  tee -file $reports/4_place_summary.rpt -append $report
}
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 3 > $reports/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_drv.rpt

# Estimate congestion from a global route that is not kept
global_route -allow_congestion -verbose -congestion_report_file $reports/4_place_congestion.rpt
