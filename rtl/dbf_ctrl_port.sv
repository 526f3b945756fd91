// Control port, request side

module dbf_ctrl_port (
  input  logic        ctrl_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ctl_req,
  input  logic        ctl_we,
  input  logic [15:0] ctl_addr,
  input  logic [31:0] ctl_wdata,
  output logic        ctl_ack,
  output logic        ctl_err,
  output logic [31:0] ctl_rdata,
  output logic        req_level,
  output logic        req_we,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_level,
  input  logic        response_err,
  input  logic [31:0] response_rdata,
  input  logic        core_running
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } state_t;

  state_t state;
  logic   ack_seen;
  logic   core_running_seen;
  logic   start;
  logic   hold_clk;
  logic   accepted;
  logic   new_request;

  // Synchronize the core's answer and reset state
  dbf_sync u_ack_sync (
    .clk     (ctrl_clk),
    .data_in (ack_level),
    .data_out(ack_seen)
  );

  dbf_sync u_core_running_sync (
    .clk     (ctrl_clk),
    .data_in (core_running),
    .data_out(core_running_seen)
  );

  assign start = (state == IDLE) && ctl_req;

  // A request that starts while the last handshake is still returning: the edge that samples the last request with
  // ctl_ack high is not its start
  assign new_request = (state == RELEASE) && ctl_req && !ctl_ack && !accepted;

  // Hold the request fields while they cross
  dbf_clock_gate u_hold_gate (
    .clk        (ctrl_clk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    req_we <= ctl_we;
    req_addr <= ctl_addr;
    req_wdata <= ctl_wdata;
  end

  // Run the four-phase handshake
  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      req_level <= 1'b0;
      ctl_ack <= 1'b0;
      ctl_err <= 1'b0;
      ctl_rdata <= '0;
      accepted <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          // Refuse at once while the core is seen in reset at the request's start, without crossing; a request
          // accepted at its start is forwarded whatever the core has done since
          accepted <= 1'b0;
          if (ctl_req && !accepted && !core_running_seen) begin
            ctl_ack <= 1'b1;
            ctl_err <= 1'b1;
            state <= RELEASE;
          end else if (ctl_req) begin
            req_level <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (ack_seen) begin
            ctl_ack <= 1'b1;
            ctl_err <= response_err;
            ctl_rdata <= response_rdata;
            req_level <= 1'b0;
            state <= RELEASE;
          end
        end
        RELEASE: begin
          ctl_ack <= 1'b0;
          ctl_err <= 1'b0;
          ctl_rdata <= '0;
          // Judge a request that starts here at its start: refuse it at once, or accept it and forward it once
          // the last handshake has returned
          if (new_request && !core_running_seen) begin
            ctl_ack <= 1'b1;
            ctl_err <= 1'b1;
          end else begin
            if (new_request) begin
              accepted <= 1'b1;
            end
            if (!ack_seen) begin
              state <= IDLE;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
