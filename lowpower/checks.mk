# Release 1.3: the project's own checks on the low-power build's databases and netlists

LP_CHECKS ?= $(LP_DIR)/checks
LP_SLICE_MACRO_LIBS := $(LP_TILE)/dbf_tile_slow.lib $(firstword $(SRAM_LIBS))

.PHONY: lp-checks lp-tile-checks lp-checks-routed lp-register-fanout lp-reset-query lp-sram-clock lp-scan-shift \
	lp-flat-timing lp-equivalence-final lp-bench-sim lp-bad-inputs

$(LP_CHECKS) $(LP_CHECKS)/dbf_tile_lp $(LP_CHECKS)/dbf_slice_lp $(LP_CHECKS)/sram_clock:
	@mkdir -p $@

# Stage spread within release 1.0's 2.0 ns and register fanout on the tile's final database. Both scripts time
# on the router's estimates or count loads, so they read no parasitics.
lp-tile-checks: $(LP_TILE)/final.odb | $(LP_CHECKS)
	$(foreach check,stage_spread register_fanout,\
		$(call run_timing,dbf_tile_lp,$(LP_CHECKS),$(dbf_tile_lp_SDC),scripts/$(check).tcl,$(LP_TILE)/final.odb) &&) true

# Floorplan and scan at both levels, with the spare cells counted and exempt from the chains
lp-checks-routed: $(LP_TILE)/final.def $(LP_SLICE)/final.def $(LP_TILE)/dbf_tile.lef
	$(PYTHON) scripts/check_floorplan.py --def $(LP_TILE)/final.def --settings flow/dbf_tile_lp.tcl --stage routed \
		$(CELL_LEFS)
	$(PYTHON) scripts/check_floorplan.py --def $(LP_SLICE)/final.def --settings flow/dbf_slice_lp.tcl --stage routed \
		$(CELL_LEFS) $(LP_SLICE_LEFS)

lp-register-fanout: $(LP_SLICE)/final.odb | $(LP_CHECKS)
	$(call run_timing,dbf_slice_lp,$(LP_CHECKS),$(dbf_slice_lp_SDC),scripts/register_fanout.tcl,$(LP_SLICE)/final.odb)

lp-reset-query: $(LP_TILE)/final.v $(LP_SLICE)/final.v
	$(PYTHON) scripts/reset_query.py $(LP_TILE)/final.v
	$(PYTHON) scripts/reset_query.py $(LP_SLICE)/final.v

# Every SRAM clock pin leads its capture registers by release 1.1's 0.25 ns, on the slow corner's wires. The
# script reads final.spef beside the database, so a folder of its own links the slow corner's extraction there.
lp-sram-clock: $(LP_SLICE)/final.odb $(LP_SLICE)/final_slow.spef $(LP_SLICE_MACRO_LIBS) scripts/sram_clock_lead.tcl \
		| $(LP_CHECKS)/sram_clock
	@ln -sf $(abspath $(LP_SLICE)/final.odb) $(LP_CHECKS)/sram_clock/final.odb
	@ln -sf $(abspath $(LP_SLICE)/final_slow.spef) $(LP_CHECKS)/sram_clock/final.spef
	@status=0; $(call run_timing,dbf_slice_lp,$(LP_CHECKS)/sram_clock,$(dbf_slice_lp_SDC),scripts/sram_clock_lead.tcl,) \
		> $(LP_CHECKS)/sram_clock/sram_clock_lead.out 2>&1 || status=$$?; \
	grep '^sram_clock_lead\|^SRAM CLOCK' $(LP_CHECKS)/sram_clock/sram_clock_lead.out \
		| tee $(LP_CHECKS)/sram_clock/sram_clock_lead.txt; \
	[ $$status -eq 0 ] && grep -qx 'SRAM CLOCK LEAD PASS' $(LP_CHECKS)/sram_clock/sram_clock_lead.out

# Shift every chain of the tile alone and of the slice with four such tiles
dbf_tile_lp_SCAN_NETLISTS := $(LP_TILE)/final.v
dbf_tile_lp_SCAN_BOUND := 512
dbf_slice_lp_SCAN_NETLISTS := tests/scan/sram_unknown.v $(LP_TILE)/final.v $(LP_SLICE)/final.v
dbf_slice_lp_SCAN_DEFINES := SCAN_SLICE
dbf_slice_lp_SCAN_BOUND := 2048
LP_SPARE_PREFIX := $(shell sed -n 's/^set spare_prefix \([A-Za-z0-9_]*\)$$/\1/p' flow/dbf_tile_lp_spares.tcl)

# Scan flip-flops of a netlist, spares left out: $(call lp_chain_flops,NETLIST)
lp_chain_flops = $$(( $$(grep -c '^ *sg13g2_sdfrbp' $(1)) - $$(grep -c '^ *sg13g2_sdfrbp[^ ]* $(LP_SPARE_PREFIX)' $(1)) ))

