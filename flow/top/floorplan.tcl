# Top floorplan

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common.tcl
source $flow_dir/settings.tcl

read_platform_lef $::env(QUADRANT_LEF)
if {[info exists ::env(QUADRANT_LIB)] && $::env(QUADRANT_LIB) ne ""} {
  read_liberty $::env(QUADRANT_LIB)
}
read_verilog $::env(TOP_NETLIST)
link_design tdca

set db [ord::get_db]
set block [ord::get_db_block]

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

proc dbu {um} {
  ord::microns_to_dbu $um
}

proc snap {value pitch} {
  expr {floor($value / $pitch + 1e-6) * $pitch}
}

# Find the macros by master
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}
}

set quadrants [instances_of tdca_quadrant]
set fifos [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist]
if {[llength $quadrants] != 4} {
  error "expected four tdca_quadrant instances, found [llength $quadrants]"
}
if {[llength $fifos] != 2} {
  error "expected two FIFO SRAMs, found [llength $fifos]"
}
puts "quadrants west to east: [lmap inst $quadrants {$inst getName}]"

set quadrant_master [[lindex $quadrants 0] getMaster]
set quadrant_width [um [$quadrant_master getWidth]]
set quadrant_height [um [$quadrant_master getHeight]]
# Take each column's span from the quadrant's signal pins
# The pins sit on the north and south edges within the column, and the FIFO
# SRAMs and the pixel buffers' boxes must clear them.
set pin_lx $quadrant_width
set pin_ux 0.0
foreach mterm [$quadrant_master getMTerms] {
  if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set pin_lx [expr {min($pin_lx, [um [$box xMin]])}]
      set pin_ux [expr {max($pin_ux, [um [$box xMax]])}]
    }
  }
}
set column_offset [expr {($pin_lx + $pin_ux) / 2}]
set column_width [expr {$pin_ux - $pin_lx + 2 * $column_margin}]
puts [format "columns: pins from %.2f to %.2f um of the quadrant, column %.2f um wide" \
  $pin_lx $pin_ux $column_width]

set fifo_master [[lindex $fifos 0] getMaster]
set fifo_width [um [$fifo_master getWidth]]
set fifo_height [um [$fifo_master getHeight]]

