// ============================================================================
// tfp_pkg.sv
// Block-wide sizes and field widths
// ============================================================================

package tfp_pkg;

    // array
    localparam int N_TILES     = 12;
    localparam int GROUP_SIZE  = 4;
    localparam int N_GROUPS    = N_TILES / GROUP_SIZE;

    // binning
    localparam int N_LAYERS    = 4;
    localparam int N_BINS      = 32;
    localparam int BIN_SLOTS   = 16;
    localparam int COUNT_W     = 5;
    localparam int OCC_W       = N_LAYERS * N_BINS * COUNT_W;

    // hits
    localparam int INDEX_W     = 12;
    localparam int HIT_W       = 60;
    localparam int DOUBLET_W   = 2 * HIT_W;

    // fit results
    localparam int CURV_W      = 18;
    localparam int CHI2_W      = 16;

    // configuration
    localparam int WEIGHT_W    = 16;
    localparam int SNAP_W      = 98;
    localparam int INFO_W      = 32;

    // linker words
    localparam int FITTED_W    = 24;
    localparam int DROPS_W     = 16;
    localparam int COUNTS_W    = 2 * FITTED_W + DROPS_W;
    localparam int STORED_W    = INDEX_W + CURV_W + CHI2_W;
    localparam int RESULT_W    = 3 * INDEX_W + CURV_W + CHI2_W;
    localparam int LINK_W      = 4 * INDEX_W + CURV_W + CHI2_W + 1;

    // scan
    localparam int TILE_CHAINS = 4;
    localparam int TOP_CHAINS  = 32;

endpackage
