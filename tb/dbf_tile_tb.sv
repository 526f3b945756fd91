// Tile testbench

`timescale 1ns/1ps

module dbf_tile_tb;

  import dbf_pkg::*;

  localparam int BUS_LANES = 2;
  localparam int RESULT_EDGE = 4;
  localparam int MAX_VECTORS = 4;

  // Operand patterns
  localparam int PATTERN_RANDOM = 0;
  localparam int PATTERN_MIN = 1;
  localparam int PATTERN_MAX = 2;
  localparam int PATTERN_EXTREME = 3;

  // Tile ports
  logic         core_clk;
  logic         rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [3:0]   scan_in;
  wire  [3:0]   scan_out;
  logic [127:0] weight_data;
  logic         sample_load;
  logic [63:0]  sample_data;
  logic [1:0]   psum_in_valid;
  logic [3:0]   psum_in_beam;
  logic [95:0]  psum_in_data;
  wire  [1:0]   psum_out_valid;
  wire  [3:0]   psum_out_beam;
  wire  [95:0]  psum_out_data;

  dbf_tile dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .weight_data    (weight_data),
    .sample_load    (sample_load),
    .sample_data    (sample_data),
    .psum_in_valid  (psum_in_valid),
    .psum_in_beam   (psum_in_beam),
    .psum_in_data   (psum_in_data),
    .psum_out_valid (psum_out_valid),
    .psum_out_beam  (psum_out_beam),
    .psum_out_data  (psum_out_data)
  );

  // Vector in the tile, as the model sees it
  typedef struct {
    int           load_edge;
    logic [63:0]  samples;
    logic [127:0] weights [GROUPS];
  } vector_t;

  // Run settings
  string   test_name;
  int      seed;
  real     period_ns;
  realtime half_t;
  realtime quarter_t;

  // Stimulus plan, by the edge that samples it
  int      next_load;
  int      reset_edge;
  int      reset_length;
  int      restart_max;
  int      gap_low;
  int      gap_high;
  int      back_to_back_pct;
  int      reset_pct;
  int      partial_valid_pct;
  int      random_beam_pct;
  int      idle_valid_pct;
  int      pattern_mode;
  logic    psum_extreme;
  logic    traffic_on;
  int      window_load [MAX_VECTORS];
  int      window_count;
  int      pattern_of_load;

  // Operands held in one pipeline register bank
  typedef struct {
    logic         known;
    logic [63:0]  samples;
    logic [127:0] weights;
  } operands_t;

  // Model
  int          cyc;
  logic        judged;
  vector_t     vectors [$];
  logic [1:0]  exp_valid;
  logic [3:0]  exp_beam;
  logic [95:0] exp_data;
  logic [95:0] exp_mask;

  // Registers behind the clock gates, as the gating rules leave them
  logic [63:0]  held_samples;
  logic [127:0] held_weights;
  logic         samples_known;
  logic         weights_known;
  operands_t    held_stage [3];
  logic [2:0]   stage_busy;
  int           weight_loads_left;

  // Figures
  int      vectors_loaded;
  int      beams_checked;
  int      cycles_checked;
  int      resets_applied;
  int      idle_sums_checked;
  int      spacing_seen [int];
  int      last_load_edge;

  // Random numbers
  logic [31:0] rng_state;

  function automatic logic [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  function automatic logic chance(int percent);
    return rand_range(0, 99) < percent;
  endfunction

  // Reporting
  function automatic void fail(string message);
    $display("BENCH FAIL: [%0.3f ns] %s: %s", $realtime, test_name, message);
    $error("%s", message);
    $finish;
  endfunction

  function automatic void say(string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // ---------------------------------------------------------------------
  // Arithmetic

  // Complex product of one element, Q in the high half
  function automatic logic [47:0] product(logic [15:0] sample, logic [15:0] weight);
    int xi;
    int xq;
    int wi;
    int wq;
    xi = int'($signed(sample[7:0]));
    xq = int'($signed(sample[15:8]));
    wi = int'($signed(weight[7:0]));
    wq = int'($signed(weight[15:8]));
    return {24'(xi * wq + xq * wi), 24'(xi * wi - xq * wq)};
  endfunction

  function automatic logic [47:0] add_lane(logic [47:0] a, logic [47:0] b);
    return {a[47:24] + b[47:24], a[23:0] + b[23:0]};
  endfunction

  // Sum of the four elements for one lane of a beam group
  function automatic logic [47:0] lane_sum(logic [63:0] samples, logic [127:0] weights, int lane);
    logic [47:0] sum;
    sum = 0;
    for (int e = 0; e < TILE_ELEMENTS; e++)
      sum = add_lane(sum, product(samples[16*e +: 16], weights[32*e + 16*lane +: 16]));
    return sum;
  endfunction

  // ---------------------------------------------------------------------
  // Operands

  function automatic logic [7:0] operand_byte(int pattern);
    case (pattern)
      PATTERN_MIN: return 8'h80;
      PATTERN_MAX: return 8'h7f;
      PATTERN_EXTREME: begin
        case (rand32() % 6)
          0: return 8'h80;
          1: return 8'h7f;
          2: return 8'h81;
          3: return 8'h00;
          4: return 8'h01;
          default: return 8'hff;
        endcase
      end
      default: return 8'(rand32());
    endcase
  endfunction

  function automatic logic [63:0] make_samples(int pattern);
    logic [63:0] data;
    for (int i = 0; i < 8; i++) data[8*i +: 8] = operand_byte(pattern);
    return data;
  endfunction

  function automatic logic [127:0] make_weights(int pattern);
    logic [127:0] data;
    for (int i = 0; i < 16; i++) data[8*i +: 8] = operand_byte(pattern);
    return data;
  endfunction

  function automatic logic [23:0] psum_field();
    if (psum_extreme) begin
      case (rand32() % 4)
        0: return 24'h7f_ffff - 24'(rand_range(0, 3));
        1: return 24'h80_0000 + 24'(rand_range(0, 3));
        2: return 24'(rand_range(-4, 4));
        default: return 24'(rand32());
      endcase
    end
    return 24'(rand32());
  endfunction

  function automatic int pick_pattern();
    if (pattern_mode >= 0) return pattern_mode;
    case (rand32() % 8)
      0: return PATTERN_MIN;
      1: return PATTERN_MAX;
      2, 3: return PATTERN_EXTREME;
      default: return PATTERN_RANDOM;
    endcase
  endfunction

  // ---------------------------------------------------------------------
  // Inputs, driven a quarter period after each edge for the next one

  initial begin
    forever begin
      @(posedge core_clk);
      #(quarter_t);
      drive(cyc + 1);
    end
  end

  function automatic int plan_gap();
    if (chance(back_to_back_pct)) return GROUPS;
    return rand_range(gap_low, gap_high);
  endfunction

  task automatic drive(int next);
    int age;
    int group;
    logic due;

    // Reset pulse, from its first low edge
    if (traffic_on && reset_edge < 0 && chance(reset_pct)) begin
      reset_edge = next;
      reset_length = rand_range(1, 3);
    end
    rst_n = !(reset_edge >= 0 && next >= reset_edge && next < reset_edge + reset_length);
    // Drop the windows of vectors that the reset loses
    if (!rst_n) begin
      window_count = 0;
      if (next == reset_edge + reset_length - 1) begin
        next_load = reset_edge + reset_length + rand_range(0, restart_max);
        reset_edge = -1;
        resets_applied = resets_applied + 1;
      end
    end

    // Sample load and the weights of each group
    sample_load = rst_n && traffic_on && next == next_load;
    sample_data = make_samples(PATTERN_RANDOM);
    weight_data = make_weights(PATTERN_RANDOM);
    if (sample_load) begin
      pattern_of_load = pick_pattern();
      sample_data = make_samples(pattern_of_load);
      if (window_count == MAX_VECTORS) fail("bench: too many vectors in flight");
      window_load[window_count] = next;
      window_count = window_count + 1;
      next_load = next + plan_gap();
    end
    for (int v = 0; v < window_count; v++) begin
      age = next - window_load[v];
      if (age >= 0 && age < GROUPS) weight_data = make_weights(pattern_of_load);
    end

    // Partial sum in, valid low with noise outside the result windows
    psum_in_valid = 0;
    psum_in_beam = 4'(rand32());
    psum_in_data = {rand32(), rand32(), rand32()};
    due = 0;
    for (int v = 0; v < window_count; v++) begin
      group = next - window_load[v] - RESULT_EDGE;
      if (group >= 0 && group < GROUPS) begin
        due = 1;
        psum_in_valid = chance(partial_valid_pct) ? 2'(rand32()) : 2'b11;
        psum_in_beam = chance(random_beam_pct) ? 4'(rand32()) : 4'(BUS_LANES * group);
        psum_in_data = {psum_field(), psum_field(), psum_field(), psum_field()};
      end
    end

    // Partial sums with no beam group due, which meet the lane sums that the pipeline holds
    if (idle_valid_pct > 0 && !due && chance(idle_valid_pct)) begin
      psum_in_valid = 2'(rand_range(1, 3));
      psum_in_data = {psum_field(), psum_field(), psum_field(), psum_field()};
    end

    // Valid partial sums while the tile is in reset
    if (!rst_n && chance(50)) psum_in_valid = 2'(rand32());

    // Retire finished windows
    while (window_count > 0 && next - window_load[0] - RESULT_EDGE >= GROUPS - 1) begin
      for (int v = 1; v < window_count; v++) window_load[v - 1] = window_load[v];
      window_count = window_count - 1;
    end
  endtask

  // ---------------------------------------------------------------------
  // Gated registers. The sample register loads with its vector and the weight register with each beam group,
  // each stage of the lane pipeline loads while it holds a beam group, and every gate is open while the reset
  // is asserted. A stage that holds no beam group keeps its last value.

  function automatic void follow_gating(logic in_reset);
    logic weight_load;
    weight_load = sample_load === 1'b1 || weight_loads_left > 0;

    // Move the stages, the last first
    if (in_reset || stage_busy[2]) held_stage[2] = held_stage[1];
    if (in_reset || stage_busy[1]) held_stage[1] = held_stage[0];
    if (in_reset || stage_busy[0]) held_stage[0] = '{samples_known && weights_known, held_samples, held_weights};
    if (in_reset || weight_load) begin
      held_weights = weight_data;
      weights_known = 1;
    end
    if (in_reset || sample_load === 1'b1) begin
      held_samples = sample_data;
      samples_known = 1;
    end

    // Track which stages hold a beam group
    if (in_reset) begin
      stage_busy = '0;
      weight_loads_left = 0;
    end else begin
      stage_busy = {stage_busy[1:0], weight_load};
      if (sample_load === 1'b1) weight_loads_left = GROUPS - 1;
      else if (weight_loads_left > 0) weight_loads_left = weight_loads_left - 1;
    end
  endfunction

  // ---------------------------------------------------------------------
  // Model, updated at each edge from the inputs it samples

  always @(posedge core_clk) model_edge();

  task automatic model_edge();
    vector_t vector;
    int age;
    int group;
    logic found;
    cyc = cyc + 1;

    if (rst_n !== 1'b1) begin
      judged = 1;
      vectors.delete();
      last_load_edge = -1;
      exp_valid = 0;
      exp_beam = 0;
      exp_data = 0;
      exp_mask = '1;
      follow_gating(1);
      return;
    end

    // Load a vector
    if (sample_load === 1'b1) begin
      vector.load_edge = cyc;
      vector.samples = sample_data;
      foreach (vector.weights[g]) vector.weights[g] = 'x;
      if (last_load_edge >= 0) begin
        if (!spacing_seen.exists(cyc - last_load_edge)) spacing_seen[cyc - last_load_edge] = 0;
        spacing_seen[cyc - last_load_edge]++;
      end
      last_load_edge = cyc;
      vectors.push_back(vector);
      vectors_loaded = vectors_loaded + 1;
    end

    // Weights of each group
    foreach (vectors[v]) begin
      age = cyc - vectors[v].load_edge;
      if (age >= 0 && age < GROUPS) vectors[v].weights[age] = weight_data;
    end

    // Result of this edge
    exp_valid = psum_in_valid;
    exp_beam = psum_in_beam;
    exp_data = 0;
    exp_mask = '1;
    for (int l = 0; l < BUS_LANES; l++) begin
      if (!psum_in_valid[l]) continue;
      found = 0;
      foreach (vectors[v]) begin
        group = cyc - vectors[v].load_edge - RESULT_EDGE;
        if (group >= 0 && group < GROUPS) begin
          exp_data[48*l +: 48] = add_lane(psum_in_data[48*l +: 48],
                                          lane_sum(vectors[v].samples, vectors[v].weights[group], l));
          found = 1;
        end
      end
      // With no beam group due, the sum meets the lane sum that the last stage holds
      if (!found && held_stage[2].known) begin
        exp_data[48*l +: 48] = add_lane(psum_in_data[48*l +: 48], lane_sum(held_stage[2].samples,
                                                                            held_stage[2].weights, l));
        idle_sums_checked = idle_sums_checked + 1;
      end else if (!found) begin
        exp_mask[48*l +: 48] = '0;
      end
    end
    follow_gating(0);

    // Keep the vectors that still have results to come
    while (vectors.size() > 0 && cyc - vectors[0].load_edge - RESULT_EDGE >= GROUPS - 1) void'(vectors.pop_front());
  endtask

  // ---------------------------------------------------------------------
  // Outputs, sampled three quarters into the cycle

  initial begin
    forever begin
      @(posedge core_clk);
      #(half_t + quarter_t);
      check_outputs();
    end
  end

  task automatic check_outputs();
    if (!judged) return;
    if (psum_out_valid !== exp_valid || psum_out_beam !== exp_beam || (psum_out_data & exp_mask) !== (exp_data & exp_mask))
      fail($sformatf("edge %0d: valid %b beam %0d data %h, expected valid %b beam %0d data %h", cyc, psum_out_valid,
                     psum_out_beam, psum_out_data, exp_valid, exp_beam, exp_data & exp_mask));
    cycles_checked = cycles_checked + 1;
    beams_checked = beams_checked + int'(exp_valid[0] && exp_mask[0]) + int'(exp_valid[1] && exp_mask[48]);
  endtask

  // ---------------------------------------------------------------------
  // Tests

  task automatic settings(int gap_min, int gap_max, int back_to_back, int resets, int partial, int random_beam,
                          int pattern, logic extreme);
    gap_low = gap_min;
    gap_high = gap_max;
    back_to_back_pct = back_to_back;
    reset_pct = resets;
    partial_valid_pct = partial;
    random_beam_pct = random_beam;
    idle_valid_pct = 0;
    pattern_mode = pattern;
    psum_extreme = extreme;
  endtask

  task automatic run_traffic(int cycles, string what);
    say(what);
    next_load = cyc + 3;
    traffic_on = 1;
    repeat (cycles) @(posedge core_clk);
    traffic_on = 0;
    repeat (GROUPS + RESULT_EDGE + 4) @(posedge core_clk);
  endtask

  task automatic test_random();
    settings(GROUPS + 1, 3 * GROUPS, 50, 0, 10, 10, -1, 0);
    run_traffic(600, "random operands, back-to-back and spaced vectors");
    settings(GROUPS + 1, 3 * GROUPS, 40, 1, 15, 20, -1, 1);
    run_traffic(1500, "random mix with resets in mid-traffic");
    settings(GROUPS, GROUPS, 100, 0, 0, 0, PATTERN_RANDOM, 0);
    run_traffic(400, "vectors every 8 cycles");
    settings(GROUPS + 1, 5 * GROUPS, 20, 6, 0, 0, -1, 0);
    idle_valid_pct = 40;
    restart_max = 3 * GROUPS;
    run_traffic(1500, "partial sums between vectors, with short resets");
    restart_max = 10;
  endtask

  task automatic test_extremes();
    settings(GROUPS + 1, 2 * GROUPS, 70, 0, 0, 0, PATTERN_MIN, 1);
    run_traffic(300, "all operands -128");
    settings(GROUPS + 1, 2 * GROUPS, 70, 0, 0, 0, PATTERN_MAX, 1);
    run_traffic(300, "all operands 127");
    settings(GROUPS + 1, 2 * GROUPS, 70, 0, 5, 5, PATTERN_EXTREME, 1);
    run_traffic(600, "operands at the ends of their range");
  endtask

  // Reset pulses at every offset of a vector, then a vector at the first edge out of reset
  task automatic test_resets();
    settings(GROUPS, GROUPS, 100, 0, 10, 10, -1, 0);
    idle_valid_pct = 30;
    restart_max = 0;
    for (int offset = 0; offset < GROUPS + RESULT_EDGE + 4; offset++) begin
      for (int length = 1; length <= 3; length++) begin
        next_load = cyc + 3;
        traffic_on = 1;
        repeat (2 + GROUPS + offset) @(posedge core_clk);
        #(quarter_t / 2);
        reset_edge = cyc + 1;
        reset_length = length;
        @(posedge core_clk);
        repeat (length + GROUPS * 3) @(posedge core_clk);
        traffic_on = 0;
        repeat (GROUPS + RESULT_EDGE + 4) @(posedge core_clk);
      end
      say($sformatf("resets of 1 to 3 edges at age %0d of a vector", offset));
    end
  endtask

  // ---------------------------------------------------------------------
  // Main

  initial begin
    int spaced;
    int widest;
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 6.666;
    rng_state = 32'h2545_F491 ^ 32'(seed * 7919 + 1);
    if (rng_state == 0) rng_state = 1;
    half_t = period_ns / 2.0;
    quarter_t = period_ns / 4.0;

    core_clk = 0;
    rst_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    weight_data = 0;
    sample_load = 0;
    sample_data = 0;
    psum_in_valid = 0;
    psum_in_beam = 0;
    psum_in_data = 0;
    cyc = 0;
    judged = 0;
    exp_valid = 0;
    exp_beam = 0;
    exp_data = 0;
    exp_mask = '1;
    next_load = -1;
    reset_edge = -1;
    reset_length = 0;
    restart_max = 10;
    window_count = 0;
    traffic_on = 0;
    settings(GROUPS, GROUPS, 0, 0, 0, 0, -1, 0);
    vectors_loaded = 0;
    last_load_edge = -1;
    beams_checked = 0;
    cycles_checked = 0;
    resets_applied = 0;
    idle_sums_checked = 0;
    samples_known = 0;
    weights_known = 0;
    held_samples = 0;
    held_weights = 0;
    foreach (held_stage[s]) held_stage[s] = '{0, 0, 0};
    stage_busy = 0;
    weight_loads_left = 0;
    say($sformatf("seed %0d, core clock %0.3f ns", seed, period_ns));
    if (LANES != 2) fail("the tile bench is written for two lanes");

    fork
      forever begin
        #(half_t);
        core_clk = ~core_clk;
      end
      begin
        #(1_000_000.0);
        fail("watchdog expired");
      end
    join_none

    // Wait out the first reset
    repeat (4) @(posedge core_clk);

    case (test_name)
      "random": test_random();
      "extremes": test_extremes();
      "resets": test_resets();
      default: fail("unknown test");
    endcase

    repeat (4) @(posedge core_clk);
    if (vectors_loaded == 0 || beams_checked == 0) fail("no results checked");
    spaced = 0;
    widest = 0;
    foreach (spacing_seen[s]) begin
      if (s > GROUPS) spaced = spaced + spacing_seen[s];
      if (s > widest) widest = s;
    end
    say($sformatf("%0d vectors back to back, %0d spaced %0d to %0d cycles", spacing_seen.exists(GROUPS) ?
                  spacing_seen[GROUPS] : 0, spaced, GROUPS + 1, widest));
    say($sformatf("%0d vectors, %0d resets, %0d lane results checked over %0d cycles", vectors_loaded, resets_applied,
                  beams_checked, cycles_checked));
    say($sformatf("%0d partial sums checked against held lane sums", idle_sums_checked));
    $display("BENCH PASS");
    $finish;
  end

endmodule
