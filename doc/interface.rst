Peridotite-DBF interface
========================

This page defines what you see at the ports and in the registers of the
beamformer slice ``dbf_slice``. It is the reference for the testbench and
the reference model. Sizes, floorplan and clocking are in the
specification.

Cycles are counted in rising edges of ``core_clk``. An edge "samples" an
input when the slice registers it at that edge. An output that a register
loads at edge *t* is seen by the next block at edge *t+1*, so latencies are
counted between the edges that sample the two ports.

The slice is built with ``LANES`` beam lanes per tile (2, or 1 as a
variant). A vector then takes ``G = 16 / LANES`` cycles, one beam group a
cycle. Beam group *g* carries beams ``LANES*g`` to ``LANES*g + LANES - 1``.
Releases 1.0 to 1.4 are built with two lanes. Release 1.5 is the one-lane
derivative, which delivers one beam a cycle with the same ports and
registers. Release 1.6 is release 1.5's function with single-port SRAMs,
whose control port waits up to two core cycles longer (see Weights in
release 1.6).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ctrl_clk``
     - in
     - 1
     -
     - control clock
   * - ``ctrl_rst_n``
     - in
     - 1
     - async
     - control reset, active low
   * - ``smp_valid``
     - in
     - 1
     - core
     - a sample vector is present
   * - ``smp_sync``
     - in
     - 1
     - core
     - the vector starts a frame
   * - ``smp_subband``
     - in
     - 4
     - core
     - subband of the vector
   * - ``smp_data``
     - in
     - 256
     - core
     - element *e* in ``[16e+15:16e]``, I in the low byte, signed
   * - ``psi_valid``
     - in
     - 2
     - core
     - partial sum from upstream valid, one bit per lane
   * - ``psi_beam``
     - in
     - 4
     - core
     - beam in lane 0 of ``psi_data``
   * - ``psi_data``
     - in
     - 96
     - core
     - lane *l* in ``[48l+47:48l]``, I in the low 24 bits, signed
   * - ``pso_valid``
     - out
     - 2
     - core
     - partial sum to downstream valid, one bit per lane
   * - ``pso_beam``
     - out
     - 4
     - core
     - beam in lane 0 of ``pso_data``
   * - ``pso_data``
     - out
     - 96
     - core
     - same layout as ``psi_data``
   * - ``ctl_req``
     - in
     - 1
     - ctrl
     - request
   * - ``ctl_we``
     - in
     - 1
     - ctrl
     - write (1) or read (0)
   * - ``ctl_addr``
     - in
     - 16
     - ctrl
     - word address
   * - ``ctl_wdata``
     - in
     - 32
     - ctrl
     - write data
   * - ``ctl_ack``
     - out
     - 1
     - ctrl
     - request done, high for one cycle
   * - ``ctl_err``
     - out
     - 1
     - ctrl
     - request refused, valid with ``ctl_ack``
   * - ``ctl_rdata``
     - out
     - 32
     - ctrl
     - read data, valid with ``ctl_ack``
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - shift
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - shift
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift
     - scan chain outputs, not defined in functional mode

In functional mode ``core_clk`` runs at 150 MHz (166.7 MHz in release 1.2)
and ``ctrl_clk`` at 50 MHz, each within the tolerance of its oscillator and
at any phase to the other. Other rates are not supported.

Every output other than ``scan_out`` is defined in every cycle once its
reset has acted. Data outputs are zero while their valid is low:
``pso_beam`` and ``pso_data`` are zero when ``pso_valid`` is zero, and
``ctl_err`` and ``ctl_rdata`` are zero when ``ctl_ack`` is low.
``ctl_rdata`` is also zero on the acknowledge of a write and of a refused
request.

With ``LANES`` = 1 (release 1.5) the partial-sum ports keep their widths,
because the bus is the chip's, and only lane 0 carries beams. Lane 1 of
``pso`` (``pso_data[95:48]``) is always zero and ``pso_valid[1]`` is always
low. Lane 1 of ``psi`` (``psi_data[95:48]``) is never read, and
``psi_valid[1]`` is checked against the schedule like bit 0, so it must be
low (see Alignment check).

Sample vectors
--------------

The source drives ``smp_valid`` high for one cycle with the vector, its
subband and its frame sync. An edge that samples ``smp_valid`` high sees one
of four outcomes, decided in this order:

