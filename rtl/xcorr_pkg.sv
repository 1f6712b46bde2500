// =============================================================================
// xcorr_pkg.sv : sizes shared by engine and top
// =============================================================================

package xcorr_pkg;

  // Sizing
  localparam int LANES       = 12;
  localparam int SCAN_CHAINS = 18;

  // Window geometry
  localparam int WINDOW      = 32;
  localparam int SEARCH      = 46;
  localparam int MAX_LAG     = 7;
  localparam int LAG_SPAN    = 2 * MAX_LAG + 1;
  localparam int LAG_COUNT   = LAG_SPAN * LAG_SPAN;
  localparam int WORD_ROW    = 8;

  // Arithmetic widths
  localparam int PIXEL_BITS  = 8;
  localparam int SUM_BITS    = 27;
  localparam int FRAC_BITS   = 9;
  localparam int RATIO_BITS  = 8;
  localparam int VEL_BITS    = 16;

endpackage
