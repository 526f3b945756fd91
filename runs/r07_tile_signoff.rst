Run 7: whole sign-off of the tile
=================================

Three whole runs of ``signoff run signoff/dbf_tile.toml`` on the routed tile
of run 3 (flow of commit 38dfed0, unchanged since). The first, with
``--record``, passed 27 checks and failed only ``record``, because
``runs/signoff.csv`` had no row yet; it wrote the tile's 18 figures. The
second passed ``record`` and failed only on its pending row, now removed.
The third ran on the RTL and bench of commit 7ddc1bb (the reset bypass cell,
the cascade latency constant and the bench's named edges, which leave the
tile's netlist as it was):

.. code-block:: text

   SIGNOFF PASS dbf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

Excerpts of its report:

.. code-block:: text

   slack output_setup/func/slow_1p08V_125C   0.096306 ns, beam_pipe[1][2]$_SDFF_PP0_/Q to psum_out_beam[2]
   slack setup/func/slow_1p08V_125C          0.29 ns, psum_in_data[48] to g_psum[1].g_active.data_pipe[1][21]$_SDFF_PP0_/D
   slack hold/func/fast_1p32V_m40C           0.074114 ns, weight_data[7] to weights[0][7]$_DFF_P_/D
   slack setup/shift/slow_1p08V_125C         22.824 ns
   slack hold/shift/fast_1p32V_m40C          0.074114 ns
   clocks port_skew/func/slow_1p08V_125C     0.054757 ns (at most 0.3)
   clocks slew/func/typ_1p20V_25C            96.367 ps (at most 150)
   ir drop/VDD                               0.14975 % (at most 1)
   ir drop/VSS                               0.14917 % (at most 1)
   power total                               11.67 mW, test=workload, func, typical
   drc deck                                  862 KLayout rules, no marker
   lvs top/dbf_tile                          23987 instances, 13588 nets and 411 ports compared
   mutants all                               26 of 30 caught (86.7%, at least 85)
   mutants control                           14 of 20 caught (70%, at least 70)
   coverage lines, branches                  100%, 100%

The control mutants pass at the bar itself; the six survivors are listed in
the run's ``mutants/mutants.csv`` (three on the group counter
``groups_left``) and have no stronger test yet.
