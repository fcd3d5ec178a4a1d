# Antenna diodes where sign-off's check finds a violation
# The router's own antenna check passed a Metal4 ratio of 248 on an SRAM
# address net that sign-off's check fails. This stage runs sign-off's check on
# the routed layout, puts a diode beside each pin that it names, and routes
# those nets again, with every other cell locked.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/eco/common.tcl

read_db $results/$::env(STAGE_IN).odb
set block [ord::get_db_block]
set db [ord::get_db]
set diode_master [$db findMaster $antenna_cell]

# Run sign-off's check on the layout as it stands and return the pins that it names
proc violating_pins {round} {
  global results reports block flow_dir
  set def $reports/antenna_$round.def
  set report $reports/antenna_$round.rpt
  write_def $def
  file delete $report
  set log [exec env ANTENNA_DEF=$def ANTENNA_REPORT=$report {*}$::env(ANTENNA_CHECKER) \
    $flow_dir/antenna_check.tcl 2>@1]
  if {![regexp {antenna check: (\d+) nets} $log -> count]} {
    error "antenna: the check did not report, see its output:\n$log"
  }
  set pins {}
  if {$count > 0} {
    set handle [open $report]
    foreach line [split [read $handle] \n] {
      if {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s} $line -> inst pin]} {
        set inst [string map {\\ ""} $inst]
        set iterm [$block findITerm $inst/$pin]
        if {$iterm eq "NULL"} {
          error "antenna: no pin $inst/$pin in the layout"
        }
        lappend pins $iterm
      }
    }
    close $handle
  }
  puts "antenna: round $round, $count nets break a rule, [llength $pins] pins named"
  return $pins
}

set filled 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr filled
  }
}
set set_up 0
set diode_count 0
for {set round 1} {$round <= 3} {incr round} {
  set pins [violating_pins $round]
  if {[llength $pins] == 0} {
    break
  }
  if {!$set_up} {
    remove_fillers
    set_routing
    set set_up 1
  }

  # Put a diode beside each named pin and legalize the diodes alone
  global_route -start_incremental
  set diodes {}
  foreach iterm $pins {
    set diode [odb::dbInst_create $block $diode_master antenna_diode_$diode_count]
    incr diode_count
    lassign [$iterm getAvgXY] found x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    lappend diodes $diode
  }
  legalize_changed $diodes
  unroute_changed $diodes
  global_route -end_incremental
  detailed_route -output_drc $reports/antenna_${round}_drc.rpt -verbose 1
}
if {$round > 3 && [llength [violating_pins 4]] > 0} {
  error "antenna: violations left after three rounds of diodes"
}

# Fill the rows again where the route stage had filled them
if {$set_up && $filled > 0} {
  filler_placement $fill_cells
}
global_connect
check_placement -verbose
save_stage $::env(STAGE)
