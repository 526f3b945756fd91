# Release 1.6: the project's own checks on the derivative's databases and netlists

SP_CHECKS ?= $(SP_DIR)/checks
SP_SLICE_MACRO_LIBS := $(SP_TILE)/dbf_tile_slow.lib $(firstword $(SP_SRAM_LIBS))
SP_SPARE_PREFIX := $(shell sed -n 's/^set spare_prefix \([A-Za-z0-9_]*\)$$/\1/p' flow/dbf_tile_lp_spares.tcl)

# The top's utilization lies below its band once placed (49.8% against 50%) and once routed (58.2% against 61%),
# because the channels that routing sized stay as they are and no cell is added to fill them. The floorplan check
# reports each as a listed miss at that figure, and fails on any other utilization.
SP_SLICE_PLACED_LISTED := --listed-miss utilization:placed:50:49.8
SP_SLICE_ROUTED_LISTED := --listed-miss utilization:routed:61:58.2

.PHONY: sp-checks sp-checks-placed sp-checks-routed sp-pipeline sp-reset-query sp-sram-clock sp-scan-shift \
	sp-flat-timing sp-equivalence-final sp-bad-inputs

$(SP_CHECKS) $(SP_CHECKS)/dbf_tile_sp $(SP_CHECKS)/dbf_slice_sp $(SP_CHECKS)/sram_clock:
	@mkdir -p $@

# Floorplan and scan on the placed levels, stage spread and register fanout on the placed tile, register fanout
# on the placed slice
sp-checks-placed: build/dbf_tile_sp_base/4_place.odb build/dbf_slice_sp_base/4_place.odb $(SP_TILE)/dbf_tile.lef
	$(PYTHON) scripts/check_floorplan.py --def build/dbf_tile_sp_base/4_place.def --settings flow/dbf_tile_sp_base.tcl \
		--stage placed $(CELL_LEFS)
	$(PYTHON) scripts/check_floorplan.py --def build/dbf_slice_sp_base/4_place.def --settings flow/dbf_slice_sp_base.tcl \
		--stage placed $(SP_SLICE_PLACED_LISTED) $(CELL_LEFS) $(SP_SLICE_LEFS)

sp-pipeline: build/dbf_tile_sp_base/4_place.odb build/dbf_slice_sp_base/4_place.odb | $(SP_CHECKS)
	$(foreach check,stage_spread register_fanout,\
		$(call run_timing,dbf_tile_sp_base,$(SP_CHECKS),constraints/dbf_tile.sdc,scripts/$(check).tcl,build/dbf_tile_sp_base/4_place.odb) &&) true
	$(call run_timing,dbf_slice_sp_base,$(SP_CHECKS),constraints/dbf_slice.sdc,scripts/register_fanout.tcl,build/dbf_slice_sp_base/4_place.odb)

# Floorplan and scan on the routed levels, with the spare cells counted and exempt from the chains
sp-checks-routed: $(SP_TILE)/final.def $(SP_SLICE)/final.def $(SP_TILE)/dbf_tile.lef
	$(PYTHON) scripts/check_floorplan.py --def $(SP_TILE)/final.def --settings flow/dbf_tile_sp.tcl --stage routed \
		$(CELL_LEFS)
	$(PYTHON) scripts/check_floorplan.py --def $(SP_SLICE)/final.def --settings flow/dbf_slice_sp.tcl --stage routed \
		$(SP_SLICE_ROUTED_LISTED) $(CELL_LEFS) $(SP_SLICE_LEFS)

sp-reset-query: $(SP_TILE)/final.v $(SP_SLICE)/final.v
	$(PYTHON) scripts/reset_query.py $(SP_TILE)/final.v
	$(PYTHON) scripts/reset_query.py $(SP_SLICE)/final.v

