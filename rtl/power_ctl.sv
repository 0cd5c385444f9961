// ============================================================================
// power_ctl.sv   Power handshake and isolation of the partition
// ============================================================================
module power_ctl (
  input  logic clk,
  input  logic rst,

  // Switch controller, request already synchronized
  input  logic power_request,
  output logic pwr_sw_ack,

  // Partition control
  input  logic upper_idle,
  output logic upper_alloc_ok,
  output logic iso_open,
  output logic upper_rst,
  output logic upper_clk_en,

  // BIST holds the partition as it is
  input  logic bist_start,
  input  logic bist_busy,

  output logic power_busy
);

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // The five outputs are the state. Every step of both sequences has its own
  // combination, so the outputs come straight from flops and never glitch.
  //                             alloc iso rst clk ack
  localparam logic [4:0] ON       = 5'b1_1_0_1_0;
  localparam logic [4:0] DRAIN    = 5'b0_1_0_1_0;
  localparam logic [4:0] CLOSE    = 5'b0_0_0_1_0;
  localparam logic [4:0] RESET    = 5'b0_0_1_1_0;
  localparam logic [4:0] STOP     = 5'b0_0_1_0_0;
  localparam logic [4:0] ISOLATED = 5'b0_0_1_0_1;
  localparam logic [4:0] CLOCK    = 5'b0_0_1_1_1;
  localparam logic [4:0] RELEASE  = 5'b0_0_0_1_1;
  localparam logic [4:0] OPEN     = 5'b0_1_0_1_1;
  localparam logic [4:0] ENABLE   = 5'b1_1_0_1_1;

  // Waits in core cycles, the count starting at zero in each step
  // The clock gate passes its first edge one cycle after its enable rises,
  // and the edge that leaves CLOCK still sees the reset, so 16 cycles in
  // CLOCK give the partition exactly 16 edges under reset.
  localparam logic [4:0] RESET_HOLD   = 5'd15;
  localparam logic [4:0] DRAIN_SETTLE = 5'd3;
  localparam logic [4:0] STEP_WAIT    = 5'd2;

  logic [4:0] state;
  logic [4:0] state_next;
  logic [4:0] wait_count;
  logic       bist_hold;
  logic       wait_done;

  assign bist_hold = bist_start | bist_busy;
  assign wait_done = wait_count >= STEP_WAIT;

  always_comb begin
    state_next = state;
    case (state)
      ON: begin
        if (power_request && !bist_hold) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (wait_count >= DRAIN_SETTLE && upper_idle) begin
          state_next = CLOSE;
        end
      end
      CLOSE: begin
        if (wait_done) begin
          state_next = RESET;
        end
      end
      RESET: begin
        if (wait_done) begin
          state_next = STOP;
        end
      end
      STOP: begin
        if (wait_done) begin
          state_next = ISOLATED;
        end
      end
      ISOLATED: begin
        if (!power_request && !bist_hold) begin
          state_next = CLOCK;
        end
      end
      CLOCK: begin
        if (wait_count >= RESET_HOLD) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (wait_done) begin
          state_next = OPEN;
        end
      end
      OPEN: begin
        state_next = ENABLE;
      end
      ENABLE: begin
        state_next = ON;
      end
      default: begin
        state_next = ISOLATED;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ISOLATED;
      wait_count <= '0;
    end else begin
      state <= state_next;
      if (state_next != state) begin
        wait_count <= '0;
      end else if (wait_count != 5'd31) begin
        wait_count <= wait_count + 5'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign upper_alloc_ok = state[4];
  assign iso_open = state[3];
  assign upper_rst = state[2];
  assign upper_clk_en = state[1];
  assign pwr_sw_ack = state[0];

  assign power_busy = (state != ON) && (state != ISOLATED);

endmodule
