package pte_pkg;

  // sizing
  localparam int POINT_INTERVAL = 10;
  localparam int LANES = 8;
  localparam int LANE_POINTS = 512;

  // tile geometry
  localparam int TILE_ROWS = 121;
  localparam int TILE_BEATS = 64;
  localparam int BAND_STEP = 15;

  // result words
  localparam int SUM_WIDTH = 48;
  localparam int RESULT_WIDTH = 51;
  localparam int RESULT_WORDS = 29;

  // broadcast beat kinds
  localparam logic [1:0] BC_FILL = 2'd0;
  localparam logic [1:0] BC_POSE = 2'd1;
  localparam logic [1:0] BC_START = 2'd2;
  localparam logic [1:0] BC_CLEAR = 2'd3;

  // pose record fields
  localparam int POSE_FIELDS = 19;
  localparam int F_R00 = 0;
  localparam int F_T0 = 9;
  localparam int F_FX = 12;
  localparam int F_FY = 13;
  localparam int F_CX = 14;
  localparam int F_CY = 15;
  localparam int F_HUBER = 16;
  localparam int F_MIN_DEPTH = 17;
  localparam int F_J_SHIFT = 18;

endpackage
