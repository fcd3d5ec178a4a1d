# Setup and hold slack at the quadrant's SRAM pins, at one corner

proc fail {message} {
  puts "macro_slack: FAIL $message"
  exit 1
}

# Read the corner's libraries and the routed quadrant with sign-off's parasitics
if {[info commands set_thread_count] eq ""} {
  interp alias {} set_thread_count {} sta::set_thread_count
}
source flow/common.tcl
foreach name {QUADRANT_NETLIST QUADRANT_SPEF QUADRANT_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "cannot read $name"
  }
}
read_verilog $::env(QUADRANT_NETLIST)
link_design tdca_quadrant
read_spef $::env(QUADRANT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(QUADRANT_SDC)
set_propagated_clock [all_clocks]

# Split the SRAMs' signal pins into inputs and outputs
set macros [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_1024x32_c2_bm_bist"]
if {[llength $macros] != 4} {
  fail "found [llength $macros] SRAMs, not 4"
}
set inputs {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
  if {![string match *CLK [get_property $pin lib_pin_name]]} {
    lappend inputs $pin
  }
}
set outputs [get_pins -of_objects $macros -filter "direction == output"]

# Report the worst path into and out of the SRAMs
proc worst {kind args} {
  set paths [eval [list find_timing_paths -path_delay $kind] $args [list -group_path_count 1 -sort_by_slack]]
  if {[llength $paths] == 0} {
    return "none"
  }
  set path [lindex $paths 0]
  return [format "%.3f at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
puts "macro_slack: $corner into the SRAMs, setup [worst max -to $inputs]"
puts "macro_slack: $corner into the SRAMs, hold [worst min -to $inputs]"
puts "macro_slack: $corner from the SRAMs, setup [worst max -from $outputs]"
puts "macro_slack: $corner from the SRAMs, hold [worst min -from $outputs]"
