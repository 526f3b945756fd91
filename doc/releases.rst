Peridotite-DBF releases
=======================

Each release is rebuilt by ``make`` from the repository and checked by the
installed ``signoff`` command at every level, beside the project's own
checks. Only SIGNOFF PASS at every level signs a release off. This document
gives, newest first, how each release was built, its sign-off, its figures
against the specification's targets and the weaknesses that stay. The
README's table of targets holds the main figures of releases 1.0 and 1.6.

Every release's slice has the control port that judges a request for the
core reset at the edge that starts it (Peridotite-DBF specification, Control
port), and ``make`` lays each slice out by its own flow: releases 1.0, 1.5
and 1.6 from synthesis, releases 1.1 to 1.4 by their ECOs on the new slices
that they start from. The five tiles are unchanged. The slices of releases
1.0 to 1.4 are those of commit 7d68451, whose sign-off figures below come
from run 49, where each configuration ran with ``--record``. The slices of
releases 1.5 and 1.6 come from commit b7f38ff, whose ECO on the routed
slice ends by giving each output port a net of its own, and their figures
from run 52. One ``make signoff`` of all seven releases from a clean clone
of commit b7f38ff gave every verdict again (run 53). The earlier runs that
a section names built the release's first layout; their records keep its
figures.

Release 1.6: single-port SRAMs in the one-lane derivative
---------------------------------------------------------

Release 1.6 is release 1.5's function with a weight store of eight
single-port SRAMs, two elements each, in place of sixteen two-port ones:
at one lane each SRAM is read in at most every second cycle, so the
control port's accesses take the cycles between the pipeline's reads. Both
levels are laid out again, the tile near square and the slice with the
tiles in one row under two columns of SRAM pairs, in 2.031 mm2 against
release 1.5's 2.776 mm2. Peridotite-DBF specification, under Release 1.6,
gives the weight store, the size, the floorplan and the power;
Peridotite-DBF interface, under Weights in release 1.6, and the integration
notes give what changes for you.

The derivative's patch, ``singleport/single_port.patch``, is applied by
``make`` after release 1.5's (``build/singleport/src``). It replaces the
SRAM wrapper, merges each channel's two ports into one with a waiting
register, acknowledges a weight write two cycles later, once its SRAM
cycle is over, takes a control read's word one cycle later, and stops at
elaboration unless ``LANES`` is 1. The tile's RTL is release 1.5's. The
slice bench adds the run ``test=single_port``, chained after
``test=both_resets`` in the design file, and the assertions on the SRAM
pins, which run in the project's own runs with the probes of
``tb/dbf_slice_probes.sv`` (run 43).

``make sp-layout`` builds both levels through every stage
(``singleport/tile.mk``, ``singleport/layout.mk``). The slice's floorplan
was judged at global route in seven tries, which sized the spine, the
vertical channels and the pair channels from their wires, kept signals
below TopMetal1 and closed the channels between tiles to cells (run 44).
Where no tree net within 400 um of a pair's SRAMs arrives early enough for
their clock lead, the clock tree stage takes the nearest one that does
(pair 0, at 467.6 um), and the fourth spare group stands in the east strip
beside the upper east pair, whose channel the logic fills (run 49). The
routed build's ECO repairs nothing at either level. Its last session
(``flow/port_nets.tcl``) moves one gate input on the slice: the control
chain ends on the register of ``ctl_rdata[30]``, and setup repair had fed
that port's buffer from ``scan_out[7]``'s net, so that the timing view gave
``ctl_rdata[30]`` a second arc at the heaviest load on ``scan_out[7]``. The
buffer now takes the register's own net, and two nets are routed again
(run 52).

``dbf_tile_sp`` and ``dbf_slice_sp`` give SIGNOFF PASS (runs 45 and 52).
The slice's frozen table starts from release 1.5's routed slice without its
nets and its two-port SRAMs and keeps its ports and their order on each
edge. Release 1.6 is signed off. Every check of the project's own passes on
its databases and netlists (``make sp-checks``), the floorplan check with
two listed misses, the top's utilization placed and routed, and its
hand-off views read back (runs 52 and 53).

.. image:: images/dbf_slice_sp.png
   :alt: Routed slice of release 1.6, two columns of two facing pairs of single-port SRAMs above a row of four tiles
   :width: 500

The picture is release 1.6's routed slice, drawn from its GDS by
``scripts/layout_picture.py`` in run 52.

Against release 1.5
~~~~~~~~~~~~~~~~~~~

==============================  ========================  ========================
Figure                          Release 1.5               Release 1.6
==============================  ========================  ========================
Beams a cycle, latencies        1, no dropped vector; 7   1, no dropped vector; 7
                                and 14 cycles             and 14 cycles
Control port, weight access     --                        write +2, read +1 core
                                                          cycles; waits at most 1
                                                          cycle in its channel
Setup, func, slow (ns)          tile +0.303, slice        tile +0.263, slice
                                +0.465                    +0.581
Setup, typical and fast (ns)    tile +0.535 and +0.660,   tile +0.501 and +0.644,
                                slice +1.680 and +2.279   slice +1.991 and +2.604
Hold, fast (ns)                 tile +0.037, slice        tile +0.055, slice
                                +0.041                    +0.071
Flat setup and hold (ns)        +0.279 and +0.027         +0.553 and +0.043
                                                          without the SRAMs
Static IR drop                  tile 0.276%, slice        tile 0.219%, slice
                                0.148%                    0.163%
Tile outline, utilization       495.84 x 302.40,          396.00 x 378.00,
                                149,942 um2, 67.9%        149,688 um2 (at most
                                                          175,000), 68.0%
Slice outline, aspect           2,776,137 um2, 1.51       2,030,825 um2 (at most
                                                          2,050,000), 1.55
Top utilization, placed,        48.2% and 53.7% (listed   49.8% and 58.2% (listed
routed                          misses)                   misses)
SRAMs                           16 two-port, 1,540,266    8 single-port, 745,444
                                um2                       um2
Cells, synthesis                5,914 a tile, 5,664 the   5,914 a tile, 5,794 the
                                top                       top
