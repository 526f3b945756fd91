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

  // Bypass in test mode, so that the reset port controls the flip-flops directly
  assign rst_n_out = test_mode ? rst_n_in : synced_n;

endmodule
