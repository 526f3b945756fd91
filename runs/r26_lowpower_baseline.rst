Run 26: the power baseline in sustained operation
=================================================

Release 1.3 must bring the slice's power in sustained operation at least 5%
below release 1.1's on the same measure. Two faults of the first plan decide
how that baseline is taken (Peridotite-DBF design review, section "Release
1.3: a low-power build at 150 MHz"). By R22, a whole sign-off run of release
1.0's tile would become the newest report on that GDS and change the
recorded power of releases 1.0 and 1.1, so the baseline comes from partial
power runs in folders of their own. By R23, the slice's workload run loads a
bank for about half its length with no vector in flight, so the baseline and
release 1.3 are measured in the bench's traffic window alone
(``steady_start_ns`` to ``steady_end_ns``). This run measures release 1.0's
tile and release 1.1's slice that way, before any change, and splits the
power by class and unit so that the recovery can be taken in order of the
table.

Commands
--------

The tile is counted by the ``test=workload`` run that release 1.3 adds to the
tile bench: a vector every 8 cycles, random samples and weights, a partial
sum in every busy cycle and no reset. The slice configuration names that
run's report::

   signoff run -j 4 signoff/dbf_tile_lp.toml -D tile=build/dbf_tile --only power \
       --out build/signoff/dbf_tile_lp.baseline
   signoff run -j 8 signoff/dbf_slice_lp.toml -D slice=build/dbf_slice_eco -D tile_views=build/dbf_tile \
       -D tile_report=build/signoff/dbf_tile_lp.baseline/report.json --only power \
       --out build/signoff/dbf_slice_lp.baseline

.. code-block:: text

   PASS  power        3 of 3 items passed, 45 s
           note: activity is counted from 123 to 16122 ns of the run's 16255
   figures: power_mw=22.472
   PASS  power        4 of 4 items passed, 91 s
           note: activity is counted from 328087 to 663165 ns of the run's 664145
           note: the power of dbf_tile is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=99.603

A partial run does not add the tiles' own reports, as the second note says,
so 99.603 mW is the top alone (the 16 SRAMs and the top's cells). The slice's
baseline adds four times the tile, as a whole run adds each tile's report:
99.603 + 4 x 22.472 = 189.49 mW.

``scripts/power_classes.tcl`` then timed each level's routed database in the
router with the run folder's typical parasitics and activity, and wrote a
table of every instance with its unit, class, area and the power of a
register's clock pin alone (``build/lowpower/power/baseline_tile.tsv`` and
``baseline_slice.tsv``). ``scripts/power_signoff_classes.py`` joins that
table with sign-off's power of every instance, which it takes as the
authority::

   scripts/power_signoff_classes.py build/signoff/dbf_tile_lp.baseline/power/instances.tsv \
       build/lowpower/power/baseline_tile.tsv --reference-mw 22.472 --title "dbf_tile baseline"
   scripts/power_signoff_classes.py build/signoff/dbf_slice_lp.baseline/power/instances.tsv \
       build/lowpower/power/baseline_slice.tsv --partition dbf_tile=22.472 --reference-mw 189.49 \
       --title "dbf_slice baseline"

Figures
-------

==========================  ================  ==========================
Figure, typical corner      Tile, sustained   Slice top, sustained window
==========================  ================  ==========================
Power                       22.472 mW         99.603 mW
Internal, switching         14.18, 8.29 mW    84.27, 15.33 mW
Clock tree                  2.24 mW           7.23 mW
Sequential                  12.06 mW          13.26 mW
Combinational               8.17 mW           16.53 mW
SRAM macros                 none              62.583 mW
Window                      123 to 16,122 ns  328,087 to 663,165 ns
==========================  ================  ==========================

Release 1.1 on both measures
----------------------------

Release 1.1's released figure is 90.08 mW (``runs/signoff.csv``,
``dbf_slice_eco`` 90.0771). It averages the whole workload run, and it counts
each tile by the first run of the tile's own bench (12.4267 mW, release
1.0's), in which vectors come 8 to 40 cycles apart with resets between them.
The top's share of it was taken apart by a partial power run of release
1.1's configuration, which gives the top 40.37 mW over the whole run.