# Every SRAM clock pin leads its capture registers by the flow's aim of 0.25 ns, on the slow corner's wires. The
# script reads final.spef beside the database, so a folder of its own links the slow corner's extraction there.
sp-sram-clock: $(SP_SLICE)/final.odb $(SP_SLICE)/final_slow.spef $(SP_SLICE_MACRO_LIBS) scripts/sram_clock_lead.tcl \
		| $(SP_CHECKS)/sram_clock
	@ln -sf $(abspath $(SP_SLICE)/final.odb) $(SP_CHECKS)/sram_clock/final.odb
	@ln -sf $(abspath $(SP_SLICE)/final_slow.spef) $(SP_CHECKS)/sram_clock/final.spef
	@status=0; $(call run_timing,dbf_slice_sp,$(SP_CHECKS)/sram_clock,constraints/dbf_slice.sdc,scripts/sram_clock_lead.tcl,) \
		> $(SP_CHECKS)/sram_clock/sram_clock_lead.out 2>&1 || status=$$?; \
	grep '^sram_clock_lead\|^SRAM CLOCK' $(SP_CHECKS)/sram_clock/sram_clock_lead.out \
		| tee $(SP_CHECKS)/sram_clock/sram_clock_lead.txt; \
	[ $$status -eq 0 ] && grep -qx 'SRAM CLOCK LEAD PASS' $(SP_CHECKS)/sram_clock/sram_clock_lead.out

# Shift every chain of the tile alone and of the slice with four such tiles. The spare flip-flops stand on no chain.
dbf_tile_sp_SCAN_NETLISTS := $(SP_TILE)/final.v
dbf_tile_sp_SCAN_BOUND := 512
dbf_slice_sp_SCAN_NETLISTS := tests/scan/sram_1p_unknown.v $(SP_TILE)/final.v $(SP_SLICE)/final.v
dbf_slice_sp_SCAN_DEFINES := SCAN_SLICE
dbf_slice_sp_SCAN_BOUND := 2048

# Scan flip-flops of a netlist, spares left out: $(call sp_chain_flops,NETLIST)
sp_chain_flops = $$(( $$(grep -c '^ *sg13g2_sdfrbp' $(1)) - $$(grep -c '^ *sg13g2_sdfrbp[^ ]* $(SP_SPARE_PREFIX)' $(1)) ))

# File list of a run, whose flip-flop count leaves out the spares: $(call sp_scan_file_list,LEVEL,NETLISTS,OUTPUT)
define sp_scan_file_list
	@test -n '$(SP_SPARE_PREFIX)' || { echo "scan: flow/dbf_tile_lp_spares.tcl sets no spare_prefix"; exit 1; }
	@mkdir -p $(dir $(3))
	@{ $(foreach define,$($(1)_SCAN_DEFINES),echo '+define+$(define)';) \
	   echo '+define+SCAN_MAX_LENGTH=$($(1)_SCAN_BOUND)'; \
	   echo "+define+SCAN_FLOPS=$$(( $(call sp_chain_flops,$(lastword $(2))) + \
		$$(grep -c '^ *dbf_tile ' $(lastword $(2))) * $(call sp_chain_flops,$(SP_TILE)/final.v) ))"; \
	   $(foreach model,$(SCAN_CELL_MODELS),echo '-v $(model)';) \
	   $(foreach file,$(2) $(SCAN_BENCH),echo '$(file)';) } > $(3)
endef

$(SP_CHECKS)/scan/dbf_tile_sp/files.f: $(dbf_tile_sp_SCAN_NETLISTS) $(SCAN_BENCH) singleport/checks.mk
	$(call sp_scan_file_list,dbf_tile_sp,$(dbf_tile_sp_SCAN_NETLISTS),$@)

$(SP_CHECKS)/scan/dbf_slice_sp/files.f: $(dbf_slice_sp_SCAN_NETLISTS) $(SCAN_BENCH) singleport/checks.mk
	$(call sp_scan_file_list,dbf_slice_sp,$(dbf_slice_sp_SCAN_NETLISTS),$@)

sp-scan-shift: $(SP_CHECKS)/scan/dbf_tile_sp/files.f $(SP_CHECKS)/scan/dbf_slice_sp/files.f
	$(call scan_run,dbf_tile_sp,$(SP_CHECKS)/scan/dbf_tile_sp/files.f,$(SP_CHECKS)/scan/dbf_tile_sp/shift.log,pass)
	$(call scan_run,dbf_slice_sp,$(SP_CHECKS)/scan/dbf_slice_sp/files.f,$(SP_CHECKS)/scan/dbf_slice_sp/shift.log,pass)

