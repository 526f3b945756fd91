# Peridotite-DBF build

SHELL := /bin/bash
.DEFAULT_GOAL := all
PYTHON ?= python3

include tools/tools.mk
include flow/flow.mk
include model/model.mk
include tb/tb.mk
include scripts/scripts.mk
include scripts/handoff.mk
include eco/eco.mk
include grade/grade.mk
include grade/checks.mk
include grade/handoff.mk
include lowpower/lowpower.mk
include cancel/cancel.mk
include onelane/onelane.mk
include singleport/singleport.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
LEVELS := dbf_tile dbf_slice
# Sign-off configurations: both levels of release 1.0, release 1.1's slice, built by ECO on release 1.0's, both
# levels of release 1.2, the 166.7 MHz grade, whose slice reads its tile's run, both levels of release 1.3, the
# low-power build, whose slice reads its tile's run too, release 1.4's slice, which reads release 1.3's tile run, and
# both levels of release 1.5, the one-lane derivative, whose slice reads its tile's run, and both levels of release
# 1.6, the single-port derivative, whose slice reads its tile's run too
SIGNOFF_CONFIGS := $(LEVELS) dbf_slice_eco dbf_tile_167 dbf_slice_167 dbf_tile_lp dbf_slice_lp dbf_slice_cancel \
	dbf_tile_l1 dbf_slice_l1 dbf_tile_sp dbf_slice_sp
ROUTED_CONFIGS := $(LEVELS) dbf_tile_167 dbf_slice_167 dbf_tile_lp dbf_slice_lp dbf_slice_cancel dbf_tile_l1 dbf_slice_l1 \
	dbf_tile_sp dbf_slice_sp

# What CI checks of the sign-off command: release 1.0's levels, which its flow builds at full size, the levels of
# release 1.4, release 1.3's tile and the swap-cancel slice, and both levels of releases 1.5 and 1.6, built afresh.
# Releases 1.1 to 1.3 are released ECOs with locked sources, whose slice RTL and bench release 1.4 patches, so make
# signoff rebuilds and checks them in full.
CI_CONFIGS := dbf_tile dbf_slice dbf_tile_lp dbf_slice_cancel dbf_tile_l1 dbf_slice_l1 dbf_tile_sp dbf_slice_sp
CI_CORES ?= 2
CI_JOBS ?= 4

.PHONY: all layout handoff ci signoff clean

# Both levels to GDS, the tile first because the slice reads its views
all: layout

layout: dbf_tile-final dbf_tile-views dbf_slice-final

# Testbench, coverage and mutants in sign-off, each configuration of CI a job of its own
.PHONY: function-signoff
function-signoff: $(addprefix function-,$(CI_CONFIGS))

function-%: eco-src lp-src cancel-src l1-src sp-src
	@mkdir -p build/signoff
	@status=0; $(SIGNOFF) run -j $(CI_CORES) signoff/$*.toml --only lock,design,bench,coverage,mutants \
		--out build/signoff/$*.function > build/signoff/$*.function.log 2>&1 || status=1; \
	cat build/signoff/$*.function.log; exit $$status

# Constraints and taps of every level: on the database that CI places, or else on the level's synthesized netlist
# (release 1.2's levels, whose timing ECOs make signoff builds)
EARLY_LEVELS := dbf_tile dbf_slice dbf_slice_eco dbf_tile_167 dbf_slice_167 dbf_tile_lp dbf_slice_lp dbf_slice_cancel \
	dbf_tile_l1 dbf_slice_l1 dbf_tile_sp dbf_slice_sp
early_input_dbf_tile := build/dbf_tile/4_place.def
early_input_dbf_slice := build/dbf_slice/4_place.def
early_input_dbf_slice_eco := $(ECO_BUILD)/8_eco.def
early_input_dbf_tile_167 := build/dbf_tile/1_synth.v
early_input_dbf_slice_167 := $(ECO_BUILD)/1_synth.v
early_input_dbf_tile_lp := $(LP_TILE)/8_eco.def
early_input_dbf_slice_lp := $(LP_SLICE)/8_eco.def
early_input_dbf_slice_cancel := $(CANCEL_BUILD)/8_cancel.def
early_input_dbf_tile_l1 := build/dbf_tile_l1_base/4_place.def
early_input_dbf_slice_l1 := build/dbf_slice_l1_base/4_place.def
early_input_dbf_tile_sp := build/dbf_tile_sp_base/4_place.def
early_input_dbf_slice_sp := build/dbf_slice_sp_base/4_place.def

