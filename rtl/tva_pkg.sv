// ============================================================================
// tva_pkg.sv
// Shared sizes and tile command codes
// ============================================================================
package tva_pkg;

    // Sizes
    localparam int LANES          = 3;
    localparam int TILES          = 16;
    localparam int SEGMENTS       = 4;
    localparam int SLOTS_PER_TILE = 2 * LANES;
    localparam int SLOTS          = TILES * SLOTS_PER_TILE;
    localparam int MAX_TRACKS     = 512;

    // Scan chains
    localparam int TILE_CHAINS = 8;
    localparam int TOP_CHAINS  = 16;
    localparam int SCAN_CHAINS = TOP_CHAINS + TILES * TILE_CHAINS;

    // Tile commands
    localparam logic [2:0] OP_CLEAR  = 3'd0;
    localparam logic [2:0] OP_SEED   = 3'd1;
    localparam logic [2:0] OP_START  = 3'd2;
    localparam logic [2:0] OP_ANNEAL = 3'd3;
    localparam logic [2:0] OP_ASSIGN = 3'd4;
    localparam logic [2:0] OP_UPDATE = 3'd5;

    // Result stream word types
    localparam logic [1:0] RES_TRACK   = 2'd0;
    localparam logic [1:0] RES_VERTEX  = 2'd1;
    localparam logic [1:0] RES_TRAILER = 2'd2;

    // Track stream word types
    localparam logic [1:0] TRK_TRACK    = 2'd0;
    localparam logic [1:0] TRK_SEED     = 2'd1;
    localparam logic [1:0] TRK_CONFIG   = 2'd2;
    localparam logic [1:0] TRK_RESERVED = 2'd3;

endpackage
