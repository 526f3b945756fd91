Runs 16 and 17: release 1.1, the saturation count by functional ECO
===================================================================

Release 1.1 adds the read-only ``SATURATED`` register at 0x0007. The change
is the patch ``eco/saturated.patch`` on a copy of release 1.0's RTL, testbench
and model, and the layout is a functional ECO on release 1.0's routed slice
(``build/dbf_slice/8_eco.odb``), made by ``make eco``. The tile is not
touched: ``make eco-tile-check`` finds its five sources in the patched copy
equal to release 1.0's and the netlist synthesized from them equal to the one
that release 1.0's tile was built from, and the ECO reads release 1.0's tile
views. The figures below come from the layout built at commit 4fa2008 (the
RTL part of the patch has not changed since commit 0031cc7) and from one whole
sign-off run of ``signoff/dbf_slice_eco.toml`` on it.

How the ECO works
-----------------

``scripts/eco_cones.py`` compares the patched slice's netlist with release
1.0's. Registers are matched by name. 1,024 random values in each of three
runs (even odds, mostly 0, mostly 1) find no register whose next state
differs, because the new decode of 0x0007 needs 13 address bits at 0. The
solver of the equivalence checker then finds the 33 that differ in 2 calls
(``response_err`` and the 32 ``response_rdata`` bits) and proves every other
register and macro input equal. The 70 new registers and the cones of the 33
are copied into the database (525 gates), synthesis's buffers and inverter
pairs left out. The old driving gates of the 33, left without load, are
removed: 321 cells.

``flow/functional_eco.tcl`` then places the new cells by incremental global
placement with every start cell fixed, takes each input of a new cell from
the nearest buffer of its signal in the start's buffer trees (158 inputs),
joins each new flip-flop to the nearest core clock leaf with fewer than 8
loads (5 to 123 um from the leaf buffer), and its scan enable to the nearest
scan enable net with room. The new flip-flops are appended to the ends of the
seven core chains, each to the shortest chain in turn. Repair at the slow
corner and hold repair at the fast corner, each in a session of its own, hold
every start cell as it is (fixed and not to be touched), and each session
routes what it changed and checks antennas (no violation in either).

Causes found on the way
-----------------------

The first complete ECO routed clean but missed setup by 3.08 ns at the slow
corner on the flow's timer. Its worst path ran from the far-end flag register
through the counter's adder to ``saturated_count[31]``: synthesis had mapped
the 32-bit add of up to four as a chain of 17 AND gates, and the legalizer had
spread the new cells up to 185 um, because the control block's rows have no
room for 600 new cells in one place. A second path brought the synchronized
core reset to the rounding stage's flags through seven inverters and two
buffers of synthesis's fanout tree, copied from the netlist and placed at the
control block, and then 2 mm back east. The fixes, all in the next run:

- The counter keeps the successor of its upper 27 bits in a register of its
  own, so a carry out of the lower 5 bits only selects it, and the number of
  flags set is registered before the add. The count's lag grows from one edge
  after the ``pso`` load to two; the specification states two.
- Copies leave out synthesis's buffers and inverter pairs, and each input of a
  new cell is taken from the nearest buffer of its signal.
