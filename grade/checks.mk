# Release 1.2: the project's own checks on the grade's databases and netlists at 6.0 ns

GRADE_OUT := build/grade
PLATFORM_LIBERTY_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
PLATFORM_LIBERTY_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(KIT_REF)/sg13g2_sram/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib

.PHONY: grade-checks grade-tile-checks grade-checks-routed grade-register-fanout grade-reset-query grade-sram-clock \
	grade-scan-shift grade-flat-timing grade-equivalence-final grade-bench-sim grade-bench-lanes1 grade-bad-inputs

# Stage spread within 1.8 ns and register fanout on the grade's placed tile, which is release 1.0's placement,
# and again on its final database after the timing ECO
grade-tile-checks: $(dbf_tile_BUILD)/4_place.odb $(GRADE_TILE)/final.odb
	$(foreach database,$(dbf_tile_BUILD)/4_place.odb $(GRADE_TILE)/final.odb,$(foreach check,stage_spread register_fanout,\
		$(call run_timing,dbf_tile_167,$(GRADE_TILE),$(dbf_tile_167_SDC),scripts/$(check).tcl,$(database)) &&)) true

# Floorplan and scan at both levels: utilization bands, keep-outs, pins, layers and chains. The routed top fills
# 64.4% of its free rows, above the band of 61 to 63%, as release 1.1's does; the check lists that miss at its figure.
grade-checks-routed: $(GRADE_TILE)/final.def $(GRADE_SLICE)/final.def
	$(PYTHON) scripts/check_floorplan.py --def $(GRADE_TILE)/final.def --settings flow/dbf_tile_167.tcl --stage routed \
		$(CELL_LEFS)
	$(PYTHON) scripts/check_floorplan.py --def $(GRADE_SLICE)/final.def --settings flow/dbf_slice_167.tcl --stage routed \
		--listed-miss utilization:routed:63:64.4 $(CELL_LEFS) $(GRADE_SLICE_LEFS)

grade-register-fanout: $(GRADE_SLICE)/final.odb
	$(call run_timing,dbf_slice_167,$(GRADE_SLICE),$(dbf_slice_167_SDC),scripts/register_fanout.tcl,$(GRADE_SLICE)/final.odb)

grade-reset-query: $(GRADE_TILE)/final.v $(GRADE_SLICE)/final.v
	$(PYTHON) scripts/reset_query.py $(GRADE_TILE)/final.v
	$(PYTHON) scripts/reset_query.py $(GRADE_SLICE)/final.v

# Every SRAM clock pin leads its capture registers by the grade's aim of 0.45 ns
grade-sram-clock: $(GRADE_SLICE)/final.spef scripts/sram_clock_lead.tcl
	@status=0; $(call run_timing,dbf_slice_167,$(GRADE_SLICE),$(dbf_slice_167_SDC),scripts/sram_clock_lead.tcl,) \
		> $(GRADE_SLICE)/sram_clock_lead.out 2>&1 || status=$$?; \
	grep '^sram_clock_lead\|^SRAM CLOCK' $(GRADE_SLICE)/sram_clock_lead.out | tee $(GRADE_SLICE)/sram_clock_lead.txt; \
	[ $$status -eq 0 ] && grep -qx 'SRAM CLOCK LEAD PASS' $(GRADE_SLICE)/sram_clock_lead.out

# Shift every chain of the grade's tile alone and of its slice
dbf_tile_167_SCAN_NETLISTS := $(GRADE_TILE)/final.v
dbf_tile_167_SCAN_BOUND := 512
dbf_slice_167_SCAN_NETLISTS := tests/scan/sram_unknown.v $(GRADE_TILE)/final.v $(GRADE_SLICE)/final.v
dbf_slice_167_SCAN_DEFINES := SCAN_SLICE
dbf_slice_167_SCAN_BOUND := 2048

# The scan flip-flops of each tile instance are counted in release 1.0's tile netlist
$(SCAN_OUT)/dbf_tile_167/files.f: $(dbf_tile_167_SCAN_NETLISTS) $(dbf_tile_SCAN_NETLISTS) $(SCAN_BENCH) scripts/scripts.mk \
		grade/checks.mk
	$(call scan_file_list,dbf_tile_167,$(dbf_tile_167_SCAN_NETLISTS),$@)

$(SCAN_OUT)/dbf_slice_167/files.f: $(dbf_slice_167_SCAN_NETLISTS) $(dbf_tile_SCAN_NETLISTS) $(SCAN_BENCH) scripts/scripts.mk \
		grade/checks.mk
	$(call scan_file_list,dbf_slice_167,$(dbf_slice_167_SCAN_NETLISTS),$@)

grade-scan-shift: $(SCAN_OUT)/dbf_tile_167/files.f $(SCAN_OUT)/dbf_slice_167/files.f
	$(call scan_run,dbf_tile_167,$(SCAN_OUT)/dbf_tile_167/files.f,$(SCAN_OUT)/dbf_tile_167/shift.log,pass)
	$(call scan_run,dbf_slice_167,$(SCAN_OUT)/dbf_slice_167/files.f,$(SCAN_OUT)/dbf_slice_167/shift.log,pass)

