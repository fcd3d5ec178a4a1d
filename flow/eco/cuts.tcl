# Cut resistance

# Give each cut layer the resistance of the technology LEF
# The flow's setRC.tcl sets 2 ohms a via, which the extraction would take,
# while sign-off extracts with the LEF's 20 ohms on Via1 to Via4.
proc set_cut_resistance {} {
  set handle [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
  set lines [split [read $handle] \n]
  close $handle
  set tech [ord::get_db_tech]
  set count 0
  set layer ""
  foreach line $lines {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      [$tech findLayer $layer] setResistance $ohms
      incr count
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    }
  }
  if {$count == 0} {
    error "eco: no cut resistance in the technology LEF"
  }
  puts "eco: resistance of $count cut layers from the technology LEF"
}