# File list of a run, whose flip-flop count leaves out the spares, which stand on no chain:
# $(call lp_scan_file_list,LEVEL,NETLISTS,OUTPUT)
define lp_scan_file_list
	@test -n '$(LP_SPARE_PREFIX)' || { echo "scan: flow/dbf_tile_lp_spares.tcl sets no spare_prefix"; exit 1; }
	@mkdir -p $(dir $(3))
	@{ $(foreach define,$($(1)_SCAN_DEFINES),echo '+define+$(define)';) \
	   echo '+define+SCAN_MAX_LENGTH=$($(1)_SCAN_BOUND)'; \
	   echo "+define+SCAN_FLOPS=$$(( $(call lp_chain_flops,$(lastword $(2))) + \
		$$(grep -c '^ *dbf_tile ' $(lastword $(2))) * $(call lp_chain_flops,$(LP_TILE)/final.v) ))"; \
	   $(foreach model,$(SCAN_CELL_MODELS),echo '-v $(model)';) \
	   $(foreach file,$(2) $(SCAN_BENCH),echo '$(file)';) } > $(3)
endef

$(LP_CHECKS)/scan/dbf_tile_lp/files.f: $(dbf_tile_lp_SCAN_NETLISTS) $(SCAN_BENCH) lowpower/checks.mk
	$(call lp_scan_file_list,dbf_tile_lp,$(dbf_tile_lp_SCAN_NETLISTS),$@)

$(LP_CHECKS)/scan/dbf_slice_lp/files.f: $(dbf_slice_lp_SCAN_NETLISTS) $(SCAN_BENCH) lowpower/checks.mk
	$(call lp_scan_file_list,dbf_slice_lp,$(dbf_slice_lp_SCAN_NETLISTS),$@)

lp-scan-shift: $(LP_CHECKS)/scan/dbf_tile_lp/files.f $(LP_CHECKS)/scan/dbf_slice_lp/files.f
	$(call scan_run,dbf_tile_lp,$(LP_CHECKS)/scan/dbf_tile_lp/files.f,$(LP_CHECKS)/scan/dbf_tile_lp/shift.log,pass)
	$(call scan_run,dbf_slice_lp,$(LP_CHECKS)/scan/dbf_slice_lp/files.f,$(LP_CHECKS)/scan/dbf_slice_lp/shift.log,pass)

# Flat timing of the slice with its four tiles and sign-off's Liberty files. Each corner is a run of its own,
# because both levels are read with that corner's extraction.
LP_FLAT_RUNS := $(addprefix lp-flat-timing-,$(FLAT_CORNERS))
.PHONY: $(LP_FLAT_RUNS)
$(LP_FLAT_RUNS): FLAT_SDC_func := constraints/dbf_slice_func.sdc
$(LP_FLAT_RUNS): FLAT_LIBERTY_slow = $(PLATFORM_LIBERTY_slow)
$(LP_FLAT_RUNS): FLAT_LIBERTY_fast = $(PLATFORM_LIBERTY_fast)
$(LP_FLAT_RUNS): FLAT_CORNERS = $*
$(LP_FLAT_RUNS): lp-flat-timing-%: $(LP_TILE)/final.v $(LP_TILE)/final_%.spef $(LP_SLICE)/final.v $(LP_SLICE)/final_%.spef \
		$(FLAT_SCRIPT)
	$(call flat_runs,dbf_slice,$(LP_TILE)/final.v $(LP_SLICE)/final.v,$(LP_SLICE)/final_$*.spef,$(LP_TILE)/final_$*.spef,$(FLAT_TILES),$(LP_CHECKS)/flat/$*)

lp-flat-timing: $(LP_FLAT_RUNS)

# Equivalence of the final netlists with release 1.1's sources, scan held off and the spares in. Each level is
# checked in a work folder of its own, with a copy of its netlist and synthesis's hints.
lp-equivalence-final: $(LP_TILE)/final_equivalence.v $(LP_SLICE)/final_equivalence.v $(LP_SLICE_MACRO_LIBS) \
		$(dbf_tile_BUILD)/1_synth.v $(ECO_BUILD)/1_synth.v $(ECO_RTL) | $(LP_CHECKS)/dbf_tile_lp $(LP_CHECKS)/dbf_slice_lp
	@cp -r $(dbf_tile_BUILD)/1_synth_stages $(LP_TILE)/final_equivalence.v $(LP_CHECKS)/dbf_tile_lp/
	@cp -r $(ECO_BUILD)/1_synth_stages $(LP_SLICE)/final_equivalence.v $(LP_CHECKS)/dbf_slice_lp/
	$(call run_equivalence_final,$(LP_CHECKS),dbf_tile_lp,dbf_tile,$(ECO_TILE_RTL),core_clk,,)
	$(call run_equivalence_final,$(LP_CHECKS),dbf_slice_lp,dbf_slice,$(ECO_RTL),core_clk ctrl_clk,$(LP_SLICE_MACRO_LIBS),dbf_tile)

