// ============================================================================
// lsq_store_queue.sv   Store queue, forwarding search and store drain
// ============================================================================
module lsq_store_queue
  import shehnai_pkg::*;
#(
  parameter int LQ_DEPTH = 72
)
(
  input  logic                              clk,
  input  logic                              rst,

  // Dispatch
  input  logic                              disp_fire,
  input  logic [ROB_SLOTS-1:0]              disp_uop_valid,
  input  logic [ROB_SLOTS-1:0]              disp_is_load,
  input  logic [ROB_SLOTS-1:0]              disp_is_store,
  input  logic [ROB_SLOTS*ROB_IDX_W-1:0]    disp_rob_idx,
  input  logic [ROB_SLOTS*LQ_IDX_W-1:0]     lq_offer_idx,
  input  logic [ROB_SLOTS-1:0]              lq_offer_wrap,
  output logic [ROB_SLOTS*SQ_IDX_W-1:0]     sq_offer_idx,
  output logic [ROB_SLOTS-1:0]              sq_offer_wrap,

  // Room and idle
  input  logic                              lq_room,
  input  logic                              lq_empty,
  output logic                              lsq_room,
  output logic                              lsq_empty,

  // Commit
  input  logic                              commit_valid,
  input  logic [ROW_W-1:0]                  commit_row,
  input  logic [ROB_SLOTS-1:0]              commit_mask,
  input  logic                              flush,

  // Store pipes
  input  logic [ST_PIPES-1:0]               st_valid,
  input  logic [ST_PIPES*SQ_IDX_W-1:0]      st_sq_idx,
  input  logic [ST_PIPES*ADDR_W-1:0]        st_addr,
  input  logic [ST_PIPES*MASK_W-1:0]        st_mask,
  input  logic [ST_PIPES*DATA_W-1:0]        st_data,

  // Store stage 1, to the load queue and the data macros
  output logic [ST_PIPES-1:0]               st1_write,
  output logic [ST_PIPES*SQ_IDX_W-1:0]      st1_sq_idx,
  output logic [ST_PIPES*ADDR_W-1:0]        st1_addr,
  output logic [ST_PIPES*MASK_W-1:0]        st1_mask,
  output logic [ST_PIPES*DATA_W-1:0]        st1_data,
  output logic [ST_PIPES*(LQ_IDX_W+1)-1:0]  st1_lq_bound,
  output logic [ST_PIPES*ROB_IDX_W-1:0]     st1_rob_idx,

  // Store stage 3 entry check, from and to the load queue
  input  logic [ST_PIPES-1:0]               st3_valid,
  input  logic [ST_PIPES*SQ_IDX_W-1:0]      st3_sq_idx,
  output logic [ST_PIPES-1:0]               st3_entry_ok,

  // Load stage 1, from the load queue
  input  logic [LD_PIPES-1:0]               ld1_valid,
  input  logic [LD_PIPES*ADDR_W-1:0]        ld1_addr,
  input  logic [LD_PIPES*MASK_W-1:0]        ld1_mask,
  input  logic [LD_PIPES*(SQ_IDX_W+1)-1:0]  ld1_sq_bound,

  // Load stage 3, to the data macros
  output logic [LD_PIPES-1:0]               fwd3_valid,
  output logic [LD_PIPES-1:0]               fwd3_hit,
  output logic [LD_PIPES-1:0]               fwd3_replay,
  output logic [LD_PIPES*SQ_IDX_W-1:0]      fwd3_idx,
  output logic [LD_PIPES-1:0]               fwd3_pipe,
  output logic [LD_PIPES*MASK_W-1:0]        fwd3_mask,
  output logic [LD_PIPES*MASK_W-1:0]        fwd3_parity,
  input  logic [LD_PIPES-1:0]               fwd_err_valid,
  input  logic [LD_PIPES*SQ_IDX_W-1:0]      fwd_err_idx,

  // Drain
  output logic [ST_PIPES-1:0]               drain_issue,
  output logic [ST_PIPES*SQ_IDX_W-1:0]      drain_idx,
  output logic [ST_PIPES-1:0]               drain_pipe,
  output logic [ST_PIPES*MASK_W-1:0]        drain1_parity,
  input  logic [ST_PIPES-1:0]               drain1_data_err,
  output logic [ST_PIPES-1:0]               drain_load,
  output logic [ST_PIPES-1:0]               st_drain_valid,
  output logic [ST_PIPES*ADDR_W-1:0]        st_drain_addr,
  output logic [ST_PIPES*MASK_W-1:0]        st_drain_mask,
  input  logic [ST_PIPES-1:0]               st_drain_ready,

  // Entry faults
  output logic                              sq_fault_req,
  output logic [ROB_IDX_W-1:0]              sq_fault_rob_idx,
  output logic [RECORD_IDX_W-1:0]           sq_fault_record,
  input  logic                              sq_fault_ack,
  output logic                              sq_late_fault_req,
  output logic [RECORD_IDX_W-1:0]           sq_late_fault_record,
  input  logic                              sq_late_fault_ack,
  output logic                              sq_uncorrectable,

  // Disable bits
  input  logic                              reg_dis_write,
  input  logic [4:0]                        reg_dis_word,
  input  logic [31:0]                       reg_dis_data,
  input  logic                              dis_set_valid,
  input  logic                              dis_clear_valid,
  input  logic [RECORD_IDX_W-1:0]           dis_record,
  output logic [63:0]                       sq_disable,

  // Error injection
  input  logic                              inject_armed,
  input  logic [RECORD_IDX_W-1:0]           inject_record,
  input  logic [5:0]                        inject_bit,
  input  logic                              inject_sticky,
  output logic                              inject_done
);

endmodule
