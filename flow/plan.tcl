# Floorplan plan shared by the tile and the slice

# SRAM from its LEF, turned R90 or R270 so that it stands 136.97 um wide and 702.83 um tall
set sram_width 136.97
set sram_height 702.83

# Facing pairs share a channel. Neighbouring pairs stand back to back with a gap, because the SRAMs carry
# NWell and Metal2 up to their back edges. A gap of 1.98 um clears the NWell spacing of 1.8 um and puts the
# pair pitch on the 0.48 um tracks. The two rows of pairs meet with the same gap.
set sram_channel 50.0
set sram_gap 1.98
set pair_pitch [expr {2 * $sram_width + $sram_channel + $sram_gap}]
set pairs_per_row 4

# Tiles stand in one column east of the SRAM block, with channels between them on the 0.42 um tracks. At
# about a quarter of the block's height (86 rows), the routed tile's cells fill 68% of a core 850.56 um wide.
set tile_width 855.36
set tile_channel 20.16
set tile_channel_max 30.0
