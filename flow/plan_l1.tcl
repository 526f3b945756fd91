# Floorplan plan of the one-lane derivative, shared by its tile and slice

# SRAM from its LEF, unturned: 702.83 um wide and 136.97 um tall, every signal pin on its south edge
set sram_width 702.83
set sram_height 136.97

# Facing pairs share a horizontal channel, the lower SRAM mirrored (MX) with its pins north and the upper one R0
# with its pins south. Rows of pairs stand back to back, 1.98 um apart to clear the NWell spacing of 1.8 um.
set sram_channel 40.0
set sram_gap 1.98
set row_pitch [expr {2 * $sram_height + $sram_channel + $sram_gap}]

# Tiles stand in one column east of the SRAM block, one beside each row of pairs, their middles at the height of
# the row's channel. A tile's height is the row pitch less a channel of about 14 um, in whole rows of 3.78 um.
set tile_height 302.4
