# Release 1.2: the slice at 6.0 ns, in release 1.1's outline and with its function

GRADE_TILE := build/dbf_tile_167
GRADE_SLICE := build/dbf_slice_167
dbf_tile_167_BUILD := $(GRADE_TILE)
dbf_tile_167_SDC := constraints/dbf_tile_167.sdc
dbf_tile_167_FLOW := flow/common.tcl flow/plan.tcl flow/dbf_tile.tcl flow/dbf_tile_167.tcl $(dbf_tile_167_SDC) \
	constraints/dbf_tile_common.sdc $(CELL_LEFS)

.PHONY: grade grade-tile grade-tile-eco grade-tile-views

# Tile: a timing ECO on release 1.0's routed tile. Its start is the released database after that release's own ECO,
# before fill.
$(GRADE_TILE)/7_release.stamp: $(dbf_tile_BUILD)/8_eco.odb $(dbf_tile_BUILD)/8_eco.spef FORCE
	$(write_stamp)

$(GRADE_TILE)/7_release.odb $(GRADE_TILE)/7_release.spef &: $(GRADE_TILE)/7_release.stamp
	@cp $(dbf_tile_BUILD)/8_eco.odb $(GRADE_TILE)/7_release.odb
	@cp $(dbf_tile_BUILD)/8_eco.spef $(GRADE_TILE)/7_release.spef
	@echo "grade: the tile starts from release 1.0's routed database"

$(GRADE_TILE)/8_eco.stamp: $(GRADE_TILE)/7_release.odb $(GRADE_TILE)/7_release.spef flow/eco.tcl flow/report.tcl flow/corners.tcl $(dbf_tile_167_FLOW) FORCE
	$(write_stamp)

# Repair at the slow corner at 6.0 ns, then hold at the fast corner in a session of its own
$(GRADE_TILE)/8_eco.odb $(GRADE_TILE)/8_eco.def $(GRADE_TILE)/8_eco.spef &: $(GRADE_TILE)/8_eco.stamp
	@echo "grade: timing ECO of the tile at 6.0 ns"
	@$(call corner_step,dbf_tile_167,eco,7_release,slow,extraction,8_1_eco)
	@$(call corner_step,dbf_tile_167,eco,8_1_eco,fast,extraction,8_eco)
	@$(call corner_step,dbf_tile_167,report,8_eco,slow,extraction)
	@grep -h '^flow:\|^Total wire length =' $(addprefix $(GRADE_TILE)/,8_1_eco.out 8_eco.out 8_eco_slow.out)

$(GRADE_TILE)/final.stamp: $(GRADE_TILE)/8_eco.odb flow/finish.tcl flow/report.tcl flow/corners.tcl \
		scripts/stream_gds.py scripts/layout_picture.py $(dbf_tile_167_FLOW) FORCE
	$(write_stamp)

