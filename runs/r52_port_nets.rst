Run 52: output ports with nets of their own in releases 1.5 and 1.6
===================================================================

In run 50 the read-back of release 1.6's hand-off views failed at every
corner (``make sp-handoff`` on routed slice ``f1bd0041``)::

   handoff: FAIL timing liberty func slow port slack up to 1.545 ns from the netlist's
   handoff: FAIL timing liberty func typ port slack up to 0.977 ns from the netlist's
   handoff: FAIL timing liberty func fast port slack up to 0.602 ns from the netlist's

This run found the cause, mended it in releases 1.5 and 1.6 by an ECO on
the routed slice, and signed both slices off again, at commits 6af26e7
(the read-back's new rules) and b7f38ff (the ECO), in the working tree at
8 threads.

The second arc
--------------

Every output of the slice's views has two clock arcs, which agree within
about 2 ps, but ``ctl_rdata[30]``'s second arc at the slow corner starts at
3.065 ns against 1.402 ns for its first. The netlist's only path to that
port runs from the port's register through ``port_buffer14211`` and
``rebuffer3903``, and arrives at 1.47 ns. The routed netlist holds::

   sg13g2_buf_2 port_buffer14211 (.A(port_net14211), .X(net3903));
   sg13g2_buf_4 rebuffer3903 (.X(ctl_rdata[30]), .A(net3903));
   assign scan_out[7] = net3903;

The register of ``ctl_rdata[30]`` ends the control scan chain since the
control port's repair lengthened it to 93 flip-flops, so stitching put
``scan_out[7]`` on that register's port net. Port buffering then put both
ports behind one buffer, and setup repair split ``ctl_rdata[30]`` off
behind a buffer of its own, fed from the net that ``scan_out[7]`` stays on.
``ctl_rdata[30]``'s delay thus hangs on the load that the chip puts on
``scan_out[7]``, which a cell of one Liberty file cannot express.

Scratch timing views of the slow corner, written as the flow writes them
but without the wires, on copies of the database changed in one session
each (ctl_rdata[30]'s two arcs at the least load, in ns):

=======================================================  ==============
Change                                                   Arcs
=======================================================  ==============
none                                                     1.132, 2.871
the hold gate on ``ctl_rdata[30]``'s net moved to        1.140, 2.866
``net3903``
``scan_out[7]`` moved onto the register's net            1.132, 2.826
``scan_out[7]`` disconnected                             1.132, 1.132
``rebuffer3903`` fed from the register's net             1.066, 1.066
=======================================================  ==============

A search of every release's routed netlist for an output port whose net
reaches another output port through cells that hold no state found one
more: in release 1.5, chain 6 ends on the register of ``pso_data[33]``, and
repair hung ``scan_out[6]``'s two inverters on that port's net. Its views
give ``scan_out[6]`` two arcs of 4.116 and 5.902 ns (slow) and 1.600 and
2.283 ns (fast). The read-back passed them, because it compares the
functional ports' slack and leaves the scan ports out in that mode.
Releases 1.0 to 1.4 and the five tiles hold no such port.

The read-back's new rules
-------------------------

``scripts/handoff_check.py`` now fails where, in either level's routed
netlist, two output ports share a net or one output's net reaches another
through cells that hold no state, and where, in any timing view, an
output's arcs of one kind from one clock pin differ by more than 0.15 ns
at the least load and slew. Both rules fail on the views of run 50's
layouts of releases 1.5 and 1.6 (``scan_out[7] reaches ctl_rdata[30]
through rebuffer3903``; ``ctl_rdata[30] (rising_edge ctrl_clk: 1.402,
3.065 ns)``; ``pso_data[33] reaches scan_out[6] through rebuffer10627``;
``scan_out[6] (rising_edge core_clk: 1.600, 2.283 ns)`` at the fast
corner). ``make handoff-rules-bad`` runs each rule on a hand-written bad
input and expects its faults; both fail as expected.

The ECO
-------

``flow/port_nets.tcl`` is a last session of the ECO on the routed slice,
for levels with ``LEVEL_PORT_NETS`` set (the slices of releases 1.5 and
1.6). It moves each gate input on an output port's net whose fan-out
reaches another output port to the input net of the buffer that drives the
port, which carries the same value, reroutes both nets, and stops on a
driver that is not a buffer, on any coupling left and on any router
violation. The fast hold session now writes ``8_3_eco``, which equals the
former ``8_eco`` byte for byte in both slices (``1716ea30`` and
``c166ef27``), so the rest of the ECO repeats at 8 threads::

   flow: 8_eco: rebuffer3903/A (to ctl_rdata[30]) moves from scan_out[7]'s net net3903 to port_net14211, ahead of port_buffer14211
   flow: 8_eco router DRC count 0
   flow: 8_eco: rebuffer10627/A (to scan_out[6]) moves from pso_data[33]'s net pso_data[33] to net11858, ahead of port_buffer10044
   flow: 8_eco router DRC count 0

The routed DEFs are now ``f0d045ff`` (release 1.5) and ``4f664f90``
(release 1.6). The flow's own timing of the final databases gives slow
setup and fast hold of +0.562 and +0.051 ns (release 1.6) and +0.467 and
+0.047 ns (release 1.5), with no limit violation.

Read-back and sign-off
----------------------

``make handoff`` wrote and read back the views of all seven releases:
READ-BACK PASS for each, 124 checks for releases 1.5 and 1.6 and 121 for
the others. Release 1.6's worst port slack through the views now lies
within 0.083, 0.053 and 0.036 ns of the netlist's at the slow, typical and
fast corners, release 1.5's within 0.085, 0.052 and 0.025 ns. Every
output's arcs agree, and no output's net reaches another, in every
release. ``make sp-handoff-check-bad``, ``handoff-check-bad``,
``l1-handoff-check-bad``, ``lp-handoff-check-bad`` and
``cancel-handoff-check-bad`` fail their broken views as expected.

``signoff run --record`` on both slices (the tiles are unchanged):
``dbf_slice_sp`` SIGNOFF PASS, 31 passed; ``dbf_slice_l1`` SIGNOFF PASS.
Their figures in ``runs/signoff.csv`` equal run 49's but for the wire
length. ``make sp-checks l1-checks``: every check passes, the floorplan
checks with their listed misses at the same figures (49.8% and 58.2%,
48.2% and 53.7%), the SRAM clock lead, scan shift and flat timing as in run
50, and the final netlists EQUIVALENT to the patched sources.

Not mended: output nets that also feed gates inside the slice, which the
integration notes list. Their internal paths slow with the chip's load on
such an output, and no timing view can show it.
