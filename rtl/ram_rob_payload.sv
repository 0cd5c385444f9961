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

endmodule
