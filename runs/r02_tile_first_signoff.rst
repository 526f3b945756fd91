Run 2: first sign-off of the routed tile
========================================

The first complete sign-off run of the routed tile failed four checks:

.. code-block:: text

   FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   ERROR power        error run: the bench does not build: ... Reference to 'state_t' before declaration
   FAIL  electrical   fail port_buffers: 202 ports meet logic with no buffer or pad between: psum_in_beam[0], ...
   FAIL  mutants      83.333 % (at least 85); control 55 % (at least 70)

Diagnosis and fixes:

- ``electrical``: the flow did not buffer the ports. Buffers are now put on
  every port before the clock tree, and the check passes.
- ``power`` and ``ir`` could not run, first because the bench did not build
  in that tool's order of declarations, then because the tile's configuration
  lacked the SRAM macro that the slice's bench instantiates. Both are fixed.
- ``structure``: ``test_mode`` drives nothing in the tile. It is listed
  under ``[[allow]]`` with its reason.
- ``mutants``: every tile mutant is applied to all four tile instances, so an
  inverted beam-tag bit inverts four times and cancels, and the slice's
  output register masks data that a tile fails to zero. A bench of the tile
  at its own ports was added; see the mutant results in the README.

Two flow faults were found on the way. With the slow and fast libraries
loaded in one session, the port budgets' reference register moved and the
partial-sum outputs read 0.18 ns better than with the slow corner alone, so
every corner is now timed in a session of its own. A fast-corner hold margin
of 0.05 ns padded the partial-sum outputs and left slow setup at -0.152 ns;
0.03 ns fixed it.

After the fixes (commit 3125c92 and the ``[[allow]]`` entry), the logic,
timing, layout and deck checks all pass:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          9 of 9 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PARTIAL dbf_tile (not signed off): 21 passed
