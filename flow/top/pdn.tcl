# Top power grid

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common.tcl
source $flow_dir/settings.tcl

read_db $::env(RESULTS)/1_floorplan.odb

set block [ord::get_db_block]

# Connect cells, quadrants and SRAMs to the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the quadrant pitch from the placed quadrants
set quadrant_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tdca_quadrant"} {
    lappend quadrant_x [ord::dbu_to_microns [[$inst getBBox] xMin]]
    set quadrant_width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  }
}
set quadrant_x [lsort -real $quadrant_x]
if {[llength $quadrant_x] != 4} {
  error "expected four placed quadrants, found [llength $quadrant_x]"
}
set quadrant_pitch [expr {[lindex $quadrant_x 1] - [lindex $quadrant_x 0]}]
set channel [expr {$quadrant_pitch - $quadrant_width}]

# Repeat the TopMetal1 pairs with the quadrant pitch, so that one pair sits
# in the middle of every channel and feeds its rails
# Pitch and offset are rounded to 10 nm for the manufacturing grid, which
# moves the pairs in the outer channels by a fraction of a micron.
proc on_grid {value} {
  expr {round($value * 100) / 100.0}
}
set pair_count [expr {round($quadrant_pitch / $topmetal1_target_pitch)}]
set pair_pitch [on_grid [expr {$quadrant_pitch / $pair_count}]]
set pair_spacing [on_grid [expr {$channel / 4}]]
set pair_width [expr {2 * $topmetal1_width + $pair_spacing}]
set first_pair [expr {[lindex $quadrant_x 0] + $quadrant_width + ($channel - $pair_width) / 2}]
set pair_offset [on_grid [expr {fmod($first_pair, $pair_pitch)}]]
puts [format "TopMetal1 pairs: pitch %.3f um, offset %.3f um, spacing %.2f um" \
  $pair_pitch $pair_offset $pair_spacing]

# Lay rails, TopMetal1 straps in the strips and channels, and TopMetal2
# straps over the whole block, which carry the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $pair_pitch \
  -spacing $pair_spacing -offset $pair_offset

# Feed the south strip's rails from a pair of narrow TopMetal2 straps, then
# start the wide straps above them
# The strip below the quadrants has room for one 10 um strap, which left the
# other supply's rails there fed only from the channels (1.7% drop at the top
# of quadrant 0's span). Straps of 4.8 um stay under the 5 um width above
# which TM2.bR asks 5 um of space beside a run of over 50 um, so both fit, and
# the first wide strap keeps 5 um from them.
set south_pair_height [expr {2 * $south_strap_width + $south_strap_spacing}]
add_pdn_stripe -grid core -layer TopMetal2 -width $south_strap_width -spacing $south_strap_spacing \
  -pitch $topmetal2_pitch -offset [expr {$south_strap_width / 2}] -number_of_straps 1
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_width -pitch $topmetal2_pitch \
  -offset [expr {$south_pair_height + $topmetal2_wide_space + $topmetal2_width / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join the quadrants' TopMetal1 supply pins from the TopMetal2 straps above
define_pdn_grid -name quadrant -macro -cells {tdca_quadrant} -halo 0
add_pdn_connect -grid quadrant -layers {TopMetal1 TopMetal2}

# Cross the FIFO SRAMs' Metal4 supply pins with east-west Metal5 straps
define_pdn_grid -name fifo -macro -cells {RM_IHPSG13_2P_256x32_c2_bm_bist} -halo $row_halo_x
add_pdn_stripe -grid fifo -layer Metal5 -width $fifo_strap_width -pitch $fifo_strap_pitch \
  -offset [expr {$fifo_strap_pitch / 4}]
add_pdn_connect -grid fifo -layers {Metal4 Metal5}
add_pdn_connect -grid fifo -layers {Metal5 TopMetal1}
add_pdn_connect -grid fifo -layers {TopMetal1 TopMetal2}

pdngen

# Check that every shape, macro pins included, joins the pins
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