Stage spread, tile (ns)         0.599                     0.599
Datapath register fanout        8                         8 in the tile, 2 in the
                                                          top
SRAM clock lead (ns)            0.37 to 0.66 (aim 0.25)   0.30 to 0.68 (aim 0.25)
Mutants caught, coverage        tile 30 of 30 and 20 of   tile as release 1.5,
                                20, slice 28 of 30 and    slice 29 of 30 and 19 of
                                18 of 20; 100%            20; 100%
Scan chains, routed             tile 155, 155, 155, 153;  the same; 8 spare flip-
                                slice 714 to 715 and 93   flops a level on no chain
Power, sustained, sign-off      80.73 mW (11.20 mW a      84.68 mW (11.30 mW a
                                tile); 96.82 mW with the  tile); 100.02 mW with the
                                SRAMs at the joint duty   SRAMs at the joint duty
SRAM read duty, window          0.4997                    0.4997, writes 0.0045
==============================  ========================  ========================

Weaknesses
~~~~~~~~~~

- The top's own cells fill 58.2% of its free rows, below the band of 61 to
  63%, and 49.8% once placed, below the placed band's 50%. The SRAM columns
  and the vertical channels that routing sized fix the width, the outline
  takes the least height inside the aspect band, and no cell was added, so
  the misses stand with their figures (run 49). The floorplan check lists
  each at its figure and fails on any other utilization.
- The outline, 2,030,825 um2, lies within 1% of its ceiling, and the aspect
  ratio, 1.548, within 0.01 of the band's top. A wider channel would need
  more height to stay in the band, and the die would pass the ceiling.
- Sign-off's bench may not reach inside the slice, so the assertions on the
  SRAM pins (no two pipeline reads of an SRAM in adjacent cycles, every
  control access once and at most one cycle late, a write acknowledged
  after its SRAM cycle) run only in the project's own runs, ``make
  sp-bench`` and ``make sp-bench-sim``. Sign-off's bench, coverage, mutants
  and gate simulations judge the ports alone.
- Two mutants of the slice survive within sign-off's bars: 17, a bit of the
  bank-busy countdown, and 92, bit 21 of ``ACCEPTED``, which are release
  1.5's survivors 17 and 93 in the same unchanged feeder (run 40 gives why
  neither shows at the ports). The countdown's mutant also survives the
  project's own runs with the probes (run 43).
- Sign-off's power check counts the SRAM reads at the product of the
  enables' duties, as in release 1.5. Its 84.68 mW reads the SRAMs at
  15.59 mW; at the joint duty they draw 30.93 mW, and the slice 100.02 mW.
- Pair 0's SRAM clock buffer hangs on a tree net 467.6 um away, because no
  nearer net arrives early enough, so the buffer drives a wire of about
  470 um to the pair; the pair's lead is 0.298 ns.
- The top's logic and long nets draw 8.83 mW against release 1.5's 4.66 mW,
  because the weights run about 1 mm from the pair channels down to the
  tiles and each write bit drives both halves of a 784 um SRAM edge.
- Sign-off's frozen check reads no start without a cell, so the start keeps
  release 1.5's tiles and standard cells, and the plan's start without
  components could not be used (design review R40).
- A release 1.6 slice chains only with one-lane slices, as release 1.5's.
- The flat timing runs read the two-port SRAM's Liberty files, so the
  single-port SRAMs stay empty boxes there, and the flat figures leave out
  every path that starts or ends at an SRAM pin. Sign-off's slice run times
  those paths with the tiles' views.

Release 1.5: one-lane derivative
--------------------------------

Release 1.5 is release 1.4's function with one beam lane per tile
(``LANES`` = 1), for the payload's lower-rate variant: one beam a cycle and a
vector every 16 cycles (9.375 M vectors/s), the same SRAMs and the same
slice ports, in a smaller outline of its own. Both levels are built afresh
from RTL. Peridotite-DBF specification, under Release 1.5, gives the
schedule, the SRAM reads, the ports, the size, the floorplan and the power;
Peridotite-DBF interface and the integration notes give what changes for
you.

The derivative's patch, ``onelane/one_lane.patch``, is applied by ``make``
after release 1.1's, release 1.3's tile workload patch and release 1.4's
(``build/onelane/src``), and its design files set ``DBF_LANES`` to 1. It
narrows the tile's weight port to 64 bits and its partial-sum ports to 48,
keeps lane 1 of ``psi`` out of the pipeline, drives lane 1 of ``pso`` to
zero with its valid low, and reads each SRAM word once for the two beam
groups that it holds. Its reasons are the first synthesis at one lane and
the workload run's SRAM enable duty, before and after (run 38). The tile
bench follows ``LANES``, the slice bench has the model's cases at one lane
(``tests/cases_l1``), both pass at one and two lanes, and the patched
sources at two lanes are proved equal to release 1.4's.

``make l1-layout`` builds both levels through every stage: the base levels
from synthesis to detailed routing (``flow/dbf_tile_l1_base.tcl``,
``flow/dbf_slice_l1_base.tcl``), then the spares, the ECO on the routed
database, fill, GDS and views (``onelane/layout.mk``). The tile is 302.40
um tall, at the slice's row pitch, and 495.84 um wide from its area. The
slice stands the SRAMs unturned in two columns of facing pairs with a spine
between them, keeps release 1.0's routed west channel and south strip, and
measures 2045.76 by 1357.02 um. Its floorplan was judged at global route
with its congestion picture (run 39), and its first routed build led to five
fixes: a spare group moved, lane 1 listed in sign-off's structure check,
every port buffered, and the frozen check's start read without its nets,
and the rows cut 2.40 um from the SRAMs' pin edges (run 40). The ECO on
the routed slice repairs nothing. Its last session (``flow/port_nets.tcl``)
moves one gate input: chain 6 ends on the register of ``pso_data[33]``, and
setup repair had hung ``scan_out[6]``'s inverters on that port's net, so
that the timing view gave ``scan_out[6]`` a second arc at the heaviest load
on ``pso_data[33]``. The inverters now take the net ahead of the port's
buffer, and two nets are routed again (run 52).

