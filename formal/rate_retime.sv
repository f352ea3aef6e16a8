// ============================================================================
// rate_retime.sv   rate_recovery against its RTL before the frame start was
//                  taken off the enables of the lock point targets
// ============================================================================
//
// u_old is rate_recovery of commit 3443bf3 (renamed rate_recovery_old by the
// Makefile), u_new the current unit. Both get the same inputs from reset on,
// and every output must be equal in every cycle. The current unit writes the
// lock point queue's entries and the derived lock point's target in cycles
// in which the reference does not, so the prove task's induction claims
// those registers equal only where they are read: queue entries below the
// count, and the target while the bridge is armed or valid. The plain task
// claims them equal in every cycle, and must fail.
//
// The register list of the induction is generated from the unit's
// assignments (all registers but those five); a register added to the unit
// without a claim here makes the induction fail rather than pass.

module rate_retime
  import pilotfish_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  panel_config_t     cfg,
  input  logic              jam,
  input  logic              bist_active,
  input  logic              counters_clear,
  input  logic              in_line_start,
  input  logic [Y_BITS-1:0] in_line_index,
  input  logic              active_start,
  input  logic [Y_BITS-1:0] active_line
);

  logic                  a_pixel_tick;
  logic                  a_lock_point;
  logic [Y_BITS-1:0]     a_lock_line;
  logic                  a_shorten_valid;
  logic [7:0]            a_shorten;
  logic                  a_lock_lost;
  logic                  a_lock_lost_write;
  logic                  a_frame_open;
  logic [RATE_BITS-1:0]  a_freq_word;
  logic                  a_freq_update;
  logic                  a_locked;
  logic [7:0]            a_lock_loss_count;
  logic [15:0]           a_phase_error;
  logic                  b_pixel_tick;
  logic                  b_lock_point;
  logic [Y_BITS-1:0]     b_lock_line;
  logic                  b_shorten_valid;
  logic [7:0]            b_shorten;
  logic                  b_lock_lost;
  logic                  b_lock_lost_write;
  logic                  b_frame_open;
  logic [RATE_BITS-1:0]  b_freq_word;
  logic                  b_freq_update;
  logic                  b_locked;
  logic [7:0]            b_lock_loss_count;
  logic [15:0]           b_phase_error;

  rate_recovery_old u_old (
    .clk, .rst_n, .cfg, .jam, .bist_active, .counters_clear, .in_line_start, .in_line_index,
    .active_start, .active_line,
    .pixel_tick (a_pixel_tick),
    .lock_point (a_lock_point),
    .lock_line (a_lock_line),
    .shorten_valid (a_shorten_valid),
    .shorten (a_shorten),
    .lock_lost (a_lock_lost),
    .lock_lost_write (a_lock_lost_write),
    .frame_open (a_frame_open),
    .freq_word (a_freq_word),
    .freq_update (a_freq_update),
    .locked (a_locked),
    .lock_loss_count (a_lock_loss_count),
    .phase_error (a_phase_error)
  );

  rate_recovery u_new (
    .clk, .rst_n, .cfg, .jam, .bist_active, .counters_clear, .in_line_start, .in_line_index,
    .active_start, .active_line,
    .pixel_tick (b_pixel_tick),
    .lock_point (b_lock_point),
    .lock_line (b_lock_line),
    .shorten_valid (b_shorten_valid),
    .shorten (b_shorten),
    .lock_lost (b_lock_lost),
    .lock_lost_write (b_lock_lost_write),
    .frame_open (b_frame_open),
    .freq_word (b_freq_word),
    .freq_update (b_freq_update),
    .locked (b_locked),
    .lock_loss_count (b_lock_loss_count),
    .phase_error (b_phase_error)
  );

  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
  end

  always_comb begin
    if (started) begin
      assert (a_pixel_tick == b_pixel_tick);
      assert (a_lock_point == b_lock_point);
      assert (a_lock_line == b_lock_line);
      assert (a_shorten_valid == b_shorten_valid);
      assert (a_shorten == b_shorten);
      assert (a_lock_lost == b_lock_lost);
      assert (a_lock_lost_write == b_lock_lost_write);
      assert (a_frame_open == b_frame_open);
      assert (a_freq_word == b_freq_word);
      assert (a_freq_update == b_freq_update);
      assert (a_locked == b_locked);
      assert (a_lock_loss_count == b_lock_loss_count);
      assert (a_phase_error == b_phase_error);
    end
  end

  always_comb begin
    if (started) begin
