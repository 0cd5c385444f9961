// ============================================================================
// lsq_load_queue.sv   Load queue and ordering search
// ============================================================================
module lsq_load_queue
  import shehnai_pkg::*;
#(
  parameter int LQ_DEPTH = 51
)
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              test_mode,

  // Dispatch
  input  logic                              disp_fire,
  input  logic [ROB_SLOTS-1:0]              disp_uop_valid,
  input  logic [ROB_SLOTS-1:0]              disp_is_load,
  input  logic [ROB_SLOTS-1:0]              disp_is_store,
  input  logic [ROB_SLOTS*ROB_IDX_W-1:0]    disp_rob_idx,
  output logic [ROB_SLOTS*LQ_IDX_W-1:0]     lq_offer_idx,

  // Accepted group and offered positions, shared with the store queue
  output logic [ROB_SLOTS-1:0]              accept_load,
  output logic [ROB_SLOTS-1:0]              accept_store,
  output logic [3:0]                        accept_stores,
  output logic [ROB_SLOTS*ROB_IDX_W-1:0]    accept_rob_idx,
  output logic [ROB_SLOTS*(LQ_IDX_W+1)-1:0] lq_place_pos,
  input  logic [ROB_SLOTS*(SQ_IDX_W+1)-1:0] sq_place_pos,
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
  output logic                              lsq_fault_pending,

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

  // ==========================================================================
  // Sizes
  // ==========================================================================
  // The index space is padded to whole blocks of eight. Padding entries are
  // never enabled, so the offer scan can walk aligned blocks.
  localparam int SLOTS    = 8 * ((LQ_DEPTH + 7) / 8);
  localparam int BLOCKS   = SLOTS / 8;
  localparam int BLOCK_W  = LQ_IDX_W - 3;
  localparam int POS_W    = LQ_IDX_W + 1;
  localparam int SQ_POS_W = SQ_IDX_W + 1;
  localparam int PARITY_W = 6;
  localparam int LIST     = 24;
  localparam int FLIP_W   = ADDR_W + MASK_W;

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic logic [SLOTS-1:0] to_slots(input logic [LQ_DEPTH-1:0] entries);
    to_slots = '0;
    for (int k = 0; k < LQ_DEPTH; k++) begin
      to_slots[k] = entries[k];
    end
  endfunction

  function automatic logic [SLOTS-1:0] at_or_above(input logic [LQ_IDX_W-1:0] index);
    for (int k = 0; k < SLOTS; k++) begin
      at_or_above[k] = k >= int'(index);
    end
  endfunction

  // Entries in [start, bound) in circular order, empty when bound lies behind start
  function automatic logic [SLOTS-1:0] span(input logic [POS_W-1:0] start, input logic [POS_W-1:0] bound);
    logic [LQ_IDX_W-1:0] start_index;
    logic [LQ_IDX_W-1:0] bound_index;
    start_index = start[LQ_IDX_W-1:0];
    bound_index = bound[LQ_IDX_W-1:0];
    if (start[POS_W-1] == bound[POS_W-1]) begin
      span = (bound_index >= start_index) ? (at_or_above(start_index) & ~at_or_above(bound_index)) : '0;
    end else begin
      span = (bound_index <= start_index) ? (at_or_above(start_index) | ~at_or_above(bound_index)) : '0;
    end
  endfunction

  // Entries in [start, bound) in circular order as span() gives, with the
  // start's thermometer supplied from a register
  function automatic logic [SLOTS-1:0] span_from(input logic [POS_W-1:0] start, input logic [SLOTS-1:0] start_above, input logic [POS_W-1:0] bound);
    logic [LQ_IDX_W-1:0] start_index;
    logic [LQ_IDX_W-1:0] bound_index;
    start_index = start[LQ_IDX_W-1:0];
    bound_index = bound[LQ_IDX_W-1:0];
    if (start[POS_W-1] == bound[POS_W-1]) begin
      span_from = (bound_index >= start_index) ? (start_above & ~at_or_above(bound_index)) : '0;
    end else begin
      span_from = (bound_index <= start_index) ? (start_above | ~at_or_above(bound_index)) : '0;
    end
  endfunction

  function automatic logic ahead_or_equal(input logic [POS_W-1:0] position, input logic [POS_W-1:0] reference);
    if (position[POS_W-1] == reference[POS_W-1]) begin
      ahead_or_equal = position[LQ_IDX_W-1:0] >= reference[LQ_IDX_W-1:0];
    end else begin
      ahead_or_equal = position[LQ_IDX_W-1:0] <= reference[LQ_IDX_W-1:0];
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

  function automatic logic [SLOTS-1:0] first_from(input logic [SLOTS-1:0] vector, input logic [LQ_IDX_W-1:0] start);
    logic [SLOTS-1:0] upper;
    upper = vector & at_or_above(start);
    first_from = (|upper) ? lowest_one(upper) : lowest_one(vector);
  endfunction

  function automatic logic [LQ_IDX_W-1:0] encode(input logic [SLOTS-1:0] onehot);
    encode = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (onehot[k]) begin
        encode = encode | LQ_IDX_W'(k);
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

  // ==========================================================================
  // Entry state
  // ==========================================================================
  logic [LQ_DEPTH-1:0]  valid_q;
  logic [LQ_DEPTH-1:0]  executed_q;
  logic [LQ_DEPTH-1:0]  disable_q;
  logic [ADDR_W-1:0]    addr_q [LQ_DEPTH];
  logic [MASK_W-1:0]    mask_q [LQ_DEPTH];
  logic [PARITY_W-1:0]  parity_q [LQ_DEPTH];
  logic [ROB_IDX_W-1:0] rob_q [LQ_DEPTH];
  logic [SQ_POS_W-1:0]  bound_q [LQ_DEPTH];

  logic [SLOTS-1:0]     valid_slots;
  logic [SLOTS-1:0]     enabled_slots;

  assign valid_slots = to_slots(valid_q);
  assign enabled_slots = to_slots(~disable_q);

  // ==========================================================================
  // Commit and flush
  // ==========================================================================
  logic [LQ_DEPTH-1:0]  retire;

  always_comb begin
    for (int j = 0; j < LQ_DEPTH; j++) begin
      retire[j] = commit_valid && valid_q[j] && rob_q[j][ROB_IDX_W-1:SLOT_W] == commit_row && commit_mask[rob_q[j][SLOT_W-1:0]];
    end
  end

  // ==========================================================================
  // Dispatch group
  // ==========================================================================
  logic [3:0]            accept_loads;

  // The group accepted at the last edge, kept here for both queues. Its
  // entries are written in the following cycle, from these registers, and
  // are valid from the second cycle after acceptance, in time for an issue
  // in the first.
  always_ff @(posedge clk) begin
    if (rst) begin
      accept_load <= '0;
      accept_store <= '0;
      accept_loads <= '0;
      accept_stores <= '0;
    end else begin
      accept_load <= (disp_fire && !flush) ? (disp_uop_valid & disp_is_load) : '0;
      accept_store <= (disp_fire && !flush) ? (disp_uop_valid & disp_is_store) : '0;
      accept_loads <= (disp_fire && !flush) ? count_ones(disp_uop_valid & disp_is_load) : '0;
      accept_stores <= (disp_fire && !flush) ? count_ones(disp_uop_valid & disp_is_store) : '0;
    end
    accept_rob_idx <= disp_rob_idx;
  end

  logic [3:0]            placing;
  logic [ROB_SLOTS-1:0]  place_valid;
  logic [POS_W-1:0]      place_pos_q [ROB_SLOTS];
  logic [ROB_IDX_W-1:0]  rank_rob [ROB_SLOTS];
  logic [SQ_POS_W-1:0]   rank_bound [ROB_SLOTS];
  logic [3:0]            loads_before [ROB_SLOTS];
  logic [3:0]            stores_before [ROB_SLOTS];

  assign placing = accept_loads;

  // Rank n is the n-th load of the accepted group. Its boundary is the
  // SQ position that the next store after it took.
  always_comb begin
    for (int k = 0; k < ROB_SLOTS; k++) begin
      loads_before[k] = count_ones(accept_load & ROB_SLOTS'((1 << k) - 1));
      stores_before[k] = count_ones(accept_store & ROB_SLOTS'((1 << k) - 1));
    end
    for (int n = 0; n < ROB_SLOTS; n++) begin
      place_valid[n] = n < int'(placing);
      rank_rob[n] = '0;
      rank_bound[n] = '0;
      for (int k = 0; k < ROB_SLOTS; k++) begin
        if (accept_load[k] && int'(loads_before[k]) == n) begin
          rank_rob[n] = rank_rob[n] | accept_rob_idx[ROB_IDX_W*k +: ROB_IDX_W];
          for (int m = 0; m < ROB_SLOTS; m++) begin
            if (int'(stores_before[k]) == m) begin
              rank_bound[n] = rank_bound[n] | sq_place_pos[SQ_POS_W*m +: SQ_POS_W];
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
  assign scan_block = scan_q[LQ_IDX_W-1:3];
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
  assign disable_event = (reg_dis_write && reg_dis_word >= 5'd16 && reg_dis_word <= 5'd18)
                      || ((dis_set_valid || dis_clear_valid) && dis_record >= RECORD_IDX_W'(LQ_RECORD_BASE) && dis_record < RECORD_IDX_W'(LQ_RECORD_BASE + LQ_DEPTH));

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
  (* keep *) logic [6:0] free_next [0:8];
  logic [6:0]          freed_q;
  logic [6:0]          freed_before_q;
  logic [6:0]          freed_now;
  logic [2:0]          recount_q;
  logic [6:0]          free_count_q;
  logic [3:0]          placing_q;

  assign list_first = (list_count_q != 5'd0) ? list_q[0] : scan_q;
  assign free_count = 7'($countones(enabled_slots & ~valid_slots & span(list_first, {~head_q[POS_W-1], head_q[LQ_IDX_W-1:0]})));
  assign freed_now = 7'($countones(retire & ~disable_q));

  // The count freed in this cycle arrives late, from commit, so the
  // next counter value is formed for every count that one cycle can free,
  // and the count selects it.
  always_comb begin
    for (int k = 0; k <= 8; k++) begin
      if (recount_q != 3'd0) begin
        free_next[k] = 7'(8'(free_count_q) + 8'(freed_before_q) + 8'(freed_q) + 8'(k));
      end else if (8'(free_q) + 8'(k) >= 8'(placing)) begin
        free_next[k] = 7'(8'(free_q) + 8'(k) - 8'(placing));
      end else begin
        free_next[k] = 7'd0;
      end
    end
  end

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
      free_q <= free_next[freed_now[3:0]];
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
    room_now = recount_q == 3'd0 && !relist_q && list_count_q >= 5'(placing) + 5'd8
             && (free_q >= 7'(placing) + 7'd8 || free_count_q >= 7'(placing_q) + 7'(placing) + 7'd8);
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
      if (disable_event) begin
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
      lq_offer_idx[LQ_IDX_W*n +: LQ_IDX_W] = shown[n][LQ_IDX_W-1:0];
      lq_place_pos[POS_W*n +: POS_W] = place_pos_q[n];
    end
  end

  assign lq_room = room_now;
  assign lq_empty = !(|valid_q) && !(|accept_load);

  // ==========================================================================
  // Load stage 1: address register
  // ==========================================================================
  logic [LD_PIPES-1:0]   ld1_valid_q;
  logic [LQ_IDX_W-1:0]   ld1_lq_idx_q [LD_PIPES];
  logic [ADDR_W-1:0]     ld1_addr_q [LD_PIPES];
  logic [MASK_W-1:0]     ld1_mask_q [LD_PIPES];

  always_ff @(posedge clk) begin
    if (rst) begin
      ld1_valid_q <= '0;
    end else begin
      ld1_valid_q <= ld_valid;
    end
    for (int l = 0; l < LD_PIPES; l++) begin
      ld1_lq_idx_q[l] <= ld_lq_idx[LQ_IDX_W*l +: LQ_IDX_W];
      ld1_addr_q[l] <= ld_addr[ADDR_W*l +: ADDR_W];
      ld1_mask_q[l] <= ld_mask[MASK_W*l +: MASK_W];
    end
  end

  always_comb begin
    for (int l = 0; l < LD_PIPES; l++) begin
      ld1_addr[ADDR_W*l +: ADDR_W] = ld1_addr_q[l];
      ld1_mask[MASK_W*l +: MASK_W] = ld1_mask_q[l];
      ld1_sq_bound[SQ_POS_W*l +: SQ_POS_W] = '0;
      for (int j = 0; j < LQ_DEPTH; j++) begin
        if (int'(ld1_lq_idx_q[l]) == j) begin
          ld1_sq_bound[SQ_POS_W*l +: SQ_POS_W] = bound_q[j];
        end
      end
    end
  end

  assign ld1_valid = ld1_valid_q;

  // ==========================================================================
  // Load entry write and error injection
  // ==========================================================================
  // The entry takes the address in the cycle after issue, so a store
  // searching the LQ sees the load from the second cycle after issue.
  logic                 inject_used_q;
  logic                 inject_active;
  logic [FLIP_W-1:0]    inject_flip;
  logic [LD_PIPES-1:0]  inject_pipe;
  logic [FLIP_W-1:0]    pipe_word [LD_PIPES];
  logic [PARITY_W-1:0]  pipe_parity [LD_PIPES];
  logic [LQ_DEPTH-1:0]  load_write;
  logic [FLIP_W-1:0]    write_word [LQ_DEPTH];
  logic [PARITY_W-1:0]  write_parity [LQ_DEPTH];
  logic [LQ_DEPTH-1:0]  inject_entry;

  assign inject_active = inject_armed && !inject_used_q && int'(inject_bit) < FLIP_W;
  assign inject_flip = FLIP_W'(1) << inject_bit;

  always_comb begin
    for (int l = 0; l < LD_PIPES; l++) begin
      inject_pipe[l] = inject_active && inject_record == RECORD_IDX_W'(LQ_RECORD_BASE) + RECORD_IDX_W'(ld1_lq_idx_q[l]);
      pipe_parity[l] = entry_parity(ld1_addr_q[l], ld1_mask_q[l]);
      pipe_word[l] = {ld1_mask_q[l], ld1_addr_q[l]} ^ (inject_pipe[l] ? inject_flip : '0);
    end
    for (int j = 0; j < LQ_DEPTH; j++) begin
      load_write[j] = 1'b0;
      write_word[j] = '0;
      write_parity[j] = '0;
      for (int l = 0; l < LD_PIPES; l++) begin
        if (ld1_valid_q[l] && int'(ld1_lq_idx_q[l]) == j) begin
          load_write[j] = valid_q[j] && !retire[j] && !flush;
          write_word[j] = write_word[j] | pipe_word[l];
          write_parity[j] = write_parity[j] | pipe_parity[l];
        end
      end
      inject_entry[j] = inject_active && inject_record == RECORD_IDX_W'(LQ_RECORD_BASE + j);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_used_q <= 1'b0;
      inject_done <= 1'b0;
    end else begin
      inject_done <= |(load_write & inject_entry);
      if (!inject_armed) begin
        inject_used_q <= 1'b0;
      end else if (|(load_write & inject_entry) && !inject_sticky) begin
        inject_used_q <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Entry parity
  // ==========================================================================
  logic [SLOTS-1:0]     error_first;
  logic                 fault_from_lq;
  logic [ROB_IDX_W-1:0] error_rob;

  logic [LQ_DEPTH-1:0]  entry_error_q;
  logic [LQ_DEPTH-1:0]  error_pending;

  // The check is registered, and cleared by a new write of the entry, so a
  // report starts from flops a cycle after the word is written.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_error_q <= '0;
    end else begin
      for (int j = 0; j < LQ_DEPTH; j++) begin
        entry_error_q[j] <= !load_write[j] && executed_q[j] && entry_parity(addr_q[j], mask_q[j]) != parity_q[j];
      end
    end
  end

  // The first faulty entry is chosen from flops; a retiring one is only
  // skipped at the end, and the next is reported a cycle later.
  assign error_pending = entry_error_q & executed_q;
  assign error_first = lowest_one(to_slots(error_pending));
  assign fault_from_lq = !sq_fault_req && !flush && (|(error_first[LQ_DEPTH-1:0] & ~retire));

  always_comb begin
    error_rob = '0;
    for (int j = 0; j < LQ_DEPTH; j++) begin
      if (error_first[j]) begin
        error_rob = error_rob | rob_q[j];
      end
    end
  end

  // The store queue's request is taken at once, so it never waits on the LQ.
  assign sq_fault_ack = sq_fault_req;

  // Commit holds retirement while a fault is on its way to the ROB status,
  // so that an error found before its micro-op retires stays precise.
  assign lsq_fault_pending = sq_fault_req | (|error_pending) | lsq_fault_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      lsq_fault_valid <= 1'b0;
      lsq_fault_rob_idx <= '0;
      lsq_fault_record <= '0;
    end else begin
      lsq_fault_valid <= sq_fault_req || fault_from_lq;
      if (sq_fault_req) begin
        lsq_fault_rob_idx <= sq_fault_rob_idx;
        lsq_fault_record <= sq_fault_record;
      end else if (|error_pending) begin
        lsq_fault_rob_idx <= error_rob;
        lsq_fault_record <= RECORD_IDX_W'(LQ_RECORD_BASE) + RECORD_IDX_W'(encode(error_first));
      end else begin
        lsq_fault_rob_idx <= '0;
        lsq_fault_record <= '0;
      end
    end
  end

  // ==========================================================================
  // Entry update
  // ==========================================================================
  logic [LQ_DEPTH-1:0]  alloc;
  logic [ROB_IDX_W-1:0] alloc_rob [LQ_DEPTH];
  logic [SQ_POS_W-1:0]  alloc_bound [LQ_DEPTH];

  always_comb begin
    for (int j = 0; j < LQ_DEPTH; j++) begin
      alloc[j] = 1'b0;
      alloc_rob[j] = '0;
      alloc_bound[j] = '0;
      for (int n = 0; n < ROB_SLOTS; n++) begin
        if (place_valid[n] && int'(place_pos_q[n][LQ_IDX_W-1:0]) == j) begin
          alloc[j] = !flush;
          alloc_rob[j] = alloc_rob[j] | rank_rob[n];
          alloc_bound[j] = alloc_bound[j] | rank_bound[n];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      executed_q <= '0;
    end else begin
      for (int j = 0; j < LQ_DEPTH; j++) begin
        if (flush || retire[j]) begin
          valid_q[j] <= 1'b0;
          executed_q[j] <= 1'b0;
        end else if (alloc[j]) begin
          valid_q[j] <= 1'b1;
          executed_q[j] <= 1'b0;
        end else if (load_write[j]) begin
          executed_q[j] <= 1'b1;
        end else if (fault_from_lq && error_first[j]) begin
          executed_q[j] <= 1'b0;
        end
      end
    end
  end

  // Each entry's fields are clocked only when written, which saves a hold
  // multiplexer on every bit.
  for (genvar j = 0; j < LQ_DEPTH; j++) begin : g_entry
    logic alloc_clk;
    logic write_clk;

    clock_gate u_alloc_gate (
      .clk       (clk),
      .enable    (alloc[j]),
      .test_mode (test_mode),
      .gated_clk (alloc_clk)
    );

    clock_gate u_write_gate (
      .clk       (clk),
      .enable    (load_write[j]),
      .test_mode (test_mode),
      .gated_clk (write_clk)
    );

    logic [ROB_IDX_W-1:0] rob_entry;
    logic [SQ_POS_W-1:0]  bound_entry;
    logic [FLIP_W-1:0]    word_entry;
    logic [PARITY_W-1:0]  parity_entry;

    always_ff @(posedge alloc_clk) begin
      rob_entry <= alloc_rob[j];
      bound_entry <= alloc_bound[j];
    end

    always_ff @(posedge write_clk) begin
      word_entry <= write_word[j];
      parity_entry <= write_parity[j];
    end

    assign rob_q[j] = rob_entry;
    assign bound_q[j] = bound_entry;
    assign addr_q[j] = word_entry[ADDR_W-1:0];
    assign mask_q[j] = word_entry[FLIP_W-1:ADDR_W];
    assign parity_q[j] = parity_entry;
  end

  // ==========================================================================
  // Head
  // ==========================================================================
  // The head follows the valid bits a cycle late. Entries freed in that
  // cycle are not valid and cannot be allocated again before it catches up.
  logic [SLOTS-1:0]    head_first;
  logic [LQ_IDX_W-1:0] head_index;
  logic                head_same_lap;
  logic [POS_W-1:0]    head_next;

  assign head_first = (|(valid_slots & head_above_q)) ? lowest_one(valid_slots & head_above_q) : lowest_one(valid_slots);
  assign head_index = encode(head_first);
  assign head_same_lap = |(valid_slots & head_above_q);

  always_comb begin
    if (|valid_q) begin
      head_next = {head_q[POS_W-1] ^ !head_same_lap, head_index};
    end else if (place_valid[0]) begin
      head_next = place_pos_q[0];
    end else begin
      head_next = tail_now;
    end
  end

  // The head's thermometer is kept beside it for the searches
  always_ff @(posedge clk) begin
    if (rst) begin
      head_q <= '0;
      head_above_q <= '1;
    end else begin
      head_q <= head_next;
      head_above_q <= at_or_above(head_next[LQ_IDX_W-1:0]);
    end
  end

  // ==========================================================================
  // Disable bits
  // ==========================================================================
  // A classification beats a register write, which beats the sweep
  always_ff @(posedge clk) begin
    if (rst) begin
      disable_q <= '0;
    end else begin
      for (int j = 0; j < LQ_DEPTH; j++) begin
        if (dis_set_valid && dis_record == RECORD_IDX_W'(LQ_RECORD_BASE + j)) begin
          disable_q[j] <= 1'b1;
        end else if (reg_dis_write && reg_dis_word == 5'(16 + j / 32)) begin
          disable_q[j] <= reg_dis_data[j % 32];
        end else if (dis_clear_valid && dis_record == RECORD_IDX_W'(LQ_RECORD_BASE + j)) begin
          disable_q[j] <= 1'b0;
        end
      end
    end
  end

  assign lq_disable = 96'(disable_q);

  // ==========================================================================
  // Ordering search
  // ==========================================================================
  // Store stage 2 compares against every LQ entry, stage 3 picks the oldest
  // marked load. Completion and mark leave together from stage 3.
  logic [ST_PIPES-1:0]  st2_valid_q;
  logic [ADDR_W-1:0]    st2_addr_q [ST_PIPES];
  logic [MASK_W-1:0]    st2_mask_q [ST_PIPES];
  logic [POS_W-1:0]     st2_bound_q [ST_PIPES];
  logic [ROB_IDX_W-1:0] st2_rob_q [ST_PIPES];
  logic [SQ_IDX_W-1:0]  st2_sq_idx_q [ST_PIPES];

  logic [SLOTS-1:0]     st2_match [ST_PIPES];
  logic [POS_W-1:0]     st2_start [ST_PIPES];

  logic [ST_PIPES-1:0]  st3_valid_q;
  logic [SLOTS-1:0]     st3_match_q [ST_PIPES];
  logic [LQ_IDX_W-1:0]  st3_start_q [ST_PIPES];
  logic [ROB_IDX_W-1:0] st3_rob_q [ST_PIPES];
  logic [SQ_IDX_W-1:0]  st3_sq_idx_q [ST_PIPES];

  always_ff @(posedge clk) begin
    if (rst) begin
      st2_valid_q <= '0;
    end else begin
      st2_valid_q <= flush ? '0 : st1_write;
    end
    for (int p = 0; p < ST_PIPES; p++) begin
      st2_addr_q[p] <= st1_addr[ADDR_W*p +: ADDR_W];
      st2_mask_q[p] <= st1_mask[MASK_W*p +: MASK_W];
      st2_bound_q[p] <= st1_lq_bound[POS_W*p +: POS_W];
      st2_rob_q[p] <= st1_rob_idx[ROB_IDX_W*p +: ROB_IDX_W];
      st2_sq_idx_q[p] <= st1_sq_idx[SQ_IDX_W*p +: SQ_IDX_W];
    end
  end

  always_comb begin
    for (int p = 0; p < ST_PIPES; p++) begin
      logic [SLOTS-1:0] younger;
      younger = ~span_from(head_q, head_above_q, st2_bound_q[p]);
      st2_match[p] = '0;
      for (int j = 0; j < LQ_DEPTH; j++) begin
        st2_match[p][j] = valid_q[j] && executed_q[j] && younger[j] && addr_q[j] == st2_addr_q[p] && |(mask_q[j] & st2_mask_q[p]);
      end
      st2_start[p] = ahead_or_equal(st2_bound_q[p], head_q) ? st2_bound_q[p] : head_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      st3_valid_q <= '0;
    end else begin
      st3_valid_q <= flush ? '0 : st2_valid_q;
    end
    for (int p = 0; p < ST_PIPES; p++) begin
      st3_match_q[p] <= st2_match[p];
      st3_start_q[p] <= st2_start[p][LQ_IDX_W-1:0];
      st3_rob_q[p] <= st2_rob_q[p];
      st3_sq_idx_q[p] <= st2_sq_idx_q[p];
    end
  end

  always_comb begin
    for (int p = 0; p < ST_PIPES; p++) begin
      st3_sq_idx[SQ_IDX_W*p +: SQ_IDX_W] = st3_sq_idx_q[p];
    end
  end

  assign st3_valid = st3_valid_q;

  logic [ST_PIPES-1:0]  mark_any;
  logic [ROB_IDX_W-1:0] mark_rob [ST_PIPES];
  logic [ST_PIPES-1:0]  complete;

  always_comb begin
    for (int p = 0; p < ST_PIPES; p++) begin
      logic [SLOTS-1:0] marked;
      logic [SLOTS-1:0] oldest;
      marked = st3_match_q[p] & valid_slots;
      oldest = first_from(marked, st3_start_q[p]);
      mark_any[p] = |marked;
      mark_rob[p] = '0;
      for (int j = 0; j < LQ_DEPTH; j++) begin
        if (oldest[j]) begin
          mark_rob[p] = mark_rob[p] | rob_q[j];
        end
      end
      complete[p] = st3_valid_q[p] && st3_entry_ok[p] && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      st_cmp_valid <= '0;
      ord_valid <= '0;
      st_cmp_rob_idx <= '0;
      ord_rob_idx <= '0;
    end else begin
      st_cmp_valid <= complete;
      ord_valid <= complete & mark_any;
      for (int p = 0; p < ST_PIPES; p++) begin
        st_cmp_rob_idx[ROB_IDX_W*p +: ROB_IDX_W] <= complete[p] ? st3_rob_q[p] : '0;
        ord_rob_idx[ROB_IDX_W*p +: ROB_IDX_W] <= (complete[p] && mark_any[p]) ? mark_rob[p] : '0;
      end
    end
  end

endmodule
