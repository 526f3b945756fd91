// Upstream partial-sum input

module dbf_psum_input
  import dbf_pkg::*;
#(
  localparam int BEAM_BITS = $clog2(BEAMS)
)
(
  input  logic                     core_clk,
  input  logic                     rst_n,
  input  logic [1:0]               psi_valid,
  input  logic [BEAM_BITS-1:0]     psi_beam,
  input  logic [PSUM_BUS_BITS-1:0] psi_data,
  input  logic                     token_valid,
  input  logic [GROUP_BITS-1:0]    token_group,
  input  logic                     token_first,
  input  logic                     ctrl_first,
  input  logic                     clear_align_error,
  output logic [1:0]               psum_valid,
  output logic [BEAM_BITS-1:0]     psum_beam,
  output logic [PSUM_BUS_BITS-1:0] psum_data,
  output logic                     align_error
);

  localparam logic [1:0] LANE_MASK = 2'((1 << LANES) - 1);

  logic                     stage_valid;
  logic [GROUP_BITS-1:0]    stage_group;
  logic                     stage_first;
  logic [BEAM_BITS-1:0]     stage_beam;
  logic [1:0]               psi_valid_q;
  logic [BEAM_BITS-1:0]     psi_beam_q;
  logic [PSUM_BUS_BITS-1:0] psi_data_q;
  logic                     ctrl_first_q;
  logic                     due;
  logic                     mismatch;

  // Delay the schedule to the sampling edge of psi
  dbf_delay #(
    .WIDTH(1),
    .DEPTH(PSI_EDGE),
    .RESET(1'b1)
  ) u_valid_delay (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .data_in (token_valid),
    .data_out(stage_valid)
  );

  dbf_delay #(
    .WIDTH(GROUP_BITS + 1),
    .DEPTH(PSI_EDGE),
    .RESET(1'b0)
  ) u_field_delay (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .data_in ({token_first, token_group}),
    .data_out({stage_first, stage_group})
  );

  assign stage_beam = BEAM_BITS'(stage_group) << $clog2(LANES);

  // Sample psi
  always_ff @(posedge core_clk) begin
    psi_data_q <= psi_data;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      psi_valid_q <= '0;
      psi_beam_q <= '0;
      ctrl_first_q <= 1'b0;
    end else begin
      psi_valid_q <= psi_valid;
      psi_beam_q <= psi_beam;
      ctrl_first_q <= ctrl_first;
    end
  end

  // Start tile 0 from the schedule, with zero upstream for a first slice
  assign psum_valid = stage_valid ? LANE_MASK : 2'b00;
  assign psum_beam = stage_valid ? stage_beam : '0;
  assign psum_data = stage_first ? '0 : psi_data_q;

  // Check psi against the schedule one cycle after sampling it
  assign due = stage_valid & ~stage_first;

  always_comb begin
    if (due) begin
      mismatch = (psi_valid_q != LANE_MASK) || (psi_beam_q != stage_beam);
    end else begin
      mismatch = !ctrl_first_q && (psi_valid_q != 2'b00);
    end
  end

  // Hold alignment errors until cleared, a new one winning over the clear
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      align_error <= 1'b0;
    end else begin
      align_error <= mismatch | (align_error & ~clear_align_error);
    end
  end

endmodule
