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

SRAM e holds the weights of element e. The SRAMs stand in facing pairs,
with SRAM e in pair e/2, and pairs 2n and 2n+1 feed tile n. For every beam
group the weight store registers a read address in each pair channel, every
SRAM reads one 32-bit word on port A, and a register at the SRAM pins
captures the word. Each tile therefore receives 128 weight bits a cycle, 64
from each of its two pair channels. Port B of every SRAM serves the control
port. A port B read word passes along the pair channels, one register a
channel, to channel 0, which hands it to the control block, so only 32 read
bits reach that block. Both ports run on ``core_clk``.

A tile loads its weight register every cycle and its sample register once a
vector. Each lane multiplies the four samples by their weights in two stages
(partial products, then complex products), adds the four products, and adds
the partial sum that arrives on the tile's south edge. The sample register
feeds both lanes and is cloned or buffered to stay within 12 loads. The
partial sum enters the adder without a register, so each tile adds one cycle
to the cascade. The valid and the beam tag travel with the data.

Tile 0 takes its partial sum from the ``psi`` register in the south strip,
or zero for a vector accepted with ``FIRST``. The sum of tile 3 returns
through the strip above the column and down the east channel to the rounding
stage in the south strip, which rounds a vector accepted with ``LAST`` and
delays any other vector by the same cycle. The ``pso`` register then drives
the output pins.

From release 1.1 the rounding stage also registers, beside the rounded
data, one flag for each field that saturation clipped, 2 x ``LANES`` flags
in all. Only these flags cross the south strip to the control block at its
west end, where they are registered again at the edge that loads ``pso``,
so the long wire has a whole cycle. Their number is registered at the next
edge, and the counter ``SATURATED`` adds it at the edge after, so the
count's lag is fixed at two edges after the ``pso`` load.

The control port runs on ``ctrl_clk``. A request crosses into the core domain
by a four-phase handshake with two-stage synchronizers, and its fields cross
as data that stay stable for the whole handshake. The registers live in the
core domain.

The control side judges each request for the core reset at the edge that
starts it, from the synchronized level that tells whether the core runs. A
request can start while the handshake of the last one is still returning,
because the master may present it at the edge that samples ``ctl_ack``. A
request seen in reset is refused at that edge, with ``ctl_ack`` and
``ctl_err`` in the next cycle, and never crosses. Any other request is
accepted, and it is forwarded once the last handshake has returned, whatever
the core reset does in the meantime.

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
   * - Saturation flags registered at the control block (release 1.1)
     - 13+g
     - with the ``pso`` load
   * - Number of clipped fields registered (release 1.1)
     - 14+g
     - one edge after the flags
   * - Group g in ``SATURATED`` (release 1.1)
     - 15+g
     - one edge after their number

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

The SRAMs form a block at the west side of the die, in two rows of four
facing pairs. In each pair the west SRAM is turned R90 (pins east) and the
east SRAM R270 (pins west), so both pin edges face a shared vertical channel
of 50 um. The channel contains the pair's address registers, pin registers
and port B logic. SRAM e stands in pair e/2, and pairs 2n and 2n+1 feed
tile n. The lower row holds pairs 0 to 3 from west to east and
feeds tiles 0 and 1. The upper row holds pairs 4 to 7 from east to west, with
pair 4 above pair 3, and feeds tiles 2 and 3. Pair p+1 therefore always
stands beside pair p, and the read addresses and port B read words that pass
from channel to channel take short hops. The pair channels line up through
both rows.

Neighbouring pairs stand back to back 1.98 um apart, and the two rows meet
with the same gap. The gap clears the NWell spacing of 1.8 um, which the
SRAMs carry up to their back edges, and puts the pair pitch on the 0.48 um
tracks. It is closed to wires below Metal5, so that the global router does
not take it for a channel.

The four tiles stand in one column east of the block, all R0, tile 0 at the
south and tile 3 at the north, with channels of 20.16 um between them. The
partial sum enters tile 0 on its south edge, crosses each channel straight
up into the next tile, and leaves tile 3 on its north edge into a strip
above the column. In the channels between tiles, cells are kept out only
from under the cascade (the span of the partial-sum pins and 10 um to each
side), and the rest of each channel takes cells.

Three more regions of the core carry the buses between the macros:

- The west channel, between the block and the column, carries the sample
  buses of the four tiles (4 x 65 wires) up from the feeder. The weights
  cross it eastwards. Each tile's 128 weight bits leave its two pair
  channels at the tile's height and run east on Metal5, which is free over
  the SRAMs because their obstructions stop at Metal4.
- The east channel carries the partial sums back from the strip above
  tile 3 down to the rounding stage and the ``pso`` register.
- The south strip contains the feeder, the ``psi`` register, the rounding
  stage and the ``pso`` register, and the control block at its west end.
  The upstream partial sum crosses the strip to tile 0, and the last
  repeaters of the ``psi`` register stand beside tile 0's ``psum_in`` pins.

The sizes below are those of the layouts of run 14.

.. list-table:: Floorplan sizes
   :header-rows: 1
   :widths: 34 40 26

   * - Size
     - Derivation
     - Value
   * - SRAM pair width
     - 2 x 136.97 + 50 + 1.98
     - 325.92 um
   * - SRAM block width
     - 4 x 325.92 - 1.98
     - 1301.70 um
   * - SRAM block height
     - 2 x 702.83 + 1.98
     - 1407.64 um
   * - Tile
     - see Tile outline
     - 855.36 by 332.64 um
   * - Tile pitch
     - 332.64 + 20.16
     - 352.80 um
   * - Tile column height
     - 4 x 332.64 + 3 x 20.16
     - 1391.04 um
   * - West channel
     - 90 um, the tiles on the 0.48 um tracks
     - 90.30 um
   * - East channel
     - 84 tracks of 0.48 um
     - 40.32 um
   * - Strip above tile 3
     - at least 25 um, up to whole rows
     - 26.46 um
   * - South strip
     - 18 rows of 3.78 um
     - 68.04 um
   * - Core margins
     - east and west, north and south
     - 4.80 and 3.78 um
   * - Keep-out around a macro
     - to each side, and above and below (one row)
     - 2.40 and 2.00 um

.. list-table:: Macro positions (run 14)
   :header-rows: 1

   * - Macros
     - x (um)
     - y (um)
   * - SRAM block
     - 7.68 to 1309.38
     - 71.82 to 1479.46
   * - Pair p of the lower row (0 to 3)
     - from 7.68 + 325.92 p
     - from 71.82
   * - Pair p of the upper row (4 to 7)
     - from 7.68 + 325.92 (7 - p)
     - from 776.63
   * - Tile n
     - 1399.68 to 2255.04
     - from 71.82 + 352.80 n

The west channel and the south strip are sized by routing, because all 260
sample wires climb the west channel from the feeder. With a 60 um channel
and a south strip of 16 rows, the global router overflowed by up to 178% at
the foot of the channel and in the feeder's corner of the strip. At 90 um
and 18 rows both route with no overflow (run 14). The east channel carries
only the 102 return wires. The channels between tiles are kept at 20.16 um,
below the limit of 30 um, to pay for the strip above tile 3, where the
tile's outputs turn east into the east channel.

Tile outline
~~~~~~~~~~~~

The tile column is about as tall as the SRAM block. Four tiles, three
channels of 20.16 um and a strip of 25 um in the block's 1407.64 um give each
tile about 86 rows. The tile's width, 855.36 um, is chosen so that its routed
cells fill 68% of a core of that height, and the tile flow then derives the
rows from the synthesis area. Scan flip-flops, the clock
tree and timing repair add about 20% to the cell area after synthesis, so
the rows are sized from the routed area, with a growth of 1.196.

.. list-table:: Tile outline
   :header-rows: 1
   :widths: 30 44 26

   * - Size
     - Derivation
     - Value
   * - Core width
     - 855.36 - 2 x 2.40, in whole sites of 0.48 um
     - 850.56 um
   * - Routed cell area
     - synthesis area 157,192 um2 x 1.196
     - 188,002 um2
   * - Core area
     - 188,002 / 0.68
     - 276,473 um2
   * - Rows
     - 276,473 / 850.56 / 3.78, rounded
     - 86
   * - Core height
     - 86 x 3.78
     - 325.08 um
   * - Tile height
     - 325.08 + 2 x 3.78
     - 332.64 um
   * - Tile area
     - 855.36 x 332.64
     - 0.2845 mm2

The routed tile of run 14 holds 188,197 um2 of cells (a growth of 1.197)
in its core of 850.56 by 325.08 um (276,500 um2), which is 68.1%.

.. list-table:: Tile pins
   :header-rows: 1
   :widths: 34 18 48

   * - Pins
     - Edge, layer
     - Position
   * - ``weight_data``, slot e (bits 32e+31 to 32e) from SRAM 4n+e
     - west, Metal5
     - four groups of 32 at one track (0.42 um), centred at y = 29.78,
       89.78, 239.78 and 299.78 um
   * - ``sample_load``, ``sample_data``
     - west, Metal3
     - two tracks (0.84 um) apart, centred at mid-height (166.32 um)
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``core_clk``, ``rst_n``,
       ``scan_out``
     - west, Metal3
     - two tracks apart, just below the samples
   * - ``psum_in_valid``, ``psum_in_beam``, ``psum_in_data``
     - south, Metal4
     - two tracks (0.96 um) apart, x = 550.08 to 647.04 um
   * - ``psum_out_valid``, ``psum_out_beam``, ``psum_out_data``
     - north, Metal4
     - each straight above its input

The weight groups enter where their buses arrive over the SRAMs, each in a
gap between the tile's Metal5 straps. The straps run east to west, VDD and
VSS in turn every 30 um, 2 um wide, from y = 13.78 um, so gap k is centred
at 29.78 + 30k um, and the weights take gaps 0, 2, 7 and 9. The cascade is
centred at 0.70 of the tile's width (598.75 um), east of the middle, so that
the return from tile 3 to the east channel stays short. The tile's Metal4
straps run north to south in pairs every 160 um and leave the cascade pins
clear.

