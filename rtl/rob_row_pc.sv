// ============================================================================
// rob_row_pc.sv   Group PC of every row and disable bits
// ============================================================================
module rob_row_pc
  import shehnai_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              test_mode,

  // Group PC write and head row read
  input  logic                              pl_wr_valid,
  input  logic [ROW_W-1:0]                  pl_wr_row,
  input  logic [PC_W-1:0]                   pl_wr_pc,
  input  logic [ROW_W-1:0]                  head_row,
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

  localparam int WORDS = ROB_ENTRIES / 32;

  // ==========================================================================
  // Group PC of every row
  // ==========================================================================
  // The group PCs of rows 32 to 63 are kept here on the always-on rail
  // rather than in the partition, whose cell ceiling they would nearly
  // reach. Each row is clocked only when written, which saves a hold
  // multiplexer on every bit.
  logic [PC_W-1:0]                          group_pc [ROB_ROWS];

  for (genvar r = 0; r < ROB_ROWS; r++) begin : g_pc
    logic                                   row_clk;
    logic [PC_W-1:0]                        pc_q;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (pl_wr_valid & pl_wr_row == ROW_W'(r)),
      .test_mode (test_mode),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      pc_q <= pl_wr_pc;
    end

    assign group_pc[r] = pc_q;
  end

  assign head_pc = group_pc[head_row];

  // ==========================================================================
  // Disable bits of all 512 entries
  // ==========================================================================
  logic [WORDS-1:0][31:0]                   disable_q;
  logic                                     set_entry;
  logic                                     clear_entry;
  logic                                     write_word;
  logic                                     changed_q;

  assign set_entry = dis_set_valid & ~dis_record[RECORD_IDX_W-1];
  assign clear_entry = dis_clear_valid & ~dis_record[RECORD_IDX_W-1];
  assign write_word = reg_dis_write & ~reg_dis_word[4];

  // A classification beats a register write, which beats the sweep
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    for (genvar b = 0; b < 32; b++) begin : g_bit
      always_ff @(posedge clk) begin
        if (rst) begin
          disable_q[w][b] <= 1'b0;
        end
        else if (set_entry && dis_record[RECORD_IDX_W-2:0] == 9'(w*32 + b)) begin
          disable_q[w][b] <= 1'b1;
        end
        else if (write_word && reg_dis_word[3:0] == 4'(w)) begin
          disable_q[w][b] <= reg_dis_data[b];
        end
        else if (clear_entry && dis_record[RECORD_IDX_W-2:0] == 9'(w*32 + b)) begin
          disable_q[w][b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      changed_q <= 1'b0;
    end
    else begin
      changed_q <= set_entry | clear_entry | write_word;
    end
  end

  assign rob_disable = disable_q;
  assign rob_disable_changed = changed_q;

endmodule
