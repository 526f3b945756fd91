# SRAM enable duty of the slice's workload run, before and after the derivative's patch

L1_DUTY := $(L1_DIR)/sram_duty

.PHONY: l1-sram-duty l1-sram-duty-bad

# Sign-off's power check takes each enable's duty as independent of the other's, so port A's read energy is counted
# at the product of the A_MEN and A_REN duties. The table gives the duty of both together beside that product:
# $(call sram_duty_rule,NAME,DESIGN,DEFINES)
define sram_duty_rule
$(L1_DUTY)/$(1)/files.f: $(2) onelane/duty.mk
	@mkdir -p $$(@D)
	@{ echo '+define+FUNCTIONAL'; $(foreach define,$(3),echo '+define+$(define)';) \
	   for model in $(BENCH_MODELS); do echo "-v $$$$model"; done; \
	   for source in $$(shell $(PYTHON) -c 'import json; d = json.load(open("$(2)")); print(" ".join(d["files"] + d["bench"]["files"]))'); \
		do echo "$$$$source"; done; } > $$@

$(L1_DUTY)/$(1)/duty.tsv: $(L1_DUTY)/$(1)/files.f scripts/sram_duty.py $(L1_SRC)/patched
	@test -n '$$(SIM_DUMP_RUN)' || { echo "sram-duty: SIM_DUMP_RUN is not defined"; exit 1; }
	@echo "sram-duty: the workload run of $(1) with a value change dump"
	@$$(call SIM_DUMP_RUN,$$<,dbf_slice_tb,$(L1_DUTY)/$(1)/slice.vcd,+test=workload +period_ns=$(BENCH_PERIOD_NS)) \
		< /dev/null > $(L1_DUTY)/$(1)/workload.log 2>&1 || { tail -5 $(L1_DUTY)/$(1)/workload.log; exit 1; }
	@grep -qx 'BENCH PASS' $(L1_DUTY)/$(1)/workload.log || { echo "sram-duty: the dumped workload run of $(1) failed"; exit 1; }
	@$(PYTHON) scripts/sram_duty.py $(L1_DUTY)/$(1)/slice.vcd $(L1_DUTY)/$(1)/workload.log --scope dbf_slice_tb.dut \
		--out $$@.new | grep -v ' u_\| g_'
	@rm -f $(L1_DUTY)/$(1)/slice.vcd
	@mv $$@.new $$@
	@cat $$@ | grep -v '^#' | head -3
endef

# Release 1.4's sources at one lane read each SRAM in every busy cycle; the derivative reads it once for two groups
$(eval $(call sram_duty_rule,before,$(CANCEL_DESIGN),DBF_LANES=1))
$(eval $(call sram_duty_rule,after,$(L1_SLICE_DESIGN),DBF_LANES=1))

l1-sram-duty: $(L1_DUTY)/before/duty.tsv $(L1_DUTY)/after/duty.tsv

# The script must read a dump with reads every second cycle as 0.5, and stop on a missing window, a dump that ends
# before the window does and a line that it cannot read
l1-sram-duty-bad:
	@mkdir -p $(L1_DUTY)/bad
	@printf 'FIGURE steady_start_ns 20\nFIGURE steady_end_ns 60\n' > $(L1_DUTY)/bad/window.log
	@printf 'FIGURE steady_start_ns 20\n' > $(L1_DUTY)/bad/nowindow.log
	@{ printf '$$timescale 1ps $$end\n$$scope module dut $$end\n$$scope module u_sram $$end\n'; \
	   printf '$$var wire 1 ! A_CLK $$end\n$$var wire 1 %s A_MEN $$end\n$$var wire 1 %s A_REN $$end\n' '"' '"'; \
	   printf '$$var wire 1 # A_WEN $$end\n$$upscope $$end\n$$upscope $$end\n$$enddefinitions $$end\n#0\n0!\n0"\n0#\n'; \
	   for step in 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16; do \
		printf '#%d\n%d!\n' $$((step * 5000)) $$((step % 2)); \
		if [ $$((step % 4)) -eq 1 ]; then printf '1"\n'; elif [ $$((step % 4)) -eq 3 ]; then printf '0"\n'; fi; \
	   done; } > $(L1_DUTY)/bad/good.vcd
	@head -n 30 $(L1_DUTY)/bad/good.vcd > $(L1_DUTY)/bad/short.vcd
	@sed 's/^#30000$$/#30000\nq1 !/' $(L1_DUTY)/bad/good.vcd > $(L1_DUTY)/bad/unread.vcd
	@$(PYTHON) scripts/sram_duty.py $(L1_DUTY)/bad/good.vcd $(L1_DUTY)/bad/window.log --scope dut \
		--out $(L1_DUTY)/bad/good.tsv > /dev/null \
		&& grep -q '^window	u_sram	0.500000	0.500000	0.500000	0.500000	0.250000	4$$' $(L1_DUTY)/bad/good.tsv \
		|| { echo "sram-duty: the duty script misread the good dump"; exit 1; }
	@echo "sram-duty: a read every second cycle reads as 0.5 together and 0.25 as a product"
	@for case in short.vcd:window unread.vcd:window good.vcd:nowindow; do \
		if $(PYTHON) scripts/sram_duty.py $(L1_DUTY)/bad/$${case%%:*} $(L1_DUTY)/bad/$${case##*:}.log \
			--scope dut --out $(L1_DUTY)/bad/bad.tsv > /dev/null 2>&1; then \
			echo "sram-duty: the duty script passed $$case"; exit 1; \
		else echo "sram-duty: the duty script stopped on $$case, as expected"; fi; \
	done
