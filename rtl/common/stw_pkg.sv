// ============================================================================
// stw_pkg.sv
// Shared widths, sizes and encodings
// ============================================================================

package stw_pkg;

  // Lookup and result
  localparam int HEADER_WIDTH  = 512;
  localparam int WORD_COUNT    = 32;
  localparam int KEY_WIDTH     = 256;
  localparam int FIELD_COUNT   = 16;
  localparam int ACTION_WIDTH  = 128;
  localparam int TAG_WIDTH     = 16;
  localparam int TABLE_WIDTH   = 7;
  localparam int PROFILE_WIDTH = 3;
  localparam int PROFILE_COUNT = 8;

  // Partitions and walks
  localparam int WALKER_COUNT  = 4;
  localparam int CONTEXT_COUNT = 64;
  localparam int TABLE_COUNT   = 128;
  localparam int MAX_TABLES    = 8;
  localparam int QUEUE_DEPTH   = 5;
  localparam int RESULT_DEPTH  = 8;
  localparam int FETCH_DEPTH   = 2;

  // Misses: read slots and line buffers
  localparam int MSHR_COUNT       = 8;
  localparam int LINE_COUNT       = MSHR_COUNT + 4;
  localparam int LINE_INDEX_WIDTH = $clog2(LINE_COUNT);

  // Host memory
  localparam int ADDR_WIDTH      = 48;
  localparam int LINE_ADDR_WIDTH = 42;
  localparam int ENTRY_WIDTH     = 512;
  localparam int AXI_ID_WIDTH    = 8;
  localparam int ID_LINE_WIDTH   = 5;
  localparam int MAX_LOG2_SIZE   = 22;

  // Entry layout
  localparam int ENTRY_KEY_LSB    = 0;
  localparam int ENTRY_ACTION_LSB = 256;
  localparam int ENTRY_VALID_BIT  = 384;
  localparam int LINE_WIDTH       = ENTRY_VALID_BIT + 1;

  // Descriptor layout
  localparam int DESC_BASE_LSB  = 0;
  localparam int DESC_SIZE_LSB  = 42;
  localparam int DESC_MISS_LSB  = 47;
  localparam int DESC_GEN_LSB   = 51;
  localparam int DESC_VALID_BIT = 63;

  // Action opcodes, action[1:0]
  localparam logic [1:0] OP_END   = 2'd0;
  localparam logic [1:0] OP_JUMP  = 2'd1;
  localparam logic [1:0] OP_ERROR = 2'd3;

  // Error causes, action[11:8] of an error action
  localparam logic [3:0] CAUSE_DESCRIPTOR = 4'd1;
  localparam logic [3:0] CAUSE_HOST_READ  = 4'd2;
  localparam logic [3:0] CAUSE_CHAIN      = 4'd3;

  // Configuration bus commands
  localparam logic [1:0] CONFIG_DESCRIPTOR = 2'd0;
  localparam logic [1:0] CONFIG_MISS       = 2'd1;
  localparam logic [1:0] CONFIG_FLUSH      = 2'd2;

  // Scan
  localparam int WALKER_CHAINS = 8;
  localparam int TOP_CHAINS    = 4;
  localparam int SCAN_WIDTH    = WALKER_COUNT * WALKER_CHAINS + TOP_CHAINS;

endpackage
