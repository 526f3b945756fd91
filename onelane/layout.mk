# Release 1.5 layout: both levels afresh from the patched RTL at one lane

# The tile from synthesis to detailed routing, timed with the Liberty files that sign-off reads
dbf_tile_l1_base_TOP := dbf_tile
dbf_tile_l1_base_DEFINES := $(L1_DEFINES)
dbf_tile_l1_base_SDC := constraints/dbf_tile.sdc
dbf_tile_l1_base_COMMON_SDC := constraints/dbf_tile_common.sdc
dbf_tile_l1_base_VIEWS_SDC := constraints/dbf_tile_views.sdc
dbf_tile_l1_base_SETTINGS := flow/plan_l1.tcl flow/dbf_tile.tcl
dbf_tile_l1_base_FLOORPLAN_SCRIPT := flow/dbf_tile_l1_floorplan.tcl
dbf_tile_l1_base_SYNTH_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
$(eval $(call level_rules,dbf_tile_l1_base,$(L1_TILE_RTL),core_clk,rst_n,,))

.PHONY: l1-synth
l1-synth: build/dbf_tile_l1_base/1_synth.v

# $(call l1_level,LEVEL,BASE_BUILD,SDC,FLOW_FILES,MACRO_LEFS,MACRO_GDS,VIEW_NAME)
# A level takes its routed base, lays in the spares, and repairs setup at the slow corner, setup again on the
# slow corner's extraction, and hold at the fast corner, each session on the wires extracted at its corner. The
# ECO script reads a stage's SPEF under the stage's name, so each session's extraction is copied there first.
# A level with LEVEL_PORT_NETS set ends the ECO with a session that gives its output ports nets of their own
# (flow/port_nets.tcl).
define l1_level
$(1)_BUILD := build/$(1)
$(1)_SDC := $(3)
$(1)_FLOW := $(4) flow/common.tcl flow/corners.tcl flow/extraction.tcl flow/lowpower_extraction.tcl $(CELL_LEFS)

$$($(1)_BUILD)/7_base.stamp: $(2)/7_route.odb FORCE
	$$(write_stamp)

$$($(1)_BUILD)/7_base.odb: $$($(1)_BUILD)/7_base.stamp
	@cp $(2)/7_route.odb $$@
	@echo "onelane: $(1) starts from $(2)/7_route.odb"

$$($(1)_BUILD)/8_0_spares.stamp: $$($(1)_BUILD)/7_base.odb flow/spares.tcl flow/lowpower_extract.tcl $$($(1)_FLOW) FORCE
	$$(write_stamp)

$$($(1)_BUILD)/8_0_spares.odb $$($(1)_BUILD)/8_0_spares_slow.spef &: $$($(1)_BUILD)/8_0_spares.stamp
	@echo "onelane: spare cells of $(1)"
	@FLOW_STAGE=7_base FLOW_OUTPUT=8_0_spares $$(call run_layout,$(1),$$($(1)_BUILD),$(3),flow/spares.tcl,8_0_spares)
	@$$(call corner_step,$(1),lowpower_extract,8_0_spares,slow)
	@grep -h '^flow:' $$(addprefix $$($(1)_BUILD)/,8_0_spares.out 8_0_spares_slow.out)

$$($(1)_BUILD)/8_eco.stamp: $$($(1)_BUILD)/8_0_spares.odb $$($(1)_BUILD)/8_0_spares_slow.spef flow/eco.tcl \
		flow/lowpower_extract.tcl $$($(1)_FLOW) $$(if $$($(1)_PORT_NETS),flow/port_nets.tcl) FORCE
	$$(write_stamp)

$$($(1)_BUILD)/8_eco.odb $$($(1)_BUILD)/8_eco.def $$($(1)_BUILD)/8_eco_slow.spef $$($(1)_BUILD)/8_eco_fast.spef &: \
		$$($(1)_BUILD)/8_eco.stamp
	@echo "onelane: setup repair of $(1) at the slow corner"
	@cp $$($(1)_BUILD)/8_0_spares_slow.spef $$($(1)_BUILD)/8_0_spares.spef
	@$$(call corner_step,$(1),eco,8_0_spares,slow,extraction,8_1_eco)
	@echo "onelane: setup repair of $(1) on the slow corner's extraction"
	@$$(call corner_step,$(1),lowpower_extract,8_1_eco,slow)
	@cp $$($(1)_BUILD)/8_1_eco_slow.spef $$($(1)_BUILD)/8_1_eco.spef
	@$$(call corner_step,$(1),eco,8_1_eco,slow,extraction,8_2_eco)
	@echo "onelane: hold repair of $(1) at the fast corner"
	@$$(call corner_step,$(1),lowpower_extract,8_2_eco,fast)
	@cp $$($(1)_BUILD)/8_2_eco_fast.spef $$($(1)_BUILD)/8_2_eco.spef
	@$$(call corner_step,$(1),eco,8_2_eco,fast,extraction,$$(if $$($(1)_PORT_NETS),8_3_eco,8_eco))
	$$(if $$($(1)_PORT_NETS),@echo "onelane: output ports of $(1) on nets of their own")
	$$(if $$($(1)_PORT_NETS),@$$(call corner_step,$(1),port_nets,8_3_eco,slow,,8_eco))
	@for corner in slow fast; do $$(call corner_step,$(1),lowpower_extract,8_eco,$$$$corner); done
	@grep -h '^flow:\|^Total wire length =' $$(addprefix $$($(1)_BUILD)/,8_1_eco.out 8_1_eco_slow.out 8_2_eco.out \
		8_2_eco_fast.out $$(if $$($(1)_PORT_NETS),8_3_eco.out) 8_eco.out 8_eco_slow.out 8_eco_fast.out)

