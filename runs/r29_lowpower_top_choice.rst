Run 29: a fresh top for release 1.3, against the ECO
====================================================

Release 1.3 may be built afresh from release 1.1's sources with release
1.0's floorplan scripts, or as a power-recovery ECO on the routed released
levels. Peridotite-DBF design review, section "Release 1.3: a low-power
build at 150 MHz", R26, asks for the two to be compared at global route,
after the clock tree and hold repair, with the same wires and activity,
because at placement a top has no tree yet. A fresh top is kept only if it
lands within the routed band of 61 to 63%.

The fresh top is release 1.1's sources synthesized with sign-off's cell
Liberty, then release 1.0's floorplan, scan, grid, placement, clock tree and
global route scripts with release 1.3's settings (``flow/dbf_slice_lp.tcl``,
release 1.3's tile views)::

   make TOOL_THREADS=4 build/dbf_slice_lp_fresh/6_groute.odb

The ECO is run 28's slice: release 1.1's routed slice with spares and the
power recovery. Both were measured with ``scripts/power_classes.tcl`` on the
placement estimate of the platform's wire values (``POWER_SPEF=placement``)
and the activity of run 26's baseline power run, so that neither reads
routed wires. The fresh netlist's unnamed cells differ from release 1.1's,
so 40,061 of its 63,583 pins and ports took the activity from the run and
the rest from propagation; every pin of the two ECO databases matched. The
classes at global route have no routed wires, so the fresh top's long nets
count as logic, and only the totals compare.

Result
------

=====================================  ===========================  ==========================  ===================
Figure                                 Release 1.1, routed          ECO, run 28                 Fresh top, 6_groute
=====================================  ===========================  ==========================  ===================
Top's cells, floorplan check (um2)     390,686 (62.6%)              380,882 (61.05%)            427,846 (68.6%)
Top's cells placed (um2)               --                           --                          358,043 (57.4%)
Setup WNS, slow, flow's timing (ns)    +0.216 (corner extraction)   +0.356 (corner extraction)  +0.473 (estimate)
Top's power, placement wires (mW)      94.812                       93.308                      98.417
Clock tree (mW)                        7.268                        6.048                       7.801
=====================================  ===========================  ==========================  ===================

The fresh top grows by 69,800 um2 from placement to global route, as
release 1.0's did (52.8% to 61.0% with the kit's Liberty), and with
sign-off's Liberty it starts higher. At 68.6% it stands 5.6 points above
the band's upper edge of 63%, and its power with the same wires and activity
is 3.6 mW above release 1.1's and 5.1 mW above the ECO's.

Decision
--------

Release 1.3 is built as the ECO on release 1.1's routed slice and release
1.0's routed tile (``lowpower/layout.mk``). The fresh top's rules stay in
``lowpower/layout.mk`` up to global route, as the record of this trial. As a
third way to the power target it is missed: it gives no saving and leaves
the band.

Release 1.2's frozen counts
---------------------------

Since release 1.3 is built by ECO, the difference between the moved cells
that sign-off's frozen check counted in release 1.2 (9 in the tile, 14 in
the slice) and the ECO's change reports (1 and 5) was traced on the
``frozen`` folders of run 25 (``start.txt`` and ``final.txt``). Sign-off
counts a cell as moved whenever its place or orientation changes, resized or
not. ``flow/eco.tcl`` lists a resized cell only as resized, even where the
legalizer moved it. In the tile, 8 of the 9 moved cells were resized and
moved and one (``rebuffer1732``) only moved; in the slice 9 of 14 were
resized and moved and the five SRAM clock buffers only moved. Both counts
match exactly; no cell was moved unreported. Fill cells, which the finish
places anew, are counted as removed and added (47 and 36 in the tile, 278 and
266 in the slice), not as moved. Release 1.3's configurations keep ports,
pins, pin order and outline only, so these counts do not bind it.