# The tile bench in four states on release 1.3's sources, with the workload run
LP_TILE_BENCH_OUT := $(LP_CHECKS)/tile_bench
LP_TILE_BENCH_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(LP_TILE_DESIGN)"))["bench"]["top"])')
LP_TILE_BENCH_SOURCES := $(shell $(PYTHON) -c 'import json; d = json.load(open("$(LP_TILE_DESIGN)")); \
	print(" ".join(d["files"] + d["bench"]["files"]))')

$(LP_TILE_BENCH_OUT)/files.f: $(LP_TILE_DESIGN) lowpower/checks.mk
	@mkdir -p $(@D)
	@{ echo '+define+FUNCTIONAL'; \
	   for model in $(filter %sg13g2_udp.v %sg13g2_stdcell.v,$(BENCH_MODELS)); do echo "-v $$model"; done; \
	   for source in $(LP_TILE_BENCH_SOURCES); do echo "$$source"; done; } > $@

$(LP_TILE_BENCH_OUT)/runs.txt: $(LP_TILE_DESIGN)
	@mkdir -p $(@D)
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("$<"))["bench"]["plusargs"]))' > $@

lp-bench-sim: $(LP_TILE_BENCH_OUT)/files.f $(LP_TILE_BENCH_OUT)/runs.txt $(LP_TILE_BENCH_SOURCES)
	@test -n '$(SIM_RUN)' || { echo "lp-bench-sim: SIM_RUN is not defined"; exit 1; }
	@grep -qx -- '+test=workload' $(LP_TILE_BENCH_OUT)/runs.txt || { echo "bench: $(LP_TILE_DESIGN) has no workload run"; exit 1; }
	$(call bench_runs,sim,$(call SIM_RUN,$(LP_TILE_BENCH_OUT)/files.f,$(LP_TILE_BENCH_TOP),$$plusargs +period_ns=$(BENCH_PERIOD_NS)),$(LP_TILE_BENCH_OUT))

lp-checks: lp-tile-checks lp-checks-routed lp-register-fanout lp-reset-query lp-sram-clock lp-scan-shift lp-flat-timing \
	lp-equivalence-final lp-bench-sim

# The floorplan check on the tile with one spare flip-flop renamed out of the prefix: it must fail on a scan
# flip-flop that stands on no chain
LP_BAD := $(LP_CHECKS)/bad
LP_BAD_SPARE := $(LP_SPARE_PREFIX)0_sdfrbpq_0

lp-bad-inputs: $(LP_TILE)/final.def
	@mkdir -p $(LP_BAD)
	@sed 's/\b$(LP_BAD_SPARE)\b/extra_0_sdfrbpq_0/g' $(LP_TILE)/final.def > $(LP_BAD)/renamed_spare.def
	@grep -q ' extra_0_sdfrbpq_0 sg13g2_sdfrbp' $(LP_BAD)/renamed_spare.def \
		|| { echo "lowpower: $(LP_BAD_SPARE) is not a spare flip-flop of $(LP_TILE)/final.def"; exit 1; }
	@status=0; $(PYTHON) scripts/check_floorplan.py --def $(LP_BAD)/renamed_spare.def --settings flow/dbf_tile_lp.tcl \
		--stage routed $(CELL_LEFS) > $(LP_BAD)/renamed_spare.log 2>&1 || status=$$?; \
	grep '^spare_\|^FAULT\|^FLOORPLAN' $(LP_BAD)/renamed_spare.log; \
	if [ $$status -eq 1 ] && grep -qx 'FAULT 1 scan flip-flops lie on no chain' $(LP_BAD)/renamed_spare.log; then \
		echo "lowpower: the spare renamed out of the prefix failed the floorplan check, as expected"; \
	else echo "lowpower: the floorplan check gave $$status on the renamed spare, not a failure on its chain"; exit 1; fi

# The tile's worst output path at the slow corner with the budget's reference register chosen before and after
# the extracted wires are read (a trace, not a check)
.PHONY: lp-port-budget
lp-port-budget: $(LP_TILE)/final.odb $(LP_TILE)/final_slow.spef
	@mkdir -p $(LP_CHECKS)
	@FLOW_SPEF=$(LP_TILE)/final_slow.spef $(call run_timing,dbf_tile_lp,$(LP_CHECKS),$(dbf_tile_lp_SDC),flow/lowpower_port_budget.tcl,$(LP_TILE)/final.odb) \
		> $(LP_CHECKS)/port_budget.log 2>&1 || { tail -5 $(LP_CHECKS)/port_budget.log; exit 1; }
	@grep -E '^port_budget:|output external delay|slack \(|/CLK \(' $(LP_CHECKS)/port_budget.log
