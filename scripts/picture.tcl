# Layout picture

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) \
  : "$::env(FLOW_HOME)/platforms/ihp-sg13g2"}]
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Read the technology, the cells and the macros that the level uses
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach lef [glob $sram_dir/lef/RM_IHPSG13_2P_*.lef] {
  read_lef $lef
}
if {[info exists ::env(EXTRA_LEFS)]} {
  foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)

# Draw the whole die with the rails and the upper grid hidden, so the cells show
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 2000}]
set options {}
foreach layer {Metal1 TopMetal1 TopMetal2 TopVia1 TopVia2} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width $width {*}$options $::env(PNG)
puts "wrote $::env(PNG)"
