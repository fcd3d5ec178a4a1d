# Kit update settings

# Banned cells and their replacements
# Each scan flop takes its drive-2 version, which is one site wider
# (sdfrbpq) or two (sdfrbp), exactly the right-hand padding that the
# frozen placement kept beside it. The other banned cells have no
# replacement here, because the frozen flows keep them out of every repair.
set banned_cells {
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_buf_16 sg13g2_inv_16
  sg13g2_sdfrbpq_1 sg13g2_sdfrbp_1 sg13g2_sdfbbp_1
}
set replacements {
  sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
  sg13g2_sdfrbp_1  sg13g2_sdfrbp_2
}
set absence_reasons {
  sg13g2_dlygate4sd1_1 "hold is padded with buffers, the delay cells are dont-use in every repair"
  sg13g2_dlygate4sd2_1 "hold is padded with buffers, the delay cells are dont-use in every repair"
  sg13g2_dlygate4sd3_1 "hold is padded with buffers, the delay cells are dont-use in every repair"
  sg13g2_buf_16 "dont-use from placement on"
  sg13g2_inv_16 "dont-use from placement on"
  sg13g2_sdfrbpq_1 "no register of this level maps onto it"
  sg13g2_sdfrbp_1 "no register of this level maps onto it"
  sg13g2_sdfbbp_1 "registers that reset to one map onto reset flops with an inverted output"
}

# Cells that no repair may use
set eco_dont_use [concat $banned_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]

# Repair targets on the updated parasitics
# Sign-off's parasitics are read for each corner, so the margins only
# cover what the final routing changes.
set eco_drv_margin 10
set eco_setup_margin 0.1
set eco_hold_margin 0.03

# Sign-off's spread of the extracted capacitance at each corner
set capacitance_spread {slow 1.12 fast 0.88 typ 1.0}