$$($(1)_BUILD)/final.stamp: $$($(1)_BUILD)/8_eco.odb flow/finish.tcl flow/lowpower_extract.tcl scripts/stream_gds.py \
		scripts/layout_picture.py $$($(1)_FLOW) $(5) $(6) FORCE
	$$(write_stamp)

# Fill, final database and netlists, extraction and timing at each corner, the GDS and a picture
$$($(1)_BUILD)/final.odb $$($(1)_BUILD)/final.def $$($(1)_BUILD)/final.v $$($(1)_BUILD)/final.gds \
		$$($(1)_BUILD)/final_equivalence.v $$($(1)_BUILD)/final_slow.spef $$($(1)_BUILD)/final_typ.spef \
		$$($(1)_BUILD)/final_fast.spef &: $$($(1)_BUILD)/final.stamp
	@echo "onelane: fill and final database of $(1)"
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
		constraints/$(7)_views.sdc $$($(1)_FLOW) FORCE
	$$(write_stamp)

# Timing views for the parent level, each in a session with one corner and that corner's wires
$$($(1)_BUILD)/$(7)_%.lib: $$($(1)_BUILD)/views.stamp
	@echo "onelane: $$* timing view of $(1)"
	@FLOW_CORNER=$$* $$(call run_layout,$(1),$$($(1)_BUILD),$(3),flow/lowpower_views.tcl,$(7)_$$*_view)
endef

L1_TILE := build/dbf_tile_l1
L1_SLICE := build/dbf_slice_l1
L1_TILE_VIEWS := $(L1_TILE)/dbf_tile.lef $(addprefix $(L1_TILE)/dbf_tile_,slow.lib typ.lib fast.lib)

$(eval $(call l1_level,dbf_tile_l1,build/dbf_tile_l1_base,constraints/dbf_tile.sdc,flow/plan.tcl flow/plan_l1.tcl \
	flow/dbf_tile.tcl flow/dbf_tile_l1_base.tcl flow/dbf_tile_l1.tcl flow/dbf_tile_lp_spares.tcl flow/dbf_tile_l1_spares.tcl \
	constraints/dbf_tile.sdc constraints/dbf_tile_common.sdc,,,dbf_tile))

# The tile's abstract comes with its final database
$(L1_TILE)/dbf_tile.lef: $(L1_TILE)/final.odb ;

.PHONY: l1-tile l1-tile-views
l1-tile: $(L1_TILE)/final.gds
l1-tile-views: $(L1_TILE_VIEWS)

# The slice from synthesis to detailed routing, with the derivative's tile as a black box timed by its slow view
L1_SLICE_LEFS := $(SRAM_VIEWS)/lef/$(SRAM_NAME).lef $(L1_TILE)/dbf_tile.lef
L1_SLICE_GDS := $(SRAM_VIEWS)/gds/$(SRAM_NAME).gds $(L1_TILE)/final.gds
dbf_slice_l1_base_TOP := dbf_slice
dbf_slice_l1_base_DEFINES := $(L1_DEFINES)
dbf_slice_l1_base_SDC := constraints/dbf_slice.sdc
dbf_slice_l1_base_COMMON_SDC := constraints/dbf_slice_common.sdc
dbf_slice_l1_base_VIEWS_SDC := constraints/dbf_slice_views.sdc
dbf_slice_l1_base_SETTINGS := flow/plan_l1.tcl flow/dbf_slice.tcl
dbf_slice_l1_base_FLOORPLAN_SCRIPT := flow/dbf_slice_l1_floorplan.tcl
dbf_slice_l1_base_SCAN_SCRIPT := flow/dbf_slice_scan.tcl
dbf_slice_l1_base_PDN_SCRIPT := flow/dbf_slice_l1_pdn.tcl
dbf_slice_l1_base_PLACE_SCRIPT := flow/dbf_slice_l1_place.tcl
dbf_slice_l1_base_CTS_SCRIPT := flow/dbf_slice_cts.tcl
dbf_slice_l1_base_MACRO_LEFS := $(L1_SLICE_LEFS)
dbf_slice_l1_base_MACRO_GDS := $(L1_SLICE_GDS)
dbf_slice_l1_base_MACRO_VIEWS := $(L1_SLICE_LEFS) $(L1_TILE_VIEWS) $(SRAM_LIBS)
dbf_slice_l1_base_CHECK_LEFS := $(L1_SLICE_LEFS)
dbf_slice_l1_base_TIMING_CHECKS := register_fanout
dbf_slice_l1_base_SYNTH_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
$(eval $(call level_rules,dbf_slice_l1_base,$(L1_SLICE_RTL),core_clk ctrl_clk,core_rst_n ctrl_rst_n,$(L1_TILE)/dbf_tile_slow.lib $(firstword $(SRAM_LIBS)),dbf_tile))

