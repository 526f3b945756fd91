// Weight SRAM wrapper

module dbf_weight_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data,
  input  logic        port_enable,
  input  logic        port_write,
  input  logic [7:0]  port_addr,
  input  logic [31:0] port_wdata,
  output logic [31:0] port_rdata
);

  // Port A reads for the tiles, port B serves the control port; BIST is unused
  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK      (clk),
    .A_MEN      (read_enable),
    .A_WEN      (1'b0),
    .A_REN      (read_enable),
    .A_ADDR     (read_addr),
    .A_DIN      (32'd0),
    .A_DLY      (1'b1),
    .A_DOUT     (read_data),
    .A_BM       (32'd0),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN (32'd0),
    .A_BIST_BM  (32'd0),
    .B_CLK      (clk),
    .B_MEN      (port_enable),
    .B_WEN      (port_write),
    .B_REN      (port_enable & ~port_write),
    .B_ADDR     (port_addr),
    .B_DIN      (port_wdata),
    .B_DLY      (1'b1),
    .B_DOUT     (port_rdata),
    .B_BM       ({32{port_write}}),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR(8'd0),
    .B_BIST_DIN (32'd0),
    .B_BIST_BM  (32'd0)
  );

endmodule
