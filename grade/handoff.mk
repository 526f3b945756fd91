# Release 1.2 hand-off views

GRADE_HANDOFF := build/handoff_1_2
GRADE_HANDOFF_WORK := build/handoff_1_2_work
GRADE_HANDOFF_CHECK := build/handoff_1_2_check
GRADE_RELEASE_NOTES := grade/release_notes.rst
GRADE_HANDOFF_TARGETS := grade-handoff-views grade-handoff grade-handoff-check

.PHONY: grade-views grade-power-sources $(GRADE_HANDOFF_TARGETS)

# The grade's settings read sign-off's cell Liberty and the grade's tile, and its views are timed at 6.0 ns
$(GRADE_HANDOFF_TARGETS): HANDOFF_LEVEL := dbf_slice_167
$(GRADE_HANDOFF_TARGETS): HANDOFF_TILE_BUILD := $(GRADE_TILE)
$(GRADE_HANDOFF_TARGETS): HANDOFF_CELL_LIBS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,\
	$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(corner).lib)

$(GRADE_SLICE)/views.stamp: $(GRADE_SLICE)/final.odb $(GRADE_SLICE)/final.spef flow/views.tcl flow/corners.tcl \
		constraints/dbf_slice_167_views.sdc $(dbf_slice_167_FLOW) FORCE
	$(write_stamp)

# Timing views of the grade's slice at 6.0 ns, each in a session with one corner
$(GRADE_SLICE)/dbf_slice_%.lib: $(GRADE_SLICE)/views.stamp
	@echo "grade: $* timing view of the slice"
	@FLOW_CORNER=$* $(call run_layout,dbf_slice_167,$(GRADE_SLICE),$(dbf_slice_167_SDC),flow/views.tcl,dbf_slice_$*_view)

grade-views: $(addprefix $(GRADE_SLICE)/dbf_slice_,slow.lib typ.lib fast.lib)

# Feed points on the grade's straps, which stand where release 1.0's do
grade-power-sources: $(GRADE_SLICE)/final.def scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py --def $(GRADE_SLICE)/final.def --out $(GRADE_SLICE)/power_sources.toml \
		--pitch $(CHIP_STRAP_PITCH) --offset $(CHIP_STRAP_OFFSETS)

# Views of the grade's slice and tile. The pin order must equal release 1.0's, apart from the line that names
# the layout it was read from.
grade-handoff-views: grade-slice grade-views grade-power-sources grade-tile grade-tile-views
	$(call handoff_views,$(GRADE_SLICE),$(GRADE_HANDOFF),$(GRADE_HANDOFF_WORK),--release 1.2)
	@cmp -s <(grep -v '^This file is generated' doc/pin_order.rst) \
		<(grep -v '^This file is generated' $(GRADE_HANDOFF)/dbf_slice_pin_order.rst) \
		|| { echo "grade: the pin order of the grade's slice differs from release 1.0's"; exit 1; }
	@echo "grade: the pin order of the grade's slice equals release 1.0's"

grade-handoff: grade-handoff-views
	$(call handoff_read_back,$(GRADE_HANDOFF),$(GRADE_HANDOFF_CHECK),$(GRADE_HANDOFF_WORK))
	@$(call handoff_readme,$(GRADE_HANDOFF),$(GRADE_HANDOFF_WORK),$(GRADE_HANDOFF_CHECK),--release 1.2 \
		--notes $(GRADE_RELEASE_NOTES) --changes $(GRADE_SLICE)/8_eco_changes.rpt --check-target grade-handoff-check)
	@echo "grade: release 1.2 views in $(GRADE_HANDOFF)"; ls $(GRADE_HANDOFF)

# Read back the release 1.2 views that stand in their folder now
grade-handoff-check:
	$(call handoff_read_back,$(GRADE_HANDOFF),$(GRADE_HANDOFF_CHECK),$(GRADE_HANDOFF_WORK))

handoff: grade-handoff
