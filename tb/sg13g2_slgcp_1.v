// ============================================================================
// sg13g2_slgcp_1.v   clock gate cell for local Verilator runs
// ============================================================================

// The kit's model is written with UDPs, which Verilator does not read
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  reg enable_latched;

  always_latch
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;
endmodule
