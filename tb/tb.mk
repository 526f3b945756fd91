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

.PHONY: bench bench-sim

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
	@$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
		--top-module $(BENCH_TOP) -f $< -Mdir $(BENCH_OUT)/obj -o $(BENCH_TOP) -j $(BENCH_THREADS) \
		> $(BENCH_OUT)/build.log 2>&1 || { grep -A3 '%Error' $(BENCH_OUT)/build.log | head -40; exit 1; }

# Run each entry of runs.txt and judge it as sign-off does: $(call bench_runs,TAG,COMMAND)
define bench_runs
	@failed=0; \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
		log=$(BENCH_OUT)/$(1).$$name.log; \
		start=$$EPOCHREALTIME; \
		$(2) < /dev/null > $$log 2>&1; \
		status=$$?; \
		seconds=$$(echo "$$EPOCHREALTIME - $$start" | bc); \
		if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
			printf 'bench: %-24s pass  %6.2f s\n' "$$name" "$$seconds"; \
		else \
			printf 'bench: %-24s FAIL  %6.2f s  %s\n' "$$name" "$$seconds" "$$log"; \
			grep -m1 'BENCH FAIL' $$log; \
			failed=$$((failed + 1)); \
		fi; \
	done < $(BENCH_OUT)/runs.txt; \
	[ $$failed -eq 0 ] || { echo "bench: $$failed runs failed"; exit 1; }
endef

bench: $(BENCH_OUT)/obj/$(BENCH_TOP) $(BENCH_OUT)/runs.txt
	$(call bench_runs,verilator,$(BENCH_OUT)/obj/$(BENCH_TOP) $$plusargs +period_ns=$(BENCH_PERIOD_NS))

# The simulator's command line is defined with the tools
bench-sim: $(BENCH_OUT)/files.f $(BENCH_OUT)/runs.txt
	@test -n '$(SIM_RUN)' || { echo "bench-sim: SIM_RUN is not defined"; exit 1; }
	$(call bench_runs,sim,$(call SIM_RUN,$(BENCH_OUT)/files.f,$(BENCH_TOP),$$plusargs +period_ns=$(BENCH_PERIOD_NS)))