foreach lib [$db getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [um [$site getWidth]]

# Size the die from the quadrants, the channels and the strips
# The channel is rounded down to whole sites, which keeps it within its limit
# and every quadrant on the site grid. The core stops short of the north and
# south edges, so that the outer rails lie inside the die.
set channel [snap $channel_width $site_width]
set quadrant_pitch [expr {$quadrant_width + $channel}]
set die_width [expr {4 * $quadrant_width + 3 * $channel}]
set die_height [expr {$south_strip + $quadrant_height + $north_strip}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]]
puts [format "die %.2f x %.2f um, channels %.2f um, quadrant %.2f x %.2f um" \
  $die_width $die_height $channel $quadrant_width $quadrant_height]

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the quadrants west to east
set quadrant_y $south_strip
set quadrant_top [expr {$quadrant_y + $quadrant_height}]
set columns {}
set index 0
foreach inst $quadrants {
  set x [expr {$index * $quadrant_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $quadrant_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  lappend columns [expr {$x + $column_offset}]
  puts [format "placed %s at %.2f %.2f" [$inst getName] $x $quadrant_y]
  incr index
}

# Place the FIFO SRAMs side by side over the channel between quadrants 2 and 3
# They sit on the quadrants' north edge, flipped so that their pins face the
# strip's logic, and share the room between the two columns in three equal gaps.
set span_lx [expr {[lindex $columns 2] + $column_width / 2}]
set span_ux [expr {[lindex $columns 3] - $column_width / 2}]
set gap [expr {($span_ux - $span_lx - 2 * $fifo_width) / 3}]
if {$gap < 0} {
  error [format "FIFO SRAMs need %.2f um between the columns, %.2f um are free" \
    [expr {2 * $fifo_width}] [expr {$span_ux - $span_lx}]]
}
if {$quadrant_top + $fifo_height > $die_height} {
  error "FIFO SRAMs do not fit in the north strip"
}
set x [snap [expr {$span_lx + $gap}] $site_width]
foreach inst $fifos {
  place_macro -macro_name [$inst getName] -location [list $x $quadrant_top] -orientation MX -exact
  $inst setPlacementStatus FIRM
  puts [format "placed %s at %.2f %.2f MX" [$inst getName] $x $quadrant_top]
  set x [snap [expr {$x + $fifo_width + $gap}] $site_width]
}
puts [format "FIFO SRAMs: %.2f um of %.2f um between the columns, gaps of %.2f um" \
  [expr {2 * $fifo_width}] [expr {$span_ux - $span_lx}] $gap]

# Give the FIFO SRAMs the wider keep-out that their edge wells need
# cut_rows takes a macro's own halo, where it has one, in place of the widths
# given to it.
foreach inst $fifos {
  odb::dbBox_create $inst [dbu $fifo_halo_x] [dbu $row_halo_y] [dbu $fifo_halo_x] [dbu $row_halo_y]
}
puts [format "FIFO SRAMs: rows kept %.2f um from the west and east edges, %.2f um from the others" \
  $fifo_halo_x $row_halo_y]

# Cut the rows around the macros and drop the slivers beside the FIFO SRAMs
# Rows keep 3 um from the quadrants' north and south edges, because the
# TopMetal1 straps stop short of the quadrants' TopMetal1 obstruction and
# would miss a rail right beside it.
cut_rows -halo_width_x $row_halo_x -halo_width_y $row_halo_y -row_min_width $row_min_width

# Keep cells out of the quadrants and the channels
# The channels carry only the intensity wires and the grid. The bus's input
# buffers sit in the south strip at their foot.
foreach inst $quadrants {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
for {set c 0} {$c < 3} {incr c} {
  set lx [dbu [expr {$c * $quadrant_pitch + $quadrant_width}]]
  set ux [dbu [expr {($c + 1) * $quadrant_pitch}]]
  odb::dbBlockage_create $block $lx [dbu $quadrant_y] $ux [dbu $quadrant_top]
}

# Thin out the cells along the FIFO SRAMs' pin edges, so that their pins escape
foreach inst $fifos {
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] \
    [expr {[$box yMax] + [dbu $fifo_pin_band]}]]
  $blockage setMaxDensity $fifo_pin_density
}

# Keep the placer's logic out of the south strip, which is for port buffers
set blockage [odb::dbBlockage_create $block 0 0 [dbu $die_width] [dbu $quadrant_y]]
$blockage setSoft

# Swap every reset flop for its scan twin
# A scan flop has two more pins, so each flop is rebuilt under its own name,
# with its scan input looped onto its output until the chains are stitched.
set scan_enable_net [[$block findBTerm scan_en] getNet]
set swapped [dict create]
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![dict exists $scan_map $old_master]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_map $old_master]] $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable_net
  set q_net [[$scan_inst findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block ${name}_scan_q]
    [$scan_inst findITerm Q] connect $q_net
  }
  [$scan_inst findITerm SCD] connect $q_net
  dict incr swapped "$old_master -> [dict get $scan_map $old_master]"
}
dict for {swap count} $swapped {
  puts "scan swap: $count x $swap"
}

