// ============================================================================
// xcheck_tb.sv   unknown control outputs after power-up reset
// ============================================================================

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_HALF_PERIOD = 4.237;
  localparam real HCLK_HALF_PERIOD = 5.0;
  localparam real RESET_NS         = 100.0;
  localparam real RESET_MINIMUM_NS = 40.0;
  localparam int  LINE_WORDS       = 16;
  localparam int  LINE_GAP         = 16;
  localparam int  FRAME_LINES      = 6;
  localparam int  FRAMES           = 4;
  localparam real WATCHDOG_NS      = 50000.0;

  logic        clk_core    = 1'b0;
  logic        HCLK        = 1'b0;
  logic        rst_core_n;
  logic        HRESETn;
  logic [95:0] in_data     = '0;
  logic        in_valid    = 1'b0;
  logic        in_sol      = 1'b0;
  logic        in_sof      = 1'b0;
  logic        in_ready;
  logic        HSEL        = 1'b0;
  logic [11:0] HADDR       = '0;
  logic [1:0]  HTRANS      = '0;
  logic        HWRITE      = 1'b0;
  logic [31:0] HWDATA      = '0;
  logic [31:0] HRDATA;
  logic        HREADYOUT;
  logic        HRESP;
  logic        bist_done;
  logic        bist_fail;
  logic [7:0]  scan_out;

  logic [2:0]  panel_valid;
  logic [2:0]  panel_de;
  logic [2:0]  panel_hsync;
  logic [2:0]  panel_vsync;
  logic [2:0]  panel_freq_update;
  logic [23:0] panel_data [3];
  logic [23:0] panel_freq_word [3];

  real         hclk_start_ns = 0.0;
  real         overlap_ns    = RESET_MINIMUM_NS;
  bit          checking      = 1'b0;
  int          unknown_core  = 0;
  int          unknown_hclk  = 0;
  int          unknown_first = 0;
  int          toggles       = 0;
  int          wrong_reads   = 0;
  logic [31:0] read_data;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #(CORE_HALF_PERIOD) clk_core = !clk_core;

  // HCLK runs from power-up unless +hclk_start_ns holds it low until then.
  // A late HCLK rises first half a period after its start.
  initial begin
    void'($value$plusargs("hclk_start_ns=%f", hclk_start_ns));
    void'($value$plusargs("overlap_ns=%f", overlap_ns));
    #(hclk_start_ns);
    forever #(HCLK_HALF_PERIOD) HCLK = !HCLK;
  end

  pilotfish_spl dut (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .in_data            (in_data),
    .in_valid           (in_valid),
    .in_sol             (in_sol),
    .in_sof             (in_sof),
    .in_ready           (in_ready),
    .panel0_data        (panel_data[0]),
    .panel0_valid       (panel_valid[0]),
    .panel0_de          (panel_de[0]),
    .panel0_hsync       (panel_hsync[0]),
    .panel0_vsync       (panel_vsync[0]),
    .panel0_freq_word   (panel_freq_word[0]),
    .panel0_freq_update (panel_freq_update[0]),
    .panel1_data        (panel_data[1]),
    .panel1_valid       (panel_valid[1]),
    .panel1_de          (panel_de[1]),
    .panel1_hsync       (panel_hsync[1]),
    .panel1_vsync       (panel_vsync[1]),
    .panel1_freq_word   (panel_freq_word[1]),
    .panel1_freq_update (panel_freq_update[1]),
    .panel2_data        (panel_data[2]),
    .panel2_valid       (panel_valid[2]),
    .panel2_de          (panel_de[2]),
    .panel2_hsync       (panel_hsync[2]),
    .panel2_vsync       (panel_vsync[2]),
    .panel2_freq_word   (panel_freq_word[2]),
    .panel2_freq_update (panel_freq_update[2]),
    .HCLK               (HCLK),
    .HRESETn            (HRESETn),
    .HSEL               (HSEL),
    .HADDR              (HADDR),
    .HTRANS             (HTRANS),
    .HWRITE             (HWRITE),
    .HSIZE              (3'd2),
    .HWDATA             (HWDATA),
    .HREADY             (HREADYOUT),
    .HRDATA             (HRDATA),
    .HREADYOUT          (HREADYOUT),
    .HRESP              (HRESP),
    .scan_enable        (1'b0),
    .test_mode          (1'b0),
    .scan_in            (8'd0),
    .scan_out           (scan_out),
    .bist_enable        (1'b0),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail)
  );

  // ==========================================================================
  // Monitors
  // ==========================================================================

  // Sampled on the falling edge, where every registered output has settled
  function automatic string unknown_core_outputs();
    string text;
    text = "";
    if ($isunknown(in_ready))
      text = {text, " in_ready"};
    for (int panel = 0; panel < 3; panel++) begin
      if ($isunknown(panel_valid[panel]))
        text = {text, $sformatf(" panel%0d_valid", panel)};
      if ($isunknown(panel_de[panel]))
        text = {text, $sformatf(" panel%0d_de", panel)};
      if ($isunknown(panel_hsync[panel]))
        text = {text, $sformatf(" panel%0d_hsync", panel)};
      if ($isunknown(panel_vsync[panel]))
        text = {text, $sformatf(" panel%0d_vsync", panel)};
      if ($isunknown(panel_freq_update[panel]))
        text = {text, $sformatf(" panel%0d_freq_update", panel)};
    end
    if ($isunknown(bist_done))
      text = {text, " bist_done"};
    if ($isunknown(bist_fail))
      text = {text, " bist_fail"};
    return text;
  endfunction

  always @(negedge clk_core)
    if (checking) begin
      string unknown;
      unknown = unknown_core_outputs();
      if (unknown != "") begin
        if (unknown_core < 5)
          $display("%0.1f ns: unknown:%s", $realtime, unknown);
        unknown_core++;
      end
    end

  always @(negedge HCLK)
    if (checking && ($isunknown(HREADYOUT) || $isunknown(HRESP))) begin
      if (unknown_hclk < 5)
        $display("%0.1f ns: unknown: HREADYOUT %b, HRESP %b", $realtime, HREADYOUT, HRESP);
      unknown_hclk++;
    end

  always @(posedge clk_core)
    if (checking && panel_valid[0] === 1'b1)
      toggles++;

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge HCLK);
    HSEL   = 1'b1;
    HADDR  = address;
    HTRANS = 2'b10;
    HWRITE = 1'b1;
    @(negedge HCLK);
    HSEL   = 1'b0;
    HTRANS = 2'b00;
    HWRITE = 1'b0;
    HWDATA = data;
    while (HREADYOUT !== 1'b1)
      @(negedge HCLK);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge HCLK);
    HSEL   = 1'b1;
    HADDR  = address;
    HTRANS = 2'b10;
    @(negedge HCLK);
    HSEL   = 1'b0;
    HTRANS = 2'b00;
    while (HREADYOUT !== 1'b1)
      @(negedge HCLK);
    data = HRDATA;
  endtask

  // A register read that is unknown or differs from the handover state
  // that the reset and the apply must leave
  task automatic expect_read(input string name, input logic [31:0] data, input logic [31:0] mask,
                             input logic [31:0] expected);
    $display("%s 0x%08x, expected 0x%08x under mask 0x%08x", name, data, expected, mask);
    if ($isunknown(data & mask) || (data & mask) !== expected) begin
      $display("unknown or wrong: %s", name);
      wrong_reads++;
    end
  endtask

  // ==========================================================================
  // Input frames
  // ==========================================================================

  task automatic send_frames();
    for (int frame = 0; frame < FRAMES; frame++)
      for (int line = 0; line < FRAME_LINES; line++) begin
        for (int word = 0; word < LINE_WORDS; word++) begin
          @(negedge clk_core);
          in_valid = 1'b1;
          in_sol   = word == 0;
          in_sof   = word == 0 && line == 0;
          in_data  = {4{24'(frame * 4096 + line * 64 + word)}};
          @(posedge clk_core);
          while (in_ready !== 1'b1)
            @(posedge clk_core);
        end
        @(negedge clk_core);
        in_valid = 1'b0;
        in_sol   = 1'b0;
        in_sof   = 1'b0;
        repeat (LINE_GAP) @(negedge clk_core);
      end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // An unknown output can stall the stream or the register port for good
  initial begin
    #(hclk_start_ns + WATCHDOG_NS);
    $display("unknown samples: %0d on clk_core outputs, %0d on HCLK outputs, run stalled",
             unknown_core, unknown_hclk);
    $display("XCHECK FAIL");
    $finish;
  end

  initial begin
    // Power-up: both resets fall from unknown to low after 1 ns, so that the
    // asynchronous resets act at once and not at the first clock edge.
    // Outputs are judged once the reset has been held for its minimum
    // length.
    #1.0;
    rst_core_n = 1'b0;
    HRESETn    = 1'b0;
    #(RESET_MINIMUM_NS);
    checking = 1'b1;
    #(RESET_NS - RESET_MINIMUM_NS);
    if (hclk_start_ns > 0.0) begin
      // Late HCLK: both resets rise together overlap_ns after HCLK starts,
      // which leaves the fewest rising HCLK edges inside the overlap
      if ($realtime < hclk_start_ns + overlap_ns)
        #(hclk_start_ns + overlap_ns - $realtime);
      HRESETn    = 1'b1;
      rst_core_n = 1'b1;
    end
    else begin
      @(negedge HCLK);
      HRESETn = 1'b1;
      @(negedge clk_core);
      rst_core_n = 1'b1;
    end
    unknown_first = unknown_core + unknown_hclk;
    if ($realtime < hclk_start_ns + 20.0)
      #(hclk_start_ns + 20.0 - $realtime);
    repeat (50) @(posedge clk_core);

    // Both resets together leave no valid copy and no apply in flight
    ahb_read(12'h000, read_data);
    expect_read("ID", read_data, 32'hFFFF_FFFF, 32'h5053_4C31);
    ahb_read(12'h004, read_data);
    expect_read("APPLY after reset", read_data, 32'h7, 32'h0);

    // Panel 0: 16 by 2 crop, raster of 32 by 6 at full rate
    ahb_write(12'h10C, {4'd0, 12'd2, 4'd0, 12'd16});
    ahb_write(12'h110, {2'd0, 14'd8, 2'd0, 14'd32});
    ahb_write(12'h114, {2'd0, 14'd28, 2'd0, 14'd26});
    ahb_write(12'h118, {4'd0, 12'd1, 4'd0, 12'd6});
    ahb_write(12'h11C, {4'd0, 12'd5, 4'd0, 12'd4});
    ahb_write(12'h120, {16'd16, 15'd0, 1'b1});
    ahb_write(12'h124, 32'h00FF_FFFF);
    ahb_write(12'h100, 32'd1);
    ahb_write(12'h004, 32'd1);

    send_frames();
    repeat (200) @(posedge clk_core);
    // The apply has landed: valid copy, nothing waiting or in flight
    ahb_read(12'h004, read_data);
    expect_read("APPLY after the apply", read_data, 32'h7, 32'h4);
    ahb_read(12'h008, read_data);
    expect_read("STATUS core active", read_data, 32'h1, 32'h1);

    $display("unknown samples: %0d on clk_core outputs, %0d on HCLK outputs (%0d during reset)",
             unknown_core, unknown_hclk, unknown_first);
    $display("panel0_valid high in %0d cycles", toggles);
    $display("register reads unknown or wrong: %0d", wrong_reads);
    if (unknown_core == 0 && unknown_hclk == 0 && wrong_reads == 0 && toggles > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
