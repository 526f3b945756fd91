Run 32: register banks that load an unchanged value in the traffic window
========================================================================

Run 28's record said that the class table shows no register bank that
loads an unchanged value in the window, and so left out an RTL change. The
class table cannot show that, because it gives power, not activity. This
run measures the activity of every signal in the window and prices the
banks that hold one value through it.

Activity
--------

``make lp-toggles`` runs the slice's workload run on release 1.3's sources
in the simulator with a value change dump (``SIM_DUMP_RUN`` in the tools'
make include), and counts each signal's toggles per bit and cycle between
the run's ``steady_start_ns`` and ``steady_end_ns`` (328,087 to 663,165 ns,
50,267 cycles; ``scripts/vcd_toggles.py``). It lists the top's buses of 8
bits or more that change in fewer than 1 cycle in 100, and the tiles' buses
below 0.02:

.. code-block:: text

   lowpower: held in the window: accepted_count (32 bits)
   lowpower: held in the window: ctl_addr (16 bits)
   lowpower: held in the window: ctl_rdata (32 bits)
   lowpower: held in the window: dropped_count (32 bits)
   lowpower: held in the window: g_channel[*].u_channel.port_addr (8 bits)
   lowpower: held in the window: g_channel[*].u_channel.port_addr_q (8 bits)
   lowpower: held in the window: g_channel[*].u_channel.port_chain_in (32 bits)
   lowpower: held in the window: g_channel[*].u_channel.port_chain_out (32 bits)
   lowpower: held in the window: g_channel[*].u_channel.port_rdata (64 bits)
   lowpower: held in the window: g_channel[*].u_channel.port_wdata_q (32 bits)
   lowpower: held in the window: g_channel[*].u_channel.u_ram_east.port_addr (8 bits)
   lowpower: held in the window: g_channel[*].u_channel.u_ram_east.port_rdata (32 bits)
   lowpower: held in the window: g_channel[*].u_channel.u_ram_east.port_wdata (32 bits)
   lowpower: held in the window: g_channel[*].u_channel.u_ram_west.port_addr (8 bits)
   lowpower: held in the window: g_channel[*].u_channel.u_ram_west.port_rdata (32 bits)
   lowpower: held in the window: g_channel[*].u_channel.u_ram_west.port_wdata (32 bits)
   lowpower: held in the window: port_addr (8 bits)
   lowpower: held in the window: read_half (8 bits)
   lowpower: held in the window: read_valid (8 bits)
   lowpower: held in the window: req_addr (16 bits)
   lowpower: held in the window: response_rdata (32 bits)
   lowpower: held in the window: scan_in (8 bits)
   lowpower: held in the window: scan_out (8 bits)
   lowpower: held in the window: swap_frame (16 bits)
   lowpower: held in the window: sync_count (16 bits)
   lowpower: held in the window: u_ctrl_core.accepted_count (32 bits)
   lowpower: held in the window: u_ctrl_core.count_high (27 bits)
   lowpower: held in the window: u_ctrl_core.count_high_next (27 bits)
   lowpower: held in the window: u_ctrl_core.dropped_count (32 bits)
   lowpower: held in the window: u_ctrl_core.port_addr (8 bits)
   lowpower: held in the window: u_ctrl_core.port_rdata (32 bits)
   lowpower: held in the window: u_ctrl_core.register_value (32 bits)
   lowpower: held in the window: u_ctrl_core.req_addr (16 bits)
   lowpower: held in the window: u_ctrl_core.request_addr (16 bits)
   lowpower: held in the window: u_ctrl_core.response_rdata (32 bits)
   lowpower: held in the window: u_ctrl_core.saturated_count (32 bits)
   lowpower: held in the window: u_ctrl_core.swap_frame (16 bits)
   lowpower: held in the window: u_ctrl_core.sync_count (16 bits)
   lowpower: held in the window: u_ctrl_port.ctl_addr (16 bits)
   lowpower: held in the window: u_ctrl_port.ctl_rdata (32 bits)
   lowpower: held in the window: u_ctrl_port.req_addr (16 bits)
   lowpower: held in the window: u_ctrl_port.response_rdata (32 bits)
   lowpower: held in the window: u_feeder.accepted_count (32 bits)
   lowpower: held in the window: u_feeder.dropped_count (32 bits)
   lowpower: held in the window: u_feeder.swap_frame (16 bits)
   lowpower: held in the window: u_feeder.sync_count (16 bits)
   lowpower: 0 tile buses below 0.02

