# Tile spare cells, release 1.6

# Release 1.3's set, in four groups along the core of the near-square tile, staggered between three quarters and
# a quarter of its height. Anchors are in um, and each group takes the free sites nearest its anchor within the
# window.
source flow/dbf_tile_lp_spares.tcl
set spare_groups {{50 284} {149 95} {248 284} {347 95}}
