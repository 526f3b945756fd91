Run 15: release 1.0, from a clean clone
=======================================

A clean clone of commit f06d77e, with an empty build folder, ran one
``make signoff`` (18 minutes, 8 threads in the flow, ``-j 8`` in sign-off).
It built both levels to GDS, ECO stage included (it changed nothing at
either level), ran the ``signoff`` command on the tile and then the slice,
and ran the project's own checks. The DEF of the routed slice is identical
to that of run 14. The clone has no locked files beside it, so ``lock`` is
not applicable there; the release runs below were made in the project's
checkout, on the same layouts.

Verdict lines of the clean ``make signoff``:

.. code-block:: text

   SIGNOFF PASS dbf_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS dbf_slice: 30 passed; not applicable: lock, frozen, rebuilt, faults
   bench: 12 runs pass in four states (bench-sim)
   FLOORPLAN PASS (tile and slice, placed and routed)
   STAGE SPREAD PASS
   REGISTER FANOUT PASS (tile and slice)
   SCAN SHIFT PASS (tile and slice)
   FLAT TIMING PASS
   reset_query: async_reset_to_sram 0 (tile and slice)
   Verdict: EQUIVALENT (exit 0) (tile and slice, final netlists against the RTL)
   sram_clock_lead: 32 of 32 SRAM clock pins meet the lead of 0.25 ns

Then ``signoff run --release`` at both levels, the tile first:

.. code-block:: text

   SIGNOFF PASS dbf_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS dbf_slice: 31 passed; not applicable: frozen, rebuilt, faults

Excerpts of the clean run's reports:

.. code-block:: text

   dbf_tile  slack output_setup/func/slow    0.26806 ns, data_pipe[1][19] to psum_out_data[19]
   dbf_tile  slack setup/func/slow           0.50058 ns, psum_in_data[1] to data_pipe[1][23]
   dbf_tile  slack hold/func/fast            0.097953 ns, scan_in[0] to imag_by_real[0]/SCD
   dbf_tile  slack setup/shift/slow          23.035 ns
   dbf_tile  ir drop/VDD, VSS                0.21342 %, 0.19375 % (at most 1)
   dbf_tile  power total                     12.43 mW on test=random,seed=1, func, typical
   dbf_tile  goals die_area_um2              2.8453e+05 (at most 2.9e+05)
   dbf_tile  mutants all / control           30 of 30, 20 of 20
   dbf_slice slack setup/func/slow           0.50543 ns, psi_data[57] to u_psum_input.psi_data_q[57]
   dbf_slice slack hold/func/fast            0.05242 ns
   dbf_slice slack hold/shift/fast           0.068124 ns
   dbf_slice slack setup/shift/slow          22.148 ns
   dbf_slice ir drop/VDD, VSS                0.29633 %, 0.25058 % (at most 2), at u_tile3
   dbf_slice power total                     89.41 mW on test=workload, func, typical
   dbf_slice goals die_area_um2              3.4344e+06 (at most 3.45e+06)
   dbf_slice goals latencies                 7 and 14 cycles (at most 11 and 18), 2 beams a cycle
   dbf_slice mutants all / control           28 of 30, 18 of 20
   dbf_slice coverage lines / branches       100 %, 100 %
   dbf_slice drc deck                        862 KLayout rules, no marker (density not checked)
   dbf_slice lvs                             clean; dbf_tile passed in its own run, the SRAM is the kit's

Setup and hold by mode and corner (sign-off, worst of register and output
paths; every TNS is 0):

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup slow / typ / fast (ns)
     - Hold slow / typ / fast (ns)
   * - tile
     - func
     - +0.268 / +0.519 / +0.655
     - +0.347 / +0.189 / +0.098
   * - tile
     - shift
     - +23.035 / +24.819 / +25.838
     - +0.347 / +0.189 / +0.098
   * - slice
     - func
     - +0.505 / +1.559 / +2.156
     - +0.152 / +0.123 / +0.052
   * - slice
     - shift
     - +22.148 / +24.322 / +25.534
     - +0.244 / +0.131 / +0.068

Flat timing of the routed slice with its four tiles: func setup +0.396 ns
(slow), hold +0.030 ns (fast), TNS 0; across the tile boundaries setup
+0.547 ns (top to tile), +0.711 ns (tile to tile), +1.018 ns (tile to top)
and hold +0.266, +0.331 and +0.226 ns (fast); shift setup +22.338 ns, hold
+0.030 ns.

Not run here: the hand-off views (``make handoff``, run beside this at
commit 9e8a657: 113 read-back checks, READ-BACK PASS).
