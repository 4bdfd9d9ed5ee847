// Sizes shared by the units of the slice.
package wpsm_pkg;

  // DATA PATH
  localparam int LANES        = 32;   // real dimensions a cycle
  localparam int PAYLOAD_BITS = 128;
  localparam int MATCHERS     = 4;
  localparam int CHUNK_MAX    = 14;   // b at k = 112
  localparam int SIGN_BITS    = 16;
  localparam int LABEL_BITS   = 16;   // eight 2-bit labels a lookup
  localparam int SYS_BITS     = MATCHERS * LABEL_BITS + SIGN_BITS;
  localparam int FRAME_WORDS  = 64;
  localparam int SYMBOL_BITS  = 8 * LANES;

  // LDPC CODE
  localparam int Z            = 256;
  localparam int BASE_ROWS    = 4;
  localparam int SYS_COLUMNS  = 20;

  // CONTROL
  localparam int ADDR_BITS    = 16;
  localparam int DATA_BITS    = 32;
  localparam int TAG_BITS     = 2;

  localparam logic [31:0] ID_VALUE = 32'h5750_534D;

endpackage
