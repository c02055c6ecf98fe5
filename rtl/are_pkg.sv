// =============================================================================
// are_pkg.sv - engine-wide constants and widths
// =============================================================================

package are_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------
  localparam int LANES           = 8;
  localparam int SLICES          = 4;
  localparam int PEERS           = 3;
  localparam int STREAMS         = PEERS + 1;

  // ---------------------------------------------------------------------------
  // Tile geometry
  // ---------------------------------------------------------------------------
  localparam int TILE_BITS       = 18;
  localparam int ELEMENT_BITS    = 14;
  localparam int BEATS_PER_TILE  = 512;
  localparam int BEAT_BITS       = 9;
  localparam int OFFSET_BITS     = 12;
  localparam int SLICE_ELEMENTS  = 8;

  // ---------------------------------------------------------------------------
  // Words
  // ---------------------------------------------------------------------------
  localparam int BF16_BITS       = 16;
  localparam int FP32_BITS       = 32;
  localparam int INDEX_BITS      = 32;
  localparam int PAIR_BITS       = 48;
  localparam int QUEUE_WORD_BITS = 49;
  localparam int LOCAL_WORD_BITS = 50;
  localparam int FLIT_BITS       = 512;
  localparam int FLIT_PAIRS      = 10;
  localparam int QUARTER_BITS    = SLICE_ELEMENTS * BF16_BITS;
  localparam int THRESHOLD_BITS  = 15;

  // ---------------------------------------------------------------------------
  // Flit header positions
  // ---------------------------------------------------------------------------
  localparam int FLIT_COUNT_LSB  = 480;
  localparam int FLIT_TILE_LSB   = 484;
  localparam int FLIT_END_LSB    = 502;

  // ---------------------------------------------------------------------------
  // Histogram
  // ---------------------------------------------------------------------------
  localparam int BUCKETS         = 32;
  localparam int BUCKET_BITS     = 5;
  localparam int COUNT_BITS      = 13;
  localparam int TOTAL_BITS      = 15;

  // ---------------------------------------------------------------------------
  // Flow control depths
  // ---------------------------------------------------------------------------
  localparam int MAX_PAIR_CAP        = 63;
  localparam int INGRESS_CREDITS     = 8;
  localparam int DENSE_CREDITS       = 8;
  localparam int PEER_HEAD_DEPTH     = 8;
  localparam int LOCAL_QUEUE_DEPTH   = 128;
  localparam int EGRESS_BUFFER_DEPTH = 64;
  // One egress credit is one word of the slice's egress buffer
  localparam int EGRESS_CREDITS      = EGRESS_BUFFER_DEPTH;
  localparam int PEER_FIFO_DEPTH     = 64;
  localparam int PEER_FLIT_CREDITS   = 4;
  localparam int EGRESS_FLIT_CREDITS = 4;

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  localparam int SLICE_CHAINS        = 4;
  localparam int SWITCH_CHAINS       = 2;
  localparam int ENGINE_CHAINS       = 9;

  // ---------------------------------------------------------------------------
  // Register reset values
  // ---------------------------------------------------------------------------
  localparam logic [31:0] ENGINE_ID             = 32'h5343_0001;
  localparam logic [14:0] THRESHOLD_INIT_RESET  = 15'h3C00;
  localparam logic [14:0] TARGET_COUNT_RESET    = 15'd252;
  localparam logic [2:0]  SMOOTH_SHIFT_RESET    = 3'd2;
  localparam logic [3:0]  LOWER_WINDOW_RESET    = 4'd4;
  localparam logic [7:0]  HIST_BASE_RESET       = 8'h70;
  localparam logic [5:0]  PAIR_CAP_RESET        = 6'd63;
  localparam logic [7:0]  RANK_RESET            = 8'b11_10_01_00;

endpackage
