// Beamforming tile

module dbf_tile
  import dbf_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [3:0]                  scan_in,
  output logic [3:0]                  scan_out,
  input  logic [TILE_WEIGHT_BITS-1:0] weight_data,
  input  logic                        sample_load,
  input  logic [TILE_SAMPLE_BITS-1:0] sample_data,
  input  logic [1:0]                  psum_in_valid,
  input  logic [3:0]                  psum_in_beam,
  input  logic [PSUM_BUS_BITS-1:0]    psum_in_data,
  output logic [1:0]                  psum_out_valid,
  output logic [3:0]                  psum_out_beam,
  output logic [PSUM_BUS_BITS-1:0]    psum_out_data
);

  localparam int STAGES = PRODUCT_LATENCY + LANE_SUM_LATENCY;
  localparam int WEIGHT_BITS = 2 * SAMPLE_BITS;
  localparam int LANE_WEIGHT_BITS = TILE_ELEMENTS * WEIGHT_BITS;
  localparam int LANE_SUM_BITS = PRODUCT_BITS + $clog2(TILE_ELEMENTS);
  localparam int BUS_LANES = PSUM_BUS_BITS / LANE_BITS;

  // Reject schedules that the datapath cannot follow
  if (PRODUCT_LATENCY < 2) begin : g_bad_product_latency
    $error("PRODUCT_LATENCY must be at least 2");
  end
  if (LANE_SUM_LATENCY < 1) begin : g_bad_lane_sum_latency
    $error("LANE_SUM_LATENCY must be at least 1");
  end
  if (PSUM_ADD_LATENCY < 1) begin : g_bad_psum_add_latency
    $error("PSUM_ADD_LATENCY must be at least 1");
  end

  logic                            reset_active;
  logic [GROUP_BITS-1:0]           groups_left;
  logic                            weight_load;
  logic [STAGES-1:0]               stage_valid;
  logic                            sample_clk;
  logic                            weight_clk;
  logic [STAGES:1]                 stage_clk;
  logic                            output_clk;
  logic [BUS_LANES-1:0]            output_busy;
  logic [TILE_SAMPLE_BITS-1:0]     samples;
  logic [LANE_WEIGHT_BITS-1:0]     weights [LANES];
  logic signed [LANE_SUM_BITS-1:0] lane_sum_i [LANES];
  logic signed [LANE_SUM_BITS-1:0] lane_sum_q [LANES];
  logic [3:0]                      beam_pipe [1:PSUM_ADD_LATENCY];

  assign reset_active = ~rst_n;

  // Count the beam groups of a vector
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      groups_left <= '0;
    end else if (sample_load) begin
      groups_left <= GROUP_BITS'(GROUPS - 1);
    end else if (groups_left != '0) begin
      groups_left <= groups_left - 1'b1;
    end
  end

  assign weight_load = sample_load | (groups_left != '0);

  // Track which stages hold a beam group
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], weight_load};
    end
  end

  // Gate each register bank by its own valid
  dbf_clock_gate u_sample_gate (
    .clk        (core_clk),
    .enable     (sample_load | reset_active),
    .test_enable(scan_en),
    .gated_clk  (sample_clk)
  );

  dbf_clock_gate u_weight_gate (
    .clk        (core_clk),
    .enable     (weight_load | reset_active),
    .test_enable(scan_en),
    .gated_clk  (weight_clk)
  );

  for (genvar s = 1; s <= STAGES; s++) begin : g_stage_gate
    dbf_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (stage_valid[s-1] | reset_active),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[s])
    );
  end

  // Keep the output bank clocked while any lane is valid, so that data returns to zero
  dbf_clock_gate u_output_gate (
    .clk        (core_clk),
    .enable     ((|output_busy) | reset_active),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  // Hold the samples for the whole vector
  // The previous vector's last group is still in the multipliers when this register loads. That is safe
  // because its products are captured at the same edge. One copy feeds both lanes and is left to placement
  // to buffer, as the weight bits have the same fanout.
  always_ff @(posedge sample_clk) begin
    samples <= sample_data;
  end

  // Register one weight word per element and lane
  always_ff @(posedge weight_clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int e = 0; e < TILE_ELEMENTS; e++) begin
        weights[l][WEIGHT_BITS*e +: WEIGHT_BITS] <= weight_data[WEIGHT_WORD_BITS*e+WEIGHT_BITS*l +: WEIGHT_BITS];
      end
    end
  end

  // Ignore the upper half of each word with a single lane
  if (LANES * WEIGHT_BITS < WEIGHT_WORD_BITS) begin : g_spare_weights
    logic [TILE_ELEMENTS-1:0] unused_weights;

    for (genvar e = 0; e < TILE_ELEMENTS; e++) begin : g_element
      assign unused_weights[e] = ^weight_data[WEIGHT_WORD_BITS*e+LANES*WEIGHT_BITS +: WEIGHT_WORD_BITS-LANES*WEIGHT_BITS];
    end
  end

  // Multiply and sum each lane
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    dbf_lane u_lane (
      .stage_clk(stage_clk),
      .samples  (samples),
      .weights  (weights[l]),
      .sum_i    (lane_sum_i[l]),
      .sum_q    (lane_sum_q[l])
    );
  end

  // Pass the beam tag along with the sums
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      beam_pipe[1] <= '0;
    end else begin
      beam_pipe[1] <= psum_in_beam;
    end
  end

  for (genvar s = 2; s <= PSUM_ADD_LATENCY; s++) begin : g_beam_delay
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        beam_pipe[s] <= '0;
      end else begin
        beam_pipe[s] <= beam_pipe[s-1];
      end
    end
  end

  assign psum_out_beam = beam_pipe[PSUM_ADD_LATENCY];

  // Add the upstream partial sum
  // The upstream sum enters the adder without a register, so that each tile adds one cycle to the cascade.
  for (genvar l = 0; l < BUS_LANES; l++) begin : g_psum
    if (l < LANES) begin : g_active
      logic signed [PSUM_BITS-1:0] upstream_i;
      logic signed [PSUM_BITS-1:0] upstream_q;
      logic signed [PSUM_BITS-1:0] total_i;
      logic signed [PSUM_BITS-1:0] total_q;
      logic [PSUM_ADD_LATENCY:0]   valid_pipe;
      logic [LANE_BITS-1:0]        data_pipe [1:PSUM_ADD_LATENCY];

      assign upstream_i = psum_in_data[LANE_BITS*l +: PSUM_BITS];
      assign upstream_q = psum_in_data[LANE_BITS*l+PSUM_BITS +: PSUM_BITS];
      assign total_i = upstream_i + PSUM_BITS'(lane_sum_i[l]);
      assign total_q = upstream_q + PSUM_BITS'(lane_sum_q[l]);

      assign valid_pipe[0] = psum_in_valid[l];

      always_ff @(posedge core_clk) begin
        if (!rst_n) begin
          valid_pipe[PSUM_ADD_LATENCY:1] <= '0;
        end else begin
          valid_pipe[PSUM_ADD_LATENCY:1] <= valid_pipe[PSUM_ADD_LATENCY-1:0];
        end
      end

      always_ff @(posedge output_clk) begin
        if (!rst_n || !psum_in_valid[l]) begin
          data_pipe[1] <= '0;
        end else begin
          data_pipe[1] <= {total_q, total_i};
        end
      end

      for (genvar s = 2; s <= PSUM_ADD_LATENCY; s++) begin : g_delay
        always_ff @(posedge output_clk) begin
          if (!rst_n) begin
            data_pipe[s] <= '0;
          end else begin
            data_pipe[s] <= data_pipe[s-1];
          end
        end
      end

      assign output_busy[l] = |valid_pipe;
      assign psum_out_valid[l] = valid_pipe[PSUM_ADD_LATENCY];
      assign psum_out_data[LANE_BITS*l +: LANE_BITS] = data_pipe[PSUM_ADD_LATENCY];
    end else begin : g_idle
      logic unused_upstream;

      assign unused_upstream = ^{psum_in_valid[l], psum_in_data[LANE_BITS*l +: LANE_BITS]};
      assign output_busy[l] = 1'b0;
      assign psum_out_valid[l] = 1'b0;
      assign psum_out_data[LANE_BITS*l +: LANE_BITS] = '0;
    end
  end

  // Leave the scan ports open until the chains are stitched
  logic unused_test;

  assign unused_test = ^{test_mode, scan_in};
  assign scan_out = '0;

endmodule
