// ============================================================================
// fault_log.sv   Fault records, classification and periodic sweep
// ============================================================================
module fault_log
  import shehnai_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // Fault from commit
  input  logic                    fault_req,
  input  logic [RECORD_IDX_W-1:0] fault_record,
  output logic                    fault_ack,
  output logic [1:0]              fault_class,

  // Parity error in a committed store
  input  logic                    sq_late_fault_req,
  input  logic [RECORD_IDX_W-1:0] sq_late_fault_record,
  output logic                    sq_late_fault_ack,

  // Disable requests
  output logic                    dis_set_valid,
  output logic                    dis_clear_valid,
  output logic [RECORD_IDX_W-1:0] dis_record,

  // State
  output logic                    log_ready,
  output logic                    log_idle,
  input  logic                    bist_hold,

  // Settings
  input  logic [STAMP_W-1:0]      window,
  input  logic [COUNT_W-1:0]      threshold,
  input  logic [STAMP_W-1:0]      sweep_period,
  input  logic [15:0]             tick_div,

  // Statistics
  output logic                    last_fault_valid,
  output logic [RECORD_IDX_W-1:0] last_fault_record,
  output logic [1:0]              last_fault_class,
  output logic [31:0]             fault_count,
  output logic [STAMP_W-1:0]      timestamp,

  // BIST bus
  input  logic                    bist_active,
  input  logic                    bist_write,
  input  logic                    bist_read,
  input  logic [6:0]              bist_addr,
  input  logic                    bist_data,
  input  logic                    bist_compare,
  input  logic                    bist_expect,
  input  logic                    bist_clear,
  output logic [1:0]              bist_fail
);

  // --------------------------------------------------------------------------
  // Timestamp and sweep timer
  // --------------------------------------------------------------------------
  // Both counters compare against the live settings, so a new divider or
  // period applies from the next tick. The comparisons work in two halves,
  // the upper half's result taken for both outcomes of the lower.
  function automatic logic at_least(input logic [15:0] value, input logic [15:0] limit);
    return (value[15:8] > limit[15:8]) || ((value[15:8] == limit[15:8]) && (value[7:0] >= limit[7:0]));
  endfunction

  // period_ticks counts the ticks of the current period, this one included.
  logic [15:0]        tick_count;
  logic               tick;
  logic [STAMP_W-1:0] period_ticks;
  logic               period_end;
  logic               sweep_due;

  assign tick = at_least(tick_count, tick_div);
  assign period_end = tick && at_least(16'(period_ticks), 16'(sweep_period));

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_count <= '0;
      timestamp <= '0;
      period_ticks <= STAMP_W'(1);
    end else if (tick) begin
      tick_count <= '0;
      timestamp <= timestamp + 1'b1;
      if (period_end) begin
        period_ticks <= STAMP_W'(1);
      end else begin
        period_ticks <= period_ticks + 1'b1;
      end
    end else begin
      tick_count <= tick_count + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Record engine
  // --------------------------------------------------------------------------
  // One word at a time: a classification or one sweep step reads the word,
  // checks its parity and ages, classifies, builds the new word and writes it
  // back before the engine takes the next job, so neither can touch a word
  // inside the other's update. No step holds more than one carry chain or
  // parity tree, because the engine has time and the clock has none.
  typedef enum logic [3:0] {
    CLEAR,
    IDLE,
    LOOKUP_HIGH,
    LOOKUP_LOW,
    READ,
    CAPTURE,
    CHECK,
    COMPARE,
    CLASSIFY,
    BUILD,
    WRITE,
    EMIT_1,
    EMIT_2,
    DONE
  } engine_t;

  engine_t                 engine;
  logic                    sweep_mode;
  logic                    from_store;
  logic                    store_served_last;
  logic [RECORD_IDX_W-1:0] record;
  logic [7:0]              word;
  logic [1:0]              position;
  logic [6:0]              clear_addr;
  logic                    sweep_walking;
  logic [7:0]              sweep_word;
  logic [RECORD_IDX_W-1:0] sweep_base;

  logic [63:0]             read_word;
  logic                    parity_ok;
  logic [2:0]              aged;
  logic [2:0]              kept_parity;
  logic [RECORD_W-1:0]     new_record;
  logic [63:0]             write_word;
  logic [2:0]              lift;

  logic [63:0]             ram_read_data [2];
  logic                    take_commit;
  logic                    take_store;
  logic                    take_sweep;
  logic                    sweep_last_word;

  // Commit and store faults alternate when both wait, and either goes ahead
  // of the sweep, which resumes at its next word.
  assign take_commit = fault_req && !(sq_late_fault_req && !store_served_last);
  assign take_store = sq_late_fault_req && !take_commit;
  assign take_sweep = !fault_req && !sq_late_fault_req && (sweep_walking || sweep_due);
  assign sweep_last_word = sweep_word == 8'd255;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine <= CLEAR;
      clear_addr <= '0;
      sweep_mode <= 1'b0;
      from_store <= 1'b0;
      store_served_last <= 1'b0;
      sweep_walking <= 1'b0;
      sweep_due <= 1'b0;
      sweep_word <= '0;
      sweep_base <= '0;
    end else begin
      case (engine)
        CLEAR: begin
          clear_addr <= clear_addr + 7'd1;
          if (clear_addr == 7'd127) begin
            engine <= IDLE;
          end
        end

        IDLE: begin
          if (!bist_hold) begin
            if (take_commit || take_store) begin
              engine <= LOOKUP_HIGH;
              sweep_mode <= 1'b0;
              from_store <= take_store;
              store_served_last <= take_store;
            end else if (take_sweep) begin
              engine <= READ;
              sweep_mode <= 1'b1;
              if (!sweep_walking) begin
                sweep_walking <= 1'b1;
                sweep_due <= 1'b0;
              end
            end
          end
        end

        LOOKUP_HIGH: begin
          engine <= LOOKUP_LOW;
        end

        LOOKUP_LOW: begin
          engine <= READ;
        end

        READ: begin
          engine <= CAPTURE;
        end

        CAPTURE: begin
          engine <= CHECK;
        end

        CHECK: begin
          engine <= COMPARE;
        end

        COMPARE: begin
          engine <= sweep_mode ? BUILD : CLASSIFY;
        end

        CLASSIFY: begin
          engine <= BUILD;
        end

        BUILD: begin
          engine <= WRITE;
        end

        WRITE: begin
          engine <= sweep_mode ? EMIT_1 : DONE;
        end

        EMIT_1: begin
          engine <= EMIT_2;
        end

        // The word index wraps by itself; the record index must start again
        // at zero for the next walk.
        EMIT_2: begin
          engine <= DONE;
          sweep_word <= sweep_word + 8'd1;
          if (sweep_last_word) begin
            sweep_walking <= 1'b0;
            sweep_base <= '0;
          end else begin
            sweep_base <= sweep_base + 10'd3;
          end
        end

        // One spare cycle lets a requester drop its request after the ack.
        DONE: begin
          engine <= IDLE;
        end

        default: begin
          engine <= IDLE;
        end
      endcase

      // A period that ends during a walk starts another walk after it.
      if (period_end) begin
        sweep_due <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word address of a record
  // --------------------------------------------------------------------------
  // Three records share a word. Long division by three, one remainder bit
  // pair per step: the upper five bits of the record in LOOKUP_HIGH, the
  // lower five in LOOKUP_LOW, the remainder meanwhile held in position.
  function automatic logic [6:0] divide_step(input logic [1:0] remainder_in, input logic [4:0] dividend);
    logic [1:0] remainder;
    logic [2:0] partial;
    logic [4:0] quotient;
    remainder = remainder_in;
    quotient = '0;
    for (int bit_index = 4; bit_index >= 0; bit_index--) begin
      partial = {remainder, dividend[bit_index]};
      if (partial >= 3'd3) begin
        remainder = 2'(partial - 3'd3);
        quotient[bit_index] = 1'b1;
      end else begin
        remainder = partial[1:0];
      end
    end
    return {quotient, remainder};
  endfunction

  // verilator lint_off UNUSEDSIGNAL
  logic [4:0] quotient_high;
  // verilator lint_on UNUSEDSIGNAL
  logic [4:0] quotient_low;
  logic [1:0] remainder_high;
  logic [1:0] remainder_low;

  assign {quotient_high, remainder_high} = divide_step(2'd0, record[9:5]);
  assign {quotient_low, remainder_low} = divide_step(position, record[4:0]);

  // Records stop at 767, so the upper quotient bits above word[7] are zero.
  always_ff @(posedge clk) begin
    if (rst) begin
      record <= '0;
      word <= '0;
      position <= '0;
    end else if (engine == IDLE) begin
      record <= take_commit ? fault_record : (take_store ? sq_late_fault_record : sweep_base);
      word <= sweep_word;
      position <= 2'd0;
    end else if (engine == LOOKUP_HIGH) begin
      word[7:5] <= quotient_high[2:0];
      position <= remainder_high;
    end else if (engine == LOOKUP_LOW) begin
      word[4:0] <= quotient_low;
      position <= remainder_low;
    end else if (sweep_mode && (engine == WRITE || engine == EMIT_1)) begin
      record <= record + 10'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Check
  // --------------------------------------------------------------------------
  logic [RECORD_W-1:0]  read_record [3];
  logic [1:0]           read_state [3];
  logic [STAMP_W-1:0]   read_stamp [3];
  logic [COUNT_W-1:0]   read_count [3];
  logic [7:0]           age_low [3];
  logic [6:0]           age_high [3];
  logic [6:0]           age_high_borrowed [3];
  logic [STAMP_W-1:0]   age [3];
  logic [2:0]           age_high_above;
  logic [2:0]           age_high_equal;
  logic [2:0]           age_low_reached;
  logic                 read_parity_ok;
  logic [1:0]           chosen_state;
  logic [COUNT_W-1:0]   chosen_count;
  logic                 chosen_aged;
  logic [1:0]           chosen_class;
  logic [COUNT_W-1:0]   chosen_count_next;
  logic [RECORD_W-1:0]  chosen_record;

  always_ff @(posedge clk) begin
    if (engine == CAPTURE) begin
      read_word <= ram_read_data[word[7]];
    end
  end

  assign read_parity_ok = ~^read_word;

  for (genvar k = 0; k < 3; k++) begin : g_record
    assign read_record[k] = read_word[RECORD_W*k +: RECORD_W];
    assign read_count[k] = read_record[k][COUNT_W-1:0];
    assign read_stamp[k] = read_record[k][COUNT_W +: STAMP_W];
    assign read_state[k] = read_record[k][RECORD_W-1 -: 2];
  end

  // The age (now minus stamp, modulo 2^14) and its test against the window
  // are worked in halves of seven bits over two cycles. CHECK subtracts the
  // halves, the upper one for both borrows. COMPARE picks the upper half and
  // compares each half with the window's. No cycle holds a chain longer than
  // seven bits.
  always_ff @(posedge clk) begin
    if (engine == CHECK) begin
      parity_ok <= read_parity_ok;
      for (int k = 0; k < 3; k++) begin
        age_low[k] <= {1'b0, timestamp[6:0]} - {1'b0, read_stamp[k][6:0]};
        age_high[k] <= timestamp[13:7] - read_stamp[k][13:7];
        age_high_borrowed[k] <= timestamp[13:7] - read_stamp[k][13:7] - 7'd1;
        kept_parity[k] <= read_parity_ok & (^read_record[k]);
      end
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_age
    assign age[k] = {age_low[k][7] ? age_high_borrowed[k] : age_high[k], age_low[k][6:0]};
  end

  always_ff @(posedge clk) begin
    if (engine == COMPARE) begin
      for (int k = 0; k < 3; k++) begin
        age_high_above[k] <= age[k][13:7] > window[13:7];
        age_high_equal[k] <= age[k][13:7] == window[13:7];
        age_low_reached[k] <= age[k][6:0] >= window[6:0];
      end
    end
  end

  assign aged = age_high_above | (age_high_equal & age_low_reached);

  // --------------------------------------------------------------------------
  // Classify
  // --------------------------------------------------------------------------
  // A word with bad parity is taken as three empty records and rewritten
  // with good parity, because its contents cannot be trusted.
  assign chosen_state = parity_ok ? read_state[position] : CLASS_NONE;
  assign chosen_count = parity_ok ? read_count[position] : '0;
  assign chosen_aged = aged[position];
  assign chosen_count_next = (chosen_count == 5'd31) ? chosen_count : chosen_count + 5'd1;

  always_comb begin
    if (chosen_state == CLASS_NONE || chosen_aged) begin
      chosen_class = CLASS_TRANSIENT;
    end else if (chosen_count < threshold) begin
      chosen_class = CLASS_INTERMITTENT;
    end else begin
      chosen_class = CLASS_PERMANENT;
    end
  end

  assign chosen_record = {chosen_class, timestamp, chosen_count_next};

  always_ff @(posedge clk) begin
    if (rst) begin
      new_record <= '0;
    end else if (engine == CLASSIFY) begin
      new_record <= chosen_record;
    end
  end

  // --------------------------------------------------------------------------
  // Build
  // --------------------------------------------------------------------------
  logic [RECORD_W-1:0] kept_record [3];
  logic [RECORD_W-1:0] swept_record [3];
  logic [RECORD_W-1:0] built_record [3];
  logic [2:0]          built_lift;
  logic [62:0]         built_body;
  logic [2:0]          built_parity;

  for (genvar k = 0; k < 3; k++) begin : g_build
    assign kept_record[k] = parity_ok ? read_record[k] : '0;

    // Sweep: counts clear, aged records that are not permanent retire, and
    // an intermittent record drops back to transient with its disable lifted.
    always_comb begin
      swept_record[k] = {kept_record[k][RECORD_W-1 -: 2], kept_record[k][COUNT_W +: STAMP_W], 5'd0};
      if (kept_record[k][RECORD_W-1 -: 2] == CLASS_INTERMITTENT) begin
        swept_record[k][RECORD_W-1 -: 2] = CLASS_TRANSIENT;
      end
      if (aged[k] && kept_record[k][RECORD_W-1 -: 2] != CLASS_PERMANENT) begin
        swept_record[k] = '0;
      end
    end

    assign built_lift[k] = sweep_mode && kept_record[k][RECORD_W-1 -: 2] == CLASS_INTERMITTENT;

    // The word parity is put together from the parity of each record, that
    // of a kept record being known a cycle ahead.
    always_comb begin
      if (sweep_mode) begin
        built_record[k] = swept_record[k];
        built_parity[k] = ^swept_record[k];
      end else if (position == 2'(k)) begin
        built_record[k] = new_record;
        built_parity[k] = ^new_record;
      end else begin
        built_record[k] = kept_record[k];
        built_parity[k] = kept_parity[k];
      end
    end
  end

  assign built_body = {built_record[2], built_record[1], built_record[0]};

  always_ff @(posedge clk) begin
    if (engine == BUILD) begin
      write_word <= {^built_parity, built_body};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lift <= '0;
    end else if (engine == BUILD) begin
      lift <= built_lift;
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------
  logic       clearing;
  logic [6:0] ram_write_addr;

  assign clearing = engine == CLEAR;
  assign ram_write_addr = clearing ? clear_addr : word[6:0];

  for (genvar m = 0; m < 2; m++) begin : g_ram
    ram_fault_log u_ram (
      .clk          (clk),
      .rst          (rst),
      .read_enable  (engine == READ && word[7] == 1'(m)),
      .read_addr    (word[6:0]),
      .read_data    (ram_read_data[m]),
      .write_enable (clearing || (engine == WRITE && word[7] == 1'(m))),
      .write_addr   (ram_write_addr),
      .write_data   (clearing ? 64'd0 : write_word),
      .bist_active  (bist_active),
      .bist_write   (bist_write),
      .bist_read    (bist_read),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_compare (bist_compare),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[m])
    );
  end

  // --------------------------------------------------------------------------
  // Answers and disable requests
  // --------------------------------------------------------------------------
  logic classify_write;

  assign classify_write = engine == WRITE && !sweep_mode;

  assign fault_ack = classify_write && !from_store;
  assign sq_late_fault_ack = classify_write && from_store;
  assign fault_class = new_record[RECORD_W-1 -: 2];

  assign dis_set_valid = classify_write && new_record[RECORD_W-1];
  assign dis_clear_valid = sweep_mode && ((engine == WRITE && lift[0]) || (engine == EMIT_1 && lift[1]) || (engine == EMIT_2 && lift[2]));

  // A sweep step steps the record index through the word's three records.
  assign dis_record = record;

  assign log_ready = !clearing;
  assign log_idle = engine == IDLE;

  // --------------------------------------------------------------------------
  // Statistics
  // --------------------------------------------------------------------------
  // The count's upper half takes a carry registered in BUILD, so each half
  // increments alone and both change in the same cycle.
  logic count_low_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      fault_count <= '0;
      count_low_full <= 1'b0;
      last_fault_valid <= 1'b0;
      last_fault_record <= '0;
      last_fault_class <= CLASS_NONE;
    end else begin
      if (engine == BUILD) begin
        count_low_full <= &fault_count[15:0];
      end
      if (classify_write) begin
        fault_count[15:0] <= fault_count[15:0] + 16'd1;
        if (count_low_full) begin
          fault_count[31:16] <= fault_count[31:16] + 16'd1;
        end
        last_fault_valid <= 1'b1;
        last_fault_record <= record;
        last_fault_class <= new_record[RECORD_W-1 -: 2];
      end
    end
  end

endmodule
