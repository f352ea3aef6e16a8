// ============================================================================
// tb_pilotfish_spl.sv   self-checking testbench of the splitter
// ============================================================================

`timescale 1ns/1ps

module tb_pilotfish_spl;
  import tb_pkg::*;
  import tb_test_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real core_period = 8.474;
  real hclk_period = 10.0;

  logic clk_core = 1'b0;
  logic HCLK = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period))
      ;
    forever begin
      wait_ns(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  tb_ports ports (
    .clk_core (clk_core),
    .HCLK     (HCLK)
  );

  tb_ahb_bus ahb (
    .HCLK       (HCLK),
    .HRESETn    (ports.HRESETn),
    .rst_core_n (ports.rst_core_n),
    .armed      (ports.armed)
  );

  pilotfish_spl dut (
    .clk_core           (clk_core),
    .rst_core_n         (ports.rst_core_n),
    .in_data            (ports.in_data),
    .in_valid           (ports.in_valid),
    .in_sol             (ports.in_sol),
    .in_sof             (ports.in_sof),
    .in_ready           (ports.in_ready),
    .panel0_data        (ports.panel_data[0]),
    .panel0_valid       (ports.panel_valid[0]),
    .panel0_de          (ports.panel_de[0]),
    .panel0_hsync       (ports.panel_hsync[0]),
    .panel0_vsync       (ports.panel_vsync[0]),
    .panel0_freq_word   (ports.panel_freq_word[0]),
    .panel0_freq_update (ports.panel_freq_update[0]),
    .panel1_data        (ports.panel_data[1]),
    .panel1_valid       (ports.panel_valid[1]),
    .panel1_de          (ports.panel_de[1]),
    .panel1_hsync       (ports.panel_hsync[1]),
    .panel1_vsync       (ports.panel_vsync[1]),
    .panel1_freq_word   (ports.panel_freq_word[1]),
    .panel1_freq_update (ports.panel_freq_update[1]),
    .panel2_data        (ports.panel_data[2]),
    .panel2_valid       (ports.panel_valid[2]),
    .panel2_de          (ports.panel_de[2]),
    .panel2_hsync       (ports.panel_hsync[2]),
    .panel2_vsync       (ports.panel_vsync[2]),
    .panel2_freq_word   (ports.panel_freq_word[2]),
    .panel2_freq_update (ports.panel_freq_update[2]),
    .HCLK               (HCLK),
    .HRESETn            (ports.HRESETn),
    .HSEL               (ahb.dut_HSEL),
    .HADDR              (ahb.dut_HADDR),
    .HTRANS             (ahb.dut_HTRANS),
    .HWRITE             (ahb.dut_HWRITE),
    .HSIZE              (ahb.dut_HSIZE),
    .HWDATA             (ahb.dut_HWDATA),
    .HREADY             (ahb.HREADY),
    .HRDATA             (ahb.HRDATA),
    .HREADYOUT          (ahb.HREADYOUT),
    .HRESP              (ahb.HRESP),
    .scan_enable        (ports.scan_enable),
    .test_mode          (ports.test_mode),
    .scan_in            (ports.scan_in),
    .scan_out           (ports.scan_out),
    .bist_enable        (ports.bist_enable),
    .bist_done          (ports.bist_done),
    .bist_fail          (ports.bist_fail)
  );

  // ==========================================================================
  // Input and BIST port checks
  // ==========================================================================

  longint bist_high = 0;
  longint bist_low = 100;

  always @(posedge clk_core)
    ports.cycle <= ports.cycle + 1;

  // Sampled at the falling edge, where every output has settled
  always @(negedge clk_core) begin
    bit bist_busy;
    bist_high = ports.bist_enable ? bist_high + 1 : 0;
    bist_low = ports.bist_enable ? 0 : bist_low + 1;
    bist_busy = ports.bist_enable || bist_low < 12;
    if (ports.armed) begin
      if (!ports.rst_core_n) begin
        since_release = 0;
        if (ports.in_ready)
          fail("in_ready high while rst_core_n is low");
        if (ports.bist_done || ports.bist_fail)
          fail("bist_done or bist_fail high while rst_core_n is low");
      end
      else
        since_release++;
      // With bist_enable high through a core reset, the test starts anew
      // from the release, and in_ready may rise until it does
      if (bist_high > 5 && ports.in_ready && !(ports.rst_core_n && since_release <= 6))
        fail("in_ready high while BIST runs");
      if (ports.rst_core_n && since_release == 9 && !bist_busy && !ports.in_ready)
        fail("in_ready not high 8 core cycles after rst_core_n was released");
      if (ports.rst_core_n && since_release > 9 && !bist_busy) begin
        if (!ports.in_ready) begin
          low_run++;
          low_cycles++;
          if (ready_mode == READY_STRICT)
            fail("in_ready low with every panel in its legal window");
        end
        else begin
          if (low_run > 0) begin
            low_stretches++;
            if (low_run > longest_low)
              longest_low = low_run;
            if (ready_mode == READY_BOUNDED && low_run > STALL_LIMIT)
              fail($sformatf("in_ready low for %0d cycles", low_run));
          end
          low_run = 0;
        end
      end
      if (ports.in_valid && ports.in_ready && ports.cycle >= window_from &&
          ports.cycle < window_to)
        window_transfers++;
    end
  end

  // ==========================================================================
  // Run selection
  // ==========================================================================


  tb_test bench;

  initial begin
    string test;
    int    seed;
    real   limit_ns;
    ports.cycle = 0;
    ports.armed = 1'b0;
    ports.rst_core_n = 1'b0;
    ports.HRESETn = 1'b0;
    ports.scan_enable = 1'b0;
    ports.test_mode = 1'b0;
    ports.scan_in = 8'h00;
    ports.bist_enable = 1'b0;
    if (!$value$plusargs("test=%s", test))
      test = "virus";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("error_limit=%d", error_limit))
      ;
    trace_lock = $test$plusargs("trace_lock");
    void'($urandom(seed));
    $display("test %s seed %0d core period %0.3f ns", test, seed, core_period);
    limit_ns = 6.0e6;
    fork
      begin
        wait_ns(limit_ns);
        fail($sformatf("watchdog: run not finished after %0.0f ns", limit_ns));
        report_request = 1'b1;
        #20;
        $display("BENCH FAIL watchdog");
        $finish;
      end
      begin
        wait_ps($urandom_range(9999));
        forever begin
          wait_ns(hclk_period / 2.0);
          HCLK = ~HCLK;
        end
      end
    join_none
    bench = new(ports, ahb);
    bench.run_test(test);
  end

endmodule
