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
  // The testbench's fault package can stick bits of this instance, which it
  // names by its BIST_FAIL bit, and cut VDD_SW under the partition's macros.
  // Yosys, which lists the state for the four-state checks, reads the plain
  // macro.
`ifdef SYNTHESIS
  function automatic [45:0] stuck;
    input         write_port;
    input [4:0]  addr;
    input [45:0] value;
    stuck = value;
  endfunction
`else
  integer           macro;
  initial macro = shehnai_rob_tb_faults_pkg::macro_number($sformatf("%m"));

  function automatic [45:0] stuck;
    input         write_port;
    input [4:0]  addr;
    input [45:0] value;
    if (shehnai_rob_tb_faults_pkg::fault_count == 0)
      stuck = value;
    else
      stuck = 46'(shehnai_rob_tb_faults_pkg::stuck(macro, write_port, addr, 64'(value)));
  endfunction

  // Words lost at the cut, read data changing while the rail is off
  always @(shehnai_rob_tb_faults_pkg::rail_cuts)
    if (shehnai_rob_tb_faults_pkg::upper_macro(macro))
      for (word = 0; word < 32; word = word + 1)
        mem[word] <= 46'(shehnai_rob_tb_faults_pkg::noise());

  always @(shehnai_rob_tb_faults_pkg::off_ticks)
    if (shehnai_rob_tb_faults_pkg::upper_off && shehnai_rob_tb_faults_pkg::upper_macro(macro))
      rdata_out <= 46'(shehnai_rob_tb_faults_pkg::noise());
`endif

  // Masked write
  // An unknown enable or address spoils the whole array, as the real macro
  // gives no guarantee for it.
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      mem[waddr_in] <= stuck(1'b1, waddr_in, (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in));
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
      rdata_out <= stuck(1'b0, raddr_in, mem[raddr_in]);
    end
    else if (ren_in !== 1'b0) begin
      rdata_out <= 46'bx;
    end
  end

endmodule
