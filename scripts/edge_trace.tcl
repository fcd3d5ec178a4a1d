# Edge path points for the trace

proc fail {message} {
  puts "edge_trace: FAIL $message"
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
set out_path [env_or TRACE_OUT ""]
if {$out_path eq ""} {
  fail "TRACE_OUT is not set"
}
puts "edge_trace: level $level, corner $corner"

# Read the netlists and parasitics as the edge-path check does
if {[catch {
  read_verilog [need_file [env_or QUADRANT_NETLIST ""]]
  switch $level {
    quadrant {
      link_design tdca_quadrant
      read_sdc [need_file [env_or EDGE_SDC constraints/quadrant/func.sdc]]
      read_spef [need_file [env_or QUADRANT_SPEF ""]]
      set quadrants {{0 ""}}
    }
    top {
      read_verilog [need_file [env_or TOP_NETLIST ""]]
      link_design tdca
      read_sdc [need_file [env_or EDGE_SDC constraints/tdca/func.sdc]]
      read_spef [need_file [env_or TOP_SPEF ""]]
      set quadrants {}
      foreach index {0 1 2 3} {
        read_spef -path u_quadrant$index [need_file [env_or QUADRANT_SPEF ""]]
        lappend quadrants [list $index u_quadrant$index/]
      }
    }
    default {
      error "unknown level $level"
    }
  }
} message]} {
  fail "design: $message"
}

# Write every point of every pixel-to-converter path
# Each point carries its pin, the cell's master, the arrival, the pin's
# worst rising slew and the net on the pin.
set out [open $out_path w]
puts $out "# level $level corner $corner"
set count 0
foreach quadrant $quadrants {
  lassign $quadrant index prefix
  for {set converter 0} {$converter < 16} {incr converter} {
    set tdc_port [get_ports -quiet "tdc_edge\[[expr {16 * $index + $converter}]\]"]
    if {$tdc_port eq ""} {
      fail "no port tdc_edge\[[expr {16 * $index + $converter}]\]"
    }
    for {set pixel 0} {$pixel < 64} {incr pixel} {
      set pixel_port [get_ports -quiet "pixel_edge\[[expr {64 * $index + $pixel}]\]"]
      if {$pixel_port eq ""} {
        fail "no port pixel_edge\[[expr {64 * $index + $pixel}]\]"
      }
      set ends [find_timing_paths -rise_from $pixel_port -rise_to $tdc_port -path_delay max]
      if {[llength $ends] != 1} {
        fail "no rising path from pixel $pixel to converter $converter of quadrant $index"
      }
      puts $out "path $index $pixel $converter"
      foreach point [get_property [lindex $ends 0] points] {
        set pin [get_property $point pin]
        set name [string map {\\ {}} [get_full_name $pin]]
        if {[$pin is_top_level_port]} {
          set master port
          set net_name $name
        } else {
          set master [get_property [get_cells -of_objects $pin] ref_name]
          set net_name [string map {\\ {}} [get_full_name [get_nets -of_objects $pin]]]
        }
        puts $out [format "point %s %s %.4f %.4f %s" $name $master \
          [get_property $point arrival] [get_property $pin slew_max_rise] $net_name]
      }
      incr count
    }
  }
}
close $out
if {$count != 1024 * [llength $quadrants]} {
  fail "$count paths written, not [expr {1024 * [llength $quadrants]}]"
}
puts "edge_trace: $count paths written to $out_path"
exit 0
