# Synthesis of one level

lassign $argv level out_dir threads
set sources [lrange $argv 3 end]
puts "synth: $level into $out_dir, [llength $sources] sources, $threads threads"

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set top [expr {$level eq "quadrant" ? "tdca_quadrant" : "tdca"}]

# Pick the level's memories
set memories {RM_IHPSG13_2P_1024x32_c2_bm_bist}
if {$level eq "tdca"} {
  lappend memories RM_IHPSG13_2P_256x32_c2_bm_bist
}

# Read the slow corner of the platform's cells, with the memories' Liberty last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory $memories {
  read_liberty $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
}

# Read the platform's views, which layout and sign-off read too, for wire estimates
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach memory $memories {
  read_lef $kit/sg13g2_sram/lef/$memory.lef
}

# Bar the set-and-reset flop and the platform's barred cells
# Registers that reset to one then use a reset flop's inverted output, as
# sg13g2_sdfbbp_1 has no drive-2 version for the kit update.
set_dont_use {sg13g2_sdfbbp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# Bar the build's own cells too, such as a kit update's banned cells
if {[info exists ::env(SYNTH_DONT_USE)] && $::env(SYNTH_DONT_USE) ne ""} {
  set_dont_use $::env(SYNTH_DONT_USE)
}

# Keep every register of the RTL, storing its own value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
if {$level eq "tdca"} {
  read_rtl -top $top -arrays registers -blackbox tdca_quadrant $sources
} else {
  read_rtl -top $top -arrays registers $sources
}

# Keep the clock gates and edge gates as instantiated, with the cell that
# holds each edge gate's line low
set gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_1" *]
set holds [get_cells -hierarchical -filter "ref_name == sg13g2_and2_1" *u_hold]
set gates [concat $gates $holds]
puts "synth: keeping [llength $gates] instantiated gate cells, [llength $holds] of them line holds"
if {[llength $gates]} {
  set_dont_touch $gates
}

# Read the build's functional constraints
if {![info exists ::env(SYNTH_SDC)]} {
  error "synth: SYNTH_SDC names no constraints file"
}
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

set_thread_count $threads
synthesize -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/synth.v
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 10 > $out_dir/synth_paths.txt

# Report the worst register paths of each clock
foreach clock [all_clocks] {
  set name [get_name $clock]
  report_checks -path_count 5 -to [all_registers -clock $name -data_pins] > $out_dir/synth_paths_$name.txt
}
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
puts "synth: wrote $out_dir/synth.v"
