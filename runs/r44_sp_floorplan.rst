Run 44: the single-port derivative's trial and floorplan, judged at global route
================================================================================

Release 1.6 puts the four tiles in one row above the south strip and eight
single-port SRAMs above them in two columns of two facing pairs. The patched
top was synthesized first with release 1.5's tile view, whose ports are the
same (``make sp-synth-trial``), then laid out as ``dbf_slice_sp_base`` with
the derivative's tile (``flow/dbf_slice_sp_base.tcl``,
``flow/dbf_slice_sp_floorplan.tcl``). The tile was laid out again from
release 1.5's RTL in a near-square outline (``flow/dbf_tile_sp_base.tcl``).
Every stage ran at 8 threads.

Trial
-----

==================================  ====================  ====================
Figure                              Release 1.5           Release 1.6
==================================  ====================  ====================
Top cells (logic, buffers, ties)    5,685                 5,794 (4,637, 1,155,
                                                          2)
Top flip-flops                      2,611                 2,611
Top area, synthesis (um2)           154,701               155,604
Flip-flops in a pair channel        2 x 110 + addresses   2 x 219
Tile                                495.84 x 302.40       396.00 x 378.00
Placed slow setup, tile (ns)        --                    +0.325
Placed slow setup, slice (ns)       --                    +0.668
==================================  ====================  ====================

The placed trial ran at the slow corner with scan flip-flops, clock gates,
OCV and uncertainty. No long path showed: the waiting register drives the
SRAM's address through one multiplexer and its data, mask and enables
through a gate or two, and the worst setup slack into any SRAM pin of the
placed slice was +4.39 ns (the mask and write enable), +4.95 ns on the
address. A pair channel now holds two SRAMs' pin, capture, chain and
waiting registers, 32,000 um2 once scanned, so the pair channels were sized
for it rather than at the plan's 40 um.

Floorplans at global route
--------------------------

Each floorplan was taken through placement, the clock tree and global
route and judged there, with the congestion picture by region
(``make congestion-picture``).

======  ========================================  =====================================================
Try     Change                                    Global route
======  ========================================  =====================================================
A       the plan's widths: spine 65, west 50,     first route 1,887 edges over the adjusted capacity;
        east 25 um, pair channels 64, channel     repair then buffered 10,436 nets (12,473 buffers) and
        over the tiles 44                         the reroute failed at up to 938% (GRT-0232)
B       spine 76, west 62, east 40, pair          first route 194 edges over; repair buffered 8,553 nets
        channels 72, over the tiles 50            for their long runs over the blocks, and the reroute
                                                  failed at up to 600%
C       signals on Metal2 to Metal5 only          repair buffered 1,567 nets; the reroute failed at
                                                  153% in the spine beside the lower SRAMs
D       Metal2 adjustment 0.30, no cells in the   repair buffered 10,188 nets, because the long nets
        channels beside the SRAMs                 found no rows for repeaters; the blockages went
E       Metal2 adjustment 0.30 alone              the reroute failed at 152% in the spine
F       spine 100, west 54, over the tiles 58     first route failed at 256% at the top of the channel
                                                  between tiles 0 and 1 (GRT-0116)
G       no cells between the tiles                no overflow, 1,611 tracks over the adjusted capacity
                                                  with free tracks left; slow setup +0.422 ns
======  ========================================  =====================================================

In try A the congestion picture showed the cause: the global router took
TopMetal1 over the lower SRAMs for the weights and the control bus, since
only TopMetal1 crosses an SRAM, and the vertical channels beside the lower
SRAMs were full. The tool's message named 2,688 nets that had to cross the
band of the tile row and the lower SRAMs. In try B the repair after the
first global route buffered 8,553 nets, 1,687 of them for runs into or over
the blocks. Keeping signals below TopMetal1 (try C) cut that to 1,567 nets
and left one hot place, the foot of the spine, where tiles 1's and 2's 128
weight wires meet the control bus and the read chain. Widening the spine to
100 um cured it, but moved tile 0 and tile 1 apart from the block's edge,
and the placer then filled the 14 um channels between the tiles with cells
whose nets could leave only through the channel's ends (try F). With those
channels closed to cells (try G) the floorplan routes::

   flow: global route overflow 0, 1611 tracks over the adjusted capacity with free tracks left
   flow: wrote build/dbf_slice_sp_base/6_1_groute_congestion.png, 783 congested gcells (275 horizontal,
         508 vertical), worst congestion 6 at (939.6, 471.6)

.. image:: ../doc/images/dbf_slice_sp_congestion.png
   :alt: Congestion at global route: gcells over the adjusted capacity in the west channel, the pair
         channels' mouths at the spine and the channels between the tiles
   :width: 600

=====================================  ==========  ========  =====
Region                                 Horizontal  Vertical  Worst
=====================================  ==========  ========  =====
South strip                            3           5         3
West of the macros                     8           117       5
Over the west SRAM and tile column     0           12        2
Channels of the west column            66          182       4
Between the columns                    0           115       3
Over the east SRAM and tile column     0           0         0
Channels of the east column            198         77        6
East of the macros                     0           0         0
=====================================  ==========  ========  =====

The worst gcell stands where tile 2's weights come down the spine onto its
north-west corner. Try D's Metal2 adjustment of 0.30 stayed, because it gave
the vertical channels a tenth more capacity than 0.40.

Outline
-------

===========================  =======================================
Item                         Size (um)
===========================  =======================================
SRAM, unturned               784.48 x 118.78
Pair channel                 72.00
SRAM block                   1669.12 x 621.10, spine 100.16
West and east channels       54.24 and 40.16
Tile row                     1627.20, channels 14.40
Channel over the tiles       58.00
South and north strips       68.04 (18 rows) and 12.64
Die                          1773.12 x 1145.34, 2.031 mm2, aspect 1.55
===========================  =======================================

The die lies within the ceiling of 2,050,000 um2 and the aspect band of 1.45
to 1.55. The plan's outline of about 1,720 by 1,110 um (1.91 mm2) assumed a
spine of 65 um and pair channels of 40 um. The routed widths added 53 um
and 64 um, and the height that the aspect band then asks for went to the
channel over the tiles. The top's free rows came to 571,616 um2, which the
placed top's cells fill to 50.4% (``make sp-checks-placed``).

What was not tried
------------------

A grid of separate region adjustments, which would have given the vertical
channels more Metal2 capacity than the cell rows, needs a global route
script of the derivative's own and was not written, since try G routed.
