// ============================================================================
// shehnai_rob_tb_tests.svh   Runs of the Shehnai-ROB testbench
// ============================================================================

  // The runs and their helpers are static methods of a class, which the
  // simulator compiles once each instead of expanding them at every call.
  class bench;

    static task automatic axi_write_ex(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                input int aw_delay, input int w_delay, input int b_delay);
      axi_req_t r;
      int       id;
      r = '{write: 1, addr: addr, data: data, strb: strb, aw_delay: aw_delay, w_delay: w_delay,
            b_delay: b_delay, r_delay: 0};
      axi_q.push_back(r);
      id = ++axi_issued;
      wait (axi_completed >= id);
    endtask

    static task automatic axi_write_start(input logic [11:0] addr, input logic [31:0] data, output int id);
      axi_req_t r;
      r = '{write: 1, addr: addr, data: data, strb: 4'hF, aw_delay: 0, w_delay: 0, b_delay: 0, r_delay: 0};
      axi_q.push_back(r);
      id = ++axi_issued;
    endtask

    static task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
      axi_write_ex(addr, data, 4'hF, 0, 0, 0);
    endtask

    static task automatic axi_read_ex(input logic [11:0] addr, output logic [31:0] data, input int r_delay);
      axi_req_t r;
      int       id;
      r = '{write: 0, addr: addr, data: 0, strb: 0, aw_delay: 0, w_delay: 0, b_delay: 0, r_delay: r_delay};
      axi_q.push_back(r);
      id = ++axi_issued;
      wait (axi_completed >= id);
      data = axi_result;
    endtask

    static task automatic axi_read_start(input logic [11:0] addr, output int id);
      axi_req_t r;
      r = '{write: 0, addr: addr, data: 0, strb: 0, aw_delay: 0, w_delay: 0, b_delay: 0, r_delay: 0};
      axi_q.push_back(r);
      id = ++axi_issued;
    endtask

    static task automatic axi_wait(input int id, output logic [31:0] data);
      wait (axi_completed >= id);
      data = axi_result;
    endtask

    static task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
      axi_read_ex(addr, data, 0);
    endtask

    static task automatic expect_reg(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                              input string what);
      logic [31:0] d;
      axi_read(addr, d);
      if ((d & mask) != (value & mask))
        fail($sformatf("%s: register %03h reads %08h, %08h expected (mask %08h)", what, addr, d, value, mask));
    endtask

    // ==========================================================================
    // Test helpers
    // ==========================================================================
    static task automatic wait_core(input int n);
      repeat (n) @(posedge core_clk);
    endtask

    static task automatic wait_until_ready(input int limit);
      int n;
      n = 0;
      while (!(disp_ready === 1'b1)) begin
        @(posedge core_clk);
        n++;
        if (n > limit) begin
          fail($sformatf("disp_ready not high within %0d cycles", limit));
          return;
        end
      end
    endtask

    static task automatic hold_dispatch();
      int n;
      gen_on = 0;
      n = 0;
      while (cur_valid || directed_q.size() > 0) begin
        @(posedge core_clk);
        n++;
        if (n > 5000) begin
          fail("dispatch never took the pending group");
          return;
        end
      end
      wait_core(2);
    endtask

    static task automatic wait_idle(input int limit);
      int n;
      hold_dispatch();
      n = 0;
      while (head_seq != next_seq || cmt_stores.size() > 0 || fwd_q.size() > 0 || flush_wait ||
             late_wb.size() > 0 || late_done.size() > 0) begin
        @(posedge core_clk);
        n++;
        if (n > limit) begin
          fail($sformatf("block not idle after %0d cycles: %0d in flight, %0d stores to drain", limit,
                         next_seq - head_seq, cmt_stores.size()));
          return;
        end
      end
      wait_core(8);
    endtask

    // dispatch one group and return the sequence number of its first micro-op
    static task automatic dispatch_group(input group_t g, output int first);
      int n;
      int count0;
      count0 = groups_accepted;
      directed_q.push_back(g);
      n = 0;
      while (groups_accepted == count0) begin
        @(posedge core_clk);
        n++;
        // a flush drops the offered group, so it is offered again
        if (groups_accepted == count0 && !cur_valid && directed_q.size() == 0)
          directed_q.push_back(g);
        if (n > 5000) begin
          fail("directed group never accepted");
          first = -1;
          return;
        end
      end
      first = last_group_seq;
    endtask

    static task automatic wait_seq_retired(input int s, input int limit);
      int n;
      n = 0;
      while (!(U[slot(s)].committed || U[slot(s)].flushed)) begin
        @(posedge core_clk);
        n++;
        if (n > limit) begin
          fail($sformatf("micro-op %0d neither committed nor flushed after %0d cycles", s, limit));
          return;
        end
      end
    endtask

    static task automatic release_uop(input int s, input int at_edge);
      U[slot(s)].ready_edge = at_edge;
      U[slot(s)].direct     = 1;
      U[slot(s)].hold       = 0;
    endtask

    static task automatic bring_up(input bit power_on);
      pwr_req    = !power_on;
      pd_req     = !power_on;
      repeat (8) @(posedge core_clk);
      core_rst_req = 0;
      ctl_rst_req  = 0;
      @(posedge core_clk);
      wait_until_ready(3000);
      if (power_on)
        wait_ack(0, 3000);
      wait_core(4);
    endtask

    static task automatic wait_ack(input bit level, input int limit);
      int n;
      n = 0;
      while (pwr_sw_ack !== level) begin
        @(posedge core_clk);
        n++;
        if (n > limit) begin
          fail($sformatf("pwr_sw_ack not %0d within %0d cycles", level, limit));
          return;
        end
      end
    endtask

    static task automatic power_down(input int limit);
      @(posedge core_clk);
      pwr_req     = 1;
      pd_req      = 1;
      pd_req_edge = cyc;
      wait_ack(1, limit);
    endtask

    // pwr_sw_ack falls 22 cycles after the synchronized request is seen
    // low, and the synchronizer takes two to three cycles
    localparam int ACK_FALL_MIN = 24;
    localparam int ACK_FALL_MAX = 25;

    static task automatic power_up(input int limit);
      int edge0;
      @(posedge core_clk);
      pwr_req     = 0;
      pd_req      = 0;
      upper_used  = 0;
      edge0       = cyc;
      wait_ack(0, limit);
      if (cyc - edge0 < ACK_FALL_MIN || cyc - edge0 > ACK_FALL_MAX)
        fail($sformatf("pwr_sw_ack fell %0d cycles after the request pin, %0d to %0d expected", cyc - edge0,
                       ACK_FALL_MIN, ACK_FALL_MAX));
      if (trace)
        $display("%0d pwr_sw_ack fell %0d cycles after the request pin", cyc, cyc - edge0);
    endtask

    // ==========================================================================
    // Waiting on micro-ops
    // ==========================================================================
    static task automatic wait_issued(input int s, input int limit);
      int n;
      n = 0;
      while (!U[slot(s)].issued) begin
        @(posedge core_clk);
        n++;
        if (n > limit) begin
          fail($sformatf("micro-op %0d never issued", s));
          return;
        end
      end
    endtask

    static task automatic wait_forwarded(input int s, input int count, input int limit);
      int n;
      n = 0;
      while (U[slot(s)].fwd_count < count) begin
        @(posedge core_clk);
        n++;
        if (n > limit) begin
          fail($sformatf("load %0d has %0d forwarding results, %0d expected", s, U[slot(s)].fwd_count, count));
          return;
        end
      end
    endtask

    static task automatic wait_done(input int s, input int limit);
      int n;
      n = 0;
      while (!U[slot(s)].done) begin
        @(posedge core_clk);
        n++;
        if (n > limit) begin
          fail($sformatf("micro-op %0d never completed", s));
          return;
        end
      end
    endtask

    static task automatic wait_faults(input int count, input int limit);
      int n;
      n = 0;
      while (fault_exc_count < count) begin
        @(posedge core_clk);
        n++;
        if (n > limit) begin
          fail($sformatf("%0d entry faults raised, %0d expected", fault_exc_count, count));
          return;
        end
      end
      wait_core(4);
    endtask

    // ==========================================================================
    // Register helpers
    // ==========================================================================
    static task automatic write_rob_disable();
      logic [31:0] w;
      for (int i = 0; i < 16; i++) begin
        for (int b = 0; b < 32; b++)
          w[b] = rob_dis[32*i + b];
        axi_write(REG_ROB_DISABLE + 12'(4*i), w);
      end
    endtask

    static task automatic write_lq_sq_disable();
      logic [31:0] w;
      for (int i = 0; i < 3; i++) begin
        for (int b = 0; b < 32; b++)
          w[b] = lq_dis[32*i + b];
        axi_write(REG_LQ_DISABLE + 12'(4*i), w);
      end
      for (int i = 0; i < 2; i++) begin
        for (int b = 0; b < 32; b++)
          w[b] = sq_dis[32*i + b];
        axi_write(REG_SQ_DISABLE + 12'(4*i), w);
      end
    endtask

    static task automatic expect_disable_bit(input int record, input bit value, input string what);
      logic [31:0] d;
      logic [11:0] addr;
      int          bit_index;
      if (record < 512) begin
        addr      = REG_ROB_DISABLE + 12'(4 * (record / 32));
        bit_index = record % 32;
      end else if (record < 608) begin
        addr      = REG_LQ_DISABLE + 12'(4 * ((record - 512) / 32));
        bit_index = (record - 512) % 32;
      end else begin
        addr      = REG_SQ_DISABLE + 12'(4 * ((record - 608) / 32));
        bit_index = (record - 608) % 32;
      end
      axi_read(addr, d);
      if (d[bit_index] != value)
        fail($sformatf("%s: disable bit of record %0d reads %0d, %0d expected", what, record, d[bit_index],
                       value));
    endtask

    static task automatic set_disable_bit(input int record, input bit value);
      if (record < 512)
        rob_dis[record] = value;
      else if (record < 608)
        lq_dis[record - 512] = value;
      else
        sq_dis[record - 608] = value;
      if (record < 512)
        write_rob_disable();
      else
        write_lq_sq_disable();
    endtask

    // LQ and SQ depths, from the disable bits that exist

    static task automatic discover_depths();
      logic [31:0] d;
      int          lq;
      int          sq;
      // The simulator folds a sum to its start value when a timed call
      // follows the addition in one loop pass, so each loop ends with it.
      lq = 0;
      sq = 0;
      for (int i = 0; i < 3; i++)
        axi_write(REG_LQ_DISABLE + 12'(4*i), 32'hFFFF_FFFF);
      for (int i = 0; i < 2; i++)
        axi_write(REG_SQ_DISABLE + 12'(4*i), 32'hFFFF_FFFF);
      for (int i = 0; i < 3; i++) begin
        axi_read(REG_LQ_DISABLE + 12'(4*i), d);
        lq = lq + $countones(d);
      end
      for (int i = 0; i < 2; i++) begin
        axi_read(REG_SQ_DISABLE + 12'(4*i), d);
        sq = sq + $countones(d);
      end
      for (int i = 0; i < 3; i++)
        axi_write(REG_LQ_DISABLE + 12'(4*i), 32'h0);
      for (int i = 0; i < 2; i++)
        axi_write(REG_SQ_DISABLE + 12'(4*i), 32'h0);
      $display("[%s] LQ depth %0d, SQ depth %0d", test_name, lq, sq);
      if (lq < 30 || lq > 96)
        fail($sformatf("LQ depth %0d outside 30 to 96", lq));
      if (sq != 2 * lq / 3)
        fail($sformatf("SQ depth %0d, two thirds of the LQ depth %0d expected", sq, lq));
      lq_depth = lq;
      sq_depth = sq;
    endtask

    static function automatic int get_timestamp_wait(input int now, input int target);
      return (target - now) & 16'h3FFF;
    endfunction

    static task automatic read_timestamp(output int t);
      logic [31:0] d;
      axi_read(REG_TIMESTAMP, d);
      t = int'(d[13:0]);
    endtask

    // wait until the timestamp (one tick a cycle) reaches target, counted
    // forward modulo 2^14; a target up to half the range behind has passed
    static task automatic wait_timestamp(input int target);
      int t;
      int gap;
      read_timestamp(t);
      gap = get_timestamp_wait(t, target);
      if (gap >= 8192)
        return;
      if (gap > 40)
        wait_core(gap - 40);
      do begin
        read_timestamp(t);
        gap = get_timestamp_wait(t, target);
      end while (gap > 0 && gap < 8192);
    endtask

    // expected fault classes, written by tests/cases/gen_fault_classes.py from the model

    static task automatic load_classes(input string file, input int first, input int count);
      for (int i = 0; i < 256; i++)
        class_file[i] = 8'hFF;
      $readmemh(file, class_file);
      if (class_file[0] == 8'hFF || int'(class_file[0]) < first + count) begin
        fail($sformatf("expected classes missing from %s", file));
        return;
      end
      for (int i = 1 + first; i < 1 + first + count; i++) begin
        if (class_file[i] < 1 || class_file[i] > 3)
          fail($sformatf("%s holds class %0d at position %0d", file, class_file[i], i));
        exp_class_q.push_back(int'(class_file[i]));
      end
    endtask

    // ==========================================================================
    // Bringing an index to the front of allocation
    // ==========================================================================
    // Single-micro-op groups move allocation one row at a time until the next
    // group starts in the row of target; dispatch is then left held.
    static task automatic advance_rob_to(input int target);
      group_t g;
      int     f;
      int     n;
      hold_dispatch();
      n = 0;
      forever begin
        wait_until_ready(3000);
        wait_core(2);
        if (disp_ready && row_of(disp_rob_idx[8:0]) == target / 8)
          return;
        if (disp_ready) begin
          g = empty_group(1);
          dispatch_group(g, f);
          n++;
        end
        if (n > 200) begin
          fail($sformatf("allocation never reached row %0d", target / 8));
          return;
        end
      end
    endtask

    // loads or stores of eight-wide groups until target is among the offered
    // indices; returns its position
    static task automatic advance_lsq_to(input int kind, input int target, output int pos);
      group_t g;
      int     f;
      int     n;
      hold_dispatch();
      n = 0;
      pos = -1;
      forever begin
        wait_until_ready(3000);
        wait_core(2);
        if (disp_ready) begin
          for (int k = 0; k < 8; k++) begin
            if (kind == KIND_LOAD && int'(disp_lq_idx[7*k +: 7]) == target)
              pos = k;
            if (kind == KIND_STORE && int'(disp_sq_idx[6*k +: 6]) == target)
              pos = k;
            if (pos >= 0)
              return;
          end
          g = empty_group(8);
          for (int k = 0; k < 8; k++)
            if (kind == KIND_LOAD)
              fresh_load(g, k);
            else
              fresh_store(g, k);
          dispatch_group(g, f);
          n++;
        end
        if (n > 100) begin
          fail($sformatf("allocation never offered queue entry %0d", target));
          return;
        end
      end
    endtask

    // groups of loads or of stores, at most eight, until the micro-op of the
    // given rank among them is offered queue entry target
    static task automatic advance_offer(input int kind, input int rank, input int target);
      group_t g;
      int     f;
      int     n;
      int     offered;
      int     depth;
      int     step;
      hold_dispatch();
      depth = (kind == KIND_LOAD) ? lq_depth : sq_depth;
      n = 0;
      forever begin
        wait_until_ready(3000);
        wait_core(2);
        if (!disp_ready)
          continue;
        offered = (kind == KIND_LOAD) ? int'(disp_lq_idx[7*rank +: 7]) : int'(disp_sq_idx[6*rank +: 6]);
        if (offered == target)
          return;
        step = (target - offered + depth) % depth;
        g = empty_group(step > 8 ? 8 : step);
        for (int k = 0; k < g.n; k++)
          if (kind == KIND_LOAD)
            fresh_load(g, k);
          else
            fresh_store(g, k);
        dispatch_group(g, f);
        n++;
        if (n > 40) begin
          fail($sformatf("allocation never offered queue entry %0d at rank %0d", target, rank));
          return;
        end
      end
    endtask

    // as advance_lsq_to, then groups that take the entries ahead of target
    // until its rank among the offers is at most max_rank
    static task automatic advance_lsq_near(input int kind, input int target, input int max_rank, output int pos);
      group_t g;
      int     f;
      advance_lsq_to(kind, target, pos);
      while (pos > max_rank) begin
        g = empty_group(pos);
        for (int k = 0; k < pos; k++)
          if (kind == KIND_LOAD)
            fresh_load(g, k);
          else
            fresh_store(g, k);
        dispatch_group(g, f);
        advance_lsq_to(kind, target, pos);
      end
    endtask

    // ==========================================================================
    // Entry faults through INJECT
    // ==========================================================================
    static task automatic arm_inject(input int target, input int entry, input int bit_index, input bit sticky);
      int record;
      record = (target == TARGET_ROB) ? entry : (target == TARGET_LQ) ? 512 + entry : 608 + entry;
      axi_write(REG_INJECT, {1'b1, 14'h0, sticky, 6'(bit_index), 10'(record)});
      inj_target = target;
      inj_bit    = bit_index;
      inj_entry  = entry;
      inj_sticky = sticky;
      inj_on     = 1;
      wait_core(8);
    endtask

    static task automatic disarm_inject();
      axi_write(REG_INJECT, 32'h0);
      inj_on = 0;
      wait_core(8);
    endtask

    // one fault in a ROB, LQ or SQ entry with injection already armed
    static task automatic fault_in(input int target, input int entry);
      group_t g;
      int     f;
      int     pos;
      int     count0;
      count0 = fault_exc_count;
      if (target == TARGET_ROB) begin
        advance_rob_to(entry);
        g = empty_group(8);
      end else begin
        advance_lsq_to(target == TARGET_LQ ? KIND_LOAD : KIND_STORE, entry, pos);
        g = empty_group(pos + 1);
        for (int k = 0; k <= pos; k++)
          if (target == TARGET_LQ)
            fresh_load(g, k);
          else
            fresh_store(g, k);
      end
      dispatch_group(g, f);
      wait_faults(count0 + 1, 3000);
    endtask

    static task automatic check_last_fault(input int record, input int cls, input int count, input string what);
      expect_reg(REG_LAST_FAULT, 32'h8003_03FF, {1'b1, 13'h0, 2'(cls), 6'h0, 10'(record)},
                 $sformatf("%s LAST_FAULT", what));
      expect_reg(REG_FAULT_COUNT, 32'hFFFF_FFFF, 32'(count), $sformatf("%s FAULT_COUNT", what));
    endtask

    // transient, intermittent, then permanent after a register write re-enables it
    static task automatic three_classes(input int target, input int entry, input int bit_index);
      int record;
      record = (target == TARGET_ROB) ? entry : (target == TARGET_LQ) ? 512 + entry : 608 + entry;
      hold_dispatch();
      arm_inject(target, entry, bit_index, 1);
      fault_in(target, entry);
      check_last_fault(record, 1, fault_exc_count, "first fault");
      expect_disable_bit(record, 0, "after a transient fault");
      fault_in(target, entry);
      check_last_fault(record, 2, fault_exc_count, "second fault");
      expect_disable_bit(record, 1, "after an intermittent fault");

      // the disabled entry is skipped while injection stays armed
      gen_on = 1;
      wait_core(400);
      hold_dispatch();
      set_disable_bit(record, 0);
      wait_core(8);
      fault_in(target, entry);
      check_last_fault(record, 3, fault_exc_count, "third fault");
      expect_disable_bit(record, 1, "after a permanent fault");
      disarm_inject();
    endtask

    // ==========================================================================
    // Sustained workload
    // ==========================================================================
    static task automatic run_workload();
      int  c0;
      int  e0;
      real rate;
      watchdog_cycles = 20000;
      bring_up(1);
      gen_on       = 1;
      grp_min      = 8;
      grp_max      = 8;
      fixed_loads  = 3;
      fixed_stores = 2;
      wb_lat_min   = 1;
      wb_lat_max   = 3;
      ld_lat_min   = 1;
      ld_lat_max   = 1;
      st_lat_min   = 1;
      st_lat_max   = 1;
      done_lat_max = 1;
      alias_recent = 1;
      p_alias      = 15;
      p_store_hot  = 0;
      p_gap        = 0;
      drain_mode   = 0;
      wait_core(300);
      c0 = commit_count;
      e0 = cyc;
      stats_start();
      wait_core(2000);
      rate = real'(commit_count - c0) / real'(cyc - e0);
      $display("[workload] %0d micro-ops committed in %0d cycles of the steady-state window (%0.4f a cycle)",
               commit_count - c0, cyc - e0, rate);
      $display("FIGURE commit_per_cycle %0.1f", rate);
      stats_report();
      wait_idle(4000);
      if (fwd_hits == 0)
        fail("the workload forwarded no load");
      if (commit_count != next_seq)
        fail($sformatf("%0d micro-ops dispatched, %0d committed", next_seq, commit_count));
      if (drain_count != stores_committed)
        fail($sformatf("%0d stores committed, %0d drained", stores_committed, drain_count));
    endtask

    // ==========================================================================
    // Forwarding and ordering
    // ==========================================================================
    static task automatic case_full_hit(input bit committed);
      group_t      g;
      int          f;
      logic [36:0] a;
      wait_idle(4000);
      drain_mode = 2;
      a = HOT_BASE + 37'h100 + 37'(committed);
      g = empty_group(3);
      g.hold[0] = !committed;
      g.kind[1] = KIND_STORE;
      g.addr[1] = a;
      g.mask[1] = 8'hFF;
      g.kind[2] = KIND_LOAD;
      g.addr[2] = a;
      g.mask[2] = 8'h3C;
      g.hold[2] = 1;
      dispatch_group(g, f);
      wait_issued(f + 1, 200);
      if (committed)
        wait_seq_retired(f + 1, 500);
      release_uop(f + 2, cyc + 4);
      wait_forwarded(f + 2, 1, 200);
      if (U[slot(f + 2)].fwd_result != FWD_HIT || U[slot(f + 2)].fwd_data != bytes_of(U[slot(f + 1)].data, 8'h3C))
        fail($sformatf("full cover (%s store): result %0d data %016h, hit with %016h expected",
                       committed ? "committed" : "uncommitted", U[slot(f + 2)].fwd_result,
                       U[slot(f + 2)].fwd_data, bytes_of(U[slot(f + 1)].data, 8'h3C)));
      if (!committed)
        release_uop(f, cyc + 1);
      drain_mode = 0;
      wait_idle(4000);
      expect_case(committed ? 1 : 0, f + 2, "full cover");
    endtask

    static task automatic case_partial();
      group_t      g;
      int          f;
      logic [36:0] a;
      wait_idle(4000);
      drain_mode = 2;
      a = HOT_BASE + 37'h110;
      g = empty_group(2);
      g.kind[0] = KIND_STORE;
      g.addr[0] = a;
      g.mask[0] = 8'h0F;
      g.kind[1] = KIND_LOAD;
      g.addr[1] = a;
      g.mask[1] = 8'hFF;
      g.hold[1] = 1;
      dispatch_group(g, f);
      wait_issued(f, 200);
      release_uop(f + 1, cyc + 4);
      wait_forwarded(f + 1, 3, 300);
      if (U[slot(f + 1)].fwd_result != FWD_REPLAY)
        fail($sformatf("partial overlap: result %0d, replay expected", U[slot(f + 1)].fwd_result));
      drain_mode = 0;
      wait_seq_retired(f + 1, 1000);
      if (U[slot(f + 1)].fwd_result != FWD_MISS)
        fail($sformatf("partial overlap after the drain: result %0d, no forward expected",
                       U[slot(f + 1)].fwd_result));
      wait_idle(4000);
      expect_case(2, f + 1, "partial overlap");
    endtask

    static task automatic case_youngest();
      group_t      g;
      int          f;
      logic [36:0] a;
      wait_idle(4000);
      drain_mode = 2;
      a = HOT_BASE + 37'h120;
      g = empty_group(4);
      for (int k = 0; k < 4; k++) begin
        g.kind[k] = KIND_STORE;
        g.addr[k] = a;
        g.mask[k] = 8'hFF;
      end
      g.kind[2] = KIND_LOAD;
      g.mask[2] = 8'hF0;
      g.hold[2] = 1;
      dispatch_group(g, f);
      wait_issued(f, 200);
      wait_issued(f + 1, 200);
      wait_issued(f + 3, 200);
      release_uop(f + 2, cyc + 4);
      wait_forwarded(f + 2, 1, 200);
      if (U[slot(f + 2)].fwd_result != FWD_HIT || U[slot(f + 2)].fwd_data != bytes_of(U[slot(f + 1)].data, 8'hF0))
        fail($sformatf("youngest older store: result %0d data %016h, hit with %016h expected",
                       U[slot(f + 2)].fwd_result, U[slot(f + 2)].fwd_data, bytes_of(U[slot(f + 1)].data, 8'hF0)));
      drain_mode = 0;
      wait_idle(4000);
      expect_case(3, f + 2, "youngest older store");
    endtask

    // an executed younger load under a late store address
    static task automatic case_violation(input bit same_row);
      group_t      g;
      int          f;
      int          st;
      int          ld;
      int          count0;
      logic [36:0] a;
      wait_idle(4000);
      a = HOT_BASE + 37'h130 + 37'(same_row);
      count0 = ordering_exc_count;
      g = empty_group(same_row ? 3 : 1);
      g.kind[0] = KIND_STORE;
      g.addr[0] = a;
      g.mask[0] = 8'hFF;
      g.hold[0] = 1;
      if (same_row) begin
        g.kind[1] = KIND_LOAD;
        g.addr[1] = a;
        g.mask[1] = 8'h0F;
        g.violator[1] = 1;
        dispatch_group(g, f);
        st = f;
        ld = f + 1;
      end else begin
        dispatch_group(g, f);
        st = f;
        g = empty_group(2);
        g.kind[1] = KIND_LOAD;
        g.addr[1] = a;
        g.mask[1] = 8'h0F;
        g.violator[1] = 1;
        dispatch_group(g, f);
        ld = f + 1;
      end
      wait_done(ld, 300);
      wait_core(4);
      release_uop(st, cyc + 2);
      wait_seq_retired(ld, 1000);
      if (!U[slot(st)].committed)
        fail("ordering case: the store did not retire");
      if (U[slot(ld)].exc_code_seen != 30 || ordering_exc_count != count0 + 1)
        fail($sformatf("ordering case (%s): load raised code %0d, 30 expected",
                       same_row ? "same row" : "later row", U[slot(ld)].exc_code_seen));
      wait_idle(4000);
      expect_case(same_row ? 5 : 4, ld, "ordering case");
    endtask

    // every timing of a store and a younger load on one address ends either
    // in a forward of the store's data or in the load's ordering exception
    static task automatic case_timing(input int d);
      group_t      g;
      int          f;
      int          e0;
      logic [36:0] a;
      wait_idle(4000);
      drain_mode = 2;
      a = HOT_BASE + 37'h140 + 37'(d + 8);
      g = empty_group(2);
      g.kind[0] = KIND_STORE;
      g.addr[0] = a;
      g.mask[0] = 8'hFF;
      g.hold[0] = 1;
      g.kind[1] = KIND_LOAD;
      g.addr[1] = a;
      g.mask[1] = 8'hFF;
      g.hold[1] = 1;
      dispatch_group(g, f);
      e0 = cyc + 8;
      release_uop(f, e0);
      release_uop(f + 1, e0 + d);
      wait_seq_retired(f + 1, 1000);
      if (U[slot(f + 1)].committed) begin
        if (U[slot(f + 1)].fwd_result != FWD_HIT || U[slot(f + 1)].fwd_data != U[slot(f)].data)
          fail($sformatf("load %0d cycles after its store committed with result %0d data %016h, store data %016h",
                         d, U[slot(f + 1)].fwd_result, U[slot(f + 1)].fwd_data, U[slot(f)].data));
      end else if (U[slot(f + 1)].exc_code_seen != 30) begin
        fail($sformatf("load %0d cycles after its store flushed with code %0d", d, U[slot(f + 1)].exc_code_seen));
      end
      $display("[forwarding] load %0d cycles after store: %s", d,
               U[slot(f + 1)].committed ? "forwarded" : "ordering exception");
      expect_case(10 + d, f + 1, $sformatf("load %0d cycles after its store", d));
      drain_mode = 0;
      wait_idle(4000);
    endtask

    // two overlapping stores leave on both ports in one cycle
    static task automatic case_drain_pair();
      group_t      g;
      int          f;
      logic [36:0] a;
      wait_idle(4000);
      drain_mode = 2;
      a = HOT_BASE + 37'h160;
      g = empty_group(2);
      g.kind[0] = KIND_STORE;
      g.addr[0] = a;
      g.mask[0] = 8'hFF;
      g.kind[1] = KIND_STORE;
      g.addr[1] = a;
      g.mask[1] = 8'h18;
      dispatch_group(g, f);
      wait_seq_retired(f + 1, 500);
      wait_core(6);
      drain_mode = 0;
      wait_idle(4000);
      if (cache_read(a) != merge(U[slot(f)].data, U[slot(f + 1)].data, 8'h18))
        fail("two drains to one address left the older store's bytes");
    endtask

    // the cache takes one port alone while both offer a store
    static task automatic case_drain_one_port(input int mode);
      group_t      g;
      int          f;
      wait_idle(4000);
      drain_mode = 2;
      g = empty_group(4);
      for (int k = 0; k < 4; k++)
        fresh_store(g, k);
      dispatch_group(g, f);
      wait_seq_retired(f + 3, 500);
      wait_core(6);
      drain_mode = mode;
      wait_core(1);
      drain_mode = 2;
      wait_core(4);
      drain_mode = 0;
      wait_idle(4000);
    endtask

    // A load on pipe l hits a store that covers it while another store, in
    // SQ entry 0, is written on store pipe p d cycles after the load's issue
    // (its compare cycle for d = 0, up to the load's coverage check for
    // d = 2). The other load pipes then hold no match, whose index reads 0,
    // so a rewrite check that looks at another pipe's store replays the load.
    static task automatic case_store_beside(input int l, input int p, input int d);
      group_t      g;
      int          f;
      int          st;
      int          other;
      int          ld;
      int          issue;
      logic [36:0] a;
      string       what;
      wait_idle(4000);
      what = $sformatf("load on pipe %0d, store to SQ 0 on store pipe %0d at cycle t+%0d", l, p, d);
      a = HOT_BASE + 37'h400 + 37'(6 * l + 3 * p + d);
      advance_offer(KIND_STORE, 1, 0);
      st_rotate = p;
      g = empty_group(4 + l);
      g.hold[0] = 1;
      g.kind[1] = KIND_STORE;
      g.addr[1] = a;
      g.mask[1] = 8'hFF;
      fresh_store(g, 2);
      g.hold[2] = 1;
      for (int k = 0; k < l; k++) begin
        fresh_load(g, 3 + k);
        g.hold[3 + k] = 1;
      end
      g.kind[3 + l] = KIND_LOAD;
      g.addr[3 + l] = a;
      g.mask[3 + l] = 8'h3C;
      g.hold[3 + l] = 1;
      dispatch_group(g, f);
      st    = f + 1;
      other = f + 2;
      ld    = f + 3 + l;
      if (int'(U[slot(other)].sq) != 0)
        fail($sformatf("%s: the second store took SQ entry %0d", what, U[slot(other)].sq));
      wait_issued(st, 200);
      wait_core(4);

      // the loads go to the pipes in program order
      issue = cyc + 4;
      for (int k = 0; k <= l; k++)
        release_uop(f + 3 + k, issue);
      release_uop(other, issue + d);
      wait_forwarded(ld, 1, 200);
      if (U[slot(ld)].first_issue != issue || U[slot(ld)].pipe != l || U[slot(other)].first_issue != issue + d ||
          U[slot(other)].pipe != p)
        fail($sformatf("%s: load issued in cycle %0d on pipe %0d, store in cycle %0d on pipe %0d", what,
                       U[slot(ld)].first_issue, U[slot(ld)].pipe, U[slot(other)].first_issue, U[slot(other)].pipe));
      if (U[slot(ld)].fwd_first != FWD_HIT || U[slot(ld)].fwd_data != bytes_of(U[slot(st)].data, 8'h3C))
        fail($sformatf("%s: first result %0d with %016h, hit with %016h expected", what, U[slot(ld)].fwd_first,
                       U[slot(ld)].fwd_data, bytes_of(U[slot(st)].data, 8'h3C)));
      st_rotate = 0;
      release_uop(f, cyc + 1);
      wait_idle(4000);
    endtask

    // A store of the given rank in its group takes SQ entry 17 and carries
    // the LQ position of the load after it as its boundary. A late address
    // for it marks that younger load and leaves the executed load before it
    // alone.
    static task automatic case_rank_bound(input int rank, input int lq_pos);
      group_t      g;
      int          f;
      int          count0;
      logic [36:0] a;
      wait_idle(4000);
      a = HOT_BASE + 37'h190 + 37'(lq_pos);
      advance_offer(KIND_LOAD, 0, (lq_pos + lq_depth - 1) % lq_depth);
      advance_offer(KIND_STORE, rank, 17);
      if (int'(disp_lq_idx[13:7]) != lq_pos || int'(disp_sq_idx[6*rank +: 6]) != 17)
        fail($sformatf("boundary case: LQ %0d and SQ %0d offered, %0d and 17 wanted", disp_lq_idx[13:7],
                       disp_sq_idx[6*rank +: 6], lq_pos));
      count0 = ordering_exc_count;
      g = empty_group(rank + 3);
      for (int k = 0; k < rank; k++)
        fresh_store(g, k);
      g.kind[rank] = KIND_LOAD;
      g.addr[rank] = a;
      g.mask[rank] = 8'hFF;
      g.kind[rank + 1] = KIND_STORE;
      g.addr[rank + 1] = a;
      g.mask[rank + 1] = 8'hFF;
      g.hold[rank + 1] = 1;
      g.kind[rank + 2] = KIND_LOAD;
      g.addr[rank + 2] = a;
      g.mask[rank + 2] = 8'h0F;
      g.violator[rank + 2] = 1;
      dispatch_group(g, f);
      f = f + rank;
      if (int'(U[slot(f + 1)].sq) != 17 || int'(U[slot(f + 2)].lq) != lq_pos)
        fail($sformatf("boundary case: store took SQ %0d and load LQ %0d", U[slot(f + 1)].sq, U[slot(f + 2)].lq));
      wait_done(f, 300);
      wait_done(f + 2, 300);
      wait_core(4);
      release_uop(f + 1, cyc + 2);
      wait_seq_retired(f + 2, 1000);
      if (!U[slot(f)].committed)
        fail($sformatf("boundary case at LQ %0d: the older load did not commit", lq_pos));
      if (U[slot(f + 2)].exc_code_seen != 30 || ordering_exc_count != count0 + 1)
        fail($sformatf("boundary case at LQ %0d: the younger load raised code %0d, 30 expected", lq_pos,
                       U[slot(f + 2)].exc_code_seen));
      wait_idle(4000);
    endtask

    // Ordering marks in the upper rows, at every entry, from the store pipes
    // in turn. The store is the first micro-op of the row, or for slot 0 the
    // only one of the row before, and is issued after the younger load.
    static task automatic sweep_ordering_marks();
      group_t      g;
      int          f;
      int          row;
      int          target;
      int          sl;
      int          ld;
      int          st;
      int          count0;
      int          visits [64];
      int          left;
      logic [36:0] a;
      wait_idle(4000);
      for (int r = 0; r < 64; r++)
        visits[r] = 0;
      left = 32 * 8;
      while (left > 0) begin
        wait_until_ready(3000);
        row = row_of(disp_rob_idx[8:0]);
        a   = HOT_BASE + 37'h200 + 37'(left);
        if (row >= 32 && visits[row] < 7) begin
          target = row;
          sl     = visits[row] + 1;
          g = empty_group(8);
          g.kind[0] = KIND_STORE;
          g.addr[0] = a;
          g.mask[0] = 8'hFF;
          g.hold[0] = 1;
          g.kind[sl] = KIND_LOAD;
          g.addr[sl] = a;
          g.mask[sl] = 8'hF0;
          g.violator[sl] = 1;
          dispatch_group(g, f);
          st = f;
          ld = f + sl;
        end else if (row >= 31 && row < 63 && visits[row + 1] == 7) begin
          target = row + 1;
          sl     = 0;
          g = empty_group(1);
          g.kind[0] = KIND_STORE;
          g.addr[0] = a;
          g.mask[0] = 8'hFF;
          g.hold[0] = 1;
          dispatch_group(g, f);
          st = f;
          g = empty_group(8);
          g.kind[0] = KIND_LOAD;
          g.addr[0] = a;
          g.mask[0] = 8'h0F;
          g.violator[0] = 1;
          dispatch_group(g, f);
          ld = f;
          if (row_of(U[slot(ld)].rob) != target)
            fail($sformatf("ordering sweep: load in row %0d, row %0d wanted", row_of(U[slot(ld)].rob), target));
        end else begin
          g = empty_group(8);
          dispatch_group(g, f);
          continue;
        end
        count0 = ordering_exc_count;
        wait_done(ld, 100);
        st_rotate = (target + sl) % 2;
        release_uop(st, cyc + 1);
        wait_issued(st, 100);
        st_rotate = 0;
        wait_seq_retired(ld, 300);
        if (U[slot(ld)].exc_code_seen != 30 || ordering_exc_count != count0 + 1)
          fail($sformatf("ordering sweep: load at ROB %0d raised code %0d after a store on pipe %0d", U[slot(ld)].rob,
                         U[slot(ld)].exc_code_seen, (target + sl) % 2));
        visits[target]++;
        left--;
      end
      wait_idle(4000);
    endtask

    // Counterexample P1: the store's completion may not run ahead of its mark
    static task automatic case_p1();
      group_t      g;
      int          f;
      int          e0;
      logic [36:0] a;
      wait_idle(4000);
      a = HOT_BASE + 37'h170;
      g = empty_group(3);
      for (int k = 0; k < 3; k++) begin
        g.kind[k] = KIND_STORE;
        g.addr[k] = a;
        g.mask[k] = 8'hFF;
        g.hold[k] = 1;
      end
      g.kind[2] = KIND_LOAD;
      dispatch_group(g, f);
      e0 = cyc + 4;
      release_uop(f, e0);
      release_uop(f + 2, e0 + 1);
      release_uop(f + 1, e0 + 5);
      wait_seq_retired(f + 2, 1000);
      if (!U[slot(f + 1)].committed || U[slot(f + 2)].exc_code_seen != 30)
        fail("P1: the late store did not retire alone ahead of the marked load");
      wait_idle(4000);
      expect_case(15, f + 2, "P1");
    endtask

    // Counterexample P3: a load forwarding from an older store is marked by a
    // store between them issued in the load's cycle
    static task automatic case_p3();
      group_t      g;
      int          f;
      int          e0;
      logic [36:0] a;
      wait_idle(4000);
      a = HOT_BASE + 37'h171;
      g = empty_group(4);
      g.kind[0] = KIND_STORE;
      g.kind[1] = KIND_LOAD;
      g.kind[2] = KIND_STORE;
      g.kind[3] = KIND_LOAD;
      for (int k = 0; k < 4; k++) begin
        g.addr[k] = (k == 1) ? a + 37'h1 : a;
        g.mask[k] = 8'hFF;
        g.hold[k] = 1;
      end
      dispatch_group(g, f);
      e0 = cyc + 4;
      release_uop(f, e0);
      release_uop(f + 1, e0);
      release_uop(f + 2, e0 + 2);
      release_uop(f + 3, e0 + 2);
      wait_seq_retired(f + 3, 1000);
      if (U[slot(f + 3)].exc_code_seen != 30)
        fail("P3: load issued with a store between it and its forwarding store was not marked");
      wait_idle(4000);
      expect_case(16, f + 3, "P3");
    endtask

    // Counterexample M2: of two stale younger loads the older one is marked
    static task automatic case_m2();
      group_t      g;
      int          f;
      logic [36:0] a;
      wait_idle(4000);
      a = HOT_BASE + 37'h172;
      g = empty_group(3);
      for (int k = 0; k < 3; k++) begin
        g.kind[k] = KIND_LOAD;
        g.addr[k] = a;
        g.mask[k] = 8'hFF;
        g.violator[k] = 1;
      end
      g.kind[0] = KIND_STORE;
      g.hold[0] = 1;
      g.violator[0] = 0;
      dispatch_group(g, f);
      wait_done(f + 1, 300);
      wait_done(f + 2, 300);
      release_uop(f, cyc + 2);
      wait_seq_retired(f + 1, 1000);
      if (U[slot(f + 1)].exc_code_seen != 30)
        fail("M2: the older of two stale loads was not marked");
      wait_idle(4000);
      expect_case(17, f + 1, "M2");
    endtask

    // M2 with the two loads on either side of the LQ's wrap
    static task automatic case_m2_wrap();
      group_t      g;
      int          f;
      int          n;
      logic [36:0] a;
      wait_idle(4000);
      n = 0;
      hold_dispatch();
      forever begin
        wait_until_ready(3000);
        wait_core(2);
        if (int'(disp_lq_idx[6:0]) == lq_depth - 1 || n > 200)
          break;
        g = empty_group(1);
        fresh_load(g, 0);
        dispatch_group(g, f);
        n++;
      end
      a = HOT_BASE + 37'h174;
      g = empty_group(3);
      for (int k = 0; k < 3; k++) begin
        g.kind[k] = KIND_LOAD;
        g.addr[k] = a;
        g.mask[k] = 8'hFF;
        g.violator[k] = 1;
      end
      g.kind[0] = KIND_STORE;
      g.hold[0] = 1;
      g.violator[0] = 0;
      dispatch_group(g, f);
      if (int'(U[slot(f + 1)].lq) != lq_depth - 1 || U[slot(f + 2)].lq != 0)
        fail($sformatf("M2 at the wrap: loads took LQ entries %0d and %0d", U[slot(f + 1)].lq, U[slot(f + 2)].lq));
      wait_done(f + 1, 300);
      wait_done(f + 2, 300);
      release_uop(f, cyc + 2);
      wait_seq_retired(f + 1, 1000);
      if (U[slot(f + 1)].exc_code_seen != 30)
        fail("M2 at the LQ wrap: the older of two stale loads was not marked");
      wait_idle(4000);
    endtask

    // Counterexamples P4 and M3: a flushed group's store and load still issue
    // before cmt_flush_done, and the next group takes the freed entries at once
    static task automatic case_p4();
      group_t      g;
      int          f;
      int          f2;
      logic [36:0] a;
      wait_idle(4000);
      a = HOT_BASE + 37'h173;
      g = empty_group(3);
      g.dexc[0] = 5'd3;
      g.kind[1] = KIND_STORE;
      g.kind[2] = KIND_LOAD;
      for (int k = 1; k < 3; k++) begin
        g.addr[k] = a;
        g.mask[k] = 8'hFF;
        g.hold[k] = 1;
      end
      late_directed   = 1;
      flush_delay_min = 3;
      flush_delay_max = 3;
      dispatch_group(g, f);
      U[slot(f + 1)].late_force = 1;
      U[slot(f + 2)].late_force = 1;
      wait_seq_retired(f, 500);
      g = empty_group(3);
      g.kind[0] = KIND_STORE;
      g.kind[1] = KIND_LOAD;
      g.kind[2] = KIND_STORE;
      for (int k = 0; k < 3; k++) begin
        g.addr[k] = a;
        g.mask[k] = 8'h0F;
        g.hold[k] = 1;
      end
      dispatch_group(g, f2);
      wait_core(40);
      if (U[slot(f2)].committed)
        fail("P4: a held store of the new group committed before it was issued");
      for (int k = 0; k < 3; k++)
        release_uop(f2 + k, cyc + 1 + 3 * k);
      wait_seq_retired(f2 + 2, 1000);
      late_directed   = 0;
      flush_delay_min = 2;
      flush_delay_max = 8;
      wait_idle(4000);
    endtask

    // Counterexample P5: drains and three forwarding loads on one store pipe's
    // macros, at every offset around the moment the drain pair is read
    static task automatic case_p5(input int offset);
      group_t      g;
      int          f;
      int          e0;
      logic [36:0] a;
      wait_idle(4000);
      drain_mode = 2;
      a = HOT_BASE + 37'h180 + 37'(offset + 8);
      g = empty_group(8);
      for (int k = 0; k < 4; k++)
        fresh_store(g, k);
      g.kind[4] = KIND_STORE;
      g.addr[4] = a;
      g.mask[4] = 8'hFF;
      for (int k = 5; k < 8; k++) begin
        g.kind[k] = KIND_LOAD;
        g.addr[k] = a;
        g.mask[k] = 8'hFF;
        g.hold[k] = 1;
      end
      dispatch_group(g, f);
      wait_seq_retired(f + 4, 500);
      wait_core(10);
      e0 = cyc + 6;
      for (int k = 5; k < 8; k++)
        release_uop(f + k, e0 + offset);
      while (cyc < e0 - 1)
        @(posedge core_clk);
      drain_mode = 0;
      wait_forwarded(f + 7, 1, 200);
      wait_idle(4000);
    endtask

    // the outcome that gen_forward_cases.py took from the model for case n
    static task automatic expect_case(input int n, input int ld, input string what);
      int want;
      int got;
      if (forward_file[0] == 8'hFF || int'(forward_file[0]) <= n) begin
        fail($sformatf("%s: no expected outcome in tests/cases/forward_cases.hex", what));
        return;
      end
      want = int'(forward_file[1 + n]);
      got  = (U[slot(ld)].fwd_first == FWD_HIT) ? 1 : (U[slot(ld)].fwd_first == FWD_REPLAY) ? 2 : 0;
      if (U[slot(ld)].exc_code_seen == 30)
        got = got | 4;
      if (got != want)
        fail($sformatf("%s: load result %0d and mark %0d, the model gives result %0d and mark %0d", what,
                       got & 3, got >> 2, want & 3, want >> 2));
    endtask

    static task automatic run_forwarding();
      int c0;
      watchdog_cycles = 60000;
      for (int i = 0; i < 64; i++)
        forward_file[i] = 8'hFF;
      $readmemh("tests/cases/forward_cases.hex", forward_file);
      bring_up(1);
      discover_depths();
      gen_on          = 1;
      p_load          = 35;
      p_store         = 30;
      p_alias         = 60;
      p_store_hot     = 60;
      hot_count       = 4;
      p_violate       = 150;
      drain_mode      = 1;
      drain_ready_pct = 50;
      p_gap           = 20;
      wait_core(4000);
      wait_idle(8000);
      if (fwd_hits == 0 || fwd_replays == 0 || fwd_misses == 0)
        fail("random traffic lacked a hit, a replay or a plain load");
      if (ordering_exc_count == 0)
        fail("random traffic raised no ordering exception");
      p_violate   = 0;
      p_alias     = 0;
      p_store_hot = 0;
      drain_mode  = 0;
      case_full_hit(0);
      case_full_hit(1);
      case_partial();
      case_youngest();
      case_violation(1);
      case_violation(0);
      for (int d = -4; d <= 4; d++)
        case_timing(d);
      case_drain_pair();
      case_drain_one_port(4);
      case_drain_one_port(3);
      case_p1();
      case_p3();
      case_m2();
      case_m2_wrap();
      case_p4();
      for (int d = -3; d <= 3; d++)
        case_p5(d);
      for (int rank = 0; rank < 6; rank++)
        case_rank_bound(rank, 1 + rank * (lq_depth - 4) / 5);
      for (int l = 0; l < 3; l++)
        for (int p = 0; p < 2; p++)
          for (int d = 0; d < 3; d++)
            case_store_beside(l, p, d);
      sweep_ordering_marks();
      $display("[forwarding] %0d replays in all", fwd_replays);
    endtask

    // ==========================================================================
    // Fault classes
    // ==========================================================================
    localparam int SATURATE_FAULTS = 32;

    static task automatic run_faults();
      int committed_class;
      watchdog_cycles = 80000;
      bring_up(1);
      load_classes("tests/cases/fault_classes.hex", 0, 13 + SATURATE_FAULTS + 2);
      committed_class = int'(class_file[16 + SATURATE_FAULTS]);
      axi_write(REG_THRESHOLD, 32'd2);
      check_disable = 1;
      p_gap         = 30;

      // one-shot payload fault in a lower row
      hold_dispatch();
      arm_inject(TARGET_ROB, 43, 3, 0);
      fault_in(TARGET_ROB, 43);
      check_last_fault(43, 1, 1, "one-shot payload fault");
      expect_reg(REG_INJECT, 32'h8000_0000, 32'h0, "one-shot injection cleared after use");

      // each class in a ROB entry of the upper half, an LQ entry and an SQ entry
      three_classes(TARGET_ROB, 326, 12);
      three_classes(TARGET_LQ, 5, 2);
      three_classes(TARGET_SQ, 7, 2);

      // traffic around the disabled entries
      gen_on = 1;
      wait_core(1500);
      wait_idle(6000);

      // ROB entry 133 sits in the word that LQ entry 5's record would take
      // if the upper bits of its word index were lost
      one_fault(133);

      // bad data in an uncommitted store, found by a forwarding read
      sq_data_forward_fault(TARGET_SQ_FWD, 15, 45 + 12);

      // a bad mask bit in an uncommitted store read by a forwarding load
      sq_data_forward_fault(TARGET_SQ, 17, 37 + 7);

      // the fault count of a record stops at 31
      saturate_count(3);

      // a load alone in the ROB completes the cycle after its issue, while
      // the fault of its LQ entry is still on its way to the ROB status
      early_done_fault(6);
      if (exp_class_q.size() != 0)
        fail($sformatf("%0d planned faults never raised", exp_class_q.size()));

      // a data fault in SQ entry 12 found by the drain after commit
      committed_store_fault(12, committed_class);

      // the core reset clears it and traffic resumes
      core_reset_in_traffic(10);
      wait_ack(0, 2000);
      if (cmt_uncorrectable)
        fail("cmt_uncorrectable still high after core reset");
      wait_core(600);
      wait_idle(6000);
    endtask

    // With a window of zero every fault is transient and only the count
    // grows. Once it has stopped at 31, a threshold of 31 makes the next
    // fault permanent, where a count that wrapped would make it intermittent.
    static task automatic saturate_count(input int entry);
      hold_dispatch();
      axi_write(REG_WINDOW, 32'd0);
      arm_inject(TARGET_LQ, entry, 2, 1);
      for (int i = 0; i < SATURATE_FAULTS; i++)
        fault_in(TARGET_LQ, entry);
      expect_reg(REG_LAST_FAULT, 32'h8003_03FF, {1'b1, 13'h0, 2'd1, 6'h0, 10'(512 + entry)},
                 "LAST_FAULT after repeated transient faults");
      expect_disable_bit(512 + entry, 0, "after repeated transient faults");
      axi_write(REG_WINDOW, 32'h400);
      axi_write(REG_THRESHOLD, 32'd31);
      fault_in(TARGET_LQ, entry);
      expect_reg(REG_LAST_FAULT, 32'h8003_03FF, {1'b1, 13'h0, 2'd3, 6'h0, 10'(512 + entry)},
                 "LAST_FAULT once the count has stopped at 31");
      disarm_inject();
      axi_write(REG_THRESHOLD, 32'd2);
      set_disable_bit(512 + entry, 0);
    endtask

    static task automatic early_done_fault(input int entry);
      group_t g;
      int     f;
      int     pos;
      hold_dispatch();
      arm_inject(TARGET_LQ, entry, 2, 0);
      advance_lsq_near(KIND_LOAD, entry, 0, pos);
      wait_idle(4000);
      g = empty_group(1);
      fresh_load(g, 0);
      early_done = 1;
      dispatch_group(g, f);
      wait_seq_retired(f, 1000);
      early_done = 0;
      if (U[slot(f)].exc_code_seen != 31)
        fail($sformatf("LQ entry %0d fault with the load completed after one cycle: code %0d raised, 31 expected",
                       entry, U[slot(f)].exc_code_seen));
    endtask

    // An older incomplete micro-op keeps the store uncommitted while a load
    // reads its data: the load replays and the store raises the entry fault.
    static task automatic sq_data_forward_fault(input int target, input int entry, input int bit_index);
      group_t      g;
      int          f;
      int          pos;
      int          st;
      int          count0;
      logic [36:0] a;
      count0 = fault_exc_count;
      a = HOT_BASE + 37'h1A0;
      hold_dispatch();
      arm_inject(target, entry, bit_index, 0);
      advance_lsq_near(KIND_STORE, entry, 5, pos);
      g = empty_group(pos + 3);
      g.hold[0] = 1;
      for (int k = 1; k <= pos + 1; k++)
        fresh_store(g, k);
      st = pos + 1;
      g.addr[st] = a;
      g.mask[st] = 8'hFF;
      g.kind[pos + 2] = KIND_LOAD;
      g.addr[pos + 2] = a;
      g.mask[pos + 2] = 8'h0F;
      g.hold[pos + 2] = 1;
      dispatch_group(g, f);
      wait_issued(f + st, 200);
      release_uop(f + pos + 2, cyc + 3);
      wait_forwarded(f + pos + 2, 1, 200);
      if (U[slot(f + pos + 2)].fwd_first != FWD_REPLAY)
        fail($sformatf("a load reading a store whose %s fails parity was not replayed",
                       target == TARGET_SQ ? "entry" : "data"));
      wait_core(10);
      release_uop(f, cyc + 1);
      wait_faults(count0 + 1, 2000);
      if (U[slot(f + st)].exc_code_seen != 31)
        fail("store with bad data read by a load raised no entry fault");
    endtask

    static task automatic committed_store_fault(input int entry, input int cls);
      group_t g;
      int     f;
      int     pos;
      int     n;
      int     count;
      logic [31:0] d;
      axi_read(REG_FAULT_COUNT, d);
      count = int'(d);
      hold_dispatch();
      arm_inject(TARGET_SQ_DATA, entry, 45 + 9, 0);
      advance_lsq_to(KIND_STORE, entry, pos);
      g = empty_group(pos + 1);
      for (int k = 0; k <= pos; k++)
        fresh_store(g, k);
      dispatch_group(g, f);
      n = 0;
      while (!cmt_uncorrectable && n < 2000) begin
        @(posedge core_clk);
        n++;
      end
      if (!cmt_uncorrectable)
        fail("cmt_uncorrectable not raised for a committed store with bad data");
      if (held_store < 0 || !U[slot(held_store)].committed)
        fail("the store with bad data did not commit");
      expect_reg(REG_STATUS, 32'h10, 32'h10, "STATUS uncorrectable");
      check_last_fault(608 + entry, cls, count + 1, "committed store fault");

      // later stores wait behind the held one until the SQ fills and
      // dispatch stops; the core reset that follows drops the waiting group
      gen_on = 1;
      wait_core(800);
      n = groups_accepted;
      wait_core(200);
      if (groups_accepted != n)
        fail("dispatch still accepts groups behind a held store");
      if (!cmt_uncorrectable)
        fail("cmt_uncorrectable dropped before core reset");
    endtask

    // ==========================================================================
    // Periodic sweep and timestamp wrap
    // ==========================================================================
    // A walk of all 256 words takes thousands of cycles, so with one tick a
    // cycle the sweeps follow each other closely. The window is long enough
    // that every repeated fault below falls inside it whatever the walk's
    // phase.
    localparam int SWEEP_WINDOW = 12000;
    localparam int SWEEP_PER    = 4000;

    static function automatic logic [11:0] disable_addr(input int record);
      if (record < 512)
        return REG_ROB_DISABLE + 12'(4 * (record / 32));
      if (record < 608)
        return REG_LQ_DISABLE + 12'(4 * ((record - 512) / 32));
      return REG_SQ_DISABLE + 12'(4 * ((record - 608) / 32));
    endfunction

    static task automatic poll_disable_clear(input int record, input int limit);
      logic [31:0] d;
      int          start;
      start = cyc;
      forever begin
        axi_read(disable_addr(record), d);
        if (trace)
          $display("%0d polling record %0d: disable word %08h", cyc, record, d);
        if (!d[record % 32])
          break;
        if (cyc - start > limit) begin
          fail($sformatf("sweep never lifted the disable bit of record %0d", record));
          break;
        end
        wait_core(20);
      end
      if (record < 512)
        rob_dis[record] = 0;
      else if (record < 608)
        lq_dis[record - 512] = 0;
      else
        sq_dis[record - 608] = 0;
      if (trace) begin
        int t;
        read_timestamp(t);
        $display("%0d sweep lifted record %0d by timestamp %0d", cyc, record, t);
      end
    endtask

    static task automatic fault_once(input int target, input int entry);
      hold_dispatch();
      arm_inject(target, entry, 2, 0);
      fault_in(target, entry);
    endtask

    static task automatic one_fault(input int entry);
      hold_dispatch();
      arm_inject(TARGET_ROB, entry, 5, 0);
      fault_in(TARGET_ROB, entry);
      if (trace) begin
        int t;
        read_timestamp(t);
        $display("%0d fault in record %0d done by timestamp %0d", cyc, entry, t);
      end
    endtask

    static task automatic run_sweep();
      int t0;
      int t1;
      int t;
      int m;
      int p;
      int w;
      watchdog_cycles = 60000;
      m = 16;
      p = 40;
      w = 96;
      bring_up(1);
      load_classes("tests/cases/sweep_classes.hex", 0, 11);
      axi_write(REG_WINDOW, SWEEP_WINDOW);
      axi_write(REG_SWEEP, SWEEP_PER);
      axi_write(REG_THRESHOLD, 32'd2);
      axi_write(REG_TICK, 32'd0);
      check_disable = 1;
      p_gap         = 30;

      // timestamp advances one tick a cycle
      read_timestamp(t0);
      wait_core(200);
      read_timestamp(t1);
      if (((t1 - t0) & 16'h3FFF) < 190 || ((t1 - t0) & 16'h3FFF) > 240)
        fail($sformatf("timestamp advanced %0d ticks in about 212 cycles at divider 0", (t1 - t0) & 16'h3FFF));

      // an intermittent fault is lifted by the sweep, which also clears the
      // count: the next fault inside the window is intermittent again
      one_fault(m);
      one_fault(m);
      expect_disable_bit(m, 1, "intermittent before the sweep");
      poll_disable_clear(m, 3 * SWEEP_PER + 12000);
      one_fault(m);

      // with the threshold at one the second fault is permanent, and a later
      // pass of the sweep leaves it disabled
      axi_write(REG_THRESHOLD, 32'd1);
      one_fault(p);
      one_fault(p);
      axi_write(REG_THRESHOLD, 32'd2);

      // an LQ and an SQ entry made intermittent are lifted as well
      fault_once(TARGET_LQ, 9);
      fault_once(TARGET_LQ, 9);
      fault_once(TARGET_SQ, 11);
      fault_once(TARGET_SQ, 11);
      expect_disable_bit(512 + 9, 1, "intermittent LQ entry");
      expect_disable_bit(608 + 11, 1, "intermittent SQ entry");
      poll_disable_clear(m, 3 * SWEEP_PER + 12000);
      poll_disable_clear(512 + 9, 3 * SWEEP_PER + 12000);
      poll_disable_clear(608 + 11, 3 * SWEEP_PER + 12000);
      wait_core(600);
      expect_disable_bit(p, 1, "permanent after a sweep");

      // across the timestamp wrap: 700 ticks apart, so intermittent
      wait_timestamp(8000);
      wait_timestamp(16384 - 500);
      one_fault(w);
      wait_timestamp(200);
      read_timestamp(t);
      if (t > 4000)
        fail($sformatf("timestamp reads %0d after the wrap", t));
      one_fault(w);
      expect_disable_bit(w, 1, "intermittent across the wrap");

      gen_on = 1;
      wait_core(300);
      wait_idle(6000);
      if (exp_class_q.size() != 0)
        fail($sformatf("%0d planned faults never raised", exp_class_q.size()));
    endtask

    // ==========================================================================
    // Seven enabled entries in one queue
    // ==========================================================================
    // With the queue idle, all but seven of its entries are disabled and a
    // group with a load and a store is offered. disp_ready must stay low for
    // the whole window. One more entry enabled must let the group in, and it
    // must commit. Its acceptance is allowed 64 cycles from the start of the
    // write, which is generous, because a disable change holds disp_ready
    // low for one cycle and reloads the free counter for four.
    localparam int FEW_WINDOW = 400;
    localparam int FEW_RISE   = 64;

    static function automatic int few_entry(input int depth, input int k);
      return k * depth / 8;
    endfunction

    static task automatic few_enabled(input int kind);
      group_t g;
      string  queue;
      int     depth;
      int     groups0;
      int     commits0;
      int     first;
      int     n;
      int     high;
      int     eighth;
      int     start;
      logic [11:0] address;
      logic [31:0] word;
      n     = -1;
      queue = (kind == KIND_STORE) ? "SQ" : "LQ";
      depth = (kind == KIND_STORE) ? sq_depth : lq_depth;
      wait_idle(6000);

      // seven enabled, group offered, never taken
      for (int e = 0; e < depth; e++) begin
        if (kind == KIND_STORE)
          sq_dis[e] = 1;
        else
          lq_dis[e] = 1;
      end
      for (int k = 0; k < 7; k++) begin
        if (kind == KIND_STORE)
          sq_dis[few_entry(depth, k)] = 0;
        else
          lq_dis[few_entry(depth, k)] = 0;
      end
      write_lq_sq_disable();
      wait_core(16);
      g = empty_group(4);
      fresh_load(g, 1);
      fresh_store(g, 2);
      groups0 = groups_accepted;
      directed_q.push_back(g);
      high  = 0;
      first = -1;
      for (int c = 0; c < FEW_WINDOW; c++) begin
        @(negedge core_clk);
        if (disp_ready !== 1'b0) begin
          if (first < 0)
            first = c;
          high++;
        end
      end
      if (high > 0)
        fail($sformatf("seven enabled %s entries: disp_ready not low in %0d of %0d cycles, first %0d cycles into the window",
                       queue, high, FEW_WINDOW, first));
      if (groups_accepted != groups0) begin
        fail($sformatf("seven enabled %s entries: %0d groups accepted", queue, groups_accepted - groups0));
        groups0 = groups_accepted - 1;
      end

      // eight enabled by one word's write, the held group goes in and commits
      eighth = few_entry(depth, 7);
      if (kind == KIND_STORE) begin
        sq_dis[eighth] = 0;
        address = REG_SQ_DISABLE + 12'(4 * (eighth / 32));
      end else begin
        lq_dis[eighth] = 0;
        address = REG_LQ_DISABLE + 12'(4 * (eighth / 32));
      end
      for (int b = 0; b < 32; b++)
        word[b] = (kind == KIND_STORE) ? sq_dis[32 * (eighth / 32) + b] : lq_dis[32 * (eighth / 32) + b];
      start = cyc;
      axi_write(address, word);
      while (groups_accepted == groups0 && cyc - start < FEW_RISE)
        @(posedge core_clk);
      if (groups_accepted == groups0) begin
        fail($sformatf("eight enabled %s entries: group not accepted within %0d cycles of the write", queue,
                       FEW_RISE));
        hold_dispatch();
      end else begin
        first = last_group_seq;
        n     = U[slot(first)].accept_edge - start;
        wait_seq_retired(first + g.n - 1, 2000);
        for (int k = 0; k < g.n; k++)
          if (!U[slot(first + k)].committed)
            fail($sformatf("eight enabled %s entries: micro-op %0d of the group did not commit", queue, k));
      end
      wait_idle(6000);

      // every entry back, random traffic
      for (int e = 0; e < depth; e++)
        if (kind == KIND_STORE)
          sq_dis[e] = 0;
        else
          lq_dis[e] = 0;
      write_lq_sq_disable();
      groups0  = groups_accepted;
      commits0 = commit_count;
      gen_on   = 1;
      wait_core(300);
      wait_idle(6000);
      if (groups_accepted - groups0 < 50)
        fail($sformatf("all %s entries enabled again: only %0d groups accepted in 300 cycles", queue,
                       groups_accepted - groups0));
      $display("[%s] seven enabled %s entries: disp_ready high in %0d of %0d cycles; eight: group accepted %0d cycles after the write began; all: %0d groups, %0d commits",
               test_name, queue, high, FEW_WINDOW, n, groups_accepted - groups0, commit_count - commits0);
    endtask

    // ==========================================================================
    // Disabled slots and spilling groups
    // ==========================================================================

    static task automatic run_disable();
      int      groups0;
      watchdog_cycles = 40000;
      bring_up(1);
      discover_depths();

      // a pattern of disabled slots over both halves
      for (int r = 0; r < 64; r++)
        for (int sl = 0; sl < 8; sl++)
          rob_dis[8*r + sl] = (sl == (r % 8)) || (r % 7 == 2 && sl >= 5) || (r == 45 && sl != 3);
      lq_dis[2]  = 1;
      lq_dis[9]  = 1;
      lq_dis[10] = 1;
      lq_dis[lq_depth - 1] = 1;
      sq_dis[1]  = 1;
      sq_dis[4]  = 1;
      sq_dis[sq_depth - 1] = 1;
      write_rob_disable();
      write_lq_sq_disable();
      wait_core(8);
      check_disable = 1;
      check_packing = 1;
      last_row      = -1;

      // full groups spill wherever a row has a disabled slot
      gen_on  = 1;
      grp_min = 8;
      grp_max = 8;
      p_gap   = 10;
      p_dexc  = 4;
      p_wexc  = 4;
      groups0 = groups_accepted;
      wait_core(2500);

      // a new pattern while micro-ops are in flight
      hold_dispatch();
      for (int i = 0; i < 512; i++)
        rob_dis[i] = (i % 11 == 3) || (i % 8 == 7 && i / 8 < 32);
      lq_dis[2] = 0;
      lq_dis[3] = 1;
      sq_dis[1] = 0;
      sq_dis[2] = 1;
      write_rob_disable();
      write_lq_sq_disable();
      wait_core(4);
      last_row = -1;
      last_lq  = -1;
      last_sq  = -1;
      grp_min  = 1;
      gen_on   = 1;
      wait_core(1500);

      // groups of loads and of stores walk the queues' offer lists
      p_load  = 80;
      p_store = 10;
      p_dexc  = 0;
      p_wexc  = 0;
      grp_min = 6;
      wait_core(600);
      p_load  = 10;
      p_store = 80;
      wait_core(600);
      p_load  = 30;
      p_store = 20;
      grp_min = 1;

      wait_idle(6000);
      check_packing = 0;
      for (int i = 0; i < 512; i++)
        rob_dis[i] = 0;
      for (int i = 0; i < 128; i++)
        lq_dis[i] = 0;
      for (int i = 0; i < 64; i++)
        sq_dis[i] = 0;
      write_rob_disable();
      write_lq_sq_disable();
      gen_on = 1;
      wait_core(500);
      wait_idle(6000);
      if (spills < 50)
        fail($sformatf("only %0d groups spilled", spills));
      $display("[disable] %0d groups, %0d spilled", groups_accepted - groups0, spills);

      few_enabled(KIND_STORE);
      few_enabled(KIND_LOAD);
    endtask

    // ==========================================================================
    // Power-down and power-up in traffic
    // ==========================================================================
    static task automatic expect_window(input bit full, input string what);
      expect_reg(REG_STATUS, 32'h0000_0022, full ? 32'h2 : 32'h0, what);
    endtask

    static task automatic run_power();
      group_t g;
      int     f;
      watchdog_cycles = 60000;
      bring_up(1);
      gen_on  = 1;
      p_gap   = 30;
      p_dexc  = 3;
      p_wexc  = 4;
      expect_window(1, "after power-up from reset");

      for (int round = 0; round < 3; round++) begin
        upper_used = 0;
        wait_core(700 + 211 * round);
        if (!upper_used)
          fail("full window traffic never used the upper rows");
        power_down(5000);
        expect_window(0, "after power-down");
        wait_core(900);
        power_up(5000);
        expect_window(1, "after power-up");
      end

      // the ROB drained empty with its pointers in the upper rows
      advance_rob_to(8 * 44);
      wait_idle(4000);
      power_down(5000);
      gen_on = 1;
      wait_core(600);
      power_up(5000);
      wait_core(600);
      if (!upper_used)
        fail("upper rows unused after power-up");

      // a request withdrawn before the power-down finished
      @(posedge core_clk);
      pwr_req     = 1;
      pd_req      = 1;
      pd_req_edge = cyc;
      wait_core(6);
      @(posedge core_clk);
      pwr_req    = 0;
      pd_req     = 0;
      wait_core(3000);
      if (pwr_sw_ack !== 1'b0)
        fail("pwr_sw_ack not low after a withdrawn request");
      if (ack_rises != 5 || ack_falls != 5)
        $display("[power] withdrawn request: %0d rises and %0d falls of pwr_sw_ack", ack_rises, ack_falls);
      upper_used = 0;
      wait_core(800);
      if (!upper_used)
        fail("upper rows unused after a withdrawn request");
      wait_idle(6000);

      // a group at the restart after the head wrapped in the half window
      power_down(5000);
      gen_on = 1;
      wait_core(1200);
      wait_idle(4000);
      g = empty_group(4);
      g.dexc[0] = 5'd9;
      dispatch_group(g, f);
      wait_seq_retired(f, 500);
      if (U[slot(f)].exc_code_seen != 9)
        fail("dispatch exception at a group start in the half window not raised");
      power_up(5000);
      gen_on = 1;
      wait_core(500);
      wait_idle(6000);
    endtask

    // ==========================================================================
    // Each reset alone
    // ==========================================================================
    static task automatic program_thresholds();
      axi_write(REG_WINDOW, 32'h0155);
      axi_write(REG_THRESHOLD, 32'd7);
      axi_write(REG_SWEEP, 32'h0AAA);
      axi_write(REG_TICK, 32'h00FF);
    endtask

    static task automatic expect_thresholds(input bit programmed, input string what);
      expect_reg(REG_WINDOW, 32'hFFFF_FFFF, programmed ? 32'h0155 : 32'h0400, what);
      expect_reg(REG_THRESHOLD, 32'hFFFF_FFFF, programmed ? 32'd7 : 32'd15, what);
      expect_reg(REG_SWEEP, 32'hFFFF_FFFF, programmed ? 32'h0AAA : 32'h1000, what);
      expect_reg(REG_TICK, 32'hFFFF_FFFF, programmed ? 32'h00FF : 32'h03FF, what);
    endtask

    // core reset in traffic, with a group offered from the last reset cycle on
    static task automatic core_reset_in_traffic(input int length);
      logic [31:0] d;
      core_rst_req = 1;
      repeat (length) @(posedge core_clk);
      first_access = 1;
      gen_on       = 1;
      core_rst_req = 0;
      @(posedge core_clk);
      @(posedge core_clk);
      first_access = 0;
      axi_read(REG_STATUS, d);
      if (d[0])
        fail("STATUS ready set while the fault log clears after core reset");
      wait_until_ready(400);
    endtask

    static task automatic run_resets();
      int          g0;
      int          id;
      int          c0;
      logic [31:0] d;
      watchdog_cycles = 60000;
      bring_up(1);
      program_thresholds();
      axi_write(REG_ROB_DISABLE + 12'h8, 32'h0000_0100);
      rob_dis[72] = 1;
      check_disable = 1;
      gen_on = 1;
      p_gap  = 20;
      p_dexc = 2;
      wait_core(600);

      // control reset alone: traffic runs on, registers return to reset values
      p_dexc      = 0;
      p_alias     = 0;
      p_store_hot = 0;
      wait_core(40);
      c0 = commit_count;
      g0 = groups_accepted;
      ctl_rst_req = 1;
      repeat (40) @(posedge ctl_clk);
      if (groups_accepted == g0 || commit_count == c0)
        fail($sformatf("%0d groups accepted and %0d committed during the control reset", groups_accepted - g0,
                       commit_count - c0));
      ctl_rst_req = 0;
      @(negedge ctl_clk);
      axi_read(REG_ID, d);
      if (d != ID_VALUE)
        fail($sformatf("first read after control reset returned %08h", d));
      p_dexc = 2;
      expect_thresholds(0, "after control reset");
      expect_reg(REG_STATUS, 32'h3, 32'h3, "core state after control reset");
      expect_disable_bit(72, 1, "disable bit after control reset");
      program_thresholds();
      wait_core(300);

      // core reset alone in traffic
      core_reset_in_traffic(12);
      wait_ack(0, 2000);
      expect_thresholds(1, "after core reset");
      expect_reg(REG_FAULT_COUNT, 32'hFFFF_FFFF, 32'h0, "FAULT_COUNT after core reset");
      expect_reg(REG_LAST_FAULT, 32'hFFFF_FFFF, 32'h0, "LAST_FAULT after core reset");
      expect_reg(REG_BIST_NOT_RUN, 32'hFFFF_FFFF, 32'h00FF_FFFF, "BIST_NOT_RUN after core reset");
      expect_disable_bit(72, 0, "disable bit after core reset");
      wait_core(800);

      // core reset while VDD_SW is off
      power_down(5000);
      wait_core(300);
      core_reset_in_traffic(9);
      wait_core(1000);
      if (pwr_sw_ack !== 1'b1)
        fail("partition left isolation after a core reset with the request high");
      expect_window(0, "after core reset with VDD_SW off");
      power_up(5000);
      upper_used = 0;
      wait_core(800);
      if (!upper_used)
        fail("upper rows unused after power-up following a core reset");

      // a short core reset, and a control reset during a core reset
      core_reset_in_traffic(2);
      wait_ack(0, 2000);
      // a read offered once the control reset ends waits for the core reset
      ctl_rst_req  = 1;
      core_rst_req = 1;
      repeat (5) @(posedge ctl_clk);
      ctl_rst_req = 0;
      axi_read_start(REG_ID, id);
      wait_core(40);
      if (axi_completed >= id)
        fail("AXI read answered while the core was in reset");
      core_rst_req = 0;
      axi_wait(id, d);
      if (d != ID_VALUE)
        fail($sformatf("read after control reset within a core reset returned %08h", d));
      wait_until_ready(400);
      wait_ack(0, 2000);
      gen_on = 1;
      wait_core(600);
      wait_idle(6000);
    endtask

    // ==========================================================================
    // Flushes, late completions and restart PCs
    // ==========================================================================
    // dispatch goes on behind an incomplete oldest micro-op and behind a
    // committed store that the cache does not take yet
    static task automatic case_dispatch_behind(input bit held_store);
      group_t g;
      int     f;
      int     g0;
      wait_idle(4000);
      drain_mode = held_store ? 2 : 0;
      g = empty_group(2);
      if (held_store)
        fresh_store(g, 0);
      else
        g.hold[0] = 1;
      dispatch_group(g, f);
      wait_core(20);
      g0 = groups_accepted;
      for (int k = 0; k < 4; k++)
        directed_q.push_back(empty_group(3));
      wait_core(60);
      if (groups_accepted - g0 != 4)
        fail($sformatf("%0d of 4 groups accepted behind %s", groups_accepted - g0,
                       held_store ? "a committed store waiting for the cache" : "an incomplete micro-op"));
      drain_mode = 0;
      release_uop(f, cyc + 1);
      wait_idle(6000);
    endtask

    // Writeback exceptions in the upper rows, on every port at every entry.
    // Each group fills one row, and its excepting micro-op completes first
    // and alone on the chosen port, so that a set straying to an older slot
    // of the row raises there.
    static task automatic sweep_wb_exceptions();
      group_t g;
      int     f;
      int     row;
      int     visit;
      int     sl;
      int     port;
      int     code;
      int     visits [64];
      int     left;
      int     saved [4];
      wait_idle(4000);
      for (int r = 0; r < 64; r++)
        visits[r] = 0;
      saved = '{wb_lat_min, wb_lat_max, flush_delay_min, flush_delay_max};
      wb_lat_min      = 1;
      wb_lat_max      = 1;
      flush_delay_min = 1;
      flush_delay_max = 1;
      left = 32 * 8 * 6;
      while (left > 0) begin
        wait_until_ready(3000);
        row = row_of(disp_rob_idx[8:0]);
        g   = empty_group(8);
        if (row < 32 || visits[row] >= 8 * 6) begin
          dispatch_group(g, f);
          continue;
        end
        visit = visits[row];
        sl    = visit % 8;
        port  = visit / 8;
        code  = 1 + (visit + row) % 29;
        for (int k = 0; k < 8; k++)
          g.hold[k] = 1;
        g.wexc[sl]  = 1;
        g.wcode[sl] = 5'(code);
        dispatch_group(g, f);
        wb_rotate = port;
        release_uop(f + sl, cyc + 1);
        wait_done(f + sl, 100);
        wb_rotate = 0;
        for (int k = 0; k < 8; k++)
          if (k != sl)
            release_uop(f + k, cyc + 1);
        wait_seq_retired(f + sl, 200);
        if (U[slot(f + sl)].exc_code_seen != code)
          fail($sformatf("writeback port %0d, exception at ROB %0d: code %0d raised, %0d expected", port,
                         U[slot(f + sl)].rob, U[slot(f + sl)].exc_code_seen, code));
        visits[row]++;
        left--;
      end
      wb_lat_min      = saved[0];
      wb_lat_max      = saved[1];
      flush_delay_min = saved[2];
      flush_delay_max = saved[3];
      wait_idle(4000);
    endtask

    // The ROB fills behind an incomplete oldest micro-op until dispatch
    // stops, so that every row, lower and upper, holds a group at once.
    static task automatic case_full_rob();
      group_t g;
      int     f;
      int     first;
      int     groups;
      int     idle;
      wait_idle(4000);
      g = empty_group(8);
      g.hold[0] = 1;
      dispatch_group(g, first);
      groups = 1;
      idle   = 0;
      while (idle < 40 && groups < 80) begin
        if (directed_q.size() == 0 && !cur_valid) begin
          directed_q.push_back(empty_group(8));
          groups++;
        end
        @(posedge core_clk);
        idle = disp_ready ? 0 : idle + 1;
      end
      if (next_seq - first < 8 * 60)
        fail($sformatf("dispatch stopped with %0d micro-ops in the ROB, 60 full rows or more expected",
                       next_seq - first));
      if (groups >= 80)
        fail("dispatch never stopped behind an incomplete micro-op");
      release_uop(first, cyc + 1);
      wait_idle(6000);
    endtask

    static task automatic run_flush();
      group_t g;
      int     f;
      watchdog_cycles = 60000;
      bring_up(1);
      case_dispatch_behind(1);
      gen_on           = 1;
      p_load           = 25;
      p_store          = 15;
      p_dexc           = 6;
      p_wexc           = 15;
      wb_lat_min       = 1;
      wb_lat_max       = 14;
      late_completions = 1;
      flush_noise      = 1;
      flush_delay_min  = 1;
      flush_delay_max  = 12;
      p_gap            = 10;
      wait_core(5000);
      if (exc_count < 20)
        fail($sformatf("only %0d exceptions in the flush run", exc_count));
      if (late_sent < 20)
        fail($sformatf("only %0d late completions sent", late_sent));

      // exception on the first micro-op after the ROB emptied
      wait_idle(4000);
      g = empty_group(3);
      g.dexc[0] = 5'd17;
      dispatch_group(g, f);
      wait_seq_retired(f, 500);
      if (U[slot(f)].exc_code_seen != 17)
        fail("dispatch exception after an empty ROB not raised");

      // writeback exception on the first micro-op of a group, completed at once
      wait_idle(4000);
      wb_lat_max = 1;
      g = empty_group(5);
      g.wexc[0]  = 1;
      g.wcode[0] = 5'd21;
      g.wexc[3]  = 1;
      g.wcode[3] = 5'd4;
      dispatch_group(g, f);
      wait_seq_retired(f, 500);
      if (U[slot(f)].exc_code_seen != 21)
        fail("writeback exception at a group start not raised");

      // an older exception written back after a younger one
      wait_idle(4000);
      g = empty_group(6);
      g.wexc[1]  = 1;
      g.wcode[1] = 5'd11;
      g.wexc[4]  = 1;
      g.wcode[4] = 5'd12;
      g.hold[1]  = 1;
      dispatch_group(g, f);
      wait_done(f + 4, 200);
      wait_core(5);
      release_uop(f + 1, cyc + 1);
      wait_seq_retired(f + 1, 500);
      if (U[slot(f + 1)].exc_code_seen != 11)
        fail("older writeback exception lost to a younger one");

      // two exceptions written back in one cycle, the older on either the
      // lower or the higher port
      for (int order = 0; order < 2; order++) begin
        wait_idle(4000);
        g = empty_group(6);
        g.wexc[1]  = 1;
        g.wcode[1] = 5'd13;
        g.wexc[4]  = 1;
        g.wcode[4] = 5'd14;
        g.hold[1]  = 1;
        g.hold[4]  = 1;
        dispatch_group(g, f);
        wait_core(12);
        wb_reverse = order == 1;
        release_uop(f + 1, cyc + 2);
        release_uop(f + 4, cyc + 2);
        wait_seq_retired(f + 1, 500);
        wb_reverse = 0;
        if (U[slot(f + 1)].exc_code_seen != 13)
          fail($sformatf("of two exceptions written back together (%s port older) code %0d was raised, 13 expected",
                         order == 1 ? "higher" : "lower", U[slot(f + 1)].exc_code_seen));
      end

      // drain to empty and refill with single micro-ops
      wait_idle(4000);
      grp_min  = 1;
      grp_max  = 1;
      p_gap    = 60;
      gen_on   = 1;
      wait_core(400);
      wait_idle(4000);

      case_dispatch_behind(0);
      case_dispatch_behind(1);

      sweep_wb_exceptions();
      case_full_rob();
    endtask

    // ==========================================================================
    // AXI4-Lite registers
    // ==========================================================================
    static task automatic run_registers();
      logic [31:0] d;
      logic [31:0] d2;
      int          t0;
      int          t1;
      watchdog_cycles = 40000;
      bring_up(1);

      // reset values
      expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
      expect_reg(REG_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL");
      expect_reg(REG_STATUS, 32'hFFFF_FFFF, 32'h3, "STATUS after power-up");
      expect_thresholds(0, "reset values");
      expect_reg(REG_LAST_FAULT, 32'hFFFF_FFFF, 32'h0, "LAST_FAULT");
      expect_reg(REG_FAULT_COUNT, 32'hFFFF_FFFF, 32'h0, "FAULT_COUNT");
      expect_reg(REG_BIST_FAIL, 32'hFFFF_FFFF, 32'h0, "BIST_FAIL");
      expect_reg(REG_BIST_NOT_RUN, 32'hFFFF_FFFF, 32'h00FF_FFFF, "BIST_NOT_RUN");
      expect_reg(REG_INJECT, 32'hFFFF_FFFF, 32'h0, "INJECT");
      for (int i = 0; i < 16; i++)
        expect_reg(REG_ROB_DISABLE + 12'(4*i), 32'hFFFF_FFFF, 32'h0, "ROB_DISABLE");

      // field widths
      axi_write(REG_WINDOW, 32'hFFFF_C0FF);
      expect_reg(REG_WINDOW, 32'hFFFF_FFFF, 32'h0000_00FF, "TRANSIENT_WINDOW width");
      axi_write(REG_SWEEP, 32'hFFFF_C100);
      expect_reg(REG_SWEEP, 32'hFFFF_FFFF, 32'h0000_0100, "SWEEP_PERIOD width");
      axi_write(REG_THRESHOLD, 32'hFFFF_FFE9);
      expect_reg(REG_THRESHOLD, 32'hFFFF_FFFF, 32'h0000_0009, "INTERMITTENT_THRESHOLD width");
      axi_write(REG_TICK, 32'hFFFF_1234);
      expect_reg(REG_TICK, 32'hFFFF_FFFF, 32'h0000_1234, "TICK_DIVIDER width");
      axi_write(REG_THRESHOLD, 32'd3);
      expect_reg(REG_WINDOW, 32'hFFFF_FFFF, 32'h0000_00FF, "TRANSIENT_WINDOW after other writes");
      expect_reg(REG_SWEEP, 32'hFFFF_FFFF, 32'h0000_0100, "SWEEP_PERIOD after other writes");
      expect_reg(REG_THRESHOLD, 32'hFFFF_FFFF, 32'h0000_0003, "INTERMITTENT_THRESHOLD after other writes");
      expect_reg(REG_TICK, 32'hFFFF_FFFF, 32'h0000_1234, "TICK_DIVIDER after other writes");
      axi_write(REG_INJECT, 32'h7FFF_FFFF);
      expect_reg(REG_INJECT, 32'hFFFF_FFFF, 32'h0001_FFFF, "INJECT width");
      axi_write(REG_INJECT, 32'h0);

      // read-only and unmapped addresses
      axi_write(REG_ID, 32'h0);
      expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
      axi_write(REG_FAULT_COUNT, 32'h1234);
      expect_reg(REG_FAULT_COUNT, 32'hFFFF_FFFF, 32'h0, "FAULT_COUNT after a write");
      axi_write(REG_BIST_NOT_RUN, 32'h0);
      expect_reg(REG_BIST_NOT_RUN, 32'hFFFF_FFFF, 32'h00FF_FFFF, "BIST_NOT_RUN after a write");
      axi_write(12'h00C, 32'hFFFF_FFFF);
      axi_write(12'h2C0, 32'hFFFF_FFFF);
      expect_reg(12'h00C, 32'hFFFF_FFFF, 32'h0, "unmapped 0x00C");
      expect_reg(12'h02C, 32'hFFFF_FFFF, 32'h0, "unmapped 0x02C");
      expect_reg(12'h044, 32'hFFFF_FFFF, 32'h0, "unmapped 0x044");
      expect_reg(12'h158, 32'hFFFF_FFFF, 32'h0, "unmapped 0x158");
      expect_reg(12'h2C0, 32'hFFFF_FFFF, 32'h0, "unmapped 0x2C0");
      expect_reg(12'hFFC, 32'hFFFF_FFFF, 32'h0, "unmapped 0xFFC");

      // byte strobes and ignored address bits
      axi_write(REG_TICK, 32'h0000_5678);
      axi_write_ex(REG_TICK, 32'hAAAA_BBCC, 4'b0001, 0, 0, 0);
      expect_reg(REG_TICK, 32'hFFFF_FFFF, 32'h0000_56CC, "TICK_DIVIDER low byte strobe");
      axi_write_ex(REG_TICK, 32'hAAAA_BBCC, 4'b0010, 0, 0, 0);
      expect_reg(REG_TICK, 32'hFFFF_FFFF, 32'h0000_BBCC, "TICK_DIVIDER second byte strobe");
      axi_write_ex(REG_ROB_DISABLE + 12'h4, 32'h1122_3344, 4'b1010, 0, 0, 0);
      expect_reg(REG_ROB_DISABLE + 12'h4, 32'hFFFF_FFFF, 32'h1100_3300, "ROB_DISABLE strobes");
      axi_write(REG_ROB_DISABLE + 12'h4, 32'h0);
      axi_write(REG_WINDOW + 12'h2, 32'h0000_0321);
      expect_reg(REG_WINDOW + 12'h3, 32'hFFFF_FFFF, 32'h0000_0321, "address bits 1:0 ignored");

      // address before data, data before address, held responses
      axi_write_ex(REG_SWEEP, 32'h0000_0777, 4'hF, 0, 5, 0);
      expect_reg(REG_SWEEP, 32'hFFFF_FFFF, 32'h0000_0777, "address first");
      axi_write_ex(REG_SWEEP, 32'h0000_0666, 4'hF, 6, 0, 0);
      expect_reg(REG_SWEEP, 32'hFFFF_FFFF, 32'h0000_0666, "data first");
      axi_write_ex(REG_SWEEP, 32'h0000_0555, 4'hF, 0, 0, 7);
      axi_read_ex(REG_SWEEP, d, 9);
      if (d != 32'h0000_0555)
        fail($sformatf("held read returned %08h", d));

      // data taken ahead of its address must not reach the register that
      // the previous write addressed
      axi_write(REG_THRESHOLD, 32'd9);
      axi_write_ex(REG_TICK, 32'h0000_0016, 4'hF, 6, 0, 0);
      expect_reg(REG_THRESHOLD, 32'hFFFF_FFFF, 32'd9, "INTERMITTENT_THRESHOLD after a data-first write elsewhere");
      expect_reg(REG_TICK, 32'hFFFF_FFFF, 32'h0000_0016, "TICK_DIVIDER written data first");
      axi_write(REG_WINDOW, 32'h0000_0123);
      axi_write_ex(REG_SWEEP, 32'h0000_0234, 4'hF, 6, 0, 0);
      expect_reg(REG_WINDOW, 32'hFFFF_FFFF, 32'h0000_0123, "TRANSIENT_WINDOW after a data-first write elsewhere");
      axi_write(REG_TICK, 32'h3FF);

      // disable registers and the queue depths behind them
      for (int i = 0; i < 16; i++)
        axi_write(REG_ROB_DISABLE + 12'(4*i), 32'hA5A5_0000 ^ (32'(i) * 32'h0101_0101));
      for (int i = 0; i < 16; i++)
        expect_reg(REG_ROB_DISABLE + 12'(4*i), 32'hFFFF_FFFF, 32'hA5A5_0000 ^ (32'(i) * 32'h0101_0101),
                   "ROB_DISABLE pattern");
      for (int i = 0; i < 16; i++)
        axi_write(REG_ROB_DISABLE + 12'(4*i), 32'h0);
      discover_depths();

      // the timestamp follows the divider
      axi_write(REG_TICK, 32'd3);
      read_timestamp(t0);
      wait_core(400);
      read_timestamp(t1);
      if (((t1 - t0) & 16'h3FFF) < 95 || ((t1 - t0) & 16'h3FFF) > 115)
        fail($sformatf("timestamp advanced %0d ticks in about 412 cycles at divider 3", (t1 - t0) & 16'h3FFF));

      // writes of the other thresholds and reads of core registers leave the rate alone
      axi_write(REG_THRESHOLD, 32'd2);
      axi_write(REG_WINDOW, 32'd77);
      axi_write(REG_SWEEP, 32'd555);
      axi_read(REG_STATUS, d);
      axi_read(REG_ROB_DISABLE, d);
      read_timestamp(t0);
      wait_core(400);
      read_timestamp(t1);
      if (((t1 - t0) & 16'h3FFF) < 95 || ((t1 - t0) & 16'h3FFF) > 115)
        fail($sformatf("timestamp advanced %0d ticks in about 412 cycles at divider 3 after other writes",
                       (t1 - t0) & 16'h3FFF));
      axi_write(REG_TICK, 32'h3FF);

      // CONTROL arms the injection held in INJECT, and reads zero
      axi_write(REG_INJECT, 32'h0000_0C2B);
      axi_write(REG_CONTROL, 32'h2);
      expect_reg(REG_INJECT, 32'hFFFF_FFFF, 32'h8000_0C2B, "INJECT armed by CONTROL");
      expect_reg(REG_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL reads zero");
      axi_write(REG_INJECT, 32'h0);

      // registers under traffic
      gen_on = 1;
      p_gap  = 20;
      for (int i = 0; i < 20; i++) begin
        axi_write(REG_WINDOW, 32'(100 + 7 * i));
        axi_read(REG_WINDOW, d2);
        if (d2 != 32'(100 + 7 * i))
          fail($sformatf("TRANSIENT_WINDOW reads %08h under traffic", d2));
        axi_read(REG_STATUS, d2);
        if (d2[1:0] != 2'b11)
          fail($sformatf("STATUS reads %08h under traffic", d2));
      end
      axi_write(REG_WINDOW, 32'h400);
      wait_idle(6000);
    endtask

    // ==========================================================================
    // Memory BIST in both windows
    // ==========================================================================
    static task automatic run_bist(input logic [23:0] not_run, input string what);
      logic [31:0] d;
      int          n;
      bit          busy_seen;
      busy_seen = 0;
      @(posedge ctl_clk);
      bist_probe_edge = cyc;
      axi_write(REG_CONTROL, 32'h1);
      n = 0;
      forever begin
        axi_read(REG_STATUS, d);
        if (d[2] && !busy_seen) begin
          // a group offered while the run holds dispatch off
          busy_seen = 1;
          gen_on    = 1;
        end
        if (busy_seen && d[3] && !d[2])
          break;
        n++;
        if (n > 2000) begin
          fail($sformatf("BIST in the %s never %s", what, busy_seen ? "finished" : "started"));
          return;
        end
      end
      expect_reg(REG_BIST_FAIL, 32'hFFFF_FFFF, 32'h0, $sformatf("BIST_FAIL in the %s", what));
      expect_reg(REG_BIST_NOT_RUN, 32'hFFFF_FFFF, {8'h0, not_run}, $sformatf("BIST_NOT_RUN in the %s", what));
    endtask

    // A start taken in the cycle in which a group is accepted waits until
    // that group has retired and its store has drained. The group is offered
    // around the cycle at which the first run's start was taken, until one
    // lands in the same cycle. Its last micro-op completes well after the
    // start, so that a march running under the group would overwrite the
    // store's data before the drain reads it.
    static task automatic bist_start_with_group();
      group_t      g;
      int          f;
      int          e0;
      int          id;
      int          n;
      bit          raced;
      logic [31:0] d;
      raced = 0;
      if (bist_delay < 0) begin
        fail("the latency of a BIST start was never seen");
        return;
      end
      for (int offset = -2; offset <= 2 && !raced; offset++) begin
        wait_idle(4000);
        @(posedge ctl_clk);
        e0 = cyc;
        axi_write_start(REG_CONTROL, 32'h1, id);
        g = empty_group(4);
        fresh_store(g, 2);
        g.hold[3] = 1;
        while (cyc < e0 + bist_delay + offset)
          @(posedge core_clk);
        dispatch_group(g, f);
        wait_core(40);
        release_uop(f + 3, cyc + 1);
        axi_wait(id, d);
        wait_seq_retired(f + 3, 4000);
        raced = ready_fall_edge == U[slot(f)].accept_edge + 1;
        if (trace)
          $display("%0d BIST start at offset %0d: write from %0d, latency %0d, group accepted %0d, disp_ready fell %0d",
                   cyc, offset, e0, bist_delay, U[slot(f)].accept_edge, ready_fall_edge);
        n = 0;
        do begin
          axi_read(REG_STATUS, d);
          n++;
        end while (d[2] && n < 2000);
        if (d[2])
          fail("BIST never finished after a start next to a group");
        expect_reg(REG_BIST_FAIL, 32'hFFFF_FFFF, 32'h0, "BIST_FAIL after a start next to a group");
      end
      if (!raced)
        fail("no group was accepted in the cycle of a BIST start");
    endtask

    static task automatic run_mbist();
      logic [31:0] d;
      watchdog_cycles = 60000;
      bring_up(1);
      load_classes("tests/cases/mbist_classes.hex", 0, 2);
      gen_on = 1;
      wait_core(800);

      // a first fault leaves a record that the run must wipe
      one_fault(200);

      // full window, with a group offered throughout
      wait_idle(4000);
      run_bist(24'h000000, "full window");
      wait_core(600);
      one_fault(200);
      gen_on = 1;
      wait_core(300);

      // a start in the cycle of a group's acceptance
      bist_start_with_group();
      gen_on = 1;
      wait_core(300);

      // a start under traffic is ignored
      axi_write(REG_CONTROL, 32'h1);
      axi_read(REG_STATUS, d);
      if (d[2] || !d[3])
        fail($sformatf("BIST start under traffic was not ignored (STATUS %08h)", d));
      wait_core(300);

      // half window
      power_down(5000);
      wait_core(300);
      wait_idle(4000);
      run_bist(24'h00FF00, "half window");
      wait_core(600);

      // a power request during BIST waits for its end
      power_up(5000);
      wait_idle(4000);
      axi_write(REG_CONTROL, 32'h1);
      @(posedge core_clk);
      pwr_req     = 1;
      pd_req      = 1;
      pd_req_edge = cyc;
      do
        axi_read(REG_STATUS, d);
      while (!d[2] && !pwr_sw_ack);
      forever begin
        axi_read(REG_STATUS, d);
        if (d[2] && pwr_sw_ack)
          fail("power-down ran during BIST");
        if (d[3] && !d[2])
          break;
      end
      expect_reg(REG_BIST_NOT_RUN, 32'hFFFF_FFFF, 32'h0, "BIST_NOT_RUN with a power request during the run");
      wait_ack(1, 5000);
      power_up(5000);
      gen_on = 1;
      wait_core(600);
      wait_idle(6000);
    endtask

  endclass
