// ============================================================================
// scan_shift_tb.sv   scan shift through the eight chains of a netlist
// ============================================================================

module scan_shift_tb;

  localparam int  CHAINS        = 8;
  localparam int  LONGEST       = 4096;
  localparam int  EXTRA_SHIFTS  = 256;
  localparam int  SEARCH_BEYOND = 64;
  localparam real HALF_PERIOD   = 20.0;

  logic              tester_clock = 1'b0;
  logic [CHAINS-1:0] scan_in      = '0;
  logic [CHAINS-1:0] scan_out;

  int     length [CHAINS];
  bit     invert [CHAINS];
  bit     pattern [CHAINS][LONGEST + EXTRA_SHIFTS];
  bit     observed [CHAINS][LONGEST + EXTRA_SHIFTS];
  int     shifts;
  int     longest;
  int     failures;
  int     seed;
  int     best_errors;

  // Both clock ports from one 25 MHz tester clock
  always #(HALF_PERIOD) tester_clock = !tester_clock;

  pilotfish_spl dut (
    .clk_core    (tester_clock),
    .rst_core_n  (1'b1),
    .in_data     (96'd0),
    .in_valid    (1'b0),
    .in_sol      (1'b0),
    .in_sof      (1'b0),
    .HCLK        (tester_clock),
    .HRESETn     (1'b1),
    .HSEL        (1'b0),
    .HADDR       (12'd0),
    .HTRANS      (2'd0),
    .HWRITE      (1'b0),
    .HSIZE       (3'd0),
    .HWDATA      (32'd0),
    .HREADY      (1'b1),
    .scan_enable (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .bist_enable (1'b0)
  );

  // Delay at which one chain's output matches its input best, over a window
  // that every candidate delay has filled
  function automatic int best_delay(int chain);
    int best;
    best = -1;
    best_errors = shifts + 1;
    for (int delay = 1; delay <= longest + SEARCH_BEYOND; delay++) begin
      int errors;
      errors = 0;
      for (int cycle = longest + SEARCH_BEYOND - 1; cycle < shifts; cycle++)
        if (observed[chain][cycle] != (pattern[chain][cycle - delay + 1] ^ invert[chain]))
          errors++;
      if (errors < best_errors) begin
        best_errors = errors;
        best = delay;
      end
    end
    return best;
  endfunction

  initial begin
    // Chain lengths from the netlist trace
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int flag;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $display("SCAN FAIL: no length given for chain %0d", chain);
        $finish;
      end
      name = $sformatf("invert%0d=%%d", chain);
      flag = 0;
      void'($value$plusargs(name, flag));
      invert[chain] = flag != 0;
      if (length[chain] < 1 || length[chain] > LONGEST) begin
        $display("SCAN FAIL: chain %0d length %0d out of range", chain, length[chain]);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    shifts = longest + EXTRA_SHIFTS;

    // Random pattern for each chain
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < shifts; cycle++)
        pattern[chain][cycle] = 1'($urandom);

    // Shift: a bit applied ahead of edge k reaches scan_out after edge k + length - 1
    for (int cycle = 0; cycle < shifts; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      @(negedge tester_clock);
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain][cycle] = scan_out[chain];
    end

    // Compare each chain at its own length
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int checked;
      errors = 0;
      checked = 0;
      for (int cycle = length[chain] - 1; cycle < shifts; cycle++) begin
        checked++;
        if (observed[chain][cycle] != (pattern[chain][cycle - length[chain] + 1] ^ invert[chain]))
          errors++;
      end
      if (errors == 0) begin
        $display("chain %0d: %0d flops, %0d bits out in order after %0d shifts", chain, length[chain],
                 checked, length[chain]);
      end else begin
        int delay;
        failures++;
        delay = best_delay(chain);
        $display("chain %0d: %0d flops, %0d of %0d bits wrong; closest delay %0d shifts, with %0d bits wrong",
                 chain, length[chain], errors, checked, delay, best_errors);
      end
    end

    if (failures == 0)
      $display("SCAN PASS: %0d chains, %0d shifts at 25 MHz", CHAINS, shifts);
    else
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
