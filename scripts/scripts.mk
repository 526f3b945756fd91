# Scan shift simulation and flat timing

PYTHON ?= python3
KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_OUT := build/scan
SCAN_BENCH := tests/scan/scan_shift_tb.sv
SCAN_CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SCAN_LEVELS := dbf_tile dbf_slice

# Netlists of each level with its own last, and the longest chain that a run looks for
dbf_tile_SCAN_NETLISTS := build/dbf_tile/final.v
dbf_tile_SCAN_BOUND := 512

# The SRAMs are replaced by a model whose outputs are always X, so a chain that ran through one would fail
dbf_slice_SCAN_NETLISTS := tests/scan/sram_unknown.v build/dbf_tile/final.v build/dbf_slice/final.v
dbf_slice_SCAN_DEFINES := SCAN_SLICE
dbf_slice_SCAN_BOUND := 2048

# Scan flip-flops of a netlist, with those inside each tile instance: $(call scan_flops,NETLIST)
scan_flops = $$(( $$(grep -c '^ *sg13g2_sdfrbp' $(1)) + \
	$$(grep -c '^ *dbf_tile ' $(1)) * $$(grep -c '^ *sg13g2_sdfrbp' $(dbf_tile_SCAN_NETLISTS)) ))

# File list of a run: $(call scan_file_list,LEVEL,NETLISTS,OUTPUT)
define scan_file_list
	@mkdir -p $(dir $(3))
	@{ $(foreach define,$($(1)_SCAN_DEFINES),echo '+define+$(define)';) \
	   echo '+define+SCAN_MAX_LENGTH=$($(1)_SCAN_BOUND)'; \
	   echo "+define+SCAN_FLOPS=$(call scan_flops,$(lastword $(2)))"; \
	   $(foreach model,$(SCAN_CELL_MODELS),echo '-v $(model)';) \
	   $(foreach file,$(2) $(SCAN_BENCH),echo '$(file)';) } > $(3)
endef

# Shift every chain and judge the log against the outcome expected: $(call scan_run,LEVEL,FILELIST,LOG,pass|fail)
define scan_run
	@echo "scan: shifting every chain of $(1)"
	@start=$$(date +%s.%N); status=0; \
	timeout 900 $(call SIM_GATE_RUN,$(2),scan_shift_tb) > $(3) 2>&1 || status=$$?; \
	grep -E '^(scan|SCAN)' $(3); \
	printf 'scan: %s ran for %.1f s\n' $(1) $$(echo "$$(date +%s.%N) - $$start" | bc); \
	if [ $$status -eq 0 ] && grep -qx 'SCAN SHIFT PASS' $(3) && ! grep -q 'SCAN SHIFT FAIL' $(3); then result=pass; \
	elif [ $$status -ne 0 ] && grep -qx 'SCAN SHIFT FAIL' $(3) && grep -q '^scan: chain [0-9]' $(3); then result=fail; \
	else echo "scan: the run of $(1) ended with status $$status and no verdict, see $(3)"; exit 1; fi; \
	if [ $$result != $(4) ]; then echo "scan: $(1) gave $$result where $(4) was expected"; exit 1; fi; \
	[ $$result = pass ] || echo "scan: the broken chain of $(1) failed, as expected"
endef

$(SCAN_OUT)/dbf_tile/files.f: $(dbf_tile_SCAN_NETLISTS)
$(SCAN_OUT)/dbf_slice/files.f: $(dbf_slice_SCAN_NETLISTS)

$(SCAN_LEVELS:%=$(SCAN_OUT)/%/files.f): $(SCAN_OUT)/%/files.f: $(SCAN_BENCH) scripts/scripts.mk
	$(call scan_file_list,$*,$($*_SCAN_NETLISTS),$@)

.PHONY: $(SCAN_LEVELS:%=%-scan-shift) $(SCAN_LEVELS:%=%-scan-shift-bad)

