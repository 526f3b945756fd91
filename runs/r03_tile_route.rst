Run 3: tile routed to GDS
=========================

The tile went from placement through the clock tree, global and detailed
routing, fill and GDS in about 30 s on 8 threads.

=================  ===============  ============  ==========  ============
Stage              Setup WNS (ns)   Hold (ns)     Overflow    Router DRC
=================  ===============  ============  ==========  ============
Clock tree         -0.024           +0.031 fast
Global route       +0.002           +0.058 fast   0
Detailed route     -0.020           +0.057 fast               0
=================  ===============  ============  ==========  ============

The tree has 323 buffers and 89 ps of skew, with at most 8 sinks on a net.
``scan_en`` got a ten-level buffer tree with at most 8 loads a net. Global
routing fails the stage on any overflow, because the router itself does not
stop on it. Two rounds of repair after detailed routing took setup from
-0.033 to -0.020 ns in the router's timer.

The router's timer reads about 0.12 ns more pessimistic than sign-off on the
same DEF (-0.020 against +0.096 ns at the slow corner). The cause is not
found yet, so the flow's own figures are kept as a margin and sign-off's are
the ones reported.

Final tile: 13,283 cells, 303 input diodes and 10,401 fill cells, 188,309 um2
of cell area at 69.0%, 509,191 um of wire.
