// ============================================================================
// lsq_store_queue.sv   Store queue, forwarding search and store drain
// ============================================================================
module lsq_store_queue
  import shehnai_pkg::*;
#(
  parameter int LQ_DEPTH = 51
)
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              test_mode,

  // Dispatch
  output logic [ROB_SLOTS*SQ_IDX_W-1:0]     sq_offer_idx,

  // Accepted group and offered positions, shared with the load queue
  input  logic [ROB_SLOTS-1:0]              accept_load,
  input  logic [ROB_SLOTS-1:0]              accept_store,
  input  logic [3:0]                        accept_stores,
  input  logic [ROB_SLOTS*ROB_IDX_W-1:0]    accept_rob_idx,
  input  logic [ROB_SLOTS*(LQ_IDX_W+1)-1:0] lq_place_pos,
  output logic [ROB_SLOTS*(SQ_IDX_W+1)-1:0] sq_place_pos,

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

  // ==========================================================================
  // Sizes
  // ==========================================================================
  // The index space is padded to whole blocks of eight. Padding entries are
  // never enabled, so the offer scan can walk aligned blocks.
  localparam int SQ_DEPTH = 2 * LQ_DEPTH / 3;
  localparam int SLOTS    = 8 * ((SQ_DEPTH + 7) / 8);
  localparam int BLOCKS   = SLOTS / 8;
  localparam int BLOCK_W  = SQ_IDX_W - 3;
  localparam int POS_W    = SQ_IDX_W + 1;
  localparam int LQ_POS_W = LQ_IDX_W + 1;
  localparam int PARITY_W = 6;
  localparam int LIST     = 24;
  localparam int FLIP_W   = ADDR_W + MASK_W;
  localparam int DATA_FLIP_W = 64 - FLIP_W;

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic logic [SLOTS-1:0] to_slots(input logic [SQ_DEPTH-1:0] entries);
    to_slots = '0;
    for (int k = 0; k < SQ_DEPTH; k++) begin
      to_slots[k] = entries[k];
    end
  endfunction

  function automatic logic [SLOTS-1:0] at_or_above(input logic [SQ_IDX_W-1:0] index);
    for (int k = 0; k < SLOTS; k++) begin
      at_or_above[k] = k >= int'(index);
    end
  endfunction

  // Entries in [start, bound) in circular order, empty when bound lies behind start
  function automatic logic [SLOTS-1:0] span(input logic [POS_W-1:0] start, input logic [POS_W-1:0] bound);
    logic [SQ_IDX_W-1:0] start_index;
    logic [SQ_IDX_W-1:0] bound_index;
    start_index = start[SQ_IDX_W-1:0];
    bound_index = bound[SQ_IDX_W-1:0];
    if (start[POS_W-1] == bound[POS_W-1]) begin
      span = (bound_index >= start_index) ? (at_or_above(start_index) & ~at_or_above(bound_index)) : '0;
    end else begin
      span = (bound_index <= start_index) ? (at_or_above(start_index) | ~at_or_above(bound_index)) : '0;
    end
  endfunction

  // Entries in [start, bound) in circular order as span() gives, with the
  // start's thermometer supplied from a register
  function automatic logic [SLOTS-1:0] span_from(input logic [POS_W-1:0] start, input logic [SLOTS-1:0] start_above, input logic [POS_W-1:0] bound);
    logic [SQ_IDX_W-1:0] start_index;
    logic [SQ_IDX_W-1:0] bound_index;
    start_index = start[SQ_IDX_W-1:0];
    bound_index = bound[SQ_IDX_W-1:0];
    if (start[POS_W-1] == bound[POS_W-1]) begin
      span_from = (bound_index >= start_index) ? (start_above & ~at_or_above(bound_index)) : '0;
    end else begin
      span_from = (bound_index <= start_index) ? (start_above | ~at_or_above(bound_index)) : '0;
    end
  endfunction

  function automatic logic ahead_or_equal(input logic [POS_W-1:0] position, input logic [POS_W-1:0] reference);
    if (position[POS_W-1] == reference[POS_W-1]) begin
      ahead_or_equal = position[SQ_IDX_W-1:0] >= reference[SQ_IDX_W-1:0];
    end else begin
      ahead_or_equal = position[SQ_IDX_W-1:0] <= reference[SQ_IDX_W-1:0];
    end
  endfunction

  function automatic logic [SLOTS-1:0] lowest_one(input logic [SLOTS-1:0] vector);
    logic [SLOTS-1:0] below;
    below = vector << 1;
    for (int step = 1; step < SLOTS; step = step * 2) begin
      below = below | (below << step);
    end
    lowest_one = vector & ~below;
  endfunction

  function automatic logic [SLOTS-1:0] highest_one(input logic [SLOTS-1:0] vector);
    logic [SLOTS-1:0] above;
    above = vector >> 1;
    for (int step = 1; step < SLOTS; step = step * 2) begin
      above = above | (above >> step);
    end
    highest_one = vector & ~above;
  endfunction

  function automatic logic [SQ_IDX_W-1:0] encode(input logic [SLOTS-1:0] onehot);
    encode = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (onehot[k]) begin
        encode = encode | SQ_IDX_W'(k);
      end
    end
  endfunction

  function automatic logic [POS_W-1:0] position_of(input logic [SQ_IDX_W-1:0] index, input logic [POS_W-1:0] start);
    position_of = {start[POS_W-1] ^ (index < start[SQ_IDX_W-1:0]), index};
  endfunction

  // The padding positions hold no entry, so the drain never steps on them
  function automatic logic [POS_W-1:0] next_position(input logic [POS_W-1:0] position);
    if (int'(position[SQ_IDX_W-1:0]) == SQ_DEPTH - 1) begin
      next_position = {~position[POS_W-1], {SQ_IDX_W{1'b0}}};
    end else begin
      next_position = position + POS_W'(1);
    end
  endfunction

  // The position itself, or the one after it where it is a disabled entry
  // that holds no store
  function automatic logic [POS_W-1:0] past_gap(input logic [POS_W-1:0] position, input logic [SQ_DEPTH-1:0] gap);
    past_gap = position;
    for (int k = 0; k < SQ_DEPTH; k++) begin
      if (int'(position[SQ_IDX_W-1:0]) == k && gap[k]) begin
        past_gap = next_position(position);
      end
    end
  endfunction

  // Balanced count of the set bits of a dispatch group
  function automatic logic [3:0] count_ones(input logic [ROB_SLOTS-1:0] bits);
    logic [1:0] pair [4];
    logic [2:0] quad [2];
    for (int i = 0; i < 4; i++) begin
      pair[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
    end
    count_ones = {1'b0, quad[0]} + {1'b0, quad[1]};
  endfunction

  function automatic logic [PARITY_W-1:0] entry_parity(input logic [ADDR_W-1:0] addr, input logic [MASK_W-1:0] mask);
    entry_parity[0] = ^addr[7:0];
    entry_parity[1] = ^addr[15:8];
    entry_parity[2] = ^addr[23:16];
    entry_parity[3] = ^addr[31:24];
    entry_parity[4] = ^addr[ADDR_W-1:32];
    entry_parity[5] = ^mask;
  endfunction

  function automatic logic [MASK_W-1:0] data_parity(input logic [DATA_W-1:0] data);
    for (int b = 0; b < MASK_W; b++) begin
      data_parity[b] = ^data[8*b +: 8];
    end
  endfunction

  // ==========================================================================
  // Entry state
  // ==========================================================================
  logic [SQ_DEPTH-1:0]  valid_q;
  logic [SQ_DEPTH-1:0]  committed_q;
  logic [SQ_DEPTH-1:0]  executed_q;
  logic [SQ_DEPTH-1:0]  data_error_q;
  logic [SQ_DEPTH-1:0]  reported_q;
  logic [SQ_DEPTH-1:0]  disable_q;
  logic                 pipe_q [SQ_DEPTH];
  logic [ADDR_W-1:0]    addr_q [SQ_DEPTH];
  logic [MASK_W-1:0]    mask_q [SQ_DEPTH];
  logic [PARITY_W-1:0]  parity_q [SQ_DEPTH];
  logic [MASK_W-1:0]    data_parity_q [SQ_DEPTH];
  logic [ROB_IDX_W-1:0] rob_q [SQ_DEPTH];
  logic [LQ_POS_W-1:0]  bound_q [SQ_DEPTH];

  logic [SLOTS-1:0]     valid_slots;
  logic [SLOTS-1:0]     enabled_slots;

  assign valid_slots = to_slots(valid_q);
  assign enabled_slots = to_slots(~disable_q);

  // ==========================================================================
  // Commit and flush
  // ==========================================================================
  logic [SQ_DEPTH-1:0]  committing;
  logic [SQ_DEPTH-1:0]  committed_now;
  logic [SQ_DEPTH-1:0]  drained;

  always_comb begin
    for (int k = 0; k < SQ_DEPTH; k++) begin
      committing[k] = commit_valid && valid_q[k] && rob_q[k][ROB_IDX_W-1:SLOT_W] == commit_row && commit_mask[rob_q[k][SLOT_W-1:0]];
    end
  end

  assign committed_now = committed_q | committing;

  // ==========================================================================
  // Dispatch group
  // ==========================================================================
  logic [3:0]            placing;
  logic [ROB_SLOTS-1:0]  place_valid;
  logic [POS_W-1:0]      place_pos_q [ROB_SLOTS];
  logic [ROB_IDX_W-1:0]  rank_rob [ROB_SLOTS];
  logic [LQ_POS_W-1:0]   rank_bound [ROB_SLOTS];
  logic [3:0]            stores_before [ROB_SLOTS];
  logic [3:0]            loads_before [ROB_SLOTS];

  assign placing = accept_stores;

  // Rank n is the n-th store of the accepted group. Its boundary is the
  // LQ position that the next load after it took.
  always_comb begin
    for (int k = 0; k < ROB_SLOTS; k++) begin
      stores_before[k] = count_ones(accept_store & ROB_SLOTS'((1 << k) - 1));
      loads_before[k] = count_ones(accept_load & ROB_SLOTS'((1 << k) - 1));
    end
    for (int n = 0; n < ROB_SLOTS; n++) begin
      place_valid[n] = n < int'(placing);
      rank_rob[n] = '0;
      rank_bound[n] = '0;
      for (int k = 0; k < ROB_SLOTS; k++) begin
        if (accept_store[k] && int'(stores_before[k]) == n) begin
          rank_rob[n] = rank_rob[n] | accept_rob_idx[ROB_IDX_W*k +: ROB_IDX_W];
          for (int m = 0; m < ROB_SLOTS; m++) begin
            if (int'(loads_before[k]) == m) begin
              rank_bound[n] = rank_bound[n] | lq_place_pos[LQ_POS_W*m +: LQ_POS_W];
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Offered entries
  // ==========================================================================
  // list_q holds the next enabled positions after the tail, up to 24,
  // before the accepted group is taken off. The offers are the list shifted
  // by that group's size, so the group offered now sees them at once while
  // the list itself is updated from registers. The block of eight at
  // scan_q refills the list whenever eight or fewer offers are left. A
  // disable change empties it for a cycle and restarts it at the tail.
  logic [POS_W-1:0]    list_q [LIST];
  logic [4:0]          list_count_q;
  logic [POS_W-1:0]    scan_q;
  logic                relist_q;
  logic                rollback_due_q;
  logic [POS_W-1:0]    head_q;
  logic [SLOTS-1:0]    head_above_q;

  logic [BLOCK_W-1:0]  scan_block;
  logic [BLOCK_W-1:0]  next_block;
  logic                next_block_wraps;
  logic [7:0]          window;
  logic [3:0]          window_found;
  logic [POS_W-1:0]    found_position [ROB_SLOTS];
  logic [POS_W-1:0]    shown [LIST];
  logic [4:0]          shown_count;
  logic [POS_W-1:0]    tail_now;
  logic [POS_W-1:0]    list_next [LIST];
  logic [4:0]          list_count_next;
  logic [POS_W-1:0]    scan_next;
  logic                room_now;
  logic                disable_event;
  logic [6:0]          free_count;

  // The window is the block of eight holding scan_q, from scan_q on
  assign scan_block = scan_q[SQ_IDX_W-1:3];
  assign next_block_wraps = int'(scan_block) == BLOCKS - 1;
  assign next_block = next_block_wraps ? '0 : scan_block + BLOCK_W'(1);

  always_comb begin
    window = '0;
    for (int b = 0; b < BLOCKS; b++) begin
      if (int'(scan_block) == b) begin
        window = enabled_slots[8*b +: 8];
      end
    end
    for (int i = 0; i < 8; i++) begin
      if (i < int'(scan_q[2:0])) begin
        window[i] = 1'b0;
      end
    end
  end

  // The m-th enabled position of the window
  always_comb begin
    logic [2:0] set_below [8];
    logic [2:0] offset;
    for (int i = 0; i < 8; i++) begin
      set_below[i] = 3'(count_ones(window & 8'((1 << i) - 1)));
    end
    window_found = count_ones(window);
    for (int m = 0; m < ROB_SLOTS; m++) begin
      offset = '0;
      for (int i = 0; i < 8; i++) begin
        if (window[i] && set_below[i] == 3'(m)) begin
          offset = offset | 3'(i);
        end
      end
      found_position[m] = {scan_q[POS_W-1], scan_block, offset};
    end
  end

  // Offers and the list after the accepted group
  always_comb begin
    for (int i = 0; i < LIST; i++) begin
      shown[i] = '0;
      for (int s = 0; s <= ROB_SLOTS; s++) begin
        if (int'(placing) == s && i + s < LIST) begin
          shown[i] = list_q[i+s];
        end
      end
    end
    shown_count = (list_count_q > 5'(placing)) ? list_count_q - 5'(placing) : 5'd0;
  end

  assign tail_now = (shown_count != 5'd0) ? shown[0] : scan_q;

  // As much of the window as fits is taken. The scan moves on to the next
  // block, or to the first enabled position that did not fit.
  always_comb begin
    logic [4:0] space;
    logic       whole;
    space = 5'(LIST) - shown_count;
    whole = 5'(window_found) <= space;
    for (int i = 0; i < LIST; i++) begin
      list_next[i] = shown[i];
      for (int c = 0; c < LIST; c++) begin
        if (int'(shown_count) == c && i >= c && i - c < ROB_SLOTS) begin
          list_next[i] = found_position[(i-c)%ROB_SLOTS];
        end
      end
    end
    list_count_next = shown_count + (whole ? 5'(window_found) : space);
    scan_next = {scan_q[POS_W-1] ^ next_block_wraps, next_block, 3'b000};
    for (int m = 0; m < ROB_SLOTS; m++) begin
      if (!whole && int'(space) == m) begin
        scan_next = found_position[m];
      end
    end
  end

  // Disable changes
  assign disable_event = (reg_dis_write && reg_dis_word >= 5'd20 && reg_dis_word <= 5'd21)
                      || ((dis_set_valid || dis_clear_valid) && dis_record >= RECORD_IDX_W'(SQ_RECORD_BASE) && dis_record < RECORD_IDX_W'(SQ_RECORD_BASE + SQ_DEPTH));

  // Free entries are kept in a counter: entries freed this cycle are added
  // and the entries of the accepted group taken off at each edge, so a
  // freed entry counts in the room of the next cycle. After a flush or a
  // disable change, while allocation is held, the counter is loaded for
  // four cycles from a registered count of the free region, from the first
  // listed position to the head one lap on: the tail moves back in the
  // cycle after a flush, the head follows a cycle later, and the count
  // takes one more. The registered count leaves out the entries freed at
  // the two edges before it was taken, while the head catches up, so each
  // load adds the entries freed in the last three cycles. An entry enabled
  // again inside the occupied region is left out until the next such load,
  // so the counter can still fall short, and a group that the registered
  // count admits can then take more than it holds. The counter stops at
  // zero rather than wrapping.
  logic [POS_W-1:0]    list_first;
  logic [6:0]          free_q;
  (* keep *) logic [6:0] free_next [0:2];
  logic [6:0]          freed_q;
  logic [6:0]          freed_before_q;
  logic [6:0]          freed_now;
  logic [1:0]          drained_count;
  logic [2:0]          recount_q;
  logic [6:0]          free_count_q;
  logic [3:0]          placing_q;

  assign list_first = (list_count_q != 5'd0) ? list_q[0] : scan_q;
  assign free_count = 7'($countones(enabled_slots & ~valid_slots & span(list_first, {~head_q[POS_W-1], head_q[SQ_IDX_W-1:0]})));

  always_ff @(posedge clk) begin
    if (rst) begin
      free_q <= '0;
      free_count_q <= '0;
      placing_q <= '0;
      freed_q <= '0;
      freed_before_q <= '0;
      recount_q <= 3'd4;
    end else begin
      if (flush || disable_event) begin
        recount_q <= 3'd4;
      end else if (recount_q != 3'd0) begin
        recount_q <= recount_q - 3'd1;
      end
      free_count_q <= free_count;
      placing_q <= placing;
      freed_q <= freed_now;
      freed_before_q <= freed_q;
      free_q <= free_next[drained_count];
    end
  end

  // Room for the group offered now, from registers only: eight offers left
  // after the accepted group, and eight free entries beyond it by either
  // count. Both counts can only fall short of the true one: the counter
  // leaves out an entry enabled again inside the occupied region, and the
  // registered count of the free region lags a cycle and still holds the
  // last two groups, which are taken off. The list is counted without this
  // cycle's refill, which its 24 positions allow at eight a cycle.
  always_comb begin
    room_now = recount_q == 3'd0 && !relist_q && !rollback_due_q && list_count_q >= 5'(placing) + 5'd8
             && (free_q >= 7'(placing) + 7'd8 || free_count_q >= 7'(placing_q) + 7'(placing) + 7'd8);
  end

  // ==========================================================================
  // Head and flush rollback
  // ==========================================================================
  // A flush frees the uncommitted stores, which are the youngest. In the
  // next cycle the tail moves back to just after the youngest store left,
  // or to the drain position if that has stepped over disabled entries
  // beyond it, so the queue keeps no holes. The head follows the valid
  // bits a cycle late. Entries freed in that cycle are not valid and cannot
  // be allocated again before it catches up.
  logic [POS_W-1:0]    drain_pos_q;
  logic [SLOTS-1:0]    wrapped;
  logic [SLOTS-1:0]    youngest;
  logic [POS_W-1:0]    after_youngest;
  logic [POS_W-1:0]    rollback;
  logic [SLOTS-1:0]    head_first;
  logic [POS_W-1:0]    head_next;

  assign wrapped = valid_slots & ~head_above_q;
  assign youngest = highest_one((|wrapped) ? wrapped : valid_slots);
  assign after_youngest = next_position(position_of(encode(youngest), head_q));
  assign rollback = ((|valid_q) && !ahead_or_equal(drain_pos_q, after_youngest)) ? after_youngest : drain_pos_q;
  assign head_first = (|(valid_slots & head_above_q)) ? lowest_one(valid_slots & head_above_q) : lowest_one(valid_slots);

  // The head's thermometer is kept beside it for the searches
  always_comb begin
    if (|valid_q) begin
      head_next = {head_q[POS_W-1] ^ !(|(valid_slots & head_above_q)), encode(head_first)};
    end else if (place_valid[0]) begin
      head_next = place_pos_q[0];
    end else begin
      head_next = tail_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q <= '0;
      head_above_q <= '1;
      rollback_due_q <= 1'b0;
    end else begin
      rollback_due_q <= flush;
      head_q <= head_next;
      head_above_q <= at_or_above(head_next[SQ_IDX_W-1:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      list_count_q <= '0;
      scan_q <= '0;
      relist_q <= 1'b0;
      for (int i = 0; i < LIST; i++) begin
        list_q[i] <= '0;
      end
    end else begin
      list_q <= list_next;
      relist_q <= disable_event;
      if (rollback_due_q) begin
        list_count_q <= '0;
        scan_q <= rollback;
      end else if (flush || disable_event) begin
        list_count_q <= list_count_next;
        scan_q <= scan_next;
      end else if (relist_q) begin
        list_count_q <= '0;
        scan_q <= tail_now;
      end else begin
        list_count_q <= list_count_next;
        scan_q <= scan_next;
      end
    end
  end

  // Positions offered this cycle, which the accepted group will have taken
  always_ff @(posedge clk) begin
    for (int n = 0; n < ROB_SLOTS; n++) begin
      place_pos_q[n] <= shown[n];
    end
  end

  always_comb begin
    for (int n = 0; n < ROB_SLOTS; n++) begin
      sq_offer_idx[SQ_IDX_W*n +: SQ_IDX_W] = shown[n][SQ_IDX_W-1:0];
      sq_place_pos[POS_W*n +: POS_W] = place_pos_q[n];
    end
  end

  assign lsq_room = lq_room && room_now;
  assign lsq_empty = lq_empty && !(|valid_q) && !(|accept_store);

  // ==========================================================================
  // Entry parity
  // ==========================================================================
  logic [SQ_DEPTH-1:0]  entry_error;
  logic [SQ_DEPTH-1:0]  store_write;

  logic [SQ_DEPTH-1:0]  entry_error_q;

  always_comb begin
    for (int k = 0; k < SQ_DEPTH; k++) begin
      entry_error[k] = valid_q[k] && (data_error_q[k] || (executed_q[k] && entry_parity(addr_q[k], mask_q[k]) != parity_q[k]));
    end
  end

  // The registered copy serves completion, forwarding and drain, which need
  // it only from the cycle after the entry's write.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_error_q <= '0;
    end else begin
      entry_error_q <= entry_error & ~store_write;
    end
  end

  // ==========================================================================
  // Store stage 1: address register and entry write
  // ==========================================================================
  logic [ST_PIPES-1:0]  st1_valid_q;
  logic [SQ_IDX_W-1:0]  st1_sq_idx_q [ST_PIPES];
  logic [ADDR_W-1:0]    st1_addr_q [ST_PIPES];
  logic [MASK_W-1:0]    st1_mask_q [ST_PIPES];
  logic [DATA_W-1:0]    st1_data_q [ST_PIPES];

  always_ff @(posedge clk) begin
    if (rst) begin
      st1_valid_q <= '0;
    end else begin
      st1_valid_q <= st_valid;
    end
    for (int p = 0; p < ST_PIPES; p++) begin
      st1_sq_idx_q[p] <= st_sq_idx[SQ_IDX_W*p +: SQ_IDX_W];
      st1_addr_q[p] <= st_addr[ADDR_W*p +: ADDR_W];
      st1_mask_q[p] <= st_mask[MASK_W*p +: MASK_W];
      st1_data_q[p] <= st_data[DATA_W*p +: DATA_W];
    end
  end

  // Injection flips bit b of the written entry: address for b < 37, mask
  // for b < 45, store data bit b - 45 above that.
  logic                 inject_used_q;
  logic                 inject_active;
  logic [63:0]          inject_flip;
  logic [ST_PIPES-1:0]  inject_pipe;
  logic [FLIP_W-1:0]    pipe_word [ST_PIPES];
  logic [DATA_W-1:0]    pipe_data [ST_PIPES];
  logic [FLIP_W-1:0]    write_word [SQ_DEPTH];
  logic [PARITY_W-1:0]  write_parity [SQ_DEPTH];
  logic [MASK_W-1:0]    write_data_parity [SQ_DEPTH];
  logic [SQ_DEPTH-1:0]  write_pipe;

  assign inject_active = inject_armed && !inject_used_q;
  assign inject_flip = 64'd1 << inject_bit;

  always_comb begin
    for (int p = 0; p < ST_PIPES; p++) begin
      logic entry_valid;
      entry_valid = 1'b0;
      st1_lq_bound[LQ_POS_W*p +: LQ_POS_W] = '0;
      st1_rob_idx[ROB_IDX_W*p +: ROB_IDX_W] = '0;
      for (int k = 0; k < SQ_DEPTH; k++) begin
        if (int'(st1_sq_idx_q[p]) == k) begin
          entry_valid = valid_q[k];
          st1_lq_bound[LQ_POS_W*p +: LQ_POS_W] = bound_q[k];
          st1_rob_idx[ROB_IDX_W*p +: ROB_IDX_W] = rob_q[k];
        end
      end
      st1_write[p] = st1_valid_q[p] && entry_valid && !flush;
      inject_pipe[p] = inject_active && inject_record == RECORD_IDX_W'(SQ_RECORD_BASE) + RECORD_IDX_W'(st1_sq_idx_q[p]);
      pipe_word[p] = {st1_mask_q[p], st1_addr_q[p]} ^ (inject_pipe[p] ? inject_flip[FLIP_W-1:0] : '0);
      pipe_data[p] = st1_data_q[p] ^ (inject_pipe[p] ? DATA_W'(inject_flip[63:FLIP_W]) : '0);
      st1_sq_idx[SQ_IDX_W*p +: SQ_IDX_W] = st1_sq_idx_q[p];
      st1_addr[ADDR_W*p +: ADDR_W] = pipe_word[p][ADDR_W-1:0];
      st1_mask[MASK_W*p +: MASK_W] = pipe_word[p][FLIP_W-1:ADDR_W];
      st1_data[DATA_W*p +: DATA_W] = pipe_data[p];
    end
    for (int k = 0; k < SQ_DEPTH; k++) begin
      store_write[k] = 1'b0;
      write_word[k] = '0;
      write_parity[k] = '0;
      write_data_parity[k] = '0;
      write_pipe[k] = 1'b0;
      for (int p = 0; p < ST_PIPES; p++) begin
        if (st1_write[p] && int'(st1_sq_idx_q[p]) == k) begin
          store_write[k] = 1'b1;
          write_word[k] = write_word[k] | pipe_word[p];
          write_parity[k] = write_parity[k] | entry_parity(st1_addr_q[p], st1_mask_q[p]);
          write_data_parity[k] = write_data_parity[k] | data_parity(st1_data_q[p]);
          write_pipe[k] = write_pipe[k] | (p == 1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_used_q <= 1'b0;
      inject_done <= 1'b0;
    end else begin
      inject_done <= |(st1_write & inject_pipe);
      if (!inject_armed) begin
        inject_used_q <= 1'b0;
      end else if (|(st1_write & inject_pipe) && !inject_sticky) begin
        inject_used_q <= 1'b1;
      end
    end
  end

  // Store stage 3: the entry must still be valid and clean to complete
  always_comb begin
    for (int p = 0; p < ST_PIPES; p++) begin
      st3_entry_ok[p] = 1'b0;
      for (int k = 0; k < SQ_DEPTH; k++) begin
        if (int'(st3_sq_idx[SQ_IDX_W*p +: SQ_IDX_W]) == k) begin
          st3_entry_ok[p] = st3_valid[p] && valid_q[k] && executed_q[k] && !entry_error_q[k];
        end
      end
    end
  end

  // ==========================================================================
  // Forwarding search
  // ==========================================================================
  // Stage 1 compares the load against every SQ entry older than it, stage 2
  // picks the youngest match, stage 3 checks that it covers the load.
  logic [LD_PIPES-1:0]  fwd2_valid_q;
  logic [SLOTS-1:0]     fwd2_match_q [LD_PIPES];
  logic [MASK_W-1:0]    fwd2_mask_q [LD_PIPES];
  logic [SQ_IDX_W-1:0]  fwd2_bound_q [LD_PIPES];

  logic [LD_PIPES-1:0]  fwd3_valid_q;
  logic [LD_PIPES-1:0]  fwd3_any_q;
  logic [SQ_IDX_W-1:0]  fwd3_idx_q [LD_PIPES];
  logic [MASK_W-1:0]    fwd3_mask_q [LD_PIPES];

  always_ff @(posedge clk) begin
    if (rst) begin
      fwd2_valid_q <= '0;
    end else begin
      fwd2_valid_q <= ld1_valid;
    end
    for (int l = 0; l < LD_PIPES; l++) begin
      logic [POS_W-1:0]   bound;
      logic [SLOTS-1:0]   older;
      logic [ADDR_W-1:0]  addr;
      logic [MASK_W-1:0]  mask;
      bound = ld1_sq_bound[POS_W*l +: POS_W];
      older = span_from(head_q, head_above_q, bound);
      addr = ld1_addr[ADDR_W*l +: ADDR_W];
      mask = ld1_mask[MASK_W*l +: MASK_W];
      fwd2_match_q[l] <= '0;
      for (int k = 0; k < SQ_DEPTH; k++) begin
        fwd2_match_q[l][k] <= valid_q[k] && executed_q[k] && older[k] && addr_q[k] == addr && |(mask_q[k] & mask);
      end
      fwd2_mask_q[l] <= mask;
      fwd2_bound_q[l] <= bound[SQ_IDX_W-1:0];
    end
  end

  // The youngest older store is the highest match below the bound, or else
  // the highest match at or above it, which lies in the previous lap.
  always_ff @(posedge clk) begin
    if (rst) begin
      fwd3_valid_q <= '0;
      fwd3_any_q <= '0;
    end else begin
      fwd3_valid_q <= fwd2_valid_q;
      for (int l = 0; l < LD_PIPES; l++) begin
        fwd3_any_q[l] <= |fwd2_match_q[l];
      end
    end
    for (int l = 0; l < LD_PIPES; l++) begin
      logic [SLOTS-1:0] below;
      below = fwd2_match_q[l] & ~at_or_above(fwd2_bound_q[l]);
      fwd3_idx_q[l] <= (|below) ? encode(highest_one(below)) : encode(highest_one(fwd2_match_q[l]));
      fwd3_mask_q[l] <= fwd2_mask_q[l];
    end
  end

  // Store writes of the last three cycles, for the reuse check
  logic [ST_PIPES-1:0]  written1_q;
  logic [ST_PIPES-1:0]  written2_q;
  logic [SQ_IDX_W-1:0]  written1_idx_q [ST_PIPES];
  logic [SQ_IDX_W-1:0]  written2_idx_q [ST_PIPES];

  always_ff @(posedge clk) begin
    if (rst) begin
      written1_q <= '0;
      written2_q <= '0;
    end else begin
      written1_q <= st1_write;
      written2_q <= written1_q;
    end
    written1_idx_q <= st1_sq_idx_q;
    written2_idx_q <= written1_idx_q;
  end

  // A load replays when its store was written again between the compare and
  // the macro read, or when the store is known to be faulty.
  always_comb begin
    for (int l = 0; l < LD_PIPES; l++) begin
      logic [MASK_W-1:0] store_mask;
      logic              store_bad;
      logic              rewritten;
      logic              covered;
      store_mask = '0;
      store_bad = 1'b0;
      fwd3_pipe[l] = 1'b0;
      fwd3_parity[MASK_W*l +: MASK_W] = '0;
      for (int k = 0; k < SQ_DEPTH; k++) begin
        if (int'(fwd3_idx_q[l]) == k) begin
          store_mask = mask_q[k];
          store_bad = entry_error_q[k];
          fwd3_pipe[l] = pipe_q[k];
          fwd3_parity[MASK_W*l +: MASK_W] = data_parity_q[k];
        end
      end
      rewritten = 1'b0;
      for (int p = 0; p < ST_PIPES; p++) begin
        rewritten = rewritten
                 || (st1_write[p] && st1_sq_idx_q[p] == fwd3_idx_q[l])
                 || (written1_q[p] && written1_idx_q[p] == fwd3_idx_q[l])
                 || (written2_q[p] && written2_idx_q[p] == fwd3_idx_q[l]);
      end
      covered = (fwd3_mask_q[l] & ~store_mask) == '0;
      fwd3_hit[l] = fwd3_valid_q[l] && fwd3_any_q[l] && covered && !rewritten && !store_bad;
      fwd3_replay[l] = fwd3_valid_q[l] && fwd3_any_q[l] && !(covered && !rewritten && !store_bad);
      fwd3_idx[SQ_IDX_W*l +: SQ_IDX_W] = fwd3_idx_q[l];
      fwd3_mask[MASK_W*l +: MASK_W] = fwd3_mask_q[l];
    end
  end

  assign fwd3_valid = fwd3_valid_q;

  // ==========================================================================
  // Drain
  // ==========================================================================
  // drain_pos_q points at the next store to drain, and the candidates are
  // the entries at it and after it. A store counts as committed in the
  // cycle of its commit, which comes from registers, so that its data is
  // read a cycle ahead of its committed bit. The first position being
  // allocated is taken from the list registers rather than the offers, to
  // keep the offer shifter off the read address. A position that holds no
  // store short of the first entry still being allocated is a disabled gap
  // and is stepped over. A pair is issued only if the ports did not stall
  // in the last cycle, and the ports are reloaded only as a pair, so port 0
  // always holds the older store. A read that cannot land is dropped and
  // issued again.
  logic [1:0]           drain1_valid_q;
  logic [POS_W-1:0]     drain1_pos_q [2];
  logic [SQ_IDX_W-1:0]  out_idx_q [2];
  logic                 stall_q;
  logic                 rollback_q;
  logic [POS_W-1:0]     rollback_pos_q;
  logic                 uncorrectable_q;
  logic                 late_req_q;
  logic [SQ_IDX_W-1:0]  late_idx_q;

  logic [POS_W-1:0]     candidate [2];
  logic                 candidate_present;
  logic [1:0]           candidate_committed;
  logic [1:0]           candidate_bad;
  logic [1:0]           candidate_pipe;
  logic [1:0]           candidate_ready;
  logic [MASK_W-1:0]    drain_parity [2];
  (* keep *) logic [ADDR_W-1:0] drain_addr [2];
  (* keep *) logic [MASK_W-1:0] drain_mask [2];
  logic                 issue_ok;
  logic                 late_trigger;
  logic                 step_over;
  logic [POS_W-1:0]     drain_frontier;
  logic                 queue_idle;
  logic [1:0]           taken_port;
  logic                 ports_free;
  logic                 load_pair;
  logic [1:0]           good;
  logic                 drop;
  logic [POS_W-1:0]     drop_pos;
  logic [POS_W-1:0]     drain_pos_next;
  logic [POS_W-1:0]     pair_next_q;
  logic [POS_W-1:0]     pair_next;
  logic [SQ_DEPTH-1:0]  gap;
  logic [POS_W-1:0]     after_pair;

  // The second candidate is held in a register and steps over one free
  // disabled entry, as does the position after the pair, so that a single
  // disabled entry costs the drain no cycle. The next second candidate is
  // formed for each choice of the next position from registers alone.
  assign gap = disable_q & ~valid_q;
  assign candidate[0] = drain_pos_q;
  assign candidate[1] = pair_next_q;
  assign after_pair = past_gap(next_position(pair_next_q), gap);

  always_comb begin
    candidate_present = 1'b0;
    for (int c = 0; c < 2; c++) begin
      candidate_committed[c] = 1'b0;
      candidate_bad[c] = 1'b0;
      candidate_pipe[c] = 1'b0;
      for (int k = 0; k < SQ_DEPTH; k++) begin
        if (int'(candidate[c][SQ_IDX_W-1:0]) == k) begin
          candidate_present = candidate_present || (c == 0 && valid_q[k]);
          candidate_committed[c] = valid_q[k] && committed_now[k] && executed_q[k] && candidate[c] != list_first;
          candidate_bad[c] = entry_error_q[k];
          candidate_pipe[c] = pipe_q[k];
        end
      end
    end
    candidate_ready[0] = candidate_committed[0] && !candidate_bad[0];
    candidate_ready[1] = candidate_committed[1] && !candidate_bad[1] && candidate_ready[0];
  end

  // A committed store found faulty at the drain point is held there for good
  assign late_trigger = candidate_committed[0] && candidate_bad[0] && !rollback_q && !uncorrectable_q;
  assign drain_frontier = place_valid[0] ? place_pos_q[0] : tail_now;
  assign queue_idle = !(|valid_q) && !rollback_due_q;
  assign step_over = !candidate_present && !rollback_due_q && drain_pos_q != drain_frontier;

  assign issue_ok = !stall_q && !rollback_q && !uncorrectable_q;
  assign drain_issue = issue_ok ? candidate_ready : 2'b00;
  assign drain_pipe = candidate_pipe;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      drain_idx[SQ_IDX_W*c +: SQ_IDX_W] = candidate[c][SQ_IDX_W-1:0];
      drain_parity[c] = '0;
      drain_addr[c] = '0;
      drain_mask[c] = '0;
      for (int k = 0; k < SQ_DEPTH; k++) begin
        if (int'(drain1_pos_q[c][SQ_IDX_W-1:0]) == k) begin
          drain_parity[c] = data_parity_q[k];
          drain_addr[c] = addr_q[k];
          drain_mask[c] = mask_q[k];
        end
      end
      drain1_parity[MASK_W*c +: MASK_W] = drain_parity[c];
    end
  end

  // A transfer on port 1 counts only with one on port 0 in the same cycle
  // or with port 0 empty, so the cache never takes the younger store first.
  assign taken_port[0] = st_drain_valid[0] && st_drain_ready[0];
  assign taken_port[1] = st_drain_valid[1] && st_drain_ready[1] && (st_drain_ready[0] || !st_drain_valid[0]);

  // Data check of the pair read last cycle
  assign ports_free = &(~st_drain_valid | taken_port);
  assign load_pair = drain1_valid_q[0] && ports_free;
  assign good[0] = drain1_valid_q[0] && !drain1_data_err[0];
  assign good[1] = drain1_valid_q[1] && !drain1_data_err[1] && good[0];
  assign drain_load = load_pair ? good : 2'b00;
  assign drop = drain1_valid_q[0] && !(load_pair && good[0] && (good[1] || !drain1_valid_q[1]));
  assign drop_pos = (load_pair && good[0]) ? drain1_pos_q[1] : drain1_pos_q[0];

  // The drained entries are counted from the two port transfers, so the
  // ready inputs meet only a two-bit sum on their way to the counter.
  always_comb begin
    logic [1:0] out_enabled;
    out_enabled = '0;
    for (int d = 0; d < 2; d++) begin
      for (int k = 0; k < SQ_DEPTH; k++) begin
        if (int'(out_idx_q[d]) == k) begin
          out_enabled[d] = !disable_q[k];
        end
      end
    end
    drained_count = 2'(taken_port[0] && out_enabled[0]) + 2'(taken_port[1] && out_enabled[1]);
  end

  assign freed_now = 7'(drained_count);

  // The count freed in this cycle arrives late, from the drain ports' ready inputs, so the
  // next counter value is formed for every count that one cycle can free,
  // and the count selects it.
  always_comb begin
    for (int k = 0; k <= 2; k++) begin
      if (recount_q != 3'd0) begin
        free_next[k] = 7'(8'(free_count_q) + 8'(freed_before_q) + 8'(freed_q) + 8'(k));
      end else if (8'(free_q) + 8'(k) >= 8'(placing)) begin
        free_next[k] = 7'(8'(free_q) + 8'(k) - 8'(placing));
      end else begin
        free_next[k] = 7'd0;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < SQ_DEPTH; k++) begin
      drained[k] = 1'b0;
      for (int d = 0; d < 2; d++) begin
        if (taken_port[d] && int'(out_idx_q[d]) == k) begin
          drained[k] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    if (rollback_q) begin
      drain_pos_next = rollback_pos_q;
      pair_next = past_gap(next_position(rollback_pos_q), gap);
    end else if (drain_issue[1]) begin
      drain_pos_next = after_pair;
      pair_next = past_gap(next_position(after_pair), gap);
    end else if (drain_issue[0]) begin
      drain_pos_next = candidate[1];
      pair_next = after_pair;
    end else if (queue_idle) begin
      drain_pos_next = drain_frontier;
      pair_next = past_gap(next_position(drain_frontier), gap);
    end else if (step_over) begin
      drain_pos_next = candidate[1];
      pair_next = after_pair;
    end else begin
      drain_pos_next = drain_pos_q;
      pair_next = past_gap(next_position(drain_pos_q), gap);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_pos_q <= '0;
      pair_next_q <= POS_W'(1);
      drain1_valid_q <= '0;
      st_drain_valid <= '0;
      stall_q <= 1'b0;
      rollback_q <= 1'b0;
      uncorrectable_q <= 1'b0;
      late_req_q <= 1'b0;
      late_idx_q <= '0;
      st_drain_addr <= '0;
      st_drain_mask <= '0;
      for (int c = 0; c < 2; c++) begin
        drain1_pos_q[c] <= '0;
        out_idx_q[c] <= '0;
      end
      rollback_pos_q <= '0;
    end else begin
      drain_pos_q <= drain_pos_next;
      pair_next_q <= pair_next;
      drain1_valid_q <= drop ? 2'b00 : drain_issue;
      drain1_pos_q <= candidate;
      stall_q <= |(st_drain_valid & ~taken_port);
      rollback_q <= drop;
      rollback_pos_q <= drop_pos;
      if (load_pair) begin
        st_drain_valid <= good;
        for (int d = 0; d < 2; d++) begin
          out_idx_q[d] <= drain1_pos_q[d][SQ_IDX_W-1:0];
          st_drain_addr[ADDR_W*d +: ADDR_W] <= drain_addr[d];
          st_drain_mask[MASK_W*d +: MASK_W] <= drain_mask[d];
        end
      end else begin
        st_drain_valid <= st_drain_valid & ~taken_port;
      end
      if (late_trigger) begin
        uncorrectable_q <= 1'b1;
        late_req_q <= 1'b1;
        late_idx_q <= candidate[0][SQ_IDX_W-1:0];
      end else if (sq_late_fault_ack) begin
        late_req_q <= 1'b0;
      end
    end
  end

  assign sq_uncorrectable = uncorrectable_q;
  assign sq_late_fault_req = late_req_q;
  assign sq_late_fault_record = late_req_q ? RECORD_IDX_W'(SQ_RECORD_BASE) + RECORD_IDX_W'(late_idx_q) : '0;

  // ==========================================================================
  // Uncommitted entry faults
  // ==========================================================================
  // The request leaves unregistered, and the load queue takes it in the
  // same cycle, so an SQ fault reaches the set port as soon as an LQ fault.
  logic [SLOTS-1:0]     fault_candidates;
  logic [SLOTS-1:0]     fault_first;
  logic [ROB_IDX_W-1:0] fault_rob;

  assign fault_candidates = to_slots(entry_error_q & valid_q & ~committed_now & ~reported_q) & (flush ? '0 : '1);
  assign fault_first = lowest_one(fault_candidates);

  always_comb begin
    fault_rob = '0;
    for (int k = 0; k < SQ_DEPTH; k++) begin
      if (fault_first[k]) begin
        fault_rob = fault_rob | rob_q[k];
      end
    end
  end

  assign sq_fault_req = |fault_candidates;
  assign sq_fault_rob_idx = fault_rob;
  assign sq_fault_record = (|fault_candidates) ? RECORD_IDX_W'(SQ_RECORD_BASE) + RECORD_IDX_W'(encode(fault_first)) : '0;

  // ==========================================================================
  // Entry update
  // ==========================================================================
  logic [SQ_DEPTH-1:0]  alloc;
  logic [ROB_IDX_W-1:0] alloc_rob [SQ_DEPTH];
  logic [LQ_POS_W-1:0]  alloc_bound [SQ_DEPTH];
  logic [SQ_DEPTH-1:0]  data_bad;

  always_comb begin
    for (int k = 0; k < SQ_DEPTH; k++) begin
      alloc[k] = 1'b0;
      alloc_rob[k] = '0;
      alloc_bound[k] = '0;
      for (int n = 0; n < ROB_SLOTS; n++) begin
        if (place_valid[n] && int'(place_pos_q[n][SQ_IDX_W-1:0]) == k) begin
          alloc[k] = !flush;
          alloc_rob[k] = alloc_rob[k] | rank_rob[n];
          alloc_bound[k] = alloc_bound[k] | rank_bound[n];
        end
      end
      data_bad[k] = 1'b0;
      for (int l = 0; l < LD_PIPES; l++) begin
        if (fwd_err_valid[l] && int'(fwd_err_idx[SQ_IDX_W*l +: SQ_IDX_W]) == k) begin
          data_bad[k] = 1'b1;
        end
      end
      for (int d = 0; d < 2; d++) begin
        if (drain1_valid_q[d] && drain1_data_err[d] && int'(drain1_pos_q[d][SQ_IDX_W-1:0]) == k) begin
          data_bad[k] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      committed_q <= '0;
      executed_q <= '0;
      data_error_q <= '0;
      reported_q <= '0;
    end else begin
      for (int k = 0; k < SQ_DEPTH; k++) begin
        if (drained[k] || (flush && !committed_now[k])) begin
          valid_q[k] <= 1'b0;
          committed_q[k] <= 1'b0;
        end else if (alloc[k]) begin
          valid_q[k] <= 1'b1;
          committed_q[k] <= 1'b0;
        end else if (committing[k]) begin
          committed_q[k] <= 1'b1;
        end
        if (alloc[k]) begin
          executed_q[k] <= 1'b0;
          data_error_q[k] <= 1'b0;
          reported_q[k] <= 1'b0;
        end else begin
          if (store_write[k]) begin
            executed_q[k] <= 1'b1;
          end
          if (data_bad[k]) begin
            data_error_q[k] <= 1'b1;
          end else if (store_write[k]) begin
            data_error_q[k] <= 1'b0;
          end
          if (sq_fault_ack && fault_first[k]) begin
            reported_q[k] <= 1'b1;
          end
        end
      end
    end
  end

  // Each entry's fields are clocked only when written, which saves a hold
  // multiplexer on every bit.
  for (genvar k = 0; k < SQ_DEPTH; k++) begin : g_entry
    logic                 alloc_clk;
    logic                 write_clk;
    logic [ROB_IDX_W-1:0] rob_entry;
    logic [LQ_POS_W-1:0]  bound_entry;
    logic [FLIP_W-1:0]    word_entry;
    logic [PARITY_W-1:0]  parity_entry;
    logic [MASK_W-1:0]    data_parity_entry;
    logic                 pipe_entry;

    clock_gate u_alloc_gate (
      .clk       (clk),
      .enable    (alloc[k]),
      .test_mode (test_mode),
      .gated_clk (alloc_clk)
    );

    clock_gate u_write_gate (
      .clk       (clk),
      .enable    (store_write[k]),
      .test_mode (test_mode),
      .gated_clk (write_clk)
    );

    always_ff @(posedge alloc_clk) begin
      rob_entry <= alloc_rob[k];
      bound_entry <= alloc_bound[k];
    end

    always_ff @(posedge write_clk) begin
      word_entry <= write_word[k];
      parity_entry <= write_parity[k];
      data_parity_entry <= write_data_parity[k];
      pipe_entry <= write_pipe[k];
    end

    assign rob_q[k] = rob_entry;
    assign bound_q[k] = bound_entry;
    assign addr_q[k] = word_entry[ADDR_W-1:0];
    assign mask_q[k] = word_entry[FLIP_W-1:ADDR_W];
    assign parity_q[k] = parity_entry;
    assign data_parity_q[k] = data_parity_entry;
    assign pipe_q[k] = pipe_entry;
  end

  // ==========================================================================
  // Disable bits
  // ==========================================================================
  // A classification beats a register write, which beats the sweep
  always_ff @(posedge clk) begin
    if (rst) begin
      disable_q <= '0;
    end else begin
      for (int k = 0; k < SQ_DEPTH; k++) begin
        if (dis_set_valid && dis_record == RECORD_IDX_W'(SQ_RECORD_BASE + k)) begin
          disable_q[k] <= 1'b1;
        end else if (reg_dis_write && reg_dis_word == 5'(20 + k / 32)) begin
          disable_q[k] <= reg_dis_data[k % 32];
        end else if (dis_clear_valid && dis_record == RECORD_IDX_W'(SQ_RECORD_BASE + k)) begin
          disable_q[k] <= 1'b0;
        end
      end
    end
  end

  assign sq_disable = 64'(disable_q);

endmodule
