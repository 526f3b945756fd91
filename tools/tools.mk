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
	SYNTH_RESETS="$(6)" SYNTH_MACRO_LIBS="$(7)" SYNTH_BLACKBOXES="$(8)" SYNTH_THREADS=$(TOOL_THREADS) \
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
