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

  localparam int FIELDS_W = PL_PARITY_LSB;

  // ==========================================================================
  // Helpers
  // ==========================================================================
  // Row after a row, wrapping after row 31 while the upper rows are closed
  function automatic logic [ROW_W-1:0] row_after(input logic [ROW_W-1:0] row, input logic upper_open);
    logic [ROW_W-1:0] following;
    following = row + 1'b1;
    if (row == ROW_W'(ROB_ROWS - 1) || (row == ROW_W'(LOWER_ROWS - 1) && !upper_open)) begin
      following = '0;
    end
    return following;
  endfunction

  function automatic logic [4:0] parity_of(input logic [FIELDS_W-1:0] fields);
    logic [4:0] parity;
    parity[0] = ^fields[7:0];
    parity[1] = ^fields[15:8];
    parity[2] = ^fields[23:16];
    parity[3] = ^fields[31:24];
    parity[4] = ^fields[40:32];
    return parity;
  endfunction

  // Enabled slots of a row: their number and, in order, their positions
  typedef struct packed {
    logic [3:0]                             count;
    logic [ROB_SLOTS-1:0][SLOT_W-1:0]       pos;
  } row_slots_t;

  function automatic row_slots_t slots_of(input logic [ROB_SLOTS-1:0] mask);
    row_slots_t result;
    logic [3:0] rank;
    result.count = '0;
    result.pos = '0;
    for (int s = 0; s < ROB_SLOTS; s++) begin
      rank = '0;
      for (int t = 0; t < s; t++) begin
        rank = rank + 4'(mask[t]);
      end
      for (int j = 0; j < ROB_SLOTS; j++) begin
        if (mask[s] && rank == 4'(j)) begin
          result.pos[j] = SLOT_W'(s);
        end
      end
      result.count = result.count + 4'(mask[s]);
    end
    return result;
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================
  logic                                     ready_q;
  logic                                     flush_wait_q;
  logic                                     wrap_half_q;
  logic                                     upper_open_q;

  // The next three rows to allocate, A (the tail), B and C, with their
  // enabled slots, kept as positions for A and as masks for B and C. Fresh
  // means they follow the present tail, disable bits and window.
  logic [ROW_W-1:0]                         tail_q;
  logic [ROW_W-1:0]                         row_b_q;
  logic [ROW_W-1:0]                         row_c_q;
  row_slots_t                               slots_a_q;
  logic [ROB_SLOTS-1:0]                     mask_b_q;
  logic [ROB_SLOTS-1:0]                     mask_c_q;
  row_slots_t                               enabled_b;
  row_slots_t                               enabled_c;
  logic                                     fresh_q;
  logic [ROB_SLOTS-1:0][ROB_IDX_W-1:0]      offer_q;

  // Rows reserved by allocation, rows whose status is written, rows whose
  // payload write has settled
  logic [ROB_ROWS-1:0]                      reserved_q;
  logic [ROB_ROWS-1:0]                      allocated_q;
  logic [ROB_ROWS-1:0]                      written_q;

  // Accepted group, written in the next two cycles. The selects give the
  // micro-op that each slot takes, none for an empty slot. The row being
  // written and its selects are registered apart from the spill row's.
  logic                                     first_q;
  logic                                     second_q;
  logic                                     group_spill_q;
  logic [ROW_W-1:0]                         write_row_q;
  logic [ROB_SLOTS-1:0][ROB_SLOTS-1:0]      write_sel_q;
  logic [ROW_W-1:0]                         group_row_b_q;
  logic [ROB_SLOTS-1:0][ROB_SLOTS-1:0]      group_sel_b_q;
  logic [ROB_SLOTS-1:0][FIELDS_W-1:0]       group_fields_q;
  logic [PC_W-1:0]                          group_pc_q;

  logic                                     upper_idle_q;
  logic                                     inject_done_q;

  // ==========================================================================
  // Handshake
  // ==========================================================================
  logic                                     fire;
  logic                                     spill;
  logic                                     shift;

  // The synchronized reset rises as soon as the reset pin falls, ahead of
  // the edge that clears ready, so it also closes the port directly
  assign disp_ready = ready_q & lsq_room & ~flush & ~bist_hold & ~rst;
  assign fire = disp_valid & disp_ready;
  assign disp_fire = fire;
  assign disp_rob_idx = offer_q;

  // The group spills when it holds more micro-ops than row A has enabled
  // slots. Without a spill the rows simply move up by one.
  assign spill = ~slots_a_q.count[3] & disp_uop_valid[slots_a_q.count[SLOT_W-1:0]];
  assign shift = fire & ~spill;

  assign enabled_b = slots_of(mask_b_q);
  assign enabled_c = slots_of(mask_c_q);

  // ==========================================================================
  // Offer for the next group
  // ==========================================================================
  // While ready is high the offer is made from rows B and C, as if this
  // cycle's group is taken without a spill, and it is kept if no group is
  // taken. While ready is low it is made from rows A and B.
  logic [ROW_W-1:0]                         first_row;
  logic [ROW_W-1:0]                         second_row;
  logic [3:0]                               first_count;
  logic [ROB_SLOTS-1:0][SLOT_W-1:0]         first_pos;
  logic [ROB_SLOTS-1:0][SLOT_W-1:0]         second_pos;
  logic [ROB_SLOTS-1:0][ROB_IDX_W-1:0]      offer_idx;

  assign first_row = ready_q ? row_b_q : tail_q;
  assign second_row = ready_q ? row_c_q : row_b_q;
  assign first_count = ready_q ? enabled_b.count : slots_a_q.count;
  assign first_pos = ready_q ? enabled_b.pos : slots_a_q.pos;
  assign second_pos = ready_q ? enabled_c.pos : enabled_b.pos;

  always_comb begin
    for (int k = 0; k < ROB_SLOTS; k++) begin
      if (4'(k) < first_count) begin
        offer_idx[k] = {first_row, first_pos[k]};
      end
      else begin
        offer_idx[k] = {second_row, second_pos[SLOT_W'(4'(k) - first_count)]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!ready_q || fire) begin
      offer_q <= offer_idx;
    end
  end

  // ==========================================================================
  // Allocation decisions
  // ==========================================================================
  logic                                     flush_wait_d;
  logic                                     allowed;
  logic                                     window_change;
  logic                                     change;
  logic                                     fits_ab;
  logic                                     fits_bc;
  logic                                     free_ab;
  logic                                     free_bc;
  logic                                     open_ab;
  logic                                     open_bc;
  logic                                     skip;
  logic                                     move;
  logic                                     take;
  logic                                     ready_d;

  assign flush_wait_d = flush | (flush_wait_q & ~cmt_flush_done);
  assign allowed = log_ready & ~bist_hold & ~flush & ~flush_wait_d;
  assign window_change = upper_alloc_ok ^ upper_open_q;

  assign fits_ab = 5'(slots_a_q.count) + 5'(enabled_b.count) >= 5'(ROB_SLOTS);
  assign fits_bc = 5'(enabled_b.count) + 5'(enabled_c.count) >= 5'(ROB_SLOTS);
  assign free_ab = ~reserved_q[tail_q] & ~reserved_q[row_b_q];
  assign free_bc = ~reserved_q[row_b_q] & ~reserved_q[row_c_q];
  assign open_ab = upper_alloc_ok | (~tail_q[ROW_W-1] & ~row_b_q[ROW_W-1]);
  assign open_bc = upper_alloc_ok | (~row_b_q[ROW_W-1] & ~row_c_q[ROW_W-1]);

  // With the upper rows closed an empty ROB moves its pointers to row 0
  assign move = ~ready_q & allowed & ~upper_alloc_ok & tail_q[ROW_W-1] & ~|reserved_q;

  // After any of these the rows ahead are fetched again
  assign change = rob_disable_changed | window_change | flush | move;

  // A row whose pair holds fewer than eight enabled slots is allocated
  // empty, but not while a spilled row still waits for its payload write
  assign skip = ~ready_q & allowed & fresh_q & ~change & open_ab & ~reserved_q[tail_q] & ~fits_ab & ~(first_q & group_spill_q);

  assign take = fire | skip;

  always_comb begin
    if (ready_q && !fire) begin
      ready_d = allowed & ~change & open_ab;
    end
    else if (shift) begin
      ready_d = allowed & ~change & fits_bc & free_bc & open_bc;
    end
    else begin
      ready_d = allowed & ~fire & fresh_q & ~change & ~skip & fits_ab & free_ab & open_ab;
    end
  end

  assign tail_row = tail_q;
  assign wrap_half = wrap_half_q;
  assign pointer_reset = move;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      flush_wait_q <= 1'b0;
      wrap_half_q <= 1'b0;
    end
    else begin
      ready_q <= ready_d;
      flush_wait_q <= flush_wait_d;
      if (take && tail_q == ROW_W'(LOWER_ROWS - 1)) begin
        wrap_half_q <= row_b_q == '0;
      end
      else if (fire && spill && row_b_q == ROW_W'(LOWER_ROWS - 1)) begin
        wrap_half_q <= row_c_q == '0;
      end
    end
    upper_open_q <= upper_alloc_ok;
  end

  // ==========================================================================
  // Rows ahead and their enabled slots
  // ==========================================================================
  // Every fetch is addressed from registers: while fresh, the two rows after
  // C (for a shift, a skip or a spill), otherwise the tail and the two rows
  // after it. Only row A's positions are registered, from a mask that is
  // already in a register or from the tail's fetch.
  logic [ROW_W-1:0]                         fetch_row_1;
  logic [ROW_W-1:0]                         fetch_row_2;
  logic [ROB_SLOTS-1:0]                     fetch_mask_0;
  logic [ROB_SLOTS-1:0]                     fetch_mask_1;
  logic [ROB_SLOTS-1:0]                     fetch_mask_2;

  assign fetch_row_1 = row_after(fresh_q ? row_c_q : tail_q, upper_alloc_ok);
  assign fetch_row_2 = row_after(fetch_row_1, upper_alloc_ok);
  assign fetch_mask_0 = ~rob_disable[tail_q*ROB_SLOTS +: ROB_SLOTS];
  assign fetch_mask_1 = ~rob_disable[fetch_row_1*ROB_SLOTS +: ROB_SLOTS];
  assign fetch_mask_2 = ~rob_disable[fetch_row_2*ROB_SLOTS +: ROB_SLOTS];

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh_q <= 1'b0;
      tail_q <= '0;
    end
    else if (move) begin
      fresh_q <= 1'b0;
      tail_q <= '0;
    end
    else if (fire && spill) begin
      fresh_q <= ~change;
      tail_q <= row_c_q;
    end
    else if (take) begin
      fresh_q <= ~change;
      tail_q <= row_b_q;
    end
    else begin
      fresh_q <= ~change;
    end
    if (fire && spill) begin
      row_b_q <= fetch_row_1;
      row_c_q <= fetch_row_2;
      slots_a_q <= enabled_c;
      mask_b_q <= fetch_mask_1;
      mask_c_q <= fetch_mask_2;
    end
    else if (take) begin
      row_b_q <= row_c_q;
      row_c_q <= fetch_row_1;
      slots_a_q <= enabled_b;
      mask_b_q <= mask_c_q;
      mask_c_q <= fetch_mask_1;
    end
    else if (!fresh_q) begin
      row_b_q <= fetch_row_1;
      row_c_q <= fetch_row_2;
      slots_a_q <= slots_of(fetch_mask_0);
      mask_b_q <= fetch_mask_1;
      mask_c_q <= fetch_mask_2;
    end
  end

  // ==========================================================================
  // Accepted group
  // ==========================================================================
  logic [ROB_SLOTS-1:0][FIELDS_W-1:0]       disp_fields;
  logic [ROB_SLOTS-1:0][ROB_SLOTS-1:0]      sel_a;
  logic [ROB_SLOTS-1:0][ROB_SLOTS-1:0]      sel_b;

  always_comb begin
    for (int k = 0; k < ROB_SLOTS; k++) begin
      disp_fields[k][PL_DST_LSB +: TAG_W] = disp_dst_tag[k*TAG_W +: TAG_W];
      disp_fields[k][PL_PREV_LSB +: TAG_W] = disp_prev_tag[k*TAG_W +: TAG_W];
      disp_fields[k][PL_ARCH_LSB +: ARCH_W] = disp_arch_dst[k*ARCH_W +: ARCH_W];
      disp_fields[k][PL_OFFSET_LSB +: OFFSET_W] = disp_next_offset[k*OFFSET_W +: OFFSET_W];
      disp_fields[k][PL_EXC_LSB +: EXC_W] = disp_exc_code[k*EXC_W +: EXC_W];
      disp_fields[k][PL_LAST_BIT] = disp_uop_valid[k] & (k == ROB_SLOTS - 1 || !disp_uop_valid[(k+1) % ROB_SLOTS]);
      disp_fields[k][PL_HASDST_BIT] = disp_has_dst[k];
    end
  end

  // Slot that each micro-op takes in row A or, past A's enabled slots, in
  // row B
  always_comb begin
    for (int s = 0; s < ROB_SLOTS; s++) begin
      for (int u = 0; u < ROB_SLOTS; u++) begin
        sel_a[s][u] = fire & disp_uop_valid[u] & 4'(u) < slots_a_q.count & slots_a_q.pos[u] == SLOT_W'(s);
        sel_b[s][u] = fire & disp_uop_valid[u] & 4'(u) >= slots_a_q.count & enabled_b.pos[SLOT_W'(4'(u) - slots_a_q.count)] == SLOT_W'(s);
      end
    end
  end

  // A skipped row goes down the same path as a group without micro-ops
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      first_q <= 1'b0;
      second_q <= 1'b0;
    end
    else begin
      first_q <= take;
      second_q <= first_q & group_spill_q;
    end
    if (take) begin
      group_spill_q <= fire & spill;
      group_row_b_q <= row_b_q;
      group_sel_b_q <= sel_b;
      group_fields_q <= disp_fields;
      group_pc_q <= disp_pc;
    end
    if (take) begin
      write_row_q <= tail_q;
      write_sel_q <= sel_a;
    end
    else if (first_q) begin
      write_row_q <= group_row_b_q;
      write_sel_q <= group_sel_b_q;
    end
  end

  // ==========================================================================
  // Status of both rows, written in the cycle after acceptance
  // ==========================================================================
  logic [ROB_SLOTS-1:0]                     uop_exc;
  logic [ROB_SLOTS-1:0]                     slots_a;
  logic [ROB_SLOTS-1:0]                     slots_b;
  logic [ROB_SLOTS-1:0]                     exc_a;
  logic [ROB_SLOTS-1:0]                     exc_b;

  always_comb begin
    for (int u = 0; u < ROB_SLOTS; u++) begin
      uop_exc[u] = |group_fields_q[u][PL_EXC_LSB +: EXC_W];
    end
  end

  always_comb begin
    for (int s = 0; s < ROB_SLOTS; s++) begin
      slots_a[s] = |write_sel_q[s];
      slots_b[s] = |group_sel_b_q[s];
      exc_a[s] = |(write_sel_q[s] & uop_exc);
      exc_b[s] = |(group_sel_b_q[s] & uop_exc);
    end
  end

  // A micro-op with an exception from dispatch is allocated complete with
  // its exception bit
  assign alloc_a_valid = first_q;
  assign alloc_a_row = write_row_q;
  assign alloc_a_slots = slots_a;
  assign alloc_a_exc = exc_a;
  assign alloc_b_valid = first_q & group_spill_q;
  assign alloc_b_row = group_row_b_q;
  assign alloc_b_slots = slots_b;
  assign alloc_b_exc = exc_b;

  // ==========================================================================
  // Payload write, first row then spill row
  // ==========================================================================
  // Every column of the row is written, an empty slot with a zero word, so
  // that no allocated row keeps a word of its previous owner. Parity is
  // formed for each micro-op ahead of the slot select.
  logic [ROB_SLOTS-1:0][PAYLOAD_W-1:0]      group_words;
  logic [ROB_SLOTS-1:0][PAYLOAD_W-1:0]      write_word;
  logic                                     inject_hit;
  logic [PAYLOAD_W-1:0]                     inject_flip;

  assign inject_hit = inject_armed & ~inject_record[RECORD_IDX_W-1] & pl_wr_valid & write_row_q == inject_record[ROB_IDX_W-1:SLOT_W] & slots_a[inject_record[SLOT_W-1:0]];
  assign inject_flip = PAYLOAD_W'(64'd1 << inject_bit);

  always_comb begin
    for (int u = 0; u < ROB_SLOTS; u++) begin
      group_words[u] = {parity_of(group_fields_q[u]), group_fields_q[u]};
    end
  end

  always_comb begin
    for (int s = 0; s < ROB_SLOTS; s++) begin
      write_word[s] = '0;
      for (int u = 0; u < ROB_SLOTS; u++) begin
        write_word[s] = write_word[s] | (group_words[u] & {PAYLOAD_W{write_sel_q[s][u]}});
      end
      if (inject_hit && inject_record[SLOT_W-1:0] == SLOT_W'(s)) begin
        write_word[s] = write_word[s] ^ inject_flip;
      end
    end
  end

  assign pl_wr_valid = first_q | second_q;
  assign pl_wr_row = write_row_q;
  assign pl_wr_data = write_word;
  assign pl_wr_pc = group_pc_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_done_q <= 1'b0;
    end
    else begin
      inject_done_q <= inject_hit & ~inject_sticky;
    end
  end

  assign inject_done = inject_done_q;

  // ==========================================================================
  // Row tracking
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      reserved_q <= '0;
      allocated_q <= '0;
      written_q <= '0;
    end
    else begin
      if (free_valid) begin
        reserved_q[free_row] <= 1'b0;
        allocated_q[free_row] <= 1'b0;
        written_q[free_row] <= 1'b0;
      end
      if (take) begin
        reserved_q[tail_q] <= 1'b1;
      end
      if (fire && spill) begin
        reserved_q[row_b_q] <= 1'b1;
      end
      if (first_q) begin
        allocated_q[write_row_q] <= 1'b1;
      end
      if (first_q && group_spill_q) begin
        allocated_q[group_row_b_q] <= 1'b1;
      end
      if (pl_wr_valid) begin
        written_q[write_row_q] <= 1'b1;
      end
    end
  end

  assign row_busy = allocated_q;
  assign row_written = written_q;
  assign rob_empty = ~|reserved_q;

  // Upper rows idle once allocation has stopped entering them and none is
  // held. An offer still open on an upper row keeps them busy, because it was
  // made before the upper rows closed and may still be taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      upper_idle_q <= 1'b0;
    end
    else begin
      upper_idle_q <= ~upper_alloc_ok & ~|reserved_q[ROB_ROWS-1:LOWER_ROWS] & ~tail_q[ROW_W-1] & ~(ready_q & row_b_q[ROW_W-1]);
    end
  end

  assign upper_idle = upper_idle_q;

endmodule
