// ============================================================================
// tb_ahb_bus.sv   register port signals and response checks
// ============================================================================

`timescale 1ns/1ps

interface tb_ahb_bus
  import tb_pkg::*;
(
  input logic HCLK,
  input logic HRESETn,
  input logic armed
);

  logic        HSEL;
  logic [11:0] HADDR;
  logic [1:0]  HTRANS;
  logic        HWRITE;
  logic [2:0]  HSIZE;
  logic [31:0] HWDATA;
  logic [31:0] HRDATA;
  logic        HREADYOUT;
  logic        HRESP;

  // Copies that drive the design, so that its inputs change through
  // continuous assignments and not only through the master's class
  wire        dut_HSEL   = HSEL;
  wire [11:0] dut_HADDR  = HADDR;
  wire [1:0]  dut_HTRANS = HTRANS;
  wire        dut_HWRITE = HWRITE;
  wire [2:0]  dut_HSIZE  = HSIZE;
  wire [31:0] dut_HWDATA = HWDATA;

  initial begin
    HSEL   = 1'b0;
    HADDR  = '0;
    HTRANS = 2'b00;
    HWRITE = 1'b0;
    HSIZE  = 3'd2;
    HWDATA = '0;
  end

  // The only responses are OKAY with no wait state and the two-cycle ERROR.
  // Responses are sampled at the falling edge, where they are settled.
  logic previous_first_error = 1'b0;
  logic previous_reset = 1'b1;

  always @(negedge HCLK) begin
    if (armed) begin
      if (!HRESETn && (!HREADYOUT || HRESP))
        fail($sformatf("HREADYOUT %0b HRESP %0b while HRESETn is low", HREADYOUT, HRESP));
      if (HRESETn && !previous_reset) begin
        if (previous_first_error && !(HREADYOUT && HRESP))
          fail("ERROR response not completed in its second cycle");
        if (!previous_first_error && HREADYOUT && HRESP)
          fail("one-cycle ERROR response");
        if (!HREADYOUT && !HRESP)
          fail("wait state inserted by the register port");
      end
    end
    previous_first_error <= HRESETn && !HREADYOUT && HRESP;
    previous_reset <= !HRESETn;
  end

endinterface
