// ----------------------------------------------------------------------------
// kvp_pkg.sv  Shared sizes of the Ballast-KVP engine
// ----------------------------------------------------------------------------
package kvp_pkg;

  // connections and sequence numbers
  localparam int CONNECTIONS     = 64;
  localparam int CONN_W          = 6;
  localparam int SEQ_W           = 16;

  // slices and lanes
  localparam int SLICES          = 8;
  localparam int COLUMNS         = 4;
  localparam int HOPS_W          = 2;
  localparam int LANE_BYTES      = 64;
  localparam int LANE_COUNT_W    = 7;
  localparam int PUNT_BYTES      = 32;
  localparam int PUNT_COUNT_W    = 6;

  // slice datapath
  localparam int WORD_BYTES      = 16;
  localparam int WORD_COUNT_W    = 5;
  localparam int KEY_MAX_BYTES   = 128;

  // lookup answers
  localparam int FLAGS_W         = 32;
  localparam int LENGTH_W        = 20;

  // scan
  localparam int SLICE_CHAINS    = 8;
  localparam int TOP_CLK_CHAINS  = 8;
  localparam int TOP_PCLK_CHAINS = 1;
  localparam int SCAN_CHAINS     = SLICES * SLICE_CHAINS + TOP_CLK_CHAINS + TOP_PCLK_CHAINS;

endpackage
