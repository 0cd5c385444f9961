// ============================================================================
// fakeregfile_32x46.v   Simulation model of the 32x46 register file
// ============================================================================
module fakeregfile_32x46 (
  rdata_out,
  raddr_in,
  ren_in,
  wdata_in,
  waddr_in,
  wen_in,
  wmask_in,
  rclk,
  wclk
);

  output [45:0] rdata_out;
  input  [4:0]  raddr_in;
  input         ren_in;
  input  [45:0] wdata_in;
  input  [4:0]  waddr_in;
  input         wen_in;
  input  [45:0] wmask_in;
  input         rclk;
  input         wclk;

endmodule
