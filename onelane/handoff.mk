# Release 1.5 hand-off views

L1_HANDOFF := build/handoff_1_5
L1_HANDOFF_WORK := build/handoff_1_5_work
L1_HANDOFF_CHECK := build/handoff_1_5_check
L1_HANDOFF_TARGETS := l1-handoff-views l1-handoff l1-handoff-check

.PHONY: l1-slice-views l1-pin-order l1-handoff-check-bad $(L1_HANDOFF_TARGETS)

# The derivative keeps release 1.0's constraint files, so its sessions take the slice's level for them and read
# the derivative's settings on top (sign-off's cell Liberty, the one-lane tile). The extra settings stay private to
# these targets, because a layout stage that they rebuild must read its own settings alone.
$(L1_HANDOFF_TARGETS): HANDOFF_LEVEL := dbf_slice
$(L1_HANDOFF_TARGETS): private export FLOW_SETTINGS_EXTRA := flow/dbf_slice_l1.tcl
$(L1_HANDOFF_TARGETS): HANDOFF_TILE_BUILD := $(L1_TILE)
$(L1_HANDOFF_TARGETS): HANDOFF_CELL_LIBS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,\
	$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(corner).lib)
$(L1_HANDOFF_TARGETS): HANDOFF_WIRES := corner
$(L1_HANDOFF_TARGETS): HANDOFF_SPARE_PREFIX := $(L1_SPARE_PREFIX)
$(L1_HANDOFF_TARGETS): HANDOFF_PIN_ORDER := doc/pin_order_l1.rst

# Lane 1 of the partial-sum buses carries nothing at one lane: its psi bits are never read and its pso bits are
# constant, so their budgets have no arcs in the slice's Liberty
$(L1_HANDOFF_TARGETS): HANDOFF_IDLE_PORTS := psi_data[48] psi_data[49] psi_data[5?] psi_data[6?] psi_data[7?] \
	psi_data[8?] psi_data[9?] pso_valid[1] pso_data[48] pso_data[49] pso_data[5?] pso_data[6?] pso_data[7?] \
	pso_data[8?] pso_data[9?]

# Timing views of the slice, each on its corner's wires
l1-slice-views: $(addprefix $(L1_SLICE)/dbf_slice_,slow.lib typ.lib fast.lib)

# The slice's abstract comes with its final database
$(L1_SLICE)/dbf_slice.lef: $(L1_SLICE)/final.odb ;

# Pin order of the derivative's slice, generated from its placed layout for the integration notes
l1-pin-order: build/dbf_slice_l1_base/4_place.def scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py --def build/dbf_slice_l1_base/4_place.def --out doc/pin_order_l1.rst --design dbf_slice

# Views of the derivative's slice and tile, with the parasitics of each corner. The pin order must equal the one
# in the integration notes, apart from the line that names the layout it was read from.
l1-handoff-views: l1-layout l1-slice-views l1-power-sources $(L1_SLICE)/dbf_slice.lef
	$(call handoff_views,$(L1_SLICE),$(L1_HANDOFF),$(L1_HANDOFF_WORK),--release 1.5)
	@cmp -s <(grep -v '^This file is generated' doc/pin_order_l1.rst) \
		<(grep -v '^This file is generated' $(L1_HANDOFF)/dbf_slice_pin_order.rst) \
		|| { echo "onelane: the pin order of release 1.5's slice differs from doc/pin_order_l1.rst"; exit 1; }
	@echo "onelane: the pin order of release 1.5's slice equals doc/pin_order_l1.rst"

# The derivative is built by the whole flow, not by an ECO on an earlier release, so no change report goes with
# the views. Its ECO on the routed database repairs nothing and moves one gate input, so that each output port has
# a net of its own (flow/port_nets.tcl); the layout's log lists that move.
l1-handoff: l1-handoff-views
	$(call handoff_read_back,$(L1_HANDOFF),$(L1_HANDOFF_CHECK),$(L1_HANDOFF_WORK))
	@$(call handoff_readme,$(L1_HANDOFF),$(L1_HANDOFF_WORK),$(L1_HANDOFF_CHECK),--release 1.5 \
		--notes onelane/release_notes.rst --check-target l1-handoff-check)
	@echo "onelane: release 1.5 views in $(L1_HANDOFF)"; ls $(L1_HANDOFF)

# Read back the release 1.5 views that stand in their folder now
l1-handoff-check:
	$(call handoff_read_back,$(L1_HANDOFF),$(L1_HANDOFF_CHECK),$(L1_HANDOFF_WORK))

handoff: l1-handoff

# A copy of the views in which one register of a channel is cut from its clock in shift mode, and in which every
# corner of the tile carries the slow corner's wires, must fail the read-back on each, with the spares' clock pins
# out of the first fault. The copy links the good views, so each replaced file is removed before the bad one takes
# its name.
L1_HANDOFF_BAD := build/handoff_1_5_bad
l1-handoff-check-bad: l1-handoff
	@rm -rf $(L1_HANDOFF_BAD) $(L1_HANDOFF_BAD)_check && cp -rl $(L1_HANDOFF) $(L1_HANDOFF_BAD)
	@rm $(L1_HANDOFF_BAD)/dbf_slice_shift.sdc $(L1_HANDOFF_BAD)/dbf_tile_typ.spef $(L1_HANDOFF_BAD)/dbf_tile_fast.spef
	@{ cat $(L1_HANDOFF)/dbf_slice_shift.sdc; echo; echo '$(LP_HANDOFF_BAD_SENSE)'; } > $(L1_HANDOFF_BAD)/dbf_slice_shift.sdc
	@for corner in typ fast; do cp $(L1_HANDOFF)/dbf_tile_slow.spef $(L1_HANDOFF_BAD)/dbf_tile_$$corner.spef; done
	@status=0; $(MAKE) --no-print-directory l1-handoff-check L1_HANDOFF=$(L1_HANDOFF_BAD) \
		L1_HANDOFF_CHECK=$(L1_HANDOFF_BAD)_check > $(L1_HANDOFF_BAD)_check.log 2>&1 || status=$$?; \
	grep '^handoff: FAIL' $(L1_HANDOFF_BAD)_check.log; \
	missing=0; for fault in $(LP_HANDOFF_BAD_FAULTS); do \
		grep -q "^handoff: FAIL $$fault" $(L1_HANDOFF_BAD)_check.log || { echo "onelane: no fault '$$fault' reported"; missing=1; }; \
	done; \
	gaps=$$(grep '^handoff: FAIL timing netlist shift slow gaps' $(L1_HANDOFF_BAD)_check.log); \
	case "$$gaps" in *'$(LP_HANDOFF_BAD_PIN)'*) ;; *) echo "onelane: the cut register's clock pin is not named"; missing=1;; esac; \
	case "$$gaps" in *'$(L1_SPARE_PREFIX)'*) echo "onelane: spare clock pins reported as gaps"; missing=1;; esac; \
	if [ $$status -ne 0 ] && [ $$missing -eq 0 ]; then echo "onelane: the broken release 1.5 views failed the read-back, as expected"; \
	else echo "onelane: the read-back of the broken release 1.5 views gave status $$status"; exit 1; fi
