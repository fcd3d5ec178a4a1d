# Top scan stitch

set block [ord::get_db_block]
set db [ord::get_db]

proc scan_centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Move a terminal onto the net of another, dropping tie cells left without
# loads, and renaming a net that keeps a port's name but loses the port
proc scan_join {from to name} {
  set block [ord::get_db_block]
  set net [$from getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $from connect $net
  }
  set old_net [$to getNet]
  if {$old_net eq $net} {
    return
  }
  if {$old_net ne "NULL"} {
    $to disconnect
    set loads 0
    set ties {}
    foreach iterm [$old_net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old_net
    } elseif {[$old_net getName] eq $name} {
      $old_net rename ${name}_chain
    }
  }
  $to connect $net
}

# Find the clock port that a register's clock pin is fed from, through
# buffers, inverters and clock gates
proc clock_port_of {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm GATE_N]
  }
  for {set hop 0} {$hop < 32 && $iterm ne "NULL"} {incr hop} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set iterm "NULL"
    foreach pin {CLK A} {
      if {[$driver findITerm $pin] ne "NULL"} {
        set iterm [$driver findITerm $pin]
        break
      }
    }
  }
  return ""
}

# A synchronizer's first stage takes its data from a constant or from a
# register of the other clock
proc first_sync_stage {inst clock} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {![$iterm isOutputSignal]} {
      continue
    }
    if {[[$driver getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
      return 1
    }
    if {[[$driver getMaster] isSequential] && [clock_port_of $driver] ne $clock} {
      return 1
    }
  }
  return 0
}

# Sort the quadrants west to east
set quadrants {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tdca_quadrant"} {
    lappend quadrants [list [lindex [scan_centre $inst] 0] $inst]
  }
}
set quadrants [lmap entry [lsort -integer -index 0 $quadrants] {lindex $entry 1}]

# Split the top's scan flops by clock
set domains [dict create clk_core {} clk_fmt {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm SCD] eq "NULL"} {
    continue
  }
  set clock [clock_port_of $inst]
  if {![dict exists $domains $clock]} {
    error "scan stitch: [$inst getName] is clocked from '$clock', not from a known clock"
  }
  dict lappend domains $clock $inst
}

# Give each clock its chains
set core_chains {}
for {set k 0} {$k < $scan_chains} {incr k} {
  if {$k ni $fmt_chains} {
    lappend core_chains $k
  }
}
set chain_domains [dict create clk_core $core_chains clk_fmt $fmt_chains]

# Cut each clock's flops into horizontal bands, one a chain, and run each
# band from east to west, since the chains leave the last quadrant in the
# east and end at the scan ports in the west
set segments [dict create]
dict for {clock chains} $chain_domains {
  set flops [lsort -integer -index 1 [lmap inst [dict get $domains $clock] {
    list $inst {*}[lreverse [scan_centre $inst]]
  }]]
  set count [llength $flops]
  set chain_count [llength $chains]
  if {$count < $chain_count} {
    error "scan stitch: $count $clock flops for $chain_count chains"
  }
  set index 0
  foreach k $chains {
    set first [expr {($index * $count) / $chain_count}]
    set last [expr {(($index + 1) * $count) / $chain_count - 1}]
    set band [lsort -integer -decreasing -index 2 [lrange $flops $first $last]]
    set band [lmap entry $band {lindex $entry 0}]

    # End no chain on a synchronizer's first stage
    set tail [expr {[llength $band] - 1}]
    while {$tail > 0 && [first_sync_stage [lindex $band $tail] $clock]} {
      incr tail -1
    }
    if {$tail < [llength $band] - 1} {
      set band [concat [lrange $band 0 [expr {$tail - 1}]] [lrange $band [expr {$tail + 1}] end] \
        [list [lindex $band $tail]]]
    }
    dict set segments $k $band
    incr index
  }
}

# Stitch each chain through the quadrants west to east, then through its
# top segment to its scan output
set clock_core_net [[$block findBTerm clk_core] getNet]
set total_length 0
for {set k 0} {$k < $scan_chains} {incr k} {
  set input [$block findBTerm "scan_in\[$k\]"]
  set output [$block findBTerm "scan_out\[$k\]"]
  set from $input
  set length 0
  set at [scan_centre $input]
  foreach quadrant $quadrants {
    set pin [$quadrant findITerm "scan_in\[$k\]"]
    scan_join $from $pin "scan_in_${k}_[$quadrant getName]"
    set length [expr {$length + [scan_distance $at [scan_centre $pin]]}]
    set from [$quadrant findITerm "scan_out\[$k\]"]
    set at [scan_centre $from]
  }

  # Hold the quadrants' last bit for half a clk_core cycle before clk_fmt flops
  set segment [dict get $segments $k]
  if {$k in $fmt_chains} {
    set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_$k"]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_lockup_tie_$k"]
    lassign $at x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    scan_join $from [$latch findITerm D] "scan_lockup_d_$k"
    [$latch findITerm GATE_N] connect $clock_core_net
    scan_join [$tie findITerm L_HI] [$latch findITerm RESET_B] "scan_lockup_reset_$k"
    set from [$latch findITerm Q]
    puts "scan chain $k: lockup latch [$latch getName] after [[lindex $quadrants end] getName]"
  }

  foreach inst $segment {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    scan_join $from $scan_data "scan_${k}_[$inst getName]"
    set length [expr {$length + [scan_distance $at [scan_centre $inst]]}]
    set at [scan_centre $inst]
    set from [$inst findITerm Q]
  }
  scan_join $from $output "scan_out\[$k\]"
  set length [expr {$length + [scan_distance $at [scan_centre $output]]}]
  set total_length [expr {$total_length + $length}]
  puts [format "scan chain %d: %d quadrant segments and %d top flops, %.0f um" \
    $k [llength $quadrants] [llength $segment] [ord::dbu_to_microns $length]]
}
puts [format "scan stitch: %.0f um of chain wire at the top" [ord::dbu_to_microns $total_length]]
