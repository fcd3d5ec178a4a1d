# Quadrant floorplan

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common.tcl
source $flow_dir/settings.tcl

read_platform_lef
read_verilog $::env(QUADRANT_NETLIST)
link_design tdca_quadrant

set block [ord::get_db_block]

# Find the bank SRAMs
set sram_master RM_IHPSG13_2P_1024x32_c2_bm_bist
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
if {[llength $srams] != 4} {
  error "expected four $sram_master instances, found [llength $srams]"
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
set master [[lindex $srams 0] getMaster]
set sram_width [ord::dbu_to_microns [$master getWidth]]
set sram_height [ord::dbu_to_microns [$master getHeight]]

# Size the band for the target utilization, from the cells after scan swap, tree and repair
set db [ord::get_db]
set cell_area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell isBlock]} {
    continue
  }
  if {[dict exists $scan_map [$cell getName]]} {
    set cell [$db findMaster [dict get $scan_map [$cell getName]]]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$cell getWidth]] * [ord::dbu_to_microns [$cell getHeight]]}]
}
set free_area [expr {$cell_area * (1 + $cell_growth) / ($utilization_target / 100.0)}]

# Share the free area between column and band so that four quadrants, their
# channels and the top's strips keep the block's aspect ratio. Bisect on the
# core height, since the free area grows with it once the aspect fixes the width.
set sram_area [expr {4 * $sram_width * $sram_height}]
set low [expr {2 * $sram_height}]
set high [expr {2 * $sram_height + 4000.0}]
for {set step 0} {$step < 60} {incr step} {
  set height [expr {($low + $high) / 2}]
  set width [expr {($block_aspect * ($height + 2 * $core_margin + $north_strip + $south_strip) \
    - 3 * $channel_width) / 4 - 2 * $core_margin}]
  if {$width * $height - $sram_area > $free_area} {
    set high $height
  } else {
    set low $height
  }
}
set column_width [expr {max($column_width, $width - 2 * $sram_width)}]
set core_width [expr {2 * $sram_width + $column_width}]
set band_height [expr {($free_area - 2 * $sram_height * $column_width) / $core_width}]
puts [format "cells %.0f um2 after scan swap, %.0f um2 free for %.0f%%, column %.1f um, band %.1f um" \
  $cell_area $free_area $utilization_target $column_width $band_height]

