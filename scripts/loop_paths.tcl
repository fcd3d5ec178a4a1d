# Worst paths of the quadrant's timing loops, at one corner

proc fail {message} {
  puts "loop_paths: FAIL $message"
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

# Describe the worst setup path of a group: slack, data arrival, cells
proc describe {label args} {
  set paths [eval [list find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] $args]
  if {[llength $paths] == 0} {
    fail "$label: no path"
  }
  set path [lindex $paths 0]
  set cells 0
  set arrival 0.0
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr cells
    }
  }
  puts [format "loop_paths: %s slack %.3f, arrival %.3f, required %.3f, %d cells, %s to %s" \
    $label [get_property $path slack] $arrival [expr {$arrival + [get_property $path slack]}] \
    $cells [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Arm loop, collector loop and converter codes
proc registers_matching {patterns} {
  set matched {}
  foreach register [all_registers -edge_triggered] {
    foreach pattern $patterns {
      if {[string match $pattern [get_full_name $register]]} {
        lappend matched $register
        break
      }
    }
  }
  if {[llength $matched] == 0} {
    fail "no register matches $patterns"
  }
  return $matched
}
set pixel_state [registers_matching {u_pixel_state.*}]
set queues [registers_matching {g_converter*.u_converter.head_* g_converter*.u_converter.level*}]
describe "$corner arm loop" -from $pixel_state
describe "$corner collector loop" -from $queues
describe "$corner converter codes" -from [get_ports {tdc_valid[*] tdc_code[*]}]
describe "$corner whole quadrant"
