# Top settings of the 110 MHz grade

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

# Clock trees
# On the updated kit's wires a small tree buffer can no longer drive the FIFO SRAMs' clock pins within the slew limit.
set sram_clock_driver sg13g2_buf_8
# Drive each tree wire longer than 300 um from a drive-8 buffer. On the updated wires a
# drive-2 tree buffer took 0.37 ns into a 444 um branch, and the west quadrant's port
# registers came 0.61 ns after the mean arrival of the port registers at sign-off's slow corner.
set clock_long_wire {300 sg13g2_buf_8}

# Routing
# A hold buffer that the repair on the global routes added drove 302 fF at sign-off's slow corner, over the 300 fF limit.
set drv_after_hold 1
