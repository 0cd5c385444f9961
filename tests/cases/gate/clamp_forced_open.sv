// ============================================================================
// clamp_forced_open.sv   One partition clamp that never closes
// ============================================================================
module bad_input;
  `include "paths.svh"

  // head_complete[3] of the partition passes its clamp at all times
  initial force `GATE_CLAMP_11.Y = `GATE_CLAMP_11.A;
endmodule
