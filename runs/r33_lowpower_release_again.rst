Run 33: a second make signoff from a clean clone, and release 1.3's release runs
================================================================================

Run 31's ``make signoff`` did not build release 1.3's patched sources, so
release 1.3's two configurations ran again only after the fix (commit
3e7bee8), and a whole ``make signoff`` after that fix was left undone. This
run is that ``make signoff``, on another machine, from a clean clone of
commit 4f807d4 (the first commit after 3e7bee8 that changes no build file),
with ``build/`` empty::

   git clone /work/main /var/cache/dbf-release
   make signoff SIGNOFF_CORES=8 TOOL_THREADS=8

It took 8,617 s (143 minutes), with the partial power run and the toggle
dump of run 32 beside it for part of the time. Its exit status was 0, and
``build/signoff/signoff.log`` closes with:

.. code-block:: text

   SIGNOFF PASS dbf_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS dbf_slice: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS dbf_slice_eco: 31 passed; not applicable: lock, rebuilt, faults
   SIGNOFF PASS dbf_tile_167: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
   SIGNOFF PASS dbf_slice_167: 31 passed; not applicable: lock, rebuilt, faults
   SIGNOFF PASS dbf_tile_lp: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
   SIGNOFF OPEN dbf_slice_lp (not signed off): 30 passed; open: goals; not applicable: lock, rebuilt, faults

(``lock`` is not applicable in a clone whose parent folder holds no lock;
the release runs below compare it.)

==================  ===============  ==========  ==========  ==============
Configuration       Verdict          Setup (ns)  Hold (ns)   Power (mW)
==================  ===============  ==========  ==========  ==============
``dbf_tile``        SIGNOFF PASS     +0.268      +0.098      12.427
``dbf_slice``       SIGNOFF PASS     +0.505      +0.052      89.414
``dbf_slice_eco``   SIGNOFF PASS     +0.218      +0.073      90.077
``dbf_tile_167``    SIGNOFF PASS     +0.071      +0.098      13.812
``dbf_slice_167``   SIGNOFF PASS     +0.087      +0.077      99.880
``dbf_tile_lp``     SIGNOFF PASS     +0.270      +0.092      22.303
``dbf_slice_lp``    SIGNOFF OPEN     +0.401      +0.045      187.28
==================  ===============  ==========  ==========  ==============

Every figure equals its recorded one (runs 15 to 17, 25 and 28), and the
``record`` check passed in every configuration, so releases 1.0 to 1.2
still pass with their recorded figures. The routed DEFs of all seven levels
are identical (``md5sum`` of each ``final.def``) to those that CI built from
the same commit on this machine, and those of release 1.0's slice and
release 1.1's slice equal the hashes that run 25 recorded on the earlier
machine (``6621665d...`` and ``6b78be20...``).

Every check of the project's own passed on all four releases: 9 floorplan
and scan, 4 stage spread, 8 register fanout, 7 scan shift, 5 flat timing and
2 SRAM clock lead checks, 7 reset queries with no asynchronously reset
flip-flop at an SRAM input, 7 equivalences (EQUIVALENT), and 63 bench runs
in four states, the tile's sustained workload run included.

Release runs
------------

In the same clone, with the lock visible at the place that sign-off looks
for it, each in a folder of its own::

   signoff run -j 4 signoff/dbf_tile_lp.toml --release --out build/signoff/dbf_tile_lp.release
   signoff run -j 4 signoff/dbf_slice_lp.toml --release --out build/signoff/dbf_slice_lp.release

.. code-block:: text

   SIGNOFF PASS dbf_tile_lp: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF FAIL dbf_slice_lp (not signed off): 31 passed; failed: goals; not applicable: rebuilt, faults
   FAIL  goals        5 of 6 items passed, 0 s
           fail power_mw: 187.28 (at most 180) [open: ...]

The tile's release run passes (599 s). The slice's fails on its power goal
alone (1,268 s): every other check passes, the lock included, and the
``record`` check matches run 28's figures. Release 1.3's tile is signed
off; its slice is not, and its hand-off views stay marked as not signed off.

The flow's output-port pessimism
--------------------------------

``make lp-port-budget`` (commit 826ba6f), run on the same commit's routed
tile of release 1.3, times the worst output path at the slow corner on the
flow's slow extraction three ways:

.. code-block:: text

   port_budget: constraints read before the wires, wires not read: mean clock arrival 0.600 ns
               7.035 ^ g_lane[1].u_lane.g_element[1].u_cmul.real_by_imag[11]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
               0.315   slack (MET)
   port_budget: constraints read before the wires, wires read after: mean clock arrival 0.931 ns
               7.301 ^ g_lane[1].u_lane.g_element[1].u_cmul.real_by_imag[11]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
               0.117   slack (MET)
   port_budget: constraints read again after the wires: mean clock arrival 0.931 ns
               7.350 ^ g_lane[0].u_lane.g_element[0].u_cmul.real_by_imag[8]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
               0.166   slack (MET)

The flow's sessions read the constraints before the extracted wires, so the
register that the output budget counts from is chosen on unextracted clock
arrivals, and after the recovery it arrives 0.30 ns before the mean once the
wires are read. That explains 0.049 ns of the 0.153 ns between the flow
(+0.117 ns) and sign-off (+0.270 ns); the other 0.104 ns was not traced.
The flow's sessions were not changed, since they err on the safe side and a
change would rebuild release 1.3.

Not run
-------

- A third clean ``make signoff`` after the commits of runs 32 and 33:
  they change no source, constraint, layout stage, setting or sign-off
  configuration, only the documents, the pending row's reason and two
  make targets that build nothing of the layouts (``lp-toggles`` and
  ``lp-port-budget``) and one bad-input case (``lp-toggles-bad``).
