// ============================================================================
// ctl_regs.sv   AXI4-Lite registers and core-side access engine
// ============================================================================
module ctl_regs
  import shehnai_pkg::*;
(
  // Clocks, synchronized resets and reset pins
  input  logic                    ctl_clk,
  input  logic                    ctl_rst,
  input  logic                    core_clk,
  input  logic                    core_rst,
  input  logic                    ctl_rst_n,
  input  logic                    core_rst_n,

  // AXI4-Lite slave
  input  logic                    axi_awvalid,
  output logic                    axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]             axi_awaddr,
  input  logic                    axi_wvalid,
  output logic                    axi_wready,
  input  logic [31:0]             axi_wdata,
  input  logic [3:0]              axi_wstrb,
  output logic                    axi_bvalid,
  input  logic                    axi_bready,
  output logic [1:0]              axi_bresp,
  input  logic                    axi_arvalid,
  output logic                    axi_arready,
  input  logic [11:0]             axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic                    axi_rvalid,
  input  logic                    axi_rready,
  output logic [31:0]             axi_rdata,
  output logic [1:0]              axi_rresp,

  // Fault log settings and statistics
  output logic [STAMP_W-1:0]      window,
  output logic [COUNT_W-1:0]      threshold,
  output logic [STAMP_W-1:0]      sweep_period,
  output logic [15:0]             tick_div,
  input  logic                    last_fault_valid,
  input  logic [RECORD_IDX_W-1:0] last_fault_record,
  input  logic [1:0]              last_fault_class,
  input  logic [31:0]             fault_count,
  input  logic [STAMP_W-1:0]      timestamp,

  // Status
  input  logic                    log_ready,
  input  logic                    iso_open,
  input  logic                    power_busy,
  input  logic                    uncorrectable,

  // BIST
  output logic                    bist_start,
  input  logic                    bist_busy,
  input  logic                    bist_done,
  input  logic [23:0]             bist_fail,
  input  logic [23:0]             bist_not_run,

  // Disable arrays
  input  logic [ROB_ENTRIES-1:0]  rob_disable,
  input  logic [95:0]             lq_disable,
  input  logic [63:0]             sq_disable,
  output logic                    reg_dis_write,
  output logic [4:0]              reg_dis_word,
  output logic [31:0]             reg_dis_data,

  // Error injection
  output logic                    inject_armed,
  output logic [RECORD_IDX_W-1:0] inject_record,
  output logic [5:0]              inject_bit,
  output logic                    inject_sticky,
  input  logic [2:0]              inject_done
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [31:0] ID_VALUE = 32'h53524F42;

  localparam logic [9:0] WORD_ID          = 10'h000;
  localparam logic [9:0] WORD_CONTROL     = 10'h001;
  localparam logic [9:0] WORD_STATUS      = 10'h002;
  localparam logic [9:0] WORD_WINDOW      = 10'h004;
  localparam logic [9:0] WORD_THRESHOLD   = 10'h005;
  localparam logic [9:0] WORD_PERIOD      = 10'h006;
  localparam logic [9:0] WORD_TICK_DIV    = 10'h007;
  localparam logic [9:0] WORD_LAST_FAULT  = 10'h008;
  localparam logic [9:0] WORD_FAULT_COUNT = 10'h009;
  localparam logic [9:0] WORD_TIMESTAMP   = 10'h00A;
  localparam logic [9:0] WORD_BIST_FAIL   = 10'h00C;
  localparam logic [9:0] WORD_BIST_SKIP   = 10'h00D;
  localparam logic [9:0] WORD_INJECT      = 10'h010;

  localparam logic [STAMP_W-1:0] WINDOW_RESET    = 14'h0400;
  localparam logic [COUNT_W-1:0] THRESHOLD_RESET = 5'd15;
  localparam logic [STAMP_W-1:0] PERIOD_RESET    = 14'h1000;
  localparam logic [15:0]        TICK_DIV_RESET  = 16'h03FF;

  // Disable words 0..15 ROB, 16..18 LQ, 20..21 SQ, at 0x100 + 4 * word
  function automatic logic is_disable_word(input logic [9:0] word_addr);
    return word_addr[9:5] == 5'b00010 && (word_addr[4:0] <= 5'd18 || word_addr[4:0] == 5'd20 || word_addr[4:0] == 5'd21);
  endfunction

  function automatic logic is_core_read(input logic [9:0] word_addr);
    case (word_addr)
      WORD_STATUS, WORD_LAST_FAULT, WORD_FAULT_COUNT, WORD_TIMESTAMP,
      WORD_BIST_FAIL, WORD_BIST_SKIP: return 1'b1;
      default: return is_disable_word(word_addr);
    endcase
  endfunction

  function automatic logic is_core_write(input logic [9:0] word_addr);
    return word_addr == WORD_CONTROL || is_disable_word(word_addr);
  endfunction

  function automatic logic [31:0] strobe_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  // --------------------------------------------------------------------------
  // AXI channels (ctl_clk)
  // --------------------------------------------------------------------------
  // Each channel holds one transfer from acceptance to its response. No ready
  // is high while either domain is in reset, and no response is raised during
  // a core reset. A response already offered when the core reset asserts stays
  // until it is taken, because AXI forbids dropping a valid.
  //
  // The control reset pin masks the readies and valids at once, through the
  // cycles that its synchronizer takes. Only the three full flags take the
  // pin. The address and data registers load whenever their channel is open,
  // so a flag set at the edge of the pin's assertion always has its own
  // transfer behind it, and a response counts as taken from the unmasked
  // valid, so that no flag clears without the others.
  //
  // The ports see the core reset through a ctl_clk register, because a path
  // from a core_clk register to a port with the 750 ps budget would have
  // only half a ctl_clk period. The register takes the core reset pin as
  // well, so the readies fall at the first ctl_clk edge after the pin
  // asserts; a transfer taken at that edge waits for the reset's end like
  // any other.
  logic        aw_full;
  logic [9:0]  aw_word;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_full;
  logic [9:0]  ar_word;
  logic        b_pending;
  logic        r_pending;
  logic        in_reset;
  logic        aw_open;
  logic        w_open;
  logic        ar_open;
  logic        b_offer;
  logic        r_offer;

  logic        core_rst_seen;

  // The core reset pin is taken here without a second stage. This register
  // only holds the readies, the start of an access and its answer, and has
  // a whole ctl_clk cycle to settle before any register reads it.
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      core_rst_seen <= 1'b1;
    end else begin
      core_rst_seen <= core_rst | ~core_rst_n;
    end
  end

  assign in_reset = ctl_rst | core_rst_seen;

  assign aw_open = ~aw_full & ~in_reset;
  assign w_open = ~w_full & ~in_reset;
  assign ar_open = ~ar_full & ~in_reset;
  assign b_offer = b_pending & ~ctl_rst;
  assign r_offer = r_pending & ~ctl_rst;

  // Port handshake, masked by the pin
  assign axi_awready = aw_open & ctl_rst_n;
  assign axi_wready = w_open & ctl_rst_n;
  assign axi_arready = ar_open & ctl_rst_n;
  assign axi_bvalid = b_offer & ctl_rst_n;
  assign axi_rvalid = r_offer & ctl_rst_n;
  assign axi_bresp = 2'b00;
  assign axi_rresp = 2'b00;

  logic write_respond;
  logic read_respond;
  logic b_done;
  logic r_done;

  assign b_done = b_offer & axi_bready;
  assign r_done = r_offer & axi_rready;

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      b_pending <= 1'b0;
      r_pending <= 1'b0;
    end else begin
      if (axi_awvalid && axi_awready) begin
        aw_full <= 1'b1;
      end else if (b_done) begin
        aw_full <= 1'b0;
      end
      if (axi_wvalid && axi_wready) begin
        w_full <= 1'b1;
      end else if (b_done) begin
        w_full <= 1'b0;
      end
      if (axi_arvalid && axi_arready) begin
        ar_full <= 1'b1;
      end else if (r_done) begin
        ar_full <= 1'b0;
      end
      if (write_respond) begin
        b_pending <= 1'b1;
      end else if (b_done) begin
        b_pending <= 1'b0;
      end
      if (read_respond) begin
        r_pending <= 1'b1;
      end else if (r_done) begin
        r_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      aw_word <= '0;
      w_data <= '0;
      w_strb <= '0;
      ar_word <= '0;
    end else begin
      if (axi_awvalid && aw_open) begin
        aw_word <= axi_awaddr[11:2];
      end
      if (axi_wvalid && w_open) begin
        w_data <= axi_wdata;
        w_strb <= axi_wstrb;
      end
      if (axi_arvalid && ar_open) begin
        ar_word <= axi_araddr[11:2];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Access sequencer (ctl_clk)
  // --------------------------------------------------------------------------
  // One access at a time. Registers of the ctl domain are served at once,
  // the rest through a four-phase request to the core-side engine.
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_CORE,
    ACCESS_RELEASE
  } access_t;

  access_t     access;
  logic        access_write;
  logic        write_served_last;
  logic        core_req;
  logic        core_ack;
  logic        ack_seen;
  logic [31:0] core_rdata;

  logic        core_stall;
  logic        write_waiting;
  logic        read_waiting;
  logic        start_write;
  logic        start_read;
  logic [9:0]  access_word;
  logic        local_write;
  logic        core_answer;
  logic [31:0] local_rdata;

  // No access starts and no answer is taken from the first ctl_clk edge
  // after the core reset pin asserts until the core reset has ended.
  assign core_stall = core_rst | core_rst_seen;

  assign write_waiting = aw_full & w_full & ~b_pending;
  assign read_waiting = ar_full & ~r_pending;
  assign start_write = (access == ACCESS_IDLE) && !core_stall && !ack_seen && write_waiting && !(read_waiting && write_served_last);
  assign start_read = (access == ACCESS_IDLE) && !core_stall && !ack_seen && read_waiting && !start_write;

  // The core-side engine sees the word of the access in progress.
  assign access_word = access_write ? aw_word : ar_word;

  assign local_write = start_write && !is_core_write(aw_word);
  assign core_answer = (access == ACCESS_CORE) && ack_seen && !core_stall;
  assign write_respond = local_write || (core_answer && access_write);
  assign read_respond = (start_read && !is_core_read(ar_word)) || (core_answer && !access_write);

  // The acknowledge is registered on ctl_clk first, so that only one flop
  // of this domain depends on the engine's timing.
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= core_ack;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      access <= ACCESS_IDLE;
      access_write <= 1'b0;
      write_served_last <= 1'b0;
      core_req <= 1'b0;
    end else begin
      case (access)
        ACCESS_IDLE: begin
          if (start_write) begin
            write_served_last <= 1'b1;
            access_write <= 1'b1;
            if (is_core_write(aw_word)) begin
              access <= ACCESS_CORE;
              core_req <= 1'b1;
            end
          end else if (start_read) begin
            write_served_last <= 1'b0;
            access_write <= 1'b0;
            if (is_core_read(ar_word)) begin
              access <= ACCESS_CORE;
              core_req <= 1'b1;
            end
          end
        end
        ACCESS_CORE: begin
          if (core_answer) begin
            access <= ACCESS_RELEASE;
            core_req <= 1'b0;
          end
        end
        ACCESS_RELEASE: begin
          if (!ack_seen) begin
            access <= ACCESS_IDLE;
          end
        end
        default: begin
          access <= ACCESS_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      axi_rdata <= '0;
    end else if (read_respond) begin
      axi_rdata <= (access == ACCESS_CORE) ? core_rdata : local_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Settings and injection (ctl_clk)
  // --------------------------------------------------------------------------
  logic [31:0]        write_mask;
  logic [STAMP_W-1:0] window_written;
  logic [STAMP_W-1:0] period_written;
  logic [COUNT_W-1:0] threshold_written;
  logic [15:0]        tick_div_written;
  logic               inject_armed_reg;
  logic               inject_done_seen;
  logic               inject_write;
  logic               arm_write;

  assign write_mask = strobe_mask(w_strb);
  assign window_written = STAMP_W'((w_data & write_mask) | (32'(window) & ~write_mask));
  assign period_written = STAMP_W'((w_data & write_mask) | (32'(sweep_period) & ~write_mask));
  assign threshold_written = COUNT_W'((w_data & write_mask) | (32'(threshold) & ~write_mask));
  assign tick_div_written = 16'((w_data & write_mask) | (32'(tick_div) & ~write_mask));

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      window <= WINDOW_RESET;
      threshold <= THRESHOLD_RESET;
      sweep_period <= PERIOD_RESET;
      tick_div <= TICK_DIV_RESET;
    end else if (local_write) begin
      if (aw_word == WORD_WINDOW) begin
        window <= window_written;
      end
      if (aw_word == WORD_THRESHOLD) begin
        threshold <= threshold_written;
      end
      if (aw_word == WORD_PERIOD) begin
        sweep_period <= period_written;
      end
      if (aw_word == WORD_TICK_DIV) begin
        tick_div <= tick_div_written;
      end
    end
  end

  // A one-shot injection disarms when its owner reports it applied. A write
  // that arms again in the same cycle wins.
  assign inject_write = local_write && aw_word == WORD_INJECT;
  assign arm_write = start_write && aw_word == WORD_CONTROL && w_strb[0] && w_data[1];

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      inject_armed_reg <= 1'b0;
      inject_record <= '0;
      inject_bit <= '0;
      inject_sticky <= 1'b0;
    end else begin
      if (inject_write && w_strb[0]) begin
        inject_record[7:0] <= w_data[7:0];
      end
      if (inject_write && w_strb[1]) begin
        inject_record[9:8] <= w_data[9:8];
        inject_bit <= w_data[15:10];
      end
      if (inject_write && w_strb[2]) begin
        inject_sticky <= w_data[16];
      end
      if (inject_write && w_strb[3]) begin
        inject_armed_reg <= w_data[31];
      end else if (arm_write) begin
        inject_armed_reg <= 1'b1;
      end else if (inject_done_seen && !inject_sticky) begin
        inject_armed_reg <= 1'b0;
      end
    end
  end

  always_comb begin
    case (ar_word)
      WORD_ID:        local_rdata = ID_VALUE;
      WORD_WINDOW:    local_rdata = 32'(window);
      WORD_THRESHOLD: local_rdata = 32'(threshold);
      WORD_PERIOD:    local_rdata = 32'(sweep_period);
      WORD_TICK_DIV:  local_rdata = 32'(tick_div);
      WORD_INJECT:    local_rdata = {inject_armed_reg, 14'd0, inject_sticky, inject_bit, inject_record};
      default:        local_rdata = '0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Core-side engine (core_clk)
  // --------------------------------------------------------------------------
  // The engine belongs to the ctl domain's transfer and is reset by the ctl
  // reset only. A core reset stalls it before it acts, and leaves an access
  // that was already acted on to be answered, so each access acts once.
  typedef enum logic [1:0] {
    ENGINE_IDLE   = 2'b00,
    ENGINE_ACCESS = 2'b01,
    ENGINE_ACK    = 2'b10
  } engine_t;

  engine_t     engine;
  logic        engine_start;
  logic        engine_write;
  logic [31:0] engine_mask;
  logic [31:0] disable_words [22];
  logic [31:0] current_disable;
  logic [31:0] core_read_value;

  assign core_ack = engine[1];
  assign engine_start = (engine == ENGINE_IDLE) && core_req && !core_rst;
  assign engine_write = engine_start && access_write;
  assign engine_mask = strobe_mask(w_strb);

  always_ff @(posedge core_clk) begin
    if (ctl_rst) begin
      engine <= ENGINE_IDLE;
      core_rdata <= '0;
    end else begin
      case (engine)
        ENGINE_IDLE: begin
          if (engine_start) begin
            engine <= ENGINE_ACCESS;
          end
        end
        ENGINE_ACCESS: begin
          engine <= ENGINE_ACK;
          core_rdata <= core_read_value;
        end
        ENGINE_ACK: begin
          if (!core_req) begin
            engine <= ENGINE_IDLE;
          end
        end
        default: begin
          engine <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // Disable words
  for (genvar w = 0; w < 16; w++) begin : g_rob_word
    assign disable_words[w] = rob_disable[32*w +: 32];
  end
  for (genvar w = 0; w < 3; w++) begin : g_lq_word
    assign disable_words[16+w] = lq_disable[32*w +: 32];
  end
  assign disable_words[19] = '0;
  for (genvar w = 0; w < 2; w++) begin : g_sq_word
    assign disable_words[20+w] = sq_disable[32*w +: 32];
  end

  assign current_disable = (access_word[4:0] <= 5'd21) ? disable_words[access_word[4:0]] : '0;

  // A disable word is written whole. Bytes without a strobe take the live
  // value in the same cycle, so a classification that sets a bit in that
  // cycle is merged by the owner and wins.
  always_ff @(posedge core_clk) begin
    if (ctl_rst) begin
      reg_dis_write <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      reg_dis_write <= engine_write && is_disable_word(access_word);
      bist_start <= engine_write && access_word == WORD_CONTROL && w_strb[0] && w_data[0];
    end
  end

  assign reg_dis_word = access_word[4:0];
  assign reg_dis_data = (w_data & engine_mask) | (current_disable & ~engine_mask);

  // --------------------------------------------------------------------------
  // Injection done (core_clk)
  // --------------------------------------------------------------------------
  // The done pulse is held for two core cycles, which exactly one ctl_clk edge
  // samples. The registered armed output stays low from the cycle after the
  // pulse until the register has cleared, so a one-shot injection is applied
  // once.
  logic inject_done_any;
  logic inject_done_first;
  logic inject_done_second;

  assign inject_done_any = |inject_done;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      inject_done_first <= 1'b0;
      inject_done_second <= 1'b0;
      inject_armed <= 1'b0;
    end else begin
      inject_done_first <= inject_done_any;
      inject_done_second <= inject_done_first;
      inject_armed <= inject_armed_reg & (inject_sticky | ~(inject_done_any | inject_done_first | inject_done_second));
    end
  end

  assign inject_done_seen = inject_done_first | inject_done_second;

  // --------------------------------------------------------------------------
  // Core-side reads
  // --------------------------------------------------------------------------
  always_comb begin
    core_read_value = '0;
    case (access_word)
      WORD_STATUS: begin
        core_read_value[5:0] = {power_busy, uncorrectable, bist_done, bist_busy, iso_open, log_ready};
      end
      WORD_LAST_FAULT: begin
        core_read_value[31] = last_fault_valid;
        core_read_value[17:16] = last_fault_class;
        core_read_value[9:0] = last_fault_record;
      end
      WORD_FAULT_COUNT: begin
        core_read_value = fault_count;
      end
      WORD_TIMESTAMP: begin
        core_read_value[STAMP_W-1:0] = timestamp;
      end
      WORD_BIST_FAIL: begin
        core_read_value[23:0] = bist_fail;
      end
      WORD_BIST_SKIP: begin
        core_read_value[23:0] = bist_not_run;
      end
      default: begin
        if (is_disable_word(access_word)) begin
          core_read_value = current_disable;
        end
      end
    endcase
  end

endmodule
