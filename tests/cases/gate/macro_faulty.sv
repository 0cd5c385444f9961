// ============================================================================
// macro_faulty.sv   Store-data register file with a stuck read bit
// ============================================================================
module bad_input;
  `include "macros.svh"

  // Macro 19 (store pipe 1, load pipe 0) reads bit 0 as 0 in every run,
  // the fault-free ones included.
  initial force `GATE_MACRO_19.rdata_out[0] = 1'b0;
endmodule