``dbf_tile_l1`` and ``dbf_slice_l1`` give SIGNOFF PASS (runs 40 and 52). The
slice's frozen table starts from release 1.4's routed slice and keeps its
ports and their order on each edge. Release 1.5 is signed off. Every check
of the project's own passes on its databases and netlists (``make
l1-checks``), the floorplan check with two listed misses, the top's
utilization placed and routed, and its hand-off views read back (runs 52
and 53).

.. image:: images/dbf_slice_l1.png
   :alt: Routed slice of release 1.5, two columns of four rows of unturned SRAM pairs and the column of four tiles
   :width: 500

The picture is release 1.5's routed slice, drawn from its GDS by
``scripts/layout_picture.py`` in run 52.

Against release 1.4
~~~~~~~~~~~~~~~~~~~

==============================  ======================  ========================
Figure                          Release 1.4             Release 1.5
==============================  ======================  ========================
Beams a cycle, latencies        2; 7 and 14 cycles      1 (limit 1), no dropped
                                                        vector; 7 and 14 cycles
Setup, func, slow (ns)          tile +0.270, slice      tile +0.303, slice
                                +0.423                  +0.465
Setup, typical and fast (ns)    --                      tile +0.535 and +0.660,
                                                        slice +1.680 and +2.279
Hold, fast (ns)                 tile +0.092, slice      tile +0.037, slice
                                +0.082                  +0.041
Flat setup and hold (ns)        +0.271 and +0.077       +0.279 and +0.027
Static IR drop, VDD             tile 0.381%, slice      tile 0.276%, slice
                                0.532%                  0.148%
Tile outline, utilization       284,527 um2, 68.2%      149,942 um2 (at most
                                                        190,000), 67.9% (98,355
                                                        um2 with 64 spares)
Slice outline, aspect           3,434,369 um2, 1.54     2,776,137 um2 (at most
                                                        3,200,000), 1.51
Top utilization, routed         62.0%                   53.7% (listed miss), 48.2%
                                                        placed (listed miss)
Cells, synthesis                11,563 a tile, 5,421    5,914 a tile (limit 1.5
                                the top                 times 12,700), 5,664 the
                                                        top
Stage spread, tile (ns)         0.878, routed (limit    0.599, placed (limit
                                2.0)                    2.0)
Datapath register fanout        8                       8
SRAM clock lead (ns)            0.25 to 0.65 (aim       0.37 to 0.66 (aim 0.25)
                                0.25)
Mutants caught, coverage        slice 28 of 30 and 18   tile 30 of 30 and 20 of
                                of 20; 100%             20, slice 28 of 30 and
                                                        18 of 20; 100%
Scan chains, routed             as release 1.1 (slice   tile 155, 155, 155, 153;
                                1039 to 1040 and 93);   slice 714 to 715 and 93;
                                8 spare flip-flops a    8 spare flip-flops a
                                level on no chain       level on no chain
Power, sustained, sign-off      186.83 mW (22.30 mW a   80.73 mW (11.20 mW a
                                tile)                   tile); 96.82 mW with the
                                                        SRAMs at the joint duty
SRAM port A enable duty         0.9993                  0.4997
==============================  ======================  ========================

Weaknesses
~~~~~~~~~~

- The top's own cells fill 53.7% of its free rows, below the band of 61 to
  63%, and 48.2% once placed, below the placed band's 50%. The west channel
  and the south strip keep the widths that routing needs, the row channels
  already hold each SRAM's output registers beside its pins, and no cell was
  added, so the misses stand with their figures (run 49). The floorplan
  check lists each by stage, bound and figure (``--listed-miss
  utilization:routed:61:53.7``) and fails on any other utilization fault.
  The band is not a check of sign-off's.
- Sign-off's power check takes ``A_MEN`` and ``A_REN`` as independent and
  counts the SRAM reads at the product of their duties, 0.2497, where both
  pins are one net with a duty of 0.4997. Its 80.73 mW for the slice reads
  the SRAMs at 16.07 mW; at the joint duty they draw 32.15 mW, and the
  slice 96.82 mW (runs 38 and 52). ``make l1-sram-duty`` (``scripts/sram_duty.py``)
  measures the joint duty on a dumped workload run. The correction rests on
  that script and on the SRAM's typical Liberty alone. At two lanes, with
  both pins high in almost every cycle, the error is below 0.04 mW. No bound
  on ``power_mw`` rests on it, so nothing in sign-off fails.
- Four mutants of the slice survive within sign-off's bars (17, 28, 92 and
  93); none can be seen at the slice's ports within what the specification
  states (run 40, where they were numbered 16, 27, 92 and 93).
- The frozen check reads release 1.4's routed slice without its nets,
  because its nets name pins of the two-lane tile. Ports and pin order are
  in the part that it reads.
- The east channel beside tiles 1 and 2 and the spine at each row's
  channel are the most congested places at global route (worst 5 and 3 over
  the adjusted capacity, run 39), with no overflow.
- A one-lane slice chains only with one-lane slices: its ``pso`` lane 1 is
  zero with its valid low, and its ``psi`` lane 1 must be low.
- The spare group that release 1.3 put at the north end of a pair channel
  stands in the strip above pair 6, about 150 um above the top row's
  channel, because no channel had room for its flip-flops.

Release 1.4: swap cancel by a metal-only ECO
--------------------------------------------

Release 1.4 adds a cancel command, ``COMMAND[1]``, that withdraws an armed
swap, to release 1.3's routed slice by a metal-only ECO on the spare cells
that release 1.3 laid in. Every cell keeps its place and size, only
Metal1, Via1, Metal2, Via2 and Metal3 may change, and release 1.3's tile is
used as it is. The function, the outcomes of a cancel against a sync vector
and the chain procedure are in Peridotite-DBF specification, under Release
1.4, and Peridotite-DBF interface, under Swap cancel.

