// Control registers, core side

module dbf_ctrl_core
  import dbf_pkg::*;
#(
  localparam int ELEMENT_BITS = $clog2(ELEMENTS),
  localparam int ADDR_BITS = 8
)
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         rst_n,
  input  logic                         config_rst_n,
  input  logic                         scan_en,
  input  logic                         req_level,
  input  logic                         req_we,
  input  logic [15:0]                  req_addr,
  input  logic [31:0]                  req_wdata,
  output logic                         ack_level,
  output logic                         response_err,
  output logic [31:0]                  response_rdata,
  output logic                         core_running,
  output logic                         first,
  output logic                         last,
  output logic                         bank,
  output logic                         pending,
  output logic                         run,
  input  logic                         swap_taken,
  input  logic [1:0]                   bank_busy,
  input  logic [31:0]                  accepted_count,
  input  logic [31:0]                  dropped_count,
  input  logic [15:0]                  sync_count,
  input  logic [15:0]                  swap_frame,
  input  logic                         overrun,
  input  logic                         align_error,
  output logic                         clear_overrun,
  output logic                         clear_align_error,
  output logic                         port_request,
  output logic                         port_write,
  output logic [ELEMENT_BITS-1:0]      port_element,
  output logic [ADDR_BITS-1:0]         port_addr,
  output logic [WEIGHT_WORD_BITS-1:0]  port_wdata,
  input  logic [WEIGHT_WORD_BITS-1:0]  port_rdata
);

  typedef enum logic [3:0] {
    IDLE,
    DECODE,
    WRITE_WAIT,
    READ_ISSUE,
    READ_LATCH,
    READ_CAPTURE,
    READ_CHAIN,
    READ_SELECT,
    RESPOND,
    DONE
  } state_t;

  state_t      state;
  logic        req_seen;
  logic        start;
  logic        request_clk;
  logic        request_we;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic        weight_access;
  logic        register_access;
  logic        read_only;
  logic        refused;
  logic        register_write;
  logic        shadow_busy;
  logic        write_issue;
  logic [31:0] register_value;
  logic [$clog2(PORT_CHAIN_DEPTH+1)-1:0] chain_wait;

  // Tell the control side whether the core is out of reset, with the same delay as the core's own reset synchronizer
  dbf_sync u_running_sync (
    .clk     (core_clk),
    .data_in (core_rst_n),
    .data_out(core_running)
  );

  // Take a request once it has crossed and the core is out of reset
  dbf_sync u_req_sync (
    .clk     (core_clk),
    .data_in (req_level),
    .data_out(req_seen)
  );

  assign start = (state == IDLE) && req_seen && rst_n;

  dbf_clock_gate u_request_gate (
    .clk        (core_clk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_we <= req_we;
    request_addr <= req_addr;
    request_wdata <= req_wdata;
  end

  // Decode the address
  assign weight_access = request_addr[15:11] == WEIGHT_PAGE;
  assign register_access = (request_addr[15:3] == '0) && (request_addr[2:0] <= ADDR_FRAMES[2:0]);
  assign read_only = (request_addr[2:0] == ADDR_ID[2:0]) || (request_addr[2:0] >= ADDR_ACCEPTED[2:0]);

  always_comb begin
    refused = 1'b0;
    if (!weight_access && !register_access) begin
      refused = 1'b1;
    end else if (request_we && register_access && read_only) begin
      refused = 1'b1;
    end else if (request_we && weight_access && pending) begin
      refused = 1'b1;
    end
  end

  always_comb begin
    case (request_addr[2:0])
      ADDR_ID[2:0]: register_value = ID_VALUE;
      ADDR_CTRL[2:0]: register_value = {30'd0, last, first};
      ADDR_STATUS[2:0]: register_value = {22'd0, align_error, overrun, 5'd0, run, pending, bank};
      ADDR_ACCEPTED[2:0]: register_value = accepted_count;
      ADDR_DROPPED[2:0]: register_value = dropped_count;
      ADDR_FRAMES[2:0]: register_value = {swap_frame, sync_count};
      default: register_value = '0;
    endcase
  end

  // Step through a request
  always_ff @(posedge core_clk) begin
    if (!config_rst_n) begin
      state <= IDLE;
      ack_level <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (refused || !weight_access) begin
            state <= RESPOND;
          end else if (request_we) begin
            state <= WRITE_WAIT;
          end else begin
            state <= READ_ISSUE;
          end
        end
        WRITE_WAIT: begin
          if (write_issue) begin
            state <= RESPOND;
          end
        end
        READ_ISSUE: begin
          state <= READ_LATCH;
        end
        READ_LATCH: begin
          state <= READ_CAPTURE;
        end
        READ_CAPTURE: begin
          state <= READ_CHAIN;
        end
        READ_CHAIN: begin
          if (chain_wait == 1) begin
            state <= READ_SELECT;
          end
        end
        READ_SELECT: begin
          state <= RESPOND;
        end
        RESPOND: begin
          ack_level <= 1'b1;
          state <= DONE;
        end
        DONE: begin
          if (!req_seen) begin
            ack_level <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Wait while the word passes along the pair channels' chain, one pair a cycle, as long as from the farthest
  always_ff @(posedge core_clk) begin
    if (state == READ_CAPTURE) begin
      chain_wait <= ($clog2(PORT_CHAIN_DEPTH+1))'(PORT_CHAIN_DEPTH);
    end else if (state == READ_CHAIN) begin
      chain_wait <= chain_wait - 1'b1;
    end
  end

  // Load the response before raising the ack
  always_ff @(posedge core_clk) begin
    if (state == DECODE && (refused || !weight_access)) begin
      response_err <= refused;
      response_rdata <= (refused || request_we) ? '0 : register_value;
    end else if (state == WRITE_WAIT) begin
      response_err <= 1'b0;
      response_rdata <= '0;
    end else if (state == READ_SELECT) begin
      response_err <= 1'b0;
      response_rdata <= port_rdata;
    end
  end

  // Register writes
  assign register_write = (state == DECODE) && register_access && request_we && !refused;
  assign clear_overrun = register_write && (request_addr[2:0] == ADDR_STATUS[2:0]) && request_wdata[8];
  assign clear_align_error = register_write && (request_addr[2:0] == ADDR_STATUS[2:0]) && request_wdata[9];

  always_ff @(posedge core_clk) begin
    if (!config_rst_n) begin
      first <= 1'b0;
      last <= 1'b0;
    end else if (register_write && request_addr[2:0] == ADDR_CTRL[2:0]) begin
      first <= request_wdata[0];
      last <= request_wdata[1];
    end
  end

  // Arm a swap and take it at the next accepted sync; an arm in the same cycle waits for the sync after
  always_ff @(posedge core_clk) begin
    if (!config_rst_n) begin
      bank <= 1'b0;
      pending <= 1'b0;
      run <= 1'b0;
    end else begin
      bank <= bank ^ swap_taken;
      pending <= (register_write && request_addr[2:0] == ADDR_COMMAND[2:0] && request_wdata[0]) || (pending && !swap_taken);
      run <= run | swap_taken;
    end
  end

  // Write the shadow bank once no vector in flight reads it
  assign shadow_busy = bank ? bank_busy[0] : bank_busy[1];
  assign write_issue = (state == WRITE_WAIT) && !shadow_busy;

  assign port_request = write_issue || (state == READ_ISSUE);
  assign port_write = state == WRITE_WAIT;
  assign port_element = request_addr[7+ELEMENT_BITS-1:7];
  assign port_addr = {~bank, request_addr[6:0]};
  assign port_wdata = request_wdata;

endmodule
