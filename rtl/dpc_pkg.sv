// ----------------------------------------------------------------------
// dpc_pkg.sv    cluster-wide constants
// ----------------------------------------------------------------------

package dpc_pkg;

  // Sizing
  localparam int COLUMNS          = 3;
  localparam int TILES            = 8;

  // Scan chains
  localparam int TILE_CHAINS      = 4;
  localparam int SPINE_CHAINS     = 5;
  localparam int RING_CHAINS      = 1;
  localparam int SCAN_CHAINS      = TILES * TILE_CHAINS + SPINE_CHAINS + RING_CHAINS;

  // Format codes
  localparam logic [1:0] FORMAT_MXINT8   = 2'd0;
  localparam logic [1:0] FORMAT_MXINT4   = 2'd1;
  localparam logic [1:0] FORMAT_MXINT2   = 2'd2;
  localparam logic [1:0] FORMAT_RESERVED = 2'd3;

  // Accumulator window
  localparam int WINDOW_BITS      = 48;
  localparam int GUARD_BITS       = 20;
  localparam int EXP_BITS         = 10;

  // Ring packet commands
  localparam logic [1:0] RING_READ        = 2'd0;
  localparam logic [1:0] RING_WRITE       = 2'd1;
  localparam logic [1:0] RING_ACKNOWLEDGE = 2'd2;
  localparam logic [1:0] RING_REFUSED     = 2'd3;

endpackage
