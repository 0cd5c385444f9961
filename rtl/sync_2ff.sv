// ============================================================================
// sync_2ff.sv   Two-flop synchronizer with asynchronous reset
// ============================================================================
module sync_2ff #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  // The kit's flop with asynchronous set and reset has only an inverted
  // output (RESETN low drives QN high, SETN low drives QN low). Two in a row
  // give the true level, so during reset the first stage holds the
  // complement of RESET_VALUE and the second holds RESET_VALUE.
  logic first_n;

  if (RESET_VALUE) begin : g_reset_high
    DFFASRHQNx1_ASAP7_75t_R u_first (
      .CLK    (clk),
      .D      (data_in),
      .RESETN (1'b1),
      .SETN   (rst_n),
      .QN     (first_n)
    );
    DFFASRHQNx1_ASAP7_75t_R u_second (
      .CLK    (clk),
      .D      (first_n),
      .RESETN (rst_n),
      .SETN   (1'b1),
      .QN     (data_out)
    );
  end else begin : g_reset_low
    DFFASRHQNx1_ASAP7_75t_R u_first (
      .CLK    (clk),
      .D      (data_in),
      .RESETN (rst_n),
      .SETN   (1'b1),
      .QN     (first_n)
    );
    DFFASRHQNx1_ASAP7_75t_R u_second (
      .CLK    (clk),
      .D      (first_n),
      .RESETN (1'b1),
      .SETN   (rst_n),
      .QN     (data_out)
    );
  end

endmodule
