# Slice layout settings, release 1.6: single-port SRAMs in the one-lane derivative

# Release 1.5's slice settings, with the derivative's changes below
source flow/dbf_slice_l1_base.tcl

# Single-port SRAM from its LEF, unturned: 784.48 um wide and 118.78 um tall, every signal pin on its south edge
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_width 784.48
set sram_height 118.78
set sram_clock_pins {A_CLK}

# The derivative's tile and its views, or the folder that DBF_TILE_VIEWS names
set tile_views build/dbf_tile_sp
if {[info exists ::env(DBF_TILE_VIEWS)]} {
    set tile_views $::env(DBF_TILE_VIEWS)
}
set macro_lefs [list $sram_views/lef/$sram_master.lef $tile_views/dbf_tile.lef]
set macro_libs [dict create \
    slow [list $tile_views/dbf_tile_slow.lib $sram_views/lib/${sram_master}_slow_1p08V_125C.lib] \
    typ [list $tile_views/dbf_tile_typ.lib $sram_views/lib/${sram_master}_typ_1p20V_25C.lib] \
    fast [list $tile_views/dbf_tile_fast.lib $sram_views/lib/${sram_master}_fast_1p32V_m55C.lib]]

# Floorplan
# The tiles stand in one row above the south strip, tile 0 at the west end, and the SRAMs above them in two
# columns of two facing pairs, the lower SRAM mirrored (MX) with its pins north and the upper R0. SRAMs 2n and 2n+1
# make tile n's pair. Tiles 1 and 2 take the lower pairs, whose weights leave by the spine, and tiles 0 and 3 the
# upper pairs, whose weights come down the west and east channels.
set sram_arrangement tile_row
set pair_of_tile {{west upper} {west lower} {east lower} {east upper}}

# A pair channel holds two SRAMs' pin, capture, chain, address and waiting registers, about 436 flip-flops and
# 32,000 um2 once scanned and repaired, and carries its weights and the write data along its length. At 72 um less
# the keep-outs the cells fill about 65% of it.
set sram_channel 72.0

# The spine carries tile 1's and tile 2's weights below the lower pair channels (128 wires) with the control bus,
# the read chain and the address hops. The west channel carries tile 0's weights, the control bus, the chain's
# return and the feed to the first pair, and the east channel tile 3's weights. At 65, 50 and 25 um the first
# global route overflowed in all three beside the lower SRAMs, worst in the east channel, and at 76, 62 and 40 um
# only in the spine, at 152% (run 44). The channel over the tiles carries the control bus east to the spine and
# tiles 1's and 3's weights west to their north-west corners.
set spine 100.0
set west_channel 54.0
set east_channel 40.0
set over_tile_channel 58.0
set north_strip 10.0
set tile_channel 14.0
set tile_channel_max 30.0

# Power grid
# Three sets of Metal5 straps cross each SRAM's Metal4 stripes 45 um apart from its south edge, so that in either
# orientation one VDD strap lies over the periphery supply (VDD!, the 38.8 um at the pin edge) and two over the
# array supply (VDDARRAY!)
set sram_strap_pitch 45.0
set sram_strap_offset 15.0

# Checks
set aspect_ratio {1.45 1.55}

# Routing
# Signals stay on Metal2 to Metal5, below the TopMetal1 straps, so that no wire crosses an SRAM or a tile. With
# TopMetal1 open the first global routes took it over the lower SRAMs for the weights and the control bus, and
# repair then buffered about 9,800 nets for their long runs over the blocks (run 44).
set signal_layers Metal2-Metal5
set groute_adjustments {Metal2 0.30 Metal3 0.40 Metal4 0.05 Metal5 0.05}
