// Scan shift testbench

`timescale 1ns/1ps

`ifndef SCAN_MAX_LENGTH
`define SCAN_MAX_LENGTH 2048
`endif

module scan_shift_tb;

`ifdef SCAN_SLICE
  localparam int CHAINS = 8;
  localparam logic [CHAINS-1:0] CTRL_CHAINS = 8'b1000_0000;
`else
  localparam int CHAINS = 4;
  localparam logic [CHAINS-1:0] CTRL_CHAINS = '0;
`endif
  localparam int MAX_LENGTH = `SCAN_MAX_LENGTH;
  localparam int PATTERN_BITS = 64;
  localparam int CYCLES = MAX_LENGTH + PATTERN_BITS;
  localparam real PERIOD = 40.0;

  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Shift mode, resets released, functional inputs at zero
`ifdef SCAN_SLICE
  dbf_slice dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .ctrl_clk    (ctrl_clk),
    .ctrl_rst_n  (1'b1),
    .smp_valid   (1'b0),
    .smp_sync    (1'b0),
    .smp_subband (4'd0),
    .smp_data    (256'd0),
    .psi_valid   (2'd0),
    .psi_beam    (4'd0),
    .psi_data    (96'd0),
    .pso_valid   (),
    .pso_beam    (),
    .pso_data    (),
    .ctl_req     (1'b0),
    .ctl_we      (1'b0),
    .ctl_addr    (16'd0),
    .ctl_wdata   (32'd0),
    .ctl_ack     (),
    .ctl_err     (),
    .ctl_rdata   (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  dbf_tile dut (
    .core_clk       (core_clk),
    .rst_n          (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .weight_data    (128'd0),
    .sample_load    (1'b0),
    .sample_data    (64'd0),
    .psum_in_valid  (2'd0),
    .psum_in_beam   (4'd0),
    .psum_in_data   (96'd0),
    .psum_out_valid (),
    .psum_out_beam  (),
    .psum_out_data  ()
  );
`endif

  bit pattern [CHAINS][CYCLES];
  logic [CHAINS-1:0] observed [CYCLES];
  logic [CHAINS-1:0] inverting;
  int length [CHAINS];
  int errors = 0;

  function automatic string clock_name(bit ctrl);
    return ctrl ? "ctrl_clk" : "core_clk";
  endfunction

  // Fill a pattern with a leading one as the marker, xorshift bits after it and zeros to the end
  function automatic void make_pattern(int chain, int seed);
    logic [31:0] state;
    state = 32'h9e37_79b9 ^ (32'(seed) * 32'h0101_0101) ^ (32'(chain) << 20);
    for (int t = 0; t < CYCLES; t++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      pattern[chain][t] = (t == 0) ? 1'b1 : (t < PATTERN_BITS) ? state[0] : 1'b0;
    end
  endfunction

  // Drive one bit into each chain of the group and pulse its clock
  task automatic shift_cycle(bit ctrl, logic [CHAINS-1:0] bits);
    scan_in = bits;
    #(PERIOD / 4);
    if (ctrl) ctrl_clk = 1'b1;
    else core_clk = 1'b1;
    #(PERIOD / 2);
    if (ctrl) ctrl_clk = 1'b0;
    else core_clk = 1'b0;
    #(PERIOD / 4);
  endtask

  // Shift a pattern through the group and record every scan output after each edge
  task automatic shift_pattern(bit ctrl, logic [CHAINS-1:0] group, int cycles);
    logic [CHAINS-1:0] bits;
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) bits[c] = group[c] ? pattern[c][t] : 1'b0;
      shift_cycle(ctrl, bits);
      observed[t] = scan_out;
      for (int c = 0; c < CHAINS; c++) begin
        if (group[c] && $isunknown(scan_out[c])) begin
          $display("scan: chain %0d gives X after %0d cycles of the pattern", c, t + 1);
          errors++;
          return;
        end
      end
    end
  endtask

  // Compare every recorded bit with the pattern delayed by the chain length
  function automatic int compare(int chain, int cycles);
    int mismatches = 0;
    logic expected;
    for (int t = 0; t < cycles; t++) begin
      expected = (t + 1 >= length[chain]) ? pattern[chain][t + 1 - length[chain]] : 1'b0;
      if (observed[t][chain] !== (expected ^ inverting[chain])) mismatches++;
    end
    return mismatches;
  endfunction

  task automatic measure_group(bit ctrl);
    logic [CHAINS-1:0] group;
    int longest = 0;
    int mismatches;

    group = ctrl ? CTRL_CHAINS : ~CTRL_CHAINS;
    if (group == '0) return;

    // Flush the chains with zeros
    $display("scan: flushing the %s chains for %0d cycles", clock_name(ctrl), MAX_LENGTH);
    repeat (MAX_LENGTH) shift_cycle(ctrl, '0);
    for (int c = 0; c < CHAINS; c++) begin
      if (!group[c]) continue;
      if ($isunknown(scan_out[c])) begin
        $display("scan: chain %0d gives X after the flush", c);
        errors++;
      end
      inverting[c] = scan_out[c];
    end
    if (errors) return;

    // Find each length from the delay of the marker
    $display("scan: shifting the first pattern through the %s chains", clock_name(ctrl));
    for (int c = 0; c < CHAINS; c++) make_pattern(c, 1);
    shift_pattern(ctrl, group, CYCLES);
    if (errors) return;
    for (int c = 0; c < CHAINS; c++) begin
      if (!group[c]) continue;
      length[c] = 0;
      for (int t = 0; t < MAX_LENGTH; t++) begin
        if (observed[t][c] !== inverting[c]) begin
          length[c] = t + 1;
          break;
        end
      end
      if (length[c] == 0) begin
        $display("scan: chain %0d shows no pattern within %0d cycles", c, MAX_LENGTH);
        errors++;
        continue;
      end
      mismatches = compare(c, CYCLES);
      if (mismatches) begin
        $display("scan: chain %0d differs from the first pattern in %0d bits", c, mismatches);
        errors++;
      end
      if (length[c] > longest) longest = length[c];
    end
    if (errors) return;

    // Confirm the lengths with a second pattern
    $display("scan: shifting the second pattern through the %s chains", clock_name(ctrl));
    for (int c = 0; c < CHAINS; c++) make_pattern(c, 2);
    shift_pattern(ctrl, group, longest + PATTERN_BITS);
    if (errors) return;
    for (int c = 0; c < CHAINS; c++) begin
      if (!group[c]) continue;
      mismatches = compare(c, longest + PATTERN_BITS);
      if (mismatches) begin
        $display("scan: chain %0d differs from the second pattern in %0d bits", c, mismatches);
        errors++;
      end
    end
  endtask

  initial begin
    static int total = 0;
    static int shortest = MAX_LENGTH + 1;
    static int longest = 0;

    // Each clock shifts alone, so a chain that holds a flip-flop of the other clock loses bits
    measure_group(1'b0);
    if (!errors) measure_group(1'b1);

    if (!errors) begin
      for (int c = 0; c < CHAINS; c++) begin
        $display("scan chain %0d length %0d inverting %0s clock %0s", c, length[c], inverting[c] ? "yes" : "no",
                 clock_name(CTRL_CHAINS[c]));
        total += length[c];
        if (!CTRL_CHAINS[c] && length[c] < shortest) shortest = length[c];
        if (!CTRL_CHAINS[c] && length[c] > longest) longest = length[c];
      end
      $display("scan core chains %0d min %0d max %0d", CHAINS - $countones(CTRL_CHAINS), shortest, longest);
`ifdef SCAN_FLOPS
      // Every scan flip-flop of the netlist must be on a chain, exactly once
      $display("scan flops on chains %0d in netlist %0d", total, `SCAN_FLOPS);
      if (total != `SCAN_FLOPS) begin
        $display("scan: the chains hold %0d flip-flops, the netlist %0d", total, `SCAN_FLOPS);
        errors++;
      end
`endif
    end

    if (errors) begin
      $display("SCAN SHIFT FAIL");
      $error("scan: %0d errors", errors);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

  // Stop a run that hangs, at twice the cycles that both clocks need
  initial begin
    #(PERIOD * 2 * 2 * (MAX_LENGTH + 2 * CYCLES));
    $display("SCAN SHIFT FAIL");
    $error("scan: time-out");
    $finish;
  end

endmodule