=================================  ======================  ======================
Part                               Released, whole run     Sustained window
=================================  ======================  ======================
Four tiles                         49.71 (4 x 12.43)       89.89 (4 x 22.47)
SRAM macros                        16.22                   62.58
Top clock tree                     6.13                    7.23
Top registers                      9.59                    13.26
Top logic and long nets            8.43                    16.53
Slice, mW                          90.08                   189.49
=================================  ======================  ======================

The two measures differ by a factor of 2.1 for two reasons. The window
leaves out the bank load, which spends about half the run with every SRAM
read port idle and the pipeline empty. The tile's sustained run is busy in
every cycle, against vectors 8 to 40 cycles apart in the first bench run, so
each tile rises from 12.43 to 22.47 mW.

The SRAMs rise more than the window alone explains. Port A's enables
(``A_MEN`` and ``A_REN``) are high for 50.4% of the whole run and 99.9% of
the window, a ratio of 1.98, but the SRAMs' power rises by 3.86 times, close
to the square of that ratio (3.93). That fits a power condition on both
enables whose duties sign-off multiplies as if they were independent, so the
released figure likely reads the SRAMs at about half their average power.
This was not traced further. In the window both enables are high in every
busy cycle, so the baseline does not depend on it.

Release 1.3's target is 95% of 189.49 mW, which is 180.0 mW, a saving of
9.5 mW. It stands as the goal on ``power_mw`` in
``signoff/dbf_slice_lp.toml``.

Power by class and unit
-----------------------

The script's classes are the router's: clock tree cells (buffers, inverters
and clock gates reached from the clock ports), registers, logic, cells that
drive a net longer than 150 um (long nets), and macros. Sign-off gives one
total per register, so the script splits it into ``register_clock`` and
``register_data`` by the share of the register's clock pin in the router's
reading of the same register. The router reads flip-flop internal power lower
than sign-off (registers 9.10 against 12.06 mW in the tile), but reads the
clock tree, logic and long nets within 0.08 mW of sign-off in the tile and
within 0.002 mW in the top. Fill cells, which carry 0 W, are left out, and the
antenna diodes are counted as their own class at 0.000001 mW.

Tile, 22.472 mW:

.. code-block:: text

   ==============  ======  =====  =========  ==========  ==========
   Class           mW      Share  Router mW  Cells       Area (um2)
   ==============  ======  =====  =========  ==========  ==========
   clock_tree      2.243   10.0%  2.242      304         2,798
   register_clock  4.665   20.8%  3.506      1160        73,697
   register_data   7.396   32.9%  5.598      with clock  with clock
   logic           7.275   32.4%  7.197      11447       107,003
   long_net        0.893   4.0%   0.894      366         3,050
   antenna         0.000   0.0%   not read   303         not read
   total           22.472  100%   19.437     13580       186,548
   ==============  ======  =====  =========  ==========  ==========

   ==============  ==========  ==============  =============  =====  ========  =======  ======
   Unit            clock_tree  register_clock  register_data  logic  long_net  antenna  Total
   ==============  ==========  ==============  =============  =====  ========  =======  ======
   g_lane[]        0.902       3.622           5.631          2.761  0.315     0.000    13.231
   weights         0.131       0.534           0.923          2.121  0.272     0.000    3.982
   samples         0.008       0.034           0.083          1.772  0.057     0.000    1.955
   g_psum[]        0.098       0.428           0.709          0.340  0.154     0.000    1.729
   g_stage_gate[]  0.821       0.000           0.000          0.000  0.000     0.000    0.821
   ports           0.000       0.000           0.000          0.257  0.077     0.000    0.333
   u_weight_gate   0.160       0.000           0.000          0.001  0.002     0.000    0.163
   u_output_gate   0.093       0.000           0.000          0.000  0.000     0.000    0.093
   beam_pipe       0.008       0.018           0.021          0.004  0.010     0.000    0.062
   stage_valid     0.007       0.017           0.007          0.018  0.003     0.000    0.051
   groups_left     0.000       0.013           0.020          0.002  0.001     0.000    0.036
   u_sample_gate   0.012       0.000           0.000          0.000  0.002     0.000    0.015
   antenna         0.000       0.000           0.000          0.000  0.000     0.000    0.000
   unnamed         0.000       0.000           0.000          0.000  0.000     0.000    0.000
   ==============  ==========  ==============  =============  =====  ========  =======  ======

