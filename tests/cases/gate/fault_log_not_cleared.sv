// ============================================================================
// fault_log_not_cleared.sv   Second fault-log register file never written
// ============================================================================
module bad_input;
  `include "macros.svh"

  // Words 128 to 255 keep the unknown contents of the start.
  initial force `GATE_MACRO_23.wen_in = 1'b0;
endmodule
