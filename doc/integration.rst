Peridotite-DBF integration notes
================================

The chip holds four ``dbf_slice`` instances, chained through the fabric by
their partial sums. Each slice contains four ``dbf_tile`` instances and 16
SRAMs, routes on Metal1 to TopMetal1, and leaves TopMetal2 to you. These
notes tell you how to place, clock, reset, power and connect the slices
with the views that ``make handoff`` delivers. The ports and registers are
defined in Peridotite-DBF interface, and the structure and budgets in
Peridotite-DBF specification.

The slice measures 2300.16 by 1493.10 um, release 1.5's one-lane slice
2045.76 by 1357.02 um (see Release 1.5: one-lane slice), and release 1.6's
single-port slice 1773.12 by 1145.34 um (see Release 1.6: single-port
slice). Each release's
pin positions, the clock arrival and the supply straps stand in the figures
of the README in its hand-off folder, which is generated with the views of
the same build.

Hand-off views
--------------

``make handoff`` builds both levels from a clean checkout and writes the
views to ``build/handoff/``. It then reads every view back in the tool that
takes it and stops on a fault. ``make handoff-check`` repeats the read-back
on the folder as it stands.

Release 1.1 adds the ``SATURATED`` register and is built by ECO on the
routed slice of release 1.0, so its outline, pins, pin order and tile are
those of release 1.0. ``make handoff`` also writes its views, the same set
of files, to ``build/handoff_1_1/`` and reads them back in the same way.
``make eco-handoff-check`` repeats that read-back.

Release 1.2 is the speed grade of release 1.1 at 6.0 ns (166.7 MHz), built
by timing ECOs on the routed tile of release 1.0 and the routed slice of
release 1.1. Its function, outline, pins, pin order and latencies in cycles
are those of release 1.1, so a slice of either release fits the same slot.
``make handoff`` writes its views to ``build/handoff_1_2/``, with the timing
views, the Liberty of both levels and the constraints at 6.0 ns, and reads
them back. ``make grade-handoff-check`` repeats that read-back.

Release 1.3 is a low-power build of release 1.1 with spare cells, and
release 1.4 adds a swap cancel to it by a metal-only ECO: its slice keeps
release 1.3's cells in their places and its outline, pins and pin order,
and its tile is release 1.3's. ``make handoff`` writes their views to
``build/handoff_1_3/`` and ``build/handoff_1_4/`` and reads them back
(``make lp-handoff-check``, ``make cancel-handoff-check``). The README in
``build/handoff_1_4/`` lists the masks that changed against release 1.3, as
sign-off's frozen check states them (within Metal1, Via1, Metal2, Via2 and
Metal3, none from Via3 up), and the spares that remain in each group: 4 in
group 0 (a buf_2, the clock buffer and both flip-flops) and all 12 in each
of the other three.

Release 1.5 is the one-lane derivative, built afresh from RTL at both
levels in its own outline. ``make handoff`` also writes its views, the same
set of files with the one-lane tile's views, to ``build/handoff_1_5/`` and
reads them back. ``make l1-handoff-check`` repeats that read-back. Like
release 1.3's and 1.4's, its parasitics and timing views carry each
corner's own extraction.

==============================  =============================================================
File                            Contents
==============================  =============================================================
``dbf_slice.gds``               layout, with the tiles, the SRAMs and the cells merged in
``dbf_slice.lef``               abstract: signal pins, supply pins, obstructions
``dbf_slice_slow.lib``          timing view at 1.08 V, 125 C, functional mode
``dbf_slice_typ.lib``           timing view at 1.20 V, 25 C, functional mode
``dbf_slice_fast.lib``          timing view at 1.32 V, -40 C, functional mode
``dbf_slice.v``                 routed netlist, with the tiles and SRAMs as instances
``dbf_slice_CORNER.spef``       parasitics of the slice level, under each corner's name
``dbf_slice_func.sdc``          constraints in functional mode, self-contained
``dbf_slice_shift.sdc``         constraints in scan shift mode, self-contained
``dbf_slice_pin_order.rst``     edge, layer and position of every signal pin
``dbf_slice_feed_points.toml``  supply feed points that the IR-drop analysis assumed
``dbf_tile.*``                  the tile's layout, abstract, netlist, parasitics and timing views
``README.rst``                  what each file is, the build that made it, its estimates and
                                the figures of the floorplan
