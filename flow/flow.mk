# Layout flow targets

PYTHON ?= python3
KLAYOUT ?= klayout
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Technology and cell LEFs of the OpenROAD platform, the ones that sign-off reads. The kit's own technology
# LEF names its TopVia1 rule differently and gives TopMetal1 another pitch.
CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export FLOW_PLATFORM := $(PLATFORM_DIR)

DBF_TILE_RTL := rtl/dbf_pkg.sv rtl/dbf_clock_gate.sv \
	$(sort $(wildcard rtl/dbf_cmul*.sv rtl/dbf_lane*.sv)) $(sort $(wildcard rtl/dbf_tile*.sv))

.PHONY: FORCE

# Rewrite a stamp only when the content of its inputs or the tool versions change
define write_stamp
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

# A step on a stage's database with one corner loaded: $(call corner_step,LEVEL,SCRIPT,STAGE,CORNER,WIRES,OUTPUT)
corner_step = FLOW_STAGE=$(3) FLOW_CORNER=$(4) FLOW_WIRES=$(5) FLOW_OUTPUT=$(6) \
	$(call run_layout,$(1),$($(1)_BUILD),$($(1)_SDC),flow/$(2).tcl,$(if $(6),$(6),$(3)_$(4)))

# Stage rules of one level: $(call level_rules,LEVEL,RTL,CLOCKS,RESETS,MACRO_LIBS,BLACKBOXES)
define level_rules
$(1)_BUILD := build/$(1)
$(1)_SDC ?= constraints/$(1).sdc
$(1)_MACRO_VIEWS ?=
$(1)_MACRO_LEFS ?=
$(1)_MACRO_GDS ?=
$(1)_FLOW := flow/common.tcl flow/plan.tcl flow/$(1).tcl $$($(1)_SDC) $$($(1)_COMMON_SDC) $(CELL_LEFS) \
	$$($(1)_MACRO_VIEWS) $$($(1)_SETTINGS)
$(1)_FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
$(1)_SCAN_SCRIPT ?= flow/scan_swap.tcl
$(1)_PDN_SCRIPT ?= flow/pdn.tcl
$(1)_PLACE_SCRIPT ?= flow/place.tcl
$(1)_CTS_SCRIPT ?= flow/cts.tcl
$(1)_CHECK_LEFS ?=
$(1)_TIMING_CHECKS ?= stage_spread register_fanout
$(1)_TOP ?= $(1)
$(1)_COMMON_SDC ?= constraints/$(1)_common.sdc
$(1)_VIEWS_SDC ?= constraints/$(1)_views.sdc

$$($(1)_BUILD)/1_synth.stamp: $(2) $(5) tools/synth.tcl $$($(1)_SDC) $$($(1)_COMMON_SDC) $(CELL_LEFS) $$($(1)_SYNTH_LIBERTY) FORCE
	$$(write_stamp)

$$($(1)_BUILD)/1_synth.v: $$($(1)_BUILD)/1_synth.stamp
	@echo "flow: synthesizing $(1)"
	@$$(if $$($(1)_SYNTH_LIBERTY),SYNTH_CELL_LIBERTY=$$($(1)_SYNTH_LIBERTY)) $$(if $$($(1)_DEFINES),SYNTH_DEFINES="$$($(1)_DEFINES)") \
		$$(call run_synthesis,$$($(1)_TOP),$$($(1)_BUILD),$(2),$$($(1)_SDC),$(3),$(4),$(5),$(6))
	@cat $$($(1)_BUILD)/1_synth_summary.txt

$$($(1)_BUILD)/2_floorplan.stamp: $$($(1)_BUILD)/1_synth.v $$($(1)_FLOORPLAN_SCRIPT) $$($(1)_FLOW) FORCE
	$$(write_stamp)

$$($(1)_BUILD)/2_floorplan.odb $$($(1)_BUILD)/2_floorplan.def &: $$($(1)_BUILD)/2_floorplan.stamp
	@echo "flow: floorplan of $(1)"
	@$$(call run_layout,$(1),$$($(1)_BUILD),$$($(1)_SDC),$$($(1)_FLOORPLAN_SCRIPT),2_floorplan)

$$($(1)_BUILD)/2_scan.stamp: $$($(1)_BUILD)/2_floorplan.odb $$($(1)_SCAN_SCRIPT) $$($(1)_FLOW) FORCE
	$$(write_stamp)

