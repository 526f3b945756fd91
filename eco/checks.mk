# Release 1.1: the project's own checks on the ECO's database and netlist

.PHONY: eco-checks eco-checks-routed eco-register-fanout eco-reset-query eco-sram-clock eco-scan-shift \
	eco-flat-timing eco-equivalence-final

# Floorplan and scan: utilization, keep-outs, pins, layers, and every chain within the spread
# The ECO's cells take the routed top to 64.3% of its free rows, above the band of 61 to 63%, because release 1.0's
# slice already fills 62.9%; the check lists that miss at its figure and fails on any other.
eco-checks-routed: $(ECO_BUILD)/final.def
	$(PYTHON) scripts/check_floorplan.py --def $(ECO_BUILD)/final.def --settings flow/dbf_slice.tcl --stage routed \
		--listed-miss utilization:routed:63:64.3 $(CELL_LEFS) $(dbf_slice_CHECK_LEFS)

eco-register-fanout: $(ECO_BUILD)/final.odb
	$(call run_timing,dbf_slice,$(ECO_BUILD),$(dbf_slice_SDC),scripts/register_fanout.tcl,$(ECO_BUILD)/final.odb)

eco-reset-query: $(ECO_BUILD)/final.v
	$(PYTHON) scripts/reset_query.py $(ECO_BUILD)/final.v

# Release 1.0's pair 6 keeps its lead of 0.248 ns, listed as on release 1.0's slice
eco-sram-clock: $(ECO_BUILD)/final.spef scripts/sram_clock_lead.tcl
	@SRAM_LEAD_LISTED='$(DBF_SLICE_LEAD_LISTED)' \
		$(call run_layout,dbf_slice,$(ECO_BUILD),$(dbf_slice_SDC),scripts/sram_clock_lead.tcl,sram_clock_lead)
	@grep '^sram_clock_lead\|^SRAM CLOCK LEAD' $(ECO_BUILD)/sram_clock_lead.out | tee $(ECO_BUILD)/sram_clock_lead.txt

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

# Own ECO steps on bad inputs. The register comparison must find the one register behind a gate changed in a
# copy of release 1.0's netlist, the frozen list must refuse a change report without removed cells, and the
# tile check must refuse a patched copy that changes a tile source.
ECO_BAD := build/eco_bad
.PHONY: eco-bad-inputs
eco-bad-inputs: $(dbf_slice_BUILD)/1_synth.v $(ECO_BUILD)/8_eco.odb scripts/eco_cones.py scripts/eco_frozen.py $(ECO_SRC)/patched
	@rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD)
	@sed '0,/sg13g2_nand2_1 /s//sg13g2_nor2_1 /' $(dbf_slice_BUILD)/1_synth.v > $(ECO_BAD)/changed.v
	@! cmp -s $(dbf_slice_BUILD)/1_synth.v $(ECO_BAD)/changed.v
	@$(PYTHON) scripts/eco_cones.py --solver "$(ECO_SOLVER)" --old $(dbf_slice_BUILD)/1_synth.v --new $(ECO_BAD)/changed.v \
		--liberty $(ECO_LIBERTY) --lef $(ECO_LEFS) --out $(ECO_BAD)/edits.tcl --report $(ECO_BAD)/cones.txt
	@if grep -q '^new_register' $(ECO_BAD)/cones.txt || ! grep -q '^changed_register' $(ECO_BAD)/cones.txt; then \
		echo "eco: the changed gate was not traced to a changed register"; exit 1; fi
	@echo "eco: the changed gate reaches $$(grep -c '^changed_register' $(ECO_BAD)/cones.txt) registers, found as expected:" \
		$$(grep '^changed_register' $(ECO_BAD)/cones.txt | head -3 | cut -d' ' -f2)
	@grep -v ' removed ' $(ECO_BUILD)/8_eco_changes.rpt > $(ECO_BAD)/changes.rpt
	@if $(PYTHON) scripts/eco_frozen.py --changes $(ECO_BAD)/changes.rpt --out $(ECO_BAD)/frozen.toml; then \
		echo "eco: a change report without removed cells gave a frozen list"; exit 1; \
		else echo "eco: a change report without removed cells was refused, as expected"; fi
	@cp -r $(ECO_SRC) $(ECO_BAD)/src && echo '// changed' >> $(ECO_BAD)/src/rtl/dbf_lane.sv
	@if $(MAKE) --no-print-directory eco-tile-check ECO_SRC=$(ECO_BAD)/src ECO_BUILD=$(ECO_BAD) > $(ECO_BAD)/tile_check.log 2>&1; then \
		echo "eco: the tile check passed a changed tile source"; exit 1; fi
	@grep -q 'the patch changes the tile' $(ECO_BAD)/tile_check.log || { echo "eco: the tile check failed for another reason, see $(ECO_BAD)/tile_check.log"; exit 1; }
	@echo "eco: a changed tile source failed the tile check, as expected"
