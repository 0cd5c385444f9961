// ============================================================================
// shehnai_rob_tb_faults.svh   Rail cuts and faulty register files
// ============================================================================

  // ==========================================================================
  // Switched rail
  // ==========================================================================
  // The chip may cut VDD_SW while pwr_sw_req and pwr_sw_ack are both high.
  // For that time the partition's register files lose their words and drive
  // new noise every cycle (shehnai_rob_tb_faults_pkg). The clamps must hold
  // every partition output at 0, so the scan outputs of chains 0 to 5 read 0
  // while test_mode is low.
  bit rail_off_q  = 1'b0;
  bit rail_judged = 1'b0;
  int rail_cycles = 0;

  always @(posedge core_clk)
    if (core_rst_n === 1'b0)
      rail_judged = 1'b1;

  always @(negedge core_clk) begin
    bit off;
    off = pwr_sw_req === 1'b1 && pwr_sw_ack === 1'b1;
    if (off && !rail_off_q)
      shehnai_rob_tb_faults_pkg::rail_cuts++;
    if (rail_judged && !off && rail_off_q && pwr_sw_req === 1'b1)
      fail("pwr_sw_ack fell while pwr_sw_req was high");
    shehnai_rob_tb_faults_pkg::upper_off = off;
    if (off) begin
      shehnai_rob_tb_faults_pkg::off_ticks++;
      rail_cycles++;
      if (rail_judged && test_mode === 1'b0 && scan_out[5:0] !== 6'b0)
        fail($sformatf("scan_out[5:0] reads %b while VDD_SW may be off", scan_out[5:0]));
    end
    rail_off_q = off;
  end

  final
    $display("[%s] VDD_SW cut %0d times, %0d cycles off", test_name, shehnai_rob_tb_faults_pkg::rail_cuts,
             rail_cycles);

  // ==========================================================================
  // BIST with stuck bits
  // ==========================================================================
  class faults;

    // bit 16 + 3s + l of BIST_FAIL
    static function automatic int store_macro(input int s, input int l);
      return 16 + 3 * s + l;
    endfunction

    // A run started idle, polled to its end. BIST_FAIL is compared where
    // fail_mask is set, BIST_NOT_RUN in full.
    static task automatic bist_expect(input logic [23:0] fail_bits, input logic [23:0] fail_mask,
                                      input logic [23:0] not_run, input string what);
      logic [31:0] d;
      int          n;
      bit          busy_seen;
      bench::wait_idle(4000);
      bench::axi_write(REG_CONTROL, 32'h1);
      busy_seen = 0;
      n = 0;
      forever begin
        bench::axi_read(REG_STATUS, d);
        busy_seen |= d[2];
        if (busy_seen && d[3] && !d[2])
          break;
        n++;
        if (n > 2000) begin
          fail($sformatf("BIST %s: never %s", what, busy_seen ? "finished" : "started"));
          return;
        end
      end
      bench::expect_reg(REG_BIST_FAIL, {8'h0, fail_mask}, {8'h0, fail_bits}, $sformatf("BIST_FAIL, %s", what));
      bench::expect_reg(REG_BIST_NOT_RUN, 32'hFFFF_FFFF, {8'h0, not_run}, $sformatf("BIST_NOT_RUN, %s", what));
      if (trace)
        $display("%0d BIST %s done", cyc, what);
    endtask

    static task automatic one_stuck(input int macro, input int addr, input int bit_index, input bit value,
                                    input bit write_port, input string what);
      shehnai_rob_tb_faults_pkg::clear_faults();
      shehnai_rob_tb_faults_pkg::add_fault(macro, addr, bit_index, value, write_port);
      bist_expect(24'(1) << macro, 24'hFF_FFFF, 24'h0, what);
      shehnai_rob_tb_faults_pkg::clear_faults();
    endtask

    static task automatic run_mbist_faults();
      watchdog_cycles = 60000;
      bench::bring_up(1);

      // each kind of register file, at its first and last word, on both ports
      one_stuck(2, 31, 45, 1'b1, 1'b0, "lower payload 2, read port, word 31");
      one_stuck(6, 0, 0, 1'b0, 1'b1, "lower payload 6, write port, word 0");
      one_stuck(13, 0, 0, 1'b0, 1'b0, "upper payload 5, read port, word 0");
      one_stuck(13, 31, 45, 1'b1, 1'b1, "upper payload 5, write port, word 31");
      one_stuck(15, 17, 23, 1'b1, 1'b0, "upper payload 7, read port, word 17");
      one_stuck(store_macro(0, 0), 0, 63, 1'b1, 1'b0, "store data 0/0, read port, word 0");
      one_stuck(store_macro(1, 2), 63, 0, 1'b0, 1'b1, "store data 1/2, write port, word 63");
      one_stuck(22, 127, 63, 1'b1, 1'b0, "fault log 0, read port, word 127");
      one_stuck(23, 64, 31, 1'b0, 1'b1, "fault log 1, write port, word 64");

      // every register file at its last word together
      shehnai_rob_tb_faults_pkg::clear_faults();
      for (int m = 0; m < 24; m++)
        shehnai_rob_tb_faults_pkg::add_fault(m, m < 16 ? 31 : m < 22 ? 63 : 127, m, m[0], 1'b0);
      bist_expect(24'hFF_FFFF, 24'hFF_FFFF, 24'h0, "all 24 register files stuck");

      // half window: the upper eight are not run, so their bits are not judged
      bench::power_down(5000);
      bench::wait_core(300);
      shehnai_rob_tb_faults_pkg::clear_faults();
      shehnai_rob_tb_faults_pkg::add_fault(11, 31, 7, 1'b1, 1'b0);
      shehnai_rob_tb_faults_pkg::add_fault(4, 16, 8, 1'b0, 1'b0);
      bist_expect(24'h00_0010, 24'hFF_00FF, 24'h00_FF00, "half window, lower payload 4 and upper payload 3 stuck");
      shehnai_rob_tb_faults_pkg::clear_faults();
      bench::power_up(5000);

      // sound again, so the last results clear
      bist_expect(24'h0, 24'hFF_FFFF, 24'h0, "no fault after the faulty runs");
      bench::wait_core(200);
    endtask

  endclass
