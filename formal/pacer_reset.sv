// ============================================================================
// pacer_reset.sv   pacer tick without its reset, panel timing miter
// ============================================================================

module pacer_reset
  import pilotfish_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_core_n,
  input  logic                  test_mode,
  input  panel_config_t         cfg,
  input  logic                  jam,
  input  logic                  bist_active,
  input  logic                  counters_clear,
  input  logic                  in_line_start,
  input  logic [Y_BITS-1:0]     in_line_index,
  input  logic [PIXEL_BITS-1:0] fifo_pixel,
  input  logic                  fifo_ready
);

  // rst_n comes from reset_sync, as at the top
  logic rst_n;

  reset_sync u_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_n       (rst_n)
  );

  // ==========================================================================
  // Design and mutant
  // ==========================================================================

  // Each side is the rate recovery and the raster of one panel, the only
  // load of pixel_tick, so that every output of the pair reaches the rest
  // of the chip or a port
  logic                  a_tick, b_tick;
  logic                  a_lock, b_lock;
  logic [Y_BITS-1:0]     a_lock_line, b_lock_line;
  logic                  a_short_valid, b_short_valid;
  logic [7:0]            a_short, b_short;
  logic                  a_lost, b_lost;
  logic                  a_lost_write, b_lost_write;
  logic                  a_open, b_open;
  logic [RATE_BITS-1:0]  a_word, b_word;
  logic                  a_update, b_update;
  logic                  a_locked, b_locked;
  logic [7:0]            a_losses, b_losses;
  logic [15:0]           a_error, b_error;
  logic [PIXEL_BITS-1:0] a_data, b_data;
  logic                  a_valid, b_valid;
  logic                  a_de, b_de;
  logic                  a_hsync, b_hsync;
  logic                  a_vsync, b_vsync;
  logic                  a_pop, b_pop;
  logic                  a_begin, b_begin;
  logic [Y_BITS-1:0]     a_number, b_number;
  logic                  a_start, b_start;
  logic [Y_BITS-1:0]     a_line, b_line;
  logic                  a_under, b_under;
  logic                  a_seen, b_seen;
  logic [15:0]           a_count, b_count;

  rate_recovery u_rate_design (
    .clk, .rst_n, .cfg, .jam, .bist_active, .counters_clear, .in_line_start, .in_line_index,
    .active_start (a_start), .active_line (a_line), .pixel_tick (a_tick), .lock_point (a_lock),
    .lock_line (a_lock_line), .shorten_valid (a_short_valid), .shorten (a_short),
    .lock_lost (a_lost), .lock_lost_write (a_lost_write), .frame_open (a_open),
    .freq_word (a_word), .freq_update (a_update), .locked (a_locked),
    .lock_loss_count (a_losses), .phase_error (a_error)
  );

  raster_gen u_raster_design (
    .clk, .rst_n, .cfg, .jam, .lock_lost (a_lost), .bist_active, .counters_clear,
    .pixel_tick (a_tick), .lock_point (a_lock), .lock_line (a_lock_line),
    .shorten_valid (a_short_valid), .shorten (a_short), .fifo_pixel, .fifo_ready,
    .panel_data (a_data), .panel_valid (a_valid), .panel_de (a_de), .panel_hsync (a_hsync),
    .panel_vsync (a_vsync), .fifo_pop (a_pop), .line_begin (a_begin), .line_number (a_number),
    .active_start (a_start), .active_line (a_line), .underflow (a_under),
    .underflow_seen (a_seen), .underflow_count (a_count)
  );

  rate_recovery_mutant u_rate_mutant (
    .clk, .rst_n, .cfg, .jam, .bist_active, .counters_clear, .in_line_start, .in_line_index,
    .active_start (b_start), .active_line (b_line), .pixel_tick (b_tick), .lock_point (b_lock),
    .lock_line (b_lock_line), .shorten_valid (b_short_valid), .shorten (b_short),
    .lock_lost (b_lost), .lock_lost_write (b_lost_write), .frame_open (b_open),
    .freq_word (b_word), .freq_update (b_update), .locked (b_locked),
    .lock_loss_count (b_losses), .phase_error (b_error)
  );

  raster_gen u_raster_mutant (
    .clk, .rst_n, .cfg, .jam, .lock_lost (b_lost), .bist_active, .counters_clear,
    .pixel_tick (b_tick), .lock_point (b_lock), .lock_line (b_lock_line),
    .shorten_valid (b_short_valid), .shorten (b_short), .fifo_pixel, .fifo_ready,
    .panel_data (b_data), .panel_valid (b_valid), .panel_de (b_de), .panel_hsync (b_hsync),
    .panel_vsync (b_vsync), .fifo_pop (b_pop), .line_begin (b_begin), .line_number (b_number),
    .active_start (b_start), .active_line (b_line), .underflow (b_under),
    .underflow_seen (b_seen), .underflow_count (b_count)
  );

  // ==========================================================================
  // Legal use
  // ==========================================================================

  // Power-up with rst_core_n low (interface, section 8). The mutant's tick
  // starts at any value, because it has no reset.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // test_mode is 0 in functional and BIST use (interface, section 1)
  always_comb begin
    if (!started) begin
      assume (!rst_core_n);
    end
    assume (!test_mode);
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // Every output of the pair in every cycle, reset cycles included. The
  // tick itself is compared only where the raster can take it.
  always_comb begin
    if (rst_n) begin
      assert (a_tick == b_tick);
    end
    assert (a_lock == b_lock);
    assert (a_lock_line == b_lock_line);
    assert (a_short_valid == b_short_valid);
    assert (a_short == b_short);
    assert (a_lost == b_lost);
    assert (a_lost_write == b_lost_write);
    assert (a_open == b_open);
    assert (a_word == b_word);
    assert (a_update == b_update);
    assert (a_locked == b_locked);
    assert (a_losses == b_losses);
    assert (a_error == b_error);
    assert (a_data == b_data);
    assert (a_valid == b_valid);
    assert (a_de == b_de);
    assert (a_hsync == b_hsync);
    assert (a_vsync == b_vsync);
    assert (a_pop == b_pop);
    assert (a_begin == b_begin);
    assert (a_number == b_number);
    assert (a_start == b_start);
    assert (a_line == b_line);
    assert (a_under == b_under);
    assert (a_seen == b_seen);
    assert (a_count == b_count);
  end