Die outline
~~~~~~~~~~~

The core holds the SRAM block, the west channel, the tile column and the
east channel side by side, above the south strip. The column with its strip
of at least 25 um is a little taller than the block, so it sets the height.

.. list-table:: Die outline
   :header-rows: 1
   :widths: 26 48 26

   * - Size
     - Derivation
     - Value
   * - Core width
     - 2.88 (margin west of the block) + 1301.70 + 90.30 + 855.36 + 40.32
     - 2290.56 um
   * - Core height
     - 68.04 + 1391.04 + 25, up to whole rows
     - 393 rows, 1485.54 um
   * - Strip above tile 3
     - 1485.54 - 68.04 - 1391.04
     - 26.46 um
   * - Die
     - 2290.56 + 2 x 4.80 by 1485.54 + 2 x 3.78
     - 2300.16 by 1493.10 um
   * - Die area
     - 2300.16 x 1493.10
     - 3.434 mm2
   * - Aspect ratio
     - 2300.16 / 1493.10
     - 1.54

The die of run 14 lies within the die-area goal of 3,450,000 um2 in the
sign-off configuration and within the 6 mm2 limit, and its aspect ratio
lies within the floorplan check's band of 1.45 to 1.55. The floorplan check
also measures the block, the column, both side channels, both strips and
the west pins against the layout settings.

Top utilization
~~~~~~~~~~~~~~~

The top's utilization is its own cell area over the rows that the tiles, the
SRAMs, their keep-outs and the cascade blockages leave free. It is planned at
62%, and the routed check accepts 61 to 63%.

.. list-table:: Top utilization (run 14)
   :header-rows: 1
   :widths: 44 30 26

   * - Area
     - Derivation
     - Value
   * - Core
     - 2290.56 x 1485.54
     - 3,402,719 um2
   * - SRAMs
     - 16 x 702.83 x 136.97
     - 1,540,266 um2
   * - Tiles
     - 4 x 855.36 x 332.64
     - 1,138,108 um2
   * - Rows cut around the macros and under the cascade
     - core less SRAMs, tiles and free core
     - 100,439 um2
   * - Free core
     - measured by the floorplan check
     - 623,906 um2
   * - Top's own cells, routed
     - measured by the floorplan check
     - 381,273 um2
   * - Utilization
     - 381,273 / 623,906
     - 61.1%

The routed top holds about 380,000 um2 of cells, where the same RTL held
323,210 um2 with the SRAM row of the first floorplan (run 14). The
difference is in the buses, which are longer here. The weights cross the
SRAM block, the samples climb the column, the upstream partial sum crosses
the south strip, and the return runs down the east channel. To keep the die
within 3.45 mm2 at 61 to 63%, the keep-outs above and below the macros take
only one row, and the channels between tiles take cells outside the cascade.

Pins
~~~~

Every wide interface is on the long south edge, and clocks, resets, control
and test are on the west edge. The order along each edge is the one written
at RTL freeze. You find every pin's position in dbf_slice pin order, which is
generated from the placed slice.

.. list-table:: Slice pins (run 14)
   :header-rows: 1

   * - Edge
     - Pins
     - Layer, pitch
     - Span (um)
   * - South, west end
     - ``psi_valid``, ``psi_beam``, ``psi_data`` (102)
     - Metal4, 0.96 um
     - 5.76 to 102.72
   * - South, below the west channel
     - ``smp_valid``, ``smp_sync``, ``smp_subband``, ``smp_data`` (262)
     - Metal4, 0.96 um
     - 1228.80 to 1479.36
   * - South, east end
     - ``pso_valid``, ``pso_beam``, ``pso_data`` (102)
     - Metal4, 0.96 um
     - 2197.44 to 2294.40
   * - West, from the south end
     - ``core_clk`` first, then resets, control and test (106)
     - Metal3, 0.42 um
     - 4.20 to 48.30

The vector is centred below the west channel (x = 1354.53 um), where the
feeder sends the samples north. The west pins are packed at one track from
the south end of the edge, so that all of them lie inside the south strip,
whose rows end at y = 69.82 um at the keep-out of the lowest SRAMs. None of
them faces the back of an SRAM, and each is close to the control block.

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

``core_clk`` enters at the south end of the west edge, and its tree runs
about 3.8 mm from there to the far corner of the tile column. The tree uses
only ``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16``, with
``sg13g2_buf_16`` at the root. With every buffer size it took 20 levels and
3.3 ns of insertion delay, and the 5% derates on that delay cost the port
registers 0.35 ns of their input window. With the larger buffers alone it
takes 11 levels and about 1.9 ns at the slow corner (run 14). Each tile's
clock pin is reached earlier by that tile's own insertion delay, so the
registers inside the tiles and in the top are balanced. ``ctrl_clk`` serves
only the control block at the west end of the south strip.

The SRAM clock pins are kept off the tree while it is built, because the
tree builder would otherwise group them with the tiles' clock pins, which are
reached early. Each pair's clock pins then hang on the register tree through
a buffer of their own, on the tree net whose arrival clocks the SRAMs
0.25 ns ahead of the registers that capture their outputs.

SRAM read
~~~~~~~~~

The SRAM's clock-to-output is 5.32 ns at the slow corner. Of the 6.666 ns
period, 6.666 - 5.32 - 0.2 = 1.15 ns remain for the wire and the setup of the
next register. The word is therefore registered at the SRAM pins, in the
pair channel, and a full cycle then carries it along the channel to the
tile's height and east over the SRAMs and the west channel into the tile's
weight register.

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
straps, which run east to west (see Tile outline). The top routes on Metal1
to TopMetal1. Its TopMetal1 straps run north to south over the whole core,
and via stacks join them at every crossing to each SRAM's Metal4 supply
stripes, which run east to west once the SRAM is turned, and to the tiles'
Metal5 straps. TopMetal2 is left to the chip, and the top is fed at the
points where the chip's TopMetal2 grid lands on its TopMetal1 straps.

.. list-table:: TopMetal1 straps
   :header-rows: 1
   :widths: 24 20 56

   * - Region
     - VDD and VSS sets
     - Position
   * - Each pair pitch of the SRAM block
     - five
     - 25 and 100 um from the pair's west edge (the west SRAM's array and
       periphery supplies), 200 and 275 um (the east SRAM's periphery and
       array), and a narrow set at 159.51 um in the pair channel
   * - Tile column
     - eight
     - spread evenly, each centred in an eighth of the column's width
   * - West and east channel
     - one each
     - centred in the channel

A set is two straps 5 um wide and 4 um apart. The set in a pair channel has
straps of 1.64 um at 1.64 um, because its via stacks down to the rails close
vertical tracks in the channel. The rows of pairs line up, so each set over
the block serves both rows.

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
that has already crossed. From release 1.1 the saturation flags and
``SATURATED`` are among the registers that the core reset clears, and the
control reset leaves them alone. Because the core side of the handshake is
never reset by the core reset, a request that the core has executed is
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

Release 1.2: 166.7 MHz grade
----------------------------

Release 1.2 runs release 1.1's slice with ``core_clk`` at 6.0 ns
(166.7 MHz) at the slow corner. The function, the latencies in cycles, the
outline, the pins and their order are release 1.1's, and so are the control
clock, scan shift, the uncertainties, the derates, the corners and the port
budgets outside the slice in nanoseconds. Only the budgets inside change,
because the period is shorter.

.. list-table:: Port budgets inside the slice at 6.0 ns
   :header-rows: 1

   * - Interface
     - Outside
     - Inside
   * - ``smp`` in
     - 2.7 ns
     - 6.0 - 2.7 - 0.2 = 3.10 ns
   * - ``psi`` in
     - 3.3 ns
     - 6.0 - 3.3 - 0.2 = 2.50 ns
   * - ``pso`` out
     - 3.3 ns
     - 2.50 ns
   * - Control port
     - 9 ns
     - 20 - 9 - 0.6 = 10.4 ns

Tile cascade budgets
~~~~~~~~~~~~~~~~~~~~

The partial sums pass from one tile's output register to the next tile's
adder in one cycle, and the 0.2 ns setup uncertainty must be charged once on
that hop. The upstream tile's output is checked against an output delay of
T - 0.9 - 0.2 ns, so it must deliver 0.9 ns after its clock with the
uncertainty already taken. The 20 um channel takes 0.1 ns, so the
downstream tile's input budget is 0.9 + 0.1 = 1.0 ns, which leaves
6.0 - 0.2 - 1.0 = 4.8 ns for the adder. Release 1.0's input budget of
1.2 ns counted the uncertainty a second time, which at 6.0 ns fails the
released tile's adder path by 0.17 ns although the same hop timed flat
passes. The tile's other budgets are those of release 1.0: weights 2.5 ns,
samples 2.0 ns and the reset 2.5 ns.

SRAM clock lead
~~~~~~~~~~~~~~~

At the slow corner the SRAM's clock-to-output is 5.25 to 5.57 ns in its
Liberty table. At the load of a capture register beside the pins it is
5.30 ns, or 5.57 ns with the 5% late derate, and the capture register's
setup (0.32 ns) and the uncertainty (0.2 ns) bring the read to 6.09 ns. The
registers that capture one SRAM's outputs sit behind different clock gates
and arrive up to 0.20 ns before their mean, so the SRAM clock must lead
that mean by at least 0.09 + 0.20 = 0.29 ns. The grade aims at 0.45 ns, which
leaves 0.16 ns for the clock-to-output's rise with load and clock slew. The
lead is taken from the SRAMs' input paths, whose setup slack stays above
1.9 ns, and it adds to their hold margin.

