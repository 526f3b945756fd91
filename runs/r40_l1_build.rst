Run 40: the derivative's routed build and its sign-off
======================================================

Both levels went through every stage from synthesis to GDS (``make
l1-layout``: the base levels through detailed routing, then the spares, the
ECO on the routed database, fill, the views), and each was judged by
``signoff run`` and the project's own checks. Four findings decided changes,
each put into the next build.

Spare group above the rows
--------------------------

Release 1.3's fourth group stood at the north end of pair 7's channel. Here
the first anchor, the spine at (720, 1176), and the next, the middle of pair
6's channel in the top row (355, 1176), both stopped the spares stage::

   flow: no free sites for spare_3_sdfrbpq_0 within 40.0 um of group 3's anchor

The logic spares fitted, but no gap in either place took a scan flip-flop,
because each SRAM's 64 output registers stand in a row beside its pins. The
group now stands in the strip above pair 6 at (355, 1343), 12.2 um from its
anchor at the farthest.

Sign-off's first judgement
--------------------------

The first routed slice failed three of sign-off's checks:

- ``structure``: 49 constant outputs (``pso_valid[1]`` and
  ``pso_data[95:48]``) and 48 unread inputs (``psi_data[95:48]``). They are
  lane 1 of the chip's partial-sum buses, which the derivative keeps out of
  its pipeline by design, so ``signoff/dbf_slice_l1.toml`` lists each bit
  under ``[[allow]]`` with its reason.
- ``electrical``: 52 ports met a register, a gate or a scan pin with no
  buffer by sign-off's count: ``ctl_ack``, ``ctl_err`` and ``ctl_rdata[31:0]``
  and ``pso_data[23]`` straight from their registers, 14 bits of
  ``smp_data`` straight into the feeder's registers, two scan inputs,
  ``scan_out[7]`` and ``test_mode``. In release 1.0 the
  same ports got a buffer from hold repair or from the long nets; here the
  shorter paths needed none. The placement script now gives every such port
  a buffer of its own after the chains are stitched and the design is
  repaired (435 buffers).
- ``frozen``: its start, release 1.4's routed slice, could not be read,
  because its nets name pins of the two-lane tile that the derivative's
  tile view lacks::

     [WARNING ODB-0100] error: netlist component-pin (u_tile3, psum_out_valid[1]) is not defined
     [ERROR ODB-0421] DEF parser returns an error!

  The frozen table keeps only ports and pin order, which the start's
  ``PINS`` section holds, so the start is now release 1.4's final DEF
  without its ``NETS`` and ``SPECIALNETS`` sections (``make
  l1-frozen-start``, ``scripts/def_without_nets.py``). Sign-off then passes
  the frozen check on both items.

DRC
---

With those fixed, the kit's deck found two markers::

   5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um
   at (1081.97, 1195.60) and (359.10, 1195.60)

Both lie under the pin edge of the top row's upper SRAMs. The SRAM's NWell
reaches 0.225 um beyond its pin edge, and release 1.0 cut the rows 2.40 um
from its turned SRAMs' pin edges but only 2.00 um from their ends. Unturned,
the pin edges face the rows above and below, so the l1 settings cut the rows
2.40 um there too (``macro_halo_y``). Only the top row showed it, because the
row pitch of 315.92 um is not a whole number of cell rows, so the gap left
below each pin edge differs from row to row.

Before and after
----------------

==================================  ===================  ===================
Figure (slice)                      First routed build   Released build
==================================  ===================  ===================
Setup slack, slow, sign-off         +0.516 ns            +0.414 ns
Hold slack, fast, sign-off          +0.030 ns            +0.038 ns
Ports without a buffer              52                   0
DRC markers                         2 (NW.b1)            0
Top cells, routed (um2)             262,567              266,628
Free rows (um2)                     505,898              495,190
Utilization                         51.9%                53.8%
Sign-off                            FAIL (structure,     PASS, 31 checks
                                    electrical, frozen,
                                    drc)
