// ============================================================================
// reset_sync.sv   Reset synchronizer, synchronous assertion and release
// ============================================================================
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic rst_out
);

  // The pin enters the first stage as data, so the synchronized reset both
  // rises and falls two edges after the pin and only ever changes after an
  // edge. Each stage is the kit's flop with set and reset, both tied off:
  // the scan swap takes plain flops alone, so neither stage joins a chain.
  // The flops have only an inverted output, and two in a row give the pin's
  // own polarity.
  logic first_rst;
  logic second_rst_n;
  logic test_mode_n;

  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (rst_n_in),
    .RESETN (1'b1),
    .SETN   (1'b1),
    .QN     (first_rst)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_rst),
    .RESETN (1'b1),
    .SETN   (1'b1),
    .QN     (second_rst_n)
  );

  // Test bypass
  // Scan takes the reset straight from the pin, so it is controllable in
  // test. The select is built from kit cells of its own, so that synthesis
  // cannot merge it into the logic behind it and test_mode held low cuts the
  // pin's path at this cell in every functional mode.
  INVx1_ASAP7_75t_R u_test_mode_n (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (test_mode_n),
    .B2 (second_rst_n),
    .Y  (rst_n_out)
  );

  assign rst_out = ~rst_n_out;

endmodule
