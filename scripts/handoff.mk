# Hand-off views for chip integration

HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_CHECK := build/handoff_check
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typ fast
HANDOFF_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),$(PYTHON))
HANDOFF_CELL_LIBS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,\
	$(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_$(corner).lib)

# The scan ports get no arcs in the functional timing views, because the chains shift only in shift mode
HANDOFF_SHIFT_PORTS := scan_in* scan_out*

# Settings level, with its constraint files constraints/LEVEL_MODE.sdc, and the tile's build of the release
HANDOFF_LEVEL ?= dbf_slice
HANDOFF_TILE_BUILD ?= $(dbf_tile_BUILD)

# Wires of the views. With nominal, one extraction is written under every corner's name. With corner, each
# corner's own extraction goes into the views and into the budget references.
HANDOFF_WIRES ?= nominal

# Name prefix of the slice's spare cells, whose tied clock pins the read-back lets stand unclocked. Releases
# before 1.3 have no spares.
HANDOFF_SPARE_PREFIX ?=

# Pin order that the read-back compares with, and ports that carry nothing in a build (their budgets need no arcs)
HANDOFF_PIN_ORDER ?= doc/pin_order.rst
HANDOFF_IDLE_PORTS ?=

.PHONY: handoff-views handoff-check handoff-check-bad

# One router session on hand-off views, with its log judged later: $(call handoff_session,VIEWS,SDC,SCRIPT,LOG)
handoff_session = DBF_TILE_VIEWS=$(1) HANDOFF_VIEWS=$(1) HANDOFF_OUT=$(basename $(4)) \
	$(call run_timing,$(HANDOFF_LEVEL),$(dbf_slice_BUILD),$(2),$(3),) > $(4) 2>&1 || echo "handoff: the session ended with status $$?" >> $(4)

# Read every view back in the tool that takes it, then judge the logs: $(call handoff_read_back,VIEWS,OUT,WORK)
define handoff_read_back
	@rm -rf $(2) && mkdir -p $(2)
	@echo "handoff: reading back the views in $(1)"
	@$(HANDOFF_PYTHON) scripts/handoff_check.py prepare --views $(1) --out $(2)
	@HANDOFF_LEFS="$(1)/dbf_slice.lef $(1)/dbf_tile.lef" $(call handoff_session,$(1),,scripts/handoff_lef.tcl,$(2)/lef.log)
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
		HANDOFF_VIEW=netlist HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
			$(call handoff_session,$(1),$(1)/dbf_slice_$$mode.sdc,scripts/handoff_timing.tcl,$(2)/netlist_$${mode}_$$corner.log); \
	done; done
	@for corner in $(HANDOFF_CORNERS); do \
		HANDOFF_VIEW=liberty HANDOFF_MODE=func HANDOFF_CORNER=$$corner HANDOFF_WRAPPER=$(2)/wrapper.v \
			$(call handoff_session,$(1),$(2)/boundary_func.sdc,scripts/handoff_timing.tcl,$(2)/liberty_func_$$corner.log); \
		HANDOFF_VIEW=tile HANDOFF_MODE=none HANDOFF_CORNER=$$corner \
			$(call handoff_session,$(1),,scripts/handoff_timing.tcl,$(2)/tile_none_$$corner.log); \
	done
	@$(HANDOFF_PYTHON) scripts/handoff_check.py judge --views $(1) --out $(2) --pin-order $(HANDOFF_PIN_ORDER) \
		--layer-map $(PLATFORM_DIR)/sg13g2.map --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
		--cell-libs $(HANDOFF_CELL_LIBS) --top-layer dbf_slice=TopMetal1 dbf_tile=Metal5 --shift-ports $(HANDOFF_SHIFT_PORTS) \
		--settings flow/dbf_slice.tcl --manifest $(3)/manifest.json \
		$(if $(HANDOFF_SPARE_PREFIX),--spare-prefix $(HANDOFF_SPARE_PREFIX)) \
		$(if $(HANDOFF_IDLE_PORTS),--idle-ports $(HANDOFF_IDLE_PORTS))
endef

# Views of one release from its routed slice and the tile, with the budget references of the constraints
# resolved on that slice: $(call handoff_views,SLICE_BUILD,OUT,WORK,OPTIONS)
define handoff_views
	@rm -rf $(2) $(3) && mkdir -p $(2) $(3)
	@for mode in $(HANDOFF_MODES); do \
		HANDOFF_MODE=$$mode HANDOFF_OUT=$(3)/reference_$$mode.txt HANDOFF_WIRES=$(HANDOFF_WIRES) \
			$(call run_timing,$(HANDOFF_LEVEL),$(1),constraints/$(HANDOFF_LEVEL)_$$mode.sdc,scripts/handoff_sdc.tcl,) \
			> $(3)/reference_$$mode.log 2>&1 || { grep -E 'Error|ERROR' $(3)/reference_$$mode.log; exit 1; }; \
		grep '^handoff:' $(3)/reference_$$mode.log; \
	done
	@$(PYTHON) scripts/pin_order.py --def $(1)/final.def --out $(2)/dbf_slice_pin_order.rst --design dbf_slice
	@$(PYTHON) scripts/handoff_views.py --slice $(1) --tile $(HANDOFF_TILE_BUILD) --out $(2) \
		--modes $(HANDOFF_MODES) --references $(3) --feed-points $(1)/power_sources.toml --constraints-prefix $(HANDOFF_LEVEL) \
		--strap-pitch $(CHIP_STRAP_PITCH) --strap-offsets $(CHIP_STRAP_OFFSETS) --manifest $(3)/manifest.json \
		$(if $(filter corner,$(HANDOFF_WIRES)),--corner-spef) $(4)
