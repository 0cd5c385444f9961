// ============================================================================
// rob_dispatch.sv   Group acceptance, slot packing and payload write
// ============================================================================
module rob_dispatch
  import shehnai_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  // Rename
  input  logic                              disp_valid,
  output logic                              disp_ready,
  input  logic [PC_W-1:0]                   disp_pc,
  input  logic [ROB_SLOTS-1:0]              disp_uop_valid,
  input  logic [ROB_SLOTS*TAG_W-1:0]        disp_dst_tag,
  input  logic [ROB_SLOTS*TAG_W-1:0]        disp_prev_tag,
  input  logic [ROB_SLOTS*ARCH_W-1:0]       disp_arch_dst,
  input  logic [ROB_SLOTS-1:0]              disp_has_dst,
  input  logic [ROB_SLOTS*OFFSET_W-1:0]     disp_next_offset,
  input  logic [ROB_SLOTS*EXC_W-1:0]        disp_exc_code,
  output logic [ROB_SLOTS*ROB_IDX_W-1:0]    disp_rob_idx,
  output logic                              disp_fire,
  input  logic                              cmt_flush_done,

  // Acceptance conditions
  input  logic                              lsq_room,
  input  logic                              log_ready,
  input  logic                              bist_hold,
  input  logic                              upper_alloc_ok,
  input  logic                              flush,

  // Disable bits
  input  logic [ROB_ENTRIES-1:0]            rob_disable,
  input  logic                              rob_disable_changed,

  // Row freed by commit
  input  logic                              free_valid,
  input  logic [ROW_W-1:0]                  free_row,

  // Status write of the first row and the spill row
  output logic                              alloc_a_valid,
  output logic [ROW_W-1:0]                  alloc_a_row,
  output logic [ROB_SLOTS-1:0]              alloc_a_slots,
  output logic [ROB_SLOTS-1:0]              alloc_a_exc,
  output logic                              alloc_b_valid,
  output logic [ROW_W-1:0]                  alloc_b_row,
  output logic [ROB_SLOTS-1:0]              alloc_b_slots,
  output logic [ROB_SLOTS-1:0]              alloc_b_exc,

  // Payload and group PC write
  output logic                              pl_wr_valid,
  output logic [ROW_W-1:0]                  pl_wr_row,
  output logic [ROB_SLOTS*PAYLOAD_W-1:0]    pl_wr_data,
  output logic [PC_W-1:0]                   pl_wr_pc,

  // Allocation state for commit
  output logic [ROB_ROWS-1:0]               row_busy,
  output logic [ROB_ROWS-1:0]               row_written,
  output logic [ROW_W-1:0]                  tail_row,
  output logic                              wrap_half,
  output logic                              pointer_reset,

  // Idle indications
  output logic                              rob_empty,
  output logic                              upper_idle,

  // Error injection
  input  logic                              inject_armed,
  input  logic [RECORD_IDX_W-1:0]           inject_record,
  input  logic [5:0]                        inject_bit,
  input  logic                              inject_sticky,
  output logic                              inject_done
);

endmodule
