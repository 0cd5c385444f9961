// ============================================================================
// lsq_store_data.sv   Store-data macros, forwarding read and drain data
// ============================================================================
module lsq_store_data
  import shehnai_pkg::*;
#(
  parameter int LQ_DEPTH = 72
)
(
  input  logic                              clk,
  input  logic                              rst,

  // Store pipe write (store stage 1 of the store queue)
  input  logic [ST_PIPES-1:0]               st1_write,
  input  logic [ST_PIPES*SQ_IDX_W-1:0]      st1_sq_idx,
  input  logic [ST_PIPES*DATA_W-1:0]        st1_data,

  // Forwarding read request (load stage 3 of the store queue)
  input  logic [LD_PIPES-1:0]               fwd3_valid,
  input  logic [LD_PIPES-1:0]               fwd3_hit,
  input  logic [LD_PIPES-1:0]               fwd3_replay,
  input  logic [LD_PIPES*SQ_IDX_W-1:0]      fwd3_idx,
  input  logic [LD_PIPES-1:0]               fwd3_pipe,
  input  logic [LD_PIPES*MASK_W-1:0]        fwd3_mask,
  input  logic [LD_PIPES*MASK_W-1:0]        fwd3_parity,

  // Forwarded data parity error, to the store queue
  output logic [LD_PIPES-1:0]               fwd_err_valid,
  output logic [LD_PIPES*SQ_IDX_W-1:0]      fwd_err_idx,

  // Load pipe result
  output logic [LD_PIPES-1:0]               ld_fwd_valid,
  output logic [LD_PIPES-1:0]               ld_fwd_hit,
  output logic [LD_PIPES-1:0]               ld_fwd_replay,
  output logic [LD_PIPES*DATA_W-1:0]        ld_fwd_data,

  // Drain read (issue from the store queue, data check back to it)
  input  logic [ST_PIPES-1:0]               drain_issue,
  input  logic [ST_PIPES*SQ_IDX_W-1:0]      drain_idx,
  input  logic [ST_PIPES-1:0]               drain_pipe,
  input  logic [ST_PIPES*MASK_W-1:0]        drain1_parity,
  output logic [ST_PIPES-1:0]               drain1_data_err,
  input  logic [ST_PIPES-1:0]               drain_load,
  output logic [ST_PIPES*DATA_W-1:0]        st_drain_data,

  // BIST, macro 3s+l for store pipe s and load pipe l
  input  logic                              bist_active,
  input  logic                              bist_write,
  input  logic                              bist_read,
  input  logic [6:0]                        bist_addr,
  input  logic                              bist_data,
  input  logic                              bist_compare,
  input  logic                              bist_expect,
  input  logic                              bist_clear,
  output logic [ST_PIPES*LD_PIPES-1:0]      bist_fail
);

endmodule