# Flat timing of the grade's slice with its four tiles, at 6.0 ns, with the Liberty files that sign-off reads
grade-flat-timing: FLAT_SDC_func := constraints/dbf_slice_167_func.sdc
grade-flat-timing: FLAT_LIBERTY_slow = $(PLATFORM_LIBERTY_slow)
grade-flat-timing: FLAT_LIBERTY_fast = $(PLATFORM_LIBERTY_fast)
grade-flat-timing: $(GRADE_TILE)/final.v $(GRADE_TILE)/final.spef $(GRADE_SLICE)/final.v $(GRADE_SLICE)/final.spef $(FLAT_SCRIPT)
	$(call flat_runs,dbf_slice,$(GRADE_TILE)/final.v $(GRADE_SLICE)/final.v,$(GRADE_SLICE)/final.spef,$(GRADE_TILE)/final.spef,$(FLAT_TILES),$(FLAT_OUT)/dbf_slice_167)

# Equivalence of the final netlists with release 1.1's sources, scan held off
grade-equivalence-final: $(GRADE_TILE)/final_equivalence.v $(GRADE_SLICE)/final_equivalence.v $(dbf_tile_BUILD)/1_synth.v \
		$(ECO_BUILD)/1_synth.v
	@mkdir -p build/dbf_tile_167/1_synth_stages build/dbf_slice_167/1_synth_stages
	@cp -r $(dbf_tile_BUILD)/1_synth_stages/. build/dbf_tile_167/1_synth_stages/
	@cp -r $(ECO_BUILD)/1_synth_stages/. build/dbf_slice_167/1_synth_stages/
	$(call run_equivalence_final,build,dbf_tile_167,dbf_tile,$(ECO_TILE_RTL),core_clk,,)
	$(call run_equivalence_final,build,dbf_slice_167,dbf_slice,$(ECO_RTL),core_clk ctrl_clk,$(GRADE_SLICE_MACRO_LIBS),dbf_tile)

# The release 1.1 bench in four states with the core clock at 6.0 ns, with two lanes and with one
grade-bench-sim:
	$(MAKE) --no-print-directory eco-bench-sim BENCH_PERIOD_NS=6.0 ECO_BENCH_OUT=$(GRADE_OUT)/tb

grade-bench-lanes1:
	$(MAKE) --no-print-directory eco-bench-lanes1 BENCH_PERIOD_NS=6.0 ECO_BENCH_OUT=$(GRADE_OUT)/tb

grade-checks: grade-tile-checks grade-checks-routed grade-register-fanout grade-reset-query grade-sram-clock \
	grade-scan-shift grade-flat-timing grade-equivalence-final

# The grade's own limits on bad inputs. The stage spread check must fail a placed tile whose spread lies between
# the grade's limit and release 1.0's, which passes release 1.0's limit, and the SRAM clock check must fail release
# 1.1's slice, whose leads were built for 0.25 ns.
grade-bad-inputs: $(dbf_tile_BUILD)/4_place.odb $(ECO_BUILD)/final.spef $(GRADE_TILE_VIEWS) tests/cases/spread_grade.sdc
	@mkdir -p $(GRADE_OUT)/sram_bad
	@for level in dbf_tile dbf_tile_167; do \
		$(call run_timing,$$level,$(GRADE_TILE),tests/cases/spread_grade.sdc,scripts/stage_spread.tcl,$(dbf_tile_BUILD)/4_place.odb) \
			> $(GRADE_OUT)/spread_$$level.log 2>&1; echo "status $$?" >> $(GRADE_OUT)/spread_$$level.log; \
		grep -E '^stage_spread|^STAGE SPREAD|^status' $(GRADE_OUT)/spread_$$level.log; \
	done
	@grep -qx 'STAGE SPREAD PASS' $(GRADE_OUT)/spread_dbf_tile.log || { echo "grade: release 1.0's limit did not pass the skewed tile"; exit 1; }
	@grep -qx 'STAGE SPREAD FAIL' $(GRADE_OUT)/spread_dbf_tile_167.log && grep -qx 'status 1' $(GRADE_OUT)/spread_dbf_tile_167.log \
		|| { echo "grade: the stage spread check passed a spread over 1.8 ns"; exit 1; }
	@echo "grade: the stage spread check failed the skewed tile at 1.8 ns, as expected"
	@cp $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.spef $(GRADE_OUT)/sram_bad/
	@$(call run_timing,dbf_slice_167,$(GRADE_OUT)/sram_bad,$(dbf_slice_167_SDC),scripts/sram_clock_lead.tcl,) \
		> $(GRADE_OUT)/sram_bad/sram_clock_lead.out 2>&1; echo "status $$?" >> $(GRADE_OUT)/sram_bad/sram_clock_lead.out
	@grep '^sram_clock_lead:\|^SRAM CLOCK\|^status' $(GRADE_OUT)/sram_bad/sram_clock_lead.out
	@grep -qx 'SRAM CLOCK LEAD FAIL' $(GRADE_OUT)/sram_bad/sram_clock_lead.out && grep -qx 'status 1' $(GRADE_OUT)/sram_bad/sram_clock_lead.out \
		|| { echo "grade: the SRAM clock check did not fail release 1.1's slice"; exit 1; }
	@echo "grade: release 1.1's slice failed the SRAM clock lead of 0.45 ns, as expected"
