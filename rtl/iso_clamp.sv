// ============================================================================
// iso_clamp.sv   AND clamps on the switched partition's outputs
// ============================================================================
module iso_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data_in,
  input  logic             clamp_open,
  output logic [WIDTH-1:0] data_out
);

  // One kit AND per bit, so the netlist check finds a clamp on every net and
  // synthesis cannot merge or move them out of the always-on region.
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_clamp
    AND2x2_ASAP7_75t_R u_and (
      .A (data_in[bit_index]),
      .B (clamp_open),
      .Y (data_out[bit_index])
    );
  end

endmodule
