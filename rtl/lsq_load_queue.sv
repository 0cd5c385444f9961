// ============================================================================
// lsq_load_queue.sv   Load queue and ordering search
// ============================================================================
module lsq_load_queue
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
  input  logic [ROB_SLOTS*SQ_IDX_W-1:0]     sq_offer_idx,
  input  logic [ROB_SLOTS-1:0]              sq_offer_wrap,
  output logic [ROB_SLOTS*LQ_IDX_W-1:0]     lq_offer_idx,
  output logic [ROB_SLOTS-1:0]              lq_offer_wrap,
  output logic                              lq_room,
  output logic                              lq_empty,

  // Commit
  input  logic                              commit_valid,
  input  logic [ROW_W-1:0]                  commit_row,
  input  logic [ROB_SLOTS-1:0]              commit_mask,
  input  logic                              flush,

  // Load pipes
  input  logic [LD_PIPES-1:0]               ld_valid,
  input  logic [LD_PIPES*LQ_IDX_W-1:0]      ld_lq_idx,
  input  logic [LD_PIPES*ADDR_W-1:0]        ld_addr,
  input  logic [LD_PIPES*MASK_W-1:0]        ld_mask,

  // Load stage 1, to the store queue
  output logic [LD_PIPES-1:0]               ld1_valid,
  output logic [LD_PIPES*ADDR_W-1:0]        ld1_addr,
  output logic [LD_PIPES*MASK_W-1:0]        ld1_mask,
  output logic [LD_PIPES*(SQ_IDX_W+1)-1:0]  ld1_sq_bound,

  // Store stage 1, from the store queue
  input  logic [ST_PIPES-1:0]               st1_write,
  input  logic [ST_PIPES*SQ_IDX_W-1:0]      st1_sq_idx,
  input  logic [ST_PIPES*ADDR_W-1:0]        st1_addr,
  input  logic [ST_PIPES*MASK_W-1:0]        st1_mask,
  input  logic [ST_PIPES*(LQ_IDX_W+1)-1:0]  st1_lq_bound,
  input  logic [ST_PIPES*ROB_IDX_W-1:0]     st1_rob_idx,

  // Store stage 3 entry check, to and from the store queue
  output logic [ST_PIPES-1:0]               st3_valid,
  output logic [ST_PIPES*SQ_IDX_W-1:0]      st3_sq_idx,
  input  logic [ST_PIPES-1:0]               st3_entry_ok,

  // Store completion and ordering marks
  output logic [ST_PIPES-1:0]               st_cmp_valid,
  output logic [ST_PIPES*ROB_IDX_W-1:0]     st_cmp_rob_idx,
  output logic [ST_PIPES-1:0]               ord_valid,
  output logic [ST_PIPES*ROB_IDX_W-1:0]     ord_rob_idx,

  // Entry faults of both queues
  input  logic                              sq_fault_req,
  input  logic [ROB_IDX_W-1:0]              sq_fault_rob_idx,
  input  logic [RECORD_IDX_W-1:0]           sq_fault_record,
  output logic                              sq_fault_ack,
  output logic                              lsq_fault_valid,
  output logic [ROB_IDX_W-1:0]              lsq_fault_rob_idx,
  output logic [RECORD_IDX_W-1:0]           lsq_fault_record,

  // Disable bits
  input  logic                              reg_dis_write,
  input  logic [4:0]                        reg_dis_word,
  input  logic [31:0]                       reg_dis_data,
  input  logic                              dis_set_valid,
  input  logic                              dis_clear_valid,
  input  logic [RECORD_IDX_W-1:0]           dis_record,
  output logic [95:0]                       lq_disable,

  // Error injection
  input  logic                              inject_armed,
  input  logic [RECORD_IDX_W-1:0]           inject_record,
  input  logic [5:0]                        inject_bit,
  input  logic                              inject_sticky,
  output logic                              inject_done
);

endmodule
