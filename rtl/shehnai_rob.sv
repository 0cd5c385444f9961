// ============================================================================
// shehnai_rob.sv   Top of the ROB and load/store queue block
// ============================================================================
module shehnai_rob
  import shehnai_pkg::*;
#(
  parameter int LQ_DEPTH = 51
) (
  // Clocks and resets
  input  logic                           core_clk,
  input  logic                           ctl_clk,
  input  logic                           core_rst_n,
  input  logic                           ctl_rst_n,

  // Dispatch
  input  logic                           disp_valid,
  output logic                           disp_ready,
  input  logic [PC_W-1:0]                disp_pc,
  input  logic [ROB_SLOTS-1:0]           disp_uop_valid,
  input  logic [ROB_SLOTS*TAG_W-1:0]     disp_dst_tag,
  input  logic [ROB_SLOTS*TAG_W-1:0]     disp_prev_tag,
  input  logic [ROB_SLOTS*ARCH_W-1:0]    disp_arch_dst,
  input  logic [ROB_SLOTS-1:0]           disp_has_dst,
  input  logic [ROB_SLOTS*OFFSET_W-1:0]  disp_next_offset,
  input  logic [ROB_SLOTS*EXC_W-1:0]     disp_exc_code,
  input  logic [ROB_SLOTS-1:0]           disp_is_load,
  input  logic [ROB_SLOTS-1:0]           disp_is_store,
  output logic [ROB_SLOTS*ROB_IDX_W-1:0] disp_rob_idx,
  output logic [ROB_SLOTS*LQ_IDX_W-1:0]  disp_lq_idx,
  output logic [ROB_SLOTS*SQ_IDX_W-1:0]  disp_sq_idx,

  // Commit
  output logic [ROB_SLOTS-1:0]           cmt_valid,
  output logic [ROW_W-1:0]               cmt_row,
  output logic [ROB_SLOTS*TAG_W-1:0]     cmt_dst_tag,
  output logic [ROB_SLOTS*TAG_W-1:0]     cmt_prev_tag,
  output logic [ROB_SLOTS*ARCH_W-1:0]    cmt_arch_dst,
  output logic [ROB_SLOTS-1:0]           cmt_has_dst,
  output logic                           cmt_exc_valid,
  output logic [EXC_W-1:0]               cmt_exc_code,
  output logic [ROB_IDX_W-1:0]           cmt_exc_rob_idx,
  output logic [RECORD_IDX_W-1:0]        cmt_exc_record,
  output logic [1:0]                     cmt_exc_class,
  output logic [PC_W-1:0]                cmt_restart_pc,
  output logic                           cmt_uncorrectable,
  input  logic                           cmt_flush_done,

  // Writeback
  input  logic [WB_PORTS-1:0]            wb_valid,
  input  logic [WB_PORTS*ROB_IDX_W-1:0]  wb_rob_idx,
  input  logic [WB_PORTS-1:0]            wb_exc,
  input  logic [WB_PORTS*EXC_W-1:0]      wb_exc_code,

  // Load pipes
  input  logic [LD_PIPES-1:0]            ld_valid,
  input  logic [LD_PIPES*LQ_IDX_W-1:0]   ld_lq_idx,
  input  logic [LD_PIPES*ADDR_W-1:0]     ld_addr,
  input  logic [LD_PIPES*MASK_W-1:0]     ld_mask,
  output logic [LD_PIPES-1:0]            ld_fwd_valid,
  output logic [LD_PIPES-1:0]            ld_fwd_hit,
  output logic [LD_PIPES-1:0]            ld_fwd_replay,
  output logic [LD_PIPES*DATA_W-1:0]     ld_fwd_data,
  input  logic [LD_PIPES-1:0]            ld_done_valid,
  input  logic [LD_PIPES*ROB_IDX_W-1:0]  ld_done_rob_idx,

  // Store pipes and drain
  input  logic [ST_PIPES-1:0]            st_valid,
  input  logic [ST_PIPES*SQ_IDX_W-1:0]   st_sq_idx,
  input  logic [ST_PIPES*ADDR_W-1:0]     st_addr,
  input  logic [ST_PIPES*MASK_W-1:0]     st_mask,
  input  logic [ST_PIPES*DATA_W-1:0]     st_data,
  output logic [ST_PIPES-1:0]            st_drain_valid,
  output logic [ST_PIPES*ADDR_W-1:0]     st_drain_addr,
  output logic [ST_PIPES*MASK_W-1:0]     st_drain_mask,
  output logic [ST_PIPES*DATA_W-1:0]     st_drain_data,
  input  logic [ST_PIPES-1:0]            st_drain_ready,

  // AXI4-Lite slave
  input  logic                           axi_awvalid,
  output logic                           axi_awready,
  input  logic [11:0]                    axi_awaddr,
  input  logic                           axi_wvalid,
  output logic                           axi_wready,
  input  logic [31:0]                    axi_wdata,
  input  logic [3:0]                     axi_wstrb,
  output logic                           axi_bvalid,
  input  logic                           axi_bready,
  output logic [1:0]                     axi_bresp,
  input  logic                           axi_arvalid,
  output logic                           axi_arready,
  input  logic [11:0]                    axi_araddr,
  output logic                           axi_rvalid,
  input  logic                           axi_rready,
  output logic [31:0]                    axi_rdata,
  output logic [1:0]                     axi_rresp,

  // Power handshake
  input  logic                           pwr_sw_req,
  output logic                           pwr_sw_ack,

  // Test
  input  logic                           scan_en,
  input  logic                           test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0]         scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]         scan_out
);

  // ==========================================================================
  // Resets and power
  // ==========================================================================
  logic core_rst_sync_n;
  logic core_rst;
  logic ctl_rst;
  logic power_request;
  logic upper_idle;
  logic upper_alloc_ok;
  logic iso_open;
  logic upper_rst;
  logic upper_clk_en;
  logic upper_clk;
  logic power_busy;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n),
    .rst_out   (core_rst)
  );

  // verilator lint_off PINCONNECTEMPTY
  reset_sync u_ctl_reset (
    .clk       (ctl_clk),
    .rst_n_in  (ctl_rst_n),
    .test_mode (test_mode),
    .rst_n_out (),
    .rst_out   (ctl_rst)
  );
  // verilator lint_on PINCONNECTEMPTY

  // Core ports held in reset
  // Each synchronizer takes two edges to assert its reset, so the pin masks
  // its own domain's handshakes from the moment it asserts until the
  // synchronized reset ends. Every valid input of the core domain is masked
  // on the way in and every valid output on the way out, so the port and the
  // logic behind it agree on each transfer. A transfer torn at the edge of
  // the pin's assertion stays inside the core domain and is cleared two edges
  // later with the rest of it. The drain's ready is left alone, since it ends
  // the slowest input path: with st_drain_valid masked the cache takes
  // nothing, and a drain that the SQ counts as taken meanwhile is lost with
  // the rest of the SQ at the reset.
  logic core_held;

  assign core_held = core_rst | ~core_rst_n;

  logic                  disp_valid_masked;
  logic [WB_PORTS-1:0]   wb_valid_masked;
  logic [LD_PIPES-1:0]   ld_valid_masked;
  logic [LD_PIPES-1:0]   ld_done_valid_masked;
  logic [ST_PIPES-1:0]   st_valid_masked;
  logic                  disp_ready_raw;
  logic [ROB_SLOTS-1:0]  cmt_valid_raw;
  logic                  cmt_exc_valid_raw;
  logic                  uncorrectable;
  logic [LD_PIPES-1:0]   ld_fwd_valid_raw;
  logic [LD_PIPES-1:0]   ld_fwd_hit_raw;
  logic [LD_PIPES-1:0]   ld_fwd_replay_raw;
  logic [ST_PIPES-1:0]   st_drain_valid_raw;
  logic                  power_ack;

  assign disp_valid_masked    = disp_valid & ~core_held;
  assign wb_valid_masked      = wb_valid & {WB_PORTS{~core_held}};
  assign ld_valid_masked      = ld_valid & {LD_PIPES{~core_held}};
  assign ld_done_valid_masked = ld_done_valid & {LD_PIPES{~core_held}};
  assign st_valid_masked      = st_valid & {ST_PIPES{~core_held}};

  assign disp_ready        = disp_ready_raw & ~core_held;
  assign cmt_valid         = cmt_valid_raw & {ROB_SLOTS{~core_held}};
  assign cmt_exc_valid     = cmt_exc_valid_raw & ~core_held;
  assign cmt_uncorrectable = uncorrectable & ~core_held;
  assign ld_fwd_valid      = ld_fwd_valid_raw & {LD_PIPES{~core_held}};
  assign ld_fwd_hit        = ld_fwd_hit_raw & {LD_PIPES{~core_held}};
  assign ld_fwd_replay     = ld_fwd_replay_raw & {LD_PIPES{~core_held}};
  assign st_drain_valid    = st_drain_valid_raw & {ST_PIPES{~core_held}};

  // The pin raises pwr_sw_ack and closes the partition's clamps together,
  // ahead of power_ctl's own isolated step, which the synchronized reset
  // reaches two edges later with the same two outputs.
  assign pwr_sw_ack = power_ack | core_held;

  // The request synchronizer comes out of reset high, which reads as a
  // request to stay isolated until the chip's level has been sampled.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_pwr_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_sync_n),
    .data_in  (pwr_sw_req),
    .data_out (power_request)
  );

  logic bist_start;
  logic bist_busy;
  logic bist_done;
  logic bist_hold;

  power_ctl u_power_ctl (
    .clk            (core_clk),
    .rst            (core_rst),
    .power_request  (power_request),
    .pwr_sw_ack     (power_ack),
    .upper_idle     (upper_idle),
    .upper_alloc_ok (upper_alloc_ok),
    .iso_open       (iso_open),
    .upper_rst      (upper_rst),
    .upper_clk_en   (upper_clk_en),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy),
    .power_busy     (power_busy)
  );

  clock_gate u_upper_clock_gate (
    .clk       (core_clk),
    .enable    (upper_clk_en),
    .test_mode (test_mode),
    .gated_clk (upper_clk)
  );

  // ==========================================================================
  // BIST bus
  // ==========================================================================
  logic        bist_active;
  logic        bist_write;
  logic        bist_read;
  logic [6:0]  bist_addr;
  logic        bist_data;
  logic        bist_compare;
  logic        bist_expect;
  logic        bist_clear;
  logic [23:0] macro_fail;
  logic [23:0] bist_fail;
  logic [23:0] bist_not_run;

  // ==========================================================================
  // ROB
  // ==========================================================================
  logic                   disp_fire;
  logic                   lsq_room;
  logic                   lsq_empty;
  logic                   log_ready;
  logic                   flush;
  logic [ROB_ENTRIES-1:0] rob_disable;
  logic                   rob_disable_changed;
  logic                   free_valid;
  logic [ROW_W-1:0]       free_row;
  logic                   rob_empty;

  logic                           alloc_a_valid;
  logic [ROW_W-1:0]               alloc_a_row;
  logic [ROB_SLOTS-1:0]           alloc_a_slots;
  logic [ROB_SLOTS-1:0]           alloc_a_exc;
  logic                           alloc_b_valid;
  logic [ROW_W-1:0]               alloc_b_row;
  logic [ROB_SLOTS-1:0]           alloc_b_slots;
  logic [ROB_SLOTS-1:0]           alloc_b_exc;
  logic                           pl_wr_valid;
  logic [ROW_W-1:0]               pl_wr_row;
  logic [ROB_SLOTS*PAYLOAD_W-1:0] pl_wr_data;
  logic [PC_W-1:0]                pl_wr_pc;
  logic [ROB_ROWS-1:0]            row_busy;
  logic [ROB_ROWS-1:0]            row_written;
  logic [ROW_W-1:0]               tail_row;
  logic                           wrap_half;
  logic                           pointer_reset;

  logic                    inject_armed;
  logic [RECORD_IDX_W-1:0] inject_record;
  logic [5:0]              inject_bit;
  logic                    inject_sticky;
  logic [2:0]              inject_done;

  rob_dispatch u_dispatch (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .disp_valid          (disp_valid_masked),
    .disp_ready          (disp_ready_raw),
    .disp_pc             (disp_pc),
    .disp_uop_valid      (disp_uop_valid),
    .disp_dst_tag        (disp_dst_tag),
    .disp_prev_tag       (disp_prev_tag),
    .disp_arch_dst       (disp_arch_dst),
    .disp_has_dst        (disp_has_dst),
    .disp_next_offset    (disp_next_offset),
    .disp_exc_code       (disp_exc_code),
    .disp_rob_idx        (disp_rob_idx),
    .disp_fire           (disp_fire),
    .cmt_flush_done      (cmt_flush_done),
    .lsq_room            (lsq_room),
    .log_ready           (log_ready),
    .bist_hold           (bist_hold),
    .upper_alloc_ok      (upper_alloc_ok),
    .flush               (flush),
    .rob_disable         (rob_disable),
    .rob_disable_changed (rob_disable_changed),
    .free_valid          (free_valid),
    .free_row            (free_row),
    .alloc_a_valid       (alloc_a_valid),
    .alloc_a_row         (alloc_a_row),
    .alloc_a_slots       (alloc_a_slots),
    .alloc_a_exc         (alloc_a_exc),
    .alloc_b_valid       (alloc_b_valid),
    .alloc_b_row         (alloc_b_row),
    .alloc_b_slots       (alloc_b_slots),
    .alloc_b_exc         (alloc_b_exc),
    .pl_wr_valid         (pl_wr_valid),
    .pl_wr_row           (pl_wr_row),
    .pl_wr_data          (pl_wr_data),
    .pl_wr_pc            (pl_wr_pc),
    .row_busy            (row_busy),
    .row_written         (row_written),
    .tail_row            (tail_row),
    .wrap_half           (wrap_half),
    .pointer_reset       (pointer_reset),
    .rob_empty           (rob_empty),
    .upper_idle          (upper_idle),
    .inject_armed        (inject_armed),
    .inject_record       (inject_record),
    .inject_bit          (inject_bit),
    .inject_sticky       (inject_sticky),
    .inject_done         (inject_done[0])
  );

  // Set ports
  logic [ST_PIPES-1:0]                      st_cmp_valid;
  logic [ST_PIPES*ROB_IDX_W-1:0]            st_cmp_rob_idx;
  logic [ST_PIPES-1:0]                      ord_valid;
  logic [ST_PIPES*ROB_IDX_W-1:0]            ord_rob_idx;
  logic                                     lsq_fault_valid;
  logic [ROB_IDX_W-1:0]                     lsq_fault_rob_idx;
  logic [RECORD_IDX_W-1:0]                  lsq_fault_record;
  logic [WB_PORTS-1:0]                      set_wb_valid;
  logic [WB_PORTS*ROB_IDX_W-1:0]            set_wb_idx;
  logic [WB_PORTS-1:0]                      set_wb_exc;
  logic [LD_PIPES+ST_PIPES-1:0]             set_done_valid;
  logic [(LD_PIPES+ST_PIPES)*ROB_IDX_W-1:0] set_done_idx;
  logic [ST_PIPES:0]                        set_mark_valid;
  logic [(ST_PIPES+1)*ROB_IDX_W-1:0]        set_mark_idx;

  // Head row and exception location
  logic [ROW_W-1:0]        head_row;
  logic [LOWER_ROWS-1:0]   head_row_hot;
  logic [LOWER_ROWS-1:0]   head_row_hot_lower;
  logic [ROB_SLOTS-1:0]    head_retired;
  logic [ROB_SLOTS-1:0]    lo_head_valid;
  logic [ROB_SLOTS-1:0]    lo_head_complete;
  logic [ROB_SLOTS-1:0]    lo_head_exc;
  logic                    elr_valid;
  logic [ROB_IDX_W-1:0]    elr_idx;
  logic [EXC_W-1:0]        elr_code;
  logic [RECORD_IDX_W-1:0] elr_record;
  logic [PC_W-1:0]         head_pc;

  rob_status u_status (
    .clk               (core_clk),
    .rst               (core_rst),
    .wb_valid          (wb_valid_masked),
    .wb_rob_idx        (wb_rob_idx),
    .wb_exc            (wb_exc),
    .wb_exc_code       (wb_exc_code),
    .ld_done_valid     (ld_done_valid_masked),
    .ld_done_rob_idx   (ld_done_rob_idx),
    .st_cmp_valid      (st_cmp_valid),
    .st_cmp_rob_idx    (st_cmp_rob_idx),
    .ord_valid         (ord_valid),
    .ord_rob_idx       (ord_rob_idx),
    .lsq_fault_valid   (lsq_fault_valid),
    .lsq_fault_rob_idx (lsq_fault_rob_idx),
    .lsq_fault_record  (lsq_fault_record),
    .set_wb_valid      (set_wb_valid),
    .set_wb_idx        (set_wb_idx),
    .set_wb_exc        (set_wb_exc),
    .set_done_valid    (set_done_valid),
    .set_done_idx      (set_done_idx),
    .set_mark_valid    (set_mark_valid),
    .set_mark_idx      (set_mark_idx),
    .alloc_a_valid     (alloc_a_valid),
    .alloc_a_row       (alloc_a_row),
    .alloc_a_slots     (alloc_a_slots),
    .alloc_a_exc       (alloc_a_exc),
    .alloc_b_valid     (alloc_b_valid),
    .alloc_b_row       (alloc_b_row),
    .alloc_b_slots     (alloc_b_slots),
    .alloc_b_exc       (alloc_b_exc),
    .flush             (flush),
    .row_busy          (row_busy),
    .head_row          (head_row),
    .head_row_hot      (head_row_hot_lower),
    .head_retired      (head_retired),
    .free_valid        (free_valid),
    .free_row          (free_row),
    .head_valid        (lo_head_valid),
    .head_complete     (lo_head_complete),
    .head_exc          (lo_head_exc),
    .elr_valid         (elr_valid),
    .elr_idx           (elr_idx),
    .elr_code          (elr_code),
    .elr_record        (elr_record)
  );

  // Disable requests from the fault log
  logic                    dis_set_valid;
  logic                    dis_clear_valid;
  logic [RECORD_IDX_W-1:0] dis_record;
  logic                    reg_dis_write;
  logic [4:0]              reg_dis_word;
  logic [31:0]             reg_dis_data;

  rob_row_pc u_row_pc (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .test_mode           (test_mode),
    .pl_wr_valid         (pl_wr_valid),
    .pl_wr_row           (pl_wr_row),
    .pl_wr_pc            (pl_wr_pc),
    .head_row            (head_row),
    .head_pc             (head_pc),
    .dis_set_valid       (dis_set_valid),
    .dis_clear_valid     (dis_clear_valid),
    .dis_record          (dis_record),
    .reg_dis_write       (reg_dis_write),
    .reg_dis_word        (reg_dis_word),
    .reg_dis_data        (reg_dis_data),
    .rob_disable         (rob_disable),
    .rob_disable_changed (rob_disable_changed)
  );

  // Partition outputs after the clamps
  logic [ROB_SLOTS-1:0]           up_head_valid;
  logic [ROB_SLOTS-1:0]           up_head_complete;
  logic [ROB_SLOTS-1:0]           up_head_exc;
  logic [ROB_SLOTS*PAYLOAD_W-1:0] up_pl_rd_data;
  logic [ROW_W-1:0]               pl_rd_row;

  logic                    fault_req;
  logic [RECORD_IDX_W-1:0] fault_record;
  logic                    fault_ack;
  logic [1:0]              fault_class;
  logic                    commit_valid;
  logic [ROW_W-1:0]        commit_row;
  logic [ROB_SLOTS-1:0]    commit_mask;
  logic                    lsq_fault_pending;
  logic                    retire_hold;

  // The last stage of an entry fault is the status set register
  assign retire_hold = lsq_fault_pending | set_mark_valid[ST_PIPES];

  rob_commit u_commit (
    .clk                (core_clk),
    .rst                (core_rst),
    .head_row           (head_row),
    .head_row_hot       (head_row_hot),
    .head_row_hot_lower (head_row_hot_lower),
    .head_retired       (head_retired),
    .lo_head_valid      (lo_head_valid),
    .lo_head_complete   (lo_head_complete),
    .lo_head_exc        (lo_head_exc),
    .up_head_valid      (up_head_valid),
    .up_head_complete   (up_head_complete),
    .up_head_exc        (up_head_exc),
    .row_busy           (row_busy),
    .row_written        (row_written),
    .tail_row           (tail_row),
    .wrap_half          (wrap_half),
    .pointer_reset      (pointer_reset),
    .retire_hold        (retire_hold),
    .pl_wr_valid        (pl_wr_valid),
    .pl_wr_row          (pl_wr_row),
    .pl_wr_data         (pl_wr_data),
    .pl_rd_row          (pl_rd_row),
    .up_pl_rd_data      (up_pl_rd_data),
    .head_pc            (head_pc),
    .elr_valid          (elr_valid),
    .elr_idx            (elr_idx),
    .elr_code           (elr_code),
    .elr_record         (elr_record),
    .fault_req          (fault_req),
    .fault_record       (fault_record),
    .fault_ack          (fault_ack),
    .fault_class        (fault_class),
    .cmt_valid          (cmt_valid_raw),
    .cmt_row            (cmt_row),
    .cmt_dst_tag        (cmt_dst_tag),
    .cmt_prev_tag       (cmt_prev_tag),
    .cmt_arch_dst       (cmt_arch_dst),
    .cmt_has_dst        (cmt_has_dst),
    .cmt_exc_valid      (cmt_exc_valid_raw),
    .cmt_exc_code       (cmt_exc_code),
    .cmt_exc_rob_idx    (cmt_exc_rob_idx),
    .cmt_exc_record     (cmt_exc_record),
    .cmt_exc_class      (cmt_exc_class),
    .cmt_restart_pc     (cmt_restart_pc),
    .commit_valid       (commit_valid),
    .commit_row         (commit_row),
    .commit_mask        (commit_mask),
    .flush              (flush),
    .free_valid         (free_valid),
    .free_row           (free_row),
    .bist_active        (bist_active),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_compare       (bist_compare),
    .bist_expect        (bist_expect),
    .bist_clear         (bist_clear),
    .bist_fail          (macro_fail[7:0])
  );

  // ==========================================================================
  // Switched partition and its clamps
  // ==========================================================================
  localparam int CLAMP_W = 4 * ROB_SLOTS + ROB_SLOTS * PAYLOAD_W;

  logic [ROB_SLOTS-1:0]           upper_head_valid;
  logic [ROB_SLOTS-1:0]           upper_head_complete;
  logic [ROB_SLOTS-1:0]           upper_head_exc;
  logic [ROB_SLOTS*PAYLOAD_W-1:0] upper_pl_rd_data;
  logic [ROB_SLOTS-1:0]           upper_bist_fail;
  logic [UPPER_SCAN_CHAINS-1:0]   upper_scan_out;
  logic [CLAMP_W-1:0]             upper_out;
  logic [CLAMP_W-1:0]             upper_out_clamped;
  // The power intent names both enables as isolation signals, so they keep
  // their names through synthesis and layout.
  (* keep *) logic                clamp_open;
  (* keep *) logic                scan_clamp_open;

  rob_upper u_upper (
    .clk            (upper_clk),
    .rst            (upper_rst),
    .alloc_a_valid  (alloc_a_valid),
    .alloc_a_row    (alloc_a_row),
    .alloc_a_slots  (alloc_a_slots),
    .alloc_a_exc    (alloc_a_exc),
    .alloc_b_valid  (alloc_b_valid),
    .alloc_b_row    (alloc_b_row),
    .alloc_b_slots  (alloc_b_slots),
    .alloc_b_exc    (alloc_b_exc),
    .flush          (flush),
    .set_wb_valid   (set_wb_valid),
    .set_wb_idx     (set_wb_idx),
    .set_wb_exc     (set_wb_exc),
    .set_done_valid (set_done_valid),
    .set_done_idx   (set_done_idx),
    .set_mark_valid (set_mark_valid),
    .set_mark_idx   (set_mark_idx),
    .head_row_hot   (head_row_hot),
    .head_valid     (upper_head_valid),
    .head_complete  (upper_head_complete),
    .head_exc       (upper_head_exc),
    .pl_wr_valid    (pl_wr_valid),
    .pl_wr_row      (pl_wr_row),
    .pl_wr_data     (pl_wr_data),
    .pl_rd_row      (pl_rd_row),
    .pl_rd_data     (upper_pl_rd_data),
    .bist_active    (bist_active),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_compare   (bist_compare),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (upper_bist_fail),
    .scan_en        (scan_en),
    .scan_in        (scan_in[UPPER_SCAN_CHAINS-1:0]),
    .scan_out       (upper_scan_out)
  );

  // Every functional output reads 0 while the clamps are closed.
  assign upper_out = {upper_bist_fail, upper_pl_rd_data, upper_head_exc, upper_head_complete, upper_head_valid};

  // The core reset pin closes the clamps at once, together with pwr_sw_ack.
  assign clamp_open = iso_open & ~core_held;

  iso_clamp #(
    .WIDTH (CLAMP_W)
  ) u_iso (
    .data_in    (upper_out),
    .clamp_open (clamp_open),
    .data_out   (upper_out_clamped)
  );

  assign {macro_fail[15:8], up_pl_rd_data, up_head_exc, up_head_complete, up_head_valid} = upper_out_clamped;

  // Clamp enable check
  // The enable's path through the clamps is timed over two cycles. At the
  // first edge after it changes, commit must not select the partition's
  // status (head in rows 32 to 63) or load an upper payload word (a read of
  // a written upper row), and BIST must not be sampling the fail bits.
  // Commit's registers are reset at the edge where a core reset moves the
  // enable, so the check rests while the reset is high and at the edge
  // after one that a reset moved it at, and also while the pin is low: from
  // power-up the synchronizer takes two edges to assert the reset, and the
  // sequencer's registers may move before it does. The pin's own early close
  // of the clamps has a bound of its own in the constraints.
  clamp_enable_settles : assert property (
    @(posedge core_clk) disable iff (core_rst || !core_rst_n)
    $changed(iso_open) && !$past(core_rst) |->
      !head_row[ROW_W-1] && !$past(|row_written[ROB_ROWS-1:LOWER_ROWS]) && !bist_busy
  ) else $error("clamp enable changed while commit or BIST read the partition");

  // The partition's scan outputs also pass while test_mode is high, so its
  // chains shift through the clamps.
  assign scan_clamp_open = clamp_open | test_mode;

  iso_clamp #(
    .WIDTH (UPPER_SCAN_CHAINS)
  ) u_clamp_scan (
    .data_in    (upper_scan_out),
    .clamp_open (scan_clamp_open),
    .data_out   (scan_out[UPPER_SCAN_CHAINS-1:0])
  );

  // The top's chains are stitched by the flow.
  assign scan_out[SCAN_CHAINS-1:UPPER_SCAN_CHAINS] = '0;

  // ==========================================================================
  // Load and store queues
  // ==========================================================================
  logic [ROB_SLOTS-1:0]              accept_load;
  logic [ROB_SLOTS-1:0]              accept_store;
  logic [3:0]                        accept_stores;
  logic [ROB_SLOTS*ROB_IDX_W-1:0]    accept_rob_idx;
  logic [ROB_SLOTS*(LQ_IDX_W+1)-1:0] lq_place_pos;
  logic [ROB_SLOTS*(SQ_IDX_W+1)-1:0] sq_place_pos;
  logic                              lq_room;
  logic                              lq_empty;

  logic [LD_PIPES-1:0]              ld1_valid;
  logic [LD_PIPES*ADDR_W-1:0]       ld1_addr;
  logic [LD_PIPES*MASK_W-1:0]       ld1_mask;
  logic [LD_PIPES*(SQ_IDX_W+1)-1:0] ld1_sq_bound;
  logic [ST_PIPES-1:0]              st1_write;
  logic [ST_PIPES*SQ_IDX_W-1:0]     st1_sq_idx;
  logic [ST_PIPES*ADDR_W-1:0]       st1_addr;
  logic [ST_PIPES*MASK_W-1:0]       st1_mask;
  logic [ST_PIPES*DATA_W-1:0]       st1_data;
  logic [ST_PIPES*(LQ_IDX_W+1)-1:0] st1_lq_bound;
  logic [ST_PIPES*ROB_IDX_W-1:0]    st1_rob_idx;
  logic [ST_PIPES-1:0]              st3_valid;
  logic [ST_PIPES*SQ_IDX_W-1:0]     st3_sq_idx;
  logic [ST_PIPES-1:0]              st3_entry_ok;

  logic                    sq_fault_req;
  logic [ROB_IDX_W-1:0]    sq_fault_rob_idx;
  logic [RECORD_IDX_W-1:0] sq_fault_record;
  logic                    sq_fault_ack;
  logic                    sq_late_fault_req;
  logic [RECORD_IDX_W-1:0] sq_late_fault_record;
  logic                    sq_late_fault_ack;
  logic [95:0]             lq_disable;
  logic [63:0]             sq_disable;

  lsq_load_queue #(
    .LQ_DEPTH (LQ_DEPTH)
  ) u_load_queue (
    .clk               (core_clk),
    .rst               (core_rst),
    .test_mode         (test_mode),
    .disp_fire         (disp_fire),
    .disp_uop_valid    (disp_uop_valid),
    .disp_is_load      (disp_is_load),
    .disp_is_store     (disp_is_store),
    .disp_rob_idx      (disp_rob_idx),
    .lq_offer_idx      (disp_lq_idx),
    .accept_load       (accept_load),
    .accept_store      (accept_store),
    .accept_stores     (accept_stores),
    .accept_rob_idx    (accept_rob_idx),
    .lq_place_pos      (lq_place_pos),
    .sq_place_pos      (sq_place_pos),
    .lq_room           (lq_room),
    .lq_empty          (lq_empty),
    .commit_valid      (commit_valid),
    .commit_row        (commit_row),
    .commit_mask       (commit_mask),
    .flush             (flush),
    .ld_valid          (ld_valid_masked),
    .ld_lq_idx         (ld_lq_idx),
    .ld_addr           (ld_addr),
    .ld_mask           (ld_mask),
    .ld1_valid         (ld1_valid),
    .ld1_addr          (ld1_addr),
    .ld1_mask          (ld1_mask),
    .ld1_sq_bound      (ld1_sq_bound),
    .st1_write         (st1_write),
    .st1_sq_idx        (st1_sq_idx),
    .st1_addr          (st1_addr),
    .st1_mask          (st1_mask),
    .st1_lq_bound      (st1_lq_bound),
    .st1_rob_idx       (st1_rob_idx),
    .st3_valid         (st3_valid),
    .st3_sq_idx        (st3_sq_idx),
    .st3_entry_ok      (st3_entry_ok),
    .st_cmp_valid      (st_cmp_valid),
    .st_cmp_rob_idx    (st_cmp_rob_idx),
    .ord_valid         (ord_valid),
    .ord_rob_idx       (ord_rob_idx),
    .sq_fault_req      (sq_fault_req),
    .sq_fault_rob_idx  (sq_fault_rob_idx),
    .sq_fault_record   (sq_fault_record),
    .sq_fault_ack      (sq_fault_ack),
    .lsq_fault_valid   (lsq_fault_valid),
    .lsq_fault_rob_idx (lsq_fault_rob_idx),
    .lsq_fault_record  (lsq_fault_record),
    .lsq_fault_pending (lsq_fault_pending),
    .reg_dis_write     (reg_dis_write),
    .reg_dis_word      (reg_dis_word),
    .reg_dis_data      (reg_dis_data),
    .dis_set_valid     (dis_set_valid),
    .dis_clear_valid   (dis_clear_valid),
    .dis_record        (dis_record),
    .lq_disable        (lq_disable),
    .inject_armed      (inject_armed),
    .inject_record     (inject_record),
    .inject_bit        (inject_bit),
    .inject_sticky     (inject_sticky),
    .inject_done       (inject_done[1])
  );

  logic [LD_PIPES-1:0]          fwd3_valid;
  logic [LD_PIPES-1:0]          fwd3_hit;
  logic [LD_PIPES-1:0]          fwd3_replay;
  logic [LD_PIPES*SQ_IDX_W-1:0] fwd3_idx;
  logic [LD_PIPES-1:0]          fwd3_pipe;
  logic [LD_PIPES*MASK_W-1:0]   fwd3_mask;
  logic [LD_PIPES*MASK_W-1:0]   fwd3_parity;
  logic [LD_PIPES-1:0]          fwd_err_valid;
  logic [LD_PIPES*SQ_IDX_W-1:0] fwd_err_idx;
  logic [ST_PIPES-1:0]          drain_issue;
  logic [ST_PIPES*SQ_IDX_W-1:0] drain_idx;
  logic [ST_PIPES-1:0]          drain_pipe;
  logic [ST_PIPES*MASK_W-1:0]   drain1_parity;
  logic [ST_PIPES-1:0]          drain1_data_err;
  logic [ST_PIPES-1:0]          drain_load;

  lsq_store_queue #(
    .LQ_DEPTH (LQ_DEPTH)
  ) u_store_queue (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .test_mode            (test_mode),
    .sq_offer_idx         (disp_sq_idx),
    .accept_load          (accept_load),
    .accept_store         (accept_store),
    .accept_stores        (accept_stores),
    .accept_rob_idx       (accept_rob_idx),
    .lq_place_pos         (lq_place_pos),
    .sq_place_pos         (sq_place_pos),
    .lq_room              (lq_room),
    .lq_empty             (lq_empty),
    .lsq_room             (lsq_room),
    .lsq_empty            (lsq_empty),
    .commit_valid         (commit_valid),
    .commit_row           (commit_row),
    .commit_mask          (commit_mask),
    .flush                (flush),
    .st_valid             (st_valid_masked),
    .st_sq_idx            (st_sq_idx),
    .st_addr              (st_addr),
    .st_mask              (st_mask),
    .st_data              (st_data),
    .st1_write            (st1_write),
    .st1_sq_idx           (st1_sq_idx),
    .st1_addr             (st1_addr),
    .st1_mask             (st1_mask),
    .st1_data             (st1_data),
    .st1_lq_bound         (st1_lq_bound),
    .st1_rob_idx          (st1_rob_idx),
    .st3_valid            (st3_valid),
    .st3_sq_idx           (st3_sq_idx),
    .st3_entry_ok         (st3_entry_ok),
    .ld1_valid            (ld1_valid),
    .ld1_addr             (ld1_addr),
    .ld1_mask             (ld1_mask),
    .ld1_sq_bound         (ld1_sq_bound),
    .fwd3_valid           (fwd3_valid),
    .fwd3_hit             (fwd3_hit),
    .fwd3_replay          (fwd3_replay),
    .fwd3_idx             (fwd3_idx),
    .fwd3_pipe            (fwd3_pipe),
    .fwd3_mask            (fwd3_mask),
    .fwd3_parity          (fwd3_parity),
    .fwd_err_valid        (fwd_err_valid),
    .fwd_err_idx          (fwd_err_idx),
    .drain_issue          (drain_issue),
    .drain_idx            (drain_idx),
    .drain_pipe           (drain_pipe),
    .drain1_parity        (drain1_parity),
    .drain1_data_err      (drain1_data_err),
    .drain_load           (drain_load),
    .st_drain_valid       (st_drain_valid_raw),
    .st_drain_addr        (st_drain_addr),
    .st_drain_mask        (st_drain_mask),
    .st_drain_ready       (st_drain_ready),
    .sq_fault_req         (sq_fault_req),
    .sq_fault_rob_idx     (sq_fault_rob_idx),
    .sq_fault_record      (sq_fault_record),
    .sq_fault_ack         (sq_fault_ack),
    .sq_late_fault_req    (sq_late_fault_req),
    .sq_late_fault_record (sq_late_fault_record),
    .sq_late_fault_ack    (sq_late_fault_ack),
    .sq_uncorrectable     (uncorrectable),
    .reg_dis_write        (reg_dis_write),
    .reg_dis_word         (reg_dis_word),
    .reg_dis_data         (reg_dis_data),
    .dis_set_valid        (dis_set_valid),
    .dis_clear_valid      (dis_clear_valid),
    .dis_record           (dis_record),
    .sq_disable           (sq_disable),
    .inject_armed         (inject_armed),
    .inject_record        (inject_record),
    .inject_bit           (inject_bit),
    .inject_sticky        (inject_sticky),
    .inject_done          (inject_done[2])
  );

  lsq_store_data #(
    .LQ_DEPTH (LQ_DEPTH)
  ) u_store_data (
    .clk             (core_clk),
    .rst             (core_rst),
    .st1_write       (st1_write),
    .st1_sq_idx      (st1_sq_idx),
    .st1_data        (st1_data),
    .fwd3_valid      (fwd3_valid),
    .fwd3_hit        (fwd3_hit),
    .fwd3_replay     (fwd3_replay),
    .fwd3_idx        (fwd3_idx),
    .fwd3_pipe       (fwd3_pipe),
    .fwd3_mask       (fwd3_mask),
    .fwd3_parity     (fwd3_parity),
    .fwd_err_valid   (fwd_err_valid),
    .fwd_err_idx     (fwd_err_idx),
    .ld_fwd_valid    (ld_fwd_valid_raw),
    .ld_fwd_hit      (ld_fwd_hit_raw),
    .ld_fwd_replay   (ld_fwd_replay_raw),
    .ld_fwd_data     (ld_fwd_data),
    .drain_issue     (drain_issue),
    .drain_idx       (drain_idx),
    .drain_pipe      (drain_pipe),
    .drain1_parity   (drain1_parity),
    .drain1_data_err (drain1_data_err),
    .drain_load      (drain_load),
    .st_drain_data   (st_drain_data),
    .bist_active     (bist_active),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_compare    (bist_compare),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (macro_fail[21:16])
  );

  // ==========================================================================
  // Fault log, registers and BIST
  // ==========================================================================
  logic [STAMP_W-1:0]      window;
  logic [COUNT_W-1:0]      threshold;
  logic [STAMP_W-1:0]      sweep_period;
  logic [15:0]             tick_div;
  logic                    last_fault_valid;
  logic [RECORD_IDX_W-1:0] last_fault_record;
  logic [1:0]              last_fault_class;
  logic [31:0]             fault_count;
  logic [STAMP_W-1:0]      timestamp;
  logic                    log_idle;

  fault_log u_fault_log (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .fault_req            (fault_req),
    .fault_record         (fault_record),
    .fault_ack            (fault_ack),
    .fault_class          (fault_class),
    .sq_late_fault_req    (sq_late_fault_req),
    .sq_late_fault_record (sq_late_fault_record),
    .sq_late_fault_ack    (sq_late_fault_ack),
    .dis_set_valid        (dis_set_valid),
    .dis_clear_valid      (dis_clear_valid),
    .dis_record           (dis_record),
    .log_ready            (log_ready),
    .log_idle             (log_idle),
    .bist_hold            (bist_hold),
    .window               (window),
    .threshold            (threshold),
    .sweep_period         (sweep_period),
    .tick_div             (tick_div),
    .last_fault_valid     (last_fault_valid),
    .last_fault_record    (last_fault_record),
    .last_fault_class     (last_fault_class),
    .fault_count          (fault_count),
    .timestamp            (timestamp),
    .bist_active          (bist_active),
    .bist_write           (bist_write),
    .bist_read            (bist_read),
    .bist_addr            (bist_addr),
    .bist_data            (bist_data),
    .bist_compare         (bist_compare),
    .bist_expect          (bist_expect),
    .bist_clear           (bist_clear),
    .bist_fail            (macro_fail[23:22])
  );

  ctl_regs u_ctl_regs (
    .ctl_clk           (ctl_clk),
    .ctl_rst           (ctl_rst),
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .ctl_rst_n         (ctl_rst_n),
    .core_rst_n        (core_rst_n),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .window            (window),
    .threshold         (threshold),
    .sweep_period      (sweep_period),
    .tick_div          (tick_div),
    .last_fault_valid  (last_fault_valid),
    .last_fault_record (last_fault_record),
    .last_fault_class  (last_fault_class),
    .fault_count       (fault_count),
    .timestamp         (timestamp),
    .log_ready         (log_ready),
    .iso_open          (iso_open),
    .power_busy        (power_busy),
    .uncorrectable     (uncorrectable),
    .bist_start        (bist_start),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_not_run      (bist_not_run),
    .rob_disable       (rob_disable),
    .lq_disable        (lq_disable),
    .sq_disable        (sq_disable),
    .reg_dis_write     (reg_dis_write),
    .reg_dis_word      (reg_dis_word),
    .reg_dis_data      (reg_dis_data),
    .inject_armed      (inject_armed),
    .inject_record     (inject_record),
    .inject_bit        (inject_bit),
    .inject_sticky     (inject_sticky),
    .inject_done       (inject_done)
  );

  mbist u_mbist (
    .clk          (core_clk),
    .rst          (core_rst),
    .bist_start   (bist_start),
    .bist_busy    (bist_busy),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .bist_not_run (bist_not_run),
    .rob_empty    (rob_empty),
    .lsq_empty    (lsq_empty),
    .log_ready    (log_ready),
    .log_idle     (log_idle),
    .power_busy   (power_busy),
    .upper_on     (iso_open),
    .bist_hold    (bist_hold),
    .bist_active  (bist_active),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .macro_fail   (macro_fail)
  );

endmodule
