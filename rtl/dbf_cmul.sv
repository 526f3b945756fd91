// Complex multiplier

module dbf_cmul
  import dbf_pkg::*;
(
  input  logic                           partial_clk,
  input  logic                           product_clk,
  input  logic signed [SAMPLE_BITS-1:0]  sample_i,
  input  logic signed [SAMPLE_BITS-1:0]  sample_q,
  input  logic signed [SAMPLE_BITS-1:0]  weight_i,
  input  logic signed [SAMPLE_BITS-1:0]  weight_q,
  output logic signed [PRODUCT_BITS-1:0] product_i,
  output logic signed [PRODUCT_BITS-1:0] product_q
);

  localparam int PARTIAL_BITS = 2 * SAMPLE_BITS;

  logic signed [PARTIAL_BITS-1:0] real_by_real;
  logic signed [PARTIAL_BITS-1:0] imag_by_imag;
  logic signed [PARTIAL_BITS-1:0] real_by_imag;
  logic signed [PARTIAL_BITS-1:0] imag_by_real;

  // Register the four real products
  always_ff @(posedge partial_clk) begin
    real_by_real <= PARTIAL_BITS'(sample_i) * PARTIAL_BITS'(weight_i);
    imag_by_imag <= PARTIAL_BITS'(sample_q) * PARTIAL_BITS'(weight_q);
    real_by_imag <= PARTIAL_BITS'(sample_i) * PARTIAL_BITS'(weight_q);
    imag_by_real <= PARTIAL_BITS'(sample_q) * PARTIAL_BITS'(weight_i);
  end

  // Combine them into the complex product
  always_ff @(posedge product_clk) begin
    product_i <= PRODUCT_BITS'(real_by_real) - PRODUCT_BITS'(imag_by_imag);
    product_q <= PRODUCT_BITS'(real_by_imag) + PRODUCT_BITS'(imag_by_real);
  end

endmodule
