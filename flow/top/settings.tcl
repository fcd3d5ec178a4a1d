# Top settings

# Floorplan
set channel_width 40.0
set south_strip 20.0
set north_strip 250.0
set column_margin 4.0
set core_margin 1.0
set row_halo_x 1.0
set row_halo_y 3.0
set row_min_width 20.0
set min_routing_layer Metal2
set max_routing_layer TopMetal1
# The FIFO SRAMs' pin edges were the tightest spot of global routing at
# 113 to 114% with a 20 um band at 50%, so the band is deeper and thinner.
set fifo_pin_band 30.0
set fifo_pin_density 40.0

# FIFO SRAM keep-out
# The SRAM's N-well reaches its west and east edges, and a cell's N-well
# overhangs its row end by 0.24 um. NW.b1 asks 1.8 um of P-well between
# N-wells on different nets. NBL.c (3.2 um) and NBL.d (2.2 um) ask less here,
# because the deck derives the buried layer 1.0 um inside each wide N-well.
# Rows therefore stop 2.04 um short of those edges. To the north the SRAM's
# N-well reaches 0.225 um past its outline and the cells' 0.39 um past their
# row, and the 3.0 um row halo covers the 2.42 um that NW.b1 needs there.
set nwell_space 1.8
set cell_nwell_overhang 0.24
set fifo_halo_x [expr {$nwell_space + $cell_nwell_overhang}]

# Interface and intensity stage regions in the north strip
set stage_region_width 400.0
set intensity_region_width 240.0

# Pins
set corner_margin 20.0
set scan_pin_span 120.0
set readout_pin_span 240.0
set clock_pin_span 12.0
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3 Metal5}

# Scan
set scan_chains 8
set scan_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_1
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_1
}
set fmt_chains {6 7}
set lockup_master sg13g2_dllrq_1
set scan_padding {sg13g2_sdfrbpq_1 1 sg13g2_sdfrbp_1 2}

# Power grid
set rail_width 0.44
set topmetal1_width 3.0
set topmetal1_target_pitch 75.0
set topmetal2_width 10.0
set topmetal2_pitch 50.0
set topmetal2_wide_space 5.2
set south_strap_width 4.8
set south_strap_spacing 2.4
set fifo_strap_width 3.0
set fifo_strap_pitch 40.0

# Placement
set place_density 0.55
set port_buffer sg13g2_buf_4
set reset_buffer sg13g2_buf_8
set setup_margin 0.0

# Cells that no repair may use
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_16 sg13g2_inv_16}

# Hold padding with buffers alone, since the kit update bans the delay cells
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Clock trees
set clock_root_buffer sg13g2_buf_8
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_cluster_size 8
set cts_max_skew 0.10
set clock_delay_buffer sg13g2_buf_2
set fifo_master RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_clock_levels 4
# Hold margins behind the tree and on the global routes
# Behind the tree 0.08 ns padded some 500 converter inputs whose hold slack
# lies between 0.05 and 0.08 ns, with over 1,000 buffers, and routing moves
# them anyway. On the global routes the margin stays at 0.08 ns, because
# extraction read the clock at the outer quadrants up to 0.06 ns later.
set hold_margin 0.05
set route_hold_margin 0.08
# Sign-off's slow corner takes the extracted capacitance times 1.12, so the
# slew and capacitance repair keeps 30% in hand, as the quadrant does.
set drv_margin 30

# Routing
set layer_adjustments {Metal2 0.3 Metal3 0.05 Metal4 0.05 Metal5 0.05 TopMetal1 0.0}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
set droute_time_limit 3600

# Speed grade
if {[info exists ::env(GRADE_SETTINGS)]} {
  source $::env(GRADE_SETTINGS)
}