# Size the core from two SRAMs, the column and the band
foreach lib [$db getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

# Round the band up to whole steps of rows, so that small changes of the netlist leave the outline alone
set band_step [expr {$band_step_rows * $row_height}]
set core_height [expr {ceil((2 * $sram_height + $band_height) / $band_step) * $band_step}]

# Keep the die at the origin, so snap the margins to whole sites and rows
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

# Take a fixed outline where the build's settings give one
if {[info exists fixed_outline]} {
  dict with fixed_outline {}
  set core_width [expr {$die_width - 2 * $margin_x}]
  set core_height [expr {$die_height - 2 * $margin_y}]
  puts [format "fixed outline: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
}
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
align_tracks

set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
puts [format "core %.2f x %.2f um, column %.2f um, band %.2f um" \
  [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] \
  [expr {$core_ux - $core_lx - 2 * $sram_width}] [expr {$core_uy - $core_ly - 2 * $sram_height}]]

# Place the SRAMs in the corners with their pin edges facing the band
set corners [list \
  [list $core_lx                        [expr {$core_uy - $sram_height}] R0] \
  [list [expr {$core_ux - $sram_width}] [expr {$core_uy - $sram_height}] R0] \
  [list $core_lx                        $core_ly                         MX] \
  [list [expr {$core_ux - $sram_width}] $core_ly                         MX]]
foreach inst $srams corner $corners {
  lassign $corner x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "placed [$inst getName] at $x $y $orientation"
}

# Keep rows clear of the SRAMs' halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Fence the edge switch where the column crosses the band, as wide as the column
set switch_cells {}
set switch_area 0.0
foreach inst [$block getInsts] {
  if {[string match {u_edge_switch.*} [$inst getName]]} {
    lappend switch_cells $inst
    set cell [$inst getMaster]
    set switch_area [expr {$switch_area + [ord::dbu_to_microns [$cell getWidth]] * [ord::dbu_to_microns [$cell getHeight]]}]
  }
}
set switch_lx [expr {$core_lx + $sram_width}]
set switch_ux [expr {$core_ux - $sram_width}]
set switch_height [expr {$switch_area / $switch_density / ($switch_ux - $switch_lx)}]
set band_middle [expr {($core_ly + $core_uy) / 2}]
set region [odb::dbRegion_create $block edge_switch]
odb::dbBox_create $region [ord::microns_to_dbu $switch_lx] \
  [ord::microns_to_dbu [expr {$band_middle - $switch_height / 2}]] \
  [ord::microns_to_dbu $switch_ux] [ord::microns_to_dbu [expr {$band_middle + $switch_height / 2}]]
set group [odb::dbGroup_create $region edge_switch]
foreach inst $switch_cells {
  $group addInst $inst
}
puts [format "edge switch: %d cells, %.0f um2, fenced in %.1f x %.1f um" [llength $switch_cells] \
  $switch_area [expr {$switch_ux - $switch_lx}] $switch_height]

# Order the ports along the north edge
proc port_key {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    return [list $base $index]
  }
  return [list $name 0]
}

proc ports_matching {ports pattern} {
  set matched {}
  foreach port $ports {
    if {[regexp $pattern [lindex [port_key $port] 0]]} {
      lappend matched $port
    }
  }
  return [lsort -command {apply {{a b} {
    expr {[lindex [port_key $a] 1] - [lindex [port_key $b] 1]}
  }}} $matched]
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  lappend ports [$bterm getName]
}

# Group each converter's edge, strobe and code, with the clock and reset in the middle
set converter_count [llength [ports_matching $ports {^tdc_edge$}]]
set code_width [expr {[llength [ports_matching $ports {^tdc_code$}]] / $converter_count}]
set converters {}
for {set c 0} {$c < $converter_count} {incr c} {
  set group [list "tdc_edge\[$c\]" "tdc_valid\[$c\]"]
  for {set bit [expr {$code_width * $c}]} {$bit < $code_width * ($c + 1)} {incr bit} {
    lappend group "tdc_code\[$bit\]"
  }
  lappend converters $group
}
set half [expr {$converter_count / 2}]
set north [concat \
  [ports_matching $ports {^scan_in$}] \
  [ports_matching $ports {^scan_(en|mode)$}] \
  [ports_matching $ports {^quadrant_id$}] \
  [ports_matching $ports {^cfg_}] \
  [ports_matching $ports {^ctl_(acquire|clear|readout|abort)$}] \
  {*}[lrange $converters 0 [expr {$half - 1}]] \
  [ports_matching $ports {^clk_core$}] \
  [ports_matching $ports {^rst_core_n$}] \
  {*}[lrange $converters $half end] \
  [ports_matching $ports {^ctl_(drained|busy|rejected|dropped)$}] \
  [ports_matching $ports {^hist_}] \
  [ports_matching $ports {^bist_}] \
  [ports_matching $ports {^scan_out$}]]
set south [ports_matching $ports {^pixel_edge$}]
foreach port $ports {
  if {$port ni $north && $port ni $south} {
    error "port $port has no place in the pin order"
  }
}

# Spread a side's pins over the column's tracks, alternating the layers
proc place_side {names layers y span_lx span_ux} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer [lindex $layers 0]]]
  set tracks {}
  foreach x [$grid getGridX] {
    set x [ord::dbu_to_microns $x]
    if {$x >= $span_lx && $x <= $span_ux} {
      lappend tracks $x
    }
  }
  set count [llength $names]
  set slots [llength $tracks]
  set layer_count [llength $layers]
  if {$count > $slots * $layer_count} {
    error "$count pins do not fit on $slots tracks of $layers"
  }
  set index 0
  foreach name $names {
    set track [expr {($index * $slots) / $count + ($slots - ($count - 1) * $slots / $count - 1) / 2}]
    set layer [lindex $layers [expr {$index % $layer_count}]]
    place_pin -pin_name $name -layer $layer -location [list [lindex $tracks $track] $y] \
      -force_to_die_boundary
    incr index
  }
}

set column_lx [expr {$core_lx + $sram_width + $pin_edge_margin}]
set column_ux [expr {$core_ux - $sram_width - $pin_edge_margin}]
set die [$block getDieArea]
place_side $north {Metal2 Metal4} [ord::dbu_to_microns [$die yMax]] $column_lx $column_ux
place_side $south {Metal2} [ord::dbu_to_microns [$die yMin]] $column_lx $column_ux
puts "placed [llength $north] pins on the north edge and [llength $south] on the south edge"

save_stage 1_floorplan