1. Ignored while the core is in reset. Nothing is counted.
2. Ignored while the slice is not running (``STATUS.RUN`` = 0), unless the
   vector has ``smp_sync`` set and a swap is pending. Only the frame-sync
   counter counts it.
3. Dropped when it comes less than ``G`` cycles after the last accepted
   vector (edge *t* with *t* - *a* < ``G``, where *a* is the edge that
   accepted the last vector). ``DROPPED`` counts it and ``STATUS.OVERRUN``
   is set. A dropped vector does not restart the spacing.
4. Accepted otherwise. ``ACCEPTED`` counts it.

The edge that accepts a vector is edge 0 of that vector. The vector's
subband, its bank and the ``FIRST`` and ``LAST`` settings are fixed at
edge 0 and hold for all its beams, whatever the control port writes later.
After a core reset there is no last accepted vector, so the first eligible
vector is accepted.

Every vector with ``smp_sync`` set that is not ignored by rule 1 counts in
``FRAMES.SYNCS``, whether it is then ignored, dropped or accepted.

The least spacing of accepted vectors is therefore ``G`` cycles. With two
lanes that is 8 cycles, two beams a cycle and at most 18.75 M vectors/s at
150 MHz. With one lane (release 1.5) it is 16 cycles, one beam a cycle and
at most 9.375 M vectors/s, and a vector 8 cycles after the last accepted one
is dropped.

Partial sums and latency
------------------------

For a vector accepted at edge 0 and beam group *g* (0 to ``G``-1):

.. list-table::
   :header-rows: 1

   * - Event
     - Edge
   * - upstream partial sum sampled on ``psi``
     - 7 + *g*
   * - ``pso`` register loaded
     - 13 + *g*
   * - ``pso`` sampled downstream
     - 14 + *g*

The partial-sum latency is therefore 7 cycles and the vector latency 14
cycles, with one lane as with two. A downstream slice must accept the same
vector 7 cycles after this one, so that its ``psi`` sampling edge 7 + *g* is
this slice's edge 14 + *g*. With one lane *g* runs from 0 to 15, so the last
beam of a vector is sampled downstream at edge 29.

In the cycle before edge 14 + *g*, ``pso`` holds beam group *g*:

- ``pso_valid`` is ``2'b11`` (``2'b01`` with ``LANES`` = 1).
- ``pso_beam`` is ``LANES * g``.
- Lane *l* of ``pso_data`` holds beam ``LANES*g + l``. Its I and Q fields
  are the upstream fields of that lane plus the sum over the 16 elements of
  the sample times the weight, as defined below.

The slice expects the upstream ``psi`` of a vector at edge 7 + *g* with
``psi_valid`` equal to the ``pso_valid`` above and ``psi_beam`` equal to
``LANES * g``. It adds ``psi_data`` as it is, whatever ``psi_valid`` says,
unless the vector was accepted with ``FIRST`` set, in which case the
upstream sum is taken as zero. With one lane it adds lane 0 alone.

A one-lane slice therefore chains only with one-lane slices. Its ``pso``
carries one beam a group with ``pso_valid`` = ``2'b01`` and ``pso_beam`` =
*g*, which a two-lane slice downstream records in ``STATUS.ALIGN_ERROR``. A
two-lane slice upstream drives ``psi_valid`` = ``2'b11`` and ``psi_beam`` =
2 *g*, which a one-lane slice records in the same bit, and the odd beams in
lane 1 are lost.

Alignment check
~~~~~~~~~~~~~~~

``STATUS.ALIGN_ERROR`` is set at an edge where either holds:

- a beam group of a vector accepted with ``FIRST`` = 0 is due on ``psi``
  and ``psi_valid`` or ``psi_beam`` differs from the expected value;
- no such beam group is due, ``CTRL.FIRST`` is 0, and ``psi_valid`` is not
  zero.

Arithmetic
----------

A sample element is ``x = xi + j*xq`` and its weight for a beam
``w = wi + j*wq``, all signed 8-bit. The product is exact:
``pi = xi*wi - xq*wq`` and ``pq = xi*wq + xq*wi`` (17 bits). A slice adds
the 16 products of a beam to the upstream 24-bit field in two's
complement, modulo 2^24.