==============================  =============================================================

For timing at the chip level, use the slice's timing views. For timing
across the hierarchy, read ``dbf_slice.v`` with ``dbf_tile.v``, the slice's
parasitics at the top and the tile's parasitics under each instance
(``u_tile0`` to ``u_tile3``), because the slice's netlist and parasitics
stop at the tile boundary.

The constraint files constrain the slice on its own, as it was signed off.
Their object names are those of the slice, so prefix the instance path if
you apply them inside the chip. The port budgets count from one register of
the slice whose clock arrives nearest the mean arrival at its registers.
The files name that register, which the build finds on the routed slice,
and the README gives its arrival against the mean at each corner.

Placing the slice
-----------------

The slice is a block of the size that the README gives, placed R0 so that
its wide buses face south. All wide interfaces are on the south edge on
Metal4, in the order of dbf_slice pin order: ``psi`` at the west end, the
vector (``smp_valid``, ``smp_sync``, ``smp_subband`` and ``smp_data``) in
one run from 1228.80 to 1479.36 um, and ``pso`` at the east end. Clocks,
resets, the control port and the test ports are on the west edge on
Metal3, packed from its south end (4.20 to 48.30 um). Route ``pso`` of one slice to ``psi``
of the next along the south side of the chain. The read-back checks that
every pin of the abstract lies on the documented edge and layer in the
documented order, so a new floorplan that moves the pins keeps this
arrangement.

The abstract obstructs Metal1 to TopMetal1 over the whole outline. Reach
every signal pin from outside its edge on its own layer. TopMetal2 is free
over the slice for your signals and your supply grid, and the slice's
layout has no shape on TopMetal2 or TopVia2.

Note that the TopMetal1 obstruction also covers the slice's supply straps,
as the tile's Metal5 obstruction covers its straps inside the slice. The
router's grid generator connected the tiles through such an abstract. If
your tool treats the overlap as a blockage of the supply pins, cut the
straps out of the obstruction.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Scan shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 150 MHz (6.666 ns)
     - 25 MHz (40 ns)
     - 0.2 ns
     - 0.05 ns
   * - ``ctrl_clk``
     - 50 MHz (20 ns), asynchronous to ``core_clk``
     - 25 MHz (40 ns)
     - 0.6 ns
     - 0.05 ns

Both clocks enter at the south end of the west edge on Metal3, ``core_clk``
first and ``ctrl_clk`` two pins above it. Inside the slice ``core_clk``
spreads from that corner through the south strip, up the pair channels and
the channel west of the tile column, with about 1.9 ns of insertion delay at
the slow corner, and ``ctrl_clk`` serves only the control block at the west
end of the south strip. Every crossing between the
two clocks goes through a two-stage synchronizer or is held stable by the
control handshake, and the constraints bound it to one core period.

The port budgets count from the mean clock arrival at the slice's
registers, not from the clock pin. The slice's own tree therefore adds an
insertion delay between its clock pin and its registers, which the README
gives for each corner. Balance your tree so that the fabric's registers on
the other side of each port see the clock at the same time as the slice's
registers, which means that the slice's clock pin must be reached earlier
by that insertion delay. The timing views carry the insertion delay as
clock tree path arcs of each clock pin, so a clock tree tool that reads
them can balance it for you. If the slice's clock pin and the fabric's
registers are reached at the same time, the slice's inputs miss hold by
up to about the insertion delay.

Resets
------

Both resets are active low and asynchronous at the pins. Each is
synchronized inside the slice for assertion and release, so you may assert
and release them at any time while their clocks run. Hold each low for at
least its minimum length:

