# Scan chain stitch by location

# Chain count, chain ends and flops, which a caller may set before sourcing this file
if {![info exists scan_chains]} {
  set scan_chains 8
}
if {![info exists scan_inputs]} {
  set scan_inputs {}
  for {set k 0} {$k < $scan_chains} {incr k} {
    lappend scan_inputs "scan_in\[$k\]"
  }
}
if {![info exists scan_outputs]} {
  set scan_outputs {}
  for {set k 0} {$k < $scan_chains} {incr k} {
    lappend scan_outputs "scan_out\[$k\]"
  }
}
if {![info exists scan_stripe]} {
  set scan_stripe 30.0
}
if {![info exists scan_tail_buffer]} {
  set scan_tail_buffer sg13g2_buf_2
}
if {[llength $scan_inputs] != $scan_chains || [llength $scan_outputs] != $scan_chains} {
  error "scan stitch: $scan_chains chains need as many inputs and outputs"
}

set block [ord::get_db_block]

# Resolve a chain end, a port or an instance pin, to its terminal object
proc scan_terminal {spec} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $spec]
  if {$bterm ne "NULL"} {
    return $bterm
  }
  set slash [string last / $spec]
  set inst [$block findInst [string range $spec 0 [expr {$slash - 1}]]]
  if {$slash > 0 && $inst ne "NULL"} {
    set iterm [$inst findITerm [string range $spec [expr {$slash + 1}] end]]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "scan stitch: no port or pin $spec"
}

proc scan_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Give a terminal a net of its own if it has none
proc scan_net_of {terminal name} {
  set net [$terminal getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $terminal connect $net
  }
  return $net
}

# Remove the tie cells and buffers that drove a chain end before, once they drive nothing
proc scan_sweep {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    if {![regexp {^sg13g2_(tielo|tiehi|buf_\d+|inv_\d+)$} [[$inst getMaster] getName]]} {
      return
    }
  }
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    scan_sweep $input
  }
}

# Order the scan flops, all of them unless the caller named some, in a serpentine over horizontal stripes
if {![info exists scan_cells]} {
  set scan_cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
      lappend scan_cells $inst
    }
  }
}
set stripe [ord::microns_to_dbu $scan_stripe]
set keyed {}
foreach inst $scan_cells {
  lassign [scan_centre $inst] x y
  set row [expr {$y / $stripe}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list $row $along $inst]
}
set flops {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  lappend flops [lindex $entry 2]
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  error "scan stitch: $flop_count scan flops for $scan_chains chains"
}

# Cut the order into chains of equal length and stitch each from its input to its output
set total_length 0
for {set k 0} {$k < $scan_chains} {incr k} {
  set first [expr {($k * $flop_count) / $scan_chains}]
  set last [expr {(($k + 1) * $flop_count) / $scan_chains - 1}]
  set chain [lrange $flops $first $last]
  set input [scan_terminal [lindex $scan_inputs $k]]
  set output [scan_terminal [lindex $scan_outputs $k]]

  # Run the chain in the direction that starts nearer its input
  set head [scan_centre [lindex $chain 0]]
  set tail [scan_centre [lindex $chain end]]
  set input_at [scan_centre $input]
  set output_at [scan_centre $output]
  if {[scan_distance $input_at $tail] + [scan_distance $output_at $head] <
      [scan_distance $input_at $head] + [scan_distance $output_at $tail]} {
    set chain [lreverse $chain]
  }

  set net [scan_net_of $input [lindex $scan_inputs $k]]
  set from $input_at
  set length 0
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    set at [scan_centre $inst]
    incr length [scan_distance $from $at]
    set from $at
    set net [scan_net_of [$inst findITerm Q] [$inst getName]_scan_q]
  }
  incr length [scan_distance $from $output_at]

  # Hand the output over to the chain's last flop, behind a buffer beside it
  # The way out can be a millimetre long, and its load would otherwise slow that flop's functional paths.
  set old_net [$output getNet]
  if {$old_net ne "NULL"} {
    $output disconnect
    scan_sweep $old_net
  }
  set tail [lindex $chain end]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_tail_buffer] scan_tail_$k]
  $buffer setLocation {*}[$tail getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  # Give the net a name of its own, since a netlist reader refuses a wire named like an instance
  set net [odb::dbNet_create $block scan_tail_${k}_out]
  [$buffer findITerm X] connect $net
  $output connect $net

  set total_length [expr {$total_length + $length}]
  puts [format "scan chain %d: %d flops, %s to %s, %.0f um" $k [llength $chain] \
    [lindex $scan_inputs $k] [lindex $scan_outputs $k] [ord::dbu_to_microns $length]]
}
puts [format "scan stitch: %d flops in %d chains, %.0f um of chain wire" $flop_count $scan_chains \
  [ord::dbu_to_microns $total_length]]
