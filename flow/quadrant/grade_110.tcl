# Quadrant settings of the 110 MHz grade

# Outline and pins
# Release 1.0's die and core, so that its pins come out on the same tracks
set fixed_outline {die_width 1649.76 die_height 1232.28 margin_x 10.08 margin_y 11.34}

# Scan
# The updated kit bans the drive-1 scan flops, so every register takes a drive-2 twin.
set scan_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_2
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_2
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_padding {}

# Cells that no repair may use, the kit's banned cells among them
set banned_cells {
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_buf_16 sg13g2_inv_16
  sg13g2_sdfrbpq_1 sg13g2_sdfrbp_1 sg13g2_sdfbbp_1
}
set dont_use_cells [lsort -unique [concat $dont_use_cells $banned_cells]]

# Placement
# Placement repair left one inverter of the grade with no load, and flat timing counts its net as unannotated.
set remove_dead_logic 1
