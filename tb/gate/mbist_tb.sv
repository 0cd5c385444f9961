// ============================================================================
// mbist_tb.sv   Memory BIST of all 24 register files
// ============================================================================
module gate_mbist_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "macros.svh"

  localparam real PERIOD = 0.833333;

  // Registers
  localparam logic [11:0] CONTROL      = 12'h004;
  localparam logic [11:0] STATUS       = 12'h008;
  localparam logic [11:0] BIST_FAIL    = 12'h030;
  localparam logic [11:0] BIST_NOT_RUN = 12'h034;

  // --------------------------------------------------------------------------
  // Ports, idle except for clocks, resets, power and AXI4-Lite
  // --------------------------------------------------------------------------
  logic         core_clk;
  logic         ctl_clk;
  logic         core_rst_n;
  logic         ctl_rst_n;
  logic         disp_valid;
  wire          disp_ready;
  logic [47:0]  disp_pc;
  logic [7:0]   disp_uop_valid;
  logic [63:0]  disp_dst_tag;
  logic [63:0]  disp_prev_tag;
  logic [47:0]  disp_arch_dst;
  logic [7:0]   disp_has_dst;
  logic [95:0]  disp_next_offset;
  logic [39:0]  disp_exc_code;
  logic [7:0]   disp_is_load;
  logic [7:0]   disp_is_store;
  wire  [71:0]  disp_rob_idx;
  wire  [55:0]  disp_lq_idx;
  wire  [47:0]  disp_sq_idx;
  wire  [7:0]   cmt_valid;
  wire  [5:0]   cmt_row;
  wire  [63:0]  cmt_dst_tag;
  wire  [63:0]  cmt_prev_tag;
  wire  [47:0]  cmt_arch_dst;
  wire  [7:0]   cmt_has_dst;
  wire          cmt_exc_valid;
  wire  [4:0]   cmt_exc_code;
  wire  [8:0]   cmt_exc_rob_idx;
  wire  [9:0]   cmt_exc_record;
  wire  [1:0]   cmt_exc_class;
  wire  [47:0]  cmt_restart_pc;
  wire          cmt_uncorrectable;
  logic         cmt_flush_done;
  logic [5:0]   wb_valid;
  logic [53:0]  wb_rob_idx;
  logic [5:0]   wb_exc;
  logic [29:0]  wb_exc_code;
  logic [2:0]   ld_valid;
  logic [20:0]  ld_lq_idx;
  logic [110:0] ld_addr;
  logic [23:0]  ld_mask;
  wire  [2:0]   ld_fwd_valid;
  wire  [2:0]   ld_fwd_hit;
  wire  [2:0]   ld_fwd_replay;
  wire  [191:0] ld_fwd_data;
  logic [2:0]   ld_done_valid;
  logic [26:0]  ld_done_rob_idx;
  logic [1:0]   st_valid;
  logic [11:0]  st_sq_idx;
  logic [73:0]  st_addr;
  logic [15:0]  st_mask;
  logic [127:0] st_data;
  wire  [1:0]   st_drain_valid;
  wire  [73:0]  st_drain_addr;
  wire  [15:0]  st_drain_mask;
  wire  [127:0] st_drain_data;
  logic [1:0]   st_drain_ready;
  logic         axi_awvalid;
  wire          axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  wire          axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  wire          axi_bvalid;
  logic         axi_bready;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid;
  wire          axi_arready;
  logic [11:0]  axi_araddr;
  wire          axi_rvalid;
  logic         axi_rready;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  logic         pwr_sw_req;
  wire          pwr_sw_ack;
  logic         scan_en;
  logic         test_mode;
  logic [39:0]  scan_in;
  wire  [39:0]  scan_out;

  shehnai_rob dut (.*);

  // --------------------------------------------------------------------------
  // Clocks: ctl_clk is core_clk divided by two, edges aligned
  // --------------------------------------------------------------------------
  initial begin
    core_clk = 1'b0;
    ctl_clk  = 1'b0;
    forever begin
      #(PERIOD / 2.0);
      core_clk = 1'b1;
      ctl_clk  = ~ctl_clk;
      #(PERIOD / 2.0);
      core_clk = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // AXI4-Lite master, driven just after each ctl_clk edge
  // --------------------------------------------------------------------------
  int errors;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    int waited;
    @(posedge ctl_clk);
    #0.1;
    axi_awaddr  = address;
    axi_awvalid = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = 4'hF;
    axi_wvalid  = 1'b1;
    axi_bready  = 1'b1;
    address_done = 0;
    data_done    = 0;
    waited       = 0;
    forever begin
      @(posedge ctl_clk);
      if (axi_awvalid && axi_awready)
        address_done = 1;
      if (axi_wvalid && axi_wready)
        data_done = 1;
      if (axi_bvalid && axi_bready) begin
        if (axi_bresp !== 2'b00)
          fail($sformatf("write of %03h answered %b", address, axi_bresp));
        #0.1;
        axi_bready = 1'b0;
        break;
      end
      #0.1;
      if (address_done)
        axi_awvalid = 1'b0;
      if (data_done)
        axi_wvalid = 1'b0;
      if (++waited > 1000) begin
        fail($sformatf("write of %03h never answered", address));
        break;
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    @(posedge ctl_clk);
    #0.1;
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    axi_rready  = 1'b1;
    waited      = 0;
    data        = 'x;
    forever begin
      @(posedge ctl_clk);
      if (axi_arvalid && axi_arready) begin
        #0.1;
        axi_arvalid = 1'b0;
      end
      if (axi_rvalid && axi_rready) begin
        data = axi_rdata;
        if (axi_rresp !== 2'b00)
          fail($sformatf("read of %03h answered %b", address, axi_rresp));
        #0.1;
        axi_rready = 1'b0;
        break;
      end
      if (++waited > 1000) begin
        fail($sformatf("read of %03h never answered", address));
        break;
      end
    end
  endtask

  task automatic fail(input string message);
    errors++;
    $error("MBIST: %s", message);
  endtask

  // --------------------------------------------------------------------------
  // One BIST run and its results
  // --------------------------------------------------------------------------
  int runs;

  task automatic run_bist(input logic [23:0] fail_expected, input logic [23:0] not_run_expected,
                          input string what);
    logic [31:0] value;
    logic [31:0] fail_read;
    logic [31:0] not_run_read;
    int          polls;
    axi_write(CONTROL, 32'h1);
    polls = 0;
    do begin
      axi_read(STATUS, value);
      polls++;
    end while (!(value[3] === 1'b1 && value[2] === 1'b0) && polls < 2000);
    if (polls >= 2000) begin
      fail($sformatf("%s: BIST never finished (STATUS %08h)", what, value));
      return;
    end
    axi_read(BIST_FAIL, fail_read);
    if (fail_read !== {8'h0, fail_expected})
      fail($sformatf("%s: BIST_FAIL %08h, expected %06h", what, fail_read, fail_expected));
    axi_read(BIST_NOT_RUN, not_run_read);
    if (not_run_read !== {8'h0, not_run_expected})
      fail($sformatf("%s: BIST_NOT_RUN %08h, expected %06h", what, not_run_read, not_run_expected));
    runs++;
    $display("[mbist] %-40s BIST_FAIL %06h  BIST_NOT_RUN %06h  after %0d status reads", what,
             fail_read[23:0], not_run_read[23:0], polls);
  endtask

  task automatic wait_status(input int bit_index, input logic level, input string what);
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
      axi_read(STATUS, value);
      polls++;
    end while (value[bit_index] !== level && polls < 2000);
    if (polls >= 2000)
      fail($sformatf("STATUS bit %0d never read %b (%s)", bit_index, level, what));
  endtask

  task automatic wait_ack(input logic level);
    int waited;
    waited = 0;
    while (pwr_sw_ack !== level && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    if (pwr_sw_ack !== level)
      fail($sformatf("pwr_sw_ack never reached %b", level));
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  // A stuck read bit is forced onto one register file at a time; its BIST
  // must report it and no other. In the half window the upper eight report
  // not run, even with a fault in one of them.
  initial begin
    {disp_valid, disp_pc, disp_uop_valid, disp_dst_tag, disp_prev_tag, disp_arch_dst, disp_has_dst} = '0;
    {disp_next_offset, disp_exc_code, disp_is_load, disp_is_store, cmt_flush_done} = '0;
    {wb_valid, wb_rob_idx, wb_exc, wb_exc_code} = '0;
    {ld_valid, ld_lq_idx, ld_addr, ld_mask, ld_done_valid, ld_done_rob_idx} = '0;
    {st_valid, st_sq_idx, st_addr, st_mask, st_data, st_drain_ready} = '0;
    {axi_awvalid, axi_awaddr, axi_wvalid, axi_wdata, axi_wstrb, axi_bready} = '0;
    {axi_arvalid, axi_araddr, axi_rready} = '0;
    {scan_en, test_mode, scan_in} = '0;
    errors     = 0;
    runs       = 0;
    core_rst_n = 1'b0;
    ctl_rst_n  = 1'b0;
    pwr_sw_req = 1'b0;

    repeat (8) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    ctl_rst_n  = 1'b1;
    wait_status(0, 1'b1, "fault log cleared");
    wait_status(1, 1'b1, "full window");

    run_bist(24'h000000, 24'h000000, "full window, no fault");

    for (int macro = 0; macro < 24; macro++) begin
      macro_stuck(macro, 1'b0);
      run_bist(24'h1 << macro, 24'h000000, $sformatf("full window, macro %0d stuck", macro));
      macro_release(macro);
    end

    @(posedge core_clk);
    #0.1;
    pwr_sw_req = 1'b1;
    wait_ack(1'b1);
    wait_status(1, 1'b0, "half window");
    macro_stuck(3, 1'b0);
    macro_stuck(12, 1'b0);
    run_bist(24'h000008, 24'h00FF00, "half window, macros 3 and 12 stuck");
    macro_release(3);
    macro_release(12);

    @(posedge core_clk);
    #0.1;
    pwr_sw_req = 1'b0;
    wait_ack(1'b0);
    wait_status(1, 1'b1, "full window again");
    run_bist(24'h000000, 24'h000000, "full window after power-up");

    $display("FIGURE mbist_runs %0d", runs);
    if (errors != 0 || runs != 27)
      $display("MBIST FAIL: %0d errors in %0d runs", errors, runs);
    else
      $display("MBIST PASS: %0d runs", runs);
    $finish;
  end

  initial begin
    #(400_000.0);
    fail("time limit reached");
    $display("MBIST FAIL: time limit");
    $finish;
  end

endmodule