When the vector was accepted with ``LAST`` set, each 24-bit field *v* is
rounded before it leaves: *q* = floor(*v* / 256), *r* = *v* mod 256; *q* is
incremented when *r* > 128, or when *r* = 128 and *q* is odd (round half to
even); *q* is then saturated to the range -2048 to 2047 and placed
sign-extended in the 24-bit field. Rounding and plain mode have the same
latency.

Weights
-------

Weights live in 16 SRAMs of 256 words by 32 bits, one per element. The word
at ``{bank, subband[3:0], pair[2:0]}`` of SRAM *e* holds beam ``2*pair`` in
bits [15:0] and beam ``2*pair+1`` in bits [31:16], each with I in the low
byte and Q in the high byte.

Bank 0 is active after a control reset. The controller writes the other
bank, the shadow bank, and arms a swap. The swap takes effect at the next
accepted vector with ``smp_sync`` set: that vector and all after it read the
new active bank, the pending flag clears, and ``STATUS.RUN`` is set.
Vectors accepted before it keep the bank they were accepted with. From
release 1.4 you can withdraw a pending swap with ``CANCEL`` (see Swap
cancel).

Weights in release 1.6
~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 keeps the word address and the content of every weight as
above: a read of the shadow bank returns the 32-bit word of one element,
and a write changes only the element that it names. Inside, the weights of
elements 2m and 2m+1 share one single-port SRAM, and the control port's
accesses take the cycles between the tiles' reads. What you see at the
control port:

- A weight write is acknowledged two core cycles later than in release
  1.5, and a weight read one core cycle later, about 13 ns and 7 ns at
  150 MHz. Every other request is answered as before. The testbench's
  allowance of 40 ``ctrl_clk`` cycles stays ample.
- A write has reached its SRAM when ``ctl_ack`` rises, so a ``SWAP`` or a
  read issued after the acknowledge always sees it.
- A write to one element never changes the other element of its SRAM
  word, and a read returns the word of the element that it names.
- The tiles' reads are never delayed or disturbed by a control access:
  vectors, their spacing and both latencies are release 1.5's.

Control port
------------

The port runs on ``ctrl_clk``. The master starts a request by driving
``ctl_req`` high with ``ctl_we``, ``ctl_addr`` and ``ctl_wdata``, and holds
all four until it samples ``ctl_ack`` high. ``ctl_ack`` is high for exactly
one cycle, with ``ctl_err`` and ``ctl_rdata``. At the edge that samples
``ctl_ack`` high the request ends; at that edge the master may drop
``ctl_req`` or present the next request. The port takes one request at a
time and answers each with one ``ctl_ack``.

The registers live in the core domain. The request crosses by a
four-phase handshake, so an access takes about six ``ctrl_clk`` cycles,
and a weight write can take up to 14 core cycles longer while vectors in
flight still read the bank that it writes. With one lane a vector reads its
bank for 21 cycles instead of 13, so the wait is up to 22 core cycles. The
testbench should allow 40 ``ctrl_clk`` cycles from the start of a request,
or from the end of a core reset that holds it, before it calls the request
lost (see Core reset alone).

A request completes with ``ctl_err`` = 1 and no effect when:

- the core is seen in reset when the request starts (see Resets);
- the address is not in the map;
- it writes a read-only register;
- it writes a weight while a swap is pending.

Register map
------------

