// ============================================================================
// flop_fed_from_partition.sv   Always-on flop fed from the partition unclamped
// ============================================================================
module bad_input;
  `include "paths.svh"

  // A BIST flop of the top takes one partition output straight, without a
  // clamp, as a missed clamp on a new signal would let it. BIST does not
  // run in the power test, so traffic is not disturbed.
  initial force `GATE_BIST_FLOP.D = ^(`GATE_UPPER_OUTPUT_0);
endmodule
