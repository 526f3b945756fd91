# Release 1.5 model, cases, testbenches and equivalence at two lanes, on the patched copy

L1_BENCH_OUT := $(L1_DIR)/tb
L1_CASES := tests/cases_l1
L1_CASES_BUILD := $(L1_BENCH_OUT)/cases
L1_EQ_OUT := $(L1_DIR)/eq

L1_TILE_BENCH := $(call design_field,$(L1_TILE_DESIGN)," ".join(d["bench"]["files"]))
L1_SLICE_BENCH := $(call design_field,$(L1_SLICE_DESIGN)," ".join(d["bench"]["files"]))
L1_TILE_TOP := $(call design_field,$(L1_TILE_DESIGN),d["bench"]["top"])
L1_SLICE_TOP := $(call design_field,$(L1_SLICE_DESIGN),d["bench"]["top"])

.PHONY: l1-model l1-cases l1-cases-check l1-bench l1-bench-sim l1-equivalence-lanes2 l1-equivalence-bad

# The patched model reads the committed cases of both lane counts from the checkout
l1-model: $(L1_SRC)/patched
	DBF_CASES=$(CURDIR)/tests/cases DBF_CASES_L1=$(CURDIR)/$(L1_CASES) $(PYTHON) $(L1_SRC)/model/run_tests.py

l1-cases: $(L1_SRC)/patched
	$(PYTHON) $(L1_SRC)/model/gen_cases.py --lanes 1 --out $(L1_CASES)

# The derivative leaves the beam arithmetic alone, so the patched generator must still write the committed
# two-lane cases, and it must write the committed one-lane cases
l1-cases-check: $(L1_SRC)/patched
	rm -rf $(L1_CASES_BUILD)
	mkdir -p $(L1_CASES_BUILD)/lanes2 $(L1_CASES_BUILD)/lanes1
	$(PYTHON) $(L1_SRC)/model/gen_cases.py --lanes 2 --out $(L1_CASES_BUILD)/lanes2 --compare tests/cases
	$(PYTHON) $(L1_SRC)/model/gen_cases.py --lanes 1 --out $(L1_CASES_BUILD)/lanes1 --compare $(L1_CASES)

# Bench of one level at one lane count, with the runs of the level's design file:
# $(call l1_bench_rules,NAME,DESIGN,TOP,SOURCES,DEFINES,MODELS)
define l1_bench_rules
$(L1_BENCH_OUT)/$(1)/files.f: $(2) onelane/function.mk
	@mkdir -p $$(@D)
	@{ echo '+define+FUNCTIONAL'; \
	   for define in $(5); do echo "+define+$$$$define"; done; \
	   for model in $(6); do echo "-v $$$$model"; done; \
	   for source in $(4); do echo "$$$$source"; done; } > $$@

$(L1_BENCH_OUT)/$(1)/runs.txt: $(2)
	@mkdir -p $$(@D)
	@$$(PYTHON) -c 'import json; print("\n".join(json.load(open("$$<"))["bench"]["plusargs"]))' > $$@

$(L1_BENCH_OUT)/$(1)/obj/$(3): $(L1_BENCH_OUT)/$(1)/files.f $(4)
	@echo "bench: building $(3) with $(5)"
	@$$(VERILATOR) --binary --timing -Wno-fatal -Werror-USERERROR -Werror-USERFATAL -Wno-lint -Wno-style -Wno-SPECIFYIGN \
		-Wno-TIMESCALEMOD --top-module $(3) -f $$< -Mdir $$(@D) -o $(3) -j $$(BENCH_THREADS) \
		> $(L1_BENCH_OUT)/$(1)/build.log 2>&1 || { grep -A3 '%Error' $(L1_BENCH_OUT)/$(1)/build.log | head -40; exit 1; }

.PHONY: l1-bench-$(1)
l1-bench-$(1): $(L1_BENCH_OUT)/$(1)/obj/$(3) $(L1_BENCH_OUT)/$(1)/runs.txt
	@echo "bench: $(3) with $(5)"
	$$(call bench_runs,verilator,$(L1_BENCH_OUT)/$(1)/obj/$(3) $$$$plusargs +period_ns=$$(BENCH_PERIOD_NS),$(L1_BENCH_OUT)/$(1))

.PHONY: l1-bench-sim-$(1)
l1-bench-sim-$(1): $(L1_BENCH_OUT)/$(1)/files.f $(L1_BENCH_OUT)/$(1)/runs.txt $(4)
	@test -n '$$(SIM_RUN)' || { echo "l1-bench-sim: SIM_RUN is not defined"; exit 1; }
	@echo "bench: $(3) in four states with $(5)"
	$$(call bench_runs,sim,$$(call SIM_RUN,$(L1_BENCH_OUT)/$(1)/files.f,$(3),$$$$plusargs +period_ns=$$(BENCH_PERIOD_NS)),$(L1_BENCH_OUT)/$(1))
endef

