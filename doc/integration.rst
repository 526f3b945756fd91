Peridotite-DBF integration notes
================================

These notes are for the chip team that places four ``dbf_slice`` instances
and connects them through the fabric. The ports, registers and cycle
behaviour are defined in Peridotite-DBF interface, and the structure and
budgets in Peridotite-DBF specification.

Hand-off views
--------------

``make handoff`` builds every view of the slice from a clean checkout into
``build/handoff/``:

==============================  ====================================================
View                            Contents
==============================  ====================================================
``dbf_slice.gds``               layout, with the tiles and the SRAMs merged
``dbf_slice.lef``               abstract: pins, obstructions, supply pins on TopMetal1
``dbf_slice_slow.lib``          timing view at 1.08 V, 125 C
``dbf_slice_fast.lib``          timing view at 1.32 V, -40 C
``dbf_slice.v``                 routed netlist, with the tiles as instances
``dbf_slice.spef``              parasitics of the slice level
``dbf_slice_func.sdc``          functional mode, with the common and crossing files
``dbf_slice_shift.sdc``         scan shift mode
==============================  ====================================================

The slice is 2711.04 by 1247.40 um, with its supply pins on TopMetal1; the
tiles inside it are 621.84 by 449.82 um. The tile's own views (``dbf_tile.gds``, ``dbf_tile.lef``, its netlist,
parasitics and timing views) come with them, because the slice's netlist and
parasitics stop at the tile boundary. For timing across the hierarchy, read
the slice netlist with the four tile netlists and each tile's parasitics at
its instance path (``make flat-timing`` does this).

Chaining the slices
-------------------

Connect ``pso`` of one slice to ``psi`` of the next. The downstream slice
must accept the same vector 7 core cycles after the upstream one, so feed it
``smp_valid`` and the vector 7 cycles later. Set ``FIRST`` in the first slice
and ``LAST`` in the last, then arm the swap in all four as described in the
interface under "Where requests meet". ``STATUS.ALIGN_ERROR`` in a slice
that is not first shows a wrong lag.

Pins
----

All wide interfaces are on the south edge in the order of Peridotite-DBF pin
order: ``psi`` at the west end, the sample bus under the tiles, ``pso`` at
the east end. Clocks, resets, the control port and the test ports are on the
west edge. Route ``pso`` of one slice to ``psi`` of the next along the
fabric: the budgets leave 3.3 ns outside each slice for the wire between
them.

Clocks and resets
-----------------

``core_clk`` (150 MHz) and ``ctrl_clk`` (50 MHz) are asynchronous to each
other. Port budgets count from the mean clock arrival at the slice's
registers, so the chip's clock tree must deliver ``core_clk`` to all four
slices with the skew that the fabric's budgets allow. Both resets are
synchronized inside the slice for assertion and release. Hold each low for
at least its minimum length (4 core cycles, 5 control cycles) with its clock
running.

Power
-----

The slice's grid ends on TopMetal1 straps. The chip's TopMetal2 grid lands on
them and feeds the slice. Static IR drop was computed with feed points where
that grid is assumed to cross the TopMetal1 straps. If the chip's strap
pitch differs, run ``make dbf_slice-power-sources`` with its pitch and
offsets and repeat the IR check. The slice's share of the 3% drop is 2.0%
at its level and 1.0% inside each tile.

Test
----

Scan has eight chains: ``scan_in[6:0]`` to ``scan_out[6:0]`` on
``core_clk`` (989 or 990 flip-flops each, through the tiles) and
``scan_in[7]`` to ``scan_out[7]`` on ``ctrl_clk`` (92 flip-flops). Shift with
``scan_en`` and ``test_mode`` high and both clocks at 25 MHz. The SRAM
enables are held off while ``scan_en`` is high, so shifting never writes a
weight.
