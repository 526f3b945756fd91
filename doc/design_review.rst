Peridotite-DBF design review
============================

The findings came from reading the plan against the requirements: R1 to R12
from the first plan, and S1 to S3 from a second reading of the revised plan.
Bench runs are runs of ``dbf_slice_tb`` selected by the ``+test`` plusarg.
A cover marked "not yet covered" names the run that will cover it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With the SRAMs in two towers of full die height, the area beside each
       tower stayed empty, and the top's cells filled only 22 to 26% of its
       free core against 62%.
     - high
     - The SRAMs stand in one row of eight facing pairs along the north
       edge, turned R90 and R270, with the tiles in one row below.
     - Not yet covered: floorplan check of the top's utilization on the
       first placed top.
   * - R2
     - A weight write whose request rose just before a core reset was
       refused on the control side but still crossed and was written, and
       its late acknowledge then completed the next request.
     - high
     - The core's reset state is decided once, when a request starts, a
       request that has crossed is never cut short, and each reset has a
       minimum length that covers the handshake.
     - Not yet covered: ``+test=ctrl_reset``, ``+test=core_reset`` and
       ``+test=both_resets``.
   * - R3
     - Latencies of 6 and 12 counted between edges are 7 and 13 cycles
       between the port cycles, so a neighbour aligned to 6 added pair k-1's
       upstream sum to pair k.
     - medium
     - Latencies are counted between the edges that sample the ports (7 and
       14), and the downstream lag of 7 cycles is stated.
     - Not yet covered: ``+test=workload`` (latencies measured as 7 and 14,
       zero alignment errors with ``psi`` at the stated lag) and
       ``+test=align``.
   * - R4
     - A register added at placement, for example at a tile boundary, moved
       one tile's partial sum a cycle against its local sum.
     - medium
     - Every offset derives from the per-stage latency constants in the RTL
       package, and the external latencies are fixed at RTL freeze.
     - Not yet covered: a full bench suite run with one stage constant
       changed.
   * - R5
     - The read address for pair 0 had to be registered at edge 0, the same
       edge at which the feeder first captures the subband and the bank.
     - medium
     - The address register in the pair channel loads at edge 1, which adds
       one cycle and makes the latencies 7 and 14.
     - Not yet covered: ``+test=swap``, back-to-back vectors with different
       subbands across a bank swap.
   * - R6
     - A core reset falling 0.2 ns after a port B write edge cleared the
       write address inside the SRAM's 0.85 ns address hold.
     - medium
     - No flip-flop in the design has an asynchronous reset (see S1).
     - Not yet covered: a netlist query listing asynchronously reset
       flip-flops that reach SRAM inputs, expected empty.
   * - R7
     - A core reset alone on the last slice cleared ``LAST`` and the active
       bank, so the next vector read bank 0 and left unrounded.
     - medium
     - The configuration is reset only by the control reset, synchronized
       into the core domain.
     - Not yet covered: ``+test=core_reset``.
   * - R8
     - With ``LANES`` = 1 a vector 8 cycles after the last one reloaded the
       sample registers while beams 8 to 15 still needed them.
     - medium
     - The least spacing of accepted vectors is 16 / ``LANES`` cycles, and
       the schedule runs over 16 / ``LANES`` beam groups.
     - Not yet covered: the ``LANES`` = 1 build of the bench
       (``make bench-lanes1``), and ``+test=overrun``.
   * - R9
     - Scan flip-flops, the clock tree and repair add 15 to 20%, so a tile
       sized at 68% of its synthesis area reaches 78 to 82% once routed.
     - medium
     - The outline is sized from the routed area (synthesis area x 1.15 to
       1.20, over 0.68) and fixed at RTL freeze.
     - Not yet covered: floorplan check of the routed tile, which cannot run
       until the tile is routed.
   * - R10
     - A ``LAST`` write landing mid-vector split its beams between plain and
       rounded, and a ``CTRL`` read-modify-write racing a frame sync armed a
       second swap.
     - low
     - ``FIRST`` and ``LAST`` are captured with each accepted vector, and
       ``SWAP`` is a command bit in its own register that reads 0.
     - Not yet covered: ``+test=modes`` (``CTRL`` written at each core-cycle
       offset of a vector) and ``+test=swap`` (read-modify-write racing a
       frame sync).
   * - R11
     - Slices armed together see the arm 2 to 3 core cycles later while the
       sync reaches them 7 cycles apart, so one slice can swap a frame late.
     - low
     - A frame-sync counter and the frame of the last swap are readable, and
       the interface states how to arm a chain safely.
     - Not yet covered: ``+test=swap``, arming at each offset from -25 to +5
       cycles around a sync.
   * - R12
     - With the control flip-flops on their own chain, 16 tile chains and
       about 2,000 top flip-flops on seven ports gave chains of 1,275
       flip-flops beside much shorter ones.
     - low
     - Seven balanced core chains mix whole tile chains with top
       flip-flops, and one chain takes the control domain.
     - Not yet covered: the scan shift simulation printing each chain's
       length, after stitching.
   * - S1
     - An asynchronous core reset clears the vector accept term without
       timing, so the bank and pending state and the SRAM pin registers,
       which it feeds and which a core reset keeps, can load a partial value.
     - high
     - Both resets are synchronized for assertion as well as release and
       act as synchronous resets.
     - Not yet covered: ``+test=core_reset``.
   * - S2
     - A core reset between the core's execution of ``SWAP`` and its
       acknowledge cleared the core side of the handshake, so the held
       request ran a second time.
     - medium
     - The core side of the handshake is reset only by the synchronized
       control reset, so an executed request is acknowledged and never
       executed again.
     - Not yet covered: ``+test=core_reset``.
   * - S3
     - Vectors accepted while the configuration was still in reset gave
       wrong results that left marked valid.
     - high
     - A run flag ``RUN``, cleared by the control reset and kept through a
       core reset, ignores vectors until an armed swap takes effect at a
       frame sync.
     - Not yet covered: ``+test=ctrl_reset``.
