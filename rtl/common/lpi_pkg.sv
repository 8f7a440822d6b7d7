// ============================================================================
// lpi_pkg.sv : shared widths, field positions and register map
// ============================================================================

package lpi_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int NUM_PARTS        = 4;
  localparam int CORES_PER_PART   = 16;
  localparam int NUM_CORES        = NUM_PARTS * CORES_PER_PART;
  localparam int NUM_SLOTS        = 8;
  localparam int SLOT_W           = 3;
  localparam int VERSION_W        = 4;
  localparam int WORD_W           = 7;
  localparam int DATA_W           = 128;
  localparam int WORDS_PER_BLOCK  = 128;
  localparam int HEADER_WORDS     = 4;
  localparam int MAX_ARG_BYTES    = 1984;
  localparam int CORE_CREDITS     = 8;

  // ------------------------------------------------- core write port bundle
  localparam int CORE_PORT_W = 1 + SLOT_W + VERSION_W + WORD_W + 1 + DATA_W;

  // ----------------------------------------------------- descriptor fields
  localparam int DESC_GRID_ID_LSB   = 0;    // 32 bits
  localparam int DESC_GRID_X_LSB    = 32;   // 32 bits
  localparam int DESC_GRID_Y_LSB    = 64;   // 16 bits
  localparam int DESC_GRID_Z_LSB    = 80;   // 16 bits
  localparam int DESC_BLOCK_X_LSB   = 96;   // 11 bits
  localparam int DESC_BLOCK_Y_LSB   = 107;  // 11 bits
  localparam int DESC_BLOCK_Z_LSB   = 118;  // 7 bits
  localparam int DESC_ARG_PTR_LSB   = 128;  // 48 bits
  localparam int DESC_ARG_LEN_LSB   = 176;  // 12 bits
  localparam int DESC_CORE_MASK_LSB = 192;  // 64 bits

  // ---------------------------------------------------------- error codes
  localparam logic [3:0] ERR_NONE       = 4'd0;
  localparam logic [3:0] ERR_LENGTH     = 4'd1;
  localparam logic [3:0] ERR_ALIGN      = 4'd2;
  localparam logic [3:0] ERR_AXI_SLVERR = 4'd3;
  localparam logic [3:0] ERR_AXI_DECERR = 4'd4;

  // -------------------------------------------------------- register map
  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_ENABLE_LO   = 8'h10;
  localparam logic [7:0] REG_ENABLE_HI   = 8'h14;
  localparam logic [7:0] REG_SLOT_LIMIT  = 8'h18;
  localparam logic [7:0] REG_STATUS      = 8'h20;
  localparam logic [7:0] REG_ERROR       = 8'h24;
  localparam logic [7:0] REG_REPLAY_LO   = 8'h28;
  localparam logic [7:0] REG_REPLAY_HI   = 8'h2c;
  localparam logic [7:0] REG_CREDIT_LO   = 8'h30;
  localparam logic [7:0] REG_CREDIT_HI   = 8'h34;
  localparam logic [7:0] REG_LAUNCHES    = 8'h38;

  localparam logic [31:0] ID_VALUE       = 32'h4c50_4901;

endpackage
