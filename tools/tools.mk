# Tool commands

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
TOOL_THREADS ?= 8
SIGNOFF_DIR ?= /opt/signoff
PLATFORM_RC ?= $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Versions, so that a new tool release rebuilds every stage
TOOL_VERSIONS = $(shell $(GATESYN) --version; $(LAYPNR) --version)

# Synthesis: $(call run_synthesis,TOP,OUTDIR,FILES,SDC,CLOCKS,RESETS,MACRO_LIBS,BLACKBOXES)
run_synthesis = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_FILES="$(3)" SYNTH_SDC=$(4) SYNTH_CLOCKS="$(5)" \
	SYNTH_RESETS="$(6)" SYNTH_MACRO_LIBS="$(7)" SYNTH_BLACKBOXES="$(8)" SYNTH_LEFS="$(CELL_LEFS)" SYNTH_THREADS=$(TOOL_THREADS) \
	SIGNOFF_DIR=$(SIGNOFF_DIR) $(GATESYN) tools/synth.tcl > $(2)/1_synth.log 2>&1 \
	|| { tail -20 $(2)/1_synth.log; exit 1; }

# Layout stage: $(call run_layout,LEVEL,OUTDIR,SDC,SCRIPT,LOG)
run_layout = FLOW_LEVEL=$(1) FLOW_BUILD=$(2) FLOW_SDC=$(3) FLOW_THREADS=$(TOOL_THREADS) FLOW_RC=$(PLATFORM_RC) \
	$(LAYPNR) -threads $(TOOL_THREADS) -no_splash -exit -log $(2)/$(5).log $(4) > $(2)/$(5).out 2>&1 \
	|| { grep -E 'Error|ERROR' $(2)/$(5).out | tail -20; exit 1; }

# Timing script on a stage's database: $(call run_timing,LEVEL,OUTDIR,SDC,SCRIPT,DATABASE)
run_timing = FLOW_LEVEL=$(1) FLOW_BUILD=$(2) FLOW_SDC=$(3) FLOW_THREADS=$(TOOL_THREADS) FLOW_RC=$(PLATFORM_RC) \
	FLOW_DATABASE=$(5) $(LAYPNR) -threads $(TOOL_THREADS) -no_splash -exit $(4)

# Equivalence of the synthesized netlist, run from the real build folder: $(call run_equivalence,BUILD,LEVEL)
run_equivalence = cd $(realpath $(1)) && $(EQCHECK) --config $(2)/1_synth_eqcheck.yaml

