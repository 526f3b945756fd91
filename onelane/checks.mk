# Release 1.5: the project's own checks on the derivative's databases and netlists

L1_CHECKS ?= $(L1_DIR)/checks
L1_SLICE_MACRO_LIBS := $(L1_TILE)/dbf_tile_slow.lib $(firstword $(SRAM_LIBS))
L1_SPARE_PREFIX := $(shell sed -n 's/^set spare_prefix \([A-Za-z0-9_]*\)$$/\1/p' flow/dbf_tile_lp_spares.tcl)

# The top's utilization lies below its band once placed (48.2% against 50%) and once routed (53.7% against 61%),
# because the channels that routing sized stay as they are and no cell is added to fill them. The floorplan check
# reports each as a listed miss at that figure, and fails on any other utilization.
L1_SLICE_PLACED_LISTED := --listed-miss utilization:placed:50:48.2
L1_SLICE_ROUTED_LISTED := --listed-miss utilization:routed:61:53.7

.PHONY: l1-checks l1-checks-placed l1-checks-routed l1-pipeline l1-reset-query l1-sram-clock l1-scan-shift \
	l1-flat-timing l1-equivalence-final l1-bad-inputs

$(L1_CHECKS) $(L1_CHECKS)/dbf_tile_l1 $(L1_CHECKS)/dbf_slice_l1 $(L1_CHECKS)/sram_clock:
	@mkdir -p $@

# Floorplan and scan on the placed levels, stage spread and register fanout on the placed tile, register fanout
# on the placed slice
l1-checks-placed: build/dbf_tile_l1_base/4_place.odb build/dbf_slice_l1_base/4_place.odb $(L1_TILE)/dbf_tile.lef
	$(PYTHON) scripts/check_floorplan.py --def build/dbf_tile_l1_base/4_place.def --settings flow/dbf_tile_l1_base.tcl \
		--stage placed $(CELL_LEFS)
	$(PYTHON) scripts/check_floorplan.py --def build/dbf_slice_l1_base/4_place.def --settings flow/dbf_slice_l1_base.tcl \
		--stage placed $(L1_SLICE_PLACED_LISTED) $(CELL_LEFS) $(L1_SLICE_LEFS)

l1-pipeline: build/dbf_tile_l1_base/4_place.odb build/dbf_slice_l1_base/4_place.odb | $(L1_CHECKS)
	$(foreach check,stage_spread register_fanout,\
		$(call run_timing,dbf_tile_l1_base,$(L1_CHECKS),constraints/dbf_tile.sdc,scripts/$(check).tcl,build/dbf_tile_l1_base/4_place.odb) &&) true
	$(call run_timing,dbf_slice_l1_base,$(L1_CHECKS),constraints/dbf_slice.sdc,scripts/register_fanout.tcl,build/dbf_slice_l1_base/4_place.odb)

# Floorplan and scan on the routed levels, with the spare cells counted and exempt from the chains
l1-checks-routed: $(L1_TILE)/final.def $(L1_SLICE)/final.def $(L1_TILE)/dbf_tile.lef
	$(PYTHON) scripts/check_floorplan.py --def $(L1_TILE)/final.def --settings flow/dbf_tile_l1.tcl --stage routed \
		$(CELL_LEFS)
	$(PYTHON) scripts/check_floorplan.py --def $(L1_SLICE)/final.def --settings flow/dbf_slice_l1.tcl --stage routed \
		$(L1_SLICE_ROUTED_LISTED) $(CELL_LEFS) $(L1_SLICE_LEFS)

l1-reset-query: $(L1_TILE)/final.v $(L1_SLICE)/final.v
	$(PYTHON) scripts/reset_query.py $(L1_TILE)/final.v
	$(PYTHON) scripts/reset_query.py $(L1_SLICE)/final.v

