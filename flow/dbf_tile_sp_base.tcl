# Tile layout settings, release 1.6: the single-port derivative

# Release 1.5's tile settings, with a new outline and new pin sides below
source flow/dbf_tile_l1_base.tcl

# Floorplan
# The four tiles stand in one row under the SRAM block (two 784.48 um SRAMs and a 65 um spine) with 14 um channels,
# so a tile may be at most a quarter of the block less the channels wide. The script takes the fewest whole rows
# at which the width for the routed area fits that share.
set tile_width_max [expr {(2 * 784.48 + 65.0 - 3 * 14.0) / 4}]

# Power grid
# Metal4 pairs every 130 um, so that three fit the narrower core and the pins of the north and south edges fall
# between them
set metal4_pitch 130.0
set metal4_offset 72.0

# Pins
# The cascade crosses the tile from west to east on Metal3, each output at the height of its input, centred on
# the tile's height. The weights come down from the SRAMs to the north edge at its west end, and the samples and
# the clock, reset and test group come up from the south strip, all on Metal4 between the Metal4 pairs.
set psum_layer Metal3
set psum_pin_tracks 2
set weight_layer Metal4
set weight_pin_tracks 2
set weight_start 4.8
set sample_layer Metal4
set sample_pin_tracks 2
set sample_centre 0.36
set control_layer Metal4
set control_pin_tracks 2
set control_centre 0.69
set pin_sides {west {psum_in_*} east {psum_out_*} north {weight_data*} south {sample_load sample_data* core_clk rst_n scan_en test_mode scan_in* scan_out*}}