.PHONY: early $(addprefix early-,$(EARLY_LEVELS))
early: $(addprefix early-,$(EARLY_LEVELS))

$(foreach level,$(EARLY_LEVELS),$(eval early-$(level): $(early_input_$(level))))
# Release 1.1's configuration includes the ECO's list of removed cells
early-dbf_slice_eco: $(ECO_BUILD)/frozen_except.toml
# The grade's slice reads the grade tile's views where they stand, so they are built first
early-dbf_slice_167: $(GRADE_TILE_VIEWS)
$(addprefix early-,$(EARLY_LEVELS)): early-%: eco-src lp-src cancel-src l1-src sp-src
	@mkdir -p build/signoff
	@status=0; $(SIGNOFF) run -j $(CI_CORES) signoff/$*.toml --early $(early_input_$*) --out build/signoff/$*.early \
		> build/signoff/$*.early.log 2>&1 || status=1; cat build/signoff/$*.early.log; exit $$status

# Slack, routing, macros and grid of each routed level, each a job of its own; a miss that signoff/pending does not
# list fails. Release 1.4's slice is also held to its start by the frozen check.
.PHONY: routed-signoff
routed-signoff: $(addprefix routed-,$(CI_CONFIGS))

routed-dbf_tile: dbf_tile-final
routed-dbf_slice: dbf_slice-final
routed-dbf_tile_167: grade-tile
routed-dbf_slice_167: grade-slice
routed-dbf_tile_lp: lp-tile
routed-dbf_slice_lp: lp-slice lp-tile-views
routed-dbf_slice_cancel: cancel-layout lp-tile-views lp-slice
routed-dbf_tile_l1: l1-tile
routed-dbf_slice_l1: l1-slice l1-tile-views l1-frozen-start
routed-dbf_tile_sp: sp-tile
routed-dbf_slice_sp: sp-slice sp-tile-views sp-frozen-start
routed_checks = slack,routing,antenna,macros,grid,placement$(if $(filter dbf_slice_cancel dbf_slice_l1 dbf_slice_sp,$(1)),$(comma)frozen)
$(addprefix routed-,$(ROUTED_CONFIGS)): routed-%:
	@mkdir -p build/signoff
	@status=0; $(SIGNOFF) run -j $(CI_CORES) signoff/$*.toml --only $(call routed_checks,$*) \
		--out build/signoff/$*.routed > build/signoff/$*.routed.log 2>&1 || status=1; \
	cat build/signoff/$*.routed.log; exit $$status

# No asynchronously reset flip-flop may reach an SRAM input
.PHONY: reset-query reset-query-bad
reset-query: build/dbf_tile/final.v build/dbf_slice/final.v
	$(PYTHON) scripts/reset_query.py build/dbf_tile/final.v
	$(PYTHON) scripts/reset_query.py build/dbf_slice/final.v

reset-query-bad:
	@if $(PYTHON) scripts/reset_query.py tests/cases/reset_query_bad.v; then \
		echo "reset-query: the bad netlist passed"; exit 1; \
		else echo "reset-query: the bad netlist failed, as expected"; fi

# Own checks shown to fail on a bad input
BAD_INPUTS := check-floorplan-bad reset-query-bad check-pipeline-bad check-equivalence-bad \
	dbf_tile-scan-shift-bad dbf_slice-scan-shift-bad flat-timing-bad bench-stage-bad handoff-check-bad eco-bad-inputs \
	grade-bad-inputs lp-bad-inputs lp-handoff-check-bad lp-toggles-bad cancel-bad-inputs cancel-handoff-check-bad \
	l1-bad-inputs l1-sram-duty-bad l1-equivalence-bad congestion-picture-bad l1-handoff-check-bad sp-bad-inputs \
	sp-handoff-check-bad sp-lanes2-stop sp-sram-duty-bad sram-clock-listing-bad handoff-rules-bad
