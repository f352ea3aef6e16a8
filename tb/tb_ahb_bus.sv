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
  logic        HREADY;

  // Copies that drive the design, so that its inputs change through
  // continuous assignments and not only through the master's class
  wire        dut_HSEL   = HSEL;
  wire [11:0] dut_HADDR  = HADDR;
  wire [1:0]  dut_HTRANS = HTRANS;
  wire        dut_HWRITE = HWRITE;
  wire [2:0]  dut_HSIZE  = HSIZE;
  wire [31:0] dut_HWDATA = HWDATA;

  // --------------------------------------------------------------------------
  // Second slave
  // --------------------------------------------------------------------------

  // Every NONSEQ or SEQ transfer with HSEL at 0 goes to a second slave, which
  // answers OKAY after other_stall wait states, as set with its address
  // phase. HREADY is the response of whichever slave holds the data phase.
  int   other_stall = 0;
  bit   other_phase = 1'b0;
  int   other_left = 0;
  logic other_ready;

  assign other_ready = other_left == 0;
  assign HREADY = other_phase ? other_ready : HREADYOUT;

  wire        master_HRESP  = other_phase ? 1'b0 : HRESP;
  wire [31:0] master_HRDATA = other_phase ? 32'h0BAD_0BAD : HRDATA;

  always @(posedge HCLK or negedge HRESETn) begin
    if (!HRESETn) begin
      other_phase <= 1'b0;
      other_left <= 0;
    end
    else if (HREADY) begin
      other_phase <= !HSEL && HTRANS[1];
      other_left <= (!HSEL && HTRANS[1]) ? other_stall : 0;
    end
    else if (other_left > 0)
      other_left <= other_left - 1;
  end

  initial begin
    HSEL   = 1'b0;
    HADDR  = '0;
    HTRANS = 2'b00;
    HWRITE = 1'b0;
    HSIZE  = 3'd2;
    HWDATA = '0;
  end

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------

  // A word read of a mapped register completes with exactly one wait state,
  // a mapped word write and an IDLE or BUSY cycle with none, and every other
  // transfer with the two-cycle ERROR. Responses are sampled at the falling
  // edge, where they are settled.
  localparam int PHASE_NONE  = 0;
  localparam int PHASE_WRITE = 1;
  localparam int PHASE_READ  = 2;
  localparam int PHASE_ERROR = 3;

  int          phase_kind = PHASE_NONE;
  int          phase_cycle = 0;
  logic [11:0] phase_address = '0;
  logic        previous_reset = 1'b1;

  // Address map of the interface, section 6
  function automatic bit mapped_word(logic [11:0] address, logic [2:0] size);
    if (size != 3'd2 || address[1:0] != 2'b00)
      return 1'b0;
    if (address < 12'h010)
      return 1'b1;
    return address >= 12'h100 && address < 12'h1C0 && address[5:2] != 4'hB;
  endfunction

  function automatic int address_kind();
    if (!HSEL || !HTRANS[1])
      return PHASE_NONE;
    if (!mapped_word(HADDR, HSIZE))
      return PHASE_ERROR;
    return HWRITE ? PHASE_WRITE : PHASE_READ;
  endfunction

  // {HREADYOUT, HRESP} in a cycle of a data phase, counted from 0
  function automatic logic [1:0] expected_response(int kind, int cycle);
    case (kind)
      PHASE_READ:  return (cycle == 0) ? 2'b00 : 2'b10;
      PHASE_ERROR: return (cycle == 0) ? 2'b01 : 2'b11;
      default:     return 2'b10;
    endcase
  endfunction

  function automatic string phase_name();
    case (phase_kind)
      PHASE_WRITE: return $sformatf("write of 0x%03h", phase_address);
      PHASE_READ:  return $sformatf("read of 0x%03h", phase_address);
      PHASE_ERROR: return $sformatf("bad transfer at 0x%03h", phase_address);
      default:     return "idle cycle";
    endcase
  endfunction

  // In the first cycle after HRESETn the transfer sampled at the last edge
  // was accepted only if the reset had ended by then, so either answer holds
  always @(negedge HCLK) begin
    logic [1:0] response;
    response = {HREADYOUT, HRESP};
    if (armed) begin
      if (!HRESETn && response !== 2'b10)
        fail($sformatf("HREADYOUT %0b HRESP %0b while HRESETn is low", HREADYOUT, HRESP));
      if (HRESETn && !previous_reset && response !== expected_response(phase_kind, phase_cycle))
        fail($sformatf("%s: HREADYOUT %0b HRESP %0b in cycle %0d of its data phase, expected %02b",
                       phase_name(), HREADYOUT, HRESP, phase_cycle,
                       expected_response(phase_kind, phase_cycle)));
      if (HRESETn && previous_reset && response !== 2'b10 &&
          response !== expected_response(phase_kind, 0))
        fail($sformatf("%s: HREADYOUT %0b HRESP %0b in the first cycle after HRESETn",
                       phase_name(), HREADYOUT, HRESP));
    end

    // Address phase sampled at the next rising edge
    if (HREADY !== 1'b0) begin
      phase_kind = address_kind();
      phase_address = HADDR;
      phase_cycle = 0;
    end
    else
      phase_cycle++;
    previous_reset <= !HRESETn;
  end

  // --------------------------------------------------------------------------
  // Counter clears
  // --------------------------------------------------------------------------

  // Both halves of a panel's ERRORS may fall only after an apply that enables
  // the panel, whose jam clears its write side, or after rst_core_n. Every
  // completed read of ERRORS in every run is held to that. A clear stays
  // allowed until a read shows it, or until the first read that takes its
  // value more than the interface's 16 HCLK cycles after APPLY was read idle.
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

    // Transfer whose data phase ends at the next rising edge
    if (armed && data_valid && HRESETn && HREADY && !HRESP) begin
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

    // Address phase sampled at the next rising edge. A read selects its
    // value in the cycle after that edge, its wait state, and data_cycle
    // counts that cycle.
    if (!HRESETn || HREADY) begin
      data_valid = HRESETn && HSEL && HTRANS[1];
      data_address = HADDR;
      data_write = HWRITE;
      data_cycle = hclk_cycle + 1;
    end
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
