// ============================================================================
// djd_pkg.sv            Decoder sizing parameters and shared types
// ============================================================================

package djd_pkg;

  // --------------------------------------------------------------------------
  // Sizing
  // --------------------------------------------------------------------------

  localparam int LANES          = 12;
  localparam int CELLS_PER_TILE = LANES / 4;
  localparam int BAND           = 3 * LANES;
  localparam int TILES          = BAND / CELLS_PER_TILE;
  localparam int STATES         = 16;
  localparam int PHASES         = 4;

  // --------------------------------------------------------------------------
  // Widths
  // --------------------------------------------------------------------------

  localparam int METRIC_W       = 16;
  localparam int SCORE_W        = 8;
  localparam int CODE_W         = 3;
  localparam int FRAME_W        = STATES * SCORE_W;
  localparam int TABLE_WORDS    = 28;
  localparam int TABLE_ADDR_W   = 5;
  localparam int CELL_INDEX_W   = 6;
  localparam int BAND_INDEX_W   = 10;

  // --------------------------------------------------------------------------
  // Decision codes
  // --------------------------------------------------------------------------

  localparam logic [CODE_W-1:0] CODE_JOINT_STAY = 3'd0;
  localparam logic [CODE_W-1:0] CODE_TPL_STAY   = 3'd5;
  localparam logic [CODE_W-1:0] CODE_CPL_STAY   = 3'd6;
  localparam logic [CODE_W-1:0] CODE_ORIGIN     = 3'd7;

  // --------------------------------------------------------------------------
  // Traceback and scan
  // --------------------------------------------------------------------------

  localparam int SEGMENT        = 30;
  localparam int CONVERGENCE    = 44;
  localparam int TRACE_DEPTH    = 38;
  localparam int STORE_DEPTH    = 170;
  localparam int STORE_INDEX_W  = 8;
  localparam int NUMBER_W       = 9;
  localparam int TB_MACROS      = 9;
  localparam int DECISION_W     = BAND * 4 * CODE_W;
  localparam int STORE_WORD_W   = TB_MACROS * 64;
  localparam int TILE_CHAINS    = 4;
  localparam int TOP_CHAINS     = 4;
  localparam int SCAN_CHAINS    = TILES * TILE_CHAINS + TOP_CHAINS;

endpackage
