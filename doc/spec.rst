Peridotite-DBF specification
============================

Peridotite-DBF is one slice of a 64-element digital beamformer, built in IHP
SG13G2 for 150 MHz (6.666 ns) at the slow corner (1.08 V, 125 C). It takes
one vector of 16 complex samples per subband sample, multiplies every element
by a complex weight for each of 16 beams, and adds the result to the partial
sum of the upstream slice. Four slices are chained through the chip fabric to
cover the array, and the last one rounds the sums instead of passing them on.

The top module ``dbf_slice`` contains the sample feeder, the weight store of
16 SRAMs, the partial-sum ports, the rounding stage and the control port.
Four instances of the hardened tile ``dbf_tile`` (``u_tile0`` to
``u_tile3``) do the arithmetic, four elements each. What you see at the ports
and in the registers is defined in Peridotite-DBF interface. This page gives
the structure behind it, with the sizes and margins that the floorplan, the
constraints and the scripts use.

.. list-table:: Main parameters
   :header-rows: 1

   * - Parameter
     - Value
   * - Elements, tiles, elements per tile
     - 16, 4, 4
   * - Beams, subbands
     - 16, 16
   * - Beam lanes per tile (``LANES``)
     - 2, or 1 as a variant
   * - Beam groups per vector (``G`` = 16 / ``LANES``)
     - 8, or 16
   * - Samples and weights
     - 8-bit I and 8-bit Q
   * - Partial sums
     - 24-bit I and Q per lane, 96 bits per bus
   * - Estimated size
     - about 24,000 cells per tile and 20,000 in the top

Data flow
---------

The feeder captures a vector in the south strip at the edge that accepts it
(edge 0), together with its subband, its frame sync, the active bank and the
``FIRST`` and ``LAST`` settings. It then loads the 64-bit sample register of
each tile one cycle after the tile before it, because tile n works one cycle
behind tile n-1 on the cascade.

SRAM e holds the weights of element e, and the four SRAMs of tile n stand
above it in two facing pairs. For every beam group the weight store registers
a read address in each pair channel, every SRAM reads one 32-bit word on
port A, and a register at the SRAM pins captures the word. Each tile
therefore receives 128 weight bits a cycle, 64 from each of its two pair
channels. Port B of every SRAM serves the control port. Both ports run on
``core_clk``.

A tile loads its weight register every cycle and its sample register once a
vector. Each lane multiplies the four samples by their weights in two stages
(partial products, then complex products), adds the four products, and adds
the partial sum that arrives from the west. The sample register feeds both
lanes and is cloned or buffered to stay within 12 loads. The partial sum
enters the adder without a register, so each tile adds one cycle to the
cascade. The valid and the beam tag travel with the data.

Tile 0 takes its partial sum from the ``psi`` register at the west end of the
south strip, or zero for a vector accepted with ``FIRST``. Tile 3 hands its
sum to the rounding stage at the east end, which rounds a vector accepted
with ``LAST`` and delays any other vector by the same cycle. The ``pso``
register then drives the output pins.

The control port runs on ``ctrl_clk``. A request crosses into the core domain
by a four-phase handshake with two-stage synchronizers, and its fields cross
as data that stay stable for the whole handshake. The registers live in the
core domain.

Pipeline and latency
--------------------

Edges are counted from the edge that accepts a vector (edge 0), for tile n
(0 to 3) and beam group g (0 to G-1). Every offset is built in the RTL
package ``dbf_pkg`` from per-stage latency constants, so a stage added
anywhere moves the whole schedule consistently.

