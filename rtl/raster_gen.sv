// ============================================================================
// raster_gen.sv   panel raster, active window and output registers
// ============================================================================

module raster_gen
  import pilotfish_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  // The crop position, lock and rate fields are not used here
  // verilator lint_off UNUSEDSIGNAL
  input  panel_config_t         cfg,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                  jam,
  input  logic                  lock_lost,
  input  logic                  bist_active,
  input  logic                  counters_clear,
  input  logic                  pixel_tick,
  input  logic                  lock_point,
  input  logic [Y_BITS-1:0]     lock_line,
  input  logic                  shorten_valid,
  input  logic [7:0]            shorten,
  input  logic [PIXEL_BITS-1:0] fifo_pixel,
  input  logic                  fifo_ready,
  output logic [PIXEL_BITS-1:0] panel_data,
  output logic                  panel_valid,
  output logic                  panel_de,
  output logic                  panel_hsync,
  output logic                  panel_vsync,
  output logic                  fifo_pop,
  output logic                  line_begin,
  output logic [Y_BITS-1:0]     line_number,
  output logic                  active_start,
  output logic [Y_BITS-1:0]     active_line,
  output logic                  underflow,
  output logic                  underflow_seen,
  output logic [15:0]           underflow_count
);

  typedef enum logic [1:0] {
    RASTER_IDLE,
    RASTER_ARMED,
    RASTER_RUN
  } raster_state_t;

  // ==========================================================================
  // Run control
  // ==========================================================================

  raster_state_t state;
  logic          enabled;
  logic          bist_seen;
  logic          jam_seen;
  logic          stop;
  logic          blank;
  logic          issue;
  logic          arm;

  // Local copies of the register-side controls, as in rate_recovery
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled   <= 1'b0;
      bist_seen <= 1'b0;
      jam_seen  <= 1'b0;
    end else begin
      enabled   <= cfg.enable;
      bist_seen <= bist_active;
      jam_seen  <= jam;
    end
  end

  assign blank = !enabled || bist_seen;
  assign stop  = blank || jam_seen || lock_lost;
  assign issue = pixel_tick && !stop && state != RASTER_IDLE;
  assign arm   = lock_point && lock_line == '0 && !stop && state != RASTER_RUN;

  // ==========================================================================
  // Position
  // ==========================================================================

  logic [H_BITS-1:0] h_count;
  logic [V_BITS-1:0] v_count;
  logic [H_BITS:0]   h_end;
  logic [H_BITS:0]   active_last;
  logic [V_BITS:0]   v_end;
  logic [H_BITS-1:0] short_last;
  logic [H_BITS-1:0] h_last;
  logic [V_BITS-1:0] v_last;
  logic              short_pending;
  logic [H_BITS-1:0] h_next;
  logic [V_BITS-1:0] v_next;
  logic              past_active;
  logic              line_done;
  logic              frame_done;

  // The counters wrap on >=, so that a smaller total loaded mid-line or
  // mid-frame ends that line or frame at once. The last positions are
  // registered totals less one, so the compare does not wait for the
  // incrementer. A new total therefore acts one cycle after it is loaded.
  assign h_next      = h_count + 1'b1;
  assign v_next      = v_count + 1'b1;
  assign past_active = {1'b0, h_count} >= active_last;
  assign line_done   = h_count >= h_last
                    || (short_pending && past_active && h_count >= short_last);
  assign frame_done  = v_count >= v_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= RASTER_IDLE;
      h_count       <= '0;
      v_count       <= '0;
      h_end         <= '0;
      active_last   <= '0;
      v_end         <= '0;
      h_last        <= '0;
      v_last        <= '0;
      short_last    <= '0;
      short_pending <= 1'b0;
    end else begin
      h_end <= {1'b0, cfg.h_active_start} + {3'b000, cfg.crop_width};
      v_end <= {1'b0, cfg.v_active_start} + {1'b0, cfg.crop_height};

      // Last positions, with a total of 0 ending every line or frame
      if (cfg.h_total == '0)
        h_last <= '0;
      else
        h_last <= cfg.h_total - 1'b1;
      if (cfg.v_total == '0)
        v_last <= '0;
      else
        v_last <= cfg.v_total - 1'b1;

      // Last active position, the earliest at which a cut line may end
      if (h_end == '0)
        active_last <= '0;
      else
        active_last <= h_end - 1'b1;

      if (stop) begin
        state         <= RASTER_IDLE;
        short_pending <= 1'b0;
      end else if (issue) begin
        state <= RASTER_RUN;
        if (line_done) begin
          h_count       <= '0;
          short_pending <= 1'b0;
          if (frame_done)
            v_count <= '0;
          else
            v_count <= v_next;
        end else begin
          h_count <= h_next;
        end
      end else if (arm) begin
        state   <= RASTER_ARMED;
        h_count <= '0;
        v_count <= cfg.v_active_start;
      end

      // Catch-up cuts the end of the blanking that follows the active pixels
      if (shorten_valid && state == RASTER_RUN && !stop) begin
        short_pending <= 1'b1;
        if (cfg.h_total > {6'd0, shorten})
          short_last <= cfg.h_total - {6'd0, shorten} - 1'b1;
        else
          short_last <= '0;
      end
    end
  end

  // ==========================================================================
  // Pixel stage, in step with fifo_pop
  // ==========================================================================

  logic              in_rows;
  logic              in_window;
  logic              pixel_valid;
  logic              pixel_de;
  logic              pixel_hsync;
  logic              pixel_vsync;
  logic [Y_BITS-1:0] row;

  assign in_rows   = v_count >= cfg.v_active_start && {1'b0, v_count} < v_end;
  assign in_window = in_rows && h_count >= cfg.h_active_start && {1'b0, h_count} < h_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid  <= 1'b0;
      fifo_pop     <= 1'b0;
      pixel_de     <= 1'b0;
      pixel_hsync  <= 1'b0;
      pixel_vsync  <= 1'b0;
      line_begin   <= 1'b0;
      row          <= '0;
    end else begin
      pixel_valid  <= issue;
      fifo_pop     <= issue && in_window;

      // A line start issued in the jam cycle is dropped, because it would
      // reach the read requester in the cycle after the panel's clear
      line_begin   <= issue && in_rows && h_count == '0 && !jam;

      if (issue) begin
        pixel_de    <= in_window;
        pixel_hsync <= h_count >= cfg.h_sync_start && h_count < cfg.h_sync_end;
        pixel_vsync <= v_count >= cfg.v_sync_start && v_count < cfg.v_sync_end;
        row         <= v_count - cfg.v_active_start;
      end
    end
  end

  // The detector takes the raster line start, the same pulse as the reads
  assign line_number  = row;
  assign active_start = line_begin;
  assign active_line  = row;

  // ==========================================================================
  // Panel outputs
  // ==========================================================================

  // The FIFO head is read in the cycle that fifo_pop is high. The raw jam also
  // clears this stage, so that the outputs are 0 from the cycle after the jam.
  // They stay 0 until the restart, because no pixel is issued before it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      panel_valid <= 1'b0;
      panel_de    <= 1'b0;
      panel_hsync <= 1'b0;
      panel_vsync <= 1'b0;
      panel_data  <= '0;
      underflow   <= 1'b0;
    end else if (stop || jam) begin
      panel_valid <= 1'b0;
      panel_de    <= 1'b0;
      panel_hsync <= 1'b0;
      panel_vsync <= 1'b0;
      panel_data  <= '0;
      underflow   <= 1'b0;
    end else if (pixel_valid) begin
      panel_valid <= 1'b1;
      panel_de    <= pixel_de;
      panel_hsync <= pixel_hsync;
      panel_vsync <= pixel_vsync;
      panel_data  <= fifo_pop && fifo_ready ? fifo_pixel : '0;
      underflow   <= fifo_pop && !fifo_ready;
    end else begin
      panel_valid <= 1'b0;
      underflow   <= 1'b0;
    end
  end

  // ==========================================================================
  // Underflow status
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underflow_seen  <= 1'b0;
      underflow_count <= '0;
    end else if (counters_clear) begin
      underflow_seen  <= 1'b0;
      underflow_count <= '0;
    end else if (underflow) begin
      underflow_seen <= 1'b1;
      if (underflow_count != '1)
        underflow_count <= underflow_count + 16'd1;
    end
  end

endmodule
