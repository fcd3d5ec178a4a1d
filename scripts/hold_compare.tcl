# Worst hold path of the routed top, by corners loaded and parasitics

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set quadrant_dir [file dirname $::env(QUADRANT_LEF)]
set_thread_count 4

# Read each loaded corner's Liberty, the quadrant's view included
set corners $::env(CORNERS)
set suffixes {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
define_corners {*}$corners
foreach corner $corners {
  lassign [dict get $suffixes $corner] stdcell sram
  read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$stdcell.lib
  foreach master {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty -corner $corner $sram_dir/lib/${master}_$sram.lib
  }
  read_liberty -corner $corner $quadrant_dir/tdca_quadrant_$corner.lib
}
read_db $::env(TOP_DB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# Extract as the router's final report does, extract and spread as the ECO
# does, or read sign-off's parasitics
if {$::env(PARASITICS) eq "extract"} {
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  extract_parasitics -for_timing
} elseif {$::env(PARASITICS) eq "spread"} {
  source flow/eco/cuts.tcl
  set_cut_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RULES)
  set spef $::env(WORK)/nominal.spef
  write_spef $spef
  set handle [open $spef]
  set text [read $handle]
  close $handle
  foreach corner $corners {
    set scaled $::env(WORK)/$corner.spef
    set handle [open $scaled w]
    puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT [dict get {slow 1.12 fast 0.88} $corner] PF"] $text]
    close $handle
    read_spef -corner $corner $scaled
  }
} else {
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_[string toupper $corner])
  }
}

# Report the worst hold path at the slow corner, or the one to a given endpoint
set to {}
if {[info exists ::env(ENDPOINT)] && $::env(ENDPOINT) ne ""} {
  set to [list -to [get_pins $::env(ENDPOINT)]]
}
puts "hold_compare: corners $corners, parasitics $::env(PARASITICS)"
puts "hold_compare: slow hold WNS [format %.3f [worst_slack -min -corner slow]]"
report_checks -path_delay min -corner slow {*}$to -format full_clock_expanded -fields {slew cap} -digits 3
