Run 38: first synthesis of the one-lane derivative, and its patch's reasons
============================================================================

Release 1.5 is release 1.4's function with ``LANES`` = 1. Before its patch,
release 1.4's sources were synthesized at one lane with the flow's script and
sign-off's Liberty (``make l1-synth-before``, ``build/onelane/before``), and
its workload run was simulated with a value change dump to measure the SRAM
enable duty (``make l1-sram-duty``, ``build/onelane/sram_duty``). The same
steps were then run on the patched sources (``make l1-synth``, which writes
``build/dbf_tile_l1_base/1_synth.v``, and ``build/dbf_slice_l1_base``).

Findings before the patch
-------------------------

- The tile's weight port stays 128 bits wide at one lane. Synthesis drops
  the unread upper half of every word inside the tile, so the tile's cells
  hardly change, but the pins stay, and the top's channel drives all 64
  bits of each pair through the west channel into the tile column: 256 wires
  that carry nothing.
- ``dbf_psum_input`` registers all 96 bits of ``psi``, 48 flip-flops of
  them for lane 1, which no one-lane tile reads. The tile's partial-sum ports
  carry lane 1 as zeros up the column.
- Each SRAM reads a word in every busy cycle, although one word holds the
  weights of two beam groups: port A's enable duty in the workload window is
  0.9994, as at two lanes, for half the beams.

Before and after
----------------

=================================  ==================  ==================
Figure                             Before the patch    After the patch
=================================  ==================  ==================
Tile cells (logic, buffers, ties)  5,984               5,914
Tile flip-flops                    618                 618
Tile area, synthesis (um2)         82,099              81,666
Tile weight port, psum ports       128 bits, 96 bits   64 bits, 48 bits
Top cells (logic, buffers, ties)   5,746               5,685
Top flip-flops                     2,659               2,611
Top area, synthesis (um2)          157,257             154,701
Port A enable duty, window         0.9994              0.4997
Port A enable duty, whole run      0.5091              0.2546
=================================  ==================  ==================

The duty is the share of clock cycles in which both ``A_MEN`` and ``A_REN``
are high, averaged over the 16 SRAMs, in the window between the figures
``steady_start_ns`` and ``steady_end_ns`` that the workload run prints
(328,087 to 669,818 ns after the patch). Both benches send a vector every 16
cycles at one lane.

Against the estimate
--------------------

The plan estimated about 6,300 cells a tile from run 1's one-lane count. The
patched tile has 5,914, 51% of release 1.0's 11,563, and the routed tile is
sized from it (run 40). The top has 5,685 cells, more than release 1.0's
5,089, because the weight channel selects each element's half of the word at
one lane (16 multiplexers an element) and repair buffers the longer pin
register nets; the limits plan for at most 8,600.

The placed trial of each level is the flow's placement stage at the slow
corner, with the scan flip-flops swapped in and stitched, the clock gates,
5% OCV and the uncertainty: the tile met setup at +0.452 ns and the top at
+0.599 ns on the placed wires, against ideal-clock figures of -0.549 and
-1.830 ns before repair. No long path was left for the patch to fix.

What the duty does to sign-off's power
--------------------------------------

Sign-off's power check sets an activity on each pin and takes the
probability of the SRAM Liberty's read condition (``A_MEN & !A_WEN &
A_REN``) as the product of the pins' duties. ``A_MEN`` and ``A_REN`` are one
net in this design, so at a duty of 0.4997 it counts the read energy at
0.2497. The Liberty charges 26.006 pJ per read on the rise of ``A_CLK``, so
the 16 SRAMs read in every cycle draw 62.4 mW, and at half the cycles about
31.2 mW, where sign-off reports about 15.6 mW. Release 1.4's figure (62.58
mW at a duty of 0.9993) is right within 0.04 mW. The project's figures for
release 1.5's SRAMs are therefore corrected by the ratio of the joint duty
to the product, from the table that ``scripts/sram_duty.py`` writes, and
the correction is stated wherever the power is given.

Not run
-------

The trial at one lane without the patch was synthesized only; it was not
placed.
