# Release 1.1 hand-off views

ECO_HANDOFF := build/handoff_1_1
ECO_HANDOFF_WORK := build/handoff_1_1_work
ECO_HANDOFF_CHECK := build/handoff_1_1_check
ECO_RELEASE_NOTES := eco/release_notes.rst

.PHONY: eco-views eco-power-sources eco-handoff-views eco-handoff eco-handoff-check

$(ECO_BUILD)/views.stamp: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.spef flow/views.tcl flow/corners.tcl \
		constraints/dbf_slice_views.sdc $(dbf_slice_FLOW) FORCE
	$(write_stamp)

# Timing views of the ECO's slice, each in a session with one corner
$(ECO_BUILD)/dbf_slice_%.lib: $(ECO_BUILD)/views.stamp
	@echo "eco: $* timing view of the ECO's slice"
	@FLOW_CORNER=$* $(call run_layout,dbf_slice,$(ECO_BUILD),$(dbf_slice_SDC),flow/views.tcl,dbf_slice_$*_view)

eco-views: $(addprefix $(ECO_BUILD)/dbf_slice_,slow.lib typ.lib fast.lib)

# Feed points on the ECO's straps, which stand where release 1.0's do
eco-power-sources: $(ECO_BUILD)/final.def scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py --def $(ECO_BUILD)/final.def --out $(ECO_BUILD)/power_sources.toml \
		--pitch $(CHIP_STRAP_PITCH) --offset $(CHIP_STRAP_OFFSETS)

# Views of the ECO's slice with release 1.0's tile. The pin order must equal release 1.0's, apart from the
# line that names the layout it was read from.
eco-handoff-views: eco-final eco-views eco-power-sources dbf_tile-final dbf_tile-views
	$(call handoff_views,$(ECO_BUILD),$(ECO_HANDOFF),$(ECO_HANDOFF_WORK),--release 1.1)
	@cmp -s <(grep -v '^This file is generated' doc/pin_order.rst) \
		<(grep -v '^This file is generated' $(ECO_HANDOFF)/dbf_slice_pin_order.rst) \
		|| { echo "eco: the pin order of the ECO's slice differs from release 1.0's"; exit 1; }
	@echo "eco: the pin order of the ECO's slice equals release 1.0's"

eco-handoff: eco-handoff-views
	$(call handoff_read_back,$(ECO_HANDOFF),$(ECO_HANDOFF_CHECK),$(ECO_HANDOFF_WORK))
	@$(call handoff_readme,$(ECO_HANDOFF),$(ECO_HANDOFF_WORK),$(ECO_HANDOFF_CHECK),--release 1.1 \
		--notes $(ECO_RELEASE_NOTES) --changes $(ECO_BUILD)/8_eco_changes.rpt --check-target eco-handoff-check)
	@echo "eco: release 1.1 views in $(ECO_HANDOFF)"; ls $(ECO_HANDOFF)

# Read back the release 1.1 views that stand in their folder now
eco-handoff-check:
	$(call handoff_read_back,$(ECO_HANDOFF),$(ECO_HANDOFF_CHECK),$(ECO_HANDOFF_WORK))

handoff: eco-handoff
