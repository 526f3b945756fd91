# Release 1.3's toggle analysis: the slice's workload run on release 1.3's sources with a value change dump, and
# the toggle rate of every signal of the slice in the traffic window. A register bank whose rate is 0 loads an
# unchanged value in every cycle of the window, so only its clock pins and clock leaves draw power.
LP_TOGGLES := $(LP_DIR)/toggles
LP_TOGGLES_DUMP := lowpower/dump_slice.sv
LP_SLICE_BENCH_SOURCES := $(shell $(PYTHON) -c 'import json; d = json.load(open("$(LP_SLICE_DESIGN)")); \
	print(" ".join(d["files"] + d["bench"]["files"]))')
LP_SLICE_BENCH_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(LP_SLICE_DESIGN)"))["bench"]["top"])')

.PHONY: lp-toggles lp-toggles-bad

$(LP_TOGGLES)/files.f: $(LP_SLICE_DESIGN) lowpower/toggles.mk
	@mkdir -p $(@D)
	@{ echo '+define+FUNCTIONAL'; \
	   for model in $(BENCH_MODELS); do echo "-v $$model"; done; \
	   for source in $(LP_SLICE_BENCH_SOURCES) $(LP_TOGGLES_DUMP); do echo "$$source"; done; } > $@

$(LP_TOGGLES)/obj/$(LP_SLICE_BENCH_TOP): $(LP_TOGGLES)/files.f $(LP_SLICE_BENCH_SOURCES) $(LP_TOGGLES_DUMP)
	@echo "lowpower: building the slice bench with a value change dump"
	@$(VERILATOR) --binary --timing --trace -Wno-fatal -Werror-USERERROR -Werror-USERFATAL -Wno-lint -Wno-style \
		-Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module $(LP_SLICE_BENCH_TOP) -f $< -Mdir $(LP_TOGGLES)/obj \
		-o $(LP_SLICE_BENCH_TOP) -j $(BENCH_THREADS) > $(LP_TOGGLES)/build.log 2>&1 \
		|| { grep -A3 '%Error' $(LP_TOGGLES)/build.log | head -40; exit 1; }

# The dump of the whole run is about 0.9 GB; it is removed once the rates are written
$(LP_TOGGLES)/slice.tsv: $(LP_TOGGLES)/obj/$(LP_SLICE_BENCH_TOP) scripts/vcd_toggles.py
	@$(LP_TOGGLES)/obj/$(LP_SLICE_BENCH_TOP) +test=workload +dump_file=$(LP_TOGGLES)/slice.vcd \
		< /dev/null > $(LP_TOGGLES)/workload.log 2>&1
	@grep -qx 'BENCH PASS' $(LP_TOGGLES)/workload.log || { echo "lowpower: the traced workload run failed"; exit 1; }
	@$(PYTHON) scripts/vcd_toggles.py $(LP_TOGGLES)/slice.vcd $(LP_TOGGLES)/workload.log --scope dbf_slice_tb.dut \
		--period-ns $(BENCH_PERIOD_NS) --out $@.new
	@rm -f $(LP_TOGGLES)/slice.vcd
	@mv $@.new $@

# The top's signals of 8 bits or more that hold one value through the window, outside the tiles
lp-toggles: $(LP_TOGGLES)/slice.tsv
	@awk -F'\t' 'NR > 2 && $$1 == 0 && $$2 >= 8 && $$3 !~ /^u_tile/ && $$3 !~ /(^|\.)[A-Z_]+$$/ && $$3 !~ /u_sram\./' $< \
		| sed -E 's/\[[0-9]+\]/[*]/g' | sort -u -k3 | awk -F'\t' '{ print "lowpower: unchanged in the window: " $$3 " (" $$2 " bits)" }'

# The script must stop on a dump that ends before the window does, and on a line that it cannot read
lp-toggles-bad:
	@mkdir -p $(LP_TOGGLES)/bad
	@printf 'FIGURE steady_start_ns 10\nFIGURE steady_end_ns 50\n' > $(LP_TOGGLES)/bad/window.log
	@printf '$$timescale 1ps $$end\n$$scope module dut $$end\n$$var wire 2 ! bus [1:0] $$end\n$$upscope $$end\n$$enddefinitions $$end\n#0\nb00 !\n#20000\nb11 !\n#30000\n' \
		> $(LP_TOGGLES)/bad/short.vcd
	@sed 's/^#20000$$/#20000\nq1 !/' $(LP_TOGGLES)/bad/short.vcd > $(LP_TOGGLES)/bad/unread.vcd
	@printf '#60000\nb00 !\n' | cat $(LP_TOGGLES)/bad/short.vcd - > $(LP_TOGGLES)/bad/good.vcd
	@$(PYTHON) scripts/vcd_toggles.py $(LP_TOGGLES)/bad/good.vcd $(LP_TOGGLES)/bad/window.log --scope dut \
		--period-ns 10 --out $(LP_TOGGLES)/bad/good.tsv | grep -q '1 signals' && grep -qx '0.25000	2	bus' $(LP_TOGGLES)/bad/good.tsv \
		|| { echo "lowpower: the toggle script misread the good dump"; exit 1; }
	@for case in short unread; do \
		if $(PYTHON) scripts/vcd_toggles.py $(LP_TOGGLES)/bad/$$case.vcd $(LP_TOGGLES)/bad/window.log --scope dut \
			--period-ns 10 --out $(LP_TOGGLES)/bad/$$case.tsv; then \
			echo "lowpower: the toggle script passed the $$case dump"; exit 1; \
		else echo "lowpower: the toggle script stopped on the $$case dump, as expected"; fi; \
	done