# Flat timing of the slice with its four tiles and sign-off's Liberty files, a run for each corner on that corner's
# extraction at both levels
SP_FLAT_RUNS := $(addprefix sp-flat-timing-,$(FLAT_CORNERS))
.PHONY: $(SP_FLAT_RUNS)
$(SP_FLAT_RUNS): FLAT_SDC_func := constraints/dbf_slice_func.sdc
$(SP_FLAT_RUNS): FLAT_LIBERTY_slow = $(PLATFORM_LIBERTY_slow)
$(SP_FLAT_RUNS): FLAT_LIBERTY_fast = $(PLATFORM_LIBERTY_fast)
$(SP_FLAT_RUNS): FLAT_CORNERS = $*
$(SP_FLAT_RUNS): sp-flat-timing-%: $(SP_TILE)/final.v $(SP_TILE)/final_%.spef $(SP_SLICE)/final.v $(SP_SLICE)/final_%.spef \
		$(FLAT_SCRIPT)
	$(call flat_runs,dbf_slice,$(SP_TILE)/final.v $(SP_SLICE)/final.v,$(SP_SLICE)/final_$*.spef,$(SP_TILE)/final_$*.spef,$(FLAT_TILES),$(SP_CHECKS)/flat/$*)

sp-flat-timing: $(SP_FLAT_RUNS)

# Equivalence of the final netlists with the patched sources at one lane, scan held off and the spares in. Each
# level is checked in a work folder of its own, with a copy of its netlist and synthesis's hints.
sp-equivalence-final: $(SP_TILE)/final_equivalence.v $(SP_SLICE)/final_equivalence.v $(SP_SLICE_MACRO_LIBS) \
		build/dbf_tile_sp_base/1_synth.v build/dbf_slice_sp_base/1_synth.v $(SP_TILE_RTL) $(SP_SLICE_RTL) \
		| $(SP_CHECKS)/dbf_tile_sp $(SP_CHECKS)/dbf_slice_sp
	@rm -rf $(SP_CHECKS)/dbf_tile_sp/1_synth_stages $(SP_CHECKS)/dbf_slice_sp/1_synth_stages
	@cp -r build/dbf_tile_sp_base/1_synth_stages $(SP_TILE)/final_equivalence.v $(SP_CHECKS)/dbf_tile_sp/
	@cp -r build/dbf_slice_sp_base/1_synth_stages $(SP_SLICE)/final_equivalence.v $(SP_CHECKS)/dbf_slice_sp/
	$(call run_equivalence_final,$(SP_CHECKS),dbf_tile_sp,dbf_tile,$(SP_TILE_RTL),core_clk,,,$(SP_DEFINES))
	$(call run_equivalence_final,$(SP_CHECKS),dbf_slice_sp,dbf_slice,$(SP_SLICE_RTL),core_clk ctrl_clk,$(SP_SLICE_MACRO_LIBS),dbf_tile,$(SP_DEFINES))

sp-checks: sp-checks-placed sp-pipeline sp-checks-routed sp-reset-query sp-sram-clock sp-scan-shift sp-flat-timing \
	sp-equivalence-final

