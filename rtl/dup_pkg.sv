package dup_pkg;

  // lanes and tile
  localparam int LANES = 16;
  localparam int FINE_WIDTH = 64;
  localparam int FINE_HEIGHT = 40;
  localparam int MIDDLE_WIDTH = 32;
  localparam int MIDDLE_HEIGHT = 20;
  localparam int COARSE_WIDTH = 16;
  localparam int COARSE_HEIGHT = 10;
  localparam int BORDER = 4;
  localparam int GUIDE_BEATS = FINE_WIDTH * FINE_HEIGHT;
  localparam int SAMPLES = COARSE_WIDTH * COARSE_HEIGHT;
  localparam int DEPTH_BEATS = (FINE_WIDTH - 2 * BORDER) * (FINE_HEIGHT - 2 * BORDER) / 2;

  // levels
  typedef enum logic [1:0] {
    LEVEL_FINE = 2'd0,
    LEVEL_MIDDLE = 2'd1,
    LEVEL_COARSE = 2'd2
  } level_t;

  // numeric widths
  localparam int DEPTH_BITS = 16;
  localparam int CODE_BITS = 4;
  localparam int CONF_BITS = 8;
  localparam int CONF_DEPTH_BITS = 24;
  localparam int TERM_BITS = 14;
  localparam int NUMERATOR_BITS = 30;
  localparam int RECIPROCAL_BITS = 20;
  localparam logic [3:0] CODE_UNCOUPLED = 4'd15;

  // lane pipeline
  localparam int LANE_WEIGHT_LEAD = 3;
  localparam int LANE_DEPTH_STAGES = 7;

  // input buffer entries
  localparam logic [2:0] GUIDE_PIXEL = 3'd0;
  localparam logic [2:0] GUIDE_PIXEL_LAST = 3'd1;
  localparam logic [2:0] GUIDE_PIXEL_SHORT = 3'd2;
  localparam logic [2:0] GUIDE_ERROR = 3'd3;
  localparam logic [2:0] TOF_SAMPLE = 3'd0;
  localparam logic [2:0] TOF_SAMPLE_LAST = 3'd1;
  localparam logic [2:0] TOF_SAMPLE_SHORT = 3'd2;
  localparam logic [2:0] TOF_HEADER = 3'd3;
  localparam logic [2:0] TOF_CONFIG = 3'd4;
  localparam logic [2:0] TOF_CLOSE_SHORT = 3'd5;
  localparam logic [2:0] TOF_ERROR = 3'd6;
  localparam logic [2:0] TOF_FLOOR = 3'd7;

  // configuration defaults
  localparam logic signed [2:0] LAMBDA_EXP_DEFAULT = 3'sd0;
  localparam logic [5:0] SWEEPS_COARSE_DEFAULT = 6'd32;
  localparam logic [5:0] SWEEPS_MIDDLE_DEFAULT = 6'd24;
  localparam logic [5:0] SWEEPS_FINE_DEFAULT = 6'd12;

  // memories
  localparam int DEPTH_BANKS = 8;
  localparam int EDGE_BANKS = 4;
  localparam int SRAM_ADDR_BITS = 8;
  localparam int EDGE_SLOT_WORDS = 128;

  // scan
  localparam int SCAN_CHAINS = 64;

endpackage