The RTL, model and testbench changes are one patch, ``cancel/swap_cancel.patch``,
that ``make`` applies after release 1.1's and release 1.3's to a copy
(``build/cancel/src``). ``make cancel-map`` works out the mapping on
release 1.3's routed netlist with its extraction before any routing (run
35), and ``make cancel-layout`` runs the ECO (``flow/cancel_eco.tcl``, runs
36 and 49). The ECO finds the pending flag's set term in release 1.3's
netlist, an ``a21oi`` over a NOR2 of two NANDs whose write strobe is low
while a write is served. Seven spares of the group at (250, 37) take the
cancel, the reset pin's net is routed again to the spare NOR that now takes
it, and the changed nets are routed in Metal2 and Metal3 with every other
net held as special wiring; the strobe, which reaches Metal5, keeps its
wires and gains a branch. The sign-off configuration
``signoff/dbf_slice_cancel.toml`` includes its locked limits, names release
1.3's tile, and has a frozen table that starts from release 1.3's routed
slice, keeps base layers, clock tree, ports, pins, pin order and outline,
and holds Via3 and above. Its goals keep power at most 186.95 mW in release
1.3's window, no cell added, removed, resized or moved, and the rerouted
nets to the 14 that the ECO changes.

``dbf_slice_cancel`` gives SIGNOFF PASS (runs 36 and 49), and release 1.3's
tile ``dbf_tile_lp`` gives SIGNOFF PASS as before. Release 1.4 is signed
off.

.. image:: images/dbf_slice_cancel.png
   :alt: Routed slice of release 1.4, release 1.3's floorplan with seven spares of the south strip connected
   :width: 500

The picture is release 1.4's routed slice, drawn from its GDS by
``scripts/layout_picture.py`` in run 49. The new wires lie in the south strip
between the spare group at (250, 37) and the control block near x = 1170 um,
and are too fine to show at this scale.

Against release 1.3
~~~~~~~~~~~~~~~~~~~

==============================  ==================  ======================
Figure                          Release 1.3         Release 1.4
==============================  ==================  ======================
Setup, func, slow (ns)          slice +0.424        slice +0.423
Hold, func, fast (ns)           slice +0.082        slice +0.082
Flat setup and hold (ns)        +0.300 and +0.077   +0.271 and +0.077
Slice power, sustained (mW)     186.830             186.834
Static IR drop, VDD             0.532%              0.532%
Cells                           386,670 um2         the same cells in the
                                                    same places
Cells at the top, synthesis     5,415               5,421
SRAM clock lead (ns)            0.25 to 0.65        0.25 to 0.65
Mutants caught, coverage        28 of 30 and 18 of  28 of 30 and 18 of 20;
                                20; 100%            100%
Spares used                     none                7 of group 0's 12
Nets rerouted                   --                  14
Masks changed                   all                 within Metal1 to
                                                    Metal3; Via3 and up
                                                    held
==============================  ==================  ======================

Every check of the project's own passes on release 1.4 (``make
cancel-checks``): floorplan and scan with the spares counted as used and
unused, reset query, scan shift through every chain, flat timing with its
boundary classes, SRAM clock lead, equivalence with the patched sources,
and the bench in four states.

Weaknesses
~~~~~~~~~~

- The flow's timer reads the slice's worst setup at +0.295 ns after the
  ECO, against sign-off's +0.423 ns on the core reset's path to a
  saturation flag; the cancel's path is not among the paths that sign-off
  reports (run 49).
- The mapping rests on the write strobe that synthesis built for release
  1.1: it already holds address bit 2 low and the upper address bits zero,
  so the cancel decodes bits 0 and 1 alone. The equivalence check of the
  ECO's netlist with the patched sources proves the result, and a new
  synthesis of release 1.1 may need a new mapping, as run 49's did.
- One tie net of group 0 reaches Metal5. It was cut at the pins that it
  gave up, and its held vias keep their Metal2 and Metal3 landings, 21 dead
  ends that the router's checker marks and sign-off's routing check does
  not count (run 49). No held mask changed.
- Group 0 keeps one buf_2, one NAND2, its clock buffer and its two
  flip-flops; the NAND2's pins lie under the tie net's Metal2 that stays,
  so a later fix near the control block has little logic spare left there,
  and the other groups are 1.3 to 1.8 mm away.
- The testbench cannot fix which core edge decodes a cancel, so the rule
  that a sync at that edge swaps first is checked exactly only in the
  model's tests; the bench bounds it with ``FRAMES`` reads around the
  cancel.

Release 1.3: low-power build (not signed off)
---------------------------------------------

Release 1.3 is release 1.1's slice at 150 MHz with its power in sustained
operation recovered, and with spare cells for later metal-only fixes: the
same function, latencies in cycles, clocks, modes, port budgets, outline,
pins and pin order. Peridotite-DBF specification, under Release 1.3, gives
the measure, the power by class and unit, the area budgets and the spare
set.

``make lp-layout`` builds it as ECOs on release 1.0's routed tile and
release 1.1's routed slice (``lowpower/layout.mk``): spares, then power
recovery at the slow corner within each level's utilization band, setup
repair on the routed extraction and hold repair at the fast corner, each on
wires extracted at sign-off's corners (runs 27 and 28). A fresh top was
compared at global route and left the band (run 29). The sign-off
configurations are ``signoff/dbf_tile_lp.toml`` and
``signoff/dbf_slice_lp.toml``; each includes its locked limits, and its
frozen table starts from the released routed level and keeps ports, pins,
pin order and outline.

``dbf_tile_lp`` gives SIGNOFF PASS. ``dbf_slice_lp`` passes every check
but its goal on ``power_mw``: 186.83 mW against 180.0 mW, which is 95% of
release 1.1's 189.49 mW in sustained operation as run 26 measured it on
release 1.1's first layout. Three attempts missed the goal, the recovery
(run 28, 2.21 mW), the weight words at double spacing (run 30, 0.27 mW) and
a fresh top (run 29, a rise), so it stands in ``signoff/pending``
(``dbf_slice_lp:goals:power_mw``), the slice gives SIGNOFF OPEN (runs 49
and 50), and release 1.3 is not signed off. Release 1.3's hand-off views
are built from its routed databases and say that it is not signed off.

.. image:: images/dbf_slice_lp.png
   :alt: Routed slice of release 1.3, the same floorplan as release 1.1's
   :width: 500

