// ============================================================================
// power_off_monitor.sv   Partition outputs unknown while VDD_SW is off
// ============================================================================
module power_off_monitor;
  timeunit 1ns;
  timeprecision 1ps;

  `include "state.svh"

  // --------------------------------------------------------------------------
  // Design pins seen through the bench
  // --------------------------------------------------------------------------
  wire        core_clk      = shehnai_rob_tb.core_clk;
  wire        ctl_clk       = shehnai_rob_tb.ctl_clk;
  wire        core_rst_n    = shehnai_rob_tb.core_rst_n;
  wire        ctl_rst_n     = shehnai_rob_tb.ctl_rst_n;
  wire        pwr_sw_ack    = shehnai_rob_tb.dut.pwr_sw_ack;
  wire        pwr_sw_req    = shehnai_rob_tb.pwr_sw_req;
  wire        test_mode     = shehnai_rob_tb.test_mode;
  wire [5:0]  upper_scan    = shehnai_rob_tb.dut.scan_out[5:0];
  wire [7:0]  cmt_valid     = shehnai_rob_tb.dut.cmt_valid;
  wire        cmt_exc_valid = shehnai_rob_tb.dut.cmt_exc_valid;

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  int  cycles;
  int  forced_cycles;
  int  off_windows;
  int  power_losses;
  int  half_commits;
  int  half_exceptions;
  int  bad_cycles;
  int  min_commits;
  bit  forcing;
  bit  checking;
  bit  core_reset_seen;
  bit  ctl_reset_seen;

  // --------------------------------------------------------------------------
  // Start from a random always-on state
  // --------------------------------------------------------------------------
  // Registers without a reset would read X until first written, which would
  // hide the unknowns that the check looks for. The kit's flops start from
  // random values in the simulator. Once the reset has acted at an edge of
  // each clock, every RTL register still unknown takes a random value, as it
  // would at power-on. The register files are filled once the registers that
  // drive their enables are known. A register file read at the edge of its
  // own write returns X, which random enables and addresses can do before
  // the reset, so the checks start three cycles later, still in reset.
  initial begin
    cycles          = 0;
    forced_cycles   = 0;
    off_windows     = 0;
    power_losses    = 0;
    half_commits    = 0;
    half_exceptions = 0;
    bad_cycles      = 0;
    forcing         = 0;
    checking        = 0;
    if (!$value$plusargs("min_half_commits=%d", min_commits))
      min_commits = 1000;
    seed_macros();
    wait (core_reset_seen && ctl_reset_seen);
    @(negedge core_clk);
    seed_unknown_flops();
    repeat (2) @(posedge core_clk);
    @(negedge core_clk);
    seed_release();
    seed_macros();
    repeat (3) @(negedge core_clk);
    if (core_rst_n !== 1'b0)
      $error("XPROP: the core reset ended before the random start was loaded");
    checking = 1;
  end

  // --------------------------------------------------------------------------
  // Partition off
  // --------------------------------------------------------------------------
  // The chip may cut VDD_SW once pwr_sw_ack has risen with the request high,
  // and restores it before lowering the request. In that time every flop of
  // the partition loses its state, its register files come back with
  // arbitrary contents, and every output it drives is unknown.
  always @(posedge pwr_sw_ack)
    if (pwr_sw_req === 1'b1 && !forcing) begin
      upper_lose_state();
      upper_force_x();
      forcing = 1;
      power_losses++;
    end

  always @(negedge pwr_sw_req)
    if (forcing) begin
      upper_release();
      forcing = 0;
      off_windows++;
    end

  always @(posedge core_clk)
    if (core_rst_n === 1'b0)
      core_reset_seen = 1;

  always @(posedge ctl_clk)
    if (ctl_rst_n === 1'b0)
      ctl_reset_seen = 1;

  // --------------------------------------------------------------------------
  // Checks every cycle
  // --------------------------------------------------------------------------
  always @(negedge core_clk) begin
    if (checking)
      check_cycle();
  end

  task automatic check_cycle();
    int aon;
    int enables;
    int leaks;
    int known;
    cycles++;

    if (forcing) begin
      forced_cycles++;
      known = clamp_inputs_known();
      if (known != 0) begin
        $error("XPROP: %0d clamp inputs are known while the partition is forced to X", known);
        bad_cycles++;
      end
      if (pwr_sw_ack === 1'b1) begin
        half_commits += $countones(cmt_valid);
        half_exceptions += (cmt_exc_valid === 1'b1);
      end
    end

    aon = aon_unknown(8);
    if (aon != 0) begin
      $error("XPROP: %0d always-on state items unknown at %0t (partition %s)", aon, $time,
             forcing ? "forced to X" : "running");
      bad_cycles++;
    end

    enables = clamp_enable_unknown(8);
    if (enables != 0) begin
      $error("XPROP: %0d clamp enables unknown at %0t", enables, $time);
      bad_cycles++;
    end

    enables = clamp_enable_mismatch(8);
    if (enables != 0) begin
      $error("XPROP: %0d clamps see another enable than the rest at %0t", enables, $time);
      bad_cycles++;
    end

    leaks = clamp_leaks(8);
    if (leaks != 0) begin
      $error("XPROP: %0d closed clamps pass a value other than 0 at %0t", leaks, $time);
      bad_cycles++;
    end

    // Judged from the pins, not from the clamp enable, so that an enable
    // left open by its own logic is seen too.
    if (forcing && test_mode === 1'b0 && upper_scan !== 6'b0) begin
      $error("XPROP: scan_out[5:0] reads %b at %0t while VDD_SW may be off and test_mode is low", upper_scan,
             $time);
      bad_cycles++;
    end

    if (outputs_unknown() != 0) begin
      $error("XPROP: a top-level output is unknown at %0t", $time);
      bad_cycles++;
    end

    if (bad_cycles >= 4) begin
      $display("XPROP FAIL: stopped after %0d failing cycles", bad_cycles);
      $finish;
    end
  endtask

  // --------------------------------------------------------------------------
  // Top-level outputs
  // --------------------------------------------------------------------------
  `define GATE_ALL_OUTPUTS(action) \
    `action(disp_ready) `action(disp_rob_idx) `action(disp_lq_idx) `action(disp_sq_idx) \
    `action(cmt_valid) `action(cmt_row) `action(cmt_dst_tag) `action(cmt_prev_tag) \
    `action(cmt_arch_dst) `action(cmt_has_dst) `action(cmt_exc_valid) `action(cmt_exc_code) \
    `action(cmt_exc_rob_idx) `action(cmt_exc_record) `action(cmt_exc_class) \
    `action(cmt_restart_pc) `action(cmt_uncorrectable) `action(ld_fwd_valid) `action(ld_fwd_hit) \
    `action(ld_fwd_replay) `action(ld_fwd_data) `action(st_drain_valid) `action(st_drain_addr) \
    `action(st_drain_mask) `action(st_drain_data) `action(axi_awready) `action(axi_wready) \
    `action(axi_bvalid) `action(axi_bresp) `action(axi_arready) `action(axi_rvalid) \
    `action(axi_rdata) `action(axi_rresp) `action(pwr_sw_ack) `action(scan_out)

  `define GATE_OUTPUT(name) \
    if ($isunknown(`"name`" == "scan_out" ? shehnai_rob_tb.dut.scan_out[39:6] : shehnai_rob_tb.dut.name)) begin \
      found++; \
      $display("  unknown output: %s = %b", `"name`", shehnai_rob_tb.dut.name); \
    end

  // The partition's own scan outputs show its last chain flops whenever
  // their clamps are open. Those flops have no reset, so they are judged
  // only while the clamps hold them at 0.
  function automatic int outputs_unknown();
    int found;
    found = 0;
    `GATE_ALL_OUTPUTS(GATE_OUTPUT)
    return found;
  endfunction

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  final begin
    $display("FIGURE xprop_cycles %0d", cycles);
    $display("FIGURE xprop_forced_cycles %0d", forced_cycles);
    $display("FIGURE xprop_off_windows %0d", off_windows);
    $display("FIGURE xprop_power_losses %0d", power_losses);
    $display("FIGURE xprop_half_window_commits %0d", half_commits);
    $display("FIGURE xprop_half_window_exceptions %0d", half_exceptions);
    $display("FIGURE xprop_aon_items %0d", AON_ITEMS);
    if (bad_cycles != 0)
      $display("XPROP FAIL: %0d cycles with unknowns", bad_cycles);
    else if (off_windows == 0 || forced_cycles == 0)
      $display("XPROP FAIL: the partition was never powered off and on again");
    else if (half_commits < min_commits)
      $display("XPROP FAIL: %0d micro-ops committed in the half window, %0d needed", half_commits,
               min_commits);
    else
      $display("XPROP PASS");
  end

endmodule
