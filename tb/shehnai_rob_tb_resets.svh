// ============================================================================
// shehnai_rob_tb_resets.svh   Reset phase and drain race runs
// ============================================================================

  // ==========================================================================
  // Reset rules as counted at the ports
  // ==========================================================================
  // own clock's rising edges after the pin's release that are still in reset
  localparam int RELEASE_EDGES    = 2;
  // ctl_clk edge after core_rst_n falls from which the AXI4-Lite readies are
  // low (a transfer at an earlier one is held)
  localparam int AXI_CORE_FALL    = 2;
  // ctl_clk edges after the core reset ends at which the readies stay low
  localparam int AXI_CORE_RISE    = 1;
  // ctl_clk edge after ctl_rst_n rises at which the readies are first high
  localparam int AXI_CTL_READY    = RELEASE_EDGES + 2;
  // cycles from the end of a core reset before disp_ready may rise
  localparam int LOG_CLEAR        = 128;
  // sample points before each core_clk edge and after a pin falls, in ns
  localparam real PRE_EDGE        = 0.002;
  localparam real PIN_SETTLE      = 0.001;

  // ==========================================================================
  // Ports seen just before each core_clk edge
  // ==========================================================================
  // The pins change between edges here, so the bench's falling-edge copy of
  // the outputs can miss what an edge takes. This process samples the design
  // 2 ps ahead of every edge and keeps the counts of both resets.
  bit          phase_watch     = 0;
  real         edge_period     = 0.0;
  bit          pre_ctl;
  int          ctl_edge_no     = 0;
  int          core_rel        = -1;
  int          ctl_rel         = -1;
  int          ctl_since_core  = 0;
  int          core_end_ctl    = -1;
  bit          core_axi_prev   = 0;
  int          watch_core_edges = 0;
  int          watch_ctl_edges  = 0;
  int          core_low_edges   = 0;
  int          ctl_low_edges    = 0;
  real         core_edge_time   = 0.0;
  real         core_fall_offset = 0.0;
  // cycle of the first disp_ready after the last core reset, and the cycle
  // before release edge 1
  int          ready_cyc        = 0;
  int          core_rise_cyc    = 0;
  // ctl_clk edges so far at the end of the core reset and at the control
  // pin's release
  int          core_end_no      = 0;
  int          ctl_rise_no      = 0;

  logic        s_awready, s_wready, s_arready, s_bvalid, s_rvalid;
  logic [31:0] s_rdata;
  logic        last_bvalid     = 0;
  logic        last_rvalid     = 0;
  bit          last_b_take     = 0;
  bit          last_r_take     = 0;
  bit          ctl_in_prev     = 0;

  // AXI4-Lite master of the reset_phases run, on the pins while the bench's
  // own engine is idle
  bit          ph_axi_on       = 0;
  bit          ph_w_want       = 0;
  bit          ph_r_want       = 0;
  bit          ph_drop         = 0;
  logic [11:0] ph_w_addr;
  logic [31:0] ph_w_data;
  int          ph_w_lag;
  int          ph_b_from;
  logic [11:0] ph_r_addr;
  bit          ph_aw_pend      = 0;
  bit          ph_wd_pend      = 0;
  bit          ph_aw_got       = 0;
  bit          ph_wd_got       = 0;
  bit          ph_ar_pend      = 0;
  bit          ph_ar_got       = 0;
  int          ph_w_start;
  int          ph_aw_edge;
  int          ph_wd_edge;
  int          ph_b_edge;
  int          ph_b_count      = 0;
  int          ph_ar_edge;
  int          ph_r_edge;
  int          ph_r_count      = 0;
  logic [31:0] ph_r_data;
  // first edge after the last release at which each ready is high
  bit          ph_ready_watch  = 0;
  int          ph_aw_ready     = -1;
  int          ph_wd_ready     = -1;
  int          ph_ar_ready     = -1;

  always @(negedge core_rst_n) begin
    core_rel         = 0;
    core_low_edges   = 0;
    core_fall_offset = $realtime - core_edge_time;
    ready_cyc      = -1;
    ctl_since_core = 0;
    core_end_ctl   = -1;
  end

  always @(posedge core_rst_n)
    core_rise_cyc = cyc;

  always @(negedge ctl_rst_n) begin
    ctl_rel       = 0;
    ctl_low_edges = 0;
  end

  always @(posedge ctl_rst_n)
    ctl_rise_no = ctl_edge_no;

  function automatic string edge_note();
    if (!core_rst_n)
      return $sformatf(", core_clk edge %0d after the pin fell %0.3f ns after an edge", core_low_edges + 1,
                       core_fall_offset);
    return $sformatf(", core_clk edge %0d after the pin rose", core_rel + 1);
  endfunction

  function automatic string ctl_note();
    return $sformatf("ctl_clk edge %0d after the pin %s", ctl_rst_n ? ctl_rel + 1 : ctl_low_edges + 1,
                     ctl_rst_n ? "rose" : "fell");
  endfunction

  function automatic bit core_in_reset();
    return !core_rst_n || core_rel >= 0;
  endfunction

  function automatic bit ctl_in_reset();
    return !ctl_rst_n || ctl_rel >= 0;
  endfunction

  // AXI4-Lite readies held low by a core reset at the coming ctl_clk edge
  function automatic bit core_axi_block();
    return (core_in_reset() && ctl_since_core + 1 >= AXI_CORE_FALL) ||
           (core_end_ctl >= 0 && core_end_ctl + 1 <= AXI_CORE_RISE);
  endfunction

  // what core_rst_n holds from its assertion until the synchronized reset
  // falls
  task automatic phase_check_core(input string at);
    if (dut_disp_ready)
      fail({"disp_ready high in core reset", at});
    if (dut_cmt_valid != 0 || dut_cmt_exc_valid)
      fail($sformatf("commit offered in core reset (cmt_valid %02h, cmt_exc_valid %0d)%s", dut_cmt_valid,
                     dut_cmt_exc_valid, at));
    if (dut_st_drain_valid != 0)
      fail($sformatf("drain offered in core reset (st_drain_valid %b, st_drain_ready %b)%s", dut_st_drain_valid,
                     st_drain_ready, at));
    if (dut_ld_fwd_valid != 0 || dut_ld_fwd_hit != 0 || dut_ld_fwd_replay != 0)
      fail($sformatf("forwarding result in core reset (ld_fwd_valid %b, ld_fwd_hit %b, ld_fwd_replay %b)%s",
                     dut_ld_fwd_valid, dut_ld_fwd_hit, dut_ld_fwd_replay, at));
    if (dut_cmt_uncorrectable)
      fail({"cmt_uncorrectable high in core reset", at});
    if (dut_pwr_sw_ack !== 1'b1)
      fail($sformatf("pwr_sw_ack %b in core reset%s", dut_pwr_sw_ack, at));
  endtask

  // what ctl_rst_n holds from its assertion until the synchronized reset
  // falls
  task automatic phase_check_ctl_pin(input string at);
    if (dut_axi_awready || dut_axi_wready || dut_axi_arready || dut_axi_bvalid || dut_axi_rvalid)
      fail($sformatf("AXI output high in control reset (ready %b%b%b, valid %b%b)%s", dut_axi_awready,
                     dut_axi_wready, dut_axi_arready, dut_axi_bvalid, dut_axi_rvalid, at));
  endtask

  task automatic phase_check_ctl();
    bit ctl_in;
    bit core_axi;
    ctl_in   = ctl_in_reset();
    core_axi = core_axi_block();
    if (ctl_in)
      watch_ctl_edges++;
    if (core_axi && (s_awready || s_wready || s_arready))
      fail($sformatf("AXI ready high at ctl_clk edge %0d after core_rst_n fell (ready %b%b%b)%s",
                     ctl_since_core + 1, s_awready, s_wready, s_arready,
                     core_in_reset() ? "" : ", first edge after the core reset ended"));
    // a response raised at an edge inside the core reset shows at this one
    if (core_axi_prev && ((s_bvalid && !last_bvalid) || (s_rvalid && !last_rvalid)))
      fail($sformatf("AXI response raised in core reset, at ctl_clk edge %0d after core_rst_n fell (bvalid %0d, rvalid %0d)",
                     ctl_since_core, s_bvalid, s_rvalid));
    // a response stays until it is taken, unless a control reset drops it
    if (!ctl_in && !ctl_in_prev && ((last_bvalid && !last_b_take && !s_bvalid) ||
                                    (last_rvalid && !last_r_take && !s_rvalid)))
      fail("AXI response withdrawn before it was taken");
    core_axi_prev = core_in_reset() && ctl_since_core + 1 >= AXI_CORE_FALL;
    ctl_in_prev   = ctl_in;
  endtask

  // the pin's own hold, just after it falls and before any edge samples it
  always @(negedge core_rst_n)
    if (phase_watch && !finishing) begin
      #(PIN_SETTLE);
      phase_check_core($sformatf(", %0.3f ns after the pin fell %0.3f ns after a core_clk edge", PIN_SETTLE,
                                 core_fall_offset));
    end

  always @(negedge ctl_rst_n)
    if (phase_watch && !finishing) begin
      #(PIN_SETTLE);
      phase_check_ctl_pin($sformatf(", %0.3f ns after the pin fell", PIN_SETTLE));
    end

  // handshakes of the run's own AXI4-Lite master at the coming edge
  task automatic phase_axi_sample();
    bit aw_take;
    bit w_take;
    bit b_take;
    bit ar_take;
    bit r_take;
    aw_take = axi_awvalid && s_awready;
    w_take  = axi_wvalid && s_wready;
    b_take  = s_bvalid && axi_bready;
    ar_take = axi_arvalid && s_arready;
    r_take  = s_rvalid && axi_rready;
    if (ph_ready_watch) begin
      if (s_awready && ph_aw_ready < 0)
        ph_aw_ready = ctl_edge_no + 1;
      if (s_wready && ph_wd_ready < 0)
        ph_wd_ready = ctl_edge_no + 1;
      if (s_arready && ph_ar_ready < 0)
        ph_ar_ready = ctl_edge_no + 1;
    end
    if (aw_take && ph_aw_pend) begin
      ph_aw_pend = 0;
      ph_aw_got  = 1;
      ph_aw_edge = ctl_edge_no + 1;
    end
    if (w_take && ph_wd_pend) begin
      ph_wd_pend = 0;
      ph_wd_got  = 1;
      ph_wd_edge = ctl_edge_no + 1;
    end
    if (s_bvalid && !(ph_aw_got && ph_wd_got))
      fail("AXI write response with no write held");
    if (b_take && ph_aw_got && ph_wd_got) begin
      if (s_bvalid && dut_axi_bresp != 2'b00)
        fail($sformatf("write to %03h answered %0d", ph_w_addr, dut_axi_bresp));
      ph_b_count++;
      ph_b_edge = ctl_edge_no + 1;
      ph_aw_got = 0;
      ph_wd_got = 0;
    end
    if (ar_take && ph_ar_pend) begin
      ph_ar_pend = 0;
      ph_ar_got  = 1;
      ph_ar_edge = ctl_edge_no + 1;
    end
    if (s_rvalid && !ph_ar_got)
      fail("AXI read data with no read held");
    if (r_take && ph_ar_got) begin
      ph_r_count++;
      ph_r_edge = ctl_edge_no + 1;
      ph_r_data = s_rdata;
      ph_ar_got = 0;
    end
  endtask

  task automatic phase_axi_drive();
    if (ph_drop) begin
      ph_drop    = 0;
      ph_aw_pend = 0;
      ph_wd_pend = 0;
      ph_aw_got  = 0;
      ph_wd_got  = 0;
      ph_ar_pend = 0;
      ph_ar_got  = 0;
    end
    if (ph_w_want && !ph_aw_pend && !ph_wd_pend && !ph_aw_got && !ph_wd_got) begin
      ph_w_want  = 0;
      ph_aw_pend = 1;
      ph_wd_pend = 1;
      ph_w_start = ctl_edge_no;
      ph_aw_edge = -1;
      ph_wd_edge = -1;
      ph_b_edge  = -1;
    end
    if (ph_r_want && !ph_ar_pend && !ph_ar_got) begin
      ph_r_want   = 0;
      ph_ar_pend  = 1;
      ph_ar_edge  = -1;
      ph_r_edge   = -1;
    end
    axi_awaddr  = ph_w_addr;
    axi_wdata   = ph_w_data;
    axi_wstrb   = 4'hF;
    axi_awvalid = ph_aw_pend;
    axi_wvalid  = ph_wd_pend && ctl_edge_no >= ph_w_start + ph_w_lag;
    axi_bready  = ph_aw_got && ph_wd_got && ctl_edge_no >= ph_b_from;
    axi_araddr  = ph_r_addr;
    axi_arvalid = ph_ar_pend;
    axi_rready  = 1'b1;
  endtask

  // reset counts at each edge: the ctl_clk counts first, so that the edge
  // that ends a core reset is not counted after it
  task automatic phase_count(input bit ctl_edge);
    if (ctl_edge) begin
      ctl_edge_no++;
      if (core_in_reset())
        ctl_since_core++;
      if (core_end_ctl >= 0) begin
        core_end_ctl++;
        if (core_end_ctl >= AXI_CORE_RISE)
          core_end_ctl = -1;
      end
      if (!ctl_rst_n)
        ctl_low_edges++;
      if (ctl_rst_n && ctl_rel >= 0) begin
        ctl_rel++;
        if (ctl_rel >= RELEASE_EDGES)
          ctl_rel = -1;
      end
    end
    core_edge_time = $realtime;
    if (!core_rst_n)
      core_low_edges++;
    if (core_rst_n && core_rel >= 0) begin
      core_rel++;
      if (core_rel >= RELEASE_EDGES) begin
        core_rel     = -1;
        core_end_ctl = 0;
        core_end_no  = ctl_edge_no;
      end
    end
  endtask

  initial begin : phase_sampler
    real t0;
    bit  ctl_edge;
    @(posedge core_clk);
    t0 = $realtime;
    @(posedge core_clk);
    edge_period = $realtime - t0;
    #(AXI_SKEW);
    forever begin
      #(edge_period - PRE_EDGE - AXI_SKEW);
      ctl_edge  = !ctl_clk;
      pre_ctl   = ctl_edge;
      s_awready = dut_axi_awready;
      s_wready  = dut_axi_wready;
      s_arready = dut_axi_arready;
      s_bvalid  = dut_axi_bvalid;
      s_rvalid  = dut_axi_rvalid;
      s_rdata   = dut_axi_rdata;
      if (phase_watch && !finishing) begin
        if (core_in_reset()) begin
          watch_core_edges++;
          phase_check_core(edge_note());
        end
        if (ctl_in_reset())
          phase_check_ctl_pin({", ", ctl_edge ? "" : "before the core_clk edge ahead of ", ctl_note()});
        if (ctl_edge)
          phase_check_ctl();
      end
      if (ph_axi_on && ctl_edge)
        phase_axi_sample();
      if (ctl_edge) begin
        last_bvalid = s_bvalid;
        last_rvalid = s_rvalid;
        last_b_take = s_bvalid && axi_bready;
        last_r_take = s_rvalid && axi_rready;
      end
      if (core_rst_n && core_rel < 0 && ready_cyc < 0 && dut_disp_ready)
        ready_cyc = cyc + 1;
      @(posedge core_clk);
      phase_count(ctl_edge);
      #(AXI_SKEW);
      if (ph_axi_on && ctl_edge)
        phase_axi_drive();
    end
  end

  // ==========================================================================
  // Reset pins between edges
  // ==========================================================================
  // The run asks for a pin to fall a set time after a ctl_clk edge, and this
  // process moves it. Verilator was seen to leave the design's gates on a
  // pin unsettled when a class task wrote the pin between edges (a ready
  // masked by ctl_rst_n still high at the next edge), so a module process
  // writes it.
  real  pin_delay;
  bit   pin_core;
  event pin_go;

  always @(pin_go) begin
    #(pin_delay);
    if (pin_core) begin
      core_rst_req = 1;
      core_rst_n   = 0;
    end else begin
      ctl_rst_req = 1;
      ctl_rst_n   = 0;
    end
  end

  // Loads, stores and completions driven during a core reset, up to the
  // second edge after the release, which the block must drop. They are set
  // after the falling edge and cleared by the bench's own drive at the next
  // rising edge.
  bit reset_noise = 0;

  always @(negedge core_clk)
    if (reset_noise && core_in_reset() && !finishing) begin
      ld_issue        = 3'(rnd());
      ld_lq_idx       = {7'(rnd() % 30), 7'(rnd() % 30), 7'(rnd() % 30)};
      ld_addr         = {3 {HOT_BASE}};
      ld_mask         = 24'hFF_FFFF;
      st_issue        = 2'(rnd());
      st_sq_idx       = {6'(rnd() % 20), 6'(rnd() % 20)};
      st_addr         = {2 {HOT_BASE}};
      st_mask         = 16'hFFFF;
      st_data         = {rnd64(), rnd64()};
      wb_valid        = 6'(rnd());
      wb_rob_idx      = {2 {27'(rnd())}};
      ld_done_valid   = 3'(rnd());
      ld_done_rob_idx = 27'(rnd());
      cmt_flush_done  = 1'(rnd());
    end

  class phase_runs;

    // ==========================================================================
    // Reset phases
    // ==========================================================================
    static logic [31:0] thr_value [4];
    static logic [31:0] inject_value;

    static function automatic logic [11:0] thr_addr(input int k);
      return REG_WINDOW + 12'(4 * k);
    endfunction

    static function automatic logic [31:0] thr_reset(input int k);
      case (k)
        0:       return 32'h0400;
        1:       return 32'd15;
        2:       return 32'h1000;
        default: return 32'h03FF;
      endcase
    endfunction

    // disable words of the run: ROB 2 (entry 72 kept set), ROB 3, LQ 0, SQ 0
    static function automatic logic [11:0] dis_addr(input int k);
      case (k)
        0:       return REG_ROB_DISABLE + 12'h8;
        1:       return REG_ROB_DISABLE + 12'hC;
        2:       return REG_LQ_DISABLE;
        default: return REG_SQ_DISABLE;
      endcase
    endfunction

    static function automatic logic [31:0] dis_word(input int k);
      logic [31:0] w;
      for (int b = 0; b < 32; b++)
        case (k)
          0:       w[b] = rob_dis[64 + b];
          1:       w[b] = rob_dis[96 + b];
          2:       w[b] = lq_dis[b];
          default: w[b] = sq_dis[b];
        endcase
      return w;
    endfunction

    static function automatic void dis_set(input int k, input logic [31:0] w);
      for (int b = 0; b < 32; b++)
        case (k)
          0:       rob_dis[64 + b] = w[b];
          1:       rob_dis[96 + b] = w[b];
          2:       lq_dis[b] = (b < lq_depth) && w[b];
          default: sq_dis[b] = (b < sq_depth) && w[b];
        endcase
    endfunction

    static function automatic logic [31:0] dis_exists(input int k);
      if (k == 2)
        return (lq_depth >= 32) ? 32'hFFFF_FFFF : (32'h1 << lq_depth) - 1;
      if (k == 3)
        return (sq_depth >= 32) ? 32'hFFFF_FFFF : (32'h1 << sq_depth) - 1;
      return 32'hFFFF_FFFF;
    endfunction

    static task automatic program_all();
      thr_value = '{32'h0155, 32'd7, 32'h0AAA, 32'h00FF};
      for (int k = 0; k < 4; k++)
        bench::axi_write(thr_addr(k), thr_value[k]);
    endtask

    static task automatic expect_word(input logic [11:0] addr, input logic [31:0] a, input logic [31:0] b,
                                      input string what, output logic [31:0] d);
      bench::axi_read(addr, d);
      if (d != a && d != b)
        fail($sformatf("%s: register %03h reads %08h, %08h or %08h expected", what, addr, d, a, b));
    endtask

    static task automatic wait_axi(input int limit, input string what);
      int n;
      n = 0;
      while (ph_aw_pend || ph_wd_pend || ph_aw_got || ph_wd_got || ph_ar_pend || ph_ar_got || ph_w_want ||
             ph_r_want) begin
        @(posedge ctl_clk);
        n++;
        if (n > limit) begin
          fail($sformatf("%s: AXI access not finished after %0d ctl_clk cycles (aw %0d%0d w %0d%0d ar %0d%0d)",
                         what, limit, ph_aw_pend, ph_aw_got, ph_wd_pend, ph_wd_got, ph_ar_pend, ph_ar_got));
          ph_drop = 1;
          @(posedge ctl_clk);
          @(posedge ctl_clk);
          return;
        end
      end
      @(posedge ctl_clk);
    endtask

    // assertion time after a ctl_clk rising edge: just after and just before
    // each of the two core_clk edges of the ctl_clk period, and in between
    static function automatic real phase_offset(input int p);
      case (p % 8)
        0:       return 0.005;
        1:       return 0.30 * edge_period;
        2:       return 0.60 * edge_period;
        3:       return edge_period - 0.005;
        4:       return edge_period + 0.005;
        5:       return 1.30 * edge_period;
        6:       return 1.60 * edge_period;
        default: return 2.0 * edge_period - 0.005;
      endcase
    endfunction

    // one reset of one domain while a write is in flight, then the first
    // accesses after it
    static task automatic reset_once(input bit core, input int i);
      int          phase;
      bit          to_disable;
      int          lead;
      int          target;
      int          hold;
      int          c0;
      int          g0;
      int          rise_no;
      int          ready_edge;
      int          first_seq;
      int          b_before;
      bit          both_before;
      bit          aw_free;
      bit          wd_free;
      real         offset;
      logic [11:0] addr;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] want_a;
      logic [31:0] want_b;
      logic [31:0] d;
      logic [31:0] keep [4];
      string       what;
      string       landed;

      landed     = "";
      phase      = i % 8;
      to_disable = (i / 8) % 2 == 0;
      lead       = 1 + i % 5;
      hold       = core ? 3 + i % 4 : 6 + i % 4;
      offset     = phase_offset(phase);
      what       = $sformatf("%s reset %0d (phase %0.3f ns, %s write %0d ctl_clk edges ahead)",
                             core ? "core" : "control", i, offset, to_disable ? "disable" : "threshold", lead);

      // traffic, and the write to be caught by the reset
      gen_on = 1;
      bench::wait_core(120 + 7 * i);
      if (to_disable) begin
        target    = i % 4;
        addr      = dis_addr(target);
        old_value = dis_word(target);
        new_value = (old_value ^ (32'h1 << ((3 * i + 1) % 20))) & dis_exists(target);
        dis_set(target, old_value & new_value);
      end else begin
        target    = i % 4;
        addr      = thr_addr(target);
        old_value = thr_value[target];
        case (target)
          0:       new_value = 32'h0100 + 32'(i);
          1:       new_value = 32'(2 + i % 10);
          2:       new_value = 32'h0800 + 32'(i);
          default: new_value = 32'h0080 + 32'(i);
        endcase
      end
      for (int k = 0; k < 4; k++)
        keep[k] = dis_word(k);
      c0 = commit_count;
      g0 = groups_accepted;

      ph_w_addr  = addr;
      ph_w_data  = new_value;
      ph_w_lag   = i % 2;
      ph_b_count = 0;
      ph_r_count = 0;
      ph_b_from  = (i % 3 == 1) ? 1 << 30 : 0;
      ph_axi_on  = 1;
      @(posedge ctl_clk);
      ph_w_want = 1;
      repeat (lead) @(posedge ctl_clk);

      // the pin falls between edges; the bench's request keeps it low
      pin_core  = core;
      pin_delay = offset;
      -> pin_go;
      if (core)
        @(negedge core_rst_n);
      else
        @(negedge ctl_rst_n);
      both_before = (ph_aw_got && ph_wd_got) || ph_b_count > 0;
      b_before    = ph_b_count;
      if (core) begin
        reset_bench_core();
        reset_noise = 1;
      end else begin
        ph_drop = 1;
      end
      if (trace)
        $display("%0d %s asserted", cyc, what);

      if (core) begin
        repeat (hold) @(posedge core_clk);
        // a response held before the reset may now be taken
        ph_b_from = 0;
        repeat (hold) @(posedge core_clk);
        // the read is offered in reset; a channel that holds no transfer
        // opens at the readies' rise
        ph_r_addr      = REG_FAULT_COUNT;
        ph_r_want      = 1;
        aw_free        = !ph_aw_got;
        wd_free        = !ph_wd_got;
        ph_aw_ready    = -1;
        ph_wd_ready    = -1;
        ph_ar_ready    = -1;
        ph_ready_watch = 1;
        core_rst_req   = 0;
        @(posedge core_rst_n);
        rise_no   = ctl_edge_no;
        first_seq = next_seq;
      end else begin
        repeat (hold) @(posedge ctl_clk);
        ctl_rst_req = 0;
        @(posedge ctl_rst_n);
        rise_no        = ctl_edge_no;
        aw_free        = 1;
        wd_free        = 1;
        ph_aw_ready    = -1;
        ph_wd_ready    = -1;
        ph_ar_ready    = -1;
        ph_ready_watch = 1;
        // the first accesses are offered while the synchronizer still holds
        // the domain in reset
        ph_r_addr = thr_addr(target);
        ph_r_want = 1;
        ph_w_addr = dis_addr((target + 1) % 4);
        ph_w_data = dis_word((target + 1) % 4) ^ 32'h0000_0010;
        dis_set((target + 1) % 4, dis_word((target + 1) % 4) & ph_w_data);
        ph_w_lag  = 0;
        ph_b_from = 0;
        ph_w_want = 1;
        for (int k = 0; k < 4; k++)
          thr_value[k] = thr_reset(k);
      end
      wait_axi(800, what);
      ph_ready_watch = 0;
      reset_noise    = 0;
      if (!core && (groups_accepted == g0 || commit_count == c0))
        fail($sformatf("%s: %0d groups accepted and %0d micro-ops committed around the control reset", what,
                       groups_accepted - g0, commit_count - c0));

      // the readies' rise, counted from the pin's release
      ready_edge = core ? core_end_no + AXI_CORE_RISE + 1 : rise_no + AXI_CTL_READY;
      if (ph_ar_ready != ready_edge)
        fail($sformatf("%s: arready first high at ctl_clk edge %0d after the pin rose, %0d expected", what,
                       ph_ar_ready - rise_no, ready_edge - rise_no));
      if (aw_free && ph_aw_ready != ready_edge)
        fail($sformatf("%s: awready first high at ctl_clk edge %0d after the pin rose, %0d expected", what,
                       ph_aw_ready - rise_no, ready_edge - rise_no));
      if (wd_free && ph_wd_ready != ready_edge)
        fail($sformatf("%s: wready first high at ctl_clk edge %0d after the pin rose, %0d expected", what,
                       ph_wd_ready - rise_no, ready_edge - rise_no));

      // the first read after the reset
      if (ph_r_count != 1)
        fail($sformatf("%s: %0d answers to the read offered after the reset", what, ph_r_count));
      else if (ph_ar_edge != ph_ar_ready)
        fail($sformatf("%s: read taken at ctl_clk edge %0d, its ready first high at %0d", what,
                       ph_ar_edge - rise_no, ph_ar_ready - rise_no));
      if (!core && (ph_aw_edge != ph_aw_ready || ph_wd_edge != ph_wd_ready))
        fail($sformatf("%s: write taken at ctl_clk edges %0d and %0d, its readies first high at %0d and %0d", what,
                       ph_aw_edge - rise_no, ph_wd_edge - rise_no, ph_aw_ready - rise_no, ph_wd_ready - rise_no));
      if (core && ph_r_count == 1 && ph_r_data != 0)
        fail($sformatf("%s: FAULT_COUNT read after the reset returned %08h", what, ph_r_data));
      if (!core && ph_r_count == 1 && ph_r_data != thr_reset(target))
        fail($sformatf("%s: register %03h read after the reset returned %08h, reset value %08h", what,
                       thr_addr(target), ph_r_data, thr_reset(target)));

      // the write in flight: answered once after a core reset, and after a
      // control reset never unless it was answered before the pin fell
      if (core && ph_b_count != 1)
        fail($sformatf("%s: the write in flight was answered %0d times", what, ph_b_count));
      if (!core && ph_b_count - b_before != 1)
        fail($sformatf("%s: %0d write responses after the pin fell, one for the write after the reset expected",
                       what, ph_b_count - b_before));
      ph_axi_on = 0;
      axi_awvalid = 0;
      axi_wvalid  = 0;
      axi_arvalid = 0;
      axi_bready  = 0;
      axi_rready  = 0;

      // the group offered through the reset is taken at the first disp_ready
      if (core) begin
        bench::wait_until_ready(400);
        bench::wait_core(4);
        if (ready_cyc - core_rise_cyc < RELEASE_EDGES + LOG_CLEAR + 1)
          fail($sformatf("%s: disp_ready first high at core_clk edge %0d after the pin rose, %0d or later expected",
                         what, ready_cyc - core_rise_cyc, RELEASE_EDGES + LOG_CLEAR + 1));
        if (next_seq == first_seq || U[slot(first_seq)].accept_edge != ready_cyc)
          fail($sformatf("%s: first group after the reset accepted in cycle %0d, disp_ready first high in %0d",
                         what, next_seq == first_seq ? -1 : U[slot(first_seq)].accept_edge, ready_cyc));
        else
          bench::wait_seq_retired(first_seq, 2000);
        bench::wait_ack(0, 2000);
      end
      bench::wait_core(20);

      // state after the reset: the other domain's as it was
      if (core) begin
        if (!to_disable)
          thr_value[target] = new_value;
        for (int k = 0; k < 4; k++)
          bench::expect_reg(thr_addr(k), 32'hFFFF_FFFF, thr_value[k], {what, ", ctl_clk register"});
        bench::expect_reg(REG_INJECT, 32'hFFFF_FFFF, inject_value, {what, ", INJECT"});
        bench::expect_reg(REG_LAST_FAULT, 32'hFFFF_FFFF, 32'h0, {what, ", LAST_FAULT"});
        bench::expect_reg(REG_FAULT_COUNT, 32'hFFFF_FFFF, 32'h0, {what, ", FAULT_COUNT"});
        bench::expect_reg(REG_BIST_NOT_RUN, 32'hFFFF_FFFF, 32'h00FF_FFFF, {what, ", BIST_NOT_RUN"});
        bench::expect_reg(REG_BIST_FAIL, 32'hFFFF_FFFF, 32'h0, {what, ", BIST_FAIL"});
        bench::expect_reg(REG_STATUS, 32'h0000_003D, 32'h0000_0001, {what, ", STATUS"});
        for (int k = 0; k < 4; k++) begin
          if (to_disable && k == target) begin
            // answered before the pin fell, it acted and was cleared; taken
            // in part at or after the pin's fall, it is performed after the
            // reset; else either
            want_a = (b_before > 0) ? 32'h0 : new_value;
            want_b = both_before ? 32'h0 : new_value;
            expect_word(dis_addr(k), want_a, want_b, {what, ", disable word in flight"}, d);
            dis_set(k, d);
            landed = (d == new_value) ? "; disable write performed after the reset" :
                     "; disable write performed before the reset and cleared";
          end else begin
            bench::expect_reg(dis_addr(k), 32'hFFFF_FFFF, 32'h0, {what, ", disable word"});
          end
        end
      end else begin
        for (int k = 0; k < 4; k++)
          bench::expect_reg(thr_addr(k), 32'hFFFF_FFFF, thr_reset(k), {what, ", ctl_clk register"});
        bench::expect_reg(REG_INJECT, 32'hFFFF_FFFF, 32'h0, {what, ", INJECT"});
        bench::check_last_fault(200, 1, 1, what);
        bench::expect_reg(REG_BIST_NOT_RUN, 32'hFFFF_FFFF, 32'h0, {what, ", BIST_NOT_RUN"});
        bench::expect_reg(REG_BIST_FAIL, 32'hFFFF_FFFF, 32'h0, {what, ", BIST_FAIL"});
        bench::expect_reg(REG_STATUS, 32'h0000_003D, 32'h0000_0009, {what, ", STATUS"});
        for (int k = 0; k < 4; k++) begin
          if (to_disable && k == target) begin
            // a write whose address and data were both taken before the pin
            // fell acts once; any other never acts
            want_a = both_before ? new_value : old_value;
            expect_word(dis_addr(k), want_a, want_a, {what, ", disable word in flight"}, d);
            dis_set(k, d);
            landed = (d == new_value) ? "; disable write performed" : "; disable write dropped";
            keep[k] = d;
          end
          if (k == (target + 1) % 4)
            keep[k] = (keep[k] ^ 32'h0000_0010) & dis_exists(k);
          bench::expect_reg(dis_addr(k), 32'hFFFF_FFFF, keep[k], {what, ", disable word"});
          dis_set(k, keep[k]);
        end
        if (i % 8 != 7 || i / 8 == 0)
          program_all();
      end
      $display("[%s] %s: in reset for %0d core_clk and %0d ctl_clk edges checked; readies first high %0d ctl_clk edges after the release; %0d write response(s)%s%s",
               test_name, what, watch_core_edges, watch_ctl_edges, ph_ar_ready - rise_no, ph_b_count,
               core ? $sformatf("; disp_ready first high %0d core_clk edges after the release", ready_cyc - core_rise_cyc) : "",
               landed);
      watch_core_edges = 0;
      watch_ctl_edges  = 0;
    endtask

    static task automatic run_reset_phases();
      logic [31:0] d;
      watchdog_cycles = 80000;
      bench::bring_up(1);
      bench::load_classes("tests/cases/reset_classes.hex", 0, 3);
      bench::discover_depths();
      program_all();
      check_disable = 1;
      phase_watch   = 1;
      p_gap         = 10;
      drain_mode    = 1;
      drain_ready_pct = 60;

      // BIST results and one fault record, which a control reset keeps
      bench::wait_idle(4000);
      bench::run_bist(24'h000000, "full window");
      bench::one_fault(200);
      bench::check_last_fault(200, 1, 1, "first fault");
      bench::axi_write(REG_ROB_DISABLE + 12'h8, 32'h0000_0100);
      rob_dis[72] = 1;

      // control reset alone, at every phase of core_clk
      for (int i = 0; i < 16; i++)
        reset_once(0, i);

      // the record survived: a second fault on it is intermittent at the
      // reset thresholds
      bench::one_fault(200);
      bench::check_last_fault(200, 2, 2, "fault after the control resets");
      bench::expect_disable_bit(200, 1, "after the fault following the control resets");

      // core reset alone, at every phase of ctl_clk, with loads and stores
      // on few addresses so that forwarding hits and replays are in flight
      // when the pin falls
      p_alias     = 60;
      p_store_hot = 60;
      hot_count   = 4;
      program_all();
      inject_value = 32'h0001_A0C5;
      bench::axi_write(REG_INJECT, inject_value);
      first_access = 1;
      for (int i = 0; i < 16; i++)
        reset_once(1, i);
      first_access = 0;

      // the record was cleared: the next fault is transient again
      bench::disarm_inject();
      bench::one_fault(200);
      bench::check_last_fault(200, 1, 1, "fault after the core resets");
      if (exp_class_q.size() != 0)
        fail($sformatf("%0d planned faults never raised", exp_class_q.size()));
      phase_watch = 0;
      gen_on = 1;
      bench::wait_core(400);
      bench::wait_idle(6000);
    endtask

    // ==========================================================================
    // Drain race
    // ==========================================================================
    // A committed store waits on its drain port while a younger load on its
    // address is issued in cycle t; the cache takes the store in cycle t + d.
    static task automatic drain_race_case(input int port, input int d);
      group_t      g;
      int          f;
      int          st;
      int          ld;
      int          issue;
      int          take;
      int          result;
      logic [36:0] a;
      logic [63:0] cache_old;
      logic [63:0] at_issue;
      logic [63:0] want;
      logic [63:0] got;
      logic [7:0]  mask;
      string       what;
      string       outcome;

      bench::wait_idle(4000);
      drain_mode = 2;
      a    = HOT_BASE + 37'h300 + 37'(16 * port + d + 4);
      mask = port ? 8'h0F : 8'hFF;
      cache_old = cache_read(a);
      g = empty_group(port + 2);
      if (port == 1)
        fresh_store(g, 0);
      g.kind[port]     = KIND_STORE;
      g.addr[port]     = a;
      g.mask[port]     = 8'hFF;
      g.data[port]     = ~cache_old;
      g.kind[port + 1] = KIND_LOAD;
      g.addr[port + 1] = a;
      g.mask[port + 1] = mask;
      g.hold[port + 1] = 1;
      g.hold[0]        = 1;
      g.hold[port]     = 1;
      bench::dispatch_group(g, f);
      st = f + port;
      ld = st + 1;

      // both stores of the pair issue, complete and commit together
      bench::release_uop(f, cyc + 2);
      bench::release_uop(st, cyc + 2);
      what = $sformatf("store taken on drain port %0d in cycle %s of the load's issue", port,
                       d == 0 ? "t" : $sformatf("t%s%0d", d < 0 ? "-" : "+", d < 0 ? -d : d));
      bench::wait_seq_retired(st, 500);
      bench::wait_core(8);
      if (port_seq[port] != st) begin
        fail($sformatf("%s: the store is not on its drain port (port 0 holds %0d, port 1 holds %0d)", what,
                       port_seq[0], port_seq[1]));
        drain_mode = 0;
        bench::release_uop(ld, cyc + 1);
        bench::wait_idle(4000);
        return;
      end

      // the load at the port in cycle issue, the cache ready in cycle take
      issue = cyc + 8;
      take  = issue + d;
      bench::release_uop(ld, issue);
      while (cyc < take - 2)
        @(negedge core_clk);
      drain_mode = 0;
      @(negedge core_clk);
      drain_mode = 2;
      bench::wait_forwarded(ld, 1, 200);
      result = U[slot(ld)].fwd_first;
      got    = U[slot(ld)].fwd_data;

      if (U[slot(ld)].first_issue != issue)
        fail($sformatf("%s: load issued in cycle %0d, %0d planned", what, U[slot(ld)].first_issue, issue));
      if (!U[slot(st)].drained || U[slot(st)].drain_edge != take)
        fail($sformatf("%s: store taken in cycle %0d, %0d planned", what,
                       U[slot(st)].drained ? U[slot(st)].drain_edge : -1, take));

      // the cache as the load reads it holds every store taken up to its issue
      at_issue = (U[slot(st)].drained && U[slot(st)].drain_edge <= issue) ?
                 merge(cache_old, U[slot(st)].data, 8'hFF) : cache_old;
      want = bytes_of(U[slot(st)].data, mask);
      case (result)
        FWD_HIT: begin
          outcome = "hit";
          if (bytes_of(got, mask) != want)
            fail($sformatf("%s: hit with %016h, the store's bytes %016h expected", what, bytes_of(got, mask),
                           want));
        end
        FWD_REPLAY:
          outcome = "replay";
        default: begin
          outcome = "neither";
          if (bytes_of(at_issue, mask) != want)
            fail($sformatf("%s: neither hit nor replay, so the load reads the cache, which holds %016h without the store (%016h)",
                           what, bytes_of(at_issue, mask), want));
        end
      endcase
      $display("[%s] %s: %s; cache at issue %016h, store bytes %016h", test_name, what, outcome,
               bytes_of(at_issue, mask), want);
      drain_mode = 0;
      bench::wait_seq_retired(ld, 1000);
      bench::wait_idle(4000);
    endtask

    // ==========================================================================
    // Room after a drain
    // ==========================================================================
    // The SQ is filled to seven free entries with the drains held. Each step
    // lets the cache take the oldest store alone, on whichever port holds
    // it: disp_ready is low in the cycle of the take and high in the next,
    // when the free counter holds eight. A one-store group then takes the
    // SQ back to seven free. The stores of the first walk reach the drain
    // ports in pairs from SQ entry 0. In the second the store in entry 0
    // commits alone and leaves on port 0 by itself, so every later entry
    // meets the other port, and one more step takes entry 0 on port 1.
    static task automatic room_walks();
      group_t g;
      int     f;
      int     n;
      int     held;
      int     lone;
      int     last;
      int     s;
      int     p;
      int     t;
      int     e;
      int     checked;
      bit     taken [2][64];
      for (int k = 0; k < 64; k++) begin
        taken[0][k] = 0;
        taken[1][k] = 0;
      end
      checked = 0;
      for (int walk = 0; walk < 2; walk++) begin
        bench::wait_idle(4000);
        bench::advance_offer(KIND_STORE, 0, 0);
        bench::wait_idle(4000);
        drain_mode = 2;

        // fill to seven free; commit waits for the held first micro-op
        n    = 0;
        lone = -1;
        if (walk == 1) begin
          g = empty_group(1);
          fresh_store(g, 0);
          bench::dispatch_group(g, lone);
          n = 1;
        end
        g = empty_group(8);
        g.hold[0] = 1;
        for (int k = 1; k < 8; k++)
          fresh_store(g, k);
        bench::dispatch_group(g, held);
        n += 7;
        while (n < sq_depth - 7) begin
          g = empty_group((sq_depth - 7 - n) > 8 ? 8 : sq_depth - 7 - n);
          for (int k = 0; k < g.n; k++)
            fresh_store(g, k);
          bench::dispatch_group(g, f);
          n += g.n;
        end
        last = next_seq - 1;
        for (int k = held + 1; k <= last; k++)
          bench::wait_done(k, 200);
        if (lone >= 0) begin
          bench::wait_seq_retired(lone, 200);
          bench::wait_core(6);
          if (port_seq[0] != lone || port_seq[1] >= 0)
            fail($sformatf("room walk %0d: store %0d not alone on the drain ports (%0d and %0d)", walk, lone,
                           port_seq[0], port_seq[1]));
        end
        bench::release_uop(held, cyc + 1);
        bench::wait_seq_retired(last, 500);
        bench::wait_core(6);

        for (int step = 0; step < sq_depth + walk; step++) begin
          n = 0;
          while (port_seq[0] < 0 && port_seq[1] < 0 && n < 20) begin
            @(posedge core_clk);
            n++;
          end
          p = (port_seq[0] >= 0) ? 0 : 1;
          s = port_seq[p];
          if (s < 0) begin
            fail($sformatf("room walk %0d, step %0d: no store on a drain port", walk, step));
            break;
          end
          e = int'(U[slot(s)].sq);
          drain_mode = (p == 0) ? 3 : 4;
          n = 0;
          while (!U[slot(s)].drained && n < 20) begin
            @(posedge core_clk);
            n++;
          end
          drain_mode = 2;
          t = U[slot(s)].drain_edge;
          bench::wait_core(3);
          if (!U[slot(s)].drained) begin
            fail($sformatf("room walk %0d: store in SQ entry %0d never taken on port %0d", walk, e, p));
          end else begin
            taken[p][e] = 1;
            checked++;
            if (ready_seen[t % 64] || !ready_seen[(t + 1) % 64])
              fail($sformatf("room walk %0d: SQ entry %0d taken on port %0d in cycle %0d, disp_ready %0d then %0d, 0 then 1 expected",
                             walk, e, p, t, ready_seen[t % 64], ready_seen[(t + 1) % 64]));
          end
          g = empty_group(1);
          fresh_store(g, 0);
          bench::dispatch_group(g, f);
          bench::wait_core(4);
        end
        drain_mode = 0;
      end
      bench::wait_idle(4000);

      for (int k = 0; k < sq_depth; k++)
        for (int q = 0; q < 2; q++)
          if (!taken[q][k])
            fail($sformatf("room walks never took SQ entry %0d on drain port %0d", k, q));
      $display("[%s] room after a drain checked at %0d takes", test_name, checked);
    endtask

    static task automatic run_drain_race();
      watchdog_cycles = 40000;
      bench::bring_up(1);
      for (int d = -2; d <= 3; d++)
        drain_race_case(0, d);
      for (int d = -1; d <= 1; d++)
        drain_race_case(1, d);
      bench::discover_depths();
      room_walks();
      gen_on = 1;
      p_alias = 40;
      bench::wait_core(600);
      bench::wait_idle(6000);
    endtask

  endclass