Addresses are word addresses. Unused bits read 0 and writes to them are
ignored. "Control" registers are reset by the control reset alone and keep
their value through a core reset. "Core" registers are reset by the core
reset alone.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Class
     - Contents
   * - 0x0000
     - ``ID``
     - R
     - 0x44424601
     -
     - identification
   * - 0x0001
     - ``CTRL``
     - RW
     - 0
     - control
     - [0] ``FIRST``: ignore upstream sums; [1] ``LAST``: round the output
   * - 0x0002
     - ``COMMAND``
     - W
     - 0
     -
     - [0] ``SWAP``: writing 1 arms a bank swap; [1] ``CANCEL``, from
       release 1.4: writing 1 withdraws a pending swap, also when bit 0 is
       set in the same write; reads 0
   * - 0x0003
     - ``STATUS``
     - R, W1C
     - 0
     - see bits
     - [0] ``BANK`` active bank (R, control); [1] ``PENDING`` swap armed
       (R, control); [2] ``RUN`` (R, control); [8] ``OVERRUN`` (W1C, core);
       [9] ``ALIGN_ERROR`` (W1C, core)
   * - 0x0004
     - ``ACCEPTED``
     - R
     - 0
     - core
     - accepted vectors, 32 bits, wrapping
   * - 0x0005
     - ``DROPPED``
     - R
     - 0
     - core
     - dropped vectors, 32 bits, wrapping
   * - 0x0006
     - ``FRAMES``
     - R
     - 0
     - core
     - [15:0] ``SYNCS``: frame syncs seen, wrapping; [31:16] ``SWAP_FRAME``:
       value of ``SYNCS`` after the sync that made the last swap
   * - 0x0007
     - ``SATURATED``
     - R
     - 0
     - core
     - from release 1.1: output fields clipped by saturation, 32 bits,
       wrapping (see Saturation count)
   * - 0x1000 to 0x17FF
     - ``WEIGHT``
     - RW
     - none
     -
     - address bits [10:7] element, [6:3] subband, [2:0] pair; the word in
       the shadow bank

Writing ``SWAP`` while a swap is pending leaves it pending and completes
without error. A weight read returns the shadow bank's word.

Release 1.0 has no register at 0x0007, so it answers a read or a write of
that address with ``ctl_err``. From release 1.1 a read succeeds and a write
completes with ``ctl_err`` and no effect.

Saturation count
~~~~~~~~~~~~~~~~

From release 1.1, ``SATURATED`` counts the output fields that saturation
clipped. A field is the I or the Q value of one beam on ``pso``. It counts
when its vector was accepted with ``LAST`` set and saturation changed its
rounded value, that is, when *q* after the round-half-to-even increment
(see Arithmetic) is above 2047 or below -2048. For example 2047 x 256 + 128
rounds to 2048 and is clipped to 2047, so it counts, while 2047 x 256 + 127
rounds to 2047 and does not, although ``pso`` shows 2047 for both. A vector
accepted with ``LAST`` clear never counts, whatever its sums, and a beam
group adds 0 to 2 x ``LANES``.

The count changes once per core cycle:

- A beam group whose ``pso`` load is at edge *P* is in the count from edge
  *P* + 2 on. For a vector accepted at edge 0 that is edge 15 + *g* for
  group *g*.
- A read's response is loaded from the count at the core edge that decodes
  the request, before that edge's addition. A read therefore returns a
  whole number of cycles' additions. ``ACCEPTED`` is read at the same edge,
  so a read that counts a vector accepted at edge *t* also counts every
  group added at edge *t* or before, and no group added after it. Because
  you cannot see which core edge decodes your request, a read that starts
  close to an increment can return the count with or without it.

Swap cancel
~~~~~~~~~~~

From release 1.4, a ``COMMAND`` write with bit 1 set clears the pending flag
at the core edge that decodes it. The active bank, ``RUN``, ``FRAMES`` and
the weights are not changed, and weight writes are accepted again from the
next request. A cancel with no swap pending has no effect. Every cancel
completes without ``ctl_err``, so the response says nothing of the outcome.

A sync vector accepted at the edge that decodes the cancel, or before it,
has already made the swap, and the cancel then finds nothing to withdraw.
Because you cannot see which core edge decodes your request, a sync vector
that arrives while the cancel is in flight can leave either outcome. You
therefore read ``STATUS`` after every cancel:

.. list-table::
   :header-rows: 1

   * - ``STATUS`` after the cancel
     - Outcome
   * - ``PENDING`` = 0, ``BANK`` as before the arm
     - the swap was withdrawn, and ``SWAP_FRAME`` is unchanged
   * - ``PENDING`` = 0, ``BANK`` changed
     - the swap was made before the cancel, at the frame that
       ``FRAMES.SWAP_FRAME`` gives
   * - ``PENDING`` = 1
     - the slice has no cancel command (releases 1.0 to 1.3), or the
       cancel was refused with ``ctl_err`` in a core reset

A weight write after the cancel goes to the bank that ``STATUS.BANK`` shows
inactive. After a withdrawn swap that is the bank that you had armed, so you
can correct it and arm again. After a swap made before the cancel it is the
bank that was active until that frame, and the bank with the word that you
meant to correct is now live.

