# Slice layout settings, release 1.3: the low-power build at 150 MHz

# Release 1.0's slice settings, as release 1.1 took them, with release 1.3's changes below
source flow/dbf_slice.tcl
set design_name dbf_slice

# Time with the Liberty files that sign-off reads
set cell_liberty_dir $::env(FLOW_PLATFORM)/lib

# Release 1.3's tile and its views, or the folder that DBF_TILE_VIEWS names
set tile_views build/dbf_tile_lp
if {[info exists ::env(DBF_TILE_VIEWS)]} {
    set tile_views $::env(DBF_TILE_VIEWS)
}
set macro_lefs [list $sram_views/lef/$sram_master.lef $tile_views/dbf_tile.lef]
set macro_libs [dict create \
    slow [list $tile_views/dbf_tile_slow.lib $sram_views/lib/${sram_master}_slow_1p08V_125C.lib] \
    typ [list $tile_views/dbf_tile_typ.lib $sram_views/lib/${sram_master}_typ_1p20V_25C.lib] \
    fast [list $tile_views/dbf_tile_fast.lib $sram_views/lib/${sram_master}_fast_1p32V_m55C.lib]]

# Extraction at sign-off's corners, with the factors of run 27
set extraction_settings flow/lowpower_extraction.tcl

# Spare cells, laid in on the routed database before the recovery
set spare_settings flow/dbf_slice_lp_spares.tcl

# Power recovery on the routed database ahead of the ECO's setup repair at the slow corner, as in the tile
set eco_prepare_script flow/lowpower_recover.tcl
set recover_stage 8_0_spares
set recover_setup_margin 0.15
set eco_setup_margin 0.10

# Clock leaves keep sign-off's clock slew limit of 150 ps, which it judges at the typical corner, here at the slow
# corner on the router's estimates. The top's leaf nets are longer than the tile's, and at 0.18 ns eight clock
# pins of the control core reached 175 ps at the typical corner in sign-off (run 28).
set recover_clock_slew 0.15

# Cell area that the recovery leaves above the routed band's floor, so that the level does not stand on its edge
set recover_area_reserve 300.0