The picture is release 1.3's routed slice, drawn from its GDS by
``scripts/layout_picture.py`` in run 49. The spares stand in the rows and
are too small to show at this scale.

What each release's power figure was measured on
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ==========================  ======================================================
Release    Power, typical corner       Measured on
=========  ==========================  ======================================================
1.0        89.65 mW                    the slice's whole workload run, each tile by its
                                       bench's first run (12.43 mW)
1.1        90.32 mW                    as release 1.0
1.1        189.49 mW                   sustained operation: the slice's traffic window, each
                                       tile by its workload run (22.47 mW), run 26 on release
                                       1.1's first layout
1.2        100.19 mW                   as release 1.0, at 6.0 ns (13.81 mW a tile)
1.3        186.83 mW                   sustained operation, as release 1.1's 189.49 mW (22.30
                                       mW a tile)
1.4        186.83 mW                   as release 1.3, against a goal of at most 186.95 mW
1.5        80.73 mW                    sustained operation at a vector every 16 cycles (11.20
                                       mW a tile); 96.82 mW with the SRAMs read at the joint
                                       enable duty
=========  ==========================  ======================================================

Against the baseline
~~~~~~~~~~~~~~~~~~~~

==============================  ====================  ======================
Figure                          Baseline              Release 1.3
==============================  ====================  ======================
Slice power, sustained (mW)     189.49                186.83
Tile power, sustained (mW)      22.472                22.303
Top's own and SRAMs (mW)        99.603                97.618
Tile cells, utilization         188,197, 68.1%        188,612, 68.2%
Top cells, utilization          390,686, 62.6%        386,670, 62.0%
Beams a cycle, latencies        2.0, no dropped       the same
                                vector; 7 and 14
                                cycles
Setup, slow (ns)                tile +0.268, slice    tile +0.270, slice
                                +0.218                +0.424
Hold, fast (ns)                 tile +0.098, slice    tile +0.092, slice
                                +0.073                +0.082
Flat setup and hold (ns)        +0.547 and +0.226     +0.300 and +0.077
Static IR drop, VDD             --                    tile 0.381%, slice
                                                      0.532%
Stage spread, tile (ns)         0.601, placed         0.878, routed (limit
                                                      2.0)
Datapath register fanout        8                     8
SRAM clock lead (ns)            0.29 to 0.60          0.25 to 0.65 (aim
                                                      0.25)
Scan chains, routed             tile 4 x 290, slice   slice 1039 to 1040 and
                                1039 to 1040 and 92   93; 8 spare flip-flops
                                                      a level on no chain
Spare cells                     none                  64 a level
==============================  ====================  ======================

The baseline column is release 1.1's first layout, from which the goal was
set (run 26). Every check of the project's own passes on release 1.3
(``make lp-checks``, run 50), and ``make lp-bad-inputs`` fails the floorplan check
on a spare flip-flop renamed out of the prefix.

Weaknesses
~~~~~~~~~~

- The power goal is missed by 6.83 mW. The SRAMs' 62.58 mW are fixed by
  the throughput, and the tiles' registers and logic work in every cycle of
  sustained operation, so the recovery within the utilization bands saves
  2.21 mW of the 9.5 mW needed. Within the bands the recovery buys about
  0.3 mW per 1,000 um2 at the clock leaves and 0.05 at the data cells.
- Three register banks of the top are clocked in every cycle of the window
  with an unchanged value: the port B read chain (256 flip-flops), the
  saturation count's upper bits (54) and the control response (32). They
  draw 2.82 mW, their clock leaves' share included (run 32). Gating them
  needs an RTL change, which was not made; it would leave the slice at
  about 184.0 mW, still 4.0 mW above the goal (run 32's saving, measured on
  the first layout).
- The top stands at 62.0%; a later fix that adds cells has room up to 63%.
- The goal was set from release 1.1's first layout (run 26). Release 1.1's
  slice is laid out again, and its power in sustained operation was not
  measured again, so the goal keeps that first layout's base.
- After the recovery, the flow's timing of the tile's output ports reads
  0.15 ns worse than sign-off's (+0.117 against +0.270 ns), where before it
  agreed within 0.02 ns (run 27). Both count the budget from a register near
  the mean clock arrival, and the recovery resized clock leaves. ``make
  lp-port-budget`` traces part of it: the flow's sessions read the
  constraints before the extracted wires, so the reference register is
  chosen on unextracted clock arrivals (0.635 ns once the wires are read,
  against a mean of 0.931 ns). Reading the constraints again after the
  wires gives +0.166 ns; the remaining 0.10 ns was not traced (run 33).
  The flow errs on the safe side, and its sessions are left as they are.
- Release 1.3's hand-off views carry each corner's own extraction, where
  the earlier releases carry one nominal extraction under every corner's
  name; ``make handoff`` reads them back (113 checks passed).

Release 1.2: 166.7 MHz grade
----------------------------

Release 1.2 runs release 1.1's slice with ``core_clk`` at 6.0 ns
(166.7 MHz) at the slow corner: the same function, latencies in cycles,
outline, pins and pin order. The control clock, scan shift, the
uncertainties, the derates, the corners and the port budgets outside the
slice are release 1.0's. Peridotite-DBF specification, under Release 1.2,
derives the budgets inside the slice, the tiles' cascade budgets, the SRAM
clock lead and the stage-spread limit at 6.0 ns.