# The floorplan check on a copy of the routed slice with one SRAM turned to face away from its channel. The
# routed utilization stays a listed miss, so the turned SRAM alone must fail the check. Then the routed slice itself
# with its listed miss at another figure, and with a band that its utilization exceeds: each must fail on the
# utilization.
SP_BAD := $(SP_CHECKS)/bad
sp-bad-inputs: $(SP_SLICE)/final.def $(SP_TILE)/dbf_tile.lef
	@mkdir -p $(SP_BAD)
	@echo "singleport: turning SRAM 7 to face north in a copy of $(SP_SLICE)/final.def"
	@sed '/g_channel\\\[7\\\]\.u_channel\.u_ram\.u_sram RM_IHPSG13/s/ N ;/ FS ;/' $(SP_SLICE)/final.def \
		> $(SP_BAD)/turned_sram.def
	@changed=$$(diff $(SP_SLICE)/final.def $(SP_BAD)/turned_sram.def | grep -c '^<'); \
	[ "$$changed" -eq 1 ] || { echo "singleport: the SRAM stands on $$changed changed lines of the DEF, not 1"; exit 1; }
	@status=0; $(PYTHON) scripts/check_floorplan.py --def $(SP_BAD)/turned_sram.def --settings flow/dbf_slice_sp.tcl \
		--stage routed $(SP_SLICE_ROUTED_LISTED) $(CELL_LEFS) $(SP_SLICE_LEFS) > $(SP_BAD)/turned_sram.log 2>&1 || status=$$?; \
	grep '^FAULT\|^LISTED\|^FLOORPLAN' $(SP_BAD)/turned_sram.log; \
	if [ $$status -eq 1 ] && grep -q '^FAULT SRAM .*g_channel\[7\]\.u_channel\.u_ram\..* is MX with its pins north, not R0 with its pins south$$' \
		$(SP_BAD)/turned_sram.log; then \
		echo "singleport: the turned SRAM failed the floorplan check, as expected"; \
	else echo "singleport: the floorplan check gave $$status on the turned SRAM, not a failure on its orientation"; exit 1; fi
	@status=0; $(PYTHON) scripts/check_floorplan.py --def $(SP_SLICE)/final.def --settings flow/dbf_slice_sp.tcl \
		--stage routed --listed-miss utilization:routed:61:40.0 $(CELL_LEFS) $(SP_SLICE_LEFS) \
		> $(SP_BAD)/other_figure.log 2>&1 || status=$$?; \
	grep '^FAULT\|^LISTED\|^FLOORPLAN' $(SP_BAD)/other_figure.log; \
	if [ $$status -eq 1 ] && grep -q '^FAULT utilization .* lies outside 61 to 63%$$' $(SP_BAD)/other_figure.log; then \
		echo "singleport: the utilization listed at another figure failed the floorplan check, as expected"; \
	else echo "singleport: the floorplan check gave $$status with the utilization listed at another figure"; exit 1; fi
	@{ echo "source flow/dbf_slice_sp.tcl"; echo "set routed_utilization {0.40 0.50}"; } > $(SP_BAD)/low_band.tcl
	@status=0; $(PYTHON) scripts/check_floorplan.py --def $(SP_SLICE)/final.def --settings $(SP_BAD)/low_band.tcl \
		--stage routed $(SP_SLICE_ROUTED_LISTED) $(CELL_LEFS) $(SP_SLICE_LEFS) > $(SP_BAD)/low_band.log 2>&1 || status=$$?; \
	grep '^FAULT\|^LISTED\|^FLOORPLAN' $(SP_BAD)/low_band.log; \
	if [ $$status -eq 1 ] && grep -q '^FAULT utilization .* lies outside 40 to 50%$$' $(SP_BAD)/low_band.log; then \
		echo "singleport: a utilization above its band failed the floorplan check despite the listed miss, as expected"; \
	else echo "singleport: the floorplan check gave $$status on a utilization above its band"; exit 1; fi

# The slice's power in sustained operation by class: sign-off's power of every instance, joined with the router's
# classes of the same instances on sign-off's typical wires and activity. The tiles count as their own sign-off
# runs give them.
SP_POWER := $(SP_CHECKS)/power
SP_POWER_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_VIEWS)/lib/$(SP_SRAM_NAME)_typ_1p20V_25C.lib \
	$(SP_TILE)/dbf_tile_typ.lib
.PHONY: sp-power-split
sp-power-split: build/signoff/dbf_slice_sp/report.json build/signoff/dbf_tile_sp/report.json $(SP_SLICE)/final.odb \
		$(SP_TILE)/dbf_tile_typ.lib | $(SP_CHECKS)
	@mkdir -p $(SP_POWER)
	@POWER_RUN=build/signoff/dbf_slice_sp POWER_TABLE=$(SP_POWER)/slice.tsv POWER_LIBERTY="$(SP_POWER_LIBERTY)" \
		POWER_DATABASE=$(SP_SLICE)/final.odb $(call run_timing,dbf_slice_sp,$(SP_POWER),constraints/dbf_slice.sdc,scripts/power_classes.tcl,) \
		> $(SP_POWER)/slice.log 2>&1 || { tail -20 $(SP_POWER)/slice.log; exit 1; }
	@tile_mw=$$($(PYTHON) -c 'import json; print(json.load(open("build/signoff/dbf_tile_sp/report.json"))["figures"]["power_mw"])'); \
	slice_mw=$$($(PYTHON) -c 'import json; print(json.load(open("build/signoff/dbf_slice_sp/report.json"))["figures"]["power_mw"])'); \
	$(PYTHON) scripts/power_signoff_classes.py build/signoff/dbf_slice_sp/power/instances.tsv $(SP_POWER)/slice.tsv \
		--partition dbf_tile=$$tile_mw --reference-mw $$slice_mw --title "dbf_slice_sp" | tee $(SP_POWER)/slice_classes.rst
