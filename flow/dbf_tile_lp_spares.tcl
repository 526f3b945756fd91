# Tile spare cells

# Spares for a later fix in the metal layers of about 40 gates and 8 flip-flops, in four groups along the core,
# staggered between three quarters and a quarter of its height, where gaps for the flip-flops lie near. Anchors are in um, and each group takes the free
# sites nearest its anchor within the window.
set spare_prefix spare_
set spare_groups {{107 245} {320 87} {533 245} {746 87}}
set spare_window 40.0

# Cells of each group, master and count
set spare_set {sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_mux2_1 1 sg13g2_buf_2 2 sg13g2_sdfrbpq_1 2}

# One spare clock cell beside each group with flip-flops. The tile's tree ends in inverters (sg13g2_inv_1 and
# sg13g2_inv_2 drive 237 of its 242 leaf nets), so the spare leaf is the inverter of the common leaf size; hung on
# the net that feeds a leaf inverter, it keeps the clock's polarity.
set spare_clock_cell sg13g2_inv_2

# Ties: every input low but the flip-flops' reset, each tie cell within the fanout limit
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_high_pins {RESET_B}