===============  =====================================================
Reset            Minimum length
===============  =====================================================
``core_rst_n``   4 ``core_clk`` cycles (26.7 ns)
``ctrl_rst_n``   5 ``ctrl_clk`` cycles (100 ns, 15 ``core_clk`` cycles)
===============  =====================================================

You may assert both together and in any order, each for at least its own
length. The constraints bound each reset input to one core period from the
pin (6.666 ns) and leave its hold unchecked in functional mode, so the
timing views have a setup arc on each reset pin and no hold arc.

A normal start takes this order:

1. Assert both resets, and release them.
2. Wait 3 ``ctrl_clk`` cycles after ``core_rst_n`` rises, because a request
   that starts while the control side still sees the core in reset is
   refused with ``ctl_err``. Its ``ctl_ack`` comes in the ``ctrl_clk`` cycle
   after its start.
3. Write ``CTRL`` (``FIRST`` and ``LAST``), then the weights of the shadow
   bank, then ``COMMAND`` with ``SWAP`` set.
4. Send vectors. The next vector with ``smp_sync`` set makes the swap and
   sets ``STATUS.RUN``.

The first edge that can accept a vector is the third edge of ``core_clk``
that samples ``core_rst_n`` high. The first edge that can take a request is
the third edge of ``ctrl_clk`` that samples ``ctrl_rst_n`` high. What each
reset alone does to a request or a vector in flight is defined in
Peridotite-DBF interface, under Resets.

Port timing
-----------

Every port is registered next to its pins. The budgets below are what the
slice leaves to the fabric outside it, counted from the mean clock arrival
at the slice's registers. The minimum delay is 0 on every port, so data
must not change before that arrival. The budgets assume a ``sg13g2_buf_4``
driving each input and 20 fF on each output, and the slice holds its pins
to a transition of 1.263 ns and a fanout of 8.

=====================================================  ========  ===============  ===============
Ports                                                  Clock     Outside          Inside
=====================================================  ========  ===============  ===============
``smp_valid``, ``smp_sync``, ``smp_subband``,          core      2.7 ns           3.77 ns
``smp_data`` (in)
``psi_valid``, ``psi_beam``, ``psi_data`` (in)         core      3.3 ns           3.17 ns
``pso_valid``, ``pso_beam``, ``pso_data`` (out)        core      3.3 ns           3.17 ns
``ctl_req``, ``ctl_we``, ``ctl_addr``, ``ctl_wdata``   ctrl      9.0 ns           10.4 ns
(in)
``ctl_ack``, ``ctl_err``, ``ctl_rdata`` (out)          ctrl      9.0 ns           10.4 ns
``scan_in[6:0]``, ``scan_out[6:0]``                    core      2.0 ns (30%)     4.47 ns
``scan_in[7]``, ``scan_out[7]``                        ctrl      6.0 ns (30%)     13.4 ns
=====================================================  ========  ===============  ===============

"Inside" is the period less the budget and the setup uncertainty, the most
that the slice may use. In scan shift mode every port, the resets
included, has 12 ns (30% of 40 ns) outside. ``scan_en`` and ``test_mode``
are held constant in each mode and have no budget.

The timing views show how much of each budget the slice actually uses.
Each functional input has a setup and a hold arc to its clock pin, and each
functional output a clock-to-output arc. The README's port timing table
gives, for each port group, its budget, its arcs and its slack on the
routed netlist and through the timing view, and the read-back fails if the
two differ by more than 0.15 ns.

No output's delay depends on the load that you put on another output: in
every release's routed netlist each output port has a net of its own, which
reaches no other output through the slice's gates, and each output's arcs
from one clock edge agree. The read-back fails on either fault. An
output's net may still feed gates inside the slice: the control port's
logic on 13 control outputs in releases 1.0 to 1.4, on 27 in release 1.6
and on 34 in release 1.5, whose scan chains also take their scan inputs
from those 34 nets and from 52 of the ``pso`` outputs' nets. Your load on
such an output slows those internal paths (within a ``ctrl_clk`` period of
20 ns, or in scan shift), which no timing view can show; sign-off timed
them at the 0.020 pF that the slice's constraints put on every output.