Other limits at 6.0 ns
~~~~~~~~~~~~~~~~~~~~~~

The stage spread of each tile's multiply-add pipeline must stay below
0.3 x 6.0 = 1.8 ns. ``core_rst_n`` must stay low for 4 core cycles, now
24 ns, which still covers one control period of 20 ns with 4 ns to spare
for setup and hold.

Release 1.3: low-power build
----------------------------

Release 1.3 is a low-power build of release 1.1's slice for the same slot in
the chip. The function, the latencies in cycles, the clocks and modes, the
outline, the pins and their order and the utilization bands are release
1.1's, and releases 1.0 to 1.2 keep building unchanged. Its levels are
``dbf_tile_lp`` and ``dbf_slice_lp``, and their sign-off configurations start
from release 1.0's routed tile and release 1.1's routed slice. The slice's
power in sustained operation must be at least 5% below release 1.1's on the
same measure, and each level keeps a setup slack of at least +0.10 ns at the
slow corner after the recovery. Each level also carries spare cells, so that
a later fix can be made in the metal layers alone.

Power measure
~~~~~~~~~~~~~

Power is sign-off's figure at the typical corner in sustained operation. The
slice is measured in the workload run's traffic window, from
``steady_start_ns`` to ``steady_end_ns``, which leaves out the bank load
before it. The tile is measured by the tile bench's ``test=workload`` run,
which gives the tile a vector every 8 cycles, random samples and weights, a
partial sum in every busy cycle and no reset. The slice's configuration names
that run's report, and the slice's figure is its top plus four times the tile.

Earlier releases measured their power over whole bench runs, so you cannot
compare their figures with release 1.3's. Release 1.1's baseline on release
1.3's measure is 189.49 mW, of which the top takes 99.60 mW and each tile
22.47 mW (Run 26: the power baseline in sustained operation).

.. list-table:: What each release's power figure was measured on
   :header-rows: 1

   * - Release
     - Figure
     - Measured on
   * - 1.0
     - tile 12.43 mW, slice 89.41 mW
     - the whole slice workload run, each tile by the first run of its own bench
   * - 1.1
     - slice 90.08 mW
     - as release 1.0
   * - 1.1, sustained
     - slice 189.49 mW, tile 22.47 mW
     - the traffic window, each tile by its sustained run
   * - 1.2
     - tile 13.81 mW, slice 99.88 mW
     - as release 1.0, with the benches at 6.0 ns
   * - 1.3
     - slice at most 180.0 mW
     - the traffic window, each tile by its sustained run

The target, 95% of 189.49 mW, is 180.0 mW, a saving of 9.5 mW. It stands as
the goal on ``power_mw`` in the slice's configuration.

Power by class
~~~~~~~~~~~~~~

The baseline is split by class from sign-off's power of every instance, with
each instance's class, unit and area taken from the router's reading of the
same database and activity (``scripts/power_signoff_classes.py``). Long nets
are the cells that drive a net longer than 150 um. Sign-off gives one figure
per register, so the table splits it between the clock pin and the data by
the clock pin's share in the router's reading. Note that the router reads
flip-flops about a quarter lower than sign-off (9.10 against 12.06 mW in a
tile), so the split is an estimate. Its other classes agree with sign-off
within 0.08 mW.

.. list-table:: Release 1.1's power in sustained operation by class (mW)
   :header-rows: 1

   * - Class
     - One tile
     - Four tiles
     - Top
     - Slice
     - Share
   * - Clock tree
     - 2.24
     - 8.97
     - 7.23
     - 16.20
     - 8.6%
   * - Register clock pins
     - 4.66
     - 18.66
     - 7.43
     - 26.09
     - 13.8%
   * - Register data
     - 7.40
     - 29.58
     - 5.83
     - 35.41
     - 18.7%
   * - Logic
     - 7.27
     - 29.10
     - 3.04
     - 32.14
     - 17.0%
   * - Long nets
     - 0.89
     - 3.57
     - 13.49
     - 17.06
     - 9.0%
   * - SRAMs
     -
     -
     - 62.58
     - 62.58
     - 33.0%
   * - Total
     - 22.47
     - 89.89
     - 99.60
     - 189.49
     - 100%

The SRAM share is fixed, because the throughput needs one read of every
SRAM in every busy cycle, so the saving must come from the other two thirds.
In sustained operation only a tile's sample gate closes (7 cycles in 8), so
most of the tile's power is in registers that load in every cycle.

.. list-table:: Tile by unit (mW)
   :header-rows: 1

   * - Unit
     - Clock tree
     - Register clock
     - Register data
     - Logic
     - Long nets
     - Total
   * - Product lanes (``g_lane``)
     - 0.90
     - 3.62
     - 5.63
     - 2.76
     - 0.32
     - 13.23
   * - Weights (``weights``)
     - 0.13
     - 0.53
     - 0.92
     - 2.12
     - 0.27
     - 3.98
   * - Samples (``samples``)
     - 0.01
     - 0.03
     - 0.08
     - 1.77
     - 0.06
     - 1.96
   * - Partial-sum adders (``g_psum``)
     - 0.10
     - 0.43
     - 0.71
     - 0.34
     - 0.15
     - 1.73
   * - Clock gates
     - 1.09
     -
     -
     -
     -
     - 1.09
   * - Cells at the ports
     -
     -
     -
     - 0.26
     - 0.08
     - 0.33
   * - Beam pipe, valids, group count
     - 0.01
     - 0.05
     - 0.05
     - 0.02
     - 0.01
     - 0.15

A top cell that synthesis or repair named without a hierarchy is counted in
the unit of a load, else of a driver. The buses at the tile pins are
therefore the top's buffers and repeaters on the weight, sample and
partial-sum wires of the four tiles.

.. list-table:: Top by unit (mW)
   :header-rows: 1

   * - Unit
     - Clock tree
     - Register clock
     - Register data
     - Logic
     - Long nets
     - Total
   * - SRAM macros
     -
     -
     -
     -
     -
     - 62.58
   * - Cells at the SRAM pins
     - 0.17
     -
     -
     - 0.07
     - 0.20
     - 0.43
   * - Pair channels (``g_channel``)
     - 4.09
     - 4.65
     - 3.39
     - 0.70
     - 3.50
     - 16.33
   * - Buses at the tile pins
     - 0.11
     -
     -
     - 0.84
     - 5.13
     - 6.09
   * - Rounding and output (``u_psum_output``)
     - 0.48
     - 0.98
     - 1.27
     - 0.75
     - 1.45
     - 4.93
   * - Cells at the ports, with the clock root
     - 1.18
     -
     -
     - 0.40
     - 1.81
     - 3.38
   * - Partial-sum input (``u_psum_input``)
     - 0.26
     - 0.62
     - 0.83
     - 0.08
     - 1.21
     - 3.00
   * - Sample feeder (``u_feeder``)
     - 0.52
     - 0.31
     - 0.30
     - 0.17
     - 0.18
     - 1.47
   * - Control port and reset synchronizers
     - 0.42
     - 0.87
     - 0.04
     - 0.04
     - 0.02
     - 1.39

Register banks that hold their value
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The class table gives power, not activity. The toggle rates of the slice's
signals in the window (``make lp-toggles``, run 32) show three register
banks of the top that are clocked in every cycle of sustained operation
while their value does not change, so that they draw only their clock
pins' power and their share of the clock leaves:

==========================================  ===========  ==========
Bank                                        Flip-flops   mW
==========================================  ===========  ==========
Port B read chain (``port_chain_out``)      256          2.08
Saturation count's upper bits               54           0.47
Control response (``response_rdata``)       32           0.27
==========================================  ===========  ==========

