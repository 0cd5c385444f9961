// ============================================================================
// rob_upper.sv   ROB rows 32 to 63 on the switched rail
// ============================================================================
module rob_upper
  import shehnai_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  // Allocation
  input  logic                              alloc_a_valid,
  input  logic [ROW_W-1:0]                  alloc_a_row,
  input  logic [ROB_SLOTS-1:0]              alloc_a_slots,
  input  logic [ROB_SLOTS-1:0]              alloc_a_exc,
  input  logic                              alloc_b_valid,
  input  logic [ROW_W-1:0]                  alloc_b_row,
  input  logic [ROB_SLOTS-1:0]              alloc_b_slots,
  input  logic [ROB_SLOTS-1:0]              alloc_b_exc,
  input  logic                              flush,

  // Registered set ports
  input  logic [WB_PORTS-1:0]               set_wb_valid,
  input  logic [WB_PORTS*ROB_IDX_W-1:0]     set_wb_idx,
  input  logic [WB_PORTS-1:0]               set_wb_exc,
  input  logic [LD_PIPES+ST_PIPES-1:0]      set_done_valid,
  input  logic [(LD_PIPES+ST_PIPES)*ROB_IDX_W-1:0] set_done_idx,
  input  logic [ST_PIPES:0]                 set_mark_valid,
  input  logic [(ST_PIPES+1)*ROB_IDX_W-1:0] set_mark_idx,

  // Head row
  input  logic [ROW_W-2:0]                  head_row,
  output logic [ROB_SLOTS-1:0]              head_valid,
  output logic [ROB_SLOTS-1:0]              head_complete,
  output logic [ROB_SLOTS-1:0]              head_exc,
  output logic [PC_W-1:0]                   head_pc,

  // Payload and group PC write, payload read
  input  logic                              pl_wr_valid,
  input  logic [ROW_W-1:0]                  pl_wr_row,
  input  logic [ROB_SLOTS*PAYLOAD_W-1:0]    pl_wr_data,
  input  logic [PC_W-1:0]                   pl_wr_pc,
  input  logic [ROW_W-1:0]                  pl_rd_row,
  output logic [ROB_SLOTS*PAYLOAD_W-1:0]    pl_rd_data,

  // BIST
  input  logic                              bist_active,
  input  logic                              bist_write,
  input  logic                              bist_read,
  input  logic [6:0]                        bist_addr,
  input  logic                              bist_data,
  input  logic                              bist_compare,
  input  logic                              bist_expect,
  input  logic                              bist_clear,
  output logic [ROB_SLOTS-1:0]              bist_fail,

  // Scan
  input  logic                              scan_en,
  input  logic                              test_mode,
  input  logic [UPPER_SCAN_CHAINS-1:0]      scan_in,
  output logic [UPPER_SCAN_CHAINS-1:0]      scan_out
);

endmodule
