# Release 1.1 layout: synthesis of the patched slice, the ECO on release 1.0's routed slice, fill and views

ECO_BUILD := build/dbf_slice_eco
ECO_START := $(dbf_slice_BUILD)/8_eco.odb
ECO_TILE_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(DBF_TILE_RTL))

.PHONY: eco-synth eco-tile-check eco-layout

$(ECO_BUILD)/1_synth.stamp: $(ECO_RTL) $(DBF_SLICE_MACRO_LIBS) tools/synth.tcl $(dbf_slice_SDC) constraints/dbf_slice_common.sdc \
		constraints/dbf_slice_crossings.sdc $(CELL_LEFS) FORCE
	$(write_stamp)

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.stamp
	@echo "eco: synthesizing the patched slice"
	@$(call run_synthesis,dbf_slice,$(ECO_BUILD),$(ECO_RTL),$(dbf_slice_SDC),core_clk ctrl_clk,core_rst_n ctrl_rst_n,$(DBF_SLICE_MACRO_LIBS),dbf_tile)
	@cat $(ECO_BUILD)/1_synth_summary.txt

eco-synth: $(ECO_BUILD)/1_synth.v

# The tile must not change: its sources in the patched copy equal release 1.0's, its netlist synthesized from
# them equals the one that release 1.0's tile was built from, and the slice's ECO reads release 1.0's tile views
$(ECO_BUILD)/tile/1_synth.stamp: $(ECO_TILE_RTL) tools/synth.tcl $(dbf_tile_SDC) constraints/dbf_tile_common.sdc $(CELL_LEFS) FORCE
	$(write_stamp)

$(ECO_BUILD)/tile/1_synth.v: $(ECO_BUILD)/tile/1_synth.stamp
	@echo "eco: synthesizing the tile from the patched copy"
	@$(call run_synthesis,dbf_tile,$(ECO_BUILD)/tile,$(ECO_TILE_RTL),$(dbf_tile_SDC),core_clk,rst_n,,)

eco-tile-check: $(ECO_BUILD)/tile/1_synth.v $(dbf_tile_BUILD)/1_synth.v
	@for file in $(DBF_TILE_RTL); do \
		cmp -s $$file $(ECO_SRC)/$$file || { echo "eco: the patch changes the tile's source $$file"; exit 1; }; \
	done
	@cmp -s $(ECO_BUILD)/tile/1_synth.v $(dbf_tile_BUILD)/1_synth.v || \
		{ echo "eco: the tile's netlist from the patched copy differs from release 1.0's"; exit 1; }
	@grep -qx 'set tile_views build/dbf_tile' flow/dbf_slice.tcl || { echo "eco: the slice reads tile views from elsewhere"; exit 1; }
	@echo "eco: the tile's $(words $(DBF_TILE_RTL)) sources and its netlist equal release 1.0's; the ECO reads release 1.0's tile views"

# Changed registers and the cones to copy, found between release 1.0's netlist and the patched one
ECO_LEFS := $(CELL_LEFS) $(SLICE_MACRO_LEFS)
ECO_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(ECO_BUILD)/eco_edits.tcl $(ECO_BUILD)/eco_cones.txt &: $(ECO_BUILD)/1_synth.v $(dbf_slice_BUILD)/1_synth.v scripts/eco_cones.py
	@echo "eco: finding the changed registers and their cones"
	@$(PYTHON) scripts/eco_cones.py --solver "$(ECO_SOLVER)" --old $(dbf_slice_BUILD)/1_synth.v --new $(ECO_BUILD)/1_synth.v \
		--liberty $(ECO_LIBERTY) --lef $(ECO_LEFS) --out $(ECO_BUILD)/eco_edits.tcl --report $(ECO_BUILD)/eco_cones.txt

# The ECO on release 1.0's routed slice: the edits, placement, clock, scan and setup repair at the slow corner, then
# hold repair at the fast corner in a session of its own, each routing what it changed
eco_step = FLOW_CORNER=$(1) FLOW_OUTPUT=$(2) FLOW_START=$(3).odb FLOW_START_SPEF=$(3).spef $(4) \
	$(call run_layout,dbf_slice,$(ECO_BUILD),$(dbf_slice_SDC),flow/functional_eco.tcl,$(2))

