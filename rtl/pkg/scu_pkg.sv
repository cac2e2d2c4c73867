package scu_pkg;

  // sizing
  localparam int TILE_LANES = 2;
  localparam int OPERAND_ENTRIES = 3;
  localparam int TILES = 4;

  // window and storage
  localparam int WINDOW = 16;
  localparam int BLOCKS = 136;
  localparam int TILE_SLOTS = 34;
  localparam int TILE_ROWS = 204;
  localparam int RING_SLOTS = 32;
  localparam int MAX_OBSERVATIONS = 16;
  localparam int LANDMARKS_IN_FLIGHT = 8;
  localparam int LANDMARK_CONTEXTS = 3;

  // fma lane timing, in cycles after the multiplicands are sampled
  localparam int FMA_ADDEND_CYCLE = 2;
  localparam int FMA_LATENCY = 8;

  localparam logic [31:0] FP32_ONE = 32'h3F80_0000;
  localparam logic [31:0] FP32_QNAN = 32'h7FC0_0000;

endpackage