``ID`` is 0x44424601 in releases 1.0 to 1.4, so it does not tell you whether
the slice has the command. Releases 1.0 to 1.3 ignore bit 1 of ``COMMAND``
like every unused bit, and a swap armed there stays pending after a cancel.
The read of ``STATUS`` after a cancel therefore also tells the releases
apart. ``PENDING`` = 1 after a cancel that completed without ``ctl_err``
means that the slice has no cancel command, and ``PENDING`` = 0 with
``BANK`` unchanged means that it has. A swap made while the cancel was in
flight leaves the question open. If you need the answer before you rely on the command,
arm and cancel while no sync vector can arrive, for example before the first
swap, and read ``STATUS``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Weight write while a swap is pending
     - ``ctl_err``, no effect
   * - Weight write while vectors in flight read the shadow bank (just after
       a swap)
     - waits until the last of them has read it, then writes; no error
   * - Weight read and write of the same word
     - the port takes one request at a time; a read after the write's
       ``ctl_ack`` returns the new word
   * - Port reads and writes of the shadow bank against the tiles' reads of
       the active bank
     - never the same word, because the banks differ
   * - ``STATUS`` write-1-to-clear in the same cycle as a new overrun or
       alignment error
     - the bit stays set
   * - ``SWAP`` arriving in the core at the edge that accepts a sync vector
     - the swap waits for the next sync vector
   * - ``CTRL`` write during a vector
     - vectors accepted before the request starts use the old value,
       vectors accepted after its ``ctl_ack`` use the new one, and a
       vector in between uses one or the other for all its beams
   * - ``SATURATED`` read in a cycle in which the count increments
       (release 1.1)
     - the count of one edge between the request's start and its
       ``ctl_ack``, with every group added up to that edge and none
       after it
   * - ``CTRL`` write of ``LAST`` during a vector (release 1.1)
     - each vector counts by the ``LAST`` that it was accepted with, for all
       its beams, so the count rises by whole vectors' clipped fields
   * - ``SATURATED`` write (release 1.1)
     - ``ctl_err``, the count is unchanged and keeps counting
   * - Core reset while fields are counted (release 1.1)
     - ``SATURATED`` is 0 from the end of the reset, and the clipped
       fields of groups not yet added are lost
   * - Control reset alone while fields are counted (release 1.1)
     - ``SATURATED`` keeps its value, and vectors in flight finish with the
       ``LAST`` that they were accepted with and still count
   * - ``CANCEL`` arriving in the core at the edge that accepts a sync
       vector, with a swap pending (release 1.4)
     - the swap is made and the cancel finds nothing to withdraw, as for a
       sync vector accepted before that edge
   * - Sync vector accepted after the edge that decodes the ``CANCEL``
       (release 1.4)
     - no swap is made, the vector and those after it use the old bank,
       and ``SYNCS`` counts it
   * - ``SWAP`` and ``CANCEL`` in one write (release 1.4)
     - the cancel wins, and no swap is pending afterwards
   * - Weight write after a ``CANCEL`` (release 1.4)
     - accepted, into the bank that ``STATUS.BANK`` shows inactive, which
       after a lost race is the bank that was active before the swap
   * - Core reset while a ``CANCEL`` is in progress (release 1.4)
     - a cancel that has crossed is carried out once the reset ends. One
       that starts while the control side sees the core in reset completes
       with ``ctl_err`` and leaves the swap pending
   * - Control reset while a ``CANCEL`` is in progress (release 1.4)
     - the reset clears the pending flag itself, and a cancel that it cuts
       short never acts on a swap armed after the reset
   * - Weight write or read in the cycle in which the tiles read the same
       SRAM (release 1.6)
     - the tiles' read goes first and the access follows in the next
       cycle; the request's ``ctl_ack`` comes at the same time either way
   * - Write to one element and read of the other element of the same SRAM
       word (release 1.6)
     - the read after the write's ``ctl_ack`` returns the other element's
       word unchanged
   * - Core reset while a weight access waits for its SRAM (release 1.6)
     - the access is carried out once, and the request is answered as
       without the reset
   * - Control reset while a weight access waits for its SRAM (release 1.6)
     - the request ends without ``ctl_ack``; a write may or may not have
       reached the SRAM, as for any request that the control reset cuts
       short

