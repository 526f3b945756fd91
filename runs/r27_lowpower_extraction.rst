Run 27: the flow's extraction at sign-off's corners
====================================================

Release 1.3 sizes cells down to a setup slack of +0.10 ns at the slow corner,
so its flow must read the routed wires as sign-off does. Until release 1.2
the flow extracted once at nominal values for every corner, and on release
1.1's slice that read the worst setup path 0.25 ns more kindly than sign-off.
This run compares the two extractions on release 1.1's routed slice
(``build/dbf_slice_eco/final.odb``) and release 1.0's routed tile
(``build/dbf_tile/final.odb``), and sets the factors that
``flow/extraction.tcl`` applies.

How sign-off extracts
---------------------

Sign-off reads the level's final DEF with the platform's LEFs, sets the via
resistance per cut to the kit's values (Cont 22 ohm, Via1 to Via4 20 ohm,
TopVia1 4 ohm, TopVia2 2.2 ohm), and extracts once with the kit's
``IHP_rcx_patterns.rules``, the same file as the platform's
``rcx_patterns.rules``. Each corner's SPEF is that one extraction with a
capacitance unit of its own: 1.12 pF at the slow corner, 1 pF at typical and
0.88 pF at fast. Resistance is not scaled.

What differed
-------------

The flow's databases carry 2 ohm per via cut, which the platform's wire
values set, and the flow extracted with them. Its nets had a fifth to a third
of sign-off's resistance (sum over the tile 0.19 of sign-off's typical, over
the slice 0.31). With the kit's cut resistance the sums agree within 0.5%,
and 90% of the nets above 2 fF lie within 1.3%.

The total capacitance of the two extractions agrees on the long nets (median
ratio 1.000 over the nets above 20 fF) and the flow reads the short nets a few
percent higher (sums 1.037 on the tile and 1.012 on the slice, nominal
against typical). The split into ground and coupling capacitance differs much
more (flow's coupling 1.43 to 1.83 times sign-off's), but the timer grounds
the couplings, so only the total counts. A fit of each net's capacitance to
its routed length per layer, on the slice, gave these ratios of the flow's
extraction to sign-off's:

========== ===================== ==========
Layer      Flow / sign-off        Factor set
========== ===================== ==========
Metal2     1.020                 0.98
Metal3     1.007                 0.993
Metal4     0.960                 1.04
Metal5     1.027                 0.974
TopMetal1  1.170                 0.855
========== ===================== ==========

A single capacitance factor on all layers could not hold the slice's worst
paths together: at 1.08 on the slow corner the 20 worst ends ranged from
-0.074 ns to +0.049 ns against sign-off, and at 1.12 from -0.157 ns to 0. With
the layer factors the range narrowed to -0.044 ns to +0.023 ns.

Factors chosen
--------------

``flow/lowpower_extraction.tcl`` holds the kit's cut resistance, the layer
factors above and sign-off's own corner factors (capacitance 1.12 slow, 1.0
typical, 0.88 fast, resistance 1.0). ``extract_corner`` scales the
capacitance tables of the rules in a temporary copy by the layer and corner
factors, sets the cut resistance for the extraction alone and puts the
database's values back afterwards, so estimates in the same session are
unchanged. The router's extraction offers no command that scales its result.

Agreement
---------

Slack of sign-off's worst ends at the slow corner (setup) and the fast corner
(hold), timed with sign-off's cell Liberty files and the functional
constraints, on sign-off's SPEF and on the flow's extraction before
(nominal, 2 ohm cuts) and after (``extract_corner``). Differences are the
flow's slack less sign-off's, over the 20 worst ends, in ns.

====== ====== =============== ============= ============ =============== ===============
Level  Corner Worst, sign-off Worst, before Worst, after Range before    Range after
====== ====== =============== ============= ============ =============== ===============
tile   slow   0.255           0.259         0.247        +0.001/+0.018   -0.010/-0.002
tile   fast   0.090           0.095         0.090        -0.005/+0.019   -0.002/+0.003
slice  slow   0.218           0.466         0.214        +0.023/+0.282   -0.044/+0.023
slice  fast   0.074           0.086         0.075        -0.000/+0.027   -0.001/+0.005
====== ====== =============== ============= ============ =============== ===============

The worst path of each level and corner now agrees within 0.008 ns. On the
slice at the slow corner four ends of the control read multiplexer
(``u_ctrl_core.response_rdata``) read 0.028 to 0.044 ns worse than on sign-off's
parasitics and one ``psi`` register 0.023 ns better. These paths run through
many short nets, and the difference is spread over their stages and the
launch clock path, so no layer factor removes it. The aim of 0.02 ns is
therefore met at the worst path of each level and corner, but not on every
one of the slice's 20 worst ends. The agreement check's tolerance is 0.05 ns.

The check fails on a bad input. With the factors at 1.0 and the database's
2 ohm cuts, which is the flow's extraction of releases 1.0 to 1.2, the
slice's slow corner gives:

.. code-block:: text

   extraction: u_psum_output.clipped[1]$_SDFF_PP0_/D                        0.218     0.466    +0.249 outside
   extraction: slow corner, 10 of 20 paths outside 0.050 ns, largest difference 0.282 ns
   EXTRACTION AGREEMENT FAIL

A missing sign-off SPEF also fails it.

Commands
--------

Sign-off's parasitics::

   signoff run -j 4 signoff/dbf_slice_eco.toml --only parasitics --out build/lowpower/extraction_dev/signoff_slice
   signoff run -j 4 signoff/dbf_tile.toml --only parasitics --out build/lowpower/extraction_dev/signoff_tile

The agreement at one corner runs through the layout flow's ``run_timing``
macro (``tools/tools.mk``), here the slice at the slow corner. The tile takes
``dbf_tile``, ``constraints/dbf_tile_func.sdc`` and its own database.
``FLOW_SETTINGS_EXTRA`` names a file that sets ``cell_liberty_dir`` to the
platform's Liberty folder, as release 1.2's settings do, and a file that also
sets the factors to 1.0 and clears the cut resistance gives the "before"
column::

   FLOW_SETTINGS_EXTRA=SETTINGS EXTRACTION_CORNER=slow \
   EXTRACTION_SIGNOFF_SPEF=build/lowpower/extraction_dev/signoff_slice/parasitics/slow_1p08V_125C.spef \
   $(call run_timing,dbf_slice,build/lowpower/extraction_dev/agreement,constraints/dbf_slice_func.sdc,\
       scripts/extraction_agreement.tcl,build/dbf_slice_eco/final.odb)

with ``TOOL_THREADS=4``.

The per-net ratios and the layer fit came from one-off comparisons of the
SPEF files and the final DEF, which are not kept in the project.

Not checked
-----------

- The factors were fitted on release 1.1's slice and checked on it and on
  release 1.0's tile only. Release 1.3's own databases should be checked with
  ``scripts/extraction_agreement.tcl`` once routed.
- The typical corner was not compared by timing, only by the sums of
  capacitance and resistance.
- Release 1.3's stage scripts do not call ``extract_corner`` yet.