The timing views carry the slice's 5% on-chip variation derate in their
arcs. Give the slice instance a derate of 1.0 in your constraints, or it is
derated twice.

Chaining the slices
-------------------

Connect ``pso`` of each slice to ``psi`` of the next. Set ``FIRST`` in the
first slice and ``LAST`` in the last, whose ``pso`` then carries the
rounded beams. A partial sum takes 7 core cycles from ``psi`` to ``pso``,
and a vector takes 14 cycles from the edge that accepts it to its first
beam on ``pso``.

Each downstream slice must accept the same vector exactly 7 core cycles
after the slice before it. Feed it ``smp_valid`` and the vector 7 cycles
later, so that slice k of the chain (0 to 3) accepts the vector 7k cycles
after the first one. The rounded beams of the last slice then leave
7 x 3 + 14 = 35 cycles after the first slice accepts the vector, one beam
group a cycle. ``STATUS.ALIGN_ERROR`` in a slice that is not first shows a
wrong lag. To swap the weight banks of all four slices on the same frame,
follow Peridotite-DBF interface, under Where requests meet.

Between two slices the budgets overlap. ``pso`` leaves 3.3 ns outside, of
which the next slice's ``psi`` may use 3.17 ns inside, so the budgets alone
guarantee the wire only 6.466 - 3.17 - 3.17 = 0.13 ns. The slices use less
than their share, and the wire between them can take 0.13 ns plus the
setup slack of ``pso`` and of ``psi`` in the README's port timing table.

Release 1.2 keeps every budget outside the slice in nanoseconds, so at
6.0 ns the slice's own share inside shrinks: 3.10 ns for the samples,
2.50 ns for ``psi`` and for ``pso``, and 10.4 ns for the control port. The
budgets alone then guarantee the wire between two slices
5.8 - 2.50 - 2.50 = 0.8 ns. Chain slices of one release, or time a mixed
chain at the slower period. Release 1.5's one-lane slices chain only with
each other (see Release 1.5: one-lane slice).

Power
-----

The slice's grid ends on TopMetal1 straps of VDD and VSS that run north to
south across the whole slice. The README gives their number and positions.
There is no supply pin on any other layer.

Your TopMetal2 grid must run east to west across the slice and drop a
TopVia2 stack at each crossing with a strap of its own net. Static IR drop
was analysed with ideal sources at those crossings, assuming a strap of
each net every 75.6 um, the first VDD strap 13.6 um and the first VSS strap
51.4 um above the slice's origin. ``dbf_slice_feed_points.toml`` lists the
feed points that follow from this, and the README counts them. If your
pitch or offsets differ, run
``make dbf_slice-power-sources CHIP_STRAP_PITCH=... CHIP_STRAP_OFFSETS="VDD VSS"``
with yours and repeat the IR-drop analysis of the slice, because fewer feed
points raise the drop.

The specification splits the 3% static limit between the levels: 2.0% at
the slice level and 1.0% in each tile, with the feed points taken as ideal.
It therefore leaves no share of the 3% to your grid. Sign-off run 15 in
Peridotite-DBF, Targets and results, measured 0.296% at the slice level and
0.213% in a tile. If your cells are held to 3% from the pads, your grid down
to the feed points may take up to 3% less the 0.509% that the slice uses
now, about 2.5%. Note that this margin is what the slice leaves unused of
its own limits, not a share that the specification gives you.

Test
----

