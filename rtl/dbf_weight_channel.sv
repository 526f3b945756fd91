// Weight SRAM pair channel

module dbf_weight_channel
  import dbf_pkg::*;
#(
  parameter int CHANNEL = 0,
  localparam int ADDR_BITS = 8,
  localparam int ELEMENT_BITS = $clog2(ELEMENTS),
  localparam int PAIR_BITS = 2 * WEIGHT_WORD_BITS
)
(
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    config_rst_n,
  input  logic                    scan_en,
  input  logic                    read_valid_in,
  input  logic [ADDR_BITS-1:0]    read_addr_in,
  input  logic                    read_half_in,
  output logic                    read_valid,
  output logic [ADDR_BITS-1:0]    read_addr,
  output logic                    read_half,
  output logic [PAIR_BITS-1:0]    weight_data,
  input  logic                    port_request,
  input  logic                    port_write,
  input  logic [ELEMENT_BITS-1:0] port_element,
  input  logic [ADDR_BITS-1:0]    port_addr,
  input  logic [WEIGHT_WORD_BITS-1:0] port_wdata,
  input  logic [WEIGHT_WORD_BITS-1:0] port_chain_in,
  output logic [WEIGHT_WORD_BITS-1:0] port_chain_out
);

  localparam int HALF_BITS = WEIGHT_WORD_BITS / 2;

  if (SRAM_LATENCY != 1) begin : g_bad_sram_latency
    $error("SRAM_LATENCY must be 1");
  end
  if (PIN_LATENCY < 1) begin : g_bad_pin_latency
    $error("PIN_LATENCY must be at least 1");
  end

  logic                        read_enable;
  logic                        word_ready;
  logic                        pin_clk;
  logic [WEIGHT_WORD_BITS-1:0] read_word [2];
  logic [PAIR_BITS-1:0]        pin_word;
  logic [PAIR_BITS-1:0]        channel_word;
  logic                        port_hit;
  logic [1:0]                  port_enable;
  logic                        port_write_enable;
  logic [ADDR_BITS-1:0]        port_addr_q;
  logic [WEIGHT_WORD_BITS-1:0] port_wdata_q;
  logic                        port_clk;
  logic                        port_read_done;
  logic                        capture_clk;
  logic [PAIR_BITS-1:0]        port_rdata;
  logic [WEIGHT_WORD_BITS-1:0] port_word [2];
  logic                        port_selected;
  logic                        port_side;

  // Register the read address
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_valid_in;
    end
  end

  always_ff @(posedge core_clk) begin
    read_addr <= read_addr_in;
  end

  // Hold the SRAMs off during scan shift, so that shifting never reads or writes
  assign read_enable = read_valid & ~scan_en;

  // Gate the pin registers to the cycles after a read
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      word_ready <= 1'b0;
    end else begin
      word_ready <= read_valid;
    end
  end

  dbf_clock_gate u_pin_gate (
    .clk        (core_clk),
    .enable     (word_ready),
    .test_enable(scan_en),
    .gated_clk  (pin_clk)
  );

  // Keep the SRAM outputs free of logic, because their clock-to-output takes most of the cycle
  always_ff @(posedge pin_clk) begin
    pin_word <= {read_word[1], read_word[0]};
  end

  dbf_delay #(
    .WIDTH(PAIR_BITS),
    .DEPTH(PIN_LATENCY - 1),
    .RESET(1'b0)
  ) u_pin_delay (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .data_in (pin_word),
    .data_out(channel_word)
  );

  // Select the beam's half of each word with a single lane
  if (LANES == 1) begin : g_half
    logic half_at_pins;

    always_ff @(posedge core_clk) begin
      read_half <= read_half_in;
    end

    dbf_delay #(
      .WIDTH(1),
      .DEPTH(SRAM_LATENCY + PIN_LATENCY),
      .RESET(1'b0)
    ) u_half_delay (
      .clk     (core_clk),
      .rst_n   (rst_n),
      .data_in (read_half),
      .data_out(half_at_pins)
    );

    for (genvar s = 0; s < 2; s++) begin : g_side
      logic [HALF_BITS-1:0] low_half;
      logic [HALF_BITS-1:0] high_half;

      assign low_half = channel_word[WEIGHT_WORD_BITS*s +: HALF_BITS];
      assign high_half = channel_word[WEIGHT_WORD_BITS*s+HALF_BITS +: HALF_BITS];
      assign weight_data[WEIGHT_WORD_BITS*s +: WEIGHT_WORD_BITS] = {high_half, half_at_pins ? high_half : low_half};
    end
  end else begin : g_full
    logic unused_half;

    assign unused_half = read_half_in;
    assign read_half = 1'b0;
    assign weight_data = channel_word;
  end

  // Register port B requests for this pair
  assign port_hit = port_request && (port_element[ELEMENT_BITS-1:1] == (ELEMENT_BITS-1)'(CHANNEL));

  always_ff @(posedge core_clk) begin
    if (!config_rst_n) begin
      port_enable <= '0;
      port_write_enable <= 1'b0;
      port_read_done <= 1'b0;
    end else begin
      port_enable[0] <= port_hit & ~port_element[0];
      port_enable[1] <= port_hit & port_element[0];
      port_write_enable <= port_hit & port_write;
      port_read_done <= (|port_enable) & ~port_write_enable;
    end
  end

  dbf_clock_gate u_port_gate (
    .clk        (core_clk),
    .enable     (port_hit),
    .test_enable(scan_en),
    .gated_clk  (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_addr_q <= port_addr;
    port_wdata_q <= port_wdata;
  end

  // Capture port B read data straight from the pins in the cycle after the read
  dbf_clock_gate u_capture_gate (
    .clk        (core_clk),
    .enable     (port_read_done),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    port_rdata <= {port_word[1], port_word[0]};
  end

  // Pass port B read words along the chain of pair channels to the control block, one register a channel. The
  // pair that the last request named puts its SRAM's word on the chain, and every other pair passes on the
  // word of the pair before it. The selection holds until the next request, so the chain settles one cycle a
  // channel.
  always_ff @(posedge core_clk) begin
    if (port_request) begin
      port_selected <= port_hit;
      port_side <= port_element[0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (port_selected) begin
      port_chain_out <= port_rdata[WEIGHT_WORD_BITS*port_side +: WEIGHT_WORD_BITS];
    end else begin
      port_chain_out <= port_chain_in;
    end
  end

  // SRAMs of elements 2p (west) and 2p+1 (east)
  dbf_weight_ram u_ram_west (
    .clk        (core_clk),
    .read_enable(read_enable),
    .read_addr  (read_addr),
    .read_data  (read_word[0]),
    .port_enable(port_enable[0] & ~scan_en),
    .port_write (port_write_enable),
    .port_addr  (port_addr_q),
    .port_wdata (port_wdata_q),
    .port_rdata (port_word[0])
  );

  dbf_weight_ram u_ram_east (
    .clk        (core_clk),
    .read_enable(read_enable),
    .read_addr  (read_addr),
    .read_data  (read_word[1]),
    .port_enable(port_enable[1] & ~scan_en),
    .port_write (port_write_enable),
    .port_addr  (port_addr_q),
    .port_wdata (port_wdata_q),
    .port_rdata (port_word[1])
  );

endmodule
