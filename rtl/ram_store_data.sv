// ============================================================================
// ram_store_data.sv   Store-data register file with BIST access
// ============================================================================
module ram_store_data
  import shehnai_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // Functional ports
  input  logic                 ren,
  input  logic [SQ_IDX_W-1:0]  raddr,
  output logic [DATA_W-1:0]    rdata,
  input  logic                 wen,
  input  logic [SQ_IDX_W-1:0]  waddr,
  input  logic [DATA_W-1:0]    wdata,

  // BIST
  input  logic                 bist_active,
  input  logic                 bist_write,
  input  logic                 bist_read,
  input  logic [6:0]           bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_compare,
  input  logic                 bist_expect,
  input  logic                 bist_clear,
  output logic                 bist_fail
);

endmodule