# Trace a net to the cells that load or drive it
proc registers_from {iterm direction depth} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL} || [llength [$net getITerms]] > 16} {
    return $found
  }
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {$inst eq [$iterm getInst] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {$direction eq "back" && ![$other isOutputSignal]} {
      continue
    }
    if {$direction eq "forward" && ![$other isInputSignal]} {
      continue
    }
    lappend found $inst
    if {[[$inst getMaster] isSequential] || $depth == 0} {
      continue
    }
    foreach next [$inst getITerms] {
      if {($direction eq "back" && [$next isInputSignal]) || ($direction eq "forward" && [$next isOutputSignal])} {
        lappend found {*}[registers_from $next $direction [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

# Collect each quadrant's interface stage from its configuration, control,
# histogram and BIST pins, leaving out cells that serve several quadrants
set owners [dict create]
foreach inst $quadrants q {0 1 2 3} {
  foreach iterm [$inst getITerms] {
    if {![regexp {^(cfg_|ctl_|hist_|bist_)} [[$iterm getMTerm] getName]]} {
      continue
    }
    set direction [expr {[$iterm isInputSignal] ? "back" : "forward"}]
    foreach cell [registers_from $iterm $direction 3] {
      dict lappend owners $cell $q
    }
  }
}

# Fence a group of cells into its boxes
proc make_group {name boxes cells} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign $box lx ly ux uy
    odb::dbBox_create $region [dbu $lx] [dbu $ly] [dbu $ux] [dbu $uy]
  }
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst $cell
  }
  puts [format "group %s: %d cells in %s um" $name [llength $cells] \
    [lmap box $boxes {lmap value $box {format %.2f $value}}]]
}

# Fence each interface stage above its column, and keep a box under the
# column for the pixel input buffers that placement adds
foreach q {0 1 2 3} column $columns {
  set cells {}
  dict for {cell quadrant_list} $owners {
    if {[lsort -unique $quadrant_list] eq $q} {
      lappend cells $cell
    }
  }
  set box [list [expr {$column - $stage_region_width / 2}] $quadrant_top \
    [expr {$column + $stage_region_width / 2}] $die_height]
  make_group quadrant${q}_interface [list $box] [lsort -unique $cells]
  set box [list [expr {$column - $column_width / 2}] 0 [expr {$column + $column_width / 2}] $quadrant_y]
  make_group quadrant${q}_pixel [list $box] {}
}

# Collect the three intensity stages of each half of the bus by walking
# forward from its input ports through three registers
proc port_bits {pattern} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${pattern}\\\[(\\d+)\\\]$" [$bterm getName] -> bit]} {
      lappend ports [list $bit $bterm]
    }
  }
  lmap entry [lsort -integer -index 0 $ports] {lindex $entry 1}
}

proc intensity_cone {bterms} {
  set cone [dict create]
  set front {}
  foreach bterm $bterms {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      error "intensity port [$bterm getName] is not connected"
    }
    foreach iterm [$net getITerms] {
      lappend front [list $iterm 0]
    }
  }
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry iterm level
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ![$iterm isInputSignal] || [dict exists $cone $inst]} {
        continue
      }
      if {[$master isSequential]} {
        if {[[$iterm getMTerm] getName] ni {D}} {
          continue
        }
        incr level
      }
      dict set cone $inst $level
      if {$level >= 3} {
        continue
      }
      foreach output [$inst getITerms] {
        set net [$output getNet]
        if {[$output isOutputSignal] && $net ne "NULL"} {
          foreach load [$net getITerms] {
            lappend next [list $load $level]
          }
        }
      }
    }
    set front $next
  }
  return [dict keys $cone]
}

# Fence the stages of each half above its channel
# The bus crosses in the channels west and east of quadrant 1, bits 71 to 0
# in the west one.
set intensity_channels {0 1}
set intensity_in [port_bits intensity_in]
set half [expr {[llength $intensity_in] / 2}]
foreach c $intensity_channels bits [list [lrange $intensity_in 0 [expr {$half - 1}]] [lrange $intensity_in $half end]] {
  set centre [expr {$c * $quadrant_pitch + $quadrant_width + $channel / 2}]
  set box [list [expr {$centre - $intensity_region_width / 2}] $quadrant_top \
    [expr {$centre + $intensity_region_width / 2}] $die_height]
  make_group intensity_channel${c} [list $box] [intensity_cone $bits]
  set box [list [expr {$centre - $intensity_region_width / 2}] 0 \
    [expr {$centre + $intensity_region_width / 2}] $quadrant_y]
  make_group intensity_channel${c}_input [list $box] {}
}

# Find the quadrant pin that a port feeds or is fed from, through buffers
proc quadrant_pin_of {bterm} {
  set net [$bterm getNet]
  for {set hop 0} {$hop < 4 && $net ne "NULL"} {incr hop} {
    set through {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "tdca_quadrant"} {
        return $iterm
      }
      if {[llength [$inst getITerms]] <= 4} {
        foreach other [$inst getITerms] {
          if {$other ne $iterm && [$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
            set through [$other getNet]
          }
        }
      }
    }
    set net $through
  }
  return NULL
}