# Fill, final database, netlist and parasitics, timing at each corner, the GDS and a picture
$(GRADE_TILE)/final.odb $(GRADE_TILE)/final.def $(GRADE_TILE)/final.v $(GRADE_TILE)/final.gds $(GRADE_TILE)/final.spef \
		$(GRADE_TILE)/final_equivalence.v $(GRADE_TILE)/dbf_tile.lef &: $(GRADE_TILE)/final.stamp
	@echo "grade: fill and final database of the tile"
	@$(call run_layout,dbf_tile_167,$(GRADE_TILE),$(dbf_tile_167_SDC),flow/finish.tcl,final)
	@for corner in slow typ fast; do $(call corner_step,dbf_tile_167,report,final,$$corner,extraction); done
	@grep -h '^flow:' $(addprefix $(GRADE_TILE)/,final.out final_slow.out final_typ.out final_fast.out)
	@$(KLAYOUT) -zz -r scripts/stream_gds.py -rd def_file=$(GRADE_TILE)/final.def -rd gds=$(GRADE_TILE)/final.gds \
		-rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(CELL_LEFS)" \
		-rd layouts="$(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds" \
		> $(GRADE_TILE)/final_gds.log 2>&1 || { tail -20 $(GRADE_TILE)/final_gds.log; exit 1; }
	@grep '^flow:' $(GRADE_TILE)/final_gds.log
	@$(KLAYOUT) -zz -r scripts/layout_picture.py -rd gds=$(GRADE_TILE)/final.gds -rd layers=$(PLATFORM_DIR)/sg13g2.lyp \
		-rd png=$(GRADE_TILE)/final.png > $(GRADE_TILE)/final_png.log 2>&1 || { tail -20 $(GRADE_TILE)/final_png.log; exit 1; }
	@grep '^flow:' $(GRADE_TILE)/final_png.log

$(GRADE_TILE)/views.stamp: $(GRADE_TILE)/final.odb $(GRADE_TILE)/final.spef flow/views.tcl flow/corners.tcl \
		constraints/dbf_tile_167_views.sdc $(dbf_tile_167_FLOW) FORCE
	$(write_stamp)

# Timing views at 6.0 ns for the slice, each in a session with one corner
$(GRADE_TILE)/dbf_tile_%.lib: $(GRADE_TILE)/views.stamp
	@echo "grade: $* timing view of the tile"
	@FLOW_CORNER=$* $(call run_layout,dbf_tile_167,$(GRADE_TILE),$(dbf_tile_167_SDC),flow/views.tcl,dbf_tile_$*_view)

grade-tile-eco: $(GRADE_TILE)/8_eco.odb
grade-tile: $(GRADE_TILE)/final.gds
grade-tile-views: $(GRADE_TILE)/dbf_tile.lef $(addprefix $(GRADE_TILE)/dbf_tile_,slow.lib typ.lib fast.lib)

# Trial of a fresh slice from release 1.1's sources with release 1.0's floorplan scripts, at 6.0 ns. Its placed
# utilization decided against it (run 18), so only its stages up to global route are kept as targets.
GRADE_TILE_VIEWS := $(GRADE_TILE)/dbf_tile.lef $(addprefix $(GRADE_TILE)/dbf_tile_,slow.lib typ.lib fast.lib)
GRADE_SLICE_MACRO_LIBS := $(GRADE_TILE)/dbf_tile_slow.lib $(firstword $(SRAM_LIBS))
GRADE_FRESH := build/dbf_slice_167_fresh
dbf_slice_167_fresh_TOP := dbf_slice
dbf_slice_167_fresh_SDC := constraints/dbf_slice_167.sdc
dbf_slice_167_fresh_VIEWS_SDC := constraints/dbf_slice_167_views.sdc
dbf_slice_167_fresh_COMMON_SDC := constraints/dbf_slice_common.sdc
dbf_slice_167_fresh_SETTINGS := flow/dbf_slice.tcl flow/dbf_slice_167.tcl
dbf_slice_167_fresh_FLOORPLAN_SCRIPT := flow/dbf_slice_floorplan.tcl
dbf_slice_167_fresh_SCAN_SCRIPT := flow/dbf_slice_scan.tcl
dbf_slice_167_fresh_PDN_SCRIPT := flow/dbf_slice_pdn.tcl
dbf_slice_167_fresh_PLACE_SCRIPT := flow/dbf_slice_place.tcl
dbf_slice_167_fresh_CTS_SCRIPT := flow/dbf_slice_cts.tcl
dbf_slice_167_fresh_MACRO_LEFS := $(SRAM_VIEWS)/lef/$(SRAM_NAME).lef $(GRADE_TILE)/dbf_tile.lef
dbf_slice_167_fresh_MACRO_GDS := $(SRAM_VIEWS)/gds/$(SRAM_NAME).gds $(GRADE_TILE)/final.gds
dbf_slice_167_fresh_MACRO_VIEWS := $(dbf_slice_167_fresh_MACRO_LEFS) $(GRADE_TILE_VIEWS) $(SRAM_LIBS)
dbf_slice_167_fresh_CHECK_LEFS := $(dbf_slice_167_fresh_MACRO_LEFS)
dbf_slice_167_fresh_TIMING_CHECKS := register_fanout
# Synthesis reads sign-off's cell Liberty as well
dbf_slice_167_fresh_SYNTH_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
$(eval $(call level_rules,dbf_slice_167_fresh,$(ECO_RTL),core_clk ctrl_clk,core_rst_n ctrl_rst_n,$(GRADE_SLICE_MACRO_LIBS),dbf_tile))

$(GRADE_FRESH)/1_synth.stamp $(GRADE_FRESH)/2_floorplan.stamp: constraints/dbf_slice_crossings.sdc

# Slice: a timing ECO on release 1.1's routed slice. Its start is that release's database after its ECO, before fill.
dbf_slice_167_BUILD := $(GRADE_SLICE)
dbf_slice_167_SDC := constraints/dbf_slice_167.sdc
dbf_slice_167_FLOW := flow/common.tcl flow/plan.tcl flow/dbf_slice.tcl flow/dbf_slice_167.tcl flow/dbf_slice_167_eco.tcl \
	$(dbf_slice_167_SDC) constraints/dbf_slice_common.sdc constraints/dbf_slice_crossings.sdc $(CELL_LEFS) \
	$(dbf_slice_167_fresh_MACRO_VIEWS)
GRADE_SLICE_LEFS := $(dbf_slice_167_fresh_MACRO_LEFS)
GRADE_SLICE_GDS := $(dbf_slice_167_fresh_MACRO_GDS)

.PHONY: grade-slice grade-slice-eco

# The repair starts from sign-off's own parasitics of release 1.1's slice at the slow corner. The flow's extraction
# is nominal, and on the long wires of the late paths it read release 1.1 up to 0.25 ns more kindly at 6.0 ns.
# Sign-off's configuration reads the grade tile's abstract and Liberty views there.
$(GRADE_SLICE)/7_release.stamp: $(ECO_BUILD)/8_eco.odb $(ECO_BUILD)/final.def signoff/dbf_slice_167.toml $(GRADE_TILE_VIEWS) FORCE
	$(write_stamp)

$(GRADE_SLICE)/7_release.odb $(GRADE_SLICE)/7_release.spef &: $(GRADE_SLICE)/7_release.stamp
	@cp $(ECO_BUILD)/8_eco.odb $(GRADE_SLICE)/7_release.odb
	@$(SIGNOFF) run -j 4 signoff/dbf_slice_167.toml -D slice=$(ECO_BUILD) --only parasitics \
		--out $(GRADE_SLICE)/start_parasitics > $(GRADE_SLICE)/start_parasitics.log 2>&1 \
		|| { tail -5 $(GRADE_SLICE)/start_parasitics.log; exit 1; }
	@cp $(GRADE_SLICE)/start_parasitics/parasitics/slow_1p08V_125C.spef $(GRADE_SLICE)/7_release.spef
	@echo "grade: the slice starts from release 1.1's routed database, with sign-off's slow parasitics"

$(GRADE_SLICE)/8_eco.stamp: $(GRADE_SLICE)/7_release.odb $(GRADE_SLICE)/7_release.spef flow/eco.tcl flow/report.tcl flow/corners.tcl $(dbf_slice_167_FLOW) FORCE
	$(write_stamp)

# SRAM clocks and setup repair at the slow corner at 6.0 ns, then hold at the fast corner in a session of its own
$(GRADE_SLICE)/8_eco.odb $(GRADE_SLICE)/8_eco.def $(GRADE_SLICE)/8_eco.spef &: $(GRADE_SLICE)/8_eco.stamp
	@echo "grade: timing ECO of the slice at 6.0 ns"
	@$(call corner_step,dbf_slice_167,eco,7_release,slow,extraction,8_1_eco)
	@$(call corner_step,dbf_slice_167,eco,8_1_eco,fast,extraction,8_eco)
	@$(call corner_step,dbf_slice_167,report,8_eco,slow,extraction)
	@grep -h '^flow:\|^Total wire length =' $(addprefix $(GRADE_SLICE)/,8_1_eco.out 8_eco.out 8_eco_slow.out)

grade-slice-eco: $(GRADE_SLICE)/8_eco.odb

$(GRADE_SLICE)/final.stamp: $(GRADE_SLICE)/8_eco.odb flow/finish.tcl flow/report.tcl flow/corners.tcl \
		scripts/stream_gds.py scripts/layout_picture.py $(dbf_slice_167_FLOW) $(GRADE_SLICE_GDS) FORCE
	$(write_stamp)

# Fill, final database, netlist and parasitics, timing at each corner, the GDS and a picture
$(GRADE_SLICE)/final.odb $(GRADE_SLICE)/final.def $(GRADE_SLICE)/final.v $(GRADE_SLICE)/final.gds $(GRADE_SLICE)/final.spef \
		$(GRADE_SLICE)/final_equivalence.v $(GRADE_SLICE)/dbf_slice.lef &: $(GRADE_SLICE)/final.stamp
	@echo "grade: fill and final database of the slice"
	@$(call run_layout,dbf_slice_167,$(GRADE_SLICE),$(dbf_slice_167_SDC),flow/finish.tcl,final)
	@for corner in slow typ fast; do $(call corner_step,dbf_slice_167,report,final,$$corner,extraction); done
	@grep -h '^flow:' $(addprefix $(GRADE_SLICE)/,final.out final_slow.out final_typ.out final_fast.out)
	@$(KLAYOUT) -zz -r scripts/stream_gds.py -rd def_file=$(GRADE_SLICE)/final.def -rd gds=$(GRADE_SLICE)/final.gds \
		-rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(CELL_LEFS) $(GRADE_SLICE_LEFS)" \
		-rd layouts="$(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(GRADE_SLICE_GDS)" \
		> $(GRADE_SLICE)/final_gds.log 2>&1 || { tail -20 $(GRADE_SLICE)/final_gds.log; exit 1; }
	@grep '^flow:' $(GRADE_SLICE)/final_gds.log
	@$(KLAYOUT) -zz -r scripts/layout_picture.py -rd gds=$(GRADE_SLICE)/final.gds -rd layers=$(PLATFORM_DIR)/sg13g2.lyp \
		-rd png=$(GRADE_SLICE)/final.png > $(GRADE_SLICE)/final_png.log 2>&1 || { tail -20 $(GRADE_SLICE)/final_png.log; exit 1; }
	@grep '^flow:' $(GRADE_SLICE)/final_png.log

grade-slice: $(GRADE_SLICE)/final.gds
grade: grade-tile grade-tile-views grade-slice

# Released layouts timed at 6.0 ns: release 1.0's tile and release 1.1's slice, as built, with the grade's
# constraints, in sign-off's timing group and flat across the hierarchy. The slice is timed with release 1.0's
# tile views and again with the grade's, which sign-off's cell Liberty gave a shorter minimum period.
.PHONY: grade-released-timing grade-released-flat
grade-released-timing: layout eco grade-tile-views
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/dbf_tile_167.toml -D tile=$(dbf_tile_BUILD) --only timing \
		--out build/signoff/dbf_tile_167.released > build/signoff/dbf_tile_167.released.log 2>&1 || true
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/dbf_slice_167.toml -D slice=$(ECO_BUILD) -D tile_views=$(dbf_tile_BUILD) \
		--only timing --out build/signoff/dbf_slice_167.released > build/signoff/dbf_slice_167.released.log 2>&1 || true
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/dbf_slice_167.toml -D slice=$(ECO_BUILD) --only timing \
		--out build/signoff/dbf_slice_167.released_views > build/signoff/dbf_slice_167.released_views.log 2>&1 || true
	@grep -h 'SIGNOFF\|fail ' build/signoff/dbf_tile_167.released.log build/signoff/dbf_slice_167.released.log \
		build/signoff/dbf_slice_167.released_views.log

grade-released-flat: FLAT_SDC_func := constraints/dbf_slice_167_func.sdc
grade-released-flat: FLAT_LIBERTY_slow = $(PLATFORM_LIBERTY_slow)
grade-released-flat: FLAT_LIBERTY_fast = $(PLATFORM_LIBERTY_fast)
grade-released-flat: FLAT_MODES := func
grade-released-flat: $(FLAT_SLICE_INPUTS) $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef $(FLAT_SCRIPT)
	-$(call flat_runs,dbf_slice,$(dbf_tile_BUILD)/final.v $(ECO_BUILD)/final.v,$(ECO_BUILD)/final.spef,$(dbf_tile_BUILD)/final.spef,$(FLAT_TILES),$(FLAT_OUT)/dbf_slice_167_released)