Slice, 189.49 mW, with each tile as one ``partition`` at 22.472 mW. A top
cell that synthesis or repair named without a hierarchy takes the unit of a
load, else of a driver, so the ``u_tile0`` to ``u_tile3`` rows hold the
top's buffers and repeaters on the buses of that tile, and the ``sram`` row
the top's cells at the SRAM pins.

.. code-block:: text

   ==============  =======  =====  =========  ==========  ==========
   Class           mW       Share  Router mW  Cells       Area (um2)
   ==============  =======  =====  =========  ==========  ==========
   clock_tree      7.231    3.8%   7.230      873         16,433
   register_clock  7.431    3.9%   4.668      2727        175,184
   register_data   5.825    3.1%   4.409      with clock  with clock
   logic           3.041    1.6%   3.040      12525       109,091
   long_net        13.491   7.1%   13.491     6023        87,627
   macro           62.583   33.0%  62.583     16          1,540,266
   partition       89.888   47.4%  0.387      4           1,138,108
   antenna         0.000    0.0%   not read   432         not read
   total           189.491  100%   95.807     22600       3,066,709
   ==============  =======  =====  =========  ==========  ==========

   ===================  ==========  ==============  =============  =====  ========  ======  =========  =======  ======
   Unit                 clock_tree  register_clock  register_data  logic  long_net  macro   partition  antenna  Total
   ===================  ==========  ==============  =============  =====  ========  ======  =========  =======  ======
   sram                 0.172       0.000           0.000          0.066  0.195     62.583  0.000      0.000    63.016
   u_tile3              0.025       0.000           0.000          0.321  2.042     0.000   22.472     0.000    24.859
   u_tile0              0.031       0.000           0.000          0.266  1.586     0.000   22.472     0.000    24.356
   u_tile1              0.031       0.000           0.000          0.141  0.818     0.000   22.472     0.000    23.461
   u_tile2              0.025       0.000           0.000          0.115  0.689     0.000   22.472     0.000    23.300
   g_channel[]          4.095       4.648           3.392          0.697  3.495     0.000   0.000      0.000    16.327
   u_psum_output        0.478       0.977           1.270          0.754  1.452     0.000   0.000      0.000    4.930
   ports                1.178       0.000           0.000          0.398  1.806     0.000   0.000      0.000    3.382
   u_psum_input         0.264       0.624           0.827          0.076  1.208     0.000   0.000      0.000    2.999
   u_feeder             0.515       0.310           0.299          0.165  0.177     0.000   0.000      0.000    1.467
   u_ctrl_core          0.314       0.750           0.019          0.035  0.021     0.000   0.000      0.000    1.138
   u_ctrl_port          0.083       0.094           0.017          0.006  0.003     0.000   0.000      0.000    0.203
   u_config_reset_sync  0.011       0.013           0.000          0.000  0.000     0.000   0.000      0.000    0.024
   u_core_reset_sync    0.008       0.013           0.000          0.000  0.000     0.000   0.000      0.000    0.021
   u_ctrl_reset_sync    0.003       0.004           0.000          0.000  0.000     0.000   0.000      0.000    0.007
   antenna              0.000       0.000           0.000          0.000  0.000     0.000   0.000      0.000    0.000
   ===================  ==========  ==============  =============  =====  ========  ======  =========  =======  ======

With the tiles taken apart, the slice's 189.49 mW is 62.58 mW in the SRAMs
(33.0%), 35.41 mW in register data (18.7%), 32.14 mW in logic (17.0%),
26.09 mW in register clock pins (13.8%), 17.06 mW in long nets (9.0%) and
16.20 mW in the clock trees (8.6%). In the tile the product lanes take
13.23 mW, and in the top the long nets (13.49 mW) and the pair channels
(16.33 mW) lead.