$(ECO_BUILD)/8_eco.stamp: $(ECO_BUILD)/eco_edits.tcl $(ECO_START) $(dbf_slice_BUILD)/8_eco.spef flow/functional_eco.tcl \
		flow/report.tcl flow/corners.tcl $(dbf_slice_FLOW) FORCE
	$(write_stamp)

$(ECO_BUILD)/8_eco.odb $(ECO_BUILD)/8_eco.def $(ECO_BUILD)/8_eco.spef &: $(ECO_BUILD)/8_eco.stamp
	@echo "eco: functional ECO on release 1.0's routed slice"
	@$(call eco_step,slow,8_1_eco,$(basename $(ECO_START)),FLOW_EDITS=$(ECO_BUILD)/eco_edits.tcl)
	@$(call eco_step,fast,8_eco,$(ECO_BUILD)/8_1_eco,FLOW_EARLIER=$(ECO_BUILD)/8_1_eco_changes.rpt)
	@FLOW_STAGE=8_eco FLOW_CORNER=slow FLOW_WIRES=extraction $(call run_layout,dbf_slice,$(ECO_BUILD),$(dbf_slice_SDC),flow/report.tcl,8_eco_slow)
	@grep -h '^flow:\|^Total wire length =' $(addprefix $(ECO_BUILD)/,8_1_eco.out 8_eco.out 8_eco_slow.out)

eco-layout: $(ECO_BUILD)/8_eco.odb

$(ECO_BUILD)/final.stamp: $(ECO_BUILD)/8_eco.odb flow/finish.tcl flow/report.tcl flow/corners.tcl scripts/stream_gds.py \
		scripts/layout_picture.py $(dbf_slice_FLOW) $(dbf_slice_MACRO_LEFS) $(dbf_slice_MACRO_GDS) FORCE
	$(write_stamp)

# Fill, final database, netlist and parasitics, timing at each corner, then the GDS and a picture, as for release 1.0
$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.spef \
		$(ECO_BUILD)/final_equivalence.v &: $(ECO_BUILD)/final.stamp
	@echo "eco: fill and final database"
	@$(call run_layout,dbf_slice,$(ECO_BUILD),$(dbf_slice_SDC),flow/finish.tcl,final)
	@for corner in slow typ fast; do \
		FLOW_STAGE=final FLOW_CORNER=$$corner FLOW_WIRES=extraction \
		$(call run_layout,dbf_slice,$(ECO_BUILD),$(dbf_slice_SDC),flow/report.tcl,final_$$corner); done
	@grep -h '^flow:' $(addprefix $(ECO_BUILD)/,final.out final_slow.out final_typ.out final_fast.out)
	@echo "eco: streaming the ECO's slice to GDS"
	@$(KLAYOUT) -zz -r scripts/stream_gds.py -rd def_file=$(ECO_BUILD)/final.def -rd gds=$(ECO_BUILD)/final.gds \
		-rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(CELL_LEFS) $(dbf_slice_MACRO_LEFS)" \
		-rd layouts="$(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(dbf_slice_MACRO_GDS)" \
		> $(ECO_BUILD)/final_gds.log 2>&1 || { tail -20 $(ECO_BUILD)/final_gds.log; exit 1; }
	@grep '^flow:' $(ECO_BUILD)/final_gds.log
	@$(KLAYOUT) -zz -r scripts/layout_picture.py -rd gds=$(ECO_BUILD)/final.gds -rd layers=$(PLATFORM_DIR)/sg13g2.lyp \
		-rd png=$(ECO_BUILD)/final.png > $(ECO_BUILD)/final_png.log 2>&1 || { tail -20 $(ECO_BUILD)/final_png.log; exit 1; }
	@grep '^flow:' $(ECO_BUILD)/final_png.log

eco-final: $(ECO_BUILD)/final.gds
.PHONY: eco-final

# Every cell that the ECO removed, from its change report, for the frozen table of the ECO's sign-off
$(ECO_BUILD)/frozen_except.toml: $(ECO_BUILD)/8_eco.odb scripts/eco_frozen.py
	@$(PYTHON) scripts/eco_frozen.py --changes $(ECO_BUILD)/8_eco_changes.rpt --out $@
