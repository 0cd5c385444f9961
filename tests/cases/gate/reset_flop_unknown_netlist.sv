// ============================================================================
// reset_flop_unknown_netlist.sv   Flop behind pwr_sw_ack never reset
// ============================================================================
module bad_input;
  `include "paths.svh"

  // The flop that drives pwr_sw_ack captures X at every edge, reset
  // included.
  initial force `GATE_ACK_FLOP.D = 1'bx;
endmodule
