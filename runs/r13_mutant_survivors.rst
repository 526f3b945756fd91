Run 13: mutant survivors after the port B read chain
====================================================

Commit 6bb84f9 passes port B read words along the pair channels, so the
slice's mutant draw was run again. The sign-off function checks were run at
both levels on that commit, then again with the bench changes below on top
of it (not committed):

.. code-block:: text

   signoff run -j 4 signoff/dbf_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/tile_mut
   signoff run -j 4 signoff/dbf_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/slice_mut

The second pair of runs wrote to ``tile_mut_after`` and ``slice_mut_after``.
Design, bench, coverage and mutants passed in all four runs. Coverage stayed
at 100% of lines and branches at both levels. The lock check failed in all
four, because both limits files in ``signoff/`` differ from the locked
copies (cell targets and die-area goals). That is outside this change and
was left as it is.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Group
     - Before
     - After
   * - tile
     - all
     - 26 of 30
     - 30 of 30
   * - tile
     - control
     - 14 of 20 (bar 70%)
     - 20 of 20
   * - slice
     - all
     - 28 of 30
     - 29 of 30
   * - slice
     - control
     - 17 of 20
     - 18 of 20

The slice's control group had given 18 of 20 in the whole sign-off runs of
commit a90ffcd. The new RTL moved its draw, and one of the new mutants
(``dropped_count[5]``) survived.

Tile survivors
--------------

Every tile survivor was in the counter of beam groups or in the clock gate
enables (``rtl/dbf_tile.sv``). None of them changes a result of a vector.
They change only what the weight register and the lane pipeline hold
between vectors, which reaches ``psum_out_data`` when ``psum_in_valid`` is
high and no beam group is due. The tile bench never drove that case and
masked the data there.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Mutant
     - Change
     - What the tile then does
   * - 5
     - line 63, ``groups_left[1]`` stuck at 1 in ``groups_left != '0``
     - the counter wraps and keeps counting, so the weight register and the
       stages load between vectors
   * - 11
     - line 64, bit 0 of ``groups_left - 1'b1`` inverted
     - the counter stays at 7 and loads every cycle
   * - 13
     - line 55, ``rst_n`` stuck at 1 in ``~rst_n``
     - no gate opens while the reset is asserted
   * - 23
     - line 71, ``stage_valid[1]`` stuck at 1
     - the complex products load every cycle, which shows after a one-edge
       reset that follows another reset
   * - 90
     - line 97, ``reset_active`` stuck at 0 in the complex-product gate
     - that stage keeps its value through a reset
   * - 92
     - line 68, ``sample_load`` stuck at 1 in ``weight_load``
     - the weight register and the stages load every cycle
   * - 96
     - line 60, the reset value of ``groups_left`` is 2
     - two extra weight loads after every reset
   * - 101
     - line 63, ``groups_left != '0`` stuck at 0
     - the counter stays at 7
   * - 106
     - line 62, bit 1 of the next count inverted
     - the counter never settles at zero
   * - 108
     - line 64, ``groups_left[0]`` inverted in the decrement
     - the counter cycles through 7, 5, 3 and 1

The specification's clock gating section says that each stage of the tile
is gated by its own valid, that the sample and weight registers are gated
by their loads, and that every gate is open while the reset is asserted.
The tile bench now follows those registers in its model. A stage loads
while it holds a beam group or while the reset is asserted, and otherwise
keeps its value. The bench then drives partial sums between vectors and
expects the upstream sum plus the lane sum that the last stage holds. The
random runs have a new phase (partial sums between vectors, with resets of
1 to 3 edges and gaps of up to 40 cycles), and the resets run drives such
a sum in 30% of its idle cycles. In ``make bench-tile`` the two random runs
and the resets run checked 523, 517 and 284 of these sums. Each tile
survivor failed one of those runs, for example:

.. code-block:: text

   5,all,caught,dbf_tile_tb.test=resets
   96,control,caught,"dbf_tile_tb.test=random,seed=2"
   BENCH FAIL: [361.631 ns] resets: edge 54: valid 10 beam 4 data aae13088c9af000000000000, expected valid 10 beam 4 data aaf01388a8b7000000000000

Slice survivors
---------------

