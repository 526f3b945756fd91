Run 45: the single-port derivative's routed build and sign-off
==============================================================

Both levels of release 1.6 were built through every stage at 8 threads:
the tile (``make sp-tile sp-tile-views``) and the slice (``make
sp-slice``), each from its routed base through the spares, the ECO on the
routed database, fill, GDS and timing views, each view in a session of its
own corner. Sign-off ran on both, the tile first.

Closure
-------

The tile routed on its first floorplan, 396.00 by 378.00 um, at +0.154 ns
slow setup after global route and no router violation. The slice's
floorplan is run 44's try G. Its first clock tree stopped on a tree net
with 9 loads, because two SRAMs of a pair had each taken a buffer on the
same tree net. In ``flow/dbf_slice_sp_cts.tcl`` the two SRAMs of a pair now
share one buffer, as release 1.5's pairs did, and each pair takes a tree
net of its own. The detailed route then had no violation, and both ECO
sessions changed nothing::

   flow: 7_route_first router DRC count 0
   flow: 8_eco slow setup WNS 0.398 ns TNS 0.000 ns, hold WNS 0.225 ns TNS 0.000 ns
   flow: ECO changed nothing

The first sign-off of the slice failed only its frozen check, whose start
had been written without components: sign-off's frozen check stops with
"start.v holds no cell in dbf_slice". ``scripts/def_without_nets.py``
gained ``--drop-master``, and the start now keeps release 1.5's tiles and
standard cells and drops its sixteen two-port SRAMs. Release 1.5's own
start is written as before and is unchanged.

Before and after
----------------

==============================  ================  ================
Figure                          Tile              Slice
==============================  ================  ================
Cells placed, with spares       6,967             16,862
Setup slack, slow (ns)          +0.263            +0.424
Setup slack, typical (ns)       +0.501            +1.934
Setup slack, fast (ns)          +0.644            +2.571
Hold slack, fast (ns)           +0.055            +0.072
Static IR drop                  0.219%            0.163%
Power, typical, sustained       11.30 mW          83.92 mW
Die                             396.00 x 378.00   1773.12 x 1145.34
Utilization, routed             68.0%             56.5% (listed)
DRC, LVS, antennas              clean             clean
==============================  ================  ================

Each level's first passing run wrote its figures with ``--record``, which
``runs/signoff.csv`` holds, and the tile passed again without it::

   SIGNOFF PASS dbf_tile_sp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS dbf_slice_sp: 31 passed; not applicable: rebuilt, faults, record

Own checks
----------

``make sp-checks`` on the routed levels:

- floorplan and scan: tile 63.7% placed and 68.0% routed; slice 50.4% placed
  and 56.5% routed, a listed miss; pair channels 72.00 um, spine 100.16 um,
  tile channels 14.40 um; scan chains 155, 155, 155, 153 in the tile and 714
  to 715 and 92 in the slice, no spare on a chain;
- stage spread 0.599 ns (limit 2.0), register fanout 8 in the tile and 2 in
  the top;
- reset query: no asynchronously reset flip-flop at either level;
- SRAM clock lead 0.321 to 0.775 ns against the aim of 0.25 ns;
- scan shift through every chain of both levels;
- flat timing of the slice with its four tiles: slow setup +0.401 ns and
  hold +0.258 ns, fast setup +2.609 ns and hold +0.070 ns; by boundary,
  top to tile +0.401 ns, tile to tile +0.876 ns and tile to top +1.848 ns
  of setup at the slow corner, and +0.197 ns of hold from tile to top at
  the fast corner;
- both final netlists EQUIVALENT to the patched sources at one lane.

``make sp-sram-duty`` gives the SRAM enables of the workload run, and ``make
sp-power-split`` the slice's power by class; Peridotite-DBF specification,
Release 1.6's figures, gives both.

Not run
-------

The whole ``make signoff`` of all seven releases and the release runs are
run 47.
