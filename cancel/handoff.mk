# Release 1.4 hand-off views

CANCEL_HANDOFF := build/handoff_1_4
CANCEL_HANDOFF_WORK := build/handoff_1_4_work
CANCEL_HANDOFF_CHECK := build/handoff_1_4_check
CANCEL_RELEASE_NOTES := cancel/release_notes.rst
CANCEL_HANDOFF_TARGETS := cancel-handoff-views cancel-handoff cancel-handoff-check

.PHONY: cancel-slice-views cancel-power-sources cancel-release-notes cancel-handoff-check-bad $(CANCEL_HANDOFF_TARGETS)

# Release 1.4 keeps release 1.0's constraint files, as release 1.3 does, so its sessions take the slice's level
# for them and read release 1.4's settings on top. The extra settings stay private to these targets.
$(CANCEL_HANDOFF_TARGETS): HANDOFF_LEVEL := dbf_slice
$(CANCEL_HANDOFF_TARGETS): private export FLOW_SETTINGS_EXTRA := flow/dbf_slice_cancel.tcl
$(CANCEL_HANDOFF_TARGETS): HANDOFF_TILE_BUILD := $(LP_TILE)
$(CANCEL_HANDOFF_TARGETS): HANDOFF_CELL_LIBS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,\
	$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(corner).lib)
$(CANCEL_HANDOFF_TARGETS): HANDOFF_WIRES := corner
$(CANCEL_HANDOFF_TARGETS): HANDOFF_SPARE_PREFIX := $(CANCEL_SPARE_PREFIX)

# Timing views of the slice, each in a session with one corner and that corner's wires
$(CANCEL_BUILD)/views.stamp: $(CANCEL_BUILD)/final.odb $(CANCEL_BUILD)/final_slow.spef flow/lowpower_views.tcl \
		constraints/dbf_slice_views.sdc $(CANCEL_FLOW) FORCE
	$(write_stamp)

$(CANCEL_BUILD)/dbf_slice_%.lib: $(CANCEL_BUILD)/views.stamp
	@echo "cancel: $* timing view of dbf_slice_cancel"
	@FLOW_CORNER=$* $(call run_layout,dbf_slice_cancel,$(CANCEL_BUILD),$(dbf_slice_SDC),flow/lowpower_views.tcl,dbf_slice_$*_view)

cancel-slice-views: $(addprefix $(CANCEL_BUILD)/dbf_slice_,slow.lib typ.lib fast.lib)

# The ECO's finish writes no abstract, so it is written here from the final database
$(CANCEL_BUILD)/dbf_slice.lef: $(CANCEL_BUILD)/final.odb scripts/abstract_lef.tcl
	@echo "cancel: abstract of dbf_slice_cancel"
	@$(call run_layout,dbf_slice_cancel,$(CANCEL_BUILD),$(dbf_slice_SDC),scripts/abstract_lef.tcl,abstract)

cancel-power-sources: $(CANCEL_BUILD)/final.def scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py --def $(CANCEL_BUILD)/final.def --out $(CANCEL_BUILD)/power_sources.toml \
		--pitch $(CHIP_STRAP_PITCH) --offset $(CHIP_STRAP_OFFSETS)

# Masks and spares of the notes, written from the layout and sign-off's frozen table and statement
CANCEL_NOTES = $(PYTHON) scripts/metal_only_notes.py --def $(CANCEL_BUILD)/final.def --settings flow/dbf_slice_cancel.tcl \
	--config signoff/dbf_slice_cancel.toml --report build/signoff/dbf_slice_cancel/report.json --start-release 1.3 \
	--notes $(CANCEL_RELEASE_NOTES) $(CELL_LEFS) $(LP_SLICE_LEFS)

cancel-release-notes: $(CANCEL_BUILD)/final.def $(LP_TILE)/dbf_tile.lef
	$(CANCEL_NOTES) --out $(CANCEL_RELEASE_NOTES)

# Views of release 1.4's slice and release 1.3's tile, with each corner's parasitics. The pin order must equal
# release 1.0's and the abstract release 1.3's, apart from the lines that name their source.
cancel-handoff-views: cancel-layout cancel-slice-views cancel-power-sources $(CANCEL_BUILD)/dbf_slice.lef lp-tile lp-tile-views
	$(call handoff_views,$(CANCEL_BUILD),$(CANCEL_HANDOFF),$(CANCEL_HANDOFF_WORK),--release 1.4)
	@cmp -s <(grep -v '^This file is generated' doc/pin_order.rst) \
		<(grep -v '^This file is generated' $(CANCEL_HANDOFF)/dbf_slice_pin_order.rst) \
		|| { echo "cancel: the pin order of release 1.4's slice differs from release 1.0's"; exit 1; }
	@echo "cancel: the pin order of release 1.4's slice equals release 1.0's"
	@cmp -s <(grep -v '^# generated-by' $(LP_SLICE)/dbf_slice.lef) <(grep -v '^# generated-by' $(CANCEL_BUILD)/dbf_slice.lef) \
		|| { echo "cancel: the abstract of release 1.4's slice differs from release 1.3's"; exit 1; }
	@echo "cancel: the abstract of release 1.4's slice equals release 1.3's"

