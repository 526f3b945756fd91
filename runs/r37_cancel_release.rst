Run 37: release 1.4's make signoff from a clean clone, and its release runs
===========================================================================

One ``make signoff`` of all five releases, from a clean clone of commit
2b35313 (the commit that brings release 1.4 into sign-off and CI), with
``build/`` an empty folder, on a machine that none of the earlier runs
used::

   git clone /work/main /var/cache/rel/dbf
   make signoff

at the Makefile's thread counts (``SIGNOFF_CORES=8``, ``TOOL_THREADS=8``).
The lock was visible at the place that sign-off looks for it, so the
``lock`` check ran in every configuration. The run took 5,401 s (90
minutes) alone on the machine, and its exit status was 0.
``build/signoff/signoff.log`` opens with:

.. code-block:: text

   SIGNOFF PASS dbf_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS dbf_slice: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS dbf_slice_eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS dbf_tile_167: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS dbf_slice_167: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS dbf_tile_lp: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF OPEN dbf_slice_lp (not signed off): 31 passed; open: goals; not applicable: rebuilt, faults
   SIGNOFF PASS dbf_slice_cancel: 32 passed; not applicable: rebuilt, faults

Releases 1.0 to 1.3 keep their verdicts: release 1.3's slice stays open on
its power goal alone (187.28 mW against 180.0 mW, the row in
``signoff/pending``), as in runs 28 and 33. Every figure below equals its
recorded one, and the ``record`` check passed in all eight configurations.

======================  ===============  ==========  ==========  ==========  =============
Configuration           Verdict          Setup (ns)  Hold (ns)   Power (mW)  Recorded in
======================  ===============  ==========  ==========  ==========  =============
``dbf_tile``            SIGNOFF PASS     +0.268      +0.098      12.427      run 15
``dbf_slice``           SIGNOFF PASS     +0.505      +0.052      89.414      run 15
``dbf_slice_eco``       SIGNOFF PASS     +0.218      +0.073      90.077      runs 16, 17
``dbf_tile_167``        SIGNOFF PASS     +0.071      +0.098      13.812      run 25
``dbf_slice_167``       SIGNOFF PASS     +0.087      +0.077      99.880      run 25
``dbf_tile_lp``         SIGNOFF PASS     +0.270      +0.092      22.303      run 28
``dbf_slice_lp``        SIGNOFF OPEN     +0.401      +0.045      187.28      run 28
``dbf_slice_cancel``    SIGNOFF PASS     +0.391      +0.045      187.28      run 36
======================  ===============  ==========  ==========  ==========  =============

Routed DEFs
-----------

``md5sum`` of each level's ``final.def``. The hashes of release 1.0's and
release 1.1's slices equal those that runs 25 and 33 recorded on earlier
machines; the five levels that CI builds equal those of run 34's CI from
the same commit on this machine. The others are recorded here for the first
time, so later runs can be held to them.

======================  ==================================
Level                   ``final.def``
======================  ==================================
``dbf_tile``            ``3134b94de8f2dfcf38a153d25d123bf4``
``dbf_slice``           ``6621665d735d058ec8c378e9a55cc759``
``dbf_slice_eco``       ``6b78be202acaaee71cd394e77914fb01``
``dbf_tile_167``        ``35ce8777698dacf33b33b5ddb05e76f3``
``dbf_slice_167``       ``f47b892fc02cc8cd335e3a064ac59045``
``dbf_tile_lp``         ``79315238697ec81e8321276ba6ec379b``
``dbf_slice_lp``        ``38113c835abc025f8b1e6c70a8f95db0``
``dbf_slice_cancel``    ``7aa677f17bfd94dab1ae79c4276e2325``
======================  ==================================

Own checks
----------

Every check of the project's own passed on all five releases
(``build/signoff/own_checks.log``): floorplan and scan (10, release 1.4's
with the spares counted as used and unused), stage spread (4), register
fanout (9), scan shift (8), flat timing with its boundary classes (7), SRAM clock
lead, reset query (8, no asynchronously reset flip-flop at an SRAM input),
equivalence (8, each EQUIVALENT), 86 bench runs in four states with none
failed, and the hand-off views of all five releases, each read back once
(five times ``113 checks passed; READ-BACK PASS``). The bad inputs that
``make signoff`` runs beyond CI's (release 1.2's and the hand-off views of
releases 1.0 to 1.3) failed as expected.

The summary at the end of ``build/signoff/signoff.log`` printed the
``FAIL`` lines of those bad inputs without the line that says they failed
as expected; the summary now also prints that line (commit below). No
build or check changed with it.

Release runs
------------

In the same clone and build, each in a folder of its own::

   signoff run -j 4 signoff/dbf_tile_lp.toml --release --out build/signoff/dbf_tile_lp.release
   signoff run -j 8 signoff/dbf_slice_cancel.toml --release --out build/signoff/dbf_slice_cancel.release

.. code-block:: text

   SIGNOFF PASS dbf_tile_lp: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS dbf_slice_cancel: 32 passed; not applicable: rebuilt, faults

The tile's release run took 241 s and the slice's 426 s, side by side; both
exited with status 0. Sign-off's notes in the slice's run say that the
kit's extra rules were not run, since the release holds over 10,000 cells,
and that density was not checked.

Release 1.4 is signed off: ``dbf_tile_lp`` (release 1.3's tile, used as it
is) and ``dbf_slice_cancel`` pass both in ``make signoff`` and in their
release runs.

Before and after
----------------

The slice's figures from this run's ``make signoff``, release 1.3's
configuration against release 1.4's (``build/signoff/*/report.json``,
sign-off's slack, power and IR-drop checks):

=================================  ===================  ===================
Figure (sign-off)                  ``dbf_slice_lp``     ``dbf_slice_cancel``
=================================  ===================  ===================
Setup, func, slow / typ / fast     +0.401 / +1.606 /    +0.391 / +1.598 /
(ns)                               +2.173               +2.167
Hold, func, slow / typ / fast      +0.119 / +0.141 /    +0.119 / +0.141 /
(ns)                               +0.045               +0.045
Setup, shift, slow / typ / fast    +21.371 / +23.857 /  +21.369 / +23.856 /
(ns)                               +25.241              +25.240
Hold, shift, slow / typ / fast     +0.255 / +0.143 /    +0.255 / +0.141 /
(ns)                               +0.058               +0.057
Power, sustained (mW)              187.28               187.28 (187.2845)
Static IR drop, VDD / VSS          0.532% / 0.450%      0.532% / 0.450%
Cells, area (um2)                  380,882              380,882; none added,
                                                        moved, resized or
                                                        removed
Nets rerouted                      --                   17
=================================  ===================  ===================

The tile, ``dbf_tile_lp``, is the same in both, with setup +0.270 ns and
hold +0.092 ns over its modes and corners, 22.303 mW and 0.381% of VDD
drop.
