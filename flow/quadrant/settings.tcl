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
