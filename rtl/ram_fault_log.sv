// ============================================================================
// ram_fault_log.sv   Fault-log register file with BIST access
// ============================================================================
module ram_fault_log (
  input  logic        clk,
  input  logic        rst,

  // Functional ports
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,

  // BIST bus
  input  logic        bist_active,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [6:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        macro_ren;
  logic [6:0]  macro_raddr;
  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic        compare_miss;

  // Port select
  assign macro_ren = bist_active ? bist_read : read_enable;
  assign macro_raddr = bist_active ? bist_addr : read_addr;
  assign macro_wen = bist_active ? bist_write : write_enable;
  assign macro_waddr = bist_active ? bist_addr : write_addr;
  assign macro_wdata = bist_active ? {64{bist_data}} : write_data;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

  // Read compare, sticky until cleared
  // The expected value is taken into a local register, which drives only this
  // macro's compare instead of a net across the die. It is valid because the
  // BIST controller sets it at least a cycle before each compare.
  logic expect_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_value <= 1'b0;
    end else begin
      expect_value <= bist_expect;
    end
  end

  assign compare_miss = bist_active & bist_compare & (read_data != {64{expect_value}});

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      bist_fail <= 1'b0;
    end else if (compare_miss) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
