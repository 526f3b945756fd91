Run 54: CI with the port-net ECO
================================

CI ran ``.ci/run`` on a clean clone of commit 533c3ce with an empty HOME,
alone on the machine, and passed in 1,170 s (19m30s), against 1,442 s in
run 51. ``make ci`` now also
runs the port-net session of the slices of releases 1.5 and 1.6, the new
read-back rules in release 1.4's hand-off (``make cancel-handoff``, READ-BACK
PASS with 121 checks) and ``make handoff-rules-bad``::

   handoff: the bad netlist failed the port-net rule with both faults, as expected
   handoff: the bad view failed the arc rule on ctl_rdata[30] alone, as expected

The routed DEFs that CI builds equal run 53's: releases 1.5 and 1.6
``f0d045ff`` and ``4f664f90``. CI leaves out, as before, the whole sign-off
runs of releases 1.1 to 1.3, release 1.2's build and the hand-off views
other than release 1.4's; ``make signoff`` and ``make handoff`` run them
(run 53).
