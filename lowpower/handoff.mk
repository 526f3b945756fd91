# Release 1.3 hand-off views

LP_HANDOFF := build/handoff_1_3
LP_HANDOFF_WORK := build/handoff_1_3_work
LP_HANDOFF_CHECK := build/handoff_1_3_check
LP_RELEASE_NOTES := lowpower/release_notes.rst
LP_HANDOFF_TARGETS := lp-handoff-views lp-handoff lp-handoff-check

.PHONY: lp-slice-views lp-power-sources lp-handoff-check-bad $(LP_HANDOFF_TARGETS)

# Release 1.3 keeps release 1.0's constraint files, so its sessions take the slice's level for them and read
# release 1.3's settings on top (sign-off's cell Liberty, release 1.3's tile). The extra settings stay private
# to these targets, because a layout stage that they rebuild must read its own settings alone.
$(LP_HANDOFF_TARGETS): HANDOFF_LEVEL := dbf_slice
$(LP_HANDOFF_TARGETS): private export FLOW_SETTINGS_EXTRA := flow/dbf_slice_lp.tcl
$(LP_HANDOFF_TARGETS): HANDOFF_TILE_BUILD := $(LP_TILE)
$(LP_HANDOFF_TARGETS): HANDOFF_CELL_LIBS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,\
	$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(corner).lib)

# Each corner's own wires, in the views and in the budget references
$(LP_HANDOFF_TARGETS): HANDOFF_WIRES := corner

# The slice's spare flip-flops have their clock inputs tied low, so the read-back lets their clock pins alone
# stand unclocked. Without a prefix in the spare settings it lets none.
LP_SLICE_SPARE_PREFIX := $(shell sed -n 's/^set spare_prefix \([A-Za-z0-9_]*\)$$/\1/p' flow/dbf_slice_lp_spares.tcl)
$(LP_HANDOFF_TARGETS): HANDOFF_SPARE_PREFIX := $(LP_SLICE_SPARE_PREFIX)

# Timing views of the slice, each on its corner's wires
lp-slice-views: $(addprefix $(LP_SLICE)/dbf_slice_,slow.lib typ.lib fast.lib)

# Feed points on the slice's straps, which stand where release 1.0's do
lp-power-sources: $(LP_SLICE)/final.def scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py --def $(LP_SLICE)/final.def --out $(LP_SLICE)/power_sources.toml \
		--pitch $(CHIP_STRAP_PITCH) --offset $(CHIP_STRAP_OFFSETS)

# Views of release 1.3's slice and tile, with the parasitics of each corner rather than the nominal extraction.
# The pin order must equal release 1.0's, apart from the line that names the layout it was read from.
lp-handoff-views: lp-layout lp-slice-views lp-power-sources
	$(call handoff_views,$(LP_SLICE),$(LP_HANDOFF),$(LP_HANDOFF_WORK),--release 1.3)
	@cmp -s <(grep -v '^This file is generated' doc/pin_order.rst) \
		<(grep -v '^This file is generated' $(LP_HANDOFF)/dbf_slice_pin_order.rst) \
		|| { echo "lowpower: the pin order of release 1.3's slice differs from release 1.0's"; exit 1; }
	@echo "lowpower: the pin order of release 1.3's slice equals release 1.0's"

lp-handoff: lp-handoff-views
	$(call handoff_read_back,$(LP_HANDOFF),$(LP_HANDOFF_CHECK),$(LP_HANDOFF_WORK))
	@$(call handoff_readme,$(LP_HANDOFF),$(LP_HANDOFF_WORK),$(LP_HANDOFF_CHECK),--release 1.3 \
		--notes $(LP_RELEASE_NOTES) --changes $(LP_SLICE)/8_eco_changes.rpt --check-target lp-handoff-check)
	@echo "lowpower: release 1.3 views in $(LP_HANDOFF)"; ls $(LP_HANDOFF)

# Read back the release 1.3 views that stand in their folder now
lp-handoff-check:
	$(call handoff_read_back,$(LP_HANDOFF),$(LP_HANDOFF_CHECK),$(LP_HANDOFF_WORK))

# A copy of the views in which one register of a channel is cut from its clock in shift mode, and in which every
# corner of the tile carries the slow corner's wires, must fail the read-back on each. The spare clock pins must
# stay out of the first fault. The copy links the good views, so each replaced file is removed before the bad one
# takes its name.
LP_HANDOFF_BAD := build/handoff_1_3_bad
LP_HANDOFF_BAD_PIN := g_channel[0].u_channel.pin_word[0]$$_DFF_P_/CLK
LP_HANDOFF_BAD_SENSE := set_sense -stop_propagation -clocks [get_clocks core_clk] \
	[get_pins {g_channel?0?.u_channel.pin_word?0?$$_DFF_P_/CLK}]
LP_HANDOFF_BAD_FAULTS := 'timing netlist shift slow gaps in the constraints' 'spef dbf_tile corners slow, typ, fast share'
lp-handoff-check-bad: lp-handoff
	@rm -rf $(LP_HANDOFF_BAD) $(LP_HANDOFF_BAD)_check && cp -rl $(LP_HANDOFF) $(LP_HANDOFF_BAD)
	@rm $(LP_HANDOFF_BAD)/dbf_slice_shift.sdc $(LP_HANDOFF_BAD)/dbf_tile_typ.spef $(LP_HANDOFF_BAD)/dbf_tile_fast.spef
	@{ cat $(LP_HANDOFF)/dbf_slice_shift.sdc; echo; echo '$(LP_HANDOFF_BAD_SENSE)'; } > $(LP_HANDOFF_BAD)/dbf_slice_shift.sdc
	@for corner in typ fast; do cp $(LP_HANDOFF)/dbf_tile_slow.spef $(LP_HANDOFF_BAD)/dbf_tile_$$corner.spef; done
	@status=0; $(MAKE) --no-print-directory lp-handoff-check LP_HANDOFF=$(LP_HANDOFF_BAD) \
		LP_HANDOFF_CHECK=$(LP_HANDOFF_BAD)_check > $(LP_HANDOFF_BAD)_check.log 2>&1 || status=$$?; \
	grep '^handoff: FAIL' $(LP_HANDOFF_BAD)_check.log; \
	missing=0; for fault in $(LP_HANDOFF_BAD_FAULTS); do \
		grep -q "^handoff: FAIL $$fault" $(LP_HANDOFF_BAD)_check.log || { echo "lowpower: no fault '$$fault' reported"; missing=1; }; \
	done; \
	gaps=$$(grep '^handoff: FAIL timing netlist shift slow gaps' $(LP_HANDOFF_BAD)_check.log); \
	case "$$gaps" in *'$(LP_HANDOFF_BAD_PIN)'*) ;; *) echo "lowpower: the cut register's clock pin is not named"; missing=1;; esac; \
	case "$$gaps" in *'$(LP_SLICE_SPARE_PREFIX)'*) echo "lowpower: spare clock pins reported as gaps"; missing=1;; esac; \
	if [ $$status -ne 0 ] && [ $$missing -eq 0 ]; then echo "lowpower: the broken release 1.3 views failed the read-back, as expected"; \
	else echo "lowpower: the read-back of the broken release 1.3 views gave status $$status"; exit 1; fi

handoff: lp-handoff
