# Quadrant settings

# Floorplan
# The column is at least this wide, and widens to keep the block's aspect ratio.
set column_width 160.0
set block_aspect 4.5
set channel_width 40.0
set north_strip 250.0
set south_strip 20.0
set core_margin 10.0
set macro_halo 10.0
set pin_edge_margin 4.0
set switch_density 0.6
set min_routing_layer Metal2
set max_routing_layer Metal5
set utilization_target 52.0
set utilization_tolerance 4.0
set cell_growth 0.08
set band_step_rows 5

# Scan
set scan_chains 8
set scan_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_1
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_1
}
set scan_padding {sg13g2_sdfrbpq_1 1 sg13g2_sdfrbp_1 2}

# Power grid
set rail_width 0.44
set top_strap_width 3.0
set top_strap_pitch 50.0
set sram_strap_width 3.0
set sram_strap_pitch 40.0

# Placement
set place_density 0.60

# Cells kept out of every repair: the platform's gates, and what the kit update bans
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_16 sg13g2_inv_16}

# Reset and scan enable trees
set fanout_tree_size 8
set fanout_tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8}

# Port buffers
set port_buffer_cell sg13g2_buf_2

# Clock tree
set cts_cluster_size 8
set cts_max_skew 0.15
set sram_clock_cells {sg13g2_buf_8 sg13g2_buf_8}
set sram_trunk_gap 20.0

# Repair after the tree
# Sign-off reads wires at their maximum RC (12% over nominal), and the kit update adds 12% on Metal2 to
# Metal5, so design rules keep 30% in hand against the estimates.
set drv_margin 30
set setup_margin 0.3
set hold_margin 0.1
set hold_buffer_percent 10
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Routing
set layer_adjustments {Metal2 0.15 Metal3 0.15 Metal4 0.05 Metal5 0.05}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Speed grade
if {[info exists ::env(GRADE_SETTINGS)]} {
  source $::env(GRADE_SETTINGS)
}
