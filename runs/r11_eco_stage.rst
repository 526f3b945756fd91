Run 11: ECO stage on the routed levels
======================================

The flow now has a stage ``8_eco`` between detailed routing and the final
stage, at both levels. It starts from ``7_route.odb`` and the SPEF that the
routed stage extracted, in two sessions of ``flow/eco.tcl`` with one corner
each. The first loads the slow corner and runs ``repair_design`` and
``repair_timing -setup``. The second loads the fast corner and runs
``repair_timing -hold``. Each session takes the wires off the nets whose pins
or cells changed, updates their global routes, routes them in detail, stops
on any violation that the router leaves, saves its database (``8_1_eco``,
then ``8_eco``) and extracts its SPEF. A report session then times
``8_eco`` at the slow corner, and the final stage reads ``8_eco``. Every
change goes into ``8_eco_changes.rpt``, and the log counts cells resized,
added, removed and moved, and nets rerouted.

The margins stand in each level's settings under the ECO group:

==========================  =====  =====  ===============================
Setting                     Tile   Slice  OpenROAD option
==========================  =====  =====  ===============================
``eco_slew_margin``         0      0      ``repair_design -slew_margin``
``eco_cap_margin``          0      0      ``repair_design -cap_margin``
``eco_setup_margin`` (ns)   0.0    0.0    ``repair_timing -setup_margin``
``eco_hold_margin`` (ns)    0.03   0.03   ``repair_timing -hold_margin``
==========================  =====  =====  ===============================

The slice keeps the cells' hold margin here rather than the 0.10 ns that
covers the SRAM inputs up to routing, because the wires are final and the
router's hold reading at the fast corner was within 0.010 ns of sign-off's
(+0.070 against +0.072 ns below).

Runs
----

All runs were made on commit 6bb84f9 with the ECO stage added and not
committed, by ``make layout TOOL_THREADS=4``, and sign-off's slack check on
each final layout (``signoff run -j 4 signoff/LEVEL.toml --only slack``).
Before is the layout of 6bb84f9 without the stage, after is with it.

============================  ===========  ==========  ============  ===========
Figure                        Tile before  Tile after  Slice before  Slice after
============================  ===========  ==========  ============  ===========
Setup WNS, slow, router (ns)  -0.020       -0.020      +0.162        +0.162
Setup TNS, slow, router (ns)  -0.071       -0.071      0             0
Hold WNS, fast, router (ns)   +0.057       +0.057      +0.070        +0.070
Setup, sign-off slack (ns)    +0.096       +0.096      +0.212        +0.212
Hold, sign-off slack (ns)     +0.074       +0.074      +0.072        +0.072
Cell area, routed (um2)       188,309      188,309     299,779       299,779
============================  ===========  ==========  ============  ===========

The stage changed nothing at either level:

.. code-block:: text

   flow: 8_1_eco: 5 nets lost their wires in a move that the repair took back, 5 of them got wires of the same length and size again
   flow: 8_1_eco slow repair: 0 cells resized, 0 added, 0 removed, 0 moved, 0 nets rerouted
   flow: 8_eco fast repair: 0 cells resized, 0 added, 0 removed, 0 moved, 0 nets rerouted
   flow: ECO changed nothing

At the tile, setup repair found the eight output ends at -0.020 ns, tried a
few moves and took each back. Those ends are read 0.088 ns too low by the
router's timer (run 12), and sign-off puts them at +0.096 ns. The five nets
that the repair had touched got the same wires again. The tile's final DEF
differs from the one before only in the order of the pins of three nets, and
sign-off gave the same figures. The slice's final DEF is the same file, so
one sign-off run serves both of its columns.

The two guards of the stage come from drafts that did change the layouts.
With hold repair run unconditionally at the tile, the router padded ends that
met the 0.03 ns margin only narrowly: it resized 38 cells (output buffers
from ``sg13g2_buf_2`` to ``sg13g2_buf_1``) and added 42 hold buffers, and slow
setup went from -0.020 to -0.021 ns, TNS from -0.071 to -0.208 ns. Hold
repair now runs only when an end misses the margin. With ``repair_design``
run unconditionally at the slice, the router resized 30 cells and added
three buffers on nets into the tiles, with no slew, capacitance or fanout
limit broken (router setup +0.162 to +0.168 ns). It now runs only when a
limit is broken.

Raised margins
--------------

To show the stage at work, the slice's ECO was run once more with a settings
file given by ``FLOW_SETTINGS_EXTRA`` (``eco_setup_margin`` 0.25,
``eco_hold_margin`` 0.10), then through the final stage, and timed by
sign-off. The layout was then built again without it.

========================================  ==============  ==============
Figure                                    Default         Raised margins
========================================  ==============  ==============
Cells resized, slow session               0               3
Cells resized, fast session               0               293
Hold buffers and delay cells added        0               804
Nets rerouted                             0               2,077
Router DRC count after each session       not routed      0, 0
Setup WNS, slow, router (ns)              +0.162          +0.164
Hold WNS, fast, router (ns)               +0.070          +0.135
Setup, sign-off slack (ns)                +0.212          +0.203
Hold, sign-off slack (ns)                 +0.072          +0.138
Cell area, routed (um2)                   299,779         304,707
========================================  ==============  ==============

.. code-block:: text

   flow: 8_1_eco slow repair: 3 cells resized, 0 added, 0 removed, 0 moved, 40 nets rerouted
   flow: 8_eco fast repair: 293 cells resized, 804 added, 0 removed, 0 moved, 2037 nets rerouted
   flow: ECO in all: 296 cells resized, 804 added, 0 removed, 0 moved, 2077 nets rerouted, listed in build/dbf_slice/8_eco_changes.rpt

Setup repair could not raise the SRAM read paths (+0.162 ns) to 0.25 ns and
kept three resized cells. Hold repair added 796 buffers and 8 delay cells,
and made 293 existing buffers and delay cells slower. The chains that it
added end at 211 scan inputs, 202 data inputs of flip-flops, 178 SRAM inputs
and 51 output ports. Sign-off's routing (6 of 6 items) and
antenna checks passed on that layout. The hold session cannot see the slow
corner, and the padding cost 0.010 ns of sign-off setup.

The same override with the detailed route cut short, so that it left
violations, stopped the stage as it should:

.. code-block:: text

   flow: the ECO route left 10 violations, listed in build/dbf_slice/8_1_eco_drc.rpt

Not run
-------

The whole sign-off, its DRC and LVS decks, and its electrical check were not
run on any of these layouts. The raised-margin layout is not kept. The stop
on router violations was shown once by hand and has no make target of its
own. The slice's sign-off slack at 6bb84f9 (+0.212 and +0.072 ns) and its
routed cell area differ from the figures of run 10, which came from the
slice before commit 6bb84f9 changed the port B read path.