Scan has eight chains: ``scan_in[6:0]`` to ``scan_out[6:0]`` on
``core_clk``, through the tiles, and ``scan_in[7]`` to ``scan_out[7]`` on
``ctrl_clk``. The scan shift simulation of the routed slice counts 1029 or
1030 flip-flops on each core chain and 92 on the control chain. Shift with
``scan_en`` and ``test_mode`` high and both clocks at 25 MHz. The reset
synchronizers are then bypassed, so the reset pins act on the flip-flops
directly, and the SRAM enables are held off, so shifting never writes a
weight. In functional mode hold ``scan_en`` and ``test_mode`` low.

Release 1.5: one-lane slice
---------------------------

Release 1.5 is the one-lane derivative of release 1.4, for the payload's
lower-rate variant. It has release 1.4's function, registers, clocks,
resets, port budgets and latencies in cycles, and it delivers one beam a
cycle, so it takes a vector at most every 16 cycles (9.375 M vectors/s at
150 MHz). It is a new layout in a smaller slot of its own, 2045.76 by
1357.02 um (2.776 mm2) against 2300.16 by 1493.10 um for releases 1.0 to
1.4. Place it R0 like the others, with its wide buses facing south.

Its ports are those of the other releases, on the same edges and layers and
in the same order, at the positions of release 1.5's dbf_slice pin order,
which is generated from its placed slice (``make l1-pin-order``). The
hand-off build checks that the pin order in its folder equals that one.

.. list-table:: Release 1.5 slice pins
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
     - 1353.12 to 1603.68
   * - South, east end
     - ``pso_valid``, ``pso_beam``, ``pso_data`` (102)
     - Metal4, 0.96 um
     - 1943.04 to 2040.00
   * - West, from the south end
     - ``core_clk`` first, then resets, control and test (106)
     - Metal3, 0.42 um
     - 4.20 to 48.30

``psi`` and the west pins stand where they stand in releases 1.0 to 1.4.
The vector starts 124.32 um further east, and ``pso`` ends at 2040.00 um
instead of 2294.40 um.

A one-lane slice chains only with one-lane slices. Lane 1 of its ``pso``
(``pso_data[95:48]``) is zero with ``pso_valid[1]`` low in every cycle, and
its ``psi`` expects lane 1 low. ``psi_valid[1]`` is checked against the
schedule, and ``psi_data[95:48]`` is not read. A two-lane slice on either
side of it sets ``STATUS.ALIGN_ERROR`` in the slice downstream. Chain four
release 1.5 slices with the same lag of 7 cycles as the others. The rounded
beams of the last slice then leave 35 cycles after the first slice accepts
the vector, one beam a cycle, and the last beam of a vector 15 cycles after
the first. You may connect the whole bus as for the other releases, since
lane 1 carries zeros. If you leave lane 1 out of the chain, tie
``psi_valid[1]`` and ``psi_data[95:48]`` of every slice low.

The supply pins are TopMetal1 straps of VDD and VSS that run north to south
across the whole slice, a set every 70 um. The README in the hand-off folder
gives their positions and the clock's insertion delay at each corner. The
IR-drop analysis assumed the same chip grid as for the other releases, a
TopMetal2 strap of each net every 75.6 um, the first VDD strap 13.6 um and
the first VSS strap 51.4 um above the slice's origin (``make
l1-power-sources`` writes the feed points).

Release 1.6: single-port slice
------------------------------

Release 1.6 is release 1.5's one-lane function with a weight store of eight
single-port SRAMs. Its registers, clocks, resets, port budgets and
latencies in cycles are release 1.5's, and it takes a vector at most every
16 cycles. It is a new layout in a slot of its own, 1773.12 by 1145.34 um
(2.031 mm2), with 16 SRAMs' worth of weights in 8 macros. Place it R0 like
the others, with its wide buses facing south.

The control port waits longer for weights. A weight write is acknowledged
two core cycles (13.3 ns) later than in release 1.5 and a weight read one
core cycle later, because the control port's accesses take the cycles
between the tiles' reads of the same SRAM (Peridotite-DBF interface,
Weights in release 1.6). Every other request is answered as before, and an
acknowledged write is always in its SRAM, so your sequence of writes,
``SWAP`` and reads needs no change.

