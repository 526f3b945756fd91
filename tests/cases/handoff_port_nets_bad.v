// Bad input of the read-back's netlist rule (scripts/handoff_check.py port-nets), written by hand after release
// 1.6's routed netlist as laid out with the control port's repair, before the port-net ECO: the register of
// ctl_rdata[30] ends the control scan chain, and ctl_rdata[30]'s buffer is fed from scan_out[7]'s net. A second
// pair of ports shares one net. The rule must report both.
module dbf_slice (ctrl_clk, ctrl_rst_n, d, e, ctl_rdata, scan_out, ctl_ack, ctl_err);
  input ctrl_clk;
  input ctrl_rst_n;
  input d;
  input e;
  output [30:30] ctl_rdata;
  output [7:7] scan_out;
  output ctl_ack;
  output ctl_err;
  wire port_net;
  wire net3903;
  wire q2;

  sg13g2_dfrbpq_1 \u_ctrl_port.ctl_rdata[30]$_DFF_  (.CLK(ctrl_clk), .D(d), .RESET_B(ctrl_rst_n), .Q(port_net));
  sg13g2_buf_2 port_buffer (.A(port_net), .X(net3903));
  sg13g2_buf_4 rebuffer (.A(net3903), .X(ctl_rdata[30]));
  sg13g2_dfrbpq_1 ack_reg (.CLK(ctrl_clk), .D(e), .RESET_B(ctrl_rst_n), .Q(q2));
  sg13g2_buf_2 ack_buffer (.A(q2), .X(ctl_ack));
  assign scan_out[7] = net3903;
  assign ctl_err = ctl_ack;
endmodule