endef

# README of one release, written only when its read-back passed: $(call handoff_readme,VIEWS,WORK,CHECK,OPTIONS)
handoff_readme = $(PYTHON) scripts/handoff_readme.py --views $(1) --manifest $(2)/manifest.json \
	--read-back $(3)/results.json --out $(1)/README.rst $(4)

# Release 1.0: the routed levels
handoff-views: layout dbf_slice-views dbf_slice-power-sources
	$(call handoff_views,$(dbf_slice_BUILD),$(HANDOFF),$(HANDOFF_WORK),)

# Views, their read-back and the README that records both
handoff: handoff-views
	$(call handoff_read_back,$(HANDOFF),$(HANDOFF_CHECK),$(HANDOFF_WORK))
	@$(call handoff_readme,$(HANDOFF),$(HANDOFF_WORK),$(HANDOFF_CHECK),)
	@echo "handoff: views in $(HANDOFF)"; ls $(HANDOFF)

# Read back the views that stand in the hand-off folder now
handoff-check:
	$(call handoff_read_back,$(HANDOFF),$(HANDOFF_CHECK),$(HANDOFF_WORK))

# The read-back's netlist and arc rules must fail on their bad inputs, each with the faults that the input holds
.PHONY: handoff-rules-bad
handoff-rules-bad:
	@mkdir -p build
	@status=0; $(PYTHON) scripts/handoff_check.py port-nets --netlist tests/cases/handoff_port_nets_bad.v \
		--module dbf_slice --cell-lib $(firstword $(HANDOFF_CELL_LIBS)) > build/handoff_port_nets_bad.log 2>&1 || status=$$?; \
	cat build/handoff_port_nets_bad.log; \
	if [ $$status -eq 1 ] && grep -qF 'scan_out[7] reaches ctl_rdata[30] through rebuffer' build/handoff_port_nets_bad.log \
		&& grep -qF 'ctl_ack, ctl_err share the net ctl_ack' build/handoff_port_nets_bad.log; \
	then echo "handoff: the bad netlist failed the port-net rule with both faults, as expected"; \
	else echo "handoff: the bad netlist gave status $$status without both faults"; exit 1; fi
	@status=0; $(PYTHON) scripts/handoff_check.py arcs --liberty tests/cases/handoff_arcs_bad.lib \
		> build/handoff_arcs_bad.log 2>&1 || status=$$?; \
	cat build/handoff_arcs_bad.log; \
	if [ $$status -eq 1 ] && grep -qF 'ctl_rdata[30] (rising_edge ctrl_clk: 1.402, 3.065 ns)' build/handoff_arcs_bad.log \
		&& ! grep -qF 'ctl_rdata[29]' build/handoff_arcs_bad.log; \
	then echo "handoff: the bad view failed the arc rule on ctl_rdata[30] alone, as expected"; \
	else echo "handoff: the bad view gave status $$status without the one fault"; exit 1; fi

# A copy of the views with a broken abstract and stale constraints must fail the read-back on each. The copy
# links the good views, so each replaced file is removed before the bad one takes its name.
HANDOFF_BAD := build/handoff_bad
HANDOFF_BAD_FAULTS := 'lef dbf_slice obstruction on TopMetal2' 'lef dbf_slice pins on the south edge' \
	'gds dbf_slice outline' 'timing netlist func slow names that match nothing'
handoff-check-bad: handoff
	@rm -rf $(HANDOFF_BAD) $(HANDOFF_BAD)_check && cp -rl $(HANDOFF) $(HANDOFF_BAD)
	@rm $(HANDOFF_BAD)/dbf_slice.lef $(HANDOFF_BAD)/dbf_slice_func.sdc
	@cp tests/cases/handoff_bad_slice.lef $(HANDOFF_BAD)/dbf_slice.lef
	@cp tests/cases/handoff_bad_func.sdc $(HANDOFF_BAD)/dbf_slice_func.sdc
	@status=0; $(MAKE) --no-print-directory handoff-check HANDOFF=$(HANDOFF_BAD) HANDOFF_CHECK=$(HANDOFF_BAD)_check \
		> $(HANDOFF_BAD)_check.log 2>&1 || status=$$?; \
	grep '^handoff: FAIL' $(HANDOFF_BAD)_check.log; \
	missing=0; for fault in $(HANDOFF_BAD_FAULTS); do \
		grep -q "^handoff: FAIL $$fault" $(HANDOFF_BAD)_check.log || { echo "handoff: no fault '$$fault' reported"; missing=1; }; \
	done; \
	if [ $$status -ne 0 ] && [ $$missing -eq 0 ]; then echo "handoff: the broken views failed the read-back, as expected"; \
	else echo "handoff: the read-back of the broken views gave status $$status"; exit 1; fi
