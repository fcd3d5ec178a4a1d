# Platform and corner set-up

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) \
  : "$::env(FLOW_HOME)/platforms/ihp-sg13g2"}]
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Pin threads
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Pick the corner
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_suffix [dict get {
  slow {stdcell slow_1p08V_125C sram slow_1p08V_125C}
  typ  {stdcell typ_1p20V_25C   sram typ_1p20V_25C}
  fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}
} $corner]

# Two-port SRAMs of both levels
set sram_masters {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# Read the corner's Liberty
read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $corner_suffix stdcell].lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_[dict get $corner_suffix sram].lib
}

proc read_platform_lef {args} {
  global platform_dir sram_dir sram_masters
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
  foreach lef $args {
    read_lef $lef
  }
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

# Pass each stage's result on as odb for the router and as DEF for the other tools
proc save_stage {name} {
  set results $::env(RESULTS)
  file mkdir $results
  write_db $results/$name.odb
  write_def $results/$name.def
}
