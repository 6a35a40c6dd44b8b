// ============================================================================
// dcv_pkg.sv   Sizes, formats and codes shared by every level
// ============================================================================

package dcv_pkg;

  // ---------------------------------------------------------------- kernel
  localparam int KERNEL_TAPS  = 7;
  localparam int RADIUS       = (KERNEL_TAPS - 1) / 2;
  localparam int HALO         = KERNEL_TAPS - 1;
  localparam int UNIQUE_TAPS  = RADIUS + 1;

  // ---------------------------------------------------------------- frame
  localparam int CORE_SIZE    = 64;
  localparam int FRAME_ROWS   = CORE_SIZE + 2 * HALO;
  localparam int ROW_WORDS    = 10;
  localparam int ROW_CYCLES   = 8 * ROW_WORDS;
  localparam int FRAME_WORDS  = FRAME_ROWS * ROW_WORDS;
  localparam int FRAME_MACROS = (FRAME_WORDS + 255) / 256;
  localparam int LANES        = 8;

  // ---------------------------------------------------------------- widths
  localparam int PIXEL_BITS    = 12;
  localparam int ESTIMATE_BITS = 16;
  localparam int TAP_BITS      = 8;
  localparam int PASS_BITS     = 20;
  localparam int RATIO_BITS    = 16;

  // ---------------------------------------------------------------- tile
  localparam int TILE_WIDTH    = 128;
  localparam int TILE_HEIGHT   = 256;
  localparam int KERNEL_BEATS  = 8;
  localparam int PIXEL_BEATS   = TILE_WIDTH * TILE_HEIGHT / LANES;
  localparam int TILE_BEATS    = KERNEL_BEATS + PIXEL_BEATS;
  localparam int PARTITIONS    = 8;

  // ---------------------------------------------------------------- load bus tag
  localparam int TAG_BITS      = 14;
  localparam logic [1:0] KIND_PIXEL  = 2'd1;
  localparam logic [1:0] KIND_KERNEL = 2'd2;

  // ---------------------------------------------------------------- commands
  localparam logic [3:0] OP_NONE        = 4'd0;
  localparam logic [3:0] OP_ITER        = 4'd1;
  localparam logic [3:0] OP_HALO_NORTH  = 4'd2;
  localparam logic [3:0] OP_HALO_SOUTH  = 4'd3;
  localparam logic [3:0] OP_HALO_ACROSS = 4'd4;
  localparam logic [3:0] OP_HALO_DIAG_N = 4'd5;
  localparam logic [3:0] OP_HALO_DIAG_S = 4'd6;
  localparam logic [3:0] OP_UNLOAD      = 4'd7;
  localparam logic [3:0] OP_PULL        = 4'd8;

  localparam int PULL_LATENCY   = 4;

  // ---------------------------------------------------------------- resets
  localparam int RST_CORE_DEPTH = 8;
  localparam int RST_RING_DEPTH = 6;

  // ---------------------------------------------------------------- ring
  localparam int RING_LATENCY      = 10;
  localparam logic [6:0] ITER_COUNT_RESET = 7'd4;
  localparam logic [6:0] BLOCK_ID         = 7'h2D;

  // ---------------------------------------------------------------- scan
  localparam int PART_CHAINS = 5;
  localparam int TOP_CHAINS  = 40;

  // ---------------------------------------------------------------- datapath latencies
  localparam int CONV_LATENCY          = 11;                // estimate in to c out
  localparam int DIVIDER_LATENCY       = 11;                // c in to r out
  localparam int CORR_LATENCY          = CONV_LATENCY + 4;  // r in to new estimate out
  localparam int UPDATE_ESTIMATE_DELAY = CONV_LATENCY;      // r in to old estimate in

endpackage
