// ============================================================================
// rfd_pkg.sv  Shared parameters and types
// ============================================================================

package rfd_pkg;

  // Sizing
  localparam int LANES = 3;

  // Tile buffer and read tracking
  localparam int SLOTS      = 128;
  localparam int SLOT_BITS  = 7;
  localparam int IDS        = 64;
  localparam int ID_BITS    = 6;

  // Register file and window buffer
  localparam int SB_ENTRIES = 16;
  localparam int SB_BITS    = 160;
  localparam int WIN_BITS   = 640;
  localparam int WIN_DEPTH  = 64;

  // Per-tile record from the request gate to dispatch
  typedef struct packed {
    logic       done;     // tile completes a window
    logic [1:0] offset;   // window left edge mod 4, in sub-blocks
    logic [7:0] tag;
    logic       last;     // completed window is the request's last
  } tile_meta_t;

endpackage
