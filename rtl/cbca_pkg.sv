// ----------------------------------------------------------------------------
// cbca_pkg.sv
// Engine size and derived widths
// ----------------------------------------------------------------------------

package cbca_pkg;

  // Size
  localparam int LANES       = 2;
  localparam int DISPARITIES = 64;
  localparam int GROUPS      = DISPARITIES / LANES;
  localparam int GROUP_BITS  = $clog2(GROUPS);

  // Image
  localparam int WIDTH       = 640;
  localparam int MAX_ROWS    = 480;
  localparam int MIN_ROWS    = 8;
  localparam int DRAIN       = 18;
  localparam int LINE_SLOTS  = WIDTH + DRAIN;
  localparam int FLUSH_ROWS  = 7;

  // Number formats
  localparam int VSUM_BITS   = 11;
  localparam int PREFIX_BITS = 16;
  localparam int RECIP_BITS  = 17;
  localparam int NORM_BITS   = 10;
  localparam int PATH_BITS   = 12;

  // Arms
  localparam int HARM_MAX    = 15;
  localparam int VARM_MAX    = 4;

  // Output FIFO
  localparam int FIFO_DEPTH  = 4;

endpackage
