// ============================================================================
// jam_rate.sv   rate_recovery against its RTL before frame_open
// ============================================================================

module jam_rate
  import pilotfish_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  panel_config_t         cfg,
  input  logic                  jam,
  input  logic                  bist_active,
  input  logic                  counters_clear,
  input  logic                  in_line_start,
  input  logic [Y_BITS-1:0]     in_line_index,
  input  logic                  active_start,
  input  logic [Y_BITS-1:0]     active_line
);

  logic a_tick, b_tick, a_lock, b_lock, a_short_valid, b_short_valid, a_lost, b_lost;
  logic [Y_BITS-1:0] a_lock_line, b_lock_line;
  logic [7:0] a_short, b_short, a_losses, b_losses;
  logic [RATE_BITS-1:0] a_word, b_word;
  logic a_update, b_update, a_locked, b_locked;
  logic [15:0] a_error, b_error;
  logic frame_open;

  rate_recovery_old u_old (
    .clk, .rst_n, .cfg, .jam, .bist_active, .counters_clear, .in_line_start, .in_line_index,
    .active_start, .active_line, .pixel_tick (a_tick), .lock_point (a_lock), .lock_line (a_lock_line),
    .shorten_valid (a_short_valid), .shorten (a_short), .lock_lost (a_lost), .freq_word (a_word),
    .freq_update (a_update), .locked (a_locked), .lock_loss_count (a_losses), .phase_error (a_error)
  );

  rate_recovery u_new (
    .clk, .rst_n, .cfg, .jam, .bist_active, .counters_clear, .in_line_start, .in_line_index,
    .active_start, .active_line, .pixel_tick (b_tick), .lock_point (b_lock), .lock_line (b_lock_line),
    .shorten_valid (b_short_valid), .shorten (b_short), .lock_lost (b_lost), .frame_open,
    .freq_word (b_word), .freq_update (b_update), .locked (b_locked), .lock_loss_count (b_losses),
    .phase_error (b_error)
  );

  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // Running since a restart, with no jam, disable, BIST or loss of lock since
  logic running;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                         running <= 1'b0;
    else if (u_new.stop)                running <= 1'b0;
    else if (u_new.restart_fire)        running <= 1'b1;
  end

  always_comb begin
    if (started) begin
      assert (a_tick == b_tick);
      assert (a_lock == b_lock);
      assert (a_lock_line == b_lock_line);
      assert (a_short_valid == b_short_valid);
      assert (a_short == b_short);
      assert (a_lost == b_lost);
      assert (a_word == b_word);
      assert (a_update == b_update);
      assert (a_locked == b_locked);
      assert (a_losses == b_losses);
      assert (a_error == b_error);
`ifdef PLAIN
      assert (frame_open);
`else
      if (running && !u_new.halt) assert (frame_open);
`endif
    end
  end

`ifdef INDUCTION
  always_comb begin
    if (started) begin
      assert (running == !u_new.waiting);
      assert (u_old.enabled == u_new.enabled);
      assert (u_old.bist_seen == u_new.bist_seen);
      assert (u_old.jam_seen == u_new.jam_seen);
      assert (u_old.waiting == u_new.waiting);
      assert (u_old.frame_seen == u_new.frame_seen);
      assert (u_old.cycle_count == u_new.cycle_count);
      assert (u_old.line_base == u_new.line_base);
      assert (u_old.phase_delay == u_new.phase_delay);
      assert (u_old.start_valid == u_new.start_valid);
      assert (u_old.start_line == u_new.start_line);
      for (int i = 0; i < 3; i++) begin
        assert (u_old.queue_target[i] == u_new.queue_target[i]);
        assert (u_old.queue_line[i] == u_new.queue_line[i]);
      end
      assert (u_old.queue_count == u_new.queue_count);
      assert (u_old.exact_busy == u_new.exact_busy);
      assert (u_old.exact_restart == u_new.exact_restart);
      assert (u_old.exact_age == u_new.exact_age);
      assert (u_old.exact_line == u_new.exact_line);
      assert (u_old.residue == u_new.residue);
      assert (u_old.frame_begin == u_new.frame_begin);
      assert (u_old.detect_state == u_new.detect_state);
      assert (u_old.detect_line == u_new.detect_line);
      assert (u_old.detect_cycles == u_new.detect_cycles);
      assert (u_old.detect_ticks == u_new.detect_ticks);
      assert (u_old.skip_valid == u_new.skip_valid);
      assert (u_old.skip_line == u_new.skip_line);
      assert (u_old.measure_valid == u_new.measure_valid);
      assert (u_old.measure_lost == u_new.measure_lost);
      assert (u_old.integrator_wide == u_new.integrator_wide);
      assert (u_old.integrator == u_new.integrator);
      assert (u_old.proportional == u_new.proportional);
      assert (u_old.integral_part == u_new.integral_part);
      assert (u_old.trim_sum == u_new.trim_sum);
      assert (u_old.trim == u_new.trim);
      assert (u_old.step_limit == u_new.step_limit);
      assert (u_old.step_shift == u_new.step_shift);
      assert (u_old.step_combine == u_new.step_combine);
      assert (u_old.step_saturate == u_new.step_saturate);
      assert (u_old.rate_sum == u_new.rate_sum);
    end
  end
`endif

endmodule