The figures are sign-off's power of release 1.3's top in the window, the
clock leaves' share estimated by their loads. In the tiles no bus holds its
value in the window. Layout cannot put these registers on a gated clock,
so the saving needs an RTL change, which release 1.3 does not make (see
release 1.3's figures below).

Area budgets
~~~~~~~~~~~~

The outline is fixed, so the utilization bands bound the recovery, because
smaller cells lower the utilization. The tile stands at 68.1% and can lose
about 1,650 um2 of cells, net of its spares, before it leaves its band at
67.5%. The top can lose about 10,100 um2 before it reaches 61%, and gain
about 2,375 um2 before it reaches 63%. No cell is added to hold a band. If
the tiles' saving within their band leaves the target out of reach, the
target is missed and listed with its figure.

Cells are sized down only to a setup slack of +0.10 ns at the slow corner,
timed on the flow's extraction at sign-off's corners, and hold keeps its
limits at the fast corner. Every change to a clock tree is timed again at the
fast corner.

Spare cells
~~~~~~~~~~~

Each level holds four groups of spare cells, spread over the core. Each
group takes the free sites nearest its anchor within 40 um. The anchors are
set in ``flow/dbf_tile_lp_spares.tcl`` and ``flow/dbf_slice_lp_spares.tcl``.
In the tile they are staggered along the core, and in the top they stand in
the south strip under the SRAM block and under the tile column, in the
middle of the west channel and at the north end of pair 7's channel. Every
spare's name begins with ``spare_``.

.. list-table:: One group of spare cells
   :header-rows: 1

   * - Cell
     - Count
   * - ``sg13g2_inv_1``
     - 2
   * - ``sg13g2_nand2_1``
     - 2
   * - ``sg13g2_nor2_1``
     - 2
   * - ``sg13g2_mux2_1``
     - 1
   * - ``sg13g2_buf_2``
     - 2
   * - ``sg13g2_sdfrbpq_1``
     - 2
   * - Clock cell, ``sg13g2_inv_2`` in the tile and ``sg13g2_buf_4`` in the top
     - 1
   * - Tie cells (in the tile 3 ``sg13g2_tielo`` and 1 ``sg13g2_tiehi``)
     - 4

Every spare input is tied low, except the flip-flops' reset, which is tied
high, so the spares add no clock or switching power. The spare flip-flops
stand on no scan chain, and the floorplan and scan check exempts the prefix
from its chain rule and prints the spare count. The clock leaves are
clustered to the fanout limit of 8, so a fix that uses a spare flip-flop
hangs the group's clock cell on the net that feeds a leaf and clocks the
flip-flop from it. The clock cell is of each tree's common leaf size. The
tile's tree ends in inverters, so its spare clock cell is an inverter and
keeps the clock's polarity. The tile's spares are 64 cells and 958 um2. The
top's set differs only in its clock cell, about 987 um2 with the same ties.

The groups stand at these anchors, in um from the level's origin; each
group's farthest cell lies 12 to 44 um from its anchor (run 28).

========  ======================  ======================
Group     Tile                    Top
========  ======================  ======================
0         (107, 245)              (250, 37)
1         (320, 87)               (1700, 37)
2         (533, 245)              (1354, 700)
3         (746, 87)               (170, 1300)
========  ======================  ======================

Release 1.3's figures
~~~~~~~~~~~~~~~~~~~~~

Run 28 built release 1.3 as a power-recovery ECO on release 1.0's routed
tile and release 1.1's routed slice, and run 29 gives why not afresh. Its
power in sustained operation on that first layout, sign-off at the typical
corner:

==================  ===========  ===========  ===========  ===========
Class (mW)          Tile, 1.0    Tile, 1.3    Slice, 1.1   Slice, 1.3
==================  ===========  ===========  ===========  ===========
Clock tree          2.243        2.152        16.20        14.65
Register clock      4.665        4.631        26.09        25.88
Register data       7.396        7.388        35.41        35.34
Logic               7.275        7.249        32.14        31.96
Long nets           0.893        0.883        17.06        16.87
SRAMs               --           --           62.58        62.58
Total               22.472       22.303       189.49       187.28
==================  ===========  ===========  ===========  ===========

The slice laid out again with the control port's fix draws 186.83 mW
(run 49). It misses the target of 180.0 mW by 6.83 mW and stands open in
``signoff/pending``. Gating the three banks that hold their value would
save at most 2.82 mW and leave about 184.0 mW, so release 1.3 does not make
that RTL change. The recovery stops at each level's utilization band: the
tile recovered 543 um2 (68.41% with spares to 68.21%), and the top ends at
62.0%. Each level holds 64 spare cells and 8 spare flip-flops. Setup at the
slow corner is +0.270 ns in the tile and +0.424 ns in the slice, hold at the
fast corner +0.092 ns and +0.082 ns.

Release 1.4: swap cancel
------------------------

Up to release 1.3 a swap, once armed, is cleared only by the next accepted
sync vector or by a control reset, and every weight write is refused while
it is pending. If you find a wrong word in the shadow bank after arming, or
arm while the sample stream has stopped, the only way out is a control
reset, which also clears ``CTRL``, the active bank and ``RUN`` and so stops
the slice. Release 1.4 adds a cancel command, bit 1 of ``COMMAND``. It is
built as a metal-only ECO on release 1.3's routed slice, with the spare
cells that release 1.3 laid in. Its levels are release 1.3's tile
``dbf_tile_lp``, used as it is, and the slice ``dbf_slice_cancel``. The
rest of the function, the latencies, the clocks and modes, the outline and
the pins are release 1.3's, and releases 1.0 to 1.3 keep building
unchanged.

Cancel
~~~~~~

The change touches only the next state of the pending flag in the control
block. At the core edge that decodes a ``COMMAND`` write with bit 1 set, the
flag is cleared, whatever bit 0 of the same write says. The bank swap
itself is unchanged, and an accepted sync vector makes it from the flag's
value before that edge. The cancel leaves the active bank, ``RUN``, ``FRAMES`` and
the weights alone, and it completes without ``ctl_err`` in every case.

.. list-table:: Outcomes of a cancel
   :header-rows: 1

   * - Case
     - Outcome
   * - A swap is pending
     - the swap is withdrawn, so ``PENDING`` clears, and ``BANK``, ``RUN``
       and ``SWAP_FRAME`` keep their values
   * - No swap is pending
     - no effect
   * - ``SWAP`` and ``CANCEL`` in one write
     - the cancel wins, and no swap stays armed
   * - A sync vector accepted at the decoding edge or before it
     - the swap is made first, and the cancel finds nothing to withdraw
   * - A weight write after the cancel
     - accepted, into the bank that ``STATUS.BANK`` shows inactive

A cancel crosses from the control clock like any request, in about six
``ctrl_clk`` cycles, and you cannot see which core edge decodes it. A sync
vector that arrives meanwhile can therefore leave either outcome, and the
response does not say which. You read ``STATUS`` after the cancel: an
unchanged ``BANK`` means that the swap was withdrawn, and a changed one
means that it was made, at the frame that ``SWAP_FRAME`` gives. In the
second case the weight that you write next goes to the bank that was active
before, while the bank with the wrong word is live. Peridotite-DBF
interface gives the rows of this race in Where requests meet, and the
procedure for a chain of slices.

``ID`` keeps its value, 0x44424601, because its low byte did not change with
release 1.1's register either, and a new value would need more gates than
the spares near the control block hold. Releases 1.0 to 1.3 ignore bit 1,
so there ``PENDING`` stays set after a cancel, and the same read of
``STATUS`` tells you whether the slice has the command.

Both resets act on the pending flag as before. A core reset keeps it with
the rest of the configuration, so a swap armed before the reset is still
pending after it. A cancel that has crossed before the reset is carried out
once the reset ends, and one that starts while the control side sees the
core in reset completes with ``ctl_err`` and leaves the swap pending. A
control reset clears the flag itself, and it ends any request in progress,
so a cancel that it cuts short never acts on a swap armed after the reset.
The minimum reset lengths are unchanged.

Verification of the cancel
~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model clears the pending flag at the request's edge, after
that edge's vector, and its own tests cover each row of the table above and
both resets. The testbench's run ``test=cancel`` covers:

- a cancel with and without a swap pending, before the first swap and while
  running, both bits in one write, and ``COMMAND`` writes without bits 0
  and 1, which leave the swap pending;
- a read of ``FRAMES``, a cancel and a second read of ``FRAMES``, with a
  sync vector at every core cycle from 6 cycles before the first read
  starts to 64 cycles after, which takes it from before the first read to
  after the second, and ``STATUS`` and ``FRAMES`` read after each;
- a weight write after a withdrawn swap and after a cancel that lost the
  race, followed through the next swap;
- cancels in traffic with a sync vector every 48 cycles;
- each reset alone in every cycle of a cancel, and a cancel as the first
  request after each reset.

Sign-off takes at most 12 bench runs, so from release 1.4 the
runs ``overrun`` and ``align`` share one run (``+test=overrun +then=align``),
with both resets between them. The workload run is unchanged.

Release 1.5: one-lane derivative
--------------------------------

Release 1.5 serves the payload's lower-rate variant, whose channelizer
delivers a vector every 16 cycles. It is release 1.4's function with one
beam lane per tile (``LANES`` = 1, set by the define ``DBF_LANES=1``),
built afresh from RTL at both levels in an outline of its own. Its levels
are ``dbf_tile_l1`` and ``dbf_slice_l1``. The clocks and modes, the port
budgets, both latencies, the utilization bands, the layers and the IR-drop
shares are release 1.0's, and the slice's ports and their order on each edge
are the fabric's. Releases 1.0 to 1.4 keep building unchanged.

The sources are release 1.4's, that is release 1.0's RTL, testbench and
model with the patches of release 1.1, of release 1.3's tile workload and of
release 1.4. The derivative's own patch, ``onelane/one_lane.patch``, is
applied after them. It narrows the tile's weight and partial-sum ports to
the lanes that the tile has, keeps lane 1 of ``psi`` out of the pipeline,
drives lane 1 of ``pso`` to zero, and reads each SRAM word once for the two
beam groups that it holds. At ``LANES`` = 2 it leaves the design as it was.

Schedule at one lane
~~~~~~~~~~~~~~~~~~~~

With one lane a vector takes ``GROUPS`` = 16 beam groups, one beam a cycle,
and group g carries beam g. The schedule in Pipeline and latency holds for g
= 0 to 15 with the same stage constants, so ``PSI_EDGE`` is 7 and
``PSO_EDGE`` is 13, as at two lanes. The upstream sum of group g is sampled
at edge 7 + g, the ``pso`` register is loaded at edge 13 + g, and the
downstream slice samples it at edge 14 + g. The partial-sum latency is
therefore 7 cycles and the vector latency 14 cycles, against limits of 11
and 18, and the last beam of a vector is sampled downstream at edge 29.

Accepted vectors must be at least 16 cycles apart, so the slice takes at
most 150 / 16 = 9.375 M vectors/s. A vector reads its bank during
``BANK_READ_SPAN`` = 1 + 1 + 3 + 16 = 21 cycles after edge 0 (13 at two
lanes), which bounds the wait of a weight write just after a swap.

.. list-table:: Workload run of the slice bench at one lane (run 40)
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - ``beams_per_cycle``
     - at least 1.0
     - 1.000
   * - ``dropped_vectors``
     - 0
     - 0
   * - ``psum_latency_cycles``
     - at most 11
     - 7
   * - ``vector_latency_cycles``
     - at most 18
     - 14

SRAM reads
~~~~~~~~~~

One 32-bit word holds the weights of two beam groups, beam 2k in its low
half and beam 2k+1 in its high half. At two lanes both halves are used in
the cycle after the read. At one lane the pair channel enables port A only
for the first group of each two (``read_half`` = 0), and the pin registers
load only in the cycle after a read, so they hold the word for the second
group. The channel then selects the group's half of each word, and each
tile receives 16 weight bits an element, 64 a cycle. Port A of every SRAM is
therefore enabled in every second busy cycle.

The duty of port A's enables is measured on the slice's workload run with a
value change dump by ``scripts/sram_duty.py`` (``make l1-sram-duty``). In
the traffic window (``steady_start_ns`` 328,087 ns to ``steady_end_ns``
669,818 ns) it gives:

.. list-table:: Port A enable duty, averaged over the 16 SRAMs (run 38)
   :header-rows: 1

   * - Sources
     - ``A_MEN`` and ``A_REN`` together, window
     - Product of the two, window
     - Together, whole run
   * - Release 1.4's, at one lane
     - 0.9994
     - 0.9987
     - 0.5091
   * - Release 1.5's
     - 0.4997
     - 0.2497
     - 0.2546

Sign-off's power check counts the read energy at the product of the
``A_MEN`` and ``A_REN`` duties, as if the two pins were independent. In this
design both pins are driven by one net, so the true read duty is the joint
one. The SRAM's Liberty charges 26.006 pJ per read on the rise of ``A_CLK``,
so 16 SRAMs read in every cycle at 150 MHz draw 62.4 mW. At a joint duty of
0.4997 they draw about 0.4997 x 62.4 = 31.2 mW, while sign-off counts
0.2497 x 62.4 = 15.6 mW. For release 1.4 the product (0.9987) and the joint
duty (0.9993) differ so little that its 62.58 mW is right within 0.04 mW.
The project's own duty measurement therefore stands beside sign-off's
figure, and the SRAMs' share of release 1.5's power is read with the ratio
of the joint duty to the product, 0.4997 / 0.2497 = 2.00, from the table
that the duty script writes.

Ports
~~~~~

The slice's ports are those of Peridotite-DBF interface, because the bus is
the chip's. ``psi_valid`` and ``pso_valid`` keep two bits, and
``psi_data`` and ``pso_data`` 96. With one lane, lane 1 of ``psi``
(``psi_data[95:48]``) is not registered and is never read, and
``psi_valid[1]`` is still checked against the schedule and must be low.
Lane 1 of ``pso`` (``pso_data[95:48]``) is driven to zero, with
``pso_valid[1]`` low in every cycle. A one-lane slice therefore chains only
with one-lane slices.

The tile's ports follow ``LANES``:

.. list-table:: Tile ports that follow ``LANES``
   :header-rows: 1

   * - Ports
     - Width
     - At one lane
   * - ``weight_data``
     - ``LANES`` x 64
     - 64, 16 bits for each of the 4 elements
   * - ``psum_in_valid``, ``psum_out_valid``
     - ``LANES``
     - 1
   * - ``psum_in_data``, ``psum_out_data``
     - ``LANES`` x 48
     - 48

At ``LANES`` = 2 the widths are release 1.4's (128, 2 and 96 bits), and the
patched sources are proved equal to release 1.4's by the equivalence check
(``make l1-equivalence-lanes2``).

Size
~~~~

The first synthesis at two lanes gave 11,512 cells a tile, and run 1
counted 5,724 logic cells at one lane against 10,418 at two, so one lane
removes about 45% of the tile. The one-lane tile was therefore estimated at
about 6,300 cells. Run 38 synthesized both levels at one lane, first
release 1.4's sources and then the patched ones:

.. list-table:: First synthesis at one lane (run 38)
   :header-rows: 1

   * - Level
     - Cells (logic, buffers and inverters, ties)
     - Flip-flops
     - Area (um2)
     - Release 1.4's sources at one lane
   * - Tile
     - 5,914 (5,380, 532, 2)
     - 618
     - 81,666
     - 5,984 cells, 82,099 um2
   * - Top
     - 5,685 (4,608, 1,075, 2)
     - 2,611
     - 154,701
     - 5,746 cells, 2,659 flip-flops, 157,257 um2

The tile has 6% fewer cells than the estimate and 51% of release 1.0's
11,563. The patch takes 48 flip-flops from the top, the lane 1 register of
``psi``. The top has more cells than release 1.0's 5,089, because the pair
channels select each element's half of the word at one lane and repair
buffers the pin registers' longer nets. Both stay well within the planned
sizes of the limits, 12,700 cells a tile (about twice the estimate) and
8,600 in the top.

Floorplan at one lane
~~~~~~~~~~~~~~~~~~~~~

The SRAMs are not turned. The SRAM is 702.83 um wide and 136.97 um tall with
every signal pin on its south edge, so pair p holds SRAM 2p below, mirrored
(MX) with its pins north, and SRAM 2p+1 above it, R0 with its pins south.
The two face each other across a horizontal channel of 40 um, which holds
the pair's address registers, pin registers and port B logic. The block has
two columns of four rows. Row n holds pair 2n in the west column and pair
2n+1 in the east column, with their channels in one line, and tile n stands
beside it in the tile column, R0, with its middle at the height of the row's
channel. Each tile's 64 weight bits thus leave its row's channel eastwards
and enter the tile's west edge at the same height, and no weight wire
crosses an SRAM. Port B's read chain runs through the rows in order.

Rows stand back to back 1.98 um apart, and the gaps are closed to wires
below Metal5, as in release 1.0. A row channel opens only at its two ends,
because the SRAMs obstruct Metal1 to Metal3 over their whole area. The nets
that pass from row to row (the port B bus, the read chain and the address
hops) and the clock branch to the rows therefore run in a spine of about
20 um between the two columns. The south strip, the west channel, the east
return channel, the strip above tile 3, the control block at the west end
of the south strip and the pin sides are as in release 1.0. Tile 0's
sample pins also sit at the middle of its west edge, so all four sample
buses climb the west channel.

The west channel and the south strip keep the widths at which release 1.0
routed (90.30 um and 18 rows), because at 60 um and 16 rows global route
failed at 178% where the feeder's nets meet the sample buses (run 14), and
the derivative keeps every one of those nets. The east channel carries the
53 return wires of one lane. Between tiles the channel is 13.52 um, what the
row pitch leaves beside a tile of 80 rows, below the limit of 30 um. The sizes below are those of the
floorplan of run 39, with each width rounded up to the 0.48 um tracks.

.. list-table:: Floorplan sizes
   :header-rows: 1
   :widths: 34 40 26

   * - Size
     - Derivation
     - Value
   * - Row pitch
     - 2 x 136.97 + 40 + 1.98
     - 315.92 um
   * - SRAM block height
     - 4 x 315.92 - 1.98
     - 1261.70 um
   * - Spine
     - 20 um, the east column on the tracks
     - 20.05 um
   * - SRAM block width
     - 2 x 702.83 + 20.05
     - 1425.71 um
   * - West channel
     - 90.30 um, the tiles on the tracks
     - 90.61 um
   * - Tile column
     - see Tile outline at one lane
     - 495.84 um
   * - East channel
     - 21 um for 53 wires, on the tracks
     - 21.12 um
   * - Tile offset in its row
     - 136.97 + 40 / 2 - 302.40 / 2
     - 5.77 um
   * - Channel between tiles
     - 315.92 - 302.40
     - 13.52 um
   * - South strip
     - 18 rows of 3.78 um
     - 68.04 um
   * - Core margins
     - east and west, north and south
     - 4.80 and 3.78 um

.. list-table:: Macro positions (run 39)
   :header-rows: 1

   * - Macros
     - x (um)
     - y (um)
   * - SRAM block
     - 7.68 to 1433.39
     - 71.82 to 1333.52
   * - Pair 2n, west column
     - 7.68 to 710.51
     - from 71.82 + 315.92 n
   * - Pair 2n+1, east column
     - 730.56 to 1433.39
     - from 71.82 + 315.92 n
   * - Tile n
     - 1524.00 to 2019.84
     - from 77.59 + 315.92 n

In each row the lower SRAM ends 136.97 um above the row's foot, the channel
takes the next 40 um, and the upper SRAM the 136.97 um above it.

Die outline at one lane
~~~~~~~~~~~~~~~~~~~~~~~

The core holds the two SRAM columns, the west channel, the tile column and
the east channel side by side, above the south strip. The tile column with
the strip above it is a little taller than the block, so it sets the height.

.. list-table:: Die outline
   :header-rows: 1
   :widths: 26 48 26

   * - Size
     - Derivation
     - Value
   * - Core width
     - 2.88 (margin west of the block) + 1425.71 + 90.61 + 495.84 + 21.12
     - 2036.16 um
   * - Core height
     - 68.04 + 5.77 + 3 x 315.92 + 302.40 + 25, up to whole rows
     - 357 rows, 1349.46 um
   * - Strip above tile 3
     - 1349.46 - 68.04 - 5.77 - 947.76 - 302.40
     - 25.49 um
   * - Die
     - 2036.16 + 2 x 4.80 by 1349.46 + 2 x 3.78
     - 2045.76 by 1357.02 um
   * - Die area
     - 2045.76 x 1357.02
     - 2.776 mm2
   * - Aspect ratio
     - 2045.76 / 1357.02
     - 1.51

The die lies within the outline ceiling of 3,200,000 um2 in the sign-off
configuration and takes 0.66 mm2 less than release 1.0's 3.434 mm2. The
outline is fixed at the derivative's RTL freeze at these figures.

Tile outline at one lane
~~~~~~~~~~~~~~~~~~~~~~~~

The tile's height is set by the slice's row pitch. A tile of 80 rows, 78 in
its core and a margin of one row at each end, is 302.40 um tall and leaves a
channel of 13.52 um in each row pitch of 315.92 um. The width then follows
from the area. Scan flip-flops, the clock tree, repair and the spares took
the first routed one-lane tile from 81,691 um2 of synthesis area to
98,389 um2, a growth of 1.205, and the flow sizes the core for that growth
at 68%.

.. list-table:: Tile outline at one lane
   :header-rows: 1
   :widths: 30 44 26

   * - Size
     - Derivation
     - Value
   * - Core height
     - 78 x 3.78
     - 294.84 um
   * - Routed cell area
     - synthesis area 81,691 um2 x 1.205
     - 98,438 um2
   * - Core width
     - 98,438 / 0.68 / 294.84 = 490.98 um, up to whole sites of 0.48 um
     - 491.04 um
   * - Die
     - 491.04 + 2 x 2.40 by 294.84 + 2 x 3.78
     - 495.84 by 302.40 um
   * - Die area
     - 495.84 x 302.40
     - 149,942 um2

The die lies within the tile's outline ceiling of 190,000 um2. The routed
tile of run 40 holds 98,355 um2 of cells with its 64 spares, 67.9% of its
core, within the band of 67.5 to 68.5%.

.. list-table:: Tile pins at one lane
   :header-rows: 1
   :widths: 34 18 48

   * - Pins
     - Edge, layer
     - Position
   * - ``weight_data`` (64)
     - west, Metal3
     - two tracks (0.84 um) apart, centred on the tile's middle, y = 124.74
       to 177.66 um
   * - ``sample_load``, ``sample_data`` (65)
     - west, Metal3
     - two tracks apart above the weights, y = 182.70 to 236.46 um
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``core_clk``, ``rst_n``,
       ``scan_out`` (12)
     - west, Metal3
     - two tracks apart below the weights, y = 110.46 to 119.70 um
   * - ``psum_in_valid``, ``psum_in_beam``, ``psum_in_data`` (53)
     - south, Metal4
     - two tracks (0.96 um) apart, centred at 0.70 of the width, x = 322.08
       to 372.00 um
   * - ``psum_out_valid``, ``psum_out_beam``, ``psum_out_data`` (53)
     - north, Metal4
     - each straight above its input

The weights enter at the tile's middle, where its row's channel meets it.
The tile's Metal4 straps run north to south every 160 um, and its Metal5
straps, every 60 um, are its supply pins.

Slice pins at one lane
~~~~~~~~~~~~~~~~~~~~~~

Every wide interface is on the long south edge and clocks, resets, control
and test are on the west edge, in the order written at RTL freeze. The
pins are placed as in release 1.0. ``psi`` starts two tracks east of the
core's west edge, the vector is centred below the west channel (x =
1478.70 um), and ``pso`` ends at the core's east end. The west pins are
packed at one track from the south end of the edge, inside the south strip.
Peridotite-DBF integration notes, Release 1.5: one-lane slice, gives each
group's span.

