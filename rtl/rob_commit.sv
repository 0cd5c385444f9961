// ============================================================================
// rob_commit.sv   Head select, retire count and exceptions
// ============================================================================
module rob_commit
  import shehnai_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  // Head row status of both halves
  output logic [ROW_W-1:0]                  head_row,
  input  logic [ROB_SLOTS-1:0]              lo_head_valid,
  input  logic [ROB_SLOTS-1:0]              lo_head_complete,
  input  logic [ROB_SLOTS-1:0]              lo_head_exc,
  input  logic [ROB_SLOTS-1:0]              up_head_valid,
  input  logic [ROB_SLOTS-1:0]              up_head_complete,
  input  logic [ROB_SLOTS-1:0]              up_head_exc,

  // Allocation state
  input  logic [ROB_ROWS-1:0]               row_busy,
  input  logic [ROB_ROWS-1:0]               row_written,
  input  logic [ROW_W-1:0]                  tail_row,
  input  logic                              wrap_half,
  input  logic                              pointer_reset,

  // Payload write into the lower macros, payload read of both halves
  input  logic                              pl_wr_valid,
  input  logic [ROW_W-1:0]                  pl_wr_row,
  input  logic [ROB_SLOTS*PAYLOAD_W-1:0]    pl_wr_data,
  output logic [ROW_W-1:0]                  pl_rd_row,
  input  logic [ROB_SLOTS*PAYLOAD_W-1:0]    up_pl_rd_data,

  // Group PC of the head row
  input  logic [PC_W-1:0]                   lo_head_pc,
  input  logic [PC_W-1:0]                   up_head_pc,

  // Exception location register
  input  logic                              elr_valid,
  input  logic [ROB_IDX_W-1:0]              elr_idx,
  input  logic [EXC_W-1:0]                  elr_code,
  input  logic [RECORD_IDX_W-1:0]           elr_record,

  // Fault log
  output logic                              fault_req,
  output logic [RECORD_IDX_W-1:0]           fault_record,
  input  logic                              fault_ack,
  input  logic [1:0]                        fault_class,

  // Rename
  output logic [ROB_SLOTS-1:0]              cmt_valid,
  output logic [ROW_W-1:0]                  cmt_row,
  output logic [ROB_SLOTS*TAG_W-1:0]        cmt_dst_tag,
  output logic [ROB_SLOTS*TAG_W-1:0]        cmt_prev_tag,
  output logic [ROB_SLOTS*ARCH_W-1:0]       cmt_arch_dst,
  output logic [ROB_SLOTS-1:0]              cmt_has_dst,
  output logic                              cmt_exc_valid,
  output logic [EXC_W-1:0]                  cmt_exc_code,
  output logic [ROB_IDX_W-1:0]              cmt_exc_rob_idx,
  output logic [RECORD_IDX_W-1:0]           cmt_exc_record,
  output logic [1:0]                        cmt_exc_class,
  output logic [PC_W-1:0]                   cmt_restart_pc,

  // Retire and flush for the other units
  output logic                              commit_valid,
  output logic [ROW_W-1:0]                  commit_row,
  output logic [ROB_SLOTS-1:0]              commit_mask,
  output logic                              flush,
  output logic                              free_valid,
  output logic [ROW_W-1:0]                  free_row,

  // BIST of the lower payload macros
  input  logic                              bist_active,
  input  logic                              bist_write,
  input  logic                              bist_read,
  input  logic [6:0]                        bist_addr,
  input  logic                              bist_data,
  input  logic                              bist_compare,
  input  logic                              bist_expect,
  input  logic                              bist_clear,
  output logic [ROB_SLOTS-1:0]              bist_fail
);

endmodule
