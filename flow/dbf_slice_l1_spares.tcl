# Slice spare cells, release 1.5

# Release 1.3's set, in four groups in the top's own rows: the south strip under the west end of the SRAM block,
# beside the control block, and under the tile column, the middle of the west channel, and the strip above pair 6
# at the block's north edge. The spine and the top row's channels leave no room for the group's flip-flops.
# Anchors are in um, and each group takes the free sites nearest its anchor within the window.
source flow/dbf_slice_lp_spares.tcl
set spare_groups {{250 37} {1770 37} {1478 680} {355 1343}}