- New cells are placed by incremental global placement before legalization.
- A wire between two new registers (the flags' wire across the south strip) is
  left out of the placement's pull, so each flag register stays with its own
  logic.

Start cells had to be fixed (``FIRM``), not ``LOCKED``: with ``LOCKED`` cells
the legalizer still moved 62 of them by one or two sites, and the repair moved
192, which the frozen table's ``placement`` keep counts as failures. With
``FIRM`` cells none moves.

Before and after
----------------

Release 1.0 is run 15 (sign-off of the clean clone); release 1.1 is this
run's whole sign-off of ``signoff/dbf_slice_eco.toml``. Every TNS is 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Cells added, removed, resized, moved
     - 
     - 1,003 added (70 flip-flops, 70 ties, 524 gates, 286 repair and 53
       hold buffers), 321 removed, 0 resized, 0 moved
   * - Nets rerouted
     - 
     - 1,443 listed by the ECO (1,342 slow session, 101 fast), 2,519
       counted by sign-off's frozen check
   * - Setup func slow / typ / fast (ns)
     - +0.505 / +1.559 / +2.156
     - +0.218 / +1.550 / +2.150
   * - Hold func slow / typ / fast (ns)
     - +0.152 / +0.123 / +0.052
     - +0.210 / +0.165 / +0.073
   * - Setup shift slow / typ / fast (ns)
     - +22.148 / +24.322 / +25.534
     - +21.212 / +23.763 / +25.186
   * - Hold shift slow / typ / fast (ns)
     - +0.244 / +0.131 / +0.068
     - +0.341 / +0.188 / +0.093
   * - Top's cells over free core, routed
     - 61.1% (381,273 of 623,906 um2)
     - 62.6% (390,686 of 623,906 um2)
   * - Cells after synthesis (flip-flops)
     - 5,089 (2,657)
     - 5,411 (2,727)
   * - Placed cells without fill and diodes
     - 21,486
     - 22,168
   * - Core chains
     - 1,030 x 2, 1,029 x 5
     - 1,040 x 2, 1,039 x 5
   * - Power, workload, typical corner
     - 89.41 mW
     - 90.08 mW
   * - Static IR drop VDD / VSS
     - 0.296% / 0.251%
     - 0.296% / 0.251%

The worst setup path at the slow corner is now the synchronized core reset
to a flag register of the rounding stage (+0.218 ns); legalization placed
that register 241 um from its logic, because the east channel has no free row
nearer. The counter's worst path is the increment of the upper bits.

Frozen check (sign-off):

.. code-block:: text

   PASS  frozen       6 of 6 items passed
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass placement: 0 changes
           pass listed: 0 frozen.except names that match no change
           note: placement: frozen.except allows 321 changes
   figures: cells_added=1003 cells_removed=321 cells_resized=0 cells_moved=0 nets_rerouted=2519

Sign-off and own checks
-----------------------

The whole run of ``signoff/dbf_slice_eco.toml``, after the tile's own whole
run (SIGNOFF PASS dbf_tile, 29 passed, the same figures as run 15), passed
every check but ``record``, which failed because ``runs/signoff.csv`` had no
row for the configuration yet; the rows were then written by a run with
``--record``.

.. code-block:: text

   SIGNOFF FAIL dbf_slice_eco (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults
   dbf_slice_eco bench      16 of 16 items, 12 runs
   dbf_slice_eco mutants    28 of 30, 18 of 20 (survivors 18, 29, 93, 103: release 1.0's four of run 13)
   dbf_slice_eco coverage   100 % lines, 100 % branches
   dbf_slice_eco equiv, rtl pass (final netlist against the new netlist and the patched RTL)
   dbf_slice_eco drc        no marker (1,277 s); lvs clean
   dbf_slice_eco goals      cells_added 1003 (at most 1500), cells_moved 0 (at most 0), nets_rerouted 2519 (at most 3500)

The project's own checks on the ECO's database and netlist (``make
eco-checks``, ``eco-bench-sim``, ``eco-bench-lanes1``):

.. code-block:: text

   eco: the tile's 5 sources and its netlist equal release 1.0's; the ECO reads release 1.0's tile views
   FLOORPLAN PASS (routed; utilization 62.6%, aspect 1.54, channels and strips as release 1.0)
   scan_chain_lengths 1040 1040 1039 1039 1039 1039 1039 92
   REGISTER FANOUT PASS (2 loads at most)
   reset_query: 2727 flip-flops, 0 with an asynchronous clear or preset; async_reset_to_sram 0
   sram_clock_lead: 32 of 32 SRAM clock pins meet the lead of 0.25 ns
   scan core chains 7 min 1039 max 1040; scan flops on chains 7367 in netlist 7367; SCAN SHIFT PASS
   FLAT TIMING PASS (func setup +0.396 ns slow, hold +0.066 ns fast; across the tile boundaries
       setup +0.547 ns and hold +0.226 ns at least)
   Verdict: EQUIVALENT (exit 0) (final netlist against the patched RTL, scan held off)
   bench: 12 runs pass in four states; 11 runs pass with LANES = 1

Run 17: clean clone and release runs
------------------------------------

A clean clone of commit 099197e, with an empty build folder, ran one ``make
signoff`` (56 minutes, 8 threads in the flow, ``-j 8`` in sign-off). It
rebuilt release 1.0 and the ECO, signed off the tile, release 1.0's slice
and release 1.1's slice in that order, and ran the project's own checks on
both releases. The routed DEFs of the tile, of release 1.0's slice and of the
ECO are identical to those built in the project's checkout, and release 1.0's
slice DEF is the one built from commit 43c93d8, before the ECO was added.

.. code-block:: text

   SIGNOFF PASS dbf_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS dbf_slice: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS dbf_slice_eco: 31 passed; not applicable: lock, rebuilt, faults
   FLOORPLAN PASS, REGISTER FANOUT PASS, SCAN SHIFT PASS, FLAT TIMING PASS (both releases)
   reset_query: async_reset_to_sram 0; sram_clock_lead: 32 of 32 (both releases)
   Verdict: EQUIVALENT (exit 0) (tile, release 1.0's slice, release 1.1's slice)
   bench: 12 runs of release 1.0 and 12 of release 1.1 pass in four states, 11 with LANES = 1

``signoff run --release`` in the project's checkout, the tile first:

.. code-block:: text

   SIGNOFF PASS dbf_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS dbf_slice_eco: 32 passed; not applicable: rebuilt, faults

``make handoff`` builds release 1.1's views in ``build/handoff_1_1`` beside
release 1.0's and reads each back: 113 checks pass for each release.

Weaknesses
----------

- Two changes of the new logic cannot be caught by the bench: dropping the
  lane valid from a flag (the tile's data is zero whenever its valid is low,
  so nothing changes at the ports), and faults in count bits 17 and above,
  which a run of seconds does not reach (the long phase of ``+test=saturated``
  takes the count to 68,863). These were hand-made mutants of the new logic
  on scratch copies; sign-off's own mutants all fell.
- The bench allows 12 runs, which release 1.0 used up, so release 1.1 merges
  the two random seeds into one run (``+test=random +seed=1 +rounds=2``) to
  make room for ``+test=saturated``.
- Legalization placed 28 new cells more than 12 rows from where global
  placement put them, the farthest a flag register of the rounding stage,
  241 um away, because the rows near them are full. The path into it is the
  slice's worst (+0.218 ns).
- The ECO's antenna repair loop found no violation to repair, so its repair
  path has not run on this design.
