Run 9: whole sign-off of the slice
==================================

Whole runs of ``signoff run signoff/dbf_slice.toml`` (both modes, three
corners) on the routed slice of run 8, after the tile's whole run had passed
on the same GDS and RTL.

The first run, with ``--record``, passed 28 checks; ``lvs``, ``levels`` and
``record`` failed only on their pending rows, which the tile's passing run
and the new record had emptied. ``record`` wrote the slice's 19 figures to
``runs/signoff.csv``. The rows were removed, the die area joined the
configuration as a goal at both levels, the tile was run whole again
(SIGNOFF PASS, 29 passed), and the slice's second run gave:

.. code-block:: text

   SIGNOFF PASS dbf_slice: 31 passed; not applicable: frozen, rebuilt, faults

Excerpts of the first run's report (the second gave the same figures):

.. code-block:: text

   slack setup/func/slow_1p08V_125C     0.35164 ns, u_psum_input.u_field_delay.g_stages.stage[6][3]$_DFF_P_/Q to u_tile0/psum_in_data[49]
   slack hold/func/fast_1p32V_m40C      0.05992 ns, g_channel[2].u_channel.port_wdata_q[9]$_DFF_P_/Q to ...u_ram_east.u_sram/B_DIN[9]
   slack hold/shift/fast_1p32V_m40C     0.092904 ns, u_psum_output.round_beam[2]$_SDFF_PP0_/Q to u_feeder.samples[223]$_DFF_P_/SCD
   slack setup/shift/slow_1p08V_125C    22.298 ns
   clocks port_skew/func/slow/core_clk  0.09928 ns (at most 0.5)
   crossings reset/core_rst_n           4 crossings, each into a synchronizer's first stage
   ir drop/VDD                          0.14875 % (at most 2)
   ir drop/VSS                          0.16483 % (at most 2)
   power total                          77.78 mW, test=workload, func, typical
   drc deck                             862 KLayout rules, no marker (density not checked)
   lvs                                  clean; dbf_tile passed in its own run, the SRAM is the kit's
   levels dbf_tile                      build/signoff/dbf_tile/report.json says PASS
   goals die_area_um2                   3.3818e+06 (at most 3.3818e+06)
   mutants all / control                28 of 30, 18 of 20 caught
   coverage lines / branches            98.8 %, 98.4 %

Not judged by sign-off, and run beside it on the same GDS:

- The stricter copy of the kit's antenna deck that ``signoff help closing``
  gives for the nets across a hardened block's edge, run by hand in KLayout
  (6 threads, 7 minutes): no marker in any of its 31 rule categories. It is
  not a committed check and was not seen to fail on a bad input.
- ``make flat-timing``: the slice's routed netlist with each tile's netlist
  and SPEF at its instance path. Functional mode: setup +0.207 ns (slow),
  hold +0.059 ns (fast), no negative TNS; across tile boundaries setup
  +0.337 ns (top to tile) and hold +0.152 ns (tile to top). Shift mode:
  hold +0.087 ns fast.
- ``make dbf_slice-scan-shift``: seven core chains of 989 and 990 and the
  control chain of 92, all 7,021 flip-flops on chains, none inverting.
- ``make dbf_slice-equivalence-final``: the final netlist equals the RTL
  with scan held off (two clocks, so glitches on clocks and resets are not
  looked for).