.. list-table:: Schedule of one vector
   :header-rows: 1
   :widths: 40 12 48

   * - Step
     - Edge
     - Derived from
   * - Read address registered in the pair channel
     - 1+n+g
     - ``ADDR_LATENCY`` (1), plus n times ``TILE_SKEW`` (1)
   * - Address taken by the SRAM
     - 2+n+g
     - plus ``SRAM_LATENCY`` (1)
   * - SRAM word registered at its pins
     - 3+n+g
     - plus ``PIN_LATENCY`` (1), giving ``PIN_EDGE``
   * - Weight register, and sample register at g = 0
     - 4+n+g
     - plus ``WEIGHT_LATENCY`` (1), giving ``WEIGHT_EDGE``
   * - Partial products
     - 5+n+g
     - first stage of ``PRODUCT_LATENCY`` (2)
   * - Complex products
     - 6+n+g
     - second stage of ``PRODUCT_LATENCY``
   * - Lane sums
     - 7+n+g
     - plus ``LANE_SUM_LATENCY`` (1)
   * - Partial sum added, tile output
     - 8+n+g
     - plus ``PSUM_ADD_LATENCY`` (1), giving ``TILE_OUT_EDGE``
   * - ``psi`` sampled
     - 7+g
     - ``TILE_OUT_EDGE`` less ``PSUM_ADD_LATENCY``, giving ``PSI_EDGE``
   * - Rounding, or the plain delay
     - 12+g
     - tile 3 output (8 + 3) plus ``ROUND_LATENCY`` (1)
   * - ``pso`` register loaded
     - 13+g
     - plus ``OUTPUT_LATENCY`` (1), giving ``PSO_EDGE``
   * - ``pso`` sampled downstream
     - 14+g
     - ``PSO_EDGE`` + 1, giving ``VECTOR_LATENCY``

Latencies are counted between the edges that sample the two ports. The
partial-sum latency is 14 - 7 = 7 cycles and the vector latency is 14 cycles,
against limits of 11 and 18. A downstream slice must accept the same vector
7 cycles after this one, so that its edge 7 + g is this slice's edge 14 + g.

Both latencies have 4 cycles of margin. The partial-sum latency is
``PSUM_ADD_LATENCY`` + 3 x ``TILE_SKEW`` + ``ROUND_LATENCY`` +
``OUTPUT_LATENCY`` + 1 = 7, so only a stage on the cascade adds to it. A stage
ahead of the adder (address, SRAM, pin, weight, products or lane sum) adds
one cycle to the vector latency alone. A register between neighbouring tiles
raises ``TILE_SKEW`` by one and adds 3 cycles to both latencies (10 and 17),
which still fits. Note that ``TILE_SKEW`` must equal ``PSUM_ADD_LATENCY``
plus the registers that the top places between two tiles, or the partial
sums meet the wrong beam group. The constants are fixed at RTL freeze, and
the testbench checks both latencies exactly.

In each tile the slowest and the fastest register-to-register stage of the
multiply-add pipeline must differ by less than 30% of the period,
0.3 x 6.666 = 2.0 ns. After placement no datapath register may drive more
than 12 loads.

The last SRAM read of a vector (tile 3, group G-1) is taken at edge
2 + 3 + G - 1, which is edge 12, or edge 20 with ``LANES`` = 1. A vector
therefore reads its bank during the ``BANK_READ_SPAN`` = 13 cycles after
edge 0 (21 with ``LANES`` = 1), which bounds the wait of a weight write for
the shadow bank just after a swap.

Throughput
~~~~~~~~~~

A tile produces ``LANES`` beams a cycle, so a vector of 16 beams takes G = 8
cycles and the slice delivers two beams a cycle. At 150 MHz that is
150 / 8 = 18.75 M vectors/s. G is also the least spacing of accepted
vectors, because the sample registers hold a vector until its last beam group
has been multiplied. The ``LANES`` = 1 variant keeps the same SRAMs and
buses, uses each weight word for two beam groups, and takes a vector every
16 cycles (9.375 M vectors/s).

Arithmetic widths
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Range
     - Bits
   * - Sample or weight component
     - -128 to 127
     - 8
   * - Complex product, I
     - -32640 to 32640
     - 17
   * - Complex product, Q
     - -32512 to 32768
     - 17
   * - Sum of 4 products in a lane
     - magnitude at most 4 x 32768 = 2^17
     - 19
   * - Sum of 64 products over the chain
     - magnitude at most 64 x 32768 = 2^21
     - 23
   * - Partial-sum field
     -
     - 24
   * - Rounded output
     - -2048 to 2047
     - 12