==================================  ===================  ===================

The tile passed every check at its first build, after one change of its
width: the first routed tile held 98,389 um2 of cells, 68.5%, on the edge of
its band, so the area growth of its floorplan was set to 1.205, the
measured one, and the tile came out 495.84 um wide at 67.9%.

Sign-off
--------

``signoff run --record`` on both configurations, the tile first, because
the slice reads its report (8 threads for the slice, 4 for the tile)::

   SIGNOFF PASS dbf_tile_l1: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS dbf_slice_l1: 31 passed; not applicable: rebuilt, faults, record

=========================  =================  =================
Figure                     dbf_tile_l1        dbf_slice_l1
=========================  =================  =================
Setup, slow / typ / fast   +0.303 / +0.535 /  +0.414 / +1.566 /
                           +0.660 ns          +2.202 ns
Hold, slow / typ / fast    +0.155 / +0.085 /  +0.095 / +0.113 /
                           +0.037 ns          +0.038 ns
IR drop, VDD and VSS       0.276%, 0.293%     0.102%, 0.148%
Power, sustained           11.20 mW           80.66 mW (SRAMs at
                                              the product of the
                                              enable duties)
Cells, synthesis           5,914              5,685
Die                        149,942 um2        2,776,137 um2
Mutants, coverage          30/30, 20/20;      28/30, 18/20;
                           100%               100%
=========================  =================  =================

The slack figures are the worst of the functional mode at each corner; the
shift mode has more. The slice's power by class, with the SRAMs also read at
the joint enable duty (run 38), is in Peridotite-DBF specification, Release
1.5's figures (``make l1-power-split``).

Own checks
----------

``make l1-checks`` on the released databases and netlists::

   FLOORPLAN PASS                                       (tile, placed and routed)
   FLOORPLAN PASS but for 1 listed miss: utilization 53.8% lies outside 61 to 63%   (slice, routed)
   STAGE SPREAD PASS (0.599 ns, limit 2.000 ns), REGISTER FANOUT PASS (8 and 6 loads)
   reset_query: async_reset_to_sram 0 (both levels)
   SRAM CLOCK LEAD PASS, 32 of 32 pins, 0.303 to 0.626 ns against 0.25 ns
   SCAN SHIFT PASS (both levels)
   FLAT TIMING PASS: slow +0.279 / +0.108 ns, fast +2.261 / +0.037 ns;
     boundary classes slow setup +0.548 ns, fast hold +0.201 ns
   Verdict: EQUIVALENT (exit 0), tile and slice, with the patched sources at one lane

The benches pass at one and two lanes in Verilator (34 runs) and in four
states at one lane (17 runs), and the patched sources at two lanes are
equivalent to release 1.4's (``make l1-bench``, ``l1-bench-sim``,
``l1-equivalence-lanes2``).

Mutants that survive
--------------------

Four of sign-off's drawn mutants of the slice survive, within its bars. A
better test was sought for each; none can be seen at the slice's ports
within what the specification states:

- 16, bit 3 of the bank-busy countdown inverted: it drops the busy flag for
  one cycle while no write can reach that bank, and holds it one cycle longer
  at the end, which delays a weight write just after a swap by one core cycle
  within the wait that the interface allows.
- 27, channel 3's port B capture enable inverted: the SRAM holds its port B
  output, and channel 3's word reaches the end of the read chain four cycles
  before the control block takes it, so the register loads the same word a
  cycle later. A scratch copy with the same inversion in channel 7, which
  has no cycle to spare, failed ``test=registers`` at once; it was not kept.
- 92, channel 1's pin-register enable reset to 1: the pin registers load a
  stale word during a core reset, and every vector's first group reloads
  them before the tile takes them.
- 93, bit 21 of ``ACCEPTED``: it needs 2^21 vectors.

Not run
-------

The whole ``make signoff`` of all six releases and the release runs are run
42, which passed. No ECO was needed on the routed databases beyond the flow's own ECO
stage, which changed nothing at either level.
