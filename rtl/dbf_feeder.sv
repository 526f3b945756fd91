// Sample feeder

module dbf_feeder
  import dbf_pkg::*;
#(
  localparam int VECTOR_BITS = ELEMENTS * 2 * SAMPLE_BITS,
  localparam int SUBBAND_BITS = $clog2(SUBBANDS)
)
(
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    smp_valid,
  input  logic                    smp_sync,
  input  logic [SUBBAND_BITS-1:0] smp_subband,
  input  logic [VECTOR_BITS-1:0]  smp_data,
  input  logic                    run,
  input  logic                    pending,
  input  logic                    bank,
  input  logic                    first,
  input  logic                    last,
  input  logic                    clear_overrun,
  output logic                    swap_taken,
  output logic [TILES-1:0]        sample_load,
  output logic [VECTOR_BITS-1:0]  tile_samples,
  output logic                    token_valid,
  output logic [GROUP_BITS-1:0]   token_group,
  output logic                    token_bank,
  output logic [SUBBAND_BITS-1:0] token_subband,
  output logic                    token_first,
  output logic                    token_last,
  output logic [1:0]              bank_busy,
  output logic [31:0]             accepted_count,
  output logic [31:0]             dropped_count,
  output logic [15:0]             sync_count,
  output logic [15:0]             swap_frame,
  output logic                    overrun
);

  localparam int LOAD_DEPTH = WEIGHT_EDGE + (TILES - 1) * TILE_SKEW;

  // The captured samples stand until the next vector is captured, GROUPS edges on. A tile that loads later
  // takes a copy made at the last edge before that; the copy stands another GROUPS edges.
  localparam int LATE_LOAD = GROUPS - 1;
  if (WEIGHT_EDGE - 1 + (TILES - 1) * TILE_SKEW > LATE_LOAD + GROUPS) begin : g_bad_tile_skew
    $error("the last tile loads its samples after their late copy has been replaced: tile skew too large");
  end
  localparam int READ_COUNT_BITS = $clog2(BANK_READ_SPAN);
  localparam logic [GROUP_BITS-1:0] LAST_GROUP = GROUP_BITS'(GROUPS - 1);

  logic reset_active;
  logic eligible;
  logic spacing_done;
  logic accept;
  logic drop;
  logic sync_seen;
  logic vector_bank;
  logic capture_clk;
  logic accepted_clk;
  logic dropped_clk;
  logic frames_clk;
  logic [LOAD_DEPTH-1:0] load_pipe;
  logic [VECTOR_BITS-1:0] samples;
  logic [READ_COUNT_BITS-1:0] reads_left [2];

  assign reset_active = ~rst_n;

  // Decide the outcome of a vector
  assign eligible = rst_n & smp_valid & (run | (smp_sync & pending));
  assign spacing_done = ~token_valid | (token_group == LAST_GROUP);
  assign accept = eligible & spacing_done;
  assign drop = eligible & ~spacing_done;
  assign sync_seen = rst_n & smp_valid & smp_sync;
  assign swap_taken = accept & smp_sync & pending;
  assign vector_bank = bank ^ swap_taken;

  // Capture the vector
  dbf_clock_gate u_capture_gate (
    .clk        (core_clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    samples <= smp_data;
  end

  // Fix the settings of the vector
  always_ff @(posedge core_clk) begin
    if (accept) begin
      token_bank <= vector_bank;
      token_subband <= smp_subband;
      token_first <= first;
      token_last <= last;
    end
  end

  // Step through the beam groups
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
      token_group <= '0;
    end else if (accept) begin
      token_valid <= 1'b1;
      token_group <= '0;
    end else if (token_valid) begin
      token_valid <= token_group != LAST_GROUP;
      token_group <= token_group + 1'b1;
    end
  end

  // Load each tile's samples one skew after the tile before
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      load_pipe <= '0;
    end else begin
      load_pipe <= {load_pipe[LOAD_DEPTH-2:0], accept};
    end
  end

  for (genvar n = 0; n < TILES; n++) begin : g_load
    localparam int LOAD = WEIGHT_EDGE - 1 + n * TILE_SKEW;
    localparam int BITS = VECTOR_BITS / TILES;

    assign sample_load[n] = load_pipe[LOAD];

    if (LOAD <= LATE_LOAD) begin : g_direct
      assign tile_samples[BITS*n +: BITS] = samples[BITS*n +: BITS];
    end else begin : g_late
      logic [BITS-1:0] late_samples;

      always_ff @(posedge core_clk) begin
        if (load_pipe[LATE_LOAD]) begin
          late_samples <= samples[BITS*n +: BITS];
        end
      end

      assign tile_samples[BITS*n +: BITS] = late_samples;
    end
  end

  // Count the edges at which vectors in flight still read each bank
  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        reads_left[b] <= '0;
      end else if (accept && vector_bank == 1'(b)) begin
        reads_left[b] <= READ_COUNT_BITS'(BANK_READ_SPAN - 1);
      end else if (reads_left[b] != '0) begin
        reads_left[b] <= reads_left[b] - 1'b1;
      end
    end

    // A port write issued now reaches the SRAM at the next edge, so one read left is no conflict
    assign bank_busy[b] = reads_left[b] > READ_COUNT_BITS'(1);
  end

  // Count accepted and dropped vectors
  dbf_clock_gate u_accepted_gate (
    .clk        (core_clk),
    .enable     (accept | reset_active),
    .test_enable(scan_en),
    .gated_clk  (accepted_clk)
  );

  always_ff @(posedge accepted_clk) begin
    if (!rst_n) begin
      accepted_count <= '0;
    end else begin
      accepted_count <= accepted_count + 1'b1;
    end
  end

  dbf_clock_gate u_dropped_gate (
    .clk        (core_clk),
    .enable     (drop | reset_active),
    .test_enable(scan_en),
    .gated_clk  (dropped_clk)
  );

  always_ff @(posedge dropped_clk) begin
    if (!rst_n) begin
      dropped_count <= '0;
    end else begin
      dropped_count <= dropped_count + 1'b1;
    end
  end

  // Count frame syncs and record the one that swapped
  dbf_clock_gate u_frames_gate (
    .clk        (core_clk),
    .enable     (sync_seen | reset_active),
    .test_enable(scan_en),
    .gated_clk  (frames_clk)
  );

  always_ff @(posedge frames_clk) begin
    if (!rst_n) begin
      sync_count <= '0;
      swap_frame <= '0;
    end else begin
      sync_count <= sync_count + 1'b1;
      if (swap_taken) begin
        swap_frame <= sync_count + 1'b1;
      end
    end
  end

  // Hold overruns until cleared, a new one winning over the clear
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else begin
      overrun <= drop | (overrun & ~clear_overrun);
    end
  end

endmodule
