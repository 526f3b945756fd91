Run 39: the derivative's floorplan, judged at global route
==========================================================

The one-lane slice was floorplanned as planned (``flow/plan_l1.tcl``,
``flow/dbf_slice_l1_floorplan.tcl``): the SRAMs unturned in two columns of
four rows of facing pairs, the lower SRAM of each pair mirrored (MX) with its
pins north and the upper one R0 with its pins south, a spine between the
columns, the west channel and the south strip at release 1.0's routed widths,
the east channel for one lane's return wires, the tiles at the rows' pitch
and the row channels at 40 um. The scripts find the SRAMs, the tiles and the
pins by query, and the sizes come from the plan and the tile's view.

Sizes
-----

=========================  ==========================================
Item                       Size (um)
=========================  ==========================================
SRAM, unturned             702.83 x 136.97
Row channel                40.00 (planned 40)
Row pitch                  315.92 = 2 x 136.97 + 40 + 1.98
SRAM block                 1425.71 x 1261.70, spine 20.05
West channel               90.61 (90.30 planned, up to the tracks)
Tile                       495.84 x 302.40, channels 13.52
East channel               21.12 (21 planned)
South strip, north strip   68.04 (18 rows), 25.49
Die                        2045.76 x 1357.02, 2.776 mm2, aspect 1.51
=========================  ==========================================

The die lies within the ceiling of 3,200,000 um2 and the aspect band of 1.45
to 1.55, against release 1.0's 2300.16 x 1493.10 um (3.434 mm2).

Global route
------------

The global route of ``build/dbf_slice_l1_base`` (``make
dbf_slice_l1_base-groute``, 8 threads) had no overflow. Some gcells stand
over the capacity that the layer adjustments leave, with free tracks left
on the real capacity, and ``make congestion-picture`` draws them
(``doc/images/dbf_slice_l1_congestion.png``). The first version had 783
such gcells (1,119 tracks); the released one, with the rows cut 2.4 um from
the SRAMs' pin edges (run 40) and every port buffered, has 601::

   flow: global route overflow 0, 882 tracks over the adjusted capacity with free tracks left
   flow: wrote build/dbf_slice_l1_base/6_1_groute_congestion.png, 601 congested gcells (34 horizontal,
         567 vertical), worst congestion 5 at (2041.7, 500.4)

.. image:: ../doc/images/dbf_slice_l1_congestion.png
   :alt: Congestion at global route: gcells over the adjusted capacity, mostly vertical, in the spine and in
         the east channel beside tile 1
   :width: 600

=====================================  ==========  ========  =====
Region                                 Horizontal  Vertical  Worst
=====================================  ==========  ========  =====
South strip                            1           3         2
Over the west SRAM column              4           68        2
Channels of the west column            3           13        4
Spine                                  4           88        3
Over the east SRAM column              0           137       2
Channels of the east column            20          28        1
West channel                           0           68        3
Tile column and its channels           2           6         2
East channel                           0           156       5
=====================================  ==========  ========  =====

The spine and the east channel take the most. The spine carries the port B
bus, the read chain, the address hops and the clock branch from row to row,
and it is congested at each row's channel, where those nets turn. The east
channel carries the return of tile 3's partial sums and the tiles' own
nets along the column; its worst gcells stand beside tiles 1 and 2. The rows over
the SRAMs are vertical usage in Metal4's slits and TopMetal1. Release 1.0's
failed floorplan of run 14 had overflowed at 178% where the feeder's nets
meet the sample buses; here the south strip and the west channel, kept at
release 1.0's widths, show at most 2 and 3.

At global route the slow corner's setup slack was +0.589 ns and the fast
corner's hold +0.089 ns after repair, so detailed routing was started. It
left no violation (run 40).

Utilization
-----------

The floorplan check gives the top's own cells over the rows that the macros
and keep-outs leave free, 495,190 um2 with the released keep-outs:

==================  =========  ===========  =================
Stage               Cells      Utilization  Band
==================  =========  ===========  =================
Placed              241,529    48.8%        50 to 70%
Routed (run 40)     266,628    53.8%        61 to 63%
==================  =========  ===========  =================

The routed top is below the band. No channel that routing sized was
narrowed and no cell was added, so the miss is listed with its figure; the
floorplan check reports it as a listed miss and fails on any other fault.
Narrower row channels would raise the figure, but at 40 um they already
hold each SRAM's 64 output registers beside its pins, and a spare group
found no room in them for its flip-flops (run 40). The tile's routed
utilization is 67.9% in its band.

Not run
-------

No second floorplan was routed: no overflow called for one, and the
utilization miss comes from channels that the plan keeps.