Power grid and clock at one lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the SRAMs unturned, their Metal4 supply stripes run north to south,
parallel to the top's TopMetal1 straps, so Metal5 straps cross them. The
TopMetal1 straps run north to south over the whole core in sets of a VDD
and a VSS strap, 5 um wide and 4 um apart, one set every 70 um. Over each
SRAM three sets of Metal5 straps, 4 um wide and 4 um apart, stand a third
of its height apart (a pitch of 45.66 um from 15 um). They join every SRAM
stripe below and the TopMetal1 straps above. In either orientation one VDD
strap lies over the periphery supply, within 47 um of the pin edge, and two
over the array supply. Metal5 over the SRAMs is free, because no weight
crosses them. The tiles' Metal5 straps are joined to the TopMetal1 straps
above them.

``core_clk`` is built as in release 1.0, with ``sg13g2_buf_16`` at the root
and only the larger buffers. The SRAM clock pins of each pair hang on a
buffer of their own, taken from the tree at the net whose arrival leads the
registers that capture their outputs by the flow's aim of 0.25 ns.

Top utilization at one lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's utilization is its own cell area over the rows that the tiles, the
SRAMs, their keep-outs and the cascade blockages leave free, with a routed
band of 61 to 63%.

.. list-table:: Top utilization at one lane (run 49)
   :header-rows: 1
   :widths: 44 30 26

   * - Area
     - Derivation
     - Value
   * - Core
     - 2036.16 x 1349.46
     - 2,747,716 um2
   * - SRAMs
     - 16 x 702.83 x 136.97
     - 1,540,266 um2
   * - Tiles
     - 4 x 495.84 x 302.40
     - 599,768 um2
   * - Rows cut around the macros and under the cascade
     - core less SRAMs, tiles and free rows
     - 112,492 um2
   * - Free rows
     - measured by the floorplan check
     - 495,190 um2
   * - Top's own cells, routed
     - measured by the floorplan check
     - 266,016 um2
   * - Utilization
     - 266,016 / 495,190
     - 53.7%

