Run 31: make signoff from a clean clone, and the release runs of release 1.3
============================================================================

A clean clone of commit b3cc6e7 ran ``make signoff`` (7,059 s, the first
33 minutes beside a CI run): it rebuilt all four releases and ran every
sign-off configuration and every check of the project's own.

==================  =====================================================  ================
Configuration       Verdict                                                Power (mW)
==================  =====================================================  ================
``dbf_tile``        SIGNOFF PASS, 28 passed                                12.427
``dbf_slice``       SIGNOFF PASS, 30 passed                                89.414
``dbf_slice_eco``   SIGNOFF PASS, 31 passed                                90.077
``dbf_tile_167``    SIGNOFF PASS, 29 passed                                13.812
``dbf_slice_167``   SIGNOFF PASS, 31 passed                                99.880
``dbf_tile_lp``     SIGNOFF FAIL, see below; after the fix SIGNOFF PASS    22.303
``dbf_slice_lp``    SIGNOFF FAIL, see below; after the fix SIGNOFF OPEN    187.28
==================  =====================================================  ================

Releases 1.0 to 1.2 passed with their recorded figures (the ``record``
check), so the baseline's partial power runs changed nothing (design review
R22): ``dbf_slice`` and ``dbf_slice_eco`` kept 89.41 and 90.08 mW. Their
routed DEFs, and release 1.3's, are identical to the working tree's
(``md5sum`` of every ``final.def``). Every check of the project's own
passed on all four releases: 9 floorplan, 4 stage spread, 8 register fanout,
7 scan shift, 5 flat timing and 2 SRAM clock lead checks, 7 reset queries,
7 equivalences, and the benches in four states, the tile's workload run
included.

Release 1.3's two configurations failed their design, bench, coverage and
power checks in that run: their design files name the patched copy of the
sources, which ``make signoff`` did not build (only the function checks
and the tile bench did, later). Commit 3e7bee8 makes ``signoff`` build it.
In the same clone, pulled to that commit, the two configurations ran again
as ``make signoff`` runs them:

.. code-block:: text

   SIGNOFF PASS dbf_tile_lp: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
   SIGNOFF OPEN dbf_slice_lp (not signed off): 30 passed; open: goals; not applicable: lock, rebuilt, faults

Release runs
------------

In the working tree at commit 14c46c5, whose build files are those of 3e7bee8:

.. code-block:: text

   signoff run -j 4 signoff/dbf_tile_lp.toml --release
   SIGNOFF PASS dbf_tile_lp: 30 passed; not applicable: macros, rebuilt, levels, faults
   signoff run -j 4 signoff/dbf_slice_lp.toml --release
   SIGNOFF FAIL dbf_slice_lp (not signed off): 31 passed; failed: goals; not applicable: rebuilt, faults

After the fix the slice passes every check but its goal on ``power_mw``,
which ``signoff/pending`` lists, and both configurations' figures match the
rows that run 28 recorded. The slice's release run fails on its power goal alone (187.28 mW, at most
180.0), which the release bars do not let stand open. Release 1.3's tile
is signed off; its slice is not.

Not run
-------

- A second whole ``make signoff`` from a clean clone after commit 3e7bee8
  (run 33 made it).
