package rxd_pkg;

  // sizing
  localparam int LANES = 4;
  localparam int STEP = (120 + LANES - 1) / LANES;
  localparam int FRAME = LANES * STEP;
  localparam int LANE_BITS = (LANES > 8) ? 4 : 3;

  // solver
  localparam int FMA_LATENCY = 5;
  localparam int LOAD_CYCLES = 9;

  // strip geometry
  localparam int COLUMNS = 256;
  localparam int SLOTS = 9;

  // score word
  localparam int SCORE_WIDTH = 36;

endpackage
