# Floorplan plan shared by the tile and the slice

# SRAM from its LEF, turned R90 or R270 so that it stands 136.97 um wide and 702.83 um tall
set sram_width 136.97
set sram_height 702.83

# Facing pairs share a channel, and each tile stands below two pairs
set sram_channel 50.0
set tile_channel 30.0

# Neighbouring pairs stand back to back with a gap, because the SRAMs carry NWell and Metal2 up to their
# back edges. A gap of 1.98 um clears the NWell spacing of 1.8 um and puts the pair pitch on the 0.48 um tracks.
set sram_gap 1.98
set pair_pitch [expr {2 * $sram_width + $sram_channel + $sram_gap}]
set tile_pitch [expr {2 * $pair_pitch}]
set tile_width [expr {$tile_pitch - $tile_channel}]