The rows are cut 2.40 um from every macro's east and west edges, as in
release 1.0, and 2.40 um from the SRAMs' north and south edges, where
release 1.0 kept 2.00 um. The SRAMs' pin edges now face the rows above and
below them, and the SRAM's NWell reaches 0.225 um beyond its pin edge, so the
keep-out that clears the NWell spacing of 1.8 um beside a pin edge in
release 1.0 now stands above and below. At 2.00 um the first routed slice
had two NW.b1 markers under the pin edge of the top row's SRAMs (run 40).

The routed top fills 53.7% of its free rows (48.2% when placed), below the
bands. The floorplan check lists each miss by stage, bound and figure, and
the README lists both; it is not a check of sign-off's. The channels and
strips are the widths that routing needs, and none of them is narrowed to
raise the figure, because the west channel and the south strip failed
global route at smaller widths (run 14) and the spine and the row channels
carry every net between rows. No cell is added to reach the band.

Spare cells at one lane
~~~~~~~~~~~~~~~~~~~~~~~

Each level carries release 1.3's set of spare cells (see Spare cells), in
four groups, laid in afresh on the derivative's routed databases. Every
spare's name begins with ``spare_``, every input is tied, and the spares
stand off the scan chains and the clock tree. The anchors are set in
``flow/dbf_tile_l1_spares.tcl`` and ``flow/dbf_slice_l1_spares.tcl``.

========  ======================  ================================================
Group     Tile anchor (um)        Top anchor (um)
========  ======================  ================================================
0         (63, 227)               (250, 37), beside the control block
1         (185, 76)               (1770, 37), under the tile column
2         (307, 227)              (1478, 680), in the west channel
3         (429, 76)               (355, 1343), in the strip above pair 6
========  ======================  ================================================

In the tile the groups are staggered along the core, between a quarter and
three quarters of its height. In the top the spine and the channels of the
top row have no room for a group's flip-flops, so group 3 stands in the
strip above the block at its north edge.

Verification at one lane
~~~~~~~~~~~~~~~~~~~~~~~~

Both benches follow ``LANES``. The slice bench runs the twelve runs of
release 1.4 at one lane, with a vector every 16 cycles in the workload run.
In every run at one lane it checks in every cycle that lane 1 of ``pso`` is
zero and ``pso_valid[1]`` low. The reference model writes its cases for one
lane to ``tests/cases_l1`` (``make l1-cases``), and the run ``test=cases``
compares all 16 beam groups of every vector bit for bit. In these cases
lane 1 of ``psi`` carries the complement of lane 0, which the slice must
ignore. ``make l1-cases-check`` regenerates the cases of both lane counts
and compares them with the committed ones, and ``make l1-model`` runs the
model's own tests.

The reset runs are release 1.4's, at one lane. The core reset of minimum
length in mid-traffic is applied at each of the 16 cycle offsets of a
vector, with a vector in the first cycle after it. The control reset run
also checks, in test mode with ``scan_en`` low, that the control port works
and that a one-cycle control reset clears the configuration, because test
mode bypasses the reset synchronizers.

The tile bench takes a weight port of ``LANES`` x 64 bits and partial-sum
ports of ``LANES`` x 48 bits, loops its lanes and beam steps over
``LANES``, and counts each lane's result under the beam that it carries.
Its workload run gives the tile a vector every 16 cycles and checks each of
the 16 beams once in every vector.

.. list-table:: Checks at one lane
   :header-rows: 1

   * - Check
     - Target
   * - Both benches at one and at two lanes
     - ``make l1-bench``
   * - Both benches at one lane in four states
     - ``make l1-bench-sim``
   * - Patched sources equal to release 1.4's at two lanes
     - ``make l1-equivalence-lanes2``, and ``make l1-equivalence-bad``,
       which must fail on a tile whose adder subtracts
   * - Port A enable duty, before and after the patch
     - ``make l1-sram-duty``, and ``make l1-sram-duty-bad`` for the script
   * - Floorplan and scan, stage spread, register fanout, reset query, SRAM
       clock lead, scan shift, flat timing, equivalence of the final
       netlists
     - ``make l1-checks``
   * - Bench, coverage and mutants
     - sign-off of ``dbf_tile_l1`` and ``dbf_slice_l1``

Sign-off's configuration of the slice allows lane 1 of ``pso`` as constant
outputs and lane 1 of ``psi_data`` as unread inputs, each with its reason.
Its frozen table starts from release 1.4's routed slice and keeps only the
ports and their order on each edge, so that sign-off shows that the
derivative keeps the fabric's pins in their order.

Release 1.5's figures
~~~~~~~~~~~~~~~~~~~~~

Run 40 gives the first routed build of both levels and its sign-off, run 49
the slice laid out again with the control port's fix, and run 52 that
slice with its output ports on nets of their own, SIGNOFF PASS at both
levels.

==========================  ===============  ===============
Figure                      Tile             Slice
==========================  ===============  ===============
Setup slack, slow corner    +0.303 ns        +0.465 ns
Hold slack, fast corner     +0.037 ns        +0.041 ns
Static IR drop, VDD, VSS    0.276%, 0.293%   0.148%, 0.148%
Utilization, routed         67.9%            53.7% (listed)
Die                         495.84 x 302.40  2045.76 x 1357.02
==========================  ===============  ===============