$(SCAN_LEVELS:%=%-scan-shift): %-scan-shift: $(SCAN_OUT)/%/files.f
	$(call scan_run,$*,$<,$(SCAN_OUT)/$*/shift.log,pass)

# Tie the scan input of one flip-flop in a copy of the level's netlist; the run must fail
$(SCAN_LEVELS:%=%-scan-shift-bad): %-scan-shift-bad: $(SCAN_OUT)/%/files.f tests/cases/scan_break.py
	@mkdir -p $(SCAN_OUT)/$*_bad
	@$(PYTHON) tests/cases/scan_break.py $(lastword $($*_SCAN_NETLISTS)) $(SCAN_OUT)/$*_bad/final.v
	@sed 's|^$(lastword $($*_SCAN_NETLISTS))$$|$(SCAN_OUT)/$*_bad/final.v|' $< > $(SCAN_OUT)/$*_bad/files.f
	@grep -qx '$(SCAN_OUT)/$*_bad/final.v' $(SCAN_OUT)/$*_bad/files.f
	$(call scan_run,$*,$(SCAN_OUT)/$*_bad/files.f,$(SCAN_OUT)/$*_bad/shift.log,fail)

# Flat timing
FLAT_OUT := build/flat
FLAT_TILES := u_tile0 u_tile1 u_tile2 u_tile3
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_SCRIPT := scripts/flat_timing.tcl
FLAT_LIBERTY_slow = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
FLAT_LIBERTY_fast = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(KIT_REF)/sg13g2_sram/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib

# One mode at one corner in a session of its own, with FLAT_SDC_MODE in place of the level's constraints if set:
# $(call flat_session,TOP,MODE,CORNER,NETLISTS,TOP_SPEF,INSTANCE_SPEF_PAIRS,TILES,OUT)
flat_session = FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$(8) FLAT_TOP=$(1) FLAT_NETLISTS="$(4)" FLAT_TOP_SPEF=$(5) \
	FLAT_BLOCKS="$(7)" FLAT_BLOCK_SPEFS="$(strip $(6))" FLAT_LIBERTY="$(strip $(FLAT_LIBERTY_$(3)))" \
	$(call run_flat_timing,$(or $(FLAT_SDC_$(2)),constraints/$(1)_$(2).sdc),$(FLAT_SCRIPT)) > $(8)/$(2)_$(3).log 2>&1

# Lines that every session must print, for the tiles given: $(call flat_keys,TILES)
flat_keys = setup_wns $(if $(1),unannotated.top $(1:%=unannotated.%) top_to_tile tile_to_tile tile_to_top)

# Every mode at every corner, then the verdict on the paths between levels, which no level's sign-off times flat:
# $(call flat_runs,TOP,NETLISTS,TOP_SPEF,TILE_SPEF,TILES,OUT)
define flat_runs
	@mkdir -p $(6) && rm -f $(6)/summary.txt
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	echo "flat: timing $(1) in $(mode) mode at the $(corner) corner"; start=$$(date +%s); \
	$(call flat_session,$(1),$(mode),$(corner),$(2),$(3),$(foreach tile,$(5),$(tile) $(4)),$(5),$(6)) || \
		{ echo "flat: the $(mode) $(corner) session failed, see $(6)/$(mode)_$(corner).log"; failed=1; }; \
	grep '^flat ' $(6)/$(mode)_$(corner).log | tee -a $(6)/summary.txt; \
	echo "flat: $(mode) $(corner) took $$(( $$(date +%s) - start )) s"; \
	for key in $(call flat_keys,$(5)); do \
		grep -q "^flat $(mode) $(corner) $${key/./ } " $(6)/summary.txt || \
			{ echo "flat: $(mode) $(corner) printed no $${key/./ } line"; failed=1; }; \
	done;)) \
	if ! awk '$$4 ~ /^(top_to_tile|tile_to_tile|tile_to_top)$$/ && ($$6 == "none" || $$8 == "none" || $$6 < 0 || $$8 < 0) \
		{ print "flat: " $$2 " " $$3 " " $$4 " has negative slack or no path"; missed++ } END { exit missed > 0 }' \
		$(6)/summary.txt; then failed=1; fi; \
	if [ $$failed -ne 0 ]; then echo "FLAT TIMING FAIL"; exit 1; fi; \
	echo "FLAT TIMING PASS"