# Notes first, so that stale masks or spares stop the hand-off before the read-back
cancel-handoff: cancel-handoff-views
	@$(CANCEL_NOTES) --out $(CANCEL_HANDOFF_WORK)/release_notes.rst --current
	$(call handoff_read_back,$(CANCEL_HANDOFF),$(CANCEL_HANDOFF_CHECK),$(CANCEL_HANDOFF_WORK))
	@$(call handoff_readme,$(CANCEL_HANDOFF),$(CANCEL_HANDOFF_WORK),$(CANCEL_HANDOFF_CHECK),--release 1.4 \
		--notes $(CANCEL_HANDOFF_WORK)/release_notes.rst --changes $(CANCEL_BUILD)/8_cancel_changes.rpt \
		--check-target cancel-handoff-check)
	@echo "cancel: release 1.4 views in $(CANCEL_HANDOFF)"; ls $(CANCEL_HANDOFF)

# Read back the release 1.4 views that stand in their folder now
cancel-handoff-check:
	$(call handoff_read_back,$(CANCEL_HANDOFF),$(CANCEL_HANDOFF_CHECK),$(CANCEL_HANDOFF_WORK))

handoff: cancel-handoff

# A copy of the views in which one register of a channel is cut from its clock in shift mode, and in which every
# corner of the tile carries the slow corner's wires, must fail the read-back on each, with the clock pins of
# the spares, used or not, out of the first fault. The copy links the good views, so each replaced file is
# removed before the bad one takes its name.
CANCEL_HANDOFF_BAD := build/handoff_1_4_bad
cancel-handoff-check-bad: cancel-handoff
	@rm -rf $(CANCEL_HANDOFF_BAD) $(CANCEL_HANDOFF_BAD)_check && cp -rl $(CANCEL_HANDOFF) $(CANCEL_HANDOFF_BAD)
	@rm $(CANCEL_HANDOFF_BAD)/dbf_slice_shift.sdc $(CANCEL_HANDOFF_BAD)/dbf_tile_typ.spef $(CANCEL_HANDOFF_BAD)/dbf_tile_fast.spef
	@{ cat $(CANCEL_HANDOFF)/dbf_slice_shift.sdc; echo; echo '$(LP_HANDOFF_BAD_SENSE)'; } > $(CANCEL_HANDOFF_BAD)/dbf_slice_shift.sdc
	@for corner in typ fast; do cp $(CANCEL_HANDOFF)/dbf_tile_slow.spef $(CANCEL_HANDOFF_BAD)/dbf_tile_$$corner.spef; done
	@status=0; $(MAKE) --no-print-directory cancel-handoff-check CANCEL_HANDOFF=$(CANCEL_HANDOFF_BAD) \
		CANCEL_HANDOFF_CHECK=$(CANCEL_HANDOFF_BAD)_check > $(CANCEL_HANDOFF_BAD)_check.log 2>&1 || status=$$?; \
	grep '^handoff: FAIL' $(CANCEL_HANDOFF_BAD)_check.log; \
	missing=0; for fault in $(LP_HANDOFF_BAD_FAULTS); do \
		grep -q "^handoff: FAIL $$fault" $(CANCEL_HANDOFF_BAD)_check.log || { echo "cancel: no fault '$$fault' reported"; missing=1; }; \
	done; \
	gaps=$$(grep '^handoff: FAIL timing netlist shift slow gaps' $(CANCEL_HANDOFF_BAD)_check.log); \
	case "$$gaps" in *'$(LP_HANDOFF_BAD_PIN)'*) ;; *) echo "cancel: the cut register's clock pin is not named"; missing=1;; esac; \
	case "$$gaps" in *'$(CANCEL_SPARE_PREFIX)'*) echo "cancel: spare clock pins reported as gaps"; missing=1;; esac; \
	if [ $$status -ne 0 ] && [ $$missing -eq 0 ]; then echo "cancel: the broken release 1.4 views failed the read-back, as expected"; \
	else echo "cancel: the read-back of the broken release 1.4 views gave status $$status"; exit 1; fi
