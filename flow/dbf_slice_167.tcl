# Slice layout settings, 166.7 MHz grade

# Release 1.0's slice settings, with the grade's changes below
source flow/dbf_slice.tcl
set design_name dbf_slice

# Time with the Liberty files that sign-off reads. The kit's newer files read some paths up to 0.12 ns slower,
# and the grade has no area for repair that only they ask for.
set cell_liberty_dir $::env(FLOW_PLATFORM)/lib

# The grade's tile and its views at 6.0 ns, or the folder that DBF_TILE_VIEWS names
set tile_views build/dbf_tile_167
if {[info exists ::env(DBF_TILE_VIEWS)]} {
    set tile_views $::env(DBF_TILE_VIEWS)
}
set macro_lefs [list $sram_views/lef/$sram_master.lef $tile_views/dbf_tile.lef]
set macro_libs [dict create \
    slow [list $tile_views/dbf_tile_slow.lib $sram_views/lib/${sram_master}_slow_1p08V_125C.lib] \
    typ [list $tile_views/dbf_tile_typ.lib $sram_views/lib/${sram_master}_typ_1p20V_25C.lib] \
    fast [list $tile_views/dbf_tile_fast.lib $sram_views/lib/${sram_master}_fast_1p32V_m55C.lib]]

# The SRAM read takes the clock-to-output delay, the capture register's setup, the derate and the uncertainty,
# about 6.3 ns at the slow corner, so each SRAM clock leads its capture registers by 0.45 ns
set sram_clock_lead 0.45

# Views for the chip at 6.0 ns
set views_sdc constraints/dbf_slice_167_views.sdc

# Timing ECO on release 1.1's routed slice: the SRAM clock buffers move up the tree first. Setup is then repaired
# on sign-off's parasitics, with the tile's margin for the nets that the repair changes, whose wires the flow
# estimates until they are routed and extracted again.
set eco_prepare_script flow/dbf_slice_167_eco.tcl
set eco_setup_margin 0.10