$$($(1)_BUILD)/2_scan.odb $$($(1)_BUILD)/2_scan.def &: $$($(1)_BUILD)/2_scan.stamp
	@echo "flow: scan flops of $(1)"
	@$$(call run_layout,$(1),$$($(1)_BUILD),$$($(1)_SDC),$$($(1)_SCAN_SCRIPT),2_scan)

$$($(1)_BUILD)/3_pdn.stamp: $$($(1)_BUILD)/2_scan.odb $$($(1)_PDN_SCRIPT) $$($(1)_FLOW) FORCE
	$$(write_stamp)

$$($(1)_BUILD)/3_pdn.odb $$($(1)_BUILD)/3_pdn.def &: $$($(1)_BUILD)/3_pdn.stamp
	@echo "flow: power grid of $(1)"
	@$$(call run_layout,$(1),$$($(1)_BUILD),$$($(1)_SDC),$$($(1)_PDN_SCRIPT),3_pdn)

$$($(1)_BUILD)/4_place.stamp: $$($(1)_BUILD)/3_pdn.odb $$($(1)_PLACE_SCRIPT) $$($(1)_FLOW) FORCE
	$$(write_stamp)

$$($(1)_BUILD)/4_place.odb $$($(1)_BUILD)/4_place.def &: $$($(1)_BUILD)/4_place.stamp
	@echo "flow: placement of $(1)"
	@$$(call run_layout,$(1),$$($(1)_BUILD),$$($(1)_SDC),$$($(1)_PLACE_SCRIPT),4_place)
	@grep '^flow:' $$($(1)_BUILD)/4_place.out

$$($(1)_BUILD)/5_cts.stamp: $$($(1)_BUILD)/4_place.odb $$($(1)_CTS_SCRIPT) flow/hold.tcl flow/report.tcl flow/corners.tcl $$($(1)_FLOW) FORCE
	$$(write_stamp)

# Build the tree and repair at the slow corner, then repair hold at the fast corner in a session of its own
$$($(1)_BUILD)/5_cts.odb $$($(1)_BUILD)/5_cts.def &: $$($(1)_BUILD)/5_cts.stamp
	@echo "flow: clock tree of $(1)"
	@$$(call run_layout,$(1),$$($(1)_BUILD),$$($(1)_SDC),$$($(1)_CTS_SCRIPT),5_1_cts)
	@$$(call corner_step,$(1),hold,5_1_cts,fast,placement,5_cts)
	@$$(call corner_step,$(1),report,5_cts,slow,placement)
	@grep -h '^flow:' $$(addprefix $$($(1)_BUILD)/,5_1_cts.out 5_cts.out 5_cts_slow.out)

$$($(1)_BUILD)/6_groute.stamp: $$($(1)_BUILD)/5_cts.odb flow/global_route.tcl flow/hold.tcl flow/report.tcl flow/corners.tcl $$($(1)_FLOW) FORCE
	$$(write_stamp)

$$($(1)_BUILD)/6_groute.odb $$($(1)_BUILD)/6_groute.def &: $$($(1)_BUILD)/6_groute.stamp
	@echo "flow: global route of $(1)"
	@$$(call run_layout,$(1),$$($(1)_BUILD),$$($(1)_SDC),flow/global_route.tcl,6_1_groute)
	@$$(call corner_step,$(1),hold,6_1_groute,fast,global_routing,6_groute)
	@$$(call corner_step,$(1),report,6_groute,slow,global_routing)
	@grep -h '^flow:\|GRT-0018' $$(addprefix $$($(1)_BUILD)/,6_1_groute.out 6_groute.out 6_groute_slow.out)

$$($(1)_BUILD)/7_route.stamp: $$($(1)_BUILD)/6_groute.odb flow/detailed_route.tcl flow/corners.tcl $$($(1)_FLOW) FORCE
	$$(write_stamp)

$$($(1)_BUILD)/7_route.odb $$($(1)_BUILD)/7_route.def &: $$($(1)_BUILD)/7_route.stamp
	@echo "flow: detailed route of $(1)"
	@$$(call run_layout,$(1),$$($(1)_BUILD),$$($(1)_SDC),flow/detailed_route.tcl,7_route)
	@grep -h '^flow:\|^Total wire length =' $$($(1)_BUILD)/7_route.out

$$($(1)_BUILD)/8_eco.stamp: $$($(1)_BUILD)/7_route.odb flow/eco.tcl flow/report.tcl flow/corners.tcl $$($(1)_FLOW) FORCE
	$$(write_stamp)

