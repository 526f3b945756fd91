# Slice testbench

BENCH_OUT ?= build/tb
BENCH_TOP := dbf_slice_tb
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 6.666
VERILATOR ?= verilator
PYTHON ?= python3
KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Kit models of the cells and macros that the slice instantiates
BENCH_MODELS := \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# Take sources and runs from design.json, as sign-off does
BENCH_SOURCES := $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

.PHONY: bench bench-sim bench-lanes1 bench-tile

$(BENCH_OUT)/files.f: design.json tb/tb.mk
	@mkdir -p $(@D)
	@{ echo '+define+FUNCTIONAL'; \
	   for model in $(BENCH_MODELS); do echo "-v $$model"; done; \
	   for source in $(BENCH_SOURCES); do echo "$$source"; done; } > $@

$(BENCH_OUT)/runs.txt: design.json
	@mkdir -p $(@D)
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $@

$(BENCH_OUT)/obj/$(BENCH_TOP): $(BENCH_OUT)/files.f $(BENCH_SOURCES)
	@echo "bench: building $(BENCH_TOP)"
	@$(VERILATOR) --binary --timing -Wno-fatal -Werror-USERERROR -Werror-USERFATAL -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
		--top-module $(BENCH_TOP) -f $< -Mdir $(BENCH_OUT)/obj -o $(BENCH_TOP) -j $(BENCH_THREADS) \
		> $(BENCH_OUT)/build.log 2>&1 || { grep -A3 '%Error' $(BENCH_OUT)/build.log | head -40; exit 1; }

# Run each entry of runs.txt and judge it as sign-off does: $(call bench_runs,TAG,COMMAND[,FOLDER])
define bench_runs
	@failed=0; \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
		log=$(or $(3),$(BENCH_OUT))/$(1).$$name.log; \
		start=$$(date +%s.%N); \
		$(2) < /dev/null > $$log 2>&1; \
		status=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
			printf 'bench: %-24s pass  %6.2f s\n' "$$name" "$$seconds"; \
		else \
			printf 'bench: %-24s FAIL  %6.2f s  %s\n' "$$name" "$$seconds" "$$log"; \
			grep -m1 'BENCH FAIL' $$log; \
			failed=$$((failed + 1)); \
		fi; \
	done < $(or $(3),$(BENCH_OUT))/runs.txt; \
	[ $$failed -eq 0 ] || { echo "bench: $$failed runs failed"; exit 1; }
endef

bench: $(BENCH_OUT)/obj/$(BENCH_TOP) $(BENCH_OUT)/runs.txt
	$(call bench_runs,verilator,$(BENCH_OUT)/obj/$(BENCH_TOP) $$plusargs +period_ns=$(BENCH_PERIOD_NS))

# The simulator's command line is defined with the tools
bench-sim: $(BENCH_OUT)/files.f $(BENCH_OUT)/runs.txt
	@test -n '$(SIM_RUN)' || { echo "bench-sim: SIM_RUN is not defined"; exit 1; }
	$(call bench_runs,sim,$(call SIM_RUN,$(BENCH_OUT)/files.f,$(BENCH_TOP),$$plusargs +period_ns=$(BENCH_PERIOD_NS)))

# One-lane variant of the slice, outside sign-off. The model's cases are written for two lanes, so their run is
# left out here.
LANES1_OUT := $(BENCH_OUT)/lanes1

$(LANES1_OUT)/files.f: $(BENCH_OUT)/files.f
	@mkdir -p $(@D)
	@{ echo '+define+DBF_LANES=1'; cat $<; } > $@

$(LANES1_OUT)/runs.txt: $(BENCH_OUT)/runs.txt
	@mkdir -p $(@D)
	@grep -v -x -- '+test=cases' $< > $@

