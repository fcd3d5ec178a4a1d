# Scan flop swap

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common.tcl
source $flow_dir/settings.tcl

read_db $::env(RESULTS)/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable_net [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_map [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# Rebuild each flop as the drive-1 scan flop of its kind, under the same name
set swapped [dict create]
foreach inst $flops {
  set name [$inst getName]
  set old_master [[$inst getMaster] getName]
  set new_master [$db findMaster [dict get $scan_map $old_master]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $new_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable_net

  # Loop the flop onto itself until the chains are stitched, to avoid a floating input
  set q_net [[$scan_inst findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block ${name}_scan_q]
    [$scan_inst findITerm Q] connect $q_net
  }
  [$scan_inst findITerm SCD] connect $q_net
  dict incr swapped "$old_master -> [$new_master getName]"
}

dict for {swap count} $swapped {
  puts "scan swap: $count x $swap"
}

# Report what stays out of the chains
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm D] ne "NULL" && [$master findMTerm SCD] eq "NULL"} {
    dict incr unswapped [$master getName]
  }
}
if {[info exists unswapped]} {
  dict for {master count} $unswapped {
    puts "not in a chain: $count x $master"
  }
}

save_stage 2_scan_swap
