// ============================================================================
// workload_stats.svh   Dispatch stall and queue residence counters
// ============================================================================
// Counted from the ports and the bench's own records alone, so they run on
// every netlist as well. Nothing here is checked.

  bit          stats_on;
  int          stats_from;

  // stall cycles
  int          st_cycles;
  int          st_groups;
  int          st_idle;
  int          st_stalls;
  int          st_lq;
  int          st_sq;
  int          st_rob;
  int          st_flush;
  int          st_spill;
  int          st_other;
  int          st_replays0;
  int          st_ordering0;
  int          st_exceptions0;

  // occupancy seen by the bench
  longint      st_lq_held;
  longint      st_sq_held;

  // queue depths, from the highest index offered
  int          seen_lq_depth;
  int          seen_sq_depth;

  // free entries and the last spill, as they stood at the last edge
  int          lq_free_last;
  int          sq_free_last;
  int          spills_last;
  int          spill_step;

  // freed ROB rows: the edge at which the last micro-op of each left
  int          row_freed_at [64];

  // residence per entry, from acceptance to the next offer
  int          lq_taken_at [128];
  int          lq_taken_seq [128];
  int          sq_taken_at [64];
  int          sq_taken_seq [64];
  int          lq_res_count;
  longint      lq_res_sum;
  int          lq_res_min;
  int          lq_res_max;
  longint      lq_issue_sum;
  longint      lq_done_sum;
  longint      lq_commit_sum;
  int          sq_res_count;
  longint      sq_res_sum;
  int          sq_res_min;
  int          sq_res_max;
  longint      sq_done_sum;
  longint      sq_commit_sum;
  longint      sq_drain_sum;

  task automatic stats_start();
    stats_on      = 1;
    stats_from    = cyc;
    st_cycles     = 0;
    st_groups     = 0;
    st_idle       = 0;
    st_stalls     = 0;
    st_lq         = 0;
    st_sq         = 0;
    st_rob        = 0;
    st_flush      = 0;
    st_spill      = 0;
    st_other      = 0;
    st_lq_held    = 0;
    st_sq_held    = 0;
    st_replays0   = fwd_replays;
    st_ordering0  = ordering_exc_count;
    st_exceptions0 = exc_count;
    lq_res_count  = 0;
    lq_res_sum    = 0;
    lq_res_min    = 1000000;
    lq_res_max    = 0;
    lq_issue_sum  = 0;
    lq_done_sum   = 0;
    lq_commit_sum = 0;
    sq_res_count  = 0;
    sq_res_sum    = 0;
    sq_res_min    = 1000000;
    sq_res_max    = 0;
    sq_done_sum   = 0;
    sq_commit_sum = 0;
    sq_drain_sum  = 0;
    for (int i = 0; i < 128; i++)
      lq_taken_at[i] = -1;
    for (int i = 0; i < 64; i++)
      sq_taken_at[i] = -1;
  endtask

  // ROB row still held, or freed too late for the registered offer
  function automatic bit stats_row_held(input int r);
    for (int sl = 0; sl < 8; sl++)
      if (rob_owner[8*r + sl] >= 0)
        return 1;
    return row_freed_at[r] > cyc - 2;
  endfunction

  function automatic int stats_held(input bit is_lq);
    int n;
    n = 0;
    if (is_lq) begin
      for (int i = 0; i < 128; i++)
        if (lq_owner[i] >= 0)
          n++;
    end else begin
      for (int i = 0; i < 64; i++)
        if (sq_owner[i] >= 0)
          n++;
    end
    return n;
  endfunction

  // Called once an edge, after the bench has taken what the design showed
  // in the cycle that ends there.
  task automatic stats_step();
    bit          accepted;
    bit          stalled;
    bit          any;
    int          r;
    int          e;
    int          s;
    int          d;
    accepted = disp_valid && disp_ready;

    // depths and row release
    if (disp_ready) begin
      for (int k = 0; k < 8; k++) begin
        if (int'(disp_lq_idx[7*k +: 7]) + 1 > seen_lq_depth)
          seen_lq_depth = int'(disp_lq_idx[7*k +: 7]) + 1;
        if (int'(disp_sq_idx[6*k +: 6]) + 1 > seen_sq_depth)
          seen_sq_depth = int'(disp_sq_idx[6*k +: 6]) + 1;
      end
    end
    for (int k = 0; k < 8; k++)
      if (cmt_valid[k])
        row_freed_at[cmt_row] = cyc;

    if (stats_on) begin
      st_cycles++;
      st_lq_held += stats_held(1);
      st_sq_held += stats_held(0);
      if (accepted)
        st_groups++;
      if (!disp_valid)
        st_idle++;
      stalled = disp_valid && !disp_ready;
      if (stalled) begin
        st_stalls++;
        any = 0;
        if (flush_wait || cmt_exc_valid) begin
          st_flush++;
          any = 1;
        end
        if (spill_step == cyc - 1) begin
          st_spill++;
          any = 1;
        end
        r = first_row_after(last_row);
        if (r >= 0 && (stats_row_held(r) || stats_row_held(next_row(r)))) begin
          st_rob++;
          any = 1;
        end
        if (lq_free_last < 8) begin
          st_lq++;
          any = 1;
        end
        if (sq_free_last < 8) begin
          st_sq++;
          any = 1;
        end
        if (!any)
          st_other++;
      end

      // an offer ends the residence of every listed entry taken earlier
      if (disp_ready) begin
        for (int k = 0; k < 8; k++) begin
          e = int'(disp_lq_idx[7*k +: 7]);
          if (lq_taken_at[e] >= 0 && lq_taken_at[e] < cyc && lq_owner[e] < 0) begin
            s = lq_taken_seq[e];
            d = cyc - lq_taken_at[e];
            lq_res_count++;
            lq_res_sum += d;
            if (d < lq_res_min)
              lq_res_min = d;
            if (d > lq_res_max)
              lq_res_max = d;
            lq_issue_sum  += U[slot(s)].first_issue - lq_taken_at[e];
            lq_done_sum   += U[slot(s)].done_edge - lq_taken_at[e];
            lq_commit_sum += U[slot(s)].commit_edge - lq_taken_at[e];
            lq_taken_at[e] = -1;
          end
          e = int'(disp_sq_idx[6*k +: 6]);
          if (sq_taken_at[e] >= 0 && sq_taken_at[e] < cyc && sq_owner[e] < 0) begin
            s = sq_taken_seq[e];
            d = cyc - sq_taken_at[e];
            sq_res_count++;
            sq_res_sum += d;
            if (d < sq_res_min)
              sq_res_min = d;
            if (d > sq_res_max)
              sq_res_max = d;
            sq_done_sum   += U[slot(s)].done_edge - sq_taken_at[e];
            sq_commit_sum += U[slot(s)].commit_edge - sq_taken_at[e];
            sq_drain_sum  += U[slot(s)].drain_edge - sq_taken_at[e];
            sq_taken_at[e] = -1;
          end
        end
      end

      // entries of the group accepted at this edge
      if (accepted) begin
        for (s = last_group_seq; s < next_seq; s++) begin
          if (U[slot(s)].kind == KIND_LOAD) begin
            lq_taken_at[U[slot(s)].lq]  = cyc;
            lq_taken_seq[U[slot(s)].lq] = s;
          end
          if (U[slot(s)].kind == KIND_STORE) begin
            sq_taken_at[U[slot(s)].sq]  = cyc;
            sq_taken_seq[U[slot(s)].sq] = s;
          end
        end
      end
    end

    // what the design's registered room sees in the next cycle
    lq_free_last = seen_lq_depth - stats_held(1);
    sq_free_last = seen_sq_depth - stats_held(0);
    if (spills != spills_last)
      spill_step = cyc;
    spills_last = spills;
  endtask

  task automatic stats_line(input string name, input real value);
    $display("STAT %s %0.2f", name, value);
  endtask

  task automatic stats_report();
    stats_on = 0;
    $display("STAT window_cycles %0d", st_cycles);
    $display("STAT lq_depth_seen %0d", seen_lq_depth);
    $display("STAT sq_depth_seen %0d", seen_sq_depth);
    $display("STAT groups_accepted %0d", st_groups);
    $display("STAT dispatch_idle %0d", st_idle);
    $display("STAT stall_cycles %0d", st_stalls);
    $display("STAT stall_lq_offer %0d", st_lq);
    $display("STAT stall_sq_offer %0d", st_sq);
    $display("STAT stall_rob_rows %0d", st_rob);
    $display("STAT stall_flush_wait %0d", st_flush);
    $display("STAT stall_spill %0d", st_spill);
    $display("STAT stall_other %0d", st_other);
    $display("STAT load_replays %0d", fwd_replays - st_replays0);
    $display("STAT ordering_flushes %0d", ordering_exc_count - st_ordering0);
    $display("STAT exceptions %0d", exc_count - st_exceptions0);
    stats_line("lq_held_mean", real'(st_lq_held) / real'(st_cycles > 0 ? st_cycles : 1));
    stats_line("sq_held_mean", real'(st_sq_held) / real'(st_cycles > 0 ? st_cycles : 1));
    if (lq_res_count > 0) begin
      stats_line("lq_residence_mean", real'(lq_res_sum) / real'(lq_res_count));
      $display("STAT lq_residence_min %0d", lq_res_min);
      $display("STAT lq_residence_max %0d", lq_res_max);
      stats_line("lq_accept_to_issue", real'(lq_issue_sum) / real'(lq_res_count));
      stats_line("lq_accept_to_done", real'(lq_done_sum) / real'(lq_res_count));
      stats_line("lq_accept_to_commit", real'(lq_commit_sum) / real'(lq_res_count));
    end
    if (sq_res_count > 0) begin
      stats_line("sq_residence_mean", real'(sq_res_sum) / real'(sq_res_count));
      $display("STAT sq_residence_min %0d", sq_res_min);
      $display("STAT sq_residence_max %0d", sq_res_max);
      stats_line("sq_accept_to_done", real'(sq_done_sum) / real'(sq_res_count));
      stats_line("sq_accept_to_commit", real'(sq_commit_sum) / real'(sq_res_count));
      stats_line("sq_accept_to_drain", real'(sq_drain_sum) / real'(sq_res_count));
    end
  endtask
