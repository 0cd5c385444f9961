// ============================================================================
// shehnai_rob_tb_flush_cases.svh   Exception code and flush rollback runs
// ============================================================================

  // first cycle of each AXI4-Lite write address valid
  int  aw_rise_cycle = -1;
  bit  aw_seen       = 0;

  always @(negedge core_clk) begin
    if (axi_awvalid && !aw_seen)
      aw_rise_cycle = cyc;
    aw_seen = axi_awvalid;
  end

  class flush_cases;

    // ==========================================================================
    // Writebacks on a chosen port
    // ==========================================================================
    static task automatic push_direct(input wb_direct_t d);
      int at;
      at = 0;
      while (at < wb_direct_q.size() && wb_direct_q[at].at <= d.at)
        at++;
      wb_direct_q.insert(at, d);
    endtask

    // the micro-op's own completion, with its own exception if it has one
    static task automatic writeback_on(input int s, input int port, input int at);
      int         keep [$];
      wb_direct_t d;
      foreach (pend_wb[i])
        if (pend_wb[i] != s)
          keep.push_back(pend_wb[i]);
      pend_wb = keep;
      d = '{at: at, port: port, seq: s, idx: U[slot(s)].rob, exc: U[slot(s)].wexc, code: U[slot(s)].wcode};
      push_direct(d);
    endtask

    // an exception to an index that holds no micro-op of the bench
    static task automatic stray_exception(input int idx, input int port, input int at, input int code);
      wb_direct_t d;
      d = '{at: at, port: port, seq: -1, idx: 9'(idx), exc: 1'b1, code: 5'(code)};
      push_direct(d);
    endtask

    // past the bench's own drive at this edge, so that a cycle two ahead
    // is the first free one
    static task automatic dispatch(input group_t g, output int first);
      bench::dispatch_group(g, first);
      #(0.05);
    endtask

    static function automatic int not_before(input int at);
      return (at > cyc + 2) ? at : cyc + 2;
    endfunction

    static task automatic write_rob_word(input int entry);
      logic [31:0] w;
      for (int b = 0; b < 32; b++)
        w[b] = rob_dis[32 * (entry / 32) + b];
      bench::axi_write(REG_ROB_DISABLE + 12'(4 * (entry / 32)), w);
    endtask

    static task automatic offered_row(output int row);
      bench::wait_until_ready(3000);
      bench::wait_core(2);
      bench::wait_until_ready(3000);
      row = row_of(disp_rob_idx[8:0]);
    endtask

    static task automatic expect_code(input int s, input int code, input string what);
      if (U[slot(s)].committed)
        fail($sformatf("%s: ROB %0d committed, code %0d expected", what, U[slot(s)].rob, code));
      else if (U[slot(s)].exc_code_seen != code && U[slot(s)].exp_exc == code)
        $display("[%s] %s: ROB %0d raised code %0d, %0d expected (counted above)", test_name, what,
                 U[slot(s)].rob, U[slot(s)].exc_code_seen, code);
      else if (U[slot(s)].exc_code_seen != code)
        fail($sformatf("%s: ROB %0d raised code %0d, %0d expected", what, U[slot(s)].rob,
                       U[slot(s)].exc_code_seen, code));
      else
        $display("[%s] %s: ROB %0d raised code %0d", test_name, what, U[slot(s)].rob, code);
    endtask

    // ==========================================================================
    // Exception in the youngest row of a full window
    // ==========================================================================
    // Every row but two holds a held micro-op, and a group of eight meets a
    // disabled slot and spills into the last free row, which then lies 63
    // rows from the head. Its first micro-op takes a writeback exception
    // (code 26) or, as a load, an ordering mark, before any older row
    // retires.
    static task automatic youngest_row_case(input int row, input bit mark, input string what);
      group_t      g;
      int          f;
      int          first;
      int          group8;
      int          head;
      int          rows;
      int          spill_row;
      int          last_row_used;
      int          disabled;
      int          target;
      int          sl;
      logic [36:0] a;
      if (row >= 0)
        bench::advance_rob_to(8 * row);
      bench::wait_idle(4000);
      offered_row(head);
      rows = half_window ? 32 : 64;

      for (int i = 0; i < rows - 2; i++) begin
        g = empty_group(1);
        g.hold[0] = 1;
        dispatch(g, f);
        if (i == 0)
          first = f;
      end
      spill_row     = (head + rows - 2) % rows;
      last_row_used = (head + rows - 1) % rows;
      disabled      = 8 * spill_row + 5;
      rob_dis[disabled] = 1;
      write_rob_word(disabled);

      a = HOT_BASE + 37'h500 + 37'(head) + (mark ? 37'h40 : 37'h0);
      g = empty_group(8);
      for (int k = 0; k < 8; k++)
        g.hold[k] = 1;
      if (mark) begin
        g.kind[0]     = KIND_STORE;
        g.addr[0]     = a;
        g.mask[0]     = 8'hFF;
        g.kind[7]     = KIND_LOAD;
        g.addr[7]     = a;
        g.mask[7]     = 8'h0F;
        g.violator[7] = 1;
        g.hold[7]     = 0;
      end else begin
        g.wexc[7]  = 1;
        g.wcode[7] = 5'd26;
      end
      dispatch(g, group8);
      target = group8 + 7;
      for (int k = 0; k < 7; k++) begin
        sl = (k < 5) ? k : k + 1;
        if (int'(U[slot(group8 + k)].rob) != 8 * spill_row + sl)
          fail($sformatf("%s: micro-op %0d of the group took ROB %0d, %0d expected", what, k,
                         U[slot(group8 + k)].rob, 8 * spill_row + sl));
      end
      if (int'(U[slot(target)].rob) != 8 * last_row_used)
        fail($sformatf("%s: eighth micro-op took ROB %0d, %0d expected", what, U[slot(target)].rob,
                       8 * last_row_used));
      $display("[%s] %s: head row %0d, %0d rows held, group of eight accepted in cycle %0d, ROB %0d in row %0d",
               test_name, what, head, rows - 2, U[slot(group8)].accept_edge, U[slot(target)].rob, last_row_used);

      // the exception lands while every older row still waits
      if (mark) begin
        bench::wait_done(target, 200);
        bench::wait_core(2);
        bench::release_uop(group8, cyc + 2);
        bench::wait_issued(group8, 100);
        bench::wait_core(8);
      end else begin
        writeback_on(target, 4, not_before(U[slot(group8)].accept_edge + 2));
        bench::wait_core(8);
      end
      if (U[slot(first)].committed)
        fail($sformatf("%s: the head row retired before the exception landed", what));

      for (int s = first; s < target; s++)
        if (!U[slot(s)].done)
          bench::release_uop(s, cyc + 2);
      bench::wait_seq_retired(target, 3000);
      expect_code(target, mark ? 30 : 26, what);

      rob_dis[disabled] = 0;
      write_rob_word(disabled);
      bench::wait_idle(4000);
    endtask

    static task automatic run_youngest_row();
      youngest_row_case(0, 0, "writeback exception 63 rows from the head, full window");
      youngest_row_case(-1, 1, "ordering mark 63 rows from the head, full window");
      youngest_row_case(37, 0, "writeback exception 63 rows from the head, full window, head in row 37");

      bench::power_down(5000);
      youngest_row_case(9, 0, "writeback exception 63 rows from the head, half window, head in row 9");
      youngest_row_case(17, 1, "ordering mark 63 rows from the head, half window, head in row 17");
      bench::power_up(5000);
      bench::wait_idle(4000);
    endtask

    // ==========================================================================
    // Exceptions to entries that are not valid
    // ==========================================================================
    // Group A holds two micro-ops in row R, group B two in row R + 1. An
    // exception written back to slot 7 of row R, which holds nothing, must
    // not keep B's first micro-op from raising its own code 4. The stray
    // set comes two cycles before B's, with it, or two cycles after.
    static task automatic unused_slot_case(input int row, input int order);
      group_t g;
      int     f;
      int     a;
      int     b;
      int     head;
      int     at;
      string  what;
      bench::advance_rob_to(8 * row);
      bench::wait_idle(4000);
      offered_row(head);
      what = $sformatf("exception to unused ROB %0d %0d cycles from a real one", 8 * head + 7, order);

      g = empty_group(2);
      g.hold[0] = 1;
      g.hold[1] = 1;
      dispatch(g, a);
      g = empty_group(2);
      g.hold[0]  = 1;
      g.hold[1]  = 1;
      g.wexc[0]  = 1;
      g.wcode[0] = 5'd4;
      dispatch(g, b);
      if (row_of(U[slot(a)].rob) != head || row_of(U[slot(b)].rob) != (head + 1) % 64 || U[slot(a + 1)].rob[2:0] != 3'd1)
        fail($sformatf("%s: groups took ROB %0d and %0d", what, U[slot(a)].rob, U[slot(b)].rob));

      at = not_before(U[slot(b)].accept_edge + 5);
      writeback_on(b, 5, at);
      stray_exception(8 * head + 7, order == 0 ? 4 : 5, at + order, 15);
      for (int k = 0; k < 2; k++)
        bench::release_uop(a + k, at + 3);
      bench::release_uop(b + 1, at + 3);
      bench::wait_seq_retired(b, 500);
      expect_code(b, 4, what);
      bench::wait_idle(4000);
    endtask

    // In the half window the head stands in row 20, rows 20 to 31 hold held
    // micro-ops, and a store and a younger load sit in row 0. The load
    // takes an ordering mark while a writeback exception goes to an entry
    // of rows 32 to 63, from two cycles before the mark lands to three
    // after. It must raise code 30.
    static task automatic upper_half_case(input int delta, input int upper_idx);
      group_t      g;
      int          f;
      int          first;
      int          st;
      int          ld;
      int          head;
      int          issue;
      string       what;
      logic [36:0] a;
      what = $sformatf("half window, exception to ROB %0d %0d cycles from an ordering mark in row 0", upper_idx,
                       delta);
      bench::advance_rob_to(8 * 20);
      bench::wait_idle(4000);
      offered_row(head);
      if (head != 20)
        fail($sformatf("%s: head in row %0d, 20 wanted", what, head));
      for (int i = 0; i < 12; i++) begin
        g = empty_group(1);
        g.hold[0] = 1;
        dispatch(g, f);
        if (i == 0)
          first = f;
      end
      a = HOT_BASE + 37'h600 + 37'(delta + 8);
      g = empty_group(3);
      g.kind[0]     = KIND_STORE;
      g.addr[0]     = a;
      g.mask[0]     = 8'hFF;
      g.hold[0]     = 1;
      g.kind[1]     = KIND_LOAD;
      g.addr[1]     = a;
      g.mask[1]     = 8'h3C;
      g.violator[1] = 1;
      g.hold[2]     = 1;
      dispatch(g, st);
      ld = st + 1;
      if (row_of(U[slot(ld)].rob) != 0)
        fail($sformatf("%s: load in row %0d", what, row_of(U[slot(ld)].rob)));
      bench::wait_done(ld, 200);
      bench::wait_core(2);

      // the mark lands with the store's completion, at the end of the fifth
      // cycle after the store's issue, as a writeback of the fourth does
      issue = cyc + 2;
      bench::release_uop(st, issue);
      stray_exception(upper_idx, 0, issue + 4 + delta, 15);
      bench::wait_core(12);
      if (U[slot(st)].first_issue != issue)
        fail($sformatf("%s: store issued in cycle %0d, %0d planned", what, U[slot(st)].first_issue, issue));
      for (int s = first; s < st; s++)
        bench::release_uop(s, cyc + 2);
      bench::release_uop(st + 2, cyc + 2);
      bench::wait_seq_retired(ld, 1000);
      expect_code(ld, 30, what);
      bench::wait_idle(4000);
    endtask

    static task automatic run_invalid_sets();
      for (int order = -2; order <= 2; order += 2)
        unused_slot_case(0, order);
      for (int order = -2; order <= 2; order += 2)
        unused_slot_case(40, order);
      unused_slot_case(31, 2);
      unused_slot_case(63, -2);

      bench::power_down(5000);
      for (int delta = -2; delta <= 3; delta++)
        upper_half_case(delta, 8 * 40 + 2);
      upper_half_case(0, 511);
      bench::power_up(5000);
      bench::wait_idle(4000);
    endtask

    // ==========================================================================
    // Late sets to the row that the head has just left
    // ==========================================================================
    // Allocation stops in row Y with a group whose first micro-op carries a
    // dispatch exception. Its flushed micro-ops complete late with
    // exceptions before cmt_flush_done, so their sets land in row Y, which
    // the head has just left (63 rows behind it in the full window, row 31
    // with the head in row 0 in the half window). The first group after the
    // flush then raises its own writeback code.
    static task automatic late_set_case(input int row, input string what);
      group_t g;
      int     f;
      int     n;
      int     head;
      int     rows;
      int     exc_cycle;
      int     saved [2];
      bench::advance_rob_to(8 * row);
      bench::wait_idle(4000);
      rows  = half_window ? 32 : 64;
      saved = '{flush_delay_min, flush_delay_max};
      flush_delay_min = 4;
      flush_delay_max = 4;

      g = empty_group(6);
      g.dexc[0] = 5'd9;
      for (int k = 1; k < 6; k++)
        g.hold[k] = 1;
      dispatch(g, f);
      if (row_of(U[slot(f)].rob) != row)
        fail($sformatf("%s: group in row %0d, %0d wanted", what, row_of(U[slot(f)].rob), row));
      n = 0;
      while (!(flush_wait && flush_edge == cyc) && n < 500) begin
        @(negedge core_clk);
        n++;
      end
      exc_cycle = flush_edge;
      for (int k = 1; k < 3; k++)
        stray_exception(8 * row + k, k, exc_cycle + 1 + k, 10 + k);
      flush_delay_min = saved[0];
      flush_delay_max = saved[1];

      g = empty_group(3);
      g.hold[0]  = 1;
      g.wexc[0]  = 1;
      g.wcode[0] = 5'd21;
      dispatch(g, f);
      head = row_of(U[slot(f)].rob);
      if (head != (row + 1) % rows)
        fail($sformatf("%s: first group after the flush in row %0d, %0d expected", what, head, (row + 1) % rows));
      writeback_on(f, 0, not_before(U[slot(f)].accept_edge + 1));
      bench::wait_seq_retired(f, 500);
      expect_code(f, 21, what);
      bench::wait_idle(4000);
    endtask

    static task automatic run_late_sets();
      late_set_case(40, "late sets 63 rows behind the head, full window");
      late_set_case(63, "late sets 63 rows behind the head, full window, head in row 0");
      bench::power_down(5000);
      late_set_case(31, "late sets to row 31 with the head in row 0, half window");
      late_set_case(12, "late sets to the row behind the head, half window");
      bench::power_up(5000);
      bench::wait_idle(4000);
    endtask

    // ==========================================================================
    // SQ rollback next to a disable change
    // ==========================================================================
    // Committed stores wait in SQ entries 14 to 16 while the cache is held.
    // A group of an ALU micro-op, two stores (SQ 17 and 18) and a load
    // follows, and the ALU micro-op takes a writeback exception. A write of
    // SQ_DISABLE[0] starts at a ctl_clk edge, and the exception is moved
    // against it one cycle at a time, so that the disable change meets the
    // flush's rollback in one of the steps. The first offer after the
    // flush must name SQ entry 17.
    static task automatic sq_rollback_case(input int step, output bit failed);
      group_t g;
      int     f;
      int     alu;
      int     id;
      int     edges;
      int     delay;
      int     exc_cycle;
      int     offer;
      logic [31:0] d;
      failed = 0;
      bench::wait_idle(4000);
      drain_mode = 0;
      bench::advance_offer(KIND_STORE, 0, 14);
      drain_mode = 2;
      g = empty_group(3);
      for (int k = 0; k < 3; k++)
        fresh_store(g, k);
      dispatch(g, f);
      for (int k = 0; k < 3; k++)
        if (int'(U[slot(f + k)].sq) != 14 + k)
          fail($sformatf("SQ rollback step %0d: store %0d took SQ %0d", step, k, U[slot(f + k)].sq));
      bench::wait_seq_retired(f + 2, 500);

      g = empty_group(4);
      g.hold[0]  = 1;
      g.wexc[0]  = 1;
      g.wcode[0] = 5'd7;
      fresh_store(g, 1);
      fresh_store(g, 2);
      fresh_load(g, 3);
      dispatch(g, alu);
      if (int'(U[slot(alu + 1)].sq) != 17 || int'(U[slot(alu + 2)].sq) != 18)
        fail($sformatf("SQ rollback step %0d: stores took SQ %0d and %0d", step, U[slot(alu + 1)].sq,
                       U[slot(alu + 2)].sq));
      bench::wait_done(alu + 1, 200);
      bench::wait_done(alu + 2, 200);

      // The write's valid rises three cycles after a ctl_clk edge and the
      // exception follows its writeback by about five, so the write lands
      // about 2 * edges - 4 - delay cycles from cmt_exc_valid.
      if (step >= 4) begin
        edges = (step - 4) / 2;
        delay = 2 * edges - step + 5;
      end else begin
        edges = 0;
        delay = 5 - step;
      end
      flush_delay_min = 3;
      flush_delay_max = 3;
      @(posedge ctl_clk);
      #(0.2);
      writeback_on(alu, 0, cyc + 2 + delay);
      repeat (edges) @(posedge ctl_clk);
      #(0.2);
      sq_dis[0] = 1;
      bench::axi_write_start(REG_SQ_DISABLE, 32'h0000_0001, id);
      bench::wait_seq_retired(alu, 500);
      exc_cycle = flush_edge;
      while (flush_wait)
        @(posedge core_clk);
      drain_mode = 0;
      bench::wait_until_ready(500);
      offer = int'(disp_sq_idx[5:0]);
      $display("[%s] SQ rollback step %0d: write valid in cycle %0d, cmt_exc_valid in cycle %0d (write %0d cycles from it), first offer SQ %0d in cycle %0d",
               test_name, step, aw_rise_cycle, exc_cycle, aw_rise_cycle - exc_cycle, offer, cyc);
      if (U[slot(alu)].exc_code_seen != 7)
        fail($sformatf("SQ rollback step %0d: ALU micro-op raised code %0d, 7 expected", step,
                       U[slot(alu)].exc_code_seen));
      if (offer != 17) begin
        failed = 1;
        fail($sformatf("SQ rollback with the disable write %0d cycles from cmt_exc_valid: first offer after the flush SQ %0d, 17 expected",
                       aw_rise_cycle - exc_cycle, offer));
      end
      bench::axi_wait(id, d);
      flush_delay_min = 2;
      flush_delay_max = 8;

      // a store group takes the offer and drains in order
      g = empty_group(2);
      fresh_store(g, 0);
      fresh_load(g, 1);
      dispatch(g, f);
      bench::wait_seq_retired(f + 1, 500);
      sq_dis[0] = 0;
      bench::axi_write(REG_SQ_DISABLE, 32'h0);
      bench::wait_idle(4000);
    endtask

    static task automatic run_sq_flush_disable();
      bit    failed;
      string missed;
      missed = "";
      bench::discover_depths();
      for (int step = 0; step < 14; step++) begin
        sq_rollback_case(step, failed);
        if (failed)
          missed = {missed, $sformatf(" %0d", step)};
      end
      if (missed != "")
        $display("[%s] SQ rollback failed at steps%s", test_name, missed);
    endtask

    // ==========================================================================
    // Runs
    // ==========================================================================
    static task automatic run_exception_rollback();
      watchdog_cycles = 60000;
      bench::bring_up(1);
      run_late_sets();
      run_sq_flush_disable();
      run_youngest_row();
      run_invalid_sets();
    endtask

  endclass
