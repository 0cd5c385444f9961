// ============================================================================
// shehnai_pkg.sv   Widths and constants of Shehnai-ROB
// ============================================================================
package shehnai_pkg;

  // ROB geometry
  localparam int ROB_ENTRIES = 512;
  localparam int ROB_ROWS    = 64;
  localparam int ROB_SLOTS   = 8;
  localparam int ROB_IDX_W   = 9;
  localparam int ROW_W       = 6;
  localparam int SLOT_W      = 3;
  localparam int LOWER_ROWS  = 32;

  // Micro-op fields
  localparam int PC_W        = 48;
  localparam int OFFSET_W    = 12;
  localparam int TAG_W       = 8;
  localparam int ARCH_W      = 6;
  localparam int EXC_W       = 5;
  localparam int PAYLOAD_W   = 46;

  // Memory side
  localparam int ADDR_W      = 37;
  localparam int MASK_W      = 8;
  localparam int DATA_W      = 64;
  localparam int LQ_IDX_W    = 7;
  localparam int SQ_IDX_W    = 6;

  // Pipes
  localparam int WB_PORTS    = 6;
  localparam int LD_PIPES    = 3;
  localparam int ST_PIPES    = 2;

  // Fault log
  localparam int RECORD_W    = 21;
  localparam int RECORD_IDX_W = 10;
  localparam int LQ_RECORD_BASE = 512;
  localparam int SQ_RECORD_BASE = 608;
  localparam int STAMP_W     = 14;
  localparam int COUNT_W     = 5;

  // Exception codes
  localparam logic [EXC_W-1:0] EXC_NONE     = 5'd0;
  localparam logic [EXC_W-1:0] EXC_ORDERING = 5'd30;
  localparam logic [EXC_W-1:0] EXC_FAULT    = 5'd31;

  // Fault classes and record states
  localparam logic [1:0] CLASS_NONE         = 2'd0;
  localparam logic [1:0] CLASS_TRANSIENT    = 2'd1;
  localparam logic [1:0] CLASS_INTERMITTENT = 2'd2;
  localparam logic [1:0] CLASS_PERMANENT    = 2'd3;

  // Payload word fields
  localparam int PL_DST_LSB    = 0;
  localparam int PL_PREV_LSB   = 8;
  localparam int PL_ARCH_LSB   = 16;
  localparam int PL_OFFSET_LSB = 22;
  localparam int PL_EXC_LSB    = 34;
  localparam int PL_LAST_BIT   = 39;
  localparam int PL_HASDST_BIT = 40;
  localparam int PL_PARITY_LSB = 41;

  // Scan chains
  localparam int SCAN_CHAINS       = 40;
  localparam int UPPER_SCAN_CHAINS = 6;

endpackage
