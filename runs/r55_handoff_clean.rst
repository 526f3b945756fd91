Runs 55 to 57: make handoff from a clean clone
==============================================

``make handoff`` writes the hand-off views of every release and reads each
back. From a fresh clone of commit d064765 it stopped at release 1.2's
slice, after releases 1.0 and 1.1 were built and release 1.1's views had
read back::

   error run: corner slow_1p08V_125C: there is no file build/dbf_tile_167/dbf_tile_slow.lib
   SIGNOFF FAIL dbf_slice_167 (not signed off): 0 passed; failed: parasitics; ...
   make: *** [grade/grade.mk:110: build/dbf_slice_167/7_release.odb] Error 1

Cause
-----

The grade's slice starts from sign-off's slow parasitics of release 1.1's
slice. That step runs on the grade's sign-off configuration, whose
``dbf_tile`` macro reads the grade tile's LEF and Liberty views, and none
of them was a prerequisite of the step. ``grade-handoff-views`` names
``grade-slice`` ahead of ``grade-tile-views``, so make reached the slice's
start before the tile's views existed. ``make grade`` and ``make signoff``
name the tile first, which hid the fault.

The failure was reproduced at d064765 in a scratch clone that held only
the built folders of releases 1.0 and 1.1: ``make grade-slice`` ended
with the same error and status 2. A parasitics run on a folder that held
only release 1.1's DEF and the grade tile's LEF and three Liberty files
passed (3 of 3 corners, 47 s), and its SPEF equalled the working tree's
apart from the date line, so those are the files that the step reads.

Fix
---

Commit 6290e1c adds the grade tile's views to the slice start's
prerequisites. Every other rule was read for the same fault, and those
whose recipes read a generated file that they did not list got it too:

======================================  ==============================================
Rule                                    File read, now a prerequisite
======================================  ==============================================
grade slice start (``7_release``)       the grade tile's LEF and Liberty
grade scan file lists                   release 1.0's tile netlist, where the flip-flops
                                        of each tile instance are counted
``grade-bad-inputs``                    the grade tile's views, read by the SRAM clock
                                        session's settings
``eco-bad-inputs``                      release 1.1's ECO, whose change report it reads
``early-*``                             the patched source copies that the
                                        configurations name; for ``dbf_slice_167`` also
                                        the grade tile's views, read where they stand
``l1-power-split``, ``sp-power-split``  the slice database and the tile's typical Liberty
view stamps of releases 1.3 to 1.6      the views SDC that the view session reads
======================================  ==============================================

``make ci-timing`` now times the ``ci-early-*`` steps that ``make ci``
runs, since ``early-dbf_slice_167`` builds the grade tile first. No layout
script, setting or constraint changed.

Results
-------

Run 55 cloned commit 6290e1c to ``/var/cache/rel55/dbf`` and ran ``make
handoff`` at the Makefile's thread counts. It ended with status 0 in 689 s.
The grade tile's three views were written ahead of the slice's start, and
every release read back:

========  ===========  ============================
Release   Before       After (run 55)
========  ===========  ============================
1.0       not run      READ-BACK PASS, 121 checks
1.1       PASS         READ-BACK PASS, 121 checks
1.2       build fails  READ-BACK PASS, 121 checks
1.3       not reached  READ-BACK PASS, 121 checks
1.4       not reached  READ-BACK PASS, 121 checks
1.5       not reached  READ-BACK PASS, 124 checks
1.6       not reached  READ-BACK PASS, 124 checks
========  ===========  ============================

The routed DEFs equal run 53's: tiles ``3134b94d``, ``35ce8777``,
``79315238``, ``374338ac``, ``2799e0b8``; slices of releases 1.0 to 1.6
``61fd9cbb``, ``4130e5a7``, ``1d12e770``, ``41917263``, ``7391c37f``,
``f0d045ff``, ``4f664f90``. Of the 147 view files other than GDS, each
equals the working tree's apart from its provenance lines (commit, build
time), except release 1.4's README. It leaves out the frozen check's
statement, because no sign-off run of ``dbf_slice_cancel`` stood in the
clone, as that README then says.

Run 56 repeated the test with make's prerequisites in a random order
(``make --shuffle=20261226 handoff``, a fresh clone of 6290e1c at
``/var/cache/rel56/dbf``). It read the releases back in the order 1.3,
1.2, 1.4, 1.6, 1.5, 1.1, 1.0, each with READ-BACK PASS at the counts
above, ended with status 0 in 650 s, and built the same routed DEFs.

Run 57 ran CI (``.ci/run``, empty HOME) on a clean clone of commit
57f378e, alone on the machine. It passed in 1,241 s, against 1,170 s in
run 54. The mend changes none of the steps that ``make ci`` runs.

Not run
-------

No level was laid out or signed off again, since no DEF changed. ``make
handoff`` under ``make -j`` was not run. The other documented targets
were read for missing prerequisites but not built from a clean clone.

Found while reading the rules, and not mended here (listed in the README):

- Release 1.6's flat timing reads the two-port SRAM's Liberty files, so
  its timer leaves the single-port SRAMs as empty boxes (``STA-0198`` in
  each of the four sessions' logs) and the check passes without timing
  any path at an SRAM pin.
- The bench runs of releases 1.2 and 1.5 each start a make of their own,
  which rewrites the source copies' stamps that other steps also rewrite,
  and ``l1-bench`` and ``l1-bench-sim`` write the same bench file lists, so
  such steps side by side under ``make -j`` can race.
- A few files that a layout step writes beside its targets (the slice
  abstracts of releases 1.1 and 1.3, the ECO change reports of releases
  1.1 to 1.3, the synthesis stages) are not targets of their own, so a
  deleted copy is not remade until its step runs again.
- The tiles' GDS files carry their write time, and a slice's final stamp
  lists its tile's GDS, so a rerun of a tile's final step reruns the
  slice's fill and GDS even when the tile's layout is equal.
