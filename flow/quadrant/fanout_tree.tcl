# Balanced buffer tree for a high-fanout data net

proc tree_centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Split items {x y object} at the median of their wider side until each group holds at most size
proc tree_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [tree_groups [lrange $sorted 0 [expr {$half - 1}]] $size] [tree_groups [lrange $sorted $half end] $size]
}

# Take out the buffers and inverters that repair strung on the net, and return the pins they served with
# the count of inverters passed, modulo 2
proc tree_strip {net {parity 0}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind] && ![$inst isDoNotTouch]} {
      set output [$inst findITerm Y]
      if {$kind eq "buf"} {
        set output [$inst findITerm X]
      }
      set below [$output getNet]
      $iterm disconnect
      $output disconnect
      odb::dbInst_destroy $inst
      if {$below ne "NULL"} {
        lappend sinks {*}[tree_strip $below [expr {$kind eq "inv" ? 1 - $parity : $parity}]]
        odb::dbNet_destroy $below
      }
    } else {
      lappend sinks [list $iterm $parity]
    }
  }
  return $sinks
}

# Build a tree of equal depth under the input net, one cell of cells for each level from the leaves up
proc tree_levels {input sinks size cells prefix root_at} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set items [lmap iterm $sinks {concat [tree_centre [$iterm getInst]] [list $iterm]}]
  set level 0
  set created 0
  while {[llength $items] > 1} {
    set cell [$db findMaster [lindex $cells [expr {min($level, [llength $cells] - 1)}]]]
    set next {}
    foreach group [tree_groups $items $size] {
      set name ${prefix}_${level}_[llength $next]
      set buffer [odb::dbInst_create $block $cell $name]
      set output [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm X] connect $output
      set x 0
      set y 0
      foreach item $group {
        lassign $item item_x item_y load
        [expr {[string match *dbITerm* $load] ? $load : [$load findITerm A]}] connect $output
        incr x $item_x
        incr y $item_y
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list $x $y $buffer]
      incr created
    }
    puts "fanout tree $prefix: level $level, [llength $next] x [$cell getName]"
    set items $next
    incr level
  }

  # Move the root next to the driver
  set root [lindex $items 0 2]
  $root setLocation {*}$root_at
  [$root findITerm A] connect $input
  puts "fanout tree $prefix: $created buffers in $level levels"
}

# Rebuild a net as trees, one for the loads that took it inverted and one for the others
proc build_fanout_tree {net size cells prefix} {
  set block [ord::get_db_block]
  set driver_at ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_at [tree_centre [$iterm getInst]]
    }
  }
  if {$driver_at eq ""} {
    set driver_at [tree_centre [lindex [$net getBTerms] 0]]
  }

  set sinks [tree_strip $net]
  set groups [dict create 0 {} 1 {}]
  foreach sink $sinks {
    lassign $sink iterm parity
    $iterm disconnect
    dict lappend groups $parity $iterm
  }
  puts "fanout tree $prefix: [llength $sinks] loads of [$net getName], [llength [dict get $groups 1]] of them inverted"

  if {[llength [dict get $groups 0]]} {
    tree_levels $net [dict get $groups 0] $size $cells $prefix $driver_at
  }
  if {[llength [dict get $groups 1]]} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_4] ${prefix}_invert]
    $inverter setLocation {*}$driver_at
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $net
    set inverted [odb::dbNet_create $block ${prefix}_invert_net]
    [$inverter findITerm Y] connect $inverted
    tree_levels $inverted [dict get $groups 1] $size $cells ${prefix}_inverted $driver_at
  }
}
