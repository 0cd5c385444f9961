// ============================================================================
// shehnai_rob_tb.sv   Self-checking testbench of the Shehnai-ROB top
// ============================================================================
module shehnai_rob_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================
  logic          core_clk;
  logic          ctl_clk;
  logic          core_rst_n;
  logic          ctl_rst_n;

  logic          disp_valid;
  logic          disp_ready;
  logic [47:0]   disp_pc;
  logic [7:0]    disp_uop_valid;
  logic [63:0]   disp_dst_tag;
  logic [63:0]   disp_prev_tag;
  logic [47:0]   disp_arch_dst;
  logic [7:0]    disp_has_dst;
  logic [95:0]   disp_next_offset;
  logic [39:0]   disp_exc_code;
  logic [7:0]    disp_is_load;
  logic [7:0]    disp_is_store;
  logic [71:0]   disp_rob_idx;
  logic [55:0]   disp_lq_idx;
  logic [47:0]   disp_sq_idx;

  logic [7:0]    cmt_valid;
  logic [5:0]    cmt_row;
  logic [63:0]   cmt_dst_tag;
  logic [63:0]   cmt_prev_tag;
  logic [47:0]   cmt_arch_dst;
  logic [7:0]    cmt_has_dst;
  logic          cmt_exc_valid;
  logic [4:0]    cmt_exc_code;
  logic [8:0]    cmt_exc_rob_idx;
  logic [9:0]    cmt_exc_record;
  logic [1:0]    cmt_exc_class;
  logic [47:0]   cmt_restart_pc;
  logic          cmt_uncorrectable;
  logic          cmt_flush_done;

  logic [5:0]    wb_valid;
  logic [53:0]   wb_rob_idx;
  logic [5:0]    wb_exc;
  logic [29:0]   wb_exc_code;

  wire  [2:0]    ld_valid;
  logic [20:0]   ld_lq_idx;
  logic [110:0]  ld_addr;
  logic [23:0]   ld_mask;
  logic [2:0]    ld_fwd_valid;
  logic [2:0]    ld_fwd_hit;
  logic [2:0]    ld_fwd_replay;
  logic [191:0]  ld_fwd_data;
  logic [2:0]    ld_done_valid;
  logic [26:0]   ld_done_rob_idx;

  wire  [1:0]    st_valid;
  logic [11:0]   st_sq_idx;
  logic [73:0]   st_addr;
  logic [15:0]   st_mask;
  logic [127:0]  st_data;
  logic [1:0]    st_drain_valid;
  logic [73:0]   st_drain_addr;
  logic [15:0]   st_drain_mask;
  logic [127:0]  st_drain_data;
  logic [1:0]    st_drain_ready;

  logic          axi_awvalid;
  logic          axi_awready;
  logic [11:0]   axi_awaddr;
  logic          axi_wvalid;
  logic          axi_wready;
  logic [31:0]   axi_wdata;
  logic [3:0]    axi_wstrb;
  logic          axi_bvalid;
  logic          axi_bready;
  logic [1:0]    axi_bresp;
  logic          axi_arvalid;
  logic          axi_arready;
  logic [11:0]   axi_araddr;
  logic          axi_rvalid;
  logic          axi_rready;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;

  logic          pwr_sw_req;
  logic          pwr_sw_ack;

  logic          scan_en;
  logic          test_mode;
  logic [39:0]   scan_in;
  logic [39:0]   scan_out;

  logic [2:0]    ld_issue;
  logic [1:0]    st_issue;
  assign ld_valid = ld_issue;
  assign st_valid = st_issue;

  // The bench reads every output of the design at the falling edge of
  // core_clk, where all of them are settled. Kit flops modelled as primitives
  // update in the same step as the rising edge, so a read at that edge could
  // see either value.
  wire            dut_disp_ready;
  wire  [71:0]    dut_disp_rob_idx;
  wire  [55:0]    dut_disp_lq_idx;
  wire  [47:0]    dut_disp_sq_idx;
  wire  [7:0]     dut_cmt_valid;
  wire  [5:0]     dut_cmt_row;
  wire  [63:0]    dut_cmt_dst_tag;
  wire  [63:0]    dut_cmt_prev_tag;
  wire  [47:0]    dut_cmt_arch_dst;
  wire  [7:0]     dut_cmt_has_dst;
  wire            dut_cmt_exc_valid;
  wire  [4:0]     dut_cmt_exc_code;
  wire  [8:0]     dut_cmt_exc_rob_idx;
  wire  [9:0]     dut_cmt_exc_record;
  wire  [1:0]     dut_cmt_exc_class;
  wire  [47:0]    dut_cmt_restart_pc;
  wire            dut_cmt_uncorrectable;
  wire  [2:0]     dut_ld_fwd_valid;
  wire  [2:0]     dut_ld_fwd_hit;
  wire  [2:0]     dut_ld_fwd_replay;
  wire  [191:0]   dut_ld_fwd_data;
  wire  [1:0]     dut_st_drain_valid;
  wire  [73:0]    dut_st_drain_addr;
  wire  [15:0]    dut_st_drain_mask;
  wire  [127:0]   dut_st_drain_data;
  wire            dut_axi_awready;
  wire            dut_axi_wready;
  wire            dut_axi_bvalid;
  wire  [1:0]     dut_axi_bresp;
  wire            dut_axi_arready;
  wire            dut_axi_rvalid;
  wire  [31:0]    dut_axi_rdata;
  wire  [1:0]     dut_axi_rresp;
  wire            dut_pwr_sw_ack;
  wire  [39:0]    dut_scan_out;

  shehnai_rob dut (
    .disp_ready(dut_disp_ready),
    .disp_rob_idx(dut_disp_rob_idx),
    .disp_lq_idx(dut_disp_lq_idx),
    .disp_sq_idx(dut_disp_sq_idx),
    .cmt_valid(dut_cmt_valid),
    .cmt_row(dut_cmt_row),
    .cmt_dst_tag(dut_cmt_dst_tag),
    .cmt_prev_tag(dut_cmt_prev_tag),
    .cmt_arch_dst(dut_cmt_arch_dst),
    .cmt_has_dst(dut_cmt_has_dst),
    .cmt_exc_valid(dut_cmt_exc_valid),
    .cmt_exc_code(dut_cmt_exc_code),
    .cmt_exc_rob_idx(dut_cmt_exc_rob_idx),
    .cmt_exc_record(dut_cmt_exc_record),
    .cmt_exc_class(dut_cmt_exc_class),
    .cmt_restart_pc(dut_cmt_restart_pc),
    .cmt_uncorrectable(dut_cmt_uncorrectable),
    .ld_fwd_valid(dut_ld_fwd_valid),
    .ld_fwd_hit(dut_ld_fwd_hit),
    .ld_fwd_replay(dut_ld_fwd_replay),
    .ld_fwd_data(dut_ld_fwd_data),
    .st_drain_valid(dut_st_drain_valid),
    .st_drain_addr(dut_st_drain_addr),
    .st_drain_mask(dut_st_drain_mask),
    .st_drain_data(dut_st_drain_data),
    .axi_awready(dut_axi_awready),
    .axi_wready(dut_axi_wready),
    .axi_bvalid(dut_axi_bvalid),
    .axi_bresp(dut_axi_bresp),
    .axi_arready(dut_axi_arready),
    .axi_rvalid(dut_axi_rvalid),
    .axi_rdata(dut_axi_rdata),
    .axi_rresp(dut_axi_rresp),
    .pwr_sw_ack(dut_pwr_sw_ack),
    .scan_out(dut_scan_out),
    .*
  );

  always @(negedge core_clk) begin
    disp_ready = dut_disp_ready;
    disp_rob_idx = dut_disp_rob_idx;
    disp_lq_idx = dut_disp_lq_idx;
    disp_sq_idx = dut_disp_sq_idx;
    cmt_valid = dut_cmt_valid;
    cmt_row = dut_cmt_row;
    cmt_dst_tag = dut_cmt_dst_tag;
    cmt_prev_tag = dut_cmt_prev_tag;
    cmt_arch_dst = dut_cmt_arch_dst;
    cmt_has_dst = dut_cmt_has_dst;
    cmt_exc_valid = dut_cmt_exc_valid;
    cmt_exc_code = dut_cmt_exc_code;
    cmt_exc_rob_idx = dut_cmt_exc_rob_idx;
    cmt_exc_record = dut_cmt_exc_record;
    cmt_exc_class = dut_cmt_exc_class;
    cmt_restart_pc = dut_cmt_restart_pc;
    cmt_uncorrectable = dut_cmt_uncorrectable;
    ld_fwd_valid = dut_ld_fwd_valid;
    ld_fwd_hit = dut_ld_fwd_hit;
    ld_fwd_replay = dut_ld_fwd_replay;
    ld_fwd_data = dut_ld_fwd_data;
    st_drain_valid = dut_st_drain_valid;
    st_drain_addr = dut_st_drain_addr;
    st_drain_mask = dut_st_drain_mask;
    st_drain_data = dut_st_drain_data;
    axi_awready = dut_axi_awready;
    axi_wready = dut_axi_wready;
    axi_bvalid = dut_axi_bvalid;
    axi_bresp = dut_axi_bresp;
    axi_arready = dut_axi_arready;
    axi_rvalid = dut_axi_rvalid;
    axi_rdata = dut_axi_rdata;
    axi_rresp = dut_axi_rresp;
    pwr_sw_ack = dut_pwr_sw_ack;
    scan_out = dut_scan_out;
  end

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int RING        = 4096;
  // A load at the port in cycle t forwards from every store at the port in
  // cycle t - 1 or earlier and is found by the search of every later one.
  localparam int VISIBLE     = 1;
  // slack around a drain, for replays that a drain may cause
  localparam int DRAIN_SLACK = 3;
  localparam int KIND_ALU    = 0;
  localparam int KIND_LOAD   = 1;
  localparam int KIND_STORE  = 2;

  localparam int FWD_NONE    = 0;
  localparam int FWD_HIT     = 1;
  localparam int FWD_REPLAY  = 2;
  localparam int FWD_MISS    = 3;

  localparam int TARGET_ROB  = 0;
  localparam int TARGET_LQ   = 1;
  localparam int TARGET_SQ   = 2;
  // SQ data found bad only when the drain reads it, after commit
  localparam int TARGET_SQ_DATA = 3;
  // SQ data found bad by a forwarding read while the store is uncommitted
  localparam int TARGET_SQ_FWD  = 4;

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CONTROL      = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_WINDOW       = 12'h010;
  localparam logic [11:0] REG_THRESHOLD    = 12'h014;
  localparam logic [11:0] REG_SWEEP        = 12'h018;
  localparam logic [11:0] REG_TICK         = 12'h01C;
  localparam logic [11:0] REG_LAST_FAULT   = 12'h020;
  localparam logic [11:0] REG_FAULT_COUNT  = 12'h024;
  localparam logic [11:0] REG_TIMESTAMP    = 12'h028;
  localparam logic [11:0] REG_BIST_FAIL    = 12'h030;
  localparam logic [11:0] REG_BIST_NOT_RUN = 12'h034;
  localparam logic [11:0] REG_INJECT       = 12'h040;
  localparam logic [11:0] REG_ROB_DISABLE  = 12'h100;
  localparam logic [11:0] REG_LQ_DISABLE   = 12'h140;
  localparam logic [11:0] REG_SQ_DISABLE   = 12'h150;

  localparam logic [31:0] ID_VALUE         = 32'h5352_4F42;

  localparam logic [36:0] HOT_BASE         = 37'h00_0000_1000;
  localparam logic [36:0] LOAD_BASE        = 37'h01_0000_0000;
  localparam logic [36:0] STORE_BASE       = 37'h02_0000_0000;

  // ==========================================================================
  // Micro-op and group records
  // ==========================================================================
  typedef struct {
    int          seq;
    int          kind;
    logic [8:0]  rob;
    logic [6:0]  lq;
    logic [5:0]  sq;
    logic [7:0]  dst;
    logic [7:0]  prev;
    logic [5:0]  arch;
    logic        has_dst;
    logic [47:0] pc;
    logic [4:0]  dexc;
    logic [36:0] addr;
    logic [7:0]  mask;
    logic [63:0] data;
    logic        wexc;
    logic [4:0]  wcode;
    int          accept_edge;
    int          ready_edge;
    bit          never_issue;
    bit          issued;
    int          first_issue;
    bit          done;
    int          done_edge;
    bit          committed;
    bit          flushed;
    bit          drained;
    int          drain_edge;
    int          exp_exc;
    logic [9:0]  exp_record;
    bit          hold;
    bit          direct;
    bit          violator;
    bit          late_force;
    bit          bad_data;
    bit          no_data_check;
    int          fwd_result;
    int          fwd_first;
    int          fwd_count;
    logic [63:0] fwd_data;
    int          exc_code_seen;
    int          commit_edge;
    int          pipe;
  } uop_t;

  typedef struct {
    int          n;
    logic [47:0] pc;
    int          kind     [8];
    logic [7:0]  dst      [8];
    logic [7:0]  prev     [8];
    logic [5:0]  arch     [8];
    logic        has_dst  [8];
    logic [11:0] off      [8];
    logic [4:0]  dexc     [8];
    logic [36:0] addr     [8];
    logic [7:0]  mask     [8];
    logic [63:0] data     [8];
    logic        wexc     [8];
    logic [4:0]  wcode    [8];
    bit          hold     [8];
    bit          violator [8];
  } group_t;

  typedef struct {
    int at;
    int pipe;
    int seq;
  } fwd_wait_t;

  // a writeback on a chosen port in a chosen cycle; seq -1 for an index
  // that holds no micro-op of the bench
  typedef struct {
    int          at;
    int          port;
    int          seq;
    logic [8:0]  idx;
    bit          exc;
    logic [4:0]  code;
  } wb_direct_t;

  uop_t U [RING];

  // ==========================================================================
  // Run state
  // ==========================================================================
  string       test_name;
  int          seed;
  real         period_ns;
  int          cyc;
  int          errors;
  int          watchdog_cycles;
  bit          finishing;
  bit          trace;

  longint unsigned rng_state;

  // ROB, LQ and SQ ownership as the bench sees it
  int          rob_owner [512];
  int          lq_owner  [128];
  int          sq_owner  [64];

  // disable bits the bench has written or seen classified
  bit          rob_dis   [512];
  bit          lq_dis    [128];
  bit          sq_dis    [64];
  bit          check_disable;
  bit          check_packing;
  int          last_row;
  int          last_lq;
  int          last_sq;

  // program order
  int          next_seq;
  int          head_seq;

  // work queues (sequence numbers)
  int          pend_wb    [$];
  int          pend_ld    [$];
  int          pend_st    [$];
  int          pend_done  [$];
  int          store_list [$];
  int          cmt_stores [$];
  int          recent_st  [$];
  fwd_wait_t   fwd_q      [$];
  wb_direct_t  wb_direct_q [$];
  int          late_wb    [$];
  int          late_done  [$];

  // dispatch
  group_t      cur_grp;
  bit          cur_valid;
  group_t      directed_q [$];
  int          last_group_seq;
  int          groups_accepted;
  bit          spill_pending;
  int          spill_edge;

  // stimulus knobs
  bit          gen_on;
  int          grp_min;
  int          grp_max;
  int          fixed_loads;
  int          fixed_stores;
  int          p_load;
  int          p_store;
  int          p_dexc;
  int          p_wexc;
  int          wb_lat_min;
  int          wb_lat_max;
  int          ld_lat_min;
  int          ld_lat_max;
  int          st_lat_min;
  int          st_lat_max;
  int          done_lat_max;
  bit          alias_recent;
  int          p_alias;
  int          p_store_hot;
  int          p_violate;
  int          hot_count;
  int          drain_mode;
  int          drain_ready_pct;
  int          flush_delay_min;
  int          flush_delay_max;
  bit          late_completions;
  bit          flush_noise;
  bit          late_directed;
  bit          wb_reverse;
  bit          early_done;
  int          wb_rotate;
  int          st_rotate;
  int          p_gap;

  logic [36:0] load_ctr;
  logic [36:0] store_ctr;
  logic [47:0] pc_ctr;

  // flush state
  bit          flush_wait;
  int          flush_edge;
  int          flush_done_at;
  int          exc_count;
  int          fault_exc_count;
  int          ordering_exc_count;
  int          late_sent;

  // expected fault classes, taken in order at each entry fault
  int          exp_class_q [$];
  bit          class_strict;

  // fault injection as armed by the bench
  bit          inj_on;
  int          inj_target;
  int          inj_entry;
  bit          inj_sticky;
  int          inj_bit;
  int          held_store;

  // commit accounting
  int          commit_count;
  int          last_progress;
  int          drain_count;
  int          spills;
  int          stores_committed;
  int          last_drain_active;
  int          fwd_hits;
  int          fwd_replays;
  int          fwd_misses;

  // power
  bit          ack_q;
  bit          half_window;
  int          pd_req_edge;
  bit          pd_req;
  bit          upper_used;
  int          ack_rises;
  int          ack_falls;

  // queue depths found through the disable registers
  int          lq_depth;
  int          sq_depth;

  // expected fault classes and forwarding outcomes read from generated files
  logic [7:0]  class_file [0:255];
  logic [7:0]  forward_file [0:63];

  // resets
  int          core_rst_edges;
  int          ctl_rst_edges;
  int          core_release_edge;
  bit          first_access;

  // store on each drain port
  int          port_seq   [2];

  // reference memory behind the drain port
  logic [63:0] cache_mem [logic [36:0]];

  // register reads
  logic [31:0] rd;

  // disp_ready of the last 64 cycles, by cycle
  bit          ready_seen [64];

  // last fall of disp_ready, and the BIST start latency found from it
  bit          ready_prev;
  int          ready_fall_edge;
  int          bist_probe_edge;
  int          bist_delay;

  // ==========================================================================
  // Reporting
  // ==========================================================================
  // kept small: it is expanded at every call
  bit stop_now;

  task automatic fail(input string msg);
    errors++;
    $display("BENCH FAIL [%s] cycle %0d: %s", test_name, cyc, msg);
    if (errors >= 8)
      stop_now = 1;
  endtask

  always @(posedge core_clk)
    if (stop_now)
      finish_run();

  task automatic finish_run();
    if (finishing)
      return;
    finishing = 1;
    $display("[%s] cycles %0d, commits %0d, exceptions %0d (entry faults %0d, ordering %0d), drains %0d",
             test_name, cyc, commit_count, exc_count, fault_exc_count, ordering_exc_count, drain_count);
    $display("[%s] forwarding: %0d hits, %0d replays, %0d misses", test_name, fwd_hits, fwd_replays,
             fwd_misses);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    $finish;
  endtask

  // ==========================================================================
  // Random numbers (own generator, so every simulator draws the same stream)
  // ==========================================================================
  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[31:0] ^ rng_state[63:32];
  endfunction

  function automatic int range(input int lo, input int hi);
    int unsigned span;
    if (hi <= lo)
      return lo;
    span = hi - lo + 1;
    return lo + int'(rnd() % span);
  endfunction

  function automatic bit chance(input int pct);
    return int'(rnd() % 100) < pct;
  endfunction

  function automatic bit chance_pm(input int pm);
    return int'(rnd() % 1000) < pm;
  endfunction

  function automatic logic [63:0] rnd64();
    return {rnd(), rnd()};
  endfunction

  // aligned access of 1, 2, 4 or 8 bytes
  function automatic logic [7:0] rnd_mask();
    int size;
    int offset;
    size   = 1 << range(0, 3);
    offset = size * range(0, 8 / size - 1);
    return 8'((9'(1) << size) - 1) << offset;
  endfunction

  function automatic int slot(input int s);
    return s & (RING - 1);
  endfunction

  // ==========================================================================
  // Reference memory
  // ==========================================================================
  function automatic logic [63:0] cache_init(input logic [36:0] a);
    logic [63:0] x;
    x = {27'h5A5A5A5, a} * 64'h9E37_79B9_7F4A_7C15;
    return x ^ (x >> 29);
  endfunction

  function automatic logic [63:0] cache_read(input logic [36:0] a);
    if (cache_mem.exists(a))
      return cache_mem[a];
    return cache_init(a);
  endfunction

  function automatic logic [63:0] merge(input logic [63:0] old, input logic [63:0] data,
                                        input logic [7:0] mask);
    logic [63:0] r;
    r = old;
    for (int b = 0; b < 8; b++)
      if (mask[b])
        r[8*b +: 8] = data[8*b +: 8];
    return r;
  endfunction

  function automatic logic [63:0] bytes_of(input logic [63:0] v, input logic [7:0] mask);
    logic [63:0] r;
    r = '0;
    for (int b = 0; b < 8; b++)
      if (mask[b])
        r[8*b +: 8] = v[8*b +: 8];
    return r;
  endfunction

  function automatic bit overlaps(input int a, input int b);
    return U[slot(a)].addr == U[slot(b)].addr && (U[slot(a)].mask & U[slot(b)].mask) != 0;
  endfunction

  // ==========================================================================
  // Clocks: ctl_clk is core_clk divided by two, with edges aligned
  // ==========================================================================
  initial begin
    core_clk = 0;
    ctl_clk  = 0;
    period_ns = 0.833333;
    void'($value$plusargs("period_ns=%f", period_ns));
    #(period_ns);
    forever begin
      core_clk = 1;
      ctl_clk  = ~ctl_clk;
      #(period_ns / 2.0);
      core_clk = 0;
      #(period_ns / 2.0);
    end
  end

  // ==========================================================================
  // Reset and power pins follow the runs' requests at a falling edge
  // ==========================================================================
  bit core_rst_req;
  bit ctl_rst_req;
  bit pwr_req;

  always @(negedge core_clk) begin
    if (core_rst_req && core_rst_n)
      reset_bench_core();
    core_rst_n = !core_rst_req;
    pwr_sw_req = pwr_req;
  end

  always @(negedge ctl_clk) begin
    if (trace && ctl_rst_n == ctl_rst_req)
      $display("%0d control reset pin %0d", cyc, !ctl_rst_req);
    ctl_rst_n = !ctl_rst_req;
  end

  // ==========================================================================
  // Group generation
  // ==========================================================================
  function automatic logic [36:0] hot_addr();
    return HOT_BASE + 37'(range(0, hot_count - 1));
  endfunction

  function automatic group_t empty_group(input int n);
    group_t g;
    g.n  = n;
    pc_ctr = pc_ctr + 48'h1000;
    g.pc = pc_ctr + {36'h0, 8'(rnd()), 4'h0};
    for (int k = 0; k < 8; k++) begin
      g.kind[k]     = KIND_ALU;
      g.dst[k]      = 8'(rnd());
      g.prev[k]     = 8'(rnd());
      g.arch[k]     = 6'(rnd());
      g.has_dst[k]  = chance(75);
      g.off[k]      = 12'(4 * (k + 1) + 4 * range(0, 3) + 16 * k);
      g.dexc[k]     = '0;
      g.addr[k]     = '0;
      g.mask[k]     = '0;
      g.data[k]     = rnd64();
      g.wexc[k]     = 1'b0;
      g.wcode[k]    = '0;
      g.hold[k]     = 1'b0;
      g.violator[k] = 1'b0;
    end
    return g;
  endfunction

  function automatic void fresh_load(ref group_t g, input int k);
    g.kind[k] = KIND_LOAD;
    load_ctr  = load_ctr + 1;
    g.addr[k] = LOAD_BASE + load_ctr;
    g.mask[k] = rnd_mask();
  endfunction

  function automatic void fresh_store(ref group_t g, input int k);
    g.kind[k] = KIND_STORE;
    store_ctr = store_ctr + 1;
    g.addr[k] = STORE_BASE + store_ctr;
    g.mask[k] = rnd_mask();
  endfunction

  function automatic group_t make_group();
    group_t g;
    int     n;
    int     order [8];
    int     t;
    int     j;
    int     pick;
    n = range(grp_min, grp_max);
    g = empty_group(n);

    // micro-op kinds
    if (fixed_loads >= 0) begin
      for (int k = 0; k < 8; k++)
        order[k] = k;
      for (int k = 7; k > 0; k--) begin
        j        = range(0, k);
        t        = order[k];
        order[k] = order[j];
        order[j] = t;
      end
      for (int k = 0; k < fixed_loads && k < n; k++)
        g.kind[order[k]] = KIND_LOAD;
      for (int k = fixed_loads; k < fixed_loads + fixed_stores && k < n; k++)
        g.kind[order[k]] = KIND_STORE;
    end else begin
      for (int k = 0; k < n; k++) begin
        t = range(0, 99);
        if (t < p_load)
          g.kind[k] = KIND_LOAD;
        else if (t < p_load + p_store)
          g.kind[k] = KIND_STORE;
      end
    end

    // addresses
    for (int k = 0; k < n; k++) begin
      if (g.kind[k] == KIND_LOAD) begin
        fresh_load(g, k);
        if (alias_recent && chance(p_alias) && recent_st.size() > 0) begin
          pick = recent_st[range(0, recent_st.size() - 1)];
          if (U[slot(pick)].issued && U[slot(pick)].first_issue <= cyc - VISIBLE &&
              !U[slot(pick)].flushed) begin
            g.addr[k] = U[slot(pick)].addr;
            g.mask[k] = U[slot(pick)].mask & rnd_mask();
            if (g.mask[k] == 0)
              g.mask[k] = U[slot(pick)].mask;
          end
        end else if (!alias_recent && chance(p_alias)) begin
          g.addr[k] = hot_addr();
          g.violator[k] = chance_pm(p_violate);
        end
      end else if (g.kind[k] == KIND_STORE) begin
        fresh_store(g, k);
        if (chance(p_store_hot))
          g.addr[k] = hot_addr();
      end
    end

    // exceptions
    for (int k = 0; k < n; k++) begin
      if (chance_pm(p_dexc))
        g.dexc[k] = 5'(range(1, 29));
      else if (g.kind[k] == KIND_ALU && chance_pm(p_wexc)) begin
        g.wexc[k]  = 1'b1;
        g.wcode[k] = 5'(range(1, 29));
      end
    end
    return g;
  endfunction

  // ==========================================================================
  // Dispatch acceptance
  // ==========================================================================
  function automatic int row_of(input logic [8:0] idx);
    return int'(idx[8:3]);
  endfunction

  // expected index of each micro-op of a group that starts at row r
  function automatic bit packing_ok(input int first_row, input int n, output string why);
    int row;
    int sl;
    int k;
    int wrap_row;
    logic [8:0] want;
    row = first_row;
    sl  = 0;
    k   = 0;
    wrap_row = half_window ? 31 : 63;
    why = "";
    while (k < n) begin
      if (sl == 8) begin
        row = (row >= wrap_row) ? 0 : row + 1;
        sl  = 0;
        if (row == first_row)
          return 1;
      end
      if (!rob_dis[row * 8 + sl]) begin
        want = 9'(row * 8 + sl);
        if (disp_rob_idx[9*k +: 9] != want) begin
          why = $sformatf("micro-op %0d of the group offered ROB index %0d, packing gives %0d",
                          k, disp_rob_idx[9*k +: 9], want);
          return 0;
        end
        k++;
      end
      sl++;
    end
    return 1;
  endfunction

  // next enabled queue entry after prev, in index order around the queue
  function automatic int next_enabled(input int prev, input int depth, input bit is_lq);
    int i;
    i = prev;
    for (int n = 0; n < depth; n++) begin
      i = (i + 1) % depth;
      if (!(is_lq ? lq_dis[i] : sq_dis[i]))
        return i;
    end
    return -1;
  endfunction

  function automatic int next_row(input int r);
    return (r >= (half_window ? 31 : 63)) ? 0 : r + 1;
  endfunction

  function automatic int enabled_slots(input int r);
    int n;
    n = 0;
    for (int sl = 0; sl < 8; sl++)
      if (!rob_dis[8*r + sl])
        n++;
    return n;
  endfunction

  // A row whose pair with the next holds fewer than eight enabled slots is
  // allocated empty and the offer moves on by one row.
  function automatic int first_row_after(input int last);
    int r;
    r = next_row(last);
    for (int n = 0; n < 64; n++) begin
      if (enabled_slots(r) + enabled_slots(next_row(r)) >= 8)
        return r;
      r = next_row(r);
    end
    return -1;
  endfunction

  task automatic accept_group();
    int          s;
    int          nl;
    int          ns;
    int          first_row;
    int          rows_used;
    int          r;
    logic [8:0]  idx;
    logic [8:0]  prev_idx;
    string       why;
    uop_t        u;
    nl = 0;
    ns = 0;
    first_row = row_of(disp_rob_idx[8:0]);
    rows_used = 1;
    groups_accepted++;
    last_group_seq = next_seq;

    // structure of the offered ROB indices
    if (check_packing) begin
      if (last_row >= 0 && first_row != first_row_after(last_row))
        fail($sformatf("group starts in row %0d after row %0d, row %0d expected", first_row, last_row,
                       first_row_after(last_row)));
      if (!packing_ok(first_row, cur_grp.n, why))
        fail(why);
    end

    for (int k = 0; k < cur_grp.n; k++) begin
      s   = next_seq;
      idx = disp_rob_idx[9*k +: 9];
      if (k > 0) begin
        if (row_of(idx) == row_of(prev_idx)) begin
          if (idx[2:0] <= prev_idx[2:0])
            fail($sformatf("ROB indices of one group not ascending: %0d after %0d", idx, prev_idx));
        end else begin
          rows_used++;
          if (rows_used > 2)
            fail($sformatf("group spans more than two rows (index %0d)", idx));
          if (row_of(idx) != row_of(prev_idx) + 1 && row_of(idx) != 0)
            fail($sformatf("group spills from row %0d to row %0d", row_of(prev_idx), row_of(idx)));
        end
      end
      prev_idx = idx;

      if (rob_owner[idx] >= 0)
        fail($sformatf("ROB index %0d offered while micro-op %0d holds it", idx, rob_owner[idx]));
      if (check_disable && rob_dis[idx])
        fail($sformatf("disabled ROB entry %0d allocated", idx));
      if (half_window && row_of(idx) >= 32)
        fail($sformatf("ROB index %0d allocated in the half window", idx));
      if (pd_req && cyc > pd_req_edge + 24 && row_of(idx) >= 32)
        fail($sformatf("ROB index %0d allocated after the power-down request", idx));
      if (row_of(idx) >= 32)
        upper_used = 1;

      u = '{default: 0};
      u.seq         = s;
      u.kind        = cur_grp.kind[k];
      u.rob         = idx;
      u.dst         = cur_grp.dst[k];
      u.prev        = cur_grp.prev[k];
      u.arch        = cur_grp.arch[k];
      u.has_dst     = cur_grp.has_dst[k];
      u.pc          = (k == 0) ? cur_grp.pc : cur_grp.pc + {36'h0, cur_grp.off[k-1]};
      u.dexc        = cur_grp.dexc[k];
      u.addr        = cur_grp.addr[k];
      u.mask        = cur_grp.mask[k];
      u.data        = cur_grp.data[k];
      u.wexc        = cur_grp.wexc[k];
      u.wcode       = cur_grp.wcode[k];
      u.accept_edge = cyc;
      u.hold        = cur_grp.hold[k];
      u.violator    = cur_grp.violator[k];
      u.first_issue = -1000000;
      u.drain_edge  = -1000000;
      u.fwd_result  = FWD_NONE;
      u.exp_record  = '0;

      if (u.kind == KIND_LOAD) begin
        u.lq = disp_lq_idx[7*nl +: 7];
        nl++;
        if (lq_owner[u.lq] >= 0)
          fail($sformatf("LQ entry %0d offered while micro-op %0d holds it", u.lq, lq_owner[u.lq]));
        if (check_disable && lq_dis[u.lq])
          fail($sformatf("disabled LQ entry %0d allocated", u.lq));
        if (check_packing && lq_depth > 0 && last_lq >= 0 && int'(u.lq) != next_enabled(last_lq, lq_depth, 1))
          fail($sformatf("LQ entry %0d allocated after %0d, %0d expected", u.lq, last_lq,
                         next_enabled(last_lq, lq_depth, 1)));
        last_lq = int'(u.lq);
        lq_owner[u.lq] = s;
      end
      if (u.kind == KIND_STORE) begin
        u.sq = disp_sq_idx[6*ns +: 6];
        ns++;
        if (sq_owner[u.sq] >= 0)
          fail($sformatf("SQ entry %0d offered while micro-op %0d holds it", u.sq, sq_owner[u.sq]));
        if (check_disable && sq_dis[u.sq])
          fail($sformatf("disabled SQ entry %0d allocated", u.sq));
        if (check_packing && sq_depth > 0 && last_sq >= 0 && int'(u.sq) != next_enabled(last_sq, sq_depth, 0))
          fail($sformatf("SQ entry %0d allocated after %0d, %0d expected", u.sq, last_sq,
                         next_enabled(last_sq, sq_depth, 0)));
        last_sq = int'(u.sq);
        sq_owner[u.sq] = s;
      end
      rob_owner[idx] = s;

      // payload injection takes the next write of the entry
      if (inj_on && inj_target == TARGET_ROB && int'(idx) == inj_entry) begin
        u.exp_exc       = 31;
        u.exp_record    = 10'(idx);
        u.no_data_check = 1;
        if (!inj_sticky)
          inj_on = 0;
      end

      // completion schedule
      if (u.dexc != 0) begin
        u.done        = 1;
        u.done_edge   = cyc;
        u.never_issue = 1;
        if (u.exp_exc == 0)
          u.exp_exc = u.dexc;
      end else begin
        case (u.kind)
          KIND_ALU: begin
            u.ready_edge = cyc + range(wb_lat_min, wb_lat_max);
            pend_wb.push_back(s);
          end
          KIND_LOAD: begin
            u.ready_edge = cyc + range(ld_lat_min, ld_lat_max);
            pend_ld.push_back(s);
          end
          default: begin
            u.ready_edge = cyc + range(st_lat_min, st_lat_max);
            pend_st.push_back(s);
            store_list.push_back(s);
          end
        endcase
      end
      U[slot(s)] = u;
      if (trace)
        $display("%0d accept %0d kind %0d rob %0d lq %0d sq %0d addr %010h mask %02h dexc %0d", cyc, s, u.kind,
                 u.rob, u.lq, u.sq, u.addr, u.mask, u.dexc);
      next_seq++;
    end

    if (rows_used == 2) begin
      spills++;
      spill_pending = 1;
      spill_edge    = cyc;
    end
    last_row = row_of(prev_idx);
  endtask

  // ==========================================================================
  // Commit, exceptions and flush
  // ==========================================================================
  task automatic observe_commit();
    logic [8:0] idx;
    int         s;
    if (cmt_valid == 0)
      return;
    if (half_window && cmt_row >= 32)
      fail($sformatf("commit from row %0d in the half window", cmt_row));
    for (int k = 0; k < 8; k++) begin
      if (!cmt_valid[k])
        continue;
      idx = {cmt_row, 3'(k)};
      s   = rob_owner[idx];
      if (s < 0) begin
        fail($sformatf("commit of ROB entry %0d, which holds no micro-op", idx));
        continue;
      end
      if (s != head_seq)
        fail($sformatf("commit of micro-op %0d (ROB %0d) while %0d (ROB %0d) is the oldest", s, idx,
                       head_seq, U[slot(head_seq)].rob));
      if (!U[slot(s)].done || U[slot(s)].done_edge >= cyc)
        fail($sformatf("commit of micro-op %0d (ROB %0d) before its completion", s, idx));
      else if (cyc < U[slot(s)].accept_edge + 5 ||
               (U[slot(s)].kind != KIND_STORE && U[slot(s)].dexc == 0 && cyc < U[slot(s)].done_edge + 3))
        fail($sformatf("micro-op %0d (ROB %0d) committed %0d cycles after acceptance and %0d after completion",
                       s, idx, cyc - U[slot(s)].accept_edge, cyc - U[slot(s)].done_edge));
      if (cmt_dst_tag[8*k +: 8] != U[slot(s)].dst || cmt_prev_tag[8*k +: 8] != U[slot(s)].prev ||
          cmt_arch_dst[6*k +: 6] != U[slot(s)].arch || cmt_has_dst[k] != U[slot(s)].has_dst)
        fail($sformatf("commit payload of ROB %0d: dst %02h prev %02h arch %0d has %0d, dispatched %02h %02h %0d %0d",
                       idx, cmt_dst_tag[8*k +: 8], cmt_prev_tag[8*k +: 8], cmt_arch_dst[6*k +: 6],
                       cmt_has_dst[k], U[slot(s)].dst, U[slot(s)].prev, U[slot(s)].arch,
                       U[slot(s)].has_dst));
      if (U[slot(s)].exp_exc != 0)
        fail($sformatf("micro-op %0d (ROB %0d) committed, exception code %0d expected", s, idx,
                       U[slot(s)].exp_exc));
      if (trace)
        $display("%0d commit %0d rob %0d", cyc, s, idx);
      U[slot(s)].committed   = 1;
      U[slot(s)].commit_edge = cyc;
      rob_owner[idx] = -1;
      if (U[slot(s)].kind == KIND_LOAD)
        lq_owner[U[slot(s)].lq] = -1;
      if (U[slot(s)].kind == KIND_STORE) begin
        cmt_stores.push_back(s);
        stores_committed++;
      end
      if (s >= head_seq)
        head_seq = s + 1;
      commit_count++;
      last_progress = cyc;
    end
  endtask

  task automatic flush_all();
    for (int s = head_seq; s < next_seq; s++) begin
      if (U[slot(s)].flushed || U[slot(s)].committed)
        continue;
      U[slot(s)].flushed = 1;
      if (rob_owner[U[slot(s)].rob] == s)
        rob_owner[U[slot(s)].rob] = -1;
      if (U[slot(s)].kind == KIND_LOAD && lq_owner[U[slot(s)].lq] == s)
        lq_owner[U[slot(s)].lq] = -1;
      if (U[slot(s)].kind == KIND_STORE && sq_owner[U[slot(s)].sq] == s)
        sq_owner[U[slot(s)].sq] = -1;

      // completions still in the pipes arrive after the flush
      if (late_completions && !U[slot(s)].done && chance(60)) begin
        if (U[slot(s)].kind == KIND_ALU)
          late_wb.push_back(int'(U[slot(s)].rob));
        else if (U[slot(s)].kind == KIND_LOAD)
          late_done.push_back(int'(U[slot(s)].rob));
      end
    end
    head_seq  = next_seq;
    cur_valid = 0;
    last_row  = -1;
    last_lq   = -1;
    last_sq   = -1;
  endtask

  task automatic observe_exception();
    int s;
    int code;
    if (!cmt_exc_valid)
      return;
    if (cmt_valid != 0)
      fail("cmt_valid high in the cycle of cmt_exc_valid");
    exc_count++;
    last_progress = cyc;
    code = int'(cmt_exc_code);
    if (trace)
      $display("%0d exception code %0d rob %0d record %0d class %0d restart %012h", cyc, code, cmt_exc_rob_idx,
               cmt_exc_record, cmt_exc_class, cmt_restart_pc);
    if (code == 31)
      fault_exc_count++;
    if (code == 30)
      ordering_exc_count++;
    if (head_seq >= next_seq) begin
      fail($sformatf("exception code %0d at ROB %0d with no micro-op in flight", code, cmt_exc_rob_idx));
    end else begin
      s = head_seq;
      U[slot(s)].exc_code_seen = code;
      if (U[slot(s)].exp_exc != 0) begin
        if (code != U[slot(s)].exp_exc)
          fail($sformatf("exception code %0d at micro-op %0d (ROB %0d), %0d expected", code, s,
                         U[slot(s)].rob, U[slot(s)].exp_exc));
      end else begin
        fail($sformatf("unexpected exception code %0d at ROB %0d; oldest micro-op %0d (ROB %0d) has none",
                       code, cmt_exc_rob_idx, s, U[slot(s)].rob));
      end
      if (cmt_exc_rob_idx != U[slot(s)].rob)
        fail($sformatf("exception ROB index %0d, the oldest micro-op is at %0d", cmt_exc_rob_idx,
                       U[slot(s)].rob));
      if (cmt_restart_pc != U[slot(s)].pc)
        fail($sformatf("restart PC %012h at ROB %0d, %012h expected", cmt_restart_pc, U[slot(s)].rob,
                       U[slot(s)].pc));
      if (code == 31) begin
        if (cmt_exc_record != U[slot(s)].exp_record)
          fail($sformatf("entry fault record %0d, %0d expected", cmt_exc_record, U[slot(s)].exp_record));
        if (exp_class_q.size() > 0) begin
          if (int'(cmt_exc_class) != exp_class_q[0])
            fail($sformatf("fault class %0d for record %0d, %0d expected", cmt_exc_class, cmt_exc_record,
                           exp_class_q[0]));
          void'(exp_class_q.pop_front());
        end else if (class_strict) begin
          fail($sformatf("entry fault at record %0d with no fault planned", cmt_exc_record));
        end
        if (cmt_exc_class >= 2) begin
          if (cmt_exc_record < 512)
            rob_dis[cmt_exc_record] = 1;
          else if (cmt_exc_record < 608)
            lq_dis[cmt_exc_record - 512] = 1;
          else
            sq_dis[cmt_exc_record - 608] = 1;
        end
      end else begin
        if (cmt_exc_record != 0 || cmt_exc_class != 0)
          fail($sformatf("code %0d raised with record %0d and class %0d, both zero expected", code,
                         cmt_exc_record, cmt_exc_class));
      end
    end
    flush_all();
    flush_wait    = 1;
    flush_edge    = cyc;
    flush_done_at = cyc + range(flush_delay_min, flush_delay_max);
  endtask

  // ==========================================================================
  // Forwarding reference
  // ==========================================================================
  task automatic check_forward(input int p, input int s, input int S);
    bit          skip;
    bit          undrained_now;
    bit          undrained_at_s;
    bit          gone_now;
    bit          gone_at_s;
    bit          hit;
    bit          rep;
    int          ycov;
    int          best [8];
    int          st;
    logic [63:0] v;
    logic [63:0] data;
    hit  = ld_fwd_hit[p];
    rep  = ld_fwd_replay[p];
    data = ld_fwd_data[64*p +: 64];
    if (hit && rep)
      fail($sformatf("load pipe %0d reports hit and replay together", p));
    if (U[slot(s)].seq == s && data != (hit ? bytes_of(data, U[slot(s)].mask) : 64'h0))
      fail($sformatf("load pipe %0d data %016h has bytes outside mask %02h or without a hit", p, data,
                     U[slot(s)].mask));
    if (U[slot(s)].flushed || U[slot(s)].seq != s)
      return;
    U[slot(s)].fwd_count++;
    if (U[slot(s)].fwd_count == 1)
      U[slot(s)].fwd_first = hit ? FWD_HIT : rep ? FWD_REPLAY : FWD_MISS;
    if (trace)
      $display("%0d forward result %0d pipe %0d hit %0d replay %0d data %016h", cyc, s, p, hit, rep, data);
    U[slot(s)].fwd_data = data;
    if (hit) begin
      U[slot(s)].fwd_result = FWD_HIT;
      fwd_hits++;
    end else if (rep) begin
      U[slot(s)].fwd_result = FWD_REPLAY;
      fwd_replays++;
    end else begin
      U[slot(s)].fwd_result = FWD_MISS;
      fwd_misses++;
    end

    skip = U[slot(s)].violator || U[slot(s)].no_data_check || U[slot(s)].exp_exc != 0;
    undrained_now  = 0;
    undrained_at_s = 0;
    ycov = -1;
    for (int b = 0; b < 8; b++)
      best[b] = -1;
    foreach (store_list[i]) begin
      st = store_list[i];
      if (st >= s || U[slot(st)].flushed || U[slot(st)].never_issue || !overlaps(st, s))
        continue;
      // a store not yet visible marks this load when its search runs
      if (!U[slot(st)].issued || U[slot(st)].first_issue > S - VISIBLE)
        skip = 1;
      // a load with no forward reads the cache together with its compare
      gone_now  = U[slot(st)].drained && U[slot(st)].drain_edge <= S;
      gone_at_s = U[slot(st)].drained && U[slot(st)].drain_edge < S - DRAIN_SLACK;
      if (!gone_now) begin
        undrained_now = 1;
        for (int b = 0; b < 8; b++)
          if (U[slot(st)].mask[b] && U[slot(s)].mask[b] && st > best[b])
            best[b] = st;
      end
      if (!gone_at_s) begin
        undrained_at_s = 1;
        if (st > ycov)
          ycov = st;
      end
    end

    if (skip) begin
      if (rep)
        requeue_load(s);
      else
        schedule_done(s);
      return;
    end

    // a store whose data fails parity gives a replay, never its data
    if (ycov >= 0 && U[slot(ycov)].bad_data) begin
      if (!rep)
        fail($sformatf("load %0d took result hit %0d from store %0d, whose data fails parity", s, hit, ycov));
      requeue_load(s);
      return;
    end

    v = cache_read(U[slot(s)].addr);
    for (int b = 0; b < 8; b++)
      if (best[b] >= 0)
        v[8*b +: 8] = U[slot(best[b])].data[8*b +: 8];

    if (hit) begin
      if (bytes_of(data, U[slot(s)].mask) != bytes_of(v, U[slot(s)].mask))
        fail($sformatf("load %0d (LQ %0d, address %010h mask %02h) forwarded %016h, %016h expected",
                       s, U[slot(s)].lq, U[slot(s)].addr, U[slot(s)].mask, bytes_of(data, U[slot(s)].mask),
                       bytes_of(v, U[slot(s)].mask)));
      if (!undrained_at_s && !undrained_now)
        fail($sformatf("load %0d forwarded with no older store on its address", s));
      schedule_done(s);
    end else if (rep) begin
      if (!undrained_at_s)
        fail($sformatf("load %0d (address %010h mask %02h) replayed with no older overlapping store",
                       s, U[slot(s)].addr, U[slot(s)].mask));
      else if ((U[slot(ycov)].mask & U[slot(s)].mask) == U[slot(s)].mask &&
               last_drain_active < S - DRAIN_SLACK)
        fail($sformatf("load %0d replayed although store %0d covers it and no drain was active", s, ycov));
      requeue_load(s);
    end else begin
      if (undrained_now)
        fail($sformatf("load %0d (address %010h mask %02h) got no forward while an older store holds its bytes",
                       s, U[slot(s)].addr, U[slot(s)].mask));
      schedule_done(s);
    end
  endtask

  task automatic requeue_load(input int s);
    U[slot(s)].ready_edge = cyc + range(3, 8);
    pend_ld.push_back(s);
  endtask

  task automatic schedule_done(input int s);
    if (U[slot(s)].done)
      return;
    U[slot(s)].ready_edge = cyc + range(1, done_lat_max);
    pend_done.push_back(s);
  endtask

  task automatic observe_forwarding();
    bit seen [3];
    for (int p = 0; p < 3; p++)
      seen[p] = 0;
    while (fwd_q.size() > 0 && fwd_q[0].at <= cyc) begin
      if (fwd_q[0].at == cyc) begin
        if (!ld_fwd_valid[fwd_q[0].pipe])
          fail($sformatf("no forwarding result on load pipe %0d six cycles after issue", fwd_q[0].pipe));
        else
          check_forward(fwd_q[0].pipe, fwd_q[0].seq, cyc - 6);
        seen[fwd_q[0].pipe] = 1;
      end
      void'(fwd_q.pop_front());
    end
    for (int p = 0; p < 3; p++)
      if (ld_fwd_valid[p] && !seen[p])
        fail($sformatf("forwarding result on load pipe %0d with no load issued six cycles before", p));
  endtask

  // ordering search of a store issued at edge E: the oldest younger load
  // issued at E or earlier on an overlapping address is marked
  task automatic predict_ordering(input int st, input int E);
    for (int s = st + 1; s < next_seq; s++) begin
      if (U[slot(s)].kind != KIND_LOAD || U[slot(s)].flushed || U[slot(s)].committed ||
          !U[slot(s)].issued || !overlaps(st, s))
        continue;
      if (U[slot(s)].first_issue <= E) begin
        if (U[slot(s)].exp_exc == 0)
          U[slot(s)].exp_exc = 30;
        return;
      end
    end
  endtask

  // ==========================================================================
  // Drains
  // ==========================================================================
  // The ports are loaded as a pair, port 0 with the oldest committed store and
  // port 1 with the next; a port keeps its store until it is taken, and port 1
  // moves only together with port 0 while both hold one.
  task automatic observe_drains();
    bit fired [2];
    bit fresh [2];
    int s;
    if (st_drain_valid != 0)
      last_drain_active = cyc;
    for (int p = 0; p < 2; p++)
      fresh[p] = st_drain_valid[p] && port_seq[p] < 0;
    if (fresh[1] && !fresh[0])
      fail("drain port 1 loaded without port 0");
    if ((fresh[0] && port_seq[1] >= 0) || (fresh[1] && port_seq[0] >= 0))
      fail("drain pair loaded while a port still holds a store");
    for (int p = 0; p < 2; p++)
      if (!st_drain_valid[p] && port_seq[p] >= 0)
        fail($sformatf("drain port %0d dropped store %0d before it was taken", p, port_seq[p]));
    if (fresh[0]) begin
      for (int p = 0; p < 2; p++) begin
        if (!fresh[p])
          continue;
        if (cmt_stores.size() <= p) begin
          fail($sformatf("drain port %0d offers a store with none committed for it", p));
          continue;
        end
        port_seq[p] = cmt_stores[p];
        if (cyc < U[slot(port_seq[p])].commit_edge + 2)
          fail($sformatf("store %0d offered for drain %0d cycles after its commit", port_seq[p],
                         cyc - U[slot(port_seq[p])].commit_edge));
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (!st_drain_valid[p] || port_seq[p] < 0)
        continue;
      s = port_seq[p];
      if (st_drain_addr[37*p +: 37] != U[slot(s)].addr || st_drain_mask[8*p +: 8] != U[slot(s)].mask ||
          bytes_of(st_drain_data[64*p +: 64], U[slot(s)].mask) != bytes_of(U[slot(s)].data, U[slot(s)].mask))
        fail($sformatf("drain port %0d: address %010h mask %02h data %016h, store %0d has %010h %02h %016h",
                       p, st_drain_addr[37*p +: 37], st_drain_mask[8*p +: 8], st_drain_data[64*p +: 64], s,
                       U[slot(s)].addr, U[slot(s)].mask, U[slot(s)].data));
    end

    fired[0] = st_drain_valid[0] && st_drain_ready[0];
    fired[1] = st_drain_valid[1] && st_drain_ready[1] && (st_drain_ready[0] || !st_drain_valid[0]);
    for (int p = 0; p < 2; p++) begin
      if (!fired[p] || port_seq[p] < 0)
        continue;
      s = port_seq[p];
      if (trace)
        $display("%0d drain port %0d address %010h mask %02h, store %0d", cyc, p, st_drain_addr[37*p +: 37],
                 st_drain_mask[8*p +: 8], s);
      if (s == held_store)
        fail($sformatf("store %0d drained after its data failed parity", s));
      cache_mem[U[slot(s)].addr] = merge(cache_read(U[slot(s)].addr), U[slot(s)].data, U[slot(s)].mask);
      U[slot(s)].drained    = 1;
      U[slot(s)].drain_edge = cyc;
      if (sq_owner[U[slot(s)].sq] == s)
        sq_owner[U[slot(s)].sq] = -1;
      foreach (cmt_stores[i])
        if (cmt_stores[i] == s) begin
          cmt_stores.delete(i);
          break;
        end
      port_seq[p] = -1;
      drain_count++;
    end
  endtask

  // ==========================================================================
  // Drive the next cycle's inputs
  // ==========================================================================
  function automatic bit load_may_issue(input int s, input int E);
    int st;
    if (U[slot(s)].direct || U[slot(s)].violator)
      return 1;
    foreach (store_list[i]) begin
      st = store_list[i];
      if (st >= s)
        break;
      if (U[slot(st)].flushed || U[slot(st)].never_issue || U[slot(st)].drained || !overlaps(st, s))
        continue;
      if (!U[slot(st)].issued || U[slot(st)].first_issue > E - VISIBLE)
        return 0;
    end
    return 1;
  endfunction

  function automatic bit store_may_issue(input int st, input int E);
    if (U[slot(st)].direct)
      return 1;
    for (int s = st + 1; s < next_seq; s++) begin
      if (U[slot(s)].kind != KIND_LOAD || U[slot(s)].flushed || U[slot(s)].committed || !overlaps(st, s))
        continue;
      if (U[slot(s)].violator && !U[slot(s)].issued)
        return 0;
    end
    return 1;
  endfunction

  // micro-ops of a flushed group may still use the pipes until cmt_flush_done
  function automatic bit late_allowed(input int E);
    return (late_completions || late_directed) && flush_wait && E < flush_done_at;
  endfunction

  function automatic bit late_issue(input int s, input int E);
    return U[slot(s)].flushed && U[slot(s)].seq == s && !U[slot(s)].issued && late_allowed(E) &&
           (U[slot(s)].late_force || chance(50));
  endfunction

  function automatic bit eligible(input int s, input int E);
    return !U[slot(s)].hold && U[slot(s)].ready_edge <= E;
  endfunction

  task automatic drive_dispatch();
    if (!cur_valid) begin
      if (directed_q.size() > 0) begin
        cur_grp   = directed_q.pop_front();
        cur_valid = 1;
      end else if (gen_on && !flush_wait && !chance(p_gap)) begin
        cur_grp   = make_group();
        cur_valid = 1;
      end
    end
    disp_valid <= cur_valid;
    if (cur_valid) begin
      disp_pc <= cur_grp.pc;
      for (int k = 0; k < 8; k++) begin
        disp_uop_valid[k]           <= k < cur_grp.n;
        disp_dst_tag[8*k +: 8]      <= cur_grp.dst[k];
        disp_prev_tag[8*k +: 8]     <= cur_grp.prev[k];
        disp_arch_dst[6*k +: 6]     <= cur_grp.arch[k];
        disp_has_dst[k]             <= cur_grp.has_dst[k];
        disp_next_offset[12*k +: 12] <= cur_grp.off[k];
        disp_exc_code[5*k +: 5]     <= (k < cur_grp.n) ? cur_grp.dexc[k] : 5'd0;
        disp_is_load[k]             <= (k < cur_grp.n) && cur_grp.kind[k] == KIND_LOAD;
        disp_is_store[k]            <= (k < cur_grp.n) && cur_grp.kind[k] == KIND_STORE;
      end
    end else begin
      disp_uop_valid <= '0;
      disp_is_load   <= '0;
      disp_is_store  <= '0;
    end
  endtask

  task automatic drive_writeback();
    int E;
    int used;
    int keep [$];
    int s;
    logic [5:0] v;
    logic [53:0] idx;
    logic [5:0] ex;
    logic [29:0] code;
    E = cyc + 1;
    used = 0;
    v = '0;
    idx = '0;
    ex = '0;
    code = '0;
    foreach (pend_wb[i]) begin
      s = pend_wb[i];
      if (U[slot(s)].flushed || U[slot(s)].seq != s)
        continue;
      if (used < 6 && eligible(s, E)) begin
        v[used]           = 1'b1;
        idx[9*used +: 9]  = U[slot(s)].rob;
        ex[used]          = U[slot(s)].wexc;
        code[5*used +: 5] = U[slot(s)].wexc ? U[slot(s)].wcode : 5'd0;
        U[slot(s)].done      = 1;
        U[slot(s)].done_edge = E;
        if (U[slot(s)].wexc && U[slot(s)].exp_exc == 0)
          U[slot(s)].exp_exc = int'(U[slot(s)].wcode);
        used++;
      end else begin
        keep.push_back(s);
      end
    end
    pend_wb = keep;
    if (!late_allowed(E))
      late_wb.delete();
    while (used < 6 && late_wb.size() > 0) begin
      v[used]          = 1'b1;
      idx[9*used +: 9] = 9'(late_wb.pop_front());
      late_sent++;
      used++;
    end
    // port order of the directed cases: the first micro-op on port
    // wb_rotate, and with wb_reverse the oldest on the highest port
    if (wb_rotate != 0 || wb_reverse) begin
      logic [5:0]  rv;
      logic [53:0] ridx;
      logic [5:0]  rex;
      logic [29:0] rcode;
      int          q;
      for (int p = 0; p < 6; p++) begin
        q = (p + wb_rotate) % 6;
        if (wb_reverse)
          q = 5 - q;
        rv[q]           = v[p];
        ridx[9*q +: 9]  = idx[9*p +: 9];
        rex[q]          = ex[p];
        rcode[5*q +: 5] = code[5*p +: 5];
      end
      v    = rv;
      idx  = ridx;
      ex   = rex;
      code = rcode;
    end

    // directed writebacks take their own port, moving a scheduled one aside
    while (wb_direct_q.size() > 0 && wb_direct_q[0].at <= E) begin
      wb_direct_t d;
      int         q;
      d = wb_direct_q.pop_front();
      if (d.at < E) begin
        fail($sformatf("directed writeback to ROB %0d for cycle %0d missed", d.idx, d.at));
        continue;
      end
      if (v[d.port]) begin
        q = -1;
        for (int p = 5; p >= 0; p--)
          if (!v[p] && p != d.port)
            q = p;
        if (q < 0) begin
          fail($sformatf("no free writeback port beside port %0d in cycle %0d", d.port, E));
          continue;
        end
        v[q]           = 1'b1;
        idx[9*q +: 9]  = idx[9*d.port +: 9];
        ex[q]          = ex[d.port];
        code[5*q +: 5] = code[5*d.port +: 5];
      end
      v[d.port]           = 1'b1;
      idx[9*d.port +: 9]  = d.idx;
      ex[d.port]          = d.exc;
      code[5*d.port +: 5] = d.exc ? d.code : 5'd0;
      if (d.seq >= 0) begin
        U[slot(d.seq)].done      = 1;
        U[slot(d.seq)].done_edge = E;
        if (d.exc && U[slot(d.seq)].exp_exc == 0)
          U[slot(d.seq)].exp_exc = int'(d.code);
      end
      if (trace)
        $display("%0d directed writeback port %0d rob %0d exc %0d code %0d", cyc, d.port, d.idx, d.exc, d.code);
    end
    wb_valid    <= v;
    wb_rob_idx  <= idx;
    wb_exc      <= ex;
    wb_exc_code <= code;
  endtask

  task automatic drive_loads();
    int E;
    int used;
    int keep [$];
    int s;
    fwd_wait_t w;
    logic [2:0]   v;
    logic [20:0]  lq;
    logic [110:0] a;
    logic [23:0]  m;
    E = cyc + 1;
    used = 0;
    v = '0;
    lq = '0;
    a = '0;
    m = '0;
    foreach (pend_ld[i]) begin
      s = pend_ld[i];
      if (used < 3 && late_issue(s, E)) begin
        v[used]          = 1'b1;
        lq[7*used +: 7]  = U[slot(s)].lq;
        a[37*used +: 37] = U[slot(s)].addr;
        m[8*used +: 8]   = U[slot(s)].mask;
        w.at   = E + 6;
        w.pipe = used;
        w.seq  = s;
        fwd_q.push_back(w);
        late_sent++;
        used++;
        continue;
      end
      if (U[slot(s)].flushed || U[slot(s)].seq != s)
        continue;
      if (used < 3 && eligible(s, E) && load_may_issue(s, E)) begin
        v[used]           = 1'b1;
        lq[7*used +: 7]   = U[slot(s)].lq;
        a[37*used +: 37]  = U[slot(s)].addr;
        m[8*used +: 8]    = U[slot(s)].mask;
        if (trace)
          $display("%0d load issue %0d pipe %0d lq %0d address %010h mask %02h", cyc, s, used,
                   U[slot(s)].lq, U[slot(s)].addr, U[slot(s)].mask);
        if (!U[slot(s)].issued)
          U[slot(s)].first_issue = E;
        U[slot(s)].issued     = 1;
        U[slot(s)].pipe       = used;
        if (inj_on && inj_target == TARGET_LQ && int'(U[slot(s)].lq) == inj_entry) begin
          mark_fault(s, 512 + inj_entry);
        end
        // completion one cycle after issue, ahead of the forwarding result
        if (early_done) begin
          U[slot(s)].ready_edge = E + 1;
          pend_done.push_back(s);
        end
        w.at = E + 6;
        w.pipe = used;
        w.seq  = s;
        fwd_q.push_back(w);
        used++;
      end else begin
        keep.push_back(s);
      end
    end
    pend_ld = keep;
    ld_issue  <= v;
    ld_lq_idx <= lq;
    ld_addr   <= a;
    ld_mask   <= m;
  endtask

  task automatic mark_fault(input int s, input int record);
    if (U[slot(s)].exp_exc == 0) begin
      U[slot(s)].exp_exc       = 31;
      U[slot(s)].exp_record    = 10'(record);
      U[slot(s)].no_data_check = 1;
    end
    if (!inj_sticky)
      inj_on = 0;
  endtask

  task automatic drive_stores();
    int E;
    int used;
    int keep [$];
    int s;
    logic [1:0]   v;
    logic [11:0]  sq;
    logic [73:0]  a;
    logic [15:0]  m;
    logic [127:0] d;
    E = cyc + 1;
    used = 0;
    v = '0;
    sq = '0;
    a = '0;
    m = '0;
    d = '0;
    foreach (pend_st[i]) begin
      s = pend_st[i];
      if (used < 2 && late_issue(s, E)) begin
        v[used]          = 1'b1;
        sq[6*used +: 6]  = U[slot(s)].sq;
        a[37*used +: 37] = U[slot(s)].addr;
        m[8*used +: 8]   = U[slot(s)].mask;
        d[64*used +: 64] = U[slot(s)].data;
        late_sent++;
        used++;
        continue;
      end
      if (U[slot(s)].flushed || U[slot(s)].seq != s)
        continue;
      if (used < 2 && eligible(s, E) && store_may_issue(s, E)) begin
        v[used]          = 1'b1;
        sq[6*used +: 6]  = U[slot(s)].sq;
        a[37*used +: 37] = U[slot(s)].addr;
        m[8*used +: 8]   = U[slot(s)].mask;
        d[64*used +: 64] = U[slot(s)].data;
        if (trace)
          $display("%0d store issue %0d pipe %0d sq %0d address %010h mask %02h", cyc, s, used,
                   U[slot(s)].sq, U[slot(s)].addr, U[slot(s)].mask);
        U[slot(s)].issued      = 1;
        U[slot(s)].first_issue = E;
        U[slot(s)].pipe        = (st_rotate != 0) ? 1 - used : used;
        U[slot(s)].done        = 1;
        U[slot(s)].done_edge   = E;
        // a flipped address bit can move the store off a load's address, a
        // flipped mask or data bit keeps it a candidate that must replay
        if (inj_on && inj_target == TARGET_SQ && int'(U[slot(s)].sq) == inj_entry) begin
          U[slot(s)].bad_data = inj_bit >= 37;
          mark_fault(s, 608 + inj_entry);
        end
        if (inj_on && inj_target == TARGET_SQ_DATA && int'(U[slot(s)].sq) == inj_entry) begin
          held_store = s;
          inj_on     = 0;
        end
        if (inj_on && inj_target == TARGET_SQ_FWD && int'(U[slot(s)].sq) == inj_entry) begin
          U[slot(s)].bad_data = 1;
          mark_fault(s, 608 + inj_entry);
        end
        predict_ordering(s, E);
        recent_st.push_back(s);
        if (recent_st.size() > 32)
          void'(recent_st.pop_front());
        used++;
      end else begin
        keep.push_back(s);
      end
    end
    pend_st = keep;

    // a lone store on pipe 1
    if (st_rotate != 0) begin
      v  = {v[0], v[1]};
      sq = {sq[5:0], sq[11:6]};
      a  = {a[36:0], a[73:37]};
      m  = {m[7:0], m[15:8]};
      d  = {d[63:0], d[127:64]};
    end
    st_issue  <= v;
    st_sq_idx <= sq;
    st_addr   <= a;
    st_mask   <= m;
    st_data   <= d;
  endtask

  task automatic drive_ld_done();
    int E;
    int used;
    int keep [$];
    int s;
    logic [2:0]  v;
    logic [26:0] idx;
    E = cyc + 1;
    used = 0;
    v = '0;
    idx = '0;
    foreach (pend_done[i]) begin
      s = pend_done[i];
      if (U[slot(s)].flushed || U[slot(s)].seq != s)
        continue;
      if (used < 3 && U[slot(s)].ready_edge <= E) begin
        v[used]          = 1'b1;
        idx[9*used +: 9] = U[slot(s)].rob;
        U[slot(s)].done      = 1;
        U[slot(s)].done_edge = E;
        used++;
      end else begin
        keep.push_back(s);
      end
    end
    pend_done = keep;
    if (!late_allowed(E))
      late_done.delete();
    while (used < 3 && late_done.size() > 0) begin
      v[used]          = 1'b1;
      idx[9*used +: 9] = 9'(late_done.pop_front());
      late_sent++;
      used++;
    end
    ld_done_valid   <= v;
    ld_done_rob_idx <= idx;
  endtask

  task automatic drive_drain_ready();
    case (drain_mode)
      0: st_drain_ready <= 2'b11;
      1: begin
        if (!chance(drain_ready_pct))
          st_drain_ready <= 2'b00;
        else if (chance(25))
          st_drain_ready <= chance(50) ? 2'b01 : 2'b10;
        else
          st_drain_ready <= 2'b11;
      end
      3: st_drain_ready <= 2'b01;
      4: st_drain_ready <= 2'b10;
      default: st_drain_ready <= 2'b00;
    endcase
  endtask

  task automatic drive_flush_done();
    if (flush_wait)
      cmt_flush_done <= cyc + 1 >= flush_done_at;
    else if (flush_noise)
      cmt_flush_done <= chance(50);
    else
      cmt_flush_done <= 1'b0;
  endtask

  // prune stores that can no longer matter to a forwarding check
  task automatic prune_stores();
    int s;
    while (store_list.size() > 0) begin
      s = store_list[0];
      if (U[slot(s)].flushed || (U[slot(s)].drained && U[slot(s)].drain_edge < cyc - 64) ||
          U[slot(s)].seq != s)
        void'(store_list.pop_front());
      else
        break;
    end
    if (store_list.size() > 256) begin
      int keep [$];
      foreach (store_list[i])
        if (!U[slot(store_list[i])].flushed)
          keep.push_back(store_list[i]);
      store_list = keep;
    end
  endtask

  // ==========================================================================
  // Per-cycle step of the core side
  // ==========================================================================
  task automatic reset_bench_core();
    for (int i = 0; i < 512; i++)
      rob_owner[i] = -1;
    for (int i = 0; i < 128; i++)
      lq_owner[i] = -1;
    for (int i = 0; i < 64; i++)
      sq_owner[i] = -1;
    for (int s = head_seq; s < next_seq; s++)
      U[slot(s)].flushed = 1;
    foreach (cmt_stores[i])
      U[slot(cmt_stores[i])].flushed = 1;
    head_seq = next_seq;
    pend_wb.delete();
    pend_ld.delete();
    pend_st.delete();
    pend_done.delete();
    store_list.delete();
    cmt_stores.delete();
    recent_st.delete();
    fwd_q.delete();
    wb_direct_q.delete();
    late_wb.delete();
    late_done.delete();
    cur_valid     = 0;
    flush_wait    = 0;
    spill_pending = 0;
    last_row      = -1;
    last_lq       = -1;
    last_sq       = -1;
    inj_on        = 0;
    port_seq[0]   = -1;
    port_seq[1]   = -1;
    held_store    = -1;
    for (int i = 0; i < 512; i++)
      rob_dis[i] = 0;
    for (int i = 0; i < 128; i++)
      lq_dis[i] = 0;
    for (int i = 0; i < 64; i++)
      sq_dis[i] = 0;
  endtask

  task automatic drive_idle();
    disp_valid      <= 1'b0;
    disp_uop_valid  <= '0;
    disp_is_load    <= '0;
    disp_is_store   <= '0;
    wb_valid        <= '0;
    ld_issue        <= '0;
    ld_done_valid   <= '0;
    st_issue        <= '0;
    cmt_flush_done  <= 1'b0;
  endtask

  // no transfer offered or accepted by the core domain in reset
  task automatic check_reset_outputs(input string when);
    if (disp_ready)
      fail($sformatf("disp_ready high %s", when));
    if (cmt_valid != 0 || cmt_exc_valid)
      fail($sformatf("commit output %s", when));
    if (st_drain_valid != 0)
      fail($sformatf("drain offered %s", when));
    if (ld_fwd_valid != 0)
      fail($sformatf("forwarding result %s", when));
    if (cmt_uncorrectable)
      fail($sformatf("cmt_uncorrectable high %s", when));
  endtask

  task automatic check_known_outputs();
    if ($isunknown({disp_ready, cmt_valid, cmt_exc_valid, cmt_uncorrectable, st_drain_valid, ld_fwd_valid,
                    pwr_sw_ack, axi_bvalid, axi_rvalid, axi_awready, axi_wready, axi_arready}))
      fail("control output unknown after reset");
  endtask

  task automatic observe_power();
    if (pwr_sw_ack && !ack_q) begin
      ack_rises++;
      for (int s = head_seq; s < next_seq; s++)
        if (!U[slot(s)].flushed && !U[slot(s)].committed && row_of(U[slot(s)].rob) >= 32)
          fail($sformatf("pwr_sw_ack rose while micro-op %0d sits in ROB row %0d", s, row_of(U[slot(s)].rob)));
      half_window = 1;
    end
    if (!pwr_sw_ack && ack_q) begin
      ack_falls++;
      half_window = 0;
      if (check_packing)
        last_row = -1;
    end
    ack_q = pwr_sw_ack;
  endtask

  task automatic core_step();
    cyc++;
    if (watchdog_cycles > 0 && cyc > watchdog_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", watchdog_cycles));
      finish_run();
    end

    if (trace && !disp_ready && !finishing)
      $display("%0d disp_ready low", cyc);
    if (!core_rst_n) begin
      core_rst_edges++;
      // the first sample still shows the cycle in which the pin fell
      if (core_rst_edges >= 2)
        check_reset_outputs("during core reset");
      if (first_access)
        drive_dispatch();
      else
        drive_idle();
      ack_q = pwr_sw_ack;
      half_window = pwr_sw_ack;
      return;
    end
    if (core_rst_edges > 0) begin
      core_release_edge = cyc;
      core_rst_edges = 0;
    end
    if (cyc <= core_release_edge + 1)
      check_reset_outputs("before the second edge after core reset");
    if (cyc < core_release_edge + 126 && disp_ready)
      fail($sformatf("disp_ready high %0d cycles after core reset, before the fault log clear",
                     cyc - core_release_edge));
    if (cyc > core_release_edge + 2)
      check_known_outputs();

    if (ready_prev && !disp_ready) begin
      ready_fall_edge = cyc;
      if (bist_probe_edge >= 0 && bist_delay < 0)
        bist_delay = cyc - 1 - bist_probe_edge;
    end
    ready_prev = disp_ready;
    ready_seen[cyc % 64] = disp_ready;

    // what the design showed in the cycle that ends here
    if (spill_pending && cyc == spill_edge + 1 && disp_ready && disp_valid)
      fail("a group was accepted in the cycle after a spilling group");
    spill_pending = 0;
    if (flush_wait && cyc > flush_edge && disp_ready)
      fail("disp_ready high before cmt_flush_done was seen");
    observe_drains();
    observe_commit();
    if (disp_valid && disp_ready && cmt_exc_valid)
      fail("group accepted in the cycle of cmt_exc_valid");
    if (disp_valid && disp_ready) begin
      if (!cur_valid)
        fail("bench lost its offered group");
      else begin
        accept_group();
        cur_valid = 0;
      end
    end
    observe_exception();
    observe_forwarding();
    observe_power();
    if (flush_wait && cyc >= flush_done_at)
      flush_wait = 0;

    if (head_seq < next_seq && cyc - last_progress > 4000) begin
      fail($sformatf("no commit for 4000 cycles; oldest micro-op %0d at ROB %0d (kind %0d, done %0d)",
                     head_seq, U[slot(head_seq)].rob, U[slot(head_seq)].kind, U[slot(head_seq)].done));
      last_progress = cyc;
    end
    if (head_seq == next_seq)
      last_progress = cyc;
    prune_stores();
    stats_step();

    // what the bench drives in the next cycle
    drive_dispatch();
    drive_writeback();
    drive_loads();
    drive_stores();
    drive_ld_done();
    drive_drain_ready();
    drive_flush_done();
  endtask

  always @(posedge core_clk)
    if (!finishing)
      core_step();

  // ==========================================================================
  // AXI4-Lite master (ctl_clk)
  // ==========================================================================
  // One process runs every AXI4-Lite transfer, so that the tests' calls stay
  // small. It samples at the rising edge of ctl_clk and drives shortly after.
  localparam real AXI_SKEW = 0.1;

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          aw_delay;
    int          w_delay;
    int          b_delay;
    int          r_delay;
  } axi_req_t;

  axi_req_t    axi_q [$];
  int          axi_issued;
  int          axi_completed;
  logic [31:0] axi_result;

  task automatic axi_do_write(input axi_req_t r);
    bit aw_done;
    bit w_done;
    bit aw_take;
    bit w_take;
    int n;
    aw_done = 0;
    w_done  = 0;
    n       = 0;
    @(posedge ctl_clk);
    #(AXI_SKEW);
    axi_awaddr  = r.addr;
    axi_wdata   = r.data;
    axi_wstrb   = r.strb;
    axi_bready  = r.b_delay == 0;
    axi_awvalid = r.aw_delay == 0;
    axi_wvalid  = r.w_delay == 0;
    forever begin
      @(posedge ctl_clk);
      n++;
      aw_take = axi_awvalid && axi_awready;
      w_take  = axi_wvalid && axi_wready;
      if (axi_bvalid && axi_bready) begin
        if (!(aw_done && w_done))
          fail($sformatf("write response at %03h before address and data were taken", r.addr));
        if (axi_bresp != 2'b00)
          fail($sformatf("write to %03h answered %0d", r.addr, axi_bresp));
        #(AXI_SKEW);
        axi_bready = 1'b0;
        break;
      end
      #(AXI_SKEW);
      if (aw_take) begin
        axi_awvalid = 1'b0;
        aw_done = 1;
      end
      if (w_take) begin
        axi_wvalid = 1'b0;
        w_done = 1;
      end
      if (!aw_done && !axi_awvalid && n >= r.aw_delay)
        axi_awvalid = 1'b1;
      if (!w_done && !axi_wvalid && n >= r.w_delay)
        axi_wvalid = 1'b1;
      if (aw_done && w_done && n >= r.b_delay)
        axi_bready = 1'b1;
      if (n > 4000) begin
        fail($sformatf("AXI write to %03h never completed", r.addr));
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        axi_bready  = 1'b0;
        break;
      end
    end
  endtask

  task automatic axi_do_read(input axi_req_t r, output logic [31:0] data);
    bit ar_done;
    bit ar_take;
    int n;
    int wait_r;
    ar_done = 0;
    n       = 0;
    wait_r  = 0;
    data    = '0;
    @(posedge ctl_clk);
    #(AXI_SKEW);
    axi_araddr  = r.addr;
    axi_arvalid = 1'b1;
    axi_rready  = r.r_delay == 0;
    forever begin
      @(posedge ctl_clk);
      n++;
      ar_take = axi_arvalid && axi_arready;
      if (axi_rvalid && axi_rready) begin
        if (!ar_done)
          fail($sformatf("read data for %03h before its address was taken", r.addr));
        data = axi_rdata;
        if (axi_rresp != 2'b00)
          fail($sformatf("read of %03h answered %0d", r.addr, axi_rresp));
        #(AXI_SKEW);
        axi_rready  = 1'b0;
        axi_arvalid = 1'b0;
        break;
      end
      #(AXI_SKEW);
      if (ar_take) begin
        axi_arvalid = 1'b0;
        ar_done = 1;
      end
      if (ar_done && axi_rvalid && !axi_rready) begin
        wait_r++;
        if (wait_r >= r.r_delay)
          axi_rready = 1'b1;
      end
      if (n > 4000) begin
        fail($sformatf("AXI read of %03h never completed", r.addr));
        axi_arvalid = 1'b0;
        axi_rready  = 1'b0;
        break;
      end
    end
  endtask

  initial begin : axi_engine
    axi_req_t    r;
    logic [31:0] d;
    axi_issued    = 0;
    axi_completed = 0;
    forever begin
      wait (axi_q.size() > 0);
      r = axi_q.pop_front();
      if (r.write)
        axi_do_write(r);
      else begin
        axi_do_read(r, d);
        axi_result = d;
      end
      axi_completed++;
    end
  end

  task automatic set_defaults();
    gen_on           = 0;
    grp_min          = 1;
    grp_max          = 8;
    fixed_loads      = -1;
    fixed_stores     = -1;
    p_load           = 30;
    p_store          = 20;
    p_dexc           = 0;
    p_wexc           = 0;
    wb_lat_min       = 1;
    wb_lat_max       = 6;
    ld_lat_min       = 1;
    ld_lat_max       = 4;
    st_lat_min       = 1;
    st_lat_max       = 4;
    done_lat_max     = 2;
    alias_recent     = 0;
    p_alias          = 20;
    p_store_hot      = 20;
    p_violate        = 0;
    hot_count        = 8;
    drain_mode       = 0;
    drain_ready_pct  = 70;
    flush_delay_min  = 2;
    flush_delay_max  = 8;
    late_completions = 0;
    flush_noise      = 0;
    p_gap            = 10;
    check_disable    = 0;
    check_packing    = 0;
    class_strict     = 1;
  endtask

  task automatic init_inputs();
    core_rst_n       = 0;
    ctl_rst_n        = 0;
    disp_valid       = 0;
    disp_pc          = '0;
    disp_uop_valid   = '0;
    disp_dst_tag     = '0;
    disp_prev_tag    = '0;
    disp_arch_dst    = '0;
    disp_has_dst     = '0;
    disp_next_offset = '0;
    disp_exc_code    = '0;
    disp_is_load     = '0;
    disp_is_store    = '0;
    cmt_flush_done   = 0;
    wb_valid         = '0;
    wb_rob_idx       = '0;
    wb_exc           = '0;
    wb_exc_code      = '0;
    ld_issue         = '0;
    ld_lq_idx        = '0;
    ld_addr          = '0;
    ld_mask          = '0;
    ld_done_valid    = '0;
    ld_done_rob_idx  = '0;
    st_issue         = '0;
    st_sq_idx        = '0;
    st_addr          = '0;
    st_mask          = '0;
    st_data          = '0;
    st_drain_ready   = '0;
    axi_awvalid      = 0;
    axi_awaddr       = '0;
    axi_wvalid       = 0;
    axi_wdata        = '0;
    axi_wstrb        = '0;
    axi_bready       = 0;
    axi_arvalid      = 0;
    axi_araddr       = '0;
    axi_rready       = 0;
    pwr_sw_req       = 1;
    core_rst_req     = 1;
    ctl_rst_req      = 1;
    pwr_req          = 1;
    scan_en          = 0;
    test_mode        = 0;
    scan_in          = '0;
  endtask

  // both resets from power-on; the power request as the chip holds it
  // ==========================================================================
  // AXI4-Lite outputs during resets
  // ==========================================================================
  int ctl_release_edges  = 0;
  int ctl_rst_ctl_edges  = 0;
  int core_rst_ctl_edges = 0;

  always @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      ctl_release_edges = 0;
      ctl_rst_ctl_edges++;
    end else begin
      ctl_rst_ctl_edges = 0;
      if (ctl_release_edges < 1000)
        ctl_release_edges++;
    end
    if (!core_rst_n)
      core_rst_ctl_edges++;
    else
      core_rst_ctl_edges = 0;
    if (!finishing && (ctl_rst_ctl_edges >= 2 || (ctl_rst_n && ctl_release_edges <= 2)) &&
        (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
      fail($sformatf("AXI ready or valid output high during control reset (ready %b%b%b, valid %b%b, %0d edges after release)",
                     axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, ctl_release_edges));
    // a response offered before a core reset may stay until taken
    if (!finishing && core_rst_ctl_edges >= 2 && (axi_awready || axi_wready || axi_arready))
      fail("AXI ready high during core reset");
  end

  `include "workload_stats.svh"
  `include "shehnai_rob_tb_tests.svh"
  `include "shehnai_rob_tb_resets.svh"
  `include "shehnai_rob_tb_flush_cases.svh"

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    errors            = 0;
    stop_now          = 0;
    cyc               = 0;
    exc_count         = 0;
    fault_exc_count   = 0;
    ordering_exc_count = 0;
    late_sent         = 0;
    late_directed     = 0;
    wb_reverse        = 0;
    early_done        = 0;
    wb_rotate         = 0;
    st_rotate         = 0;
    ready_prev        = 0;
    ready_fall_edge   = -1;
    bist_probe_edge   = -1;
    bist_delay        = -1;
    stores_committed  = 0;
    spills            = 0;
    fwd_hits          = 0;
    fwd_replays       = 0;
    fwd_misses        = 0;
    ack_rises         = 0;
    ack_falls         = 0;
    upper_used        = 0;
    pd_req            = 0;
    pd_req_edge       = 0;
    flush_edge        = 0;
    flush_done_at     = 0;
    lq_depth          = 0;
    sq_depth          = 0;
    finishing         = 0;
    watchdog_cycles   = 200000;
    next_seq          = 0;
    head_seq          = 0;
    load_ctr          = '0;
    store_ctr         = '0;
    pc_ctr            = 48'h0000_4000_0000;
    commit_count      = 0;
    drain_count       = 0;
    last_progress     = 0;
    last_drain_active = -1000000;
    ack_q             = 1;
    half_window       = 1;
    core_rst_edges    = 0;
    ctl_rst_edges     = 0;
    core_release_edge = 1000000;
    first_access      = 0;
    groups_accepted   = 0;
    for (int i = 0; i < 512; i++)
      rob_dis[i] = 0;
    for (int i = 0; i < 128; i++)
      lq_dis[i] = 0;
    for (int i = 0; i < 64; i++)
      sq_dis[i] = 0;
    for (int i = 0; i < RING; i++)
      U[i].seq = -1;
    init_inputs();
    set_defaults();
    reset_bench_core();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    if (rng_state == 0)
      rng_state = 1;
    $display("[%s] seed %0d, core period %0.6f ns", test_name, seed, period_ns);

    case (test_name)
      "mbist_faults": faults::run_mbist_faults();
      "workload":   bench::run_workload();
      "forwarding": begin
        bench::run_forwarding();
        phase_runs::run_drain_race();
      end
      "faults":     bench::run_faults();
      "sweep":      bench::run_sweep();
      "disable":    bench::run_disable();
      "power":      bench::run_power();
      "resets":     bench::run_resets();
      "flush":      bench::run_flush();
      "registers":  bench::run_registers();
      "mbist": begin
        bench::run_mbist();
        faults::run_mbist_faults();
      end
      "reset_phases": phase_runs::run_reset_phases();
      "drain_race": phase_runs::run_drain_race();
      "exception_rollback": flush_cases::run_exception_rollback();
      "youngest_row": begin
        bench::bring_up(1);
        flush_cases::run_youngest_row();
      end
      "invalid_sets": begin
        bench::bring_up(1);
        flush_cases::run_invalid_sets();
      end
      "late_sets": begin
        bench::bring_up(1);
        flush_cases::run_late_sets();
      end
      "sq_flush_disable": begin
        bench::bring_up(1);
        flush_cases::run_sq_flush_disable();
      end
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // wall-clock guard in simulated time, in case the clock stops
  initial begin
    #(2_000_000.0);
    fail("simulated-time watchdog expired");
    finish_run();
  end

  `include "shehnai_rob_tb_faults.svh"

endmodule
