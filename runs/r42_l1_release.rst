Run 42: release 1.5, make signoff of all six releases and the release runs
==========================================================================

One ``make signoff`` ran from a clean clone of commit 0b2de9b on this
machine, with the locked limits visible beside the clone, and exited 0 in
86m15s (378 minutes of processor time). Its summary
(``build/signoff/signoff.log``) closes with these verdicts::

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

Releases 1.0 to 1.4 keep their verdicts, and their record checks passed, so
their figures lie within 2% of ``runs/signoff.csv``. Release 1.3's slice
stays open on its power goal alone, as before. Both of release 1.5's
configurations passed their record checks against the figures of run 40.

Every own check of the summary passed, release 1.5's floorplan checks with
their one listed miss (the top's utilization, 48.8% placed and 53.8%
routed), and every bad input failed as expected, release 1.5's hand-off
read-back too (116 checks, READ-BACK PASS, and its broken copy failed).

Release runs
------------

In the same clone, after ``make signoff``::

   signoff run -j 4 --release signoff/dbf_tile_l1.toml
   SIGNOFF PASS dbf_tile_l1: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   signoff run -j 8 --release signoff/dbf_slice_l1.toml
   SIGNOFF PASS dbf_slice_l1: 32 passed; not applicable: rebuilt, faults

Release 1.5 is signed off.

Routed DEFs
-----------

=====================  ============  ====================
Level                  MD5 (first)   Against run 37 or 40
=====================  ============  ====================
dbf_tile               3134b94d      equal (run 37)
dbf_slice              6621665d      equal (run 37)
dbf_slice_eco          6b78be20      equal (run 37)
dbf_tile_167           35ce8777      equal (run 37)
dbf_slice_167          f47b892f      equal (run 37)
dbf_tile_lp            79315238      equal (run 37)
dbf_slice_lp           38113c83      equal (run 37)
dbf_slice_cancel       7aa677f1      equal (run 37)
dbf_tile_l1            374338ac      equal (run 40)
dbf_slice_l1           6c299bf8      equal (run 40)
=====================  ============  ====================

Before and after
----------------

Release 1.5's sign-off figures against release 1.4's (run 37) and its own
of run 40, from the reports of this run:

=========================  ==================  ===================  ==================
Figure                     Release 1.4         Release 1.5, run 40  Release 1.5, run 42
=========================  ==================  ===================  ==================
Setup, slow, tile / slice  +0.270 / +0.391 ns  +0.303 / +0.414 ns   +0.303 / +0.414 ns
Hold, fast, tile / slice   +0.092 / +0.045 ns  +0.037 / +0.038 ns   +0.037 / +0.038 ns
Power, slice, sustained    187.28 mW           80.66 mW             80.66 mW
Die, slice                 3,434,369 um2       2,776,137 um2        2,776,137 um2
Cells, tile / top          11,563 / 5,402      5,914 / 5,685        5,914 / 5,685
=========================  ==================  ===================  ==================

Not run
-------

The release runs of releases 1.0 to 1.4 were not repeated; their figures
and routed DEFs are unchanged.
