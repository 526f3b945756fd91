Run 28: release 1.3 by power recovery on the routed released levels
====================================================================

Release 1.3 is built as an ECO on release 1.0's routed tile and release
1.1's routed slice (run 29 gives the choice): spare cells first, then the
power recovery at the slow corner, setup repair on the routed extraction
and hold repair at the fast corner, each session on the wires extracted at
its corner with run 27's factors (``lowpower/layout.mk``)::

   make TOOL_THREADS=8 lp-layout
   signoff run -j 4 signoff/dbf_tile_lp.toml --record
   signoff run -j 8 signoff/dbf_slice_lp.toml --record

The recovery (``flow/lowpower_recover.tcl``) follows the class table of run
26. Clock leaves come first, because their nets switch twice in every
cycle: a leaf buffer or inverter whose loads are all register clock pins
takes the smallest size that keeps its pins within the slew aim and the
setup floor, each size timed. Then every cell on a path with slack is sized
down to +0.15 ns on the router's estimates, with places, logic and pins
kept. Where that crosses the floor of the routed utilization band (plus
300 um2), the sized-down cells nearest the setup floor are given back first.
The spares and their ties are ``dont_touch``. No cell is added.

Three builds were made. The first, with the recovery's margin at +0.10 ns
and the setup repair only on estimates, left the tile at +0.081 ns on the
slow extraction: the changed nets read 0.053 ns worse once routed. The
margin went to +0.15 ns and a second setup session on the routed
extraction was added. The second took the top 13,470 um2 down, below the
band (about 60.6%), so the area floor was added. The third, at a leaf slew
aim of 0.18 ns at the slow corner, failed sign-off's clock slew limit
(175 ps against 150 ps at the typical corner on eight pins of the control
core), so the top's aim went to 0.15 ns. This record gives the fourth
build, at commit d6ac2e6 with this record's files.

Flow
----

