Run 19: a fresh top at 6.0 ns, against a timing ECO
===================================================

The plan allows a fresh top for release 1.2 only if its first placed run
lands within the utilization band of 61 to 63%, because a fresh top moved by
about 10,000 um2 between trials of one RTL (run 14) and the fixed outline
leaves about 2,400 um2 of cells in the top (design review R19). This run is
that trial: release 1.1's sources synthesized at 6.0 ns with sign-off's cell
Liberty, then release 1.0's floorplan, scan, grid, placement, clock tree and
global route scripts with the grade's settings (``flow/dbf_slice_167.tcl``:
sign-off's Liberty, the grade's tile views, an SRAM clock lead of 0.45 ns).
``make dbf_slice_167_fresh-groute`` builds it at commit bd18889.

Result
------

The placed top already holds 5 points more than release 1.0's at the same
stage, and global route takes it to 69.7%, far above the band. The growth is
in buffers: placement's repair at 6.0 ns added 1,674 more than at 6.666 ns,
and the clock tree, hold repair and global route's repair 1,520 more again.

=============================  ===================  ===================
Figure                         Release 1.0, 6.666   Fresh top, 6.0 ns
=============================  ===================  ===================
Synthesis, cell area (um2)     151,757              158,074
Placed, cell area (um2)        329,511 (52.8%)      360,621 (57.8%)
Placed, setup WNS (ns)         +0.582               -0.063
Placed, buffers                8,441                10,115
Global route, cell area        380,612 (61.0%)      435,059 (69.7%)
Global route, buffers          11,887               15,081
Global route, setup WNS (ns)   +0.603               +0.224
Global route overflow          0                    0
=============================  ===================  ===================

Release 1.0 went from 52.8% placed to 61.1% routed. Even with no growth after
global route, the fresh top would miss the band's upper edge of 63% by about
42,000 um2, seventeen times the room the band leaves.

Decision
--------

The top is built as a timing ECO on release 1.1's routed slice (run 20), and
the fresh top's rules stay in ``grade/grade.mk`` only up to global route, as
the record of this trial. The timing ECO keeps release 1.1's placement,
where the failing classes of run 18 are a few cells each.
