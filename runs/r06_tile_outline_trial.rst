Run 6: tile outline re-sized from the routed tile (not kept)
============================================================

The tile's height comes from its synthesis area, a growth factor and the
planned utilization of 68%. The factor had been an estimate (1.175); the
routed tile of run 3 measured 188,309 um2 against 157,192 um2 from
synthesis, a factor of 1.198, and a routed utilization of 69.0%. With the
measured factor the tile got 119 rows in place of 117 (621.84 by 457.38 um).

That layout stopped at the flow's gate before detailed routing:

.. code-block:: text

   flow: 6_groute slow setup WNS -0.063 ns TNS -1.690 ns, hold WNS 0.242 ns TNS 0.000 ns
   Error: detailed_route.tcl, 16 flow: global routes miss setup by more than 0.05 ns

All five failing endpoints are ``psum_out_data`` outputs. Their registers
stand behind the output clock gate, whose branch of the new tree arrived at
1.00 ns against 0.85 ns at the register that the port budgets count from;
the output path itself is only the register's clock-to-output (0.42 ns) and
the port buffer (0.20 ns). The tree of the 117-row tile had not put that
branch late.

Decision: the factor went back to 1.175 and the tile stays at 117 rows and
69.0% routed, one point over the plan, because that tile has passed
sign-off (run 7) and the slice's views come from it. Balancing the output
gate's branch against the port reference is the fix to take if the tile is
re-sized again. Nothing of this run was committed.
