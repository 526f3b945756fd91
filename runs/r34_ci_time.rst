Run 34: CI's time, step by step and side by side
================================================

The last clean-clone CI before release 1.4 took 32m36s at commit da1a489,
over the 30-minute aim, and release 1.4 adds its build and checks.
``make ci-timing`` (``scripts/time_steps.sh``) runs the steps of ``make
ci`` one after another in a clean clone and times each; a step's time
includes the prerequisites that no earlier step built.

Before: the steps one after another
-----------------------------------

A clean clone of commit 0a4f738 (release 1.3's CI), ``make ci-timing`` with
an empty HOME. Other jobs shared the machine during this run (release 1.4's
ECO and a sign-off run, a load of 5 to 13), so the figures run high; the
whole took 2,602 s against 1,667 to 1,956 s for the same CI alone.

===========================  =========  ================================================
Step                         Seconds    What it holds
===========================  =========  ================================================
model and cases, 4 steps     18
function-signoff             906        release 1.0's tile and slice and release 1.1's
                                        ECO to its routed database (about 300 s), then
                                        the function groups of 7 configurations side by
                                        side (about 610 s, mutants the longest)
bench-sim                    24
layout                       35         finish and views of release 1.0
eco                          57         release 1.1's final database and GDS
eco-checks-routed            9
grade                        181        release 1.2's timing ECOs, both levels
grade-checks-routed          16
lp-eco                       133        release 1.3's spares and recovery
early                        203        6 levels one after another
routed-signoff               470        6 configurations side by side
own checks, 14 steps         125
handoff                      192        the views of releases 1.0 to 1.3, read back
bad-inputs                   258
total                        2,602
===========================  =========  ================================================

Three things set the time: the function groups waited for the ECO's list of
removed cells, which release 1.1's configuration includes, so they started
only after five minutes of layout; the builds, the early runs and the
routed checks ran one after another; and CI rebuilt and checked releases
1.1 to 1.3 in full, with their hand-off views.

Change
------

``make ci`` now runs its steps as make's jobs, four at a time, each tool at
its own fixed thread count, so that results repeat. make counts jobs, not
threads, so the counts are chosen to keep their sum within the 15 cores:

- One job runs the models, cases and benches (the simulator at 4 threads)
  and then the builds (the layout at 8): release 1.0 at full size through
  detailed routing, release 1.1's ECO up to its routed database, release
  1.3's tile and slice, release 1.4's build and the patched synthesis.
  Release 1.2's timing ECOs and the final databases of release 1.1 are left
  to ``make signoff``.
- The other three jobs run the function groups at 2 threads each, the
  longest first, one for each configuration of CI: ``dbf_slice_cancel`` and
  ``dbf_tile_lp`` (release 1.4's levels), ``dbf_slice`` and ``dbf_tile``
  (release 1.0's RTL). Releases 1.1 to 1.3's configurations have locked
  sources, and their slice's RTL and bench are release 1.1's, which release
  1.4 patches; their whole sign-off runs stay in ``make signoff``.
- Once the builds end, the project's own checks run in one job, one after
  another, because they share build folders and the content stamps of the
  stages, which only one make may rewrite at a time: floorplan and scan,
  equivalence of the last netlist of each flow that CI builds, scan shift,
  flat timing, reset query, SRAM clock lead, release 1.4's hand-off and the
  bad inputs. The bad inputs of release 1.2 and of the hand-off views of
  releases 1.0 to 1.3 run in ``make signoff``.
- Beside them, as jobs free up, the routed checks at CI's four
  configurations (release 1.4's with the frozen check) and ``signoff run
  --early`` at all eight levels, at 2 threads each, on what the builds
  wrote; release 1.2's levels take their synthesized netlists.

Three tries of the new CI failed on hidden prerequisites that the steps in
series had met by their order: the ECO's bad input read the ECO's change
report before the ECO ran, the early run of release 1.1's configuration
needed its list of removed cells, and the bad inputs' target had been left
out of the new Makefile. Each is now a prerequisite.

The first version that passed (commit 2b35313) ran five jobs with each
sign-off run at 3 threads, and started the function groups, the models and
the builds at once. Its thread counts added up to more than the 15 cores
while the builds ran (12 threads of function groups beside the 8-thread
layout at the start, and two layout jobs beside the simulator later), so
the jobs were regrouped as above (commit 4dfb3b6).

After
-----

Both on the machine of the release run (run 37), each alone on it, from a
clean clone with ``bash .ci/run``, an empty HOME and ``CI=true``. Both
passed: every step ended with its pass, and the routed DEFs of the five
levels that CI builds have the hashes of run 37, among them release 1.0's
slice with the hash that runs 25 and 33 recorded (``6621665d...``). This
machine is faster than the one of the run before: the same flow placed and
routed the tile in under a minute. The times are the seconds from the start
of ``make ci`` at which each step's output file was written, because the
steps overlap.

=====================================  ==============  ==============
Step                                   2b35313         4dfb3b6
=====================================  ==============  ==============
models, cases and benches              in their own    first in the
                                       job             builds' job
build, release 1.0's tile to GDS       62 s            52 s
build, release 1.0's slice to GDS      131 s           119 s
build, release 1.1's routed slice      143 s           161 s
build, release 1.3's tile              69 s            170 s
build, release 1.3's slice             175 s           208 s
build, release 1.4's slice to GDS      200 s           230 s
function, ``dbf_tile_lp``              51 s            59 s
function, ``dbf_tile``                 51 s            111 s
function, ``dbf_slice``                285 s           351 s
function, ``dbf_slice_cancel``         370 s           424 s
own checks and bad inputs, one job     495 s           369 s
routed, ``dbf_tile``                   346 s           335 s
routed, ``dbf_tile_lp``                368 s           449 s
routed, ``dbf_slice``                  455 s           520 s
routed, ``dbf_slice_cancel``           446 s           552 s
early, 8 levels                        235 to 300 s    440 to 539 s
total (``time``)                       496 s (8m16s)   552 s (9m12s)
processor time                         73 min          62 min
highest load average (10 s samples)    not sampled     8.3
=====================================  ==============  ==============

With the threads kept within the cores, CI takes 56 s longer and stays far
within 30 minutes. Its longest chain is the builds' job (230 s) and then
the sign-off runs that wait for free jobs.

Before and after on one machine
-------------------------------

To compare on the same machine, ``make ci-timing`` ran again at commit
0a4f738 (release 1.3's CI, without release 1.4) in a clean clone with an
empty HOME, alone on the machine after run 37. It passed in 1,160 s
(19m21s; 108 minutes of processor time):

===========================  =========
Step                         Seconds
===========================  =========
model and cases, 4 steps     9
function-signoff             408
bench-sim                    11
layout                       19
eco                          25
eco-checks-routed            7
grade                        102
grade-checks-routed          7
lp-eco                       50
early                        81
routed-signoff               165
own checks, 14 steps         57
handoff                      84
bad-inputs                   136
total                        1,160
===========================  =========

==============================  ===================  ======================
CI on this machine              Before (0a4f738)     After (4dfb3b6)
==============================  ===================  ======================
Releases built                  1.0 to 1.3           1.0, 1.1 up to its
                                                     routed slice, 1.3, 1.4
Function groups                 7 configurations     4 configurations
Sign-off's early runs           6 levels             8 levels
Sign-off's routed runs          6 configurations     4, with release 1.4's
                                                     frozen check
Hand-off views read back        releases 1.0 to 1.3  release 1.4
Wall time                       1,160 s              552 s
Processor time                  108 min              62 min
==============================  ===================  ======================

The parallel CI with release 1.4 in takes 48% of the time of the serial CI
without it, on the same machine.

Weaknesses
----------

- The thread counts are the tools' settings, not measured use: a job may
  use fewer threads than it is given, and the sum of the settings in the
  builds' phase is 14 (the layout's 8 and three function groups at 2).
- Releases 1.1 to 1.3's sign-off runs, release 1.2's build and checks and
  the hand-off views of releases 1.0 to 1.3 leave CI. A change that breaks
  only them is caught by ``make signoff`` (run 37), not by CI.
- The times of the parallel CI are the times at which each step wrote its
  output, not the steps' own run times, because the steps overlap.
