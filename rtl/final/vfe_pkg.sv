// Shared sizes and register map
package vfe_pkg;

  // Correlation grid
  localparam int LANES = 20;
  localparam int AXIAL_LAGS = 8;
  localparam int LAGS = LANES * AXIAL_LAGS;
  localparam int PAIRS = 8;
  localparam int KERNEL_COLUMNS = 8;
  localparam int KERNEL_ROWS = 16;

  // Tile geometry
  localparam int FRAMES = 9;
  localparam int LINES = 27;
  localparam int WORDS_PER_LINE = 6;
  localparam int WINDOW_SLOTS = 7;
  localparam int WINDOW_BANKS = 6;
  localparam int BUFFER_WORDS = 252;
  localparam int FRAME_WORDS = 28;

  // Sum widths
  localparam int LANE_PRODUCT_WIDTH = 23;
  localparam int LANE_ENERGY_WIDTH = 22;
  localparam int MAP_PRODUCT_WIDTH = 26;
  localparam int MAP_ENERGY_WIDTH = 25;
  localparam int KERNEL_ENERGY_WIDTH = 25;
  localparam int PAIR_ENERGY_WIDTH = 22;
  localparam int RHO_WIDTH = 16;

  // Quality gate
  localparam int RATIO_WIDTH = 12;
  localparam int PAIR_COUNT_WIDTH = 4;

  // Register map, word offsets of the byte addresses
  localparam int REVISION = 1;
  localparam logic [9:0] REG_CAPABILITY = 10'h000;
  localparam logic [9:0] REG_CONTROL = 10'h001;
  localparam logic [9:0] REG_STATUS = 10'h002;
  localparam logic [9:0] REG_VECTOR_COUNT = 10'h003;
  localparam logic [9:0] REG_TAG_ERROR_COUNT = 10'h004;
  localparam logic [9:0] REG_LAST_VECTOR = 10'h005;
  localparam logic [9:0] REG_RATIO_THRESHOLD = 10'h008;
  localparam logic [9:0] REG_ENERGY_FLOOR = 10'h009;
  localparam logic [9:0] REG_REJECT_COUNT = 10'h00A;

endpackage
