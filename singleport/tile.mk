# Release 1.6 tile: release 1.5's RTL laid out again for a row of four tiles under the SRAMs

# The tile from synthesis to detailed routing, timed with the Liberty files that sign-off reads
dbf_tile_sp_base_TOP := dbf_tile
dbf_tile_sp_base_DEFINES := $(L1_DEFINES)
dbf_tile_sp_base_SDC := constraints/dbf_tile.sdc
dbf_tile_sp_base_COMMON_SDC := constraints/dbf_tile_common.sdc
dbf_tile_sp_base_VIEWS_SDC := constraints/dbf_tile_views.sdc
dbf_tile_sp_base_SETTINGS := flow/plan_l1.tcl flow/dbf_tile.tcl flow/dbf_tile_l1_base.tcl
dbf_tile_sp_base_FLOORPLAN_SCRIPT := flow/dbf_tile_sp_floorplan.tcl
dbf_tile_sp_base_SYNTH_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
$(eval $(call level_rules,dbf_tile_sp_base,$(L1_TILE_RTL),core_clk,rst_n,,))

# Spares, ECO, fill and timing views on the routed tile
SP_TILE := build/dbf_tile_sp
SP_TILE_VIEWS := $(SP_TILE)/dbf_tile.lef $(addprefix $(SP_TILE)/dbf_tile_,slow.lib typ.lib fast.lib)

$(eval $(call l1_level,dbf_tile_sp,build/dbf_tile_sp_base,constraints/dbf_tile.sdc,flow/plan.tcl flow/plan_l1.tcl \
	flow/dbf_tile.tcl flow/dbf_tile_l1_base.tcl flow/dbf_tile_sp_base.tcl flow/dbf_tile_sp.tcl \
	flow/dbf_tile_lp_spares.tcl flow/dbf_tile_sp_spares.tcl constraints/dbf_tile.sdc constraints/dbf_tile_common.sdc,,,dbf_tile))

# The tile's abstract comes with its final database
$(SP_TILE)/dbf_tile.lef: $(SP_TILE)/final.odb ;

.PHONY: sp-tile sp-tile-views
sp-tile: $(SP_TILE)/final.gds
sp-tile-views: $(SP_TILE_VIEWS)