$(LANES1_OUT)/obj/$(BENCH_TOP): $(LANES1_OUT)/files.f $(BENCH_SOURCES)
	@echo "bench: building $(BENCH_TOP) with LANES = 1"
	@$(VERILATOR) --binary --timing -Wno-fatal -Werror-USERERROR -Werror-USERFATAL -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
		--top-module $(BENCH_TOP) -f $< -Mdir $(LANES1_OUT)/obj -o $(BENCH_TOP) -j $(BENCH_THREADS) \
		> $(LANES1_OUT)/build.log 2>&1 || { grep -A3 '%Error' $(LANES1_OUT)/build.log | head -40; exit 1; }

bench-lanes1: $(LANES1_OUT)/obj/$(BENCH_TOP) $(LANES1_OUT)/runs.txt
	@echo "bench: test=cases skipped, the reference model cases are for LANES = 2"
	$(call bench_runs,lanes1,$(LANES1_OUT)/obj/$(BENCH_TOP) $$plusargs +period_ns=$(BENCH_PERIOD_NS),$(LANES1_OUT))

# Tile bench, with the runs that sign-off takes for it
TILE_OUT := $(BENCH_OUT)/tile
TILE_SOURCES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/dbf_tile.json"))["files"]))') \
	tb/dbf_tile_tb.sv

$(TILE_OUT)/runs.txt: signoff/dbf_tile.toml
	@mkdir -p $(@D)
	@$(PYTHON) -c 'import tomllib; print("\n".join(p for b in tomllib.load(open("$<", "rb"))["extra_bench"] for p in b["plusargs"]))' > $@.tmp && mv $@.tmp $@

$(TILE_OUT)/obj/dbf_tile_tb: $(TILE_SOURCES)
	@mkdir -p $(@D)
	@echo "bench: building dbf_tile_tb"
	@$(VERILATOR) --binary --timing -Wno-fatal -Werror-USERERROR -Werror-USERFATAL -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
		--top-module dbf_tile_tb +define+FUNCTIONAL $(foreach model,$(filter %sg13g2_udp.v %sg13g2_stdcell.v,$(BENCH_MODELS)),-v $(model)) \
		$(TILE_SOURCES) -Mdir $(TILE_OUT)/obj -o dbf_tile_tb -j $(BENCH_THREADS) \
		> $(TILE_OUT)/build.log 2>&1 || { grep -A3 '%Error' $(TILE_OUT)/build.log | head -40; exit 1; }

bench-tile: $(TILE_OUT)/obj/dbf_tile_tb $(TILE_OUT)/runs.txt
	$(call bench_runs,verilator,$(TILE_OUT)/obj/dbf_tile_tb $$plusargs +period_ns=$(BENCH_PERIOD_NS),$(TILE_OUT))

# Stage-latency variants (design review R4): the whole suite again on a copy of the package with one stage
# latency changed, one variant a build. Every offset inside the slice derives from these constants, so each
# variant must pass every run once the bench is given the partial-sum input and output edges that the changed
# stage table gives (NAME=VALUE:PSI_EDGE:PSO_EDGE, counted by hand from the table in the specification's
# pipeline section; the fixed interface has 7 and 13).
STAGE_OUT := $(BENCH_OUT)/stage
STAGE_VARIANTS ?= PRODUCT_LATENCY=3:8:14 LANE_SUM_LATENCY=2:8:14 PIN_LATENCY=2:8:14 PSUM_ADD_LATENCY=2:7:17 CASCADE_LATENCY=1:7:16

