Peridotite-DBF design review
============================

The findings came from reading the plan against the requirements: R1 to R12
from the first plan, S1 to S3 from a second reading of the revised plan, and
R13 to R15 from a reading of the revised floorplan, which replaces the SRAM
row of R1 with a block of SRAMs beside a column of tiles, R16 and R17
from a reading of the plan for release 1.1, which adds the ``SATURATED``
register by a functional ECO on release 1.0's routed slice, and R18 to R21
from a reading of the plan for release 1.2, release 1.1 closed at 6.0 ns in
the same outline, R22 to R26 from a reading of the plan for release 1.3,
a low-power build of release 1.1 at 150 MHz in the same slot, R27 to R32
from a reading of the plan for release 1.4, a swap cancel added to release
1.3's routed slice by a metal-only ECO on its spare cells, and R33 to R37
from a reading of the plan for release 1.5, release 1.4's function with one
beam lane per tile, built afresh at both levels in a smaller outline with
the SRAMs unturned, and R38 to R40 from a reading of the plan for release
1.6, release 1.5's function with eight single-port SRAMs, laid out again at
both levels in a smaller outline. Bench runs are runs
of ``dbf_slice_tb`` selected by the ``+test`` plusarg. All named runs pass on
the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With the SRAMs in two towers of full die height, the area beside each
       tower stayed empty, and the top's cells filled only 22 to 26% of its
       free core against 62%.
     - high
     - The SRAMs stand in one row of eight facing pairs along the north
       edge, turned R90 and R270, with the tiles in one row below.
     - ``make dbf_slice-checks`` and ``dbf_slice-checks-routed``: the
       top's own cells fill 61.1% of its free rows when routed (commit
       e943e07).
   * - R2
     - A weight write whose request rose just before a core reset was
       refused on the control side but still crossed and was written, and
       its late acknowledge then completed the next request.
     - high
     - The core's reset state is decided once, when a request starts, a
       request that has crossed is never cut short, and each reset has a
       minimum length that covers the handshake.
     - ``+test=core_reset``, ``+test=ctrl_reset`` and
       ``+test=both_resets``: each reset at its minimum length in every
       control cycle of a write and a read, with the word read back and the
       next request checked. ``+test=core_reset`` also moves ``ctrl_clk``
       onto the core edges at three core periods and starts a ``CTRL``
       write while the last handshake is still returning, back to back or
       one cycle after ``ctl_req`` drops: with ``core_rst_n`` falling 1 to
       5 ns after its start it must take effect without ``ctl_err``, and
       with the core more than 3 control cycles in reset at its start and
       ``core_rst_n`` rising 1 to 5 ns later it must be refused in its
       first cycle without effect.
   * - R3
     - Latencies of 6 and 12 counted between edges are 7 and 13 cycles
       between the port cycles, so a neighbour aligned to 6 added pair k-1's
       upstream sum to pair k.
     - medium
     - Latencies are counted between the edges that sample the ports (7 and
       14), and the downstream lag of 7 cycles is stated.
     - ``+test=workload`` (latencies measured as 7 and 14, no alignment
       error with ``psi`` at the stated lag) and ``+test=align``.
   * - R4
     - A register added at placement, for example at a tile boundary, moved
       one tile's partial sum a cycle against its local sum.
     - medium
     - Every offset derives from the per-stage latency constants in the RTL
       package, and the external latencies are fixed at RTL freeze. A
       register on the cascade between tiles is ``CASCADE_LATENCY``, and the
       tile skew counts it. A tile that would load its samples after the
       next vector may have replaced them takes a copy made at the last edge
       before that (built only for such a schedule); the feeder refuses at
       elaboration a skew that outlasts the copy too (``make
       bench-stage-bad``).
     - ``make bench-stage``: the whole suite on a copy of the package with
       one constant changed, the bench given the edges of the new stage
       table. ``PRODUCT_LATENCY`` 3, ``LANE_SUM_LATENCY`` 2 and
       ``PIN_LATENCY`` 2 pass all twelve runs (latencies 7 and 15),
       ``CASCADE_LATENCY`` 1, a register at each tile boundary, passes them
       with latencies 10 and 17, and ``PSUM_ADD_LATENCY`` 2 with 11 and 18.
   * - R5
     - The read address for pair 0 had to be registered at edge 0, the same
       edge at which the feeder first captures the subband and the bank.
     - medium
     - The address register in the pair channel loads at edge 1, which adds
       one cycle and makes the latencies 7 and 14.
     - ``+test=swap`` and ``+test=cases`` (the ``mixed`` case: subbands
       back to back across the swap).
   * - R6
     - A core reset falling 0.2 ns after a port B write edge cleared the
       write address inside the SRAM's 0.85 ns address hold.
     - medium
     - No flip-flop in the design has an asynchronous reset (see S1).
     - ``make reset-query``: the synthesized netlists of both levels hold no
       flip-flop with an asynchronous clear or preset (tile 1,160, slice
       2,381 flip-flops).
   * - R7
     - A core reset alone on the last slice cleared ``LAST`` and the active
       bank, so the next vector read bank 0 and left unrounded.
     - medium
     - The configuration is reset only by the control reset, synchronized
       into the core domain.
     - ``+test=core_reset``: ``LAST``, bank 1 and ``RUN`` kept over a core
       reset alone, and the next vector exact.
   * - R8
     - With ``LANES`` = 1 a vector 8 cycles after the last one reloaded the
       sample registers while beams 8 to 15 still needed them.
     - medium
     - The least spacing of accepted vectors is 16 / ``LANES`` cycles, and
       the schedule runs over 16 / ``LANES`` beam groups.
     - ``make bench-lanes1``: ``+test=overrun`` sends vectors 8 and 16
       cycles apart and sees one drop and exact beams.
   * - R9
     - Scan flip-flops, the clock tree and repair add 15 to 20%, so a tile
       sized at 68% of its synthesis area reaches 78 to 82% once routed.
     - medium
     - The outline is sized from the routed area (synthesis area x 1.15 to
       1.20, over 0.68) and fixed at RTL freeze.
     - ``make dbf_tile-checks-routed``: the routed tile fills 69.0% of its
       core.
   * - R10
     - A ``LAST`` write landing mid-vector split its beams between plain and
       rounded, and a ``CTRL`` read-modify-write racing a frame sync armed a
       second swap.
     - low
     - ``FIRST`` and ``LAST`` are captured with each accepted vector, and
       ``SWAP`` is a command bit in its own register that reads 0.
     - ``+test=modes`` (``CTRL`` written at each core-cycle offset of a
       vector) and ``+test=swap`` (read-modify-write racing a frame sync).
   * - R11
     - Slices armed together see the arm 2 to 3 core cycles later while the
       sync reaches them 7 cycles apart, so one slice can swap a frame late.
     - low
     - A frame-sync counter and the frame of the last swap are readable, and
       the interface states how to arm a chain safely.
     - ``+test=swap``: arming at each offset from -25 to +5 cycles around a
       sync, with the first vector on the new bank printed.
   * - R12
     - With the control flip-flops on their own chain, 16 tile chains and
       about 2,000 top flip-flops on seven ports gave chains of 1,275
       flip-flops beside much shorter ones.
     - low
     - Seven balanced core chains mix whole tile chains with top
       flip-flops, and one chain takes the control domain.
     - ``make dbf_slice-scan-shift``: seven core chains of 989 and 990
       flip-flops and a control chain of 92.
   * - S1
     - An asynchronous core reset clears the vector accept term without
       timing, so the bank and pending state and the SRAM pin registers,
       which it feeds and which a core reset keeps, can load a partial value.
     - high
     - Both resets are synchronized for assertion as well as release and
       act as synchronous resets.
     - ``+test=core_reset``: a core reset at each offset from -9 to +2
       cycles around a swapping sync vector leaves either the swap done and
       ``PENDING`` clear, or no swap and ``PENDING`` set. A zero-delay
       simulation cannot show the untimed reset edge itself; with a
       synchronous reset that edge no longer exists.
   * - S2
     - A core reset between the core's execution of ``SWAP`` and its
       acknowledge cleared the core side of the handshake, so the held
       request ran a second time.
     - medium
     - The core side of the handshake is reset only by the synchronized
       control reset, so an executed request is acknowledged and never
       executed again.
     - ``+test=core_reset``: a core reset at minimum length in each control
       cycle of a ``SWAP``, and the bank swapped exactly once.
   * - S3
     - Vectors accepted while the configuration was still in reset gave
       wrong results that left marked valid.
     - high
     - A run flag ``RUN``, cleared by the control reset and kept through a
       core reset, ignores vectors until an armed swap takes effect at a
       frame sync.
     - ``+test=ctrl_reset``: vectors after a control reset alone in
       mid-traffic are ignored until the next swap, and vectors in flight
       finish.
   * - R13
     - With every tile's sample pins on its east edge, the 3 x 65 sample wires
       and the 102 returning partial-sum wires shared one 40 um channel east
       of the tile column, 297 wires on about 140 usable vertical tracks.
     - high
     - The tiles' sample pins are on their west edge, and the sample buses
       climb a channel between the SRAM block and the column, so the east
       channel carries only the returning partial sums. The west channel is
       90 um, because at 60 um the global router overflowed it by up to 178%.
     - Run 14: global-route overflow of zero in both channels of the routed
       slice. ``make dbf_slice-checks``: the floorplan check measures the
       west channel at 90.30 um and the east channel at 40.32 um.
   * - R14
     - Four tiles about 330 um tall with channels of 30 um between them left
       8 um above tile 3, so its 102 outputs had to turn east on about 38
       horizontal tracks of Metal3 and Metal5.
     - high
     - A strip of at least 25 um lies above the tile column, paid for by
       channels of 20.16 um between the tiles.
     - Run 14: global-route overflow of zero above tile 3. ``make
       dbf_slice-checks``: the floorplan check measures the strip at
       26.46 um.
   * - R15
     - The 106 west pins at the frozen pitch of 1.68 um spanned 176 um beside a
       south strip about 70 um tall, so most of them faced the back of the
       lowest SRAM. The 512-bit port B read bus still ran about 2.5 mm from
       the farthest SRAM to the control block, through the same corner.
     - medium
     - The west pins are packed at one track (0.42 um) from the south end of
       the edge, all inside the south strip. Port B read words pass along the
       pair channels, so that 32 bits reach the control block.
     - Run 14: on the first floorplan the read chain took the top from 7,993
       to 7,209 buffers and from 313,470 to 323,210 um2 of cells, and the
       revised slice routes with no overflow along the west edge.
       ``+test=registers``: every SRAM read back in both banks.
   * - R16
     - The patch changes the next state of the control core's response
       registers, so the copied cones leave the old driving gates without a
       load, and removing them breaks the sign-off frozen table's
       ``placement`` keep, which counts a removed start cell as a failure.
     - high
     - ``placement`` is kept, and every removed cell is listed under the
       table's ``except``. ``scripts/eco_frozen.py`` writes the list from
       the ECO's change report in every run, and the configuration includes
       it. The clock tree is not kept, because it gains sinks.
     - Run 16: the frozen check passes with 321 removed cells listed, 1,003
       added, none moved or resized (``signoff/dbf_slice_eco.toml``).
   * - R17
     - The chains are filled west to east, so the new flip-flops would all
       join the westernmost core chain, past the floorplan check's spread of
       2.
     - medium
     - The ECO appends the new flip-flops at the chains' ends, each to the
       shortest chain in turn, and release 1.1 is held to every check of
       the project's own.
     - Run 16: ``make eco-checks-routed`` and ``make eco-scan-shift`` give
       core chains of 1,040, 1,040 and five of 1,039 (release 1.0: 1,030,
       1,030 and five of 1,029), all 7,367 flip-flops on chains.
   * - R18
     - The tile's cascade budgets charge the clock uncertainty twice: the
       upstream tile delivers ``psum_out`` 0.9 ns after the clock, while the
       downstream input budget of 1.2 ns assumes 1.1 ns plus 0.1 ns of
       channel. At 6.0 ns the released tile's adder path gives
       6.0 - 0.2 - 1.2 - 4.765 = -0.166 ns, though the hop timed flat passes.
     - high
     - The grade's input budget is 0.9 + 0.1 = 1.0 ns, and the output is
       held to deliver by 0.9 ns with the uncertainty taken there
       (``constraints/dbf_tile_167_func.sdc``). The tile's reuse is judged
       flat as well.
     - Run 18: the released tile's adder path at 6.0 ns reads -0.17 ns
       with 1.2 ns and +0.03 ns with 1.0 ns. ``make grade-flat-timing``:
       tile to tile +0.347 ns setup and +0.349 ns hold, top to tile
       +0.169 ns and +0.292 ns. Sign-off of ``dbf_tile_167`` (run 24).
   * - R19
     - The fixed outline leaves about 1,200 um2 of cells in a tile (68.06%
       against 68.5%) and 2,400 um2 in the top (62.6% against 63%), and a
       fresh top moved by about 10,000 um2 between trials.
     - high
     - The grade's flow reads sign-off's Liberty files, the top is built
       afresh only if its first placed run lands within the band, and both
       levels close by sizing and clock placement rather than buffering.
     - Run 19: the fresh top placed at 57.8% and reached 69.7% at global
       route, so the top is a timing ECO. Runs 20 and 23: the tile grew by
       58 um2 to 68.1% and the top by 167 um2 to 62.6%, no cell added
       (``make grade-checks-routed``).
   * - R20
     - The reset into release 1.1's flag registers, 241 um from their
       logic, is +0.218 ns at 6.666 ns and -0.448 ns at 6.0 ns, with no
       remedy planned.
     - medium
     - Planned: the flags beside the rounding stage, or a local reset
       register by patch. The first was tried (run 22) and dropped, because
       the moved registers stretched their scan and scan-enable nets and end
       a scan chain that sign-off times in functional mode. Kept: the
       repair on sign-off's parasitics sizes the repeaters of the path.
     - Run 23 and the grade's sign-off: the class passes at +0.116 ns
       setup. The core reset runs of the bench pass at 6.0 ns
       (``+test=core_reset``, ``+test=both_resets``).
   * - R21
     - The stage-spread check keeps its 2.0 ns limit, 30% of 6.666 ns, so a
       spread of 1.9 ns would pass it and break the requirement at 6.0 ns.
     - medium
     - The grade's tile settings set the limit to 0.3 x 6.0 = 1.8 ns
       (``flow/dbf_tile_167.tcl``), and the check prints its limit.
     - ``make grade-tile-checks``: 0.588 ns on the placed tile and
       0.622 ns on the grade's final tile, limit 1.800 ns. ``make
       grade-bad-inputs``: a placed tile with the product registers clocked
       0.75 ns late (``tests/cases/spread_grade.sdc``) has a spread of
       1.862 ns, which fails at 1.8 ns and passes release 1.0's 2.0 ns
       (1.936 ns with release 1.0's settings).
   * - R22
     - A whole sign-off run of the baseline tile, release 1.0's final GDS,
       becomes the newest report on that GDS, which ``dbf_slice`` and
       ``dbf_slice_eco`` also read, and changes their recorded power.
     - high
     - The baseline is measured by partial power runs in folders of their
       own, and ``signoff/dbf_slice_lp.toml`` names the tile report that it
       reads (release 1.3's tile run).
     - Run 26: both baseline runs used ``--only power`` with their own
       ``--out``. Run 31: in a clean ``make signoff`` after the baseline,
       ``dbf_slice`` and ``dbf_slice_eco`` keep their recorded power (89.41
       and 90.08 mW, the ``record`` check passes); run 33 gives the same
       in a second clean ``make signoff``.
   * - R23
     - The slice's workload run loads a bank for about half its length with
       no vector in flight, and sign-off averages the whole run, so the
       SRAMs and the top count at about half load and a branch stopped
       outside traffic counts as a saving.
     - high
     - Release 1.3's slice configuration sets its power window to the
       bench's ``steady_start_ns`` and ``steady_end_ns``, the tile is counted
       by a workload run at the slice's sustained rate, the target is
       restated from that baseline, and the documents say what each
       release's figure was measured on.
     - Run 26: release 1.1 gives 90.08 mW over the whole run and 189.49 mW
       in sustained operation; the goal on ``power_mw`` in
       ``signoff/dbf_slice_lp.toml`` is 180.0 mW.
   * - R24
     - The tile's routed band leaves about 1,650 um2 of recovery at 68.1%,
       and only the sample gate closes in sustained operation, so the tiles
       have little inside the band.
     - high
     - Each level's recovery stops at its band's floor
       (``flow/lowpower_recover.tcl`` gives back the cells nearest the setup
       floor first), the spares are sized by the fix they serve, the target
       is 5%, and a miss of the target is listed, not of the band.
     - Run 28: the tile recovered 543 um2 (68.41% with spares to 68.21%),
       the top 10,790 um2 (62.78% to 61.05%); ``make lp-checks-routed``
       passes both bands.
   * - R25
     - Spare flip-flops off the chains fail the scan check, and a later fix
       that uses one needs a clock leaf with a free load.
     - medium
     - Spares carry the prefix ``spare_``, every input tied, off the chains
       and the tree, with a spare clock cell beside each group's
       flip-flops; the floorplan and scan check exempts the prefix alone
       from its chain rule and prints the spare count.
     - ``make lp-checks-routed``: 64 spare cells and 8 spare flip-flops at
       each level, chains as released. ``make lp-bad-inputs``: a spare
       flip-flop renamed out of the prefix fails the check. Equivalence,
       LVS and the frozen check pass with the spares in (run 28).
   * - R26
     - Comparing the ECO with a fresh top at placement counts the fresh
       top's missing clock tree and hold repair as a saving.
     - medium
     - The two are compared at global route after the tree and hold repair,
       with the same wires and activity, and the routed band decides.
     - Run 29: the fresh top reached 68.6% at global route and 98.42 mW
       against the ECO's 61.05% and 93.31 mW; release 1.3 is the ECO.
   * - R27
     - A new ``ID`` value does not fit the spare group beside the control
       block next to the cancel, and the other groups lie 1.2 to 1.8 mm away,
       about 1 ns each way at the slow corner on paths from the request
       address.
     - high
     - ``ID`` stays as it is. The mapping is worked out on release 1.3's
       routed netlist before routing, with each tapped net and each changed
       path's slack, and the fallbacks are taken in order: the group at
       (250, 37) alone, then a second group with its buffers as repeaters and
       Via3 and Metal4 released, then new cells, with the release no longer
       metal-only.
     - Run 35: group 0 alone takes the cancel on eight spares, every changed
       path keeps +0.91 ns on the estimate. Run 36: +0.391 ns at the pending
       flag in sign-off; the frozen check keeps base layers and the clock
       tree.
   * - R28
     - A cancel that loses the race to a sync vector completes without
       ``ctl_err``, and the word written next goes to the other bank.
     - medium
     - The interface document says how to read the outcome after a cancel
       (``STATUS.BANK``, ``PENDING``, ``SWAP_FRAME``), gives the chain
       procedure, and words the weight write by the bank that ``STATUS``
       shows inactive.
     - Run ``test=cancel``: a cancel at every offset from 6 cycles before to
       64 cycles after a sync vector, both outcomes seen (34 swaps made, 37
       withdrawn) and checked against the model, and a weight write after
       each outcome.
   * - R29
     - The held masks conflict with tie nets routed up to TopMetal1 and with
       ECO routing that redraws a touched net and moves its neighbours, and
       the slice's fast-corner hold margin is +0.045 ns with no cell to add.
     - medium
     - A given-up net with wire in the held layers is cut at the spare's
       pin and keeps the rest; the changed nets are routed in a session in
       which every other net is held as special wiring, and a tapped net
       with wire in the held layers gets its branch as a net of its own,
       joined to its kept wire.
     - Run 36: the frozen check finds 0 changes in Via3 and above, base
       layers and clock tree, and 17 rerouted nets, the changed ones; fast
       hold stays +0.045 ns. Group 0's ties lie in Metal2 and Metal3 alone
       and are routed again there.
   * - R30
     - Metal4 as a fallback cannot connect while Via3 is held.
     - low
     - Via3 and Metal4 are released together in that fallback, and both are
       then listed as changed.
     - Not needed: group 0 alone fitted (run 35), so Via3 and Metal4 stay
       held in ``signoff/dbf_slice_cancel.toml``.
   * - R31
     - A long Metal2 run to a remote spare's input breaks the antenna rule,
       and a spare buffer at that end does not help.
     - low
     - The ECO's route may cure an antenna by metal bridges alone, which
       hop a long run up to Metal3 near the gate, and adds no cell; the
       antenna check after the route and sign-off's must find none.
     - Run 36: 0 antenna violations after the route and in sign-off's
       antenna check.
   * - R32
     - The low byte of ``ID`` is no register-map revision, since release 1.1
       kept it.
     - low
     - ``ID`` stays 0x44424601, and software finds the cancel by its
       outcome: releases 1.0 to 1.3 leave ``PENDING`` set after a cancel.
       The interface document says so.
     - Run ``test=cancel`` reads ``PENDING`` and ``ID`` after a cancel.
   * - R33
     - The derivative's west channel and south strip were planned at the
       widths that failed global route at 178% in run 14, where 701 nets
       enter the feeder's corner and 260 sample wires climb the channel,
       and its row channels open only at their ends, since the unturned
       SRAMs obstruct Metal1 to Metal3, so the port B bus, the read chain
       and about 100 nets at each row boundary had no vertical path.
     - high
     - The west channel and the south strip keep release 1.0's routed
       widths (90.30 um and 18 rows), all four sample buses are counted in
       the channel, and a spine of about 20 um between the SRAM columns
       carries the nets between rows and the clock branch.
     - Run 39: the derivative's global route at these widths (90.61 um,
       18 rows and a spine of 20.05 um on the tracks) has no overflow, and
       its congestion picture shows at most 2 and 3 in the south strip and
       the west channel. ``make l1-checks-routed``: the floorplan check at the routed
       outline (run 40), which measures the block, the spine, the channels
       and both strips against the layout settings.
   * - R34
     - At the widths that route, the top's own cells fill only 51 to 58%
       of its free rows, and the plan's lever for the band of 61 to 63% was
       to narrow those same channels.
     - high
     - The free rows are derived at the routed widths, the tile channels
       are set by the row pitch (13.52 um), the east channel is sized for
       one lane's 53 return wires (21.12 um), no channel that routing sized
       is narrowed and no cell is added, and a routed top below 61% is
       listed with its figure.
     - ``make l1-checks-routed`` on the routed derivative (run 49): the
       top's own cells fill 53.7% of 495,190 um2 of free rows, listed as a
       miss at that figure.
   * - R35
     - The tile bench stopped at once unless ``LANES`` was 2, drove a
       128-bit weight port and expected both lanes' valids, so the one-lane
       tile could not pass its bench, coverage, mutants or power window,
       and the slice bench had no model cases at one lane.
     - high
     - The derivative's patch makes the tile bench follow ``LANES`` (weight
       port of ``LANES`` x 64 bits, partial sums of ``LANES`` x 48 bits,
       lanes and beam steps looped over ``LANES``, the guard removed) and
       adds the model's cases at one lane (``tests/cases_l1``). Both benches
       pass at one and two lanes before the tile is synthesized.
     - Run 40: sign-off's bench, coverage and mutants on ``dbf_tile_l1``
       and ``dbf_slice_l1``. ``make l1-bench``, which runs both benches at
       one lane and at two on the patched sources.
   * - R36
     - At one lane the top registered all 96 bits of ``psi`` and drove lane
       1 about 1.8 mm across the south strip into tile 0, which never read
       it (48 flip-flops, about 3,000 um2, and their repeaters), and the
       tiles carried lane 1 as zeros up the column.
     - low
     - Lane 1 of ``psi`` is kept out of the pipeline, lane 1 of ``pso`` is
       driven to zero with its valid low, and the tile's partial-sum ports
       are ``LANES`` x 48 bits wide. The slice's ports stay, because the
       bus is the chip's.
     - ``make l1-equivalence-lanes2``: the patched sources at two lanes are
       equivalent to release 1.4's, tile and slice. The slice bench at one
       lane checks lane 1 of ``pso`` at zero with its valid low in every
       cycle of every run. Run 38: the top loses the 48 flip-flops.
   * - R37
     - The tile estimate ignored run 1's one-lane synthesis, which removed
       45% of the tile, not 40%, so the routed tile would fill the planned
       312 by 551 um tile to about 63%, outside the band of 67.5 to 68.5%.
     - low
     - The estimate starts from run 1 (about 6,300 cells, about 152,000 um2
       of outline, a tile about 490 um wide), the tile's cell and outline
       ceilings follow it, and the outline is derived from the first
       synthesis at one lane and the first routed tile's growth.
     - Run 38: 5,914 cells and 81,666 um2 against the estimate of about
       6,300 cells.
       ``make l1-checks-routed``: the routed tile fills 67.9% of its core
       (run 40).
   * - R38
     - Tiles 1 and 2 both take their weights down the spine, which below
       the lower pair channels carries 128 weight wires with the control
       bus, the read chain, the address hops and the clock, and no vertical
       route exists over the SRAMs. The plan's spine of about 20 um had
       room for about 83 tracks, the east channel for tile 3's 64 wires was
       denser than release 1.5's most crowded region, and the control bus
       had no route past the tile row.
     - high
     - The spine, the west and east channels and the channel over the tiles
       are sized from every wire that each carries, judged at global route
       with the congestion picture by region before any detailed route. The
       control bus climbs the west channel and runs along the channel over
       the tiles. Signals stay below TopMetal1, so that no wire crosses an
       SRAM or a tile.
     - Run 44: at the plan's 65, 50 and 25 um the global route overflowed
       in all three vertical channels beside the lower SRAMs, and with
       TopMetal1 open repair buffered about 9,800 nets. At 100.16, 54.24
       and 40.16 um, with signals on Metal2 to Metal5 and no cells between
       the tiles, it has no overflow, and the congestion picture is
       committed. ``make sp-checks-routed`` measures every channel against
       the settings.
   * - R39
     - The plan's outline did not add up: its own parts gave a height of
       about 1,076 um, not 1,060, and with R38's wider channels a 1.5:1
       outline left the top at about 48%. The two SRAM columns fix the
       width, so height added for the ratio is empty rows.
     - medium
     - The outline is derived from its parts at the derivative's RTL
       freeze and takes the least height inside the floorplan check's band
       of 1.45 to 1.55, given to the pair channels and the channel over the
       tiles. The top's utilization that follows is stated and listed as a
       miss; no cell is added and no routed channel narrowed for the band.
     - Peridotite-DBF specification, Release 1.6: the derivation of the
       1773.12 by 1145.34 um outline (aspect 1.55, 2.031 mm2) from the
       first synthesis (run 44) and the placed trial. ``make
       sp-checks-routed``: the routed top fills 58.2% of its free rows,
       listed as a miss at that figure (run 49).
   * - R40
     - The slice's frozen start is release 1.5's routed slice, whose sixteen
       two-port SRAMs and whose nets to their second ports and to release
       1.5's tile pins are not among release 1.6's views, so it cannot be
       read as it stands.
     - low
     - The start is built by a make target (``make sp-frozen-start``)
       without the nets, since the ports and their order need only the die
       area and the pins. The plan also removed the components, but
       sign-off's frozen check reads no start without a cell (run 45), so
       the start keeps the tiles and the standard cells, whose masters are
       among release 1.6's views, and drops the two-port SRAMs.
     - Run 45: sign-off's frozen check on ``dbf_slice_sp`` keeps the ports
       and their order on each edge.
