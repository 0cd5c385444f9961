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

  output reg [45:0] rdata_out;
  input      [4:0]  raddr_in;
  input             ren_in;
  input      [45:0] wdata_in;
  input      [4:0]  waddr_in;
  input             wen_in;
  input      [45:0] wmask_in;
  input             rclk;
  input             wclk;

  reg        [45:0] mem [0:31];
  integer           word;

  // Bench controls
  // The testbench's fault package names this instance by its BIST_FAIL bit.
  // With no fault entered and VDD_SW on, the model is the plain macro.
  integer           macro;
  initial macro = shehnai_rob_tb_faults_pkg::macro_number($sformatf("%m"));

  // Masked write
  // An unknown enable or address spoils the whole array, as the real macro
  // gives no guarantee for it.
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      if (shehnai_rob_tb_faults_pkg::fault_count == 0)
        mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
      else
        mem[waddr_in] <= 46'(shehnai_rob_tb_faults_pkg::stuck(macro, 1'b1, waddr_in,
                           64'((wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in))));
    end
    else if (wen_in !== 1'b0) begin
      for (word = 0; word < 32; word = word + 1) begin
        mem[word] <= 46'bx;
      end
    end
  end

  // Read, held while the enable is low
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if (shehnai_rob_tb_faults_pkg::fault_count == 0)
        rdata_out <= mem[raddr_in];
      else
        rdata_out <= 46'(shehnai_rob_tb_faults_pkg::stuck(macro, 1'b0, raddr_in, 64'(mem[raddr_in])));
    end
    else if (ren_in !== 1'b0) begin
      rdata_out <= 46'bx;
    end
  end

  // Switched rail cut
  always @(shehnai_rob_tb_faults_pkg::rail_cuts)
    if (shehnai_rob_tb_faults_pkg::upper_macro(macro))
      for (word = 0; word < 32; word = word + 1)
        mem[word] <= 46'(shehnai_rob_tb_faults_pkg::noise());

  always @(shehnai_rob_tb_faults_pkg::off_ticks)
    if (shehnai_rob_tb_faults_pkg::upper_off && shehnai_rob_tb_faults_pkg::upper_macro(macro))
      rdata_out <= 46'(shehnai_rob_tb_faults_pkg::noise());

endmodule
