// Partial-sum output and rounding

module dbf_psum_output
  import dbf_pkg::*;
#(
  localparam int BEAM_BITS = $clog2(BEAMS)
)
(
  input  logic                     core_clk,
  input  logic                     rst_n,
  input  logic                     token_last,
  input  logic [1:0]               psum_valid,
  input  logic [BEAM_BITS-1:0]     psum_beam,
  input  logic [PSUM_BUS_BITS-1:0] psum_data,
  output logic [1:0]               pso_valid,
  output logic [BEAM_BITS-1:0]     pso_beam,
  output logic [PSUM_BUS_BITS-1:0] pso_data
);

  localparam int BUS_LANES = PSUM_BUS_BITS / LANE_BITS;
  localparam int QUOTIENT_BITS = PSUM_BITS - ROUND_DROP_BITS + 1;
  localparam logic signed [QUOTIENT_BITS-1:0] ROUND_MAX = QUOTIENT_BITS'(2 ** (ROUND_BITS - 1) - 1);
  localparam logic signed [QUOTIENT_BITS-1:0] ROUND_MIN = -QUOTIENT_BITS'(2 ** (ROUND_BITS - 1));
  localparam logic [ROUND_DROP_BITS-1:0] ROUND_HALF = ROUND_DROP_BITS'(2 ** (ROUND_DROP_BITS - 1));

  if (ROUND_LATENCY != 1 || OUTPUT_LATENCY != 1) begin : g_bad_output_latency
    $error("ROUND_LATENCY and OUTPUT_LATENCY must be 1");
  end

  // Round half to even, then saturate to the output width
  function automatic logic [PSUM_BITS-1:0] round_field(input logic [PSUM_BITS-1:0] value);
    logic signed [QUOTIENT_BITS-1:0] quotient;
    logic [ROUND_DROP_BITS-1:0] remainder;
    logic increment;

    quotient = QUOTIENT_BITS'($signed(value[PSUM_BITS-1:ROUND_DROP_BITS]));
    remainder = value[ROUND_DROP_BITS-1:0];
    increment = (remainder > ROUND_HALF) || (remainder == ROUND_HALF && quotient[0]);
    quotient = quotient + QUOTIENT_BITS'(increment);
    if (quotient > ROUND_MAX) begin
      quotient = ROUND_MAX;
    end else if (quotient < ROUND_MIN) begin
      quotient = ROUND_MIN;
    end
    return PSUM_BITS'(quotient);
  endfunction

  logic                 round_last;
  logic [LANES-1:0]     round_valid;
  logic [BEAM_BITS-1:0] round_beam;

  // Delay LAST to the output of tile 3
  dbf_delay #(
    .WIDTH(1),
    .DEPTH(LAST_TILE_OUT_EDGE),
    .RESET(1'b0)
  ) u_last_delay (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .data_in (token_last),
    .data_out(round_last)
  );

  // Rounding stage tags
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      round_valid <= '0;
      round_beam <= '0;
    end else begin
      round_valid <= psum_valid[LANES-1:0];
      round_beam <= psum_beam;
    end
  end

  // Output tags, zero while nothing is valid
  always_ff @(posedge core_clk) begin
    if (!rst_n || round_valid == '0) begin
      pso_beam <= '0;
    end else begin
      pso_beam <= round_beam;
    end
  end

  for (genvar l = 0; l < BUS_LANES; l++) begin : g_lane
    if (l < LANES) begin : g_active
      logic [PSUM_BITS-1:0] lane_i;
      logic [PSUM_BITS-1:0] lane_q;
      logic [LANE_BITS-1:0] round_data;

      assign lane_i = psum_data[LANE_BITS*l +: PSUM_BITS];
      assign lane_q = psum_data[LANE_BITS*l+PSUM_BITS +: PSUM_BITS];

      // Round for the last slice, pass through otherwise
      always_ff @(posedge core_clk) begin
        if (round_last) begin
          round_data <= {round_field(lane_q), round_field(lane_i)};
        end else begin
          round_data <= {lane_q, lane_i};
        end
      end

      // Register the port, data zero while its valid is low
      always_ff @(posedge core_clk) begin
        if (!rst_n) begin
          pso_valid[l] <= 1'b0;
        end else begin
          pso_valid[l] <= round_valid[l];
        end
      end

      always_ff @(posedge core_clk) begin
        if (!rst_n || !round_valid[l]) begin
          pso_data[LANE_BITS*l +: LANE_BITS] <= '0;
        end else begin
          pso_data[LANE_BITS*l +: LANE_BITS] <= round_data;
        end
      end
    end else begin : g_idle
      logic unused_lane;

      assign unused_lane = ^{psum_valid[l], psum_data[LANE_BITS*l +: LANE_BITS]};
      assign pso_valid[l] = 1'b0;
      assign pso_data[LANE_BITS*l +: LANE_BITS] = '0;
    end
  end

endmodule
