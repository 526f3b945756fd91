Run 49: every slice release laid out again with the fixed control port
======================================================================

Run 48's control port changes the RTL of every slice release, so ``make``
rebuilt the seven slices at 8 threads (``make layout eco grade lp-layout
cancel-layout l1-layout sp-layout``) from commit 2728dc2. The tile RTL is
not touched, and the five tiles rebuilt with routed DEFs equal to run 47's
(3134b94d, 35ce8777, 79315238, 374338ac, 2799e0b8). Releases 1.0, 1.5 and
1.6 are new runs of their flows from synthesis. Releases 1.1 to 1.4 are
their ECOs again, each on its new start: the saturation count on release
1.0's slice, the timing ECO at 6.0 ns and the power recovery on release
1.1's, and the metal-only cancel on release 1.3's.

Three flows stopped
-------------------

Release 1.6's clock tree stopped on pair 0::

   flow: tree net clknet_5_2__f_core_clk stands 101.4 um from the pins' centre and arrives at 1.650 ns
   Error: flow: no ungated tree net near the SRAMs of pair 0 arrives by 1.549 ns

The nets that arrive early enough are the tree's level-4 nets, which stand
440 to 650 um from the pair in this placement, beyond the 400 um reach.
``flow/dbf_slice_sp_cts.tcl`` now takes the nearest tree net that arrives
by the target where none within the reach does, and says so: pair 0 hangs
on ``clknet_4_0_0_core_clk`` at 467.6 um (1.403 ns against its capture
registers' 1.949 ns).

Release 1.6's spares stopped on group 3 (``no free sites for
spare_3_sdfrbpq_0 within 40.0 um of group 3's anchor``). The logic now
fills the upper pair channel of the east column: no free span of the
flip-flop's 16.8 um lay within the window at (1300, 974). A count of free
spans of that width along that part of the die found room in the east
strip beside the same pair, and group 3's anchor moved to (1750, 1010),
where its farthest cell stands 10.7 um from the anchor.

Release 1.4's metal-only ECO stopped at its query (``the pending flag's
next state does not come from an AND-OR gate``). Release 1.3's netlist
comes from release 1.1's new synthesis, which maps the pending flag's set
term to an ``a21oi`` over a NOR2 of two NANDs, in place of the ``a22oi``
that the mapping of run 35 found. One NAND reads ``request_wdata[0]`` and
the address, and the other is the write strobe, low while a write is
served, which already holds address bit 2 low and the upper address bits
zero. Three changes followed, each found by a run of ``make
cancel-layout``:

- ``flow/cancel_find.tcl`` takes either form and, for the low strobe, the
  mapping of seven spares: the multiplexer for ``address_1 & data_1``, a
  NOR of ``address_0`` and the strobe, one NAND, two inverters, a NOR with
  the reset pin's own net and the buffer. It leaves ``spare_0_nand2_1``
  out, because the tie net's Metal2 that stays for the tie cell lies over
  both its pins (DRT-0073, no access point).
- ``flow/cancel_eco.tcl`` routes the strobe's branch before the new nets,
  whose wires had shut the NOR's pin in.
- ``flow/cancel_edit.tcl`` keeps the cut pieces that join held metal to the
  pins, since the held vias of the tie net that reaches Metal5 were left
  reaching no pin, which extraction refused (RCX-0577).

The ECO then routed with no router violation and 21 dead ends on held
vias, the mark that sign-off's routing check leaves out, and its netlist is
EQUIVALENT to the patched sources (``make cancel-equivalence-final``).
It reroutes 14 nets: 7 new, 4 tapped, the reset net and 2 ties. The
configuration's goals take that count and release 1.3's new power plus
the same margin of 0.12 mW (186.95 mW).

Sign-off
--------

Sign-off ran in the working tree on the five tiles, which passed as
before, and on each slice with ``--record``, which wrote its figures to
``runs/signoff.csv``. The first tries of the slices ran before the tiles
and failed LVS only, on a tile that no run had signed off yet in this
checkout; they were stopped. Release 1.5's first slice run failed its
bench, mutants, power, IR and gate simulation at the simulator build::

   Vbench___024root__2.cpp:2433:14: error: '__Vfork_2__sync' was not declared in this scope

The control clock's new code had grown the bench's main block past the size
at which sign-off's build splits it into functions, and the split parted
the reset fork from its join. The control clock now runs in an initial
block of its own (commit a3a2fc6), and the run passed. The other slices ran
with the control clock still in the main block; run 50 runs them all on the
final bench.

====================  ==============================  ===============  ===============  =======  ===============
Configuration         Verdict                         Setup (ns)       Hold (ns)        IR drop  Power (mW)
====================  ==============================  ===============  ===============  =======  ===============
``dbf_slice``         SIGNOFF PASS, 30 passed         +0.603 (+0.505)  +0.066 (+0.052)  0.296%   89.65 (89.41)
``dbf_slice_eco``     SIGNOFF PASS, 31 passed         +0.195 (+0.218)  +0.059 (+0.073)  0.296%   90.32 (90.08)
``dbf_slice_167``     SIGNOFF PASS, 31 passed         +0.038 (+0.087)  +0.050 (+0.077)  0.329%   100.19 (99.88)
``dbf_slice_lp``      SIGNOFF OPEN, 30 passed, goals  +0.424 (+0.401)  +0.082 (+0.045)  0.532%   186.83 (187.28)
``dbf_slice_cancel``  SIGNOFF PASS, 31 passed         +0.423 (+0.391)  +0.082 (+0.045)  0.532%   186.83 (187.29)
``dbf_slice_l1``      SIGNOFF PASS, 31 passed         +0.465 (+0.414)  +0.041 (+0.038)  0.148%   80.74 (80.66)
``dbf_slice_sp``      SIGNOFF PASS, 31 passed         +0.581 (+0.424)  +0.071 (+0.072)  0.163%   84.68 (83.92)
====================  ==============================  ===============  ===============  =======  ===============

Setup is the worst of the modes at the slow corner and hold the worst at the
fast corner, with run 47's figures in parentheses. The record check counts as not
applicable in a run that writes the record, so each verdict above has one
passed item fewer than run 47's. ``dbf_slice_lp`` is open on its power goal
alone, 186.83 mW against 180.0, and ``signoff/pending`` carries the new
figure. Release 1.4's worst setup path is now the core reset's to a
saturation flag, +0.423 ns; the cancel's path is not among the paths that
sign-off reports. Coverage is 100% in every slice, the mutants are caught
28 of 30 and 18 of 20 in releases 1.0 to 1.5, and 29 of 30 and 19 of 20 in
release 1.6.
