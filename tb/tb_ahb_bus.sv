// ============================================================================
// tb_ahb_bus.sv   register port signals and response checks
// ============================================================================

`timescale 1ns/1ps

interface tb_ahb_bus
  import tb_pkg::*;
(
  input logic HCLK,
  input logic HRESETn,
  input logic rst_core_n,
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

  // --------------------------------------------------------------------------
  // Counter clears
  // --------------------------------------------------------------------------

  // Both halves of a panel's ERRORS may fall only after an apply that enables
  // the panel, whose jam clears its write side, or after rst_core_n. Every
  // completed read of ERRORS in every run is held to that. A clear stays
  // allowed until a read shows it, or until the first read that begins more
  // than the interface's 16 HCLK cycles after APPLY was read idle.
  //
  // An APPLY write counts once its data phase has ended with HRESETn high.
  // Where a reset leaves the core's enables in doubt (HRESETn near an APPLY
  // write, or near rst_core_n, which may clear the held copy), every panel
  // is taken as disabled, because a spare allowance can only hide a fault.
  localparam longint CLEAR_SHOWN_HCLK = 16;
  localparam int     CORE_RESET_TAIL  = 3;

  longint      hclk_cycle = 0;
  bit          data_valid = 1'b0;
  logic [11:0] data_address = '0;
  bit          data_write = 1'b0;
  longint      data_cycle = 0;

  logic [PANEL_COUNT-1:0] control_enable = '0;
  logic [PANEL_COUNT-1:0] applied_enable = '0;
  logic [PANEL_COUNT-1:0] apply_enable = '0;
  bit                     apply_pending = 1'b0;
  int                     core_reset_tail = 0;
  bit   [PANEL_COUNT-1:0] clear_allowed = '0;
  longint                 clear_settled [PANEL_COUNT] = '{default: -1};
  bit   [PANEL_COUNT-1:0] errors_seen = '0;
  logic [31:0]            errors_last [PANEL_COUNT] = '{default: '0};
  longint                 errors_checked = 0;
  longint                 errors_cleared = 0;

  // A reset may rise again before the next falling edge of HCLK
  bit bus_reset_seen = 1'b0;
  bit core_reset_seen = 1'b0;

  always @(negedge HRESETn)
    bus_reset_seen = 1'b1;

  always @(negedge rst_core_n)
    core_reset_seen = 1'b1;

  always @(negedge HCLK) begin
    hclk_cycle++;

    // Resets, and the APPLY write whose data phase ended at the last edge
    if (!rst_core_n || core_reset_seen) begin
      core_reset_tail = CORE_RESET_TAIL;
      for (int p = 0; p < PANEL_COUNT; p++) begin
        clear_allowed[p] = 1'b1;
        clear_settled[p] = hclk_cycle;
      end
    end
    if (!HRESETn || bus_reset_seen) begin
      control_enable = '0;
      if (apply_pending || core_reset_tail > 0)
        applied_enable = '0;
    end
    else if (apply_pending) begin
      for (int p = 0; p < PANEL_COUNT; p++)
        if (apply_enable[p] && !applied_enable[p]) begin
          clear_allowed[p] = 1'b1;
          clear_settled[p] = -1;
        end
      applied_enable = apply_enable;
    end
    apply_pending = 1'b0;
    if (rst_core_n && !core_reset_seen && core_reset_tail > 0)
      core_reset_tail--;
    bus_reset_seen = 1'b0;
    core_reset_seen = 1'b0;

    // Data phase of the transfer whose address phase ended at the last
    // rising edge
    if (armed && data_valid && HRESETn && HREADYOUT && !HRESP) begin
      for (int p = 0; p < PANEL_COUNT; p++) begin
        if (data_write && data_address == panel_register(p, REG_CONTROL))
          control_enable[p] = HWDATA[0];
        if (!data_write && data_address == panel_register(p, REG_ERRORS))
          check_errors(p, HRDATA);
      end
      if (data_write && data_address == REG_APPLY && HWDATA[0]) begin
        apply_pending = 1'b1;
        apply_enable = control_enable;
      end
      if (!data_write && data_address == REG_APPLY && HRDATA[1:0] == 2'b00)
        for (int p = 0; p < PANEL_COUNT; p++)
          if (clear_allowed[p] && clear_settled[p] < 0)
            clear_settled[p] = hclk_cycle;
    end

    // Address phase sampled at the next rising edge, whose data phase the
    // next falling edge sees
    data_valid = HRESETn && HREADYOUT && HSEL && HTRANS[1];
    data_address = HADDR;
    data_write = HWRITE;
    data_cycle = hclk_cycle;
  end

  function automatic void check_errors(int p, logic [31:0] value);
    bit fell;
    errors_checked++;
    fell = errors_seen[p] && (value[31:16] < errors_last[p][31:16] ||
                              value[15:0] < errors_last[p][15:0]);
    if (fell) begin
      errors_cleared++;
      if (!clear_allowed[p])
        fail($sformatf("panel %0d ERRORS fell from %08h to %08h without an apply that enables the panel or rst_core_n",
                       p, errors_last[p], value));
      clear_allowed[p] = 1'b0;
    end
    else if (clear_allowed[p] && clear_settled[p] >= 0 &&
             data_cycle > clear_settled[p] + CLEAR_SHOWN_HCLK)
      clear_allowed[p] = 1'b0;
    errors_seen[p] = 1'b1;
    errors_last[p] = value;
  endfunction

endinterface
