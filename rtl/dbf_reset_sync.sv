// Reset synchronizer

module dbf_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic synced_n;

  // Assert and release in step with the clock, so that registers kept through this reset are never upset
  dbf_sync u_sync (
    .clk     (clk),
    .data_in (rst_n_in),
    .data_out(synced_n)
  );

  // Bypass in test mode, so that the reset port controls the flip-flops directly. The multiplexer is a
  // library cell under its own name, so that layout can keep it whole: timing repair that rebuilt a
  // generic multiplexer once joined the raw reset with the synchronized one in new gates, and the raw
  // reset then reached registers in functional mode.
  sg13g2_mux2_1 u_bypass (
    .A0(synced_n),
    .A1(rst_n_in),
    .S (test_mode),
    .X (rst_n_out)
  );

endmodule
