# Release 1.3: a low-power build of release 1.1's slice at 150 MHz, with spare cells, in the same slot

LP_DIR := build/lowpower
LP_SRC := $(LP_DIR)/src
LP_PATCHES := lowpower/tile_workload.patch

.PHONY: lp-src

# Release 1.1's patched copy, with release 1.3's patches applied after release 1.1's. The copy is rewritten only
# where a file's content changes, so the stages after it see the same content.
$(LP_DIR)/src.stamp: $(ECO_PATCH) $(ECO_BASE_FILES) $(LP_PATCHES) lowpower/lowpower.mk FORCE
	$(write_stamp)

$(LP_SRC)/patched: $(LP_DIR)/src.stamp $(ECO_SRC)/patched
	@echo "lowpower: applying $(LP_PATCHES) to a copy of release 1.1"
	@rm -rf $(LP_SRC).new && mkdir -p $(LP_SRC).new
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(LP_SRC).new/
	@rm -rf $(LP_SRC).new/model/__pycache__
	@for patch in $(LP_PATCHES); do patch -d $(LP_SRC).new -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	@if [ -d $(LP_SRC) ]; then \
		for file in $$(cd $(LP_SRC).new && find . -type f); do \
			cmp -s $(LP_SRC).new/$$file $(LP_SRC)/$$file || { mkdir -p $$(dirname $(LP_SRC)/$$file); cp $(LP_SRC).new/$$file $(LP_SRC)/$$file; }; \
		done; rm -rf $(LP_SRC).new; \
	else mv $(LP_SRC).new $(LP_SRC); fi
	@touch $@

LP_TILE_DESIGN := designs/dbf_tile_lp.json
LP_SLICE_DESIGN := designs/dbf_slice_lp.json
LP_DESIGN_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(f for d in ("$(LP_TILE_DESIGN)", "$(LP_SLICE_DESIGN)") \
	for f in json.load(open(d))["files"] + json.load(open(d))["bench"]["files"]))')
$(sort $(LP_DESIGN_FILES)): $(LP_SRC)/patched ;

lp-src: $(LP_SRC)/patched
include lowpower/layout.mk
include lowpower/checks.mk
include lowpower/handoff.mk
include lowpower/toggles.mk
