package sculptor_pkg;

  localparam int BEAT_BITS = 512;
  localparam int ELEMENTS_PER_BEAT = 8;
  localparam int TILE_ROWS = 32;
  localparam int TILE_COLS = 32;
  localparam int LANES = 4;
  localparam int LANE_ROWS = 8;
  localparam int PLANES = 7;
  localparam int SCALE_BITS = 11;
  localparam int PLANE_ROW_BITS = 256;
  localparam int FEED_WORDS = 16;
  localparam int SIDEBAND_BITS = 88;

  localparam int LANE_SCAN_CHAINS = 6;
  localparam int TOP_SCAN_CHAINS = 7;
  localparam int PCLK_SCAN_CHAINS = 1;
  localparam int SCAN_CHAINS = LANES * LANE_SCAN_CHAINS + TOP_SCAN_CHAINS + PCLK_SCAN_CHAINS;

  localparam int STAGING_ENTRIES = 5;
  localparam int PLANE_ROW_CREDITS = 3;
  localparam int SCALE_QUEUE_TILES = 4;

  localparam int APB_ADDR_BITS = 12;
  localparam int APB_DATA_BITS = 32;

  localparam logic KIND_A = 1'b0;
  localparam logic KIND_B = 1'b1;

endpackage
