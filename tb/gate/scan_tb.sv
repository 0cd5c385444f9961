// ============================================================================
// scan_tb.sv   Scan shift through every chain of a netlist
// ============================================================================
module gate_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "chains.svh"

  localparam real PERIOD = 10.0;
  localparam int  EXTRA  = 300;

  logic                core_clk;
  logic                scan_en;
  logic                test_mode;
  logic [CHAINS-1:0]   scan_in;
  wire  [CHAINS-1:0]   scan_out;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  // Both clocks shift at 10 ns with their edges aligned, as in scan_shift.
  // The resets are held released, since test_mode takes them from the pins.
`ifdef GATE_SCAN_UPPER
  // The partition takes test_mode only while it has a use for it.
  rob_upper dut (
    .clk       (core_clk),
    .rst       (1'b0),
    .scan_en   (scan_en),
`ifdef GATE_PORT_TEST_MODE
    .test_mode (test_mode),
`endif
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  shehnai_rob dut (
    .core_clk   (core_clk),
    .ctl_clk    (core_clk),
    .core_rst_n (1'b1),
    .ctl_rst_n  (1'b1),
    .pwr_sw_req (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  initial begin
    core_clk = 1'b0;
    forever #(PERIOD / 2.0) core_clk = ~core_clk;
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // Each chain gets its own random bit stream. A bit driven before the
  // rising edge of cycle t reaches scan_out after CHAIN_LENGTH edges,
  // inverted once for every QN flop and inverter on the way.
  bit  history [CHAINS][$];
  int  compared [CHAINS];
  int  mismatches [CHAINS];
  int  longest;
  int  seed;
  int  failures;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];

    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = '0;

    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        bit expected;
        length = CHAIN_LENGTH[chain];
        if (length > 0 && cycle >= length) begin
          expected = history[chain][cycle - length] ^ CHAIN_INVERTS[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("  chain %0d: bit %0d reads %b, expected %b", chain, cycle - length,
                       scan_out[chain], expected);
          end
        end
        if (length == 0 && scan_out[chain] !== 1'b0) begin
          mismatches[chain]++;
          compared[chain]++;
        end
        history[chain].push_back($urandom_range(1, 0));
        scan_in[chain] = history[chain][cycle];
      end
    end

    // --------------------------------------------------------------------------
    // Verdict
    // --------------------------------------------------------------------------
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("FIGURE scan_chain_%0d_length %0d", chain, CHAIN_LENGTH[chain]);
      if (mismatches[chain] != 0 || (CHAIN_LENGTH[chain] > 0 && compared[chain] < EXTRA)) begin
        $error("SCAN: chain %0d of %0d flops: %0d of %0d bits wrong", chain, CHAIN_LENGTH[chain],
               mismatches[chain], compared[chain]);
        failures++;
      end
    end
    $display("FIGURE scan_chains %0d", CHAINS);
    if (failures != 0)
      $display("SCAN FAIL: %0d chains", failures);
    else
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, longest + EXTRA);
    $finish;
  end

endmodule