# Every SRAM clock pin leads its capture registers by the flow's aim of 0.25 ns, on the slow corner's wires. The
# script reads final.spef beside the database, so a folder of its own links the slow corner's extraction there.
l1-sram-clock: $(L1_SLICE)/final.odb $(L1_SLICE)/final_slow.spef $(L1_SLICE_MACRO_LIBS) scripts/sram_clock_lead.tcl \
		| $(L1_CHECKS)/sram_clock
	@ln -sf $(abspath $(L1_SLICE)/final.odb) $(L1_CHECKS)/sram_clock/final.odb
	@ln -sf $(abspath $(L1_SLICE)/final_slow.spef) $(L1_CHECKS)/sram_clock/final.spef
	@status=0; $(call run_timing,dbf_slice_l1,$(L1_CHECKS)/sram_clock,constraints/dbf_slice.sdc,scripts/sram_clock_lead.tcl,) \
		> $(L1_CHECKS)/sram_clock/sram_clock_lead.out 2>&1 || status=$$?; \
	grep '^sram_clock_lead\|^SRAM CLOCK' $(L1_CHECKS)/sram_clock/sram_clock_lead.out \
		| tee $(L1_CHECKS)/sram_clock/sram_clock_lead.txt; \
	[ $$status -eq 0 ] && grep -qx 'SRAM CLOCK LEAD PASS' $(L1_CHECKS)/sram_clock/sram_clock_lead.out

# Shift every chain of the tile alone and of the slice with four such tiles. The spare flip-flops stand on no chain.
dbf_tile_l1_SCAN_NETLISTS := $(L1_TILE)/final.v
dbf_tile_l1_SCAN_BOUND := 512
dbf_slice_l1_SCAN_NETLISTS := tests/scan/sram_unknown.v $(L1_TILE)/final.v $(L1_SLICE)/final.v
dbf_slice_l1_SCAN_DEFINES := SCAN_SLICE
dbf_slice_l1_SCAN_BOUND := 2048

# Scan flip-flops of a netlist, spares left out: $(call l1_chain_flops,NETLIST)
l1_chain_flops = $$(( $$(grep -c '^ *sg13g2_sdfrbp' $(1)) - $$(grep -c '^ *sg13g2_sdfrbp[^ ]* $(L1_SPARE_PREFIX)' $(1)) ))

# File list of a run, whose flip-flop count leaves out the spares: $(call l1_scan_file_list,LEVEL,NETLISTS,OUTPUT)
define l1_scan_file_list
	@test -n '$(L1_SPARE_PREFIX)' || { echo "scan: flow/dbf_tile_lp_spares.tcl sets no spare_prefix"; exit 1; }
	@mkdir -p $(dir $(3))
	@{ $(foreach define,$($(1)_SCAN_DEFINES),echo '+define+$(define)';) \
	   echo '+define+SCAN_MAX_LENGTH=$($(1)_SCAN_BOUND)'; \
	   echo "+define+SCAN_FLOPS=$$(( $(call l1_chain_flops,$(lastword $(2))) + \
		$$(grep -c '^ *dbf_tile ' $(lastword $(2))) * $(call l1_chain_flops,$(L1_TILE)/final.v) ))"; \
	   $(foreach model,$(SCAN_CELL_MODELS),echo '-v $(model)';) \
	   $(foreach file,$(2) $(SCAN_BENCH),echo '$(file)';) } > $(3)
endef

$(L1_CHECKS)/scan/dbf_tile_l1/files.f: $(dbf_tile_l1_SCAN_NETLISTS) $(SCAN_BENCH) onelane/checks.mk
	$(call l1_scan_file_list,dbf_tile_l1,$(dbf_tile_l1_SCAN_NETLISTS),$@)

$(L1_CHECKS)/scan/dbf_slice_l1/files.f: $(dbf_slice_l1_SCAN_NETLISTS) $(SCAN_BENCH) onelane/checks.mk
	$(call l1_scan_file_list,dbf_slice_l1,$(dbf_slice_l1_SCAN_NETLISTS),$@)

l1-scan-shift: $(L1_CHECKS)/scan/dbf_tile_l1/files.f $(L1_CHECKS)/scan/dbf_slice_l1/files.f
	$(call scan_run,dbf_tile_l1,$(L1_CHECKS)/scan/dbf_tile_l1/files.f,$(L1_CHECKS)/scan/dbf_tile_l1/shift.log,pass)
	$(call scan_run,dbf_slice_l1,$(L1_CHECKS)/scan/dbf_slice_l1/files.f,$(L1_CHECKS)/scan/dbf_slice_l1/shift.log,pass)