endef

FLAT_SLICE_INPUTS := build/dbf_tile/final.v build/dbf_tile/final.spef build/dbf_slice/final.v build/dbf_slice/final.spef
FLAT_SLICE_NETLISTS := build/dbf_tile/final.v build/dbf_slice/final.v

.PHONY: flat-timing flat-timing-tile flat-timing-bad

# The slice with its four tiles, each tile's parasitics read under its instance
flat-timing: $(FLAT_SLICE_INPUTS) $(FLAT_SCRIPT)
	$(call flat_runs,dbf_slice,$(FLAT_SLICE_NETLISTS),build/dbf_slice/final.spef,build/dbf_tile/final.spef,$(FLAT_TILES),$(FLAT_OUT)/dbf_slice)

# The tile alone in its own modes, with no boundary to cross
flat-timing-tile: build/dbf_tile/final.v build/dbf_tile/final.spef $(FLAT_SCRIPT)
	$(call flat_runs,dbf_tile,build/dbf_tile/final.v,build/dbf_tile/final.spef,,,$(FLAT_OUT)/dbf_tile)

# Leave out the parasitics of u_tile2; the session must stop on its unannotated nets
flat-timing-bad: $(FLAT_SLICE_INPUTS) $(FLAT_SCRIPT)
	@mkdir -p $(FLAT_OUT)/bad
	@echo "flat: timing dbf_slice without the parasitics of u_tile2"
	@status=0; $(call flat_session,dbf_slice,func,slow,$(FLAT_SLICE_NETLISTS),build/dbf_slice/final.spef,\
		$(foreach tile,$(filter-out u_tile2,$(FLAT_TILES)),$(tile) build/dbf_tile/final.spef),$(FLAT_TILES),$(FLAT_OUT)/bad) \
		|| status=$$?; \
	grep '^flat .* unannotated' $(FLAT_OUT)/bad/func_slow.log; \
	if [ $$status -ne 0 ] && grep -Eq '^flat func slow unannotated u_tile2 [1-9]' $(FLAT_OUT)/bad/func_slow.log; then \
		echo "flat: the run without u_tile2's parasitics failed, as expected"; \
	else echo "flat: the run without u_tile2's parasitics gave status $$status, not a failure on u_tile2"; exit 1; fi

# Lead of each SRAM's clock over the registers that capture its outputs, on the routed slice. Pair 6's four clock
# pins lead by 0.248 ns, 2 ps short of the flow's aim, because the clock tree stage hangs the SRAM clock buffers on
# estimated wires; the check lists those misses by pin and figure and fails on any other.
DBF_SLICE_LEAD_LISTED := $(foreach side,east west,$(foreach pin,A_CLK B_CLK,g_channel[6].u_channel.u_ram_$(side).u_sram/$(pin):0.248))
.PHONY: dbf_slice-sram-clock sram-clock-listing-bad
dbf_slice-sram-clock: $(dbf_slice_BUILD)/final.spef scripts/sram_clock_lead.tcl
	@SRAM_LEAD_LISTED='$(DBF_SLICE_LEAD_LISTED)' \
		$(call run_layout,dbf_slice,$(dbf_slice_BUILD),$(dbf_slice_SDC),scripts/sram_clock_lead.tcl,sram_clock_lead)
	@grep '^sram_clock_lead\|^SRAM CLOCK LEAD' $(dbf_slice_BUILD)/sram_clock_lead.out | tee $(dbf_slice_BUILD)/sram_clock_lead.txt

