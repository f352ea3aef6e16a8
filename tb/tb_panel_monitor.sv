// ============================================================================
// tb_panel_monitor.sv   panel port checks and pixel scoreboard
// ============================================================================

`timescale 1ns/1ps

package tb_panel_pkg;
  import tb_pkg::*;

  class tb_panel_monitor;

    virtual tb_ports vif;
    int              P;

    localparam int STATE_OFF      = 0;
    localparam int STATE_SUSPEND  = 1;
    localparam int STATE_WAIT     = 2;
    localparam int STATE_JAM_WAIT = 3;
    localparam int STATE_SYNC     = 4;

    // Valid-free cycles before a jammed raster restarts, at least
    localparam int RESTART_GAP = 16;

    localparam int RING = 16384;

    typedef struct {
      longint        time_cycle;
      int            kind;
      panel_config_t settings;
      longint        from_cycle;
      longint        to_cycle;
    } event_t;

    typedef struct {
      longint      time_cycle;
      bit          valid;
      logic [23:0] data;
      logic [2:0]  code;
    } sample_t;

    typedef struct {
      longint time_cycle;
      longint value;
    } history_t;

    // -----------------------------------------------------------------------
    // Reference frame of the model's line sums
    // -----------------------------------------------------------------------

    longint model_frame = 1;

    // -----------------------------------------------------------------------
    // State and statistics
    // -----------------------------------------------------------------------

    event_t        events [$];
    sample_t       samples [$];
    panel_config_t settings;
    int            state = STATE_OFF;
    bit            hold = 1'b0;
    longint        jam_from = 0;
    longint        jam_to = 0;
    int            h = 0;
    int            v = 0;
    longint        frame = 0;
    int            catch_up_left = 0;
    int            cut_expected = -1;
    int            cut_taken = 0;
    bit            last_de = 1'b0;
    bit            line_zero = 1'b0;
    logic [31:0]   line_sum = 0;
    longint        line_begin_time = 0;
    int            line_begin_v = 0;
    longint        line_begin_frame = 0;
    bit            loss_pending = 1'b0;
    bit            soft_pending = 1'b0;
    panel_config_t soft_settings;
    longint        soft_from = 0;
    longint        soft_to = 0;
    longint        soft_switches = 0;
    longint        loss_line_time = -1;
    longint        loss_time = 0;

    // Times of the recent valid cycles, to find h = 0 of a line
    longint valid_times [RING];
    longint valid_count = 0;
    longint last_valid = -1000000;

    // Kept and dropped slot words of each crop line of a chase, from its
    // first frame on
    bit     chase_on = 1'b0;
    longint chase_frame = 0;
    int     chase_kept [CHASE_LINES];
    int     chase_dropped [CHASE_LINES];
    bit     chase_cut = 1'b0;
    int     line_kept = 0;
    int     line_dropped = 0;
    longint chase_starts [longint];
    int     chase_kept_seen [longint];
    int     chase_dropped_seen [longint];
    longint chase_lines_modelled = 0;
    longint chase_lines_cut = 0;
    longint chase_lines_kept = 0;

    longint pixels_checked = 0;
    longint lines_checked = 0;
    longint syncs = 0;
    longint exact_restarts = 0;
    longint restarted_at = -1;
    longint measured = 0;
    longint lock_violations = 0;
    longint max_error = 0;
    longint last_error = 0;
    longint catch_ups = 0;
    longint cuts_checked = 0;
    longint cuts_late = 0;
    longint sums_compared = 0;

    longint   underflow_total = 0;
    longint   underflow_base = 0;
    history_t underflow_history [$];
    history_t word_history [$];
    history_t output_history [$];
    history_t loss_history [$];
    bit       loss_tracked = 1'b0;
    history_t error_history [$];

    // Trim loop model from a jam on, and the words it predicts
    bit          trim_on = 1'b0;
    trim_state_t trim_state;
    history_t    trim_checks [$];
    longint      trim_step_times [$];
    longint      word_steady_from = -1;
    longint      trim_steps = 0;
    longint      trim_words_checked = 0;
    longint      trim_words_cut = 0;
    longint      trim_clamped = 0;

    bit     pacer_on = 1'b0;
    longint pacer_sum = 0;
    longint pacer_valids = 0;
    longint pacer_steps = 0;
    longint pacer_cycles = 0;

    logic [23:0] previous_data = '0;
    logic [2:0]  previous_code = '0;
    logic [23:0] previous_word = '0;
    logic        previous_reset = 1'b1;
    bit          reported = 1'b0;

    function new(virtual tb_ports v, int index);
      vif = v;
      P = index;
    endfunction

    // -----------------------------------------------------------------------
    // Test interface
    // -----------------------------------------------------------------------

    function void post(longint time_cycle, int kind, panel_config_t c,
                       longint from_cycle = 0, longint to_cycle = 0);
      event_t e;
      e.time_cycle = time_cycle;
      e.kind = kind;
      e.settings = c;
      e.from_cycle = from_cycle;
      e.to_cycle = to_cycle;
      events.push_back(e);
    endfunction

    function void clear_counters();
      underflow_base = underflow_total;
      loss_history.delete();
      loss_tracked = 1'b1;
    endfunction

    // Losses of lock seen since the counters were cleared, detected by a
    // past cycle; -1 when the scoreboard lost track of them
    function longint losses_at(longint time_cycle);
      longint count;
      if (!loss_tracked)
        return -1;
      count = 0;
      foreach (loss_history[k])
        if (loss_history[k].time_cycle <= time_cycle)
          count++;
      return count;
    endfunction

    // Observed underflow count since the last clear, at a past cycle
    function longint underflows_at(longint time_cycle);
      longint value;
      value = underflow_base;
      foreach (underflow_history[k])
        if (underflow_history[k].time_cycle <= time_cycle)
          value = underflow_history[k].value;
      return (value > underflow_base) ? value - underflow_base : 0;
    endfunction

    function longint underflows();
      return underflow_total - underflow_base;
    endfunction

    // Word on the port after the edge of a past cycle, -1 when unknown
    function longint word_at(longint time_cycle);
      longint current;
      current = -1;
      foreach (word_history[k])
        if (word_history[k].time_cycle <= time_cycle)
          current = word_history[k].value;
      return current;
    endfunction

    // True when the word was on the port at some cycle of the interval
    function bit word_seen(longint value, longint from_cycle, longint to_cycle);
      longint current;
      current = -1;
      foreach (word_history[k]) begin
        if (word_history[k].time_cycle <= from_cycle)
          current = word_history[k].value;
        else if (word_history[k].time_cycle <= to_cycle && word_history[k].value == value)
          return 1'b1;
      end
      return current == value;
    endfunction

    // True when the word was on the port in every cycle of the interval
    function bit word_steady(longint value, longint from_cycle, longint to_cycle);
      if (word_at(from_cycle) != value)
        return 1'b0;
      foreach (word_history[k])
        if (word_history[k].time_cycle > from_cycle && word_history[k].time_cycle <= to_cycle &&
            word_history[k].value != value)
          return 1'b0;
      return 1'b1;
    endfunction

    // True when a phase error measured at the ports around a register read
    // has this 16-bit value: the last one before the margin, or any after it
    function bit phase_error_seen(logic [15:0] value, longint read_cycle, output bit any);
      int first;
      first = -1;
      any = 1'b0;
      foreach (error_history[k])
        if (error_history[k].time_cycle <= read_cycle - 48)
          first = k;
      if (first < 0)
        first = 0;
      for (int k = first; k < error_history.size(); k++) begin
        if (error_history[k].time_cycle > read_cycle + 8)
          break;
        any = 1'b1;
        if (16'(error_history[k].value) == value)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    function void pacer_start();
      pacer_on = 1'b1;
      pacer_sum = 0;
      pacer_valids = 0;
      pacer_steps = 0;
      pacer_cycles = 0;
    endfunction

    // Valids over the window against the words on the port.  A change of M
    // reaches the pacer a few cycles before or after the port, hence the
    // allowance of four cycles for each change.
    function void pacer_check(string label);
      longint low;
      longint high;
      pacer_on = 1'b0;
      low = floor_div(pacer_sum - 4 * pacer_steps, RATE_N);
      high = ceil_div(pacer_sum + 4 * pacer_steps, RATE_N);
      $display("panel%0d pacer %s: %0d valids in %0d cycles, words give %0d to %0d", P, label,
               pacer_valids, pacer_cycles, low, high);
      if (pacer_valids < low || pacer_valids > high)
        fail($sformatf("panel%0d pacer %s: %0d valids, expected %0d to %0d", P, label,
                       pacer_valids, low, high));
    endfunction

    // -----------------------------------------------------------------------
    // Port checks in each cycle
    // -----------------------------------------------------------------------

    task sample();
      logic [2:0]  code;
      logic [23:0] data;
      logic        valid;
      logic        de;
      logic [23:0] freq_word;
      logic        freq_update;
      logic        rst_core_n;
      longint      cycle;
      cycle = vif.cycle;
      rst_core_n = vif.rst_core_n;
      data = vif.panel_data[P];
      valid = vif.panel_valid[P];
      de = vif.panel_de[P];
      freq_word = vif.panel_freq_word[P];
      freq_update = vif.panel_freq_update[P];
      code = {vif.panel_vsync[P], vif.panel_hsync[P], de};
      if (vif.armed) begin
        if (!rst_core_n && valid)
          fail($sformatf("panel%0d_valid high while rst_core_n is low", P));
        if (bist_quiet && (valid || code != 0 || data != 0))
          fail($sformatf("panel%0d drives valid %0b de %0b sync %0b%0b data %06h while BIST runs",
                         P, valid, de, code[1], code[2], data));
        if (panel_expect_disabled[P] && rst_core_n && (valid || code != 0 || data != 0))
          fail($sformatf("panel%0d disabled but drives valid %0b de %0b sync %0b%0b data %06h",
                         P, valid, de, code[1], code[2], data));
        if (panel_word_check[P] && rst_core_n && longint'(freq_word) != panel_word_expected[P] &&
            longint'(freq_word) != panel_word_in_apply[P])
          fail($sformatf("panel%0d_freq_word %06h, expected rate_m %06h", P, freq_word,
                         panel_word_expected[P]));
        if (valid && !de && data != 0)
          fail($sformatf("panel%0d_data %06h outside the active window", P, data));
        if (rst_core_n && !previous_reset) begin
          // A fall to 0 may be a jam after a loss of lock, which the
          // scoreboard judges in its own time
          if (!valid && (code != previous_code || data != previous_data) &&
              !(panel_zero_change_ok[P] && code == 0 && data == 0)) begin
            if (code == 0 && data == 0) begin
              sample_t drop;
              drop.time_cycle = cycle;
              drop.valid = 1'b0;
              drop.data = data;
              drop.code = code;
              samples.push_back(drop);
            end
            else
              fail($sformatf("panel%0d outputs changed without valid (de %0b->%0b, data %06h->%06h)",
                             P, previous_code[0], de, previous_data, data));
          end
          if (freq_update != (freq_word != previous_word))
            fail($sformatf("panel%0d_freq_update %0b while the word went %06h to %06h", P,
                           freq_update, previous_word, freq_word));
        end
        if (rst_core_n && (freq_word != previous_word || word_history.size() == 0)) begin
          history_t change;
          change.time_cycle = cycle;
          change.value = longint'(freq_word);
          word_history.push_back(change);
          if (word_history.size() > 512)
            void'(word_history.pop_front());
        end
        if (code != previous_code || data != previous_data || output_history.size() == 0) begin
          history_t change;
          change.time_cycle = cycle;
          change.value = longint'({code, data});
          output_history.push_back(change);
          if (output_history.size() > 4096)
            void'(output_history.pop_front());
        end
        if (valid && de && data == 0 && !virus_pixels) begin
          history_t change;
          underflow_total++;
          change.time_cycle = cycle;
          change.value = underflow_total;
          underflow_history.push_back(change);
          if (underflow_history.size() > 65536)
            void'(underflow_history.pop_front());
        end
        if (pacer_on) begin
          pacer_cycles++;
          pacer_sum += longint'(freq_word);
          if (freq_word != previous_word)
            pacer_steps += (freq_word > previous_word) ? longint'(freq_word - previous_word)
                                                       : longint'(previous_word - freq_word);
          if (valid)
            pacer_valids++;
        end
        if (valid) begin
          sample_t s;
          s.time_cycle = cycle;
          s.valid = 1'b1;
          s.data = data;
          s.code = code;
          samples.push_back(s);
        end
        if (!hold)
          drain(cycle - monitor_delay);
        check_trim_words(cycle - 1);
      end
      if (report_request && !reported) begin
        reported = 1'b1;
        report();
      end
      previous_code = code;
      previous_data = data;
      previous_word = freq_word;
      previous_reset = !rst_core_n;
    endtask

    // -----------------------------------------------------------------------
    // Deferred scoreboard
    // -----------------------------------------------------------------------

    // A change that leaves the raster grid alone takes effect at the next
    // input frame start, so the scoreboard follows it without a resync
    function bit grid_kept(panel_config_t a, panel_config_t b);
      return a.h_total == b.h_total && a.h_active_start == b.h_active_start &&
             a.crop_width == b.crop_width && !jam_fields_differ(a, b);
    endfunction

    function void take_event(event_t e);
      cut_expected = -1;
      if (e.kind == EVENT_SOFT && state == STATE_SYNC && grid_kept(settings, e.settings)) begin
        soft_pending = 1'b1;
        soft_settings = e.settings;
        soft_from = e.from_cycle;
        soft_to = e.to_cycle;
        trim_on = 1'b0;
        trim_checks.delete();
        trim_step_times.delete();
        loss_tracked = 1'b0;
        return;
      end
      soft_pending = 1'b0;
      settings = e.settings;
      trim_on = 1'b0;
      trim_checks.delete();
      trim_step_times.delete();
      loss_pending = 1'b0;
      if (e.kind != EVENT_SOFT)
        chase_on = 1'b0;
      case (e.kind)
        EVENT_SUSPEND: state = STATE_SUSPEND;
        EVENT_JAM: begin
          state = STATE_JAM_WAIT;
          jam_from = e.from_cycle;
          jam_to = e.to_cycle;
          last_de = 1'b0;
        end
        EVENT_SOFT, EVENT_RESYNC: begin
          state = STATE_WAIT;
          loss_tracked = 1'b0;
        end
        default: begin
          state = STATE_OFF;
          loss_tracked = 1'b0;
        end
      endcase
    endfunction

    // Events and samples up to a cycle, in time order
    function void drain(longint last_cycle);
      forever begin
        if (events.size() > 0 && events[0].time_cycle <= last_cycle &&
            (samples.size() == 0 || events[0].time_cycle <= samples[0].time_cycle))
          take_event(events.pop_front());
        else if (samples.size() > 0 && samples[0].time_cycle <= last_cycle)
          process(samples.pop_front());
        else
          break;
      end
    endfunction

    function longint magnitude(longint value);
      return (value < 0) ? -value : value;
    endfunction

    // Cycle of the valid that came a number of valids before the newest
    function longint valid_before(int count);
      if (count >= valid_count || count >= RING)
        return -1;
      return valid_times[(valid_count - 1 - count) % RING];
    endfunction

    function longint half_line();
      return floor_div(longint'(settings.h_total) * RATE_N, 2 * settings.rate_m);
    endfunction

    // Nearest lock point of crop line 0 among the recent frames
    function bit find_line_zero(longint time_cycle, output longint best_frame,
                                          output longint best_error);
      longint start;
      longint error;
      bit     found;
      found = 1'b0;
      best_error = 0;
      best_frame = 0;
      for (longint f = newest_frame; f >= 0 && f >= newest_frame - 3; f--) begin
        if (line_start(f, settings.crop_y + settings.line_offset, start)) begin
          error = time_cycle - (start + settings.phase);
          if (!found || magnitude(error) < magnitude(best_error)) begin
            found = 1'b1;
            best_error = error;
            best_frame = f;
          end
        end
      end
      return found;
    endfunction

    // First input frame that starts after the jam, and whether the one after
    // it is also possible because a frame started while the apply was open
    function bit jam_frame(output longint first, output bit second_ok);
      longint start;
      for (longint f = 0; f <= newest_frame; f++)
        if (line_start(f, 0, start) && start >= jam_from) begin
          first = f;
          second_ok = start <= jam_to;
          return 1'b1;
        end
      return 1'b0;
    endfunction

    // The restart after a jam: h = 0 of line v_active_start, exactly at the
    // lock point of crop line 0 of the next input frame
    function void restart(sample_t s);
      longint first;
      bit     second_ok;
      longint start;
      longint error;
      longint f;
      string  detail;
      if (!jam_frame(first, second_ok)) begin
        fail($sformatf("panel%0d restarts at cycle %0d after a jam, before any input frame started",
                       P, s.time_cycle));
        state = STATE_WAIT;
        return;
      end
      detail = "";
      for (int k = 0; k < (second_ok ? 2 : 1); k++) begin
        f = first + k;
        if (!line_start(f, settings.crop_y + settings.line_offset, start)) begin
          if (panel_idle_lock[P]) begin
            string idle;
            if (idle_restart(s, f, idle))
              return;
            detail = {detail, idle};
          end
          else
            detail = {detail, $sformatf(" the lock line of frame %0d has not started;", f)};
          continue;
        end
        error = s.time_cycle - (start + settings.phase);
        detail = {detail, $sformatf(" %0d cycles from that of frame %0d;", error, f)};
        if (error == 0) begin
          $display("panel%0d restarted at cycle %0d, the lock point of line 0 of frame %0d",
                   P, s.time_cycle, f);
          exact_restarts++;
          resume(s, f);
          return;
        end
      end
      fail($sformatf("panel%0d restarts at cycle %0d after a jam, not at a lock point of line 0:%s",
                     P, s.time_cycle, detail));
      state = STATE_WAIT;
    endfunction

    // A lock line that brings no transfer starts one line period after the
    // line before it, the period being the distance of the two line starts
    // before it in the frame.  The restart must fall on that lock point.
    function bit idle_restart(sample_t s, longint f, output string detail);
      int     line;
      longint last_start;
      longint previous_start;
      longint error;
      detail = "";
      line = settings.crop_y + settings.line_offset;
      if (!line_start(f, line - 1, last_start) || !line_start(f, line - 2, previous_start))
        return 1'b0;
      error = s.time_cycle - (2 * last_start - previous_start + settings.phase);
      detail = $sformatf(" %0d cycles from the derived lock point of idle line %0d of frame %0d;",
                         error, line, f);
      if (error != 0)
        return 1'b0;
      $display("panel%0d restarted at cycle %0d, the derived lock point of idle line %0d of frame %0d",
               P, s.time_cycle, line, f);
      resume(s, f);
      return 1'b1;
    endfunction

    // Raster on h = 0 of active line 0 of frame f
    function void resume(sample_t s, longint f);
      restarted_at = s.time_cycle;
      state = STATE_SYNC;
      syncs++;
      chase_on = panel_chase[P];
      chase_frame = f;
      chase_kept = panel_chase_kept[P];
      chase_dropped = panel_chase_dropped[P];
      chase_starts.delete();
      chase_kept_seen.delete();
      chase_dropped_seen.delete();
      loss_pending = 1'b0;
      frame = f;
      h = 0;
      v = settings.v_active_start;
      catch_up_left = 0;
      cut_expected = -1;
      check_rate_until(s.time_cycle);
      check_idle_until(s.time_cycle);
      trim_on = 1'b1;
      trim_state = '{default: 0};
      word_steady_from = s.time_cycle;
    endfunction

    // Between the end of the apply and the restart, every output but the
    // frequency word is 0
    function void check_idle_until(longint restart_cycle);
      longint current;
      current = -1;
      foreach (output_history[k]) begin
        if (output_history[k].time_cycle <= jam_to)
          current = output_history[k].value;
        else if (output_history[k].time_cycle < restart_cycle && output_history[k].value != 0) begin
          fail($sformatf("panel%0d outputs (de, sync, data) %07h at cycle %0d between a jam and its restart",
                         P, output_history[k].value, output_history[k].time_cycle));
          return;
        end
      end
      if (current > 0 && jam_to < restart_cycle)
        fail($sformatf("panel%0d outputs (de, sync, data) %07h after a jam", P, current));
    endfunction

    // A jam clears the trim, so M is rate_m from the end of the apply to the
    // restart
    function void check_rate_until(longint restart_cycle);
      foreach (word_history[k])
        if (word_history[k].time_cycle > jam_to && word_history[k].time_cycle <= restart_cycle &&
            word_history[k].value != settings.rate_m) begin
          fail($sformatf("panel%0d_freq_word %06h at cycle %0d between a jam and its restart, rate_m %06h",
                         P, word_history[k].value, word_history[k].time_cycle, settings.rate_m));
          return;
        end
      if (word_at(jam_to) != settings.rate_m && word_at(jam_to) != -1)
        fail($sformatf("panel%0d_freq_word %06h after a jam, rate_m %06h", P, word_at(jam_to),
                       settings.rate_m));
    endfunction

    // Error of the raster line in progress, if it holds an active line whose
    // lock point exists
    function bit current_error(output longint error);
      int     n;
      longint start;
      n = line_begin_v - settings.v_active_start;
      error = 0;
      if (n < 0 || n >= settings.crop_height)
        return 1'b0;
      if (!line_start(line_begin_frame, settings.crop_y + settings.line_offset + n, start))
        return 1'b0;
      error = line_begin_time - (start + settings.phase);
      return 1'b1;
    endfunction

    // Lock point of the next active line after the raster line in progress
    function bit next_lock_point(output int n, output longint lock_cycle);
      longint f;
      longint start;
      f = line_begin_frame;
      n = line_begin_v - settings.v_active_start + 1;
      if (n <= 0)
        n = 0;
      else if (n >= settings.crop_height) begin
        n = 0;
        f++;
      end
      lock_cycle = 0;
      if (!line_start(f, settings.crop_y + settings.line_offset + n, start))
        return 1'b0;
      lock_cycle = start + settings.phase;
      return 1'b1;
    endfunction

    function void count_loss(longint line_time, longint error, int n, longint detected);
      history_t record;
      if (line_time == loss_line_time)
        return;
      loss_line_time = line_time;
      lock_violations++;
      record.time_cycle = detected;
      record.value = error;
      loss_history.push_back(record);
      if (!loss_pending)
        loss_time = line_time;
      loss_pending = 1'b1;
      trim_on = 1'b0;
      trim_checks.delete();
      trim_step_times.delete();
      if (panel_lock_required[P])
        fail($sformatf("panel%0d line %0d of frame %0d starts %0d cycles from its lock point",
                       P, n, frame, error));
    endfunction

    // Outputs fell to 0 without a valid: outside an apply only a jam after a
    // loss of lock does that, and the raster then restarts at the next input
    // frame
    function void drop(sample_t s, string what = "outputs fell to 0 without valid");
      longint error;
      bit     known;
      last_de = 1'b0;
      if (!panel_scoreboard[P])
        return;
      if (state == STATE_JAM_WAIT && s.time_cycle <= jam_to)
        return;
      if (state == STATE_SYNC) begin
        int     next_line;
        longint next_lock;
        known = current_error(error);
        if (known && magnitude(error) > quarter_line(settings))
          count_loss(line_begin_time, error, line_begin_v - settings.v_active_start,
                     line_begin_time + ((error < 0) ? -error : 0));

        // A line that has not started a quarter line after its lock point is
        // already late by more than that
        if (trace_lock && next_lock_point(next_line, next_lock))
          $display("panel%0d drop at cycle %0d in line v %0d, next line %0d lock point %0d", P,
                   s.time_cycle, line_begin_v, next_line, next_lock);
        if (!loss_pending && next_lock_point(next_line, next_lock) &&
            s.time_cycle >= next_lock + quarter_line(settings) &&
            s.time_cycle <= next_lock + quarter_line(settings) + 16)
          count_loss(next_lock, s.time_cycle - next_lock, next_line,
                     next_lock + quarter_line(settings));
        if (loss_pending) begin
          state = STATE_JAM_WAIT;
          jam_from = loss_time;
          jam_to = s.time_cycle + 4;
          return;
        end
        fail($sformatf("panel%0d %s at cycle %0d, line start %0s", P, what, s.time_cycle,
                       known ? $sformatf("%0d cycles from its lock point", error) : "not measured"));
        return;
      end
      fail($sformatf("panel%0d %s at cycle %0d", P, what, s.time_cycle));
    endfunction

    function void process(sample_t s);
      bit     starts;
      longint gap;
      longint f;
      longint error;
      longint zero_cycle;
      if (!s.valid) begin
        drop(s);
        return;
      end
      valid_times[valid_count % RING] = s.time_cycle;
      valid_count++;
      gap = s.time_cycle - last_valid;

      // A jam in blanking changes no output but stops the valids
      if (state == STATE_SYNC && gap >= RESTART_GAP &&
          2 * ceil_div(RATE_N, settings.rate_m) < RESTART_GAP) begin
        sample_t stop;
        stop.time_cycle = last_valid + 1;
        stop.valid = 1'b0;
        drop(stop, $sformatf("valids stopped for %0d cycles", gap));
      end
      last_valid = s.time_cycle;
      starts = s.code[0] && !last_de;
      last_de = s.code[0];
      if (!panel_scoreboard[P] || state == STATE_OFF || state == STATE_SUSPEND)
        return;
      if (state == STATE_JAM_WAIT) begin
        // Valids of the old settings may still come until the jam
        if (gap < RESTART_GAP && s.time_cycle <= jam_to)
          return;
        restart(s);
        if (state != STATE_SYNC)
          return;
      end
      if (state == STATE_WAIT) begin
        if (!starts)
          return;
        zero_cycle = valid_before(settings.h_active_start);
        if (zero_cycle >= 0 && find_line_zero(zero_cycle, f, error) &&
            magnitude(error) <= quarter_line(settings)) begin
          $display("panel%0d synchronized at cycle %0d: frame %0d, line 0 %0d cycles from lock point",
                   P, s.time_cycle, f, error);
          state = STATE_SYNC;
          syncs++;
          frame = f;
          h = settings.h_active_start;
          v = settings.v_active_start;
          catch_up_left = 0;
          cut_expected = -1;
          line_begin_time = zero_cycle;
          line_begin_v = v;
          line_begin_frame = f;
        end
        else
          return;
      end
      check_synchronized(s);
    endfunction

    function void advance(inout int hh, inout int vv, inout longint ff, input int steps);
      for (int k = 0; k < steps; k++) begin
        hh++;
        if (hh == settings.h_total) begin
          hh = 0;
          vv++;
          if (vv == settings.v_total) begin
            vv = 0;
            ff++;
          end
        end
      end
    endfunction

    // A late full-rate panel may skip up to catch_up periods of blanking
    function bit try_catch_up(logic [2:0] code);
      int     hh;
      int     vv;
      longint ff;
      if (settings.rate_m != RATE_N || raster_code(settings, h, v) & 3'b001)
        return 1'b0;
      hh = h;
      vv = v;
      ff = frame;
      for (int k = 1; k <= catch_up_left; k++) begin
        advance(hh, vv, ff, 1);
        if (raster_code(settings, hh, vv) == code) begin
          h = hh;
          v = vv;
          frame = ff;
          catch_up_left -= k;
          cut_taken += k;
          catch_ups++;
          return 1'b1;
        end
        if (raster_code(settings, hh, vv) & 3'b001)
          return 1'b0;
      end
      return 1'b0;
    endfunction

    // A late full-rate panel ends the raster line of that line start exactly
    // min(e, catch_up) pixel periods early, and a panel on time ends it at
    // h_total.  The cut shows as a skip before the next active pixel.
    function void check_cut();
      if (cut_expected >= 0) begin
        cuts_checked++;
        if (cut_taken != cut_expected)
          fail($sformatf("panel%0d raster line before frame %0d line v %0d: %0d pixel periods cut, expected %0d",
                         P, frame, v, cut_taken, cut_expected));
      end
      cut_expected = -1;
      cut_taken = 0;
    endfunction

    // Phase error of a line start (h = 0 of the line holding active line n)
    function void measure(int n, longint zero_cycle);
      longint start;
      longint error;
      longint word;
      history_t record;
      check_cut();
      if (!line_start(frame, settings.crop_y + settings.line_offset + n, start))
        return;
      error = zero_cycle - (start + settings.phase);
      if (trace_lock)
        $display("panel%0d frame %0d line %0d starts at cycle %0d, lock point %0d, error %0d", P,
                 frame, n, zero_cycle, start + settings.phase, error);
      measured++;
      last_error = error;
      record.time_cycle = zero_cycle;
      record.value = error;
      error_history.push_back(record);
      if (error_history.size() > 256)
        void'(error_history.pop_front());
      if (magnitude(error) > max_error)
        max_error = magnitude(error);
      if (magnitude(error) > quarter_line(settings)) begin
        count_loss(zero_cycle, error, n, zero_cycle + ((error < 0) ? -error : 0));
        return;
      end

      // Catch-up owed by this raster line, judged while M stays clamped
      if (settings.rate_m == RATE_N && settings.catch_up != 0 &&
          word_steady(RATE_N, zero_cycle - 16, zero_cycle + 16)) begin
        cut_expected = (error <= 0) ? 0 : (error < settings.catch_up) ? int'(error) : settings.catch_up;
        if (error > 0)
          cuts_late++;
      end
      if (trim_on) begin
        if (trim_step(settings, trim_state, error, word)) begin
          history_t check;
          trim_steps++;
          check.time_cycle = zero_cycle + half_line();
          check.value = word;
          trim_checks.push_back(check);
          trim_step_times.push_back(zero_cycle);
        end
        else begin
          trim_on = 1'b0;
          trim_clamped++;
        end
      end
    endfunction

    // Each trim step shows on the port within half a line, as one change
    // from the word of the step before.  Between steps the word holds.
    function void check_trim_words(longint now);
      longint seen;
      longint step;
      longint previous;
      int     changes;
      while (trim_checks.size() > 0 && trim_checks[0].time_cycle <= now) begin
        history_t check;
        check = trim_checks.pop_front();
        step = trim_step_times.pop_front();

        // An apply that began before the check's end may replace the word
        // before the step lands, so such a step is not judged
        if (events.size() > 0 && events[0].time_cycle <= check.time_cycle) begin
          trim_words_cut++;
          word_steady_from = -1;
          continue;
        end
        seen = word_at(check.time_cycle);
        previous = word_at(step);
        trim_words_checked++;
        if (seen != check.value)
          fail($sformatf("panel%0d_freq_word %06h at cycle %0d, trim loop gives %06h", P, seen,
                         check.time_cycle, check.value));
        changes = 0;
        foreach (word_history[k])
          if (word_history[k].time_cycle > word_steady_from && word_history[k].time_cycle <= step &&
              word_steady_from >= 0)
            fail($sformatf("panel%0d_freq_word %06h at cycle %0d, between two trim steps", P,
                           word_history[k].value, word_history[k].time_cycle));
          else if (word_history[k].time_cycle > step &&
                   word_history[k].time_cycle <= check.time_cycle) begin
            changes++;
            if (word_history[k].value != check.value || changes > 1)
              fail($sformatf("panel%0d_freq_word %06h at cycle %0d, in a trim step from %06h to %06h",
                             P, word_history[k].value, word_history[k].time_cycle, previous,
                             check.value));
          end
        word_steady_from = check.time_cycle;
      end
    endfunction

    // Settings in force for a sample while a change waits for the frame
    // start: the old ones before it, the new ones a few cycles after, and
    // either of them in between
    function void follow_soft_change(sample_t s);
      longint first;
      longint second;
      longint start;
      longint earliest;
      longint latest;
      earliest = -1;
      latest = -1;
      for (longint f = 0; f <= newest_frame; f++)
        if (line_start(f, 0, start) && start >= soft_from) begin
          earliest = start;
          latest = start;
          if (start <= soft_to)
            latest = line_start(f + 1, 0, second) ? second : -1;
          break;
        end
      if (earliest < 0 || s.time_cycle < earliest)
        return;
      if (latest >= 0 && s.time_cycle > latest + 8) begin
        settings = soft_settings;
        soft_pending = 1'b0;
        soft_switches++;
        return;
      end
      if (s.code != raster_code(settings, h, v) && s.code == raster_code(soft_settings, h, v)) begin
        settings = soft_settings;
        soft_pending = 1'b0;
        soft_switches++;
      end
    endfunction

    // Outcome of a chase line from the port times: the transfers of its
    // input words and the start of the older line in its slot.  On a
    // stall-free input with the rasters on their lock points it must be the
    // reference model's.
    function void chase_line(int n);
      longint older;
      longint next;
      longint older_frame;
      longint oldest_frame;
      int     older_line;
      int     oldest_line;
      longint start;
      longint words [$];
      longint nominal [$];
      int     first;
      int     last;
      bit     exact;
      chase_starts[line_key(frame, n)] = line_begin_time;
      line_kept = chase_kept[n];
      line_dropped = chase_dropped[n];
      older = -1;
      if (slot_earlier(settings, frame, n, older_frame, older_line) && older_frame >= chase_frame)
        older = line_key(older_frame, older_line);
      first = settings.crop_x / 4;
      last = (settings.crop_x + settings.crop_width - 1) / 4;
      if (!transfer_edges.exists(line_key(frame, settings.crop_y + n)) ||
          transfer_edges[line_key(frame, settings.crop_y + n)].size() <= last ||
          !line_start(frame, settings.crop_y + n, start) ||
          (older >= 0 && (!chase_starts.exists(older) || !chase_kept_seen.exists(older)))) begin
        fail($sformatf("panel%0d frame %0d line %0d: port times of the chase not recorded", P,
                       frame, n));
        return;
      end

      // Lines 0 and 1 of the first frame after a jam follow no line
      if (older < 0) begin
        line_kept = slot_words(settings);
        line_dropped = slot_words(settings);
        chase_kept_seen[line_key(frame, n)] = line_kept;
        chase_dropped_seen[line_key(frame, n)] = line_dropped;
        return;
      end

      // A line refused at its first word takes no record, so line n follows
      // the line before it, which the reader must have left by line n's start
      if (chase_kept_seen[older] == 0) begin
        if (slot_earlier(settings, older_frame, older_line, oldest_frame, oldest_line) &&
            oldest_frame >= chase_frame) begin
          next = (oldest_line + 1 < settings.crop_height) ?
                 line_key(oldest_frame, oldest_line + 1) : line_key(oldest_frame + 1, 0);
          if (!chase_starts.exists(next) || chase_starts[next] + WRITE_SLACK > start)
            fail($sformatf("panel%0d frame %0d line %0d: reader not off the line before a refused one",
                           P, frame, n));
        end
        if (chase_dropped_seen[older] == 0) begin
          line_kept = slot_words(settings);
          line_dropped = slot_words(settings);
        end
      end
      if (chase_kept_seen[older] != 0 || chase_dropped_seen[older] != 0) begin
        words = transfer_edges[line_key(frame, settings.crop_y + n)][first:last];
        line_outcome(settings, chase_starts[older], words, line_kept, line_dropped);
      end
      chase_kept_seen[line_key(frame, n)] = line_kept;
      chase_dropped_seen[line_key(frame, n)] = line_dropped;
      nominal_edges(settings, input_pitch, start, nominal);
      exact = 1'b1;
      foreach (nominal[j])
        if (transfer_edges[line_key(frame, settings.crop_y + n)][first + j] != nominal[j])
          exact = 1'b0;
      exact = exact && line_start(older / 4096, settings.crop_y +
              settings.line_offset + int'(older % 4096), start) &&
              chase_starts[older] == start + settings.phase;
      if (exact) begin
        chase_lines_modelled++;
        if (line_kept != chase_kept[n] || line_dropped != chase_dropped[n])
          fail($sformatf("panel%0d frame %0d line %0d: words %0d kept and %0d dropped, model %0d and %0d",
                         P, frame, n, line_kept, line_dropped, chase_kept[n], chase_dropped[n]));
      end
      else if ((line_kept < slot_words(settings)) != (chase_kept[n] < slot_words(settings)))
        fail($sformatf("panel%0d frame %0d line %0d: %0s at the port times, %0s in the model", P,
                       frame, n, (line_kept < line_dropped) ? "dropped" : "kept",
                       (chase_kept[n] < chase_dropped[n]) ? "dropped" : "kept"));
    endfunction

    // A line of a chase shows its words below the kept count, sends 0 from
    // the dropped count on, and in between shows a run of words up to the
    // one at which its writes were refused
    function void check_chase_pixel(int n, int i, bit zero);
      int word;
      if (n >= CHASE_LINES)
        return;
      word = i / 4;
      if (i == 0) begin
        chase_cut = 1'b0;
        chase_line(n);
      end
      if (zero && word < line_kept)
        fail($sformatf("panel%0d frame %0d line %0d pixel %0d sent as 0, but slot word %0d is kept",
                       P, frame, n, i, word));
      else if (!zero && word >= line_dropped)
        fail($sformatf("panel%0d frame %0d line %0d pixel %0d shown, but slot word %0d is dropped",
                       P, frame, n, i, word));
      else if (!zero && chase_cut)
        fail($sformatf("panel%0d frame %0d line %0d pixel %0d shown after the line was dropped",
                       P, frame, n, i));
      else if (zero && !chase_cut && i % 4 != 0)
        fail($sformatf("panel%0d frame %0d line %0d dropped from pixel %0d, inside a slot word",
                       P, frame, n, i));
      if (zero)
        chase_cut = 1'b1;
      if (i == settings.crop_width - 1) begin
        if (chase_cut)
          chase_lines_cut++;
        else
          chase_lines_kept++;
      end
    endfunction

    function void check_synchronized(sample_t s);
      logic [2:0]  expected_code;
      logic [23:0] expected;
      int          i;
      int          n;
      if (soft_pending)
        follow_soft_change(s);
      expected_code = raster_code(settings, h, v);
      if (s.code != expected_code && !try_catch_up(s.code)) begin
        fail($sformatf("panel%0d raster at h %0d v %0d: de/hsync/vsync %03b, expected %03b",
                       P, h, v, {s.code[0], s.code[1], s.code[2]},
                       {expected_code[0], expected_code[1], expected_code[2]}));
        state = STATE_WAIT;
        cut_expected = -1;
        trim_on = 1'b0;
        trim_checks.delete();
        trim_step_times.delete();
        return;
      end
      if (h == 0) begin
        line_begin_time = s.time_cycle;
        line_begin_v = v;
        line_begin_frame = frame;
      end
      if (s.code[0]) begin
        i = h - settings.h_active_start;
        n = v - settings.v_active_start;
        if (i == 0) begin
          catch_up_left = settings.catch_up;
          line_sum = 0;
          line_zero = 1'b0;
          measure(n, valid_before(settings.h_active_start));
        end
        expected = expected_pixel(settings, frame, n, i, virus_pixels);
        pixels_checked++;
        if (chase_on && frame >= chase_frame)
          check_chase_pixel(n, i, s.data == 0 && expected != 0);
        if (s.data == 0 && expected != 0)
          line_zero = 1'b1;
        else if (s.data != expected)
          fail($sformatf("panel%0d frame %0d line %0d pixel %0d: %06h, expected %06h", P, frame,
                         n, i, s.data, expected));
        line_sum += 32'(s.data) * 32'(i + 1);
        if (i == settings.crop_width - 1) begin
          lines_checked++;
          if (panel_model_sums_valid[P] && frame == model_frame && n < 8 && !line_zero) begin
            sums_compared++;
            if (line_sum != panel_model_sums[P][n])
              fail($sformatf("panel%0d frame %0d line %0d: sum %08h, reference model %08h", P,
                             frame, n, line_sum, panel_model_sums[P][n]));
          end
        end
      end
      advance(h, v, frame, 1);
    endfunction

    function void report();
      $display("panel%0d: %0d pixels and %0d lines checked, %0d syncs (%0d exact restarts), %0d model line sums, %0d underflows seen",
               P, pixels_checked, lines_checked, syncs, exact_restarts, sums_compared, underflows());
      $display("panel%0d: %0d line starts measured, largest error %0d cycles, %0d beyond a quarter line, %0d catch-ups",
               P, measured, max_error, lock_violations, catch_ups);
      $display("panel%0d: %0d raster line lengths checked against catch-up, %0d of them after a late start",
               P, cuts_checked, cuts_late);
      if (chase_lines_cut + chase_lines_kept > 0)
        $display("panel%0d: %0d chase lines kept whole and %0d dropped in part, %0d of them timed as modelled",
                 P, chase_lines_kept, chase_lines_cut, chase_lines_modelled);
      $display("panel%0d: %0d trim steps modelled, %0d words checked, %0d cut by an apply, %0d stops at a clamp, %0d changes at a frame start",
               P, trim_steps, trim_words_checked, trim_words_cut, trim_clamped, soft_switches);
    endfunction

  endclass

endpackage
