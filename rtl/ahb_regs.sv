// ============================================================================
// ahb_regs.sv   AHB-Lite slave and register file
// ============================================================================

module ahb_regs
  import pilotfish_pkg::*;
(
  // AHB-Lite slave
  input  logic                         HCLK,
  // Also sampled as data where a transfer is accepted
  /* verilator lint_off SYNCASYNCNET */
  input  logic                         HRESETn,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                         HSEL,
  input  logic [11:0]                  HADDR,
  input  logic [1:0]                   HTRANS,
  input  logic                         HWRITE,
  input  logic [2:0]                   HSIZE,
  input  logic [31:0]                  HWDATA,
  input  logic                         HREADY,
  output logic [31:0]                  HRDATA,
  output logic                         HREADYOUT,
  output logic                         HRESP,

  // Register file and apply
  output panel_config_t [PANELS-1:0]   registers,
  output logic                         apply_request,
  output logic                         bus_running,
  input  logic                         apply_in_flight,
  input  logic                         apply_waiting,
  input  logic                         held_valid,

  // Core status, already on HCLK
  input  panel_status_t [PANELS-1:0]   panel_status,
  input  logic                         core_active,
  input  logic                         bist_done,
  input  logic                         bist_fail,
  input  logic                         bist_result_done,
  input  logic [MACROS-1:0]            bist_macro_fail
);

  // ==========================================================================
  // Address map
  // ==========================================================================

  // Register index is HADDR[8:2]: global registers at 0x00 to 0x03, panel P
  // at {1, P, offset}
  localparam logic [6:0]  INDEX_ID     = 7'h00;
  localparam logic [6:0]  INDEX_APPLY  = 7'h01;
  localparam logic [6:0]  INDEX_STATUS = 7'h02;
  localparam logic [6:0]  INDEX_BIST   = 7'h03;

  localparam logic [3:0]  CONTROL      = 4'h0;
  localparam logic [3:0]  CROP_X       = 4'h1;
  localparam logic [3:0]  CROP_Y       = 4'h2;
  localparam logic [3:0]  CROP_SIZE    = 4'h3;
  localparam logic [3:0]  H_TIMING     = 4'h4;
  localparam logic [3:0]  H_SYNC       = 4'h5;
  localparam logic [3:0]  V_TIMING     = 4'h6;
  localparam logic [3:0]  V_SYNC       = 4'h7;
  localparam logic [3:0]  LOCK         = 4'h8;
  localparam logic [3:0]  RATE         = 4'h9;
  localparam logic [3:0]  TRIM         = 4'hA;
  localparam logic [3:0]  UNMAPPED     = 4'hB;
  localparam logic [3:0]  FREQ_WORD    = 4'hC;
  localparam logic [3:0]  PHASE_ERROR  = 4'hD;
  localparam logic [3:0]  ERRORS       = 4'hE;
  localparam logic [3:0]  LOCK_STATUS  = 4'hF;

  localparam logic [31:0] ID_VALUE     = 32'h5053_4C31;

  localparam logic [1:0]  NONSEQ       = 2'b10;
  localparam logic [1:0]  SEQ          = 2'b11;
  localparam logic [2:0]  WORD         = 3'b010;

  // ==========================================================================
  // Field packing
  // ==========================================================================

  function automatic panel_config_t write_field(panel_config_t old, logic [3:0] offset,
                                                logic [31:0] data);
    write_field = old;
    case (offset)
      CONTROL: begin
        write_field.enable         = data[0];
      end
      CROP_X: begin
        write_field.crop_x         = data[13:0];
      end
      CROP_Y: begin
        write_field.crop_y         = data[11:0];
      end
      CROP_SIZE: begin
        write_field.crop_width     = data[11:0];
        write_field.crop_height    = data[27:16];
      end
      H_TIMING: begin
        write_field.h_total        = data[13:0];
        write_field.h_active_start = data[29:16];
      end
      H_SYNC: begin
        write_field.h_sync_start   = data[13:0];
        write_field.h_sync_end     = data[29:16];
      end
      V_TIMING: begin
        write_field.v_total        = data[11:0];
        write_field.v_active_start = data[27:16];
      end
      V_SYNC: begin
        write_field.v_sync_start   = data[11:0];
        write_field.v_sync_end     = data[27:16];
      end
      LOCK: begin
        write_field.line_offset    = data[0];
        write_field.phase          = data[31:16];
      end
      RATE: begin
        write_field.rate_m         = data[23:0];
      end
      TRIM: begin
        write_field.kp_shift       = data[3:0];
        write_field.ki_shift       = data[11:8];
        write_field.catch_up       = data[23:16];
      end
      default: begin
      end
    endcase
  endfunction

  function automatic logic [31:0] read_panel(panel_config_t c, panel_status_t s,
                                             logic [3:0] offset);
    read_panel = '0;
    case (offset)
      CONTROL: begin
        read_panel[0]     = c.enable;
      end
      CROP_X: begin
        read_panel[13:0]  = c.crop_x;
      end
      CROP_Y: begin
        read_panel[11:0]  = c.crop_y;
      end
      CROP_SIZE: begin
        read_panel[11:0]  = c.crop_width;
        read_panel[27:16] = c.crop_height;
      end
      H_TIMING: begin
        read_panel[13:0]  = c.h_total;
        read_panel[29:16] = c.h_active_start;
      end
      H_SYNC: begin
        read_panel[13:0]  = c.h_sync_start;
        read_panel[29:16] = c.h_sync_end;
      end
      V_TIMING: begin
        read_panel[11:0]  = c.v_total;
        read_panel[27:16] = c.v_active_start;
      end
      V_SYNC: begin
        read_panel[11:0]  = c.v_sync_start;
        read_panel[27:16] = c.v_sync_end;
      end
      LOCK: begin
        read_panel[0]     = c.line_offset;
        read_panel[31:16] = c.phase;
      end
      RATE: begin
        read_panel[23:0]  = c.rate_m;
      end
      TRIM: begin
        read_panel[3:0]   = c.kp_shift;
        read_panel[11:8]  = c.ki_shift;
        read_panel[23:16] = c.catch_up;
      end
      FREQ_WORD: begin
        read_panel[23:0]  = s.freq_word;
      end
      PHASE_ERROR: begin
        read_panel[15:0]  = s.phase_error;
      end
      ERRORS: begin
        read_panel[15:0]  = s.underflow_count;
        read_panel[31:16] = s.overrun_count;
      end
      LOCK_STATUS: begin
        read_panel[0]     = s.locked;
        read_panel[1]     = s.underflow_seen;
        read_panel[15:8]  = s.lock_loss_count;
      end
      default: begin
      end
    endcase
  endfunction

  // ==========================================================================
  // Address phase
  // ==========================================================================

  logic       transfer;
  logic       mapped;
  logic       bad;
  logic       writable;
  logic [6:0] index;

  assign transfer = HSEL && HREADY && (HTRANS == NONSEQ || HTRANS == SEQ);
  assign index    = HADDR[8:2];

  always_comb begin
    mapped = 1'b0;
    if (HADDR[11:4] == 8'h00) begin
      mapped = 1'b1;
    end
    if (HADDR[11:8] == 4'h1 && HADDR[7:6] != 2'b11 && HADDR[5:2] != UNMAPPED) begin
      mapped = 1'b1;
    end
  end

  assign bad = !mapped || HSIZE != WORD || HADDR[1:0] != 2'b00;

  // Writes to RO registers are answered OKAY and dropped here
  assign writable = index == INDEX_APPLY || (index[6] && index[3:0] <= TRIM);

  // ==========================================================================
  // Read data
  // ==========================================================================

  // A read is selected in its wait state from the index registered in its
  // address phase. That cycle follows the data phase of every earlier write,
  // so the register file and the apply state already hold its effect.
  logic        write_pending;
  logic [6:0]  write_address;
  logic [6:0]  read_index;
  logic        read_wait;
  logic [2:0]  panel_locked;
  logic        bist_result_fail;
  logic [31:0] panel_value;
  logic [31:0] read_value;
  logic        apply_pending;

  assign read_wait = !HREADYOUT && !HRESP;

  always_comb begin
    for (int p = 0; p < PANELS; p++) begin
      panel_locked[p] = panel_status[p].locked;
    end
  end

  assign bist_result_fail = |bist_macro_fail;

  always_comb begin
    panel_value = '0;
    for (int p = 0; p < PANELS; p++) begin
      if (read_index[5:4] == 2'(p)) begin
        panel_value = read_panel(registers[p], panel_status[p], read_index[3:0]);
      end
    end
  end

  always_comb begin
    read_value = '0;
    if (read_index[6]) begin
      read_value = panel_value;
    end else begin
      case (read_index[1:0])
        INDEX_ID[1:0]: begin
          read_value = ID_VALUE;
        end
        INDEX_APPLY[1:0]: begin
          read_value[0] = apply_in_flight;
          read_value[1] = apply_waiting;
          read_value[2] = held_valid;
        end
        INDEX_STATUS[1:0]: begin
          read_value[0]   = core_active;
          read_value[6:4] = panel_locked;
          read_value[8]   = bist_done;
          read_value[9]   = bist_fail;
        end
        INDEX_BIST[1:0]: begin
          read_value[11:0] = bist_macro_fail;
          read_value[16]   = bist_result_done;
          read_value[17]   = bist_result_fail;
        end
      endcase
    end
  end

  // ==========================================================================
  // Transfer pipeline and response
  // ==========================================================================

  // The response registers reset on HRESETn at once, so a read in its wait
  // state ends as the reset falls. Nothing that the register file or the
  // apply takes at an edge has that reset.
  always_ff @(posedge HCLK or negedge HRESETn) begin
    if (!HRESETn) begin
      read_index <= '0;
      HRDATA     <= '0;
      HREADYOUT  <= 1'b1;
      HRESP      <= 1'b0;
    end else begin
      if (transfer && !HWRITE && !bad) begin
        read_index <= index;
      end

      if (read_wait) begin
        HRDATA <= read_value;
      end

      // One wait state for a read, two-cycle ERROR
      if (!HREADYOUT) begin
        HREADYOUT <= 1'b1;
      end else begin
        HREADYOUT <= !(transfer && (bad || !HWRITE));
      end

      if (HREADYOUT) begin
        HRESP <= transfer && bad;
      end
    end
  end

  // Writes and the APPLY data phase are accepted only while HRESETn is
  // high. Each takes HRESETn in one flop, so a fall at the edge gives one
  // answer to all that it enables.
  always_ff @(posedge HCLK) begin
    write_pending <= transfer && HWRITE && !bad && writable && HRESETn;
    apply_pending <= transfer && HWRITE && !bad && index == INDEX_APPLY && HRESETn;

    if (transfer && HWRITE && !bad && writable) begin
      write_address <= index;
    end
  end

  assign apply_request = apply_pending && HWDATA[0];

  // ==========================================================================
  // Register file
  // ==========================================================================

  // HRESETn as HCLK samples it. The register file clears at the edges where
  // this is low, never between edges, so a copy taken at an edge is whole.
  sync_cell u_bus_reset_sync (
    .clk   (HCLK),
    .rst_n (1'b1),
    .d     (HRESETn),
    .q     (bus_running)
  );

  // The clear outlasts the release by two edges. A write that lands there
  // goes over the cleared register, so the first transfer after the
  // release is kept.
  always_ff @(posedge HCLK) begin
    for (int p = 0; p < PANELS; p++) begin
      if (write_pending && write_address[6] && write_address[5:4] == 2'(p)) begin
        registers[p] <= write_field(bus_running ? registers[p] : '0, write_address[3:0], HWDATA);
      end else if (!bus_running) begin
        registers[p] <= '0;
      end
    end
  end

endmodule
