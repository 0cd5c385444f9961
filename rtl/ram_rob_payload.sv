// ============================================================================
// ram_rob_payload.sv   Payload macro wrapper with BIST access
// ============================================================================
module ram_rob_payload
  import shehnai_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  // Functional ports
  input  logic                              ren,
  input  logic [ROW_W-2:0]                  raddr,
  output logic [PAYLOAD_W-1:0]              rdata,
  input  logic                              wen,
  input  logic [ROW_W-2:0]                  waddr,
  input  logic [PAYLOAD_W-1:0]              wdata,

  // BIST
  input  logic                              bist_active,
  input  logic                              bist_write,
  input  logic                              bist_read,
  input  logic [6:0]                        bist_addr,
  input  logic                              bist_data,
  input  logic                              bist_compare,
  input  logic                              bist_expect,
  input  logic                              bist_clear,
  output logic                              bist_fail
);

  localparam int DEPTH = 32;

  // BIST owns both ports while active
  logic                                     bist_in_range;
  logic                                     macro_ren;
  logic [ROW_W-2:0]                         macro_raddr;
  logic                                     macro_wen;
  logic [ROW_W-2:0]                         macro_waddr;
  logic [PAYLOAD_W-1:0]                     macro_wdata;
  logic                                     read_in_range_q;
  logic                                     fail_q;
  logic                                     data_q;
  logic                                     expect_q;

  assign bist_in_range = bist_addr < 7'(DEPTH);
  assign macro_ren = bist_active ? bist_read & bist_in_range : ren;
  assign macro_raddr = bist_active ? bist_addr[ROW_W-2:0] : raddr;
  assign macro_wen = bist_active ? bist_write & bist_in_range : wen;
  assign macro_waddr = bist_active ? bist_addr[ROW_W-2:0] : waddr;
  assign macro_wdata = bist_active ? {PAYLOAD_W{data_q}} : wdata;

  fakeregfile_32x46 u_macro (
    .rdata_out (rdata),
    .raddr_in  (macro_raddr),
    .ren_in    (macro_ren),
    .wdata_in  (macro_wdata),
    .waddr_in  (macro_waddr),
    .wen_in    (macro_wen),
    .wmask_in  ({PAYLOAD_W{1'b1}}),
    .rclk      (clk),
    .wclk      (clk)
  );

  // Write data and expected bit, registered here
  // The BIST engine holds both for a whole march element, whose first cycle
  // neither writes nor compares, so a local copy cuts their fanout from one
  // register to every wrapper without changing what is written or compared.
  always_ff @(posedge clk) begin
    if (rst) begin
      data_q <= 1'b0;
      expect_q <= 1'b0;
    end
    else begin
      data_q <= bist_data;
      expect_q <= bist_expect;
    end
  end

  // Read data compare
  // The compare follows the range of the read that produced the data, so a
  // word read below the depth is checked even if the address has moved on.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_in_range_q <= 1'b0;
      fail_q <= 1'b0;
    end
    else begin
      if (bist_active && bist_read) begin
        read_in_range_q <= bist_in_range;
      end
      if (bist_clear) begin
        fail_q <= 1'b0;
      end
      else if (bist_active && bist_compare && read_in_range_q && (expect_q ? ~&rdata : |rdata)) begin
        fail_q <= 1'b1;
      end
    end
  end

  assign bist_fail = fail_q;

endmodule