The slice's power in sustained operation, sign-off at the typical corner in
the workload window, is split by ``make l1-power-split`` beside release
1.4's. Release 1.4's split is release 1.3's on its first layout (run 28),
whose cells release 1.4 keeps, 187.28 mW in both; laid out again, both draw
186.83 mW (run 49). Sign-off counts the SRAMs at
the product of the enable duties, and the last column reads them at the
joint duty, twice the product (SRAM reads above):

==============================  ===========  ============  ============
Part                            Release 1.4  Release 1.5,  Release 1.5,
                                             sign-off      SRAMs at the
                                                           joint duty
==============================  ===========  ============  ============
SRAMs                           62.58 mW     16.07 mW      32.15 mW
Tiles, 4 of them                89.21 mW     44.81 mW      44.81 mW
Top clock tree                  6.04 mW      5.14 mW       5.14 mW
Top registers                   13.14 mW     10.07 mW      10.07 mW
Top logic and long nets         16.31 mW     4.66 mW       4.66 mW
Slice                           187.28 mW    80.73 mW      96.82 mW
==============================  ===========  ============  ============

The tile draws 11.20 mW, against 22.30 mW for the two-lane tile of releases
1.3 and 1.4.

Release 1.6: single-port SRAMs in the one-lane derivative
---------------------------------------------------------

At one lane each SRAM is read in at most every second cycle, so its second
port serves only the control port. Release 1.6 is release 1.5's function
with a weight store of eight single-port SRAMs
(``RM_IHPSG13_1P_256x64_c2_bm_bist``, 784.48 by 118.78 um), two elements
each, in place of sixteen two-port ones, and both levels are laid out
again in a smaller outline. Its levels are ``dbf_tile_sp`` and
``dbf_slice_sp``. The tile's RTL is release 1.5's, unchanged. The clocks
and modes, the port budgets, both latencies, the utilization bands, the
layers, the IR-drop shares and the slice's ports and their order are
release 1.5's, and releases 1.0 to 1.5 keep building unchanged.

The derivative's changes to the RTL and the slice bench are one patch,
``singleport/single_port.patch``, applied after release 1.5's
(``make sp-src``). It replaces the SRAM wrapper, merges each channel's
two ports into one with a waiting register, acknowledges a weight write
only after its SRAM cycle, and stops at elaboration unless ``LANES`` is 1
(``make sp-lanes2-stop``), because at two lanes the pipeline reads every
SRAM in every busy cycle.

Weight store
~~~~~~~~~~~~

SRAM m (0 to 7) holds elements 2m and 2m+1 and stands in channel m, so tile
n reads SRAMs 2n and 2n+1. The word address is release 1.5's,
``{bank, subband[3:0], pair[2:0]}``, and one 64-bit word holds both
elements' weights for the two beams of the pair:

=========  ==========================================
Bits       Content
=========  ==========================================
[15:0]     beam 2 x pair of element 2m
[31:16]    beam 2 x pair + 1 of element 2m
[47:32]    beam 2 x pair of element 2m+1
[63:48]    beam 2 x pair + 1 of element 2m+1
=========  ==========================================

One read gives a tile two elements for two beam groups, so the read
schedule, the pin registers and the half selection are release 1.5's, and
the latencies stay 7 and 14 cycles. The pipeline reads SRAM m only for the
first group of each two (``read_half`` = 0), in every second cycle of a
vector, and accepted vectors are at least 16 cycles apart. Two pipeline
reads of one SRAM are therefore never in adjacent cycles.

A control access to the weights (a write, or a read of the shadow bank)
uses the same port. When the control block issues an access to channel m,
the channel loads it into its waiting register (the access, the element's
half, the address and the data). The pipeline's read takes the port
whenever it is due, and a waiting access takes the first cycle without
one. An access issued in cycle c therefore reaches the SRAM at the end of
cycle c+1, or at the end of cycle c+2 when a pipeline read is due in cycle
c+1: it waits at most one cycle. A write drives the 32 bits of its
element's half through the bit mask (``A_BM`` high on those bits) and
keeps the other half. The SRAM's output follows every access, so the pin
registers load only in the cycle after a pipeline read, and the capture
register of a control read loads only in the cycle after that read.

The control block allows for the longest wait. It acknowledges a write
two cycles later than release 1.5 did, at the end of cycle c+3, one edge
after the latest SRAM cycle, so that a ``SWAP`` written after the
acknowledge cannot overtake the write. A read takes its word from the
channels' read chain one cycle later than in release 1.5, when the word
of the farthest channel has arrived even after a wait. The bank-busy rule
stays: a write waits while a vector in flight reads the shadow bank, for
up to the 21-cycle bank span, before it is issued.

Registers that drive SRAM pins have no asynchronous reset, and every SRAM
enable is held off while ``scan_en`` is high. The waiting register is
cleared only by the control reset. A core reset stops the pipeline's
reads, so an access waiting when it starts takes the SRAM at the next
edge, once, and a request that has crossed and waits for the core is
issued when the reset ends, as in Resets. A control reset clears the
waiting register and the request with it at its third core edge, and no
acknowledge is given. The minimum lengths (4 core cycles and 5 control
cycles) therefore still cover an access in flight: the access is carried
out once or, under a control reset, not acknowledged.

