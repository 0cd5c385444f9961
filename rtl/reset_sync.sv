// ============================================================================
// reset_sync.sv   Reset synchronizer, asynchronous assertion
// ============================================================================
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic rst_out
);

  // Stage one comes out of reset with QN high and falls on the first edge
  // after release. Stage two is held low and copies the complement, so its
  // QN is the synchronized active-low reset.
  logic first_rst;
  logic second_rst_n;
  logic test_mode_n;

  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .QN     (first_rst)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_rst),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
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