================================  ====================  ====================
Step                              Tile                  Top
================================  ====================  ====================
Spares (cells, um2)               64, 958               64, 987
Start, cells (um2, band's %)      189,155 (68.41%)      391,673 (62.78%)
Area floor (band + 300 um2)       186,938 (67.50%)      380,882 (61.00%)
Clock leaves sized down           96 of 242             596 of 608
Data cells sized down, kept       159                   2,444 of 3,559
Recovered (um2)                   543                   10,790
End, cells (um2, band's %)        188,612 (68.21%)      380,882 (61.05%)
Cells resized in all              255                   3,040
Moved, added, removed             0, 0, 0               304, 0, 0
Setup, slow extraction (ns)       +0.247 to +0.117      +0.216 to +0.356
Hold, fast extraction (ns)        +0.083                +0.049
Hold cells added                  0                     0
================================  ====================  ====================

Sign-off
--------

``dbf_tile_lp`` gives SIGNOFF PASS (29 passed). ``dbf_slice_lp`` passes
every check but its goal on ``power_mw``: 187.28 mW against 180.0, SIGNOFF
FAIL on ``goals`` alone (30 passed), and ``signoff/pending`` now lists that
row, so its verdict is SIGNOFF OPEN. The frozen check keeps ports, pins,
pin order and outline at both levels (0 changes each), equivalence and LVS
pass with the spares in. The top's 304 moved cells are those that the
legalizer shifted after the resizing; placement is not kept in release
1.3's frozen table.

Setup and hold by mode and corner, ns (the worst of each mode's register
and port checks):

====================  ==================  ==================  ==================  ==================
Mode, corner          Tile, release 1.0   Tile, release 1.3   Slice, release 1.1  Slice, release 1.3
====================  ==================  ==================  ==================  ==================
func, slow, setup     +0.268              +0.270              +0.218              +0.401
func, typ, setup      +0.519              +0.528              --                  +1.606
func, fast, setup     +0.655              +0.665              --                  +2.173
func, slow, hold      +0.347              +0.327              --                  +0.119
func, typ, hold       +0.189              +0.177              --                  +0.141
func, fast, hold      +0.098              +0.092              +0.073              +0.045
shift, slow, setup    --                  +22.863             --                  +21.371
shift, fast, hold     --                  +0.092              --                  +0.058
====================  ==================  ==================  ==================  ==================

Release 1.0's tile comes from sign-off's timing groups on its final GDS
(``build/signoff/dbf_tile.figures``); release 1.1's slice gives its
recorded worst setup and hold only (runs 16 and 17). The top's setup
improves because smaller cells load the paths less and the recovery's
floor of +0.15 ns left the recovered paths above the released worst.

Power in sustained operation, sign-off at the typical corner, mW:

==================  =========  =========  ========  ========  ========  ========
Class               Tile, 1.0  Tile, 1.3  Top, 1.1  Top, 1.3  Slice     Slice
                                                                1.1       1.3
==================  =========  =========  ========  ========  ========  ========
Clock tree          2.243      2.152      7.231     6.040     16.20     14.65
Register clock      4.665      4.631      7.431     7.356     26.09     25.88
Register data       7.396      7.388      5.825     5.783     35.41     35.34
Logic               7.275      7.249      3.041     2.966     32.14     31.96
Long nets           0.893      0.883      13.491    13.341    17.06     16.87
SRAMs               --         --         62.583    62.583    62.58     62.58
Total               22.472     22.303     99.603    98.069    189.49    187.28
==================  =========  =========  ========  ========  ========  ========

The register split is the router's share of each register's clock pin,
applied to sign-off's power of that register (``scripts/power_signoff_classes.py``
on each run's ``power/instances.tsv``). By unit, the largest changes are
the top's weight channels (``g_channel[]``, 16.33 to 15.27 mW, of which the
clock tree 4.10 to 3.24), the partial-sum ports (4.93 to 4.72 mW) and the
feeder (1.47 to 1.40 mW); in the tile the product lanes (``g_lane[]``,
13.23 to 13.16 mW) and the stage gates' branches (0.82 to 0.78 mW).

Saving per um2 recovered: the top's clock leaves gave 1.19 mW for 4,311
um2 (0.28 mW per 1,000 um2), its data cells 0.34 mW for 6,479 um2 (0.05),
the tile 0.17 mW for 543 um2 (0.31). The whole top budget of the band would
buy about 3 mW at the clock leaves' rate, and the tile's 1,650 um2 about
0.5 mW a tile; the target needs 9.5 mW.

Static IR drop, VDD and VSS: tile 0.381% and 0.370% (release 1.0 at its
first bench run: 0.213% and 0.194%), slice 0.532% and 0.450% (release 1.1
over the whole run: 0.296%). Both rise with the sustained measure and stay
within 1% and 2%.

Own checks
----------

``make lp-checks`` passes on release 1.3: floorplan and scan at both levels
(68.2% and 61.0%, 64 spare cells and 8 spare flip-flops each, chains of
4 x 290 and 1,040/1,039 x 7 and 92), stage spread 0.878 ns (limit 2.0 ns),
register fanout 8 and 2, reset query, SRAM clock lead (32 of 32 pins, 0.317
to 0.645 ns, aim 0.25 ns), scan shift through every chain, flat timing
(slow setup +0.298 ns, fast hold +0.049 ns, the boundary classes at +0.549
ns setup and +0.267 ns hold or more), equivalence of both final netlists with
release 1.1's sources, and the tile bench in four states with its workload
run. ``make lp-bad-inputs`` fails the floorplan check on a spare flip-flop
renamed out of the prefix.

Verdict
-------

The power target is missed by 7.28 mW (187.28 against 180.0 mW, 1.17%
below the baseline against the 5% asked). The recovery stops at the
utilization bands; the weight words at double spacing (run 30) and a fresh
top (run 29), the other two attempts, gave 0.27 mW and a rise. The SRAMs'
62.58 mW are fixed by the throughput, and the tiles' registers and logic
work in every cycle of the sustained workload, so no layout change reaches
the rest. Release 1.3 stays open in ``signoff/pending`` with 187.28 mW.

Not run
-------

- A clean ``make signoff`` with all four releases, and ``signoff run
  --release`` on release 1.3's configurations, which the open goal would
  fail.
- An RTL change. This record said that the class table shows no register
  bank that loads an unchanged value in the window; the table gives power,
  not activity, and cannot show it. Run 32 measured the activity: three
  banks of the top load an unchanged value in every cycle and draw
  2.82 mW, which an RTL change could save at most. It was not made.
