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
  input  logic [LOWER_ROWS-1:0]             head_row_hot,
  output logic [ROB_SLOTS-1:0]              head_valid,
  output logic [ROB_SLOTS-1:0]              head_complete,
  output logic [ROB_SLOTS-1:0]              head_exc,

  // Payload write and read
  input  logic                              pl_wr_valid,
  input  logic [ROW_W-1:0]                  pl_wr_row,
  input  logic [ROB_SLOTS*PAYLOAD_W-1:0]    pl_wr_data,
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

  // Test
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                              scan_en,
  input  logic [UPPER_SCAN_CHAINS-1:0]      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [UPPER_SCAN_CHAINS-1:0]      scan_out
);

  localparam int DONE_PORTS = LD_PIPES + ST_PIPES;
  localparam int MARK_PORTS = ST_PIPES + 1;
  localparam int SET_PORTS = WB_PORTS + DONE_PORTS + MARK_PORTS;
  localparam int UPPER_ROWS = ROB_ROWS - LOWER_ROWS;

  // ==========================================================================
  // Set decode of entries 256 to 511
  // ==========================================================================
  logic [SET_PORTS-1:0]                     port_valid;
  logic [SET_PORTS-1:0][ROB_IDX_W-1:0]      port_idx;
  logic [SET_PORTS-1:0]                     port_complete;
  logic [SET_PORTS-1:0]                     port_exc;
  logic [SET_PORTS-1:0][UPPER_ROWS-1:0]     port_row;
  logic [SET_PORTS-1:0][ROB_SLOTS-1:0]      port_slot;
  logic [UPPER_ROWS-1:0][ROB_SLOTS-1:0]     complete_set;
  logic [UPPER_ROWS-1:0][ROB_SLOTS-1:0]     exc_set;

  // Writeback ports first, then completions, then marks
  assign port_valid = {set_mark_valid, set_done_valid, set_wb_valid};
  assign port_idx = {set_mark_idx, set_done_idx, set_wb_idx};
  assign port_complete = {{MARK_PORTS{1'b0}}, {DONE_PORTS{1'b1}}, {WB_PORTS{1'b1}}};
  assign port_exc = {{MARK_PORTS{1'b1}}, {DONE_PORTS{1'b0}}, set_wb_exc};

  always_comb begin
    for (int p = 0; p < SET_PORTS; p++) begin
      for (int r = 0; r < UPPER_ROWS; r++) begin
        port_row[p][r] = port_valid[p] & port_idx[p][ROB_IDX_W-1] & port_idx[p][ROB_IDX_W-2:SLOT_W] == (ROW_W-1)'(r);
      end
      for (int s = 0; s < ROB_SLOTS; s++) begin
        port_slot[p][s] = port_idx[p][SLOT_W-1:0] == SLOT_W'(s);
      end
    end
  end

  always_comb begin
    for (int r = 0; r < UPPER_ROWS; r++) begin
      for (int s = 0; s < ROB_SLOTS; s++) begin
        complete_set[r][s] = 1'b0;
        exc_set[r][s] = 1'b0;
        for (int p = 0; p < SET_PORTS; p++) begin
          complete_set[r][s] = complete_set[r][s] | (port_row[p][r] & port_slot[p][s] & port_complete[p]);
          exc_set[r][s] = exc_set[r][s] | (port_row[p][r] & port_slot[p][s] & port_exc[p]);
        end
      end
    end
  end

  // ==========================================================================
  // Status flops
  // ==========================================================================
  logic [UPPER_ROWS-1:0][ROB_SLOTS-1:0]     valid_q;
  logic [UPPER_ROWS-1:0][ROB_SLOTS-1:0]     complete_q;
  logic [UPPER_ROWS-1:0][ROB_SLOTS-1:0]     exc_q;

  // Allocation rewrites the complete and exception bits of a row, so a set
  // to an entry that is not valid needs no gating.
  for (genvar r = 0; r < UPPER_ROWS; r++) begin : g_row
    logic                                   write_a;
    logic                                   write_b;

    assign write_a = alloc_a_valid & alloc_a_row == ROW_W'(LOWER_ROWS + r);
    assign write_b = alloc_b_valid & alloc_b_row == ROW_W'(LOWER_ROWS + r);

    always_ff @(posedge clk) begin
      if (rst || flush) begin
        valid_q[r] <= '0;
      end
      else if (write_a) begin
        valid_q[r] <= alloc_a_slots;
      end
      else if (write_b) begin
        valid_q[r] <= alloc_b_slots;
      end
      if (write_a) begin
        complete_q[r] <= alloc_a_exc;
        exc_q[r] <= alloc_a_exc;
      end
      else if (write_b) begin
        complete_q[r] <= alloc_b_exc;
        exc_q[r] <= alloc_b_exc;
      end
      else begin
        complete_q[r] <= complete_q[r] | complete_set[r];
        exc_q[r] <= exc_q[r] | exc_set[r];
      end
    end
  end

  // Head row, selected by a one-hot row
  always_comb begin
    head_valid = '0;
    head_complete = '0;
    head_exc = '0;
    for (int r = 0; r < UPPER_ROWS; r++) begin
      head_valid = head_valid | (valid_q[r] & {ROB_SLOTS{head_row_hot[r]}});
      head_complete = head_complete | (complete_q[r] & {ROB_SLOTS{head_row_hot[r]}});
      head_exc = head_exc | (exc_q[r] & {ROB_SLOTS{head_row_hot[r]}});
    end
  end

  // ==========================================================================
  // Payload macros, one per slot column
  // ==========================================================================
  for (genvar k = 0; k < ROB_SLOTS; k++) begin : g_macro
    ram_rob_payload u_payload (
      .clk          (clk),
      .rst          (rst),
      .ren          (pl_rd_row[ROW_W-1]),
      .raddr        (pl_rd_row[ROW_W-2:0]),
      .rdata        (pl_rd_data[k*PAYLOAD_W +: PAYLOAD_W]),
      .wen          (pl_wr_valid & pl_wr_row[ROW_W-1]),
      .waddr        (pl_wr_row[ROW_W-2:0]),
      .wdata        (pl_wr_data[k*PAYLOAD_W +: PAYLOAD_W]),
      .bist_active  (bist_active),
      .bist_write   (bist_write),
      .bist_read    (bist_read),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_compare (bist_compare),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[k])
    );
  end

  // ==========================================================================
  // Scan
  // ==========================================================================
  // The flow replaces these ties when it stitches the chains
  assign scan_out = '0;

endmodule
