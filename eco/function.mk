# Release 1.1 model, cases and testbench, on the patched copy

ECO_BENCH_OUT := $(ECO_DIR)/tb
ECO_CASES_BUILD := $(ECO_DIR)/model/cases

.PHONY: eco-model eco-cases-check eco-bench eco-bench-sim eco-bench-lanes1

# The patched model reads the committed cases from the checkout
eco-model: $(ECO_SRC)/patched
	DBF_CASES=$(CURDIR)/tests/cases $(PYTHON) $(ECO_SRC)/model/run_tests.py

eco-cases-check: $(ECO_SRC)/patched
	rm -rf $(ECO_CASES_BUILD)
	mkdir -p $(ECO_CASES_BUILD)
	$(PYTHON) $(ECO_SRC)/model/gen_cases.py --out $(ECO_CASES_BUILD) --compare tests/cases

# Sources and runs from the release's design file, as sign-off takes them
$(ECO_BENCH_OUT)/files.f: $(ECO_DESIGN) eco/function.mk
	@mkdir -p $(@D)
	@{ echo '+define+FUNCTIONAL'; \
	   for model in $(BENCH_MODELS); do echo "-v $$model"; done; \
	   for source in $(ECO_RTL) $(ECO_BENCH_FILES); do echo "$$source"; done; } > $@

$(ECO_BENCH_OUT)/runs.txt: $(ECO_DESIGN)
	@mkdir -p $(@D)
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("$<"))["bench"]["plusargs"]))' > $@

$(ECO_BENCH_OUT)/obj/$(BENCH_TOP): $(ECO_BENCH_OUT)/files.f $(ECO_RTL) $(ECO_BENCH_FILES)
	@echo "bench: building $(BENCH_TOP) of release 1.1"
	@$(VERILATOR) --binary --timing -Wno-fatal -Werror-USERERROR -Werror-USERFATAL -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
		--top-module $(BENCH_TOP) -f $< -Mdir $(ECO_BENCH_OUT)/obj -o $(BENCH_TOP) -j $(BENCH_THREADS) \
		> $(ECO_BENCH_OUT)/build.log 2>&1 || { grep -A3 '%Error' $(ECO_BENCH_OUT)/build.log | head -40; exit 1; }

eco-bench: $(ECO_BENCH_OUT)/obj/$(BENCH_TOP) $(ECO_BENCH_OUT)/runs.txt
	$(call bench_runs,verilator,$(ECO_BENCH_OUT)/obj/$(BENCH_TOP) $$plusargs +period_ns=$(BENCH_PERIOD_NS),$(ECO_BENCH_OUT))

eco-bench-sim: $(ECO_BENCH_OUT)/files.f $(ECO_BENCH_OUT)/runs.txt $(ECO_RTL) $(ECO_BENCH_FILES)
	@test -n '$(SIM_RUN)' || { echo "eco-bench-sim: SIM_RUN is not defined"; exit 1; }
	$(call bench_runs,sim,$(call SIM_RUN,$(ECO_BENCH_OUT)/files.f,$(BENCH_TOP),$$plusargs +period_ns=$(BENCH_PERIOD_NS)),$(ECO_BENCH_OUT))

# One-lane variant, without the cases, which are written for two lanes
ECO_LANES1_OUT := $(ECO_BENCH_OUT)/lanes1

$(ECO_LANES1_OUT)/files.f: $(ECO_BENCH_OUT)/files.f
	@mkdir -p $(@D)
	@{ echo '+define+DBF_LANES=1'; cat $<; } > $@

$(ECO_LANES1_OUT)/runs.txt: $(ECO_BENCH_OUT)/runs.txt
	@mkdir -p $(@D)
	@grep -v -x -- '+test=cases' $< > $@

$(ECO_LANES1_OUT)/obj/$(BENCH_TOP): $(ECO_LANES1_OUT)/files.f $(ECO_RTL) $(ECO_BENCH_FILES)
	@echo "bench: building $(BENCH_TOP) of release 1.1 with LANES = 1"
	@$(VERILATOR) --binary --timing -Wno-fatal -Werror-USERERROR -Werror-USERFATAL -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
		--top-module $(BENCH_TOP) -f $< -Mdir $(ECO_LANES1_OUT)/obj -o $(BENCH_TOP) -j $(BENCH_THREADS) \
		> $(ECO_LANES1_OUT)/build.log 2>&1 || { grep -A3 '%Error' $(ECO_LANES1_OUT)/build.log | head -40; exit 1; }

eco-bench-lanes1: $(ECO_LANES1_OUT)/obj/$(BENCH_TOP) $(ECO_LANES1_OUT)/runs.txt
	@echo "bench: test=cases skipped, the reference model cases are for LANES = 2"
	$(call bench_runs,lanes1,$(ECO_LANES1_OUT)/obj/$(BENCH_TOP) $$plusargs +period_ns=$(BENCH_PERIOD_NS),$(ECO_LANES1_OUT))