Size at the derivative's RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: First synthesis of the derivative
   :header-rows: 1

   * - Level
     - Cells (logic, buffers and inverters, ties)
     - Flip-flops
     - Area (um2)
     - Release 1.5
   * - Tile (release 1.5's RTL)
     - 5,914 (5,380, 532, 2)
     - 618
     - 81,666
     - the same
   * - Top (run 44)
     - 5,794 (4,637, 1,155, 2)
     - 2,611
     - 155,604
     - 5,685 cells, 2,611 flip-flops, 154,701 um2

The merged port keeps the flip-flop count: each channel's waiting register
takes the place of release 1.5's port B enable and address registers. A
channel holds 219 flip-flops, 64 of them pin registers and 64 capture
registers on its SRAM's outputs, so a pair channel of two SRAMs holds
about 436 flip-flops, 32,000 um2 once scanned and repaired.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tiles stand in one row above the south strip, tile 0 at the west end,
all R0. The cascade runs west to east through them: the partial sums enter
tile 0's west edge, pass from each tile's east edge to the next tile's west
edge at the same height, and leave tile 3's east edge for the rounding
stage in the strip. Each tile takes its samples on its south edge from the
feeder in the strip below and its weights on its north edge. The SRAMs
stand unturned above the tiles in two columns of two facing pairs, SRAM 2n
below, mirrored (MX) with its pins north, and SRAM 2n+1 above, R0 with its
pins south, across a pair channel that holds both channels' registers.

A pair channel opens only at its ends, so each pair's weights leave it at
the end nearer its tile and run down a vertical channel to the tile's north
edge without crossing an SRAM. Tiles 1 and 2 take the lower pairs, whose
weights leave by the spine between the columns, and tiles 0 and 3 the upper
pairs, whose weights come down the west and east channels. One tile view
serves all four tiles, so every tile has its weight pins at the west end
of its north edge. Tiles 0 and 2 meet their buses there, and tiles 1 and 3
take theirs along the channel over the tiles. The control block stands at
the west end of the south strip, and its bus climbs the west channel and
runs along the channel over the tiles to the spine. Signals are routed on
Metal2 to Metal5, so that no wire crosses an SRAM or a tile on TopMetal1.

The channels were sized from their wires at global route (run 44). The
first floorplan, with the plan's spine of 65 um, west channel of 50 um,
east channel of 25 um and pair channels of 60 um, overflowed beside the
lower SRAMs in all three vertical channels. The released one has the
sizes below, and its global route has no overflow.

.. list-table:: Floorplan sizes of the derivative
   :header-rows: 1
   :widths: 30 44 26

   * - Size
     - Derivation
     - Value
   * - Pair channel
     - two SRAMs' registers, about 436 flip-flops, at about 65%
     - 72.00 um
   * - Pair pitch
     - 2 x 118.78 + 72 + 1.98
     - 311.54 um
   * - SRAM block height
     - 2 x 311.54 - 1.98
     - 621.10 um
   * - Spine
     - 128 weight wires, the control bus, the read chain and the address
       hops, on the tracks
     - 100.16 um
   * - SRAM block width
     - 2 x 784.48 + 100.16
     - 1669.12 um
   * - West channel
     - tile 0's weights, the control bus and the read chain's return, on
       the tracks
     - 54.24 um
   * - East channel
     - tile 3's weights, and the return of the partial sums beside tile 3
     - 40.16 um
   * - Tile row
     - 4 x 396.00 + 3 x 14.40, tiles 1 and 2 either side of the spine's
       middle
     - 1627.20 um
   * - Channel over the tiles
     - the control bus and two tiles' weights, the height that the aspect
       ratio asks for
     - 58.00 um
   * - South strip
     - 18 rows of 3.78 um, release 1.5's
     - 68.04 um
   * - North strip
     - 10 um, up to whole rows
     - 12.64 um

.. list-table:: Die outline of the derivative
   :header-rows: 1
   :widths: 26 48 26

   * - Size
     - Derivation
     - Value
   * - Core width
     - 54.24 + 1669.12 + 40.16
     - 1763.52 um
   * - Core height
     - 68.04 + 378.00 + 58.00 + 621.10 + 12.64, in whole rows
     - 301 rows, 1137.78 um
   * - Die
     - 1763.52 + 2 x 4.80 by 1137.78 + 2 x 3.78
     - 1773.12 by 1145.34 um
   * - Die area
     - 1773.12 x 1145.34
     - 2.031 mm2
   * - Aspect ratio
     - 1773.12 / 1145.34
     - 1.55

The die lies within the outline ceiling of 2,050,000 um2 and the floorplan
check's aspect band of 1.45 to 1.55, and takes 0.745 mm2 less than release
1.5's. The two SRAM columns with the vertical channels fix the width, and
the height above what the parts need went to the channel over the tiles.
The outline is fixed at the derivative's RTL freeze at these figures.

.. list-table:: Macro positions (run 45)
   :header-rows: 1

   * - Macros
     - x (um)
     - y (um)
   * - SRAMs 2 and 3, tile 1's pair (west, lower)
     - 59.04 to 843.52
     - 507.82 to 817.38
   * - SRAMs 0 and 1, tile 0's pair (west, upper)
     - 59.04 to 843.52
     - 819.36 to 1128.92
   * - SRAMs 4 and 5, tile 2's pair (east, lower)
     - 943.68 to 1728.16
     - 507.82 to 817.38
   * - SRAMs 6 and 7, tile 3's pair (east, upper)
     - 943.68 to 1728.16
     - 819.36 to 1128.92
   * - Tile n
     - from 80.16 + 410.40 n, 396.00 wide
     - 71.82 to 449.82

The channels between tiles carry only the cascade and take no cells. With
cells there, the first global route failed at 256% at the channel's top end,
through which all their nets had to leave (run 44).

Tile outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile is near square. A row of four tiles with three 14 um channels may
be no wider than the SRAM block's planned 1,634 um, so a tile may be up to
397.99 um wide. The floorplan takes the fewest whole rows at which the core
width for the routed area at 68% fits that width, with release 1.5's growth
of 1.205 from synthesis to routed area.

.. list-table:: Tile outline of the derivative
   :header-rows: 1
   :widths: 30 44 26

   * - Size
     - Derivation
     - Value
   * - Routed cell area
     - 81,691 um2 x 1.205
     - 98,438 um2
   * - Core
     - 98 rows (370.44 um), width 98,438 / 0.68 / 370.44 up to the sites
     - 391.20 by 370.44 um
   * - Die
     - 391.20 + 2 x 2.40 by 370.44 + 2 x 3.78
     - 396.00 by 378.00 um
   * - Die area and aspect ratio
     - 396.00 x 378.00
     - 149,688 um2, 1.05

The die lies within the tile's outline ceiling of 175,000 um2. The routed
tile of run 45 fills 68.0% of its core.

.. list-table:: Tile pins of the derivative
   :header-rows: 1
   :widths: 34 18 48

   * - Pins
     - Edge, layer
     - Position
   * - ``psum_in_valid``, ``psum_in_beam``, ``psum_in_data`` (53)
     - west, Metal3
     - two tracks apart, centred on the tile's height, y = 167.16 to
       210.84 um
   * - ``psum_out_valid``, ``psum_out_beam``, ``psum_out_data`` (53)
     - east, Metal3
     - each at its input's height
   * - ``weight_data`` (64)
     - north, Metal4
     - two tracks apart from the west end, x = 4.80 to 65.28 um
   * - ``sample_load``, ``sample_data`` (65)
     - south, Metal4
     - x = 111.84 to 173.28 um
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``core_clk``, ``rst_n``,
       ``scan_out`` (12)
     - south, Metal4
     - x = 267.84 to 278.40 um, clear of the samples

The tile's Metal4 straps run north to south every 130 um from 72 um, so
that the north and south pins fall between them, and its Metal5 straps are
its supply pins, as in release 1.5.

Power grid, clock and spares of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is release 1.5's. Over each SRAM three sets of Metal5 straps cross
its Metal4 stripes 45 um apart from its south edge (15, 60 and 105 um), so
that in either orientation one VDD strap lies over the periphery supply,
the 38.8 um at the pin edge, and two over the array supply. They join the
TopMetal1 straps above, and the tiles' Metal5 straps are joined to the
TopMetal1 straps over them.

``core_clk`` enters on the west edge and is built as in release 1.5. The
two SRAMs of a pair share one clock buffer, hung on a tree net of its own
whose arrival leads the pair's capture registers by the flow's aim of
0.25 ns (``flow/dbf_slice_sp_cts.tcl``).

Each level carries release 1.3's set of spare cells in four groups, off the
chains and the tree, with the prefix ``spare_``. The tile's anchors are
(50, 284), (149, 95), (248, 284) and (347, 95) um, and the top's (250, 37)
and (1500, 37) in the south strip, (450, 478) in the channel over the tiles
and (1750, 1010) in the east strip beside the upper east pair, whose
channel the logic fills.

Top utilization of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed top's own cells fill 58.2% of its free rows (49.8% when placed),
below the bands of 61 to 63% and 50 to 70%. The SRAM columns and the vertical channels
fix the width, and the outline takes the least height inside the aspect
band, so the rows beside the SRAMs and in the channel over the tiles are
those that routing needs. The floorplan check lists each miss by stage,
bound and figure, no channel is narrowed and no cell is added to reach the
band.

Verification of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice bench runs release 1.5's runs at one lane on the patched RTL and
adds the run ``test=single_port``, chained after ``test=both_resets``. Built
with its probes (``tb/dbf_slice_probes.sv``), as the project's own runs
build it, it watches the pins of every SRAM in every run and asserts that no
SRAM is read by the pipeline in two adjacent cycles, that each control
access reaches its SRAM exactly once, one or two edges after it is issued,
with its address, data and bit mask, and that a write is acknowledged only
after its SRAM cycle. Sign-off's runs of the same bench may not reach inside
the slice and judge the ports alone. The run ``test=single_port`` meets
pipeline reads with control writes and reads in every slot of a vector at 16
and at 17 cycles' spacing, writes both halves of one word, swaps after a
write, and applies a core reset and then a control reset while an access
waits in its channel. The resets are tested as Resets states them: each
alone in mid-traffic with an access in the first cycle after it
(``test=core_reset`` at each of the 16 cycle offsets of a vector,
``test=ctrl_reset``, ``test=cancel``), both at their minimum lengths from a
random start state (``test=both_resets``, ``test=random``), and in each
control cycle of a transfer between the clocks (``test=core_reset`` and
``test=ctrl_reset`` for a weight write, a weight read and ``SWAP``). The
tile bench runs at one lane as in release 1.5.

.. list-table:: Checks of the derivative
   :header-rows: 1

   * - Check
     - Target
   * - The slice bench at one lane, and in four states
     - ``make sp-bench``, ``make sp-bench-sim``
   * - A stop at elaboration at two lanes
     - ``make sp-lanes2-stop``
   * - SRAM enable duty
     - ``make sp-sram-duty``, and ``make sp-sram-duty-bad`` for the write
       columns
   * - Floorplan and scan, stage spread, register fanout, reset query, SRAM
       clock lead, scan shift, flat timing, equivalence of the final
       netlists
     - ``make sp-checks``
   * - Bench, coverage and mutants
     - sign-off of ``dbf_tile_sp`` and ``dbf_slice_sp``

Sign-off's frozen start is release 1.5's routed slice without its nets and
its two-port SRAMs (``make sp-frozen-start``), keeping its ports and their
order. Sign-off's frozen check reads no start without a cell, so the start
keeps the tiles and the standard cells, whose masters are among release
1.6's views.

Release 1.6's figures
~~~~~~~~~~~~~~~~~~~~~

Run 45 gives the first routed build of both levels and its sign-off, run 49
the slice laid out again with the control port's fix, and run 52 that
slice with its output ports on nets of their own.

==========================  ===============  ===============
Figure                      Tile             Slice
==========================  ===============  ===============
Setup slack, slow corner    +0.263 ns        +0.581 ns
Setup slack, typ and fast   +0.501, +0.644   +1.991, +2.604
Hold slack, fast corner     +0.055 ns        +0.071 ns
Static IR drop              0.219%           0.163%
Utilization, routed         68.0%            58.2% (listed)
Die                         396.00 x 378.00  1773.12 x 1145.34
==========================  ===============  ===============

The SRAMs' enables in the workload run, measured by ``make sp-sram-duty``
over the traffic window and averaged over the eight SRAMs, are:

=====================================  ========
Enable                                 Duty
=====================================  ========
``A_MEN``                              0.5042
``A_REN``                              0.4997
``A_MEN`` and ``A_REN`` together       0.4997
``A_WEN``, with ``A_MEN``              0.0045
Product of ``A_MEN`` and ``A_REN``     0.2519
=====================================  ========

The writes are the bench's control writes during traffic. Sign-off counts
the reads at the product of the enables' duties, as in release 1.5, so the
last column reads the SRAMs at the joint duty, 0.4997 / 0.2519 = 1.98 times
sign-off's figure (see SRAM reads). The slice's power in sustained
operation, sign-off at the typical corner in the workload window, split by
``make sp-power-split`` beside release 1.5's:

==============================  ============  ============  ============
Part                            Release 1.5,  Release 1.6,  Release 1.6,
                                sign-off      sign-off      SRAMs at the
                                                            joint duty
==============================  ============  ============  ============
SRAMs                           16.07 mW      15.59 mW      30.93 mW
Tiles, 4 of them                44.81 mW      45.19 mW      45.19 mW
Top clock tree                  5.14 mW       5.12 mW       5.12 mW
Top registers                   10.07 mW      9.95 mW       9.95 mW
Top logic and long nets         4.66 mW       8.83 mW       8.83 mW
Slice                           80.73 mW      84.68 mW      100.02 mW
==============================  ============  ============  ============

Release 1.5 reads 96.82 mW with its SRAMs at the joint duty. Eight
single-port SRAMs draw about as much as sixteen two-port ones for the same
reads, and the top's logic and long nets draw 4.2 mW more, because the
weights now run about 1 mm from the pair channels down to the tiles and
each write bit drives both halves of a 784 um SRAM edge.

Measured figures
----------------

The outlines, the utilizations, the pin positions and the clock tree figures
of the floorplan are measured on the routed layouts of run 14. The tile's
68% and the top's 61 to 63% are checked on every routed layout, and the die
is held to the die-area goal of 3,450,000 um2 in the sign-off configuration.
