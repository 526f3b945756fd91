# Release 1.1: saturation count register, built as a functional ECO on release 1.0's routed slice

ECO_PATCH := eco/saturated.patch
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := designs/dbf_slice_eco.json
ECO_BASE_FILES := $(wildcard rtl/*.sv tb/*.sv model/*.py)
ECO_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["bench"]["files"]))')

.PHONY: eco-src

# Copy release 1.0's RTL, testbenches and model, and apply the patch to the copy. The copy is rewritten only when
# the patch or a copied file changes, so the stages after it see the same content.
$(ECO_DIR)/src.stamp: $(ECO_PATCH) $(ECO_BASE_FILES) eco/eco.mk FORCE
	$(write_stamp)

$(ECO_SRC)/patched: $(ECO_DIR)/src.stamp
	@echo "eco: applying $(ECO_PATCH) to a copy of release 1.0"
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	@cp -r rtl tb model $(ECO_SRC).new/
	@rm -rf $(ECO_SRC).new/model/__pycache__
	@patch -d $(ECO_SRC).new -p1 --no-backup-if-mismatch -s < $(ECO_PATCH)
	@if [ -d $(ECO_SRC) ]; then \
		for file in $$(cd $(ECO_SRC).new && find . -type f); do \
			cmp -s $(ECO_SRC).new/$$file $(ECO_SRC)/$$file || { mkdir -p $$(dirname $(ECO_SRC)/$$file); cp $(ECO_SRC).new/$$file $(ECO_SRC)/$$file; }; \
		done; rm -rf $(ECO_SRC).new; \
	else mv $(ECO_SRC).new $(ECO_SRC); fi
	@touch $@

$(ECO_RTL) $(ECO_BENCH_FILES): $(ECO_SRC)/patched ;

eco-src: $(ECO_SRC)/patched

include eco/function.mk
include eco/layout.mk
include eco/checks.mk
include eco/handoff.mk