The Q part reaches +32768 only when all four operands are -128. The sum of 64
products fits 23 bits, so the 24-bit partial sums cannot overflow. After the
low 8 bits are dropped the sum can still reach 2^21 / 256 = 8192, so the
saturation to 12 bits is reachable.

Floorplan
---------

The SRAM (``RM_IHPSG13_2P_256x32_c2_bm_bist``) measures 702.83 by 136.97 um
in its LEF, which is 0.0963 mm2, so the 16 SRAMs take 1.54 mm2. Its signal
pins lie along one long edge on Metal2, and its supply pins are Metal4
stripes across its short side.

The SRAMs stand in one row along the north edge, turned on their side in
eight facing pairs. In each pair the west SRAM is turned R90 (pins east) and
the east SRAM R270 (pins west), so both pin edges face a shared vertical
channel of 50 um. The channel contains the pair's address registers, pin
registers and port B logic, and carries the pair's 64 weight bits straight
down into the tile below. SRAM e is placed in the pair above tile e/4.

The four tiles stand in one row below the SRAMs, all R0, each centred under
its two pairs, with channels of 30 um between them. A strip between the SRAM
row and the tiles carries the clock trunk, the port B bus and the test
signals. A strip along the south edge contains the sample capture registers
below each tile's sample pins, the ``psi`` register at the west end, and the
rounding stage and the ``pso`` register at the east end. The control block
sits at the west end, beside its pins.

.. list-table:: Floorplan sizes
   :header-rows: 1
   :widths: 34 40 26

   * - Size
     - Derivation
     - Value
   * - SRAM pair width
     - 2 x 136.97 + 50
     - 323.94 um
   * - SRAM row width
     - 8 x 323.94
     - 2591.5 um
   * - SRAM row height
     - SRAM length
     - 702.83 um
   * - Tile pitch
     - 2 x 323.94
     - 647.88 um
   * - Tile width
     - 647.88 - 30
     - 617.88 um
   * - Pair channel centres in a tile
     - 136.97 + 25 - 15, and 323.94 more
     - 147 and 471 um from its west edge
   * - Tile row width
     - 4 x 617.88 + 3 x 30
     - 2561.5 um
   * - Tile core area
     - routed cell area / 0.68
     - from the first synthesis
   * - Tile height
     - tile core area / 617.88 um
     - from the first synthesis
   * - Die
     - SRAM row, strips and tile row
     - about 2.7 by 1.8 mm (4.86 mm2)

Tile outline
~~~~~~~~~~~~

The tile's width is set by the SRAM pairs above it, and its height by its
area. Scan flip-flops, the clock tree and timing repair add 15 to 20% to the
cell area after synthesis, so the outline is sized from the routed area:

- routed cell area = synthesis area x 1.15 to 1.20
- tile core area = routed cell area / 0.68
- tile height = tile core area / 617.88 um

The synthesis area comes from the first synthesis of the full tile, and the
resulting outline is recorded in runs/. Until then every height and area
that follows from it is an estimate. For example, a die 1.8 mm tall leaves about
1.0 mm for the tiles once the SRAM row (0.70 mm) and the two strips with the
core margins (about 0.1 mm) are taken off. That holds a tile core of about
0.62 mm2, a routed cell area of 0.42 mm2 and a synthesis area of 0.35 to
0.36 mm2, about 15 um2 a cell at 24,000 cells.

Die outline
~~~~~~~~~~~

The die is the SRAM row's width plus the control block and the core margins
at the west end, about 2.7 mm, and the SRAM row's height plus the two strips
and the tile height, about 1.8 mm. That is 4.86 mm2 within the 6 mm2 limit,
at an aspect ratio of 2.7 / 1.8 = 1.5. A larger tile makes the die taller,
not wider. The area limit would allow a die 6 / 2.7 = 2.22 mm tall, but the
aspect ratio would then fall to 1.2, so the aspect ratio is the tighter
bound. The outline is recomputed from the first routed tile, recorded in
runs/, and fixed at RTL freeze.

