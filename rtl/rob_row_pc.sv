// ============================================================================
// rob_row_pc.sv   Group PC of rows 0 to 31 and disable bits
// ============================================================================
module rob_row_pc
  import shehnai_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  // Group PC write and head row read
  input  logic                              pl_wr_valid,
  input  logic [ROW_W-1:0]                  pl_wr_row,
  input  logic [PC_W-1:0]                   pl_wr_pc,
  input  logic [ROW_W-2:0]                  head_row,
  output logic [PC_W-1:0]                   head_pc,

  // Fault log
  input  logic                              dis_set_valid,
  input  logic                              dis_clear_valid,
  input  logic [RECORD_IDX_W-1:0]           dis_record,

  // Register writes
  input  logic                              reg_dis_write,
  input  logic [4:0]                        reg_dis_word,
  input  logic [31:0]                       reg_dis_data,

  // Disable bits
  output logic [ROB_ENTRIES-1:0]            rob_disable,
  output logic                              rob_disable_changed
);

endmodule