build/dbf_slice_l1_base/1_synth.stamp build/dbf_slice_l1_base/2_floorplan.stamp: constraints/dbf_slice_crossings.sdc

# Chain 6 ends on the register of pso_data[33], and repair fed scan_out[6]'s inverters from that port's net
dbf_slice_l1_PORT_NETS := 1

$(eval $(call l1_level,dbf_slice_l1,build/dbf_slice_l1_base,constraints/dbf_slice.sdc,flow/plan.tcl flow/plan_l1.tcl \
	flow/dbf_slice.tcl flow/dbf_slice_l1_base.tcl flow/dbf_slice_l1.tcl flow/dbf_slice_lp_spares.tcl \
	flow/dbf_slice_l1_spares.tcl constraints/dbf_slice.sdc constraints/dbf_slice_common.sdc \
	constraints/dbf_slice_crossings.sdc $(L1_TILE_VIEWS) $(SRAM_LIBS),$(L1_SLICE_LEFS),$(L1_SLICE_GDS),dbf_slice))

.PHONY: l1-slice l1-layout
l1-slice: $(L1_SLICE)/final.gds
l1-layout: l1-tile l1-tile-views l1-slice

# Release 1.4's routed slice as sign-off's frozen start: its die, cells and pins, without the nets that name its
# two-lane tile's pins
build/onelane/frozen_start.def: $(CANCEL_BUILD)/final.def scripts/def_without_nets.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/def_without_nets.py $< $@

# Feed points for the slice's power sources, where the chip's TopMetal2 straps would land on its TopMetal1 straps;
# the list stands in signoff/dbf_slice_l1.toml
.PHONY: l1-frozen-start l1-power-sources
l1-frozen-start: build/onelane/frozen_start.def
l1-power-sources: $(L1_SLICE)/final.def scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py --def $(L1_SLICE)/final.def --out $(L1_SLICE)/power_sources.toml \
		--pitch $(CHIP_STRAP_PITCH) --offset $(CHIP_STRAP_OFFSETS)

# First synthesis at one lane of release 1.4's sources, without the derivative's patch, against which the patch is
# measured. The slice takes its tile as a black box without a timing view, because the unpatched tile's ports
# differ from the derivative's.
L1_BEFORE := $(L1_DIR)/before
L1_BEFORE_TILE_RTL := $(addprefix $(CANCEL_SRC)/rtl/,dbf_pkg.sv dbf_clock_gate.sv dbf_cmul.sv dbf_lane.sv dbf_tile.sv)
L1_BEFORE_SLICE_RTL := $(subst $(L1_SRC)/,$(CANCEL_SRC)/,$(L1_SLICE_RTL))
.PHONY: l1-synth-before
l1-synth-before: $(CANCEL_SRC)/patched
	@mkdir -p $(L1_BEFORE)/dbf_tile $(L1_BEFORE)/dbf_slice
	@echo "onelane: synthesizing release 1.4's tile at one lane"
	@SYNTH_CELL_LIBERTY=$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib SYNTH_DEFINES="$(L1_DEFINES)" \
		$(call run_synthesis,dbf_tile,$(L1_BEFORE)/dbf_tile,$(L1_BEFORE_TILE_RTL),constraints/dbf_tile.sdc,core_clk,rst_n,,)
	@cat $(L1_BEFORE)/dbf_tile/1_synth_summary.txt
	@echo "onelane: synthesizing release 1.4's slice at one lane"
	@SYNTH_CELL_LIBERTY=$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib SYNTH_DEFINES="$(L1_DEFINES)" \
		$(call run_synthesis,dbf_slice,$(L1_BEFORE)/dbf_slice,$(L1_BEFORE_SLICE_RTL),constraints/dbf_slice.sdc,core_clk ctrl_clk,core_rst_n ctrl_rst_n,$(firstword $(SRAM_LIBS)),dbf_tile)
	@cat $(L1_BEFORE)/dbf_slice/1_synth_summary.txt
