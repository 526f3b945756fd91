# Release 1.6 testbench, four-state runs and SRAM enable duty at one lane, on the patched copy

SP_BENCH_OUT := $(SP_DIR)/tb
SP_SLICE_BENCH := $(call design_field,$(SP_SLICE_DESIGN)," ".join(d["bench"]["files"]))
SP_SLICE_TOP := $(call design_field,$(SP_SLICE_DESIGN),d["bench"]["top"])

# The project's own runs bind probes to the SRAMs and the control block, which sign-off's bench may not reach
SP_SLICE_PROBES := $(SP_SRC)/tb/dbf_slice_probes.sv
$(SP_SLICE_PROBES): $(SP_SRC)/patched ;

.PHONY: sp-bench sp-bench-sim sp-lanes2-stop

$(SP_BENCH_OUT)/slice/files.f: $(SP_SLICE_DESIGN) singleport/function.mk
	@mkdir -p $(@D)
	@{ echo '+define+FUNCTIONAL'; \
	   for define in $(SP_DEFINES); do echo "+define+$$define"; done; \
	   for model in $(SP_BENCH_MODELS); do echo "-v $$model"; done; \
	   for source in $(SP_SLICE_RTL) $(SP_SLICE_BENCH) $(SP_SLICE_PROBES); do echo "$$source"; done; } > $@

$(SP_BENCH_OUT)/slice/runs.txt: $(SP_SLICE_DESIGN)
	@mkdir -p $(@D)
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("$<"))["bench"]["plusargs"]))' > $@

$(SP_BENCH_OUT)/slice/obj/$(SP_SLICE_TOP): $(SP_BENCH_OUT)/slice/files.f $(SP_SLICE_RTL) $(SP_SLICE_BENCH) $(SP_SLICE_PROBES)
	@echo "bench: building $(SP_SLICE_TOP) with $(SP_DEFINES)"
	@$(VERILATOR) --binary --timing -Wno-fatal -Werror-USERERROR -Werror-USERFATAL -Wno-lint -Wno-style -Wno-SPECIFYIGN \
		-Wno-TIMESCALEMOD --top-module $(SP_SLICE_TOP) -f $< -Mdir $(@D) -o $(SP_SLICE_TOP) -j $(BENCH_THREADS) \
		> $(SP_BENCH_OUT)/slice/build.log 2>&1 || { grep -A3 '%Error' $(SP_BENCH_OUT)/slice/build.log | head -40; exit 1; }

# Every run of the slice's design file at one lane, with the probes; a run that judged no SRAM pin fails
sp_probes_judged = @judged=0; for log in $(SP_BENCH_OUT)/slice/$(1).*.log; do \
		grep -q '^.*weight store: [0-9]* pipeline reads' $$log && judged=$$((judged + 1)) \
		|| echo "bench: $$log judged no SRAM pin"; done; \
	[ $$judged -eq $$(wc -l < $(SP_BENCH_OUT)/slice/runs.txt) ] \
		|| { echo "bench: $$judged of $$(wc -l < $(SP_BENCH_OUT)/slice/runs.txt) runs judged the SRAM pins"; exit 1; }; \
	echo "bench: every $(1) run judged the SRAM pins"

sp-bench: $(SP_BENCH_OUT)/slice/obj/$(SP_SLICE_TOP) $(SP_BENCH_OUT)/slice/runs.txt
	@echo "bench: $(SP_SLICE_TOP) with $(SP_DEFINES) and the probes"
	@rm -f $(SP_BENCH_OUT)/slice/verilator.*.log
	$(call bench_runs,verilator,$(SP_BENCH_OUT)/slice/obj/$(SP_SLICE_TOP) $$plusargs +period_ns=$(BENCH_PERIOD_NS),$(SP_BENCH_OUT)/slice)
	$(call sp_probes_judged,verilator)

# The same runs in four states
sp-bench-sim: $(SP_BENCH_OUT)/slice/files.f $(SP_BENCH_OUT)/slice/runs.txt $(SP_SLICE_RTL) $(SP_SLICE_BENCH) \
		$(SP_SLICE_PROBES)
	@test -n '$(SIM_RUN)' || { echo "sp-bench-sim: SIM_RUN is not defined"; exit 1; }
	@echo "bench: $(SP_SLICE_TOP) in four states with $(SP_DEFINES) and the probes"
	@rm -f $(SP_BENCH_OUT)/slice/sim.*.log
	$(call bench_runs,sim,$(call SIM_RUN,$(SP_BENCH_OUT)/slice/files.f,$(SP_SLICE_TOP),$$plusargs +period_ns=$(BENCH_PERIOD_NS)),$(SP_BENCH_OUT)/slice)
	$(call sp_probes_judged,sim)

