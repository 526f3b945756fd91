Run 41: CI's time with release 1.5
==================================

Release 1.5 adds to ``make ci`` its model, cases and benches at one and two
lanes, the four-state runs at one lane and the equivalence of its patched
sources at two lanes with release 1.4's (in the job of the models and
builds), its two levels from RTL to GDS (in the same job, after release
1.4's build), the function checks of ``dbf_tile_l1`` and ``dbf_slice_l1``
(two more function jobs), the routed checks and ``signoff run --early`` of
both levels, and its own checks with their bad inputs, among them the
equivalence of each last netlist with the patched sources. The jobs and
their thread counts are those of run 34: four jobs, the simulator at 4
threads and the layout at 8 in the job of the builds, each sign-off run at
2.

CI ran on a clean clone of commit f0a426e with ``bash .ci/run``, an empty
HOME and ``CI=true``, alone on the machine, and passed in 693 s (11m33s),
against 552 s for release 1.4's CI (run 34). The routed DEFs of release 1.0's
levels and release 1.4's slice kept the hashes of run 37 (``3134b94d...``,
``6621665d...``, ``7aa677f1...``), and release 1.5's came out equal to the
build of run 40 (tile ``374338ac...``, slice ``6c299bf8...``).

The times are the seconds from the start of ``.ci/run`` at which each step's
output file was written, because the steps overlap:

=======================================  =========  =========
Step                                     4dfb3b6    f0a426e
=======================================  =========  =========
models, cases and benches                first in   first in
                                         the job    the job
release 1.5's equivalence at two lanes   --         237 s
build, release 1.0's tile to GDS         52 s       255 s
build, release 1.0's slice to GDS        119 s      309 s
build, release 1.3's tile                170 s      353 s
build, release 1.3's slice               208 s      387 s
build, release 1.4's slice to GDS        230 s      405 s
build, release 1.5's tile to GDS         --         427 s
build, release 1.5's slice to GDS        --         468 s
function, ``dbf_slice``                  351 s      286 s
function, ``dbf_slice_l1``               --         289 s
function, ``dbf_tile_l1``                --         325 s
function, ``dbf_tile_lp``                59 s       334 s
function, ``dbf_slice_cancel``           424 s      348 s
function, ``dbf_tile``                   111 s      371 s
own checks, release 1.5's equivalence    --         541 s
routed, ``dbf_tile``                     335 s      544 s
routed, ``dbf_tile_lp``                  449 s      545 s
own checks and bad inputs, one job       369 s      582 s
routed, ``dbf_tile_l1``                  --         583 s
routed, ``dbf_slice``                    520 s      613 s
routed, ``dbf_slice_l1``                 --         678 s
routed, ``dbf_slice_cancel``             552 s      681 s
early, 10 levels (8 before)              440 to     up to
                                         539 s      692 s
total (``time``)                         552 s      693 s
processor time                           62 min     77 min
=======================================  =========  =========

The builds now start later, because the models and benches of release 1.5
(about 150 s of them, building each bench at one and two lanes) run first
in the same job, and the function checks take the other three jobs in that
time. The total stays well within the 30-minute aim, so the jobs were not
regrouped.

A second clean clone, of commit 262e1a3 with run 42's records, passed in
835 s (13m55s, 95 minutes of processor time), also alone on the machine.

Not run
-------

``make ci-timing``, which times the steps one after another, was not run;
the table above comes from the parallel run's files.
