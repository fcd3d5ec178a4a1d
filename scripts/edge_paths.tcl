# Edge switch delay and spread

proc fail {message} {
  puts "edge_paths: FAIL $message"
  exit 1
}

proc env_or {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

# Read the corner's libraries
if {[info commands set_thread_count] eq ""} {
  interp alias {} set_thread_count {} sta::set_thread_count
}
if {[catch {source flow/common.tcl} message]} {
  fail "platform set-up: $message"
}
set level [env_or EDGE_LEVEL quadrant]
puts "edge_paths: level $level, corner $corner"

# Read the design
switch $level {
  quadrant {
    set def [env_or EDGE_DEF ""]
    set spef [env_or EDGE_SPEF ""]
    if {$def ne ""} {
      read_platform_lef
      if {[catch {read_def [need_file $def]} message]} {
        fail "read_def $def: $message"
      }
    } else {
      if {[catch {
        read_verilog [need_file [env_or QUADRANT_NETLIST ""]]
        if {[info commands read_lef] ne ""} {
          read_platform_lef
        }
        link_design tdca_quadrant
      } message]} {
        fail "quadrant netlist: $message"
      }
    }
    set sdc [env_or EDGE_SDC ""]
    set quadrants {{0 ""}}
    set delay_target 3.1
    set spread_target 400
  }
  top {
    if {[catch {
      read_verilog [need_file [env_or QUADRANT_NETLIST ""]]
      read_verilog [need_file [env_or TOP_NETLIST ""]]

      # OpenROAD keeps the hierarchy that read_spef -path needs only when asked
      if {[info commands read_lef] ne ""} {
        read_platform_lef
        link_design -hier tdca
      } else {
        link_design tdca
      }
    } message]} {
      fail "netlists: $message"
    }
    set sdc [env_or EDGE_SDC ""]
    set quadrants {{0 u_quadrant0/} {1 u_quadrant1/} {2 u_quadrant2/} {3 u_quadrant3/}}
    set delay_target 3.7
    set spread_target 480
  }
  default {
    fail "unknown level $level"
  }
}
if {[get_cells -quiet *] eq ""} {
  fail "no cells after linking"
}

# Apply the mode's constraints
# The SDC brings the input drivers, the output loads and the 5% derates, so
# the figures are those that the max delay check sees.
if {[catch {read_sdc [need_file $sdc]} message]} {
  fail "read_sdc $sdc: $message"
}

# Annotate parasitics
switch $level {
  quadrant {
    if {$spef ne ""} {
      if {[catch {read_spef [need_file $spef]} message]} {
        fail "read_spef $spef: $message"
      }
      set parasitics "extracted ([file tail $spef])"
    } elseif {$def ne ""} {
      source $platform_dir/setRC.tcl
      estimate_parasitics -placement
      set parasitics "placement estimate"
    } else {
      fail "a netlist needs EDGE_SPEF"
    }
  }
  top {
    set top_spef [env_or TOP_SPEF ""]
    set quadrant_spef [env_or QUADRANT_SPEF ""]
    if {[catch {read_spef [need_file $top_spef]} message]} {
      fail "read_spef $top_spef: $message"
    }
    foreach quadrant $quadrants {
      set instance [string trimright [lindex $quadrant 1] /]
      if {[catch {read_spef -path $instance [need_file $quadrant_spef]} message]} {
        fail "read_spef -path $instance $quadrant_spef: $message"
      }
    }
    set parasitics "extracted ([file tail $top_spef], [file tail $quadrant_spef])"
  }
}
puts "edge_paths: parasitics $parasitics"

# Choose the limits
# After the kit update the reserve is spent, so the block is held to the
# specification's 4.0 ns and 600 ps, and a quadrant to that less the top's
# legs (0.6 ns and 80 ps).
set budget [env_or EDGE_BUDGET freeze]
switch $budget {
  freeze {}
  update {
    set delay_target [expr {$level eq "top" ? 4.0 : 3.4}]
    set spread_target [expr {$level eq "top" ? 600 : 520}]
  }
  default {
    fail "unknown budget $budget"
  }
}
set delay_limit 4.0
set spread_limit 600

# Time every pixel to every converter
set missed 0
set path_pins [dict create]
foreach quadrant $quadrants {
  lassign $quadrant index prefix
  set longest -1.0
  set shortest 1e9
  set count 0
  for {set converter 0} {$converter < 16} {incr converter} {
    set tdc_port [get_ports -quiet "tdc_edge\[[expr {16 * $index + $converter}]\]"]
    if {$tdc_port eq ""} {
      fail "no port tdc_edge\[[expr {16 * $index + $converter}]\]"
    }
    for {set pixel 0} {$pixel < 64} {incr pixel} {
      set pixel_name "pixel_edge\[[expr {64 * $index + $pixel}]\]"
      set pixel_port [get_ports -quiet $pixel_name]
      if {$pixel_port eq ""} {
        fail "no port $pixel_name"
      }
      set ends [find_timing_paths -rise_from $pixel_port -rise_to $tdc_port -path_delay max]
      if {[llength $ends] != 1} {
        fail "no rising path from $pixel_name to converter $converter of quadrant $index"
      }
      set points [get_property [lindex $ends 0] points]

      # Check that the path takes the gate cell
      set gate_seen 0
      foreach point $points {
        set pin [get_property $point pin]
        dict set path_pins [string map {\\ {}} [get_full_name $pin]] 1
        if {[get_name $pin] eq "GCLK" && [get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_lgcp_1"} {
          set cell_name [get_full_name [get_cells -of_objects $pin]]
          if {$prefix ne "" && [string first $prefix $cell_name] != 0} {
            fail "$pixel_name reaches converter $converter through $cell_name"
          }
          incr gate_seen
        }
      }
      if {$gate_seen != 1} {
        fail "$pixel_name to converter $converter of quadrant $index passes $gate_seen gate cells"
      }

      set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      if {$delay > $longest} {
        set longest $delay
        set longest_pair "pixel $pixel to converter $converter"
      }
      if {$delay < $shortest} {
        set shortest $delay
        set shortest_pair "pixel $pixel to converter $converter"
      }
      incr count
    }
  }
  if {$count != 1024} {
    fail "quadrant $index has $count paths, not 1024"
  }

  # Report the quadrant against its limits
  set spread [expr {1000.0 * ($longest - $shortest)}]
  set delay_verdict [expr {$longest <= $delay_target ? "met" : "MISSED"}]
  set spread_verdict [expr {$spread < $spread_target ? "met" : "MISSED"}]
  puts [format "edge_paths: quadrant %d corner %s paths %d longest %.3f ns (%s) shortest %.3f ns (%s)" \
    $index $corner $count $longest $longest_pair $shortest $shortest_pair]
  puts [format "edge_paths: quadrant %d corner %s delay %.3f ns target %.1f ns limit %.1f ns %s" \
    $index $corner $longest $delay_target $delay_limit $delay_verdict]
  puts [format "edge_paths: quadrant %d corner %s spread %.0f ps target %d ps limit %d ps %s" \
    $index $corner $spread $spread_target $spread_limit $spread_verdict]
  if {$delay_verdict ne "met" || $spread_verdict ne "met"} {
    incr missed
  }
}

# Check that every net of the paths has parasitics
# The annotation report lists each driver pin on a line of its own.
if {[string match "extracted*" $parasitics]} {
  sta::with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found \d+ unannotated drivers} $report]} {
    puts $report
    fail "cannot parse the parasitic annotation report"
  }
  set bare 0
  foreach line [split $report "\n"] {
    set name [string map {\\ {}} [string trim $line]]
    if {[dict exists $path_pins $name]} {
      puts "edge_paths: $name drives a net of an edge path without parasitics"
      incr bare
    }
  }
  if {$bare > 0} {
    fail "$bare nets of the edge paths have no or partial parasitics"
  }
  puts "edge_paths: every net of the edge paths annotated"
}

if {$missed > 0} {
  puts "edge_paths: FAIL $missed quadrant(s) miss the $budget budget at corner $corner"
  exit 1
}
puts "edge_paths: PASS corner $corner"
exit 0
