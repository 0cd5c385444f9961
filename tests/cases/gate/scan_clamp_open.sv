// ============================================================================
// scan_clamp_open.sv   Partition scan clamps open with test_mode low
// ============================================================================
module bad_input;

  // The scan clamp enable stays high in functional operation, as with
  // test_mode inverted in its OR, so scan_out[5:0] passes the partition.
  initial force shehnai_rob_tb.dut.scan_clamp_open = 1'b1;
endmodule
