// ============================================================================
// rob_status.sv   Lower ROB status, completion decode, exception location
// ============================================================================
module rob_status
  import shehnai_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  // Set ports
  input  logic [WB_PORTS-1:0]               wb_valid,
  input  logic [WB_PORTS*ROB_IDX_W-1:0]     wb_rob_idx,
  input  logic [WB_PORTS-1:0]               wb_exc,
  input  logic [WB_PORTS*EXC_W-1:0]         wb_exc_code,
  input  logic [LD_PIPES-1:0]               ld_done_valid,
  input  logic [LD_PIPES*ROB_IDX_W-1:0]     ld_done_rob_idx,
  input  logic [ST_PIPES-1:0]               st_cmp_valid,
  input  logic [ST_PIPES*ROB_IDX_W-1:0]     st_cmp_rob_idx,
  input  logic [ST_PIPES-1:0]               ord_valid,
  input  logic [ST_PIPES*ROB_IDX_W-1:0]     ord_rob_idx,
  input  logic                              lsq_fault_valid,
  input  logic [ROB_IDX_W-1:0]              lsq_fault_rob_idx,
  input  logic [RECORD_IDX_W-1:0]           lsq_fault_record,

  // Registered set ports for rob_upper
  output logic [WB_PORTS-1:0]               set_wb_valid,
  output logic [WB_PORTS*ROB_IDX_W-1:0]     set_wb_idx,
  output logic [WB_PORTS-1:0]               set_wb_exc,
  output logic [LD_PIPES+ST_PIPES-1:0]      set_done_valid,
  output logic [(LD_PIPES+ST_PIPES)*ROB_IDX_W-1:0] set_done_idx,
  output logic [ST_PIPES:0]                 set_mark_valid,
  output logic [(ST_PIPES+1)*ROB_IDX_W-1:0] set_mark_idx,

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
  input  logic [ROB_ROWS-1:0]               row_busy,

  // Head row
  input  logic [ROW_W-1:0]                  head_row,
  input  logic [LOWER_ROWS-1:0]             head_row_hot,
  input  logic [ROB_SLOTS-1:0]              head_retired,
  input  logic                              free_valid,
  input  logic [ROW_W-1:0]                  free_row,
  output logic [ROB_SLOTS-1:0]              head_valid,
  output logic [ROB_SLOTS-1:0]              head_complete,
  output logic [ROB_SLOTS-1:0]              head_exc,

  // Exception location register
  output logic                              elr_valid,
  output logic [ROB_IDX_W-1:0]              elr_idx,
  output logic [EXC_W-1:0]                  elr_code,
  output logic [RECORD_IDX_W-1:0]           elr_record
);

  localparam int DONE_PORTS = LD_PIPES + ST_PIPES;
  localparam int MARK_PORTS = ST_PIPES + 1;
  localparam int CANDIDATES = WB_PORTS + MARK_PORTS;
  localparam int EARLY = 3;

  // ==========================================================================
  // Set port registers
  // ==========================================================================
  logic [WB_PORTS-1:0]                      wb_valid_q;
  logic [WB_PORTS-1:0][ROB_IDX_W-1:0]       wb_idx_q;
  logic [WB_PORTS-1:0]                      wb_exc_q;
  logic [WB_PORTS-1:0][EXC_W-1:0]           wb_code_q;
  logic [DONE_PORTS-1:0]                    done_valid_q;
  logic [DONE_PORTS-1:0][ROB_IDX_W-1:0]     done_idx_q;
  logic [MARK_PORTS-1:0]                    mark_valid_q;
  logic [MARK_PORTS-1:0][ROB_IDX_W-1:0]     mark_idx_q;
  logic [RECORD_IDX_W-1:0]                  fault_record_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_valid_q <= '0;
      done_valid_q <= '0;
      mark_valid_q <= '0;
    end
    else begin
      wb_valid_q <= wb_valid;
      done_valid_q <= {st_cmp_valid, ld_done_valid};
      mark_valid_q <= {lsq_fault_valid, ord_valid};
    end
    wb_idx_q <= wb_rob_idx;
    wb_exc_q <= wb_exc;
    wb_code_q <= wb_exc_code;
    done_idx_q <= {st_cmp_rob_idx, ld_done_rob_idx};
    mark_idx_q <= {lsq_fault_rob_idx, ord_rob_idx};
    fault_record_q <= lsq_fault_record;
  end

  assign set_wb_valid = wb_valid_q;
  assign set_wb_idx = wb_idx_q;
  assign set_wb_exc = wb_exc_q;
  assign set_done_valid = done_valid_q;
  assign set_done_idx = done_idx_q;
  assign set_mark_valid = mark_valid_q;
  assign set_mark_idx = mark_idx_q;

  // ==========================================================================
  // Set decode of entries 0 to 255
  // ==========================================================================
  localparam int SET_PORTS = WB_PORTS + DONE_PORTS + MARK_PORTS;

  logic [SET_PORTS-1:0]                     port_valid;
  logic [SET_PORTS-1:0][ROB_IDX_W-1:0]      port_idx;
  logic [SET_PORTS-1:0]                     port_complete;
  logic [SET_PORTS-1:0]                     port_exc;
  logic [SET_PORTS-1:0][LOWER_ROWS-1:0]     port_row;
  logic [SET_PORTS-1:0][ROB_SLOTS-1:0]      port_slot;
  logic [LOWER_ROWS-1:0][ROB_SLOTS-1:0]     complete_set;
  logic [LOWER_ROWS-1:0][ROB_SLOTS-1:0]     exc_set;

  // Writeback ports first, then completions, then marks
  assign port_valid = {mark_valid_q, done_valid_q, wb_valid_q};
  assign port_idx = {mark_idx_q, done_idx_q, wb_idx_q};
  assign port_complete = {{MARK_PORTS{1'b0}}, {DONE_PORTS{1'b1}}, {WB_PORTS{1'b1}}};
  assign port_exc = {{MARK_PORTS{1'b1}}, {DONE_PORTS{1'b0}}, wb_exc_q};

  always_comb begin
    for (int p = 0; p < SET_PORTS; p++) begin
      for (int r = 0; r < LOWER_ROWS; r++) begin
        port_row[p][r] = port_valid[p] & ~port_idx[p][ROB_IDX_W-1] & port_idx[p][ROB_IDX_W-2:SLOT_W] == (ROW_W-1)'(r);
      end
      for (int s = 0; s < ROB_SLOTS; s++) begin
        port_slot[p][s] = port_idx[p][SLOT_W-1:0] == SLOT_W'(s);
      end
    end
  end

  always_comb begin
    for (int r = 0; r < LOWER_ROWS; r++) begin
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
  logic [ROB_ROWS-1:0][ROB_SLOTS-1:0]       valid_q;
  logic [LOWER_ROWS-1:0][ROB_SLOTS-1:0]     complete_q;
  logic [LOWER_ROWS-1:0][ROB_SLOTS-1:0]     exc_q;

  // The valid bits of rows 32 to 63 repeat the partition's, so that the
  // exception location register can check a set to any entry.
  for (genvar r = 0; r < ROB_ROWS; r++) begin : g_valid
    always_ff @(posedge clk) begin
      if (rst || flush) begin
        valid_q[r] <= '0;
      end
      else if (alloc_a_valid && alloc_a_row == ROW_W'(r)) begin
        valid_q[r] <= alloc_a_slots;
      end
      else if (alloc_b_valid && alloc_b_row == ROW_W'(r)) begin
        valid_q[r] <= alloc_b_slots;
      end
    end
  end

  // Allocation rewrites the complete and exception bits of a row, so a set
  // to an entry that is not valid needs no gating here. A micro-op with an
  // exception from dispatch is allocated complete with its exception bit.
  for (genvar r = 0; r < LOWER_ROWS; r++) begin : g_row
    logic                                   write_a;
    logic                                   write_b;

    assign write_a = alloc_a_valid & alloc_a_row == ROW_W'(r);
    assign write_b = alloc_b_valid & alloc_b_row == ROW_W'(r);

    always_ff @(posedge clk) begin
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

  // Head row, selected by commit's one-hot register
  always_comb begin
    head_valid = '0;
    head_complete = '0;
    head_exc = '0;
    for (int r = 0; r < LOWER_ROWS; r++) begin
      head_valid = head_valid | (valid_q[r] & {ROB_SLOTS{head_row_hot[r]}});
      head_complete = head_complete | (complete_q[r] & {ROB_SLOTS{head_row_hot[r]}});
      head_exc = head_exc | (exc_q[r] & {ROB_SLOTS{head_row_hot[r]}});
    end
  end

  // ==========================================================================
  // Exception location register
  // ==========================================================================
  // The oldest exception is found in two stages: the nine set ports are
  // reduced to three in the cycle after the ports are registered, and these
  // are weighed against the register in the next. The register thus lags the
  // exception bits by a cycle, which commit allows for, as it reads the
  // register only in the cycle after it finds an exception at the head.
  typedef struct packed {
    logic                                   valid;
    logic [ROB_IDX_W-1:0]                   idx;
    logic [EXC_W-1:0]                       code;
    logic [RECORD_IDX_W-1:0]                record;
  } location_t;

  logic [ROB_IDX_W-1:0]                     head_base;
  location_t                                candidate [CANDIDATES];
  location_t                                early_d [EARLY];
  location_t                                early_q [EARLY];
  location_t                                register_q;
  location_t                                contender [EARLY+1];
  location_t                                oldest;

  // Age counts from the head row. Allocated rows follow the head in index
  // order modulo 64 even across a half-window wrap, since rows 32 to 63 are
  // then empty.
  assign head_base = {head_row, SLOT_W'(0)};

  function automatic location_t older(input location_t left, input location_t right, input logic [ROB_IDX_W-1:0] base);
    logic [ROB_IDX_W-1:0] left_age;
    logic [ROB_IDX_W-1:0] right_age;
    left_age = left.idx - base;
    right_age = right.idx - base;
    if (right.valid && (!left.valid || right_age < left_age)) begin
      return right;
    end
    return left;
  endfunction

  // A retired entry's late set must neither enter the register nor keep it.
  // Such an entry is a retired slot of the head row, or sits in the row
  // that the head has just left, which is freed a cycle later. That row
  // cannot be told from the others by its age, because a full ROB holds
  // micro-ops in flight in the row before the head.
  function automatic location_t unless_retired(input location_t where, input logic [ROB_IDX_W-1:0] base, input logic [ROB_SLOTS-1:0] retired,
                                               input logic left_valid, input logic [ROW_W-1:0] left_row);
    location_t result;
    logic [ROB_IDX_W-1:0] age;
    result = where;
    age = where.idx - base;
    result.valid = where.valid & ~(left_valid & where.idx[ROB_IDX_W-1:SLOT_W] == left_row) & ~(age[ROB_IDX_W-1:SLOT_W] == '0 & retired[age[SLOT_W-1:0]]);
    return result;
  endfunction

  // First stage: nine set ports to three
  always_comb begin
    for (int p = 0; p < WB_PORTS; p++) begin
      candidate[p].valid = wb_valid_q[p] & wb_exc_q[p];
      candidate[p].idx = wb_idx_q[p];
      candidate[p].code = wb_code_q[p];
      candidate[p].record = RECORD_IDX_W'(wb_idx_q[p]);
    end
    for (int p = 0; p < MARK_PORTS; p++) begin
      candidate[WB_PORTS+p].valid = mark_valid_q[p];
      candidate[WB_PORTS+p].idx = mark_idx_q[p];
      candidate[WB_PORTS+p].code = EXC_ORDERING;
      candidate[WB_PORTS+p].record = RECORD_IDX_W'(mark_idx_q[p]);
    end
    candidate[WB_PORTS+ST_PIPES].code = EXC_FAULT;
    candidate[WB_PORTS+ST_PIPES].record = fault_record_q;
    for (int c = 0; c < CANDIDATES; c++) begin
      candidate[c].valid = candidate[c].valid & row_busy[candidate[c].idx[ROB_IDX_W-1:SLOT_W]] & valid_q[candidate[c].idx[ROB_IDX_W-1:SLOT_W]][candidate[c].idx[SLOT_W-1:0]];
      candidate[c] = unless_retired(candidate[c], head_base, head_retired, free_valid, free_row);
    end
    for (int e = 0; e < EARLY; e++) begin
      early_d[e] = older(older(candidate[3*e], candidate[3*e+1], head_base), candidate[3*e+2], head_base);
    end
  end

  // Second stage: the three against the register. The register also lets
  // go of a row that is no longer allocated.
  always_comb begin
    for (int e = 0; e < EARLY; e++) begin
      contender[e] = unless_retired(early_q[e], head_base, head_retired, free_valid, free_row);
    end
    contender[EARLY] = unless_retired(register_q, head_base, head_retired, free_valid, free_row);
    contender[EARLY].valid = contender[EARLY].valid & row_busy[register_q.idx[ROB_IDX_W-1:SLOT_W]];
    oldest = older(older(contender[0], contender[1], head_base), older(contender[2], contender[3], head_base), head_base);
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < EARLY; e++) begin
      if (rst || flush) begin
        early_q[e].valid <= 1'b0;
      end
      else begin
        early_q[e].valid <= early_d[e].valid;
      end
      early_q[e].idx <= early_d[e].idx;
      early_q[e].code <= early_d[e].code;
      early_q[e].record <= early_d[e].record;
    end
    if (rst || flush) begin
      register_q.valid <= 1'b0;
    end
    else begin
      register_q.valid <= oldest.valid;
    end
    register_q.idx <= oldest.idx;
    register_q.code <= oldest.code;
    register_q.record <= oldest.record;
  end

  assign elr_valid = register_q.valid;
  assign elr_idx = register_q.idx;
  assign elr_code = register_q.code;
  assign elr_record = register_q.record;

endmodule
