// ============================================================================
// rate_recovery.sv   pixel pacer, lock points and phase loop
// ============================================================================

module rate_recovery
  import pilotfish_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  // The crop position and the raster fields other than h_total are not used here
  // verilator lint_off UNUSEDSIGNAL
  input  panel_config_t         cfg,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                  jam,
  input  logic                  bist_active,
  input  logic                  counters_clear,
  input  logic                  in_line_start,
  input  logic [Y_BITS-1:0]     in_line_index,
  input  logic                  active_start,
  input  logic [Y_BITS-1:0]     active_line,
  output logic                  pixel_tick,
  output logic                  lock_point,
  output logic [Y_BITS-1:0]     lock_line,
  output logic                  shorten_valid,
  output logic [7:0]            shorten,
  output logic                  lock_lost,
  output logic                  lock_lost_write,
  output logic                  frame_open,
  output logic [RATE_BITS-1:0]  freq_word,
  output logic                  freq_update,
  output logic                  locked,
  output logic [7:0]            lock_loss_count,
  output logic [15:0]           phase_error
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  // lock_point is issued 10 cycles before the lock point at the panel port, so
  // that the raster is armed before its restart tick. With 2 cycles from the
  // input transfer to the queue, a phase below 13 acts as 13.
  localparam logic [PHASE_BITS-1:0] PHASE_LEAD  = 16'd12;
  localparam logic [3:0]            FIRE_AGE    = 4'd7;
  localparam logic [3:0]            EXACT_AGE   = 4'd9;
  localparam int                    QUEUE_DEPTH = 3;
  localparam int                    COUNT_BITS  = 24;

  typedef enum logic [1:0] {
    DETECT_IDLE,
    DETECT_LOCK_FIRST,
    DETECT_ACTIVE_FIRST
  } detect_state_t;

  // ==========================================================================
  // Run control
  // ==========================================================================

  logic enabled;
  logic bist_seen;
  logic jam_seen;
  logic halt;
  logic lost_now;
  logic stop;
  logic waiting;
  logic frame_seen;
  logic frame_take;
  logic restart_fire;
  logic measure_valid;
  logic measure_lost;

  // Controls from the register side are taken through a local register, because
  // they fan out to most of the unit. raster_gen does the same, so both see a jam
  // in the same cycle.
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

  assign halt     = !enabled || bist_seen || jam_seen;
  assign lost_now = measure_valid && measure_lost;
  assign stop     = halt || lost_now;

  // The first frame start after a stop is the one that the restart takes.
  // Lock points queued before it belong to an earlier frame and are flushed.
  assign frame_take = waiting && !frame_seen && !stop && in_line_start && in_line_index == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting    <= 1'b1;
      frame_seen <= 1'b0;
    end else begin
      if (stop)
        waiting <= 1'b1;
      else if (restart_fire)
        waiting <= 1'b0;

      if (stop || restart_fire)
        frame_seen <= 1'b0;
      else if (in_line_start && in_line_index == '0)
        frame_seen <= 1'b1;
    end
  end

  // The write side arms again only at the input line of crop line 0 of the
  // frame that the restart takes, so that a frame the raster will not show
  // is not written.
  // halt keeps it low in the cycle after a jam, when a frame start of the jam
  // cycle has set frame_seen and the stop has not yet cleared it.
  assign frame_open = !halt && (!waiting || frame_seen);

  // ==========================================================================
  // Input frame parity
  // ==========================================================================

  logic frame_begin;
  logic frame_parity;
  logic start_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_begin  <= 1'b0;
      frame_parity <= 1'b0;
    end else begin
      frame_begin <= in_line_start && in_line_index == '0;
      if (frame_begin)
        frame_parity <= !frame_parity;
    end
  end

  // Parity of the frame of the line start held in start_line
  assign start_frame = frame_parity ^ frame_begin;

  // ==========================================================================
  // Lock point queue
  // ==========================================================================

  logic [COUNT_BITS-1:0] cycle_count;
  logic [Y_BITS:0]       line_base;
  logic [PHASE_BITS-1:0] phase_delay;
  logic [Y_BITS:0]       line_diff;
  logic                  start_valid;
  logic [Y_BITS:0]       start_line;
  logic                  start_crop;
  logic                  start_before;

  assign line_diff = {1'b0, in_line_index} - line_base;

  // Crop line number of each input line start, -1 for the line before crop line 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
      line_base   <= '0;
      phase_delay <= 16'd1;
      start_valid <= 1'b0;
      start_line  <= '0;
    end else begin
      // The queue times on the low 16 bits, the bridge below on all 24
      cycle_count <= cycle_count + 24'd1;
      line_base   <= {1'b0, cfg.crop_y} + {{Y_BITS{1'b0}}, cfg.line_offset};

      if (cfg.phase > PHASE_LEAD)
        phase_delay <= cfg.phase - PHASE_LEAD;
      else
        phase_delay <= 16'd1;

      start_valid <= in_line_start;
      start_line  <= line_diff;
    end
  end

  assign start_crop   = start_valid && !start_line[Y_BITS] && start_line[Y_BITS-1:0] < cfg.crop_height;
  assign start_before = start_valid && start_line == '1;

  logic [PHASE_BITS-1:0] queue_target [QUEUE_DEPTH];
  logic [Y_BITS-1:0]     queue_line   [QUEUE_DEPTH];
  logic                  queue_frame  [QUEUE_DEPTH];
  logic [1:0]            queue_count;
  logic [1:0]            queue_slot;
  logic                  queue_match;
  logic                  push;
  logic                  push_taken;
  logic                  bridge_done;
  logic                  bridge_frame;

  // Once the bridge below has given the lock point of crop line 0, a late
  // line start of that line in the same frame is not queued. The flag clears
  // at the next frame of its parity.
  assign queue_match = queue_count != 2'd0 && cycle_count[PHASE_BITS-1:0] == queue_target[0];
  assign queue_slot  = queue_match ? queue_count - 2'd1 : queue_count;
  assign push        = start_crop && !halt && !(bridge_done && start_line == '0 && start_frame == bridge_frame);
  assign push_taken  = push && queue_slot != 2'd3;

  // Targets are pushed in time order, so only the head is compared. A clear
  // empties the queue through its count alone: entries at and above the
  // count are never read, so the shift and push may write them in that
  // cycle, and the frame start stays off the entries' enables.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_target[i] <= '0;
        queue_line[i]   <= '0;
        queue_frame[i]  <= 1'b0;
      end
    end else begin
      if (queue_match) begin
        for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
          queue_target[i] <= queue_target[i+1];
          queue_line[i]   <= queue_line[i+1];
          queue_frame[i]  <= queue_frame[i+1];
        end
      end

      if (push_taken) begin
        queue_target[queue_slot] <= cycle_count[PHASE_BITS-1:0] + phase_delay;
        queue_line[queue_slot]   <= start_line[Y_BITS-1:0];
        queue_frame[queue_slot]  <= start_frame;
      end

      if (halt || frame_take)
        queue_count <= '0;
      else
        queue_count <= queue_slot + {1'b0, push_taken};
    end
  end

  // ==========================================================================
  // Restart bridge
  // ==========================================================================

  logic [COUNT_BITS-1:0] line_last;
  logic [COUNT_BITS-1:0] line_period;
  logic [Y_BITS-1:0]     line_count;
  logic [Y_BITS-1:0]     frame_lines;
  logic [Y_BITS-1:0]     last_lines;
  logic                  zero_missing;
  logic                  zero_push;
  logic                  zero_queued;
  logic                  bridge_arm;
  logic                  bridge_valid;
  logic [COUNT_BITS-1:0] bridge_target;
  logic                  bridge_hit;
  logic                  bridge_start;
  logic                  bridge_load;
  logic                  bridge_match;
  logic                  bridge_fire;

  // When input line crop_y + line_offset lies beyond the line starts of the
  // last frame, the panel takes the lock point of crop line 0 from the line
  // before it, one input line period later, for the restart and again in
  // every frame while it runs. The period is the time between the last two
  // line starts of one frame. A line start of crop line 0 that comes 12
  // cycles or more before that lock point ends the bridge, and its own lock
  // point is used instead. The 24-bit count holds a line period of up to
  // 2^24 - 2^16 cycles at any phase.
  //
  // line_count leaves reset saturated, so the first frame start stores no
  // count and nothing is derived until a whole frame has been counted. Input
  // line 0 starts with its frame, so for the line before crop line 0 it
  // takes the count being stored.
  assign last_lines   = frame_begin ? line_count : frame_lines;
  assign zero_missing = {1'b0, last_lines} <= line_base;
  assign zero_push    = push && start_line == '0;
  assign bridge_start = start_before && zero_missing;
  assign bridge_load  = bridge_start && !halt && !frame_take;
  assign bridge_match = bridge_valid && bridge_hit;
  assign bridge_fire  = bridge_match && (!waiting || frame_seen) && !zero_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_last     <= '0;
      line_period   <= '0;
      line_count    <= '1;
      frame_lines   <= '1;
      zero_queued   <= 1'b0;
      bridge_arm    <= 1'b0;
      bridge_valid  <= 1'b0;
      bridge_target <= '0;
      bridge_hit    <= 1'b0;
      bridge_frame  <= 1'b0;
      bridge_done   <= 1'b0;
    end else begin
      // The match is registered and lands one cycle after its compare, so
      // line_period holds the period less one (count + ~last).
      if (start_valid) begin
        line_last <= cycle_count;
        if (!frame_begin)
          line_period <= cycle_count + ~line_last;
      end

      // Line starts of the last frame
      if (frame_begin) begin
        line_count  <= 12'd1;
        frame_lines <= line_count;
      end else if (start_valid && line_count != '1) begin
        line_count <= line_count + 12'd1;
      end

      if (stop || frame_take)
        zero_queued <= 1'b0;
      else if (zero_push)
        zero_queued <= 1'b1;
      else if (frame_begin)
        zero_queued <= 1'b0;

      // Target of the line before crop line 0, then one line period added.
      // The target loads on every such line start; the load decision, which
      // reads the frame start, enables only the arm, and bridge_valid is
      // cleared in any cycle in which a line start loads without arming.
      bridge_arm <= bridge_load;
      if (bridge_load)
        bridge_frame <= start_frame;
      if (bridge_start)
        bridge_target <= cycle_count + COUNT_BITS'(phase_delay);
      else if (bridge_arm)
        bridge_target <= bridge_target + line_period;

      // The arm cycle's partial target is not compared
      bridge_hit <= !bridge_arm && cycle_count == bridge_target;

      if (stop || frame_take || zero_push || zero_queued)
        bridge_valid <= 1'b0;
      else if (bridge_arm)
        bridge_valid <= 1'b1;
      else if (bridge_match)
        bridge_valid <= 1'b0;

      if (stop)
        bridge_done <= 1'b0;
      else if (bridge_fire)
        bridge_done <= 1'b1;
      else if (frame_begin && start_frame == bridge_frame)
        bridge_done <= 1'b0;
    end
  end

  // ==========================================================================
  // Lock point and its exact time
  // ==========================================================================

  logic              emit;
  logic              emit_queue;
  logic              exact_busy;
  logic              exact_restart;
  logic [3:0]        exact_age;
  logic [Y_BITS-1:0] exact_line;
  logic              exact_frame;
  logic              lock_exact;

  // While waiting, only crop line 0 of the frame taken is passed on, as the
  // restart
  assign emit_queue = queue_match && !stop && (!waiting || (frame_seen && queue_line[0] == '0));
  assign emit       = emit_queue || (bridge_fire && !stop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_point <= 1'b0;
      lock_line  <= '0;
    end else begin
      lock_point <= emit;
      if (emit_queue)
        lock_line <= queue_line[0];
      else if (emit)
        lock_line <= '0;
    end
  end

  // Age counter from lock_point to the pixel tick and the detector event. It
  // times one lock point at a time, so a lock point followed by the next within
  // 10 cycles is not measured.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exact_busy    <= 1'b0;
      exact_restart <= 1'b0;
      exact_age     <= '0;
      exact_line    <= '0;
      exact_frame   <= 1'b0;
    end else if (stop) begin
      exact_busy <= 1'b0;
    end else if (emit) begin
      exact_busy    <= 1'b1;
      exact_restart <= waiting;
      exact_age     <= '0;
      if (emit_queue) begin
        exact_line  <= queue_line[0];
        exact_frame <= queue_frame[0];
      end else begin
        exact_line  <= '0;
        exact_frame <= bridge_frame;
      end
    end else if (exact_busy) begin
      exact_age <= exact_age + 4'd1;
      if (exact_age == EXACT_AGE)
        exact_busy <= 1'b0;
    end
  end

  assign restart_fire = exact_busy && exact_restart && waiting && exact_age == FIRE_AGE && !stop;
  assign lock_exact   = exact_busy && exact_age == EXACT_AGE;

  // ==========================================================================
  // Pacer
  // ==========================================================================

  logic [RATE_BITS-1:0] residue;
  logic [RATE_BITS-1:0] pace_sum;
  logic [RATE_BITS:0]   pace_sum_wrap;

  // N = 2^24-1, so the sum reaches N exactly when the sum plus one carries out
  assign pace_sum      = residue + freq_word;
  assign pace_sum_wrap = {1'b0, residue} + {1'b0, freq_word} + 25'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residue    <= '0;
      pixel_tick <= 1'b0;
    end else if (restart_fire) begin
      residue    <= '0;
      pixel_tick <= 1'b1;
    end else if (stop || waiting) begin
      residue    <= '0;
      pixel_tick <= 1'b0;
    end else if (pace_sum_wrap[RATE_BITS]) begin
      residue    <= pace_sum_wrap[RATE_BITS-1:0];
      pixel_tick <= 1'b1;
    end else begin
      residue    <= pace_sum;
      pixel_tick <= 1'b0;
    end
  end

  // ==========================================================================
  // Phase detector
  // ==========================================================================

  detect_state_t     detect_state;
  logic [Y_BITS-1:0] detect_line;
  logic              detect_frame;
  logic [14:0]       detect_cycles;
  logic [12:0]       detect_ticks;
  logic              raster_frame;
  logic              active_frame;
  logic              rate_zero;
  logic              ticks_over;
  logic              lock_again;
  logic              lock_held;
  logic              active_held;
  logic              pair_same;
  logic              pair_active;
  logic              pair_lock;
  logic              cross_same;
  logic              cross_active;
  logic              cross_lock;
  logic              late_over;
  logic              measure;
  logic              new_active;
  logic              new_lock;
  logic              detect_run;
  logic              line_sent;
  logic [15:0]       error_next;
  logic              lost_next;

  // A lock point carries the parity of the input frame of its line start,
  // and a line start that of the raster frame, counted from the restart. Two
  // events pair only when both line and parity agree, so a pair may straddle
  // an input frame start but never joins two frames.
  assign active_frame = active_line == '0 ? !raster_frame : raster_frame;

  // raster_gen clears its output stage on the raw jam, so a line start that
  // meets a jam never reaches the ports and is not a measurement. The rest
  // of the raster's halts are the same registers as halt here.
  assign line_sent = active_start && !jam;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      raster_frame <= 1'b0;
    else if (restart_fire)
      raster_frame <= !exact_frame;
    else if (line_sent)
      raster_frame <= active_frame;
  end

  assign lock_held   = detect_line == exact_line && detect_frame == exact_frame;
  assign active_held = detect_line == active_line && detect_frame == active_frame;

  // Loss of lock is judged in pixel periods against a quarter of h_total. A
  // lock point also loses lock when another lock point arrives before its
  // line start. While M is 0 the pacer issues no pixel period, so a waiting
  // lock point and every pair measured lose lock, the restart's own pair
  // included.
  assign ticks_over  = detect_ticks > {1'b0, cfg.h_total[H_BITS-1:2]};
  assign lock_again  = lock_exact && detect_state == DETECT_LOCK_FIRST && !lock_held;
  assign detect_run  = !stop && !waiting;

  assign pair_same   = lock_exact && line_sent && exact_line == active_line && exact_frame == active_frame;
  assign pair_active = line_sent && detect_state == DETECT_LOCK_FIRST && active_held;
  assign pair_lock   = lock_exact && detect_state == DETECT_ACTIVE_FIRST && lock_held;
  assign late_over   = detect_state == DETECT_LOCK_FIRST && (ticks_over || lock_again || rate_zero);

  // A line start and a lock point of one crop line but of different frames
  // lose lock when they meet within a quarter line. The raster then counts
  // its frames apart from the input, as after a lost in_sof, and its events
  // would never pair again.
  assign cross_same   = lock_exact && line_sent && exact_line == active_line && exact_frame != active_frame;
  assign cross_active = line_sent && detect_state == DETECT_LOCK_FIRST && detect_line == active_line && detect_frame != active_frame;
  assign cross_lock   = lock_exact && detect_state == DETECT_ACTIVE_FIRST && detect_line == exact_line && detect_frame != exact_frame && !ticks_over;

  assign measure     = pair_same || pair_active || pair_lock || late_over || cross_same || cross_active || cross_lock;
  assign new_active  = line_sent && !pair_same && !pair_active;
  assign new_lock    = lock_exact && !pair_same && !pair_lock;

  always_comb begin
    if (pair_same) begin
      error_next = '0;
      lost_next  = rate_zero;
    end else if (pair_active) begin
      error_next = {1'b0, detect_cycles};
      lost_next  = ticks_over || rate_zero;
    end else if (pair_lock) begin
      error_next = 16'd0 - {1'b0, detect_cycles};
      lost_next  = ticks_over || rate_zero;
    end else if (cross_same) begin
      error_next = '0;
      lost_next  = 1'b1;
    end else if (cross_lock) begin
      error_next = 16'd0 - {1'b0, detect_cycles};
      lost_next  = 1'b1;
    end else begin
      error_next = {1'b0, detect_cycles};
      lost_next  = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_state  <= DETECT_IDLE;
      detect_line   <= '0;
      detect_frame  <= 1'b0;
      detect_cycles <= '0;
      detect_ticks  <= '0;
    end else if (!detect_run) begin
      detect_state <= DETECT_IDLE;
    end else if (new_active) begin
      detect_state  <= DETECT_ACTIVE_FIRST;
      detect_line   <= active_line;
      detect_frame  <= active_frame;
      detect_cycles <= 15'd1;
      detect_ticks  <= '0;
    end else if (new_lock) begin
      detect_state  <= DETECT_LOCK_FIRST;
      detect_line   <= exact_line;
      detect_frame  <= exact_frame;
      detect_cycles <= 15'd1;
      detect_ticks  <= '0;
    end else if (measure) begin
      detect_state <= DETECT_IDLE;
    end else begin
      if (detect_cycles != '1)
        detect_cycles <= detect_cycles + 15'd1;
      if (pixel_tick && detect_ticks != '1)
        detect_ticks <= detect_ticks + 13'd1;
    end
  end

  // ==========================================================================
  // Measurement and lock status
  // ==========================================================================

  logic measure_good;
  logic error_positive;
  logic error_negative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measure_valid <= 1'b0;
      measure_lost  <= 1'b0;
      phase_error   <= '0;
    end else begin
      measure_valid <= measure && detect_run;
      if (measure && detect_run) begin
        measure_lost <= lost_next;
        phase_error  <= error_next;
      end
    end
  end

  assign measure_good   = measure_valid && !measure_lost;
  assign error_positive = !phase_error[15] && phase_error != '0;
  assign error_negative = phase_error[15];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked          <= 1'b0;
      lock_lost       <= 1'b0;
      lock_lost_write <= 1'b0;
      lock_loss_count <= '0;
    end else begin
      if (halt || lost_now)
        locked <= 1'b0;
      else if (measure_good)
        locked <= 1'b1;

      lock_lost       <= lost_now;
      lock_lost_write <= lost_now;

      if (counters_clear)
        lock_loss_count <= '0;
      else if (lost_now && lock_loss_count != '1)
        lock_loss_count <= lock_loss_count + 8'd1;
    end
  end

  // ==========================================================================
  // Proportional-integral step
  // ==========================================================================

  // trim = e * 2^kp_shift + I * 2^ki_shift over five register stages. The two
  // terms are wide enough that saturating their sum gives the exact trim.
  logic signed [32:0] integrator_wide;
  logic signed [31:0] integrator;
  logic signed [30:0] proportional;
  logic signed [31:0] integral_part;
  logic signed [32:0] trim_sum;
  logic signed [23:0] trim;
  logic signed [25:0] rate_sum;
  logic               step_limit;
  logic               step_shift;
  logic               step_combine;
  logic               step_saturate;
  logic               at_top;
  logic               at_bottom;
  logic               freeze;
  logic               loop_clear;
  logic signed [32:0] integrator_sum;
  logic signed [31:0] integrator_next;
  logic signed [46:0] integrator_shifted;
  logic signed [31:0] integral_next;
  logic signed [32:0] trim_sum_next;
  logic signed [23:0] trim_next;

  // An error is not summed when it would push M further past a clamp
  assign at_top    = !rate_sum[25] && (rate_sum[24] || &rate_sum[23:0]);
  assign at_bottom = rate_sum[25] || rate_sum == '0;
  assign freeze    = (at_top && error_positive) || (at_bottom && error_negative);

  // Sum of errors, 32 bits saturating
  assign integrator_sum = {integrator[31], integrator} + {{17{phase_error[15]}}, phase_error};

  always_comb begin
    if (integrator_wide[32] != integrator_wide[31])
      integrator_next = integrator_wide[32] ? 32'sh8000_0000 : 32'sh7fff_ffff;
    else
      integrator_next = integrator_wide[31:0];
  end

  // Integral term, saturated to 32 bits
  assign integrator_shifted = {{15{integrator[31]}}, integrator} <<< cfg.ki_shift;

  always_comb begin
    if (integrator_shifted[46:31] != {16{integrator_shifted[46]}})
      integral_next = integrator_shifted[46] ? 32'sh8000_0000 : 32'sh7fff_ffff;
    else
      integral_next = integrator_shifted[31:0];
  end

  // Trim, saturated to 24 bits
  assign trim_sum_next = {{2{proportional[30]}}, proportional} + {integral_part[31], integral_part};

  always_comb begin
    if (trim_sum[32:23] != {10{trim_sum[32]}})
      trim_next = trim_sum[32] ? 24'sh80_0000 : 24'sh7f_ffff;
    else
      trim_next = trim_sum[23:0];
  end

  // A jam, a loss of lock and a disabled panel restart from the nominal rate
  assign loop_clear = !enabled || jam_seen || lost_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator_wide <= '0;
      integrator      <= '0;
      proportional    <= '0;
      integral_part   <= '0;
      trim_sum        <= '0;
      trim            <= '0;
      step_limit      <= 1'b0;
      step_shift      <= 1'b0;
      step_combine    <= 1'b0;
      step_saturate   <= 1'b0;
    end else if (loop_clear) begin
      integrator_wide <= '0;
      integrator      <= '0;
      proportional    <= '0;
      integral_part   <= '0;
      trim_sum        <= '0;
      trim            <= '0;
      step_limit      <= 1'b0;
      step_shift      <= 1'b0;
      step_combine    <= 1'b0;
      step_saturate   <= 1'b0;
    end else begin
      step_limit    <= measure_good;
      step_shift    <= step_limit;
      step_combine  <= step_shift;
      step_saturate <= step_combine;

      if (measure_good) begin
        if (freeze)
          integrator_wide <= {integrator[31], integrator};
        else
          integrator_wide <= integrator_sum;
        proportional <= {{15{phase_error[15]}}, phase_error} <<< cfg.kp_shift;
      end

      if (step_limit)
        integrator <= integrator_next;

      if (step_shift)
        integral_part <= integral_next;

      if (step_combine)
        trim_sum <= trim_sum_next;

      if (step_saturate)
        trim <= trim_next;
    end
  end

  // ==========================================================================
  // Rate word
  // ==========================================================================

  logic [RATE_BITS-1:0] rate_clamped;
  logic                 rate_only;

  always_comb begin
    if (rate_sum[25])
      rate_clamped = '0;
    else if (rate_sum[24])
      rate_clamped = '1;
    else
      rate_clamped = rate_sum[23:0];
  end

  // The trim is kept through BIST, but the word falls back to rate_m. A
  // disable or a jam loads cfg in the cycle before the trim sees it, and the
  // trim clears two cycles later, so rate_m is taken alone from the load on.
  // The word then never joins a new rate_m to the trim of the old setting.
  assign rate_only = bist_seen || jam || !cfg.enable || loop_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_sum    <= '0;
      rate_zero   <= 1'b0;
      freq_word   <= '0;
      freq_update <= 1'b0;
    end else begin
      if (rate_only)
        rate_sum <= {2'b00, cfg.rate_m};
      else
        rate_sum <= {2'b00, cfg.rate_m} + {{2{trim[23]}}, trim};
      rate_zero   <= at_bottom;
      freq_word   <= rate_clamped;
      freq_update <= rate_clamped != freq_word;
    end
  end

  // ==========================================================================
  // Catch-up at full rate
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shorten_valid <= 1'b0;
      shorten       <= '0;
    end else begin
      shorten_valid <= measure_good && !stop && error_positive && &freq_word && cfg.catch_up != '0;
      if (phase_error[15:8] != '0 || phase_error[7:0] > cfg.catch_up)
        shorten <= cfg.catch_up;
      else
        shorten <= phase_error[7:0];
    end
  end

endmodule
