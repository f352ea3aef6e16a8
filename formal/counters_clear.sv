// ============================================================================
// counters_clear.sv   counter clear against the write-side clear
// ============================================================================

// Every port of the top level is free. The script cuts the held copy, its
// valid bit and the request where they leave HCLK, and the registers behind
// clock gates, so these take any value in any cycle. The claims therefore
// hold for any phase of the two clocks.

module counters_clear
  import pilotfish_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [95:0] in_data,
  input  logic        in_valid,
  input  logic        in_sol,
  input  logic        in_sof,
  input  logic        HCLK,
  input  logic        HRESETn,
  input  logic        HSEL,
  input  logic [11:0] HADDR,
  input  logic [1:0]  HTRANS,
  input  logic        HWRITE,
  input  logic [2:0]  HSIZE,
  input  logic [31:0] HWDATA,
  input  logic        HREADY,
  input  logic        scan_enable,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  input  logic        bist_enable
);

  pilotfish_spl u_dut (
    .clk_core, .rst_core_n, .in_data, .in_valid, .in_sol, .in_sof,
    .in_ready (),
    .panel0_data (), .panel0_valid (), .panel0_de (), .panel0_hsync (), .panel0_vsync (),
    .panel0_freq_word (), .panel0_freq_update (),
    .panel1_data (), .panel1_valid (), .panel1_de (), .panel1_hsync (), .panel1_vsync (),
    .panel1_freq_word (), .panel1_freq_update (),
    .panel2_data (), .panel2_valid (), .panel2_de (), .panel2_hsync (), .panel2_vsync (),
    .panel2_freq_word (), .panel2_freq_update (),
    .HCLK, .HRESETn, .HSEL, .HADDR, .HTRANS, .HWRITE, .HSIZE, .HWDATA, .HREADY,
    .HRDATA (), .HREADYOUT (), .HRESP (),
    .scan_enable, .test_mode, .scan_in,
    .scan_out (),
    .bist_enable,
    .bist_done (),
    .bist_fail ()
  );

  // Power-up reset
  logic started = 1'b0;

  always_ff @(posedge clk_core) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_core_n);
    end
  end

  // ==========================================================================
  // Per panel
  // ==========================================================================

  for (genvar p = 0; p < PANELS; p++) begin : g_panel
    logic counters_clear;
    logic write_clear;
    logic active_enable;
    logic write_enable;
    logic active_enable_q;
    logic write_enable_q;
    logic write_clear_q;
    logic counters_clear_q;
    logic [15:0] overrun_count;
    logic [15:0] overrun_count_q;

    // Each signal as its unit sees it
    assign counters_clear = u_dut.g_write[p].u_slot_control.counters_clear;
    assign write_clear    = u_dut.g_write[p].u_slot_control.clear;
    assign active_enable  = u_dut.cfg[p].enable;
    assign write_enable   = u_dut.enable_write[p];
    assign overrun_count  = u_dut.g_write[p].u_slot_control.overrun_count;

    // Cycle before
    always_ff @(posedge clk_core) begin
      active_enable_q  <= active_enable;
      write_enable_q   <= write_enable;
      write_clear_q    <= write_clear;
      counters_clear_q <= counters_clear;
      overrun_count_q  <= overrun_count;
    end

    always_comb begin
      if (started) begin
        // Write side cleared in the cycle of the clear
        if (counters_clear) begin
          assert (write_clear);
          assert (u_dut.g_write[p].u_write_skid.flush);
          assert (!u_dut.g_write[p].u_crop_realign.enable);
          assert (!u_dut.g_write[p].u_slot_control.refuse);
          assert (!u_dut.g_write[p].u_slot_control.refused);
          assert (active_enable);
        end

        // Panel disabled, and its write side cleared, in the cycle before
`ifndef SAME_CYCLE_ONLY
        if (counters_clear) begin
          assert (!active_enable_q);
          assert (!write_enable_q);
          assert (write_clear_q);
        end
`endif

        // Count falls only under the clear or the reset
        if (u_dut.rst_n && !counters_clear_q) begin
          assert (overrun_count >= overrun_count_q);
        end

        // The write side's copy of the enable
        assert (write_enable == active_enable);
      end
    end

`ifdef COVER
    always_comb begin
      if (started) begin
        cover (counters_clear);
        cover (counters_clear && !u_dut.lock_lost_write[p] && !u_dut.bist_active_write[p]);
        cover (counters_clear && overrun_count != '0);
      end
    end
`endif
  end

endmodule
