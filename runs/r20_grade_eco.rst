Runs 20 to 23: timing ECOs of the tile and the slice at 6.0 ns
==============================================================

Both levels of release 1.2 are timing ECOs on released routed databases, by
``make grade`` (``grade/grade.mk``). Each starts from the release's database
after its own ECO stage and before fill, runs ``flow/eco.tcl`` with the
grade's settings (repair at the slow corner, then hold at the fast corner in
a session of its own, each routing what it changed), and then fills,
extracts and streams the result as release 1.0's levels do. The grade's
settings read sign-off's cell Liberty files, and the grade's constraints
hold the tile's cascade input budget at 1.0 ns (run 18).

Run 20: the tile
----------------

On release 1.0's routed tile at 6.0 ns the router's timer read the worst
setup as +0.016 ns, where sign-off read -0.035 ns on the same database (run
18). Sign-off's slow corner takes the extracted capacitance times 1.12, and
the flow's extraction is nominal, so the two part most on the longest
wires. The tile's ECO therefore repairs setup to a margin of 0.10 ns
(``flow/dbf_tile_167.tcl``): 24 cells resized and 1 moved, 74 nets rerouted,
no cell added, router DRC 0. The cell area grew by 58 um2 (188,255 um2,
68.1% of the core). Sign-off then read setup +0.071 ns and hold +0.098 ns,
and the grade's timing view of the tile gives a minimum period of 5.696 ns.

Run 21: the slice, on the flow's parasitics
-------------------------------------------

The first slice ECO started from the flow's own extraction of release 1.1's
slice. Its timer read the worst setup at -0.197 ns where sign-off reads
-0.448 ns, because the failing classes of run 18 all run on long buffered
wires. The repair resized 16 cells, moved the SRAM clock buffers of five
pairs up the tree (below), and routed 39 nets. Sign-off's timing group still
failed on 6 ends:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.10895 ns (at least 0), u_core_reset_sync.u_sync.second_stage$_DFF_P_/Q
        to u_psum_output.clipped[1]$_SDFF_PP0_/D; 6 of 8032 endpoints miss, by 0.4597 ns in all

One flag register, three ends of the read multiplexer and two ``psi``
registers remained. The fix that followed: the slice's ECO now starts from
sign-off's own slow-corner parasitics of release 1.1
(``signoff run --only parasitics`` on release 1.1's slice, ``7_release.spef``),
as the sign-off command's notes on ECOs advise.

Run 22: the slice, with the flags pulled to the rounding stage
--------------------------------------------------------------

Design review R20 names two remedies for the flag class: place the flags
beside the rounding stage, or add a local reset register by patch. This run
tried the first. The ECO's preparation took out the chain of repeaters in
front of each of the four flag registers (25 in all) and set each register
beside the gate that drives its input; the legalizer left them 10 to 32 um
from it. Two causes then spent area:

- In the flow's constraints, which leave ``test_mode`` free so that shift
  paths are repaired, the reset ports reach every flip-flop through the
  synchronizers' bypass multiplexers under the bound of one core period. At
  6.0 ns that path missed by 0.41 ns and the repair buffered the reset tree.
  The grade's flow constraints now give that path six core periods, the
  bound that ``scan_en`` and ``test_mode`` have, because sign-off times it
  only in shift mode at 40 ns (``constraints/dbf_slice_167.sdc``).
- Moving a flag register stretched its output, scan and scan-enable nets.
  Once they broke the slew limit, the repair of slew and load ran over the
  whole slice and rebuffered 262 nets into the tiles that break no limit.

With both, the ECO added 414 cells, 395 of them buffers. Sign-off failed in
three ways, and the floorplan check failed the band:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.36664 ns (at least 0), u_ctrl_core.request_addr[5]$_DFF_P_/Q to
        u_ctrl_core.response_rdata[20]$_DFFE_PP_/D; 19 of 8032 endpoints miss, by 2.43 ns in all
   fail output_setup/func/slow_1p08V_125C: -0.48106 ns (at least 0), u_psum_output.clipped[0]$_SDFF_PP0_/Q to scan_out[6]
   fail slew/func/typ_1p20V_25C: 270.33 ps (at most 150), u_psum_output.clipped[1]$_SDFF_PP0_/CLK; 11 of 2727 pins over
   FAULT utilization 63.3% lies outside 61 to 63%

The flags themselves passed (+0.72 ns on the router's timer). A flag
register ends scan chain 6, and sign-off's functional mode times the scan
outputs at 30% of the period, so moving it away from the ``scan_out[6]`` pin
fails that mode; the clock leaf that it kept was 241 um away. The pull was
dropped (commit 2029f33), and so was a multicycle on the scan outputs that
had been added to the flow's constraints for this run, since sign-off times
those outputs in functional mode.

Run 23: the slice, on sign-off's parasitics
-------------------------------------------

Without the pull, the repair on sign-off's parasitics closes every class by
sizing: 26 cells resized (repeaters of the flag, ``psi`` and read-multiplexer
paths, and gates of the read multiplexer), 5 SRAM clock buffers moved to
their new drivers, 56 nets rerouted, no cell added or removed, router DRC 0.
The cell area grew by 167 um2 (390,853 um2, 62.6% of the free core).

The SRAM clock buffers of pairs 0, 2, 3, 4 and 6, whose leads were 0.27 to
0.40 ns on sign-off's parasitics, each moved one level up the clock tree, or
two where the level above had no load to spare (pair 3). Each buffer now
stands beside its new driver, as the clock tree stage placed it, and drives
the longer wire itself. ``make grade-sram-clock`` then reads leads of 0.45 ns
or more at all 32 clock pins.

Sign-off's timing group passed at commit 2029f33: setup +0.087 ns, hold
+0.077 ns. By class, at the slow corner for setup and the fast corner for
hold (sign-off's endpoint table):

=====================================  ================  ================  ================
Class                                  Run 18, setup     Run 23, setup     Run 23, hold
=====================================  ================  ================  ================
Core reset into the flag registers     -0.448 (3 ends)   +0.116            +0.127
Control block's read multiplexer       -0.203 (4 ends)   +0.127            +0.138
``psi`` port registers                 -0.176 (2 ends)   +0.087            +0.157
Top to tile (``psum_in``)              -0.112 (10 ends)  +0.141            +0.278
SRAM reads                             +0.062            +0.252            +0.103
SRAM inputs (address, data, enables)   +2.154            +1.926            +0.077
``pso`` outputs                        +0.846            +0.857            +0.237
=====================================  ================  ================  ================

Run 18's top-to-tile figure is with release 1.0's tile views. The flag
registers stay where release 1.1 placed them, so neither of design review
R20's remedies was kept: the class closes by sizing its repeaters, with
+0.116 ns at sign-off.
