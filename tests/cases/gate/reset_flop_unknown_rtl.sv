// ============================================================================
// reset_flop_unknown_rtl.sv   Power sequencer state never reset, RTL
// ============================================================================
module bad_input;

  // The power sequencer's state stays unknown through every reset, so
  // pwr_sw_ack and the clamp enable read X.
  initial force shehnai_rob_tb.dut.u_power_ctl.state = 'x;
endmodule
