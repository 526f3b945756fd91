# Release 1.3 layout: spare cells and power recovery on the routed released levels, extraction at sign-off's corners

# $(call lp_level,LEVEL,START_BUILD,SDC,FLOW_FILES,MACRO_LEFS,MACRO_GDS)
# A level starts from its released database after that release's own ECO, before fill. Spares go in first, then
# the recovery and setup repair at the slow corner, setup repair again on the slow corner's extraction, and hold
# repair at the fast corner, each session on the wires
# extracted at its corner. The ECO script reads a stage's SPEF under the stage's name, so each session's corner
# extraction is copied there before it starts.
define lp_level
$(1)_BUILD := build/$(1)
$(1)_SDC := $(3)
$(1)_FLOW := $(4) flow/common.tcl flow/corners.tcl flow/extraction.tcl flow/lowpower_extraction.tcl $(CELL_LEFS)

$$($(1)_BUILD)/7_release.stamp: $(2)/8_eco.odb FORCE
	$$(write_stamp)

$$($(1)_BUILD)/7_release.odb: $$($(1)_BUILD)/7_release.stamp
	@cp $(2)/8_eco.odb $$@
	@echo "lowpower: $(1) starts from $(2)/8_eco.odb"

$$($(1)_BUILD)/8_0_spares.stamp: $$($(1)_BUILD)/7_release.odb flow/spares.tcl flow/lowpower_extract.tcl $$($(1)_FLOW) FORCE
	$$(write_stamp)

$$($(1)_BUILD)/8_0_spares.odb $$($(1)_BUILD)/8_0_spares_slow.spef &: $$($(1)_BUILD)/8_0_spares.stamp
	@echo "lowpower: spare cells of $(1)"
	@FLOW_STAGE=7_release FLOW_OUTPUT=8_0_spares $$(call run_layout,$(1),$$($(1)_BUILD),$(3),flow/spares.tcl,8_0_spares)
	@$$(call corner_step,$(1),lowpower_extract,8_0_spares,slow)
	@grep -h '^flow:' $$(addprefix $$($(1)_BUILD)/,8_0_spares.out 8_0_spares_slow.out)

$$($(1)_BUILD)/8_eco.stamp: $$($(1)_BUILD)/8_0_spares.odb $$($(1)_BUILD)/8_0_spares_slow.spef flow/eco.tcl \
		flow/lowpower_recover.tcl flow/lowpower_extract.tcl $$($(1)_FLOW) FORCE
	$$(write_stamp)

$$($(1)_BUILD)/8_eco.odb $$($(1)_BUILD)/8_eco.def $$($(1)_BUILD)/8_eco_slow.spef $$($(1)_BUILD)/8_eco_fast.spef &: \
		$$($(1)_BUILD)/8_eco.stamp
	@echo "lowpower: power recovery and setup repair of $(1) at the slow corner"
	@cp $$($(1)_BUILD)/8_0_spares_slow.spef $$($(1)_BUILD)/8_0_spares.spef
	@$$(call corner_step,$(1),eco,8_0_spares,slow,extraction,8_1_eco)
	@echo "lowpower: setup repair of $(1) on the slow corner's extraction"
	@$$(call corner_step,$(1),lowpower_extract,8_1_eco,slow)
	@cp $$($(1)_BUILD)/8_1_eco_slow.spef $$($(1)_BUILD)/8_1_eco.spef
	@$$(call corner_step,$(1),eco,8_1_eco,slow,extraction,8_2_eco)
	@echo "lowpower: hold repair of $(1) at the fast corner"
	@$$(call corner_step,$(1),lowpower_extract,8_2_eco,fast)
	@cp $$($(1)_BUILD)/8_2_eco_fast.spef $$($(1)_BUILD)/8_2_eco.spef
	@$$(call corner_step,$(1),eco,8_2_eco,fast,extraction,8_eco)
	@for corner in slow fast; do $$(call corner_step,$(1),lowpower_extract,8_eco,$$$$corner); done
	@grep -h '^flow:\|^Total wire length =' $$(addprefix $$($(1)_BUILD)/,8_1_eco.out 8_1_eco_slow.out 8_2_eco.out \
		8_2_eco_fast.out 8_eco.out 8_eco_slow.out 8_eco_fast.out)

