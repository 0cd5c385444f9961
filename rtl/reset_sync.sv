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

  // Scan takes the reset straight from the pin, so it is controllable in test.
  assign rst_n_out = test_mode ? rst_n_in : second_rst_n;
  assign rst_out = ~rst_n_out;

endmodule
