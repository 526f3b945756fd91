# Slice spare cells

# Spares for a later fix in the metal layers of about 40 gates and 8 flip-flops, in four groups in the top's own
# rows: the south strip under the SRAM block and under the tile column, the middle of the west channel, and the
# north end of pair 7's channel. Anchors are in um, and each group takes the free sites nearest its anchor within
# the window. The pair channels are about 95% full below their north ends, so no group stands lower in them.
set spare_prefix spare_
set spare_groups {{250 37} {1700 37} {1354 700} {170 1300}}
set spare_window 40.0

# Cells of each group, master and count
set spare_set {sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_mux2_1 1 sg13g2_buf_2 2 sg13g2_sdfrbpq_1 2}

# One spare clock cell beside each group with flip-flops, of the tree's leaf size (sg13g2_buf_4 drives 537 of the
# 603 leaf nets)
set spare_clock_cell sg13g2_buf_4

# Ties: every input low but the flip-flops' reset, each tie cell within the fanout limit
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_high_pins {RESET_B}
