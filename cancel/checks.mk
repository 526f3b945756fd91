# Release 1.4 own checks

CANCEL_CHECKS ?= $(CANCEL_DIR)/checks
CANCEL_SPARE_PREFIX := $(shell sed -n 's/^set spare_prefix \([A-Za-z0-9_]*\)$$/\1/p' flow/dbf_slice_lp_spares.tcl)

.PHONY: cancel-checks cancel-checks-routed cancel-register-fanout cancel-reset-query cancel-sram-clock cancel-scan-shift \
	cancel-flat-timing cancel-equivalence-final cancel-bad-inputs

$(CANCEL_CHECKS) $(CANCEL_CHECKS)/dbf_slice_cancel $(CANCEL_CHECKS)/sram_clock:
	@mkdir -p $@

# Floorplan and scan, with the spares counted as used or unused in each group. A used spare is free of the
# ties, and an unused one keeps release 1.3's.
cancel-checks-routed: $(CANCEL_BUILD)/final.def $(LP_TILE)/dbf_tile.lef | $(CANCEL_CHECKS)
	@set -o pipefail; $(PYTHON) scripts/check_floorplan.py --def $(CANCEL_BUILD)/final.def \
		--settings flow/dbf_slice_cancel.tcl --stage routed --spare-use $(CELL_LEFS) $(LP_SLICE_LEFS) \
		| tee $(CANCEL_CHECKS)/floorplan.txt

cancel-register-fanout: $(CANCEL_BUILD)/final.odb | $(CANCEL_CHECKS)
	$(call run_timing,dbf_slice_cancel,$(CANCEL_CHECKS),$(dbf_slice_SDC),scripts/register_fanout.tcl,$(CANCEL_BUILD)/final.odb)

cancel-reset-query: $(CANCEL_BUILD)/final.v
	$(PYTHON) scripts/reset_query.py $(CANCEL_BUILD)/final.v

# Lead of every SRAM clock pin on the slow corner's wires, linked in a folder of its own as final.spef
cancel-sram-clock: $(CANCEL_BUILD)/final.odb $(CANCEL_BUILD)/final_slow.spef $(LP_SLICE_MACRO_LIBS) \
		scripts/sram_clock_lead.tcl | $(CANCEL_CHECKS)/sram_clock
	@ln -sf $(abspath $(CANCEL_BUILD)/final.odb) $(CANCEL_CHECKS)/sram_clock/final.odb
	@ln -sf $(abspath $(CANCEL_BUILD)/final_slow.spef) $(CANCEL_CHECKS)/sram_clock/final.spef
	@status=0; $(call run_timing,dbf_slice_cancel,$(CANCEL_CHECKS)/sram_clock,$(dbf_slice_SDC),scripts/sram_clock_lead.tcl,) \
		> $(CANCEL_CHECKS)/sram_clock/sram_clock_lead.out 2>&1 || status=$$?; \
	grep '^sram_clock_lead\|^SRAM CLOCK' $(CANCEL_CHECKS)/sram_clock/sram_clock_lead.out \
		| tee $(CANCEL_CHECKS)/sram_clock/sram_clock_lead.txt; \
	[ $$status -eq 0 ] && grep -qx 'SRAM CLOCK LEAD PASS' $(CANCEL_CHECKS)/sram_clock/sram_clock_lead.out

# Shift every chain of the slice with four release 1.3 tiles. The spare flip-flops stand on no chain, used or not.
dbf_slice_cancel_SCAN_NETLISTS := tests/scan/sram_unknown.v $(LP_TILE)/final.v $(CANCEL_BUILD)/final.v
dbf_slice_cancel_SCAN_DEFINES := SCAN_SLICE
dbf_slice_cancel_SCAN_BOUND := 2048

$(CANCEL_CHECKS)/scan/files.f: $(dbf_slice_cancel_SCAN_NETLISTS) $(SCAN_BENCH) cancel/checks.mk
	$(call lp_scan_file_list,dbf_slice_cancel,$(dbf_slice_cancel_SCAN_NETLISTS),$@)

cancel-scan-shift: $(CANCEL_CHECKS)/scan/files.f
	$(call scan_run,dbf_slice_cancel,$<,$(CANCEL_CHECKS)/scan/shift.log,pass)

