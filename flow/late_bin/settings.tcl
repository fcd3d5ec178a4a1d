# Late-hit bin settings

# Spare groups
# A quadrant group holds a scan flop and a few gates. A top group holds gates
# only, and every eighth one a scan flop too, because the top's rows are thin
# strips that take many groups for their area. Tie cells hold every input low,
# each taking eight inputs at most, the kit's fanout limit.
if {$level eq "quadrant"} {
  set spare_mix {
    sg13g2_inv_2     1
    sg13g2_buf_2     1
    sg13g2_nand2_1   2
    sg13g2_nor2_1    2
  }
  set spare_flop_every 1
} else {
  set spare_mix {
    sg13g2_inv_1     1
    sg13g2_buf_1     1
    sg13g2_nand2_1   1
    sg13g2_nor2_1    1
  }
  set spare_flop_every 8
}
set spare_flop sg13g2_sdfrbpq_2

# A group goes into one gap of a row if one lies within this distance of its
# place, else each cell goes into the nearest gap that takes it
set spare_gap_um 20
set spare_tie sg13g2_tielo
set spare_tie_loads 8

# Reach: every row site within 200 um of a group's center, counted in x plus y
# The rows are sampled every 10 um and at their last site, so 195 um at the
# samples holds 200 um at every site's center.
set spare_reach_um 195
set spare_sample_um 10
set spare_area_percent 2.0
