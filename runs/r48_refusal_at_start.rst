Run 48: a control request judged for the core reset at its start
================================================================

Peridotite-DBF interface, Core reset alone, refuses a request that starts
while the control side sees the core in reset and carries out every other
request exactly once. The control port looked at its synchronized
``core_running`` level only in state ``IDLE``. After an acknowledge it
stays in ``RELEASE`` until the core's acknowledge level has returned
through ``u_ack_sync``, 2 or 3 ``ctrl_clk`` cycles at 150 MHz, and the
master may present the next request at the edge that samples ``ctl_ack``.
Such a request was judged when the port left ``RELEASE``, not when it
started, so a core reset that fell just after its start refused it, and a
core reset that ended just after its start let it through. Every slice
release has the same control port, because no later patch touches it.

The fix
-------

``rtl/dbf_ctrl_port.sv`` judges a request at the first edge that samples it
in ``RELEASE`` as in ``IDLE``. The edge that samples the last request with
``ctl_ack`` still high is not a start. A request seen in reset is refused at
that edge: ``ctl_ack`` and ``ctl_err`` rise for one cycle, the port stays in
``RELEASE`` for the last handshake, and nothing crosses. Any other request
sets the new register ``accepted``, and ``IDLE`` forwards an accepted
request whatever ``core_running`` says by then; the core keeps a request
that arrives in its reset and serves it when the reset ends. ``accepted``
clears in ``IDLE`` and in the control reset. The port has one flip-flop
more, so the control scan chain holds 93 (run 49).

The test
--------

``test=core_reset`` runs ``refusal_at_start`` after its check of a request
that starts 3 control cycles into a core reset. The bench moves
``ctrl_clk`` onto the core edges at three core periods (19.998 ns at
6.666 ns, 18.000 ns at 6.0 ns), only lengthening one low phase, and moves it
back onto its own 20 ns grid at the end:

- ``CTRL`` write after a weight write, back to back, and ``CTRL`` write
  presented one cycle after ``ctl_req`` drops, each with ``core_rst_n``
  falling 1, 2, 3, 4 and 5 ns after the write's start and held for 4 core
  cycles: the write must complete without ``ctl_err`` and read back;
- register read, then a ``CTRL`` write back to back, with ``core_rst_n``
  falling 2.80 to 2.96 control cycles after the read's start, so that the
  read is carried out and the write starts more than 3 control cycles into
  the reset, and rising 1 to 5 ns after the write's start: ``ctl_ack`` with
  ``ctl_err`` must be seen in the write's first cycle, and ``CTRL`` must
  read back unchanged.

The bench checks that each write starts where the case needs it and fails
a case whose timing it did not reach.

Before and after
----------------

The same bench was built in a scratch folder with the control port of
commit 1a34e6a:

============================  ==========================================================
Control port                  ``test=core_reset`` at 6.666 ns
============================  ==========================================================
commit 1a34e6a                BENCH FAIL at the first case: write 0001: answered err 1
                              rdata 00000000, expected err 0
commit 1a34e6a, the first     BENCH FAIL: CTRL write that started 3.15 control cycles
case left out of a copy       into a core reset not refused in its first cycle
this commit                   BENCH PASS, and at 6.0 ns too
============================  ==========================================================

Every bench of every release passes on the fixed sources: ``make bench``
(12 runs) and ``make bench-sim eco-bench-sim grade-bench-sim lp-bench-sim
cancel-bench-sim l1-bench l1-bench-sim sp-bench sp-bench-sim bench-lanes1
eco-bench-lanes1 grade-bench-lanes1 cancel-bench-lanes1``, 172 runs, among
them ``test=core_reset`` in each. The later releases' patches apply to the
new bench and port unchanged. Sign-off's bench, coverage and mutant checks
of each slice configuration ran in run 49.
