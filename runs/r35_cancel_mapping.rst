Run 35: mapping of the swap cancel on release 1.3's routed slice
=================================================================

Before any routing, ``make cancel-map`` read release 1.3's routed slice
(``build/dbf_slice_lp/final.odb``) with its own extraction at the slow and at
the fast corner, found the nets and the spares by query
(``flow/cancel_find.tcl``), connected the cancel in the netlist alone and
timed every changed path with an estimated wire on each new connection: its
Manhattan length on Metal3, as capacitance only. The reports are
``build/dbf_slice_cancel/map_slow.rpt`` and ``map_fast.rpt``.

Nets found by query
-------------------

The pending flag's register is found by its RTL name, and its D pin leads
through buffers to the NOR2 that clears it. That gate's other input comes
through buffers and one inverter from the control reset synchronizer, so
the reset input is the one that the cancel takes over, and the AND-OR gate
behind the first input has the arm's pair, which reads
``request_wdata[0]``, and in it the write strobe of the ``COMMAND`` write.
The request registers are found by their RTL names.

==============  ===================================  =============  ======  ============
Role            Net                                  Driver         Loads   Slack before
==============  ===================================  =============  ======  ============
address_0       ``u_ctrl_core.request_addr[0]``      sdfrbpq_1      2       1.061 ns
address_1       ``u_ctrl_core.request_addr[1]``      sdfrbpq_1      1       1.009 ns
address_2       ``u_ctrl_core.request_addr[2]``      sdfrbpq_2      3       1.662 ns
data_1          ``u_ctrl_core.request_wdata[1]``     sdfrbpq_1      2       2.778 ns
write_strobe    ``net13506``                         buf_4          4       1.947 ns
config_reset    ``_03719_``                          mux2_1         1       1.499 ns
==============  ===================================  =============  ======  ============

Slack is the worst setup slack of the paths through the net at the slow
corner. The clearing gate is ``_06176_``; its pin A leaves ``net12628``,
the control reset's buffered copy, and takes the new clear.

Spare group and gates
---------------------

The request registers stand 33 um from the group at (250, 37), and 1,483,
1,793 and 1,310 um from the others, so group 0 is used alone. The cancel
takes seven of its logic spares and one buffer:

==================  =====================  =====================================
Gate                Spare                  Function
==================  =====================  =====================================
data_and            ``spare_0_mux2_0``     address_1 and data_1 (A0 keeps its
                                           tie low)
low_nor             ``spare_0_nor2_0``     neither address_0 nor address_2
low_any             ``spare_0_inv_0``      address_0 or address_2
data_nand           ``spare_0_inv_1``      not (address_1 and data_1)
decode              ``spare_0_nor2_1``     ``COMMAND`` address and bit 1
hold_n              ``spare_0_nand2_0``    not (write strobe and decode)
clear               ``spare_0_nand2_1``    control reset or cancel
clear_buffered      ``spare_0_buf_0``      into pin A of the clearing gate
==================  =====================  =====================================

With the estimated wire, 2,032 um in all (748 um on the write strobe and
939 um on the buffered clear), the worst setup slack at the pending flag's
D pin went from +1.320 to +1.285 ns at the slow corner, every changed path
kept at least +0.910 ns, and no slew, capacitance or fanout limit was
broken. Hold at the fast corner kept +0.181 ns on the tapped nets and
+0.388 ns at the flag. The mapping therefore fitted group 0 alone, and the
fallbacks (a second group with its buffers as repeaters and Via3 with
Metal4 released, then new cells) were not needed.

The estimate left out the wires' resistance and the router's detours: the
routed ECO (run 36) reads +0.36 ns at the flag on the flow's extraction and
+0.391 ns in sign-off, 0.9 ns below the estimate.

The first mapping tapped the write strobe at its gate's own output
(``_01677_``, an and3_1) ahead of its buffer. Routed, that net's 920 um broke
the slew limit at the slow corner (1.52 ns against 1.26) and the flag's
path missed setup by 0.31 ns, so the mapping now taps the buffered net
(run 36).