# Place a port straight over its quadrant pin, on the same layer
proc place_over_pin {bterm y} {
  set iterm [quadrant_pin_of $bterm]
  if {$iterm eq "NULL"} {
    error "port [$bterm getName] reaches no quadrant pin"
  }
  set box [$iterm getBBox]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  place_pin -pin_name [$bterm getName] -layer [$layer getName] \
    -location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] $y] -force_to_die_boundary
}

# Place the converter and pixel ports right over their quadrant pins
suppress_message PPL 70
set placed [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^(tdc_edge|tdc_valid|tdc_code)\[} [$bterm getName]]} {
    place_over_pin $bterm $die_height
    dict set placed [$bterm getName] 1
  } elseif {[regexp {^pixel_edge\[} [$bterm getName]]} {
    place_over_pin $bterm 0
    dict set placed [$bterm getName] 1
  }
}
puts "placed [dict size $placed] converter and pixel pins over their quadrant pins"

# Spread a group of pins over the free tracks of a span, alternating layers
proc spread_pins {bterms layers edge lo hi} {
  global placed die_width die_height
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer [lindex $layers 0]]]
  set coordinates [expr {$edge in {top bottom} ? [$grid getGridX] : [$grid getGridY]}]
  set tracks {}
  foreach t $coordinates {
    set t [um $t]
    if {$t >= $lo && $t <= $hi} {
      lappend tracks $t
    }
  }
  set count [llength $bterms]
  set slots [llength $tracks]
  if {$count > $slots * [llength $layers]} {
    error "$count pins do not fit between $lo and $hi um on $layers"
  }
  set index 0
  foreach bterm $bterms {
    set t [lindex $tracks [expr {($index * $slots) / $count}]]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set location [dict get [list top [list $t $die_height] bottom [list $t 0] \
      right [list $die_width $t] left [list 0 $t]] $edge]
    place_pin -pin_name [$bterm getName] -layer $layer -location $location -force_to_die_boundary
    dict set placed [$bterm getName] 1
    incr index
  }
}

# Find ports by name pattern, in bus order
proc ports_named {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp $pattern $name]} {
      regexp {\[(\d+)\]$} $name -> bit
      lappend found [list [regsub {\[\d+\]$} $name ""] [expr {[info exists bit] ? $bit : 0}] $bterm]
      unset -nocomplain bit
    }
  }
  lmap entry [lsort -integer -index 1 [lsort -index 0 $found]] {lindex $entry 2}
}

# Put each half of the intensity bus in its channel, in and out on the same tracks
set intensity_out [port_bits intensity_out]
foreach c $intensity_channels first [list 0 $half] {
  set lx [expr {$c * $quadrant_pitch + $quadrant_width + 1.0}]
  set ux [expr {($c + 1) * $quadrant_pitch - 1.0}]
  set last [expr {$first + $half - 1}]
  spread_pins [lrange $intensity_in $first $last] $pin_layers_vertical bottom $lx $ux
  spread_pins [lrange $intensity_out $first $last] $pin_layers_vertical top $lx $ux
}

# Put the command stream on the east edge, across the north strip
spread_pins [ports_named {^cmd_}] $pin_layers_horizontal right \
  [expr {$quadrant_top + $corner_margin}] [expr {$die_height - $corner_margin}]

# Put the readout stream at the east end of the north edge
spread_pins [ports_named {^readout_}] $pin_layers_vertical top \
  [expr {$die_width - $corner_margin - $readout_pin_span}] [expr {$die_width - $corner_margin}]

# Put scan at the west end of the north edge
spread_pins [ports_named {^scan_}] $pin_layers_vertical top \
  $corner_margin [expr {$corner_margin + $scan_pin_span}]

# Put clocks and resets at the centre of the north edge, beside the channel there
set centre [expr {$die_width / 2}]
set channel_index [expr {int($centre / $quadrant_pitch)}]
set channel_ux [expr {($channel_index + 1) * $quadrant_pitch}]
if {$centre > $channel_ux - $channel} {
  set centre [expr {$channel_ux + 1.0}]
}
spread_pins [ports_named {^(clk_|rst_)}] $pin_layers_vertical top $centre [expr {$centre + $clock_pin_span}]

# Fail on a port that the plan has missed
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}
puts "placed [dict size $placed] pins"

save_stage 1_floorplan
