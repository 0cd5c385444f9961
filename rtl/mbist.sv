// ============================================================================
// mbist.sv   March C- controller for all 24 macros
// ============================================================================
module mbist (
  input  logic        clk,
  input  logic        rst,

  // Control and results
  input  logic        bist_start,
  output logic        bist_busy,
  output logic        bist_done,
  output logic [23:0] bist_fail,
  output logic [23:0] bist_not_run,

  // Idle conditions
  input  logic        rob_empty,
  input  logic        lsq_empty,
  input  logic        log_ready,
  input  logic        log_idle,
  input  logic        power_busy,
  input  logic        upper_on,
  output logic        bist_hold,

  // Bus to every wrapper
  output logic        bist_active,
  output logic        bist_write,
  output logic        bist_read,
  output logic [6:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_compare,
  output logic        bist_expect,
  output logic        bist_clear,
  input  logic [23:0] macro_fail
);

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  // March C- elements, two cycles per address: read in the first, compare the
  // read and write in the second. Element 0 only writes and element 5 only
  // reads. Elements 3 and 4 run from the top address down.
  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    CLEAR,
    MARCH,
    FLUSH
  } phase_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] PREPARE_WAIT = 3'd4;
  localparam logic [2:0] FLUSH_WAIT   = 3'd3;

  phase_t     phase;
  logic [2:0] element;
  logic [6:0] address;
  logic       second_cycle;
  logic [2:0] wait_count;
  logic       include_upper;
  logic       ran;
  logic       upper_tested;

  logic       start_accepted;
  logic       block_idle;
  logic       descending;
  logic       element_reads;
  logic       element_writes;
  logic       read_value;
  logic       write_value;
  logic       last_address;

  assign block_idle = rob_empty & lsq_empty & log_ready & ~power_busy;
  assign start_accepted = (phase == IDLE) & bist_start & block_idle;

  assign descending = (element == 3'd3) || (element == 3'd4);
  assign element_reads = element != 3'd0;
  assign element_writes = element != LAST_ELEMENT;
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign last_address = descending ? (address == 7'd0) : (address == 7'd127);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      element <= '0;
      address <= '0;
      second_cycle <= 1'b0;
      wait_count <= '0;
      include_upper <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (start_accepted) begin
            phase <= PREPARE;
            wait_count <= '0;
          end
        end

        // Dispatch is held from here on. A group accepted in the start cycle
        // still has to drain, so the idle flags are looked at again.
        PREPARE: begin
          if (wait_count != PREPARE_WAIT) begin
            wait_count <= wait_count + 3'd1;
          end else if (rob_empty && lsq_empty && log_idle) begin
            phase <= CLEAR;
            include_upper <= upper_on;
          end
        end

        CLEAR: begin
          phase <= MARCH;
          element <= '0;
          address <= '0;
          second_cycle <= 1'b0;
        end

        MARCH: begin
          second_cycle <= ~second_cycle;
          if (second_cycle) begin
            if (last_address) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 7'd127 : 7'd0;
              if (element == LAST_ELEMENT) begin
                phase <= FLUSH;
                wait_count <= '0;
              end
            end else if (descending) begin
              address <= address - 7'd1;
            end else begin
              address <= address + 7'd1;
            end
          end
        end

        // The bus is one register behind the sequencer and the wrappers
        // register their compare, so the fail bits settle after three cycles.
        FLUSH: begin
          if (wait_count != FLUSH_WAIT) begin
            wait_count <= wait_count + 3'd1;
          end else begin
            phase <= IDLE;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Bus registers
  // --------------------------------------------------------------------------
  // bist_data and bist_expect hold one value through an element, and the
  // first cycle of each element neither writes nor compares. A wrapper may
  // therefore register either of them locally and still use it in time.
  logic marching;

  assign marching = phase == MARCH;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_active <= 1'b0;
      bist_clear <= 1'b0;
      bist_read <= 1'b0;
      bist_write <= 1'b0;
      bist_compare <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      bist_active <= (phase == CLEAR) || marching || (phase == FLUSH);
      bist_clear <= phase == CLEAR;
      bist_read <= marching & ~second_cycle & element_reads;
      bist_write <= marching & second_cycle & element_writes;
      bist_compare <= marching & second_cycle & element_reads;
      bist_addr <= address;
      bist_data <= write_value;
      bist_expect <= read_value;
    end
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  logic [23:0] tested_mask;
  logic        finish;

  assign finish = (phase == FLUSH) && (wait_count == FLUSH_WAIT);
  assign tested_mask = {8'hFF, {8{include_upper}}, 8'hFF};

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_done <= 1'b0;
      bist_fail <= '0;
      ran <= 1'b0;
      upper_tested <= 1'b0;
    end else if (start_accepted) begin
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else if (finish) begin
      bist_done <= 1'b1;
      bist_fail <= macro_fail & tested_mask;
      ran <= 1'b1;
      upper_tested <= include_upper;
    end
  end

  // Upper macros count as run only if the partition was on for the last test.
  assign bist_not_run = {{8{~ran}}, {8{~upper_tested}}, {8{~ran}}};

  assign bist_busy = phase != IDLE;
  assign bist_hold = bist_busy;

endmodule
