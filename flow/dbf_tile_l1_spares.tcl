# Tile spare cells, release 1.5

# Release 1.3's set, in four groups along the core, staggered between three quarters and a quarter of its height.
# Anchors are in um, and each group takes the free sites nearest its anchor within the window.
source flow/dbf_tile_lp_spares.tcl
set spare_groups {{63 227} {185 76} {307 227} {429 76}}
