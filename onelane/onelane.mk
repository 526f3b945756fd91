# Release 1.5: a one-lane derivative of release 1.4, built afresh at both levels in a smaller outline

L1_DIR := build/onelane
L1_SRC := $(L1_DIR)/src
L1_PATCH := onelane/one_lane.patch
L1_TILE_DESIGN := designs/dbf_tile_l1.json
L1_SLICE_DESIGN := designs/dbf_slice_l1.json

.PHONY: l1-src

# Release 1.4's patched copy with the derivative's patch applied after it. The copy is rewritten only where a
# file's content changes, so the stages after it see the same content.
$(L1_DIR)/src.stamp: $(ECO_PATCH) $(ECO_BASE_FILES) $(LP_PATCHES) $(CANCEL_PATCH) $(L1_PATCH) onelane/onelane.mk FORCE
	$(write_stamp)

$(L1_SRC)/patched: $(L1_DIR)/src.stamp $(CANCEL_SRC)/patched
	@echo "onelane: applying $(L1_PATCH) to a copy of release 1.4"
	@rm -rf $(L1_SRC).new && mkdir -p $(L1_SRC).new
	@cp -r $(CANCEL_SRC)/rtl $(CANCEL_SRC)/tb $(CANCEL_SRC)/model $(L1_SRC).new/
	@rm -rf $(L1_SRC).new/model/__pycache__
	@patch -d $(L1_SRC).new -p1 --no-backup-if-mismatch -s < $(L1_PATCH)
	@if [ -d $(L1_SRC) ]; then \
		for file in $$(cd $(L1_SRC).new && find . -type f); do \
			cmp -s $(L1_SRC).new/$$file $(L1_SRC)/$$file || { mkdir -p $$(dirname $(L1_SRC)/$$file); cp $(L1_SRC).new/$$file $(L1_SRC)/$$file; }; \
		done; rm -rf $(L1_SRC).new; \
	else mv $(L1_SRC).new $(L1_SRC); fi
	@touch $@

l1-src: $(L1_SRC)/patched

# Sources of both levels and the defines that set one lane, as the design files give them
design_field = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(1)")); print($(2))')
L1_TILE_RTL := $(call design_field,$(L1_TILE_DESIGN)," ".join(d["files"]))
L1_SLICE_RTL := $(call design_field,$(L1_SLICE_DESIGN)," ".join(d["files"]))
L1_DEFINES := $(call design_field,$(L1_SLICE_DESIGN)," ".join(f"{k}={v}" for k, v in d["defines"].items()))

L1_DESIGN_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(f for d in ("$(L1_TILE_DESIGN)", "$(L1_SLICE_DESIGN)") \
	for f in json.load(open(d))["files"] + json.load(open(d))["bench"]["files"]))')
$(sort $(L1_DESIGN_FILES)): $(L1_SRC)/patched ;
include onelane/layout.mk
include onelane/function.mk
include onelane/checks.mk
include onelane/handoff.mk
include onelane/duty.mk
