Run 24: release 1.2 signed off in the checkout
==============================================

Whole sign-off runs of both of the grade's configurations, on the layouts of
``make grade`` at commit 7a365d6, with ``--record`` to write their rows of
``runs/signoff.csv``: ``dbf_tile_167`` first, because the slice's levels
check reads its report. The routed DEFs and the tile's views are those of
commit 2029f33, which ``make grade`` rebuilt identically after 7a365d6
changed the stages' inputs.

.. code-block:: text

   SIGNOFF PASS dbf_tile_167: 29 passed; not applicable: macros, rebuilt, levels, faults, record
   SIGNOFF PASS dbf_slice_167: 31 passed; not applicable: rebuilt, faults, record

Figures
-------

================================  ==============================  ==============================
Figure                            ``dbf_tile_167``                ``dbf_slice_167``
================================  ==============================  ==============================
Setup, func, slow / typ / fast    +0.071 / +0.519 / +0.655 ns     +0.087 / +1.014 / +1.540 ns
Hold, func, slow / typ / fast     +0.347 / +0.189 / +0.098 ns     +0.240 / +0.164 / +0.077 ns
Setup, shift, slow                +23.071 ns                      +21.765 ns
Hold, shift, fast                 +0.098 ns                       +0.085 ns
Static IR drop, VDD / VSS         0.237% / 0.215% (limit 1%)      0.329% / 0.279% (limit 2%)
Power, workload, typical          13.81 mW                        99.88 mW
Mutants caught                    30 of 30, 20 of 20              28 of 30, 18 of 20
Coverage, lines and branches      100%, 100%                      100%, 100%
Frozen: ports, pins, order,       0 changes                       0 changes
outline
Cells resized, added, moved       24, 0, 9                        26, 0, 14
(sign-off's count)
Nets rerouted (sign-off's count)  73                              167
Goals                             die area 284,527 um2            latencies 7 and 14 cycles, 2
                                                                  beams a cycle, no vector
                                                                  dropped, die 3,434,369 um2
================================  ==============================  ==============================

Sign-off counts more cells as moved (9 and 14) than the flow's change
reports (1 and 5), which count a cell whose place or orientation differs
from the start database; the difference was not traced. DRC and LVS are clean at both levels. The slice's
bench runs with ``+period_ns=6.0`` on every run, so its workload and power
are taken at the grade's clock. The two mutants that survive at the slice
are release 1.0's (run 13).

Own checks
----------

``make -k grade-checks grade-bench-sim grade-bench-lanes1 grade-bad-inputs``
at the same commit, all passing:

- Floorplan and scan: tile 68.1% routed, four chains of 290; slice 62.6%
  routed, core chains of 1,040, 1,040 and five of 1,039, control chain 92.
- Stage spread 0.588 ns on the placed tile and 0.622 ns on the grade's final
  tile, limit 1.800 ns; datapath register fanout 8 in the tile and 2 at the
  top.
- Reset query: no flip-flop with an asynchronous clear or preset (1,160 in
  the tile, 2,727 at the top).
- SRAM clock lead: 32 of 32 clock pins at 0.45 ns or more (0.484 to
  0.761 ns).
- Scan shift through every chain of the tile and of the slice.
- Flat timing at 6.0 ns with sign-off's Liberty files: func setup
  +0.126 ns and hold +0.090 ns; top to tile +0.169 ns setup and +0.292 ns
  hold, tile to tile +0.347 ns and +0.349 ns, tile to top +0.560 ns and
  +0.253 ns.
- Equivalence of both final netlists with release 1.1's sources, scan held
  off.
- The bench in four states at 6.0 ns: 12 runs with two lanes and 11 with
  one (the model's cases are written for two).
- Bad inputs: a placed tile with its product registers clocked 0.75 ns late
  has a spread of 1.862 ns and fails at 1.8 ns (1.936 ns and a pass with
  release 1.0's settings and limit), and release 1.1's slice fails the SRAM
  clock lead of 0.45 ns (12 of 32 pins).

``make grade-handoff`` wrote release 1.2's views to ``build/handoff_1_2/``
and read each back: 113 checks passed, and the pin order equals release
1.0's.
