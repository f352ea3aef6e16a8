// ============================================================================
// bist_tb.sv   memory BIST of a netlist at the functional clocks
// ============================================================================

module bist_tb;

  localparam real CORE_HALF_PERIOD = 4.237;
  localparam real HCLK_HALF_PERIOD = 5.0;
  localparam int  TIMEOUT_CYCLES   = 20000;
  localparam int  STATUS_CYCLES    = 40;
  localparam int  MACROS           = 12;

  logic        clk_core    = 1'b0;
  logic        HCLK        = 1'b0;
  logic        rst_core_n  = 1'b0;
  logic        HRESETn     = 1'b0;
  logic        bist_enable = 1'b0;
  logic        HSEL        = 1'b0;
  logic [11:0] HADDR       = '0;
  logic [1:0]  HTRANS      = '0;
  logic [2:0]  HSIZE       = 3'd2;
  logic [31:0] HRDATA;
  logic        HREADYOUT;
  logic        HRESP;
  logic        bist_done;
  logic        bist_fail;

  int          failures = 0;
  int          cycles;
  logic [31:0] bist_register;
  logic [31:0] status_register;

  // Asynchronous clocks, HCLK started a third of a period late
  always #(CORE_HALF_PERIOD) clk_core = !clk_core;
  initial begin
    #3.3;
    forever #(HCLK_HALF_PERIOD) HCLK = !HCLK;
  end

  pilotfish_spl dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .in_data     (96'd0),
    .in_valid    (1'b0),
    .in_sol      (1'b0),
    .in_sof      (1'b0),
    .HCLK        (HCLK),
    .HRESETn     (HRESETn),
    .HSEL        (HSEL),
    .HADDR       (HADDR),
    .HTRANS      (HTRANS),
    .HWRITE      (1'b0),
    .HSIZE       (HSIZE),
    .HWDATA      (32'd0),
    .HREADY      (HREADYOUT),
    .HRDATA      (HRDATA),
    .HREADYOUT   (HREADYOUT),
    .HRESP       (HRESP),
    .scan_enable (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .bist_enable (bist_enable),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  task automatic check(bit ok, string what);
    if (!ok) begin
      failures++;
      $display("BIST error: %s", what);
    end
  endtask

  // Single AHB-Lite word read, driven and sampled on the falling edge
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge HCLK);
    HSEL   = 1'b1;
    HADDR  = address;
    HTRANS = 2'b10;
    @(negedge HCLK);
    HSEL   = 1'b0;
    HTRANS = 2'b00;
    while (!HREADYOUT)
      @(negedge HCLK);
    data = HRDATA;
    check(!HRESP, $sformatf("read of 0x%03x got an ERROR response", address));
  endtask

  initial begin
    // Both resets together, with both clocks running
    #100;
    @(negedge HCLK);
    HRESETn = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (20) @(posedge clk_core);
    check(!bist_done && !bist_fail, "bist_done or bist_fail high before the test");

    // Run until done
    bist_enable = 1'b1;
    cycles = 0;
    while (!bist_done && cycles < TIMEOUT_CYCLES) begin
      @(posedge clk_core);
      cycles++;
    end
    check(bist_done, $sformatf("bist_done not high after %0d core cycles", cycles));
    $display("bist_done after %0d core cycles, bist_fail %0d", cycles, bist_fail);
    check(!bist_fail, "bist_fail high");

    // Result per macro through the register port
    repeat (STATUS_CYCLES) @(posedge HCLK);
    ahb_read(12'h00C, bist_register);
    ahb_read(12'h008, status_register);
    for (int macro = 0; macro < MACROS; macro++)
      $display("macro %2d (slot %0d, %s): %s", macro, macro / 2, macro % 2 ? "512x32" : "512x64",
               bist_register[macro] ? "FAIL" : "pass");
    check(bist_register[16], "BIST register shows no done");
    check(!bist_register[17], "BIST register shows a fail");
    check(bist_register[11:0] == '0, $sformatf("BIST register fail bits 0x%03x", bist_register[11:0]));
    check(status_register[9:8] == 2'b01, $sformatf("STATUS[9:8] %b", status_register[9:8]));

    // Both outputs return to 0 once the enable falls
    bist_enable = 1'b0;
    repeat (10) @(posedge clk_core);
    check(!bist_done && !bist_fail, "bist_done or bist_fail still high after bist_enable fell");

    if (failures == 0)
      $display("BIST PASS: %0d macros", MACROS);
    else
      $display("BIST FAIL: %0d errors", failures);
    $finish;
  end

endmodule
