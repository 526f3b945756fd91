# Tile layout settings, release 1.5: the one-lane derivative

# Release 1.0's tile settings, with the derivative's changes below
source flow/dbf_tile.tcl
source flow/plan_l1.tcl
set design_name dbf_tile

# Time with the Liberty files that sign-off reads
set cell_liberty_dir $::env(FLOW_PLATFORM)/lib

# Floorplan
# The height is the slice's, and the width follows from the area. Scan flops, the clock tree, repair and the
# spares took the first routed one-lane tile from 81,691 um2 of synthesis area to 98,389 um2.
set die_height $tile_height
set area_growth 1.205
set width_step 0.48

# Pins
# West edge: the weights at the middle, where the row's channel meets the tile, the samples above them, and the
# clock, reset and test group below them, all on Metal3
set weight_layer Metal3
set weight_pin_tracks 2
set sample_layer Metal3
set sample_pin_tracks 2
set control_layer Metal3
set control_pin_tracks 2
set pin_group_gap 4.2

# Checks
set placed_utilization {0.58 0.72}
set routed_utilization {0.675 0.685}