# The single-port weight store serves one lane only, so the patched slice must stop at elaboration at two lanes
SP_LANES2 := $(SP_BENCH_OUT)/lanes2
sp-lanes2-stop: $(SP_SRC)/patched
	@mkdir -p $(SP_LANES2)
	@{ echo '+define+FUNCTIONAL'; echo '+define+DBF_LANES=2'; \
	   for model in $(SP_BENCH_MODELS); do echo "-v $$model"; done; \
	   for source in $(SP_SLICE_RTL); do echo "$$source"; done; } > $(SP_LANES2)/files.f
	@status=0; $(VERILATOR) --lint-only -Wno-fatal -Werror-USERERROR -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
		--top-module dbf_slice -f $(SP_LANES2)/files.f > $(SP_LANES2)/lint.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'the single-port weight store serves one lane only' $(SP_LANES2)/lint.log; then \
		echo "singleport: the patched slice stopped at elaboration at two lanes, as expected"; \
	else echo "singleport: elaboration at two lanes gave status $$status without the one-lane stop"; \
		tail -5 $(SP_LANES2)/lint.log; exit 1; fi

# SRAM enable duty of the workload run: the read and write enables of every SRAM, each alone and together, beside
# the product that sign-off's power check takes
SP_DUTY := $(SP_DIR)/sram_duty
.PHONY: sp-sram-duty
$(SP_DUTY)/files.f: $(SP_SLICE_DESIGN) singleport/function.mk
	@mkdir -p $(@D)
	@{ echo '+define+FUNCTIONAL'; $(foreach define,$(SP_DEFINES),echo '+define+$(define)';) \
	   for model in $(SP_BENCH_MODELS); do echo "-v $$model"; done; \
	   for source in $(SP_SLICE_RTL) $(SP_SLICE_BENCH); do echo "$$source"; done; } > $@

$(SP_DUTY)/duty.tsv: $(SP_DUTY)/files.f scripts/sram_duty.py $(SP_SRC)/patched
	@test -n '$(SIM_DUMP_RUN)' || { echo "sram-duty: SIM_DUMP_RUN is not defined"; exit 1; }
	@echo "sram-duty: the workload run of the single-port slice with a value change dump"
	@$(call SIM_DUMP_RUN,$<,dbf_slice_tb,$(SP_DUTY)/slice.vcd,+test=workload +period_ns=$(BENCH_PERIOD_NS)) \
		< /dev/null > $(SP_DUTY)/workload.log 2>&1 || { tail -5 $(SP_DUTY)/workload.log; exit 1; }
	@grep -qx 'BENCH PASS' $(SP_DUTY)/workload.log || { echo "sram-duty: the dumped workload run failed"; exit 1; }
	@$(PYTHON) scripts/sram_duty.py $(SP_DUTY)/slice.vcd $(SP_DUTY)/workload.log --scope dbf_slice_tb.dut \
		--out $@.new --writes | grep -v ' u_\| g_'
	@rm -f $(SP_DUTY)/slice.vcd
	@mv $@.new $@
	@cat $@ | grep -v '^#' | head -3

sp-sram-duty: $(SP_DUTY)/duty.tsv

# The write columns: a dump whose write enable follows the memory enable must read as writes in half the cycles
# and no reads, and a dump without the write enable must stop the script. The dumps are release 1.5's test dumps.
.PHONY: sp-sram-duty-bad
sp-sram-duty-bad: l1-sram-duty-bad
	@mkdir -p $(SP_DUTY)/bad
	@sed -e 's/^\$$var wire 1 # A_WEN \$$end$$/$$var wire 1 " A_WEN $$end/' -e '/^0#$$/d' $(L1_DUTY)/bad/good.vcd \
		> $(SP_DUTY)/bad/writes.vcd
	@grep -v 'A_WEN' $(L1_DUTY)/bad/good.vcd > $(SP_DUTY)/bad/no_wen.vcd
	@$(PYTHON) scripts/sram_duty.py $(SP_DUTY)/bad/writes.vcd $(L1_DUTY)/bad/window.log --scope dut --writes \
		--out $(SP_DUTY)/bad/writes.tsv > /dev/null \
		&& grep -q '^window	u_sram	0.500000	0.500000	0.000000	0.000000	0.250000	4	0.500000	0.500000	0.500000$$' \
		$(SP_DUTY)/bad/writes.tsv || { echo "sram-duty: the duty script misread the writes"; exit 1; }
	@echo "sram-duty: a write every second cycle reads as 0.5 writes a cycle and no reads"
	@if $(PYTHON) scripts/sram_duty.py $(SP_DUTY)/bad/no_wen.vcd $(L1_DUTY)/bad/window.log --scope dut --writes \
		--out $(SP_DUTY)/bad/bad.tsv > /dev/null 2>&1; then \
		echo "sram-duty: the duty script passed a dump without A_WEN"; exit 1; \
	else echo "sram-duty: the duty script stopped on a dump without A_WEN, as expected"; fi
