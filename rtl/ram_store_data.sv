// ============================================================================
// ram_store_data.sv   Store-data register file with BIST access
// ============================================================================
module ram_store_data
  import shehnai_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // Functional ports
  input  logic                 ren,
  input  logic [SQ_IDX_W-1:0]  raddr,
  output logic [DATA_W-1:0]    rdata,
  input  logic                 wen,
  input  logic [SQ_IDX_W-1:0]  waddr,
  input  logic [DATA_W-1:0]    wdata,

  // BIST
  input  logic                 bist_active,
  input  logic                 bist_write,
  input  logic                 bist_read,
  input  logic [6:0]           bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_compare,
  input  logic                 bist_expect,
  input  logic                 bist_clear,
  output logic                 bist_fail
);

  logic                 bist_in_range;
  logic                 macro_ren;
  logic [SQ_IDX_W-1:0]  macro_raddr;
  logic                 macro_wen;
  logic [SQ_IDX_W-1:0]  macro_waddr;
  logic [DATA_W-1:0]    macro_wdata;
  logic                 compare_miss;

  // BIST addresses beyond the 64 words are ignored
  assign bist_in_range = bist_addr[6] == 1'b0;

  // Port select
  assign macro_ren = bist_active ? (bist_read && bist_in_range) : ren;
  assign macro_raddr = bist_active ? bist_addr[SQ_IDX_W-1:0] : raddr;
  assign macro_wen = bist_active ? (bist_write && bist_in_range) : wen;
  assign macro_waddr = bist_active ? bist_addr[SQ_IDX_W-1:0] : waddr;
  assign macro_wdata = bist_active ? {DATA_W{bist_data}} : wdata;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({DATA_W{1'b1}})
  );

  // Read compare, sticky until cleared
  // The expected value is taken into a local register, which drives only this
  // macro's compare instead of a net to all 24 wrappers. It is valid because
  // the BIST controller holds it through each March element and the first
  // cycle of an element compares nothing.
  logic                 expect_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_value <= 1'b0;
    end else begin
      expect_value <= bist_expect;
    end
  end

  assign compare_miss = bist_active && bist_compare && bist_in_range && rdata != {DATA_W{expect_value}};

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      bist_fail <= 1'b0;
    end else if (compare_miss) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
