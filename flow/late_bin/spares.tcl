# Late-hit bin: spare cells for a later metal-only fix

set late_bin_dir [file dirname [file normalize [info script]]]
source $late_bin_dir/../eco/common.tcl
source $late_bin_dir/common.tcl
source $late_bin_dir/settings.tcl

read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
remove_fillers
set before [snapshot_cells]

# Sample the standard-cell rows outside hard placement blockages, for the check of the spares' reach
set blocked {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc blocked_at {x y blocked} {
  foreach area $blocked {
    lassign $area x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Rows under a hard blockage (the top's channels) stay as the base has them.
# They can never take a cell, so they are left out of the samples below.
# Removing them left the top's rows with a gap in y, on which OpenROAD's
# check_placement stops with an index out of range.
puts "late bin: [llength $blocked] hard placement blockages, their sites left out of the reach"

# Sample each row every few um and at its last site, so that every site
# center lies within half a step of a sample
set samples {}
set step [expr {$spare_sample_um * $units}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set site_width [[$row getSite] getWidth]
  set last [expr {[$box xMax] - $site_width / 2}]
  for {set x [expr {[$box xMin] + $site_width / 2}]} {$x < $last + $step} {incr x $step} {
    set x [expr {min($x, $last)}]
    if {![blocked_at $x $y $blocked]} {
      lappend samples [list $x $y]
    }
  }
}
set core [$block getCoreArea]
puts "late bin: [llength $samples] row samples"

# Group places, chosen from the rows so that each site is within the design reach
source $::env(SPARE_PLACES)
puts "late bin: [llength $spare_places] spare groups placed from the rows"

# Note the occupied spans of each row, by the row's lower edge
# Region edges split the spans too, so that no group straddles a region.
set rows_at [dict create]
foreach row [$block getRows] {
  dict lappend rows_at [[$row getBBox] yMin] $row
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  for {set y [expr {[$box yMin] - ([$box yMin] - [$core yMin]) % $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    for {set y [expr {[$box yMin] - ([$box yMin] - [$core yMin]) % $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend occupied $y [list [$box xMin] [$box xMin]] [list [$box xMax] [$box xMax]]
    }
  }
}

# Find the free gap nearest to a place that takes a given width
proc nearest_gap {width x y} {
  global rows_at occupied row_height
  set best ""
  foreach search {40 120 400 1500} {
    set reach [expr {$search * 1000}]
    dict for {row_y rows} $rows_at {
      if {abs($row_y + $row_height / 2 - $y) > $reach} {
        continue
      }
      set spans [lsort -integer -index 0 [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]]
      foreach row $rows {
        set row_box [$row getBBox]
        set site [[$row getSite] getWidth]
        set start [$row_box xMin]
        foreach span [concat $spans [list [list [$row_box xMax] [$row_box xMax]]]] {
          lassign $span span_min span_max
          set gap_end [expr {min($span_min, [$row_box xMax])}]
          set right [expr {$gap_end - $width}]
          if {$right >= $start} {
            set place [expr {min(max($x - $width / 2, $start), $right)}]
            set place [expr {[$row_box xMin] + (($place - [$row_box xMin] + $site - 1) / $site) * $site}]
            if {$place <= $right} {
              set cost [expr {abs($place + $width / 2 - $x) + abs($row_y + $row_height / 2 - $y)}]
              if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $place $row_y $row]
              }
            }
          }
          set start [expr {max($start, $span_max)}]
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  error "late bin: no free gap of [expr {$width / 1000.0}] um near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
}

proc put_cells {cells place row_y row} {
  global occupied
  set left $place
  foreach inst $cells {
    $inst setOrient [$row getOrient]
    $inst setLocation $left $row_y
    incr left [[$inst getMaster] getWidth]
  }
  dict lappend occupied $row_y [list $place $left]
}

# Place a group's cells side by side in the free gap nearest to a place, or,
# where no gap that wide lies near, each cell in the nearest gap that takes it
# Every base cell stays where it is.
proc place_compact {cells x y} {
  global spare_gap_um
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  lassign [nearest_gap $width $x $y] cost place row_y row
  if {$cost <= $spare_gap_um * 1000} {
    put_cells $cells $place $row_y $row
    return
  }
  foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $cells] {
    lassign [nearest_gap [[$inst getMaster] getWidth] $x $y] cost place row_y row
    put_cells [list $inst] $place $row_y $row
  }
}

# Build a group at a place: its cells, and tie cells holding every input low
set group_count 0
proc add_group {x y {with_flop 1}} {
  global spare_mix spare_flop spare_flop_every spare_tie spare_tie_loads group_count block core
  set name [format "spare_%03d" $group_count]
  set mix $spare_mix
  if {$with_flop && $group_count % $spare_flop_every == 0} {
    set mix [concat [list $spare_flop 1] $mix]
  }
  incr group_count
  set x [expr {min($x, [$core xMax] - 20000)}]
  set ties {}
  set tie_loads 0
  set tie_index 0
  set cells {}
  foreach {master count} $mix {
    for {set i 0} {$i < $count} {incr i} {
      set cell_name [format "%s_%s_%d" $name [regsub {^sg13g2_} $master {}] $i]
      set inst [new_cell $master $cell_name $x $y]
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[llength $ties] == 0 || $tie_loads >= $spare_tie_loads} {
          set tie [new_cell $spare_tie ${name}_tie_$tie_index $x $y]
          set net [odb::dbNet_create $block ${name}_tie_${tie_index}_net]
          connect $tie L_LO $net
          lappend ties $net
          lappend cells $tie
          incr tie_index
          set tie_loads 0
        }
        $iterm connect [lindex $ties end]
        incr tie_loads
      }
    }
  }
  foreach inst $cells {
    $inst setDoNotTouch 1
  }
  place_compact $cells $x $y
  return $cells
}
foreach place $spare_places {
  add_group {*}$place
}

# Legalize the spares with every base cell locked
global_connect
set_routing
global_route -start_incremental
if {$level ne "quadrant"} {
  join_regions
}
legalize_changed [changed_cells $before]

# Add a group of gates wherever a row sample is still out of reach
# These go where the rows are full, so they take no flop, which needs the
# widest gap.
proc group_boxes {} {
  set boxes [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(spare_\d+)_} [$inst getName] -> group]} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![dict exists $boxes $group]} {
      dict set boxes $group [list $cx $cy $cx $cy]
    } else {
      lassign [dict get $boxes $group] x0 y0 x1 y1
      dict set boxes $group [list [expr {min($x0, $cx)}] [expr {min($y0, $cy)}] [expr {max($x1, $cx)}] [expr {max($y1, $cy)}]]
    }
  }
  return [dict values $boxes]
}

# Distance from a sample to a group's farthest cell center, bounded by the
# farther corner of the box round those centers
proc farthest_sample {samples boxes} {
  set worst ""
  set worst_distance -1
  foreach sample $samples {
    lassign $sample sx sy
    set best 1e18
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set distance [expr {max(abs($sx - $x0), abs($sx - $x1)) + max(abs($sy - $y0), abs($sy - $y1))}]
      if {$distance < $best} {
        set best $distance
      }
    }
    if {$best > $worst_distance} {
      set worst $sample
      set worst_distance $best
    }
  }
  return [list $worst $worst_distance]
}
set limit [expr {$spare_reach_um * $units}]
for {set round 1} {$round <= 40} {incr round} {
  lassign [farthest_sample $samples [group_boxes]] sample distance
  lassign $sample sx sy
  puts [format "late bin: farthest row sample %.1f um from a spare group, at (%.1f, %.1f) um" \
    [expr {$distance / double($units)}] [expr {$sx / double($units)}] [expr {$sy / double($units)}]]
  if {$distance <= $limit} {
    break
  }
  set added [add_group {*}$sample 0]
  global_connect
  if {$level ne "quadrant"} {
    join_regions
  }
  legalize_changed $added
  foreach inst $added {
    lassign [$inst getLocation] ax ay
    puts [format "late bin:   added [$inst getName] at (%.1f, %.1f) um" [expr {$ax / double($units)}] [expr {$ay / double($units)}]]
  }
}
if {$distance > $limit} {
  error "late bin: rows still out of the spares' reach"
}

# Spare area against the level's standard-cell area
set spare_area 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $units / $units}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set share [expr {100.0 * $spare_area / $cell_area}]
puts [format "late bin: %d spare groups, %.0f um2 of spares, %.2f%% of %.0f um2 of standard cells" \
  $group_count $spare_area $share $cell_area]
if {$share > $spare_area_percent} {
  error "late bin: spares take more than $spare_area_percent% of the standard-cell area"
}

# Route the tie nets
unroute_changed [changed_cells $before]
global_route -end_incremental
detailed_route -output_drc $reports/$::env(STAGE)_drc.rpt -verbose 1
check_base_unmoved $before
save_stage $::env(STAGE)
