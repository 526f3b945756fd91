# Floorplan plan shared by the tile and the slice

# SRAM from its LEF, turned R90 or R270 so that it stands 136.97 um wide and 702.83 um tall
set sram_width 136.97
set sram_height 702.83

# Facing pairs share a channel, and each tile stands below two pairs
set sram_channel 50.0
set tile_channel 30.0
set pair_pitch [expr {2 * $sram_width + $sram_channel}]
set tile_pitch [expr {2 * $pair_pitch}]
set tile_width [expr {$tile_pitch - $tile_channel}]
