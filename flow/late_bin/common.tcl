# Late-hit bin: queries and edits on a routed database

# Find an instance or a net by its name in the database, or by a netlist
# name whose brackets the database escapes
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "late bin: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "late bin: no net $name"
  }
  return $net
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "late bin: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "late bin: net [$net getName] has no cell driving it"
}

# Follow an input port's net through its port buffer
proc buffered_port_net {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return $net
  }
  set inst [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return $net
  }
  return [pin_net $inst X]
}

proc new_cell {master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "late bin: no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "late bin: could not create $name"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "late bin: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

# Return the flops reached from a net through buffers, by their pin names
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD"} {
        lappend found $inst
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend nets [pin_net $inst X]
      }
    }
  }
  return $found
}

# Trace each chain from its scan_in port, flop by flop
proc trace_chains {} {
  set block [ord::get_db_block]
  set chains {}
  foreach bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]]} {
      continue
    }
    set chain {}
    set loads [scan_loads [$bterm getNet]]
    while {[llength $loads] == 1} {
      set flop [lindex $loads 0]
      if {[lsearch -exact $chain $flop] >= 0} {
        error "late bin: chain from [$bterm getName] loops at [$flop getName]"
      }
      lappend chain $flop
      set loads [scan_loads [pin_net $flop Q]]
    }
    if {[llength $loads] > 1} {
      error "late bin: chain from [$bterm getName] forks after [llength $chain] flops"
    }
    puts "late bin: chain from [$bterm getName], [llength $chain] flops"
    lappend chains $chain
  }
  if {[llength $chains] == 0} {
    error "late bin: no scan_in port"
  }
  return $chains
}

# Stop if any base cell left its place or changed its master
proc check_base_unmoved {before} {
  set moved 0
  foreach inst [changed_cells $before] {
    if {[dict exists $before [$inst getName]]} {
      puts "late bin: base cell [$inst getName] moved or changed"
      incr moved
    }
  }
  if {$moved > 0} {
    error "late bin: $moved base cells moved or changed"
  }
  puts "late bin: no base cell moved"
}

# Return the net at the root of a buffer tree
proc tree_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [pin_net $driver A]
  }
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Pick the leaf of a buffer tree nearest to a place that can take one more load
# A leaf of the same level with the same root carries the same signal.
proc pick_leaf {template x y {limit 8}} {
  set driver [driver_of $template]
  set pattern [regsub {_\d+$} [$driver getName] {_*}]
  set root [tree_root $template]
  set best ""
  set best_distance 1e12
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set net [pin_net $inst X]
    if {[load_count $net] >= $limit || [tree_root $net] ne $root} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "late bin: no leaf like [$template getName] with room for a load"
  }
  puts "late bin: [$best getName] takes a load in place of [$template getName], [expr {$best_distance / 1000.0}] um away"
  return $best
}
