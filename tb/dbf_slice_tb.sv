// Slice testbench

`timescale 1ns/1ps

module dbf_slice_tb;

  // Beam lanes per tile, as the slice is built
  localparam int LANES = dbf_pkg::LANES;
  localparam int GROUPS = 16 / LANES;
  localparam logic [1:0] PSO_VALID = (LANES == 2) ? 2'b11 : 2'b01;

  // Edges after the accepting edge, as the interface specification fixes them. A stage-latency variant of
  // the RTL (design review R4) is run with the edges that its changed stage table gives.
`ifdef DBF_TB_PSI_EDGE
  localparam int PSI_EDGE = `DBF_TB_PSI_EDGE;
`else
  localparam int PSI_EDGE = 7;
`endif
`ifdef DBF_TB_PSO_EDGE
  localparam int PSO_EDGE = `DBF_TB_PSO_EDGE;
`else
  localparam int PSO_EDGE = 13;
`endif
  localparam int LAST_AGE = PSO_EDGE + GROUPS - 1;
  // Vectors in flight in the model: one every GROUPS edges at most, each held until LAST_AGE, and never
  // fewer than three slots
  localparam int SLOTS = ((LAST_AGE + GROUPS) / GROUPS > 3) ? (LAST_AGE + GROUPS) / GROUPS : 3;
  localparam int MAX_STATES = 128;
  localparam logic [31:0] ID_VALUE = 32'h4442_4601;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0001;
  localparam logic [15:0] REG_COMMAND = 16'h0002;
  localparam logic [15:0] REG_STATUS = 16'h0003;
  localparam logic [15:0] REG_ACCEPTED = 16'h0004;
  localparam logic [15:0] REG_DROPPED = 16'h0005;
  localparam logic [15:0] REG_FRAMES = 16'h0006;

  localparam logic [31:0] STATUS_BANK = 32'h0000_0001;
  localparam logic [31:0] STATUS_PENDING = 32'h0000_0002;
  localparam logic [31:0] STATUS_RUN = 32'h0000_0004;
  localparam logic [31:0] STATUS_OVERRUN = 32'h0000_0100;
  localparam logic [31:0] STATUS_ALIGN = 32'h0000_0200;

  // Vector in flight, as the slice fixed it at edge 0
  typedef struct packed {
    logic       used;
    logic [5:0] arrival;
    logic [4:0] age;
    logic       bank;
    logic       first;
    logic       last;
  } slot_t;

  // One possible state of the slice
  typedef struct packed {
    logic        first;
    logic        last;
    logic        bank;
    logic        pending;
    logic        run;
    logic        spaced;
    logic [4:0]  since;
    logic [31:0] accepted;
    logic [31:0] dropped;
    logic [15:0] syncs;
    logic [15:0] swap_frame;
    logic        overrun;
    logic        align_error;
    slot_t [SLOTS-1:0] slots;
    logic        open;
    logic        done;
    logic        err;
    logic        any_rdata;
    logic [31:0] rdata;
    logic        config_reset_due;
    logic        held;
    logic [3:0]  held_element;
    logic [7:0]  held_word;
    logic [31:0] held_data;
  } state_t;

  function automatic logic [15:0] weight_addr(int element, int subband, int pair);
    return 16'h1000 | 16'(element << 7) | 16'(subband << 3) | 16'(pair);
  endfunction

  function automatic logic [23:0] round_field(logic [23:0] value);
    int q;
    int r;
    q = int'($signed(value)) >>> 8;
    r = int'(value[7:0]);
    if (r > 128 || (r == 128 && q[0])) q = q + 1;
    if (q > 2047) q = 2047;
    if (q < -2048) q = -2048;
    return 24'(q);
  endfunction

  function automatic logic [47:0] round_lane(logic [47:0] lane);
    return {round_field(lane[47:24]), round_field(lane[23:0])};
  endfunction

  // Complex product, Q in the high half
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

  function automatic logic [47:0] sub_lane(logic [47:0] a, logic [47:0] b);
    return {a[47:24] - b[47:24], a[23:0] - b[23:0]};
  endfunction

  // Slice ports
  logic         core_clk;
  logic         core_rst_n;
  logic         ctrl_clk;
  logic         ctrl_rst_n;
  logic         smp_valid;
  logic         smp_sync;
  logic [3:0]   smp_subband;
  logic [255:0] smp_data;
  logic [1:0]   psi_valid;
  logic [3:0]   psi_beam;
  logic [95:0]  psi_data;
  wire  [1:0]   pso_valid;
  wire  [3:0]   pso_beam;
  wire  [95:0]  pso_data;
  logic         ctl_req;
  logic         ctl_we;
  logic [15:0]  ctl_addr;
  logic [31:0]  ctl_wdata;
  wire          ctl_ack;
  wire          ctl_err;
  wire  [31:0]  ctl_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  dbf_slice dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .ctrl_clk    (ctrl_clk),
    .ctrl_rst_n  (ctrl_rst_n),
    .smp_valid   (smp_valid),
    .smp_sync    (smp_sync),
    .smp_subband (smp_subband),
    .smp_data    (smp_data),
    .psi_valid   (psi_valid),
    .psi_beam    (psi_beam),
    .psi_data    (psi_data),
    .pso_valid   (pso_valid),
    .pso_beam    (pso_beam),
    .pso_data    (pso_data),
    .ctl_req     (ctl_req),
    .ctl_we      (ctl_we),
    .ctl_addr    (ctl_addr),
    .ctl_wdata   (ctl_wdata),
    .ctl_ack     (ctl_ack),
    .ctl_err     (ctl_err),
    .ctl_rdata   (ctl_rdata),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Upstream partial sum modes
  localparam int PSI_IDLE = 0;
  localparam int PSI_CASCADE = 1;
  localparam int PSI_EARLY = 2;
  localparam int PSI_LATE = 3;
  localparam int PSI_NOISE = 4;
  localparam int PSI_FILE = 5;

  localparam int DATA_RANDOM = 0;
  localparam int DATA_FULL = 1;
  localparam int DATA_TIE = 2;

  // Sample and weight patterns
  localparam int PATTERN_RANDOM = 0;
  localparam int PATTERN_MIN = 1;
  localparam int PATTERN_EXTREME = 2;
  localparam int PATTERN_MAX = 3;

  // Core edges in which the control reset may reach the configuration
  localparam int CONFIG_RESET_EDGES = 18;

  // Run settings
  string    test_name;
  int       seed;
  real      period_ns;
  longint   half_ps;
  longint   quarter_ps;
  longint   sample_ps;
  longint   ctrl_phase_ps;
  realtime  half_t;
  realtime  quarter_t;
  realtime  sample_t;
  realtime  period_t;
  realtime  watchdog_ns;

  // Core side of the bench
  int       cyc;
  realtime  last_core_time;
  int       crst_low_run;
  int       crst_high_run;
  logic     core_resetting;
  logic     core_judged;
  realtime  crst_fall_time;
  realtime  crst_rise_time;

  // Control side of the bench
  int       mcyc;
  realtime  last_ctrl_time;
  int       rrst_low_run;
  int       rrst_high_run;
  logic     ctrl_resetting;
  logic     ctrl_judged;

  // Weights as the bench knows them
  logic [31:0] wmem [16][256];
  logic        wknown [16][256];

  // Vectors seen at the sample port
  int           arrival_count;
  int           arrival_edge [64];
  logic [47:0]  arrival_sum [64][2][16];
  logic         arrival_known [64][2][16];

  // Partial sums seen at the input, by edge
  logic [95:0] history_data [64];

  // Possible states of the slice. The port leaves open at which core edge a
  // request lands, so every state that the edges allow is kept until an
  // output or an answer rules it out.
  state_t states [MAX_STATES];
  int     state_count;
  int     state_peak;

  // Inputs of the edge being modelled
  logic       e_valid;
  logic       e_sync;
  logic       e_in_reset;
  logic [1:0] e_psi_valid;
  logic [3:0] e_psi_beam;
  int         e_arrival;
  int         config_reset_deadline;

  // Control request being modelled
  logic        req_we;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  int          req_refuse;

  // Control master
  logic        ctl_arm;
  logic        ctl_outstanding;
  logic        ctl_seen_ack;
  logic        ctl_seen_err;
  logic [31:0] ctl_seen_rdata;
  logic        ctl_abandon;
  logic        ctl_prev_ack;
  int          ctl_start_cycle;
  int          ctl_ack_cycle;
  event        ctl_sampled;

  // Planned vectors
  typedef struct packed {
    int           target;
    logic         sync;
    logic [3:0]   subband;
    logic         given;
    logic [1:0]   pattern;
    logic [255:0] data;
  } planned_t;

  planned_t plan [$];

  // Traffic generator
  logic     traffic_on;
  int       traffic_next;
  int       traffic_spacing;
  int       traffic_sync_every;
  int       traffic_index;
  int       traffic_pattern;
  int       traffic_subbands [$];
  logic     idle_junk;

  // Upstream slice
  int       psi_mode;
  int       psi_data_mode;
  int       psi_range;
  int       psi_fault_group;
  logic     psi_bad_beam;
  logic     psi_half_valid;
  int       psi_spurious_edge;

  // Workload figures
  logic     measuring;
  longint   beams_seen;
  int       first_valid_edge;
  int       last_valid_edge;
  int       psi_edges [$];
  int       accept_edges [$];
  int       psum_latency_min;
  int       psum_latency_max;
  int       vector_latency_min;
  int       vector_latency_max;
  int       vectors_sent;

  // Reference model cases
  logic [31:0]  case_config [1];
  logic [31:0]  case_count [1];
  logic [47:0]  case_weights [4096];
  logic [263:0] case_vectors [256];
  logic [103:0] case_psi [2048];
  logic [103:0] case_expected [2048];
  logic         case_active;
  int           case_edge0;
  int           case_vectors_n;
  string        case_name;
  int           case_lines_checked;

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

  // Reporting
  function automatic void fail(string message);
    $display("BENCH FAIL: [%0.3f ns] %s: %s", $realtime, test_name, message);
    $error("%s", message);
    $finish;
  endfunction

  function automatic void check(logic condition, string message);
    if (condition !== 1'b1) fail(message);
  endfunction

  function automatic string pick(logic condition, string yes, string no);
    return condition ? yes : no;
  endfunction

  function automatic void say(string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // ---------------------------------------------------------------------
  // Slice model

  function automatic void add_state(state_t h);
    if (state_count >= MAX_STATES) fail("model: too many possible states");
    states[state_count] = h;
    state_count = state_count + 1;
    if (state_count > state_peak) state_peak = state_count;
  endfunction

  function automatic void dedupe();
    int kept;
    logic seen;
    kept = 0;
    for (int i = 0; i < state_count; i++) begin
      seen = 0;
      for (int j = 0; j < kept; j++) begin
        if (states[j] === states[i]) seen = 1;
      end
      if (!seen) begin
        states[kept] = states[i];
        kept = kept + 1;
      end
    end
    state_count = kept;
  endfunction

  // Move a weight write into the bench memory once every state agrees on it
  function automatic void commit_held();
    logic agree;
    if (state_count == 0) return;
    agree = 1;
    for (int i = 0; i < state_count; i++) begin
      if (!states[i].held || states[i].held_element !== states[0].held_element ||
          states[i].held_word !== states[0].held_word || states[i].held_data !== states[0].held_data)
        agree = 0;
    end
    if (!agree) return;
    wmem[states[0].held_element][states[0].held_word] = states[0].held_data;
    wknown[states[0].held_element][states[0].held_word] = 1;
    for (int i = 0; i < state_count; i++) begin
      states[i].held = 0;
      states[i].held_element = 0;
      states[i].held_word = 0;
      states[i].held_data = 0;
    end
    dedupe();
  endfunction

  function automatic logic word_held(int element, int word);
    for (int i = 0; i < state_count; i++) begin
      if (states[i].held && states[i].held_element == 4'(element) && states[i].held_word == 8'(word)) return 1;
    end
    return 0;
  endfunction

  function automatic logic [31:0] status_value(state_t h);
    return {22'b0, h.align_error, h.overrun, 5'b0, h.run, h.pending, h.bank};
  endfunction

  function automatic state_t apply_config_reset(state_t h);
    h.first = 0;
    h.last = 0;
    h.bank = 0;
    h.pending = 0;
    h.run = 0;
    h.config_reset_due = 0;
    h.open = 0;
    h.done = 0;
    h.err = 0;
    h.any_rdata = 0;
    h.rdata = 0;
    return h;
  endfunction

  // Advance one state by one core edge
  function automatic state_t step(state_t h);
    logic due;
    int group;
    int free;
    if (e_in_reset) begin
      h.spaced = 0;
      h.since = 0;
      h.accepted = 0;
      h.dropped = 0;
      h.syncs = 0;
      h.swap_frame = 0;
      h.overrun = 0;
      h.align_error = 0;
      h.slots = '0;
      return h;
    end

    // Age the vectors in flight
    for (int s = 0; s < SLOTS; s++) begin
      if (h.slots[s].used) begin
        if (h.slots[s].age == 5'(LAST_AGE)) h.slots[s] = '0;
        else h.slots[s].age = h.slots[s].age + 5'd1;
      end
    end
    if (h.since != 5'h1f) h.since = h.since + 5'd1;

    // Check the upstream alignment
    due = 0;
    group = 0;
    for (int s = 0; s < SLOTS; s++) begin
      if (h.slots[s].used && !h.slots[s].first && h.slots[s].age >= 5'(PSI_EDGE) &&
          h.slots[s].age < 5'(PSI_EDGE + GROUPS)) begin
        due = 1;
        group = int'(h.slots[s].age) - PSI_EDGE;
      end
    end
    if (due) begin
      if (e_psi_valid !== PSO_VALID || e_psi_beam !== 4'(LANES * group)) h.align_error = 1;
    end else if (!h.first && e_psi_valid !== 2'b00) begin
      h.align_error = 1;
    end

    // Take the sample vector
    if (e_valid) begin
      if (!h.run && !(e_sync && h.pending)) begin
        if (e_sync) h.syncs = h.syncs + 16'd1;
      end else if (h.spaced && h.since < 5'(GROUPS)) begin
        h.dropped = h.dropped + 32'd1;
        h.overrun = 1;
        if (e_sync) h.syncs = h.syncs + 16'd1;
      end else begin
        h.accepted = h.accepted + 32'd1;
        if (e_sync) begin
          h.syncs = h.syncs + 16'd1;
          if (h.pending) begin
            h.bank = !h.bank;
            h.pending = 0;
            h.run = 1;
            h.swap_frame = h.syncs;
          end
        end
        h.spaced = 1;
        h.since = 0;
        free = -1;
        for (int s = SLOTS - 1; s >= 0; s--) begin
          if (!h.slots[s].used) free = s;
        end
        if (free < 0) fail($sformatf("model: more than %0d vectors in flight", SLOTS));
        h.slots[free].used = 1;
        h.slots[free].arrival = 6'(e_arrival);
        h.slots[free].age = 0;
        h.slots[free].bank = h.bank;
        h.slots[free].first = h.first;
        h.slots[free].last = h.last;
      end
    end
    return h;
  endfunction

  // Carry out the open control request in one state
  function automatic state_t land(state_t h);
    logic [3:0] element;
    logic [7:0] word;
    logic       weight;
    h.done = 1;
    h.err = 0;
    h.any_rdata = 0;
    h.rdata = 0;
    weight = (req_addr[15:11] == 5'b00010);
    element = req_addr[10:7];
    word = {!h.bank, req_addr[6:0]};
    if (req_we) begin
      h.any_rdata = 1;
      if (weight) begin
        if (h.pending) begin
          h.err = 1;
        end else begin
          if (h.held) fail("model: a weight write is still unresolved");
          h.held = 1;
          h.held_element = element;
          h.held_word = word;
          h.held_data = req_wdata;
        end
      end else begin
        case (req_addr)
          REG_CTRL: begin
            h.first = req_wdata[0];
            h.last = req_wdata[1];
          end
          REG_COMMAND: if (req_wdata[0]) h.pending = 1;
          REG_STATUS: begin
            if (req_wdata[8]) h.overrun = 0;
            if (req_wdata[9]) h.align_error = 0;
          end
          default: h.err = 1;
        endcase
      end
    end else begin
      if (weight) begin
        if (h.held && h.held_element == element && h.held_word == word) h.rdata = h.held_data;
        else if (wknown[element][word]) h.rdata = wmem[element][word];
        else h.any_rdata = 1;
      end else begin
        case (req_addr)
          REG_ID:       h.rdata = ID_VALUE;
          REG_CTRL:     h.rdata = {30'b0, h.last, h.first};
          REG_COMMAND:  h.rdata = 0;
          REG_STATUS:   h.rdata = status_value(h);
          REG_ACCEPTED: h.rdata = h.accepted;
          REG_DROPPED:  h.rdata = h.dropped;
          REG_FRAMES:   h.rdata = {h.swap_frame, h.syncs};
          default: begin
            h.err = 1;
            h.any_rdata = 1;
          end
        endcase
      end
    end
    return h;
  endfunction

  // Output of one state after the current edge
  function automatic void expect_pso(state_t h, output logic [1:0] valid, output logic [3:0] beam,
                                     output logic [95:0] data, output logic [95:0] mask);
    int group;
    int id;
    int index;
    int b;
    logic [47:0] lane;
    valid = 0;
    beam = 0;
    data = 0;
    mask = '1;
    for (int s = 0; s < SLOTS; s++) begin
      if (h.slots[s].used && h.slots[s].age >= 5'(PSO_EDGE)) begin
        group = int'(h.slots[s].age) - PSO_EDGE;
        id = int'(h.slots[s].arrival);
        index = (arrival_edge[id] + PSI_EDGE + group) % 64;
        valid = PSO_VALID;
        beam = 4'(LANES * group);
        for (int l = 0; l < LANES; l++) begin
          b = LANES * group + l;
          lane = h.slots[s].first ? 48'd0 : history_data[index][48*l +: 48];
          lane = add_lane(lane, arrival_sum[id][h.slots[s].bank][b]);
          if (h.slots[s].last) lane = round_lane(lane);
          data[48*l +: 48] = lane;
          if (!arrival_known[id][h.slots[s].bank][b]) mask[48*l +: 48] = '0;
        end
      end
    end
  endfunction

  // Record a vector and its products with both banks
  function automatic int register_arrival(logic [3:0] subband, logic [255:0] data);
    int id;
    int word;
    logic [31:0] w;
    logic [47:0] sum;
    logic known;
    int bank;
    int b;
    int e;
    id = arrival_count % 64;
    arrival_count = arrival_count + 1;
    arrival_edge[id] = cyc;
    sum = 0;
    known = 1;

    // Walk bank, beam and element in one flat loop, so that the simulator
    // does not unroll 512 products.
    for (int k = 0; k < 512; k++) begin
      bank = k / 256;
      b = (k / 16) % 16;
      e = k % 16;
      word = bank * 128 + int'(subband) * 8 + b / 2;
      w = wmem[e][word];
      if (!wknown[e][word] || word_held(e, word)) known = 0;
      sum = add_lane(sum, product(data[16*e +: 16], (b % 2 == 1) ? w[31:16] : w[15:0]));
      if (e == 15) begin
        arrival_sum[id][bank][b] = sum;
        arrival_known[id][bank][b] = known;
        sum = 0;
        known = 1;
      end
    end
    return id;
  endfunction

  // ---------------------------------------------------------------------
  // Core edge: follow the slice

  always @(posedge core_clk) core_edge();

  task automatic core_edge();
    int n;
    int slot;
    cyc = cyc + 1;
    last_core_time = $realtime;

    // Track the core reset as its synchronizer sees it, or at once in test mode, which bypasses it
    if (core_rst_n !== 1'b1) begin
      crst_high_run = 0;
      crst_low_run = crst_low_run + 1;
      if (crst_low_run >= 3 || test_mode === 1'b1) core_resetting = 1;
    end else begin
      crst_low_run = 0;
      crst_high_run = crst_high_run + 1;
      if (crst_high_run >= 3 || test_mode === 1'b1) core_resetting = 0;
    end
    e_in_reset = core_resetting;
    if (e_in_reset) core_judged = 1;

    // Record the inputs of this edge
    slot = cyc % 64;
    history_data[slot] = psi_data;
    e_valid = smp_valid;
    e_sync = smp_sync;
    e_psi_valid = psi_valid;
    e_psi_beam = psi_beam;
    e_arrival = 0;
    if (smp_valid && !e_in_reset) e_arrival = register_arrival(smp_subband, smp_data);
    if (measuring && !e_in_reset) begin
      if (psi_valid != 2'b00) psi_edges.push_back(cyc * 16 + int'(psi_beam));
      if (smp_valid) accept_edges.push_back(cyc);
    end

    for (int i = 0; i < state_count; i++) states[i] = step(states[i]);

    // Let the control reset reach the configuration at any edge of its window
    n = state_count;
    for (int i = 0; i < n; i++) begin
      if (states[i].config_reset_due) begin
        if (cyc >= config_reset_deadline) states[i] = apply_config_reset(states[i]);
        else add_state(apply_config_reset(states[i]));
      end
    end

    // Let the open request land at this edge or later
    if (!e_in_reset) begin
      n = state_count;
      for (int i = 0; i < n; i++) begin
        if (states[i].open && !states[i].done) add_state(land(states[i]));
      end
    end
    dedupe();
    commit_held();
  endtask

  // ---------------------------------------------------------------------
  // Core inputs, driven a quarter period after the edge

  initial begin
    forever begin
      @(posedge core_clk);
      #(quarter_t);
      core_drive();
    end
  end

  function automatic logic [7:0] pattern_byte(int pattern);
    logic [31:0] r;
    r = rand32();
    case (pattern)
      PATTERN_MIN: return 8'h80;
      PATTERN_MAX: return 8'h7f;
      PATTERN_EXTREME: begin
        case (r % 6)
          0: return 8'h80;
          1: return 8'h7f;
          2: return 8'h81;
          3: return 8'h00;
          4: return 8'h01;
          default: return 8'hff;
        endcase
      end
      default: return r[7:0];
    endcase
  endfunction

  function automatic logic [255:0] make_samples(int pattern);
    logic [255:0] data;
    for (int i = 0; i < 32; i++) data[8*i +: 8] = pattern_byte(pattern);
    return data;
  endfunction

  function automatic logic [31:0] make_weight(int pattern);
    return {pattern_byte(pattern), pattern_byte(pattern), pattern_byte(pattern), pattern_byte(pattern)};
  endfunction

  function automatic void plan_data_vector(int target, logic sync, logic [3:0] subband, logic given,
                                           int pattern, logic [255:0] data);
    planned_t p;
    int position;
    p.target = target;
    p.sync = sync;
    p.subband = subband;
    p.given = given;
    p.pattern = 2'(pattern);
    p.data = data;
    if (target <= cyc + 1) fail($sformatf("bench: vector planned for edge %0d at edge %0d", target, cyc));
    position = plan.size();
    for (int i = plan.size() - 1; i >= 0; i--) begin
      if (plan[i].target > target) position = i;
    end
    plan.insert(position, p);
  endfunction

  function automatic void plan_vector(int target, logic sync, logic [3:0] subband, int pattern);
    plan_data_vector(target, sync, subband, 0, pattern, 256'd0);
  endfunction

  task automatic core_drive();
    int next;
    int pattern;
    logic given;
    next = cyc + 1;
    smp_valid = 0;
    given = 0;
    pattern = PATTERN_RANDOM;
    if (idle_junk) begin
      smp_sync = rand32() % 2 == 1;
      smp_subband = 4'(rand32());
    end else begin
      smp_sync = 0;
      given = 1;
    end
    if (plan.size() > 0 && plan[0].target < next) fail("bench: planned vector missed its edge");
    if (plan.size() > 0 && plan[0].target == next) begin
      smp_valid = 1;
      smp_sync = plan[0].sync;
      smp_subband = plan[0].subband;
      given = plan[0].given;
      pattern = int'(plan[0].pattern);
      if (given) smp_data = plan[0].data;
      void'(plan.pop_front());
    end else if (traffic_on && next == traffic_next) begin
      smp_valid = 1;
      smp_sync = traffic_sync_every > 0 && traffic_index % traffic_sync_every == 0;
      smp_subband = 4'(traffic_subbands[traffic_index % traffic_subbands.size()]);
      given = 0;
      pattern = traffic_pattern;
      traffic_index = traffic_index + 1;
      vectors_sent = vectors_sent + 1;
      if (traffic_spacing > 0) begin
        traffic_next = next + traffic_spacing;
      end else begin
        case (rand32() % 10)
          0: traffic_next = next + rand_range(1, GROUPS - 1);
          1: traffic_next = next + GROUPS + 1;
          2: traffic_next = next + rand_range(GROUPS + 2, GROUPS + 22);
          default: traffic_next = next + GROUPS;
        endcase
      end
    end
    if (!given) smp_data = make_samples(pattern);
    drive_psi(next);
  endtask

  function automatic logic [23:0] psi_field(int range);
    int value;
    value = rand_range(-range, range);
    return 24'(value);
  endfunction

  function automatic logic [47:0] psi_lane(slot_t s, int beam);
    logic [47:0] sum;
    logic [47:0] target;
    int q;
    int r;
    case (psi_data_mode)
      DATA_FULL: begin
        if (rand32() % 2 == 1) return {24'(1572864 - rand_range(0, 64)), 24'(1572864 - rand_range(0, 64))};
        return {24'(-1572864 + rand_range(0, 64)), 24'(-1572864 + rand_range(0, 64))};
      end
      DATA_TIE: begin
        // Aim the total at a rounding tie or its neighbours
        sum = arrival_sum[s.arrival][s.bank][beam];
        for (int half = 0; half < 2; half++) begin
          q = rand_range(-2100, 2100);
          case (rand32() % 8)
            0: r = 127;
            1: r = 129;
            2: r = 0;
            3: r = 255;
            default: r = 128;
          endcase
          target[24*half +: 24] = 24'(q * 256 + r);
        end
        return sub_lane(target, sum);
      end
      default: return {psi_field(psi_range), psi_field(psi_range)};
    endcase
  endfunction

  task automatic drive_psi(int next);
    int shift;
    int group;
    int index;
    slot_t s;
    psi_valid = 0;
    psi_beam = 0;
    psi_data = idle_junk ? {rand32(), rand32(), rand32()} : 96'd0;
    case (psi_mode)
      PSI_IDLE: ;
      PSI_NOISE: begin
        psi_valid = 2'(rand32());
        psi_beam = 4'(rand32());
        psi_data = {rand32(), rand32(), rand32()};
      end
      PSI_FILE: begin
        index = next - case_edge0 - PSI_EDGE;
        if (index >= 0 && index < 8 * case_vectors_n) {psi_valid, psi_beam, psi_data} = case_psi[index][101:0];
      end
      default: begin
        shift = (psi_mode == PSI_EARLY) ? 1 : (psi_mode == PSI_LATE) ? -1 : 0;
        for (int k = 0; k < SLOTS; k++) begin
          s = states[0].slots[k];
          group = int'(s.age) + 1 - PSI_EDGE + shift;
          if (s.used && group >= 0 && group < GROUPS) begin
            psi_valid = PSO_VALID;
            psi_beam = 4'(LANES * group);
            if (LANES == 2) psi_data = {psi_lane(s, 2 * group + 1), psi_lane(s, 2 * group)};
            else psi_data = {psi_field(psi_range), psi_field(psi_range), psi_lane(s, group)};
            if (group == psi_fault_group && psi_bad_beam) begin
              psi_beam = 4'(LANES * group + LANES);
              psi_bad_beam = 0;
            end
            if (group == psi_fault_group && psi_half_valid) begin
              psi_valid = PSO_VALID ^ 2'b10;
              psi_half_valid = 0;
            end
          end
        end
      end
    endcase
    if (next == psi_spurious_edge && psi_valid == 2'b00) begin
      psi_valid = 2'b10;
      psi_data = {rand32(), rand32(), rand32()};
    end
  endtask

  // ---------------------------------------------------------------------
  // Core outputs, sampled three quarters into the cycle

  initial begin
    forever begin
      @(posedge core_clk);
      #(sample_t);
      core_check();
    end
  end

  task automatic core_check();
    logic [1:0]  valid;
    logic [3:0]  beam;
    logic [95:0] data;
    logic [1:0]  exp_valid;
    logic [3:0]  exp_beam;
    logic [95:0] exp_data;
    logic [95:0] mask;
    logic [1:0]  first_valid;
    logic [3:0]  first_beam;
    logic [95:0] first_data;
    logic [103:0] line;
    int kept;
    int index;
    valid = pso_valid;
    beam = pso_beam;
    data = pso_data;
    if (!core_judged) return;

    // Compare with the model's own cases
    if (case_active) begin
      index = cyc + 1 - case_edge0 - (PSO_EDGE + 1);
      if (index >= 0 && index < 8 * case_vectors_n) begin
        line = case_expected[index];
        expect_pso(states[0], exp_valid, exp_beam, exp_data, mask);
        if ({valid, beam, data} !== line[101:0])
          fail($sformatf("case %s line %0d: pso %h %h %h, expected.mem %h %h %h", case_name, index,
                         valid, beam, data, line[101:100], line[99:96], line[95:0]));
        if (state_count == 1 && mask == '1 && {exp_valid, exp_beam, exp_data} !== line[101:0])
          fail($sformatf("case %s line %0d: bench reference %h %h %h, expected.mem %h %h %h", case_name,
                         index, exp_valid, exp_beam, exp_data, line[101:100], line[99:96], line[95:0]));
        case_lines_checked = case_lines_checked + 1;
      end
    end

    // Keep the states that give this output
    kept = 0;
    for (int i = 0; i < state_count; i++) begin
      expect_pso(states[i], exp_valid, exp_beam, exp_data, mask);

      if (i == 0) begin
        first_valid = exp_valid;
        first_beam = exp_beam;
        first_data = exp_data;
      end
      if (valid === exp_valid && beam === exp_beam && (data & mask) === (exp_data & mask)) begin
        states[kept] = states[i];
        kept = kept + 1;
      end
    end
    if (kept == 0)
      fail($sformatf("pso at edge %0d: valid %b beam %0d data %h, expected valid %b beam %0d data %h (%0d states)",
                     cyc + 1, valid, beam, data, first_valid, first_beam, first_data, state_count));
    state_count = kept;

    // Workload figures
    if (measuring && valid != 2'b00) begin
      beams_seen = beams_seen + longint'(valid[0]) + longint'(valid[1]);
      if (first_valid_edge < 0) first_valid_edge = cyc + 1;
      last_valid_edge = cyc + 1;
      if (psi_edges.size() > 0) begin
        index = psi_edges.pop_front();
        if (index % 16 != int'(beam)) fail("workload: psi and pso beam groups out of step");
        index = cyc + 1 - index / 16;
        if (index < psum_latency_min) psum_latency_min = index;
        if (index > psum_latency_max) psum_latency_max = index;
      end
      if (beam == 4'd0 && accept_edges.size() > 0) begin
        index = cyc + 1 - accept_edges.pop_front();
        if (index < vector_latency_min) vector_latency_min = index;
        if (index > vector_latency_max) vector_latency_max = index;
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Control edge: reset tracking and request start

  always @(posedge ctrl_clk) ctrl_edge();

  task automatic ctrl_edge();
    mcyc = mcyc + 1;
    last_ctrl_time = $realtime;
    if (ctrl_rst_n !== 1'b1) begin
      rrst_high_run = 0;
      rrst_low_run = rrst_low_run + 1;
      if (rrst_low_run >= 3) ctrl_resetting = 1;
    end else begin
      rrst_low_run = 0;
      rrst_high_run = rrst_high_run + 1;
      if (rrst_high_run >= 3) ctrl_resetting = 0;
    end
    if (ctrl_resetting) begin
      ctrl_judged = 1;
      if (ctl_outstanding) begin
        ctl_outstanding = 0;
        for (int i = 0; i < state_count; i++) begin
          if (states[i].open && states[i].done) begin
            states[i].open = 0;
            states[i].done = 0;
            states[i].err = 0;
            states[i].any_rdata = 0;
            states[i].rdata = 0;
          end
        end
        dedupe();
      end
    end
    if (ctl_arm) begin
      ctl_arm = 0;
      if (ctrl_resetting) fail("bench: request started in control reset");
      start_request();
      ctl_outstanding = 1;
      ctl_start_cycle = mcyc;
    end
  endtask

  task automatic start_request();
    int n;
    state_t h;
    state_t refused;
    req_we = ctl_we;
    req_addr = ctl_addr;
    req_wdata = ctl_wdata;

    // Refuse for sure after 3 control cycles of core reset. Allow a refusal
    // until 120 ns after core_rst_n rises, the time its release needs to
    // cross both synchronizers.
    if (core_rst_n !== 1'b1 && $realtime - crst_fall_time >= 60.0) req_refuse = 2;
    else if (core_rst_n !== 1'b1 || $realtime - crst_rise_time < 120.0) req_refuse = 1;
    else req_refuse = 0;

    n = state_count;
    for (int i = 0; i < n; i++) begin
      if (states[i].open) fail("model: a request starts while the last one is open");
      h = states[i];
      h.open = 1;
      h.done = 0;
      h.err = 0;
      h.any_rdata = 0;
      h.rdata = 0;
      refused = h;
      refused.done = 1;
      refused.err = 1;
      refused.any_rdata = 1;
      states[i] = (req_refuse == 2) ? refused : h;
      if (req_refuse == 1) add_state(refused);
    end
    dedupe();
  endtask

  // ---------------------------------------------------------------------
  // Control outputs, sampled three quarters into the cycle

  initial begin
    forever begin
      @(posedge ctrl_clk);
      #15;
      ctrl_monitor();
      -> ctl_sampled;
    end
  end

  task automatic ctrl_monitor();
    logic        ack;
    logic        err;
    logic [31:0] rdata;
    ack = ctl_ack;
    err = ctl_err;
    rdata = ctl_rdata;
    if (!ctrl_judged) begin
      ctl_prev_ack = 0;
      return;
    end
    if (ctrl_resetting) begin
      if (ack !== 1'b0 || err !== 1'b0 || rdata !== 32'd0)
        fail($sformatf("control outputs not low in control reset: ack %b err %b rdata %h", ack, err, rdata));
      ctl_prev_ack = 0;
      return;
    end
    if (ack !== 1'b0 && ack !== 1'b1) fail("ctl_ack unknown");
    if (ack === 1'b0) begin
      if (err !== 1'b0 || rdata !== 32'd0)
        fail($sformatf("ctl_err %b ctl_rdata %h while ctl_ack is low", err, rdata));
    end else begin
      if (ctl_prev_ack) fail("ctl_ack high for more than one cycle");
      if (!ctl_outstanding) fail("ctl_ack without a request");
      if ($isunknown(err) || $isunknown(rdata)) fail("ctl_err or ctl_rdata unknown with ctl_ack");
      answer_request(err, rdata);
      ctl_outstanding = 0;
      ctl_seen_ack = 1;
      ctl_seen_err = err;
      ctl_seen_rdata = rdata;
      ctl_ack_cycle = mcyc + 1;
    end
    ctl_prev_ack = ack;
  endtask

  task automatic answer_request(logic err, logic [31:0] rdata);
    state_t h;
    int kept;
    string outcomes;
    kept = 0;
    outcomes = "";
    for (int i = 0; i < state_count; i++) begin
      h = states[i];
      if (!h.open) continue;
      if (!h.done) begin
        if (e_in_reset) continue;
        h = land(h);
      end
      if (i < 4) outcomes = {outcomes, $sformatf(" err %b rdata %h%s", h.err, h.rdata, pick(h.any_rdata, " (any)", ""))};
      if (h.err !== err) continue;
      if (!err && !h.any_rdata && h.rdata !== rdata) continue;
      h.open = 0;
      h.done = 0;
      h.err = 0;
      h.any_rdata = 0;
      h.rdata = 0;
      states[kept] = h;
      kept = kept + 1;
    end
    if (kept == 0)
      fail($sformatf("%s %h: answered err %b rdata %h, expected%s", pick(req_we, "write", "read"), req_addr,
                     err, rdata, outcomes));
    state_count = kept;
    dedupe();
    commit_held();
  endtask

  // ---------------------------------------------------------------------
  // Control master

  typedef struct packed {
    logic        we;
    logic [15:0] addr;
    logic        generated;
    logic [1:0]  pattern;
    logic [31:0] data;
  } request_t;

  request_t    ctl_queue [$];
  logic        ctl_busy;
  logic        ctl_last_err;
  logic [31:0] ctl_last_rdata;
  logic        ctl_last_answered;
  int          ctl_refusals;

  task automatic ctrl_step();
    @(posedge ctrl_clk);
    #5;
  endtask

  task automatic ctrl_wait(int cycles);
    repeat (cycles) ctrl_step();
  endtask

  // Queued requests run back to back, with ctl_req held high between them
  initial begin
    request_t request;
    int waited;
    ctl_busy = 0;
    forever begin
      wait (ctl_queue.size() > 0);
      ctl_busy = 1;
      ctrl_step();
      while (ctrl_rst_n !== 1'b1 || rrst_high_run < 2 || ctl_outstanding) ctrl_step();
      while (ctl_queue.size() > 0) begin
        request = ctl_queue.pop_front();
        ctl_req = 1;
        ctl_we = request.we;
        ctl_addr = request.addr;
        ctl_wdata = request.generated ? make_weight(int'(request.pattern)) : request.data;
        ctl_arm = 1;
        ctl_seen_ack = 0;
        ctl_abandon = 0;
        waited = 0;
        while (!ctl_seen_ack && !ctl_abandon) begin
          @(ctl_sampled);
          waited = waited + 1;
          if (waited > 40 && !ctl_seen_ack && !ctl_abandon)
            fail($sformatf("%s %h: no ctl_ack within 40 cycles", pick(request.we, "write", "read"), request.addr));
        end
        ctl_last_answered = ctl_seen_ack;
        ctl_last_err = ctl_seen_err;
        ctl_last_rdata = ctl_seen_rdata;
        if (!ctl_seen_ack || ctl_seen_err) ctl_refusals = ctl_refusals + 1;
        if (!ctl_seen_ack) begin
          ctl_queue.delete();
        end else begin
          ctrl_step();
          if (ctl_queue.size() == 0 && !ctl_abandon) begin
            ctl_req = 0;
            ctl_we = 0;
            ctl_addr = 0;
            ctl_wdata = 0;
          end
        end
      end
      ctl_busy = 0;
    end
  end

  task automatic ctl_push(input logic we, input logic [15:0] addr, input logic [31:0] data);
    request_t request;
    request.we = we;
    request.addr = addr;
    request.generated = 0;
    request.pattern = 0;
    request.data = data;
    ctl_queue.push_back(request);
  endtask

  task automatic ctl_wait_done();
    wait (!ctl_busy && ctl_queue.size() == 0);
  endtask

  task automatic ctl_run(input logic we, input logic [15:0] addr, input logic [31:0] data, output logic err,
                         output logic [31:0] rdata, output bit answered);
    ctl_push(we, addr, data);
    ctl_wait_done();
    err = ctl_last_err;
    rdata = ctl_last_rdata;
    answered = ctl_last_answered;
  endtask

  task automatic ctl_write(input logic [15:0] addr, input logic [31:0] data, output logic err);
    logic [31:0] rdata;
    bit answered;
    ctl_run(1, addr, data, err, rdata, answered);
  endtask

  task automatic ctl_read(input logic [15:0] addr, output logic [31:0] data, output logic err);
    bit answered;
    ctl_run(0, addr, 0, err, data, answered);
  endtask

  task automatic ctl_write_ok(input logic [15:0] addr, input logic [31:0] data);
    logic err;
    ctl_write(addr, data, err);
    check(!err, "write refused");
  endtask

  task automatic ctl_read_ok(input logic [15:0] addr, output logic [31:0] data);
    logic err;
    ctl_read(addr, data, err);
    check(!err, "read refused");
  endtask

  // Write whole subbands of the shadow bank, back to back
  task automatic write_weights(input int subbands[$], input int pattern);
    request_t request;
    ctl_refusals = 0;
    for (int k = 0; k < 128 * subbands.size(); k++) begin
      request.we = 1;
      request.addr = weight_addr(k % 16, subbands[k / 128], (k / 16) % 8);
      request.generated = 1;
      request.pattern = 2'(pattern);
      request.data = 0;
      ctl_queue.push_back(request);
    end
    ctl_wait_done();
    check(ctl_refusals == 0, "weight write refused");
  endtask

  // ---------------------------------------------------------------------
  // Resets and timing helpers

  task automatic core_step();
    @(posedge core_clk);
    #(quarter_t);
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) core_step();
  endtask

  task automatic core_wait_until(int target);
    while (cyc < target) core_step();
  endtask

  // Pulse from a core drive point to the drive point of release
  task automatic core_reset_pulse(int length);
    core_rst_n = 0;
    crst_fall_time = $realtime;
    core_wait(length);
    core_rst_n = 1;
    crst_rise_time = $realtime;
  endtask

  // Pulse from a control drive point, with the request dropped
  task automatic ctrl_reset_pulse(int length);
    ctrl_rst_n = 0;
    ctl_req = 0;
    ctl_we = 0;
    ctl_addr = 0;
    ctl_wdata = 0;
    ctl_arm = 0;
    ctl_abandon = 1;
    for (int i = 0; i < state_count; i++) states[i].config_reset_due = 1;
    config_reset_deadline = cyc + CONFIG_RESET_EDGES;
    ctrl_wait(length);
    ctrl_rst_n = 1;
  endtask

  // Core edge that follows the k-th control edge from now
  function automatic int core_edge_after_ctrl(int k);
    realtime t;
    t = last_ctrl_time + k * 20.0;
    return cyc + int'($ceil((t - last_core_time) / period_t));
  endfunction

  // Model state that every possible state agrees on, else -1
  function automatic int agreed_bank();
    for (int i = 1; i < state_count; i++) begin
      if (states[i].bank !== states[0].bank) return -1;
    end
    return int'(states[0].bank);
  endfunction

  task automatic traffic_begin(int target, int spacing, int sync_every, int pattern);
    traffic_next = target;
    traffic_spacing = spacing;
    traffic_sync_every = sync_every;
    traffic_pattern = pattern;
    traffic_index = 0;
    traffic_on = 1;
  endtask

  task automatic drain();
    traffic_on = 0;
    core_wait(30);
  endtask

  // Write the shadow bank, swap on a sync vector, write the other bank
  task automatic bring_up(input logic [31:0] ctrl_value, input int subbands[$]);
    say($sformatf("configure %0d and load %0d subbands in both banks", ctrl_value, subbands.size()));
    ctl_write_ok(REG_CTRL, ctrl_value);
    write_weights(subbands, PATTERN_RANDOM);
    ctl_write_ok(REG_COMMAND, 1);
    core_step();
    plan_vector(cyc + 3, 1, 4'(subbands[0]), PATTERN_RANDOM);
    core_wait(30);
    write_weights(subbands, PATTERN_RANDOM);
  endtask

  task automatic expect_status(logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] status;
    ctl_read_ok(REG_STATUS, status);
    check((status & mask) == value, $sformatf("%s: STATUS %h, expected %h under mask %h", what, status, value, mask));
  endtask

  // ---------------------------------------------------------------------
  // Sustained workload

  task automatic test_workload();
    int all [$];
    logic [31:0] frames_before;
    logic [31:0] frames_after;
    logic [31:0] status;
    logic [31:0] accepted;
    logic [31:0] dropped;
    logic [31:0] frames;
    real beams_per_cycle;
    for (int s = 0; s < 16; s++) all.push_back(s);
    idle_junk = 0;
    psi_mode = PSI_CASCADE;
    psi_data_mode = DATA_RANDOM;
    psi_range = 1 << 20;

    say("middle slice, loading bank 1");
    ctl_write_ok(REG_CTRL, 0);
    write_weights(all, PATTERN_RANDOM);
    ctl_write_ok(REG_COMMAND, 1);

    say($sformatf("vectors every %0d cycles over all subbands, loading bank 0", GROUPS));
    measuring = 1;
    $display("FIGURE steady_start_ns %0.0f", $realtime);
    traffic_subbands = all;
    core_step();
    traffic_begin(cyc + 3, GROUPS, 64, PATTERN_RANDOM);
    write_weights(all, PATTERN_RANDOM);

    // Arm between two reads of FRAMES
    ctl_read_ok(REG_FRAMES, frames_before);
    ctl_write_ok(REG_COMMAND, 1);
    ctl_read_ok(REG_FRAMES, frames_after);
    say($sformatf("swap armed between frames %0d and %0d", frames_before[15:0], frames_after[15:0]));
    do begin
      ctrl_wait(20);
      ctl_read_ok(REG_STATUS, status);
    end while (status[1]);
    check(status[0] == 1'b0, "workload: bank 0 not active after the swap");
    core_wait(64 * GROUPS);
    traffic_on = 0;
    core_wait(40);
    measuring = 0;
    $display("FIGURE steady_end_ns %0.0f", $realtime);

    ctl_read_ok(REG_ACCEPTED, accepted);
    ctl_read_ok(REG_DROPPED, dropped);
    ctl_read_ok(REG_FRAMES, frames);
    ctl_read_ok(REG_STATUS, status);
    check(accepted == 32'(vectors_sent), $sformatf("workload: ACCEPTED %0d, sent %0d", accepted, vectors_sent));
    check(dropped == states[0].dropped, "workload: DROPPED differs from the bench count");
    check(status[9:8] == 2'b00, $sformatf("workload: sticky errors in STATUS %h", status));
    if (frames_before[15:0] == frames_after[15:0])
      check(frames[31:16] == frames_after[15:0] + 16'd1, "workload: swap not on the frame after arming");
    check(psum_latency_min == psum_latency_max && vector_latency_min == vector_latency_max,
          "workload: latency varies");
    beams_per_cycle = real'(beams_seen) / real'(last_valid_edge - first_valid_edge + 1);
    say($sformatf("%0d vectors, %0d beams over %0d cycles", accepted, beams_seen,
                  last_valid_edge - first_valid_edge + 1));
    $display("FIGURE beams_per_cycle %0.3f", beams_per_cycle);
    $display("FIGURE dropped_vectors %0d", dropped);
    $display("FIGURE psum_latency_cycles %0d", psum_latency_max);
    $display("FIGURE vector_latency_cycles %0d", vector_latency_max);
  endtask

  // ---------------------------------------------------------------------
  // Cases of the reference model

  task automatic both_resets_pulse();
    fork
      begin
        core_step();
        core_reset_pulse(4);
      end
      begin
        ctrl_step();
        ctrl_reset_pulse(5);
      end
    join
  endtask

  task automatic run_case(string name);
    string folder;
    logic err;
    logic [31:0] rdata;
    bit answered;
    int lines;
    int n;
    folder = {"tests/cases/", name, "/"};
    case_config[0] = '1;
    case_count[0] = '1;
    for (int i = 0; i < 4096; i++) case_weights[i] = '1;
    $readmemh({folder, "config.mem"}, case_config);
    $readmemh({folder, "count.mem"}, case_count);
    if (case_count[0] === '1 || $isunknown(case_count[0])) begin
      say($sformatf("case %s not found", name));
      return;
    end
    n = int'(case_count[0]);
    if (n < 1 || n > 256) fail($sformatf("case %s: %0d vectors, the bench takes 1 to 256", name, n));
    $readmemh({folder, "weights.mem"}, case_weights);
    $readmemh({folder, "vectors.mem"}, case_vectors);
    $readmemh({folder, "psi.mem"}, case_psi);
    $readmemh({folder, "expected.mem"}, case_expected);
    lines = 0;
    while (lines < 4096 && !$isunknown(case_weights[lines]) && case_weights[lines][47:32] != 16'hffff) lines++;
    say($sformatf("case %s: CTRL %h, %0d weight writes, %0d vectors", name, case_config[0], lines, n));

    both_resets_pulse();
    ctl_write_ok(REG_CTRL, case_config[0]);
    ctl_refusals = 0;
    for (int i = 0; i < lines; i++) ctl_push(1, case_weights[i][47:32], case_weights[i][31:0]);
    ctl_wait_done();
    check(ctl_refusals == 0, $sformatf("case %s: weight write refused", name));
    ctl_write_ok(REG_COMMAND, 1);

    core_step();
    case_name = name;
    case_vectors_n = n;
    case_edge0 = cyc + 4;
    case_lines_checked = 0;
    for (int v = 0; v < n; v++)
      plan_data_vector(case_edge0 + 8 * v, case_vectors[v][256], case_vectors[v][263:260], 1, 0, case_vectors[v][255:0]);
    psi_mode = PSI_FILE;
    case_active = 1;
    core_wait_until(case_edge0 + 8 * n + 24);
    case_active = 0;
    psi_mode = PSI_IDLE;
    check(case_lines_checked == 8 * n, $sformatf("case %s: %0d of %0d lines compared", name, case_lines_checked, 8 * n));
    ctl_read_ok(REG_ACCEPTED, rdata);
    check(rdata == 32'(n), $sformatf("case %s: ACCEPTED %0d", name, rdata));
    ctl_read_ok(REG_DROPPED, rdata);
    check(rdata == 0, $sformatf("case %s: DROPPED %0d", name, rdata));
    ctl_read_ok(REG_STATUS, rdata);
    check(rdata == 32'h0000_0005, $sformatf("case %s: STATUS %h", name, rdata));
    ctl_read_ok(REG_FRAMES, rdata);
    check(rdata[31:16] == 16'd1, $sformatf("case %s: FRAMES %h", name, rdata));
    say($sformatf("case %s: %0d lines match", name, case_lines_checked));
  endtask

  task automatic test_cases();
    string names [6];
    int found;
    names = '{"extremes", "rounding", "middle", "first", "first_last", "mixed"};
    check(LANES == 2, "the reference model cases are written for two lanes");
    found = 0;
    idle_junk = 0;
    foreach (names[i]) begin
      case_lines_checked = -1;
      run_case(names[i]);
      if (case_lines_checked >= 0) found = found + 1;
    end
    check(found > 0, "no reference model case found in tests/cases");
  endtask

  // ---------------------------------------------------------------------
  // Bank swap

  task automatic test_swap();
    int subbands [$];
    logic err;
    logic [31:0] rdata;
    logic [31:0] old_word;
    logic [31:0] status;
    logic [31:0] frames_before;
    logic [31:0] frames_after;
    logic [31:0] frames;
    logic [31:0] value;
    bit answered;
    int a;
    int start_edge;
    int swapped_at [31];
    logic [15:0] addr;
    int bank;
    int bank_before;
    int element;
    int swap_lead;
    subbands = '{3, 9};

    // Control cycles from arming to the request, enough to plan two vectors ahead of the sync vector
    swap_lead = 2 * GROUPS / 3 + 7;
    traffic_subbands = '{3};
    psi_mode = PSI_CASCADE;
    psi_data_mode = DATA_RANDOM;
    psi_range = 1 << 19;
    bring_up(0, subbands);

    say("weight write while a swap is pending");
    addr = weight_addr(2, 9, 5);
    ctl_read_ok(addr, old_word);
    ctl_write_ok(REG_COMMAND, 1);
    ctl_write(addr, ~old_word, err);
    check(err, "weight write with a swap pending not refused");
    ctl_read_ok(addr, rdata);
    check(rdata == old_word, "refused weight write changed the word");
    ctl_write_ok(REG_COMMAND, 1);
    expect_status(STATUS_PENDING, STATUS_PENDING, "second SWAP");
    core_step();
    plan_vector(cyc + 3, 1, 4'd3, PATTERN_RANDOM);
    core_wait(30);
    expect_status(STATUS_PENDING | STATUS_BANK, 0, "swap to bank 0");

    say("weight write racing the swap, while older vectors read the old bank");
    for (int offset = -10; offset <= 4; offset++) begin
      bank_before = agreed_bank();
      check(bank_before >= 0, "bench: bank not settled before arming");
      ctl_write_ok(REG_COMMAND, 1);
      ctrl_step();
      start_edge = core_edge_after_ctrl(swap_lead);
      a = start_edge - offset;
      plan_vector(a - 2 * GROUPS, 0, 4'd3, PATTERN_RANDOM);
      plan_vector(a - GROUPS, 0, 4'd3, PATTERN_RANDOM);
      plan_vector(a, 1, 4'd9, PATTERN_RANDOM);
      plan_vector(a + GROUPS, 0, 4'd9, PATTERN_RANDOM);
      plan_vector(a + 2 * GROUPS, 0, 4'd3, PATTERN_RANDOM);
      ctrl_wait(swap_lead - 2);

      // Aim at the last word that the vector before the sync vector reads (tile 3, pair 7 of subband 3) and
      // change every bit, so that a write landing before that read shows in its beams 14 and 15.
      element = 12 + (offset + 10) % 4;
      addr = weight_addr(element, 3, 7);
      ctl_write(addr, ~wmem[element][{1'(bank_before), 7'(3 * 8 + 7)}], err);
      say($sformatf("write of element %0d starting at sync vector edge %0d: %s", element, offset,
                    pick(err, "refused, swap pending", "written")));
      core_wait_until(a + 2 * GROUPS + 24);
    end
    ctl_write_ok(REG_COMMAND, 1);
    core_step();
    plan_vector(cyc + 3, 1, 4'd3, PATTERN_RANDOM);
    plan_vector(cyc + 11, 0, 4'd3, PATTERN_RANDOM);
    core_wait(40);

    say("SWAP armed at offsets -25 to +5 around a sync vector");
    for (int offset = -25; offset <= 5; offset++) begin
      ctl_read_ok(REG_FRAMES, frames_before);
      bank = agreed_bank();
      check(bank >= 0, "bench: bank not settled before arming");
      ctrl_step();
      start_edge = core_edge_after_ctrl(swap_lead);
      a = start_edge - offset;
      plan_vector(a - 2 * GROUPS, 0, 4'd9, PATTERN_RANDOM);
      plan_vector(a - GROUPS, 0, 4'd3, PATTERN_RANDOM);
      plan_vector(a, 1, 4'd3, PATTERN_RANDOM);
      plan_vector(a + GROUPS, 0, 4'd9, PATTERN_RANDOM);
      plan_vector(a + 2 * GROUPS, 0, 4'd3, PATTERN_RANDOM);
      plan_vector(a + 3 * GROUPS, 1, 4'd9, PATTERN_RANDOM);
      plan_vector(a + 4 * GROUPS, 0, 4'd3, PATTERN_RANDOM);
      ctrl_wait(swap_lead - 2);
      ctl_refusals = 0;
      ctl_push(1, REG_COMMAND, 1);
      ctl_push(0, REG_FRAMES, 0);
      ctl_wait_done();
      check(ctl_refusals == 0, "SWAP or FRAMES read refused");
      frames_after = ctl_last_rdata;
      core_wait_until(a + 4 * GROUPS + 28);
      ctl_read_ok(REG_FRAMES, frames);
      check(frames[15:0] == frames_before[15:0] + 16'd2, "two sync vectors not counted");
      swapped_at[offset + 25] = int'(frames[31:16] - frames_before[15:0]);
      check(swapped_at[offset + 25] == 1 || swapped_at[offset + 25] == 2, "swap on neither sync vector");
      if (frames_after[15:0] == frames_before[15:0]) check(swapped_at[offset + 25] == 1, "FRAMES unchanged but swap late");
      if (offset > 0) check(swapped_at[offset + 25] == 2, "SWAP started after the sync vector but took it");
      if (offset > -25) check(swapped_at[offset + 25] >= swapped_at[offset + 24], "swap frame not monotonic");
      say($sformatf("arm at offset %0d: first vector on the new bank is sync vector %0d (FRAMES %h to %h)",
                    offset, swapped_at[offset + 25], frames_before, frames_after));
      check(agreed_bank() == 1 - bank, "bank did not change exactly once");
    end

    say("CTRL read-modify-write racing a frame sync");
    for (int trial = 0; trial < 6; trial++) begin
      bank = agreed_bank();
      if (trial % 2 == 0) ctl_write_ok(REG_COMMAND, 1);
      ctl_read_ok(REG_CTRL, value);
      core_step();
      plan_vector(cyc + 2 + trial, 1, 4'd3, PATTERN_RANDOM);
      ctl_write_ok(REG_CTRL, value | (trial >= 4 ? 32'hffff_fffc : 32'h0));
      core_wait(20);
      plan_vector(cyc + 3, 1, 4'd9, PATTERN_RANDOM);
      core_wait(30);
      ctl_read_ok(REG_STATUS, status);
      check(status[1] == 1'b0, "PENDING set after a read-modify-write of CTRL");
      check(int'(status[0]) == (trial % 2 == 0 ? 1 - bank : bank), "bank swapped a wrong number of times");
    end
    drain();
  endtask

  // ---------------------------------------------------------------------
  // Vector spacing

  task automatic test_overrun();
    int a;
    int start_edge;
    logic [31:0] status;
    logic [31:0] dropped;
    logic [31:0] frames;
    logic err;
    logic [31:0] rdata;
    bit answered;
    psi_mode = PSI_CASCADE;
    psi_data_mode = DATA_RANDOM;
    psi_range = 1 << 18;
    bring_up(2, '{5, 12});

    say($sformatf("one vector 1 to %0d cycles after an accepted one", GROUPS - 1));
    for (int k = 1; k < GROUPS; k++) begin
      core_step();
      a = cyc + 3;
      plan_vector(a, 0, 4'd5, PATTERN_RANDOM);
      plan_vector(a + k, k % 2, 4'd12, PATTERN_RANDOM);
      plan_vector(a + GROUPS, 0, 4'd12, PATTERN_RANDOM);
      core_wait(2 * GROUPS + 16);
    end
    ctl_read_ok(REG_DROPPED, dropped);
    check(dropped == GROUPS - 1, $sformatf("DROPPED %0d after %0d early vectors", dropped, GROUPS - 1));
    expect_status(STATUS_OVERRUN, STATUS_OVERRUN, "OVERRUN after early vectors");

    say("a vector in every cycle");
    core_step();
    a = cyc + 3;
    for (int k = 0; k <= 20; k++) plan_vector(a + k, 0, 4'(k % 2 == 0 ? 5 : 12), PATTERN_RANDOM);
    core_wait(34 + 2 * GROUPS);

    say($sformatf("vectors exactly %0d apart", GROUPS));
    ctl_write_ok(REG_STATUS, STATUS_OVERRUN);
    expect_status(STATUS_OVERRUN, 0, "OVERRUN cleared");
    core_step();
    traffic_subbands = '{5, 12};
    traffic_begin(cyc + 3, GROUPS, 0, PATTERN_RANDOM);
    core_wait(15 * GROUPS);
    drain();
    expect_status(STATUS_OVERRUN, 0, $sformatf("no OVERRUN at %0d cycles", GROUPS));

    // With one lane the vector 8 cycles after the last is dropped and the one 16 after it is taken
    say("vectors 8 and 16 cycles apart");
    ctl_read_ok(REG_DROPPED, dropped);
    core_step();
    a = cyc + 3;
    plan_vector(a, 0, 4'd5, PATTERN_RANDOM);
    plan_vector(a + 8, 0, 4'd12, PATTERN_RANDOM);
    plan_vector(a + 16, 0, 4'd5, PATTERN_RANDOM);
    plan_vector(a + 32, 0, 4'd12, PATTERN_RANDOM);
    core_wait(32 + PSO_EDGE + GROUPS + 4);
    ctl_read_ok(REG_DROPPED, rdata);
    check(rdata - dropped == (GROUPS > 8 ? 1 : 0), $sformatf("%0d drops with vectors 8 and 16 cycles apart",
                                                              rdata - dropped));
    say($sformatf("%0d drops with vectors 8 and 16 cycles apart", rdata - dropped));
    ctl_write_ok(REG_STATUS, STATUS_OVERRUN);

    say("dropped sync vector with a swap pending");
    ctl_write_ok(REG_COMMAND, 1);
    core_step();
    a = cyc + 3;
    plan_vector(a, 0, 4'd5, PATTERN_RANDOM);
    plan_vector(a + 3, 1, 4'd5, PATTERN_RANDOM);
    core_wait(30);
    expect_status(STATUS_PENDING, STATUS_PENDING, "swap taken by a dropped vector");
    core_step();
    plan_vector(cyc + 3, 1, 4'd12, PATTERN_RANDOM);
    core_wait(30);
    expect_status(STATUS_PENDING, 0, "swap not taken by the next sync vector");

    say("clear OVERRUN against a new overrun");
    for (int x = 0; x <= 16; x++) begin
      ctl_write_ok(REG_STATUS, STATUS_OVERRUN);
      ctrl_step();
      start_edge = core_edge_after_ctrl(6);
      plan_vector(start_edge + x - 3, 0, 4'd5, PATTERN_RANDOM);
      plan_vector(start_edge + x, 0, 4'd12, PATTERN_RANDOM);
      ctrl_wait(4);
      ctl_write(REG_STATUS, STATUS_OVERRUN, err);
      plan_vector(start_edge + x + 30, 0, 4'd5, PATTERN_RANDOM);
      core_wait_until(start_edge + x + 60);
      ctl_read_ok(REG_STATUS, status);
      say($sformatf("drop at request edge + %0d: OVERRUN %b", x, status[8]));
    end
    ctl_read_ok(REG_FRAMES, frames);

    // Read the count once it has passed 32, so that its low six bits have all been set
    ctl_read_ok(REG_DROPPED, dropped);
    check(dropped >= 32, $sformatf("only %0d drops in the spacing run", dropped));
    say($sformatf("DROPPED %0d, as counted", dropped));
    drain();
  endtask

  // ---------------------------------------------------------------------
  // FIRST, LAST and operand extremes

  task automatic test_modes();
    int a;
    int start_edge;
    logic err;
    logic [31:0] rdata;
    bit answered;
    logic [31:0] value;
    logic [31:0] configs [4];
    int ctrl_lead;
    configs = '{32'd1, 32'd0, 32'd2, 32'd3};

    // Control cycles from planning to the CTRL write, enough for two vectors ahead of it at every offset
    ctrl_lead = (PSO_EDGE + 3 * GROUPS + 12) / 3;
    psi_mode = PSI_CASCADE;
    psi_data_mode = DATA_RANDOM;
    psi_range = 1 << 19;
    traffic_subbands = '{1, 14};
    bring_up(0, '{1, 14});

    foreach (configs[i]) begin
      say($sformatf("CTRL %0d", configs[i]));
      ctl_write_ok(REG_CTRL, configs[i]);
      core_step();
      traffic_begin(cyc + 3, GROUPS, 0, PATTERN_RANDOM);
      core_wait(8 * GROUPS);
      drain();
    end

    say("CTRL written at every core-cycle offset of a vector");
    for (int offset = 0; offset < PSO_EDGE + GROUPS + 3; offset++) begin
      ctrl_step();
      start_edge = core_edge_after_ctrl(ctrl_lead);
      a = start_edge - offset;
      for (int v = -2; v <= 3; v++) plan_vector(a + GROUPS * v, 0, 4'(v % 2 == 0 ? 1 : 14), PATTERN_RANDOM);
      ctrl_wait(ctrl_lead - 2);
      value = configs[(offset + 1) % 4] ^ ((offset % 3 == 0) ? 32'h3 : 32'h0);
      ctl_write(REG_CTRL, value, err);
      check(!err, "CTRL write refused");
      core_wait_until(a + 3 * GROUPS + 26);
    end

    say("extreme operands");
    write_weights('{14}, PATTERN_MIN);
    ctl_write_ok(REG_COMMAND, 1);
    core_step();
    plan_vector(cyc + 3, 1, 4'd1, PATTERN_RANDOM);
    core_wait(30);
    traffic_subbands = '{14};
    for (int c = 0; c < 4; c++) begin
      ctl_write_ok(REG_CTRL, configs[c]);
      psi_data_mode = DATA_FULL;
      core_step();
      traffic_begin(cyc + 3, GROUPS, 0, PATTERN_MIN);
      core_wait(4 * GROUPS);
      traffic_pattern = PATTERN_EXTREME;
      core_wait(4 * GROUPS);
      traffic_pattern = PATTERN_MAX;
      core_wait(4 * GROUPS);
      drain();
    end
    write_weights('{1, 14}, PATTERN_EXTREME);
    ctl_write_ok(REG_COMMAND, 1);
    core_step();
    plan_vector(cyc + 3, 1, 4'd1, PATTERN_RANDOM);
    core_wait(30);
    traffic_subbands = '{1, 14};
    for (int c = 0; c < 4; c++) begin
      ctl_write_ok(REG_CTRL, configs[c]);
      core_step();
      traffic_begin(cyc + 3, GROUPS, 0, PATTERN_EXTREME);
      core_wait(6 * GROUPS);
      drain();
    end

    say("rounding ties");
    ctl_write_ok(REG_CTRL, 2);
    psi_data_mode = DATA_TIE;
    core_step();
    traffic_begin(cyc + 3, GROUPS, 0, PATTERN_RANDOM);
    core_wait(16 * GROUPS);
    traffic_pattern = PATTERN_EXTREME;
    core_wait(8 * GROUPS);
    drain();
  endtask

  // ---------------------------------------------------------------------
  // Upstream alignment

  task automatic provoke_align(string what, logic spurious);
    core_step();
    plan_vector(cyc + 3, 0, 4'd2, PATTERN_RANDOM);
    plan_vector(cyc + 35, 0, 4'd2, PATTERN_RANDOM);
    if (spurious) psi_spurious_edge = cyc + 3 + PSI_EDGE + GROUPS + 6;
    core_wait(70);
    psi_mode = PSI_CASCADE;
    expect_status(STATUS_ALIGN, STATUS_ALIGN, what);
    ctl_write_ok(REG_STATUS, STATUS_ALIGN);
    expect_status(STATUS_ALIGN, 0, {what, ", cleared"});
  endtask

  task automatic test_align();
    psi_mode = PSI_CASCADE;
    psi_data_mode = DATA_RANDOM;
    psi_range = 1 << 20;
    traffic_subbands = '{2};
    bring_up(0, '{2});

    say("upstream aligned");
    ctl_write_ok(REG_STATUS, STATUS_ALIGN | STATUS_OVERRUN);
    core_step();
    traffic_begin(cyc + 3, GROUPS, 4, PATTERN_RANDOM);
    core_wait(20 * GROUPS);
    drain();
    expect_status(STATUS_ALIGN, 0, "aligned upstream");

    say("upstream one cycle early");
    psi_mode = PSI_EARLY;
    provoke_align("early upstream", 0);
    say("upstream one cycle late");
    psi_mode = PSI_LATE;
    provoke_align("late upstream", 0);
    say("wrong beam tag");
    psi_fault_group = 3;
    psi_bad_beam = 1;
    provoke_align("wrong beam tag", 0);
    say("one lane valid");
    psi_fault_group = 6;
    psi_half_valid = 1;
    provoke_align("one lane valid", 0);
    say("psi_valid with nothing due");
    provoke_align("spurious psi_valid", 1);

    say("first slice ignores the upstream");
    ctl_write_ok(REG_CTRL, 1);
    psi_mode = PSI_NOISE;
    core_step();
    traffic_begin(cyc + 3, GROUPS, 0, PATTERN_RANDOM);
    core_wait(10 * GROUPS);
    drain();
    psi_mode = PSI_CASCADE;
    ctl_write_ok(REG_CTRL, 0);
    expect_status(STATUS_ALIGN, 0, "first slice with a noisy upstream");
    core_step();
    traffic_begin(cyc + 3, GROUPS, 0, PATTERN_RANDOM);
    core_wait(6 * GROUPS);
    drain();
    expect_status(STATUS_ALIGN, 0, "middle slice again");
  endtask

  // ---------------------------------------------------------------------
  // Resets during a control transfer

  // Kind 0 is a weight write, 1 a weight read and 2 a SWAP. Reset 0 is the core reset, 1 the control reset.
  task automatic reset_in_transfer(int kind, int reset);
    logic [15:0] addr;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] rdata;
    logic [31:0] status;
    logic err;
    bit answered;
    int length;
    int bank;
    addr = weight_addr(6, reset == 0 ? 4 : 6, 3);
    ctl_read_ok(addr, old_word);
    ctl_run(kind == 1 ? 0 : 1, kind == 2 ? REG_COMMAND : addr, kind == 2 ? 32'd1 : old_word, err, rdata, answered);
    length = ctl_ack_cycle - ctl_start_cycle;
    if (kind == 2) begin
      core_step();
      plan_vector(cyc + 3, 1, 4'(reset == 0 ? 4 : 6), PATTERN_RANDOM);
      core_wait(30);
    end
    say($sformatf("%s reset in each cycle of a %s (%0d cycles to ctl_ack)", pick(reset == 0, "core", "control"),
                  pick(kind == 0, "weight write", pick(kind == 1, "weight read", "SWAP")), length));
    for (int k = 0; k <= length + 1; k++) begin
      new_word = rand32();
      bank = agreed_bank();
      fork
        begin
          ctl_run(kind == 1 ? 0 : 1, kind == 2 ? REG_COMMAND : addr, kind == 2 ? 32'd1 : new_word, err, rdata,
                  answered);
        end
        begin
          wait (ctl_outstanding);
          repeat (k) @(posedge ctrl_clk);
          #5;
          if (reset == 0) begin
            core_step();
            core_reset_pulse(4);
          end else begin
            ctrl_reset_pulse(5);
          end
        end
      join
      if (reset == 0) begin
        check(answered && !err, $sformatf("request cut short by a core reset %0d cycles in", k));
        if (kind == 1) check(rdata == old_word, "weight read wrong after a core reset");
      end
      ctl_read(kind == 2 ? REG_STATUS : addr, rdata, err);
      if (err) begin
        check(reset == 0, "first request after a control reset refused");
        ctrl_wait(8);
        ctl_read_ok(kind == 2 ? REG_STATUS : addr, rdata);
      end
      if (kind == 0) begin
        if (reset == 0 || (answered && !err))
          check(rdata == new_word, $sformatf("weight write %0d cycles before a reset: word %h, wrote %h", k, rdata, new_word));
        else check(rdata == new_word || rdata == old_word, "weight word cut short by a control reset");
        old_word = rdata;
      end else if (kind == 1) begin
        check(rdata == old_word, "weight read returned another word");
      end else begin
        check(rdata[1] == 1'b1 && int'(rdata[0]) == bank, "SWAP lost or executed early");
        core_step();
        plan_vector(cyc + 3, 1, 4'd4, PATTERN_RANDOM);
        plan_vector(cyc + 27, 1, 4'd4, PATTERN_RANDOM);
        core_wait(60);
        ctl_read_ok(REG_STATUS, status);
        check(status[1] == 1'b0 && int'(status[0]) == 1 - bank, "acknowledged SWAP did not swap exactly once");
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Core reset alone

  // The control clock's half period, and whether its edges lie on core edges, three core periods apart
  realtime ctrl_half_t = 10.0;
  bit      ctrl_on_core = 0;
  bit      ctrl_on_core_wanted = 0;

  // Move the control clock at the end of a low phase: onto the next core edge, three core periods apart, or back
  // onto its own grid at 20 ns. Either only lengthens that low phase.
  task automatic ctrl_regrid();
    longint now_ps;
    longint next_ps;
    if (ctrl_on_core_wanted) begin
      @(posedge core_clk);
      ctrl_half_t = 3 * half_t;
    end else begin
      now_ps = longint'($realtime * 1000.0);
      next_ps = ctrl_phase_ps + ((now_ps - ctrl_phase_ps + 19_999) / 20_000) * 20_000;
      #((next_ps - now_ps) * 1ps);
      ctrl_half_t = 10.0;
    end
    ctrl_on_core = ctrl_on_core_wanted;
  endtask

  // Control clock, once the main block has set its phase. It runs in a block of its own, because the
  // simulator's split of a long block into functions can part a fork from its join.
  initial begin
    wait (ctrl_phase_ps != 0);
    #(ctrl_phase_ps * 1ps);
    forever begin
      ctrl_clk = 1;
      #(ctrl_half_t);
      ctrl_clk = 0;
      #(ctrl_half_t);
      if (ctrl_on_core_wanted != ctrl_on_core) ctrl_regrid();
    end
  end

  // Wait for the edge at which the slice raises ctl_ack, seen three quarters into the cycle after it
  task automatic wait_ack_raised(output logic err);
    do @(ctl_sampled); while (ctl_ack !== 1'b1);
    err = ctl_err;
  endtask

  // Check that the request that starts at this edge is the CTRL write
  function automatic void check_write_presented(string what);
    check(ctl_req === 1'b1 && ctl_we === 1'b1 && ctl_addr === REG_CTRL,
          $sformatf("bench: the CTRL write is not presented at its start (%s)", what));
  endfunction

  // With every control edge on a core edge, three core periods apart, a request is judged for the core reset at
  // its start, also when it starts while the handshake of the last one is still returning (interface, Core reset
  // alone). Case 1: the core runs at the start of a CTRL write, presented back to back with a weight write or one
  // cycle after ctl_req drops, and its reset falls 1 to 5 ns later: the write is carried out once, without
  // ctl_err. Case 2: a register read is carried out, and a CTRL write presented back to back starts more than 3
  // control cycles into a core reset that ends 1 to 5 ns later: the write is refused at once, without effect.
  task automatic refusal_at_start();
    logic [31:0] original;
    logic [31:0] current;
    logic [31:0] rdata;
    logic        err;
    realtime     fall;
    realtime     ctrl_period;
    ctl_wait_done();
    ctl_read_ok(REG_CTRL, original);
    current = original;
    ctrl_on_core_wanted = 1;
    wait (ctrl_on_core);
    ctrl_period = 2 * ctrl_half_t;
    say($sformatf("control edges on core edges, %0.3f ns apart: requests judged for the core reset at their start",
                  ctrl_period));
    for (int gap = 0; gap <= 1; gap++) begin
      for (int d = 1; d <= 5; d++) begin
        ctrl_wait(8);
        ctl_push(1, weight_addr(d, 4, gap), 32'(d * 1000 + gap));
        if (gap == 0) ctl_push(1, REG_CTRL, current ^ 32'd1);
        wait_ack_raised(err);
        check(!err, "weight write refused with the core running");
        @(posedge ctrl_clk);
        if (gap == 1) begin
          #6;
          ctl_push(1, REG_CTRL, current ^ 32'd1);
          @(posedge ctrl_clk);
        end
        @(posedge ctrl_clk);
        check_write_presented(pick(gap == 1, "one cycle after ctl_req drops", "back to back"));
        #(d);
        core_reset_pulse(4);
        ctl_wait_done();
        check(ctl_last_answered && !ctl_last_err,
              $sformatf("CTRL write that started %0d ns before a core reset (%s) refused", d,
                        pick(gap == 1, "one cycle after ctl_req drops", "back to back")));
        ctrl_wait(6);
        ctl_read_ok(REG_CTRL, rdata);
        check(rdata == (current ^ 32'd1), $sformatf("CTRL write that started %0d ns before a core reset not carried out", d));
        current = rdata;
      end
    end
    for (int d = 1; d <= 5; d++) begin
      ctrl_wait(8);
      ctl_push(0, REG_ID, 0);
      ctl_push(1, REG_CTRL, current ^ 32'd1);
      wait (ctl_req === 1'b1);
      @(posedge ctrl_clk);
      repeat (2) @(posedge ctrl_clk);
      #(ctrl_period * (0.76 + 0.04 * d));
      core_rst_n = 0;
      crst_fall_time = $realtime;
      fall = $realtime;
      wait_ack_raised(err);
      check(!err, "register read that started with the core running refused");
      repeat (2) @(posedge ctrl_clk);
      check_write_presented("back to back");
      check($realtime - fall > 3 * ctrl_period,
            $sformatf("bench: the CTRL write starts %0.2f control cycles into the core reset, not more than 3",
                      ($realtime - fall) / ctrl_period));
      #(d);
      core_rst_n = 1;
      crst_rise_time = $realtime;
      @(ctl_sampled);
      check(ctl_ack === 1'b1 && ctl_err === 1'b1,
            $sformatf("CTRL write that started %0.2f control cycles into a core reset not refused in its first cycle",
                      ($realtime - fall - d - 15.0) / ctrl_period));
      ctl_wait_done();
      check(ctl_last_answered && ctl_last_err, "CTRL write that started in a core reset not refused");
      ctrl_wait(6);
      ctl_read_ok(REG_CTRL, rdata);
      check(rdata == current, "CTRL write refused in a core reset took effect");
    end
    ctl_write_ok(REG_CTRL, original);
    ctrl_on_core_wanted = 0;
    wait (!ctrl_on_core);
    ctrl_wait(2);
  endtask

  task automatic test_core_reset();
    int a;
    int rise;
    int bank;
    logic [31:0] value;
    logic [31:0] status;
    logic err;
    logic [31:0] rdata;
    bit answered;
    psi_mode = PSI_CASCADE;
    psi_data_mode = DATA_RANDOM;
    psi_range = 1 << 20;
    traffic_subbands = '{4, 11};
    bring_up(2, '{4, 11});
    expect_status(STATUS_BANK | STATUS_RUN | STATUS_PENDING, STATUS_BANK | STATUS_RUN, "before core resets");

    say("core reset of minimum length in mid-traffic, vector in the first cycle after");
    for (int offset = 0; offset < 8; offset++) begin
      core_step();
      traffic_begin(cyc + 3, GROUPS, 4, PATTERN_RANDOM);
      core_wait(40 + offset);
      core_reset_pulse(4);
      traffic_next = cyc + 3;
      fork
        begin
          ctl_read(REG_ACCEPTED, rdata, err);
          say($sformatf("read in the first control cycle after the core reset: err %b ACCEPTED %0d", err, rdata));
        end
        core_wait(60);
      join
      drain();
    end
    ctl_read_ok(REG_CTRL, value);
    check(value == 2, "LAST lost in a core reset");
    expect_status(STATUS_BANK | STATUS_RUN | STATUS_PENDING, STATUS_BANK | STATUS_RUN, "configuration after core resets");

    say("request starting 3 control cycles into a core reset");
    core_step();
    core_rst_n = 0;
    crst_fall_time = $realtime;
    #70;
    ctl_read(REG_ID, rdata, err);
    check(err, "request during a long core reset not refused");
    ctl_write(REG_CTRL, 0, err);
    check(err, "write during a long core reset not refused");
    core_step();
    core_rst_n = 1;
    crst_rise_time = $realtime;
    core_wait(40);
    ctl_read_ok(REG_CTRL, value);
    check(value == 2, "refused CTRL write took effect");

    refusal_at_start();

    reset_in_transfer(0, 0);
    reset_in_transfer(1, 0);
    reset_in_transfer(2, 0);

    say("core reset at each cycle around a sync vector that swaps");
    for (int offset = -9; offset <= 2; offset++) begin
      bank = agreed_bank();
      ctl_write_ok(REG_COMMAND, 1);
      core_step();
      a = cyc + 20;
      plan_vector(a - GROUPS, 0, 4'd11, PATTERN_RANDOM);
      plan_vector(a, 1, 4'd4, PATTERN_RANDOM);
      core_wait_until(a + offset);
      core_reset_pulse(4);
      core_wait(30);
      ctl_read_ok(REG_STATUS, status);
      check((status[1] == 1'b0 && int'(status[0]) == 1 - bank) || (status[1] == 1'b1 && int'(status[0]) == bank),
            "swap and PENDING disagree after a core reset");
      say($sformatf("reset asserted at sync vector edge %0d: %s", offset, pick(status[1], "no swap, still pending", "swapped")));
      if (status[1]) begin
        core_step();
        plan_vector(cyc + 3, 1, 4'd4, PATTERN_RANDOM);
        core_wait(30);
        expect_status(STATUS_PENDING | STATUS_BANK, (1 - bank) == 1 ? STATUS_BANK : 0, "swap after the reset");
      end
    end
    drain();

    // Test mode with the scan enable low, as in a capture cycle: only the reset synchronizers are bypassed.
    // With the scan enable high the netlist's flip-flops would shift instead of working.
    say("test mode: the core reset port acts at the edge that samples it, without the synchronizer");
    scan_en = 0;
    test_mode = 1;
    core_step();
    a = cyc + 3;
    plan_vector(a, 0, 4'd4, PATTERN_RANDOM);
    plan_vector(a + GROUPS, 0, 4'd11, PATTERN_RANDOM);
    core_wait_until(a + GROUPS + PSO_EDGE + GROUPS / 2);
    core_reset_pulse(1);
    rise = cyc + 2;
    plan_vector(rise, 0, 4'd4, PATTERN_RANDOM);
    core_wait_until(rise + PSO_EDGE + GROUPS + 4);
    say("one-cycle core reset in test mode cut a vector short, and the next vector ran");

    // Leave test mode, and clear the counters
    scan_en = 0;
    test_mode = 0;
    core_wait(4);
    core_reset_pulse(4);
    core_wait(30);
    ctl_read_ok(REG_ACCEPTED, value);
    check(value == 0, $sformatf("ACCEPTED %0d after the core reset that ends test mode", value));
    core_step();
    plan_vector(cyc + 3, 0, 4'd11, PATTERN_RANDOM);
    core_wait(PSO_EDGE + GROUPS + 4);
    drain();
  endtask

  // ---------------------------------------------------------------------
  // Control reset alone

  task automatic test_ctrl_reset();
    logic err;
    logic [31:0] value;
    bit answered;
    psi_mode = PSI_IDLE;
    traffic_subbands = '{6};
    bring_up(3, '{6});

    say("control reset of minimum length in mid-traffic");
    for (int trial = 0; trial < 3; trial++) begin
      core_step();
      traffic_begin(cyc + 3, GROUPS, 2, PATTERN_RANDOM);
      core_wait(50 + 3 * trial);

      // Keep vectors away from the edges where the reset may reach the core
      traffic_on = 0;
      ctrl_step();
      ctrl_reset_pulse(5);
      traffic_begin(config_reset_deadline + 2, GROUPS, 2, PATTERN_RANDOM);

      ctl_run(0, REG_STATUS, 0, err, value, answered);
      check(answered && !err && value[2:0] == 3'b000, $sformatf("STATUS %h in the first request after a control reset", value));
      ctl_read_ok(REG_CTRL, value);
      check(value == 0, "CTRL kept over a control reset");
      core_wait(60);
      ctl_write_ok(REG_CTRL, 3);
      ctl_write_ok(REG_COMMAND, 1);
      core_wait(60);
      drain();
      expect_status(STATUS_RUN | STATUS_PENDING | STATUS_BANK, STATUS_RUN | STATUS_BANK, "running after a control reset");
    end

    // Settle on bank 0 active, so that the shadow bank stays bank 1
    ctrl_step();
    ctrl_reset_pulse(5);
    reset_in_transfer(0, 1);
    reset_in_transfer(1, 1);
  endtask

  // ---------------------------------------------------------------------
  // Both resets

  task automatic test_both_resets();
    logic [31:0] value;
    psi_mode = PSI_IDLE;
    traffic_subbands = '{8};
    bring_up(3, '{8});
    for (int variant = 0; variant < 5; variant++) begin
      core_step();
      traffic_begin(cyc + 3, GROUPS, 2, PATTERN_RANDOM);
      core_wait(40 + variant);
      traffic_on = 0;
      say($sformatf("both resets, order %0d", variant));
      fork
        begin
          if (variant == 2) ctrl_wait(1);
          if (variant == 4) ctrl_wait(2);
          core_step();
          core_reset_pulse(variant == 3 ? 12 : 4);
        end
        begin
          if (variant == 1) core_wait(2);
          if (variant == 3) core_wait(1);
          ctrl_step();
          ctrl_reset_pulse(variant == 4 ? 8 : 5);
        end
      join
      ctl_read_ok(REG_STATUS, value);
      check(value == 0, $sformatf("STATUS %h after both resets", value));
      ctl_read_ok(REG_CTRL, value);
      check(value == 0, "CTRL after both resets");
      ctl_read_ok(REG_ACCEPTED, value);
      check(value == 0, "ACCEPTED after both resets");
      ctl_read_ok(REG_DROPPED, value);
      check(value == 0, "DROPPED after both resets");
      ctl_read_ok(REG_FRAMES, value);
      check(value == 0, "FRAMES after both resets");

      // Vectors are ignored until the next swap
      core_step();
      traffic_begin(cyc + 3, GROUPS, 2, PATTERN_RANDOM);
      core_wait(40);
      ctl_write_ok(REG_CTRL, 3);
      ctl_write_ok(REG_COMMAND, 1);
      core_wait(60);
      drain();
      expect_status(STATUS_RUN | STATUS_PENDING, STATUS_RUN, "running after both resets");
    end
  endtask

  // ---------------------------------------------------------------------
  // Register map

  task automatic test_registers();
    logic err;
    logic [31:0] value;
    logic [31:0] first_word;
    logic [31:0] rdata;
    logic [31:0] status;
    bit answered;
    logic [15:0] addr;
    logic [15:0] unmapped [7];
    logic [15:0] read_only [4];
    int start_edge;
    int readback_pairs [4];
    readback_pairs = '{3, 0, 6, 1};
    unmapped = '{16'h0007, 16'h00ff, 16'h0fff, 16'h1800, 16'h2000, 16'h8000, 16'hffff};
    read_only = '{REG_ID, REG_ACCEPTED, REG_DROPPED, REG_FRAMES};
    psi_mode = PSI_CASCADE;
    psi_data_mode = DATA_RANDOM;
    psi_range = 1 << 20;

    say("identification and read-only registers");
    ctl_read_ok(REG_ID, value);
    check(value == ID_VALUE, $sformatf("ID %h", value));
    foreach (read_only[i]) begin
      ctl_write(read_only[i], 32'hffff_ffff, err);
      check(err, $sformatf("write to read-only %h not refused", read_only[i]));
    end
    ctl_read_ok(REG_ID, value);
    check(value == ID_VALUE, "ID changed by a write");

    say("unmapped addresses");
    foreach (unmapped[i]) begin
      ctl_read(unmapped[i], value, err);
      check(err, $sformatf("read of %h not refused", unmapped[i]));
      ctl_write(unmapped[i], 32'h5a5a_5a5a, err);
      check(err, $sformatf("write of %h not refused", unmapped[i]));
    end

    say("CTRL, COMMAND and STATUS");
    ctl_write_ok(REG_CTRL, 32'hffff_ffff);
    ctl_read_ok(REG_CTRL, value);
    check(value == 3, $sformatf("CTRL %h after writing all ones", value));
    for (int v = 0; v < 4; v++) begin
      ctl_write_ok(REG_CTRL, v);
      ctl_read_ok(REG_CTRL, value);
      check(value == v, "CTRL read back");
    end
    ctl_read_ok(REG_COMMAND, value);
    check(value == 0, "COMMAND does not read 0");
    ctl_write_ok(REG_COMMAND, 32'hffff_fffe);
    ctl_write_ok(REG_STATUS, 32'hffff_ffff);
    expect_status('1, 0, "STATUS after reset and writes without SWAP");

    say("counters while not running");
    core_step();
    plan_vector(cyc + 3, 0, 4'd0, PATTERN_RANDOM);
    plan_vector(cyc + 11, 1, 4'd0, PATTERN_RANDOM);
    plan_vector(cyc + 12, 1, 4'd0, PATTERN_RANDOM);
    core_wait(40);
    ctl_read_ok(REG_FRAMES, value);
    check(value == 32'h0000_0002, $sformatf("FRAMES %h with two ignored sync vectors", value));
    ctl_read_ok(REG_ACCEPTED, value);
    check(value == 0, "ACCEPTED counts ignored vectors");

    say("weight reads follow the shadow bank");
    ctl_write_ok(REG_CTRL, 0);
    write_weights('{0}, PATTERN_RANDOM);
    addr = weight_addr(9, 0, 4);
    ctl_read_ok(addr, first_word);
    ctl_write_ok(REG_COMMAND, 1);
    ctl_write(addr, ~first_word, err);
    check(err, "weight write with a swap pending not refused");
    core_step();
    plan_vector(cyc + 3, 1, 4'd0, PATTERN_RANDOM);
    core_wait(30);
    write_weights('{0}, PATTERN_RANDOM);

    // Read back in another order than written, so that a read returning the last word of its SRAM shows
    say("weight read-back across all elements, in another order than written");
    ctl_refusals = 0;
    for (int element = 15; element >= 0; element--) begin
      foreach (readback_pairs[i]) ctl_push(0, weight_addr(element, 0, readback_pairs[(i + element) % 4]), 0);
    end
    ctl_wait_done();
    check(ctl_refusals == 0, "weight read refused");

    value = rand32();
    ctl_write_ok(addr, value);
    ctl_read_ok(addr, rdata);
    check(rdata == value, "weight read after write");
    ctl_write_ok(REG_COMMAND, 1);
    core_step();
    plan_vector(cyc + 3, 1, 4'd0, PATTERN_RANDOM);
    core_wait(30);
    ctl_read_ok(addr, rdata);
    check(rdata == first_word, "weight read does not return the shadow bank");

    // Read every SRAM of the other bank too, so that each pair channel's read word passes the whole chain from
    // both banks
    say("weight read-back across all elements of the other bank");
    ctl_refusals = 0;
    for (int element = 0; element < 16; element++) begin
      foreach (readback_pairs[i]) ctl_push(0, weight_addr(element, 0, readback_pairs[(i + element) % 4]), 0);
    end
    ctl_wait_done();
    check(ctl_refusals == 0, "weight read refused");

    say("counters and frames");
    core_step();
    plan_vector(cyc + 3, 0, 4'd0, PATTERN_RANDOM);
    plan_vector(cyc + 5, 1, 4'd0, PATTERN_RANDOM);
    plan_vector(cyc + 3 + GROUPS, 1, 4'd0, PATTERN_RANDOM);
    plan_vector(cyc + 3 + 2 * GROUPS, 0, 4'd0, PATTERN_RANDOM);
    plan_vector(cyc + 4 + 2 * GROUPS, 0, 4'd0, PATTERN_RANDOM);
    core_wait(34 + 2 * GROUPS);
    ctl_read_ok(REG_ACCEPTED, value);
    check(value == 5, $sformatf("ACCEPTED %0d", value));
    ctl_read_ok(REG_DROPPED, value);
    check(value == 2, $sformatf("DROPPED %0d", value));
    ctl_read_ok(REG_FRAMES, value);
    check(value == 32'h0004_0006, $sformatf("FRAMES %h", value));
    expect_status(STATUS_OVERRUN | STATUS_ALIGN | STATUS_RUN, STATUS_OVERRUN | STATUS_RUN, "STATUS after drops");
    ctl_write_ok(REG_STATUS, STATUS_OVERRUN);
    expect_status(STATUS_OVERRUN, 0, "OVERRUN cleared");

    say("clear ALIGN_ERROR against a new alignment error");
    for (int x = 0; x <= 16; x++) begin
      ctl_write_ok(REG_STATUS, STATUS_ALIGN);
      ctrl_step();
      start_edge = core_edge_after_ctrl(6);
      psi_spurious_edge = start_edge + x - 2;
      ctrl_wait(4);
      ctl_write(REG_STATUS, STATUS_ALIGN, err);
      core_wait(20);
      ctl_read_ok(REG_STATUS, status);
      say($sformatf("error at request edge %0d: ALIGN_ERROR %b", x - 2, status[9]));
    end
  endtask

  // ---------------------------------------------------------------------
  // Random mix

  logic random_running;

  task automatic test_random();
    int subbands [$];
    int choice;
    logic err;
    logic [31:0] value;
    subbands = '{0, 7, 13};
    traffic_subbands = subbands;
    psi_mode = PSI_CASCADE;
    psi_data_mode = DATA_RANDOM;
    psi_range = 1 << 21;
    bring_up(rand32() % 4, subbands);
    core_step();
    traffic_begin(cyc + 3, 0, 5, PATTERN_RANDOM);
    random_running = 1;
    fork
      begin
        for (int op = 0; op < 150; op++) begin
          choice = rand_range(0, 11);
          case (choice)
            0, 1: ctl_write(REG_CTRL, rand32(), err);
            2: ctl_write(REG_COMMAND, 1, err);
            3, 4: ctl_write(weight_addr(rand_range(0, 15), subbands[rand_range(0, 2)], rand_range(0, 7)),
                            make_weight(rand_range(0, 3)), err);
            5: ctl_read(REG_STATUS, value, err);
            6: ctl_write(REG_STATUS, rand32(), err);
            7: ctl_read(REG_ACCEPTED + 16'(rand_range(0, 2)), value, err);
            8: ctl_read(weight_addr(rand_range(0, 15), subbands[rand_range(0, 2)], rand_range(0, 7)), value, err);
            9: ctl_read(16'(rand_range(0, 8)), value, err);
            10: psi_spurious_edge = cyc + rand_range(2, 30);
            default: begin
              psi_fault_group = rand_range(0, GROUPS - 1);
              if (rand32() % 2 == 1) psi_bad_beam = 1;
              else psi_half_valid = 1;
            end
          endcase
          ctrl_wait(rand_range(0, 4));
          if (op % 25 == 24) say($sformatf("%0d control operations", op + 1));
        end
        random_running = 0;
      end
      begin
        while (random_running) begin
          core_wait(rand_range(100, 400));
          if (random_running && rand32() % 3 == 0) begin
            core_reset_pulse(rand_range(4, 6));
            if (rand32() % 2 == 1) traffic_next = cyc + 3;
          end
        end
      end
    join
    drain();
    ctl_read(REG_STATUS, value, err);
  endtask

  // ---------------------------------------------------------------------
  // Main

  function automatic void init_bench();
    cyc = 0;
    mcyc = 0;
    last_core_time = 0;
    last_ctrl_time = 0;
    crst_low_run = 0;
    crst_high_run = 0;
    core_resetting = 0;
    core_judged = 0;
    crst_fall_time = 0;
    crst_rise_time = 0;
    rrst_low_run = 0;
    rrst_high_run = 0;
    ctrl_resetting = 0;
    ctrl_judged = 0;
    for (int e = 0; e < 16; e++) begin
      for (int w = 0; w < 256; w++) begin
        wmem[e][w] = 0;
        wknown[e][w] = 0;
      end
    end
    arrival_count = 0;
    for (int i = 0; i < 64; i++) begin
      arrival_edge[i] = 0;
      history_data[i] = 0;
      for (int b = 0; b < 2; b++) begin
        for (int k = 0; k < 16; k++) begin
          arrival_sum[i][b][k] = 0;
          arrival_known[i][b][k] = 0;
        end
      end
    end
    states[0] = '0;
    state_count = 1;
    state_peak = 1;
    e_valid = 0;
    e_sync = 0;
    e_in_reset = 0;
    e_psi_valid = 0;
    e_psi_beam = 0;
    e_arrival = 0;
    config_reset_deadline = 0;
    req_we = 0;
    req_addr = 0;
    req_wdata = 0;
    req_refuse = 0;
    ctl_arm = 0;
    ctl_outstanding = 0;
    ctl_seen_ack = 0;
    ctl_seen_err = 0;
    ctl_seen_rdata = 0;
    ctl_abandon = 0;
    ctl_prev_ack = 0;
    ctl_start_cycle = 0;
    ctl_ack_cycle = 0;
    traffic_on = 0;
    traffic_next = 0;
    traffic_spacing = GROUPS;
    traffic_sync_every = 0;
    traffic_index = 0;
    traffic_pattern = PATTERN_RANDOM;
    idle_junk = 1;
    psi_mode = PSI_IDLE;
    psi_data_mode = DATA_RANDOM;
    psi_range = 1 << 20;
    psi_fault_group = 0;
    psi_bad_beam = 0;
    psi_half_valid = 0;
    psi_spurious_edge = -1;
    measuring = 0;
    beams_seen = 0;
    first_valid_edge = -1;
    last_valid_edge = -1;
    psum_latency_min = 1 << 30;
    psum_latency_max = -1;
    vector_latency_min = 1 << 30;
    vector_latency_max = -1;
    vectors_sent = 0;
    case_active = 0;
    case_edge0 = 0;
    case_vectors_n = 0;
    case_lines_checked = 0;
    random_running = 0;
    ctl_last_err = 0;
    ctl_last_rdata = 0;
    ctl_last_answered = 0;
    ctl_refusals = 0;
  endfunction

  event start_tests;

  // Set up, start the clocks and apply both resets
  initial begin
    string names [11];
    logic known;
    names = '{"workload", "cases", "swap", "overrun", "modes", "align", "core_reset", "ctrl_reset", "both_resets", "registers", "random"};
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 6.666;
    rng_state = 32'h9E37_79B9 ^ 32'(seed * 7919 + 1);
    if (rng_state == 0) rng_state = 1;

    // Keep core and control events on opposite parities of the picosecond
    // grid, so that no control event ever coincides with a core edge.
    half_ps = longint'(period_ns * 500.0);
    quarter_ps = half_ps / 2;
    if (quarter_ps % 2 != 0) quarter_ps = quarter_ps - 1;
    sample_ps = (3 * half_ps) / 2;
    if (sample_ps % 2 != 0) sample_ps = sample_ps + 1;
    ctrl_phase_ps = (half_ps % 2 != 0) ? 2000 : 2001;
    half_t = half_ps * 1ps;
    quarter_t = quarter_ps * 1ps;
    sample_t = sample_ps * 1ps;
    period_t = 2 * half_t;
    watchdog_ns = (test_name == "workload") ? 2_000_000.0 : 1_000_000.0;

    core_clk = 0;
    ctrl_clk = 0;
    core_rst_n = 0;
    ctrl_rst_n = 0;
    smp_valid = 0;
    smp_sync = 0;
    smp_subband = 0;
    smp_data = 0;
    psi_valid = 0;
    psi_beam = 0;
    psi_data = 0;
    ctl_req = 0;
    ctl_we = 0;
    ctl_addr = 0;
    ctl_wdata = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    init_bench();
    say($sformatf("seed %0d, core clock %0.3f ns", seed, period_ns));

    fork
      forever begin
        #(half_t);
        core_clk = ~core_clk;
      end
      begin
        #(watchdog_ns);
        fail("watchdog expired");
      end
    join_none

    // Start with both resets at their minimum length
    fork
      begin
        repeat (4) @(posedge core_clk);
        #(quarter_t);
        core_rst_n = 1;
        crst_rise_time = $realtime;
      end
      begin
        repeat (5) @(posedge ctrl_clk);
        #5;
        ctrl_rst_n = 1;
      end
    join

    known = 0;
    foreach (names[i]) if (test_name == names[i]) known = 1;
    check(known, "unknown test");
    -> start_tests;
  end

  task automatic finish_run();
    drain();
    ctl_wait_done();
    check(!ctl_outstanding && plan.size() == 0, "bench: run ended with work pending");
    say($sformatf("%0d core cycles, %0d control cycles, up to %0d model states", cyc, mcyc, state_peak));
    $display("BENCH PASS");
    $finish;
  endtask

  // Each run in a process of its own
  initial begin
    @(start_tests);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    @(start_tests);
    if (test_name == "cases") begin
      test_cases();
      finish_run();
    end
  end

  initial begin
    @(start_tests);
    if (test_name == "swap") begin
      test_swap();
      finish_run();
    end
  end

  initial begin
    @(start_tests);
    if (test_name == "overrun") begin
      test_overrun();
      finish_run();
    end
  end

  initial begin
    @(start_tests);
    if (test_name == "modes") begin
      test_modes();
      finish_run();
    end
  end

  initial begin
    @(start_tests);
    if (test_name == "align") begin
      test_align();
      finish_run();
    end
  end

  initial begin
    @(start_tests);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_run();
    end
  end

  initial begin
    @(start_tests);
    if (test_name == "ctrl_reset") begin
      test_ctrl_reset();
      finish_run();
    end
  end

  initial begin
    @(start_tests);
    if (test_name == "both_resets") begin
      test_both_resets();
      finish_run();
    end
  end

  initial begin
    @(start_tests);
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

  initial begin
    @(start_tests);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

endmodule