# The same check with one of the listed misses at another figure must fail
SRAM_LEAD_BAD := build/sram_clock_bad
sram-clock-listing-bad: $(dbf_slice_BUILD)/final.spef scripts/sram_clock_lead.tcl
	@mkdir -p $(SRAM_LEAD_BAD)
	@status=0; SRAM_LEAD_LISTED='$(patsubst %/A_CLK:0.248,%/A_CLK:0.249,$(DBF_SLICE_LEAD_LISTED))' \
		$(call run_timing,dbf_slice,$(dbf_slice_BUILD),$(dbf_slice_SDC),scripts/sram_clock_lead.tcl,) \
		> $(SRAM_LEAD_BAD)/listing.log 2>&1 || status=$$?; \
	grep '^sram_clock_lead: \|^SRAM CLOCK LEAD' $(SRAM_LEAD_BAD)/listing.log; \
	if [ $$status -ne 0 ] && grep -q '^SRAM CLOCK LEAD FAIL$$' $(SRAM_LEAD_BAD)/listing.log \
		&& grep -q 'u_ram_east.u_sram/A_CLK at 0.249 ns does not occur' $(SRAM_LEAD_BAD)/listing.log; then \
		echo "sram-clock: a listed miss at another figure failed the check, as expected"; \
	else echo "sram-clock: the check gave $$status with a listed miss at another figure"; exit 1; fi

# Congestion picture of a level after global routing, with the LEFs of its cells and macros:
# make congestion-picture LEVEL=dbf_slice LEFS="..."
CONGESTION_SCRIPT := scripts/congestion_picture.py
LEFS ?= $(CELL_LEFS) $(SLICE_MACRO_LEFS)

.PHONY: congestion-picture congestion-picture-bad

congestion-picture: $(CONGESTION_SCRIPT)
	@test -n "$(LEVEL)" || { echo "congestion: give LEVEL, a folder under build/"; exit 1; }
	@echo "congestion: drawing the global route congestion of build/$(LEVEL)"
	@$(KLAYOUT) -zz -r $(CONGESTION_SCRIPT) -rd def_file=build/$(LEVEL)/6_1_groute.def \
		-rd report=build/$(LEVEL)/6_1_groute_congestion.rpt -rd lefs="$(LEFS)" \
		-rd png=build/$(LEVEL)/6_1_groute_congestion.png

# Draw the small slice case with a report whose last bbox line is mangled; the script must stop on that line
CONGESTION_BAD_OUT := build/congestion_bad
congestion-picture-bad: $(CONGESTION_SCRIPT) tests/cases/congestion_bad.rpt tests/cases/floorplan_bad_slice.def
	@mkdir -p $(CONGESTION_BAD_OUT) && rm -f $(CONGESTION_BAD_OUT)/congestion.png
	@echo "congestion: drawing tests/cases/congestion_bad.rpt, which must fail on line 12"
	@status=0; $(KLAYOUT) -zz -r $(CONGESTION_SCRIPT) -rd def_file=tests/cases/floorplan_bad_slice.def \
		-rd report=tests/cases/congestion_bad.rpt -rd png=$(CONGESTION_BAD_OUT)/congestion.png \
		-rd lefs="$(CELL_LEFS) $(SRAM_VIEWS)/lef/$(SRAM_NAME).lef tests/cases/floorplan_bad_slice_tile.lef" \
		> $(CONGESTION_BAD_OUT)/congestion.log 2>&1 || status=$$?; \
	cat $(CONGESTION_BAD_OUT)/congestion.log; \
	if [ $$status -ne 0 ] && grep -q "^flow: tests/cases/congestion_bad.rpt:12: cannot read 'bbox" \
		$(CONGESTION_BAD_OUT)/congestion.log && [ ! -e $(CONGESTION_BAD_OUT)/congestion.png ]; then \
		echo "congestion: the mangled bbox line stopped the picture, as expected"; \
	else echo "congestion: the bad report gave status $$status, not a stop on its line 12"; exit 1; fi