Saving per um2
--------------

The first recovery trial on the tile (sizing down on paths with slack, then
clock leaves) resized 259 cells and removed 555 um2. The router's table of
that database, with the baseline's activity and parasitics
(``build/lowpower/power/trial1_tile.tsv``), reads 19.279 against 19.437 mW,
0.16 mW or 0.8% less. Compared instance by instance with the baseline table
(the 64 spares, 958 um2 at 0.00001 mW, left out), the saving falls by class
as follows.

================================  =======  ==========  ==========================
Class                             Resized  Area (um2)  Saving (mW)
================================  =======  ==========  ==========================
Clock tree (96 of 242 leaves)     96       -181.5      0.092 (0.51 per 1,000 um2)
Logic and long nets               145      -341.1      0.037 (0.11 per 1,000 um2)
Registers (sdfrbpq_2 to _1)       18       -32.7       0.029 (0.88 per 1,000 um2)
Tile                              259      -555.3      0.158 (0.29 per 1,000 um2)
================================  =======  ==========  ==========================

The router reads the clock tree, logic and long nets as sign-off does, so
those rates should hold in sign-off's figures. It reads flip-flops lower, so
sign-off's saving on the 18 registers is likely larger. They were all of the
tile's ``sg13g2_sdfrbpq_2``, so the tile has no more of them to size down.

Without those registers the trial's rate is 0.25 mW per 1,000 um2, so the
tile's budget of about 1,650 um2 gives about 0.41 mW a tile, 1.6 mW for four.
No trial has run on the top, so its figures are the
tile's rates applied to it. The top holds 1,107 ``sg13g2_sdfrbpq_2``, which
would give about 1.8 mW in about 2,000 um2 if all had the slack to go down a
size, and the remaining 8,100 um2 of its budget give 0.9 mW at the logic rate
to 4.1 mW at the clock tree rate. Sizing down is therefore estimated at 4.3
to 7.5 mW against the 9.5 mW needed. The rest must come from the other
candidates of the plan: clock gates at branch roots and fewer tree levels,
the weight buses across the top, and register banks that load an unchanged
value.

The check on a bad input
------------------------

The script fails on an instance of sign-off's table that the router's table
lacks, on a master that differs between them, on a line it cannot parse, on
an empty or missing table, and on a total that misses the reference by more
than 0.01 mW. Only fill, decap and tap cells at 0 W may be missing, and
antenna diodes are counted on their own. With one instance name changed in a
copy of the tile's router table
(``sed '2s/^_10400_/_10400_renamed_/'``) it stops:

.. code-block:: text

   power_signoff_classes: dbf_tile, one name changed: 24097 instances from sign-off, 13277 from the router
   power_signoff_classes: _10400_ (sg13g2_nor4_1, 0.000106 uW in sign-off) is not in build/lowpower/power_doc/bad_renamed_tile.tsv

with exit status 1. A truncated line, a power that is not a number, an empty
file, a header alone, a missing file, the trial's table against the
baseline's sign-off table (``_10407_`` is ``sg13g2_nand2_2`` in one and
``sg13g2_nand2_1`` in the other), a reference of 22.0 mW and a fill cell given
1 uW also fail.

Not run
-------

- The sign-off power runs are the two above. No whole sign-off run was made
  on release 1.0's tile or release 1.1's slice, and the cover of R22 (whole
  runs of ``dbf_slice`` and ``dbf_slice_eco`` with their recorded power
  unchanged) is not part of this run.
- The four tiles in the slice are counted as four copies of the tile's
  sustained run. Each tile's own activity inside the slice was not measured.
- The split of a register's power between its clock pin and its data rests
  on the router's reading, since sign-off gives one total per instance.
- The saving per um2 comes from the router's reading of one trial on the
  tile, with the baseline's activity and parasitics rather than the trial's
  own extraction. The top's rates are the tile's, applied without a trial.
- Glitch power is left out, as sign-off's note says.