The outline fixed at RTL freeze (runs 3 and 8 of the runs table): tiles of
621.84 by 449.82 um (0.2797 mm2, 69.0% routed utilization) and a die of
2711.04 by 1247.40 um (3.382 mm2). The tiles came out at less than half of
the estimated cell count, so the die is 2.17:1 rather than about 1.5:1: the
SRAM row fixes the width, and a die 1.81 mm tall would leave the top's cells
at about 15% of its free core instead of 62%. The middle strip was made
taller until the routed top reached its planned utilization (61.1%). The die
area joins the sign-off configuration as a goal (at most 3,381,752 um2).

Top utilization
~~~~~~~~~~~~~~~

The top's utilization is its own cell area over the core area that the
tiles, the SRAMs and their halos leave free. It is planned at 62%. At the
same cell size and growth as the tile, the top's 20,000 cells take a routed
area of about 0.35 mm2 and need about 0.57 mm2 of free core. An outline of
2.7 by 1.8 mm less 2.47 mm2 of tiles and 1.54 mm2 of SRAMs leaves about
0.85 mm2 before halos and core margins, so the strips and the west end are
kept as narrow as routing allows. The floorplan check measures the figure on
the first placed top, and runs/ records it.

Pins
~~~~

Every wide interface is on the long south edge in the fabric's pin order,
which is written at RTL freeze. Clocks, resets, control and test are on the
west edge. The sample pins of each tile's 64 bits stand below that tile,
``psi`` at the west end and ``pso`` at the east end, so the partial sum
crosses every tile once and leaves without a return path.

.. list-table:: Pin pitch
   :header-rows: 1

   * - Edge
     - Signals
     - Pins
     - Length
     - Average pitch
   * - South
     - ``smp`` 262, ``psi`` 102, ``pso`` 102
     - 466
     - about 2.6 mm
     - 5.6 um, 11.6 Metal2 tracks (0.48 um)
   * - West
     - clocks and resets 4, control 84, test 18
     - 106
     - about 1.8 mm
     - 17 um, 40 Metal3 tracks (0.42 um)

Pin density is therefore no constraint. Each group is spread under its own
registers at a pitch of several tracks.

Clocks and timing
-----------------

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - ``ctrl_clk``
     - ``scan_en``, ``test_mode``
   * - ``func``
     - 6.666 ns
     - 20 ns, asynchronous
     - low
   * - ``shift``
     - 40 ns
     - 40 ns
     - high

Setup uncertainty is 0.2 ns on ``core_clk`` and 0.6 ns on ``ctrl_clk``, and
hold uncertainty is 50 ps on both. Setup and hold are both closed at the
slow and the fast corner.

``core_clk`` enters on the west edge and runs as a trunk along the strip
between the SRAMs and the tiles. Branches go up the pair channels, down to
each tile's clock pin, and on to the south strip. The SRAM clock pins hang on
the same tree as the registers. Each tile's clock pin is reached earlier by
that tile's own insertion delay, so the registers inside the tiles and in
the top are balanced. ``ctrl_clk`` serves only the control block at the west
end.

SRAM read
~~~~~~~~~

The SRAM's clock-to-output is 5.32 ns at the slow corner. Of the 6.666 ns
period, 6.666 - 5.32 - 0.2 = 1.15 ns remain for the wire and the setup of the
next register. The word is therefore registered at the SRAM pins, in the
pair channel, and a full cycle then carries it down the channel and the
clock strip into the tile's weight register.

Port budgets
~~~~~~~~~~~~

Every port is registered next to its pins, so the time left inside is the
period less the budget outside and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside
     - Inside
   * - ``smp`` in
     - 2.7 ns
     - 6.666 - 2.7 - 0.2 = 3.77 ns
   * - ``psi`` in
     - 3.3 ns
     - 6.666 - 3.3 - 0.2 = 3.17 ns
   * - ``pso`` out
     - 3.3 ns
     - 3.17 ns
   * - Control port
     - 9 ns
     - 20 - 9 - 0.6 = 10.4 ns

Power
-----

The tiles route on Metal1 to Metal5 and have their supply pins on Metal5
straps, which run east to west. The top routes on Metal1 to TopMetal1. Its
TopMetal1 grid runs north to south across the tiles' Metal5 straps and
across each SRAM's Metal4 supply stripes, which run east to west once the
SRAM is turned, with via stacks at every crossing. TopMetal2 is left to the
chip, and the top is fed at the points where the chip's TopMetal2 grid lands
on its TopMetal1 straps.

