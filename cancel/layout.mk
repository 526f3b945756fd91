# Release 1.4 layout: synthesis of the patched slice, the mapping and the metal-only ECO on release 1.3's slice

CANCEL_BUILD := build/dbf_slice_cancel
CANCEL_START := $(LP_SLICE)/final
dbf_slice_cancel_BUILD := $(CANCEL_BUILD)
dbf_slice_cancel_SDC := $(dbf_slice_SDC)
CANCEL_FLOW := flow/common.tcl flow/corners.tcl flow/extraction.tcl flow/lowpower_extraction.tcl flow/dbf_slice.tcl \
	flow/dbf_slice_lp.tcl flow/dbf_slice_lp_spares.tcl flow/dbf_slice_cancel.tcl flow/cancel_find.tcl \
	flow/cancel_edit.tcl $(dbf_slice_SDC) constraints/dbf_slice_common.sdc constraints/dbf_slice_crossings.sdc \
	$(LP_TILE_VIEWS) $(SRAM_LIBS) $(CELL_LEFS)

.PHONY: cancel-synth cancel-map cancel-eco cancel-layout

# Synthesis of the patched RTL, which the equivalence compares the ECO's netlist with
$(CANCEL_BUILD)/1_synth.stamp: $(CANCEL_RTL) $(LP_SLICE_MACRO_LIBS) tools/synth.tcl $(dbf_slice_SDC) \
		constraints/dbf_slice_common.sdc constraints/dbf_slice_crossings.sdc $(CELL_LEFS) FORCE
	$(write_stamp)

$(CANCEL_BUILD)/1_synth.v: $(CANCEL_BUILD)/1_synth.stamp
	@echo "cancel: synthesizing the patched slice"
	@$(call run_synthesis,dbf_slice,$(CANCEL_BUILD),$(CANCEL_RTL),$(dbf_slice_SDC),core_clk ctrl_clk,core_rst_n ctrl_rst_n,$(LP_SLICE_MACRO_LIBS),dbf_tile)
	@cat $(CANCEL_BUILD)/1_synth_summary.txt

cancel-synth: $(CANCEL_BUILD)/1_synth.v

# Mapping on release 1.3's routed slice with its extraction, setup at the slow corner and hold at the fast one
$(CANCEL_BUILD)/map.stamp: $(CANCEL_START).odb $(CANCEL_START)_slow.spef $(CANCEL_START)_fast.spef flow/cancel_map.tcl \
		$(CANCEL_FLOW) FORCE
	$(write_stamp)

$(CANCEL_BUILD)/map_slow.rpt $(CANCEL_BUILD)/map_fast.rpt &: $(CANCEL_BUILD)/map.stamp
	@for corner in slow fast; do \
		FLOW_START=$(CANCEL_START) FLOW_CORNER=$$corner FLOW_OUTPUT=map_$$corner \
		$(call run_layout,dbf_slice_cancel,$(CANCEL_BUILD),$(dbf_slice_SDC),flow/cancel_map.tcl,map_$$corner) || exit 1; \
	done
	@grep -h '^cancel:' $(CANCEL_BUILD)/map_slow.out $(CANCEL_BUILD)/map_fast.out

cancel-map: $(CANCEL_BUILD)/map_slow.rpt

# The ECO, then extraction and timing at the slow and fast corners
$(CANCEL_BUILD)/8_cancel.stamp: $(CANCEL_START).odb flow/cancel_eco.tcl $(CANCEL_FLOW) FORCE
	$(write_stamp)

$(CANCEL_BUILD)/8_cancel.odb $(CANCEL_BUILD)/8_cancel.def $(CANCEL_BUILD)/8_cancel_changes.rpt &: $(CANCEL_BUILD)/8_cancel.stamp
	@echo "cancel: metal-only ECO on $(CANCEL_START).odb"
	@FLOW_START=$(CANCEL_START).odb FLOW_OUTPUT=8_cancel \
		$(call run_layout,dbf_slice_cancel,$(CANCEL_BUILD),$(dbf_slice_SDC),flow/cancel_eco.tcl,8_cancel)
	@for corner in slow fast; do $(call corner_step,dbf_slice_cancel,lowpower_extract,8_cancel,$$corner); done
	@grep -h '^cancel:\|^flow:' $(addprefix $(CANCEL_BUILD)/,8_cancel.out 8_cancel_slow.out 8_cancel_fast.out)

cancel-eco: $(CANCEL_BUILD)/8_cancel.odb

$(CANCEL_BUILD)/final.stamp: $(CANCEL_BUILD)/8_cancel.odb flow/cancel_finish.tcl flow/lowpower_extract.tcl \
		scripts/stream_gds.py scripts/layout_picture.py $(CANCEL_FLOW) $(LP_SLICE_LEFS) $(LP_SLICE_GDS) FORCE
	$(write_stamp)

# Final database and netlists, extraction and timing at each corner, the GDS and a picture
$(CANCEL_BUILD)/final.odb $(CANCEL_BUILD)/final.def $(CANCEL_BUILD)/final.v $(CANCEL_BUILD)/final.gds \
		$(CANCEL_BUILD)/final_equivalence.v $(CANCEL_BUILD)/final_slow.spef $(CANCEL_BUILD)/final_typ.spef \
		$(CANCEL_BUILD)/final_fast.spef &: $(CANCEL_BUILD)/final.stamp
	@echo "cancel: final database"
	@$(call run_layout,dbf_slice_cancel,$(CANCEL_BUILD),$(dbf_slice_SDC),flow/cancel_finish.tcl,final)
	@for corner in slow typ fast; do $(call corner_step,dbf_slice_cancel,lowpower_extract,final,$$corner); done
	@grep -h '^flow:' $(addprefix $(CANCEL_BUILD)/,final.out final_slow.out final_typ.out final_fast.out)
	@$(KLAYOUT) -zz -r scripts/stream_gds.py -rd def_file=$(CANCEL_BUILD)/final.def -rd gds=$(CANCEL_BUILD)/final.gds \
		-rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(CELL_LEFS) $(LP_SLICE_LEFS)" \
		-rd layouts="$(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(LP_SLICE_GDS)" \
		> $(CANCEL_BUILD)/final_gds.log 2>&1 || { tail -20 $(CANCEL_BUILD)/final_gds.log; exit 1; }
	@grep '^flow:' $(CANCEL_BUILD)/final_gds.log
	@$(KLAYOUT) -zz -r scripts/layout_picture.py -rd gds=$(CANCEL_BUILD)/final.gds -rd layers=$(PLATFORM_DIR)/sg13g2.lyp \
		-rd png=$(CANCEL_BUILD)/final.png > $(CANCEL_BUILD)/final_png.log 2>&1 || { tail -20 $(CANCEL_BUILD)/final_png.log; exit 1; }
	@grep '^flow:' $(CANCEL_BUILD)/final_png.log

cancel-layout: $(CANCEL_BUILD)/final.gds
