# Release 1.6: single-port SRAMs in the one-lane derivative

SP_DIR := build/singleport
SP_SRC := $(SP_DIR)/src
SP_PATCH := singleport/single_port.patch
SP_TILE_DESIGN := designs/dbf_tile_sp.json
SP_SLICE_DESIGN := designs/dbf_slice_sp.json

# Single-port weight SRAM and its views
SP_SRAM_NAME := RM_IHPSG13_1P_256x64_c2_bm_bist
SP_SRAM_LIBS := $(addprefix $(SRAM_VIEWS)/lib/$(SP_SRAM_NAME)_,slow_1p08V_125C.lib typ_1p20V_25C.lib fast_1p32V_m55C.lib)
SP_SRAM_LEF := $(SRAM_VIEWS)/lef/$(SP_SRAM_NAME).lef
SP_SRAM_GDS := $(SRAM_VIEWS)/gds/$(SP_SRAM_NAME).gds
SP_BENCH_MODELS := $(KIT_REF)/sg13g2_sram/verilog/$(SP_SRAM_NAME).v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(filter %sg13g2_udp.v %sg13g2_stdcell.v,$(BENCH_MODELS))

.PHONY: sp-src

# Release 1.5's patched copy with the derivative's patch applied after it. The copy is rewritten only where a
# file's content changes, so the stages after it see the same content.
$(SP_DIR)/src.stamp: $(ECO_PATCH) $(ECO_BASE_FILES) $(LP_PATCHES) $(CANCEL_PATCH) $(L1_PATCH) $(SP_PATCH) \
		singleport/singleport.mk FORCE
	$(write_stamp)

$(SP_SRC)/patched: $(SP_DIR)/src.stamp $(L1_SRC)/patched
	@echo "singleport: applying $(SP_PATCH) to a copy of release 1.5"
	@rm -rf $(SP_SRC).new && mkdir -p $(SP_SRC).new
	@cp -r $(L1_SRC)/rtl $(L1_SRC)/tb $(L1_SRC)/model $(SP_SRC).new/
	@rm -rf $(SP_SRC).new/model/__pycache__
	@patch -d $(SP_SRC).new -p1 --no-backup-if-mismatch -s < $(SP_PATCH)
	@if [ -d $(SP_SRC) ]; then \
		for file in $$(cd $(SP_SRC).new && find . -type f); do \
			cmp -s $(SP_SRC).new/$$file $(SP_SRC)/$$file || { mkdir -p $$(dirname $(SP_SRC)/$$file); cp $(SP_SRC).new/$$file $(SP_SRC)/$$file; }; \
		done; rm -rf $(SP_SRC).new; \
	else mv $(SP_SRC).new $(SP_SRC); fi
	@touch $@

sp-src: $(SP_SRC)/patched

# The tile keeps release 1.5's sources; the slice reads the patched copy
SP_TILE_RTL := $(L1_TILE_RTL)
SP_SLICE_RTL := $(call design_field,$(SP_SLICE_DESIGN)," ".join(d["files"]))
SP_DEFINES := $(call design_field,$(SP_SLICE_DESIGN)," ".join(f"{k}={v}" for k, v in d["defines"].items()))
SP_DESIGN_FILES := $(shell $(PYTHON) -c 'import json; d = json.load(open("$(SP_SLICE_DESIGN)")); \
	print(" ".join(f for f in d["files"] + d["bench"]["files"] if f.startswith("$(SP_SRC)/")))')
$(sort $(SP_DESIGN_FILES)): $(SP_SRC)/patched ;

include singleport/tile.mk
include singleport/layout.mk
include singleport/function.mk
include singleport/checks.mk
include singleport/handoff.mk
