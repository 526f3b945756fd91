Run 1: tile placed at 150 MHz
=============================

The first synthesis of ``dbf_tile`` at the slow corner gave 11,512 cells:
10,418 logic cells (1,160 flip-flops and 6 clock gates among them), 1,092
buffers and inverters and 2 ties, with 157,150 um2 of area. That is about
half the specification's estimate of 24,000 cells a tile, with ``LANES`` = 2
(``LANES`` = 1 gives 5,724 logic cells, further from the estimate).

The outline was sized from that area grown by 17.5% for scan, the tree and
repair, at 68%: 617.88 by 453.60 um. Placed with scan flip-flops swapped in
and four chains of 290 stitched by location:

.. code-block:: text

   flow: chain 0 holds 290 flip-flops
   flow: setup WNS 0.097 ns, TNS 0.000 ns

==========================  ============
Figure                      Value
==========================  ============
Placed cells                12,218
Cell area                   178,319 um2
Utilization                 65.2%
Stage spread                0.583 ns
Largest register fanout     8 loads
==========================  ============

Synthesis first built a slow 24-bit adder on the partial-sum input
(-1.67 ns), because it gave every input the latency of an assumed clock tree.
The synthesis script now sets the clock latency to zero after reading the
constraints, since port budgets count from the mean clock arrival. Placement
then grew the area by 13.4%, so the routed tile was expected just above 68%.
