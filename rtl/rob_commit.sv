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
  output logic [LOWER_ROWS-1:0]             head_row_hot,
  output logic [LOWER_ROWS-1:0]             head_row_hot_lower,
  output logic [ROB_SLOTS-1:0]              head_retired,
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
  input  logic                              retire_hold,

  // Payload write into the lower macros, payload read of both halves
  input  logic                              pl_wr_valid,
  input  logic [ROW_W-1:0]                  pl_wr_row,
  input  logic [ROB_SLOTS*PAYLOAD_W-1:0]    pl_wr_data,
  output logic [ROW_W-1:0]                  pl_rd_row,
  input  logic [ROB_SLOTS*PAYLOAD_W-1:0]    up_pl_rd_data,

  // Group PC of the head row
  input  logic [PC_W-1:0]                   head_pc,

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

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic logic [ROW_W-1:0] row_after(input logic [ROW_W-1:0] row, input logic wrap_low);
    logic [ROW_W-1:0] following;
    following = row + 1'b1;
    if (row == ROW_W'(ROB_ROWS - 1) || (row == ROW_W'(LOWER_ROWS - 1) && wrap_low)) begin
      following = '0;
    end
    return following;
  endfunction

  function automatic logic parity_good(input logic [PAYLOAD_W-1:0] word);
    logic [4:0] check;
    check[0] = ^word[7:0] ^ word[PL_PARITY_LSB];
    check[1] = ^word[15:8] ^ word[PL_PARITY_LSB+1];
    check[2] = ^word[23:16] ^ word[PL_PARITY_LSB+2];
    check[3] = ^word[31:24] ^ word[PL_PARITY_LSB+3];
    check[4] = ^word[40:32] ^ word[PL_PARITY_LSB+4];
    return ~|check;
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================
  // Commit state, one hot
  logic                                   run_q;
  logic                                   locate_q;
  logic                                   fault_q;
  logic                                   raise_q;
  logic                                   flush_q;

  // Head row, also one hot for the status selects
  logic [ROW_W-1:0]                       head_q;
  logic [ROB_ROWS-1:0]                    head_hot_q;
  logic [ROB_SLOTS-1:0]                   retired_q;

  // Two payload banks, one for the head row and one for the row after it.
  // Advancing the head only swaps them, so the retire count drives two
  // flops here rather than the load of every payload bit.
  logic                                   bank_sel_q;
  logic [1:0]                             bank_good_q;
  logic [1:0][ROB_SLOTS-1:0]              bank_ok_q;
  logic [1:0][ROB_SLOTS-1:0][PAYLOAD_W-1:0] bank_data_q;
  logic [ROB_SLOTS-1:0][PAYLOAD_W-1:0]    cur_data;
  logic [ROB_SLOTS-1:0]                   cur_ok;
  logic                                   cur_good;
  logic                                   next_good;

  // Read in flight
  logic [1:0]                             read_offset_q;
  logic                                   read_upper_q;
  logic                                   read_good_q;
  logic                                   advanced_q;

  // Last micro-op of the last retired row
  logic                                   prev_last_q;
  logic [OFFSET_W-1:0]                    prev_offset_q;

  // Exception being raised
  logic [ROB_SLOTS-1:0]                   stop_slot_q;
  logic [ROB_SLOTS-1:0]                   stop_valid_q;
  logic [EXC_W-1:0]                       exc_code_q;
  logic [ROB_IDX_W-1:0]                   exc_idx_q;
  logic [RECORD_IDX_W-1:0]                exc_record_q;
  logic [1:0]                             exc_class_q;
  logic                                   exc_starts_q;
  logic [OFFSET_W-1:0]                    exc_offset_q;
  logic [PC_W-1:0]                        exc_group_pc_q;
  logic [PC_W-1:0]                        restart_pc_q;

  // Commit outputs
  logic [ROB_SLOTS-1:0]                   cmt_valid_q;
  logic [ROW_W-1:0]                       cmt_row_q;
  logic [ROB_SLOTS-1:0][TAG_W-1:0]        cmt_dst_q;
  logic [ROB_SLOTS-1:0][TAG_W-1:0]        cmt_prev_q;
  logic [ROB_SLOTS-1:0][ARCH_W-1:0]       cmt_arch_q;
  logic [ROB_SLOTS-1:0]                   cmt_has_dst_q;

  // ==========================================================================
  // Lower payload macros
  // ==========================================================================
  logic [ROB_SLOTS-1:0][PAYLOAD_W-1:0]    lo_rdata;
  logic [ROW_W-1:0]                       read_row;

  for (genvar k = 0; k < ROB_SLOTS; k++) begin : g_macro
    ram_rob_payload u_payload (
      .clk          (clk),
      .rst          (rst),
      .ren          (~read_row[ROW_W-1]),
      .raddr        (read_row[ROW_W-2:0]),
      .rdata        (lo_rdata[k]),
      .wen          (pl_wr_valid & ~pl_wr_row[ROW_W-1]),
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
  // Commit loop
  // ==========================================================================
  logic [ROB_SLOTS-1:0]                   head_valid;
  logic [ROB_SLOTS-1:0]                   head_complete;
  logic [ROB_SLOTS-1:0]                   head_exc;
  logic                                   head_allocated;
  logic                                   head_open;
  logic [ROB_SLOTS-1:0]                   slot_done;
  logic [ROB_SLOTS-1:0]                   slot_fault;
  logic [ROB_SLOTS-1:0]                   done_run;
  logic [ROB_SLOTS-1:0]                   first_open;
  logic [ROB_SLOTS-1:0]                   retire;
  logic                                   row_done;
  logic                                   stop_fault;
  logic [ROW_W-1:0]                       head_next;
  logic [ROW_W-1:0]                       head_after;

  // Head row status, upper half through the clamps
  assign head_valid = head_q[ROW_W-1] ? up_head_valid : lo_head_valid;
  assign head_complete = head_q[ROW_W-1] ? up_head_complete : lo_head_complete;
  assign head_exc = head_q[ROW_W-1] ? up_head_exc : lo_head_exc;
  assign head_allocated = |(row_busy & head_hot_q);

  // An LQ or SQ entry fault reaches the status three cycles after it is
  // found, so the head row neither retires nor stops while one is on its way.
  assign head_open = head_allocated & ~retire_hold;

  // Retire count
  always_comb begin
    for (int k = 0; k < ROB_SLOTS; k++) begin
      slot_done[k] = retired_q[k] | (head_open & (~head_valid[k] | (head_complete[k] & ~head_exc[k] & cur_good & cur_ok[k])));
      slot_fault[k] = head_open & head_valid[k] & cur_good & (head_exc[k] | ~cur_ok[k]);
    end
  end

  assign done_run[0] = slot_done[0];
  assign first_open[0] = ~slot_done[0];

  for (genvar k = 1; k < ROB_SLOTS; k++) begin : g_run
    assign done_run[k] = done_run[k-1] & slot_done[k];
    assign first_open[k] = done_run[k-1] & ~slot_done[k];
  end

  assign retire = {ROB_SLOTS{run_q}} & done_run & ~retired_q;
  assign row_done = run_q & done_run[ROB_SLOTS-1];
  assign stop_fault = run_q & |(first_open & slot_fault);

  assign head_next = row_after(head_q, wrap_half);
  assign head_after = row_after(head_next, wrap_half);

  // ==========================================================================
  // Payload read one row ahead
  // ==========================================================================
  // The word read at the last edge is checked here and loaded into a bank,
  // so that the loop sees registered parity results. Words are taken only
  // from rows whose payload write had settled when they were read.
  logic [ROB_SLOTS-1:0][PAYLOAD_W-1:0]    macro_data;
  logic [ROB_SLOTS-1:0]                   macro_ok;
  logic                                   macro_head;
  logic                                   macro_next;
  logic                                   load_head;
  logic                                   load_next;
  logic [1:0]                             bank_load;
  logic                                   need_head;
  logic                                   need_next;
  logic [1:0]                             read_offset;

  assign cur_data = bank_data_q[bank_sel_q];
  assign cur_ok = bank_ok_q[bank_sel_q];
  assign cur_good = bank_good_q[bank_sel_q];
  assign next_good = bank_good_q[~bank_sel_q];

  always_comb begin
    for (int k = 0; k < ROB_SLOTS; k++) begin
      macro_data[k] = read_upper_q ? up_pl_rd_data[k*PAYLOAD_W +: PAYLOAD_W] : lo_rdata[k];
      macro_ok[k] = parity_good(macro_data[k]);
    end
  end

  // Row of the macro word relative to the present head
  assign macro_head = read_good_q & ((read_offset_q == 2'd0 & ~advanced_q) | (read_offset_q == 2'd1 & advanced_q));
  assign macro_next = read_good_q & ((read_offset_q == 2'd1 & ~advanced_q) | (read_offset_q == 2'd2 & advanced_q));

  // The head bank may take a word in the cycle that the head leaves an
  // empty row, which is harmless because that bank is then freed
  assign load_head = ~cur_good & macro_head;
  assign load_next = ~next_good & macro_next;
  assign bank_load[0] = bank_sel_q ? load_next : load_head;
  assign bank_load[1] = bank_sel_q ? load_head : load_next;

  // Next read
  assign need_head = ~cur_good & ~macro_head;
  assign need_next = ~next_good & ~macro_next;

  always_comb begin
    read_offset = 2'd2;
    read_row = head_after;
    if (need_head) begin
      read_offset = 2'd0;
      read_row = head_q;
    end
    else if (need_next) begin
      read_offset = 2'd1;
      read_row = head_next;
    end
  end

  assign pl_rd_row = read_row;

  always_ff @(posedge clk) begin
    if (rst || flush_q || pointer_reset) begin
      read_good_q <= 1'b0;
      advanced_q <= 1'b0;
      bank_sel_q <= 1'b0;
      bank_good_q <= '0;
    end
    else begin
      read_good_q <= row_written[read_row];
      advanced_q <= row_done;
      bank_sel_q <= bank_sel_q ^ row_done;
      bank_good_q[bank_sel_q] <= ~row_done & (cur_good | load_head);
      bank_good_q[~bank_sel_q] <= next_good | load_next;
    end
  end

  always_ff @(posedge clk) begin
    read_offset_q <= read_offset;
    read_upper_q <= read_row[ROW_W-1];
    for (int b = 0; b < 2; b++) begin
      if (rst) begin
        bank_ok_q[b] <= '0;
      end
      else if (bank_load[b]) begin
        bank_ok_q[b] <= macro_ok;
      end
      if (bank_load[b]) begin
        bank_data_q[b] <= macro_data;
      end
    end
  end

  // ==========================================================================
  // Head pointer and retired slots
  // ==========================================================================
  // The one-hot copy moves by one row, wrapping at the same rows as the
  // binary pointer
  logic [ROB_ROWS-1:0]                    head_hot_next;
  logic [ROB_ROWS-1:0]                    tail_hot;

  always_comb begin
    head_hot_next = {head_hot_q[ROB_ROWS-2:0], head_hot_q[ROB_ROWS-1]};
    head_hot_next[0] = head_hot_q[ROB_ROWS-1] | (head_hot_q[LOWER_ROWS-1] & wrap_half);
    head_hot_next[LOWER_ROWS] = head_hot_q[LOWER_ROWS-1] & ~wrap_half;
    for (int r = 0; r < ROB_ROWS; r++) begin
      tail_hot[r] = tail_row == ROW_W'(r);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q <= '0;
      head_hot_q <= ROB_ROWS'(1);
      retired_q <= '0;
    end
    else if (flush_q) begin
      head_q <= tail_row;
      head_hot_q <= tail_hot;
      retired_q <= '0;
    end
    else if (pointer_reset) begin
      head_q <= '0;
      head_hot_q <= ROB_ROWS'(1);
      retired_q <= '0;
    end
    else if (row_done) begin
      head_q <= head_next;
      head_hot_q <= head_hot_next;
      retired_q <= '0;
    end
    else begin
      retired_q <= retired_q | retire;
    end
  end

  assign head_row = head_q;
  assign head_row_hot = head_hot_q[ROB_ROWS-1:LOWER_ROWS];
  assign head_row_hot_lower = head_hot_q[LOWER_ROWS-1:0];
  assign head_retired = retired_q;

  // Freed row, read by allocation in the next cycle
  assign free_valid = advanced_q;
  assign free_row = cmt_row_q;

  // ==========================================================================
  // Last micro-op of each retired row
  // ==========================================================================
  logic                                   row_last_flag;
  logic [OFFSET_W-1:0]                    row_last_offset;

  always_comb begin
    row_last_flag = prev_last_q;
    row_last_offset = prev_offset_q;
    for (int k = 0; k < ROB_SLOTS; k++) begin
      if (head_valid[k]) begin
        row_last_flag = cur_data[k][PL_LAST_BIT];
        row_last_offset = cur_data[k][PL_OFFSET_LSB +: OFFSET_W];
      end
    end
  end

  // After reset or a flush the next micro-op starts a group
  always_ff @(posedge clk) begin
    if (rst || flush_q) begin
      prev_last_q <= 1'b1;
    end
    else if (row_done) begin
      prev_last_q <= row_last_flag;
    end
    if (row_done) begin
      prev_offset_q <= row_last_offset;
    end
  end

  // ==========================================================================
  // Commit outputs
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      cmt_valid_q <= '0;
    end
    else begin
      cmt_valid_q <= retire & head_valid;
    end
    cmt_row_q <= head_q;
    for (int k = 0; k < ROB_SLOTS; k++) begin
      cmt_dst_q[k] <= cur_data[k][PL_DST_LSB +: TAG_W];
      cmt_prev_q[k] <= cur_data[k][PL_PREV_LSB +: TAG_W];
      cmt_arch_q[k] <= cur_data[k][PL_ARCH_LSB +: ARCH_W];
      cmt_has_dst_q[k] <= cur_data[k][PL_HASDST_BIT];
    end
  end

  // No retirement or exception is offered from the moment the reset rises
  assign cmt_valid = cmt_valid_q & ~{ROB_SLOTS{rst}};
  assign cmt_row = cmt_row_q;
  assign cmt_dst_tag = cmt_dst_q;
  assign cmt_prev_tag = cmt_prev_q;
  assign cmt_arch_dst = cmt_arch_q;
  assign cmt_has_dst = cmt_has_dst_q;

  assign commit_valid = |cmt_valid_q;
  assign commit_row = cmt_row_q;
  assign commit_mask = cmt_valid_q;

  // ==========================================================================
  // Exception location
  // ==========================================================================
  logic [SLOT_W-1:0]                      stop_slot;
  logic [ROB_IDX_W-1:0]                   stop_idx;
  logic                                   stop_parity;
  logic                                   stop_in_elr;
  logic [EXC_W-1:0]                       stop_payload_code;
  logic [ROB_SLOTS-1:0]                   below_stop;
  logic                                   below_found;
  logic                                   below_last;
  logic [OFFSET_W-1:0]                    below_offset;
  logic [EXC_W-1:0]                       locate_code;
  logic [RECORD_IDX_W-1:0]                locate_record;

  always_comb begin
    stop_slot = '0;
    stop_payload_code = '0;
    for (int k = 0; k < ROB_SLOTS; k++) begin
      if (stop_slot_q[k]) begin
        stop_slot = SLOT_W'(k);
        stop_payload_code = cur_data[k][PL_EXC_LSB +: EXC_W];
      end
    end
  end

  assign stop_idx = {head_q, stop_slot};
  assign stop_parity = |(stop_slot_q & ~cur_ok);
  assign stop_in_elr = elr_valid & (elr_idx == stop_idx);

  // Last valid micro-op retired ahead of the stop in the same row, from the
  // valid bits registered with the stop, which keeps the partition's status
  // select out of this path
  assign below_stop = stop_valid_q & (stop_slot_q - 1'b1);

  always_comb begin
    below_found = 1'b0;
    below_last = prev_last_q;
    below_offset = prev_offset_q;
    for (int k = 0; k < ROB_SLOTS; k++) begin
      if (below_stop[k]) begin
        below_found = 1'b1;
        below_last = cur_data[k][PL_LAST_BIT];
        below_offset = cur_data[k][PL_OFFSET_LSB +: OFFSET_W];
      end
    end
  end

  // Code and record, a payload parity error first
  always_comb begin
    locate_code = stop_payload_code;
    locate_record = '0;
    if (stop_parity) begin
      locate_code = EXC_FAULT;
    end
    else if (stop_in_elr) begin
      locate_code = elr_code;
    end
    if (locate_code == EXC_FAULT) begin
      locate_record = {1'b0, stop_idx};
      if (!stop_parity && stop_in_elr) begin
        locate_record = elr_record;
      end
    end
  end

  // ==========================================================================
  // Exception sequence
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      run_q <= 1'b1;
      locate_q <= 1'b0;
      fault_q <= 1'b0;
      raise_q <= 1'b0;
      flush_q <= 1'b0;
    end
    else begin
      if (run_q && stop_fault) begin
        run_q <= 1'b0;
        locate_q <= 1'b1;
      end
      if (locate_q) begin
        locate_q <= 1'b0;
        fault_q <= locate_code == EXC_FAULT;
        raise_q <= locate_code != EXC_FAULT;
      end
      if (fault_q && fault_ack) begin
        fault_q <= 1'b0;
        raise_q <= 1'b1;
      end
      if (raise_q) begin
        raise_q <= 1'b0;
        flush_q <= 1'b1;
      end
      if (flush_q) begin
        flush_q <= 1'b0;
        run_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run_q) begin
      stop_slot_q <= first_open;
      stop_valid_q <= head_valid;
    end
    if (locate_q) begin
      exc_code_q <= locate_code;
      exc_idx_q <= stop_idx;
      exc_record_q <= locate_record;
      exc_starts_q <= below_found ? below_last : prev_last_q;
      exc_offset_q <= below_offset;
      exc_group_pc_q <= head_pc;
    end
    if (locate_q) begin
      exc_class_q <= CLASS_NONE;
    end
    else if (fault_q && fault_ack) begin
      exc_class_q <= fault_class;
    end
    if (raise_q) begin
      restart_pc_q <= exc_starts_q ? exc_group_pc_q : exc_group_pc_q + PC_W'(exc_offset_q);
    end
  end

  assign fault_req = fault_q;
  assign fault_record = exc_record_q;

  assign flush = flush_q;
  assign cmt_exc_valid = flush_q & ~rst;
  assign cmt_exc_code = exc_code_q;
  assign cmt_exc_rob_idx = exc_idx_q;
  assign cmt_exc_record = exc_record_q;
  assign cmt_exc_class = exc_class_q;
  assign cmt_restart_pc = restart_pc_q;

endmodule
