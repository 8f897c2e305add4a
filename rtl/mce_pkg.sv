// Shared sizes and pipeline lags of the contrast engine.
package mce_pkg;

  // GEOMETRY
  localparam int COLUMNS = 128;
  localparam int LEVELS = 3;
  localparam int BANDS = 3;
  localparam int LINE_DELAY = 14;       // line-times from input line to output line
  localparam int HEIGHT_BITS = 11;
  localparam int LINE_TIME_BITS = 11;
  localparam int COLUMN_BITS = 7;
  localparam int MAX_STRIPES = 64;
  localparam int STRIPES_BITS = 7;      // stripes in a frame, 1 to 64
  localparam int STRIPE_INDEX_BITS = 6;
  localparam int FRAME_LINE_BITS = 4;   // frame line-time modulo the deepest slot count

  // REPLAY STORE
  localparam int GAP_BITS = 4;          // idle cycles before a pixel, 0 to 15

  // PIPELINE LAGS IN STEPS
  localparam int FILTER_LAG = 20;       // coefficient slot to temporal filter input
  localparam int TEMPORAL_LAG = 6;      // through mce_temporal
  localparam int GAIN_LAG = 4;          // through mce_gain

  // TABLES
  localparam int SEGMENTS = 16;
  localparam int WEIGHT_BITS = 9;
  localparam int SLOPE_BITS = 12;
  localparam int INTERCEPT_BITS = 16;
  localparam int SHIFT_BITS = 4;

endpackage