`ifdef PLAIN
      for (int i = 0; i < 3; i++) begin
        assert (u_old.queue_target[i] == u_new.queue_target[i]);
        assert (u_old.queue_line[i] == u_new.queue_line[i]);
        assert (u_old.queue_frame[i] == u_new.queue_frame[i]);
      end
      assert (u_old.bridge_target == u_new.bridge_target);
`endif
`ifdef INDUCTION
      assert (u_old.bist_seen == u_new.bist_seen);
      assert (u_old.bridge_arm == u_new.bridge_arm);
      assert (u_old.bridge_done == u_new.bridge_done);
      assert (u_old.bridge_frame == u_new.bridge_frame);
      assert (u_old.bridge_valid == u_new.bridge_valid);
      assert (u_old.cycle_count == u_new.cycle_count);
      assert (u_old.detect_cycles == u_new.detect_cycles);
      assert (u_old.detect_frame == u_new.detect_frame);
      assert (u_old.detect_line == u_new.detect_line);
      assert (u_old.detect_state == u_new.detect_state);
      assert (u_old.detect_ticks == u_new.detect_ticks);
      assert (u_old.enabled == u_new.enabled);
      assert (u_old.exact_age == u_new.exact_age);
      assert (u_old.exact_busy == u_new.exact_busy);
      assert (u_old.exact_frame == u_new.exact_frame);
      assert (u_old.exact_line == u_new.exact_line);
      assert (u_old.exact_restart == u_new.exact_restart);
      assert (u_old.frame_begin == u_new.frame_begin);
      assert (u_old.frame_lines == u_new.frame_lines);
      assert (u_old.frame_parity == u_new.frame_parity);
      assert (u_old.frame_seen == u_new.frame_seen);
      assert (u_old.integral_part == u_new.integral_part);
      assert (u_old.integrator == u_new.integrator);
      assert (u_old.integrator_wide == u_new.integrator_wide);
      assert (u_old.jam_seen == u_new.jam_seen);
      assert (u_old.line_base == u_new.line_base);
      assert (u_old.line_count == u_new.line_count);
      assert (u_old.line_last == u_new.line_last);
      assert (u_old.line_period == u_new.line_period);
      assert (u_old.measure_lost == u_new.measure_lost);
      assert (u_old.measure_valid == u_new.measure_valid);
      assert (u_old.phase_delay == u_new.phase_delay);
      assert (u_old.proportional == u_new.proportional);
      assert (u_old.queue_count == u_new.queue_count);
      assert (u_old.raster_frame == u_new.raster_frame);
      assert (u_old.rate_sum == u_new.rate_sum);
      assert (u_old.rate_zero == u_new.rate_zero);
      assert (u_old.residue == u_new.residue);
      assert (u_old.start_line == u_new.start_line);
      assert (u_old.start_valid == u_new.start_valid);
      assert (u_old.step_combine == u_new.step_combine);
      assert (u_old.step_limit == u_new.step_limit);
      assert (u_old.step_saturate == u_new.step_saturate);
      assert (u_old.step_shift == u_new.step_shift);
      assert (u_old.trim == u_new.trim);
      assert (u_old.trim_sum == u_new.trim_sum);
      assert (u_old.waiting == u_new.waiting);
      assert (u_old.zero_queued == u_new.zero_queued);
      for (int i = 0; i < 3; i++) begin
        if (i < u_old.queue_count) begin
          assert (u_old.queue_target[i] == u_new.queue_target[i]);
          assert (u_old.queue_line[i] == u_new.queue_line[i]);
          assert (u_old.queue_frame[i] == u_new.queue_frame[i]);
        end
      end
      if (u_old.bridge_valid || u_old.bridge_arm)
        assert (u_old.bridge_target == u_new.bridge_target);
      if (u_old.bridge_valid)
        assert (u_old.bridge_hit == u_new.bridge_hit);
`endif
    end
  end

endmodule
