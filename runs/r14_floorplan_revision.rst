Run 14: the revised floorplan, from the tile to the routed slice
================================================================

The floorplan moved from one row of SRAM pairs over a row of tiles (2.17:1)
to an SRAM block in the west and a tile column in the east. Each step below
was judged at placement or global route first, with the congestion report,
the worst paths and the layout picture, and only then routed. Every layout
ran with 8 threads. Figures are the router's timer at the slow corner
(setup) and the fast corner (hold) unless a line says otherwise.

Tile
----

The first tile of the new shape was 860 um wide and 86 rows tall (67.6%
routed). At global route its outputs missed setup by 0.045 ns:

.. code-block:: text

   0.12    0.45 ^ clkbuf_leaf_0_core_clk/X (sg13g2_buf_8)
   0.17    0.62 ^ u_output_gate.u_cell/GCLK (sg13g2_slgcp_1)
   ...
   0.00    1.61 ^ psum_out_data[68] (out)
  -0.05   slack (VIOLATED)

The tree builder had put a leaf buffer of its own in front of the output
bank's clock gate, the same cause as run 6. Hanging the gate on the tree's
first level helped once (+0.039 ns) and failed on the next tree, which had
no shared root buffer. The cause lay in the budget instead: the output
delay gave 0.3 ns of the next tile's 1.2 ns input budget to a 30 um channel,
and the cascade now crosses 20 um straight up. The channel keeps 0.1 ns, the
output delay is 5.566 ns, and the tile's own sign-off configuration follows.
The width came down to 855.36 um to centre the utilization:

.. list-table::
   :header-rows: 1

   * - Tile
     - Outline (um)
     - Routed cells / free core (um2)
     - Utilization
     - Setup, groute
   * - 860 wide, 0.3 ns channel
     - 860.00 x 332.64
     - 187,988 / 277,904
     - 67.6%
     - -0.045
   * - 855.36 wide, 0.1 ns channel
     - 855.36 x 332.64
     - 188,197 / 276,500
     - 68.1%
     - +0.204

Routed: setup +0.232 ns, hold +0.057 ns, stage spread 0.601 ns, largest
datapath fanout 8, overflow 0, DRC 0. The message of commit 22993cc gives
the free core of the 860 um tile (277,904 um2) with the narrower tile's
utilization; the narrower tile's free core is 276,500 um2.

Port B read chain
-----------------

The first placed slice missed setup by 0.08 ns from port B's outputs
(clock to output 5.54 ns at the slow corner) through the side select and
the load multiplexer into the chain register. The capture registers at the
pins came back (commit 7eba953), so the chain starts from a register.

The buffer counts and areas of the top, routed, before and after the read
chain (cells counted in the final DEF; areas by the floorplan check):

.. list-table::
   :header-rows: 1

   * - Top
     - Buffers
     - Inverters
     - Delay cells
     - Flip-flops
     - Own cell area (um2)
   * - 512-bit bus, first floorplan (c37f2b1)
     - 7,993
     - 227
     - 1,105
     - 2,381
     - 313,470
   * - read chain, first floorplan (7eba953, 4 threads)
     - 7,209
     - 963
     - 844
     - 2,657
     - 323,210
   * - read chain, revised floorplan (ab51502)
     - 12,001
     - 485
     - 614
     - 2,657
     - 381,273

On the same floorplan the chain saved 784 buffers (10%) and 261 delay cells,
and cost 276 flip-flops (256 chain registers, the rest their selection), so
the top grew by 9,740 um2. The plan's figure of about 9,000 buffers on the
read bus was the count for the whole top; the bus itself carried far fewer.
On the revised floorplan the top grew to 381,273 um2 for other reasons: the
weights cross the SRAM block, the samples climb the column, ``psi`` crosses
the south strip and the partial sums return down the east channel. The
control bench's registers run reads every SRAM in both banks and passes.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Die (um)
     - Aspect
     - Result
     - Cause and fix
   * - A: west channel 60 um, south strip 16 rows
     - 2277.12 x 1485.54
     - 1.53
     - global route fails, up to 178% near (1382, 72) um
     - 701 nets cross into the feeder's corner and 260 sample wires climb
       the west channel; channel 90 um, strip 18 rows, west margin 2.88 um
   * - B: as routed
     - 2300.16 x 1493.10
     - 1.54
     - overflow 0; setup -3.14 ns at CTS, -0.25 ns at groute
     - the tree took 20 levels and 3.3 ns; trunks of buf_4 and up (11
       levels, 1.9 ns), and scan_en and test_mode into ctrl_clk get their
       six periods under the crossing limit
   * - C: routed, tile channels blocked, 2-row keep-outs
     - 2300.16 x 1493.10
     - 1.54
     - 64.8% (379,224 / 585,044 um2)
     - over 63%; cells allowed in the tile channels outside the cascade
   * - D: 19 rows
     - 2300.16 x 1496.88
     - 1.54
     - 64.6% (383,428 / 593,703 um2)
     - keep-outs above and below macros cut to one row (2.00 um)
   * - E: 19 rows, one-row keep-outs
     - 2300.16 x 1496.88
     - 1.54
     - 60.0% (379,739 / 632,564 um2)
     - under 61%; strip back to 17 rows
   * - F: 17 rows
     - 2300.16 x 1489.32
     - 1.54
     - 63.4% (390,189 / 615,247 um2)
     - the top grew 10,000 um2 in the narrower strip; 18 rows
   * - G: 18 rows
     - 2300.16 x 1493.10
     - 1.54
     - 61.1% (381,273 / 623,906 um2)
     - kept

The routed top's cell area moves by about 10,000 um2 between these steps,
which is 1.6% of utilization, so 61.1% stands near the edge of the band.

The routed slice G (commit ab51502, the same layout after the ECO stage
at d5915a1): setup +0.552 ns slow, hold +0.049 ns fast, router DRC 0,
antenna violations 0. The floorplan check:

.. code-block:: text

   die_um 2300.16 x 1493.10
   aspect_ratio 1.54
   cell_area_um2 381273
   free_core_um2 623906
   utilization_pct 61.1
   sram_channels_um 50.00 50.00 50.00 50.00 50.00 50.00 50.00 50.00
   tile_channels_um 20.16 20.16 20.16
   west_channel_um 90.30
   east_channel_um 40.32
   north_strip_um 26.46
   south_strip_um 68.04
   west_pins_um 4.20 to 48.30
   FLOORPLAN PASS

Global route of G: overflow 0 everywhere. Gcell edges over the capacity
that the layer adjustments leave, with free tracks beyond it, counted by
region from ``6_1_groute_congestion.rpt``: west channel 383 (at most 4
tracks over), south strip 94, SRAM block 35, east channel 29, tile column
21, and none above tile 3 or along the west edge.

SRAM clock lead
---------------

The tree hangs each pair's SRAM clock pins on the register tree through a
buffer of their own, aimed 0.25 ns ahead of the mean clock arrival at the
registers that capture the SRAMs' outputs. ``make dbf_slice-sram-clock``
on the routed slice G, slow corner, extracted wires:

.. code-block:: text

   pair 0  lead 0.332 ns   pair 4  lead 0.364 ns
   pair 1  lead 0.578 ns   pair 5  lead 0.597 ns
   pair 2  lead 0.309 ns   pair 6  lead 0.410 ns
   pair 3  lead 0.293 ns   pair 7  lead 0.583 ns
   sram_clock_lead: 32 of 32 SRAM clock pins meet the lead of 0.25 ns

Not run here: sign-off (run 15).
