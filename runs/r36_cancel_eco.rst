Run 36: the swap cancel as a metal-only ECO on release 1.3's slice
===================================================================

``make cancel-layout`` runs ``flow/cancel_eco.tcl`` on release 1.3's routed
slice (``build/dbf_slice_lp/final.odb``) with the mapping of run 35, then
extracts the result at each corner and streams it to GDS. The ECO with its
two extractions takes 22 s at 8 threads. The tries below led to it, in
order, each with what failed and what changed.

Tries
-----

1. **Held nets copied into special wires.** Every other net got a special
   wire with the shapes of its own and was marked special. The eight new nets
   routed clean, but the router's closing check counted 188,273 marks, nearly
   all cut shorts on every via of the held nets: the router reads a special
   net's own wire as well as its special wire, so each via stood twice. A
   held net is now only marked special, and keeps its wire as it is.
2. **Pins shut in by the ties' kept wire.** Cutting a tie only at the spare's
   pin left its Metal2 over ``spare_0_nor2_0`` (DRT-0073, no access point for
   A and B). The cut now also drops every piece of the editable layers that
   the net's remaining pins do not need to stay joined.
3. **Minimum area.** That left two Min Area marks: a Metal2 piece that a
   kept via lands on, and the Metal3 landing of ``net12628``'s Via3, which is
   held. Pieces on which a kept via lands stay, and where one falls under
   its layer's minimum area the dropped via's metal stays as a patch.
4. **Timing with the gate's own output tapped.** The first routed slice
   missed setup at the slow corner by 0.305 ns on the new path to the pending
   flag, and broke the slew limit at three pins (1.52 ns against 1.26 ns):
   the write strobe was tapped at its and3_1 (``_01677_``), which then drove
   920 um, of which 212 um of Metal2 in jogs across the south strip, and the
   buffer back drove 1,170 um. With the new nets routed first the miss was
   0.227 ns.
5. **The buffered strobe routed as a whole.** Tapping the buffered strobe
   (``net13506``, a buf_4) instead, the router redrew that net, which has
   160 um in Metal4 and Metal5, and the check on the held layers stopped the
   stage. The router routes anew any net with wire above its top layer.
6. **Branches as nets of their own, all at once.** Each tapped net's new pin
   went to a net of its own with the old pin nearest it, the tapped net's wire
   out of the router's sight, then joined back. Routed together, the
   branches crossed other tapped nets' hidden wires: 26 marks after joining,
   among them a short between ``request_addr[0]`` and ``request_addr[2]``.
7. **One branch at a time.** With each branch routed alone and the other
   tapped nets held, ``request_wdata[1]``'s joined wire had a Metal2 spacing
   mark against its own old piece.
8. **The spare clock buffer as the driver back.** Its input is under the
   tie trunk that the unused buffers still need (DRT-0073), so the group's
   buf_2 stays the driver.
9. **Ties routed again.** The ties of group 0 lie in Metal2 and Metal3
   alone, and a cut left ends that the router's checker marks as dead ends,
   ties and an open. Such a net is now routed again within Metal2 and
   Metal3, which changes no held mask. ``net12628``, which reaches Metal5,
   is cut and keeps the rest.

The stage as it stands routes in two sessions, each with every other net
held as special wiring, in Metal2 and Metal3: first the eight new nets, the
two ties and the five tapped nets that lie in the editable layers, whose
sound wire the router keeps or redraws there; then ``net13506``'s branch as
a net of its own, joined to its wire, which stays exactly as it was. The
stage then checks the joined wiring of the whole level with the router's
checker. It leaves two marks at one point, the dead end of ``net12628``'s
held Via3 at (1170.24, 62.58), which the stage lists and sign-off's routing
check does not count. It fails on any changed cell, any change in Via3 and
above, any lost piece of ``net13506`` and any antenna violation.

.. code-block:: text

   cancel: nets: 24033 nets held as special wiring, 15 to route
   flow: 8_cancel nets router DRC count 0
   cancel: branch_net13506: 24048 nets held as special wiring, 1 to route
   flow: 8_cancel branch_net13506 router DRC count 0
   cancel: net13506 keeps its 37 wire pieces and gains 224 from rebuffer13506/X
   flow: 8_cancel DRC count of the joined wiring 2, of which 2 dead ends on held vias
   cancel: 17 nets changed, all in Metal1, Via1, Metal2, Via2, Metal3
   flow: 0 antenna violations
   flow: 8_cancel slow setup WNS 0.354 ns TNS 0.000 ns, hold WNS 0.133 ns TNS 0.000 ns
   flow: 8_cancel fast setup WNS 2.183 ns TNS 0.000 ns, hold WNS 0.049 ns TNS 0.000 ns

The new path to the pending flag reads +0.36 ns on the flow's extraction at
the slow corner and +0.391 ns in sign-off, the slice's worst setup path
now. Its longest wires are ``net13506``'s branch (944 um) and the buffered
clear back to the clearing gate (1,102 um, 909 um of it on Metal3).

Before and after
----------------

Sign-off of ``dbf_slice_lp`` (release 1.3, run 33) and of
``dbf_slice_cancel`` (release 1.4, commit 8a9a3d9 with the final testbench,
``signoff run -j 8 --record``, 1,359 s, SIGNOFF PASS, 31 passed).

=================================  ===================  ===================
Figure                             Release 1.3          Release 1.4
=================================  ===================  ===================
Setup, func, slow                  +0.401 ns            +0.391 ns
Setup, func, typical               +1.606 ns            +1.598 ns
Setup, func, fast                  +2.173 ns            +2.167 ns
Hold, func, slow / typical / fast  +0.119 / +0.141 /    +0.119 / +0.141 /
                                   +0.045 ns            +0.045 ns
Setup, shift, slow                 +21.371 ns           +21.369 ns
Hold, shift, slow / typical /      +0.255 / +0.143 /    +0.255 / +0.141 /
fast                               +0.058 ns            +0.057 ns
Power, sustained (goal 187.4 mW)   187.279 mW           187.285 mW
IR drop, VDD / VSS                 0.532% / 0.450%      0.532% / 0.450%
Cells added, removed, resized,     (spares laid in)     0, 0, 0, 0
moved
Spares used                        0 of 64              8 of 64 (group 0)
Nets rerouted                      (whole ECO)          17
Wire length                        2,524,270 um         2,526,590 um
=================================  ===================  ===================

The frozen check finds 0 changes in the base layers, the clock tree, the
ports, pins, pin order, outline and every held layer from Via3 to TopMetal2.
Routing (0 opens, 0 shorts, 0 rule marks), antenna (0 nets), DRC and LVS
pass. The own checks on release 1.4's database pass (``make
cancel-checks``): floorplan and scan with 8 spares used and 4 unused in
group 0, 7,367 flip-flops shifted, flat timing with its boundary classes at
+0.549 ns setup and +0.267 ns hold as in release 1.3, 32 SRAM clock pins
leading by 0.25 ns or more, and equivalence with the patched sources.

Not run
-------

- The fallbacks of the plan (a second group with Via3 and Metal4 released,
  then new cells): group 0 alone met timing.
- A hold repair: no path got shorter, and fast hold is unchanged.
