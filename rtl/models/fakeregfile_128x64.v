// ============================================================================
// fakeregfile_128x64.v   Simulation model of the 128x64 register file
// ============================================================================
module fakeregfile_128x64 (
  output reg  [63:0] rdata_out,
  input  wire [6:0]  raddr_in,
  input  wire        ren_in,
  input  wire [63:0] wdata_in,
  input  wire [6:0]  waddr_in,
  input  wire        wen_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        wclk
);

  reg [63:0] mem [0:127];

  integer word_index;

  // Bench controls
  // The testbench's fault package can stick bits of this instance, which it
  // names by its BIST_FAIL bit. Yosys, which lists the state for the
  // four-state checks, reads the plain macro.
`ifdef SYNTHESIS
  function automatic [63:0] stuck;
    input         write_port;
    input [6:0]  addr;
    input [63:0] value;
    stuck = value;
  endfunction
`else
  integer macro;
  initial macro = shehnai_rob_tb_faults_pkg::macro_number($sformatf("%m"));

  function automatic [63:0] stuck;
    input         write_port;
    input [6:0]  addr;
    input [63:0] value;
    if (shehnai_rob_tb_faults_pkg::fault_count == 0)
      stuck = value;
    else
      stuck = shehnai_rob_tb_faults_pkg::stuck(macro, write_port, addr, value);
  endfunction
`endif

  // Write port, masked
  // An unknown enable or address spoils the whole array, so a four-state
  // simulation shows the fault instead of skipping the write.
  always @(posedge wclk) begin
    if (^wen_in === 1'bx || (wen_in && ^waddr_in === 1'bx)) begin
      for (word_index = 0; word_index < 128; word_index = word_index + 1) begin
        mem[word_index] <= 64'bx;
      end
    end else if (wen_in) begin
      mem[waddr_in] <= stuck(1'b1, waddr_in, (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in));
    end
  end

  // Read port, data held while ren_in is low
  always @(posedge rclk) begin
    if (^ren_in === 1'bx || (ren_in && ^raddr_in === 1'bx)) begin
      rdata_out <= 64'bx;
    end else if (ren_in) begin
      rdata_out <= stuck(1'b0, raddr_in, mem[raddr_in]);
    end
  end

endmodule
