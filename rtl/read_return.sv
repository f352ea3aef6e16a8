// ============================================================================
// read_return.sv   panel read slot select and return register
// ============================================================================

module read_return
  import pilotfish_pkg::*;
(
  input  logic                        clk,
  input  logic                        scan_enable,

  // Capture registers of the panel's two slots (RD2)
  input  logic [1:0]                  capture_valid,
  input  logic [1:0][WORD_BITS-1:0]   capture_data,

  // Return register (RD3)
  output logic [WORD_BITS-1:0]        word
);

  logic word_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (|capture_valid),
    .scan_enable (scan_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= capture_valid[1] ? capture_data[1] : capture_data[0];
  end

endmodule