``make grade`` builds it as two timing ECOs (``grade/grade.mk``). The tile
is release 1.0's routed tile with 24 cells resized (run 20). The slice is
release 1.1's routed slice: the SRAM clock buffers of five pairs move up the
clock tree for a lead of 0.45 ns, and the repair on sign-off's own
parasitics resizes 26 cells (run 23). Neither level gains a cell. A fresh
top was tried first and left the utilization band at global route (run 19).
The sign-off configurations are ``signoff/dbf_tile_167.toml`` and
``signoff/dbf_slice_167.toml``. Each includes its locked limits, and its
frozen table starts from the released routed level and keeps its ports,
pins, pin order and outline. The grade's flow reads the Liberty files that
sign-off reads, its constraints are ``constraints/*_167*.sdc``, and its
settings are ``flow/dbf_tile_167.tcl`` and ``flow/dbf_slice_167.tcl``.

Both configurations give SIGNOFF PASS (runs 24, 25 and 49). The sustained
workload gives 2.0 beams a cycle with no dropped vector and latencies of 7
and 14 cycles, DRC and LVS are clean, and the slice's mutants are caught
28 of 30 and 18 of 20 with 100% coverage. The cells and the scan chains are
release 1.1's.

.. image:: images/dbf_slice_167.png
   :alt: Routed slice of release 1.2, with the SRAM block of two rows of facing pairs in the west and the column of four tiles in the east
   :width: 500

The picture is release 1.2's routed slice, drawn from its GDS by
``scripts/layout_picture.py`` in run 49. The outline and floorplan are the
same in releases 1.0 to 1.4.

Before and after
~~~~~~~~~~~~~~~~

Release 1.0's tile and release 1.1's slice at 6.666 ns against release 1.2
at 6.0 ns, the tiles from the whole sign-off runs of run 25 and the slices
from those of run 49. Slack is in ns.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Tile, 6.666 ns
     - Tile, 6.0 ns
     - Slice, 6.666 ns
     - Slice, 6.0 ns
   * - Setup, func, slow / typ / fast
     - +0.268 / +0.519 / +0.655
     - +0.071 / +0.519 / +0.655
     - +0.195 / +1.621 / +2.192
     - +0.038 / +1.003 / +1.538
   * - Hold, func, slow / typ / fast
     - +0.347 / +0.189 / +0.098
     - +0.347 / +0.189 / +0.098
     - +0.158 / +0.122 / +0.059
     - +0.186 / +0.113 / +0.050
   * - Setup, shift, slow / typ / fast
     - +23.035 / +24.819 / +25.838
     - +23.071 / +24.837 / +25.861
     - +21.638 / +24.058 / +25.421
     - +21.890 / +24.197 / +25.482
   * - Hold, shift, slow / typ / fast
     - +0.347 / +0.189 / +0.098
     - +0.347 / +0.189 / +0.098
     - +0.217 / +0.122 / +0.059
     - +0.209 / +0.113 / +0.050
   * - Cell area (um2) and utilization, routed
     - 188,197, 68.1%
     - 188,255, 68.1%
     - 401,235, 64.3% (listed miss)
     - 401,538, 64.4% (listed miss)
   * - SRAM clock lead over the capture registers
     -
     -
     - 0.248 to 0.646 ns (0.248 listed)
     - 0.52 to 0.72 ns
   * - Power, workload, typical corner
     - 12.43 mW
     - 13.81 mW
     - 90.32 mW
     - 100.19 mW
   * - Static IR drop, VDD / VSS
     - 0.213% / 0.194%
     - 0.237% / 0.215%
     - 0.296% / 0.250%
     - 0.329% / 0.278%

By class, the slack at 6.0 ns before the ECOs (run 18) and after (runs 20
and 23) is tabled in the record of runs 20 to 23. Every class passes, the
slice's worst path at +0.038 ns (run 49).

Power
~~~~~

Sign-off's power of the slice is the power of the top's own cells and of
the SRAMs on the slice's workload run, plus each tile's power from the
tile's own sign-off run (13.81 mW a tile at 6.0 ns), because sign-off
simulates the tiles at the top as RTL and counts each with its own run.
Its macro share therefore holds the four tiles' 55.25 mW (release 1.1:
4 x 12.43 = 49.71 mW) and the SRAMs'. Sign-off's breakdown, at the typical
corner:

=================  ===============  ===============
Share              Release 1.1      Release 1.2
=================  ===============  ===============
Macros             65.93 mW         73.13 mW
Clock              6.28 mW          7.01 mW
Sequential         9.73 mW          10.76 mW
Combinational      8.39 mW          9.29 mW
Total              90.32 mW         100.19 mW
=================  ===============  ===============

The macros are the tiles and the SRAMs: 49.71 and 16.22 mW in release 1.1,
55.25 and 17.88 mW in release 1.2. Power rises by 11%, the ratio of the
clocks, because the workload moves the same data per cycle (run 49).

Own checks
~~~~~~~~~~

Every check of the project's own passes on the grade's databases and
netlists at 6.0 ns (run 50): floorplan and scan at both levels, the top's
utilization of 64.4% as a listed miss above its band, stage spread (0.588 ns
placed, limit 1.8 ns) and register fanout (8), reset query, SRAM clock lead
(32 of 32 pins at 0.45 ns or more), scan shift through every chain, the
bench in four states (12 runs, and 11 with ``LANES`` = 1), flat timing with
its boundary classes (setup +0.248 ns and hold +0.284 ns across the tiles'
boundaries), and equivalence of both final netlists with release 1.1's
sources. ``make grade-checks`` runs them, and ``make
grade-bad-inputs`` shows the new limits failing on bad inputs.

Weaknesses
~~~~~~~~~~

- The flag registers of the rounding stage stay 241 um from their logic,
  where release 1.1 placed them. Design review R20's remedies were not
  kept: pulling them beside the rounding stage (run 22) stretched their
  scan and scan-enable nets, and one of them ends scan chain 6, which
  sign-off times in functional mode. The class passes by sizing.
- The slice's ECO starts from sign-off's own parasitics of release 1.1,
  read by a ``signoff run --only parasitics`` inside ``make grade``, so the
  grade's flow needs the sign-off command to build. The nets that the
  repair changes are timed on the flow's nominal estimate with a margin of
  0.10 ns, which the tile needed against sign-off's wires.
- The tile keeps release 1.0's placement and clock tree. Its worst setup at
  6.0 ns is +0.071 ns, on the cascade input that the grade's budget of
  1.0 ns governs.
- The top fills 64.4% of its free rows, above the band of 61 to 63%, as
  release 1.1's does (see Release 1.1).
- The weaknesses of releases 1.1 and 1.0 below stand.


Release 1.1: saturation count
-----------------------------

Release 1.1 adds one read-only register, ``SATURATED`` at 0x0007, which
counts the output fields that the last slice's rounding stage clipped
(Peridotite-DBF interface, Saturation count). It is built as a functional
ECO on release 1.0's routed slice, the way a design already in the chip's
database is changed: the RTL, testbench and model change is the patch
``eco/saturated.patch``, applied by make to a copy, and ``make eco``
synthesizes the patched slice, copies the changed registers' cones into
release 1.0's routed database with every start cell held in place, and
routes, fills and streams the result to ``build/dbf_slice_eco/``. The tile,
the outline, the pins and their order are release 1.0's. Its sign-off
configuration is ``signoff/dbf_slice_eco.toml``, with the slice's limits, a
frozen table that starts from release 1.0's routed slice, and goals on the
size of the ECO. Run 16 records the ECO and its sign-off.

.. image:: images/dbf_slice_eco.png
   :alt: Routed slice of release 1.1, which looks like release 1.0's
   :width: 600

``dbf_slice_eco`` gives SIGNOFF PASS (runs 16, 17 and 49). The table
below holds release 1.1's figures (run 49, the project's own checks run
50). Weaknesses of release 1.1 that stay:

- Two hand-made changes of the new logic pass the bench: dropping the lane
  valid from a flag, which the tile's zero data while invalid hides at the
  ports, and faults in count bits 17 and above, which a run of seconds never
  reaches (the count goes to 68,863). Sign-off's own mutants all fell.
- Sign-off takes at most 12 bench runs, so release 1.1 merges the two random
  seeds into one run to make room for ``+test=saturated``.
- The legalizer placed a flag register of the rounding stage 241 um from its
  logic, where rows were free (run 16).
- Release 1.0's slice already fills 62.9% of its free rows, so the ECO's
  cells take the top to 64.3%, above the band of 61 to 63%. The floorplan
  check lists that miss at its figure. Release 1.0's new layout holds about
  11,000 um2 more of buffers and sizing than its first layout, most of it
  from global routing's repair of nets into or over the blocks (run 50).
- Pair 6's SRAM clock pins keep release 1.0's lead of 0.248 ns, listed as
  there.
- The ECO's antenna repair found nothing to repair, so that path of the
  script has not run on this design.

Release 1.1 against the same targets, where its figures differ from release
1.0's (run 49; the rows not listed are unchanged or belong to the tile):

.. list-table::
   :header-rows: 1
   :widths: 34 20 22 24

   * - Target (specification)
     - Limit
     - Release 1.1
     - Run
   * - Throughput and latencies, sustained workload
     - 2 beams a cycle; at most 11 and 18 cycles
     - 2.0, no dropped vector; 7 and 14 cycles
     - sign-off bench, workload run
   * - Setup at 150 MHz, slow corner, 5% OCV
     - slack of 0 or more
     - +0.195 ns (func), +21.638 ns (shift); TNS 0
     - sign-off slack
   * - Hold, every corner and mode
     - slack of 0 or more
     - +0.059 ns (func, fast), +0.059 ns (shift, fast); TNS 0
     - sign-off slack
   * - Flat setup and hold across tile boundaries
     - slack of 0 or more
     - func setup +0.280 ns, hold +0.033 ns; across the boundaries setup
       +0.624 ns and hold +0.252 ns
     - ``make eco-flat-timing``
   * - Static IR drop
     - 2.0%
     - 0.296% VDD, 0.250% VSS
     - sign-off ir
   * - DRC and LVS
     - no marker
     - clean
     - sign-off drc, lvs
   * - Power, workload, typical corner
     - none
     - 90.32 mW (release 1.0: 89.65 mW)
     - sign-off power
   * - Slice utilization (own cells over free core), routed
     - 61 to 63%
     - 64.3% (401,235 of 623,906 um2), a listed miss above the band
     - ``make eco-checks-routed``
   * - Outline, pins, pin order, start cells' places
     - release 1.0's
     - unchanged; 390 removed cells listed with their reason
     - sign-off frozen
   * - Size of the ECO (own goals)
     - at most 1,500 cells added, 0 moved, 3,500 nets rerouted
     - 988 added, 0 moved, 2,287 rerouted (390 removed, 0 resized)
     - sign-off goals and frozen
   * - Cells at the top
     - at most 1.5 times 8,600
     - 5,415 (synthesis), 2,728 flip-flops
     - sign-off size
   * - Mutants, caught; coverage
     - 85% and 70%; 90%
     - 28 of 30 and 18 of 20; 100% of lines and branches
     - sign-off mutants, coverage
   * - Scan
     - 7 balanced core chains and 1 control chain
     - 1,039 to 1,040 and 93, all 7,368 flip-flops
     - ``make eco-scan-shift``
   * - SRAM clock lead over the capture registers
     - 0.25 ns (the flow's aim)
     - 28 of 32 clock pins; pair 6's four at 0.248 ns, listed
     - ``make eco-sram-clock``

Release 1.0
-----------

Both levels pass sign-off on the revised floorplan. ``make signoff``
rebuilds both levels to GDS (the ECO stage included), runs the installed
``signoff`` command on each over every mode (func, shift) and corner (slow,
typical, fast), and runs the project's own checks. The tile's figures below
come from run 15, where ``signoff run --release`` gave SIGNOFF PASS at both
levels, and the slice's from run 49, whose layout run 50 signed off
again. ``runs/signoff.csv`` holds the figures that sign-off's record
check compares against. ``make handoff`` builds the views for chip
integration, described in Peridotite-DBF integration notes.

RTL freeze is at commit 7ddc1bb. The external latencies are fixed there
(partial sum in to out 7 cycles, vector accepted to first beam 14 cycles),
and so is the pin order along each edge (``doc/pin_order.rst``, generated by
``make dbf_slice-pin-order``). Two RTL changes have been made since, each
with its reason: abb291a gives late-loading tiles a copy of the samples (the
failing stage-latency variants of design review R4), and 6bb84f9 with
7eba953 passes port B read words along the pair channels, so that 32 bits
reach the control block (design review R15).

Nothing is open in ``signoff/pending``. Weaknesses that stay:

- The read chain saved fewer buffers than planned: on the first floorplan
  the top went from 7,993 to 7,209 buffers and grew from 313,470 to
  323,210 um2 of cells, because the chain adds 276 flip-flops (run 14).
- The top's utilization (62.9%) stands near the top of its band, so a later
  fix that adds cells has room for about 700 um2. The routed cell area moved
  by about 10,000 um2 between floorplan trials, and by 11,000 um2 when the
  one flip-flop of the control port's fix was laid out (run 49), most of it
  buffers that global routing's repair put on nets into or over the blocks.
- Pair 6's SRAM clock pins lead their capture registers by 0.248 ns, 2 ps
  short of the flow's aim, because the clock tree stage hangs the SRAM
  clock buffers on estimated wires. The SRAM clock lead check lists the
  four pins at that figure. A timing ECO that moved the pair's buffer one
  tree level up (+0.174 ns of lead) made release 1.4's metal-only ECO fail
  on the new release 1.3 layout and was not kept (run 50).
- The router's timer reads setup about 0.12 ns below sign-off's. Run 12
  found the cause: 0.088 ns is the timers' treatment of the reference
  register's clock at output ports, and 0.029 ns comes from the flow
  reading the kit's Liberty files, where sign-off reads the platform's. The
  flow still reads the kit's files.
- At the slice, four mutants survive; each is an unreachable or equivalent
  change, with its reason in run 13.
- The ECO stage changed nothing on these layouts. Its stop on a router
  violation was seen to fail once by hand (run 11) and has no bad-input
  target.
- The ``pso`` and ``psi`` budgets overlap between two slices, so the
  budgets alone leave the wire between them 0.13 ns (Peridotite-DBF
  integration notes, Chaining the slices).

Release 1.0 against the targets:

.. list-table::
   :header-rows: 1
   :widths: 34 20 22 24

   * - Target (specification)
     - Limit
     - Result
     - Run
   * - Throughput, sustained workload
     - 2 beams a cycle
     - 2.0, no dropped vector
     - sign-off bench, workload run
   * - Partial sum in to partial sum out
     - at most 11 cycles
     - 7
     - sign-off bench, workload run
   * - Vector accepted to first beam out
     - at most 18 cycles
     - 14
     - sign-off bench, workload run
   * - Setup at 150 MHz, slow corner, 5% OCV
     - slack of 0 or more
     - tile +0.268 ns, slice +0.603 ns; TNS 0
     - sign-off slack, both levels
   * - Hold, every corner and mode
     - slack of 0 or more
     - tile +0.098 ns, slice +0.066 ns (shift +0.085 ns); TNS 0
     - sign-off slack, both levels
   * - Flat setup and hold across tile boundaries
     - slack of 0 or more
     - func setup +0.397 ns (slow), hold +0.041 ns (fast), TNS 0; across
       the boundaries setup +0.624 ns (top to tile) and hold +0.253 ns
       (tile to top); shift hold +0.041 ns
     - ``make flat-timing``
   * - Static IR drop
     - 1.0% tile, 2.0% slice
     - 0.213% tile, 0.296% slice
     - sign-off ir
   * - DRC and LVS
     - no marker
     - clean at both levels
     - sign-off drc, lvs
   * - Power, workload, typical corner
     - none
     - 12.43 mW a tile (its own bench), 89.65 mW the slice
     - sign-off power
   * - Stage spread of the multiply-add pipeline
     - under 2.0 ns
     - 0.601 ns (placed tile)
     - ``make dbf_tile-checks``
   * - Datapath register fanout after placement
     - at most 12
     - 8
     - ``make dbf_tile-checks``
   * - Tile outline and utilization, routed
     - 67.5 to 68.5%, at most 290,000 um2
     - 855.36 by 332.64 um, 284,527 um2, 68.1%
     - ``make dbf_tile-checks-routed``; sign-off goal ``die_area_um2``
   * - Slice outline, routed
     - aspect 1.45 to 1.55, at most 3,450,000 um2
     - 2300.16 by 1493.10 um, 3,434,369 um2, 1.54:1
     - ``make dbf_slice-checks-routed``; sign-off goal ``die_area_um2``
   * - Slice utilization (own cells over free core), routed
     - 61 to 63%
     - 62.9% (392,330 of 623,906 um2)
     - ``make dbf_slice-checks-routed``
   * - Channels between tiles
     - at most 30 um
     - 20.16 um; west channel 90.30 um, east channel 40.32 um, strip above
       tile 3 26.46 um, south strip 68.04 um
     - ``make dbf_slice-checks-routed``
   * - SRAM clock lead over the capture registers
     - 0.25 ns (the flow's aim)
     - 0.248 to 0.639 ns; 28 of 32 clock pins, pair 6's four at 0.248 ns,
       listed
     - ``make dbf_slice-sram-clock``
   * - Cells
     - at most 1.5 times 23,000 a tile and 8,600 at the top
     - 11,563 a tile, 5,097 at the top (synthesis)
     - sign-off size
   * - Mutants, caught
     - 85% of all, 70% of control
     - tile 30 of 30 and 20 of 20 (its own bench), slice 28 of 30 and 18
       of 20
     - sign-off mutants
   * - Coverage
     - 90% of lines and branches
     - 100% of lines and branches at both levels; at the slice, the two
       handshake state machines' recovery branches are excluded with a
       reason
     - sign-off coverage
   * - Scan
     - 4 chains a tile; 7 balanced core chains and 1 control chain
     - tile 4 x 290; slice 1029 to 1030 and 93, all 7,298 flip-flops
     - ``make dbf_slice-scan-shift``

The first synthesis gave about half the specification's cell estimates,
with ``LANES`` = 2, and the limits' planned sizes follow it. No logic was
added to reach a size.

Checks of the project's own, beside sign-off: the floorplan check
(``scripts/check_floorplan.py``), the pipeline checks of the placed tile,
the reset query, the scan shift simulation of the routed netlists, the
bench in four states, flat timing across the hierarchy, the SRAM clock
report, equivalence of the final netlists with the RTL, and the read-back
of the hand-off views; ``make bad-inputs`` shows each check failing on a bad
input.