To swap all slices of a chain on the same frame, read ``FRAMES`` in every
slice, then write ``SWAP`` in every slice, then read ``FRAMES`` again in
every slice, so that each slice's two reads enclose all the ``SWAP`` writes.
If ``SYNCS`` is unchanged between the two reads in every slice, all of them
swap at the same frame, and ``SWAP_FRAME`` shows the frame afterwards.

A chain is cancelled in the same way. Read ``FRAMES`` in every slice, then
write ``CANCEL`` in every slice, then read ``FRAMES`` and ``STATUS`` in every
slice, so that each slice's two reads enclose all the cancels. If ``SYNCS``
is unchanged between the two reads in every slice, no sync vector met a
cancel, and every slice shows the same ``BANK``. If ``SYNCS`` moved in any
slice, some slices may have swapped while others withdrew. Compare ``BANK``
over the chain and, if it differs, re-arm with the procedure above to bring
the chain to one bank at the next frame. To go back, you arm the slices that
swapped, whose shadow bank is the bank that was active before. To go
forward, you correct the shadow bank of the slices that withdrew and arm
them.

Resets
------

Both resets are active low. Each is taken into its own domain through a
two-stage synchronizer, for assertion and release alike, and acts as a
synchronous reset there. The control reset is also synchronized into the
core domain, where it resets the configuration (``FIRST``, ``LAST``,
``BANK``, ``PENDING``, ``RUN``) and the core side of the control handshake.

Core reset alone
~~~~~~~~~~~~~~~~

``core_rst_n`` must stay low for at least 4 ``core_clk`` cycles. From the
third edge that samples it low until the second edge that samples it high,
the core is in reset: vectors are ignored, ``psi`` is not checked, and
``pso`` is zero from the edge after that third edge. The pipeline, the
spacing of accepted vectors, the counters and ``OVERRUN`` and
``ALIGN_ERROR`` are cleared, and vectors in flight are lost. From release
1.1 the reset also clears ``SATURATED`` and the saturation flags on their
way to it, so the count is 0 from the end of the reset until new groups
are added. The configuration is kept. A control request that has already
crossed is kept and served once the reset ends. The first edge that can
accept a vector is the third edge that samples ``core_rst_n`` high.

The control side learns that the core is in reset through a synchronizer.
A request that starts while the control side sees the core in reset
completes with ``ctl_err`` and no effect, and its ``ctl_ack`` comes in the
``ctrl_clk`` cycle after its start. A request that starts otherwise is
always carried out exactly once. When ``core_rst_n`` has been low for 3
``ctrl_clk`` cycles, a request that starts then is sure to be refused, and a
request that starts 3 ``ctrl_clk`` cycles or more after ``core_rst_n`` rises
is not refused for the core reset.

Control reset alone
~~~~~~~~~~~~~~~~~~~

``ctrl_rst_n`` must stay low for at least 5 ``ctrl_clk`` cycles. While the
control domain is in reset, ``ctl_ack``, ``ctl_err`` and ``ctl_rdata`` are
low and no request is taken; the first edge that can take one is the third
edge that samples ``ctrl_rst_n`` high. The control reset ends any request
in progress: a request that the core had not yet carried out has no
effect. The master may hold or drop ``ctl_req`` during the reset. A request
that is still held is taken as a new one at the third edge that samples
``ctrl_rst_n`` high, and a ``ctl_ack`` that comes before the control side
is in reset completes its request.

In the core domain the configuration returns to its reset values at the
third ``core_clk`` edge that samples ``ctrl_rst_n`` low, so ``RUN`` falls
and vectors from the next edge on are ignored until the next swap. A vector
at that edge is still taken with the old settings. Vectors already in
flight finish with the settings they were accepted with. Counters and sticky
errors are kept. From release 1.1 this includes ``SATURATED``, to which
vectors in flight still add their clipped fields.

Both resets
~~~~~~~~~~~

Both resets may be asserted together, in any order, each for at least its
own minimum length. All registers then reach their reset values.

Test mode
---------

In functional mode ``scan_en`` and ``test_mode`` are held low and
``scan_in`` is ignored. In scan shift mode both are high and both clocks
run at 25 MHz. The reset synchronizers are then bypassed and the SRAM
enables are held off, so shifting never writes a weight.