# Repair at the slow corner, then hold at the fast corner in a session of its own, each routing what it changed
$$($(1)_BUILD)/8_eco.odb $$($(1)_BUILD)/8_eco.def $$($(1)_BUILD)/8_eco.spef &: $$($(1)_BUILD)/8_eco.stamp
	@echo "flow: ECO of $(1)"
	@$$(call corner_step,$(1),eco,7_route,slow,extraction,8_1_eco)
	@$$(call corner_step,$(1),eco,8_1_eco,fast,extraction,8_eco)
	@$$(call corner_step,$(1),report,8_eco,slow,extraction)
	@grep -h '^flow:\|^Total wire length =' $$(addprefix $$($(1)_BUILD)/,8_1_eco.out 8_eco.out 8_eco_slow.out)

.PHONY: $(1)-eco
$(1)-eco: $$($(1)_BUILD)/8_eco.odb

$$($(1)_BUILD)/final.stamp: $$($(1)_BUILD)/8_eco.odb flow/finish.tcl flow/report.tcl flow/corners.tcl \
		scripts/stream_gds.py scripts/layout_picture.py $$($(1)_FLOW) $$($(1)_MACRO_LEFS) $$($(1)_MACRO_GDS) FORCE
	$$(write_stamp)

# Fill, final database, netlist and parasitics, timing at each corner, then the GDS and a picture
$$($(1)_BUILD)/final.odb $$($(1)_BUILD)/final.def $$($(1)_BUILD)/final.v $$($(1)_BUILD)/final.gds \
		$$($(1)_BUILD)/final.spef $$($(1)_BUILD)/final_equivalence.v $$($(1)_BUILD)/$$($(1)_TOP).lef &: $$($(1)_BUILD)/final.stamp
	@echo "flow: fill and final database of $(1)"
	@$$(call run_layout,$(1),$$($(1)_BUILD),$$($(1)_SDC),flow/finish.tcl,final)
	@for corner in slow typ fast; do $$(call corner_step,$(1),report,final,$$$$corner,extraction); done
	@grep -h '^flow:' $$(addprefix $$($(1)_BUILD)/,final.out final_slow.out final_typ.out final_fast.out)
	@echo "flow: streaming $(1) to GDS"
	@$$(KLAYOUT) -zz -r scripts/stream_gds.py -rd def_file=$$($(1)_BUILD)/final.def -rd gds=$$($(1)_BUILD)/final.gds \
		-rd tech=$$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$$(CELL_LEFS) $$($(1)_MACRO_LEFS)" \
		-rd layouts="$$(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $$($(1)_MACRO_GDS)" \
		> $$($(1)_BUILD)/final_gds.log 2>&1 || { tail -20 $$($(1)_BUILD)/final_gds.log; exit 1; }
	@grep '^flow:' $$($(1)_BUILD)/final_gds.log
	@$$(KLAYOUT) -zz -r scripts/layout_picture.py -rd gds=$$($(1)_BUILD)/final.gds -rd layers=$$(PLATFORM_DIR)/sg13g2.lyp \
		-rd png=$$($(1)_BUILD)/final.png > $$($(1)_BUILD)/final_png.log 2>&1 || { tail -20 $$($(1)_BUILD)/final_png.log; exit 1; }
	@grep '^flow:' $$($(1)_BUILD)/final_png.log

$$($(1)_BUILD)/views.stamp: $$($(1)_BUILD)/final.odb $$($(1)_BUILD)/final.spef flow/views.tcl flow/corners.tcl \
		$$($(1)_VIEWS_SDC) $$($(1)_FLOW) FORCE
	$$(write_stamp)

# Timing views for the parent level, each in a session with one corner
$$($(1)_BUILD)/$$($(1)_TOP)_%.lib: $$($(1)_BUILD)/views.stamp
	@echo "flow: $$* timing view of $(1)"
	@FLOW_CORNER=$$* $$(call run_layout,$(1),$$($(1)_BUILD),$$($(1)_SDC),flow/views.tcl,$$($(1)_TOP)_$$*_view)

.PHONY: $(1)-synth $(1)-floorplan $(1)-scan $(1)-pdn $(1)-place $(1)-checks $(1)-equivalence
.PHONY: $(1)-cts $(1)-groute $(1)-route $(1)-final $(1)-views $(1)-equivalence-final $(1)-checks-routed
$(1)-synth: $$($(1)_BUILD)/1_synth.v
$(1)-floorplan: $$($(1)_BUILD)/2_floorplan.odb
$(1)-scan: $$($(1)_BUILD)/2_scan.odb
$(1)-pdn: $$($(1)_BUILD)/3_pdn.odb
$(1)-place: $$($(1)_BUILD)/4_place.odb
$(1)-cts: $$($(1)_BUILD)/5_cts.odb
$(1)-groute: $$($(1)_BUILD)/6_groute.odb
$(1)-route: $$($(1)_BUILD)/7_route.odb
$(1)-final: $$($(1)_BUILD)/final.gds
$(1)-views: $$($(1)_BUILD)/$$($(1)_TOP).lef $$(addprefix $$($(1)_BUILD)/$$($(1)_TOP)_,slow.lib typ.lib fast.lib)

# Floorplan, scan and pipeline checks on the placed design
$(1)-checks: $$($(1)_BUILD)/4_place.odb
	$$(PYTHON) scripts/check_floorplan.py --def $$($(1)_BUILD)/4_place.def --settings flow/$(1).tcl --stage placed \
		$$(CELL_LEFS) $$($(1)_CHECK_LEFS)
	$$(foreach check,$$($(1)_TIMING_CHECKS),$$(call run_timing,$(1),$$($(1)_BUILD),$$($(1)_SDC),scripts/$$(check).tcl,$$($(1)_BUILD)/4_place.odb) &&) true

# Floorplan and scan check on the routed design, through the buffers, inverters and delay cells of repair
$(1)-checks-routed: $$($(1)_BUILD)/final.def
	$$(PYTHON) scripts/check_floorplan.py --def $$($(1)_BUILD)/final.def --settings flow/$(1).tcl --stage routed \
		$$(CELL_LEFS) $$($(1)_CHECK_LEFS)

$(1)-equivalence: $$($(1)_BUILD)/1_synth.v
	$$(call run_equivalence,build,$(1))

# Equivalence of the final netlist with the RTL, scan held off
$(1)-equivalence-final: $$($(1)_BUILD)/final_equivalence.v
	$$(call run_equivalence_final,build,$(1),$$($(1)_TOP),$(2),$(3),$(5),$(6),$$($(1)_DEFINES))
endef

$(eval $(call level_rules,dbf_tile,$(DBF_TILE_RTL),core_clk,rst_n,,))

# Slice: every tile is a black box in synthesis, timed by its slow view, and the SRAMs come last. The tile's
# views are prerequisites of the slice's stages, so a clean build makes the tile and its views first.
# DBF_TILE_VIEWS, also read by the layout settings, may name a folder of stand-in tile views.
SRAM_NAME := RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_VIEWS := $(KIT_REF)/sg13g2_sram
SRAM_LIBS := $(addprefix $(SRAM_VIEWS)/lib/$(SRAM_NAME)_,slow_1p08V_125C.lib typ_1p20V_25C.lib fast_1p32V_m55C.lib)
DBF_SLICE_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
DBF_TILE_VIEWS ?= build/dbf_tile
DBF_TILE_LIBS := $(addprefix $(DBF_TILE_VIEWS)/dbf_tile_,slow.lib typ.lib fast.lib)
DBF_SLICE_MACRO_LIBS := $(DBF_TILE_VIEWS)/dbf_tile_slow.lib $(firstword $(SRAM_LIBS))
dbf_slice_FLOORPLAN_SCRIPT := flow/dbf_slice_floorplan.tcl
dbf_slice_SCAN_SCRIPT := flow/dbf_slice_scan.tcl
dbf_slice_PDN_SCRIPT := flow/dbf_slice_pdn.tcl
dbf_slice_PLACE_SCRIPT := flow/dbf_slice_place.tcl
dbf_slice_CTS_SCRIPT := flow/dbf_slice_cts.tcl
SLICE_MACRO_LEFS := $(SRAM_VIEWS)/lef/$(SRAM_NAME).lef $(DBF_TILE_VIEWS)/dbf_tile.lef
dbf_slice_MACRO_LEFS := $(SLICE_MACRO_LEFS)
dbf_slice_MACRO_GDS := $(SRAM_VIEWS)/gds/$(SRAM_NAME).gds $(DBF_TILE_VIEWS)/final.gds
dbf_slice_MACRO_VIEWS := $(SLICE_MACRO_LEFS) $(DBF_TILE_LIBS) $(SRAM_LIBS)
dbf_slice_CHECK_LEFS := $(SLICE_MACRO_LEFS)
dbf_slice_TIMING_CHECKS := register_fanout
$(eval $(call level_rules,dbf_slice,$(DBF_SLICE_RTL),core_clk ctrl_clk,core_rst_n ctrl_rst_n,$(DBF_SLICE_MACRO_LIBS),dbf_tile))

# Pin order of the slice, generated from its placed layout
.PHONY: dbf_slice-pin-order
dbf_slice-pin-order: $(dbf_slice_BUILD)/4_place.def scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py --def $(dbf_slice_BUILD)/4_place.def --out doc/pin_order.rst --design dbf_slice

# Feed points for the slice's power sources, where the chip's TopMetal2 straps would land on its TopMetal1 straps
CHIP_STRAP_PITCH ?= 75.6
CHIP_STRAP_OFFSETS ?= 13.6 51.4
.PHONY: dbf_slice-power-sources
dbf_slice-power-sources: $(dbf_slice_BUILD)/final.def scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py --def $(dbf_slice_BUILD)/final.def --out $(dbf_slice_BUILD)/power_sources.toml \
		--pitch $(CHIP_STRAP_PITCH) --offset $(CHIP_STRAP_OFFSETS)

# The slice constraints source the crossings
$(dbf_slice_BUILD)/1_synth.stamp $(dbf_slice_BUILD)/2_floorplan.stamp: constraints/dbf_slice_crossings.sdc

# The floorplan check must reject a placed tile that breaks its targets
.PHONY: check-floorplan-bad
check-floorplan-bad:
	@if $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad_tile.def --settings flow/dbf_tile.tcl \
		--stage placed $(CELL_LEFS); then echo "flow: the bad tile passed the floorplan check"; exit 1; \
		else echo "flow: the bad tile failed the floorplan check, as expected"; fi
	@if $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad_slice.def --settings flow/dbf_slice.tcl \
		--stage placed $(CELL_LEFS) $(SRAM_VIEWS)/lef/$(SRAM_NAME).lef tests/cases/floorplan_bad_slice_tile.lef; \
		then echo "flow: the bad slice passed the floorplan check"; exit 1; \
		else echo "flow: the bad slice failed the floorplan check, as expected"; fi

# The final equivalence check must find the one gate changed in a copy of the tile's netlist
.PHONY: check-equivalence-bad
check-equivalence-bad: $(dbf_tile_BUILD)/final_equivalence.v
	@rm -rf build/dbf_tile_bad && mkdir -p build/dbf_tile_bad && cp -r $(dbf_tile_BUILD)/1_synth_stages build/dbf_tile_bad/
	@sed '0,/sg13g2_nand2_1 /s//sg13g2_nor2_1 /' $< > build/dbf_tile_bad/final_equivalence.v
	@status=0; ( $(call run_equivalence_final,build,dbf_tile_bad,dbf_tile,$(DBF_TILE_RTL),core_clk,,) ) \
		> build/dbf_tile_bad/equivalence.out 2>&1 || status=$$?; \
	if [ $$status -eq 1 ]; then echo "flow: the changed netlist is not equivalent, as expected"; \
	else echo "flow: the equivalence check gave $$status on the changed netlist, not 1"; exit 1; fi

# The pipeline scripts must fail on limits that the placed tile misses
.PHONY: check-pipeline-bad
check-pipeline-bad: $(dbf_tile_BUILD)/4_place.odb
	@for script in stage_spread register_fanout; do \
		if FLOW_SETTINGS_EXTRA=tests/cases/pipeline_tight.tcl \
			$(call run_timing,dbf_tile,$(dbf_tile_BUILD),$(dbf_tile_SDC),scripts/$$script.tcl,$(dbf_tile_BUILD)/4_place.odb) \
			| grep -E '_ns|_loads|PASS|FAIL'; then :; fi; \
		if FLOW_SETTINGS_EXTRA=tests/cases/pipeline_tight.tcl \
			$(call run_timing,dbf_tile,$(dbf_tile_BUILD),$(dbf_tile_SDC),scripts/$$script.tcl,$(dbf_tile_BUILD)/4_place.odb) >/dev/null 2>&1; \
			then echo "flow: $$script passed limits that it must miss"; exit 1; \
			else echo "flow: $$script failed the tight limits, as expected"; fi; \
	done
