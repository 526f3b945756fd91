Run 18: the released layouts timed at 6.0 ns
============================================

Before any change for release 1.2, release 1.0's routed tile and release
1.1's routed slice were timed as built with the grade's constraints
(``constraints/dbf_tile_167_func.sdc``, ``constraints/dbf_slice_167_func.sdc``),
in sign-off's timing group and flat across the hierarchy, by ``make
grade-released-timing`` and ``make grade-released-flat`` at commit bd18889.
The plan's table of classes took each released slack less 0.666 ns. The
measured classes differ from it in three places: the control block's read
multiplexer, which the plan did not list, fails; the tile-to-tile hop passes
with room; and the SRAM reads still pass at 6.0 ns with release 1.1's leads.

Sign-off's timing group
-----------------------

Setup at the slow corner, functional mode. Each class is a group of
endpoints with one cause. The counts and worst slacks come from sign-off's
endpoint table (``timing/func/slow_1p08V_125C/sta.tsv``).

.. list-table::
   :header-rows: 1
   :widths: 30 8 12 50

   * - Class
     - Ends
     - Worst (ns)
     - Cause
   * - Tile: operands to partial products
     - 3
     - -0.035
     - The 8 x 8 multiplier stage of release 1.0's tile needs 5.755 ns on
       the placed tile. ``weights[1][54]`` to ``imag_by_real[14]`` is the
       worst.
   * - Slice: core reset into release 1.1's flag registers
     - 3
     - -0.448
     - The synchronized reset reaches the flag logic 3.3 ns after the
       clock through the reset tree, and a chain of eight repeaters then
       carries the flag 241 um to its register (1.64 ns).
   * - Slice: control block's read multiplexer
     - 4
     - -0.203
     - Release 1.1's copied read cone is spread over the control block's
       free rows, and the select lines run through eleven repeaters.
   * - Slice: ``psi`` port registers
     - 2
     - -0.176
     - The ``psi`` pins stand at the west end of the south edge and tile 0
       at the east. Seven repeaters take the input 2.1 ns to
       ``psi_data_q``, whose budget inside is 2.50 ns.
   * - Slice: top to tile 0 (``psum_in``)
     - 10
     - -0.112
     - Only with release 1.0's tile views. Their arcs come from the kit's
       Liberty files, and their minimum period of 6.121 ns also fails
       (-0.121 ns at all four tiles). With the grade's views, written from
       sign-off's Liberty files, the class passes at +0.141 ns and the
       minimum period is 5.696 ns.
   * - Slice: SRAM reads
     - 0
     - +0.062
     - Leads of 0.29 to 0.60 ns still cover the read, by 0.062 ns at pair
       2, whose lead is the smallest.

Hold at the fast corner passes at both levels: +0.098 ns in the tile and
+0.073 ns in the slice. Every other check of the timing group passes.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.035078 ns (at least 0), weights[1][54]$_DFF_P_/Q to
        g_lane[1].u_lane.g_element[3].u_cmul.imag_by_real[14]$_DFF_P_/D; 3 of 2326 endpoints miss
   fail setup/func/slow_1p08V_125C: -0.44812 ns (at least 0), u_core_reset_sync.u_sync.second_stage$_DFF_P_/Q
        to u_psum_output.clipped[1]$_SDFF_PP0_/D; 19 of 8032 endpoints miss, by 2.226 ns in all
   fail min_period/func/slow_1p08V_125C: -0.12089 ns (at least 0), u_tile0/core_clk; 4 of 4 endpoints miss

Tile cascade budgets
--------------------

The released tile's adder path from ``psum_in`` (4.765 ns inside) was timed
once with the released input budget of 1.2 ns and once with the grade's
1.0 ns, on sign-off's database and parasitics in a scratch session:
-0.17 ns against +0.03 ns. The outputs pass at +0.27 ns with the 0.9 ns
delivery that both splits ask for. So the released budget charged the
uncertainty twice (design review R18), and the grade's split passes on
both sides.

Flat timing
-----------

Flat timing of release 1.1's slice with release 1.0's four tiles at 6.0 ns,
with sign-off's Liberty files and the flow's nominal extraction:

=====================  ==========  =========
Boundary               Setup (ns)  Hold (ns)
=====================  ==========  =========
Whole design           -0.198      +0.086
Top to tile            +0.158      +0.292
Tile to tile           +0.347      +0.353
Tile to top            +0.560      +0.253
=====================  ==========  =========

The design's worst setup is the flag class above. The boundaries pass.

What followed
-------------

The tile class is a few tens of picoseconds: the tile is kept and closed by
a timing ECO (run 20). The slice's classes are local to a few cells each,
so the choice of run 19 is between a fresh top and a timing ECO on release
1.1's slice. Every SRAM clock pin is brought to the grade's lead of 0.45 ns
regardless, because at pair 2 the read keeps only 0.062 ns.
