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

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
LEVELS := dbf_tile dbf_slice
# Sign-off configurations: both levels of release 1.0, release 1.1's slice, built by ECO on release 1.0's, both
# levels of release 1.2, the 166.7 MHz grade, whose slice reads its tile's run, and both levels of release 1.3, the
# low-power build, whose slice reads its tile's run too
SIGNOFF_CONFIGS := $(LEVELS) dbf_slice_eco dbf_tile_167 dbf_slice_167 dbf_tile_lp dbf_slice_lp
ROUTED_CONFIGS := $(LEVELS) dbf_tile_167 dbf_slice_167 dbf_tile_lp dbf_slice_lp

.PHONY: all layout handoff ci signoff clean

# Both levels to GDS, the tile first because the slice reads its views
all: layout

layout: dbf_tile-final dbf_tile-views dbf_slice-final

# Testbench, coverage and mutants in sign-off, for every configuration side by side. Release 1.1's configuration
# includes the ECO's list of removed cells, so the ECO is built first.
.PHONY: function-signoff
function-signoff: eco-src lp-src $(ECO_BUILD)/frozen_except.toml
	@mkdir -p build/signoff
	@status=0; \
	for level in $(SIGNOFF_CONFIGS); do \
		$(SIGNOFF) run -j 4 signoff/$$level.toml --only lock,design,bench,coverage,mutants \
			--out build/signoff/$$level.function > build/signoff/$$level.function.log 2>&1 & \
	done; \
	for level in $(SIGNOFF_CONFIGS); do wait -n || status=1; done; \
	for level in $(SIGNOFF_CONFIGS); do cat build/signoff/$$level.function.log; done; \
	exit $$status

# Constraints and taps of each placed level, and of the grade's levels after their timing ECOs
.PHONY: early
early: dbf_tile-place dbf_slice-place grade-tile-eco grade-slice-eco lp-eco
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/dbf_tile.toml --early build/dbf_tile/4_place.def --out build/signoff/dbf_tile.early
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/dbf_slice.toml --early build/dbf_slice/4_place.def --out build/signoff/dbf_slice.early
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/dbf_tile_167.toml --early $(GRADE_TILE)/8_eco.def --out build/signoff/dbf_tile_167.early
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/dbf_slice_167.toml --early $(GRADE_SLICE)/8_eco.def --out build/signoff/dbf_slice_167.early
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/dbf_tile_lp.toml --early $(LP_TILE)/8_eco.def --out build/signoff/dbf_tile_lp.early
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/dbf_slice_lp.toml --early $(LP_SLICE)/8_eco.def --out build/signoff/dbf_slice_lp.early

# Slack, routing, macros and grid of each routed level of releases 1.0, 1.2 and 1.3, side by side; a miss that
# signoff/pending does not list fails
.PHONY: routed-signoff
routed-signoff: layout grade lp-layout
	@mkdir -p build/signoff
	@status=0; \
	for level in $(ROUTED_CONFIGS); do \
		$(SIGNOFF) run -j 4 signoff/$$level.toml --only slack,routing,antenna,macros,grid,placement \
			--out build/signoff/$$level.routed > build/signoff/$$level.routed.log 2>&1 & \
	done; \
	for level in $(ROUTED_CONFIGS); do wait -n || status=1; done; \
	for level in $(ROUTED_CONFIGS); do cat build/signoff/$$level.routed.log; done; \
	exit $$status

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
.PHONY: bad-inputs
bad-inputs: check-floorplan-bad reset-query-bad check-pipeline-bad check-equivalence-bad \
	dbf_tile-scan-shift-bad dbf_slice-scan-shift-bad flat-timing-bad bench-stage-bad handoff-check-bad eco-bad-inputs \
	grade-bad-inputs lp-bad-inputs lp-handoff-check-bad lp-toggles-bad cancel-bad-inputs cancel-handoff-check-bad

# Release 1.1: the patched copy, the tile's check, the ECO on release 1.0's routed slice, and the table of removed
# cells that its sign-off reads
.PHONY: eco
eco: eco-src eco-tile-check eco-final build/dbf_slice_eco/frozen_except.toml

# Everything that a landing must pass
CI_STEPS := model cases-check eco-model eco-cases-check function-signoff bench-sim layout eco eco-checks-routed grade grade-checks-routed \
	lp-eco early routed-signoff dbf_tile-checks-routed dbf_slice-checks-routed lp-checks-routed lp-bench-sim \
	dbf_tile-checks dbf_slice-checks dbf_tile-equivalence-final dbf_slice-equivalence-final \
	dbf_tile-scan-shift dbf_slice-scan-shift flat-timing reset-query dbf_slice-sram-clock handoff bad-inputs
ci: $(CI_STEPS)

# The same steps one after another, each timed, for the run record of CI's time
.PHONY: ci-timing
ci-timing:
	scripts/time_steps.sh $(CI_STEPS)

# The project's own checks on the built levels, beside sign-off
OWN_CHECKS := bench-sim dbf_tile-checks dbf_slice-checks dbf_tile-checks-routed dbf_slice-checks-routed \
	dbf_tile-scan-shift dbf_slice-scan-shift flat-timing reset-query dbf_tile-equivalence-final \
	dbf_slice-equivalence-final dbf_slice-sram-clock eco-checks eco-bench-sim eco-bench-lanes1 \
	grade-checks grade-bench-sim grade-bench-lanes1 lp-checks

# Every check of the sign-off command at both levels, the tile first, then the project's own checks. Each
# step runs even when one before it fails, and the verdict lines of all of them close the log.
SIGNOFF_LOG := build/signoff/signoff.log
.PHONY: own-checks
own-checks: $(OWN_CHECKS)

signoff: layout eco grade lp-layout lp-src
	@mkdir -p build/signoff
	@status=0; \
	for level in $(SIGNOFF_CONFIGS); do \
		$(SIGNOFF) run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/$$level.toml --out build/signoff/$$level \
			> build/signoff/$$level.log 2>&1 || status=1; \
		tail -1 build/signoff/$$level.log; \
	done; \
	$(MAKE) --no-print-directory -k own-checks > build/signoff/own_checks.log 2>&1 || status=1; \
	{ for level in $(SIGNOFF_CONFIGS); do tail -1 build/signoff/$$level.log; done; \
	  grep -hE '^(FLOORPLAN|STAGE SPREAD|REGISTER FANOUT|SCAN SHIFT|FLAT TIMING|SRAM CLOCK LEAD) |^reset_query: async|^sram_clock_lead:|Verdict:|^bench: .* (pass|FAIL)' \
		build/signoff/own_checks.log; } | tee $(SIGNOFF_LOG); \
	if [ $$status -ne 0 ]; then echo "signoff: a step failed, see build/signoff/"; fi; \
	exit $$status

clean:
	rm -rf build/*
