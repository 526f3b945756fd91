# Release 1.1: the project's own checks on the ECO's database and netlist

.PHONY: eco-checks eco-checks-routed eco-register-fanout eco-reset-query eco-sram-clock eco-scan-shift \
	eco-flat-timing eco-equivalence-final

# Floorplan and scan: utilization, keep-outs, pins, layers, and every chain within the spread
eco-checks-routed: $(ECO_BUILD)/final.def
	$(PYTHON) scripts/check_floorplan.py --def $(ECO_BUILD)/final.def --settings flow/dbf_slice.tcl --stage routed \
		$(CELL_LEFS) $(dbf_slice_CHECK_LEFS)

eco-register-fanout: $(ECO_BUILD)/final.odb
	$(call run_timing,dbf_slice,$(ECO_BUILD),$(dbf_slice_SDC),scripts/register_fanout.tcl,$(ECO_BUILD)/final.odb)

eco-reset-query: $(ECO_BUILD)/final.v
	$(PYTHON) scripts/reset_query.py $(ECO_BUILD)/final.v

eco-sram-clock: $(ECO_BUILD)/final.spef scripts/sram_clock_lead.tcl
	@$(call run_layout,dbf_slice,$(ECO_BUILD),$(dbf_slice_SDC),scripts/sram_clock_lead.tcl,sram_clock_lead)
	@grep '^sram_clock_lead' $(ECO_BUILD)/sram_clock_lead.out | tee $(ECO_BUILD)/sram_clock_lead.txt

# Shift every chain of the ECO's netlist, with release 1.0's tile
dbf_slice_eco_SCAN_NETLISTS := tests/scan/sram_unknown.v build/dbf_tile/final.v $(ECO_BUILD)/final.v
dbf_slice_eco_SCAN_DEFINES := SCAN_SLICE
dbf_slice_eco_SCAN_BOUND := 2048

$(SCAN_OUT)/dbf_slice_eco/files.f: $(dbf_slice_eco_SCAN_NETLISTS) $(SCAN_BENCH) scripts/scripts.mk eco/checks.mk
	$(call scan_file_list,dbf_slice_eco,$(dbf_slice_eco_SCAN_NETLISTS),$@)

eco-scan-shift: $(SCAN_OUT)/dbf_slice_eco/files.f
	$(call scan_run,dbf_slice_eco,$<,$(SCAN_OUT)/dbf_slice_eco/shift.log,pass)

# Flat timing of the ECO's slice with release 1.0's four tiles
eco-flat-timing: build/dbf_tile/final.v build/dbf_tile/final.spef $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef $(FLAT_SCRIPT)
	$(call flat_runs,dbf_slice,build/dbf_tile/final.v $(ECO_BUILD)/final.v,$(ECO_BUILD)/final.spef,build/dbf_tile/final.spef,$(FLAT_TILES),$(FLAT_OUT)/dbf_slice_eco)

# Equivalence of the ECO's final netlist with the patched RTL, scan held off
eco-equivalence-final: $(ECO_BUILD)/final_equivalence.v $(ECO_BUILD)/1_synth.v
	$(call run_equivalence_final,build,dbf_slice_eco,dbf_slice,$(ECO_RTL),core_clk ctrl_clk,$(DBF_SLICE_MACRO_LIBS),dbf_tile)

eco-checks: eco-tile-check eco-checks-routed eco-register-fanout eco-reset-query eco-sram-clock eco-scan-shift \
	eco-flat-timing eco-equivalence-final