Most of these are wires, registers on gated clocks that stay closed in the
window (the pair channels' ``port_rdata``, ``port_addr_q`` and
``port_wdata_q``, the feeder's counters), or the control port's registers.
The RTL's clocks, and each register's clock net in the final netlist, show
which are held in the window while their clock runs in every cycle; with
sign-off's power below, they are:

- The port B read chain, ``port_chain_out`` of each pair channel (8 x 32
  flip-flops on ``core_clk``): each cycle it loads the word of the channel
  before it, which changes only after a port B read. In this run it
  toggles at 0.0002 to 0.0011 per bit and cycle (a few port B reads fall in
  the window of this run, whose random stream is the simulator's); in
  sign-off's run of the same bench its switching power is 0.
- The upper bits of the saturation count and their successor,
  ``count_high`` and ``count_high_next`` (2 x 27 flip-flops on
  ``core_clk``, loaded on a carry out of the lower bits): rate 0.
- The control response, ``response_rdata`` (32 flip-flops on
  ``core_clk``, loaded on a response): rate 0.00001.
- Smaller, and left out of the table below: the control port's
  ``ctl_rdata`` (32 flip-flops on ``ctrl_clk``, 0.087 mW with its clock
  leaf share) and the saturation count's lower bits with the clip flags and
  the read chain's wait count (20 flip-flops on ``core_clk``, 0.170 mW),
  both by ``scripts/bank_power.py`` as below.

In the tiles no bus of 8 bits or more toggles below 0.02 per bit and cycle.

An earlier form of this run dumped the bench from Verilator instead of the
simulator; it was replaced because the simulator can dump, and it listed
the same three banks at a rate of exactly 0.

Power
-----

Sign-off's power of each instance of release 1.3's top in the window comes
from a partial run in the release clone of run 33, on run 33's
``build/dbf_slice_lp``::

   signoff run -j 4 signoff/dbf_slice_lp.toml --only power --out /var/cache/lp-power-top

The run fails its figure because the tile's report was not yet written (no
``build/signoff/dbf_tile_lp/report.json``), but its
``power/instances.tsv`` holds every instance of the top, and they sum to
98.069 mW, the top's figure of run 28. ``scripts/bank_power.py`` sums
sign-off's power of each bank's flip-flops and, as an estimate, each bank's
share of the clock leaf drivers that feed them (a driver's power times the
bank's share of its loads):

==================================  ===========  ==========  ===========  ==========
Bank                                Flip-flops   Flip-flops  Clock leaf   Together
                                                 (mW)        share (mW)   (mW)
==================================  ===========  ==========  ===========  ==========
``port_chain_out``, 8 channels      256          1.648       0.431        2.079
``count_high``, ``count_high_next`` 54           0.343       0.125        0.468
``response_rdata``                  32           0.204       0.065        0.269
All three                           342          2.196       0.621        2.816
==================================  ===========  ==========  ===========  ==========

Each flip-flop draws 6.4 uW with its data held, all of it the clock pin's
internal power; switching is 0.

What a change would give
------------------------

A clock gate on each bank, open only in the cycles that can change it, is
an RTL change, since the layout cannot move a register onto a gated clock
that the netlist does not have. At best it saves the 2.82 mW above, less
the gates and the new gated leaves, which toggle only when open: the slice
would come to about 184.5 mW, still 4.5 mW above the goal of 180.0 mW.
Together with run 28's recovery of 2.21 mW within the bands, the causes that
this table and run 26's show add up to about 5 mW of the 9.5 mW asked.
The change was not made in this run: it needs a patch of its own to release
1.1's sources, a synthesis of the top, a functional ECO on release 1.3's
routed top (or a fresh top, which run 29 found above the band), and the
bench, equivalence and sign-off again on the patched sources. It stays open
as the next step for the power goal, and the goal stays missed either way.

The check on a bad input
------------------------

``make lp-toggles-bad`` (in ``make bad-inputs``) runs the toggle script on a
small dump written in the make include: it reads the good dump's rate
(0.25 toggles per bit and cycle), and stops on a dump that ends before the
window's end and on a value line that it cannot read::

   vcd_toggles: build/lowpower/toggles/bad/short.vcd ends at 30 ns, before the window's end at 50 ns
   vcd_toggles: build/lowpower/toggles/bad/unread.vcd line 9: cannot read 'q1 !'

``scripts/bank_power.py`` stops on an instance that sign-off's table lacks
(one flip-flop's row removed from a copy) and on a pattern that matches
nothing, each with exit status 1::

   bank_power: g_channel[0].u_channel.port_chain_out[7]$_DFF_P_ is not in /tmp/bad_instances.tsv
   bank_power: no flip-flop matches no_such_bank

Not run
-------

- The gated banks themselves: no patch, synthesis or layout was made, so
  the saving is an estimate from sign-off's power of the ungated banks.
- The baseline's banks: the figures are release 1.3's top; release 1.1's
  top holds the same banks, not priced separately.
- The dump covers the slice's workload run only. The tiles' own sustained
  run (the tile bench's ``test=workload``) was not dumped; in the slice's
  run no tile bus holds its value.
- The clock leaf share is an estimate: it splits a driver's power by its
  loads, not by the wire to each.
