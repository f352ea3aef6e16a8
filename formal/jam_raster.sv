// ============================================================================
// jam_raster.sv   raster_gen against its RTL before the jam fix
// ============================================================================

module jam_raster
  import pilotfish_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  panel_config_t         cfg,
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
  input  logic                  fifo_ready
);

  logic [PIXEL_BITS-1:0] a_data, b_data;
  logic a_valid, b_valid, a_de, b_de, a_hsync, b_hsync, a_vsync, b_vsync;
  logic a_pop, b_pop, a_begin, b_begin, a_start, b_start;
  logic [Y_BITS-1:0] a_number, b_number, a_line, b_line;
  logic a_under, b_under, a_seen, b_seen;
  logic [15:0] a_count, b_count;

  raster_gen_old u_old (
    .clk, .rst_n, .cfg, .jam, .lock_lost, .bist_active, .counters_clear, .pixel_tick,
    .lock_point, .lock_line, .shorten_valid, .shorten, .fifo_pixel, .fifo_ready,
    .panel_data (a_data), .panel_valid (a_valid), .panel_de (a_de), .panel_hsync (a_hsync),
    .panel_vsync (a_vsync), .fifo_pop (a_pop), .line_begin (a_begin), .line_number (a_number),
    .active_start (a_start), .active_line (a_line), .underflow (a_under),
    .underflow_seen (a_seen), .underflow_count (a_count)
  );

  raster_gen u_new (
    .clk, .rst_n, .cfg, .jam, .lock_lost, .bist_active, .counters_clear, .pixel_tick,
    .lock_point, .lock_line, .shorten_valid, .shorten, .fifo_pixel, .fifo_ready,
    .panel_data (b_data), .panel_valid (b_valid), .panel_de (b_de), .panel_hsync (b_hsync),
    .panel_vsync (b_vsync), .fifo_pop (b_pop), .line_begin (b_begin), .line_number (b_number),
    .active_start (b_start), .active_line (b_line), .underflow (b_under),
    .underflow_seen (b_seen), .underflow_count (b_count)
  );

  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  // Jam of the cycle before
  logic jam_before;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) jam_before <= 1'b0;
    else        jam_before <= jam;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  always_comb begin
    if (started) begin
      assert (a_data == b_data);
      assert (a_valid == b_valid);
      assert (a_de == b_de);
      assert (a_hsync == b_hsync);
      assert (a_vsync == b_vsync);
      assert (a_pop == b_pop);
      assert (a_number == b_number);
      assert (a_line == b_line);
      assert (a_under == b_under);
      assert (a_seen == b_seen);
      assert (a_count == b_count);
`ifdef PLAIN
      assert (b_begin == a_begin);
`else
      assert (b_begin == (a_begin && !jam_before));
      assert (b_start == (a_start && !jam_before));
`endif
    end
  end

`ifdef INDUCTION
  always_comb begin
    if (started) begin
      assert (u_old.state == u_new.state);
      assert (u_old.enabled == u_new.enabled);
      assert (u_old.bist_seen == u_new.bist_seen);
      assert (u_old.jam_seen == u_new.jam_seen);
      assert (u_new.jam_seen == jam_before);
      assert (u_old.h_count == u_new.h_count);
      assert (u_old.v_count == u_new.v_count);
      assert (u_old.h_end == u_new.h_end);
      assert (u_old.active_last == u_new.active_last);
      assert (u_old.v_end == u_new.v_end);
      assert (u_old.h_last == u_new.h_last);
      assert (u_old.v_last == u_new.v_last);
      assert (u_old.short_last == u_new.short_last);
      assert (u_old.short_pending == u_new.short_pending);
      assert (u_old.pixel_valid == u_new.pixel_valid);
      assert (u_old.pixel_de == u_new.pixel_de);
      assert (u_old.pixel_hsync == u_new.pixel_hsync);
      assert (u_old.pixel_vsync == u_new.pixel_vsync);
      assert (u_old.row == u_new.row);
      assert (u_old.underflow == u_new.underflow);
    end
  end
`endif

endmodule
