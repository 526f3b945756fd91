// Beamformer slice constants

package dbf_pkg;

`ifndef DBF_LANES
`define DBF_LANES 2
`endif

  // Array sizes
  localparam int LANES = `DBF_LANES;
  localparam int ELEMENTS = 16;
  localparam int TILES = 4;
  localparam int TILE_ELEMENTS = ELEMENTS / TILES;
  localparam int BEAMS = 16;
  localparam int SUBBANDS = 16;

  // Beam groups per vector, one a cycle; also the least spacing of accepted vectors
  localparam int GROUPS = BEAMS / LANES;
  localparam int GROUP_BITS = $clog2(GROUPS);

  // Word widths
  localparam int SAMPLE_BITS = 8;
  localparam int PRODUCT_BITS = 17;
  localparam int PSUM_BITS = 24;
  localparam int LANE_BITS = 2 * PSUM_BITS;
  localparam int PSUM_BUS_BITS = 2 * LANE_BITS;
  localparam int ROUND_DROP_BITS = 8;
  localparam int ROUND_BITS = 12;
  localparam int WEIGHT_WORD_BITS = 32;
  localparam int TILE_WEIGHT_BITS = TILE_ELEMENTS * WEIGHT_WORD_BITS;
  localparam int TILE_SAMPLE_BITS = TILE_ELEMENTS * 2 * SAMPLE_BITS;

  // Stage latencies in core cycles
  localparam int ADDR_LATENCY = 1;
  localparam int SRAM_LATENCY = 1;
  localparam int PIN_LATENCY = 1;
  localparam int WEIGHT_LATENCY = 1;
  localparam int PRODUCT_LATENCY = 2;
  localparam int LANE_SUM_LATENCY = 1;
  localparam int PSUM_ADD_LATENCY = 1;
  localparam int CASCADE_LATENCY = 0;
  localparam int TILE_SKEW = PSUM_ADD_LATENCY + CASCADE_LATENCY;
  localparam int ROUND_LATENCY = 1;
  localparam int OUTPUT_LATENCY = 1;

  // Schedule edges for tile 0 and beam group 0, counted from the accepting edge
  localparam int ADDR_EDGE = ADDR_LATENCY;
  localparam int PIN_EDGE = ADDR_EDGE + SRAM_LATENCY + PIN_LATENCY;
  localparam int WEIGHT_EDGE = PIN_EDGE + WEIGHT_LATENCY;
  localparam int TILE_OUT_EDGE = WEIGHT_EDGE + PRODUCT_LATENCY + LANE_SUM_LATENCY + PSUM_ADD_LATENCY;
  localparam int PSI_EDGE = TILE_OUT_EDGE - PSUM_ADD_LATENCY;
  localparam int LAST_TILE_OUT_EDGE = TILE_OUT_EDGE + (TILES - 1) * TILE_SKEW;
  localparam int PSO_EDGE = LAST_TILE_OUT_EDGE + ROUND_LATENCY + OUTPUT_LATENCY;
  localparam int VECTOR_LATENCY = PSO_EDGE + 1;
  localparam int PSUM_LATENCY = VECTOR_LATENCY - PSI_EDGE;

  // Port B read words reach the control block through one register in each pair channel
  localparam int PORT_CHAIN_DEPTH = ELEMENTS / 2;

  // Cycles after the accepting edge in which a vector still reads its bank
  localparam int BANK_READ_SPAN = ADDR_EDGE + SRAM_LATENCY + (TILES - 1) * TILE_SKEW + GROUPS;

  // Control register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_COMMAND = 16'h0002;
  localparam logic [15:0] ADDR_STATUS = 16'h0003;
  localparam logic [15:0] ADDR_ACCEPTED = 16'h0004;
  localparam logic [15:0] ADDR_DROPPED = 16'h0005;
  localparam logic [15:0] ADDR_FRAMES = 16'h0006;
  localparam logic [4:0] WEIGHT_PAGE = 5'b00010;
  localparam logic [31:0] ID_VALUE = 32'h4442_4601;

endpackage
