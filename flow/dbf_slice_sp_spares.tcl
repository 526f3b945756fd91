# Slice spare cells, release 1.6

# Release 1.3's set, in four groups in the top's own rows: the south strip at its west and east ends, the channel
# over tiles 0 and 1, and the east strip beside the upper pair of the east column, because the logic fills the
# rows of that pair's own channel. Anchors are in um, and each group takes the free sites nearest its anchor
# within the window.
source flow/dbf_slice_lp_spares.tcl
set spare_groups {{250 37} {1500 37} {450 478} {1750 1010}}
