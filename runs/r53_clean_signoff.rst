Run 53: make signoff from a clean clone with the port-net ECO
=============================================================

``make signoff`` ran on a fresh clone of commit b7f38ff at
``/var/cache/rel53/dbf``, with the locked limits beside it, at the
Makefile's thread counts (8 for the layout, ``-j 8`` for sign-off). It
rebuilt every level from the repository and ended with status 0 in 8,031
s (2h13m51s).

The routed DEFs equal those of the working tree: tiles ``3134b94d``,
``35ce8777``, ``79315238``, ``374338ac``, ``2799e0b8``; slices of releases
1.0 to 1.4 ``61fd9cbb``, ``4130e5a7``, ``1d12e770``, ``41917263``,
``7391c37f``, as in runs 49 and 50; releases 1.5 and 1.6 ``f0d045ff`` and
``4f664f90``, as in run 52.

Verdicts, from ``build/signoff/signoff.log``::

   SIGNOFF PASS dbf_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS dbf_slice: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS dbf_slice_eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS dbf_tile_167: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS dbf_slice_167: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS dbf_tile_lp: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF OPEN dbf_slice_lp (not signed off): 31 passed; open: goals; not applicable: rebuilt, faults
   SIGNOFF PASS dbf_slice_cancel: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS dbf_tile_l1: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS dbf_slice_l1: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS dbf_tile_sp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS dbf_slice_sp: 32 passed; not applicable: rebuilt, faults

Release 1.3's slice stays open on its power goal alone, as in run 50. The
project's own checks all passed, each listed miss at its figure (the SRAM
clock lead of releases 1.0 and 1.1, the top's band of releases 1.1, 1.2,
1.5 and 1.6), and every bad input that ``make signoff`` runs failed as
expected. Among them, the hand-off targets wrote the views of all seven
releases and read each back: READ-BACK PASS, 121 checks for releases 1.0 to 1.4 and 124 for
releases 1.5 and 1.6, the new rules on output nets and arcs among them.
``sp-handoff-check-bad`` failed its broken views as expected again.