$$($(1)_BUILD)/final.stamp: $$($(1)_BUILD)/8_eco.odb flow/finish.tcl flow/lowpower_extract.tcl scripts/stream_gds.py \
		scripts/layout_picture.py $$($(1)_FLOW) $(5) $(6) FORCE
	$$(write_stamp)

# Fill, final database and netlists, extraction and timing at each corner, the GDS and a picture
$$($(1)_BUILD)/final.odb $$($(1)_BUILD)/final.def $$($(1)_BUILD)/final.v $$($(1)_BUILD)/final.gds \
		$$($(1)_BUILD)/final_equivalence.v $$($(1)_BUILD)/final_slow.spef $$($(1)_BUILD)/final_typ.spef \
		$$($(1)_BUILD)/final_fast.spef &: $$($(1)_BUILD)/final.stamp
	@echo "lowpower: fill and final database of $(1)"
	@$$(call run_layout,$(1),$$($(1)_BUILD),$(3),flow/finish.tcl,final)
	@for corner in slow typ fast; do $$(call corner_step,$(1),lowpower_extract,final,$$$$corner); done
	@grep -h '^flow:' $$(addprefix $$($(1)_BUILD)/,final.out final_slow.out final_typ.out final_fast.out)
	@$$(KLAYOUT) -zz -r scripts/stream_gds.py -rd def_file=$$($(1)_BUILD)/final.def -rd gds=$$($(1)_BUILD)/final.gds \
		-rd tech=$$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$$(CELL_LEFS) $(5)" \
		-rd layouts="$$(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(6)" \
		> $$($(1)_BUILD)/final_gds.log 2>&1 || { tail -20 $$($(1)_BUILD)/final_gds.log; exit 1; }
	@grep '^flow:' $$($(1)_BUILD)/final_gds.log
	@$$(KLAYOUT) -zz -r scripts/layout_picture.py -rd gds=$$($(1)_BUILD)/final.gds -rd layers=$$(PLATFORM_DIR)/sg13g2.lyp \
		-rd png=$$($(1)_BUILD)/final.png > $$($(1)_BUILD)/final_png.log 2>&1 || { tail -20 $$($(1)_BUILD)/final_png.log; exit 1; }
	@grep '^flow:' $$($(1)_BUILD)/final_png.log

$$($(1)_BUILD)/views.stamp: $$($(1)_BUILD)/final.odb $$($(1)_BUILD)/final_slow.spef flow/lowpower_views.tcl \
		constraints/dbf_$(7)_views.sdc $$($(1)_FLOW) FORCE
	$$(write_stamp)

# Timing views for the parent level, each in a session with one corner and that corner's wires
$$($(1)_BUILD)/dbf_$(7)_%.lib: $$($(1)_BUILD)/views.stamp
	@echo "lowpower: $$* timing view of $(1)"
	@FLOW_CORNER=$$* $$(call run_layout,$(1),$$($(1)_BUILD),$(3),flow/lowpower_views.tcl,dbf_$(7)_$$*_view)
endef

LP_TILE := build/dbf_tile_lp
LP_SLICE := build/dbf_slice_lp
LP_TILE_VIEWS := $(LP_TILE)/dbf_tile.lef $(addprefix $(LP_TILE)/dbf_tile_,slow.lib typ.lib fast.lib)
LP_SLICE_LEFS := $(SRAM_VIEWS)/lef/$(SRAM_NAME).lef $(LP_TILE)/dbf_tile.lef
LP_SLICE_GDS := $(SRAM_VIEWS)/gds/$(SRAM_NAME).gds $(LP_TILE)/final.gds

$(eval $(call lp_level,dbf_tile_lp,$(dbf_tile_BUILD),$(dbf_tile_SDC),flow/plan.tcl flow/dbf_tile.tcl flow/dbf_tile_lp.tcl \
	flow/dbf_tile_lp_spares.tcl $(dbf_tile_SDC) constraints/dbf_tile_common.sdc,,,tile))
$(eval $(call lp_level,dbf_slice_lp,$(ECO_BUILD),$(dbf_slice_SDC),flow/plan.tcl flow/dbf_slice.tcl flow/dbf_slice_lp.tcl \
	flow/dbf_slice_lp_spares.tcl $(dbf_slice_SDC) constraints/dbf_slice_common.sdc constraints/dbf_slice_crossings.sdc \
	$(LP_TILE_VIEWS) $(SRAM_LIBS),$(LP_SLICE_LEFS),$(LP_SLICE_GDS),slice))

# The tile's abstract comes with its final database
$(LP_TILE)/dbf_tile.lef: $(LP_TILE)/final.odb ;

.PHONY: lp-tile lp-tile-views lp-slice lp-layout lp-eco
lp-tile: $(LP_TILE)/final.gds
lp-tile-views: $(LP_TILE_VIEWS)
lp-slice: $(LP_SLICE)/final.gds
lp-layout: lp-tile lp-tile-views lp-slice

# Trial of a fresh top from release 1.1's sources with release 1.0's floorplan scripts and release 1.3's settings,
# kept up to global route for the comparison with the ECO (run 29)
LP_SLICE_MACRO_LIBS := $(LP_TILE)/dbf_tile_slow.lib $(firstword $(SRAM_LIBS))
dbf_slice_lp_fresh_TOP := dbf_slice
dbf_slice_lp_fresh_SDC := constraints/dbf_slice.sdc
dbf_slice_lp_fresh_VIEWS_SDC := constraints/dbf_slice_views.sdc
dbf_slice_lp_fresh_COMMON_SDC := constraints/dbf_slice_common.sdc
dbf_slice_lp_fresh_SETTINGS := flow/dbf_slice.tcl flow/dbf_slice_lp.tcl flow/dbf_slice_lp_spares.tcl flow/lowpower_extraction.tcl
dbf_slice_lp_fresh_FLOORPLAN_SCRIPT := flow/dbf_slice_floorplan.tcl
dbf_slice_lp_fresh_SCAN_SCRIPT := flow/dbf_slice_scan.tcl
dbf_slice_lp_fresh_PDN_SCRIPT := flow/dbf_slice_pdn.tcl
dbf_slice_lp_fresh_PLACE_SCRIPT := flow/dbf_slice_place.tcl
dbf_slice_lp_fresh_CTS_SCRIPT := flow/dbf_slice_cts.tcl
dbf_slice_lp_fresh_MACRO_LEFS := $(LP_SLICE_LEFS)
dbf_slice_lp_fresh_MACRO_GDS := $(LP_SLICE_GDS)
dbf_slice_lp_fresh_MACRO_VIEWS := $(LP_SLICE_LEFS) $(LP_TILE_VIEWS) $(SRAM_LIBS)
dbf_slice_lp_fresh_CHECK_LEFS := $(LP_SLICE_LEFS)
dbf_slice_lp_fresh_TIMING_CHECKS := register_fanout
dbf_slice_lp_fresh_SYNTH_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
$(eval $(call level_rules,dbf_slice_lp_fresh,$(ECO_RTL),core_clk ctrl_clk,core_rst_n ctrl_rst_n,$(LP_SLICE_MACRO_LIBS),dbf_tile))

build/dbf_slice_lp_fresh/1_synth.stamp build/dbf_slice_lp_fresh/2_floorplan.stamp: constraints/dbf_slice_crossings.sdc
lp-eco: $(LP_TILE)/8_eco.def $(LP_SLICE)/8_eco.def