.PHONY: bad-inputs
bad-inputs: $(BAD_INPUTS)

# Release 1.1: the patched copy, the tile's check, the ECO on release 1.0's routed slice, and the table of removed
# cells that its sign-off reads
.PHONY: eco
eco: eco-src eco-tile-check eco-final build/dbf_slice_eco/frozen_except.toml

# Everything that a landing must pass. The steps run side by side as make's jobs, at most four at a time, each
# tool run at its own fixed thread count, so that results repeat, and each job's output is printed when it ends.
# make counts jobs, not threads, so the thread counts are chosen to keep the sum within the machine's 15 cores: one
# job runs the models and benches and then the builds (the simulator at 4 threads, the layout at 8), and the
# function checks of the four configurations, the longest first, take the other three at 2 threads each. Once the
# builds end, the checks of the built levels follow: the project's own checks in one job, one after another,
# because they share build folders and the content stamps of the stages, which only one make may rewrite at a
# time, and the sign-off runs beside them, which read only what the builds wrote.
CI_BUILDS := layout eco-layout $(ECO_BUILD)/frozen_except.toml lp-layout cancel-layout cancel-synth l1-layout \
	l1-frozen-start sp-layout sp-frozen-start
CI_MODELS := model cases-check eco-model eco-cases-check cancel-model cancel-cases-check bench-sim lp-bench-sim \
	cancel-bench-sim l1-model l1-cases-check l1-bench l1-bench-sim l1-equivalence-lanes2 sp-bench sp-bench-sim
CI_OWN_CHECKS := dbf_tile-checks dbf_slice-checks dbf_tile-checks-routed dbf_slice-checks-routed lp-checks-routed \
	cancel-checks-routed dbf_tile-equivalence-final dbf_slice-equivalence-final lp-equivalence-final \
	cancel-equivalence-final dbf_tile-scan-shift dbf_slice-scan-shift cancel-scan-shift flat-timing cancel-flat-timing \
	reset-query cancel-reset-query dbf_slice-sram-clock cancel-sram-clock cancel-handoff l1-checks sp-checks
CI_STEPS := $(CI_MODELS) $(addprefix function-,$(CI_CONFIGS)) $(CI_BUILDS) $(addprefix ci-early-,$(EARLY_LEVELS)) \
	routed-signoff $(CI_OWN_CHECKS) ci-bad-inputs
# The function checks, the longest first
CI_FUNCTION := function-dbf_slice_cancel function-dbf_slice_sp function-dbf_slice_l1 function-dbf_slice function-dbf_tile_l1 \
	function-dbf_tile_sp function-dbf_tile_lp function-dbf_tile
.PHONY: ci-steps ci-builds ci-checks ci-own-checks

ci:
	@$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target ci-steps

# ci-checks comes first, so that its builds take the first job
ci-steps: ci-checks $(CI_FUNCTION)

ci-builds: eco-src lp-src cancel-src l1-src sp-src
	@$(MAKE) --no-print-directory -j1 $(CI_MODELS) $(CI_BUILDS)

ci-checks: ci-builds
	@$(MAKE) --no-print-directory ci-own-checks $(addprefix ci-routed-,$(CI_CONFIGS)) $(addprefix ci-early-,$(EARLY_LEVELS))

ci-own-checks:
	@$(MAKE) --no-print-directory -j1 $(CI_OWN_CHECKS) ci-bad-inputs

# The sign-off runs of CI on what the builds wrote, without make's prerequisites
$(addprefix ci-early-,$(EARLY_LEVELS)): ci-early-%:
	@mkdir -p build/signoff
	@status=0; $(SIGNOFF) run -j $(CI_CORES) signoff/$*.toml --early $(early_input_$*) --out build/signoff/$*.early \
		> build/signoff/$*.early.log 2>&1 || status=1; cat build/signoff/$*.early.log; exit $$status

