# Release 1.3's toggle analysis: the slice's workload run on release 1.3's sources with a value change dump, and
# the toggle rate of every signal of the slice in the traffic window. A register bank on a free clock whose rate is
# near 0 loads an unchanged value in nearly every cycle of the window, so its clock pins and leaves draw the power.
LP_TOGGLES := $(LP_DIR)/toggles
LP_SLICE_BENCH_SOURCES := $(shell $(PYTHON) -c 'import json; d = json.load(open("$(LP_SLICE_DESIGN)")); \
	print(" ".join(d["files"] + d["bench"]["files"]))')
LP_SLICE_BENCH_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(LP_SLICE_DESIGN)"))["bench"]["top"])')

.PHONY: lp-toggles lp-toggles-bad

$(LP_TOGGLES)/files.f: $(LP_SLICE_DESIGN) lowpower/toggles.mk
	@mkdir -p $(@D)
	@{ echo '+define+FUNCTIONAL'; \
	   for model in $(BENCH_MODELS); do echo "-v $$model"; done; \
	   for source in $(LP_SLICE_BENCH_SOURCES); do echo "$$source"; done; } > $@

# The dump of the whole run is about 0.9 GB; it is removed once the rates are written
$(LP_TOGGLES)/slice.tsv: $(LP_TOGGLES)/files.f $(LP_SLICE_BENCH_SOURCES) scripts/vcd_toggles.py
	@test -n '$(SIM_DUMP_RUN)' || { echo "lp-toggles: SIM_DUMP_RUN is not defined"; exit 1; }
	@echo "lowpower: the slice's workload run with a value change dump"
	@$(call SIM_DUMP_RUN,$(LP_TOGGLES)/files.f,$(LP_SLICE_BENCH_TOP),$(LP_TOGGLES)/slice.vcd,+test=workload +period_ns=$(BENCH_PERIOD_NS)) \
		< /dev/null > $(LP_TOGGLES)/workload.log 2>&1 || { tail -5 $(LP_TOGGLES)/workload.log; exit 1; }
	@grep -qx 'BENCH PASS' $(LP_TOGGLES)/workload.log || { echo "lowpower: the dumped workload run failed"; exit 1; }
	@$(PYTHON) scripts/vcd_toggles.py $(LP_TOGGLES)/slice.vcd $(LP_TOGGLES)/workload.log --scope dbf_slice_tb.dut \
		--period-ns $(BENCH_PERIOD_NS) --out $@.new
	@rm -f $(LP_TOGGLES)/slice.vcd
	@mv $@.new $@

# The top's signals of 8 bits or more, outside the tiles, that change in fewer than 1 cycle in 100 of the window
lp-toggles: $(LP_TOGGLES)/slice.tsv
	@awk -F'\t' 'NR > 2 && $$1 < 0.01 && $$2 >= 8 && $$3 !~ /^u_tile/ && $$3 !~ /(^|\.)[A-Z_]+$$/ && $$3 !~ /u_sram\./' $< \
		| sed -E 's/\[[0-9]+\]/[*]/g' | sort -u -k3 | awk -F'\t' '{ print "lowpower: held in the window: " $$3 " (" $$2 " bits)" }'
	@awk -F'\t' 'NR > 2 && $$1 < 0.02 && $$2 >= 8 && $$3 ~ /^u_tile/ && $$3 !~ /(^|\.)[A-Z_]+$$/' $< \
		| sed -E 's/^[^\t]*\t[^\t]*\tu_tile[0-9]/u_tile*/; s/\[[0-9]+\]/[*]/g' | sort -u \
		| awk '{ print "lowpower: tile bus below 0.02 in the window: " $$0 } END { print "lowpower: " NR " tile buses below 0.02" }'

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
