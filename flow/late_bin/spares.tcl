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
set samples {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x [expr {$spare_sample_um * $units}]} {
    set free 1
    foreach area $blocked {
      lassign $area x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend samples [list $x $y]
    }
  }
}
puts "late bin: [llength $blocked] hard placement blockages"
set core [$block getCoreArea]
puts "late bin: [llength $samples] row samples"

# Group places, chosen from the rows so that each site is within the design reach
source $::env(SPARE_PLACES)
puts "late bin: [llength $spare_places] spare groups placed from the rows"

# Build a group at a place: its cells, and tie cells holding every input low
set group_count 0
proc add_group {x y} {
  global spare_mix spare_flop spare_flop_every spare_tie spare_tie_loads group_count block core
  set name [format "spare_%03d" $group_count]
  set mix $spare_mix
  if {$group_count % $spare_flop_every == 0} {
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

# Add a group wherever a row sample is still out of reach
proc group_centers {} {
  set sums [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(spare_\d+)_} [$inst getName] -> group]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend sums $group [list $x $y]
  }
  set centers {}
  dict for {group points} $sums {
    set sx 0
    set sy 0
    foreach point $points {
      lassign $point x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    lappend centers [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
  }
  return $centers
}
proc farthest_sample {samples centers} {
  set worst ""
  set worst_distance -1
  foreach sample $samples {
    lassign $sample sx sy
    set best 1e18
    foreach center $centers {
      lassign $center cx cy
      set distance [expr {abs($sx - $cx) + abs($sy - $cy)}]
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
  lassign [farthest_sample $samples [group_centers]] sample distance
  lassign $sample sx sy
  puts [format "late bin: farthest row sample %.1f um from a spare group, at (%.1f, %.1f) um" \
    [expr {$distance / double($units)}] [expr {$sx / double($units)}] [expr {$sy / double($units)}]]
  if {$distance <= $limit} {
    break
  }
  set added [add_group {*}$sample]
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
