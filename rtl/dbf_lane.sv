// Beam lane

module dbf_lane
  import dbf_pkg::*;
#(
  localparam int STAGES = PRODUCT_LATENCY + LANE_SUM_LATENCY,
  localparam int WEIGHT_BITS = 2 * SAMPLE_BITS,
  localparam int LANE_SUM_BITS = PRODUCT_BITS + $clog2(TILE_ELEMENTS)
)
(
  input  logic [STAGES:1]                      stage_clk,
  input  logic [TILE_SAMPLE_BITS-1:0]          samples,
  input  logic [TILE_ELEMENTS*WEIGHT_BITS-1:0] weights,
  output logic signed [LANE_SUM_BITS-1:0]      sum_i,
  output logic signed [LANE_SUM_BITS-1:0]      sum_q
);

  localparam int SUM_STAGE = PRODUCT_LATENCY + 1;

  logic signed [PRODUCT_BITS-1:0]  product_i [PRODUCT_LATENCY:2][TILE_ELEMENTS];
  logic signed [PRODUCT_BITS-1:0]  product_q [PRODUCT_LATENCY:2][TILE_ELEMENTS];
  logic signed [LANE_SUM_BITS-1:0] element_sum_i;
  logic signed [LANE_SUM_BITS-1:0] element_sum_q;
  logic signed [LANE_SUM_BITS-1:0] lane_sum_i [STAGES:SUM_STAGE];
  logic signed [LANE_SUM_BITS-1:0] lane_sum_q [STAGES:SUM_STAGE];

  // Multiply each element by its weight
  for (genvar e = 0; e < TILE_ELEMENTS; e++) begin : g_element
    dbf_cmul u_cmul (
      .partial_clk(stage_clk[1]),
      .product_clk(stage_clk[2]),
      .sample_i   (samples[2*SAMPLE_BITS*e +: SAMPLE_BITS]),
      .sample_q   (samples[2*SAMPLE_BITS*e+SAMPLE_BITS +: SAMPLE_BITS]),
      .weight_i   (weights[WEIGHT_BITS*e +: SAMPLE_BITS]),
      .weight_q   (weights[WEIGHT_BITS*e+SAMPLE_BITS +: SAMPLE_BITS]),
      .product_i  (product_i[2][e]),
      .product_q  (product_q[2][e])
    );
  end

  // Delay the products when the multiplier has more stages
  for (genvar s = 3; s <= PRODUCT_LATENCY; s++) begin : g_product_delay
    always_ff @(posedge stage_clk[s]) begin
      product_i[s] <= product_i[s-1];
      product_q[s] <= product_q[s-1];
    end
  end

  // Add the elements
  always_comb begin
    element_sum_i = '0;
    element_sum_q = '0;
    for (int e = 0; e < TILE_ELEMENTS; e++) begin
      element_sum_i += LANE_SUM_BITS'(product_i[PRODUCT_LATENCY][e]);
      element_sum_q += LANE_SUM_BITS'(product_q[PRODUCT_LATENCY][e]);
    end
  end

  always_ff @(posedge stage_clk[SUM_STAGE]) begin
    lane_sum_i[SUM_STAGE] <= element_sum_i;
    lane_sum_q[SUM_STAGE] <= element_sum_q;
  end

  // Delay the sum when the adder tree has more stages
  for (genvar s = SUM_STAGE + 1; s <= STAGES; s++) begin : g_sum_delay
    always_ff @(posedge stage_clk[s]) begin
      lane_sum_i[s] <= lane_sum_i[s-1];
      lane_sum_q[s] <= lane_sum_q[s-1];
    end
  end

  assign sum_i = lane_sum_i[STAGES];
  assign sum_q = lane_sum_q[STAGES];

endmodule
