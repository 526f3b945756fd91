Run 8: slice crossing fix and outline
=====================================

Two changes were judged on the routed slice, in this order.

Reset crossing (commit 7301a65). The crossings check of run 5 failed because
timing repair had rebuilt the reset synchronizer's bypass multiplexer:

.. code-block:: text

   sg13g2_nand2_1 remap14803 (.A(u_core_reset_sync.u_sync.second_stage), .B(port_net5943));   port_net5943 = buffered core_rst_n
   sg13g2_inv_1   remap16019 (.A(net14590));
   sg13g2_nor2_2  remap16020 (.A(net15648), .B(_01526_));                                    _01526_ = bypass output

The new term ``second_stage & core_rst_n`` is logically redundant but is not
blocked by ``test_mode`` = 0, so the raw reset reached 239 flip-flop and
clock-gate inputs. The bypass is now a library multiplexer cell
(``u_bypass``), marked dont_touch in the floorplan. On the next routed slice:

.. code-block:: text

   PASS  crossings    7 of 7 items passed

Outline (commit e943e07). With a middle strip of 10 rows the top's own cells
filled 69.6% of the free core (322,519 of 463,374 um2), against the planned
62%. The cells stand mostly in the SRAM channels (217,000 um2 of them, about
75% of the channels' rows), whose 50 um width the floorplan fixes, so the
extra rows go to the middle strip, where the port B bus and the clock trunk
run. Routed results by middle-strip rows (cell area moves by a few percent
from draw to draw, mostly in setup-repair buffers):

.. list-table::
   :header-rows: 1

   * - Rows
     - Cell area (um2)
     - Free core (um2)
     - Utilization
     - Setup, router (ns)
   * - 10
     - 322,519
     - 463,374
     - 69.6%
     - +0.365
   * - 16
     - 308,098
     - 523,255
     - 58.9%
     - +0.406
   * - 13
     - 315,185
     - 493,314
     - 63.9%
     - +0.311
   * - 14
     - 320,813
     - 503,295
     - 63.7%
     - +0.288
   * - 15, buffer at the pins
     - 317,065
     - 513,275
     - 61.8%
     - -0.031
   * - 15, buffer beside the tree net
     - 313,470
     - 513,275
     - 61.1%
     - +0.338

Two faults of the SRAM clock hook-up showed on the way. At 16 rows the pair
at the east end found no ungated tree net arriving early enough within
200 um of its pins; the nearest one stood 252 um away, on the trunk below.
The reach is now 400 um, the trunk's distance. At 15 rows the slice then
missed setup on the SRAM read paths:

.. code-block:: text

   0.65    2.31 ^ clkbuf_10_15_0_core_clk/X (sg13g2_buf_1)
   0.35    2.66 ^ sram_clock_713587/X (sg13g2_buf_8)
   5.57    8.23 ^ g_channel[7].u_channel.u_ram_east.u_sram/A_DOUT[0]
          -0.03   slack (VIOLATED)

The SRAM clock buffer stood at the pins, so a 1x tree buffer drove the
300 um wire up to it. It now stands beside the tree net's driver and drives
the wire itself. After the tree the SRAM clock pins arrive at 1.686 to
2.317 ns against 2.29 to 2.30 ns at their capture registers, so the lead
that the flow aims at (0.25 ns) is not met for every SRAM; the routed slack
of those read paths is positive, and setup is +0.338 ns.

Final outline: die 2711.04 by 1247.40 um (3.382 mm2, 2.17:1), tiles
621.84 by 449.82 um (0.2797 mm2 each), top utilization 61.1% routed, tile
69.0%.
