# Tile layout settings, release 1.3: the low-power build at 150 MHz

# Release 1.0's tile settings, with release 1.3's changes below
source flow/dbf_tile.tcl
set design_name dbf_tile

# Time with the Liberty files that sign-off reads
set cell_liberty_dir $::env(FLOW_PLATFORM)/lib

# Extraction at sign-off's corners, with the factors of run 27
set extraction_settings flow/lowpower_extraction.tcl

# Spare cells, laid in on the routed database before the recovery
set spare_settings flow/dbf_tile_lp_spares.tcl

# Power recovery on the routed database ahead of the ECO's setup repair at the slow corner. Cells are sized down
# to a setup slack of +0.15 ns on the router's estimates, because the changed nets read up to 0.05 ns worse once
# routed and extracted (run 28); a second session at the slow corner then repairs setup to +0.10 ns on the
# extracted wires. Hold is repaired at the fast corner in a session of its own, which also times the changed
# clock leaves again.
set eco_prepare_script flow/lowpower_recover.tcl
set recover_stage 8_0_spares
set recover_setup_margin 0.15
set eco_setup_margin 0.10

# Clock leaves are sized down where the leaf net's slew stays within this share of the tree's slew aim
set recover_clock_slew [expr {0.9 * $cts_max_slew}]

# Cell area that the recovery leaves above the routed band's floor, so that the level does not stand on its edge
set recover_area_reserve 300.0
