// Equalizer parameters and widths
package veq_pkg;

  // Second-order span, legal range 2 to 6
  localparam int SPAN = 4;

  // Derived sizes
  localparam int PAIRS = SPAN * (SPAN - 1) / 2;
  localparam int PREV_SAMPLES = (SPAN - 1 > 2) ? SPAN - 1 : 2;

  // Block geometry
  localparam int POSITIONS = 72;
  localparam int SLICES = 4;
  localparam int SLICE_POSITIONS = 18;
  localparam int RING_POSITIONS = 6;

  // Number formats
  localparam int RAW_WIDTH = 7;
  localparam int SAMPLE_WIDTH = 6;
  localparam int OFFSET_WIDTH = 6;
  localparam int GAIN_WIDTH = 8;
  localparam int SUM_WIDTH = 20;
  localparam int TABLE_WIDTH = 12;
  localparam int CORRECTION_WIDTH = 14;
  localparam int PAIR_WIDTH = 10;
  localparam int LEVEL_WIDTH = 20;
  localparam int ERROR_WIDTH = 6;
  localparam int MASTER_WIDTH = 24;
  localparam int CAPTURE_FIELD_WIDTH = 14;

  // Live-value lanes
  localparam int UPDATE_LANES = 2;
  localparam int UPDATE_INDEX_WIDTH = 9;
  localparam int UPDATE_DATA_WIDTH = 20;

  // Live index map
  localparam int LIVE_CORRECTION = 12;
  localparam int LIVE_THRESHOLD = 16;
  localparam int LIVE_LEVEL = 20;
  localparam int LIVE_PAIR = 32;

  // Scan chains
  localparam int SLICE_CHAINS = 4;
  localparam int ADAPT_CHAINS = 4;
  localparam int TOP_CHAINS = 4;
  localparam int CHAINS = SLICES * SLICE_CHAINS + ADAPT_CHAINS + TOP_CHAINS;

endpackage
