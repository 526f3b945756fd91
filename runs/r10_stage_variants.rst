Run 10: stage-latency variants, and sign-off again
==================================================

``make bench-stage`` (design review R4) runs the whole suite on copies of
the package with one stage constant changed. At commit 7ddc1bb three
variants passed and two stopped at elaboration:

.. code-block:: text

   %Error-USERERROR: rtl/dbf_feeder.sv:46:5: the last tile loads its samples after the next vector has replaced them: tile skew too large
   bench: PSUM_ADD_LATENCY = 2 FAIL (build)
   bench: CASCADE_LATENCY = 1 FAIL (build)

With a tile skew of 2 the last tile loads its samples nine edges after the
vector is captured, and the next vector can replace the feeder's sample
register after eight. Before the elaboration check was written, the same
variants built and gave wrong partial sums at the right edges, which is the
failure that the review describes.

Commit abb291a gives each tile that loads after that edge a copy of its
samples made at the last edge before it; the copy is generated only for
such a schedule. The bench's model then ran out of vector slots at a vector
latency of 18 (``model: more than three vectors in flight``); it now sizes
its slots from the edges that it is given. All five variants pass:

.. code-block:: text

   bench: PRODUCT_LATENCY = 3 pass, vector latency 15 and partial-sum latency 7 cycles
   bench: LANE_SUM_LATENCY = 2 pass, vector latency 15 and partial-sum latency 7 cycles
   bench: PIN_LATENCY = 2 pass, vector latency 15 and partial-sum latency 7 cycles
   bench: PSUM_ADD_LATENCY = 2 pass, vector latency 18 and partial-sum latency 11 cycles
   bench: CASCADE_LATENCY = 1 pass, vector latency 17 and partial-sum latency 10 cycles

The synthesized netlists and the routed DEFs of both levels are unchanged
by this commit. Both levels were run whole again on it, the slice with the
two handshake state machines' default branches excluded from coverage
(reason in its configuration):

.. code-block:: text

   SIGNOFF PASS dbf_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS dbf_slice: 31 passed; not applicable: frozen, rebuilt, faults
