// Beamforming slice

module dbf_slice
  import dbf_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          ctrl_clk,
  input  logic          ctrl_rst_n,
  input  logic          smp_valid,
  input  logic          smp_sync,
  input  logic [3:0]    smp_subband,
  input  logic [255:0]  smp_data,
  input  logic [1:0]    psi_valid,
  input  logic [3:0]    psi_beam,
  input  logic [95:0]   psi_data,
  output logic [1:0]    pso_valid,
  output logic [3:0]    pso_beam,
  output logic [95:0]   pso_data,
  input  logic          ctl_req,
  input  logic          ctl_we,
  input  logic [15:0]   ctl_addr,
  input  logic [31:0]   ctl_wdata,
  output logic          ctl_ack,
  output logic          ctl_err,
  output logic [31:0]   ctl_rdata,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  localparam int CHANNELS = ELEMENTS / 2;
  localparam int CHANNEL_BITS = 2 * WEIGHT_WORD_BITS;
  localparam int READ_BITS = 1 + 8 + 1;

  logic rst_core_n;
  logic rst_ctrl_n;
  logic config_rst_n;

  // Reset synchronizers
  dbf_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_core_n)
  );

  dbf_reset_sync u_ctrl_reset_sync (
    .clk      (ctrl_clk),
    .rst_n_in (ctrl_rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_ctrl_n)
  );

  // Control reset in the core domain, for the configuration and the core side of the handshake
  dbf_reset_sync u_config_reset_sync (
    .clk      (core_clk),
    .rst_n_in (ctrl_rst_n),
    .test_mode(test_mode),
    .rst_n_out(config_rst_n)
  );

  // Control port
  logic        req_level;
  logic        req_we;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack_level;
  logic        response_err;
  logic [31:0] response_rdata;
  logic        core_running;

  dbf_ctrl_port u_ctrl_port (
    .ctrl_clk      (ctrl_clk),
    .rst_n         (rst_ctrl_n),
    .scan_en       (scan_en),
    .ctl_req       (ctl_req),
    .ctl_we        (ctl_we),
    .ctl_addr      (ctl_addr),
    .ctl_wdata     (ctl_wdata),
    .ctl_ack       (ctl_ack),
    .ctl_err       (ctl_err),
    .ctl_rdata     (ctl_rdata),
    .req_level     (req_level),
    .req_we        (req_we),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack_level     (ack_level),
    .response_err  (response_err),
    .response_rdata(response_rdata),
    .core_running  (core_running)
  );

  // Registers
  logic                                first;
  logic                                last;
  logic                                bank;
  logic                                pending;
  logic                                run;
  logic                                swap_taken;
  logic [1:0]                          bank_busy;
  logic [31:0]                         accepted_count;
  logic [31:0]                         dropped_count;
  logic [15:0]                         sync_count;
  logic [15:0]                         swap_frame;
  logic                                overrun;
  logic                                align_error;
  logic                                clear_overrun;
  logic                                clear_align_error;
  logic                                port_request;
  logic                                port_write;
  logic [3:0]                          port_element;
  logic [7:0]                          port_addr;
  logic [WEIGHT_WORD_BITS-1:0]         port_wdata;
  logic [WEIGHT_WORD_BITS-1:0]         port_chain [CHANNELS+1];

  dbf_ctrl_core u_ctrl_core (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .rst_n            (rst_core_n),
    .config_rst_n     (config_rst_n),
    .scan_en          (scan_en),
    .req_level        (req_level),
    .req_we           (req_we),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .ack_level        (ack_level),
    .response_err     (response_err),
    .response_rdata   (response_rdata),
    .core_running     (core_running),
    .first            (first),
    .last             (last),
    .bank             (bank),
    .pending          (pending),
    .run              (run),
    .swap_taken       (swap_taken),
    .bank_busy        (bank_busy),
    .accepted_count   (accepted_count),
    .dropped_count    (dropped_count),
    .sync_count       (sync_count),
    .swap_frame       (swap_frame),
    .overrun          (overrun),
    .align_error      (align_error),
    .clear_overrun    (clear_overrun),
    .clear_align_error(clear_align_error),
    .port_request     (port_request),
    .port_write       (port_write),
    .port_element     (port_element),
    .port_addr        (port_addr),
    .port_wdata       (port_wdata),
    .port_rdata       (port_chain[0])
  );

  // Sample feeder
  logic [TILES-1:0]      sample_load;
  logic [255:0]          samples;
  logic                  token_valid;
  logic [GROUP_BITS-1:0] token_group;
  logic                  token_bank;
  logic [3:0]            token_subband;
  logic                  token_first;
  logic                  token_last;

  dbf_feeder u_feeder (
    .core_clk      (core_clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .smp_valid     (smp_valid),
    .smp_sync      (smp_sync),
    .smp_subband   (smp_subband),
    .smp_data      (smp_data),
    .run           (run),
    .pending       (pending),
    .bank          (bank),
    .first         (first),
    .last          (last),
    .clear_overrun (clear_overrun),
    .swap_taken    (swap_taken),
    .sample_load   (sample_load),
    .tile_samples  (samples),
    .token_valid   (token_valid),
    .token_group   (token_group),
    .token_bank    (token_bank),
    .token_subband (token_subband),
    .token_first   (token_first),
    .token_last    (token_last),
    .bank_busy     (bank_busy),
    .accepted_count(accepted_count),
    .dropped_count (dropped_count),
    .sync_count    (sync_count),
    .swap_frame    (swap_frame),
    .overrun       (overrun)
  );

  // Weight store, read addresses passed west to east one tile skew apart
  logic [READ_BITS-1:0]    feed_read;
  logic [READ_BITS-1:0]    channel_read_in [CHANNELS];
  logic [CHANNELS-1:0]     read_valid;
  logic [7:0]              read_addr [CHANNELS];
  logic [CHANNELS-1:0]     read_half;
  logic [CHANNEL_BITS-1:0] channel_weights [CHANNELS];

  dbf_delay #(
    .WIDTH(READ_BITS),
    .DEPTH(ADDR_LATENCY - 1),
    .RESET(1'b1)
  ) u_feed_delay (
    .clk     (core_clk),
    .rst_n   (rst_core_n),
    .data_in ({token_valid, token_bank, token_subband, token_group[GROUP_BITS-1 -: 3], token_group[0]}),
    .data_out(feed_read)
  );

  // Port B read words pass from pair channel to pair channel, from the last to the first, and the first hands
  // them to the control block
  assign port_chain[CHANNELS] = '0;

  for (genvar p = 0; p < CHANNELS; p++) begin : g_channel
    if (p < 2) begin : g_first_tile
      assign channel_read_in[p] = feed_read;
    end else begin : g_next_tile
      dbf_delay #(
        .WIDTH(READ_BITS),
        .DEPTH(TILE_SKEW - 1),
        .RESET(1'b1)
      ) u_skew_delay (
        .clk     (core_clk),
        .rst_n   (rst_core_n),
        .data_in ({read_valid[p-2], read_addr[p-2], read_half[p-2]}),
        .data_out(channel_read_in[p])
      );
    end

    dbf_weight_channel #(
      .CHANNEL(p)
    ) u_channel (
      .core_clk     (core_clk),
      .rst_n        (rst_core_n),
      .config_rst_n (config_rst_n),
      .scan_en      (scan_en),
      .read_valid_in(channel_read_in[p][READ_BITS-1]),
      .read_addr_in (channel_read_in[p][READ_BITS-2:1]),
      .read_half_in (channel_read_in[p][0]),
      .read_valid   (read_valid[p]),
      .read_addr    (read_addr[p]),
      .read_half    (read_half[p]),
      .weight_data  (channel_weights[p]),
      .port_request (port_request),
      .port_write   (port_write),
      .port_element (port_element),
      .port_addr    (port_addr),
      .port_wdata    (port_wdata),
      .port_chain_in (port_chain[p+1]),
      .port_chain_out(port_chain[p])
    );
  end

  // Upstream partial sums into tile 0
  logic [1:0]               psum_valid [TILES+1];
  logic [3:0]               psum_beam [TILES+1];
  logic [PSUM_BUS_BITS-1:0] psum_data [TILES+1];

  dbf_psum_input u_psum_input (
    .core_clk         (core_clk),
    .rst_n            (rst_core_n),
    .psi_valid        (psi_valid),
    .psi_beam         (psi_beam),
    .psi_data         (psi_data),
    .token_valid      (token_valid),
    .token_group      (token_group),
    .token_first      (token_first),
    .ctrl_first       (first),
    .clear_align_error(clear_align_error),
    .psum_valid       (psum_valid[0]),
    .psum_beam        (psum_beam[0]),
    .psum_data        (psum_data[0]),
    .align_error      (align_error)
  );

  // Tiles, cascaded west to east. Each tile's partial sum reaches the next through CASCADE_LATENCY registers
  // (none in this build), and the tile skew of the schedule counts them.
  logic [3:0]               tile_scan_out [TILES];
  logic [1:0]               tile_valid [TILES];
  logic [3:0]               tile_beam [TILES];
  logic [PSUM_BUS_BITS-1:0] tile_data [TILES];

  for (genvar n = 0; n < TILES; n++) begin : g_cascade
    if (n < TILES - 1) begin : g_boundary
      dbf_delay #(
        .WIDTH(2 + 4 + PSUM_BUS_BITS),
        .DEPTH(CASCADE_LATENCY),
        .RESET(1'b1)
      ) u_cascade_delay (
        .clk     (core_clk),
        .rst_n   (rst_core_n),
        .data_in ({tile_valid[n], tile_beam[n], tile_data[n]}),
        .data_out({psum_valid[n+1], psum_beam[n+1], psum_data[n+1]})
      );
    end else begin : g_last
      assign psum_valid[n+1] = tile_valid[n];
      assign psum_beam[n+1]  = tile_beam[n];
      assign psum_data[n+1]  = tile_data[n];
    end
  end

  dbf_tile u_tile0 (
    .core_clk      (core_clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (4'd0),
    .scan_out      (tile_scan_out[0]),
    .weight_data   ({channel_weights[1], channel_weights[0]}),
    .sample_load   (sample_load[0]),
    .sample_data   (samples[TILE_SAMPLE_BITS*0 +: TILE_SAMPLE_BITS]),
    .psum_in_valid (psum_valid[0]),
    .psum_in_beam  (psum_beam[0]),
    .psum_in_data  (psum_data[0]),
    .psum_out_valid(tile_valid[0]),
    .psum_out_beam (tile_beam[0]),
    .psum_out_data (tile_data[0])
  );

  dbf_tile u_tile1 (
    .core_clk      (core_clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (4'd0),
    .scan_out      (tile_scan_out[1]),
    .weight_data   ({channel_weights[3], channel_weights[2]}),
    .sample_load   (sample_load[1]),
    .sample_data   (samples[TILE_SAMPLE_BITS*1 +: TILE_SAMPLE_BITS]),
    .psum_in_valid (psum_valid[1]),
    .psum_in_beam  (psum_beam[1]),
    .psum_in_data  (psum_data[1]),
    .psum_out_valid(tile_valid[1]),
    .psum_out_beam (tile_beam[1]),
    .psum_out_data (tile_data[1])
  );

  dbf_tile u_tile2 (
    .core_clk      (core_clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (4'd0),
    .scan_out      (tile_scan_out[2]),
    .weight_data   ({channel_weights[5], channel_weights[4]}),
    .sample_load   (sample_load[2]),
    .sample_data   (samples[TILE_SAMPLE_BITS*2 +: TILE_SAMPLE_BITS]),
    .psum_in_valid (psum_valid[2]),
    .psum_in_beam  (psum_beam[2]),
    .psum_in_data  (psum_data[2]),
    .psum_out_valid(tile_valid[2]),
    .psum_out_beam (tile_beam[2]),
    .psum_out_data (tile_data[2])
  );

  dbf_tile u_tile3 (
    .core_clk      (core_clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (4'd0),
    .scan_out      (tile_scan_out[3]),
    .weight_data   ({channel_weights[7], channel_weights[6]}),
    .sample_load   (sample_load[3]),
    .sample_data   (samples[TILE_SAMPLE_BITS*3 +: TILE_SAMPLE_BITS]),
    .psum_in_valid (psum_valid[3]),
    .psum_in_beam  (psum_beam[3]),
    .psum_in_data  (psum_data[3]),
    .psum_out_valid(tile_valid[3]),
    .psum_out_beam (tile_beam[3]),
    .psum_out_data (tile_data[3])
  );

  // Rounding and partial sums out
  dbf_psum_output u_psum_output (
    .core_clk  (core_clk),
    .rst_n     (rst_core_n),
    .token_last(token_last),
    .psum_valid(psum_valid[TILES]),
    .psum_beam (psum_beam[TILES]),
    .psum_data (psum_data[TILES]),
    .pso_valid (pso_valid),
    .pso_beam  (pso_beam),
    .pso_data  (pso_data)
  );

  // End of the read address chain
  logic unused_chain_end;

  assign unused_chain_end = ^{read_valid[CHANNELS-1 -: 2], read_half[CHANNELS-1 -: 2], read_addr[CHANNELS-1], read_addr[CHANNELS-2]};

  // Leave the scan chains open until they are stitched in layout
  logic unused_scan;

  assign unused_scan = ^{scan_in, tile_scan_out[0], tile_scan_out[1], tile_scan_out[2], tile_scan_out[3]};
  assign scan_out = '0;

endmodule