Its ports are those of the other releases, on the same edges and layers and
in the same order, at the positions of release 1.6's dbf_slice pin order,
which is generated from its placed slice (``make sp-pin-order``). The
hand-off build checks that the pin order in its folder equals that one.

.. list-table:: Release 1.6 slice pins
   :header-rows: 1

   * - Edge
     - Pins
     - Layer, pitch
     - Span (um)
   * - South, west end
     - ``psi_valid``, ``psi_beam``, ``psi_data`` (102)
     - Metal4, 0.96 um
     - 5.76 to 102.72
   * - South, centred on the tile row
     - ``smp_valid``, ``smp_sync``, ``smp_subband``, ``smp_data`` (262)
     - Metal4, 0.96 um
     - 768.00 to 1018.56
   * - South, east end
     - ``pso_valid``, ``pso_beam``, ``pso_data`` (102)
     - Metal4, 0.96 um
     - 1670.40 to 1767.36
   * - West, from the south end
     - ``core_clk`` first, then resets, control and test (106)
     - Metal3, 0.42 um
     - 4.20 to 48.30

``psi`` and the west pins stand where they stand in the other releases. The
vector starts at 768.00 um, and ``pso`` ends at 1767.36 um.

Like release 1.5, a release 1.6 slice has one lane and chains only with
one-lane slices, of either release, with the same lag of 7 cycles. Lane 1
of its ``pso`` is zero with ``pso_valid[1]`` low, and its ``psi`` expects
lane 1 low.

The supply pins are TopMetal1 straps of VDD and VSS that run north to south
across the whole slice, a set every 70 um. The IR-drop analysis assumed the
chip grid of the other releases (``make sp-power-sources`` writes the feed
points). Budget the SRAMs at their joint read duty, about 30.9 mW in
sustained operation, rather than at sign-off's figure for them, for the
reason given for release 1.5.

What the views leave out
------------------------

- The timing views cover functional mode only, with ``scan_en`` and
  ``test_mode`` low. Time scan shift on the netlist with its parasitics and
  ``dbf_slice_shift.sdc``.
- The kit's platform has one set of extraction rules, the nominal one. The
  parasitics are therefore the same wires under every corner's name, and
  the slow and fast timing views leave out the RC spread of those corners.
  The sign-off command times the slow corner with maximum and the fast
  corner with minimum RC, about 11% either side of nominal. The README
  marks these views as estimates.
  Release 1.3's, 1.4's and 1.5's views carry each corner's own extraction,
  at sign-off's maximum and minimum RC, so their slow and fast views include
  that spread.
- The timing views carry no port delays, loads, drivers or uncertainty,
  which you give. They also leave out the exceptions that name a
  ``-through`` or ``-to`` point, which can only make them tighter.
- The timing views hold no power data. Peridotite-DBF releases, under
  Release 1.3, gives the power at the typical corner and what each
  release's figure was measured on: releases 1.0 to 1.2 over the slice's
  whole workload run with each tile at its bench's first run, releases 1.3
  and 1.4 in sustained operation (a vector every 8 cycles). Release 1.1
  takes 90.32 mW on the first measure, and took 189.49 mW in sustained
  operation on its first layout; release 1.3 takes 186.83 mW and release
  1.4 186.83 mW. Budget
  your supply for the sustained figure. Release 1.5 is measured in sustained
  operation at its own rate, a vector every 16 cycles. Sign-off counts its
  SRAMs' reads at about half their energy, because it takes the two enables
  of port A as independent (Peridotite-DBF specification, Release 1.5:
  one-lane derivative, SRAM reads). Budget its 16 SRAMs at their joint read
  duty, about 31.2 mW in sustained operation, rather than at sign-off's
  figure for them.
- The layout holds no metal fill. Fill over the slice adds capacitance that
  the parasitics do not include.
- The abstract gives no keep-out or halo around the slice.
