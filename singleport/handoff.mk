# Release 1.6 hand-off views

SP_HANDOFF := build/handoff_1_6
SP_HANDOFF_WORK := build/handoff_1_6_work
SP_HANDOFF_CHECK := build/handoff_1_6_check
SP_HANDOFF_TARGETS := sp-handoff-views sp-handoff sp-handoff-check

.PHONY: sp-slice-views sp-pin-order sp-handoff-check-bad $(SP_HANDOFF_TARGETS)

# The derivative keeps release 1.0's constraint files, so its sessions take the slice's level for them and read
# the derivative's settings on top (sign-off's cell Liberty, the single-port derivative's tile). The extra settings stay private to
# these targets, because a layout stage that they rebuild must read its own settings alone.
$(SP_HANDOFF_TARGETS): HANDOFF_LEVEL := dbf_slice
$(SP_HANDOFF_TARGETS): private export FLOW_SETTINGS_EXTRA := flow/dbf_slice_sp.tcl
$(SP_HANDOFF_TARGETS): HANDOFF_TILE_BUILD := $(SP_TILE)
$(SP_HANDOFF_TARGETS): HANDOFF_CELL_LIBS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,\
	$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(corner).lib)
$(SP_HANDOFF_TARGETS): HANDOFF_WIRES := corner
$(SP_HANDOFF_TARGETS): HANDOFF_SPARE_PREFIX := $(SP_SPARE_PREFIX)
$(SP_HANDOFF_TARGETS): HANDOFF_PIN_ORDER := doc/pin_order_sp.rst

# Lane 1 of the partial-sum buses carries nothing at one lane: its psi bits are never read and its pso bits are
# constant, so their budgets have no arcs in the slice's Liberty
$(SP_HANDOFF_TARGETS): HANDOFF_IDLE_PORTS := psi_data[48] psi_data[49] psi_data[5?] psi_data[6?] psi_data[7?] \
	psi_data[8?] psi_data[9?] pso_valid[1] pso_data[48] pso_data[49] pso_data[5?] pso_data[6?] pso_data[7?] \
	pso_data[8?] pso_data[9?]

# Timing views of the slice, each on its corner's wires
sp-slice-views: $(addprefix $(SP_SLICE)/dbf_slice_,slow.lib typ.lib fast.lib)

# The slice's abstract comes with its final database
$(SP_SLICE)/dbf_slice.lef: $(SP_SLICE)/final.odb ;

# Pin order of the derivative's slice, generated from its placed layout for the integration notes
sp-pin-order: build/dbf_slice_sp_base/4_place.def scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py --def build/dbf_slice_sp_base/4_place.def --out doc/pin_order_sp.rst --design dbf_slice

# Views of the derivative's slice and tile, with the parasitics of each corner. The pin order must equal the one
# in the integration notes, apart from the line that names the layout it was read from.
sp-handoff-views: sp-layout sp-slice-views sp-power-sources $(SP_SLICE)/dbf_slice.lef
	$(call handoff_views,$(SP_SLICE),$(SP_HANDOFF),$(SP_HANDOFF_WORK),--release 1.6)
	@cmp -s <(grep -v '^This file is generated' doc/pin_order_sp.rst) \
		<(grep -v '^This file is generated' $(SP_HANDOFF)/dbf_slice_pin_order.rst) \
		|| { echo "singleport: the pin order of release 1.6's slice differs from doc/pin_order_sp.rst"; exit 1; }
	@echo "singleport: the pin order of release 1.6's slice equals doc/pin_order_sp.rst"

# The derivative is built by the whole flow, not by an ECO on an earlier release, so no change report goes with
# the views. Its ECO on the routed database repairs nothing and moves one gate input, so that each output port has
# a net of its own (flow/port_nets.tcl); the layout's log lists that move.
sp-handoff: sp-handoff-views
	$(call handoff_read_back,$(SP_HANDOFF),$(SP_HANDOFF_CHECK),$(SP_HANDOFF_WORK))
	@$(call handoff_readme,$(SP_HANDOFF),$(SP_HANDOFF_WORK),$(SP_HANDOFF_CHECK),--release 1.6 \
		--notes singleport/release_notes.rst --check-target sp-handoff-check)
	@echo "singleport: release 1.6 views in $(SP_HANDOFF)"; ls $(SP_HANDOFF)

# Read back the release 1.6 views that stand in their folder now
sp-handoff-check:
	$(call handoff_read_back,$(SP_HANDOFF),$(SP_HANDOFF_CHECK),$(SP_HANDOFF_WORK))

handoff: sp-handoff

# A copy of the views in which one register of a channel is cut from its clock in shift mode, and in which every
# corner of the tile carries the slow corner's wires, must fail the read-back on each, with the spares' clock pins
# out of the first fault. The copy links the good views, so each replaced file is removed before the bad one takes
# its name.
SP_HANDOFF_BAD := build/handoff_1_6_bad
sp-handoff-check-bad: sp-handoff
	@rm -rf $(SP_HANDOFF_BAD) $(SP_HANDOFF_BAD)_check && cp -rl $(SP_HANDOFF) $(SP_HANDOFF_BAD)
	@rm $(SP_HANDOFF_BAD)/dbf_slice_shift.sdc $(SP_HANDOFF_BAD)/dbf_tile_typ.spef $(SP_HANDOFF_BAD)/dbf_tile_fast.spef
	@{ cat $(SP_HANDOFF)/dbf_slice_shift.sdc; echo; echo '$(LP_HANDOFF_BAD_SENSE)'; } > $(SP_HANDOFF_BAD)/dbf_slice_shift.sdc
	@for corner in typ fast; do cp $(SP_HANDOFF)/dbf_tile_slow.spef $(SP_HANDOFF_BAD)/dbf_tile_$$corner.spef; done
	@status=0; $(MAKE) --no-print-directory sp-handoff-check SP_HANDOFF=$(SP_HANDOFF_BAD) \
		SP_HANDOFF_CHECK=$(SP_HANDOFF_BAD)_check > $(SP_HANDOFF_BAD)_check.log 2>&1 || status=$$?; \
	grep '^handoff: FAIL' $(SP_HANDOFF_BAD)_check.log; \
	missing=0; for fault in $(LP_HANDOFF_BAD_FAULTS); do \
		grep -q "^handoff: FAIL $$fault" $(SP_HANDOFF_BAD)_check.log || { echo "singleport: no fault '$$fault' reported"; missing=1; }; \
	done; \
	gaps=$$(grep '^handoff: FAIL timing netlist shift slow gaps' $(SP_HANDOFF_BAD)_check.log); \
	case "$$gaps" in *'$(LP_HANDOFF_BAD_PIN)'*) ;; *) echo "singleport: the cut register's clock pin is not named"; missing=1;; esac; \
	case "$$gaps" in *'$(SP_SPARE_PREFIX)'*) echo "singleport: spare clock pins reported as gaps"; missing=1;; esac; \
	if [ $$status -ne 0 ] && [ $$missing -eq 0 ]; then echo "singleport: the broken release 1.6 views failed the read-back, as expected"; \
	else echo "singleport: the read-back of the broken release 1.6 views gave status $$status"; exit 1; fi