L1_CELL_MODELS := $(filter %sg13g2_udp.v %sg13g2_stdcell.v,$(BENCH_MODELS))
$(eval $(call l1_bench_rules,slice_lanes1,$(L1_SLICE_DESIGN),$(L1_SLICE_TOP),$(L1_SLICE_RTL) $(L1_SLICE_BENCH),$(L1_DEFINES),$(BENCH_MODELS)))
$(eval $(call l1_bench_rules,slice_lanes2,$(L1_SLICE_DESIGN),$(L1_SLICE_TOP),$(L1_SLICE_RTL) $(L1_SLICE_BENCH),DBF_LANES=2,$(BENCH_MODELS)))
$(eval $(call l1_bench_rules,tile_lanes1,$(L1_TILE_DESIGN),$(L1_TILE_TOP),$(L1_TILE_RTL) $(L1_TILE_BENCH),$(L1_DEFINES),$(L1_CELL_MODELS)))
$(eval $(call l1_bench_rules,tile_lanes2,$(L1_TILE_DESIGN),$(L1_TILE_TOP),$(L1_TILE_RTL) $(L1_TILE_BENCH),DBF_LANES=2,$(L1_CELL_MODELS)))

# Both benches at one lane, as the design files give them, and at two lanes on the same sources. Every bench
# runs, and the target fails at the end if any run failed.
L1_BENCHES := slice_lanes1 slice_lanes2 tile_lanes1 tile_lanes2
l1-bench: $(L1_SRC)/patched
	@failed=0; for bench in $(L1_BENCHES); do \
		$(MAKE) --no-print-directory l1-bench-$$bench || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ] || { echo "bench: $$failed of $(words $(L1_BENCHES)) benches failed"; exit 1; }

# Both benches at one lane in four states
l1-bench-sim: $(L1_SRC)/patched
	@failed=0; for bench in slice_lanes1 tile_lanes1; do \
		$(MAKE) --no-print-directory l1-bench-sim-$$bench || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ] || { echo "bench: $$failed of 2 four-state benches failed"; exit 1; }

# Equivalence at two lanes with release 1.4's sources, the tile whole and the slice with its tiles and SRAMs as
# black boxes
L1_EARLIER_TILE_RTL := $(patsubst $(L1_SRC)/%,$(CANCEL_SRC)/%,$(L1_TILE_RTL))
L1_EARLIER_SLICE_RTL := $(patsubst $(L1_SRC)/%,$(CANCEL_SRC)/%,$(L1_SLICE_RTL))

l1-equivalence-lanes2: $(L1_SRC)/patched $(CANCEL_SRC)/patched
	@rm -rf $(L1_EQ_OUT)/tile $(L1_EQ_OUT)/slice && mkdir -p $(L1_EQ_OUT)/tile $(L1_EQ_OUT)/slice
	@echo "equivalence: dbf_tile at two lanes against release 1.4"
	$(call run_equivalence_sources,$(L1_EQ_OUT)/tile,dbf_tile,$(L1_EARLIER_TILE_RTL),$(L1_TILE_RTL),core_clk,,,DBF_LANES=2)
	@echo "equivalence: dbf_slice at two lanes against release 1.4"
	$(call run_equivalence_sources,$(L1_EQ_OUT)/slice,dbf_slice,$(L1_EARLIER_SLICE_RTL),$(L1_SLICE_RTL),core_clk ctrl_clk,$(firstword $(SRAM_LIBS)),dbf_tile,DBF_LANES=2)

# The same check must fail on a copy of the patched tile whose partial-sum adder subtracts in its I field
L1_EQ_BAD := $(L1_EQ_OUT)/bad
L1_BAD_TILE_RTL := $(patsubst $(L1_SRC)/rtl/%,$(L1_EQ_BAD)/src/%,$(L1_TILE_RTL))

l1-equivalence-bad: $(L1_SRC)/patched $(CANCEL_SRC)/patched
	@rm -rf $(L1_EQ_BAD) && mkdir -p $(L1_EQ_BAD)/src $(L1_EQ_BAD)/run
	@cp $(L1_TILE_RTL) $(L1_EQ_BAD)/src/
	@sed -i 's/assign total_i = upstream_i + /assign total_i = upstream_i - /' $(L1_EQ_BAD)/src/dbf_tile.sv
	@! cmp -s $(L1_SRC)/rtl/dbf_tile.sv $(L1_EQ_BAD)/src/dbf_tile.sv || { echo "equivalence: the tile copy is unchanged"; exit 1; }
	@status=0; ( $(call run_equivalence_sources,$(L1_EQ_BAD)/run,dbf_tile,$(L1_EARLIER_TILE_RTL),$(L1_BAD_TILE_RTL),core_clk,,,DBF_LANES=2) ) \
		> $(L1_EQ_BAD)/equivalence.out 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && [ -f $(call equivalence_report,$(L1_EQ_BAD)/run,earlier) ]; then \
		echo "equivalence: the changed tile is not equivalent to release 1.4, as expected"; \
	else echo "equivalence: the check gave $$status on the changed tile, not 1"; tail -5 $(L1_EQ_BAD)/equivalence.out; exit 1; fi
