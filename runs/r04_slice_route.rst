Run 4: slice routed to GDS
==========================

The slice was synthesized with the tiles as macros timed by their slow view
(4,014 logic cells, 2,381 flip-flops, 30 clock gates) and placed on the
plan's floorplan: die 2711.04 by 1228.50 um, SRAM channels of 50 um, tile
channels of 30 um, and 1.98 um between back-to-back pairs for the SRAMs'
NWell spacing.

The first global route overflowed by 1,403 tracks, mostly at the mouths of
the SRAM channels and in the middle strip. Raising the SRAM keep-out to 5 um,
widening the middle strip to 10 rows and lowering the layer adjustments to
0.40 on Metal2 and Metal3 and 0.05 above cut it to a few tracks over the
adjusted capacity, which the router reports as still free. Global routing now
fails only when the router stops on congestion. The channels were 66 to 69%
full, so the plan's 50 um stays.

The SRAM's clock-to-output leaves a few tenths of a nanosecond, so the 1,024
SRAM output registers are placed beside their pins. The SRAM clocks hang on
the register tree about 0.25 ns ahead of their capture registers; copying the
nearest leaf buffer instead gave -0.065 ns on the A_DOUT paths.

=================  ===============  ============  ==========  ============
Stage              Setup WNS (ns)   Hold (ns)     Overflow    Router DRC
=================  ===============  ============  ==========  ============
Placement          +0.527
Clock tree         +0.121           +0.100 fast
Global route       +0.340           +0.100 fast   0
Final              +0.365           +0.064 fast               0
=================  ===============  ============  ==========  ============

The flow first read the kit's LEFs while sign-off reads the OpenROAD
platform's, whose TopVia1 rule has another name, and the early run stopped
with ODB-0421. Every stage now reads the platform's LEFs.
