# Kit update set-up for either level

set eco_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports

# Read each level's libraries, corners and settings as its frozen flow does
if {$level eq "quadrant"} {
  source $eco_dir/../common.tcl
  source $eco_dir/../quadrant/settings.tcl
  source $eco_dir/../quadrant/corners.tcl
  set sdc_file $::env(QUADRANT_SDC)
} else {
  source $eco_dir/../top/corners.tcl
  source $eco_dir/../top/settings.tcl
  set sdc_file $::env(TOP_SDC)
}
source $eco_dir/settings.tcl
source $eco_dir/cuts.tcl

proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
}

# Time the layout on the updated rules, as sign-off extracts it
# One extraction at nominal capacitance serves every corner, each read with
# sign-off's spread. Nets that repair changes later keep estimates until
# the next extraction.
proc read_eco_parasitics {name} {
  global results capacitance_spread
  set_cut_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ECO_RULES)
  set nominal $results/parasitics/$name.spef
  file mkdir [file dirname $nominal]
  write_spef $nominal
  set handle [open $nominal]
  set text [read $handle]
  close $handle
  foreach corner {slow fast} {
    set scaled $results/parasitics/${name}_$corner.spef
    set handle [open $scaled w]
    puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT [dict get $capacitance_spread $corner] PF"] $text]
    close $handle
    read_spef -corner $corner $scaled
  }
}

# Constrain the design for repair and reports, in one mode
proc read_constraints {{sdc ""}} {
  global sdc_file
  set ::clock_tree_built 1
  read_sdc [expr {$sdc eq "" ? $sdc_file : $sdc}]
  set_propagated_clock [all_clocks]
  source $::env(ECO_SETRC)
}

# Route globally on the frozen flow's layers and adjustments
proc set_routing {} {
  global min_routing_layer max_routing_layer layer_adjustments
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Sum up both corners and the design rules
proc report_eco {name} {
  global reports
  foreach corner {slow fast} {
    puts [format "%s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $name $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 > $reports/${name}_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 > $reports/${name}_hold_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_drv.rpt
  set violations 0
  set handle [open $reports/${name}_drv.rpt]
  foreach line [split [read $handle] \n] {
    if {[regexp {VIOLATED} $line]} {
      incr violations
    }
  }
  close $handle
  puts "$name: $violations slew, capacitance or fanout violations"
  report_design_area
}

# Note every standard cell's master and place, to find what an ECO step changed
proc snapshot_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Return the instances that are new or differ from a snapshot
proc changed_cells {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set name [$inst getName]
    set now [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      lappend changed $inst
    }
  }
  return $changed
}

# Legalize each row by pushing cells apart along it
# Each grown cell that overlaps its right neighbour takes the free site on
# its left, or pushes one neighbour by the missing sites. Where that is not
# enough, the grown cell is returned for the legalizer, which moves it alone
# to the nearest free place, rather than shifting a run of abutted cells.
# Cells keep their row and order, and fixed cells split a row into segments.
proc push_rows {grown_cells} {
  set block [ord::get_db_block]
  set grown [dict create]
  foreach inst $grown_cells {
    dict set grown $inst 1
  }
  set by_y [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    dict lappend by_y [$box yMin] [list [$box xMin] [expr {[$box xMax] - [$box xMin]}] $inst]
  }
  set moved 0
  set crowded {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y [$row_box yMin]
    if {![dict exists $by_y $y]} {
      continue
    }
    set cells {}
    foreach entry [dict get $by_y $y] {
      set x [lindex $entry 0]
      if {$x >= [$row_box xMin] && $x < [$row_box xMax]} {
        lappend cells $entry
      }
    }
    set cells [lsort -integer -index 0 $cells]

    # Split the row at fixed cells
    set segments {}
    set segment {}
    set segment_start [$row_box xMin]
    foreach entry $cells {
      lassign $entry x width inst
      if {[$inst isFixed]} {
        lappend segments [list $segment_start $x $segment]
        set segment {}
        set segment_start [expr {$x + $width}]
      } else {
        lappend segment $entry
      }
    }
    lappend segments [list $segment_start [$row_box xMax] $segment]

    foreach entry $segments {
      lassign $entry low high members
      set count [llength $members]
      set places [lmap member $members {lindex $member 0}]
      set widths [lmap member $members {lindex $member 1}]
      set i 0
      while {$i < $count} {
        if {![dict exists $grown [lindex $members $i 2]]} {
          incr i
          continue
        }
        set limit [expr {$i + 1 < $count ? [lindex $places [expr {$i + 1}]] : $high}]
        set overlap [expr {[lindex $places $i] + [lindex $widths $i] - $limit}]
        if {$overlap <= 0} {
          incr i
          continue
        }

        # Price the push to the right
        set right_places $places
        set right_moves 0
        set need $overlap
        for {set j [expr {$i + 1}]} {$need > 0 && $j < $count} {incr j} {
          lset right_places $j [expr {[lindex $right_places $j] + $need}]
          incr right_moves
          set next [expr {$j + 1 < $count ? [lindex $right_places [expr {$j + 1}]] : $high}]
          set need [expr {[lindex $right_places $j] + [lindex $widths $j] - $next}]
        }
        if {$need > 0} {
          set right_moves $count
        }

        # Price the shift to the left
        set left_places $places
        set left_moves 0
        lset left_places $i [expr {[lindex $places $i] - $overlap}]
        set need [expr {$overlap - ([lindex $places $i] - ($i > 0 ? [lindex $places [expr {$i - 1}]] + [lindex $widths [expr {$i - 1}]] : $low))}]
        for {set j [expr {$i - 1}]} {$need > 0 && $j >= 0} {incr j -1} {
          lset left_places $j [expr {[lindex $left_places $j] - $need}]
          incr left_moves
          set previous [expr {$j > 0 ? [lindex $left_places [expr {$j - 1}]] + [lindex $widths [expr {$j - 1}]] : $low}]
          set need [expr {$previous - [lindex $left_places $j]}]
        }
        if {$need > 0} {
          set left_moves $count
        }

        # Push one neighbour at most, or leave the grown cell to the legalizer
        if {min($left_moves, $right_moves) > 1} {
          lappend crowded [lindex $members $i 2]
          set members [lreplace $members $i $i]
          set places [lreplace $places $i $i]
          set widths [lreplace $widths $i $i]
          incr count -1
          continue
        }
        set places [expr {$left_moves <= $right_moves ? $left_places : $right_places}]
        incr i
      }

      # Move the cells of the segment to their new places
      for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $members $i] x width inst
        set place [lindex $places $i]
        if {$place != $x} {
          lassign [$inst getLocation] old_x old_y
          $inst setLocation [expr {$old_x + $place - $x}] $old_y
          if {![dict exists $grown $inst]} {
            incr moved
          }
        }
      }
    }
  }
  puts "eco: rows pushed, $moved other cells moved along their rows, [llength $crowded] grown cells left to the legalizer"
  return $crowded
}

# Legalize the given cells alone
# Every other cell is locked, so the legalizer moves only these.
proc legalize_changed {changed} {
  set keep [dict create]
  foreach inst $changed {
    dict set keep $inst 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $keep $inst] || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Remove the wires of every signal net on a changed cell, for the router to redo
proc unroute_changed {changed} {
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets $net 1
      }
    }
  }
  set count 0
  foreach net [dict keys $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "eco: [llength $changed] changed cells, wires of $count nets removed"
}
