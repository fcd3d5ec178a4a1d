# Stage checks before routing

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl

read_platform_lef {*}[expr {[info exists ::env(EXTRA_LEF)] ? $::env(EXTRA_LEF) : ""}]
if {[info exists ::env(EXTRA_LIB)]} {
  foreach lib $::env(EXTRA_LIB) {
    read_liberty $lib
  }
}
read_db $::env(STAGE_DB)

# Read the constraints; the make rule fails on any object that matches nothing
puts "check: reading $::env(STAGE_SDC)"
read_sdc $::env(STAGE_SDC)

set failures {}

# Report endpoints and inputs without constraints
puts "check: timing set-up"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

# Count cells whose supply pins are on no net
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 10} {
        puts "check: [$inst getName] pin [[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}
puts "check: supply pins on no net: $floating"
if {$floating > 0} {
  lappend failures "unconnected supply pins ($floating)"
}

# Check every macro is placed, fixed and inside the core
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set status [$inst getPlacementStatus]
  puts "check: macro [$inst getName] $status, inside core: $inside"
  if {!$inside || $status ne "FIRM" && $status ne "LOCKED" && $status ne "COVER"} {
    lappend failures "illegal macro [$inst getName]"
  }
}

# Check the placement is legal
check_placement

if {[llength $failures]} {
  puts "check: FAIL: [join $failures {; }]"
  exit 1
}
puts "check: stage checks passed"