Survivor 2 inverted the raw reset at the test-mode input of the core
reset's bypass multiplexer (``rtl/dbf_reset_sync.sv``, line 23). In shift
mode the reset port must control the flip-flops directly. The core_reset
run now ends in shift mode. It sends two vectors and checks their valids and
beam tags on ``pso``. The data are left unchecked because the SRAMs are held
off. A one-cycle core reset must then cut the second vector short at the
edge that samples it, and a vector at the second edge that samples the
reset high must run. The clocks keep their functional periods, because the
RTL has no delays. The run then leaves shift mode, applies a core reset to
clear the counters that ran with their gates held open, and checks one
more vector in full. With the mutant, the core stayed in reset:

.. code-block:: text

   BENCH FAIL: [118723.127 ns] core_reset: pso at edge 17811: valid 00 beam 0 data 000000000000000000000000, expected valid 11 beam 0 data fff80000053100017f0007a2 (1 states)

Survivor 113 held bit 5 of ``DROPPED`` at 0. No run had read the count
after 32 drops. The overrun run now reads it at the end, after 43 drops
(53 with one lane), and checks that at least 32 were counted:

.. code-block:: text

   BENCH FAIL: [103257.000 ns] overrun: read 0005: answered err 0 rdata 0000000b, expected err 0 rdata 0000002b err 0 rdata 0000002b

Still surviving
---------------

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Mutant
     - Change
     - Reason
   * - 18 (all)
     - bit 3 of ``reads_left[b] - 1'b1`` inverted (``rtl/dbf_feeder.sv``)
     - After an accepted vector the count runs 12, 3, 10, 1, 8, 15, 6, 13, 4,
       11, 2, 9, 0, so the bank reads as free 3 edges after the vector and
       as busy 11 edges after it. A weight write can only meet the first of
       these if its bank became the shadow bank within 3 edges. A swap needs
       a sync vector at least 8 edges later, and a control reset keeps the
       control port closed far longer than 12 edges. The second only delays
       a write by one core cycle. The interface specifies no such timing, so
       no check written from it can catch this mutant.
   * - 92 (control)
     - bit 21 of ``accepted_count + 1'b1`` stuck at 0
     - ``ACCEPTED`` must pass 2^21 vectors, about 16.8 million core
       cycles, before the bit is used. No short run reaches it.
   * - 102 (control)
     - ``u_tile3.groups_left[0]`` stuck at 1 in the decrement
     - It is equivalent at the slice's ports. Tile 3 then loads weights every
       cycle after its first vector. In the slice its partial-sum valid comes
       from the schedule, so it is high only when a beam group is due. The
       pipeline never stalls, so the extra loads only replace values that no
       due beam group uses. The tile bench catches the same kind of mutant at
       the tile's own ports.

Other checks and open points
----------------------------

``make bench``, ``make bench-tile``, ``make bench-lanes1``,
``make bench-stage`` (all five variants) and ``make bench-sim`` (the
simulator in four states, all 12 runs) pass with the changed benches. The
longest run is the workload, 1.6 s on the RTL bench and 4.0 s in four
states. The tile bench's runs take well under a second each. No new check
fails on the current RTL.

Gate-level simulation and the other sign-off checks were not run. The tile's
sign-off figure by its own bench alone stays at 83.3% of all mutants and
55.0% of the control group (run 13, tile), because its own bench is the
slice bench. That bench cannot reach the tile's behaviour between vectors,
and only that figure is counted at a release.

Follow-up
---------

The tile's whole sign-off run then failed gatesim on the core_reset run
from every start: with scan_en high, the netlist's flip-flops shift instead
of working, so vectors sent in shift mode mean nothing there. The run now
checks the bypass in test mode with scan_en low (commit 1672bb4), where only
the reset synchronizers are bypassed, and the bench's reset model follows
test_mode. Survivor 2 still fails the run with the multiplexer's select
inverted.

The tile's bench in sign-off is now the tile bench (commit ab832fd), so the
figure that counts at a release is 30 of 30 and 20 of 20. The slice's whole
run on the revised floorplan (run 15) caught 28 of 30 and 18 of 20. Its
survivors there, renumbered by the new draw, are 17 (the ``reads_left``
decrement, above as 18), 93 (``ACCEPTED`` bit 21, above as 92), 103 (tile 3's
``groups_left``, above as 102) and a new one, 28: ``port_read_done``
inverted in pair channel 3. That signal only enables the clock of the port B
capture registers. Inverted, the registers load in every cycle but the one
after a read, and the SRAM's port B output holds the word it read until the
next access, which the control handshake never starts within the eight
cycles that the read chain takes. No port shows the difference, so no
check written from the specification can catch it.