# Flat timing of the slice with release 1.3's four tiles and sign-off's Liberty files, a run for each corner on
# that corner's extraction at both levels
CANCEL_FLAT_RUNS := $(addprefix cancel-flat-timing-,$(FLAT_CORNERS))
.PHONY: $(CANCEL_FLAT_RUNS)
$(CANCEL_FLAT_RUNS): FLAT_SDC_func := constraints/dbf_slice_func.sdc
$(CANCEL_FLAT_RUNS): FLAT_LIBERTY_slow = $(PLATFORM_LIBERTY_slow)
$(CANCEL_FLAT_RUNS): FLAT_LIBERTY_fast = $(PLATFORM_LIBERTY_fast)
$(CANCEL_FLAT_RUNS): FLAT_CORNERS = $*
$(CANCEL_FLAT_RUNS): cancel-flat-timing-%: $(LP_TILE)/final.v $(LP_TILE)/final_%.spef $(CANCEL_BUILD)/final.v \
		$(CANCEL_BUILD)/final_%.spef $(FLAT_SCRIPT)
	$(call flat_runs,dbf_slice,$(LP_TILE)/final.v $(CANCEL_BUILD)/final.v,$(CANCEL_BUILD)/final_$*.spef,$(LP_TILE)/final_$*.spef,$(FLAT_TILES),$(CANCEL_CHECKS)/flat/$*)

cancel-flat-timing: $(CANCEL_FLAT_RUNS)

# Equivalence of the final netlist with the patched sources, scan held off, in a work folder of its own with a
# copy of the netlist and the hints of the patched synthesis
cancel-equivalence-final: $(CANCEL_BUILD)/final_equivalence.v $(CANCEL_BUILD)/1_synth.v $(LP_SLICE_MACRO_LIBS) \
		$(CANCEL_RTL) | $(CANCEL_CHECKS)/dbf_slice_cancel
	@rm -rf $(CANCEL_CHECKS)/dbf_slice_cancel/1_synth_stages
	@cp -r $(CANCEL_BUILD)/1_synth_stages $(CANCEL_BUILD)/final_equivalence.v $(CANCEL_CHECKS)/dbf_slice_cancel/
	$(call run_equivalence_final,$(CANCEL_CHECKS),dbf_slice_cancel,dbf_slice,$(CANCEL_RTL),core_clk ctrl_clk,$(LP_SLICE_MACRO_LIBS),dbf_tile)

cancel-checks: cancel-checks-routed cancel-register-fanout cancel-reset-query cancel-sram-clock cancel-scan-shift \
	cancel-flat-timing cancel-equivalence-final cancel-bench-sim

# The floorplan check on a copy of the slice in which one input of an unused spare is taken off its tie. The
# spare stands in group 1, which the fix leaves alone.
CANCEL_BAD := $(CANCEL_CHECKS)/bad
CANCEL_BAD_INPUT := $(CANCEL_SPARE_PREFIX)1_nand2_0 A
CANCEL_BAD_FAULT := FAULT 1 inputs of unused spares are not on a tie net of their group, such as $(subst $(space),/,$(CANCEL_BAD_INPUT))

cancel-bad-inputs: $(CANCEL_BUILD)/final.def $(LP_TILE)/dbf_tile.lef
	@test -n '$(CANCEL_SPARE_PREFIX)' || { echo "cancel: flow/dbf_slice_lp_spares.tcl sets no spare_prefix"; exit 1; }
	@mkdir -p $(CANCEL_BAD)
	@echo "cancel: taking $(subst $(space),/,$(CANCEL_BAD_INPUT)) off its tie in a copy of $(CANCEL_BUILD)/final.def"
	@sed 's/ ( $(CANCEL_BAD_INPUT) )//' $(CANCEL_BUILD)/final.def > $(CANCEL_BAD)/untied_spare.def
	@changed=$$(diff $(CANCEL_BUILD)/final.def $(CANCEL_BAD)/untied_spare.def | grep -c '^<'); \
	[ "$$changed" -eq 1 ] || { echo "cancel: $(CANCEL_BAD_INPUT) stands on $$changed lines of the DEF, not 1"; exit 1; }
	@status=0; $(PYTHON) scripts/check_floorplan.py --def $(CANCEL_BAD)/untied_spare.def --settings flow/dbf_slice_cancel.tcl \
		--stage routed --spare-use $(CELL_LEFS) $(LP_SLICE_LEFS) > $(CANCEL_BAD)/untied_spare.log 2>&1 || status=$$?; \
	grep '^spare_group [0-9]* used [0-9]\|^FAULT\|^FLOORPLAN' $(CANCEL_BAD)/untied_spare.log; \
	if [ $$status -eq 1 ] && grep -qx '$(CANCEL_BAD_FAULT)' $(CANCEL_BAD)/untied_spare.log \
		&& grep -q '^spare_group 1 unused_cells .*\b$(firstword $(CANCEL_BAD_INPUT))\b' $(CANCEL_BAD)/untied_spare.log; then \
		echo "cancel: the unused spare taken off its tie failed the floorplan check, as expected"; \
	else echo "cancel: the floorplan check gave $$status on the untied spare, not a failure on its tie"; exit 1; fi
