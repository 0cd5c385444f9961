// ============================================================================
// scan_bit_flipped.sv   Chain with one flop's output inverted
// ============================================================================
module bad_input;

  // The middle flop of the longest chain drives its complement onward, as a
  // flop stitched through its wrong output would.
  initial force `GATE_SCAN_MIDDLE.QN = ~`GATE_SCAN_MIDDLE.int_fwire_IQN;
endmodule
