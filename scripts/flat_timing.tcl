# Flat timing across the hierarchy

proc fail {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

proc env_or {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc need_file {name} {
  set path [env_or $name ""]
  if {$path eq ""} {
    fail "$name is not set"
  }
  if {![file readable $path]} {
    fail "cannot read $name $path"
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
set mode [env_or MODE func]
puts "flat_timing: mode $mode, corner $corner"

# Read both levels and link the top
set quadrant_netlist [need_file QUADRANT_NETLIST]
set top_netlist [need_file TOP_NETLIST]
if {[catch {
  read_verilog $quadrant_netlist
  read_verilog $top_netlist

  # OpenROAD links into its database, which needs the cells' LEF, and keeps
  # the hierarchy only when asked, which read_spef -path needs
  if {[info commands read_lef] ne ""} {
    read_platform_lef
    link_design -hier tdca
  } else {
    link_design tdca
  }
} message]} {
  fail "linking tdca: $message"
}
set quadrants {u_quadrant0 u_quadrant1 u_quadrant2 u_quadrant3}
foreach quadrant $quadrants {
  if {[get_cells -quiet $quadrant/*] eq ""} {
    fail "$quadrant has no cells after linking"
  }
}
puts "flat_timing: linked [llength [get_cells -hierarchical *]] instances"

# Annotate each level ahead of the constraints
# The SDC picks the register nearest the trees' mean arrival as each port's
# reference, which needs the wire delays in the trees, as in sign-off.
set top_spef [need_file TOP_SPEF]
set quadrant_spef [need_file QUADRANT_SPEF]

proc read_parasitics {} {
  global top_spef quadrant_spef quadrants
  if {[catch {read_spef $top_spef} message]} {
    fail "read_spef $top_spef: $message"
  }
  foreach quadrant $quadrants {
    if {[catch {read_spef -path $quadrant $quadrant_spef} message]} {
      fail "read_spef -path $quadrant $quadrant_spef: $message"
    }
  }
  puts "flat_timing: parasitics read"
}
read_parasitics

# Apply the mode's constraints
# With the trees built, the port budgets count from the registers' mean clock
# arrival, as in sign-off, so the flag must be set before the SDC is read.
if {![env_or FLAT_IDEAL_CLOCKS 0]} {
  set ::clock_tree_built 1
}
if {![info exists ::env(FLAT_SDC_DIR)]} {
  fail "FLAT_SDC_DIR is not set"
}
set sdc $::env(FLAT_SDC_DIR)/$mode.sdc
if {![file readable $sdc]} {
  fail "cannot read $sdc"
}
if {[catch {read_sdc $sdc} message]} {
  fail "read_sdc $sdc: $message"
}

# Time the built clock trees
# Placement data has no tree yet, and propagating its unbuffered clock nets
# would swamp every slack, so such a run asks for ideal clocks.
if {[env_or FLAT_IDEAL_CLOCKS 0]} {
  puts "flat_timing: clocks ideal"
} else {
  set_propagated_clock [all_clocks]
}

# Annotate both levels again
# A load or driving cell that the SDC set after the first reading is timed
# wrongly until the parasitics are read again.
read_parasitics

# Count drivers without parasitics
# A driver whose net has no load, such as a spare cell's open output, has
# nothing to time; it is counted apart and named in the log. Every other
# driver without parasitics fails the check.
sta::with_output_to_variable report {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
  puts $report
  fail "cannot parse the parasitic annotation report"
}
set listed 0
set unloaded {}
set loaded {}
set in_list 0
foreach line [split $report \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set in_list 1
    continue
  }
  if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    break
  }
  if {!$in_list || [string trim $line] eq ""} {
    continue
  }
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    puts $report
    fail "cannot parse the line '$line' of the parasitic annotation report"
  }
  incr listed
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    fail "cannot find the unannotated driver $name"
  }
  set loads 0
  foreach net [get_nets -quiet -of_objects $pin] {
    incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads == 0} {
    lappend unloaded $name
  } else {
    lappend loaded $name
  }
}
if {$listed != $unannotated} {
  puts $report
  fail "the parasitic annotation report counts $unannotated unannotated drivers and lists $listed"
}
set problems {}
if {[llength $unloaded] > 0} {
  puts "flat_timing: [llength $unloaded] drivers without parasitics drive no load, such as [lrange $unloaded 0 2]"
}
if {[llength $loaded] > 0 || $partial > 0} {
  puts $report
  lappend problems "[llength $loaded] drivers with loads without parasitics, such as [lrange $loaded 0 2], and $partial partly annotated"
} else {
  puts "flat_timing: every driver with a load annotated"
}

# Report slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no constrained path to report"
  }
}
puts [format "flat_timing: %s %s setup WNS %.3f ns TNS %.3f ns" $mode $corner $setup_wns $setup_tns]
puts [format "flat_timing: %s %s hold WNS %.3f ns TNS %.3f ns" $mode $corner $hold_wns $hold_tns]
if {$setup_wns < 0 || $hold_wns < 0} {
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  report_checks -path_delay min_max -fields {slew cap} -digits 3
  lappend problems "negative slack"
}

if {[llength $problems] > 0} {
  fail "$mode $corner: [join $problems {, }]"
}
puts "flat_timing: PASS $mode $corner"
exit 0
