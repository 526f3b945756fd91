Run 46: CI's time with release 1.6
==================================

Release 1.6 adds to ``make ci`` its slice bench with the probes and in four
states (in the job of the models and builds, before the builds), its two
levels from RTL to GDS with the frozen start (in the same job, after
release 1.5's build), the function checks of ``dbf_tile_sp`` and
``dbf_slice_sp`` (two more function jobs), the routed checks and ``signoff
run --early`` of both levels, and its own checks with their bad inputs,
among them the equivalence of each last netlist, the stop at two lanes and
the duty script's write columns. The jobs and their thread counts are those
of run 34.

CI ran on a clean clone of commit e872a19 with ``.ci/run`` and an empty
HOME, alone on the machine, and passed in 1,249 s (20m49s), against 693 s
and 835 s with release 1.5 (run 41). The routed DEFs of releases 1.0, 1.4
and 1.5 kept their hashes (``3134b94d...``, ``6621665d...``,
``7aa677f1...``, ``374338ac...``, ``6c299bf8...``), and release 1.6's came
out equal to the build of run 45 (tile ``2799e0b8...``, slice
``15a28845...``).

The times are the seconds from the start of ``.ci/run`` at which each step's
output file was written, because the steps overlap:

=======================================  =========  =========
Step                                     f0a426e    e872a19
=======================================  =========  =========
release 1.5's equivalence at two lanes   237 s      352 s
release 1.6's bench, with the probes     --         484 s
release 1.6's bench in four states       --         504 s
build, release 1.0's tile to GDS         255 s      527 s
build, release 1.0's slice to GDS        309 s      602 s
build, release 1.3's tile                353 s      657 s
build, release 1.3's slice               387 s      705 s
build, release 1.4's slice to GDS        405 s      730 s
build, release 1.5's tile to GDS         427 s      758 s
build, release 1.5's slice to GDS        468 s      810 s
build, release 1.6's tile to GDS         --         837 s
build, release 1.6's slice to GDS        --         884 s
function, ``dbf_slice_l1``               289 s      391 s
function, ``dbf_slice_sp``               --         441 s
function, ``dbf_slice_cancel``           348 s      486 s
function, ``dbf_tile_l1``                325 s      495 s
function, ``dbf_tile_sp``                --         537 s
function, ``dbf_tile_lp``                334 s      550 s
function, ``dbf_tile``                   371 s      597 s
function, ``dbf_slice``                  286 s      776 s
own checks, release 1.5's equivalence    541 s      993 s
routed, ``dbf_tile``                     544 s      994 s
routed, ``dbf_tile_lp``                  545 s      1,000 s
own checks, release 1.6's equivalence    --         1,013 s
routed, ``dbf_tile_l1``                  583 s      1,050 s
routed, ``dbf_slice``                    613 s      1,082 s
routed, ``dbf_tile_sp``                  --         1,126 s
routed, ``dbf_slice_l1``                 678 s      1,174 s
routed, ``dbf_slice_cancel``             681 s      1,181 s
routed, ``dbf_slice_sp``                 --         1,226 s
early, 12 levels (10 before)             up to      1,145 to
                                         692 s      1,248 s
total                                    693 s      1,249 s
=======================================  =========  =========

The job of the models and builds is the long one: release 1.6's benches
take about 150 s before the first build, and its two levels about 75 s
more, and the routed and early checks follow the last build. The total
stays within the 30-minute aim, so the jobs were not regrouped. Moving the
derivative's benches out of the builds' job would start the builds earlier
and is the next step if CI grows again.

Not run
-------

``make ci-timing``, which times the steps one after another, was not run;
the table above comes from the parallel run's files. Processor time was not
measured.
