# Metal-only ECO: queries and spare rewiring on a routed database

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "metal eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "metal eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getMTerm] getName]
    }
  }
  error "metal eco: [$inst getName] has no output"
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc um {dbu} {
  return [format %.1f [expr {$dbu / 1000.0}]]
}

# Note each net whose connections change, for routing and the reports
set ::changed_nets [dict create]
proc note_changed {net} {
  dict set ::changed_nets [$net getName] 1
}

proc move_load {iterm net} {
  note_changed [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  note_changed $net
}

# Take the nearest unused spare of a master to a cell
# A spare is unused while its output drives nothing. Its inputs leave their
# tie cells here, so that none that is used stays tied.
set ::used_spares {}
proc take_spare {master near purpose {group spare}} {
  set best ""
  set best_distance 1e18
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ${group}_* [$inst getName]] || [master_of $inst] ne $master} {
      continue
    }
    if {[lsearch -exact $::used_spares $inst] >= 0} {
      continue
    }
    set output [$inst findITerm [output_pin $inst]]
    if {[$output getNet] ne "NULL"} {
      continue
    }
    set span [distance $inst $near]
    if {$span < $best_distance} {
      set best $inst
      set best_distance $span
    }
  }
  if {$best eq ""} {
    error "metal eco: no free spare $master for $purpose"
  }
  lappend ::used_spares $best

  # Spares are kept from repairs by dont-touch, lifted only while they are wired
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      note_changed [$iterm getNet]
      $iterm disconnect
    }
  }
  puts "metal eco: $purpose takes [$best getName] ($master), [um $best_distance] um from [$near getName]"
  lappend ::spare_report [list [$best getName] $master $purpose [$near getName] [um $best_distance]]
  return $best
}

# Return the nearest spare group with a free cell of each master
proc nearest_group {masters near} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(spare_\d+)_} [$inst getName] -> group] || [lsearch -exact $::used_spares $inst] >= 0} {
      continue
    }
    if {[[$inst findITerm [output_pin $inst]] getNet] ne "NULL"} {
      continue
    }
    dict lappend groups $group [master_of $inst] [distance $inst $near]
  }
  set best ""
  set best_distance 1e18
  dict for {group cells} $groups {
    set span 0
    set found 1
    foreach master $masters {
      set index [lsearch -exact $cells $master]
      if {$index < 0} {
        set found 0
        break
      }
      set span [expr {max($span, [lindex $cells [expr {$index + 1}]])}]
    }
    if {$found && $span < $best_distance} {
      set best $group
      set best_distance $span
    }
  }
  if {$best eq ""} {
    error "metal eco: no spare group holds $masters"
  }
  return $best
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "metal eco: could not create net $name"
  }
  $net setSigType SIGNAL
  note_changed $net
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal eco: [$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    error "metal eco: [$inst getName]/$pin is already connected"
  }
  $iterm connect $net
  note_changed $net
}

# Follow a net back through buffers and inverters to a port, counting inversions
proc trace_to_port {net} {
  set inversions 0
  while 1 {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list [[lindex $bterms 0] getName] $inversions]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list "" $inversions]
    }
    set master [master_of $driver]
    if {[regexp {^sg13g2_inv_} $master]} {
      incr inversions
    } elseif {![regexp {^sg13g2_buf_} $master]} {
      return [list "" $inversions]
    }
    set net [pin_net $driver A]
  }
}

# Return the net at the root of a buffer tree
proc tree_root {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [master_of $driver]]} {
      return $net
    }
    set net [pin_net $driver A]
  }
}

# Return every net of a buffer tree, the root first
proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [input_loads [lindex $nets $index]] {
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_buf_} [master_of $inst]]} {
        lappend nets [pin_net $inst X]
      }
    }
  }
  return $nets
}

# Stop if any cell changed, fill and tie cells included
proc snapshot_all {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [master_of $inst] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

proc check_cells_unchanged {before} {
  set now [snapshot_all]
  set changed 0
  dict for {name state} $before {
    if {![dict exists $now $name] || [dict get $now $name] ne $state} {
      puts "metal eco: cell $name changed"
      incr changed
    }
  }
  if {[dict size $now] != [dict size $before]} {
    puts "metal eco: [dict size $before] cells before, [dict size $now] now"
    incr changed
  }
  if {$changed > 0} {
    error "metal eco: cells were added, removed, resized or moved"
  }
  puts "metal eco: all [dict size $now] cells as in the base"
}

# Stop if a used spare has an input that is open or still on a tie cell
proc check_spare_inputs {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst findITerm [output_pin $inst]] getNet] eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "metal eco: used spare input [iterm_name $iterm] is open"
      }
      set driver [driver_of $net]
      if {$driver ne "" && [string match sg13g2_tie* [master_of $driver]]} {
        error "metal eco: used spare input [iterm_name $iterm] is still tied"
      }
    }
  }
  puts "metal eco: no used spare input on a tie"
}

proc write_changed {path} {
  set handle [open $path w]
  foreach name [lsort [dict keys $::changed_nets]] {
    puts $handle $name
  }
  close $handle
  puts "metal eco: [dict size $::changed_nets] changed nets, listed in $path"
}

proc write_spare_report {path} {
  set handle [open $path w]
  puts $handle [join {spare master purpose joins distance_um} \t]
  foreach row $::spare_report {
    puts $handle [join $row \t]
  }
  close $handle
}
set ::spare_report {}