# Equivalence of the final netlist with scan held off, run from the real build folder; the scan outputs leave
# the reference here and the netlist copy in the layout flow:
# $(call run_equivalence_final,BUILD,LEVEL,TOP,FILES,CLOCKS,MACRO_LIBS,BLACKBOXES[,DEFINES])
run_equivalence_final = $(GATESYN) ref --top $(3) --lib $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(addprefix --lib ,$(6)) $(addprefix --blackbox ,$(7)) $(addprefix -D ,$(8)) --remove-port scan_out \
	--findings $(1)/$(2)/final_ref.findings -o $(1)/$(2)/final_ref.v $(4) > $(1)/$(2)/final_ref.log 2>&1 \
	|| { tail -20 $(1)/$(2)/final_ref.log; exit 1; }; \
	{ echo "input_paths:"; \
	  echo "  - ['$(2)/final_ref.v', '$(2)/final_ref.v.boxes']"; \
	  echo "  - ['$(2)/final_equivalence.v', '$(2)/final_ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(3)'"; \
	  echo "verilog_design2_top: '$(3)'"; \
	  echo "liberty_files: [$(call comma_list,$(foreach lib,$(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(6),'$(realpath $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "clock: [$(call comma_list,$(5))]"; \
	  $(if $(word 2,$(5)),echo "control_rule: off";) \
	  echo "hints: ['$(2)/1_synth_stages']"; \
	  echo "report_json: '$(2)/final_eqcheck.json'"; \
	  echo "log_file: '$(2)/final_eqcheck.log'"; \
	  echo "budget_wall_s: 900"; } > $(1)/$(2)/final_eqcheck.yaml; \
	cd $(realpath $(1)) && $(EQCHECK) --config $(2)/final_eqcheck.yaml

# Equivalence of changed sources with the sources of an earlier release, register for register. The changed
# sources are synthesized with every register kept, and that netlist is proved equal to a reference of the
# earlier sources and to a reference of the changed sources themselves. Each job runs from the real folder above
# the output folder, because the checker wants every file that it reads in a folder below the one that it runs in:
# $(call run_equivalence_sources,OUTDIR,TOP,EARLIER_FILES,CHANGED_FILES,CLOCKS,MACRO_LIBS,BLACKBOXES,DEFINES)
EQUIVALENCE_THREADS ?= 4
equivalence_ref = $(GATESYN) ref --top $(2) --lib $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(addprefix --lib ,$(4)) $(addprefix --blackbox ,$(5)) $(addprefix -D ,$(6)) --findings $(1)/$(3).findings \
	-o $(1)/$(3).v $(7) > $(1)/$(3).log 2>&1 || { tail -20 $(1)/$(3).log; exit 1; }
run_equivalence_sources = mkdir -p $(1)/netlist; \
	$(call equivalence_ref,$(1),$(2),earlier,$(6),$(7),$(8),$(3)); \
	$(call equivalence_ref,$(1),$(2),changed,$(6),$(7),$(8),$(4)); \
	$(GATESYN) --top $(2) --lib $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(addprefix --lib ,$(6)) \
		$(addprefix --blackbox ,$(7)) $(addprefix -D ,$(8)) --registers keep --effort 1 --threads $(EQUIVALENCE_THREADS) \
		--stages $(1)/netlist/stages -o $(1)/netlist/netlist.v $(4) > $(1)/netlist.log 2>&1 || { tail -20 $(1)/netlist.log; exit 1; }; \
	for golden in earlier changed; do \
		{ echo "input_paths:"; \
		  echo "  - ['$(notdir $(1))/$$golden.v', '$(notdir $(1))/$$golden.v.boxes']"; \
		  echo "  - ['$(notdir $(1))/netlist/netlist.v', '$(notdir $(1))/$$golden.v.boxes']"; \
		  echo "verilog_design1_top: '$(2)'"; \
		  echo "verilog_design2_top: '$(2)'"; \
		  echo "liberty_files: [$(call comma_list,$(foreach lib,$(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(6),'$(realpath $(lib))'))]"; \
		  echo "mode: replace"; \
		  echo "golden_x: free"; \
		  echo "coarse_cells: true"; \
		  echo "clock: [$(call comma_list,$(5))]"; \
		  $(if $(word 2,$(5)),echo "control_rule: off";) \
		  echo "hints: ['$(notdir $(1))/netlist/stages']"; \
		  echo "report_json: '$(notdir $(1))/$${golden}_eqcheck.json'"; \
		  echo "log_file: '$(notdir $(1))/$${golden}_eqcheck.log'"; \
		  echo "threads: $(EQUIVALENCE_THREADS)"; \
		  echo "budget_wall_s: 900"; } > $(1)/$${golden}_eqcheck.yaml; \
		( cd "$$(realpath $(dir $(1)))" && $(EQCHECK) --config $(notdir $(1))/$${golden}_eqcheck.yaml ) || exit $$?; \
	done

# Report of one proof of run_equivalence_sources, which exists once the proof has run: $(call equivalence_report,OUTDIR,earlier|changed)
equivalence_report = $(1)/$(2)_eqcheck.json

# Words of a list joined by commas, for the job files
comma := ,
space := $(subst x,,x x)
comma_list = $(subst $(space),$(comma)$(space),$(strip $(1)))

# Simulation of a bench in four states: $(call SIM_RUN,FILELIST,TOP,PLUSARGS)
SIM_RUN = $(POPPY) sim -f $(1) --top $(2) --seed 1 --threads 4 --build-threads 4 $(3)

# The same with a value change dump of the whole design: $(call SIM_DUMP_RUN,FILELIST,TOP,DUMP,PLUSARGS)
SIM_DUMP_RUN = $(POPPY) sim -f $(1) --top $(2) --seed 1 --threads 4 --build-threads 4 -vcd $(3) $(4)

# Gate-level simulation with the cells' timing left out: $(call SIM_GATE_RUN,FILELIST,TOP)
SIM_GATE_RUN = $(POPPY) sim -nospecify -f $(1) --top $(2) --seed 1 --threads 4 --build-threads 4

# Flat timing of a level with its tiles, one corner a session: $(call run_flat_timing,SDC,SCRIPT)
FLAT_THREADS ?= 4
run_flat_timing = FLOW_SDC=$(1) timeout 900 $(LAYPNR) -threads $(FLAT_THREADS) -no_splash -exit $(2)

# Solver of the functional ECO's register comparison: a DIMACS file and a proof file, exit 10 or 20
ECO_SOLVER ?= $(EQCHECK) sat
