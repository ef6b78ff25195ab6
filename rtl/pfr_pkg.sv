// ----------------------------------------------------------------------------
// pfr_pkg.sv : shared sizes and configuration word fields
// ----------------------------------------------------------------------------

package pfr_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int LANES          = 8;
  localparam int OUT_BEAT_BITS  = 261;
  localparam int QUEUE_DEPTH    = 12;
  localparam int OUT_FIFO_DEPTH = 8;
  localparam int CFG_BITS       = 154;

  // ---------------------------------------------------------------------------
  // Column configuration word
  // ---------------------------------------------------------------------------
  localparam int CFG_LO        = 0;
  localparam int CFG_HI        = 32;
  localparam int CFG_EQ0       = 64;
  localparam int CFG_EQ1       = 96;
  localparam int CFG_ROWS_M1   = 128;
  localparam int CFG_WIDTH_M1  = 144;
  localparam int CFG_RANGE_EN  = 149;
  localparam int CFG_EQ0_EN    = 150;
  localparam int CFG_EQ1_EN    = 151;
  localparam int CFG_DICT_EN   = 152;
  localparam int CFG_INVERT    = 153;

endpackage
