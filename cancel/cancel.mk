# Release 1.4: swap cancel, a metal-only ECO on release 1.3's routed slice

CANCEL_DIR := build/cancel
CANCEL_SRC := $(CANCEL_DIR)/src
CANCEL_PATCH := cancel/swap_cancel.patch
CANCEL_DESIGN := designs/dbf_slice_cancel.json
CANCEL_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(CANCEL_DESIGN)"))["files"]))')

.PHONY: cancel-src

# Release 1.3's patched copy with release 1.4's patch applied after it. The copy is rewritten only where a file's
# content changes, so the stages after it see the same content.
$(CANCEL_DIR)/src.stamp: $(ECO_PATCH) $(ECO_BASE_FILES) $(LP_PATCHES) $(CANCEL_PATCH) cancel/cancel.mk FORCE
	$(write_stamp)

$(CANCEL_SRC)/patched: $(CANCEL_DIR)/src.stamp $(LP_SRC)/patched
	@echo "cancel: applying $(CANCEL_PATCH) to a copy of release 1.3"
	@rm -rf $(CANCEL_SRC).new && mkdir -p $(CANCEL_SRC).new
	@cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_SRC)/model $(CANCEL_SRC).new/
	@rm -rf $(CANCEL_SRC).new/model/__pycache__
	@patch -d $(CANCEL_SRC).new -p1 --no-backup-if-mismatch -s < $(CANCEL_PATCH)
	@if [ -d $(CANCEL_SRC) ]; then \
		for file in $$(cd $(CANCEL_SRC).new && find . -type f); do \
			cmp -s $(CANCEL_SRC).new/$$file $(CANCEL_SRC)/$$file || { mkdir -p $$(dirname $(CANCEL_SRC)/$$file); cp $(CANCEL_SRC).new/$$file $(CANCEL_SRC)/$$file; }; \
		done; rm -rf $(CANCEL_SRC).new; \
	else mv $(CANCEL_SRC).new $(CANCEL_SRC); fi
	@touch $@

cancel-src: $(CANCEL_SRC)/patched

CANCEL_DESIGN_FILES := $(shell $(PYTHON) -c 'import json; d = json.load(open("$(CANCEL_DESIGN)")); \
	print(" ".join(d["files"] + d["bench"]["files"]))')
$(sort $(CANCEL_DESIGN_FILES)): $(CANCEL_SRC)/patched ;
include cancel/function.mk
include cancel/layout.mk
include cancel/checks.mk
include cancel/handoff.mk
