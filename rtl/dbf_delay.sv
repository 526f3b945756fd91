// Register delay line

module dbf_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1,
  parameter bit RESET = 1'b1
)
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  if (DEPTH == 0) begin : g_wire
    logic unused_clock;

    assign unused_clock = clk ^ rst_n;
    assign data_out = data_in;
  end else begin : g_stages
    logic [WIDTH-1:0] stage [DEPTH];

    // Shift by one stage each cycle
    if (RESET) begin : g_reset
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          for (int s = 0; s < DEPTH; s++) begin
            stage[s] <= '0;
          end
        end else begin
          stage[0] <= data_in;
          for (int s = 1; s < DEPTH; s++) begin
            stage[s] <= stage[s-1];
          end
        end
      end
    end else begin : g_plain
      logic unused_reset;

      assign unused_reset = rst_n;

      always_ff @(posedge clk) begin
        stage[0] <= data_in;
        for (int s = 1; s < DEPTH; s++) begin
          stage[s] <= stage[s-1];
        end
      end
    end

    assign data_out = stage[DEPTH-1];
  end

endmodule
