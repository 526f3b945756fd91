Run 12: the router's timer against sign-off on the routed tile
==============================================================

Since run 3 the router's timer has read the routed tile's setup about
0.12 ns lower than sign-off. On the final layout of commit 6bb84f9 (run 11)
the flow's report gives -0.020 ns at the slow corner and sign-off's slack
check +0.096 ns, on the same DEF. The worst ends are the partial-sum outputs
in both, but not the same one: ``psum_out_data[37]`` in
``final_slow_setup.rpt`` and ``psum_out_beam[2]`` in sign-off's
``timing/func/slow_1p08V_125C/setup.rpt``.

Method
------

The same final database was timed at the slow corner in sessions that change
one input at a time: the timer (the router's, or OpenROAD's, which sign-off
runs), the cells' Liberty file, the SPEF, and whether the SPEF is read before
or after the constraints. The sessions ran from scratch scripts, which are not
kept, with the flow's constraints and ``report_checks -digits 4``. Session A
reproduces the flow's report and session F reproduces sign-off to the
picosecond.

=======  ==========  ================  ============  ============  =================  ====================
Session  Timer       Liberty           SPEF          First read    Worst setup (ns)   ``psum_out_beam[2]``
=======  ==========  ================  ============  ============  =================  ====================
A        router      kit, 0.1.4        flow's        constraints   -0.0199            -0.0084
B        router      platform, 0.1.3   flow's        constraints   +0.0325            +0.0325
C        router      kit, 0.1.4        sign-off's    constraints   -0.0321            -0.0321
D        router      platform, 0.1.3   sign-off's    SPEF          +0.0087            +0.0087
E        OpenROAD    kit, 0.1.4        flow's        constraints   +0.0813            +0.1264
F        OpenROAD    platform, 0.1.3   sign-off's    SPEF          +0.0963            +0.0963
=======  ==========  ================  ============  ============  =================  ====================

Sign-off reads the OpenROAD platform's Liberty (revision 0.1.3) and its own
SPEF, read before and again after the constraints. The flow reads the kit's
Liberty (revision 0.1.4) and its own SPEF after the constraints. Reading the
SPEF first moved the figures by 0.005 ns at most.

The same path, stage by stage
-----------------------------

``beam_pipe[1][2]`` to ``psum_out_beam[2]``, in ns:

=================================  ==========  ==========  ==========  ==========
Stage                              A           E           D           F
=================================  ==========  ==========  ==========  ==========
Launch clock at the register       0.9082      0.9081      0.9483      0.9483
Clock to Q                         0.3642      0.3642      0.3620      0.3619
Output buffer and wires            0.2107      0.2106      0.2113      0.2114
Data arrival                       1.4831      1.4829      1.5216      1.5216
Reference register's arrival       0.7747      0.9094      0.8303      0.9179
Uncertainty                        -0.2000     -0.2000     -0.2000     -0.2000
Reconvergence pessimism            0           0           0           0
Output delay                       -5.7660     -5.7660     -5.7660     -5.7660
Slack                              -0.0084     +0.1264     +0.0087     +0.0963
=================================  ==========  ==========  ==========  ==========

Where the inputs are the same (A and E, D and F), the launch side agrees to
0.2 ps: cell delays, wire delays, slews and the 0.95 and 1.05 derates. The
mean clock arrival that picks the reference register agrees as well (0.8384
and 0.8383 ns with the flow's inputs, 0.8740 and 0.8741 ns with sign-off's).
The two timers choose different registers near that mean, but their arrivals
agree. Sign-off's reference register reads in the router's timer as:

.. code-block:: text

   report_arrival g_lane[0].u_lane.g_element[3].u_cmul.imag_by_real[3]$_DFF_P_/CLK
   (core_clk ^) r 0.8304:0.9178 f ---:---

Sign-off's report takes the late arrival of that register:

.. code-block:: text

                    0.0920    0.0005    7.5839 ^ g_lane[0].u_lane.g_element[3].u_cmul.imag_by_real[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                             -0.2000    7.3839   clock uncertainty
                              0.0000    7.3839   clock reconvergence pessimism
                             -5.7660    1.6179   output external delay

The router's report (session A) takes the early arrival of its own
reference register:

.. code-block:: text

                    0.0890    0.0002    7.4407 ^ g_lane[1].u_lane.g_element[1].u_cmul.imag_by_imag[10]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                             -0.2000    7.2407   clock uncertainty
                              0.0000    7.2407   clock reconvergence pessimism
                             -5.7660    1.4747   output external delay

Cause
-----

The port budgets count from a reference register (``at_mean_arrival`` in
the tile's constraints). At an output, the two timers take that register's
clock arrival from opposite sides. For setup, the router's timer takes the
early arrival and OpenROAD's the late one. For hold, the router's takes the
late arrival and OpenROAD's the early one. At an input both take the late
arrival for setup and the early one for hold, so input and register paths
agree between the timers. The router therefore reads every output lower, for
setup and for hold, by the reference register's spread between early and
late arrival. That spread is 0.135 ns with the flow's inputs and 0.088 ns
with sign-off's. For output hold on the same port the router gives
+0.347 ns and OpenROAD +0.482 ns.

Of the 0.116 ns between the flow's -0.020 and sign-off's +0.096 ns, this
accounts for 0.088 ns (D to F). The other 0.029 ns (A to D) comes from the
inputs:

- Liberty. The kit's revision 0.1.4 gives each input pin a capacitance range
  (for ``sg13g2_nand2_1`` pin A a rise range of 0.00243 to 0.00300 pF around
  0.00277), where the platform's revision 0.1.3 gives one value. Late paths
  take the top of the range and early paths the bottom. On the output path
  that moves the router's figure by +0.052 ns (A to B). On register and
  input paths it weighs more: ``psum_in_data[48]`` to
  ``g_psum[1].g_active.data_pipe[1][21]`` reads +0.081 ns in both timers with
  the kit's file and the flow's SPEF, +0.332 ns in the router with the
  platform's file, +0.289 ns with sign-off's SPEF as well, and +0.29 ns in
  sign-off.
- SPEF. Sign-off writes its slow corner's SPEF with ``*C_UNIT 1.12 PF``
  (0.88 at the fast corner) and extracts with the technology LEF's via
  resistances (20 ohm for Via1 to Via4). The flow's database holds 2 ohm,
  which the platform's wire script sets, and the flow's SPEF has unit
  capacitance. Sign-off's SPEF moves the router's figure by -0.012 ns (A to
  C). Re-extracting the flow's database with 20 ohm vias alone gave
  -0.0152 ns.

Derates, clock uncertainty, the output budget of 5.766 ns and the clock
reconvergence credit (none on these paths) are the same in both timers.

What the flow should do
-----------------------

The main cause lies in the timers, not in a flow setting, and the
constraints stay as they are. The router's output slacks are conservative by
the reference register's spread, so output paths get more repair than
sign-off needs, and hold repair pads outputs that sign-off passes. Run 2
found the second effect as slow setup lost to a fast hold margin, and the ECO
stage of run 11 repairs hold only where an end misses its margin for the same
reason. Sign-off's figures stay the ones reported.

The Liberty file is a flow setting. The stages read the kit's revision while
sign-off reads the platform's, as the flow already does for the LEFs since
run 4. Reading the platform's Liberty at every corner would bring the
router's register and input paths to within a few hundredths of a
nanosecond of sign-off. It was tried only on the final database here, not
through the flow.
