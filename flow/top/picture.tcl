# Top layout picture

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) \
  : "$::env(FLOW_HOME)/platforms/ihp-sg13g2"}]
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $::env(QUADRANT_LEF)
read_def $::env(DEF)

# Show cells, macros, blockages and regions, without rows, tracks and wires
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend options -display_option [list "Layers/[$layer getName]" false]
  }
}
foreach control {Rows/* Tracks/* Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
lappend options -display_option {Misc/Regions true}

set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 3000}]
save_image -width $width {*}$options $::env(PNG)
puts "wrote $::env(PNG)"
