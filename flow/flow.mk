# Layout flow targets

PYTHON ?= python3
KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef

DBF_TILE_RTL := rtl/dbf_pkg.sv rtl/dbf_clock_gate.sv \
	$(sort $(wildcard rtl/dbf_cmul*.sv rtl/dbf_lane*.sv)) $(sort $(wildcard rtl/dbf_tile*.sv))

.PHONY: FORCE

# Rewrite a stamp only when the content of its inputs or the tool versions change
define write_stamp
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

# Stage rules of one level: $(call level_rules,LEVEL,RTL,CLOCKS,RESETS,MACRO_LIBS,BLACKBOXES)
define level_rules
$(1)_BUILD := build/$(1)
$(1)_SDC := constraints/$(1).sdc
$(1)_FLOW := flow/common.tcl flow/plan.tcl flow/$(1).tcl $$($(1)_SDC) constraints/$(1)_common.sdc

$$($(1)_BUILD)/1_synth.stamp: $(2) tools/synth.tcl $$($(1)_SDC) constraints/$(1)_common.sdc FORCE
	$$(write_stamp)

$$($(1)_BUILD)/1_synth.v: $$($(1)_BUILD)/1_synth.stamp
	@echo "flow: synthesizing $(1)"
	@$$(call run_synthesis,$(1),$$($(1)_BUILD),$(2),$$($(1)_SDC),$(3),$(4),$(5),$(6))
	@cat $$($(1)_BUILD)/1_synth_summary.txt

$$($(1)_BUILD)/2_floorplan.stamp: $$($(1)_BUILD)/1_synth.v flow/floorplan.tcl $$($(1)_FLOW) FORCE
	$$(write_stamp)

$$($(1)_BUILD)/2_floorplan.odb $$($(1)_BUILD)/2_floorplan.def &: $$($(1)_BUILD)/2_floorplan.stamp
	@echo "flow: floorplan of $(1)"
	@$$(call run_layout,$(1),$$($(1)_BUILD),$$($(1)_SDC),flow/floorplan.tcl,2_floorplan)

$$($(1)_BUILD)/2_scan.stamp: $$($(1)_BUILD)/2_floorplan.odb flow/scan_swap.tcl $$($(1)_FLOW) FORCE
	$$(write_stamp)

$$($(1)_BUILD)/2_scan.odb $$($(1)_BUILD)/2_scan.def &: $$($(1)_BUILD)/2_scan.stamp
	@echo "flow: scan flops of $(1)"
	@$$(call run_layout,$(1),$$($(1)_BUILD),$$($(1)_SDC),flow/scan_swap.tcl,2_scan)

$$($(1)_BUILD)/3_pdn.stamp: $$($(1)_BUILD)/2_scan.odb flow/pdn.tcl $$($(1)_FLOW) FORCE
	$$(write_stamp)

$$($(1)_BUILD)/3_pdn.odb $$($(1)_BUILD)/3_pdn.def &: $$($(1)_BUILD)/3_pdn.stamp
	@echo "flow: power grid of $(1)"
	@$$(call run_layout,$(1),$$($(1)_BUILD),$$($(1)_SDC),flow/pdn.tcl,3_pdn)

$$($(1)_BUILD)/4_place.stamp: $$($(1)_BUILD)/3_pdn.odb flow/place.tcl $$($(1)_FLOW) FORCE
	$$(write_stamp)

$$($(1)_BUILD)/4_place.odb $$($(1)_BUILD)/4_place.def &: $$($(1)_BUILD)/4_place.stamp
	@echo "flow: placement of $(1)"
	@$$(call run_layout,$(1),$$($(1)_BUILD),$$($(1)_SDC),flow/place.tcl,4_place)
	@grep '^flow:' $$($(1)_BUILD)/4_place.out

.PHONY: $(1)-synth $(1)-floorplan $(1)-scan $(1)-pdn $(1)-place $(1)-checks $(1)-equivalence
$(1)-synth: $$($(1)_BUILD)/1_synth.v
$(1)-floorplan: $$($(1)_BUILD)/2_floorplan.odb
$(1)-scan: $$($(1)_BUILD)/2_scan.odb
$(1)-pdn: $$($(1)_BUILD)/3_pdn.odb
$(1)-place: $$($(1)_BUILD)/4_place.odb

# Floorplan, scan and pipeline checks on the placed design
$(1)-checks: $$($(1)_BUILD)/4_place.odb
	$$(PYTHON) scripts/check_floorplan.py --def $$($(1)_BUILD)/4_place.def --settings flow/$(1).tcl --stage placed $$(CELL_LEFS)
	$$(call run_timing,$(1),$$($(1)_BUILD),$$($(1)_SDC),scripts/stage_spread.tcl,$$($(1)_BUILD)/4_place.odb)
	$$(call run_timing,$(1),$$($(1)_BUILD),$$($(1)_SDC),scripts/register_fanout.tcl,$$($(1)_BUILD)/4_place.odb)

$(1)-equivalence: $$($(1)_BUILD)/1_synth.v
	$$(call run_equivalence,build,$(1))
endef

$(eval $(call level_rules,dbf_tile,$(DBF_TILE_RTL),core_clk,rst_n,,))

# The floorplan check must reject a placed tile that breaks its targets
.PHONY: check-floorplan-bad
check-floorplan-bad:
	@if $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad_tile.def --settings flow/dbf_tile.tcl \
		--stage placed $(CELL_LEFS); then echo "flow: the bad tile passed the floorplan check"; exit 1; \
		else echo "flow: the bad tile failed the floorplan check, as expected"; fi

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
