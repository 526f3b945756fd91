# Release 1.6 slice: the patched RTL with eight single-port SRAMs over a row of four tiles

# The slice from synthesis to detailed routing, with the derivative's tile as a black box timed by its slow view
SP_SLICE := build/dbf_slice_sp
SP_SLICE_LEFS := $(SP_SRAM_LEF) $(SP_TILE)/dbf_tile.lef
SP_SLICE_GDS := $(SP_SRAM_GDS) $(SP_TILE)/final.gds
dbf_slice_sp_base_TOP := dbf_slice
dbf_slice_sp_base_DEFINES := $(SP_DEFINES)
dbf_slice_sp_base_SDC := constraints/dbf_slice.sdc
dbf_slice_sp_base_COMMON_SDC := constraints/dbf_slice_common.sdc
dbf_slice_sp_base_VIEWS_SDC := constraints/dbf_slice_views.sdc
dbf_slice_sp_base_SETTINGS := flow/dbf_slice.tcl flow/plan_l1.tcl flow/dbf_slice_l1_base.tcl
dbf_slice_sp_base_FLOORPLAN_SCRIPT := flow/dbf_slice_sp_floorplan.tcl
dbf_slice_sp_base_SCAN_SCRIPT := flow/dbf_slice_scan.tcl
dbf_slice_sp_base_PDN_SCRIPT := flow/dbf_slice_l1_pdn.tcl
dbf_slice_sp_base_PLACE_SCRIPT := flow/dbf_slice_sp_place.tcl
dbf_slice_sp_base_CTS_SCRIPT := flow/dbf_slice_sp_cts.tcl
dbf_slice_sp_base_MACRO_LEFS := $(SP_SLICE_LEFS)
dbf_slice_sp_base_MACRO_GDS := $(SP_SLICE_GDS)
dbf_slice_sp_base_MACRO_VIEWS := $(SP_SLICE_LEFS) $(SP_TILE_VIEWS) $(SP_SRAM_LIBS)
dbf_slice_sp_base_CHECK_LEFS := $(SP_SLICE_LEFS)
dbf_slice_sp_base_TIMING_CHECKS := register_fanout
dbf_slice_sp_base_SYNTH_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
$(eval $(call level_rules,dbf_slice_sp_base,$(SP_SLICE_RTL),core_clk ctrl_clk,core_rst_n ctrl_rst_n,$(SP_TILE)/dbf_tile_slow.lib $(firstword $(SP_SRAM_LIBS)),dbf_tile))

build/dbf_slice_sp_base/1_synth.stamp build/dbf_slice_sp_base/2_floorplan.stamp: constraints/dbf_slice_crossings.sdc

# The control chain ends on the register of ctl_rdata[30], and repair fed that port's buffer from scan_out[7]'s net
dbf_slice_sp_PORT_NETS := 1

$(eval $(call l1_level,dbf_slice_sp,build/dbf_slice_sp_base,constraints/dbf_slice.sdc,flow/plan.tcl flow/plan_l1.tcl \
	flow/dbf_slice.tcl flow/dbf_slice_l1_base.tcl flow/dbf_slice_sp_base.tcl flow/dbf_slice_sp.tcl \
	flow/dbf_slice_lp_spares.tcl flow/dbf_slice_sp_spares.tcl constraints/dbf_slice.sdc constraints/dbf_slice_common.sdc \
	constraints/dbf_slice_crossings.sdc $(SP_TILE_VIEWS) $(SP_SRAM_LIBS),$(SP_SLICE_LEFS),$(SP_SLICE_GDS),dbf_slice))

.PHONY: sp-slice sp-layout sp-synth-trial
sp-slice: $(SP_SLICE)/final.gds
sp-layout: sp-tile sp-tile-views sp-slice

# First synthesis of the patched top, its tile a black box timed by release 1.5's tile view, whose ports are the
# same; the trial fixes the outline before the derivative's tile is laid out
SP_TRIAL := $(SP_DIR)/trial
sp-synth-trial: $(SP_SRC)/patched $(L1_TILE)/dbf_tile_slow.lib
	@mkdir -p $(SP_TRIAL)/dbf_slice
	@echo "singleport: synthesizing the patched slice"
	@SYNTH_CELL_LIBERTY=$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib SYNTH_DEFINES="$(SP_DEFINES)" \
		$(call run_synthesis,dbf_slice,$(SP_TRIAL)/dbf_slice,$(SP_SLICE_RTL),constraints/dbf_slice.sdc,core_clk ctrl_clk,core_rst_n ctrl_rst_n,$(L1_TILE)/dbf_tile_slow.lib $(firstword $(SP_SRAM_LIBS)),dbf_tile)
	@cat $(SP_TRIAL)/dbf_slice/1_synth_summary.txt

# Release 1.5's routed slice as sign-off's frozen start: its die, tiles, cells and pins, without its nets, which reach
# its SRAMs' second ports, and without its two-port SRAMs, which are not among release 1.6's views. The tiles stay,
# because their pins are the same, and sign-off's frozen check reads no start without a cell.
$(SP_DIR)/frozen_start.def: $(L1_SLICE)/final.def scripts/def_without_nets.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/def_without_nets.py --drop-master $(SRAM_NAME) $< $@

.PHONY: sp-frozen-start
sp-frozen-start: $(SP_DIR)/frozen_start.def

# Feed points for the slice's power sources, where the chip's TopMetal2 straps would land on its TopMetal1 straps;
# the list stands in signoff/dbf_slice_sp.toml
.PHONY: sp-power-sources
sp-power-sources: $(SP_SLICE)/final.def scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py --def $(SP_SLICE)/final.def --out $(SP_SLICE)/power_sources.toml \
		--pitch $(CHIP_STRAP_PITCH) --offset $(CHIP_STRAP_OFFSETS)
