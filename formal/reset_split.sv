// ============================================================================
// reset_split.sv   apply lands whole under a split HRESETn assertion
// ============================================================================

// The netlist takes HRESETn through one view for each flip-flop. A step is
// an HCLK cycle, and HRESETn falls within the step in which it is first
// low. In that step each view may still show it high, which is a flip-flop
// that the fall reaches after the edge ending the step. The release reaches
// every flip-flop at one edge. The reference register file sees the fall
// after that edge, so it still holds what a write left in it.

`include "reset_split_sizes.vh"

module reset_split (
  input wire                                  clock,
  input wire                                  HRESETn,
  input wire [`WIDTH_HRESET_VIEW-1:0]         late,
  input wire                                  HSEL,
  input wire [11:0]                           HADDR,
  input wire [1:0]                            HTRANS,
  input wire                                  HWRITE,
  input wire [2:0]                            HSIZE,
  input wire [31:0]                           HWDATA,
  input wire                                  HREADY,
  input wire [`WIDTH_PANEL_STATUS-1:0]        panel_status,
  input wire                                  core_active_status,
  input wire                                  rst_core_n,
  input wire                                  frame_start
);

  localparam CONFIG = `WIDTH_REFERENCE_REGISTERS;

  // ==========================================================================
  // HRESETn and its views
  // ==========================================================================

  reg previous_reset_n = 1'b1;
  reg [2:0] low_steps = 3'd0;
  reg [3:0] step = 4'd0;
  reg [2:0] fall_age = 3'd7;

  wire fall = previous_reset_n && !HRESETn;

  always @(posedge clock) begin
    previous_reset_n <= HRESETn;
    fall_age <= fall ? 3'd1 : (fall_age == 3'd7) ? 3'd7 : fall_age + 3'd1;
    low_steps <= HRESETn ? 3'd0 : (low_steps == 3'd4) ? 3'd4 : low_steps + 3'd1;
    if (step != 4'd15) begin
      step <= step + 4'd1;
    end
  end

  wire [`WIDTH_HRESET_VIEW-1:0] view = {`WIDTH_HRESET_VIEW{HRESETn}} | ({`WIDTH_HRESET_VIEW{previous_reset_n}} & late);

  // Both register files start in a reset of the minimum length, 40 ns, and
  // every later reset lasts that long too
  always @(*) begin
    if (step < 4'd4) begin
      assume (!HRESETn);
    end
    if (low_steps != 3'd0 && low_steps < 3'd4) begin
      assume (!HRESETn);
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  wire [CONFIG-1:0]   reference_registers;
  wire [2*CONFIG-1:0] copy;
  wire                current;
  wire                landed;
  wire                touched;
  wire                held_valid;
  wire                apply_request;
`ifdef INDUCTION
  wire                waiting;
  wire [CONFIG-1:0]   registers;
  wire                write_pending;
  wire [6:0]          write_address;
  wire                bus_first;
  wire                bus_running;
  wire                reference_pending;
  wire [6:0]          reference_address;
  wire                reference_first;
  wire                reference_running;
`endif

  reset_split_cut dut (
    .HCLK                (clock),
    .HRESETn             (HRESETn),
    .hreset_view         (view),
    .reference_reset_n   (HRESETn | previous_reset_n),
    .HSEL                (HSEL),
    .HADDR               (HADDR),
    .HTRANS              (HTRANS),
    .HWRITE              (HWRITE),
    .HSIZE               (HSIZE),
    .HWDATA              (HWDATA),
    .HREADY              (HREADY),
    .panel_status        (panel_status),
    .core_active_status  (core_active_status),
    .clk_core            (clock),
    .rst_core_n          (rst_core_n),
    .frame_start         (frame_start),
    .reference_registers (reference_registers),
    .copy                (copy),
    .current             (current),
    .landed              (landed),
    .touched             (touched),
    .held_valid          (held_valid),
`ifdef INDUCTION
    .waiting             (waiting),
    .registers           (registers),
    .write_pending       (write_pending),
    .write_address       (write_address),
    .bus_first           (bus_first),
    .bus_running         (bus_running),
    .reference_pending   (reference_pending),
    .reference_address   (reference_address),
    .reference_first     (reference_first),
    .reference_running   (reference_running),
`endif
    .apply_request       (apply_request)
  );

  // ==========================================================================
  // Claims
  // ==========================================================================

  reg [CONFIG-1:0] reference_before;
  reg              current_before;
  reg [CONFIG-1:0] last_capture;
  reg              captured = 1'b0;

  // The copy that the last edge wrote, copy[!current] of the step before
  wire [CONFIG-1:0] written = current_before ? copy[CONFIG-1:0] : copy[2*CONFIG-1:CONFIG];
  wire [CONFIG-1:0] held    = current ? copy[2*CONFIG-1:CONFIG] : copy[CONFIG-1:0];
  wire              checking = step >= 4'd5;

  always @(posedge clock) begin
    reference_before <= reference_registers;
    current_before   <= current;
    if (checking && touched) begin
      last_capture <= written;
      captured     <= 1'b1;
    end
  end

  // A landed apply took the register file whole, as the reference holds it
  always @(*) begin
    if (checking && landed) begin
      assert (written == reference_before);
    end
  end

  // A swap hands the core the copy of the last capture
  always @(*) begin
    if (checking && captured && held_valid && current != current_before) begin
      assert (held == last_capture);
    end
  end

`ifdef INDUCTION
  // ==========================================================================
  // Invariants for the induction
  // ==========================================================================

  // The two register ports differ only in the three steps after a fall, in
  // which a split view may accept a write or sample the fall where the
  // reference does not. By then the reset has cleared both register files.
  wire agree = fall || fall_age >= 3'd4;

  // The waiting copy is the last capture
  wire [CONFIG-1:0] capture = touched ? written : last_capture;

  always @(*) begin
    if (checking) begin
      assert (previous_reset_n == (low_steps == 3'd0));
      if (low_steps != 3'd0 && low_steps != 3'd4) begin
        assert (fall_age == low_steps);
      end
      if (low_steps == 3'd0) begin
        assert (fall_age >= 3'd5);
      end
      if (write_pending) begin
        assert (write_address == reference_address);
      end
      if (agree) begin
        assert (registers == reference_registers);
        assert (write_pending == reference_pending);
        assert (bus_first == reference_first);
        assert (bus_running == reference_running);
      end
      if ((captured || touched) && (landed || waiting)) begin
        assert ((current ? copy[CONFIG-1:0] : copy[2*CONFIG-1:CONFIG]) == capture);
      end
    end
  end
`endif

endmodule