A tile's cells see the top's drop at the tile pins plus the tile's own, so
the 3% static IR-drop limit is split between the levels: 1.0% inside a tile
and 2.0% in the top.

Resets
------

Both resets are active low. Each is taken into its own domain through a
two-stage synchronizer for assertion and release alike, and acts there as a
synchronous reset. No flip-flop in the design has an asynchronous reset. A
reset edge is therefore always timed, so the configuration, which a core
reset keeps, and the registers that drive the SRAM pins never load a partial
value when a reset arrives.

The control reset is also synchronized into the core domain. There it resets
the configuration (``FIRST``, ``LAST``, the active bank, a pending swap and
the run flag ``RUN``) and the core side of the control handshake. A core
reset alone clears the pipeline, the spacing of accepted vectors, the
counters and the sticky errors, and keeps the configuration and any request
that has already crossed. Because the core side of the handshake is never
reset by the core reset, a request that the core has executed is
acknowledged and never executed again.

After a control reset ``RUN`` is low and vectors are ignored. To start the
slice, you write ``CTRL``, write the weights of the shadow bank (bank 1
after a control reset), and write ``SWAP``. The next vector with
``smp_sync`` set makes the swap, sets ``RUN`` and is the first vector
accepted. The procedure that swaps a chain of slices
on the same frame is given in Peridotite-DBF interface.

Minimum lengths
~~~~~~~~~~~~~~~

``core_rst_n`` must stay low for at least 4 core cycles (26.7 ns). The first
edge can miss the falling input, and the three clean low samples after it
pass through both synchronizer stages and hold the synchronous reset for
three edges. The pulse is also longer than one control period (20 ns) with
margin for setup and hold, so the synchronizer on the control side never
misses it.

``ctrl_rst_n`` must stay low for at least 5 control cycles (100 ns, 15 core
cycles). The control side is in reset after its own synchronizer (up to
3 control cycles, counting the edge that may miss the input). Meanwhile the
synchronized control reset clears the core side of the handshake within
about 3 core cycles (one control cycle), the core's acknowledge returns to
zero, and that level crosses back through the two-stage synchronizer on
``ctrl_clk`` in up to 3 more control cycles. The 1 + 3 = 4 control cycles fit
within the pulse, so the handshake is quiet before the control side leaves
reset, and an acknowledge of a request from before the reset never completes
a new one. A weight write in flight is either already written or dropped with
its request, and the SRAM word is settled before the first request after the
reset can read it.

Clock gating
------------

Every clock gate is an ``sg13g2_slgcp_1`` behind the wrapper
``dbf_clock_gate``, with its test enable on ``scan_en``. In each tile a valid
for every pipeline stage gates that stage's registers, and the sample and
weight registers are gated by their loads. In the top the wide registers
that are rarely loaded are gated, such as the sample capture registers and
the port B address and data registers. Each gate is also enabled while its
reset is asserted, because the reset is synchronous and would otherwise not
reach the registers behind a closed gate.

Test
----

Every flip-flop is a scan flip-flop, and a chain holds one clock domain. Each
tile has 4 chains. The top has 8: seven core chains balanced in length, each
taking whole tile chains and top flip-flops, and one control chain. With 16
tile chains of length T on seven core chains, two chains carry three tile
chains and five carry two, so the top needs at least 5 x T core flip-flops to
bring the five short chains up to the two long ones. The scan shift
simulation prints each chain's length once the chains are stitched.

In ``shift`` mode ``scan_en`` and ``test_mode`` are high and both clocks run
at 40 ns. The reset synchronizers are bypassed, so the reset ports control
the flip-flops directly, and the SRAM enables are held off, so shifting never
writes a weight.

Open figures
------------

The tile's synthesis area, the tile and die outlines, the top's utilization
and the scan chain lengths depend on runs that have not been made yet. Every
figure above that rests on them is an estimate until the run is recorded in
runs/, and the outline is fixed at RTL freeze from those records.
