# Release 1.4 model, cases and testbench, on the patched copy

CANCEL_BENCH_OUT := $(CANCEL_DIR)/tb
CANCEL_CASES_BUILD := $(CANCEL_DIR)/model/cases
CANCEL_BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(CANCEL_DESIGN)"))["bench"]["files"]))')

.PHONY: cancel-model cancel-cases-check cancel-bench cancel-bench-sim cancel-bench-lanes1

# The patched model reads the committed cases from the checkout
cancel-model: $(CANCEL_SRC)/patched
	DBF_CASES=$(CURDIR)/tests/cases $(PYTHON) $(CANCEL_SRC)/model/run_tests.py

# The cancel leaves the beam arithmetic alone, so the patched generator must still write the committed cases
cancel-cases-check: $(CANCEL_SRC)/patched
	rm -rf $(CANCEL_CASES_BUILD)
	mkdir -p $(CANCEL_CASES_BUILD)
	$(PYTHON) $(CANCEL_SRC)/model/gen_cases.py --out $(CANCEL_CASES_BUILD) --compare tests/cases

# Sources and runs from the release's design file, as sign-off takes them
$(CANCEL_BENCH_OUT)/files.f: $(CANCEL_DESIGN) cancel/function.mk
	@mkdir -p $(@D)
	@{ echo '+define+FUNCTIONAL'; \
	   for model in $(BENCH_MODELS); do echo "-v $$model"; done; \
	   for source in $(CANCEL_RTL) $(CANCEL_BENCH_FILES); do echo "$$source"; done; } > $@

$(CANCEL_BENCH_OUT)/runs.txt: $(CANCEL_DESIGN)
	@mkdir -p $(@D)
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("$<"))["bench"]["plusargs"]))' > $@

$(CANCEL_BENCH_OUT)/obj/$(BENCH_TOP): $(CANCEL_BENCH_OUT)/files.f $(CANCEL_RTL) $(CANCEL_BENCH_FILES)
	@echo "bench: building $(BENCH_TOP) of release 1.4"
	@$(VERILATOR) --binary --timing -Wno-fatal -Werror-USERERROR -Werror-USERFATAL -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
		--top-module $(BENCH_TOP) -f $< -Mdir $(CANCEL_BENCH_OUT)/obj -o $(BENCH_TOP) -j $(BENCH_THREADS) \
		> $(CANCEL_BENCH_OUT)/build.log 2>&1 || { grep -A3 '%Error' $(CANCEL_BENCH_OUT)/build.log | head -40; exit 1; }

cancel-bench: $(CANCEL_BENCH_OUT)/obj/$(BENCH_TOP) $(CANCEL_BENCH_OUT)/runs.txt
	$(call bench_runs,verilator,$(CANCEL_BENCH_OUT)/obj/$(BENCH_TOP) $$plusargs +period_ns=$(BENCH_PERIOD_NS),$(CANCEL_BENCH_OUT))

cancel-bench-sim: $(CANCEL_BENCH_OUT)/files.f $(CANCEL_BENCH_OUT)/runs.txt $(CANCEL_RTL) $(CANCEL_BENCH_FILES)
	@test -n '$(SIM_RUN)' || { echo "cancel-bench-sim: SIM_RUN is not defined"; exit 1; }
	$(call bench_runs,sim,$(call SIM_RUN,$(CANCEL_BENCH_OUT)/files.f,$(BENCH_TOP),$$plusargs +period_ns=$(BENCH_PERIOD_NS)),$(CANCEL_BENCH_OUT))

# One-lane variant, without the cases, which are written for two lanes
CANCEL_LANES1_OUT := $(CANCEL_BENCH_OUT)/lanes1

$(CANCEL_LANES1_OUT)/files.f: $(CANCEL_BENCH_OUT)/files.f
	@mkdir -p $(@D)
	@{ echo '+define+DBF_LANES=1'; cat $<; } > $@

$(CANCEL_LANES1_OUT)/runs.txt: $(CANCEL_BENCH_OUT)/runs.txt
	@mkdir -p $(@D)
	@grep -v -x -- '+test=cases' $< > $@

$(CANCEL_LANES1_OUT)/obj/$(BENCH_TOP): $(CANCEL_LANES1_OUT)/files.f $(CANCEL_RTL) $(CANCEL_BENCH_FILES)
	@echo "bench: building $(BENCH_TOP) of release 1.4 with LANES = 1"
	@$(VERILATOR) --binary --timing -Wno-fatal -Werror-USERERROR -Werror-USERFATAL -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
		--top-module $(BENCH_TOP) -f $< -Mdir $(CANCEL_LANES1_OUT)/obj -o $(BENCH_TOP) -j $(BENCH_THREADS) \
		> $(CANCEL_LANES1_OUT)/build.log 2>&1 || { grep -A3 '%Error' $(CANCEL_LANES1_OUT)/build.log | head -40; exit 1; }

cancel-bench-lanes1: $(CANCEL_LANES1_OUT)/obj/$(BENCH_TOP) $(CANCEL_LANES1_OUT)/runs.txt
	@echo "bench: test=cases skipped, the reference model cases are for LANES = 2"
	$(call bench_runs,lanes1,$(CANCEL_LANES1_OUT)/obj/$(BENCH_TOP) $$plusargs +period_ns=$(BENCH_PERIOD_NS),$(CANCEL_LANES1_OUT))
