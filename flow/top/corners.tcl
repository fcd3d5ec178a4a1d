# Top set-up at two corners

# The stages behind the clock tree repair setup at the slow corner and hold
# at the fast one in the same session, so the corners are named before any
# Liberty is read, which rules out flow/common.tcl and its single corner.
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) \
  : "$::env(FLOW_HOME)/platforms/ihp-sg13g2"}]
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# Pin threads
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Read each corner's Liberty, the quadrant's timing view included
set corner_views {
  slow {stdcell slow_1p08V_125C sram slow_1p08V_125C quadrant slow}
  fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C quadrant fast}
}
define_corners {*}[dict keys $corner_views]
dict for {corner views} $corner_views {
  read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_[dict get $views stdcell].lib
  foreach master $sram_masters {
    read_liberty -corner $corner $sram_dir/lib/${master}_[dict get $views sram].lib
  }
  read_liberty -corner $corner [file join [file dirname $::env(QUADRANT_LEF)] \
    tdca_quadrant_[dict get $views quadrant].lib]
}

# Wire parasitics: the platform's, or the build's own in RC_DIR
proc set_platform_rc {} {
  global platform_dir
  if {[info exists ::env(RC_DIR)]} {
    source $::env(RC_DIR)/setRC.tcl
    set_extraction_rules_file $::env(RC_DIR)/IHP_rcx_patterns.rules
  } else {
    source $platform_dir/setRC.tcl
    set_extraction_rules_file $platform_dir/rcx_patterns.rules
  }
}

proc save_stage {name} {
  set results $::env(RESULTS)
  file mkdir $results
  write_db $results/$name.odb
  write_def $results/$name.def
}

# Sum up setup and hold by corner, and the design rules, into a stage's report
proc report_stage {name} {
  set reports $::env(RESULTS)/reports
  file mkdir $reports
  foreach corner {slow fast} {
    puts [format "%s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $name $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  report_design_area
  report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/${name}_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/${name}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_drv.rpt
  report_clock_skew -include_internal_latency -digits 3 > $reports/${name}_skew.rpt
}

# Put new cells that stand in a region into its group, so that legalizing
# keeps them there rather than pushing them out of the fenced area
proc join_regions {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach entry $boxes {
      lassign $entry lx ly ux uy group
      if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "join_regions: $joined cells joined the group of their region"
}

# Report the top's legs of the edge path, quadrant by quadrant: from each
# pixel_edge port to its quadrant pin, and from each quadrant's tdc_edge pin
# to its port, by the late arrivals that no clock launches
proc unclocked_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*r [-0-9.]+:([-0-9.]+) f [-0-9.]+:([-0-9.]+)} $line -> rise fall]} {
      return [expr {max($rise, $fall)}]
    }
  }
  error "no unclocked arrival at [get_full_name $pin]"
}

proc report_edge_legs {corner} {
  for {set q 0} {$q < 4} {incr q} {
    set south {}
    for {set p 0} {$p < 64} {incr p} {
      lappend south [unclocked_arrival [get_pins "u_quadrant$q/pixel_edge\[$p\]"] $corner]
    }
    set north {}
    for {set c 0} {$c < 16} {incr c} {
      set port [get_ports "tdc_edge\[[expr {16 * $q + $c}]\]"]
      lappend north [expr {[unclocked_arrival $port $corner] \
        - [unclocked_arrival [get_pins "u_quadrant$q/tdc_edge\[$c\]"] $corner]}]
    }
    set south_min [tcl::mathfunc::min {*}$south]
    set south_max [tcl::mathfunc::max {*}$south]
    set north_min [tcl::mathfunc::min {*}$north]
    set north_max [tcl::mathfunc::max {*}$north]
    puts [format "edge legs u_quadrant%d at %s: south %.3f to %.3f ns, north %.3f to %.3f ns, both %.3f ns, spread %.0f ps" \
      $q $corner $south_min $south_max $north_min $north_max [expr {$south_max + $north_max}] \
      [expr {1000 * ($south_max - $south_min + $north_max - $north_min)}]]
  }
}

# Read the quadrant's insertion delay, a table over the slew at its clock
# pin, and return its least and greatest values
proc insertion_delay {corner} {
  set handle [open [file join [file dirname $::env(QUADRANT_LEF)] tdca_quadrant_$corner.lib]]
  set text [read $handle]
  close $handle
  set at [string first max_clock_tree_path $text]
  if {$at < 0 || ![regexp -start $at {values\s*\(\s*"([^"]*)"} $text -> values]} {
    return {0.0 0.0}
  }
  set values [split [string map {" " ""} $values] ,]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  expr {($early + $late) / 2}
}

# Report the clock arrivals at the quadrants' registers against the top's
# Each quadrant's registers see its pin's arrival plus its insertion delay,
# taken at a sharp edge, the least value of its table.
proc report_clock_balance {} {
  set quadrant_pins [lmap q {0 1 2 3} {get_pins u_quadrant$q/clk_core}]
  set sram_clock_pins {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist"]] {
    if {[regexp {CLK$} [get_full_name $pin]]} {
      lappend sram_clock_pins $pin
    }
  }
  foreach corner {slow fast} {
    set insertion [lindex [insertion_delay $corner] 0]
    set arrivals {}
    foreach pin $quadrant_pins {
      lappend arrivals [format %.3f [expr {[clock_arrival $pin $corner] + $insertion}]]
    }
    puts [format "clk_core at %s: top registers %.3f ns, quadrant registers %s ns (insertion %.3f ns)" \
      $corner [mean_clock_arrival clk_core $corner] $arrivals $insertion]
    puts [format "clk_fmt at %s: top registers %.3f ns" $corner [mean_clock_arrival clk_fmt $corner]]
    set sram_arrivals [lmap pin $sram_clock_pins {clock_arrival $pin $corner}]
    if {[llength $sram_arrivals]} {
      puts [format "FIFO SRAM clocks at %s: %.3f to %.3f ns" $corner \
        [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]]
    }
  }
}