`ifdef INDUCTION
  // ==========================================================================
  // Register correspondence
  // ==========================================================================

  always_comb begin
    if (started) begin
      if (rst_n) begin
        assert (u_rate_design.pixel_tick == u_rate_mutant.pixel_tick);
      end
      assert (u_rate_design.bist_seen == u_rate_mutant.bist_seen);
      assert (u_rate_design.cycle_count == u_rate_mutant.cycle_count);
      assert (u_rate_design.detect_cycles == u_rate_mutant.detect_cycles);
      assert (u_rate_design.detect_line == u_rate_mutant.detect_line);
      assert (u_rate_design.detect_state == u_rate_mutant.detect_state);
      assert (u_rate_design.detect_ticks == u_rate_mutant.detect_ticks);
      assert (u_rate_design.enabled == u_rate_mutant.enabled);
      assert (u_rate_design.exact_age == u_rate_mutant.exact_age);
      assert (u_rate_design.exact_busy == u_rate_mutant.exact_busy);
      assert (u_rate_design.exact_line == u_rate_mutant.exact_line);
      assert (u_rate_design.exact_restart == u_rate_mutant.exact_restart);
      assert (u_rate_design.frame_begin == u_rate_mutant.frame_begin);
      assert (u_rate_design.frame_seen == u_rate_mutant.frame_seen);
      assert (u_rate_design.freq_update == u_rate_mutant.freq_update);
      assert (u_rate_design.freq_word == u_rate_mutant.freq_word);
      assert (u_rate_design.integral_part == u_rate_mutant.integral_part);
      assert (u_rate_design.integrator == u_rate_mutant.integrator);
      assert (u_rate_design.integrator_wide == u_rate_mutant.integrator_wide);
      assert (u_rate_design.jam_seen == u_rate_mutant.jam_seen);
      assert (u_rate_design.line_base == u_rate_mutant.line_base);
      assert (u_rate_design.lock_line == u_rate_mutant.lock_line);
      assert (u_rate_design.lock_loss_count == u_rate_mutant.lock_loss_count);
      assert (u_rate_design.lock_lost == u_rate_mutant.lock_lost);
      assert (u_rate_design.lock_lost_write == u_rate_mutant.lock_lost_write);
      assert (u_rate_design.lock_point == u_rate_mutant.lock_point);
      assert (u_rate_design.locked == u_rate_mutant.locked);
      assert (u_rate_design.measure_lost == u_rate_mutant.measure_lost);
      assert (u_rate_design.measure_valid == u_rate_mutant.measure_valid);
      assert (u_rate_design.phase_delay == u_rate_mutant.phase_delay);
      assert (u_rate_design.phase_error == u_rate_mutant.phase_error);
      assert (u_rate_design.proportional == u_rate_mutant.proportional);
      assert (u_rate_design.queue_count == u_rate_mutant.queue_count);
      assert (u_rate_design.rate_sum == u_rate_mutant.rate_sum);
      assert (u_rate_design.residue == u_rate_mutant.residue);
      assert (u_rate_design.shorten == u_rate_mutant.shorten);
      assert (u_rate_design.shorten_valid == u_rate_mutant.shorten_valid);
      assert (u_rate_design.start_line == u_rate_mutant.start_line);
      assert (u_rate_design.start_valid == u_rate_mutant.start_valid);
      assert (u_rate_design.step_combine == u_rate_mutant.step_combine);
      assert (u_rate_design.step_limit == u_rate_mutant.step_limit);
      assert (u_rate_design.step_saturate == u_rate_mutant.step_saturate);
      assert (u_rate_design.step_shift == u_rate_mutant.step_shift);
      assert (u_rate_design.trim == u_rate_mutant.trim);
      assert (u_rate_design.trim_sum == u_rate_mutant.trim_sum);
      assert (u_rate_design.waiting == u_rate_mutant.waiting);
      assert (u_rate_design.frame_parity == u_rate_mutant.frame_parity);
      assert (u_rate_design.line_last == u_rate_mutant.line_last);
      assert (u_rate_design.line_period == u_rate_mutant.line_period);
      assert (u_rate_design.line_count == u_rate_mutant.line_count);
      assert (u_rate_design.frame_lines == u_rate_mutant.frame_lines);
      assert (u_rate_design.zero_queued == u_rate_mutant.zero_queued);
      assert (u_rate_design.bridge_arm == u_rate_mutant.bridge_arm);
      assert (u_rate_design.bridge_valid == u_rate_mutant.bridge_valid);
      assert (u_rate_design.bridge_target == u_rate_mutant.bridge_target);
      assert (u_rate_design.bridge_frame == u_rate_mutant.bridge_frame);
      assert (u_rate_design.bridge_done == u_rate_mutant.bridge_done);
      assert (u_rate_design.exact_frame == u_rate_mutant.exact_frame);
      assert (u_rate_design.raster_frame == u_rate_mutant.raster_frame);
      assert (u_rate_design.detect_frame == u_rate_mutant.detect_frame);
      assert (u_rate_design.rate_zero == u_rate_mutant.rate_zero);
      for (int i = 0; i < 3; i++) begin
        assert (u_rate_design.queue_target[i] == u_rate_mutant.queue_target[i]);
        assert (u_rate_design.queue_line[i] == u_rate_mutant.queue_line[i]);
        assert (u_rate_design.queue_frame[i] == u_rate_mutant.queue_frame[i]);
      end
      assert (u_raster_design.bist_seen == u_raster_mutant.bist_seen);
      assert (u_raster_design.enabled == u_raster_mutant.enabled);
      assert (u_raster_design.fifo_pop == u_raster_mutant.fifo_pop);
      assert (u_raster_design.h_count == u_raster_mutant.h_count);
      assert (u_raster_design.h_end == u_raster_mutant.h_end);
      assert (u_raster_design.h_last == u_raster_mutant.h_last);
      assert (u_raster_design.jam_seen == u_raster_mutant.jam_seen);
      assert (u_raster_design.line_begin == u_raster_mutant.line_begin);
      assert (u_raster_design.panel_data == u_raster_mutant.panel_data);
      assert (u_raster_design.panel_de == u_raster_mutant.panel_de);
      assert (u_raster_design.panel_hsync == u_raster_mutant.panel_hsync);
      assert (u_raster_design.panel_valid == u_raster_mutant.panel_valid);
      assert (u_raster_design.panel_vsync == u_raster_mutant.panel_vsync);
      assert (u_raster_design.pixel_de == u_raster_mutant.pixel_de);
      assert (u_raster_design.pixel_hsync == u_raster_mutant.pixel_hsync);
      assert (u_raster_design.pixel_valid == u_raster_mutant.pixel_valid);
      assert (u_raster_design.pixel_vsync == u_raster_mutant.pixel_vsync);
      assert (u_raster_design.row == u_raster_mutant.row);
      assert (u_raster_design.short_last == u_raster_mutant.short_last);
      assert (u_raster_design.short_pending == u_raster_mutant.short_pending);
      assert (u_raster_design.state == u_raster_mutant.state);
      assert (u_raster_design.underflow == u_raster_mutant.underflow);
      assert (u_raster_design.underflow_count == u_raster_mutant.underflow_count);
      assert (u_raster_design.underflow_seen == u_raster_mutant.underflow_seen);
      assert (u_raster_design.v_count == u_raster_mutant.v_count);
      assert (u_raster_design.v_end == u_raster_mutant.v_end);
      assert (u_raster_design.v_last == u_raster_mutant.v_last);
    end
  end
`endif


endmodule
