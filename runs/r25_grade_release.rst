Run 25: release 1.2 from a clean clone
======================================

One ``make signoff`` in a clean clone of commit e49a8da, whose later
commits change only documents and records, rebuilt the three releases from
an empty build folder and signed off every configuration in turn, the
tiles before the slices that read their runs. It took 93 minutes (5,590 s)
and ended with exit 0. The project's own checks of
all three releases followed. ``signoff run --release`` then ran on both of
the grade's configurations in the same clone.

.. code-block:: text

   SIGNOFF PASS dbf_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS dbf_slice: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS dbf_slice_eco: 31 passed; not applicable: lock, rebuilt, faults
   SIGNOFF PASS dbf_tile_167: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
   SIGNOFF PASS dbf_slice_167: 31 passed; not applicable: lock, rebuilt, faults

   signoff run --release:
   SIGNOFF PASS dbf_tile_167: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
   SIGNOFF PASS dbf_slice_167: 31 passed; not applicable: lock, rebuilt, faults

``lock`` is not applicable in a clone, whose parent folder holds no locked
files. In the checkout, ``signoff lock`` passes.

Releases 1.0 and 1.1 rebuilt unchanged: the clone's routed DEFs of release
1.0's tile and slice and of release 1.1's slice, and release 1.0's tile
views and LEF, equal those of the checkout, which equal those built from
commit 43c93d8 before any ECO file existed (routed slice
``6621665d...``, release 1.1 ``6b78be20...``). The grade's routed DEFs also
equal those of run 24.

Every check of the project's own passed on all three releases, among them
at 6.0 ns: floorplan and scan at both levels, stage spread (0.588 ns on the
placed tile and 0.622 ns on its final database, limit 1.800 ns) and
register fanout, reset query, SRAM clock lead (32 of 32 pins at 0.45 ns or
more), scan shift through every chain, the bench in four states (12 runs,
and 11 with ``LANES`` = 1), flat timing with its boundary classes, and
equivalence of both final netlists with release 1.1's sources. Every figure
of the grade equals run 24's, and the record check compared them with
``runs/signoff.csv`` within 2%.

Before and after
----------------

Release 1.0's tile and release 1.1's slice at 6.666 ns against release 1.2
at 6.0 ns, from the whole runs above. Slack in ns.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Tile, 6.666 ns
     - Tile, 6.0 ns
     - Slice, 6.666 ns
     - Slice, 6.0 ns
   * - Setup, func, slow / typ / fast
     - +0.268 / +0.519 / +0.655
     - +0.071 / +0.519 / +0.655
     - +0.218 / +1.549 / +2.150
     - +0.087 / +1.014 / +1.540
   * - Hold, func, slow / typ / fast
     - +0.347 / +0.189 / +0.098
     - +0.347 / +0.189 / +0.098
     - +0.210 / +0.165 / +0.073
     - +0.240 / +0.164 / +0.077
   * - Setup, shift, slow / typ / fast
     - +23.035 / +24.819 / +25.838
     - +23.071 / +24.837 / +25.861
     - +21.212 / +23.763 / +25.186
     - +21.765 / +24.073 / +25.351
   * - Hold, shift, slow / typ / fast
     - +0.347 / +0.189 / +0.098
     - +0.347 / +0.189 / +0.098
     - +0.341 / +0.188 / +0.093
     - +0.312 / +0.170 / +0.085
   * - Cell area (um2), utilization, routed
     - 188,197, 68.1%
     - 188,255, 68.1%
     - 390,686, 62.6%
     - 390,853, 62.6%
   * - SRAM clock lead
     -
     -
     - 0.29 to 0.60 ns
     - 0.48 to 0.76 ns
   * - Power, workload, typical corner
     - 12.43 mW
     - 13.81 mW
     - 90.08 mW
     - 99.88 mW
   * - Static IR drop, VDD / VSS
     - 0.213% / 0.194%
     - 0.237% / 0.215%
     - 0.296% / 0.251%
     - 0.329% / 0.279%

The tile's typical and fast setup are its output paths to ``psum_out``, whose
required time of 0.9 ns after the clock does not depend on the period, and
its worst hold is unchanged, because its ECO only resized cells on late
paths. By class, at 6.0 ns before and after the ECOs, see runs 20 to 23.
