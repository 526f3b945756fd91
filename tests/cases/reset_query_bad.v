// Bad input for scripts/reset_query.py: an asynchronously reset flip-flop drives an SRAM address pin
module bad_top(clk, rst_n, d);
  input clk;
  input rst_n;
  input d;
  wire q;
  wire a;
  sg13g2_dfrbpq_1 flop (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(q));
  sg13g2_buf_1 buffer (.A(q), .X(a));
  RM_IHPSG13_2P_256x32_c2_bm_bist sram (.A_CLK(clk), .A_ADDR({a, a, a, a, a, a, a, a}));
endmodule
