// ============================================================================
// rob_status.sv   Status flops of rows 0 to 31 and set ports
// ============================================================================
module rob_status
  import shehnai_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  // Set ports
  input  logic [WB_PORTS-1:0]               wb_valid,
  input  logic [WB_PORTS*ROB_IDX_W-1:0]     wb_rob_idx,
  input  logic [WB_PORTS-1:0]               wb_exc,
  input  logic [WB_PORTS*EXC_W-1:0]         wb_exc_code,
  input  logic [LD_PIPES-1:0]               ld_done_valid,
  input  logic [LD_PIPES*ROB_IDX_W-1:0]     ld_done_rob_idx,
  input  logic [ST_PIPES-1:0]               st_cmp_valid,
  input  logic [ST_PIPES*ROB_IDX_W-1:0]     st_cmp_rob_idx,
  input  logic [ST_PIPES-1:0]               ord_valid,
  input  logic [ST_PIPES*ROB_IDX_W-1:0]     ord_rob_idx,
  input  logic                              lsq_fault_valid,
  input  logic [ROB_IDX_W-1:0]              lsq_fault_rob_idx,
  input  logic [RECORD_IDX_W-1:0]           lsq_fault_record,

  // Registered set ports for rob_upper
  output logic [WB_PORTS-1:0]               set_wb_valid,
  output logic [WB_PORTS*ROB_IDX_W-1:0]     set_wb_idx,
  output logic [WB_PORTS-1:0]               set_wb_exc,
  output logic [LD_PIPES+ST_PIPES-1:0]      set_done_valid,
  output logic [(LD_PIPES+ST_PIPES)*ROB_IDX_W-1:0] set_done_idx,
  output logic [ST_PIPES:0]                 set_mark_valid,
  output logic [(ST_PIPES+1)*ROB_IDX_W-1:0] set_mark_idx,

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
  input  logic [ROB_ROWS-1:0]               row_busy,

  // Head row
  input  logic [ROW_W-1:0]                  head_row,
  output logic [ROB_SLOTS-1:0]              head_valid,
  output logic [ROB_SLOTS-1:0]              head_complete,
  output logic [ROB_SLOTS-1:0]              head_exc,

  // Exception location register
  output logic                              elr_valid,
  output logic [ROB_IDX_W-1:0]              elr_idx,
  output logic [EXC_W-1:0]                  elr_code,
  output logic [RECORD_IDX_W-1:0]           elr_record
);

endmodule
