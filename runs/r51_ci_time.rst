Run 51: CI with every slice laid out again
==========================================

CI ran ``.ci/run`` on a clean clone of commit 7d07744 with an empty HOME,
alone on the machine, and passed in 1,442 s (24m02s), against 1,249 s in
run 46. ``make ci`` now also runs the new cases of the control port in each
slice bench's ``test=core_reset``, the floorplan checks' bad inputs with a
listing at another figure and with a band that the top exceeds (releases
1.5 and 1.6), and ``make sram-clock-listing-bad``. The jobs and their
thread counts are those of run 34.

The routed DEFs that CI builds equal run 49's: tiles ``3134b94d``,
``79315238``, ``374338ac``, ``2799e0b8``; slices of releases 1.0, 1.3 to
1.6 ``61fd9cbb``, ``41917263``, ``7391c37f``, ``3b15e0a5``, ``f1bd0041``.
Release 1.4's hand-off, with its release notes written from the new layout,
reads back with 113 checks passed, and the own checks report each listed
miss at its figure::

   SRAM CLOCK LEAD PASS but for 4 listed misses
   LISTED MISS utilization 48.2% lies outside 50 to 70%
   LISTED MISS utilization 53.7% lies outside 61 to 63%
   LISTED MISS utilization 49.8% lies outside 50 to 70%
   LISTED MISS utilization 58.2% lies outside 61 to 63%

CI leaves out, as before, the whole sign-off runs of releases 1.1 to 1.3,
release 1.2's build and the hand-off views other than release 1.4's;
``make signoff`` and ``make handoff`` run them (run 50).
