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
  logic [15:0]        tick_count;
  logic               tick;
  logic [STAMP_W-1:0] period_count;
  logic               sweep_due;

  assign tick = tick_count >= tick_div;

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_count <= '0;
      timestamp <= '0;
      period_count <= '0;
    end else if (tick) begin
      tick_count <= '0;
      timestamp <= timestamp + 1'b1;
      if (period_count + 1'b1 >= sweep_period) begin
        period_count <= '0;
      end else begin
        period_count <= period_count + 1'b1;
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
  // inside the other's update.
  typedef enum logic [3:0] {
    CLEAR,
    IDLE,
    LOOKUP,
    READ,
    CAPTURE,
    CHECK,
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
  logic                    new_parity;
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
              engine <= LOOKUP;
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

        LOOKUP: begin
          engine <= READ;
        end

        READ: begin
          engine <= CAPTURE;
        end

        CAPTURE: begin
          engine <= CHECK;
        end

        CHECK: begin
          engine <= CLASSIFY;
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

        EMIT_2: begin
          engine <= DONE;
          sweep_word <= sweep_word + 8'd1;
          sweep_base <= sweep_base + 10'd3;
          if (sweep_last_word) begin
            sweep_walking <= 1'b0;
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
      if (tick && (period_count + 1'b1 >= sweep_period)) begin
        sweep_due <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word address of a record
  // --------------------------------------------------------------------------
  // Three records share a word. Long division by three, one remainder bit
  // pair per step, ten steps deep.
  function automatic logic [9:0] divide_by_three(input logic [RECORD_IDX_W-1:0] dividend);
    logic [1:0] remainder;
    logic [2:0] partial;
    logic [7:0] quotient;
    remainder = 2'd0;
    quotient = '0;
    for (int bit_index = RECORD_IDX_W - 1; bit_index >= 0; bit_index--) begin
      partial = {remainder, dividend[bit_index]};
      if (partial >= 3'd3) begin
        remainder = 2'(partial - 3'd3);
        if (bit_index < 8) begin
          quotient[bit_index] = 1'b1;
        end
      end else begin
        remainder = partial[1:0];
      end
    end
    return {quotient, remainder};
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      record <= '0;
      word <= '0;
      position <= '0;
    end else if (engine == IDLE) begin
      record <= take_commit ? fault_record : (take_store ? sq_late_fault_record : sweep_base);
      word <= sweep_word;
      position <= 2'd0;
    end else if (engine == LOOKUP) begin
      {word, position} <= divide_by_three(record);
    end
  end

  // --------------------------------------------------------------------------
  // Check
  // --------------------------------------------------------------------------
  logic [RECORD_W-1:0]  read_record [3];
  logic [1:0]           read_state [3];
  logic [STAMP_W-1:0]   read_stamp [3];
  logic [COUNT_W-1:0]   read_count [3];
  logic [STAMP_W-1:0]   record_age [3];
  logic [2:0]           record_aged;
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
    assign record_age[k] = timestamp - read_stamp[k];
    assign record_aged[k] = record_age[k] >= window;
  end

  // The ages and the parity are registered before the classification, so
  // the two 14-bit comparisons and the record build take a cycle each.
  always_ff @(posedge clk) begin
    if (engine == CHECK) begin
      parity_ok <= read_parity_ok;
      aged <= record_aged;
      for (int k = 0; k < 3; k++) begin
        kept_parity[k] <= read_parity_ok & (^read_record[k]);
      end
    end
  end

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
      new_parity <= 1'b0;
    end else if (engine == CLASSIFY) begin
      new_record <= chosen_record;
      new_parity <= ^chosen_record;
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

    // The word parity is put together from the parity of each record, those
    // of the kept and the new record being known a cycle ahead.
    always_comb begin
      if (sweep_mode) begin
        built_record[k] = swept_record[k];
        built_parity[k] = ^swept_record[k];
      end else if (position == 2'(k)) begin
        built_record[k] = new_record;
        built_parity[k] = new_parity;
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

  always_comb begin
    dis_record = record;
    if (engine == EMIT_1) begin
      dis_record = record + 10'd1;
    end else if (engine == EMIT_2) begin
      dis_record = record + 10'd2;
    end
  end

  assign log_ready = !clearing;
  assign log_idle = engine == IDLE;

  // --------------------------------------------------------------------------
  // Statistics
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      fault_count <= '0;
      last_fault_valid <= 1'b0;
      last_fault_record <= '0;
      last_fault_class <= CLASS_NONE;
    end else if (classify_write) begin
      fault_count <= fault_count + 32'd1;
      last_fault_valid <= 1'b1;
      last_fault_record <= record;
      last_fault_class <= new_record[RECORD_W-1 -: 2];
    end
  end

endmodule
