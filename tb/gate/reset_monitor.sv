// ============================================================================
// reset_monitor.sv   Control outputs known after reset from an X start
// ============================================================================
module reset_monitor;
  timeunit 1ns;
  timeprecision 1ps;

  `include "state.svh"

  wire core_clk   = shehnai_rob_tb.core_clk;
  wire ctl_clk    = shehnai_rob_tb.ctl_clk;
  wire core_rst_n = shehnai_rob_tb.core_rst_n;
  wire ctl_rst_n  = shehnai_rob_tb.ctl_rst_n;

  // --------------------------------------------------------------------------
  // Reset seen at an edge of each clock
  // --------------------------------------------------------------------------
  // The pins mask the control outputs and the clamp enables from their
  // assertion, and the synchronizers assert the reset two edges later, so
  // through the first three edges these outputs are known from the masks
  // alone. From the falling edge of core_clk after the first edge under
  // reset, every control output must be known for the rest of the run,
  // later resets in mid-traffic included.
  bit core_reset_seen;
  bit ctl_reset_seen;
  int cycles;
  int bad_cycles;
  int core_resets;
  int ctl_resets;

  always @(posedge core_clk)
    if (core_rst_n === 1'b0)
      core_reset_seen = 1;

  always @(posedge ctl_clk)
    if (ctl_rst_n === 1'b0)
      ctl_reset_seen = 1;

  always @(negedge core_rst_n)
    core_resets++;

  // --------------------------------------------------------------------------
  // Disable bits and fault records
  // --------------------------------------------------------------------------
  // Once disp_ready has risen after a core reset the fault log has written
  // every record word, so each disable bit and record word is known until
  // the next core reset.
  bit cleared;
  int record_cycles;

  always @(negedge core_clk) begin
    int unknown;
    if (core_rst_n !== 1'b1)
      cleared = 0;
    else if (shehnai_rob_tb.dut.disp_ready === 1'b1)
      cleared = 1;
    if (cleared) begin
      record_cycles++;
      unknown = records_unknown(8);
      if (unknown != 0) begin
        $error("RESETX: %0d disable bits or fault record words unknown at %0t", unknown, $time);
        note_bad();
      end
    end
  end

  always @(negedge ctl_rst_n)
    ctl_resets++;

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------
  `define GATE_CONTROL(name) \
    if ($isunknown(shehnai_rob_tb.dut.name)) begin \
      found++; \
      $display("  unknown control output: %s = %b", `"name`", shehnai_rob_tb.dut.name); \
    end

  function automatic int controls_unknown();
    int found;
    found = 0;
    `GATE_CONTROL(disp_ready)
    `GATE_CONTROL(cmt_valid)
    `GATE_CONTROL(cmt_exc_valid)
    `GATE_CONTROL(cmt_uncorrectable)
    `GATE_CONTROL(ld_fwd_valid)
    `GATE_CONTROL(ld_fwd_hit)
    `GATE_CONTROL(ld_fwd_replay)
    `GATE_CONTROL(st_drain_valid)
    `GATE_CONTROL(pwr_sw_ack)
    `GATE_CONTROL(axi_awready)
    `GATE_CONTROL(axi_wready)
    `GATE_CONTROL(axi_bvalid)
    `GATE_CONTROL(axi_arready)
    `GATE_CONTROL(axi_rvalid)
    if (shehnai_rob_tb.dut.axi_bvalid === 1'b1)
      `GATE_CONTROL(axi_bresp)
    if (shehnai_rob_tb.dut.axi_rvalid === 1'b1)
      `GATE_CONTROL(axi_rresp)
    if ($isunknown(gate_iso_open) || $isunknown(gate_scan_clamp_open)) begin
      found++;
      $display("  unknown clamp enable: %b %b", gate_iso_open, gate_scan_clamp_open);
    end
    return found;
  endfunction

  always @(negedge core_clk) begin
    int outputs;
    int enables;
    int status;
    if (core_reset_seen && ctl_reset_seen) begin
      cycles++;
      outputs = controls_unknown();
      enables = clamp_enable_unknown(8);
      status = clamped_status_unknown(8);
      if (outputs + enables + status != 0) begin
        $error("RESETX: %0d control outputs, %0d clamp enables and %0d clamped status bits unknown at %0t",
               outputs, enables, status, $time);
        note_bad();
      end
    end
  end

  task automatic note_bad();
    bad_cycles++;
    if (bad_cycles >= 4) begin
      $display("RESETX FAIL: stopped after %0d failing checks", bad_cycles);
      $finish;
    end
  endtask

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  final begin
    $display("FIGURE resetx_cycles %0d", cycles);
    $display("FIGURE resetx_core_resets %0d", core_resets);
    $display("FIGURE resetx_ctl_resets %0d", ctl_resets);
    $display("FIGURE resetx_record_cycles %0d", record_cycles);
    $display("FIGURE resetx_record_items %0d", RECORD_ITEMS);
    if (bad_cycles != 0)
      $display("RESETX FAIL: %0d cycles with unknown control outputs or records", bad_cycles);
    else if (cycles == 0 || record_cycles == 0)
      $display("RESETX FAIL: no reset or no fault log clear was seen");
    else
      $display("RESETX PASS");
  end

endmodule
