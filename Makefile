# Peridotite-DBF build

SHELL := /bin/bash
.DEFAULT_GOAL := all
PYTHON ?= python3

include tools/tools.mk
include flow/flow.mk
include model/model.mk
include tb/tb.mk
include scripts/scripts.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

.PHONY: all ci bench-signoff early signoff clean

all: dbf_tile-place

# Testbench and its checks in sign-off, one output folder each
bench-signoff:
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/dbf_slice.toml --only lock,design,bench --out build/signoff/dbf_slice.bench
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/dbf_tile.toml --only lock,design,bench --out build/signoff/dbf_tile.bench

# Constraints of each placed level
early: dbf_tile-place
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/dbf_tile.toml --early build/dbf_tile/4_place.def --out build/signoff/dbf_tile.early

# No asynchronously reset flip-flop may reach an SRAM input
.PHONY: reset-query reset-query-bad
reset-query: build/dbf_tile/1_synth.v build/dbf_slice/1_synth.v
	$(PYTHON) scripts/reset_query.py build/dbf_tile/1_synth.v
	$(PYTHON) scripts/reset_query.py build/dbf_slice/1_synth.v

reset-query-bad:
	@if $(PYTHON) scripts/reset_query.py tests/cases/reset_query_bad.v; then \
		echo "reset-query: the bad netlist passed"; exit 1; \
		else echo "reset-query: the bad netlist failed, as expected"; fi

# Everything that a landing must pass
ci: model cases-check check-floorplan-bad reset-query-bad bench-signoff dbf_tile-place dbf_tile-checks check-pipeline-bad early

clean:
	rm -rf build/*
