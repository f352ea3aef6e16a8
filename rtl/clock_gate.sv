// ============================================================================
// clock_gate.sv   latch-based clock gate with scan override
// ============================================================================

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_enable,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .GCLK (gated_clk),
    .GATE (enable),
    .CLK  (clk),
    .SCE  (scan_enable)
  );

endmodule