# Flat timing of the slice with its four tiles and sign-off's Liberty files, a run for each corner on that corner's
# extraction at both levels
L1_FLAT_RUNS := $(addprefix l1-flat-timing-,$(FLAT_CORNERS))
.PHONY: $(L1_FLAT_RUNS)
$(L1_FLAT_RUNS): FLAT_SDC_func := constraints/dbf_slice_func.sdc
$(L1_FLAT_RUNS): FLAT_LIBERTY_slow = $(PLATFORM_LIBERTY_slow)
$(L1_FLAT_RUNS): FLAT_LIBERTY_fast = $(PLATFORM_LIBERTY_fast)
$(L1_FLAT_RUNS): FLAT_CORNERS = $*
$(L1_FLAT_RUNS): l1-flat-timing-%: $(L1_TILE)/final.v $(L1_TILE)/final_%.spef $(L1_SLICE)/final.v $(L1_SLICE)/final_%.spef \
		$(FLAT_SCRIPT)
	$(call flat_runs,dbf_slice,$(L1_TILE)/final.v $(L1_SLICE)/final.v,$(L1_SLICE)/final_$*.spef,$(L1_TILE)/final_$*.spef,$(FLAT_TILES),$(L1_CHECKS)/flat/$*)

l1-flat-timing: $(L1_FLAT_RUNS)

# Equivalence of the final netlists with the patched sources at one lane, scan held off and the spares in. Each
# level is checked in a work folder of its own, with a copy of its netlist and synthesis's hints.
l1-equivalence-final: $(L1_TILE)/final_equivalence.v $(L1_SLICE)/final_equivalence.v $(L1_SLICE_MACRO_LIBS) \
		build/dbf_tile_l1_base/1_synth.v build/dbf_slice_l1_base/1_synth.v $(L1_TILE_RTL) $(L1_SLICE_RTL) \
		| $(L1_CHECKS)/dbf_tile_l1 $(L1_CHECKS)/dbf_slice_l1
	@rm -rf $(L1_CHECKS)/dbf_tile_l1/1_synth_stages $(L1_CHECKS)/dbf_slice_l1/1_synth_stages
	@cp -r build/dbf_tile_l1_base/1_synth_stages $(L1_TILE)/final_equivalence.v $(L1_CHECKS)/dbf_tile_l1/
	@cp -r build/dbf_slice_l1_base/1_synth_stages $(L1_SLICE)/final_equivalence.v $(L1_CHECKS)/dbf_slice_l1/
	$(call run_equivalence_final,$(L1_CHECKS),dbf_tile_l1,dbf_tile,$(L1_TILE_RTL),core_clk,,,$(L1_DEFINES))
	$(call run_equivalence_final,$(L1_CHECKS),dbf_slice_l1,dbf_slice,$(L1_SLICE_RTL),core_clk ctrl_clk,$(L1_SLICE_MACRO_LIBS),dbf_tile,$(L1_DEFINES))

l1-checks: l1-checks-placed l1-pipeline l1-checks-routed l1-reset-query l1-sram-clock l1-scan-shift l1-flat-timing \
	l1-equivalence-final

