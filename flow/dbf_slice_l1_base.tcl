# Slice layout settings, release 1.5: the one-lane derivative

# Release 1.0's slice settings, with the derivative's changes below
source flow/dbf_slice.tcl
source flow/plan_l1.tcl
set design_name dbf_slice

# Time with the Liberty files that sign-off reads
set cell_liberty_dir $::env(FLOW_PLATFORM)/lib

# The derivative's tile and its views, or the folder that DBF_TILE_VIEWS names
set tile_views build/dbf_tile_l1
if {[info exists ::env(DBF_TILE_VIEWS)]} {
    set tile_views $::env(DBF_TILE_VIEWS)
}
set macro_lefs [list $sram_views/lef/$sram_master.lef $tile_views/dbf_tile.lef]
set macro_libs [dict create \
    slow [list $tile_views/dbf_tile_slow.lib $sram_views/lib/${sram_master}_slow_1p08V_125C.lib] \
    typ [list $tile_views/dbf_tile_typ.lib $sram_views/lib/${sram_master}_typ_1p20V_25C.lib] \
    fast [list $tile_views/dbf_tile_fast.lib $sram_views/lib/${sram_master}_fast_1p32V_m55C.lib]]

# Floorplan
# The SRAMs stand unturned in two columns of four rows of facing pairs, pair 2n in the west column and pair 2n+1
# in the east one, both in row n beside tile n. A spine between the columns carries everything that passes from
# row to row, because a row's channel opens only at its ends. The west channel and the south strip keep the
# widths at which release 1.0 routed, and the east channel carries the one lane's return wires.
set sram_arrangement columns
set rows_of_pairs 4
set spine 20.0
set west_channel 90.30
set east_channel 21.0
set tile_channel_max 30.0

# Keep-outs: the SRAMs' pin edges face the rows above and below them, so the rows are cut as far from those
# edges as release 1.0 cut them from its turned SRAMs' pin edges, clearing the SRAMs' NWell (0.225 um beyond the
# pin edge) by the NWell spacing of 1.8 um. At 2.0 um two cells below a pin edge broke NW.b1 (run 40).
set macro_halo_y 2.40

# Scan: the derivative's tile brings four chains of up to 155 flip-flops
set tile_chain_length 155

# Checks
set aspect_ratio {1.45 1.55}

# Power grid
# TopMetal1 straps run north to south over the whole core in sets of VDD and VSS. Over each SRAM three sets of
# Metal5 straps cross its Metal4 stripes, a third of its height apart, so that in either orientation one VDD strap
# lies over the periphery supply, within 47 um of the pin edge, and two over the array supply.
set top_strap_pitch 70.0
set top_strap_offset 20.0
set sram_strap_width 4.0
set sram_strap_spacing 4.0
set sram_strap_pitch 45.66
set sram_strap_offset 15.0
