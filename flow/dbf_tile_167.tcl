# Tile layout settings, 166.7 MHz grade

# Release 1.0's tile settings, with the grade's changes below
source flow/dbf_tile.tcl
set design_name dbf_tile

# Time with the Liberty files that sign-off reads. The kit's newer files read some paths up to 0.12 ns slower,
# and the grade has no area for repair that only they ask for.
set cell_liberty_dir $::env(FLOW_PLATFORM)/lib

# Views for the slice at 6.0 ns
set views_sdc constraints/dbf_tile_167_views.sdc

# Stage spread within 30% of the 6.0 ns period
set stage_spread_limit 1.8

# Sign-off's slow corner takes the extracted capacitance times 1.12, and the flow's timer reads nominal wires. On
# release 1.0's tile at 6.0 ns the two differed by 0.075 ns on the worst path, so setup is repaired with a margin.
set eco_setup_margin 0.10