# The floorplan check on a copy of the routed slice with one SRAM turned to face away from its channel. The
# routed utilization stays a listed miss, so the turned SRAM alone must fail the check. Then the routed slice itself
# with its listed miss at another figure, and with a band that its utilization exceeds: each must fail on the
# utilization.
L1_BAD := $(L1_CHECKS)/bad
l1-bad-inputs: $(L1_SLICE)/final.def $(L1_TILE)/dbf_tile.lef
	@mkdir -p $(L1_BAD)
	@echo "onelane: turning SRAM 15 to face north in a copy of $(L1_SLICE)/final.def"
	@sed '/g_channel\\\[7\\\]\.u_channel\.u_ram_east\.u_sram RM_IHPSG13/s/ N ;/ FS ;/' $(L1_SLICE)/final.def \
		> $(L1_BAD)/turned_sram.def
	@changed=$$(diff $(L1_SLICE)/final.def $(L1_BAD)/turned_sram.def | grep -c '^<'); \
	[ "$$changed" -eq 1 ] || { echo "onelane: the SRAM stands on $$changed changed lines of the DEF, not 1"; exit 1; }
	@status=0; $(PYTHON) scripts/check_floorplan.py --def $(L1_BAD)/turned_sram.def --settings flow/dbf_slice_l1.tcl \
		--stage routed $(L1_SLICE_ROUTED_LISTED) $(CELL_LEFS) $(L1_SLICE_LEFS) > $(L1_BAD)/turned_sram.log 2>&1 || status=$$?; \
	grep '^FAULT\|^LISTED\|^FLOORPLAN' $(L1_BAD)/turned_sram.log; \
	if [ $$status -eq 1 ] && grep -q '^FAULT SRAM .*g_channel\[7\]\.u_channel\.u_ram_east.* is MX with its pins north, not R0 with its pins south$$' \
		$(L1_BAD)/turned_sram.log; then \
		echo "onelane: the turned SRAM failed the floorplan check, as expected"; \
	else echo "onelane: the floorplan check gave $$status on the turned SRAM, not a failure on its orientation"; exit 1; fi
	@status=0; $(PYTHON) scripts/check_floorplan.py --def $(L1_SLICE)/final.def --settings flow/dbf_slice_l1.tcl \
		--stage routed --listed-miss utilization:routed:61:40.0 $(CELL_LEFS) $(L1_SLICE_LEFS) \
		> $(L1_BAD)/other_figure.log 2>&1 || status=$$?; \
	grep '^FAULT\|^LISTED\|^FLOORPLAN' $(L1_BAD)/other_figure.log; \
	if [ $$status -eq 1 ] && grep -q '^FAULT utilization .* lies outside 61 to 63%$$' $(L1_BAD)/other_figure.log; then \
		echo "onelane: the utilization listed at another figure failed the floorplan check, as expected"; \
	else echo "onelane: the floorplan check gave $$status with the utilization listed at another figure"; exit 1; fi
	@{ echo "source flow/dbf_slice_l1.tcl"; echo "set routed_utilization {0.40 0.50}"; } > $(L1_BAD)/low_band.tcl
	@status=0; $(PYTHON) scripts/check_floorplan.py --def $(L1_SLICE)/final.def --settings $(L1_BAD)/low_band.tcl \
		--stage routed $(L1_SLICE_ROUTED_LISTED) $(CELL_LEFS) $(L1_SLICE_LEFS) > $(L1_BAD)/low_band.log 2>&1 || status=$$?; \
	grep '^FAULT\|^LISTED\|^FLOORPLAN' $(L1_BAD)/low_band.log; \
	if [ $$status -eq 1 ] && grep -q '^FAULT utilization .* lies outside 40 to 50%$$' $(L1_BAD)/low_band.log; then \
		echo "onelane: a utilization above its band failed the floorplan check despite the listed miss, as expected"; \
	else echo "onelane: the floorplan check gave $$status on a utilization above its band"; exit 1; fi

# The slice's power in sustained operation by class: sign-off's power of every instance, joined with the router's
# classes of the same instances on sign-off's typical wires and activity. The tiles count as their own sign-off
# runs give them.
L1_POWER := $(L1_CHECKS)/power
L1_POWER_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_VIEWS)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib \
	$(L1_TILE)/dbf_tile_typ.lib
.PHONY: l1-power-split
l1-power-split: build/signoff/dbf_slice_l1/report.json build/signoff/dbf_tile_l1/report.json $(L1_SLICE)/final.odb \
		$(L1_TILE)/dbf_tile_typ.lib | $(L1_CHECKS)
	@mkdir -p $(L1_POWER)
	@POWER_RUN=build/signoff/dbf_slice_l1 POWER_TABLE=$(L1_POWER)/slice.tsv POWER_LIBERTY="$(L1_POWER_LIBERTY)" \
		POWER_DATABASE=$(L1_SLICE)/final.odb $(call run_timing,dbf_slice_l1,$(L1_POWER),constraints/dbf_slice.sdc,scripts/power_classes.tcl,) \
		> $(L1_POWER)/slice.log 2>&1 || { tail -20 $(L1_POWER)/slice.log; exit 1; }
	@tile_mw=$$($(PYTHON) -c 'import json; print(json.load(open("build/signoff/dbf_tile_l1/report.json"))["figures"]["power_mw"])'); \
	slice_mw=$$($(PYTHON) -c 'import json; print(json.load(open("build/signoff/dbf_slice_l1/report.json"))["figures"]["power_mw"])'); \
	$(PYTHON) scripts/power_signoff_classes.py build/signoff/dbf_slice_l1/power/instances.tsv $(L1_POWER)/slice.tsv \
		--partition dbf_tile=$$tile_mw --reference-mw $$slice_mw --title "dbf_slice_l1" | tee $(L1_POWER)/slice_classes.rst
