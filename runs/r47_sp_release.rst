Run 47: release 1.6's make signoff from a clean clone, and its release runs
===========================================================================

``make signoff`` ran on a clean clone of commit e872a19, beside the locked
limits, and rebuilt all seven releases from RTL, ran every sign-off
configuration and then the project's own checks. It took 6,770 s (112m50s)
and exited 0. ``signoff run --release`` then ran on ``dbf_tile_sp`` and
``dbf_slice_sp`` in the same clone, once ``make signoff`` had written
``dbf_tile_sp``'s run, while it went on with its last configuration and its
own checks.

Verdicts
--------

::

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

Release runs (``--release``)::

   SIGNOFF PASS dbf_tile_sp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS dbf_slice_sp: 32 passed; not applicable: rebuilt, faults

Releases 1.0 to 1.5 kept their verdicts of run 42, release 1.3's slice
still open on its power goal alone, and their record checks passed against
``runs/signoff.csv``. Release 1.6's record checks passed against the
figures of run 45.

Routed DEFs
-----------

========================  ==========  ==========
Level                     Run 42      Run 47
========================  ==========  ==========
``dbf_tile``              3134b94d    3134b94d
``dbf_slice``             6621665d    6621665d
``dbf_slice_eco``         6b78be20    6b78be20
``dbf_tile_167``          35ce8777    35ce8777
``dbf_slice_167``         f47b892f    f47b892f
``dbf_tile_lp``           79315238    79315238
``dbf_slice_lp``          38113c83    38113c83
``dbf_slice_cancel``      7aa677f1    7aa677f1
``dbf_tile_l1``           374338ac    374338ac
``dbf_slice_l1``          6c299bf8    6c299bf8
``dbf_tile_sp``           --          2799e0b8
``dbf_slice_sp``          --          15a28845
========================  ==========  ==========

Release 1.6's DEFs are those of runs 45 and 46.

Own checks
----------

Every check of the project's own passed on every release, among them
release 1.6's (``make sp-checks``, ``make sp-bench``, ``make sp-bench-sim``,
``make sp-sram-duty``): floorplan and scan with the listed utilization
misses of releases 1.5 (53.8%) and 1.6 (56.5%), flat timing, scan shift,
the SRAM clock lead, the reset query, every final netlist EQUIVALENT, every
run of release 1.6's bench with its probes judging the SRAM pins, and every
bad input failing as expected. Release 1.6's hand-off views in
``build/handoff_1_6`` read back with 116 checks passed, and its broken copy
failed the read-back as expected.

Release 1.6 is signed off.