.PHONY: bench-stage
bench-stage: $(BENCH_OUT)/files.f $(BENCH_OUT)/runs.txt
	@failed=0; \
	for variant in $(STAGE_VARIANTS); do \
		name=$${variant%%=*}; rest=$${variant#*=}; value=$${rest%%:*}; edges=$${rest#*:}; \
		psi_edge=$${edges%%:*}; pso_edge=$${edges#*:}; out=$(STAGE_OUT)/$$name; \
		mkdir -p $$out; \
		sed -E "s/^(  localparam int $$name = )[0-9]+;/\1$$value;/" rtl/dbf_pkg.sv > $$out/dbf_pkg.sv; \
		grep -q -x "  localparam int $$name = $$value;" $$out/dbf_pkg.sv || { echo "bench-stage: $$name not set in the package copy"; exit 1; }; \
		! cmp -s rtl/dbf_pkg.sv $$out/dbf_pkg.sv || { echo "bench-stage: $$name = $$value leaves the package unchanged"; exit 1; }; \
		{ echo "+define+DBF_TB_PSI_EDGE=$$psi_edge"; echo "+define+DBF_TB_PSO_EDGE=$$pso_edge"; \
		  sed "s|^rtl/dbf_pkg.sv$$|$$out/dbf_pkg.sv|" $(BENCH_OUT)/files.f; } > $$out/files.f; \
		grep -q -x "$$out/dbf_pkg.sv" $$out/files.f || { echo "bench-stage: the file list does not name the package copy"; exit 1; }; \
		cp $(BENCH_OUT)/runs.txt $$out/runs.txt; \
		echo "bench: building $(BENCH_TOP) with $$name = $$value, partial sums in at edge $$psi_edge and out at $$pso_edge"; \
		if ! $(VERILATOR) --binary --timing -Wno-fatal -Werror-USERERROR -Werror-USERFATAL -Wno-lint -Wno-style \
			-Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module $(BENCH_TOP) -f $$out/files.f -Mdir $$out/obj -o $(BENCH_TOP) \
			-j $(BENCH_THREADS) > $$out/build.log 2>&1; then \
			grep -m3 '%Error' $$out/build.log; echo "bench: $$name = $$value FAIL (build)"; failed=$$((failed + 1)); continue; \
		fi; \
		if ! $(MAKE) --no-print-directory bench-stage-runs STAGE_RUN_OUT=$$out; then \
			echo "bench: $$name = $$value FAIL (runs)"; failed=$$((failed + 1)); continue; \
		fi; \
		latency=$$(sed -n 's/^FIGURE vector_latency_cycles //p' $$out/stage.test=workload.log); \
		psum=$$(sed -n 's/^FIGURE psum_latency_cycles //p' $$out/stage.test=workload.log); \
		test -n "$$latency" -a -n "$$psum" || { echo "bench-stage: no latency figures in $$out/stage.test=workload.log"; exit 1; }; \
		echo "bench: $$name = $$value pass, vector latency $$latency and partial-sum latency $$psum cycles"; \
	done; \
	[ $$failed -eq 0 ] || { echo "bench: $$failed stage variants failed"; exit 1; }

.PHONY: bench-stage-runs
bench-stage-runs:
	$(call bench_runs,stage,$(STAGE_RUN_OUT)/obj/$(BENCH_TOP) $$plusargs +period_ns=$(BENCH_PERIOD_NS),$(STAGE_RUN_OUT))

# The feeder must refuse, at elaboration, a tile skew that outlasts its late sample copy
.PHONY: bench-stage-bad
bench-stage-bad: $(BENCH_OUT)/files.f $(BENCH_OUT)/runs.txt
	@mkdir -p $(BENCH_OUT)/stage-bad
	@if $(MAKE) --no-print-directory bench-stage STAGE_OUT=$(BENCH_OUT)/stage-bad STAGE_VARIANTS=CASCADE_LATENCY=5:7:28 \
		> $(BENCH_OUT)/stage-bad/make.log 2>&1; then echo "bench-stage-bad: a tile skew of 6 was built and run"; exit 1; fi
	@grep -q 'tile skew too large' $(BENCH_OUT)/stage-bad/CASCADE_LATENCY/build.log || \
		{ echo "bench-stage-bad: the build failed for another reason, see $(BENCH_OUT)/stage-bad"; exit 1; }
	@echo "bench-stage-bad: a tile skew of 6 stopped at elaboration, as expected"
