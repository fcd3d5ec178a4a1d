# Bad inputs for the metal-only ECO's stop checks (flow/metal_eco/common.tcl)
#
# On a copy in memory of a routed database (CASE_DB), each case makes one bad
# change and calls the check that the ECO's stages call: check_cells_unchanged
# after a moved and after a resized cell, check_spare_inputs after a used
# spare's input is put back on a tie cell and after it is left open. The
# unchanged database must pass both checks first. The database file is never
# written. Prints "metal_eco_stops: PASS" only if every bad input stopped its
# check with the expected message.

set case_dir [file dirname [file normalize [info script]]]
source [file join $case_dir .. .. flow metal_eco common.tcl]

read_db $::env(CASE_DB)
set block [ord::get_db_block]
set failures {}

proc expect_stop {name pattern script} {
  if {[catch {uplevel 1 $script} message]} {
    if {[regexp -- $pattern $message]} {
      puts "metal_eco_stops: $name stopped: $message"
      return
    }
    lappend ::failures "$name stopped with another message: $message"
  } else {
    lappend ::failures "$name passed the check"
  }
  puts "metal_eco_stops: $name NOT stopped as expected"
}

proc expect_pass {name script} {
  if {[catch {uplevel 1 $script} message]} {
    lappend ::failures "$name stopped on the unchanged database: $message"
    puts "metal_eco_stops: $name FAILED on the unchanged database"
  } else {
    puts "metal_eco_stops: $name passes on the unchanged database"
  }
}

# A used spare: a spare gate whose output drives a net
set used {}
set tie_net ""
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm [output_pin $inst]]
  if {[$output getNet] ne "NULL" && ![string match sg13g2_tie* [master_of $inst]]} {
    if {$used eq ""} {
      set used $inst
    }
  } elseif {$tie_net eq ""} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set driver [driver_of [$iterm getNet]]
        if {$driver ne "" && [string match sg13g2_tie* [master_of $driver]]} {
          set tie_net [$iterm getNet]
          break
        }
      }
    }
  }
}
if {$used eq "" || $tie_net eq ""} {
  puts "metal_eco_stops: FAIL, no used spare or no tie net in $::env(CASE_DB)"
  exit 1
}
puts "metal_eco_stops: used spare [$used getName] ([master_of $used]), tie net [$tie_net getName]"
# Spares are kept from the flow's repairs; the edits below need them free
$used setDoNotTouch 0

expect_pass "cell check" {check_cells_unchanged [snapshot_all]}
expect_pass "spare input check" {check_spare_inputs}

# One cell moved by one site
set before [snapshot_all]
set moved [find_inst [$used getName]]
set site_width [[[$moved getMaster] getSite] getWidth]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + $site_width}] $y
expect_stop "moved cell" {cells were added, removed, resized or moved} {check_cells_unchanged $before}
$moved setLocation $x $y

# One cell resized
set before [snapshot_all]
set from [master_of $used]
set to [regsub {_\d+$} $from _1]
if {$to eq $from} {
  set to [regsub {_\d+$} $from _4]
}
set master [[ord::get_db] findMaster $to]
if {$master eq "NULL"} {
  lappend failures "no master $to to resize [$used getName] to"
} else {
  $used swapMaster $master
  expect_stop "resized cell" {cells were added, removed, resized or moved} {check_cells_unchanged $before}
  $used swapMaster [[ord::get_db] findMaster $from]
}

# The used spare's first input back on a tie cell, then left open
foreach iterm [$used getITerms] {
  if {[$iterm isInputSignal]} {
    set input $iterm
    break
  }
}
set net [$input getNet]
$input disconnect
$input connect $tie_net
expect_stop "tied spare input" {is still tied} {check_spare_inputs}
$input disconnect
expect_stop "open spare input" {is open} {check_spare_inputs}
$input connect $net

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "metal_eco_stops: FAIL $failure"
  }
  exit 1
}
puts "metal_eco_stops: PASS, all four bad inputs stopped their checks"
exit 0