$(addprefix ci-routed-,$(CI_CONFIGS)): ci-routed-%:
	@mkdir -p build/signoff
	@status=0; $(SIGNOFF) run -j $(CI_CORES) signoff/$*.toml --only $(call routed_checks,$*) \
		--out build/signoff/$*.routed > build/signoff/$*.routed.log 2>&1 || status=1; \
	cat build/signoff/$*.routed.log; exit $$status

# The same steps one after another, each timed, for the run record of CI's time
.PHONY: ci-timing
ci-timing:
	scripts/time_steps.sh $(CI_STEPS)

# Own checks on bad inputs that CI runs, within the groups above; those that need release 1.2's build or the
# hand-off views of releases 1.0 to 1.3 run in make signoff
CI_BAD_INPUTS := check-floorplan-bad reset-query-bad check-pipeline-bad check-equivalence-bad dbf_tile-scan-shift-bad \
	dbf_slice-scan-shift-bad flat-timing-bad bench-stage-bad eco-bad-inputs lp-bad-inputs lp-toggles-bad \
	cancel-bad-inputs cancel-handoff-check-bad l1-bad-inputs l1-sram-duty-bad l1-equivalence-bad congestion-picture-bad \
	sp-bad-inputs sp-lanes2-stop sp-sram-duty-bad sram-clock-listing-bad handoff-rules-bad
SIGNOFF_BAD_INPUTS := $(filter-out $(CI_BAD_INPUTS),$(BAD_INPUTS))
.PHONY: ci-bad-inputs
ci-bad-inputs: $(CI_BAD_INPUTS)

# The project's own checks on the built levels, beside sign-off, with the bad inputs that CI leaves out
OWN_CHECKS := bench-sim dbf_tile-checks dbf_slice-checks dbf_tile-checks-routed dbf_slice-checks-routed \
	dbf_tile-scan-shift dbf_slice-scan-shift flat-timing reset-query dbf_tile-equivalence-final \
	dbf_slice-equivalence-final dbf_slice-sram-clock eco-checks eco-bench-sim eco-bench-lanes1 \
	grade-checks grade-bench-sim grade-bench-lanes1 lp-checks cancel-checks cancel-bench-lanes1 l1-checks l1-bench \
	l1-bench-sim l1-equivalence-lanes2 l1-sram-duty sp-checks sp-bench sp-bench-sim sp-sram-duty $(SIGNOFF_BAD_INPUTS)

# Every check of the sign-off command at both levels, the tile first, then the project's own checks. Each
# step runs even when one before it fails, and the verdict lines of all of them close the log.
SIGNOFF_LOG := build/signoff/signoff.log
.PHONY: own-checks
own-checks: $(OWN_CHECKS)

signoff: layout eco grade lp-layout lp-src cancel-layout cancel-synth cancel-src l1-layout l1-src l1-frozen-start \
	sp-layout sp-src sp-frozen-start
	@mkdir -p build/signoff
	@status=0; \
	for level in $(SIGNOFF_CONFIGS); do \
		$(SIGNOFF) run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/$$level.toml --out build/signoff/$$level \
			> build/signoff/$$level.log 2>&1 || status=1; \
		tail -1 build/signoff/$$level.log; \
	done; \
	$(MAKE) --no-print-directory -k own-checks > build/signoff/own_checks.log 2>&1 || status=1; \
	{ for level in $(SIGNOFF_CONFIGS); do tail -1 build/signoff/$$level.log; done; \
	  grep -hE '^(FLOORPLAN|STAGE SPREAD|REGISTER FANOUT|SCAN SHIFT|FLAT TIMING|SRAM CLOCK LEAD) |^LISTED MISS |^reset_query: async|^sram_clock_lead:|Verdict:|^bench: .* (pass|FAIL)|, as expected$$' \
		build/signoff/own_checks.log; } | tee $(SIGNOFF_LOG); \
	if [ $$status -ne 0 ]; then echo "signoff: a step failed, see build/signoff/"; fi; \
	exit $$status

clean:
	rm -rf build/*
