// ============================================================================
// tb_test.sv   test sequences of the splitter testbench
// ============================================================================

`timescale 1ns/1ps

package tb_test_pkg;
  import tb_pkg::*;
  import tb_ahb_pkg::*;
  import tb_stream_pkg::*;
  import tb_panel_pkg::*;

  class tb_test;

    virtual tb_ports vif;
    tb_ahb_master    ahb;
    tb_stream_driver stream;
    tb_panel_monitor panels [3];

    function new(virtual tb_ports ports, virtual tb_ahb_bus bus);
      vif = ports;
      ahb = new(bus);
      stream = new(ports);
      for (int p = 0; p < 3; p++)
        panels[p] = new(ports, p);
    endfunction

    // =======================================================================
    // Case data from the reference model
    // =======================================================================

    localparam int HEADER_WORDS = 16;
    localparam int PHASE_WORDS  = 16;
    localparam int PANEL_WORDS  = 48;

    int phase_count = 0;

    function int phase_base(int k);
      return HEADER_WORDS + k * (PHASE_WORDS + 3 * PANEL_WORDS);
    endfunction

    function int panel_base(int k, int p);
      return phase_base(k) + PHASE_WORDS + p * PANEL_WORDS;
    endfunction

    function panel_config_t case_config(int k, int p);
      config_words_t w;
      for (int j = 0; j < 11; j++)
        w[j] = case_words[panel_base(k, p) + j];
      return decode_config(w);
    endfunction

    function int case_class(int k, int p);
      return int'(case_words[panel_base(k, p) + 11]);
    endfunction

    function int case_stream(int k, int j);
      return int'(case_words[phase_base(k) + j]);
    endfunction

    // Every expectation of the scoreboard is recomputed here and compared with
    // the reference model's, so both follow one reading of the specification
    task load_case(string name);
      string path;
      path = {"tests/cases/", name, ".hex"};
      for (int j = 0; j < 4096; j++)
        case_words[j] = 32'hDEAD_BEEF;
      $readmemh(path, case_words);
      $readmemh("tests/cases/regmap.hex", register_table);
      if (case_words[0] != ID_VALUE) begin
        fail($sformatf("cannot read %s", path));
        return;
      end
      phase_count = int'(case_words[2]);
      for (int k = 0; k < phase_count; k++)
        for (int p = 0; p < 3; p++)
          check_case_panel(k, p);
    endtask

    task check_case_panel(int k, int p);
      panel_config_t c;
      longint        lowest;
      longint        highest;
      int            de;
      int            hsync;
      int            vsync;
      logic [31:0]   signature;
      int            b;
      c = case_config(k, p);
      b = panel_base(k, p);
      if (case_class(k, p) == CLASS_OFF)
        return;
      for (int offset = 0; offset < 2; offset++) begin
        legal_window(c, longint'(case_stream(k, 0)), longint'(case_stream(k, 1)),
                     case_stream(k, 9), (case_stream(k, 10) > 1) ? case_stream(k, 10) : 1,
                     offset, lowest, highest);
        if (lowest > highest) begin
          lowest = 32'hFFFF_FFFF;
          highest = 0;
        end
        if (32'(lowest) != case_words[b + 12 + 2 * offset] ||
            32'(highest) != case_words[b + 13 + 2 * offset])
          fail($sformatf("phase %0d panel %0d offset %0d: window %0d..%0d, model %0d..%0d", k, p,
                         offset, lowest, highest, int'(case_words[b + 12 + 2 * offset]),
                         int'(case_words[b + 13 + 2 * offset])));
      end
      raster_summary(c, de, hsync, vsync, signature);
      if (32'(de) != case_words[b + 16] || 32'(hsync) != case_words[b + 17] ||
          32'(vsync) != case_words[b + 18] || signature != case_words[b + 19])
        fail($sformatf("phase %0d panel %0d: raster summary differs from the model", k, p));
      if (32'(pacer_count(c.rate_m, 100000)) != case_words[b + 20])
        fail($sformatf("phase %0d panel %0d: pacer count differs from the model", k, p));
      if (32'(quarter_line(c)) != case_words[b + 21])
        fail($sformatf("phase %0d panel %0d: quarter line differs from the model", k, p));
      for (int n = 0; n < 8 && n < c.crop_height; n++)
        if (crop_line_sum(c, 1, n, case_stream(k, 8) != 0) != case_words[b + 22 + n])
          fail($sformatf("phase %0d panel %0d: crop line %0d differs from the model", k, p, n));
      if (trim_signature(c) != case_words[b + 30])
        fail($sformatf("phase %0d panel %0d: trim loop differs from the model", k, p));
      if (case_class(k, p) == CLASS_CHASE || case_class(k, p) == CLASS_WRAP) begin
        int kept [CHASE_LINES];
        int dropped [CHASE_LINES];
        if (!chase_outcome(c, longint'(case_stream(k, 0)), case_stream(k, 2),
                           case_stream(k, 10), kept, dropped))
          fail($sformatf("phase %0d panel %0d: outcome of the chase not decided", k, p));
        for (int n = 0; n < CHASE_LINES; n++)
          if (32'(kept[n]) != case_words[b + 31 + 2 * n] ||
              32'(dropped[n]) != case_words[b + 32 + 2 * n])
            fail($sformatf("phase %0d panel %0d line %0d: words %0d kept and %0d dropped, model %0d and %0d",
                           k, p, n, kept[n], dropped[n], case_words[b + 31 + 2 * n],
                           case_words[b + 32 + 2 * n]));
      end
      if (c.phase < PHASE_MIN || c.h_active_start < 8)
        fail($sformatf("phase %0d panel %0d: phase or h_active_start below its minimum", k, p));
    endtask

    // =======================================================================
    // Register port tasks
    // =======================================================================

    panel_config_t applied [3];
    panel_config_t staged [3];
    int            panel_class [3];
    bit            held_valid = 1'b0;

    task write_panel(int p, panel_config_t c);
      config_words_t w;
      w = encode_config(c);
      ahb.clear();
      for (int j = 0; j < 11; j++)
        ahb.push(1'b1, panel_register(p, 12'(4 * j)), w[j]);
      ahb.run();
      foreach (ahb.transfers[j])
        if (ahb.transfers[j].error)
          fail($sformatf("panel %0d register write %0d answered ERROR", p, j));
      staged[p] = c;
    endtask

    task read_register(logic [11:0] address, output logic [31:0] value);
      ahb.read_ok(address, value);
    endtask

    task wait_cycles(int n);
      repeat (n) @(posedge vif.clk_core);
    endtask

    task wait_until(longint target);
      while (vif.cycle < target)
        @(posedge vif.clk_core);
    endtask

    // Apply and wait until no apply is in flight or waiting
    task apply_wait(output longint done);
      logic [31:0] value;
      ahb.write_ok(REG_APPLY, 32'h1);
      held_valid = 1'b1;
      settle_apply(done);
    endtask

    task settle_apply(output longint done);
      logic [31:0] value;
      value = 32'h3;
      for (int k = 0; k < 400 && value[1:0] != 0; k++)
        read_register(REG_APPLY, value);
      if (value[1:0] != 0)
        fail($sformatf("apply still in flight: APPLY reads %08h", value));
      if (!value[2])
        fail($sformatf("held copy not valid after an apply: APPLY reads %08h", value));
      done = vif.cycle;
    endtask

    // Before an apply: the scoreboard of every panel that changes waits, and
    // a panel that will be jammed or disabled may drop its outputs to 0
    function void begin_apply(panel_config_t next [3]);
      for (int p = 0; p < 3; p++)
        if (configs_differ(applied[p], next[p])) begin
          panels[p].hold = 1'b1;
          if (!applied[p].enable || !next[p].enable || jam_fields_differ(applied[p], next[p]))
            panels[p].post(vif.cycle, EVENT_SUSPEND, applied[p]);
          if (applied[p].enable && (!next[p].enable || jam_fields_differ(applied[p], next[p])))
            panel_zero_change_ok[p] = 1'b1;
          if (next[p].enable) begin
            panel_expect_disabled[p] = 1'b0;
            panel_word_check[p] = 1'b0;
          end
          else begin
            // A disabled panel sends the rate_m that the core holds, which
            // the apply may replace in any cycle until it completes
            panel_word_in_apply[p] = next[p].rate_m;
          end
        end
    endfunction

    // Expected core behaviour once the core holds new settings.  Enable, a
    // jam and a disable act at once; other changes at the next frame start.
    function void expect_settings(panel_config_t next [3], longint from, longint done,
                                  bit clear_all);
      for (int p = 0; p < 3; p++) begin
        panel_config_t old;
        old = clear_all ? '{default: 0} : applied[p];
        if (!next[p].enable) begin
          if (old.enable || clear_all)
            panels[p].post(done, EVENT_OFF, next[p]);
          fork
            automatic int q = p;
            automatic longint rate = next[p].rate_m;
            expect_disabled_after(q, rate, done + 4);
          join_none
        end
        else if (!old.enable || jam_fields_differ(old, next[p])) begin
          panels[p].post(from, EVENT_JAM, next[p], from, done);
          if (!old.enable)
            panels[p].clear_counters();
          fork
            automatic int q = p;
            zero_change_until(q, done + 4);
          join_none
        end
        else if (configs_differ(old, next[p]))
          panels[p].post(from, EVENT_SOFT, next[p], from, done);
        panels[p].hold = 1'b0;
        applied[p] = next[p];
      end
    endfunction

    task expect_disabled_after(int p, longint rate, longint target);
      wait_until(target);
      if (!applied[p].enable) begin
        panel_expect_disabled[p] = 1'b1;
        panel_word_check[p] = 1'b1;
        panel_word_expected[p] = rate;
        panel_word_in_apply[p] = -1;
      end
    endtask

    task zero_change_until(int p, longint target);
      wait_until(target);
      if (applied[p].enable)
        panel_zero_change_ok[p] = 1'b0;
    endtask

    task apply_settings(panel_config_t next [3], int classes [3]);
      longint from;
      longint done;
      for (int p = 0; p < 3; p++)
        if (configs_differ(staged[p], next[p]))
          write_panel(p, next[p]);
      begin_apply(next);
      from = vif.cycle;
      apply_wait(done);
      expect_settings(next, from, done, 1'b0);
      for (int p = 0; p < 3; p++)
        panel_class[p] = classes[p];
    endtask

    task apply_phase(int k);
      panel_config_t next [3];
      int            classes [3];
      for (int p = 0; p < 3; p++) begin
        next[p] = case_config(k, p);
        classes[p] = case_class(k, p);
        panel_model_sums_valid[p] = (k == 0) && classes[p] != CLASS_OFF;
        for (int n = 0; n < 8; n++)
          panel_model_sums[p][n] = case_words[panel_base(k, p) + 22 + n];
        panel_chase[p] = classes[p] == CLASS_CHASE || classes[p] == CLASS_WRAP;
        for (int n = 0; n < CHASE_LINES; n++) begin
          panel_chase_kept[p][n] = int'(case_words[panel_base(k, p) + 31 + 2 * n]);
          panel_chase_dropped[p][n] = int'(case_words[panel_base(k, p) + 32 + 2 * n]);
        end
      end
      apply_settings(next, classes);
    endtask

    // =======================================================================
    // Stream tasks
    // =======================================================================

    function void stream_settings(int k);
      stream.period_num = longint'(case_stream(k, 0));
      stream.period_den = longint'(case_stream(k, 1));
      stream.frame_lines = case_stream(k, 2);
      stream.data_lines = case_stream(k, 3);
      stream.line_pixels = case_stream(k, 4);
      stream.gap_budget = case_stream(k, 5);
      stream.gap_percent = case_stream(k, 6);
      stream.virus = case_stream(k, 8) != 0;
      stream.pitch = (case_stream(k, 10) > 1) ? case_stream(k, 10) : 1;
      input_pitch = stream.pitch;
      virus_pixels = stream.virus;
    endfunction

    // Scoreboard delay: a quarter line of the slowest raster and a margin
    function void set_monitor_delay();
      longint longest;
      longest = 0;
      for (int k = 0; k < phase_count; k++)
        for (int p = 0; p < 3; p++)
          if (case_class(k, p) != CLASS_OFF && quarter_line(case_config(k, p)) > longest)
            longest = quarter_line(case_config(k, p));
      monitor_delay = longest + 64;
    endfunction

    task start_stream(int k, int lead);
      stream_settings(k);
      stream.start(vif.cycle + lead);
    endtask

    task wait_frames(int frames);
      longint target;
      target = stream.frames_started + frames;
      while (stream.frames_started < target)
        @(posedge vif.clk_core);
    endtask

    // Wait for a line of the running frame, at a random point in it
    task wait_mid_frame(int line);
      if (line >= stream.data_lines)
        line = stream.data_lines - 1;
      while (!(stream.line_index == line && stream.sending))
        @(posedge vif.clk_core);
      wait_cycles($urandom_range(40));
    endtask

    task stop_stream_at_frame_end();
      wait_frames(1);
      stream.stop();
      for (int p = 0; p < 3; p++)
        panels[p].post(vif.cycle, EVENT_SUSPEND, applied[p]);
    endtask

    // =======================================================================
    // Status checks
    // =======================================================================

    task check_status(int p, string label);
      logic [31:0] errors;
      logic [31:0] lock_status;
      logic [31:0] word;
      logic [31:0] phase_error;
      longint      read_cycle;
      longint      lock_cycle;
      longint      phase_cycle;
      bit          measured;
      longint      losses_low;
      longint      losses_high;
      longint      low;
      longint      high;
      longint      underflow;
      longint      overrun;
      int          cls;
      cls = panel_class[p];
      read_register(panel_register(p, REG_ERRORS), errors);
      read_cycle = vif.cycle;
      read_register(panel_register(p, REG_LOCK_STATUS), lock_status);
      lock_cycle = vif.cycle;
      read_register(panel_register(p, REG_FREQ_WORD), word);
      read_register(panel_register(p, REG_PHASE_ERROR), phase_error);
      phase_cycle = vif.cycle;
      wait_cycles(8);
      low = panels[p].underflows_at(read_cycle - 24);
      high = panels[p].underflows_at(read_cycle + 4);
      low = (low > 65535) ? 65535 : low;
      high = (high > 65535) ? 65535 : high;
      underflow = longint'(errors[15:0]);
      overrun = longint'(errors[31:16]);
      $display("panel%0d %s: underflows %0d (seen %0d), overruns %0d, LOCK_STATUS %08h, M %06h, PHASE_ERROR %0d",
               p, label, underflow, high, overrun, lock_status, word[23:0],
               $signed(phase_error[15:0]));
      if (!virus_pixels && (underflow < low || underflow > high))
        fail($sformatf("panel%0d %s: underflow count %0d, %0d to %0d seen at the port", p, label,
                       underflow, low, high));

      // ERRORS and LOCK_STATUS come from separate reads, which may return
      // different snapshots, so the seen bit is held to the port at its own
      // read. Only a count read earlier binds it, because the bit never falls
      // without a clear.
      if (underflow != 0 && !lock_status[1])
        fail($sformatf("panel%0d %s: underflow seen bit 0 read after a count of %0d", p, label,
                       underflow));
      if (!virus_pixels && lock_status[1] && panels[p].underflows_at(lock_cycle + 4) == 0)
        fail($sformatf("panel%0d %s: underflow seen bit 1 with no underflow at the port", p,
                       label));
      if (!virus_pixels && !lock_status[1] && panels[p].underflows_at(lock_cycle - 24) != 0)
        fail($sformatf("panel%0d %s: underflow seen bit 0 after %0d underflows at the port", p,
                       label, panels[p].underflows_at(lock_cycle - 24)));
      if (!panels[p].word_seen(longint'(word[23:0]), read_cycle - 30, read_cycle + 4))
        fail($sformatf("panel%0d %s: FREQ_WORD %06h not on panel%0d_freq_word", p, label, word[23:0],
                       p));
      if (phase_error[31:16] != 0)
        fail($sformatf("panel%0d %s: PHASE_ERROR reads %08h", p, label, phase_error));
      if (lock_status[31:16] != 0 || lock_status[7:2] != 0)
        fail($sformatf("panel%0d %s: LOCK_STATUS reads %08h", p, label, lock_status));

      // The scoreboard measures line starts a little behind the ports
      wait_cycles(int'(monitor_delay) + 16);
      if (!panels[p].phase_error_seen(phase_error[15:0], phase_cycle, measured) && measured)
        fail($sformatf("panel%0d %s: PHASE_ERROR %0d, not an error measured at the ports", p, label,
                       $signed(phase_error[15:0])));
      losses_low = panels[p].losses_at(read_cycle - 40);
      losses_high = panels[p].losses_at(read_cycle + 8);
      if (losses_low >= 0 && (lock_status[15:8] < ((losses_low > 255) ? 255 : losses_low) ||
                              lock_status[15:8] > ((losses_high > 255) ? 255 : losses_high)))
        fail($sformatf("panel%0d %s: %0d losses of lock counted, %0d to %0d seen at the ports", p,
                       label, lock_status[15:8], losses_low, losses_high));
      case (cls)
        CLASS_LEGAL, CLASS_CONFLICT: begin
          if (underflow != 0 || overrun != 0 || high != 0)
            fail($sformatf("panel%0d %s: %0d underflows and %0d overruns in a legal setting", p,
                           label, underflow, overrun));
          if (lock_status[15:8] != 0)
            fail($sformatf("panel%0d %s: %0d losses of lock counted", p, label, lock_status[15:8]));
          if (!lock_status[0])
            fail($sformatf("panel%0d %s: not locked", p, label));
        end
        CLASS_UNDERFLOW: begin
          if (underflow == 0 || high == 0)
            fail($sformatf("panel%0d %s: no underflow where one is certain", p, label));
        end
        CLASS_CHASE, CLASS_WRAP: begin
          chase_overruns(p, read_cycle, low, high);
          if (low != high)
            fail($sformatf("panel%0d %s: ERRORS read while a line may be dropped", p, label));
          if (overrun < low || overrun > high)
            fail($sformatf("panel%0d %s: %0d overruns counted, %0d to %0d lines dropped", p, label,
                           overrun, low, high));
          if (lock_status[15:8] != 0 || !lock_status[0])
            fail($sformatf("panel%0d %s: LOCK_STATUS %08h in a chase at full rate", p, label,
                           lock_status));
        end
        CLASS_OVERRUN: begin
          if (overrun == 0)
            fail($sformatf("panel%0d %s: no overrun where one is certain", p, label));
          if (underflow == 0)
            fail($sformatf("panel%0d %s: an overrun line left no underflow", p, label));
        end
        default: ;
      endcase
    endtask

    // Lines of a chase dropped in part, from the first frame after its jam,
    // whose lines 0 and 1 follow no line: those whose writes certainly ended
    // before the register was read, and those that had begun by then
    function void chase_overruns(int p, longint read_cycle, output longint low,
                                 output longint high);
      panel_config_t c;
      longint        start;
      int            last;
      c = applied[p];
      last = (c.crop_x + c.crop_width - 1) / 4;
      low = 0;
      high = 0;
      if (!panels[p].chase_on)
        return;
      for (longint f = panels[p].chase_frame; f <= newest_frame; f++)
        for (int n = 0; n < c.crop_height && n < CHASE_LINES; n++)
          if (panel_chase_kept[p][n] < slot_words(c) && (f > panels[p].chase_frame || n >= 2) &&
              line_start(f, c.crop_y + n, start)) begin
            if (start + longint'(stream.pitch) * last + 8 < read_cycle - 32)
              low++;
            if (start < read_cycle + 4)
              high++;
          end
    endfunction

    task check_all_status(string label);
      for (int p = 0; p < 3; p++)
        if (applied[p].enable)
          check_status(p, label);
    endtask

    task check_throughput(string name, longint from_cycle, longint to_cycle,
                                    bit figure);
      real rate;
      window_from = from_cycle;
      window_to = to_cycle;
      window_transfers = 0;
      wait_until(to_cycle + 1);
      rate = 4.0 * real'(window_transfers) / real'(to_cycle - from_cycle);
      if (figure)
        $display("FIGURE %s %0.4f", name, rate);
      else
        $display("%s %0.4f (%0d words in %0d cycles)", name, rate, window_transfers, to_cycle - from_cycle);
      if (figure && rate < 4.0)
        fail($sformatf("%s %0.4f below 4.0", name, rate));
    endtask

    // =======================================================================
    // Resets
    // =======================================================================

    // Assert asynchronously now, release each on its own clock at the first
    // edge after the hold time
    longint core_release = 0;
    real    core_release_ns = 0.0;

    function void core_reset_begins();
      vif.rst_core_n = 1'b0;
      since_release = 0;
      for (int p = 0; p < 3; p++) begin
        panels[p].hold = 1'b1;
        panels[p].post(vif.cycle, EVENT_SUSPEND, applied[p]);
        panels[p].clear_counters();
      end
    endfunction

    task release_core();
      @(posedge vif.clk_core);
      #0.2;
      vif.rst_core_n = 1'b1;
      core_release = vif.cycle;
      core_release_ns = $realtime;
    endtask

    // While rst_core_n is low, APPLY[0] shows the reload that follows it,
    // which happens only when the held copy is valid
    task check_apply_in_core_reset(string label);
      logic [31:0] value;
      repeat (3) @(posedge vif.HCLK);
      read_register(REG_APPLY, value);
      if (value[0] != held_valid || value[2] != held_valid)
        fail($sformatf("%s: APPLY reads %08h while rst_core_n is low, held copy %0s", label, value,
                       held_valid ? "valid" : "not valid"));
    endtask

    // With exact set, both rise hold_ns after they fell, which is an HCLK
    // edge when the pulse starts just after one
    task pulse_resets(bit core, bit bus, real hold_ns, bit check_apply = 1'b0, bit exact = 1'b0);
      #0.013;
      if (core)
        core_reset_begins();
      if (bus)
        vif.HRESETn = 1'b0;
      if (core && bus)
        held_valid = 1'b0;
      fork
        wait_ns(hold_ns);
        if (check_apply && core && !bus)
          check_apply_in_core_reset("rst_core_n alone");
      join
      if (exact) begin
        if (core) begin
          vif.rst_core_n = 1'b1;
          core_release = vif.cycle;
          core_release_ns = $realtime;
        end
        if (bus)
          vif.HRESETn = 1'b1;
      end
      else
        fork
          if (core)
            release_core();
          if (bus) begin
            @(posedge vif.HCLK);
            #0.2;
            vif.HRESETn = 1'b1;
          end
        join
      if (bus)
        for (int p = 0; p < 3; p++)
          staged[p] = '{default: 0};
    endtask

    // Wait until the core reports itself active, then expect the reload.
    // With follow set no apply was written since the core reset, so APPLY[0]
    // must read 0 in every read accepted 170 ns or more after the release
    // (interface, section 6.3). A read is accepted 15 ns before the falling
    // edge at which the master takes its data.
    localparam real RELOAD_BOUND_NS = 170.0;

    task core_reload(bit reload_expected, bit follow = 1'b1);
      logic [31:0] status;
      longint      done;
      logic [31:0] apply_status;
      status = 0;
      repeat (20) @(posedge vif.HCLK);
      for (int k = 0; k < 200 && !status[0]; k++)
        read_register(REG_STATUS, status);
      if (!status[0])
        fail("core not active after rst_core_n was released");
      apply_status = 32'h1;
      for (int k = 0; k < 200 && apply_status[0]; k++) begin
        read_register(REG_APPLY, apply_status);
        if (follow && apply_status[0] &&
            ahb.transfers[0].done_ns - 15.0 - core_release_ns >= RELOAD_BOUND_NS)
          fail($sformatf("APPLY reads %08h in a read accepted %0.1f ns after rst_core_n was released",
                         apply_status, ahb.transfers[0].done_ns - 15.0 - core_release_ns));
      end
      if (apply_status[0])
        fail($sformatf("reload after rst_core_n not finished: APPLY reads %08h", apply_status));
      if (apply_status[2] != reload_expected)
        fail($sformatf("APPLY reads %08h after rst_core_n, held copy %0s", apply_status,
                       reload_expected ? "valid" : "not valid"));
      done = vif.cycle;
      if (!follow)
        for (int p = 0; p < 3; p++)
          panels[p].hold = 1'b0;
      else if (reload_expected) begin
        panel_config_t next [3];
        next = applied;
        expect_settings(next, core_release, done, 1'b1);
      end
      else
        for (int p = 0; p < 3; p++) begin
          applied[p] = '{default: 0};
          panels[p].post(done, EVENT_OFF, applied[p]);
          panels[p].hold = 1'b0;
          fork
            automatic int q = p;
            expect_disabled_after(q, 0, done + 4);
          join_none
        end
    endtask

    task boot();
      vif.armed = 1'b0;
      for (int p = 0; p < 3; p++) begin
        applied[p] = '{default: 0};
        staged[p] = '{default: 0};
        panel_class[p] = CLASS_OFF;
        panel_scoreboard[p] = 1'b1;
        panel_chase[p] = 1'b0;
        panel_lock_required[p] = 1'b0;
        panel_expect_disabled[p] = 1'b0;
        panel_zero_change_ok[p] = 1'b0;
        panel_word_check[p] = 1'b0;
        panel_model_sums_valid[p] = 1'b0;
      end
      vif.scan_in = 8'($urandom);
      vif.rst_core_n = 1'b0;
      vif.HRESETn = 1'b0;
      #30;
      vif.armed = 1'b1;
      wait_ns(70 + $urandom_range(20));
      fork
        release_core();
        begin
          @(posedge vif.HCLK);
          #0.2;
          vif.HRESETn = 1'b1;
        end
      join
      core_reload(1'b0);
      wait_cycles(8);
    endtask

    // =======================================================================
    // Sustained workload and power virus
    // =======================================================================

    task test_virus();
      longint      start;
      longint      line_start_cycle;
      longint      from_cycle;
      longint      to_cycle;
      longint      input_toggles;
      longint      output_toggles;
      logic [95:0] previous_input;
      logic [71:0] previous_output;
      logic [71:0] outputs;
      real         from_ns;
      real         to_ns;
      real         window_cycles;
      load_case("virus");
      set_monitor_delay();
      boot();
      apply_phase(0);
      for (int p = 0; p < 3; p++)
        panel_lock_required[p] = 1'b1;
      start_stream(0, 16);
      ready_mode = READY_STRICT;
      start = stream.base_cycle;

      // Steady-state throughput over frames 1 and 2
      fork
        check_throughput("input_pixels_per_cycle", stream.frame_cycle(1), stream.frame_cycle(3),
                         1'b1);
      join_none

      // Window: crop line 2 of frame 1 is written to all three panels' slots
      // while each panel shows line 1 from its other slot.  It opens at the
      // first cycle in which all three panels show an active pixel, so that
      // it holds only the full load, and must last 300 cycles.
      line_start_cycle = stream.scheduled(stream.frame_lines + 2);
      to_cycle = line_start_cycle + 504;
      wait_until(line_start_cycle + 8);
      @(negedge vif.clk_core);
      while (vif.cycle < to_cycle && !(vif.panel_valid[0] && vif.panel_de[0] &&
             vif.panel_valid[1] && vif.panel_de[1] && vif.panel_valid[2] && vif.panel_de[2]))
        @(negedge vif.clk_core);
      from_cycle = vif.cycle;
      if (to_cycle - from_cycle < 300)
        fail($sformatf("virus window: panels active for only %0d cycles of the line's writes",
                       to_cycle - from_cycle));
      from_ns = $realtime;
      previous_input = vif.in_data;
      previous_output = {vif.panel_data[2], vif.panel_data[1], vif.panel_data[0]};
      input_toggles = 0;
      output_toggles = 0;
      while (vif.cycle < to_cycle) begin
        @(negedge vif.clk_core);
        outputs = {vif.panel_data[2], vif.panel_data[1], vif.panel_data[0]};
        input_toggles += $countones(vif.in_data ^ previous_input);
        output_toggles += $countones(outputs ^ previous_output);
        previous_input = vif.in_data;
        previous_output = outputs;
        if (!(vif.in_valid && vif.in_ready))
          fail("virus window: no input transfer in a cycle");
        for (int p = 0; p < 3; p++)
          if (!(vif.panel_valid[p] && vif.panel_de[p]))
            fail($sformatf("virus window: panel%0d not showing an active pixel", p));
      end
      to_ns = $realtime;
      if (!line_start(1, 2, start) || start != line_start_cycle + 1)
        fail("virus window: crop line 2 of frame 1 did not start on schedule");
      $display("FIGURE virus_from_ns %0.1f", from_ns);
      $display("FIGURE virus_to_ns %0.1f", to_ns);
      window_cycles = real'(to_cycle - from_cycle);
      $display("FIGURE input_toggle_rate %0.4f", real'(input_toggles) / (96.0 * window_cycles));
      $display("FIGURE output_toggle_rate %0.4f", real'(output_toggles) / (72.0 * window_cycles));

      // Three frames, then the counters
      while (stream.frames_started < 3)
        @(posedge vif.clk_core);
      wait_mid_frame(5);
      check_all_status("virus");
      wait_until(stream.frame_cycle(3) + 1);
      stream.stop();
      for (int p = 0; p < 3; p++)
        panels[p].post(vif.cycle, EVENT_SUSPEND, applied[p]);
      $display("FIGURE cycles %0d", vif.cycle);
      if (vif.cycle >= 50000)
        fail($sformatf("virus run took %0d cycles", vif.cycle));
    endtask

    // =======================================================================
    // Crops
    // =======================================================================

    task test_crop();
      load_case("crop");
      set_monitor_delay();
      boot();
      apply_phase(0);
      start_stream(0, 32);
      ready_mode = READY_STRICT;
      wait_frames(3);
      wait_mid_frame(3);
      check_all_status("lanes 1, 2, 3");
      apply_phase(1);
      wait_frames(3);
      check_all_status("lanes 0, 1, 2 after a mid-frame apply");
      stop_stream_at_frame_end();
    endtask

    task test_crop_edge();
      load_case("crop_edge");
      set_monitor_delay();
      boot();
      apply_phase(0);
      start_stream(0, 32);
      ready_mode = READY_STRICT;
      wait_frames(2);
      wait_mid_frame(2);
      check_all_status("last x and widest crop");
      stop_stream_at_frame_end();
    endtask

    // =======================================================================
    // Bank conflicts and the skid buffer
    // =======================================================================

    task test_conflict();
      longint stretches;
      load_case("conflict");
      set_monitor_delay();
      boot();
      apply_phase(0);
      for (int p = 0; p < 3; p++)
        panel_lock_required[p] = 1'b1;
      start_stream(0, 32);
      ready_mode = READY_BOUNDED;
      fork
        check_throughput("conflict_input_pixels_per_cycle", stream.frame_cycle(1),
                         stream.frame_cycle(3), 1'b0);
      join_none
      wait_frames(3);
      wait_mid_frame(5);
      check_all_status("reads chasing writes");
      $display("in_ready fell %0d times, longest %0d cycles, %0d cycles low", low_stretches,
               longest_low, low_cycles);
      if (low_stretches == 0)
        fail("reads and writes met at one bank without lowering in_ready");
      stop_stream_at_frame_end();

      // A read burst that meets the last writes of its own line, beside reads
      // that begin before the first write of their line
      while (stream.sending)
        @(posedge vif.clk_core);
      apply_phase(1);
      apply_phase(2);
      start_stream(2, 32);
      stretches = low_stretches;
      fork
        stalls_beside_reads(stream.frame_cycle(1), stream.frame_cycle(5));
      join_none
      wait_frames(5);
      wait_mid_frame(2);
      check_all_status("read bursts into the writes of their own line");
      $display("in_ready fell %0d times on 128-cycle lines", low_stretches - stretches);
      if (low_stretches == stretches)
        fail("read bursts met no write of their own line");
      stop_stream_at_frame_end();
    endtask

    // =======================================================================
    // Legal window edges and settings beyond them
    // =======================================================================

    task test_window();
      load_case("window");
      set_monitor_delay();
      boot();
      apply_phase(0);
      for (int p = 0; p < 3; p++)
        panel_lock_required[p] = 1'b1;
      start_stream(0, 32);
      ready_mode = READY_STRICT;
      check_throughput("window_lower_input_pixels_per_cycle", stream.frame_cycle(1),
                       stream.frame_cycle(3), 1'b1);
      wait_mid_frame(2);
      check_all_status("edges, first set");
      apply_phase(1);
      wait_frames(1);
      check_throughput("window_upper_input_pixels_per_cycle", stream.frame_cycle(5),
                       stream.frame_cycle(7), 1'b1);
      wait_mid_frame(2);
      check_all_status("edges, second set");
      stop_stream_at_frame_end();
    endtask

    // A panel reads active line n from the start (h = 0) of its raster line
    // to its last active pixel, and in_ready falls only after a read takes a
    // bank from a write, for at most STALL_LIMIT cycles.  Every cycle with
    // in_ready low must therefore lie in or just after some panel's reads.
    task stalls_beside_reads(longint from_cycle, longint to_cycle);
      longint valids [3][1024];
      longint count [3];
      longint reads_from [$];
      longint reads_to [$];
      longint lows [$];
      int     last [3];
      bit     active [3];
      bit     found;
      int     start;
      for (int p = 0; p < 3; p++) begin
        active[p] = 1'b0;
        last[p] = -1;
        count[p] = 0;
      end
      while (vif.cycle < to_cycle) begin
        @(negedge vif.clk_core);
        for (int p = 0; p < 3; p++)
          if (vif.panel_valid[p]) begin
            valids[p][count[p] % 1024] = vif.cycle;
            count[p]++;
            start = applied[p].h_active_start;
            if (vif.panel_de[p] && !active[p] && count[p] > start && start < 1024) begin
              reads_from.push_back(valids[p][(count[p] - 1 - start) % 1024] - 2);
              reads_to.push_back(vif.cycle);
              last[p] = reads_to.size() - 1;
            end
            else if (vif.panel_de[p] && active[p] && last[p] >= 0)
              reads_to[last[p]] = vif.cycle;
            active[p] = vif.panel_de[p];
          end
        if (vif.cycle >= from_cycle && !vif.in_ready)
          lows.push_back(vif.cycle);
      end
      $display("in_ready low in %0d cycles of the chase, beside %0d line reads", lows.size(),
               reads_from.size());
      foreach (lows[k]) begin
        found = 1'b0;
        foreach (reads_from[r])
          if (lows[k] >= reads_from[r] && lows[k] <= reads_to[r] + STALL_LIMIT + 4)
            found = 1'b1;
        if (!found)
          fail($sformatf("in_ready low at cycle %0d, while no panel reads an active line",
                         lows[k]));
      end
    endtask

    task test_beyond();
      load_case("beyond");
      set_monitor_delay();
      boot();
      apply_phase(0);
      start_stream(0, 32);
      ready_mode = READY_BOUNDED;
      check_throughput("beyond_first_input_pixels_per_cycle", stream.frame_cycle(1),
                       stream.frame_cycle(3), 1'b0);
      wait_mid_frame(2);
      check_all_status("one step beyond, certain underflow");
      apply_phase(1);
      wait_frames(1);
      check_throughput("beyond_second_input_pixels_per_cycle", stream.frame_cycle(5),
                       stream.frame_cycle(7), 1'b0);
      wait_mid_frame(2);
      check_all_status("certain overrun, one step beyond");
      $display("in_ready fell %0d times, longest %0d cycles", low_stretches, longest_low);

      // Writes of line n + 2 that catch the reads of line n.  The counters
      // clear as the panels are enabled again.
      stop_stream_at_frame_end();
      while (stream.sending)
        @(posedge vif.clk_core);
      apply_phase(2);
      apply_phase(3);
      for (int p = 0; p < 3; p++)
        panel_lock_required[p] = 1'b1;
      record_transfers = 1'b1;
      start_stream(3, 32);
      ready_mode = READY_BOUNDED;
      fork
        stalls_beside_reads(stream.frame_cycle(1), stream.frame_cycle(5));
      join_none
      wait_frames(3);
      wait_mid_frame(4);
      check_all_status("writes reaching the reads of line n - 2");
      wait_frames(2);
      wait_mid_frame(4);
      check_all_status("writes reaching the reads of line n - 2, later");
      for (int p = 0; p < 3; p++)
        if (panels[p].chase_lines_cut < 4 || panels[p].chase_lines_kept < 4)
          fail($sformatf("panel%0d: %0d chase lines kept whole and %0d dropped in part", p,
                         panels[p].chase_lines_kept, panels[p].chase_lines_cut));
      stop_stream_at_frame_end();
      record_transfers = 1'b0;

      // Counterexamples of the line slot protocol models
      slot_case(4, "case B", 1'b0);
      slot_case(5, "case C", 1'b0);
      slot_case(6, "case C on input line 1", 1'b0);
      slot_case(7, "line 2 refused at its first word", 1'b1);
      slot_case(8, "frame wrap", 1'b0);
    endtask

    // One setting on a stream of its own, started after every panel has
    // been disabled, so that each panel restarts on the stream's first frame
    task slot_case(int k, string label, bit strict);
      while (stream.sending)
        @(posedge vif.clk_core);
      apply_phase(2);
      apply_phase(k);
      for (int p = 0; p < 3; p++)
        panel_lock_required[p] = 1'b1;
      record_transfers = 1'b1;
      start_stream(k, 32);
      ready_mode = strict ? READY_STRICT : READY_BOUNDED;
      wait_frames(3);
      wait_mid_frame(1);
      check_all_status(label);
      wait_frames(2);
      wait_mid_frame(1);
      check_all_status({label, ", later"});
      stop_stream_at_frame_end();
      record_transfers = 1'b0;
    endtask

    // =======================================================================
    // Skid buffer at its fill limit
    // =======================================================================

    // The crop starts in lane 1 and ends with a tail word, and its last
    // input word is word 26 of a 128-cycle line.  Below the legal window the
    // first read burst of crop line n takes the slot that the last words of
    // line n still go to.  Each step of phase moves the burst one cycle
    // along those words, so the sweep meets the alignment in which the
    // burst holds the skid head while the tail word arrives.  With
    // h_active_start at 40 the reads after the burst begin once every word
    // of the line has landed, so the burst is the only read that meets a
    // write.
    localparam int SKID_FIFO_DEPTH  = 16;
    localparam int SKID_BURST       = SKID_FIFO_DEPTH / 4;
    localparam int SKID_LOW_BOUND   = SKID_BURST + 1;
    localparam int SKID_DEPTH       = 5;
    localparam int SKID_READY_SUM   = SKID_DEPTH - 2;
    localparam int SKID_CROP_X      = 41;
    localparam int SKID_CROP_WIDTH  = 65;
    localparam int SKID_CROP_HEIGHT = 3;
    localparam int SKID_ACTIVE      = 40;
    localparam int SKID_LINE        = 128;
    localparam int SKID_PHASE_FIRST = 16;
    localparam int SKID_PHASE_LAST  = 33;
    localparam int SKID_FRAMES      = 2;
    localparam int SKID_RECORD      = 4096;

    typedef struct {
      bit in_valid;
      bit in_ready;
      bit in_sol;
      bit in_sof;
      bit valid [3];
      bit de [3];
    } skid_sample_t;

    longint       ready_run_lengths [$];
    longint       ready_run_ends [$];
    bit           skid_recording = 1'b0;
    skid_sample_t skid_samples [$];
    longint       skid_record_start = 0;

    // Low runs of in_ready, each recorded at its first cycle with in_ready
    // high, valid pixels of unknown value, and the ports of a window
    task watch_ready_runs();
      longint       length;
      skid_sample_t sample;
      length = 0;
      forever begin
        @(negedge vif.clk_core);
        for (int p = 0; p < 3; p++)
          if (vif.panel_valid[p] && $isunknown(vif.panel_data[p]))
            fail($sformatf("panel%0d_data %06h unknown with valid", p, vif.panel_data[p]));
        if (vif.rst_core_n && !vif.in_ready)
          length++;
        else begin
          if (length > 0) begin
            ready_run_lengths.push_back(length);
            ready_run_ends.push_back(vif.cycle);
          end
          length = 0;
        end
        if (skid_recording) begin
          if (skid_samples.size() == 0)
            skid_record_start = vif.cycle;
          sample.in_valid = vif.in_valid;
          sample.in_ready = vif.in_ready;
          sample.in_sol = vif.in_sol;
          sample.in_sof = vif.in_sof;
          for (int p = 0; p < 3; p++) begin
            sample.valid[p] = vif.panel_valid[p];
            sample.de[p] = vif.panel_de[p];
          end
          skid_samples.push_back(sample);
        end
      end
    endtask

    function void runs_between(longint from_cycle, longint to_cycle, output longint longest,
                               output int count);
      longest = 0;
      count = 0;
      foreach (ready_run_ends[k])
        if (ready_run_ends[k] > from_cycle && ready_run_ends[k] <= to_cycle) begin
          count++;
          if (ready_run_lengths[k] > longest)
            longest = ready_run_lengths[k];
        end
    endfunction

    // in_ready of each recorded cycle against the ready register of the
    // specification, from a window that opens with every skid buffer
    // empty.  A slot word is offered in the cycle after the transfer that
    // completes it, and a tail word one cycle later.  The skid head is
    // granted in every cycle but those of the first read burst of a line,
    // whose reads are registered from the edge after h = 0 on.
    //
    // A sum that leaves out the offered word still fits the buffer here.
    // in_ready then only falls one edge late, which no pixel shows, so the
    // register is held to the sum itself.
    function int ready_mismatches(panel_config_t c [3], string label, output int compared,
                                  output int deepest);
      int n;
      int line;
      int word;
      int zero;
      int mismatches;
      int first_word [3];
      int last_word [3];
      bit tail [3];
      int fill [3];
      int valids [3][SKID_RECORD];
      int valid_count [3];
      bit last_de [3];
      bit offered [3][SKID_RECORD];
      bit conflict [3][SKID_RECORD];
      bit first_pixel [3][SKID_RECORD];
      bit w0 [SKID_RECORD];
      bit ready;
      n = skid_samples.size();
      compared = 0;
      deepest = 0;
      if (n + 4 > SKID_RECORD) begin
        fail($sformatf("skid_stall %s: %0d cycles recorded, room for %0d", label, n, SKID_RECORD));
        return 1;
      end
      for (int k = 0; k < SKID_RECORD; k++) begin
        w0[k] = 1'b0;
        for (int p = 0; p < 3; p++) begin
          offered[p][k] = 1'b0;
          conflict[p][k] = 1'b0;
          first_pixel[p][k] = 1'b0;
        end
      end
      for (int p = 0; p < 3; p++) begin
        first_word[p] = (c[p].crop_x + ((c[p].crop_width < 4) ? c[p].crop_width : 4) - 1) / 4;
        last_word[p] = (c[p].crop_x + c[p].crop_width - 1) / 4;
        tail[p] = c[p].crop_x % 4 != 0 &&
                  (c[p].crop_x + c[p].crop_width - 1) % 4 >= c[p].crop_x % 4;
        fill[p] = 0;
        valid_count[p] = 0;
        last_de[p] = 1'b0;
      end

      // Offered words and read bursts
      line = -1;
      word = 0;
      for (int k = 0; k < n; k++) begin
        if (skid_samples[k].in_valid && skid_samples[k].in_ready) begin
          w0[k + 1] = 1'b1;
          if (skid_samples[k].in_sof)
            line = 0;
          else if (skid_samples[k].in_sol && line >= 0)
            line++;
          word = skid_samples[k].in_sol ? 0 : word + 1;
          for (int p = 0; p < 3; p++)
            if (c[p].enable && line >= c[p].crop_y && line < c[p].crop_y + c[p].crop_height &&
                word >= first_word[p] && word <= last_word[p]) begin
              offered[p][k + 2] = 1'b1;
              if (word == last_word[p] && tail[p])
                offered[p][k + 3] = 1'b1;
            end
        end
        for (int p = 0; p < 3; p++)
          if (c[p].enable && skid_samples[k].valid[p]) begin
            valids[p][valid_count[p]] = k;
            valid_count[p]++;
            if (skid_samples[k].de[p] && !last_de[p]) begin
              if (valid_count[p] <= c[p].h_active_start) begin
                fail($sformatf("skid_stall %s: panel%0d line start before the window", label, p));
                return 1;
              end
              zero = valids[p][valid_count[p] - 1 - c[p].h_active_start];
              first_pixel[p][k] = 1'b1;
              for (int r = 1; r <= SKID_BURST; r++)
                conflict[p][zero + r] = 1'b1;
            end
            last_de[p] = skid_samples[k].de[p];
          end
      end

      // Ready sum, one edge at a time
      mismatches = 0;
      for (int k = 0; k + 1 < n; k++) begin
        ready = 1'b1;
        for (int p = 0; p < 3; p++)
          if (c[p].enable) begin
            if (fill[p] > 0 && !conflict[p][k])
              fill[p]--;
            if (offered[p][k])
              fill[p]++;
            if (fill[p] > deepest)
              deepest = fill[p];

            // Later reads could meet a word still held here
            if (first_pixel[p][k] && fill[p] != 0)
              fail($sformatf("skid_stall %s: panel%0d holds %0d words at its first active pixel",
                             label, p, fill[p]));
            if (fill[p] + int'(w0[k]) + int'(skid_samples[k].in_ready) > SKID_READY_SUM)
              ready = 1'b0;
          end
        compared++;
        if (ready != skid_samples[k + 1].in_ready) begin
          mismatches++;
          if (mismatches <= 3)
            fail($sformatf("skid_stall %s: in_ready %0b at edge %0d, the ready sum gives %0b",
                           label, skid_samples[k + 1].in_ready, skid_record_start + k + 1,
                           ready));
        end
      end
      return mismatches;
    endfunction

    function panel_config_t skid_panel(int phase);
      panel_config_t c;
      c = lock_panel(SKID_CROP_X, 0, SKID_CROP_WIDTH, SKID_CROP_HEIGHT, SKID_LINE, 4, 0, phase,
                     RATE_N, 14, 10);
      c.h_active_start = SKID_ACTIVE;
      return c;
    endfunction

    // One setting through a jam and the frames after its restart
    task skid_attempt(panel_config_t next [3], string label, output longint longest,
                      output int count);
      int     classes [3];
      int     compared;
      int     deepest;
      int     mismatches;
      longint from;
      longint done;
      longint frame;
      longint window_start;
      for (int p = 0; p < 3; p++)
        classes[p] = next[p].enable ? CLASS_CONFLICT : CLASS_OFF;
      apply_window(next, classes, from, done);
      frame = stream.frames_started;
      while (stream.frames_started == frame)
        @(posedge vif.clk_core);
      window_start = vif.cycle;
      skid_samples.delete();
      skid_recording = 1'b1;
      wait_frames(SKID_FRAMES);
      skid_recording = 1'b0;
      runs_between(window_start, vif.cycle, longest, count);
      mismatches = ready_mismatches(next, label, compared, deepest);
      $display("skid_stall %s: %0d runs of in_ready low, longest %0d cycles, skid fill at most %0d by the ready sum, in_ready off the sum in %0d of %0d cycles",
               label, count, longest, deepest, mismatches, compared);
    endtask

    task test_skid_stall();
      panel_config_t next [3];
      longint        lowest;
      longint        highest;
      longint        longest;
      longint        worst;
      longint        lines_before [3];
      int            attempts [3];
      int            count;
      int            worst_phase;
      boot();
      monitor_delay = 400;
      ready_mode = READY_BOUNDED;
      next_shape(SKID_LINE, 4, 4, 448);
      ready_run_lengths.delete();
      ready_run_ends.delete();
      fork
        watch_ready_runs();
      join_none
      legal_window(skid_panel(SKID_PHASE_FIRST), SKID_LINE, 1, 0, 1, 0, lowest, highest);
      if (lowest <= SKID_PHASE_FIRST || lowest > SKID_PHASE_LAST)
        fail($sformatf("skid_stall: legal window from phase %0d, sweep %0d to %0d", lowest,
                       SKID_PHASE_FIRST, SKID_PHASE_LAST));
      for (int p = 0; p < 3; p++) begin
        lines_before[p] = panels[p].lines_checked;
        panel_lock_required[p] = 1'b1;
        attempts[p] = 0;
      end

      // Panel 0 alone
      worst = 0;
      worst_phase = -1;
      for (int phase = SKID_PHASE_FIRST; phase <= SKID_PHASE_LAST; phase++) begin
        next = applied;
        next[0] = skid_panel(phase);
        skid_attempt(next, $sformatf("panel0 phase %0d", phase), longest, count);
        attempts[0]++;
        if (phase >= lowest && count != 0)
          fail($sformatf("skid_stall: in_ready low %0d times at phase %0d, inside the legal window",
                         count, phase));
        if (longest > worst) begin
          worst = longest;
          worst_phase = phase;
        end
      end
      $display("skid_stall panel0: longest in_ready low run %0d cycles, first at phase %0d",
               worst, worst_phase);
      if (worst != SKID_LOW_BOUND)
        fail($sformatf("skid_stall panel0: longest in_ready low run %0d cycles, bound %0d",
                       worst, SKID_LOW_BOUND));
      check_status(0, "one panel");

      // Three panels on the same crop, their phases one cycle apart
      worst = 0;
      worst_phase = -1;
      for (int phase = SKID_PHASE_FIRST; phase + 2 < lowest; phase++) begin
        next = applied;
        for (int p = 0; p < 3; p++)
          next[p] = skid_panel(phase + p);
        skid_attempt(next, $sformatf("panels phase %0d to %0d", phase, phase + 2), longest,
                     count);
        for (int p = 0; p < 3; p++)
          attempts[p]++;
        if (longest > worst) begin
          worst = longest;
          worst_phase = phase;
        end
      end
      $display("skid_stall three panels: longest in_ready low run %0d cycles, first at phase %0d",
               worst, worst_phase);
      if (worst != SKID_LOW_BOUND)
        fail($sformatf("skid_stall three panels: longest in_ready low run %0d cycles, bound %0d",
                       worst, SKID_LOW_BOUND));
      check_all_status("three panels");

      // Every run, and every crop line shown through the scoreboard
      wait_cycles(int'(monitor_delay) + 16);
      runs_between(0, vif.cycle, longest, count);
      $display("skid_stall: %0d runs of in_ready low in all, longest %0d cycles", count, longest);
      if (longest > SKID_LOW_BOUND)
        fail($sformatf("skid_stall: in_ready low for %0d cycles, bound %0d", longest,
                       SKID_LOW_BOUND));
      for (int p = 0; p < 3; p++) begin
        $display("skid_stall panel%0d: %0d crop lines checked, %0d underflows", p,
                 panels[p].lines_checked - lines_before[p], panels[p].underflows());
        if (panels[p].lines_checked - lines_before[p] < attempts[p] * SKID_FRAMES * SKID_CROP_HEIGHT)
          fail($sformatf("skid_stall panel%0d: %0d crop lines checked in %0d attempts", p,
                         panels[p].lines_checked - lines_before[p], attempts[p]));
        if (panels[p].underflows() != 0)
          fail($sformatf("skid_stall panel%0d: %0d underflows", p, panels[p].underflows()));
      end
    endtask

    // =======================================================================
    // Frame lock against a drifting input
    // =======================================================================

    task watch_words(int frames, output longint low [3], output longint high [3],
                               output real mean [3], input int mean_frames);
      longint sum [3];
      longint samples;
      longint target;
      longint mean_from;
      for (int p = 0; p < 3; p++) begin
        low[p] = 64'h7FFF_FFFF;
        high[p] = 0;
        sum[p] = 0;
      end
      samples = 0;
      target = stream.frames_started + frames;
      mean_from = stream.frames_started + frames - mean_frames;
      while (stream.frames_started < target) begin
        @(negedge vif.clk_core);
        for (int p = 0; p < 3; p++) begin
          if (longint'(vif.panel_freq_word[p]) < low[p])
            low[p] = longint'(vif.panel_freq_word[p]);
          if (longint'(vif.panel_freq_word[p]) > high[p])
            high[p] = longint'(vif.panel_freq_word[p]);
          if (stream.frames_started > mean_from)
            sum[p] += longint'(vif.panel_freq_word[p]);
        end
        if (stream.frames_started > mean_from)
          samples++;
      end
      for (int p = 0; p < 3; p++)
        mean[p] = real'(sum[p]) / real'(samples);
    endtask

    task check_lock_phase(string label, int direction, longint low [3],
                                    longint high [3], real mean [3]);
      longint bound;
      for (int p = 0; p < 3; p++) begin
        bound = RATE_N / 1000;
        $display("panel%0d %s: M from %06h to %06h, mean %0.1f, nominal %06h", p, label, low[p],
                 high[p], mean[p], applied[p].rate_m);
        if (low[p] < applied[p].rate_m - bound || high[p] > applied[p].rate_m + bound)
          fail($sformatf("panel%0d %s: M left nominal +-0.1%%", p, label));
        if (applied[p].rate_m == RATE_N) begin
          if (direction < 0 && low[p] >= RATE_N)
            fail($sformatf("panel%0d %s: full-rate panel never slowed for a slower input", p, label));
        end
        else if (direction > 0 && mean[p] <= real'(applied[p].rate_m))
          fail($sformatf("panel%0d %s: mean M %0.1f not above nominal for a faster input", p,
                         label, mean[p]));
        else if (direction < 0 && mean[p] >= real'(applied[p].rate_m))
          fail($sformatf("panel%0d %s: mean M %0.1f not below nominal for a slower input", p,
                         label, mean[p]));
      end
    endtask

    task test_lock();
      longint low [3];
      longint high [3];
      real    mean [3];
      load_case("lock");
      set_monitor_delay();
      boot();
      apply_phase(0);
      for (int p = 0; p < 3; p++)
        panel_lock_required[p] = 1'b1;
      start_stream(0, 32);
      ready_mode = READY_STRICT;

      // Input lines 100 ppm shorter
      wait_frames(2);
      for (int p = 0; p < 3; p++)
        panels[p].pacer_start();
      watch_words(5, low, high, mean, 2);
      for (int p = 0; p < 3; p++)
        panels[p].pacer_check("with lines 100 ppm shorter");
      check_lock_phase("lines 100 ppm shorter", 1, low, high, mean);
      check_all_status("lines 100 ppm shorter");

      // Input lines 100 ppm longer, from the next frame on
      @(negedge vif.clk_core);
      stream.retime(longint'(case_stream(1, 0)), longint'(case_stream(1, 1)));
      wait_frames(1);
      for (int p = 0; p < 3; p++)
        panels[p].pacer_start();
      watch_words(6, low, high, mean, 2);
      for (int p = 0; p < 3; p++)
        panels[p].pacer_check("with lines 100 ppm longer");
      check_lock_phase("lines 100 ppm longer", -1, low, high, mean);
      check_all_status("lines 100 ppm longer");
      stopped_panels();
      loss_at_frame_start(0, 0);
      loss_at_frame_start(0, 1);
      loss_at_frame_start(1, 2);
      loss_at_frame_start(2, 3);
      loss_at_frame_start(0, 0, 1'b1);
      stop_stream_at_frame_end();
    endtask

    // With M at 0 a panel never starts the line after its restart, and only
    // the lock point of a later crop line finds the loss of lock
    // (specification, section 5.3).  A panel restarts at most once a frame,
    // so the five frames that the load and the waits span count at least
    // one loss and at most five.
    task stopped_panels();
      panel_config_t next [3];
      int            classes [3];
      logic [31:0]   value;
      longint        first;
      next = applied;
      for (int p = 0; p < 3; p++) begin
        next[p].rate_m = 0;
        classes[p] = CLASS_ANY;
        panel_scoreboard[p] = 1'b0;
      end
      apply_settings(next, classes);
      wait_frames(1);
      first = newest_frame;
      wait_frames(3);
      for (int p = 0; p < 3; p++) begin
        read_register(panel_register(p, REG_LOCK_STATUS), value);
        $display("panel%0d stopped at M = 0 for frames %0d to %0d: LOCK_STATUS %08h", p, first,
                 newest_frame, value);
        if (value[15:8] < 1 || value[15:8] > 5)
          fail($sformatf("panel%0d stopped at M = 0: %0d losses of lock counted", p, value[15:8]));
      end
    endtask

    // A loss of lock restarts the raster on the first input frame whose W0
    // cycle comes at least one cycle after the measurement, and the slot
    // state restarts with crop line 0 of that frame (specification, section
    // 5.5).  One panel at a time crops from pixel crop_x of line 0, so the
    // frame start word is its crop's first word, which an unaligned crop
    // holds for the next one.  Panel 0 runs with crop_x 0 and 1, panels 1
    // and 2 with 2 and 3.  Input line 2 is moved half a line late, so the
    // lock point of crop line 1 comes a quarter line or more after its
    // raster line start and is measured as the loss, and the next frame
    // start is placed at each cycle around that lock point.  Whichever frame
    // the raster restarts on, it must show that frame with no underflow.
    //
    // With early set, input line 2 moves half a line early instead, and the
    // loss is found while the line start is awaited, when more than
    // h_total/4 pixel periods have passed.  At full rate the measurement
    // falls h_total/4 + 2 cycles after the lock point, and the steps place
    // the frame start from one cycle before it.  A frame start further ahead
    // drops the half-formed pair, so line 1 of that frame is shown from a
    // record that the frame start dropped (section 4.1).
    localparam int LOSS_STEPS = 6;

    task loss_at_frame_start(int p, int first_pixel, bit early = 1'b0);
      panel_config_t next [3];
      int            classes [3];
      longint        period;
      longint        late;
      longint        frame;
      longint        lock_cycle;
      longint        target;
      longint        first;
      longint        underflows_from;
      longint        underflows_to;
      longint        losses_from;
      longint        start_line;
      next = applied;
      for (int q = 0; q < 3; q++) begin
        next[q].enable = 1'b0;
        classes[q] = CLASS_OFF;
      end
      apply_settings(next, classes);

      // Five line periods a frame, data on lines 0 to 2
      while (!(stream.line_index == stream.frame_lines - 1 && !stream.sending))
        @(posedge vif.clk_core);
      @(negedge vif.clk_core);
      start_line = stream.schedule_line;
      first = stream.scheduled(start_line);
      stream.frame_lines = 5;
      stream.data_lines = 3;
      stream.gap_percent = 0;
      stream.start(first);
      period = stream.scheduled(1) - stream.scheduled(0);
      late = period / 2;

      next[p] = case_config(1, 0);
      next[p].crop_x = 14'(first_pixel);
      next[p].crop_y = 0;
      next[p].crop_height = 2;
      next[p].line_offset = 1;
      next[p].phase = 900;
      next[p].v_total = 5;
      next[p].v_active_start = 2;
      next[p].v_sync_start = 0;
      next[p].v_sync_end = 2;
      next[p].enable = 1'b1;
      classes[p] = CLASS_ANY;
      panel_scoreboard[p] = 1'b1;
      panel_lock_required[p] = 1'b0;
      apply_settings(next, classes);
      wait_frames(2);

      for (int step = 0; step < LOSS_STEPS; step++) begin
        // Input line 2 and the lines after it move late or early
        while (!(stream.line_index == 1 && stream.sending))
          @(posedge vif.clk_core);
        frame = stream.line_frame;
        underflows_from = panels[p].underflows();
        losses_from = panels[p].lock_violations;
        @(negedge vif.clk_core);
        stream.base_cycle += early ? -late : late;
        while (!line_start(frame, 2, lock_cycle))
          @(posedge vif.clk_core);
        lock_cycle += longint'(next[p].phase);
        if (early)
          target = lock_cycle + longint'(next[p].h_total / 4 + 1 + step);
        else
          target = lock_cycle + longint'(step - LOSS_STEPS / 2);

        // Next frame start on the placed cycle, lines after it on time
        while (stream.line_index != 3)
          @(posedge vif.clk_core);
        @(negedge vif.clk_core);
        stream.base_cycle = target - 1 - ((stream.schedule_line + 1) * stream.period_num) /
                            stream.period_den;
        while (!line_start(frame + 1, 0, first))
          @(posedge vif.clk_core);
        if (first != target)
          fail($sformatf("panel%0d loss at a frame start: frame %0d starts at edge %0d, planned for %0d",
                         p, frame + 1, first, target));
        wait_frames(2);
        wait_mid_frame(2);
        wait_cycles(int'(monitor_delay) + 1600);
        underflows_to = panels[p].underflows();
        $display("loss at a frame start, panel%0d, crop_x %0d: lock point of crop line 1 at edge %0d, next frame at %0d, %0d underflows",
                 p, first_pixel, lock_cycle, target, underflows_to - underflows_from);
        if (panels[p].lock_violations != losses_from + 1)
          fail($sformatf("panel%0d loss at a frame start: %0d losses of lock seen, expected 1", p,
                         panels[p].lock_violations - losses_from));
        if (underflows_to != underflows_from)
          fail($sformatf("panel%0d: frame %0d started %0d cycles after the lock point of crop line 1: %0d underflows",
                         p, frame + 1, target - lock_cycle, underflows_to - underflows_from));
      end
    endtask

    // =======================================================================
    // Rate recovery: restarts, losses and word handover
    // =======================================================================

    // Panel whose vertical sync covers its active lines, so that a raster
    // stopped in an active line holds a level that a jam takes to 0
    function panel_config_t lock_panel(int crop_x, int crop_y, int width, int height,
                                       int h_total, int v_total, int offset, int phase,
                                       longint rate, int kp, int ki);
      panel_config_t c;
      c = '{default: 0};
      c.enable = 1;
      c.crop_x = crop_x;
      c.crop_y = crop_y;
      c.crop_width = width;
      c.crop_height = height;
      c.h_total = h_total;
      c.h_active_start = 8;
      c.h_sync_start = 0;
      c.h_sync_end = 4;
      c.v_total = v_total;
      c.v_active_start = 1;
      c.v_sync_start = 1;
      c.v_sync_end = 1 + height;
      c.line_offset = offset;
      c.phase = phase;
      c.rate_m = rate;
      c.kp_shift = kp;
      c.ki_shift = ki;
      return c;
    endfunction

    function void expect_legal(panel_config_t c, longint period, string label);
      longint lowest;
      longint highest;
      legal_window(c, period, 1, 0, 1, c.line_offset, lowest, highest);
      if (c.phase < lowest || c.phase > highest)
        fail($sformatf("%s: phase %0d outside the legal window %0d to %0d", label, c.phase,
                       lowest, highest));
    endfunction

    // Every panel disabled, then gapless lines of another shape from the
    // next frame slot on
    task reshape_stream(longint period, int frame_lines, int data_lines, int pixels);
      panel_config_t next [3];
      int            classes [3];
      next = applied;
      for (int q = 0; q < 3; q++) begin
        next[q].enable = 1'b0;
        classes[q] = CLASS_OFF;
      end
      if (applied[0].enable || applied[1].enable || applied[2].enable)
        apply_settings(next, classes);
      next_shape(period, frame_lines, data_lines, pixels);
    endtask

    // Lines of another shape from the next frame slot on
    task next_shape(longint period, int frame_lines, int data_lines, int pixels);
      longint first;
      first = vif.cycle + 32;
      if (stream.running) begin
        while (!(stream.line_index == stream.frame_lines - 1 && !stream.sending))
          @(posedge vif.clk_core);
        @(negedge vif.clk_core);
        first = stream.scheduled(stream.schedule_line);
      end
      shape_stream(period, frame_lines, data_lines, pixels);
      stream.start(first);
    endtask

    function void shape_stream(longint period, int frame_lines, int data_lines, int pixels);
      stream.period_num = period;
      stream.period_den = 1;
      stream.frame_lines = frame_lines;
      stream.data_lines = data_lines;
      stream.line_pixels = pixels;
      stream.gap_budget = 0;
      stream.gap_percent = 0;
      stream.virus = 1'b0;
      stream.pitch = 1;
      stream.line_shift.delete();
      input_pitch = 1;
      virus_pixels = 1'b0;
    endfunction

    // Apply and hand back the window in which the core takes it
    task apply_window(panel_config_t next [3], int classes [3], output longint from,
                      output longint done);
      for (int p = 0; p < 3; p++)
        if (configs_differ(staged[p], next[p]))
          write_panel(p, next[p]);
      begin_apply(next);
      from = vif.cycle;
      apply_wait(done);
      expect_settings(next, from, done, 1'b0);
      panel_class = classes;
    endtask

    // First cycle at or after a bound that lies the given offset into a frame
    // of the running schedule
    function longint frame_offset_cycle(int offset, longint bound);
      longint k;
      k = stream.schedule_line / stream.frame_lines - 1;
      while (stream.frame_cycle(k) + offset < bound)
        k++;
      return stream.frame_cycle(k) + offset;
    endfunction

    // First valid of every enabled panel after a cycle, or -1 after the limit
    task wait_valids(longint after, longint limit, output longint first [3]);
      bit pending;
      for (int p = 0; p < 3; p++)
        first[p] = -1;
      do begin
        @(negedge vif.clk_core);
        pending = 1'b0;
        for (int p = 0; p < 3; p++)
          if (applied[p].enable && first[p] < 0) begin
            if (vif.panel_valid[p] && vif.cycle > after)
              first[p] = vif.cycle;
            else
              pending = 1'b1;
          end
      end while (pending && vif.cycle < limit);
    endtask

    // -----------------------------------------------------------------------
    // Output falls
    // -----------------------------------------------------------------------

    // Cycles in which the outputs of a panel fell to 0 without valid, and
    // its valids.  With post_falls set, each fall reaches the scoreboard as a
    // jam, because a loss of lock at M = 0 has no port time of its own.
    typedef struct {
      int     panel;
      bit     fall;
      longint cycle;
    } output_mark_t;

    output_mark_t output_marks [$];
    bit           watch_falls = 1'b0;
    bit           post_falls [3];

    task watch_outputs();
      logic [26:0]  previous [3];
      logic [26:0]  current;
      output_mark_t mark;
      for (int p = 0; p < 3; p++)
        previous[p] = '0;
      forever begin
        @(negedge vif.clk_core);
        for (int p = 0; p < 3; p++) begin
          current = {vif.panel_vsync[p], vif.panel_hsync[p], vif.panel_de[p], vif.panel_data[p]};
          mark.panel = p;
          mark.cycle = vif.cycle;
          mark.fall = !vif.panel_valid[p];
          if (watch_falls && (vif.panel_valid[p] || (previous[p] != 0 && current == 0))) begin
            output_marks.push_back(mark);
            if (mark.fall && post_falls[p])
              panels[p].post(vif.cycle - 4, EVENT_JAM, applied[p], vif.cycle - 4, vif.cycle + 4);
          end
          previous[p] = current;
        end
      end
    endtask

    function void clear_falls();
      output_marks.delete();
    endfunction

    function void marks_of(int p, bit fall, output longint cycles [$]);
      cycles.delete();
      foreach (output_marks[k])
        if (output_marks[k].panel == p && output_marks[k].fall == fall)
          cycles.push_back(output_marks[k].cycle);
    endfunction

    function bit lock_cycle(panel_config_t c, longint f, int n, output longint cycle);
      longint start;
      cycle = -1;
      if (!line_start(f, c.crop_y + c.line_offset + n, start))
        return 1'b0;
      cycle = start + c.phase;
      return 1'b1;
    endfunction

    // First input frame that starts at or after a cycle
    function bit frame_after(longint cycle, output longint f, output longint start);
      for (f = 0; f <= newest_frame; f++)
        if (line_start(f, 0, start) && start >= cycle)
          return 1'b1;
      return 1'b0;
    endfunction

    // -----------------------------------------------------------------------
    // Crop on the last data line at line_offset 1
    // -----------------------------------------------------------------------

    // Gapless lines of 48 words every 48 cycles, frames of 6 data lines and
    // idle line periods after them.  Each panel crops 16 pixels of input
    // line 5 at line_offset 1, so its lock line is idle and its lock point
    // is derived from the line period.  Enabled and then jammed at random
    // points, each panel must restart once and show its line in every frame
    // that follows, with no underflow and no loss.
    task idle_lock_line(int frame_lines, int positions [3]);
      panel_config_t next [3];
      int            classes [3];
      longint        syncs [3];
      longint        lines [3];
      longint        from;
      longint        done;
      logic [31:0]   value;
      string         label;
      label = $sformatf("lock line idle, %0d line periods a frame", frame_lines);
      reshape_stream(48, frame_lines, 6, 192);
      for (int p = 0; p < 3; p++) begin
        next[p] = lock_panel(positions[p], 5, 16, 1, 48, frame_lines, 1, 16, RATE_N, 9, 4);
        classes[p] = CLASS_ANY;
        expect_legal(next[p], 48, label);
        panel_idle_lock[p] = 1'b1;
        panel_lock_required[p] = 1'b1;
        panel_scoreboard[p] = 1'b1;
      end
      wait_frames(1);

      for (int jam = 0; jam < 4; jam++) begin
        wait_cycles($urandom_range(48 * frame_lines));
        for (int p = 0; p < 3; p++) begin
          syncs[p] = panels[p].syncs;
          lines[p] = panels[p].lines_checked;
          if (jam > 0)
            next[p].phase = 33 - next[p].phase;
        end
        apply_window(next, classes, from, done);
        wait_frames(6);
        wait_cycles(int'(monitor_delay) + 64);
        for (int p = 0; p < 3; p++) begin
          $display("%s, crop_x %0d, %0s %0d: %0d restarts, %0d lines shown", label,
                   next[p].crop_x, (jam == 0) ? "enable" : "jam", jam,
                   panels[p].syncs - syncs[p], panels[p].lines_checked - lines[p]);
          if (panels[p].syncs != syncs[p] + 1)
            fail($sformatf("panel%0d %s: %0d restarts after the %0s written at cycle %0d", p,
                           label, panels[p].syncs - syncs[p], (jam == 0) ? "enable" : "jam",
                           from));
          if (panels[p].lines_checked < lines[p] + 4)
            fail($sformatf("panel%0d %s: %0d crop lines shown in the 6 frames after cycle %0d", p,
                           label, panels[p].lines_checked - lines[p], from));
        end
      end

      for (int p = 0; p < 3; p++) begin
        read_register(panel_register(p, REG_ERRORS), value);
        if (value != 0)
          fail($sformatf("panel%0d %s: ERRORS reads %08h", p, label, value));
        read_register(panel_register(p, REG_LOCK_STATUS), value);
        if (value[15:8] != 0 || value[1])
          fail($sformatf("panel%0d %s: LOCK_STATUS reads %08h", p, label, value));
        if (panels[p].underflows() != 0)
          fail($sformatf("panel%0d %s: %0d underflows at the port", p, label,
                         panels[p].underflows()));
        panel_idle_lock[p] = 1'b0;
      end
    endtask

    // -----------------------------------------------------------------------
    // Lock point of crop line 0 after the next frame start
    // -----------------------------------------------------------------------

    // 60 words in a 64-cycle line, frames of 9 data lines and 1 idle line.
    // Each full-rate panel crops 4 pixels of input line 8 at line_offset 0,
    // and its phase puts the lock point of crop line 0 after the start of
    // the next frame.  A jam (phase changed by one) or a BIST run of 20 to
    // 50 cycles is placed at every step-th offset into a frame from first.
    // The panels must restart on the lock point of crop line 0 of the
    // first frame that starts after it, which the scoreboard holds them to,
    // and show that frame's line with no underflow.
    localparam int EARLY_FRAME = 640;
    localparam int EARLY_STEP  = 20;

    task early_restart_sweep(bit bist, int first, int step);
      panel_config_t next [3];
      int            classes [3];
      longint        from;
      longint        done;
      longint        target;
      longint        restarts [3];
      longint        underflows [3];
      longint        rise;
      longint        fall;
      longint        exact [3];
      int            length;
      int            trials;
      string         label;
      logic [31:0]   value;
      label = bist ? "BIST before the lock point" : "jam before the lock point";
      reshape_stream(64, 10, 9, 240);
      next[0] = lock_panel(200, 8, 4, 1, 64, 10, 0, 144, RATE_N, 9, 4);
      next[1] = lock_panel(204, 8, 4, 1, 64, 10, 0, 160, RATE_N, 9, 4);
      next[2] = lock_panel(208, 8, 4, 1, 64, 10, 0, 131, RATE_N, 9, 4);
      for (int p = 0; p < 3; p++) begin
        classes[p] = CLASS_LEGAL;
        expect_legal(next[p], 64, label);
        panel_lock_required[p] = 1'b1;
        panel_scoreboard[p] = 1'b1;
      end
      for (int p = 0; p < 3; p++)
        exact[p] = panels[p].exact_restarts;
      apply_window(next, classes, from, done);
      wait_valids(done, done + 4 * EARLY_FRAME, restarts);
      trials = 0;

      for (int offset = first; offset < EARLY_FRAME; offset += step) begin
        if (!bist) begin
          for (int p = 0; p < 3; p++) begin
            next[p].phase = next[p].phase ^ 1;
            write_panel(p, next[p]);
          end
        end
        for (int p = 0; p < 3; p++)
          underflows[p] = panels[p].underflows();
        target = frame_offset_cycle(offset, vif.cycle + 2);
        wait_until(target);

        if (bist) begin
          // Close to the frame start a long run would delay the input lines
          // of the next frame beyond a quarter line, so it is kept shorter
          length = (offset > EARLY_FRAME - 60) ? $urandom_range(20, 44) : $urandom_range(20, 50);
          #0.2;
          vif.bist_enable = 1'b1;
          rise = vif.cycle;
          for (int p = 0; p < 3; p++)
            panel_zero_change_ok[p] = 1'b1;
          wait_cycles(length);
          #0.2;
          vif.bist_enable = 1'b0;
          fall = vif.cycle;
          for (int p = 0; p < 3; p++)
            panels[p].post(rise, EVENT_JAM, applied[p], fall, fall + 8);
          done = fall + 8;
        end
        else
          apply_window(next, classes, from, done);

        wait_valids(done, done + 3 * EARLY_FRAME, restarts);
        wait_cycles(40);
        for (int p = 0; p < 3; p++) begin
          panel_zero_change_ok[p] = 1'b0;
          if (restarts[p] < 0)
            fail($sformatf("panel%0d %s at offset %0d: no restart within three frames", p,
                           label, offset));
          else if (panels[p].underflows() != underflows[p])
            fail($sformatf("panel%0d %s at offset %0d: %0d underflows after the restart at cycle %0d",
                           p, label, offset, panels[p].underflows() - underflows[p],
                           restarts[p]));
        end
        trials++;
      end
      $display("%s: %0d offsets from %0d in steps of %0d", label, trials, first, step);

      wait_frames(2);
      wait_cycles(int'(monitor_delay) + 64);
      for (int p = 0; p < 3; p++) begin
        if (panels[p].exact_restarts - exact[p] != trials + 1)
          fail($sformatf("panel%0d %s: %0d exact restarts after the enable and %0d trials", p,
                         label, panels[p].exact_restarts - exact[p], trials));
        check_status(p, label);
      end
    endtask

    // -----------------------------------------------------------------------
    // Frequency word across a disable or a jam with a new rate_m
    // -----------------------------------------------------------------------

    // Words of a running panel are rate_m plus a trim that is a multiple of
    // 2^min(kp_shift, ki_shift).  A new rate_m that differs from the old one
    // by another amount shows any mix of the new rate_m and an old trim as a
    // word of neither configuration.  From the APPLY write on, the word must
    // be a word of the old configuration, then the new rate_m, which holds
    // until the restart or, for a disable, to the end of the trial.
    localparam longint HANDOVER_RATE = 64'd8392802;

    function void check_handover(int p, panel_config_t old, panel_config_t next, longint from,
                                 longint end_cycle, string label);
      longint modulus;
      longint word;
      bit     arrived;
      modulus = longint'(1) << ((old.kp_shift < old.ki_shift) ? old.kp_shift : old.ki_shift);
      if (!old.enable)
        modulus = 64'd1 << 24;
      arrived = 1'b0;
      if (panels[p].word_history.size() == 0 || panels[p].word_history[0].time_cycle > from) begin
        fail($sformatf("panel%0d %s: word history does not reach cycle %0d", p, label, from));
        return;
      end
      foreach (panels[p].word_history[k]) begin
        if (panels[p].word_history[k].time_cycle <= from ||
            panels[p].word_history[k].time_cycle > end_cycle)
          continue;
        word = panels[p].word_history[k].value;
        if (word == next.rate_m)
          arrived = 1'b1;
        else if (arrived)
          fail($sformatf("panel%0d %s: freq_word %06h at cycle %0d after the new rate_m %06h", p,
                         label, word, panels[p].word_history[k].time_cycle, next.rate_m));
        else if ((word - old.rate_m) % modulus != 0)
          fail($sformatf("panel%0d %s: freq_word %06h at cycle %0d belongs to neither rate_m %06h with its trim nor rate_m %06h",
                         p, label, word, panels[p].word_history[k].time_cycle, old.rate_m,
                         next.rate_m));
      end
      if (panels[p].word_at(end_cycle) != next.rate_m)
        fail($sformatf("panel%0d %s: freq_word %06h at cycle %0d, new rate_m %06h", p, label,
                       panels[p].word_at(end_cycle), end_cycle, next.rate_m));
    endfunction

    task word_handover(int trials);
      panel_config_t old [3];
      panel_config_t next [3];
      int            classes [3];
      longint        from;
      longint        done;
      longint        target;
      longint        end_cycle [3];
      longint        restarts [3];
      int            offset;
      int            delta;
      int            trimmed [3];
      int            counted;
      int            sweep_start;
      string         kind;
      string         label;
      reshape_stream(256, 8, 6, 512);
      next[0] = lock_panel(9, 0, 100, 4, 128, 8, 0, 150, HANDOVER_RATE, 12, 8);
      next[1] = lock_panel(150, 0, 100, 4, 128, 8, 0, 170, HANDOVER_RATE, 12, 8);
      next[2] = lock_panel(301, 1, 100, 4, 128, 8, 0, 130, HANDOVER_RATE, 12, 8);
      for (int p = 0; p < 3; p++) begin
        classes[p] = CLASS_LEGAL;
        expect_legal(next[p], 256, "word handover");
        panel_lock_required[p] = 1'b1;
        panel_scoreboard[p] = 1'b1;
        trimmed[p] = 0;
      end
      apply_window(next, classes, from, done);
      wait_frames(3);
      counted = 0;
      sweep_start = $urandom_range(255);

      for (int trial = 0; trial < trials; trial++) begin
        old = applied;
        next = applied;
        kind = !old[0].enable ? "enable" : (trial % 4 == 3) ? "disable" : "jam";

        // Trims held by the running panels, for up to four frames
        if (old[0].enable)
          for (int k = 0; k < 4 * 2048; k++) begin
            bit all;
            @(negedge vif.clk_core);
            all = 1'b1;
            for (int p = 0; p < 3; p++)
              all &= longint'(vif.panel_freq_word[p]) != old[p].rate_m;
            if (all)
              break;
          end

        for (int p = 0; p < 3; p++) begin
          delta = $urandom_range(1000, 2000);
          if (delta % 256 == 0)
            delta++;
          next[p].rate_m = (old[p].rate_m > HANDOVER_RATE) ? old[p].rate_m - delta
                                                            : old[p].rate_m + delta;
          if (kind == "jam")
            next[p].phase = next[p].phase ^ 1;
          next[p].enable = kind != "disable";
          classes[p] = next[p].enable ? CLASS_LEGAL : CLASS_OFF;
          write_panel(p, next[p]);
        end

        // APPLY written at a swept point of the input line
        offset = ((trial * 256 + sweep_start) / trials + $urandom_range(6)) % 256;
        target = stream.scheduled(stream.schedule_line) + offset;
        wait_until(target);
        for (int p = 0; p < 3; p++)
          if (old[p].enable && longint'(vif.panel_freq_word[p]) != old[p].rate_m)
            trimmed[p]++;
        apply_window(next, classes, from, done);
        if (kind == "disable") begin
          wait_cycles(2048);
          for (int p = 0; p < 3; p++)
            end_cycle[p] = vif.cycle;
        end
        else begin
          wait_valids(done, done + 3 * 2048, restarts);
          end_cycle = restarts;
        end
        wait_cycles(8);
        for (int p = 0; p < 3; p++) begin
          label = $sformatf("%s with rate_m %06h to %06h, APPLY %0d cycles into the line", kind,
                            old[p].rate_m, next[p].rate_m, offset);
          if (end_cycle[p] < 0)
            fail($sformatf("panel%0d %s: no restart within three frames", p, label));
          else
            check_handover(p, old[p], next[p], from, end_cycle[p], label);
        end
        if (old[0].enable)
          counted++;
      end

      // Most applies must have met a trim other than 0
      for (int p = 0; p < 3; p++) begin
        $display("word handover, panel%0d: %0d of %0d applies met a trim other than 0", p,
                 trimmed[p], counted);
        if (2 * trimmed[p] < counted)
          fail($sformatf("panel%0d word handover: only %0d of %0d applies met a trim", p,
                         trimmed[p], counted));
      end
    endtask

    // -----------------------------------------------------------------------
    // Status edges of lock events
    // -----------------------------------------------------------------------

    // PHASE_ERROR, LOCK_STATUS[0] and the loss-of-lock count change at most
    // one cycle after the later of the line start and the lock point, and a
    // read accepted 160 ns after that edge must return the change.  The
    // status path itself takes at most 113.9 ns from that edge, so a read
    // accepted later must return it too, which catches a change moved a few
    // cycles late that the 160 ns would still allow.  Reads are issued back
    // to back around a lock point, one accepted every two HCLK cycles.
    localparam int  LOCK_READS      = 40;
    localparam int  LOCK_LEAD       = 24;
    localparam real STATUS_BOUND_NS = 160.0;
    localparam real STATUS_PATH_NS  = 113.9;

    typedef struct {
      logic [11:0] address;
      logic [31:0] value;
      real         accepted_ns;
    } status_read_t;

    bit  edge_watch = 1'b0;
    real latency_low [string];
    real latency_high [string];
    int  edges_judged [string];

    task status_burst(logic [11:0] addresses [$], int reads, output status_read_t result [$]);
      status_read_t r;
      real          shown;
      if (!edge_watch) begin
        record_edges();
        edge_watch = 1'b1;
      end
      hclk_edge_ns.delete();
      edges_recorded = 1'b1;
      ahb.clear();
      for (int j = 0; j < reads; j++)
        ahb.push(1'b0, addresses[j % addresses.size()], 0);
      ahb.run();
      edges_recorded = 1'b0;
      result.delete();
      foreach (ahb.transfers[j]) begin
        shown = -1.0;
        r.accepted_ns = -1.0;
        foreach (hclk_edge_ns[e])
          if (hclk_edge_ns[e] < ahb.transfers[j].done_ns) begin
            r.accepted_ns = shown;
            shown = hclk_edge_ns[e];
          end
        if (ahb.transfers[j].error || ahb.transfers[j].waits != 1)
          fail($sformatf("status read of 0x%03h answered ERROR or took %0d wait states",
                         ahb.transfers[j].address, ahb.transfers[j].waits));
        r.address = ahb.transfers[j].address;
        r.value = ahb.transfers[j].rdata;
        result.push_back(r);
      end
    endtask

    // Every read of the address accepted 160 ns or more after the edge must
    // show the expected field.  The latency is that of the first read from
    // which the field holds, when an earlier read showed another value.
    function void status_after_edge(status_read_t reads [$], logic [11:0] address,
                                    logic [31:0] mask, logic [31:0] expected, longint edge_cycle,
                                    string kind, string label);
      real edge_ns;
      real latency;
      int  first_bound;
      int  first_held;
      bit  changed;
      if (!core_edge_ns.exists(edge_cycle)) begin
        fail($sformatf("%s: edge %0d of the %s outside the reads", label, edge_cycle, kind));
        return;
      end
      edge_ns = core_edge_ns[edge_cycle];
      first_bound = -1;
      first_held = -1;
      changed = 1'b0;
      foreach (reads[j]) begin
        if (reads[j].address != address)
          continue;
        if (first_bound < 0 && reads[j].accepted_ns - edge_ns >= STATUS_BOUND_NS)
          first_bound = j;
        if ((reads[j].value & mask) != expected) begin
          changed = 1'b1;
          first_held = -1;
          if (reads[j].accepted_ns - edge_ns >= STATUS_PATH_NS) begin
            fail($sformatf("%s: read of 0x%03h accepted %0.1f ns after edge %0d returns %08h, %s expected %08h under mask %08h (bound %0.1f ns, status path %0.1f ns)",
                           label, address, reads[j].accepted_ns - edge_ns, edge_cycle,
                           reads[j].value, kind, expected, mask, STATUS_BOUND_NS,
                           STATUS_PATH_NS));
            return;
          end
        end
        else if (first_held < 0)
          first_held = j;
      end
      if (first_bound < 0) begin
        fail($sformatf("%s: reads of 0x%03h end before 160 ns after edge %0d of the %s", label,
                       address, edge_cycle, kind));
        return;
      end
      if (!changed)
        return;
      latency = reads[first_held].accepted_ns - edge_ns;
      if (!edges_judged.exists(kind)) begin
        edges_judged[kind] = 0;
        latency_low[kind] = latency;
        latency_high[kind] = latency;
      end
      edges_judged[kind]++;
      if (latency < latency_low[kind])
        latency_low[kind] = latency;
      if (latency > latency_high[kind])
        latency_high[kind] = latency;
    endfunction

    function void report_status_edges();
      foreach (edges_judged[kind])
        $display("status edge of the %s: %0d changes, first read with it accepted %0.1f to %0.1f ns after the edge, bound %0.1f ns, status path %0.1f ns",
                 kind, edges_judged[kind], latency_low[kind], latency_high[kind], STATUS_BOUND_NS,
                 STATUS_PATH_NS);
    endfunction

    // -----------------------------------------------------------------------
    // Panels stopped at M = 0
    // -----------------------------------------------------------------------

    // Lines of 60 words every 640 cycles, frames of 6 data lines and 2 idle
    // line periods.  A raster line of 16 pixel periods at rate_m N / 40
    // lasts one input line.  Rate_m is rounded up, so that the line start
    // falls on its lock point for a thousand lines, because with kp_shift at
    // 14 a single cycle of error moves M by 4%.
    localparam longint STOP_RATE = 64'd419431;
    localparam int     STOP_LINE = 640;

    // With rate_m at 0 every restart shows one pixel period and stops.  A
    // loss of lock must be counted in the frame of the restart, so the
    // outputs fall to 0 before the next input frame starts, and the raster
    // restarts on the lock point of crop line 0 of the first frame that
    // starts after the loss, or of the next when that frame started within
    // 4 cycles of the fall.
    task check_stopped_chain(int p, longint from, longint done, longint end_cycle, string label);
      panel_config_t c;
      longint        cause_from;
      longint        cause_to;
      longint        f;
      longint        start;
      longint        first_lock;
      longint        second_lock;
      longint        restart;
      longint        awaited;
      longint        deadline;
      longint        fall;
      int            vi;
      int            fi;
      int            restarts;
      longint        valid_cycles [$];
      longint        fall_cycles [$];
      marks_of(p, 1'b0, valid_cycles);
      marks_of(p, 1'b1, fall_cycles);
      c = applied[p];
      cause_from = from;
      cause_to = done;
      vi = 0;
      fi = 0;
      restarts = 0;
      forever begin
        if (!frame_after(cause_from, f, start) || !lock_cycle(c, f, 0, first_lock) ||
            first_lock + 8 > end_cycle)
          break;
        second_lock = -1;
        if (start <= cause_to)
          void'(lock_cycle(c, f + 1, 0, second_lock));
        if (vi >= valid_cycles.size()) begin
          fail($sformatf("panel%0d %s: no restart on the lock point %0d of frame %0d", p, label,
                         first_lock, f));
          break;
        end
        restart = valid_cycles[vi++];
        if (restart != first_lock && restart != second_lock) begin
          fail($sformatf("panel%0d %s: valid at cycle %0d, lock point of crop line 0 at %0d (frame %0d)%0s",
                         p, label, restart, first_lock, f,
                         (second_lock >= 0) ? $sformatf(" or %0d", second_lock) : ""));
          break;
        end
        if (restart == second_lock)
          f++;
        restarts++;

        awaited = restart + 1;
        if (!line_start(f + 1, 0, deadline))
          deadline = -1;
        while (fi < fall_cycles.size() && fall_cycles[fi] <= restart)
          fi++;
        if (fi >= fall_cycles.size()) begin
          if (deadline >= 0 && deadline + 8 < end_cycle)
            fail($sformatf("panel%0d %s: no loss of lock after the restart at cycle %0d, by the frame start at %0d",
                           p, label, restart, deadline));
          break;
        end
        fall = fall_cycles[fi++];
        if (vi < valid_cycles.size() && valid_cycles[vi] < fall) begin
          fail($sformatf("panel%0d %s: valid at cycle %0d after the restart at %0d", p, label,
                         valid_cycles[vi], restart));
          break;
        end
        if (fall < awaited || (deadline >= 0 && fall > deadline)) begin
          fail($sformatf("panel%0d %s, %0d crop lines: outputs fell at cycle %0d, loss of lock expected after the restart at %0d and by the next frame start at %0d",
                         p, label, c.crop_height, fall, restart, deadline));
          break;
        end
        cause_from = fall - 4;
        cause_to = fall + 4;
      end
      $display("panel%0d %s: %0d restarts and %0d falls to 0 by cycle %0d", p, label, restarts,
               fall_cycles.size(), end_cycle);
    endtask

    // LOCK_STATUS read 40 cycles after the next fall: a loss counted for
    // every fall, and not locked
    task check_loss_count(int p, string label);
      logic [31:0] value;
      int          falls;
      longint      limit;
      longint      fall_cycles [$];
      marks_of(p, 1'b1, fall_cycles);
      falls = fall_cycles.size();
      limit = vif.cycle + 3 * 8 * STOP_LINE;
      while (fall_cycles.size() == falls && vif.cycle < limit) begin
        @(posedge vif.clk_core);
        marks_of(p, 1'b1, fall_cycles);
      end
      if (fall_cycles.size() == falls)
        fail($sformatf("panel%0d %s: no loss of lock in three frames", p, label));
      wait_cycles(40);
      read_register(panel_register(p, REG_LOCK_STATUS), value);
      marks_of(p, 1'b1, fall_cycles);
      falls = fall_cycles.size();
      $display("panel%0d %s: LOCK_STATUS %08h after %0d falls to 0", p, label, value, falls);
      if (value[15:8] != ((falls > 255) ? 255 : falls) || value[0])
        fail($sformatf("panel%0d %s: LOCK_STATUS reads %08h after %0d losses of lock", p, label,
                       value, falls));
    endtask

    // LOCK_STATUS of every panel 40 cycles after each input frame start and
    // early in input line 5, where no lock point lies near, and back to back
    // around the lock points of crop lines 0 and 1.  With rate_m at 0 each
    // input frame must show one restart, one fall to 0 and one loss of lock
    // counted, and locked must read 0 in every sample.  A lock point that
    // finds M at 0 and no line start loses lock, so crop line 1 of a frame
    // that restarted and lost no lock at crop line 0 must count one.
    task stopped_frames(int frames, string label);
      panel_config_t c;
      logic [31:0]   value;
      logic [31:0]   first;
      logic [31:0]   last;
      logic [11:0]   address;
      logic [11:0]   addresses [$];
      longint        frame;
      longint        frame_start;
      longint        lock;
      longint        group_first;
      longint        frame_cycles [$];
      logic [31:0]   frame_status [$];
      longint        points [$];
      longint        valid_cycles [$];
      longint        fall_cycles [$];
      status_read_t  reads [$];
      bit            lost [3];
      bit            restarted;
      bit            seen;
      int            restarts;
      int            falls;
      int            losses;
      for (int k = 0; k <= frames; k++) begin
        wait_frames(1);
        frame = stream.line_frame;
        wait_cycles(40);
        frame_cycles.push_back(vif.cycle);
        for (int p = 0; p < 3; p++) begin
          read_register(panel_register(p, REG_LOCK_STATUS), value);
          frame_status.push_back(value);
          if (value[0])
            fail($sformatf("panel%0d %s: LOCK_STATUS %08h 40 cycles into input frame %0d", p,
                           label, value, frame));
        end
        if (k == frames)
          break;

        // Lock points of crop lines 0 and 1 on the gapless schedule, coded
        // as cycle * 8 + panel * 2 + line, read in one burst for those that
        // lie within 64 cycles of each other
        void'(line_start(frame, 0, frame_start));
        points.delete();
        for (int p = 0; p < 3; p++) begin
          lost[p] = 1'b0;
          c = applied[p];
          for (int n = 0; n < 2 && n < c.crop_height; n++)
            points.push_back((frame_start + longint'(c.crop_y + c.line_offset + n) * STOP_LINE +
                              c.phase) * 8 + 2 * p + n);
        end
        points.sort();
        while (points.size() > 0) begin
          group_first = points[0] / 8;
          addresses.delete();
          foreach (points[j])
            if (points[j] / 8 <= group_first + 64) begin
              address = panel_register(int'(points[j] % 8) / 2, REG_LOCK_STATUS);
              seen = 1'b0;
              foreach (addresses[a])
                if (addresses[a] == address)
                  seen = 1'b1;
              if (!seen)
                addresses.push_back(address);
            end
          wait_until(group_first - LOCK_LEAD);
          status_burst(addresses, LOCK_READS, reads);
          while (points.size() > 0 && points[0] / 8 <= group_first + 64) begin
            int p;
            int n;
            p = int'(points[0] % 8) / 2;
            n = int'(points[0] % 2);
            void'(points.pop_front());
            c = applied[p];
            address = panel_register(p, REG_LOCK_STATUS);
            if (!lock_cycle(c, frame, n, lock)) begin
              fail($sformatf("panel%0d %s: input line of crop line %0d of frame %0d not started",
                             p, label, n, frame));
              continue;
            end
            seen = 1'b0;
            foreach (reads[j])
              if (reads[j].address == address) begin
                if (!seen)
                  first = reads[j].value;
                seen = 1'b1;
                last = reads[j].value;
              end
            marks_of(p, 1'b0, valid_cycles);
            restarted = 1'b0;
            foreach (valid_cycles[j])
              if (lock_cycle(c, frame, 0, lock) && valid_cycles[j] == lock)
                restarted = 1'b1;
            void'(lock_cycle(c, frame, n, lock));
            if (last[15:8] != first[15:8]) begin
              lost[p] = 1'b1;
              status_after_edge(reads, address, 32'h0000ff01,
                                {16'h0, (first[15:8] == 8'hff) ? 8'hff : first[15:8] + 8'h1, 8'h00},
                                lock + 1, "loss of lock at M = 0",
                                $sformatf("panel%0d %s, frame %0d, lock point of crop line %0d at %0d",
                                          p, label, frame, n, lock));
            end
            else if (n == 1 && restarted && !lost[p])
              fail($sformatf("panel%0d %s: LOCK_STATUS %08h to %08h around the lock point of crop line 1 at %0d, which finds M at 0 after the restart of frame %0d",
                             p, label, first, last, lock, frame));
          end
        end

        wait_mid_frame(5);
        for (int p = 0; p < 3; p++) begin
          read_register(panel_register(p, REG_LOCK_STATUS), value);
          if (value[0])
            fail($sformatf("panel%0d %s: LOCK_STATUS %08h in input line 5 of frame %0d", p,
                           label, value, frame));
        end
      end

      // Losses counted in each frame, against the restarts and falls to 0
      for (int p = 0; p < 3; p++) begin
        marks_of(p, 1'b0, valid_cycles);
        marks_of(p, 1'b1, fall_cycles);
        for (int k = 0; k < frames; k++) begin
          restarts = 0;
          falls = 0;
          foreach (valid_cycles[j])
            if (valid_cycles[j] >= frame_cycles[k] && valid_cycles[j] < frame_cycles[k + 1])
              restarts++;
          foreach (fall_cycles[j])
            if (fall_cycles[j] >= frame_cycles[k] && fall_cycles[j] < frame_cycles[k + 1])
              falls++;
          losses = int'(frame_status[3 * k + 3 + p][15:8]) - int'(frame_status[3 * k + p][15:8]);
          $display("panel%0d %s, %0d crop lines, input frame from cycle %0d: %0d restarts, %0d falls to 0, %0d losses counted, LOCK_STATUS %08h",
                   p, label, applied[p].crop_height, frame_cycles[k], restarts, falls, losses,
                   frame_status[3 * k + 3 + p]);
          if (restarts != 1 || falls != 1 || losses != 1)
            fail($sformatf("panel%0d %s, %0d crop lines: input frame from cycle %0d shows %0d restarts, %0d falls to 0 and %0d losses of lock counted, expected one of each",
                           p, label, applied[p].crop_height, frame_cycles[k], restarts, falls,
                           losses));
        end
      end
    endtask

    // Rate_m 0 with crops of one and two lines, enabled on a running input
    task stopped_at_zero();
      panel_config_t next [3];
      int            classes [3];
      longint        from;
      longint        done;
      string         label;
      label = "stopped at rate_m 0";
      reshape_stream(STOP_LINE, 8, 6, 240);
      next[0] = lock_panel(8, 1, 4, 1, 16, 8, 0, 200, STOP_RATE, 14, 8);
      next[1] = lock_panel(40, 1, 4, 2, 16, 8, 0, 200, STOP_RATE, 14, 8);
      next[2] = lock_panel(80, 4, 4, 1, 16, 8, 0, 300, STOP_RATE, 14, 8);
      for (int p = 0; p < 3; p++) begin
        expect_legal(next[p], STOP_LINE, label);
        next[p].rate_m = 0;
        classes[p] = CLASS_ANY;
        panel_scoreboard[p] = 1'b0;
        panel_lock_required[p] = 1'b0;
        post_falls[p] = 1'b0;
      end
      wait_frames(1);
      wait_cycles($urandom_range(8 * STOP_LINE));
      clear_falls();
      watch_falls = 1'b1;
      apply_window(next, classes, from, done);
      for (int p = 0; p < 3; p++) begin
        panel_word_expected[p] = 0;
        panel_word_check[p] = 1'b1;
      end
      stopped_frames(4, label);
      for (int p = 0; p < 3; p++)
        check_stopped_chain(p, from, done, vif.cycle, label);
      for (int p = 0; p < 3; p++)
        check_loss_count(p, label);
      watch_falls = 1'b0;

      // The scoreboard, which cannot follow a raster at M = 0, returns once
      // it has taken the disable
      for (int p = 0; p < 3; p++) begin
        next[p].enable = 1'b0;
        classes[p] = CLASS_OFF;
      end
      apply_window(next, classes, from, done);
      wait_cycles(int'(monitor_delay) + 16);
      for (int p = 0; p < 3; p++)
        panel_scoreboard[p] = 1'b1;
    endtask

    // Rate_m N / 40 and kp_shift 14, crops of five, two and one lines on
    // input line 1.  That line comes late twice, by 30 to 45 and by 45 to 60
    // cycles, so the trim of its measurement drives M to 0.  Each panel must
    // then count one loss of lock, its outputs fall to 0 between the next
    // lock point and the one after it, and the raster restart on the lock point
    // of crop line 0 of the first frame after the loss, which the
    // scoreboard checks with every pixel after it.
    task stopped_by_trim();
      panel_config_t next [3];
      int            classes [3];
      longint        from;
      longint        done;
      longint        frame;
      longint        start;
      longint        awaited;
      longint        deadline;
      longint        late_from;
      longint        syncs [3];
      longint        underflows [3];
      int            late;
      int            falls;
      longint        fall_cycles [$];
      logic [31:0]   value;
      string         label;
      reshape_stream(STOP_LINE, 8, 6, 240);
      next[0] = lock_panel(8, 1, 4, 5, 16, 8, 0, 200, STOP_RATE, 14, 8);
      next[1] = lock_panel(40, 1, 4, 2, 16, 8, 0, 200, STOP_RATE, 14, 8);
      next[2] = lock_panel(80, 1, 4, 1, 16, 8, 0, 200, STOP_RATE, 14, 8);
      for (int p = 0; p < 3; p++) begin
        expect_legal(next[p], STOP_LINE, "stopped by the trim");
        classes[p] = CLASS_ANY;
        panel_scoreboard[p] = 1'b1;
        panel_lock_required[p] = 1'b0;
        post_falls[p] = 1'b0;
      end
      apply_window(next, classes, from, done);
      wait_frames(3);

      for (int episode = 0; episode < 2; episode++) begin
        late = 30 + 15 * episode + $urandom_range(15);
        label = $sformatf("input line 1 late by %0d cycles", late);
        clear_falls();
        for (int p = 0; p < 3; p++) begin
          syncs[p] = panels[p].syncs;
          underflows[p] = panels[p].underflows();
          post_falls[p] = 1'b1;
        end
        watch_falls = 1'b1;

        // Input line 1 late, the lines after it on time
        while (!(stream.sending && stream.line_index == 0))
          @(posedge vif.clk_core);
        frame = stream.line_frame;
        late_from = vif.cycle;
        @(negedge vif.clk_core);
        stream.base_cycle += late;
        while (!line_start(frame, 1, start))
          @(posedge vif.clk_core);
        @(negedge vif.clk_core);
        stream.base_cycle -= late;

        wait_frames(4);
        wait_mid_frame(3);
        wait_cycles(int'(monitor_delay) + 64);
        watch_falls = 1'b0;
        for (int p = 0; p < 3; p++) begin
          post_falls[p] = 1'b0;
          if (next[p].crop_height >= 3) begin
            void'(lock_cycle(next[p], frame, 1, awaited));
            void'(lock_cycle(next[p], frame, 2, deadline));
          end
          else if (next[p].crop_height == 2) begin
            void'(lock_cycle(next[p], frame, 1, awaited));
            void'(lock_cycle(next[p], frame + 1, 0, deadline));
          end
          else begin
            void'(lock_cycle(next[p], frame + 1, 0, awaited));
            void'(lock_cycle(next[p], frame + 2, 0, deadline));
          end
          marks_of(p, 1'b1, fall_cycles);
          falls = fall_cycles.size();
          $display("panel%0d %s: %0d falls to 0 (first at %0d), loss expected from %0d to %0d, %0d restarts",
                   p, label, falls, (falls > 0) ? fall_cycles[0] : -1, awaited, deadline,
                   panels[p].syncs - syncs[p]);
          if (falls != 1)
            fail($sformatf("panel%0d %s, %0d crop lines: %0d losses of lock at the port, expected 1",
                           p, label, next[p].crop_height, falls));
          else if (fall_cycles[0] < awaited || fall_cycles[0] > deadline + 16)
            fail($sformatf("panel%0d %s: outputs fell at cycle %0d, loss expected from %0d to %0d",
                           p, label, fall_cycles[0], awaited, deadline + 16));
          if (panels[p].syncs != syncs[p] + falls)
            fail($sformatf("panel%0d %s: %0d restarts after %0d losses of lock", p, label,
                           panels[p].syncs - syncs[p], falls));
          if (panels[p].underflows() != underflows[p])
            fail($sformatf("panel%0d %s: %0d underflows", p, label,
                           panels[p].underflows() - underflows[p]));
          read_register(panel_register(p, REG_LOCK_STATUS), value);
          $display("panel%0d %s: LOCK_STATUS %08h", p, label, value);
          if (value[15:8] != episode + 1 || !value[0])
            fail($sformatf("panel%0d %s, %0d crop lines: LOCK_STATUS reads %08h after %0d episodes",
                           p, label, next[p].crop_height, value, episode + 1));
        end
      end
    endtask

    // -----------------------------------------------------------------------
    // Pairs that straddle an input frame start
    // -----------------------------------------------------------------------

    // One status register of a panel read back to back around the lock
    // point of its crop line 0 in the next frame, judged once the scoreboard
    // has measured that line start at the ports
    int           burst_panels [$];
    longint       burst_locks [$];
    status_read_t burst_reads [$][$];

    task lock_point_burst(int p, panel_config_t c, logic [11:0] offset, longint after = 0);
      logic [11:0]  addresses [$];
      status_read_t reads [$];
      longint       frame;
      longint       start;
      while (!(stream.sending && stream.line_index == c.crop_y + c.line_offset &&
               line_start(stream.line_frame, 0, start) && start >= after))
        @(posedge vif.clk_core);
      frame = stream.line_frame;
      while (!line_start(frame, c.crop_y + c.line_offset, start))
        @(posedge vif.clk_core);
      wait_until(start + c.phase - LOCK_LEAD);
      addresses.push_back(panel_register(p, offset));
      status_burst(addresses, LOCK_READS, reads);
      burst_panels.push_back(p);
      burst_locks.push_back(start + c.phase);
      burst_reads.push_back(reads);
    endtask

    // The new error and a locked bit of 1 from 160 ns after the later of the
    // line start and the lock point
    function void judge_lock_bursts(string label);
      int     p;
      int     unmeasured;
      longint lock;
      longint line_begin;
      longint error;
      bit     found;
      string  detail;
      unmeasured = 0;
      foreach (burst_panels[b]) begin
        p = burst_panels[b];
        lock = burst_locks[b];
        found = 1'b0;
        foreach (panels[p].error_history[k])
          if (panels[p].error_history[k].time_cycle - panels[p].error_history[k].value == lock) begin
            found = 1'b1;
            line_begin = panels[p].error_history[k].time_cycle;
            error = panels[p].error_history[k].value;
          end
        detail = $sformatf("panel%0d %s, line start %0d, lock point %0d", p, label, line_begin,
                           lock);
        if (!found)
          unmeasured++;
        else if (burst_reads[b][0].address == panel_register(p, REG_PHASE_ERROR))
          status_after_edge(burst_reads[b], panel_register(p, REG_PHASE_ERROR), 32'h0000ffff,
                            {16'h0, 16'(error)}, ((line_begin > lock) ? line_begin : lock) + 1,
                            "phase error", detail);
        else
          status_after_edge(burst_reads[b], panel_register(p, REG_LOCK_STATUS), 32'h0000ff01,
                            32'h1, ((line_begin > lock) ? line_begin : lock) + 1, "locked bit",
                            detail);
      end
      $display("%s: %0d lock points read around, %0d of them not measured at the ports", label,
               burst_panels.size(), unmeasured);
      if (2 * unmeasured > burst_panels.size())
        fail($sformatf("%s: %0d of %0d lock points read around were not measured", label,
                       unmeasured, burst_panels.size()));
    endfunction

    // The frames of the restart sweep, with half-rate panels of h_total 32
    // whose lock point of crop line 0 lies a few cycles from the next frame
    // start, and rate_m 3,000 ppm away from the input.  Every frame must be
    // measured, each step showing the word of the trim loop, with no loss.
    task straddle_case(string label, longint rate, int phases [3], int frames);
      panel_config_t next [3];
      int            classes [3];
      longint        from;
      longint        done;
      longint        measured [3];
      longint        checked [3];
      for (int p = 0; p < 3; p++) begin
        next[p] = lock_panel(200 + 4 * p, 8, 4, 1, 32, 10, 0, phases[p], rate, 13, 9);
        classes[p] = CLASS_LEGAL;
        expect_legal(next[p], 64, label);
        panel_lock_required[p] = 1'b1;
        panel_scoreboard[p] = 1'b1;
      end
      burst_panels.delete();
      burst_locks.delete();
      burst_reads.delete();
      apply_window(next, classes, from, done);

      // The restart sets the locked bit, unless it waits for the next frame
      lock_point_burst(0, next[0], REG_LOCK_STATUS, from);
      wait_frames(2);
      wait_cycles(int'(monitor_delay) + 64);
      for (int p = 0; p < 3; p++) begin
        measured[p] = panels[p].measured;
        checked[p] = panels[p].trim_words_checked;
      end
      for (int k = 0; k < frames; k++)
        lock_point_burst(k % 3, next[k % 3], REG_PHASE_ERROR);
      wait_mid_frame(3);
      check_all_status(label);
      wait_cycles(int'(monitor_delay) + 64);
      judge_lock_bursts(label);
      for (int p = 0; p < 3; p++) begin
        $display("panel%0d %s, phase %0d: %0d line starts measured, %0d trim words checked in %0d frames",
                 p, label, phases[p], panels[p].measured - measured[p],
                 panels[p].trim_words_checked - checked[p], frames);
        if (panels[p].measured - measured[p] < frames - 1 ||
            panels[p].trim_words_checked - checked[p] < frames - 1)
          fail($sformatf("panel%0d %s: %0d trim steps checked in %0d frames", p, label,
                         panels[p].trim_words_checked - checked[p], frames));
      end
    endtask

    // -----------------------------------------------------------------------
    // Runs
    // -----------------------------------------------------------------------

    task test_restart();
      int positions [3];
      boot();
      monitor_delay = 400;
      fork
        watch_outputs();
      join_none
      ready_mode = READY_STRICT;
      positions = '{0, 12, 28};
      idle_lock_line(7, positions);
      positions = '{4, 16, 24};
      idle_lock_line(8, positions);
      early_restart_sweep(1'b0, $urandom_range(EARLY_STEP - 1), EARLY_STEP);
      early_restart_sweep(1'b1, $urandom_range(EARLY_STEP - 1), EARLY_STEP);
      stop_stream_at_frame_end();
    endtask

    task test_rate_word();
      boot();
      monitor_delay = 400;
      fork
        watch_outputs();
      join_none
      ready_mode = READY_STRICT;
      word_handover(12);
      ready_mode = READY_BOUNDED;
      stopped_at_zero();
      stopped_by_trim();
      stop_stream_at_frame_end();
      report_status_edges();
    endtask

    task test_straddle();
      int phases [3];
      boot();
      monitor_delay = 400;
      ready_mode = READY_STRICT;
      reshape_stream(64, 10, 9, 240);
      phases = '{129, 130, 131};
      straddle_case("panel 3,000 ppm fast", 64'd8413774, phases, 12);
      phases = '{127, 126, 125};
      straddle_case("panel 3,000 ppm slow", 64'd8363442, phases, 12);
      stop_stream_at_frame_end();
      report_status_edges();
    endtask

    // =======================================================================
    // Register port
    // =======================================================================

    logic [31:0] shadow [1024];

    function bit table_flag(int index, int flag);
      return (register_table[index][95:64] & flag) != 0;
    endfunction

    function logic [31:0] table_reset(int index);
      return register_table[index][63:32];
    endfunction

    function logic [31:0] table_mask(int index);
      return register_table[index][31:0];
    endfunction

    // Expected response of a transfer, and the register file after it
    function bit model_transfer(ahb_transfer_t t, output bit check_data,
                                          output logic [31:0] data);
      int index;
      index = int'(t.address[11:2]);
      check_data = 1'b0;
      data = 0;
      if (!t.select || t.trans[1] == 1'b0)
        return 1'b0;
      if (t.size != 3'd2 || t.address[1:0] != 0 || !table_flag(index, FLAG_MAPPED))
        return 1'b1;
      if (t.write) begin
        if (table_flag(index, FLAG_RW) && !table_flag(index, FLAG_APPLY))
          shadow[index] = t.wdata & table_mask(index);
      end
      else if (table_flag(index, FLAG_RW) && !table_flag(index, FLAG_APPLY)) begin
        check_data = 1'b1;
        data = shadow[index];
      end
      else if (!table_flag(index, FLAG_CORE) && !table_flag(index, FLAG_APPLY)) begin
        check_data = 1'b1;
        data = table_reset(index);
      end
      return 1'b0;
    endfunction

    // A mapped word read waits exactly once, every other transfer never
    task run_and_check(string label);
      bit          error;
      bit          check_data;
      logic [31:0] data;
      int          waits;
      ahb.run();
      foreach (ahb.transfers[j]) begin
        error = model_transfer(ahb.transfers[j], check_data, data);
        waits = (!error && ahb.transfers[j].select && ahb.transfers[j].trans[1] &&
                 !ahb.transfers[j].write) ? 1 : 0;
        if (!ahb.transfers[j].select && ahb.transfers[j].trans[1])
          waits = ahb.transfers[j].stall;
        if (ahb.transfers[j].error != error)
          fail($sformatf("%s: %s of 0x%03h size %0d trans %0d sel %0d answered %s", label,
                         ahb.transfers[j].write ? "write" : "read", ahb.transfers[j].address,
                         ahb.transfers[j].size, ahb.transfers[j].trans,
                         ahb.transfers[j].select, ahb.transfers[j].error ? "ERROR" : "OKAY"));
        if (ahb.transfers[j].waits != waits)
          fail($sformatf("%s: %s of 0x%03h size %0d trans %0d sel %0d took %0d wait states, expected %0d",
                         label, ahb.transfers[j].write ? "write" : "read",
                         ahb.transfers[j].address, ahb.transfers[j].size, ahb.transfers[j].trans,
                         ahb.transfers[j].select, ahb.transfers[j].waits, waits));
        if (check_data && ahb.transfers[j].rdata !== data)
          fail($sformatf("%s: read of 0x%03h gave %08h, expected %08h", label,
                         ahb.transfers[j].address, ahb.transfers[j].rdata, data));
      end
    endtask

    function void shadow_reset();
      for (int j = 0; j < 1024; j++)
        shadow[j] = table_reset(j);
    endfunction

    task check_reset_values(string label);
      logic [31:0] value;
      bit          error;
      for (int j = 0; j < 1024; j++) begin
        ahb.read(12'(4 * j), value, error);
        if (error != !table_flag(j, FLAG_MAPPED))
          fail($sformatf("%s: read of 0x%03h answered %s", label, 4 * j, error ? "ERROR" : "OKAY"));
        if (table_flag(j, FLAG_MAPPED) && value !== table_reset(j) && !table_flag(j, FLAG_APPLY))
          fail($sformatf("%s: 0x%03h reads %08h, reset value %08h", label, 4 * j, value,
                         table_reset(j)));
      end
    endtask

    function logic [11:0] random_mapped_rw();
      int index;
      index = $urandom_range(1023);
      while (!table_flag(index, FLAG_RW) || table_flag(index, FLAG_APPLY))
        index = $urandom_range(1023);
      return 12'(4 * index);
    endfunction

    function logic [11:0] random_unmapped();
      int index;
      index = $urandom_range(1023);
      while (table_flag(index, FLAG_MAPPED))
        index = $urandom_range(1023);
      return 12'(4 * index);
    endfunction

    // Write to the second slave, with HWDATA at all ones through its wait
    // states
    function void push_other(int stall);
      ahb.push(1'b1, 12'($urandom), 32'hFFFF_FFFF, 3'd2, 2'b10, 1'b0);
      ahb.transfers[ahb.transfers.size() - 1].stall = stall;
    endfunction

    function void check_no_apply(string label);
      foreach (ahb.transfers[j])
        if (!ahb.transfers[j].write && ahb.transfers[j].select &&
            ahb.transfers[j].address == REG_APPLY && ahb.transfers[j].rdata != 0)
          fail($sformatf("%s: APPLY reads %08h with no apply written", label,
                         ahb.transfers[j].rdata));
    endfunction

    // A transfer is accepted only at an edge with HSEL, HTRANS[1] and HREADY
    // at 1. The second slave holds HREADY low for one to three cycles ahead
    // of a write, a read and an unmapped transfer, and ahead of a write of 0
    // to APPLY while its own HWDATA[0] is 1.
    task behind_other_slave();
      logic [11:0] address;
      ahb.clear();
      for (int k = 0; k < 6; k++) begin
        int stall;
        stall = k % 3 + 1;
        address = random_mapped_rw();
        push_other(stall);
        ahb.push(1'b1, address, $urandom);
        push_other(stall);
        ahb.push(1'b0, address, 0);
        push_other(stall);
        ahb.push(1'b0, random_mapped_rw(), 0);
        push_other(stall);
        ahb.push(1'b1, random_unmapped(), $urandom);
        push_other(stall);
        ahb.push(1'b0, random_unmapped(), 0);
        push_other(stall);
        ahb.push(1'b1, REG_APPLY, 32'h0);
        push_other(stall);
        ahb.push(1'b0, REG_APPLY, 0);
        ahb.push(1'b0, address, 0);
      end
      run_and_check("behind wait states of another slave");
      check_no_apply("behind wait states of another slave");
    endtask

    // An IDLE in the address phase that overlaps this block's wait state (a
    // read's, or the first cycle of an ERROR) changes to NONSEQ, either
    // before the edge that ends the wait state or in the cycle after it.
    // The data phase before each such write carries HWDATA[0] at 1.
    task idle_to_nonseq();
      logic [11:0] address;
      ahb.clear();
      for (int late = 1; late <= 2; late++)
        for (int k = 0; k < 3; k++) begin
          address = random_mapped_rw();
          ahb.push(1'b0, random_mapped_rw(), 0);
          ahb.transfers[ahb.transfers.size() - 1].filler_set = 1'b1;
          ahb.transfers[ahb.transfers.size() - 1].filler = 32'hFFFF_FFFF;
          ahb.push(1'b1, address, $urandom);
          ahb.transfers[ahb.transfers.size() - 1].late = late;
          ahb.push(1'b0, address, 0);
          ahb.push(1'b0, random_mapped_rw(), 0);
          ahb.transfers[ahb.transfers.size() - 1].late = late;
          ahb.push(1'b1, random_unmapped(), 32'hFFFF_FFFF);
          ahb.push(1'b0, random_unmapped(), 0);
          ahb.transfers[ahb.transfers.size() - 1].late = late;
          ahb.push(1'b1, random_unmapped(), 32'hFFFF_FFFF);
          ahb.push(1'b1, REG_APPLY, 32'h0);
          ahb.transfers[ahb.transfers.size() - 1].late = late;
          ahb.push(1'b0, REG_APPLY, 0);
          ahb.transfers[ahb.transfers.size() - 1].filler_set = 1'b1;
          ahb.transfers[ahb.transfers.size() - 1].filler = 32'hFFFF_FFFF;
          ahb.push(1'b1, REG_APPLY, 32'h0);
          ahb.transfers[ahb.transfers.size() - 1].late = late;
          ahb.push(1'b0, REG_APPLY, 0);
        end
      run_and_check("IDLE changed to NONSEQ in a wait state");
      check_no_apply("IDLE changed to NONSEQ in a wait state");
    endtask

    // APPLY[2:0] in the read right behind an APPLY write: 001 for the first
    // apply after both resets, 101 with no handover running, 111 behind an
    // apply still being handed over, and 101 behind two or three APPLY
    // writes in consecutive cycles
    task apply_read_behind_write();
      logic [31:0] value;
      ahb.clear();
      ahb.push(1'b1, REG_APPLY, 32'h1);
      ahb.push(1'b0, REG_APPLY, 0);
      ahb.run();
      if (ahb.transfers[1].rdata != 32'h1)
        fail($sformatf("APPLY reads %08h in the read right after the first apply, expected 00000001",
                       ahb.transfers[1].rdata));
      held_valid = 1'b1;
      value = 32'h3;
      for (int k = 0; k < 100 && value[1:0] != 0; k++)
        read_register(REG_APPLY, value);
      if (value != 32'h4)
        fail($sformatf("APPLY reads %08h after the apply, expected 00000004", value));

      ahb.clear();
      ahb.push(1'b1, REG_APPLY, 32'h1);
      ahb.push(1'b0, REG_APPLY, 0);
      ahb.push(1'b1, REG_APPLY, 32'h1);
      ahb.push(1'b0, REG_APPLY, 0);
      ahb.run();
      if (ahb.transfers[1].rdata != 32'h5 || ahb.transfers[3].rdata != 32'h7)
        fail($sformatf("APPLY reads %08h and %08h right after an apply with none running and one behind it, expected 00000005 and 00000007",
                       ahb.transfers[1].rdata, ahb.transfers[3].rdata));
      value = 32'h3;
      for (int k = 0; k < 100 && value[1:0] != 0; k++)
        read_register(REG_APPLY, value);

      for (int count = 2; count <= 3; count++) begin
        ahb.clear();
        repeat (count)
          ahb.push(1'b1, REG_APPLY, 32'h1);
        ahb.push(1'b0, REG_APPLY, 0);
        ahb.run();
        if (ahb.transfers[count].rdata != 32'h5)
          fail($sformatf("APPLY reads %08h right after %0d APPLY writes in consecutive cycles, expected 00000005",
                         ahb.transfers[count].rdata, count));
        value = 32'h3;
        for (int k = 0; k < 100 && value[1:0] != 0; k++)
          read_register(REG_APPLY, value);
        if (value != 32'h4)
          fail($sformatf("APPLY reads %08h after %0d applies, expected 00000004", value, count));
      end
    endtask

    task test_regs();
      logic [31:0] value;
      logic [31:0] status;
      logic [11:0] address;
      bit          error;
      load_case("regs");
      set_monitor_delay();
      boot();
      shadow_reset();

      // Reset values and responses of the whole window
      check_reset_values("after both resets");

      // Each RW register: ones, zeros, random, each read right after its write
      ahb.clear();
      for (int j = 0; j < 1024; j++)
        if (table_flag(j, FLAG_RW) && !table_flag(j, FLAG_APPLY)) begin
          ahb.push(1'b1, 12'(4 * j), 32'hFFFF_FFFF);
          ahb.push(1'b0, 12'(4 * j), 0);
          ahb.push(1'b1, 12'(4 * j), 32'h0);
          ahb.push(1'b0, 12'(4 * j), 0);
          ahb.push(1'b1, 12'(4 * j), $urandom);
          ahb.push(1'b0, 12'(4 * j), 0);
        end
      run_and_check("read after write");

      // Writes to RO registers are ignored
      ahb.clear();
      for (int j = 0; j < 1024; j++)
        if (table_flag(j, FLAG_MAPPED) && !table_flag(j, FLAG_RW)) begin
          ahb.push(1'b1, 12'(4 * j), $urandom);
          ahb.push(1'b0, 12'(4 * j), 0);
        end
      run_and_check("write of RO registers");

      // Unmapped addresses, other sizes and unaligned addresses
      ahb.clear();
      for (int j = 0; j < 1024; j++)
        if (!table_flag(j, FLAG_MAPPED))
          ahb.push(1'b1, 12'(4 * j), $urandom);
      for (int j = 0; j < 1024; j++)
        if (table_flag(j, FLAG_RW) && !table_flag(j, FLAG_APPLY)) begin
          ahb.push(1'b1, 12'(4 * j), $urandom, 3'($urandom_range(1)));
          ahb.push(1'b1, 12'(4 * j), $urandom, 3'($urandom_range(7, 3)));
          ahb.push(1'b1, 12'(4 * j + $urandom_range(3, 1)), $urandom);
          ahb.push(1'b0, 12'(4 * j + $urandom_range(3, 1)), 0);
          ahb.push(1'b0, 12'(4 * j), 0, 3'($urandom_range(1)));
        end
      run_and_check("error responses");
      ahb.clear();
      for (int j = 0; j < 1024; j++)
        if (table_flag(j, FLAG_MAPPED))
          ahb.push(1'b0, 12'(4 * j), 0);
      run_and_check("registers after error responses");

      // IDLE, BUSY and unselected transfers take no action
      ahb.clear();
      for (int k = 0; k < 64; k++) begin
        address = random_mapped_rw();
        ahb.push(1'b1, address, $urandom, 3'd2, 2'($urandom_range(1)));
        ahb.push(1'b1, address, $urandom, 3'd2, 2'b10, 1'b0);
        ahb.push(1'b0, address, 0);
      end
      run_and_check("IDLE, BUSY and HSEL low");

      // Nor do they at APPLY, with HWDATA[0] at 1 in the cycle after them
      ahb.clear();
      for (int k = 0; k < 8; k++) begin
        ahb.push(1'b1, REG_APPLY, 32'h1, 3'd2, 2'(k % 2));
        ahb.push(1'b1, REG_APPLY, 32'h1, 3'd2, 2'b10, 1'b0);
        ahb.push(1'b1, REG_APPLY, 32'h1, 3'd2, 2'b11, 1'b0);
        ahb.push(1'b0, REG_APPLY, 0);
      end
      run_and_check("IDLE, BUSY and HSEL low at APPLY");
      foreach (ahb.transfers[j])
        if (!ahb.transfers[j].write && ahb.transfers[j].rdata != 0)
          fail($sformatf("APPLY reads %08h after an IDLE, BUSY or unselected write of 1",
                         ahb.transfers[j].rdata));
      repeat (4) begin
        read_register(REG_APPLY, value);
        if (value != 0)
          fail($sformatf("APPLY reads %08h after IDLE, BUSY and unselected writes of 1", value));
      end

      // Random pipelined traffic against the model
      ahb.clear();
      for (int k = 0; k < 600; k++) begin
        int kind;
        kind = $urandom_range(9);
        case (kind)
          0, 1, 2: ahb.push(1'b1, random_mapped_rw(), $urandom);
          3, 4, 5: ahb.push(1'b0, random_mapped_rw(), 0);
          6: ahb.push(1'b0, 12'($urandom), 0);
          7: ahb.push(1'($urandom), 12'($urandom), $urandom, 3'($urandom), 2'($urandom));
          default: begin
            address = random_mapped_rw();
            ahb.push(1'b1, address, $urandom);
            ahb.push(1'b0, address, 0);
          end
        endcase
        if (ahb.transfers[ahb.transfers.size() - 1].address == REG_APPLY &&
            ahb.transfers[ahb.transfers.size() - 1].write)
          ahb.transfers[ahb.transfers.size() - 1].wdata[0] = 1'b0;
      end
      run_and_check("random traffic");

      // Acceptance at HREADY
      idle_to_nonseq();
      behind_other_slave();
      repeat (4) begin
        read_register(REG_APPLY, value);
        if (value != 0)
          fail($sformatf("APPLY reads %08h after transfers held by HREADY", value));
      end

      // Transfers while HRESETn is low are not accepted; the first transfer
      // after its release is served
      test_bus_reset_access("register run");

      // Register port keeps serving while the core is in reset
      wait_ns(0.3 + $urandom_range(7));
      core_reset_begins();
      check_apply_in_core_reset("rst_core_n before any apply");
      wait_ns(40 + $urandom_range(20));
      read_register(REG_ID, value);
      if (value != ID_VALUE)
        fail($sformatf("ID reads %08h while rst_core_n is low", value));
      address = random_mapped_rw();
      ahb.clear();
      ahb.push(1'b1, address, $urandom);
      ahb.push(1'b0, address, 0);
      run_and_check("access while rst_core_n is low");
      repeat (20) @(posedge vif.HCLK);
      read_register(REG_STATUS, status);
      if (status[0])
        fail("STATUS shows the core active while rst_core_n is low");
      release_core();
      core_reload(1'b0);

      // APPLY: in flight right after the write, held copy valid once done
      for (int p = 0; p < 3; p++) begin
        write_panel(p, '{default: 0});
        for (int j = 0; j < 11; j++)
          shadow[(12'h100 + 64 * p + 4 * j) >> 2] = 0;
      end
      ahb.clear();
      ahb.push(1'b1, REG_APPLY, 32'h0);
      ahb.push(1'b0, REG_APPLY, 0);
      ahb.run();
      if (ahb.transfers[1].rdata[1:0] != 0)
        fail($sformatf("APPLY reads %08h after a write of 0", ahb.transfers[1].rdata));
      apply_read_behind_write();
      expect_settings(staged, vif.cycle, vif.cycle, 1'b0);

      // Held copy survives HRESETn alone, not both resets
      pulse_resets(1'b0, 1'b1, 40.0 + $urandom_range(10));
      read_register(REG_APPLY, value);
      if (value != 32'h4)
        fail($sformatf("APPLY reads %08h after HRESETn alone, expected 00000004", value));
      pulse_resets(1'b1, 1'b1, 40.0 + $urandom_range(10));
      shadow_reset();
      core_reload(1'b0);
      read_register(REG_APPLY, value);
      if (value != 32'h0)
        fail($sformatf("APPLY reads %08h after both resets", value));

      // Core fields with a running core: FREQ_WORD and counters follow the
      // panels, and writes to them are ignored
      apply_phase(0);
      start_stream(0, 32);
      wait_frames(3);
      wait_mid_frame(2);
      check_all_status("register run");
      for (int p = 0; p < 3; p++)
        ahb.write_ok(panel_register(p, REG_FREQ_WORD), $urandom);
      for (int p = 0; p < 3; p++)
        ahb.write_ok(panel_register(p, REG_ERRORS), 32'h0);
      check_all_status("after writes to RO registers");
      read_register(REG_STATUS, status);
      if (!status[0] || status[9:8] != 0)
        fail($sformatf("STATUS reads %08h with a running core", status));
      stop_stream_at_frame_end();

      // Status path of an overrun, on a stream of its own
      while (stream.sending)
        @(posedge vif.clk_core);
      overrun_status_path();
    endtask

    // HRESETn alone during transfers, then an access in its first cycle after
    task test_bus_reset_access(string label);
      logic [11:0] address;
      logic [31:0] value;

      // Transfers during the reset are answered OKAY at once and do nothing
      address = random_mapped_rw();
      ahb.write_ok(address, 32'h5A5A_5A5A);
      fork
        begin
          ahb.clear();
          for (int k = 0; k < 12; k++) begin
            ahb.push(1'b1, address, $urandom);
            ahb.push(1'b0, REG_ID, 0);
          end
          ahb.run();
        end
        begin
          repeat (3) @(posedge vif.HCLK);
          wait_ns($urandom_range(9) + 0.5);
          vif.HRESETn = 1'b0;
          wait_ns(40.0 + $urandom_range(10));
        end
      join
      // A read may have taken its wait state before the reset cut it
      foreach (ahb.transfers[k]) begin
        if (ahb.transfers[k].in_reset &&
            (ahb.transfers[k].error || ahb.transfers[k].waits > (ahb.transfers[k].write ? 0 : 1)))
          fail($sformatf("%s: transfer during HRESETn not answered OKAY at once", label));
        if (ahb.transfers[k].in_reset && !ahb.transfers[k].write && ahb.transfers[k].rdata != 0)
          fail($sformatf("%s: read ended during HRESETn with HRDATA %08h", label,
                         ahb.transfers[k].rdata));
      end

      // Release on an HCLK edge with a write, a read and a read of ID in the
      // address phases of the first cycles after it
      @(posedge vif.HCLK);
      #0.2;
      vif.HRESETn = 1'b1;
      for (int p = 0; p < 3; p++)
        staged[p] = '{default: 0};
      shadow_reset();
      ahb.clear();
      ahb.push(1'b0, address, 0);
      ahb.push(1'b1, address, 32'hA5A5_A5A5);
      ahb.push(1'b0, address, 0);
      ahb.push(1'b0, REG_ID, 0);
      ahb.run(1'b1);
      if (ahb.transfers[0].rdata != 0)
        fail($sformatf("%s: 0x%03h reads %08h in the first cycle after HRESETn", label, address,
                       ahb.transfers[0].rdata));
      if (ahb.transfers[2].rdata != (32'hA5A5_A5A5 & table_mask(int'(address[11:2]))))
        fail($sformatf("%s: write in the first cycles after HRESETn lost (%08h)", label,
                       ahb.transfers[2].rdata));
      if (ahb.transfers[3].rdata != ID_VALUE)
        fail($sformatf("%s: ID reads %08h after HRESETn", label, ahb.transfers[3].rdata));
      foreach (ahb.transfers[k])
        if (ahb.transfers[k].error)
          fail($sformatf("%s: ERROR in the first cycles after HRESETn", label));
      ahb.write_ok(address, 32'h0);
      shadow[address[11:2]] = 0;
    endtask

    // =======================================================================
    // Status path of an overrun
    // =======================================================================

    // A read of ERRORS accepted 16 HCLK periods or more after the input
    // transfer that overran returns the new count (interface, section 6.3)
    localparam real STATUS_BOUND_HCLK = 16.0;
    localparam int  STATUS_FRAMES     = 8;
    localparam int  STATUS_READS      = 64;
    localparam int  STATUS_LEAD       = 24;

    bit  edges_recorded = 1'b0;
    real core_edge_ns [longint];
    real hclk_edge_ns [$];

    task record_edges();
      fork
        forever begin
          @(posedge vif.clk_core);
          #0.1;
          if (edges_recorded)
            core_edge_ns[vif.cycle] = $realtime - 0.1;
        end
        forever begin
          @(posedge vif.HCLK);
          if (edges_recorded)
            hclk_edge_ns.push_back($realtime);
        end
      join_none
    endtask

    // Panel 0 lags its crop by more than two input lines, so word 0 of crop
    // line 2 is refused in every frame and counts one overrun.  ERRORS is
    // read back to back around each refusal, one read every two HCLK cycles.
    task overrun_status_path();
      longint      count;
      real         lowest;
      real         highest;
      logic [31:0] errors;
      apply_phase(1);
      apply_phase(2);
      panel_lock_required[0] = 1'b1;
      record_transfers = 1'b1;
      record_edges();
      start_stream(2, 32);
      ready_mode = READY_STRICT;

      // The apply that enables the panel clears its counters
      count = 0;
      lowest = 1.0e9;
      highest = -1.0e9;
      for (int f = 0; f < STATUS_FRAMES; f++)
        overrun_window(f, count, lowest, highest);
      $display("overrun status path: %0d refusals, first read with the new count accepted %0.2f to %0.2f HCLK cycles after the transfer, bound %0.1f",
               STATUS_FRAMES, lowest, highest, STATUS_BOUND_HCLK);

      wait_mid_frame(1);
      check_all_status("overrun status path");

      // An apply that keeps the panel enabled must leave its counts, which
      // the bus monitor checks at the read
      apply_settings(applied, panel_class);
      repeat (2 * int'(STATUS_BOUND_HCLK)) @(posedge vif.HCLK);
      read_register(panel_register(0, REG_ERRORS), errors);
      $display("overrun status path: ERRORS %08h after an apply that keeps panel 0 enabled", errors);
      stop_stream_at_frame_end();
      record_transfers = 1'b0;
      ready_mode = READY_FREE;
    endtask

    // The refusal is the clk_core edge after the refused word's transfer, at
    // which the write-behind check acts on it in W1, and the count rises one
    // cycle later (specification, sections 3.1 and 4.2).  The bound counts
    // from the clk_core edge of the input transfer to the HCLK edge that
    // accepts a read, the edge before its wait state.
    task overrun_window(int f, inout longint count, inout real lowest, inout real highest);
      panel_config_t c;
      longint        key;
      longint        planned;
      longint        transfer;
      longint        count_before;
      longint        count_after;
      int            word;
      int            first_new;
      real           shown_ns [STATUS_READS];
      real           accepted_ns [STATUS_READS];
      real           transfer_ns;
      real           refusal_ns;
      real           hclk_ns;
      real           core_ns;
      real           latency;
      c = applied[0];
      word = c.crop_x / 4;
      key = line_key(stream.frame_base + f, c.crop_y + 2);
      planned = stream.scheduled(longint'(f) * stream.frame_lines + c.crop_y + 2) + 1 +
                longint'(stream.pitch) * word;

      // Back-to-back reads from STATUS_LEAD core cycles before the refusal
      wait_until(planned - STATUS_LEAD);
      core_edge_ns.delete();
      hclk_edge_ns.delete();
      edges_recorded = 1'b1;
      ahb.clear();
      for (int j = 0; j < STATUS_READS; j++)
        ahb.push(1'b0, panel_register(0, REG_ERRORS), 0);
      ahb.run();
      wait_cycles(1);
      edges_recorded = 1'b0;

      if (!transfer_edges.exists(key) || transfer_edges[key].size() <= word) begin
        fail($sformatf("overrun %0d: word %0d of input line %0d not transferred", f, word,
                       c.crop_y + 2));
        return;
      end
      transfer = transfer_edges[key][word];
      if (!core_edge_ns.exists(transfer + 2)) begin
        fail($sformatf("overrun %0d: refusal at edge %0d outside the reads", f, transfer + 1));
        return;
      end
      if (!core_edge_ns.exists(transfer)) begin
        fail($sformatf("overrun %0d: transfer at edge %0d outside the reads", f, transfer));
        return;
      end
      transfer_ns = core_edge_ns[transfer];
      refusal_ns = core_edge_ns[transfer + 1];
      core_ns = core_edge_ns[transfer + 2] - refusal_ns;
      hclk_ns = (hclk_edge_ns[hclk_edge_ns.size() - 1] - hclk_edge_ns[0]) /
                real'(hclk_edge_ns.size() - 1);
      foreach (ahb.transfers[j]) begin
        shown_ns[j] = -1.0;
        accepted_ns[j] = -1.0;
        foreach (hclk_edge_ns[e])
          if (hclk_edge_ns[e] < ahb.transfers[j].done_ns) begin
            accepted_ns[j] = shown_ns[j];
            shown_ns[j] = hclk_edge_ns[e];
          end
        if (ahb.transfers[j].error || ahb.transfers[j].waits != 1)
          fail($sformatf("overrun %0d: read %0d of ERRORS answered ERROR or took %0d wait states",
                         f, j, ahb.transfers[j].waits));
      end
      if (shown_ns[0] < 0.0 || shown_ns[0] > refusal_ns - 2.0 * hclk_ns) begin
        fail($sformatf("overrun %0d: reads of ERRORS began after the refusal", f));
        return;
      end

      // The count rises by one, once, and not before its refusal
      count_before = longint'(ahb.transfers[0].rdata[31:16]);
      if (count_before != count)
        fail($sformatf("overrun %0d: count %0d before the refusal, %0d expected", f, count_before,
                       count));
      first_new = -1;
      foreach (ahb.transfers[j])
        if (first_new < 0 && longint'(ahb.transfers[j].rdata[31:16]) != count_before)
          first_new = j;
      if (first_new < 0) begin
        fail($sformatf("overrun %0d: count still %0d %0.1f HCLK cycles after the refusal", f,
                       count_before, (shown_ns[STATUS_READS - 1] - refusal_ns) / hclk_ns));
        return;
      end
      count_after = longint'(ahb.transfers[first_new].rdata[31:16]);
      if (count_after != count_before + 1)
        fail($sformatf("overrun %0d: count rose from %0d to %0d", f, count_before, count_after));
      for (int j = first_new + 1; j < STATUS_READS; j++)
        if (longint'(ahb.transfers[j].rdata[31:16]) != count_after)
          fail($sformatf("overrun %0d: count %0d in read %0d, after %0d in read %0d", f,
                         ahb.transfers[j].rdata[31:16], j, count_after, first_new));
      if (shown_ns[first_new] <= refusal_ns)
        fail($sformatf("overrun %0d: count %0d on HRDATA before its refusal", f, count_after));
      count = count_after;

      latency = (accepted_ns[first_new] - transfer_ns) / hclk_ns;
      $display("overrun %0d: word %0d of input line %0d at edge %0d (planned %0d), count %0d to %0d in the read accepted %0.2f HCLK cycles after the transfer (HRDATA %0.2f after the refusal), clk_core %0.3f ns, HCLK %0.3f ns",
               f, word, c.crop_y + 2, transfer, planned, count_before, count_after, latency,
               (shown_ns[first_new] - refusal_ns) / hclk_ns, core_ns, hclk_ns);
      if (first_new > 0 &&
          accepted_ns[first_new - 1] - transfer_ns >= STATUS_BOUND_HCLK * hclk_ns)
        fail($sformatf("overrun %0d: read accepted %0.2f HCLK cycles after the transfer returns the old count, bound %0.1f",
                       f, (accepted_ns[first_new - 1] - transfer_ns) / hclk_ns, STATUS_BOUND_HCLK));
      if (latency < lowest)
        lowest = latency;
      if (latency > highest)
        highest = latency;
    endtask

    // =======================================================================
    // Resets in traffic
    // =======================================================================

    task check_rw_cleared(string label);
      logic [31:0] value;
      for (int p = 0; p < 3; p++)
        for (int j = 0; j < 11; j++) begin
          read_register(panel_register(p, 12'(4 * j)), value);
          if (value != 0)
            fail($sformatf("%s: panel %0d register 0x%02h reads %08h", label, p, 4 * j, value));
        end
    endtask

    task core_reset_in_traffic(string label);
      logic [31:0] value;
      logic [31:0] errors;
      logic [11:0] address;

      // Mid-line, so that a word is offered in the first cycle after release
      while (!(stream.sending && stream.word > 4 && stream.word < 60))
        @(posedge vif.clk_core);
      wait_ns($urandom_range(7) + 0.3);
      core_reset_begins();
      check_apply_in_core_reset(label);
      read_register(REG_ID, value);
      if (value != ID_VALUE)
        fail($sformatf("%s: ID reads %08h while rst_core_n is low", label, value));
      read_register(panel_register(0, REG_FREQ_WORD), value);
      if (value != 0)
        fail($sformatf("%s: FREQ_WORD of panel 0 reads %08h while rst_core_n is low", label, value));
      address = panel_register(1, 12'h24);
      ahb.write_ok(address, 32'h0012_3456);
      read_register(address, value);
      if (value != 32'h0012_3456)
        fail($sformatf("%s: RATE reads %08h while rst_core_n is low", label, value));
      ahb.write_ok(address, 32'(staged[1].rate_m));
      #40;
      release_core();
      wait_cycles(2);
      if (!vif.in_valid)
        fail($sformatf("%s: no word offered after rst_core_n", label));
      core_reload(held_valid);
      for (int p = 0; p < 3; p++) begin
        read_register(panel_register(p, REG_ERRORS), errors);
        if (errors != 0 && panel_class[p] != CLASS_UNDERFLOW)
          fail($sformatf("%s: panel %0d ERRORS %08h after rst_core_n", label, p, errors));
      end
    endtask

    task test_resets();
      load_case("resets");
      set_monitor_delay();
      boot();

      // No apply yet: rst_core_n alone leaves every panel disabled
      for (int p = 0; p < 3; p++)
        write_panel(p, case_config(0, p));
      pulse_resets(1'b1, 1'b0, 40.0 + $urandom_range(10), 1'b1);
      core_reload(1'b0);
      wait_cycles(600);

      // One apply, traffic, HRESETn alone: the core runs on
      apply_phase(0);
      start_stream(0, 32);
      wait_frames(3);
      wait_mid_frame(2);
      test_bus_reset_access("HRESETn after one apply");
      check_rw_cleared("HRESETn after one apply");
      wait_frames(1);
      check_all_status("after HRESETn alone");

      // rst_core_n alone: the core reloads the held copy
      core_reset_in_traffic("rst_core_n after HRESETn");
      wait_frames(3);
      wait_mid_frame(3);
      check_all_status("after rst_core_n alone");

      // A second apply, then both single resets again
      apply_phase(1);
      wait_frames(2);
      wait_mid_frame(1);
      test_bus_reset_access("HRESETn after two applies");
      check_rw_cleared("HRESETn after two applies");
      core_reset_in_traffic("rst_core_n after two applies");
      wait_frames(3);
      wait_mid_frame(3);
      check_all_status("after rst_core_n, second set");

      // Both together for exactly the minimum of 40 ns, from 0.2 ns after
      // an HCLK edge to 0.2 ns after the fourth edge that follows:
      // everything returns to reset
      @(posedge vif.HCLK);
      #0.187;
      pulse_resets(1'b1, 1'b1, 40.0, 1'b0, 1'b1);
      core_reload(1'b0);
      wait_cycles(16);
      check_rw_cleared("both resets");
      wait_frames(1);
      stop_stream_at_frame_end();
    endtask

    // =======================================================================
    // Resets at minimum length in each cycle of an apply
    // =======================================================================

    function panel_config_t with_tag(panel_config_t c, int tag);
      c.rate_m = longint'(32'h0020_0000 + 32'(tag) * 32'h0004_0000);
      c.crop_x = c.crop_x + tag;
      c.kp_shift = 0;
      c.ki_shift = 0;
      return c;
    endfunction

    // Tag of the settings the core holds, from the words on the ports
    function int core_tag(int p);
      longint word;
      word = longint'(vif.panel_freq_word[p]);
      for (int tag = 0; tag < 48; tag++)
        if (word > longint'(32'h0020_0000 + 32'(tag) * 32'h0004_0000) - 64'h2_0000 &&
            word < longint'(32'h0020_0000 + 32'(tag) * 32'h0004_0000) + 64'h2_0000)
          return tag;
      return (word == 0) ? -1 : -2;
    endfunction

    task stage_tags(int base_phase, int tags [3]);
      for (int p = 0; p < 3; p++)
        write_panel(p, with_tag(case_config(base_phase, p), tags[p]));
    endtask

    task settle_and_tags(output int tags [3]);
      logic [31:0] value;
      value = 32'h3;
      for (int k = 0; k < 100 && value[1:0] != 0; k++)
        read_register(REG_APPLY, value);
      if (value[1:0] != 0)
        fail($sformatf("apply stuck after a reset: APPLY reads %08h", value));
      wait_cycles(40);
      for (int p = 0; p < 3; p++)
        tags[p] = core_tag(p);
    endtask

    task test_reset_sweep();
      int          old_tags [3];
      int          new_tags [3];
      int          seen [3];
      int          fresh [3];
      logic [31:0] value;
      real         hold;
      bit          error;
      load_case("reset_sweep");
      set_monitor_delay();
      boot();
      for (int p = 0; p < 3; p++)
        panel_scoreboard[p] = 1'b0;
      start_stream(0, 32);

      for (int kind = 0; kind < 3; kind++)
        for (int k = 0; k < 18; k++) begin
          // Random start state: settings X applied, settings Y staged
          for (int p = 0; p < 3; p++) begin
            old_tags[p] = $urandom_range(7) * 3 + p;
            new_tags[p] = (old_tags[p] + 3 * $urandom_range(7, 1)) % 24 + 24;
          end
          stage_tags($urandom_range(1), old_tags);
          release_expectations();
          ahb.write_ok(REG_APPLY, 32'h1);
          settle_and_tags(seen);
          if (seen != old_tags)
            fail($sformatf("sweep: settings X (%0d %0d %0d) not taken (%0d %0d %0d)",
                           old_tags[0], old_tags[1], old_tags[2], seen[0], seen[1], seen[2]));
          wait_cycles($urandom_range(300));
          stage_tags($urandom_range(1), new_tags);

          // Reset k HCLK cycles and a random fraction after the address
          // phase of the apply write
          hold = 40.0 + $urandom_range(999) / 1000.0;
          fork
            ahb.write(REG_APPLY, 32'h1, error);
            begin
              @(posedge vif.HCLK);
              repeat (k) @(posedge vif.HCLK);
              wait_ps($urandom_range(9980));
              pulse_resets(kind != 1, kind != 2, hold);
            end
          join
          if (kind != 1)
            core_reload(kind == 2, 1'b0);
          settle_and_tags(seen);
          read_register(REG_APPLY, value);
          case (kind)
            0: begin
              if (value != 0)
                fail($sformatf("sweep both, cycle %0d: APPLY reads %08h", k, value));
              if (seen[0] != -1 || seen[1] != -1 || seen[2] != -1)
                fail($sformatf("sweep both, cycle %0d: core still holds settings (%0d %0d %0d)", k,
                               seen[0], seen[1], seen[2]));
              for (int p = 0; p < 3; p++)
                if (vif.panel_valid[p])
                  fail($sformatf("sweep both, cycle %0d: panel%0d still running", k, p));
            end
            1: begin
              // The write completes at the end of its data phase, in the
              // second HCLK cycle; an apply written before the reset completes
              if (value != 32'h4)
                fail($sformatf("sweep HRESETn, cycle %0d: APPLY reads %08h", k, value));
              if (k == 0 && seen != old_tags)
                fail($sformatf("sweep HRESETn, cycle %0d: core holds %0d %0d %0d, not X", k,
                               seen[0], seen[1], seen[2]));
              if (k == 1 && seen != old_tags && seen != new_tags)
                fail($sformatf("sweep HRESETn, cycle %0d: core holds %0d %0d %0d, neither X nor Y",
                               k, seen[0], seen[1], seen[2]));
              if (k >= 2 && seen != new_tags)
                fail($sformatf("sweep HRESETn, cycle %0d: apply written before the reset lost, core holds %0d %0d %0d",
                               k, seen[0], seen[1], seen[2]));
            end
            default: begin
              if (value != 32'h4)
                fail($sformatf("sweep rst_core_n, cycle %0d: APPLY reads %08h", k, value));
              if (seen != new_tags)
                fail($sformatf("sweep rst_core_n, cycle %0d: core holds %0d %0d %0d, not Y", k,
                               seen[0], seen[1], seen[2]));
            end
          endcase
          if (kind != 2)
            check_rw_cleared_quick(kind, k);

          // The handshake still works
          for (int p = 0; p < 3; p++)
            fresh[p] = 47 - 3 * $urandom_range(7) - p;
          stage_tags($urandom_range(1), fresh);
          release_expectations();
          ahb.write_ok(REG_APPLY, 32'h1);
          settle_and_tags(seen);
          if (seen != fresh)
            fail($sformatf("sweep %0d, cycle %0d: apply after the reset not taken (%0d %0d %0d)",
                           kind, k, seen[0], seen[1], seen[2]));
        end
      apply_at_handover();
      waiting_through_bus_reset();
      back_to_back_applies();
      apply_on_swap_edge();
      bus_reset_in_apply_write();
      stop_stream_at_frame_end();
    endtask

    // Two applies, the second waiting, then HRESETn alone in each cycle of
    // the handover that follows: both were written, so the core ends with
    // the second set
    task waiting_through_bus_reset();
      int            first_tags [3];
      int            second_tags [3];
      int            seen [3];
      config_words_t words;
      for (int k = 0; k < 16; k++) begin
        for (int p = 0; p < 3; p++) begin
          first_tags[p] = 3 * $urandom_range(7) + p;
          second_tags[p] = (first_tags[p] + 3 * $urandom_range(7, 1)) % 24 + 24;
        end
        stage_tags(0, first_tags);
        ahb.clear();
        ahb.push(1'b1, REG_APPLY, 32'h1);
        for (int p = 0; p < 3; p++) begin
          words = encode_config(with_tag(case_config(0, p), second_tags[p]));
          ahb.push(1'b1, panel_register(p, 12'h04), words[1]);
          ahb.push(1'b1, panel_register(p, 12'h24), words[9]);
        end
        ahb.push(1'b1, REG_APPLY, 32'h1);
        fork
          ahb.run();
          begin
            @(posedge vif.HCLK);
            repeat (9 + k) @(posedge vif.HCLK);
            wait_ps($urandom_range(9980));
            pulse_resets(1'b0, 1'b1, 40.0 + $urandom_range(999) / 1000.0);
          end
        join
        settle_and_tags(seen);
        if (seen != second_tags)
          fail($sformatf("HRESETn %0d cycles after a waiting apply: core holds %0d %0d %0d, expected %0d %0d %0d",
                         k, seen[0], seen[1], seen[2], second_tags[0], second_tags[1],
                         second_tags[2]));
        check_rw_cleared_quick(1, k);
      end
    endtask

    function void release_expectations();
      for (int p = 0; p < 3; p++) begin
        panel_expect_disabled[p] = 1'b0;
        panel_word_check[p] = 1'b0;
        panel_zero_change_ok[p] = 1'b1;
      end
    endfunction

    // An apply whose write ends in each HCLK cycle around the one in which
    // the previous apply completes: the core must end with the second set
    task apply_at_handover();
      int first_tags [3];
      int second_tags [3];
      int seen [3];
      int duration;
      int lowest;
      config_words_t words;

      // Length of an apply, from back-to-back reads of APPLY after its write.
      // Read j takes its value in the HCLK cycle 2j after the write's address
      // phase, so the sweep starts one cycle earlier to cover the cycle that
      // the reads step over.
      for (int p = 0; p < 3; p++)
        first_tags[p] = 3 * $urandom_range(7) + p;
      stage_tags(0, first_tags);
      ahb.clear();
      ahb.push(1'b1, REG_APPLY, 32'h1);
      for (int j = 0; j < 96; j++)
        ahb.push(1'b0, REG_APPLY, 0);
      ahb.run();
      duration = -1;
      for (int j = 1; j <= 96; j++)
        if (duration < 0 && !ahb.transfers[j].rdata[0])
          duration = 2 * j;
        else if (duration >= 0 && ahb.transfers[j].rdata[0])
          fail($sformatf("APPLY[0] reads 1 again %0d cycles after the write", 2 * j));
      if (!ahb.transfers[1].rdata[0])
        fail("APPLY[0] reads 0 in the read right after the APPLY write");
      if (duration < 0) begin
        fail("apply not complete 192 HCLK cycles after its write");
        return;
      end
      $display("apply completes %0d HCLK cycles after its write", duration);
      lowest = (duration - 4 > 7) ? duration - 4 : 7;
      if (lowest > duration)
        fail($sformatf("apply completes after %0d cycles, too soon to stage a second one", duration));

      for (int gap = lowest; gap <= duration + 3; gap++) begin
        for (int p = 0; p < 3; p++) begin
          first_tags[p] = 3 * $urandom_range(7) + p;
          second_tags[p] = (first_tags[p] + 3 * $urandom_range(7, 1)) % 24 + 24;
        end
        stage_tags(0, first_tags);
        ahb.clear();
        ahb.push(1'b1, REG_APPLY, 32'h1);
        for (int p = 0; p < 3; p++) begin
          words = encode_config(with_tag(case_config(0, p), second_tags[p]));
          ahb.push(1'b1, panel_register(p, 12'h04), words[1]);
          ahb.push(1'b1, panel_register(p, 12'h24), words[9]);
        end
        while (ahb.transfers.size() < gap)
          ahb.push(1'b0, REG_ID, 0, 3'd2, 2'b00);
        ahb.push(1'b1, REG_APPLY, 32'h1);
        ahb.run();
        for (int p = 0; p < 3; p++)
          staged[p] = with_tag(case_config(0, p), second_tags[p]);
        settle_and_tags(seen);
        if (seen != second_tags)
          fail($sformatf("apply written %0d HCLK cycles after another: core holds %0d %0d %0d, expected %0d %0d %0d",
                         gap, seen[0], seen[1], seen[2], second_tags[0], second_tags[1],
                         second_tags[2]));
      end
    endtask

    // CROP_X and RATE of panel p for a tag. The crop change makes the core
    // load the settings at once.
    function void push_tag(int p, int tag);
      config_words_t words;
      words = encode_config(with_tag(case_config(0, p), tag));
      ahb.push(1'b1, panel_register(p, 12'h04), words[1]);
      ahb.push(1'b1, panel_register(p, 12'h24), words[9]);
    endfunction

    function void pick_tags(output int first [3], output int second [3]);
      for (int p = 0; p < 3; p++) begin
        first[p] = 3 * $urandom_range(7) + p;
        second[p] = (first[p] + 3 * $urandom_range(7, 1)) % 24 + 24;
      end
    endfunction

    function string tag_text(int tags [3]);
      return $sformatf("%0d %0d %0d", tags[0], tags[1], tags[2]);
    endfunction

    // Two and three APPLY writes in consecutive cycles, after settings X
    // were applied and Y staged: the core must end with Y
    task back_to_back_applies();
      int old_tags [3];
      int new_tags [3];
      int seen [3];
      for (int count = 2; count <= 3; count++)
        for (int k = 0; k < 3; k++) begin
          pick_tags(old_tags, new_tags);
          stage_tags(0, old_tags);
          ahb.write_ok(REG_APPLY, 32'h1);
          settle_and_tags(seen);
          stage_tags(0, new_tags);
          wait_cycles($urandom_range(40));
          ahb.clear();
          repeat (count)
            ahb.push(1'b1, REG_APPLY, 32'h1);
          ahb.run();
          settle_and_tags(seen);
          if (seen != new_tags)
            fail($sformatf("%0d APPLY writes in consecutive cycles: core holds %s, expected %s",
                           count, tag_text(seen), tag_text(new_tags)));
        end
    endtask

    // Apply A, apply W of a new panel 0 written while A is handed over, then
    // apply C of another panel 0 whose data phase ends in each HCLK cycle
    // around the edge at which W goes to the held copy: the core must end
    // with C. The handshake takes one cycle more or less with the phase of
    // the clocks, so each cycle is tried three times.
    task apply_on_swap_edge();
      int first_tags [3];
      int second_tags [3];
      int expected [3];
      int last_tag;
      int seen [3];
      for (int step = 0; step < 36; step++) begin
        int gap;
        gap = 6 + step / 3;
        pick_tags(first_tags, second_tags);
        last_tag = (second_tags[0] - 24 + 3 * $urandom_range(7, 1)) % 24 + 24;
        stage_tags(0, first_tags);
        ahb.clear();
        ahb.push(1'b1, REG_APPLY, 32'h1);
        push_tag(0, second_tags[0]);
        ahb.push(1'b1, REG_APPLY, 32'h1);
        push_tag(0, last_tag);
        while (ahb.transfers.size() < gap)
          ahb.push(1'b0, REG_ID, 0, 3'd2, 2'b00);
        ahb.push(1'b1, REG_APPLY, 32'h1);
        ahb.run();
        staged[0] = with_tag(case_config(0, 0), last_tag);
        expected = first_tags;
        expected[0] = last_tag;
        settle_and_tags(seen);
        if (seen != expected)
          fail($sformatf("third apply written %0d HCLK cycles after the first: core holds %s, expected %s (second %0d)",
                         gap, tag_text(seen), tag_text(expected), second_tags[0]));
      end
    endtask

    // HRESETn falls in the data phase of an APPLY write, with no apply
    // waiting and with one waiting behind an apply in flight. The cut write
    // has no effect and the waiting apply is lost with it, so the core ends
    // with the settings it held, or with those of the apply in flight.
    task bus_reset_in_apply_write();
      int          old_tags [3];
      int          new_tags [3];
      int          waiting_tag;
      int          seen [3];
      logic [31:0] value;
      bit          waiting;
      for (int k = 0; k < 8; k++) begin
        waiting = k % 2;
        pick_tags(old_tags, new_tags);
        waiting_tag = (new_tags[0] - 24 + 3 * $urandom_range(7, 1)) % 24 + 24;
        stage_tags(0, old_tags);
        ahb.write_ok(REG_APPLY, 32'h1);
        settle_and_tags(seen);
        stage_tags(0, new_tags);
        ahb.clear();
        if (waiting) begin
          ahb.push(1'b1, REG_APPLY, 32'h1);
          push_tag(0, waiting_tag);
          ahb.push(1'b1, REG_APPLY, 32'h1);
        end
        ahb.push(1'b1, REG_APPLY, 32'h1);
        fork
          ahb.run();
          begin
            @(posedge vif.HCLK);
            repeat (ahb.transfers.size()) @(posedge vif.HCLK);
            wait_ps(100 + $urandom_range(9800));
            pulse_resets(1'b0, 1'b1, 40.0 + $urandom_range(999) / 1000.0);
          end
        join
        settle_and_tags(seen);
        read_register(REG_APPLY, value);
        if (value != 32'h4)
          fail($sformatf("HRESETn in an APPLY data phase, %0s waiting: APPLY reads %08h",
                         waiting ? "an apply" : "none", value));
        if (!waiting && seen != old_tags)
          fail($sformatf("HRESETn in an APPLY data phase, none waiting: core holds %s, expected %s",
                         tag_text(seen), tag_text(old_tags)));
        if (waiting && seen != new_tags)
          fail($sformatf("HRESETn in an APPLY data phase, an apply waiting: core holds %s, expected %s of the apply in flight (panel 0 waiting %0d)",
                         tag_text(seen), tag_text(new_tags), waiting_tag));
        check_rw_cleared_quick(1, k);
      end
    endtask

    task check_rw_cleared_quick(int kind, int k);
      logic [31:0] value;
      for (int p = 0; p < 3; p++) begin
        read_register(panel_register(p, 12'h24), value);
        if (value != 0)
          fail($sformatf("sweep %0d, cycle %0d: RATE of panel %0d reads %08h after HRESETn", kind,
                         k, p, value));
      end
    endtask

    // =======================================================================
    // Applies in flight and changes in mid-frame
    // =======================================================================

    // =======================================================================
    // Frame start in the compare cycle of an apply
    // =======================================================================

    localparam int SWEEP_STEPS = 12;
    localparam int SWEEP_RETRIES = 3;

    longint sweep_update [3];
    longint sweep_word [3];
    longint sweep_before [3];
    bit     sweep_watched [3];

    // First freq_update of a panel from the frame start on, and the word
    // before it
    task watch_frame_word(int p, longint frame_start);
      sweep_update[p] = -1;
      sweep_word[p] = -1;
      sweep_before[p] = longint'(vif.panel_freq_word[p]);
      while (vif.cycle <= frame_start + 40 && sweep_update[p] < 0) begin
        @(negedge vif.clk_core);
        if (vif.cycle >= frame_start && vif.panel_freq_update[p]) begin
          sweep_update[p] = vif.cycle;
          sweep_word[p] = longint'(vif.panel_freq_word[p]);
        end
        else
          sweep_before[p] = longint'(vif.panel_freq_word[p]);
      end
      sweep_watched[p] = 1'b1;
    endtask

    // A rate_m change waits for the frame start when a second apply arrives.
    // Step by step the frame start moves one core cycle later against the
    // edge at which the request of the second apply reaches clk_core, so it
    // crosses the cycle in which the core compares that apply with the
    // panels.  Earlier frame starts load the first value, later ones the
    // second, and the first frame start that loads the second must do so
    // one cycle later than the rest.  Every panel takes part, because each
    // has its own compare result.  The word is rate_m plus a trim that holds
    // between line starts, so the step of the word gives the rate_m loaded.
    // No panel may run at full rate, where the word stays at the clamp.
    task compare_cycle_sweep();
      panel_config_t first [3];
      panel_config_t second [3];
      panel_config_t restore [3];
      int            classes [3];
      longint        rate [3];
      longint        held [3];
      longint        first_step;
      longint        second_step;
      longint        from;
      longint        done;
      longint        start_line;
      longint        target;
      longint        frame_start;
      longint        core_edge;
      longint        request_edge;
      real           core_time;
      real           hclk_time;
      real           period;
      real           lead;
      real           margin;
      int            offset [SWEEP_STEPS];
      int            delay [3][SWEEP_STEPS];
      bit            loaded [3][SWEEP_STEPS];
      bit            measured [SWEEP_STEPS];
      bit            changed [3][SWEEP_STEPS];
      int            step;
      int            attempt;
      int            retries;
      int            boundary;
      int            normal;
      int            lowest;
      int            highest;
      string         note;
      restore = applied;
      for (int q = 0; q < 3; q++) begin
        classes[q] = panel_class[q];
        rate[q] = applied[q].rate_m;
        held[q] = rate[q];
        if (!applied[q].enable || rate[q] > RATE_N - 2) begin
          fail($sformatf("compare sweep: panel%0d is disabled or at full rate", q));
          return;
        end
      end

      step = 0;
      attempt = 0;
      retries = 0;
      while (step < SWEEP_STEPS) begin
        longint step_sign;
        step_sign = (attempt % 2 == 0) ? 1 : -1;
        measured[step] = 1'b0;

        // First apply, deferred to the next frame start
        wait_mid_frame(2);
        first = applied;
        for (int q = 0; q < 3; q++)
          first[q].rate_m = rate[q] + step_sign;
        apply_settings(first, classes);
        second = first;
        for (int q = 0; q < 3; q++) begin
          second[q].rate_m = rate[q] + 2 * step_sign;
          write_panel(q, second[q]);
        end

        // Hold the next frame start until the second apply is on its way
        start_line = ((stream.schedule_line + stream.frame_lines - 1) / stream.frame_lines) *
                     stream.frame_lines;
        stream.frame_hold = stream.scheduled(start_line) + 100000;
        target = stream.frames_started + 1;
        wait_until(stream.scheduled(start_line));

        // The request rises at the HCLK edge after the APPLY data phase,
        // which follows two idle transfers.  Its first clk_core edge is
        // found from the clock times, and a step whose edges lie closer
        // than 50 ps is not counted.
        @(posedge vif.clk_core);
        #0.1;
        core_edge = vif.cycle;
        core_time = $realtime - 0.1;
        @(posedge vif.clk_core);
        period = $realtime - core_time;
        @(posedge vif.HCLK);
        hclk_time = $realtime;
        @(posedge vif.HCLK);
        lead = $realtime + 5.0 * ($realtime - hclk_time) - core_time;
        request_edge = core_edge + longint'($floor(lead / period)) + 1;
        margin = lead - $floor(lead / period) * period;
        stream.frame_hold = request_edge + step - 4;

        begin_apply(second);
        from = vif.cycle;
        ahb.clear();
        ahb.push(1'b0, REG_APPLY, 0, 3'd2, 2'b00);
        ahb.push(1'b0, REG_APPLY, 0, 3'd2, 2'b00);
        ahb.push(1'b1, REG_APPLY, 32'h1);
        ahb.run(1'b1);
        held_valid = 1'b1;
        while (!(stream.frames_started >= target && newest_frame == stream.line_frame))
          @(posedge vif.clk_core);
        frame_start = sol_cycle[line_key(newest_frame, 0)];
        for (int q = 0; q < 3; q++) begin
          sweep_watched[q] = 1'b0;
          fork
            automatic int watched = q;
            watch_frame_word(watched, frame_start);
          join_none
        end
        settle_apply(done);
        expect_settings(second, from, done, 1'b0);
        wait (sweep_watched[0] && sweep_watched[1] && sweep_watched[2]);
        stream.frame_hold = 0;

        offset[step] = int'(frame_start - request_edge);
        measured[step] = margin > 0.05 && margin < period - 0.05;
        note = measured[step] ? "" : ", edges too close";
        for (int q = 0; q < 3; q++) begin
          first_step = first[q].rate_m - held[q];
          second_step = second[q].rate_m - held[q];
          delay[q][step] = int'(sweep_update[q] - frame_start);
          loaded[q][step] = sweep_word[q] - sweep_before[q] == second_step;
          changed[q][step] = sweep_update[q] >= 0;
          held[q] = loaded[q][step] ? second[q].rate_m : first[q].rate_m;
          $display("compare sweep step %0d: frame start %0d cycles from the request edge, panel%0d M %06h to %06h after %0d cycles%s",
                   step, offset[step], q, sweep_before[q], sweep_word[q], delay[q][step], note);
          if (sweep_update[q] < 0)
            fail($sformatf("panel%0d_freq_word unchanged 40 cycles after the frame start that follows a rate_m apply",
                           q));
          else if (sweep_word[q] - sweep_before[q] != first_step &&
                   sweep_word[q] - sweep_before[q] != second_step)
            fail($sformatf("panel%0d_freq_word %06h to %06h after a frame start, expected a step of %0d or %0d",
                           q, sweep_before[q], sweep_word[q], first_step, second_step));
        end

        // A step whose edges lay too close is run again, in a later frame
        // where the two clocks meet at another phase
        attempt++;
        if (measured[step] || retries == SWEEP_RETRIES) begin
          step++;
          retries = 0;
        end
        else
          retries++;
      end

      // Offsets seen, and for each panel the first that loads the second apply
      lowest = 1 << 30;
      highest = -(1 << 30);
      for (int k = 0; k < SWEEP_STEPS; k++)
        if (measured[k]) begin
          if (offset[k] < lowest)
            lowest = offset[k];
          if (offset[k] > highest)
            highest = offset[k];
        end

      for (int q = 0; q < 3; q++) begin
        boundary = 1 << 30;
        for (int k = 0; k < SWEEP_STEPS; k++)
          if (measured[k] && changed[q][k] && loaded[q][k] && offset[k] < boundary)
            boundary = offset[k];
        normal = -1;
        for (int k = 0; k < SWEEP_STEPS; k++)
          if (measured[k] && changed[q][k] && offset[k] == boundary + 1)
            normal = delay[q][k];
        if (boundary <= lowest || boundary >= highest || normal < 0) begin
          fail($sformatf("compare sweep: panel%0d, offsets %0d to %0d do not cross the compare cycle",
                         q, lowest, highest));
          continue;
        end
        for (int k = 0; k < SWEEP_STEPS; k++) begin
          if (!measured[k] || !changed[q][k])
            continue;
          if (loaded[q][k] != (offset[k] >= boundary))
            fail($sformatf("compare sweep: frame start %0d cycles from the request edge loads the %0s apply into panel %0d",
                           offset[k], loaded[q][k] ? "second" : "first", q));
          else if (offset[k] == boundary && delay[q][k] != normal + 1)
            fail($sformatf("frame start in the compare cycle of an apply: panel%0d_freq_word changes %0d cycles after it, expected %0d, one more than at the other frame starts",
                           q, delay[q][k], normal + 1));
          else if (offset[k] != boundary && delay[q][k] != normal)
            fail($sformatf("compare sweep: panel%0d_freq_word changes %0d cycles after the frame start, %0d at the others",
                           q, delay[q][k], normal));
        end
        for (int k = boundary - 1; k <= boundary + 1; k++) begin
          bit seen;
          seen = 1'b0;
          for (int j = 0; j < SWEEP_STEPS; j++)
            seen |= measured[j] && changed[q][j] && offset[j] == k;
          if (!seen)
            fail($sformatf("compare sweep: panel%0d, no step with the frame start %0d cycles from the request edge",
                           q, k));
        end
        $display("compare sweep: panel%0d first loads the second apply %0d cycles from the request edge, otherwise after %0d cycles",
                 q, boundary, normal);
      end

      apply_settings(restore, classes);
    endtask

    // =======================================================================
    // Crop change at a raster line start
    // =======================================================================

    // Write APPLY so that its request reaches clk_core at a given edge.  As
    // in the compare sweep, two idle transfers come first and the request
    // rises five HCLK periods after the start.  Nothing is written when no
    // HCLK edge gives that core edge with 50 ps to spare.
    task apply_at_edge(panel_config_t next [3], longint target, output bit hit,
                       output longint from, output longint done);
      longint core_edge;
      longint request_edge;
      real    core_time;
      real    period;
      real    hclk_time;
      real    hclk_period;
      real    lead;
      real    margin;
      hit = 1'b0;
      @(posedge vif.clk_core);
      #0.1;
      core_edge = vif.cycle;
      core_time = $realtime - 0.1;
      @(posedge vif.clk_core);
      period = $realtime - core_time;
      @(posedge vif.HCLK);
      hclk_time = $realtime;
      @(posedge vif.HCLK);
      hclk_period = $realtime - hclk_time;
      forever begin
        lead = $realtime + 5.0 * hclk_period - core_time;
        request_edge = core_edge + longint'($floor(lead / period)) + 1;
        margin = lead - $floor(lead / period) * period;
        if (request_edge >= target)
          break;
        @(posedge vif.HCLK);
      end
      if (request_edge != target || margin < 0.05 || margin > period - 0.05)
        return;

      hit = 1'b1;
      begin_apply(next);
      from = vif.cycle;
      ahb.clear();
      ahb.push(1'b0, REG_APPLY, 0, 3'd2, 2'b00);
      ahb.push(1'b0, REG_APPLY, 0, 3'd2, 2'b00);
      ahb.push(1'b1, REG_APPLY, 32'h1);
      ahb.run(1'b1);
      held_valid = 1'b1;
      settle_apply(done);
      expect_settings(next, from, done, 1'b0);
    endtask

    // Apply the first settings, then the second so that panel 0's jam acts in
    // the cycle in which W0 holds the in_sol word of a given line, counted
    // from line 0 of the first frame after the first apply.  The first
    // settings put a raster step to h = 0 of active line 1 in that cycle.
    // The request edge comes four edges before the load, for the two
    // synchronizer stages, the shadow load and the registered compare
    // (specification, section 6.2).  After the restart every pixel must be
    // shown and no error counted.
    task jam_at_line_start(panel_config_t old_settings [3], panel_config_t new_settings [3], int line,
                           string label);
      int     classes [3];
      longint period;
      longint first;
      longint frame;
      longint target;
      longint from;
      longint done;
      bit     hit;
      period = stream.scheduled(1) - stream.scheduled(0);
      classes = panel_class;
      classes[0] = CLASS_LEGAL;
      apply_settings(old_settings, classes);
      write_panel(0, new_settings[0]);

      // A frame moves HCLK against clk_core by about half a period, so a
      // request edge that no HCLK edge gives is met a frame later
      while (!(stream.sending && stream.line_index == 0))
        @(posedge vif.clk_core);
      first = stream.schedule_line - 1;
      frame = stream.line_frame + line / stream.frame_lines;
      wait_cycles(2);
      target = sol_cycle[line_key(stream.line_frame, 0)] +
               stream.scheduled(first + line) - stream.scheduled(first);
      hit = 1'b0;
      for (int attempt = 0; attempt < 4 && !hit; attempt++) begin
        apply_at_edge(new_settings, target - 4, hit, from, done);
        $display("%s: in_sol at edge %0d, request %0s", label, target,
                 hit ? "at the edge 4 before it" : "cannot meet the edge 4 before it");
        if (!hit) begin
          target += longint'(stream.frame_lines) * period;
          frame++;
        end
      end
      if (!hit) begin
        fail($sformatf("%s: no HCLK edge placed the request", label));
        return;
      end

      // The line must have started on its schedule
      while (!sol_cycle.exists(line_key(frame, line % stream.frame_lines)))
        @(posedge vif.clk_core);
      if (sol_cycle[line_key(frame, line % stream.frame_lines)] != target)
        fail($sformatf("%s: in_sol at edge %0d, planned for %0d", label,
                       sol_cycle[line_key(frame, line % stream.frame_lines)], target));
      wait_frames(1);
      wait_mid_frame(4);
      check_all_status(label);
    endtask

    // Panel 0 lags its two crop lines by almost a frame, so its raster steps
    // to h = 0 of active line 1 in the cycle in which W0 holds the in_sol
    // word of input line 1 of the next frame.  The raster reaches the port
    // two cycles later (pixel stage and port register), hence the phase of
    // seven line periods and two cycles.  With two crop lines no line n + 2
    // exists, and the next write into each slot is the same line of the next
    // frame, which the reads end ahead of.  The apply moves crop_y from 1 to
    // 0, so that word starts a crop line for the old bounds only.
    task crop_change_at_line_start();
      panel_config_t lagging [3];
      panel_config_t moved [3];
      longint        period;
      period = stream.scheduled(1) - stream.scheduled(0);
      lagging = applied;
      lagging[0] = case_config(0, 0);
      lagging[0].crop_y = 1;
      lagging[0].crop_height = 2;
      lagging[0].line_offset = 0;
      lagging[0].phase = int'((stream.frame_lines - 1) * period + 2);
      moved = lagging;
      moved[0].crop_y = 0;
      moved[0].line_offset = 1;
      moved[0].phase = 100;
      jam_at_line_start(lagging, moved, stream.frame_lines + 1, "crop moved at a raster line start");
    endtask

    // As above, with the apply moving crop_y from 0 to 1 and its jam acting
    // at the frame start, where W0 holds the in_sol word of input line 0.
    // The line start of active line 1 in the jam cycle must not reach the
    // reader, or a line of the frame after the restart is lost.
    task frame_start_at_line_start();
      panel_config_t lagging [3];
      panel_config_t moved [3];
      longint        period;
      period = stream.scheduled(1) - stream.scheduled(0);
      lagging = applied;
      lagging[0] = case_config(0, 0);
      lagging[0].crop_height = 2;
      lagging[0].line_offset = 0;
      lagging[0].phase = int'((stream.frame_lines - 1) * period + 2);
      moved = lagging;
      moved[0].crop_y = 1;
      moved[0].line_offset = 1;
      moved[0].phase = 100;
      jam_at_line_start(lagging, moved, stream.frame_lines, "frame start at a raster line start");
    endtask

    // A crop change applied in input line 1 moves the four crop lines of
    // panel 0 from input line 1 to 2, so the new crop starts later in the
    // frame of its jam.  Those writes must be dropped without an overrun
    // until the next frame starts.
    task crop_ahead_of_jam();
      panel_config_t next [3];
      int            classes [3];
      next = applied;
      classes = panel_class;
      next[0].crop_y = 2;
      classes[0] = CLASS_LEGAL;
      write_panel(0, next[0]);
      wait_mid_frame(1);
      apply_settings(next, classes);
      wait_frames(1);
      wait_mid_frame(4);
      check_all_status("crop start later in the frame of its jam");
    endtask

    // =======================================================================
    // Line start directly after a frame start
    // =======================================================================

    // Line 0 of each frame is one word and line 1 starts in the next cycle,
    // so the line after a frame start follows the frame start directly.
    // Panels 0 and 2 begin their crops on that line, panel 0 in its word 0,
    // and every lock point lies on line 2 or later, where the line period is
    // kept.
    task line_after_frame_start();
      panel_config_t next [3];
      int            classes [3];
      for (int p = 0; p < 3; p++) begin
        next[p] = case_config(0, p);
        classes[p] = CLASS_LEGAL;
      end
      next[0].crop_x = 0;
      next[0].crop_y = 1;
      next[1].crop_y = 2;
      next[2].crop_y = 1;
      apply_settings(next, classes);
      stream.short_first_line = 1'b1;
      wait_frames(2);
      wait_mid_frame(4);
      if (sol_cycle[line_key(newest_frame, 1)] != sol_cycle[line_key(newest_frame, 0)] + 1)
        fail($sformatf("frame %0d: line 1 starts at edge %0d, line 0 at %0d", newest_frame,
                       sol_cycle[line_key(newest_frame, 1)], sol_cycle[line_key(newest_frame, 0)]));
      check_all_status("line 1 directly after a one-word line 0");
      stream.short_first_line = 1'b0;
    endtask

    // =======================================================================
    // Crop end in the compare cycle
    // =======================================================================

    // Panel 0 stays enabled while an apply moves the end of its crop.  The
    // word transferred at the edge that ends the compare cycle is compared
    // with the bounds that hold after that edge, which are still the old
    // crop's, because the active copy loads one edge later with the jam
    // (specification, sections 3.1 and 6.2).  That edge comes three edges
    // after the request edge, and word j of an input line in the crop is
    // placed on it.  The input runs without gaps, so word j is transferred j
    // edges after in_sol.  After the restart every pixel must be shown and
    // no error counted.
    task crop_end_in_compare_cycle(int k, int word, string label);
      panel_config_t next [3];
      longint        first;
      longint        frame;
      longint        key;
      longint        target;
      longint        from;
      longint        done;
      int            line;
      bit            hit;
      next = applied;
      next[0] = case_config(k, 0);
      write_panel(0, next[0]);

      // Input lines 1 to 3 of the coming frames, until an HCLK edge gives
      // the request edge
      record_transfers = 1'b1;
      hit = 1'b0;
      for (int attempt = 0; attempt < 6 && !hit; attempt++) begin
        line = 1 + attempt % 3;
        if (attempt % 3 == 0) begin
          while (!(stream.sending && stream.line_index == 0))
            @(posedge vif.clk_core);
          first = stream.schedule_line - 1;
          frame = stream.line_frame;
          wait_cycles(2);
        end
        target = sol_cycle[line_key(frame, 0)] + stream.scheduled(first + line) -
                 stream.scheduled(first) + word;
        apply_at_edge(next, target - 3, hit, from, done);
      end
      if (!hit) begin
        record_transfers = 1'b0;
        fail($sformatf("%s: no HCLK edge placed the request", label));
        return;
      end
      panel_class[0] = case_class(k, 0);

      // The word must have been transferred on its planned edge
      key = line_key(frame, line);
      while (!(transfer_edges.exists(key) && transfer_edges[key].size() > word))
        @(posedge vif.clk_core);
      record_transfers = 1'b0;
      $display("%s: word %0d of input line %0d at edge %0d, planned for %0d", label, word, line,
               transfer_edges[key][word], target);
      if (transfer_edges[key][word] != target)
        fail($sformatf("%s: word %0d of input line %0d at edge %0d, planned for %0d", label, word,
                       line, transfer_edges[key][word], target));
      wait_frames(1);
      wait_mid_frame(4);
      check_all_status(label);
    endtask

    // The base crop of panel 0 holds words 5 to 27, the narrow one 5 to 17
    // and the wide one 5 to 35, each from lane 1 and with a tail word.  The
    // word in the compare cycle is in turn the new last word, the old last
    // word, the first word past the old crop and the first past the new one.
    task crop_end_cases();
      panel_config_t next [3];
      int            classes [3];
      int            gaps;
      int            ready;
      gaps = stream.gap_percent;
      ready = ready_mode;
      stream.gap_percent = 0;
      next = applied;
      classes = panel_class;
      next[0] = case_config(0, 0);
      classes[0] = case_class(0, 0);
      apply_settings(next, classes);
      wait_frames(2);
      ready_mode = READY_STRICT;
      crop_end_in_compare_cycle(8, 17, "new last word in the compare cycle");
      crop_end_in_compare_cycle(0, 17, "old last word in the compare cycle");
      crop_end_in_compare_cycle(9, 28, "word past the old crop in the compare cycle");
      crop_end_in_compare_cycle(0, 28, "word past the new crop in the compare cycle");
      stream.gap_percent = gaps;
      ready_mode = ready;
    endtask

    task test_apply();
      panel_config_t next [3];
      panel_config_t many [3];
      int            classes [3];
      logic [31:0]   value;
      longint        done;
      longint        from;
      load_case("apply");
      set_monitor_delay();
      boot();
      apply_phase(0);
      for (int p = 0; p < 3; p++)
        panel_lock_required[p] = 1'b1;
      start_stream(0, 32);
      ready_mode = READY_STRICT;
      wait_frames(2);

      // An apply written while one is in flight, then more register writes:
      // the core ends with the second set
      wait_mid_frame(2);
      for (int p = 0; p < 3; p++) begin
        next[p] = case_config(1, p);
        many[p] = case_config(2, p);
        classes[p] = CLASS_LEGAL;
      end
      begin_apply(next);
      from = vif.cycle;
      ahb.clear();
      ahb.push(1'b1, panel_register(0, 12'h04), 32'(case_config(3, 0).crop_x));
      ahb.push(1'b1, REG_APPLY, 32'h1);
      ahb.push(1'b1, panel_register(0, 12'h04), 32'(next[0].crop_x));
      ahb.push(1'b1, REG_APPLY, 32'h1);
      for (int j = 0; j < 4; j++)
        ahb.push(1'b0, REG_APPLY, 0);
      ahb.run();

      // The first apply is still in flight for several cycles, so the
      // waiting bit must show in one of the four reads that follow
      value = 0;
      for (int j = 4; j < 8; j++)
        value |= ahb.transfers[j].rdata;
      $display("APPLY after an apply written during one in flight: %08h %08h %08h %08h",
               ahb.transfers[4].rdata, ahb.transfers[5].rdata, ahb.transfers[6].rdata,
               ahb.transfers[7].rdata);
      if (!ahb.transfers[4].rdata[0] || !value[1])
        fail($sformatf("APPLY reads %08h %08h %08h %08h after an apply written during one in flight",
                       ahb.transfers[4].rdata, ahb.transfers[5].rdata, ahb.transfers[6].rdata,
                       ahb.transfers[7].rdata));
      for (int p = 0; p < 3; p++)
        write_panel(p, many[p]);
      settle_apply(done);
      expect_settings(next, from, done, 1'b0);
      wait_frames(3);
      wait_mid_frame(2);
      check_all_status("second of two applies");

      // A third apply replaces the waiting copy
      many[0].crop_x += 24;
      begin_apply(many);
      from = vif.cycle;
      many[0].crop_x -= 24;
      ahb.clear();
      ahb.push(1'b1, REG_APPLY, 32'h1);
      ahb.push(1'b1, panel_register(0, 12'h04), 32'(many[0].crop_x + 12));
      ahb.push(1'b1, REG_APPLY, 32'h1);
      ahb.push(1'b1, panel_register(0, 12'h04), 32'(many[0].crop_x + 24));
      ahb.push(1'b1, REG_APPLY, 32'h1);
      ahb.push(1'b1, panel_register(0, 12'h04), 32'(many[0].crop_x + 400));
      ahb.run();
      settle_apply(done);
      many[0].crop_x += 24;
      staged = many;
      staged[0].crop_x += 376;
      expect_settings(many, from, done, 1'b0);
      wait_frames(3);
      wait_mid_frame(2);
      check_all_status("last of three applies");

      // Changes in mid-frame, with and without a jam
      apply_phase(0);
      wait_frames(2);
      wait_mid_frame(3);
      apply_phase(4);
      wait_frames(3);
      wait_mid_frame(2);
      check_all_status("mid-frame change");

      // Panel 0 underflows, is disabled, then enabled: its counters clear.
      // Its pixel 0 is due 46 cycles after the start of its input line and
      // arrives in word 100, so every line underflows.
      next = applied;
      next[0].line_offset = 0;
      next[0].phase = PHASE_MIN;
      next[0].crop_x = 400;
      classes = '{CLASS_UNDERFLOW, CLASS_LEGAL, CLASS_LEGAL};
      panel_lock_required[0] = 1'b0;
      ready_mode = READY_FREE;
      apply_settings(next, classes);
      wait_frames(2);
      wait_mid_frame(3);
      check_status(0, "underflowing");
      apply_phase(5);
      wait_frames(2);
      check_status(1, "beside a disabled panel");
      apply_phase(4);
      panel_lock_required[0] = 1'b1;
      repeat (20) @(posedge vif.HCLK);
      read_register(panel_register(0, REG_ERRORS), value);
      if (value != 0)
        fail($sformatf("panel0 ERRORS %08h after it was enabled again", value));
      wait_frames(3);
      wait_mid_frame(2);
      check_all_status("enabled again");

      // A change of crop_x alone jams the raster, whichever of its bits
      apply_phase(6);
      wait_frames(3);
      wait_mid_frame(2);
      check_all_status("crop of panel 2 moved");
      apply_phase(7);
      wait_frames(3);
      wait_mid_frame(2);
      check_all_status("bit 8 of crop_x of panel 2 changed");

      // A frame start in the compare cycle of an apply
      compare_cycle_sweep();
      wait_frames(2);
      wait_mid_frame(2);
      check_all_status("frame starts across the compare cycle");

      // A crop change whose jam meets a raster line start, a line that
      // follows its frame start directly, a crop that starts later in the
      // frame of its jam, and a jam at the frame start that meets a raster
      // line start
      crop_change_at_line_start();
      line_after_frame_start();
      crop_ahead_of_jam();
      frame_start_at_line_start();

      // Applies whose compare cycle meets the end of panel 0's crop
      crop_end_cases();
      stop_stream_at_frame_end();
    endtask

    // =======================================================================
    // Restarts on a frame whose crop line 0 brings no crop word
    // =======================================================================

    // Input line cut_line of every other frame of the stream carries 1 to
    // 40 words, all of them ahead of the first crop word of every panel
    localparam int CUT_FRAMES   = 400;
    localparam int CUT_WORDS    = 40;
    localparam int RESTART_IDLE = 32;

    int cut_line = 0;
    int restart_zeros [3][$];
    int restart_widths [3][$];

    function void cut_odd_frames(int line);
      cut_line = line;
      for (longint f = stream.frame_base + 1; f < stream.frame_base + CUT_FRAMES; f += 2)
        stream.line_limit[line_key(f, line)] = $urandom_range(CUT_WORDS, 1);
    endfunction

    function bit cut_frame(longint f);
      return stream.line_limit.exists(line_key(f, cut_line));
    endfunction

    // A given input line of a whole frame that a cut one follows
    task wait_before_cut(int line, output longint f);
      while (!(stream.sending && stream.line_index == line && !cut_frame(stream.line_frame) &&
               cut_frame(stream.line_frame + 1)))
        @(posedge vif.clk_core);
      f = stream.line_frame;
    endtask

    // The raster must restart exactly at the lock point of crop line 0 of
    // frame f after RESTART_IDLE cycles or more without a valid.  From there
    // the pixels sent as 0 are counted in each active line.
    task watch_restart(int p, longint f, int frames);
      panel_config_t c;
      longint        lock_cycle;
      longint        last_valid;
      longint        limit;
      int            zeros;
      int            width;
      bit            active;
      c = applied[p];
      restart_zeros[p].delete();
      restart_widths[p].delete();
      while (!line_start(f, c.crop_y + c.line_offset, lock_cycle))
        @(posedge vif.clk_core);
      lock_cycle += longint'(c.phase);
      last_valid = -1;
      @(negedge vif.clk_core);
      while (vif.cycle < lock_cycle) begin
        if (vif.panel_valid[p])
          last_valid = vif.cycle;
        @(negedge vif.clk_core);
      end
      if (!vif.panel_valid[p] || last_valid >= lock_cycle - RESTART_IDLE) begin
        fail($sformatf("panel%0d: no restart at edge %0d, the lock point of crop line 0 of frame %0d (valid %0b, last valid before it at %0d)",
                       p, lock_cycle, f, vif.panel_valid[p], last_valid));
        return;
      end

      limit = lock_cycle + 2 * longint'(frames) * (stream.frame_cycle(1) - stream.frame_cycle(0));
      active = 1'b0;
      zeros = 0;
      width = 0;
      while (restart_zeros[p].size() < frames * c.crop_height && vif.cycle < limit) begin
        if (vif.panel_valid[p] && vif.panel_de[p]) begin
          if (!active) begin
            zeros = 0;
            width = 0;
          end
          active = 1'b1;
          width++;
          if (vif.panel_data[p] == 0)
            zeros++;
        end
        else if (vif.panel_valid[p] && active) begin
          restart_zeros[p].push_back(zeros);
          restart_widths[p].push_back(width);
          active = 1'b0;
        end
        @(negedge vif.clk_core);
      end
      if (restart_zeros[p].size() < frames * c.crop_height)
        fail($sformatf("panel%0d: %0d active lines in %0d frames from the restart at edge %0d",
                       p, restart_zeros[p].size(), frames, lock_cycle));
    endtask

    // Only the pixels of crop line 0 of a cut frame are missing
    function void check_restart_lines(int p, longint f, string label);
      panel_config_t c;
      longint        frame;
      int            n;
      int            expected;
      c = applied[p];
      if (!cut_frame(f))
        fail($sformatf("%s: restart frame %0d of panel%0d is not a cut one", label, f, p));
      foreach (restart_zeros[p][k]) begin
        n = k % c.crop_height;
        frame = f + k / c.crop_height;
        expected = (n == 0 && cut_frame(frame)) ? c.crop_width : 0;
        if (restart_widths[p][k] != c.crop_width || restart_zeros[p][k] != expected)
          fail($sformatf("panel%0d %s: frame %0d crop line %0d sends %0d of %0d pixels as 0, expected %0d of %0d",
                         p, label, frame, n, restart_zeros[p][k], restart_widths[p][k], expected,
                         c.crop_width));
      end
    endfunction

    task check_no_overrun(string label);
      logic [31:0] errors;
      for (int p = 0; p < 3; p++) begin
        read_register(panel_register(p, REG_ERRORS), errors);
        if (errors[31:16] != 0)
          fail($sformatf("panel%0d %s: %0d overruns counted", p, label, errors[31:16]));
      end
    endtask

    task restart_frames(longint f, string label);
      $display("%s: restart frame %0d, input line %0d cut to %0d words", label, f, cut_line,
               cut_frame(f) ? stream.line_limit[line_key(f, cut_line)] : -1);
      fork
        watch_restart(0, f, 3);
        watch_restart(1, f, 3);
        watch_restart(2, f, 3);
      join
      for (int p = 0; p < 3; p++)
        check_restart_lines(p, f, label);
      check_all_status(label);
      check_no_overrun(label);
    endtask

    task test_short_restart();
      panel_config_t next [3];
      int            classes [3];
      longint        f;
      longint        period;
      int            edges;
      load_case("short_restart");
      set_monitor_delay();
      boot();
      for (int p = 0; p < 3; p++) begin
        next[p] = case_config(0, p);
        classes[p] = CLASS_ANY;
        if (next[p].crop_y != next[0].crop_y || next[p].crop_x / 4 <= CUT_WORDS)
          fail($sformatf("panel%0d: crop of the case does not start after the cut line's words", p));
      end
      start_stream(0, 32);
      cut_odd_frames(next[0].crop_y);
      period = stream.scheduled(1) - stream.scheduled(0);
      ready_mode = READY_STRICT;

      // Enable, with one word on the cut line
      wait_before_cut(4, f);
      stream.line_limit[line_key(f + 1, cut_line)] = 1;
      for (int p = 0; p < 3; p++)
        panel_lock_required[p] = 1'b1;
      apply_settings(next, classes);
      if (newest_frame != f)
        fail("enable: apply not landed in the frame before the cut one");
      restart_frames(f + 1, "restart after an enable");

      // Jam by a phase one cycle later, with the most words on the cut line
      wait_before_cut(4, f);
      stream.line_limit[line_key(f + 1, cut_line)] = CUT_WORDS;
      for (int p = 0; p < 3; p++)
        next[p].phase++;
      apply_settings(next, classes);
      if (newest_frame != f)
        fail("jam: apply not landed in the frame before the cut one");
      restart_frames(f + 1, "restart after a jam");

      // Loss of lock: input line 4 and the lines after it come half a line
      // late, so crop line 2 starts a quarter line or more ahead of its lock
      // point
      wait_before_cut(3, f);
      for (int p = 0; p < 3; p++)
        panel_lock_required[p] = 1'b0;
      @(negedge vif.clk_core);
      stream.base_cycle += period / 2;
      restart_frames(f + 1, "restart after a loss of lock");
      for (int p = 0; p < 3; p++) begin
        if (panels[p].lock_violations != 1)
          fail($sformatf("panel%0d: %0d losses of lock seen at the ports, expected 1", p,
                         panels[p].lock_violations));
        panel_lock_required[p] = 1'b1;
      end

      // BIST between two frames, the stream resuming with a cut frame
      wait_before_cut(stream.data_lines - 1, f);
      stream.stop();
      while (stream.sending)
        @(posedge vif.clk_core);
      ready_mode = READY_FREE;
      for (int p = 0; p < 3; p++) begin
        panels[p].post(vif.cycle, EVENT_SUSPEND, applied[p]);
        panel_zero_change_ok[p] = 1'b1;
      end
      wait_ns($urandom_range(8) + 0.2);
      vif.bist_enable = 1'b1;
      bist_edges(1'b1, edges);
      vif.bist_enable = 1'b0;
      wait_cycles(12);
      bist_quiet = 1'b0;
      for (int p = 0; p < 3; p++)
        panel_word_check[p] = 1'b0;
      stream.start(vif.cycle + 32);
      if (stream.frame_base != f + 1)
        fail($sformatf("BIST: stream resumes with frame %0d, not %0d", stream.frame_base, f + 1));
      for (int p = 0; p < 3; p++)
        panels[p].post(vif.cycle, EVENT_RESYNC, applied[p]);
      restart_frames(f + 1, "restart after BIST");
      for (int p = 0; p < 3; p++)
        panel_zero_change_ok[p] = 1'b0;
      stop_stream_at_frame_end();
    endtask

    // =======================================================================
    // Lock without a frame start or a lock line
    // =======================================================================

    localparam int STOP_GAP     = 16;
    localparam int JITTER_STEP  = 2;
    localparam int JUDGED_LOCKS = 6;

    longint lock_line_starts [3][$];
    longint lock_word_steps [3][$];
    longint lock_resumes [3][$];

    // Port edge of h = 0 on every raster line that holds an active line, of
    // every word step, and of the first valid after a stop
    task watch_lock_ports(int p, int h_active_start);
      longint valids [$];
      longint last_valid;
      bit     last_de;
      last_valid = -1000;
      last_de = 1'b0;
      forever begin
        @(negedge vif.clk_core);
        if (vif.panel_freq_update[p])
          lock_word_steps[p].push_back(vif.cycle);
        if (!vif.panel_de[p])
          last_de = 1'b0;
        if (vif.panel_valid[p]) begin
          if (vif.cycle - last_valid >= STOP_GAP)
            lock_resumes[p].push_back(vif.cycle);
          last_valid = vif.cycle;
          valids.push_back(vif.cycle);
          if (valids.size() > h_active_start + 1)
            void'(valids.pop_front());
          if (vif.panel_de[p] && !last_de && valids.size() == h_active_start + 1)
            lock_line_starts[p].push_back(valids[0]);
          last_de = vif.panel_de[p];
        end
      end
    endtask

    // Input frame starts alternately JITTER_STEP cycles late and back, so
    // that the errors of two frames in a row seldom agree
    task jitter_frames();
      forever begin
        while (!(stream.line_index == stream.frame_lines - 1 && !stream.sending))
          @(posedge vif.clk_core);
        stream.base_cycle += (stream.line_frame % 2 == 0) ? JITTER_STEP : -JITTER_STEP;
        while (stream.line_index == stream.frame_lines - 1)
          @(posedge vif.clk_core);
      end
    endtask

    // Lock point of crop line n in frame f.  A lock line without a transfer
    // is taken one line period after the line before it.
    function bit crop_lock_point(panel_config_t c, longint f, int n, output longint lock);
      longint start;
      longint previous;
      if (line_start(f, c.crop_y + c.line_offset + n, start)) begin
        lock = start + c.phase;
        return 1'b1;
      end
      if (c.line_offset == 1 && line_start(f, c.crop_y + n, start) &&
          line_start(f, c.crop_y + n - 1, previous)) begin
        lock = 2 * start - previous + c.phase;
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // Frame whose lock point of crop line 0 a resume hits exactly, or -1
    function longint resume_frame(panel_config_t c, longint resume);
      longint lock;
      for (longint f = stream.frame_base; f <= stream.line_frame; f++)
        if (crop_lock_point(c, f, 0, lock) && lock == resume)
          return f;
      return -1;
    endfunction

    longint      measured_cycle [3];
    longint      measured_frame [3];
    longint      measured_error [3];
    logic [15:0] error_read [3];

    function void clear_lock_records(int p);
      lock_line_starts[p].delete();
      lock_word_steps[p].delete();
      lock_resumes[p].delete();
      measured_cycle[p] = -1;
      measured_frame[p] = -10;
      measured_error[p] = 0;
      error_read[p] = 16'h8000;
    endfunction

    // Frame f is measured when every crop line starts within a quarter line
    // of its lock point and PHASE_ERROR then reads the error of the last.
    // That value must be new, or come with a word step, or repeat the error
    // measured in the frame before.  LOCK_STATUS[0] may read 1 only within a
    // frame of the last measurement.
    task judge_lock_frame(int p, panel_config_t c, longint f, string label, output bit measured);
      longint      lock;
      longint      start;
      longint      error;
      longint      later;
      longint      frame_cycles;
      longint      window;
      bit          found;
      bit          stepped;
      int          n;
      logic [31:0] phase_error;
      logic [31:0] status;
      string       starts;
      measured = 1'b1;
      starts = "";
      frame_cycles = longint'(stream.frame_lines) * stream.period_num;
      window = stream.period_num / 2;
      for (n = 0; n < c.crop_height; n++) begin
        while (!crop_lock_point(c, f, n, lock) && stream.line_frame <= f + 1)
          @(posedge vif.clk_core);
        if (!crop_lock_point(c, f, n, lock)) begin
          fail($sformatf("panel%0d %s: no lock point of crop line %0d in frame %0d", p, label, n,
                         f));
          measured = 1'b0;
          return;
        end
        wait_until(lock + window);
        found = 1'b0;
        foreach (lock_line_starts[p][k])
          if (lock_line_starts[p][k] > lock - window && lock_line_starts[p][k] < lock + window) begin
            found = 1'b1;
            start = lock_line_starts[p][k];
          end
        error = found ? start - lock : 0;
        if (!found || ((error < 0) ? -error : error) > quarter_line(c))
          measured = 1'b0;
        starts = {starts, $sformatf(" %0d:%0s", lock, found ? $sformatf("%0d", error) : "none")};
      end
      later = (found && start > lock) ? start : lock;
      wait_until(later + 40);
      stepped = 1'b0;
      foreach (lock_word_steps[p][k])
        if (lock_word_steps[p][k] >= later && lock_word_steps[p][k] <= later + c.h_total)
          stepped = 1'b1;
      read_register(panel_register(p, REG_PHASE_ERROR), phase_error);
      read_register(panel_register(p, REG_LOCK_STATUS), status);
      measured = measured && phase_error[15:0] == 16'(error) &&
                 (phase_error[15:0] != error_read[p] || stepped ||
                  (measured_frame[p] == f - 1 && measured_error[p] == error));
      $display("panel%0d %s: frame %0d lock points and errors%0s, PHASE_ERROR %0d, LOCK_STATUS %08h, word step %0b: %0s",
               p, label, f, starts, $signed(phase_error[15:0]), status, stepped,
               measured ? "measured" : "not measured");
      if (!measured && status[0] && vif.cycle - measured_cycle[p] > frame_cycles)
        fail($sformatf("panel%0d %s: LOCK_STATUS reads locked in frame %0d, with no measurement since edge %0d",
                       p, label, f, measured_cycle[p]));
      if (measured && !status[0])
        fail($sformatf("panel%0d %s: frame %0d measured, LOCK_STATUS %08h", p, label, f, status));
      if (measured) begin
        measured_cycle[p] = later;
        measured_frame[p] = f;
        measured_error[p] = error;
      end
      error_read[p] = phase_error[15:0];
    endtask

    bit lock_watched [3];

    task watch_lock_panel(int p, int h_active_start);
      fork
        watch_lock_ports(p, h_active_start);
      join_none
    endtask

    // Enable alike crops on the panels of which, the others off, and find
    // the frame of each restart.  A chosen panel that is on is turned off
    // first, so that its restart shows at the ports.  The restart is taken
    // as the first resume after the apply, because Verilator can keep old
    // entries in an array of queues after a delete.
    task enable_lock_panels(bit [2:0] which, panel_config_t c [3], string label,
                            output longint f [3]);
      panel_config_t next [3];
      int            classes [3];
      longint        from;
      longint        done;
      longint        limit;
      bit            running;
      next = applied;
      running = 1'b0;
      for (int p = 0; p < 3; p++) begin
        next[p].enable = 1'b0;
        classes[p] = CLASS_OFF;
        f[p] = -1;
        running |= which[p] && applied[p].enable;
      end
      if (running)
        apply_window(next, classes, from, done);

      for (int p = 0; p < 3; p++)
        if (which[p]) begin
          if (!lock_watched[p])
            watch_lock_panel(p, c[p].h_active_start);
          lock_watched[p] = 1'b1;
          next[p] = c[p];
          classes[p] = CLASS_LEGAL;
          expect_legal(c[p], stream.period_num, label);
          panel_scoreboard[p] = 1'b0;
          panel_lock_required[p] = 1'b0;
          clear_lock_records(p);
        end
      apply_window(next, classes, from, done);
      limit = vif.cycle + 3 * longint'(stream.frame_lines) * stream.period_num;

      for (int p = 0; p < 3; p++)
        if (which[p]) begin
          longint resume;
          resume = -1;
          while (resume < 0 && vif.cycle < limit) begin
            @(posedge vif.clk_core);
            foreach (lock_resumes[p][k])
              if (resume < 0 && lock_resumes[p][k] >= from)
                resume = lock_resumes[p][k];
          end
          f[p] = (resume < 0) ? -1 : resume_frame(c[p], resume);
          if (f[p] < 0)
            fail($sformatf("panel%0d %s: no restart at a lock point of crop line 0 (first valid at %0d)",
                           p, label, resume));
          else
            $display("panel%0d %s: restart at edge %0d, frame %0d", p, label, resume, f[p]);
        end
    endtask

    task enable_lock_panel(int p, panel_config_t c, string label, output longint f);
      panel_config_t set [3];
      longint        frames [3];
      set[p] = c;
      enable_lock_panels(3'b001 << p, set, label, frames);
      f = frames[p];
    endtask

    // Crop line 0 on the last data line at line_offset 1, so its lock line
    // is an idle line period.  Every frame must be measured, with no loss.
    task idle_lock_line_crop(int p);
      panel_config_t c;
      longint        f;
      bit            measured;
      int            unmeasured;
      string         label;
      label = "crop on the last data line";
      c = lock_panel(200 + 4 * p, stream.data_lines - 1, 4, 1, 32, stream.frame_lines, 1, 50,
                     64'd8413774, 13, 9);
      enable_lock_panel(p, c, label, f);
      if (f < 0)
        return;
      unmeasured = 0;
      for (int k = 0; k < JUDGED_LOCKS; k++) begin
        judge_lock_frame(p, c, f + k, label, measured);
        if (!measured)
          unmeasured++;
      end
      $display("panel%0d %s: %0d of %0d frames not measured, %0d word steps, %0d resumes", p,
               label, unmeasured, JUDGED_LOCKS, lock_word_steps[p].size(), lock_resumes[p].size());
      if (unmeasured > 0)
        fail($sformatf("panel%0d %s: %0d of %0d frames from the restart not measured", p, label,
                       unmeasured, JUDGED_LOCKS));
      if (lock_resumes[p].size() != 1)
        fail($sformatf("panel%0d %s: %0d restarts, lock lost after the first", p, label,
                       lock_resumes[p].size()));
    endtask

    // Locked panels, then one input frame sent without in_sof.  The raster
    // passes its active line twice in that longer frame.  From the frames
    // after it every panel must be measured again within two frames, or lose
    // lock, restart exactly at a lock point of crop line 0 and be measured.
    // The input moves by step cycles in that frame, within a quarter line.
    task merged_frame_crop(bit [2:0] which, longint rate, int step, string label);
      panel_config_t c [3];
      longint        f [3];
      longint        merged;
      bit            measured [3][JUDGED_LOCKS];
      bit            restarted [3][JUDGED_LOCKS];
      bit            one;
      bit            ok;
      int            first;
      int            resumes_before [3];
      for (int p = 0; p < 3; p++)
        c[p] = lock_panel(200 + 4 * p, 2, 4, 2, 32, stream.frame_lines, 0, 100, rate, 13, 9);
      enable_lock_panels(which, c, label, f);
      merged = -1;
      for (int p = 0; p < 3; p++) begin
        if (which[p] && f[p] < 0)
          return;
        if (which[p] && f[p] + 3 > merged)
          merged = f[p] + 3;
      end
      stream.sof_dropped[merged] = 1'b1;

      // Frames ahead of the lost in_sof
      for (longint g = merged - 3; g < merged; g++)
        for (int p = 0; p < 3; p++) begin
          if (!which[p] || g < f[p])
            continue;
          judge_lock_frame(p, c[p], g, label, one);
          if (!one)
            fail($sformatf("panel%0d %s: frame %0d not measured ahead of the frame without in_sof",
                           p, label, g));
        end
      while (!(stream.line_frame == merged && stream.line_index == 4))
        @(posedge vif.clk_core);
      stream.base_cycle += step;

      // Frames after it
      for (int p = 0; p < 3; p++)
        resumes_before[p] = lock_resumes[p].size();
      for (int k = 0; k < JUDGED_LOCKS; k++)
        for (int p = 0; p < 3; p++)
          if (which[p]) begin
            judge_lock_frame(p, c[p], merged + 1 + k, label, one);
            measured[p][k] = one;
            restarted[p][k] = 1'b0;
          end

      for (int p = 0; p < 3; p++) begin
        if (!which[p])
          continue;
        for (int r = resumes_before[p]; r < lock_resumes[p].size(); r++) begin
          longint g;
          g = resume_frame(c[p], lock_resumes[p][r]);
          if (g <= merged)
            fail($sformatf("panel%0d %s: restart at edge %0d not at a lock point of crop line 0 after the frame without in_sof",
                           p, label, lock_resumes[p][r]));
          else if (g - merged - 1 < JUDGED_LOCKS)
            restarted[p][g - merged - 1] = 1'b1;
        end
        first = -1;
        foreach (measured[p][k])
          if (measured[p][k] && first < 0)
            first = k;
        ok = first >= 0 && (first <= 1 || (first == 2 && restarted[p][first]));
        for (int k = first + 1; k < JUDGED_LOCKS && ok; k++)
          ok = measured[p][k];
        $display("panel%0d %s: frame %0d sent without in_sof, first measured frame after it %0d, %0d restarts after it",
                 p, label, merged, (first < 0) ? -1 : merged + 1 + first,
                 lock_resumes[p].size() - resumes_before[p]);
        if (!ok)
          fail($sformatf("panel%0d %s: measured frames after frame %0d are %p, restarts at %p",
                         p, label, merged, measured[p], restarted[p]));
      end
    endtask

    task test_unmeasured_lock();
      boot();
      monitor_delay = 400;
      ready_mode = READY_STRICT;
      reshape_stream(64, 8, 7, 240);
      fork
        jitter_frames();
      join_none
      idle_lock_line_crop(1);
      merged_frame_crop(3'b001, 64'd8413774, 0, "frame without in_sof, panel early");
      merged_frame_crop(3'b111, 64'd8363442, -6, "frame without in_sof, panels late");
      stop_stream_at_frame_end();
    endtask

    // -----------------------------------------------------------------------
    // Line start ahead of another frame's lock point
    // -----------------------------------------------------------------------

    localparam int EARLY_SHIFT = 8;

    // Port edge of h = 0 on each raster line that holds active line 0, from
    // the rise of the vertical sync, which lock_panel starts on that line
    longint first_line_starts [3][$];

    task watch_first_lines(int p);
      bit last_sync;
      last_sync = 1'b0;
      forever begin
        @(negedge vif.clk_core);
        if (!vif.panel_vsync[p])
          last_sync = 1'b0;
        if (vif.panel_valid[p]) begin
          if (vif.panel_vsync[p] && !last_sync)
            first_line_starts[p].push_back(vif.cycle);
          last_sync = vif.panel_vsync[p];
        end
      end
    endtask

    // Locked panels, then one input frame sent without in_sof, and the
    // input moved EARLY_SHIFT cycles later from the middle of that frame.
    // In the next frame each raster starts active line 0 that many cycles
    // ahead of the lock point of crop line 0, which belongs to another input
    // frame.  The lock point must count one loss of lock, PHASE_ERROR must
    // then hold the negative error of the two as a pair, and the raster must
    // restart at the lock point of crop line 0 of the frame after.
    task test_lost_sof_early();
      panel_config_t c [3];
      longint        f [3];
      longint        merged;
      longint        lock;
      longint        restart;
      longint        start;
      longint        error;
      longint        losses [3];
      int            resumes_before [3];
      logic [31:0]   phase_error;
      logic [31:0]   status;
      bit            one;
      string         label;
      label = "line start ahead after a frame without in_sof";
      boot();
      monitor_delay = 400;
      ready_mode = READY_STRICT;
      reshape_stream(64, 8, 7, 240);
      fork
        jitter_frames();
      join_none
      for (int p = 0; p < 3; p++) begin
        c[p] = lock_panel(200 + 4 * p, 2, 4, 2, 32, stream.frame_lines, 0, 100, 64'd8388608, 13, 9);
        fork
          automatic int q = p;
          watch_first_lines(q);
        join_none
      end
      enable_lock_panels(3'b111, c, label, f);
      merged = -1;
      for (int p = 0; p < 3; p++) begin
        if (f[p] < 0)
          return;
        if (f[p] + 2 > merged)
          merged = f[p] + 2;
      end
      stream.sof_dropped[merged] = 1'b1;

      // Locked ahead of the frame without in_sof
      for (int p = 0; p < 3; p++) begin
        judge_lock_frame(p, c[p], merged - 1, label, one);
        if (!one)
          fail($sformatf("panel%0d %s: frame %0d not measured", p, label, merged - 1));
        read_register(panel_register(p, REG_LOCK_STATUS), status);
        losses[p] = longint'(status[15:8]);
        resumes_before[p] = lock_resumes[p].size();
      end
      while (!(stream.line_frame == merged && stream.line_index == 4))
        @(posedge vif.clk_core);
      stream.base_cycle += EARLY_SHIFT;

      // Loss at the lock point of crop line 0 of the next frame.  The
      // registers are read from 40 cycles after it, more than 160 ns after
      // the edge that the status path counts from, and long before the
      // restart measures again.
      while (!crop_lock_point(c[0], merged + 1, 0, lock))
        @(posedge vif.clk_core);
      wait_until(lock + 40);
      for (int p = 0; p < 3; p++) begin
        void'(crop_lock_point(c[p], merged + 1, 0, lock));
        start = -1;
        foreach (first_line_starts[p][k])
          if (first_line_starts[p][k] > lock - quarter_line(c[p]) && first_line_starts[p][k] <= lock)
            start = first_line_starts[p][k];
        read_register(panel_register(p, REG_PHASE_ERROR), phase_error);
        read_register(panel_register(p, REG_LOCK_STATUS), status);
        error = start - lock;
        $display("panel%0d %s: frame %0d lock point %0d, active line 0 at %0d, PHASE_ERROR %0d, LOCK_STATUS %08h",
                 p, label, merged + 1, lock, start, $signed(phase_error[15:0]), status);
        if (start < 0 || error >= 0) begin
          fail($sformatf("panel%0d %s: no start of active line 0 within a quarter line ahead of the lock point %0d",
                         p, label, lock));
          continue;
        end
        if (phase_error[15:0] != 16'(error))
          fail($sformatf("panel%0d %s: PHASE_ERROR %0d after the loss, expected %0d", p, label,
                         $signed(phase_error[15:0]), error));
        if (status[0] || longint'(status[15:8]) != losses[p] + 1)
          fail($sformatf("panel%0d %s: LOCK_STATUS %08h after the loss, expected unlocked and %0d losses",
                         p, label, status, losses[p] + 1));
      end

      // Restart in the frame after
      for (int p = 0; p < 3; p++) begin
        while (!crop_lock_point(c[p], merged + 2, 0, restart))
          @(posedge vif.clk_core);
        wait_until(restart + 16);
        if (lock_resumes[p].size() != resumes_before[p] + 1 ||
            lock_resumes[p][lock_resumes[p].size() - 1] != restart)
          fail($sformatf("panel%0d %s: %0d restarts after the loss, expected one at edge %0d", p,
                         label, lock_resumes[p].size() - resumes_before[p], restart));
      end
      for (int p = 0; p < 3; p++) begin
        judge_lock_frame(p, c[p], merged + 3, label, one);
        if (!one)
          fail($sformatf("panel%0d %s: frame %0d not measured after the restart", p, label,
                         merged + 3));
      end
      stop_stream_at_frame_end();
    endtask

    // -----------------------------------------------------------------------
    // Derived lock point after a jam in mid-crop
    // -----------------------------------------------------------------------

    // Panels locked on crop lines 0 to 4 at phase 100, longer than the line
    // period, so that lock points of two crop lines are due at a time.  An
    // apply written as input line 4 starts, with the lock points of crop
    // lines 2 and 3 due, moves every crop to the last data line at
    // line_offset 1, whose lock line is an idle line period.  The jam drops
    // the lock points that are due.  Each panel must restart at the derived
    // lock point of crop line 0 of the next frame, and be measured there and
    // in the frame after without a loss.
    task test_derived_restart();
      panel_config_t tall [3];
      panel_config_t moved [3];
      int            classes [3];
      longint        f [3];
      longint        frame;
      longint        from;
      longint        done;
      longint        written;
      longint        first_lock;
      longint        last_lock;
      longint        resume;
      bit            restarted [3];
      bit            one;
      string         label;
      label = "restart on a derived lock point after a jam in mid-crop";
      boot();
      monitor_delay = 400;
      ready_mode = READY_STRICT;
      reshape_stream(64, 8, 7, 240);
      fork
        jitter_frames();
      join_none
      for (int p = 0; p < 3; p++) begin
        tall[p] = lock_panel(200 + 4 * p, 1, 4, 5, 32, stream.frame_lines, 0, 100, 64'd8388608, 13, 9);
        moved[p] = lock_panel(200 + 4 * p, stream.data_lines - 1, 4, 1, 32, stream.frame_lines, 1,
                              50, 64'd8388608, 13, 9);
        expect_legal(moved[p], stream.period_num, label);
        classes[p] = CLASS_LEGAL;
      end
      enable_lock_panels(3'b111, tall, label, f);
      frame = -1;
      for (int p = 0; p < 3; p++) begin
        if (f[p] < 0)
          return;
        if (f[p] + 1 > frame)
          frame = f[p] + 1;
      end
      for (int p = 0; p < 3; p++) begin
        judge_lock_frame(p, tall[p], frame, label, one);
        if (!one)
          fail($sformatf("panel%0d %s: frame %0d not measured", p, label, frame));
      end

      // Apply in input line 4 of the next frame
      frame++;
      for (int p = 0; p < 3; p++)
        write_panel(p, moved[p]);
      while (!(stream.line_frame == frame && stream.line_index == 4 && stream.sending))
        @(posedge vif.clk_core);
      written = vif.cycle;
      begin_apply(moved);
      from = vif.cycle;
      apply_wait(done);
      expect_settings(moved, from, done, 1'b0);
      panel_class = classes;

      // Restart on the derived lock point of the next frame
      for (int p = 0; p < 3; p++) begin
        longint expected;
        while (!crop_lock_point(moved[p], frame + 1, 0, expected))
          @(posedge vif.clk_core);
        wait_until(expected + 16);
        resume = -1;
        foreach (lock_resumes[p][k])
          if (resume < 0 && lock_resumes[p][k] >= from)
            resume = lock_resumes[p][k];
        $display("panel%0d %s: restart at edge %0d, derived lock point of frame %0d at %0d", p,
                 label, resume, frame + 1, expected);
        restarted[p] = resume >= 0 && resume == expected;
        if (!restarted[p])
          fail($sformatf("panel%0d %s: restart at edge %0d, expected the derived lock point %0d of frame %0d",
                         p, label, resume, expected, frame + 1));
      end

      // The APPLY write must come after the lock point of crop line 0 and
      // at least 64 cycles before that of crop line 4, so that the jam finds
      // lock points of later crop lines due
      void'(crop_lock_point(tall[0], frame, 0, first_lock));
      void'(crop_lock_point(tall[0], frame, 4, last_lock));
      $display("%s: APPLY written at edge %0d, lock points of crop lines 0 and 4 at %0d and %0d",
               label, written, first_lock, last_lock);
      if (written <= first_lock || written + 64 >= last_lock)
        fail($sformatf("%s: APPLY written at edge %0d, not between the lock points %0d and %0d",
                       label, written, first_lock, last_lock - 64));
      for (longint g = frame + 1; g <= frame + 2; g++)
        for (int p = 0; p < 3; p++) begin
          if (!restarted[p])
            continue;
          judge_lock_frame(p, moved[p], g, label, one);
          if (!one)
            fail($sformatf("panel%0d %s: frame %0d not measured", p, label, g));
        end
      for (int p = 0; p < 3; p++) begin
        int count;
        if (!restarted[p])
          continue;
        count = 0;
        foreach (lock_resumes[p][k])
          if (lock_resumes[p][k] >= from)
            count++;
        if (count != 1)
          fail($sformatf("panel%0d %s: %0d restarts after the apply", p, label, count));
      end
      stop_stream_at_frame_end();
    endtask

    // =======================================================================
    // HRESETn soon after rst_core_n
    // =======================================================================

    // Times of a reset pair: rst_core_n rises 0.2 ns after a clk_core edge,
    // and HRESETn falls 0.1 ns after an HCLK edge, gap_ns later or up to
    // the tolerance more.  The search runs over the next 1,000 clk_core
    // edges, and rst_core_n must be able to fall low_ns before its rise.
    task reset_pair_times(real gap_ns, real tolerance, real low_ns, output real rise,
                          output real fall);
      real core_edge;
      real core_period;
      real hclk_edge;
      real hclk_period;
      real best;
      real excess;
      real candidate;
      real bus_fall;
      @(posedge vif.clk_core);
      core_edge = $realtime;
      @(posedge vif.clk_core);
      core_period = $realtime - core_edge;
      core_edge = $realtime;
      @(posedge vif.HCLK);
      hclk_edge = $realtime;
      @(posedge vif.HCLK);
      hclk_period = $realtime - hclk_edge;
      hclk_edge = $realtime;
      best = 1.0e9;
      rise = 0.0;
      fall = 0.0;
      for (int k = 1; k < 1000 && best >= tolerance; k++) begin
        candidate = core_edge + real'(k) * core_period + 0.2;
        if (candidate - low_ns < $realtime + 1.0)
          continue;
        bus_fall = hclk_edge + $ceil((candidate + gap_ns - 0.1 - hclk_edge) / hclk_period) *
                   hclk_period + 0.1;
        excess = bus_fall - candidate - gap_ns;
        if (excess >= 0.0 && excess < best) begin
          best = excess;
          rise = candidate;
          fall = bus_fall;
        end
      end
    endtask

    task wait_restarts(longint counts [3], string label);
      longint from;
      longint limit;
      bit     done;
      from = vif.cycle;
      limit = from + 3 * (stream.frame_cycle(1) - stream.frame_cycle(0));
      done = 1'b0;
      while (vif.cycle < limit && !done) begin
        @(posedge vif.clk_core);
        done = 1'b1;
        for (int p = 0; p < 3; p++)
          if (panels[p].exact_restarts <= counts[p])
            done = 1'b0;
      end
      for (int p = 0; p < 3; p++)
        if (panels[p].exact_restarts <= counts[p])
          fail($sformatf("%s: panel%0d has not restarted after %0d cycles", label, p,
                         vif.cycle - from));
    endtask

    task restart_counts(output longint counts [3]);
      for (int p = 0; p < 3; p++)
        counts[p] = panels[p].exact_restarts;
    endtask

    // The frequency word of a reloaded panel is rate_m until its first
    // measurement after the restart, and close to it after that
    function void check_reload_words(string label);
      longint word;
      for (int p = 0; p < 3; p++) begin
        word = longint'(vif.panel_freq_word[p]);
        if (word == 0 || word < applied[p].rate_m - 64'h2_0000 ||
            word > applied[p].rate_m + 64'h2_0000)
          fail($sformatf("%s: panel%0d_freq_word %06h, rate_m %06h", label, p, word,
                         applied[p].rate_m));
      end
    endfunction

    // rst_core_n alone for low_ns, then HRESETn alone for bus_cycles HCLK
    // cycles from gap_ns after its rise.  Each reset acts alone, so the held
    // copy stays valid and the core reloads it.
    task reset_gap_trial(panel_config_t settings [3], real gap_ns, real low_ns, int bus_cycles);
      int          classes [3];
      longint      counts [3];
      logic [31:0] value;
      logic [31:0] status;
      real         rise;
      real         fall;
      real         bus_low;
      real         accepted;
      bit          kept;
      string       label;
      for (int p = 0; p < 3; p++)
        classes[p] = CLASS_LEGAL;
      restart_counts(counts);
      reset_pair_times(gap_ns, (gap_ns < 0.5) ? 0.05 : 0.3, low_ns, rise, fall);
      if (rise == 0.0) begin
        fail($sformatf("reset gap %0.1f ns: no pair of clock edges found", gap_ns));
        return;
      end
      wait_ns(rise - low_ns - $realtime);
      core_reset_begins();
      wait_ns(rise - $realtime);
      vif.rst_core_n = 1'b1;
      core_release = vif.cycle;
      core_release_ns = $realtime;
      wait_ns(fall - $realtime);
      vif.HRESETn = 1'b0;
      bus_low = $realtime;
      repeat (bus_cycles) @(posedge vif.HCLK);
      #0.2;
      vif.HRESETn = 1'b1;
      bus_low = $realtime - bus_low;
      for (int p = 0; p < 3; p++)
        staged[p] = '{default: 0};
      label = $sformatf("HRESETn %0.2f ns after rst_core_n rose", fall - core_release_ns);

      // APPLY[2] holds through both, and the reload ends within 170 ns of
      // the release of rst_core_n
      read_register(REG_APPLY, value);
      kept = value[2];
      for (int k = 0; k < 40 && value[1:0] != 0 && value[2]; k++) begin
        read_register(REG_APPLY, value);
        accepted = ahb.transfers[0].done_ns - 15.0 - core_release_ns;
        if (value[0] && accepted >= RELOAD_BOUND_NS)
          fail($sformatf("%s: APPLY reads %08h in a read accepted %0.1f ns after the release", label,
                         value, accepted));
      end
      kept = kept && value == 32'h4;
      read_register(REG_STATUS, status);
      $display("reset gap %0.2f ns (sought %0.2f), rst_core_n low %0.1f ns, HRESETn low %0.1f ns: APPLY %08h, STATUS %08h",
               fall - core_release_ns, gap_ns, low_ns, bus_low, value, status);
      if (!kept)
        fail($sformatf("%s: APPLY reads %08h afterwards, the held copy of three panels is lost",
                       label, value));
      if (!status[0])
        fail($sformatf("%s: STATUS %08h, core not active", label, status));
      check_reload_words(label);

      if (kept) begin
        expect_settings(applied, core_release, vif.cycle, 1'b1);
        wait_restarts(counts, label);
        return;
      end

      // Settings lost: the scoreboard follows a fresh apply of them
      held_valid = 1'b0;
      for (int p = 0; p < 3; p++) begin
        applied[p] = '{default: 0};
        panels[p].post(vif.cycle, EVENT_OFF, applied[p]);
        panels[p].hold = 1'b0;
      end
      restart_counts(counts);
      apply_settings(settings, classes);
      wait_restarts(counts, {label, ", applied again"});
    endtask

    // Both resets together with an overlap of 40 ns from the later fall:
    // the held copy is cleared and every panel is disabled until an apply
    task reset_overlap_trial(panel_config_t settings [3], real lead_ns);
      int          classes [3];
      longint      counts [3];
      logic [31:0] value;
      real         later;
      real         overlap;
      real         core_rise;
      real         bus_rise;
      for (int p = 0; p < 3; p++)
        classes[p] = CLASS_LEGAL;
      wait_ps($urandom_range(9999));
      if (lead_ns >= 0.0) begin
        core_reset_begins();
        wait_ns(lead_ns);
        vif.HRESETn = 1'b0;
      end
      else begin
        vif.HRESETn = 1'b0;
        wait_ns(-lead_ns);
        core_reset_begins();
      end
      held_valid = 1'b0;
      later = $realtime;
      wait_ns(40.0);
      fork
        begin
          release_core();
          core_rise = $realtime;
        end
        begin
          @(posedge vif.HCLK);
          #0.2;
          vif.HRESETn = 1'b1;
          bus_rise = $realtime;
        end
      join
      for (int p = 0; p < 3; p++)
        staged[p] = '{default: 0};
      overlap = ((core_rise < bus_rise) ? core_rise : bus_rise) - later;
      core_reload(1'b0);
      read_register(REG_APPLY, value);
      $display("resets overlapping by %0.2f ns, HRESETn falling %0.1f ns after rst_core_n: APPLY %08h",
               overlap, lead_ns, value);
      if (value != 0)
        fail($sformatf("resets overlapping by %0.2f ns: APPLY reads %08h", overlap, value));
      wait_cycles(8);
      for (int p = 0; p < 3; p++)
        if (vif.panel_freq_word[p] != 0)
          fail($sformatf("resets overlapping by %0.2f ns: panel%0d_freq_word %06h", overlap, p,
                         vif.panel_freq_word[p]));
      restart_counts(counts);
      apply_settings(settings, classes);
      wait_restarts(counts, "apply after both resets");
    endtask

    task test_reset_gap();
      panel_config_t settings [3];
      int            classes [3];
      logic [31:0]   value;
      real           gaps [$];
      real           fine;
      real           coarse;
      load_case("reset_gap");
      set_monitor_delay();
      boot();
      for (int p = 0; p < 3; p++) begin
        settings[p] = case_config(0, p);
        classes[p] = CLASS_LEGAL;
        panel_lock_required[p] = 1'b1;
      end
      start_stream(0, 32);
      apply_settings(settings, classes);
      read_register(REG_APPLY, value);
      if (value != 32'h4)
        fail($sformatf("APPLY reads %08h with three panels applied", value));
      wait_frames(2);

      // Steps of 1.5 ns from a random start up to 12 ns, where HRESETn falls
      // within about one HCLK period of the release, then coarser ones to
      // 250 ns
      gaps.push_back(0.01);
      gaps.push_back(0.1);
      fine = 0.3 + real'($urandom_range(14)) / 10.0;
      for (int k = 0; k < 8; k++)
        gaps.push_back(fine + 1.5 * real'(k));
      gaps.push_back(14.0);
      coarse = 17.0 + real'($urandom_range(460)) / 10.0;
      for (int k = 0; k < 5; k++)
        gaps.push_back(coarse + 46.6 * real'(k));
      foreach (gaps[k])
        reset_gap_trial(settings, gaps[k], 40.0 + real'($urandom_range(20000)) / 1000.0,
                        $urandom_range(6, 4));

      // Both together, HRESETn falling before, with or after rst_core_n
      for (int k = 0; k < 7; k++)
        reset_overlap_trial(settings, -20.0 + 6.6 * real'(k));
      wait_frames(1);
      wait_mid_frame(3);
      check_all_status("after the reset gaps");
      stop_stream_at_frame_end();
    endtask

    // =======================================================================
    // Lock points after rst_core_n and on long lines, catch-up at its limit
    // =======================================================================

    function longint nominal_rate(int h_total, longint period);
      return (longint'(h_total) * RATE_N + period / 2) / period;
    endfunction

    function longint distance(longint a, longint b);
      return (a > b) ? a - b : b - a;
    endfunction

    // First port edge of a record after a cycle, or -1
    function longint edge_after(longint edges [$], longint after);
      foreach (edges[k])
        if (edges[k] > after)
          return edges[k];
      return -1;
    endfunction

    // Port edge of a record nearest to a cycle, if one lies within reach
    function bit edge_near(longint edges [$], longint target, longint reach,
                           output longint found);
      bit any;
      any = 1'b0;
      found = -1;
      foreach (edges[k])
        if (distance(edges[k], target) <= reach &&
            (!any || distance(edges[k], target) < distance(found, target))) begin
          any = 1'b1;
          found = edges[k];
        end
      return any;
    endfunction

    // -----------------------------------------------------------------------
    // Restart after rst_core_n alone
    // -----------------------------------------------------------------------

    // 56 words in a 128-cycle line, frames of 8 data lines and 1 idle line.
    // Input line long_line lasts 208 cycles and the idle line 48, so frames
    // and crop lines keep their periods while the line before the lock line
    // of crop line 0 lasts longer than the line period.
    localparam int RELOAD_PERIOD = 128;
    localparam int RELOAD_DELAY  = 80;

    // A frame that starts this soon after the release of rst_core_n may come
    // before the jam of the reload, and the restart may then take the next
    localparam int RELOAD_WINDOW = 21;

    task reload_stream(int long_line);
      reshape_stream(RELOAD_PERIOD, 9, 8, 224);
      for (int i = long_line + 1; i < 9; i++)
        stream.line_shift[i] = RELOAD_DELAY;
    endtask

    // Full, one third and one fifth rate, h_total pixel periods to a line
    function void reload_panels(int crop_y, int offset, output panel_config_t c [3]);
      c[0] = lock_panel(20, crop_y, 64, 4, 128, 9, offset, 27, RATE_N, 14, 10);
      c[1] = lock_panel(100, crop_y, 24, 4, 42, 9, offset, 44,
                        nominal_rate(42, RELOAD_PERIOD), 13, 9);
      c[2] = lock_panel(160, crop_y, 12, 4, 26, 9, offset, 60,
                        nominal_rate(26, RELOAD_PERIOD), 12, 8);
    endfunction

    // Three locked panels, then rst_core_n alone for 40 to 60 ns from the
    // given offset into a frame.  The reload jams each panel, which must
    // restart exactly on the lock point of crop line 0, phase cycles after
    // the transfer of input line crop_y + line_offset, in the first frame
    // that starts after the jam.  Every frame carries that line, so no lock
    // point is derived.  Crop line 0 of the two frames after the restart
    // must start on its own lock point too, exactly at full rate and within
    // 2 cycles at the lower rates.
    task reload_trial(int long_line, int crop_y, int offset, int reset_offset, string label);
      panel_config_t next [3];
      int            classes [3];
      longint        from;
      longint        done;
      longint        target;
      longint        first_frame;
      longint        first_start;
      longint        resume;
      longint        start;
      longint        previous;
      longint        lock;
      longint        found;
      longint        restart_frame;
      longint        error;
      bit            second_ok;
      int            line;
      int            tolerance;
      logic [31:0]   value;
      line = crop_y + offset;
      reload_stream(long_line);
      reload_panels(crop_y, offset, next);
      for (int p = 0; p < 3; p++) begin
        classes[p] = CLASS_LEGAL;
        expect_legal(next[p], RELOAD_PERIOD, label);
        panel_lock_required[p] = 1'b1;
        panel_scoreboard[p] = 1'b1;
      end
      apply_window(next, classes, from, done);
      wait_frames(3);
      for (int p = 0; p < 3; p++) begin
        read_register(panel_register(p, REG_LOCK_STATUS), value);
        if (!value[0])
          fail($sformatf("panel%0d %s: LOCK_STATUS %08h before rst_core_n", p, label, value));
      end

      // rst_core_n alone, asynchronous to both clocks
      target = frame_offset_cycle(reset_offset, vif.cycle + 2);
      wait_until(target);
      wait_ps(200 + $urandom_range(8000));
      core_reset_begins();
      wait_ns(40.0 + real'($urandom_range(20000)) / 1000.0);
      release_core();
      core_reload(1'b1);
      while (!frame_after(core_release, first_frame, first_start))
        @(posedge vif.clk_core);
      second_ok = first_start < core_release + RELOAD_WINDOW;
      $display("%s: rst_core_n released at edge %0d, frame %0d starts at %0d", label,
               core_release, first_frame, first_start);
      wait_frames(4);

      for (int p = 0; p < 3; p++) begin
        resume = edge_after(lock_resumes[p], core_release);
        restart_frame = -1;
        for (int k = 0; k < (second_ok ? 2 : 1); k++)
          if (restart_frame < 0 && line_start(first_frame + k, line, start) &&
              resume == start + next[p].phase)
            restart_frame = first_frame + k;
        if (restart_frame < 0) begin
          string expected;
          expected = "";
          for (int k = 0; k < (second_ok ? 2 : 1); k++)
            if (line_start(first_frame + k, line, start))
              expected = {expected, (k > 0) ? " or" : "",
                          $sformatf(" %0d (frame %0d, input line %0d at %0d)",
                                    start + next[p].phase, first_frame + k, line, start)};
          previous = -1;
          for (longint f = first_frame; f <= first_frame + 1; f++)
            if (line_start(f, line - 1, start) && start < resume)
              previous = start;
          fail($sformatf("panel%0d %s: restart at edge %0d, %0d cycles after the start of input line %0d; expected the lock point of crop line 0 at%0s, phase %0d",
                         p, label, resume, resume - previous, line - 1, expected, next[p].phase));

          // The later frames are judged from the frame nearest the restart
          restart_frame = first_frame;
          if (second_ok && line_start(first_frame, line, start) &&
              line_start(first_frame + 1, line, lock) && distance(resume, lock) < distance(resume, start))
            restart_frame = first_frame + 1;
        end
        else
          $display("panel%0d %s: restart at edge %0d, expected %0d, the lock point of crop line 0 of frame %0d",
                   p, label, resume, resume, restart_frame);

        // The frames after the restart
        tolerance = (next[p].rate_m == RATE_N) ? 0 : 2;
        for (longint f = restart_frame + 1; f <= restart_frame + 2; f++) begin
          if (!line_start(f, line, start)) begin
            fail($sformatf("panel%0d %s: frame %0d has no input line %0d", p, label, f, line));
            continue;
          end
          lock = start + next[p].phase;
          if (!edge_near(lock_line_starts[p], lock, quarter_line(next[p]), found)) begin
            fail($sformatf("panel%0d %s: no start of crop line 0 of frame %0d within a quarter line of its lock point %0d",
                           p, label, f, lock));
            continue;
          end
          error = found - lock;
          $display("panel%0d %s: crop line 0 of frame %0d starts at edge %0d, lock point %0d",
                   p, label, f, found, lock);
          if (distance(found, lock) > tolerance)
            fail($sformatf("panel%0d %s: crop line 0 of frame %0d starts at edge %0d, expected %0d (lock point), %0d cycles off",
                           p, label, f, found, lock, error));
        end
      end
    endtask

    task test_reset_lock();
      boot();
      monitor_delay = 400;
      ready_mode = READY_STRICT;
      for (int p = 0; p < 3; p++)
        watch_lock_panel(p, 8);

      // Input line 1 long, crop line 0 on input line 2, reset in line 4
      reload_trial(1, 2, 0, 2 * RELOAD_PERIOD + RELOAD_DELAY + 2 * RELOAD_PERIOD +
                   $urandom_range(60), "rst_core_n mid-frame, lock line 2");

      // Input line 0 long, lock line 1 at line_offset 1.  A reset in the idle
      // line leaves no line start of the frame to count, and one across the
      // frame start lets the restart take the second frame after it.
      reload_trial(0, 0, 1, 8 * RELOAD_PERIOD + RELOAD_DELAY + $urandom_range(4),
                   "rst_core_n in the idle line, lock line 1");
      reload_trial(0, 0, 1, 9 * RELOAD_PERIOD - 7, "rst_core_n across the frame start, lock line 1");
      stop_stream_at_frame_end();
    endtask

    // -----------------------------------------------------------------------
    // Derived lock point beyond 65,536 cycles
    // -----------------------------------------------------------------------

    // 48 words in a 40,000-cycle line, frames of 6 data lines and 1 idle
    // line, after one short frame.  The panel crops input line 5 at
    // line_offset 1 with phase 25,740, so the lock point of crop line 0 is
    // derived, 40,000 + 25,740 cycles after the start of line 5.  The restart
    // must fall on it, and the one active line of the next frame must start
    // on it exactly, since the raster line lasts 40,000 cycles at the
    // nominal rate of 2/5.  Each frame costs about 280,000 cycles, so two
    // frames are judged.
    localparam int LONG_PERIOD = 40000;
    localparam int LONG_FRAMES = 2;

    task test_long_lock();
      panel_config_t next [3];
      int            classes [3];
      panel_config_t c;
      longint        from;
      longint        done;
      longint        first;
      longint        last_start;
      longint        previous_start;
      longint        lock;
      longint        found;
      string         label;
      label = "lock point beyond 65,536 cycles";
      boot();
      c = lock_panel(64, 5, 16, 1, 16000, 7, 1, 25740, nominal_rate(16000, LONG_PERIOD), 5, 1);
      monitor_delay = quarter_line(c) + 64;
      ready_mode = READY_STRICT;
      expect_legal(c, LONG_PERIOD, label);
      watch_lock_panel(0, c.h_active_start);
      next = applied;
      next[0] = c;
      classes = '{CLASS_LEGAL, CLASS_OFF, CLASS_OFF};
      panel_idle_lock[0] = 1'b1;
      panel_lock_required[0] = 1'b1;
      panel_scoreboard[0] = 1'b1;

      // Enabled in a short frame with data on lines 0 and 1 only, which
      // gives no lock point of crop line 0.  The restart frame then follows
      // a whole frame counted since rst_core_n.
      next_shape(64, 7, 2, 192);
      apply_window(next, classes, from, done);
      if (stream.line_frame != stream.frame_base)
        fail($sformatf("panel0 %s: the enable landed after the short frame", label));
      next_shape(LONG_PERIOD, 7, 6, 192);
      first = stream.frame_base;

      for (longint f = first; f < first + LONG_FRAMES; f++) begin
        while (!line_start(f, c.crop_y, last_start))
          @(posedge vif.clk_core);
        void'(line_start(f, c.crop_y - 1, previous_start));
        lock = 2 * last_start - previous_start + c.phase;
        wait_until(lock + quarter_line(c) + 16);
        if (f == first)
          found = edge_after(lock_resumes[0], done);
        else if (!edge_near(lock_line_starts[0], lock, quarter_line(c), found)) begin
          fail($sformatf("panel0 %s: no start of crop line 0 of frame %0d within a quarter line of its lock point %0d",
                         label, f, lock));
          continue;
        end
        $display("panel0 %s: %0s of frame %0d at edge %0d, expected %0d (input line %0d at %0d, %0d cycles after line %0d, phase %0d)",
                 label, (f == first) ? "restart" : "crop line 0", f, found, lock, c.crop_y,
                 last_start, last_start - previous_start, c.crop_y - 1, c.phase);
        if (found != lock)
          fail($sformatf("panel0 %s: %0s of frame %0d at edge %0d, expected %0d, %0d cycles off",
                         label, (f == first) ? "restart" : "crop line 0", f, found, lock,
                         found - lock));
      end
      panel_idle_lock[0] = 1'b0;
      stream.stop();
    endtask

    // -----------------------------------------------------------------------
    // Catch-up of all the blanking after the active window
    // -----------------------------------------------------------------------

    // Port edge of h = 0 of every raster line of a full-rate panel, from the
    // rise of its horizontal sync
    longint sync_line_starts [3][$];

    task watch_sync_starts(int p, int h_sync_start);
      bit last_sync;
      last_sync = 1'b0;
      forever begin
        @(negedge vif.clk_core);
        if (vif.panel_valid[p]) begin
          if (vif.panel_hsync[p] && !last_sync)
            sync_line_starts[p].push_back(vif.cycle - h_sync_start);
          last_sync = vif.panel_hsync[p];
        end
      end
    endtask

    // Frames of 10 line periods, data on lines 0 to 8.  Line 1 lasts one
    // cycle less than h_total and line 4 four less, so a full-rate panel on
    // crop lines 0 to 7 starts up to 4 cycles late.  The active window ends
    // one pixel period before h_total, and catch_up is that one period.
    // After each line start the next raster line must start h_total pixel
    // periods later, less min(e, catch_up) when the line started e cycles
    // late.
    localparam int CATCH_FRAMES = 3;

    task catch_up_case(int h_total, int crop_width, int phase);
      panel_config_t next [3];
      int            classes [3];
      panel_config_t c;
      longint        from;
      longint        done;
      longint        period;
      longint        lock;
      longint        start;
      longint        line_begin;
      longint        following;
      longint        expected;
      longint        error;
      longint        restart;
      longint        last_frame;
      int            offsets [10];
      int            late;
      int            on_time;
      int            cut;
      bit            matched;
      string         label;
      label = $sformatf("catch-up at h_total %0d", h_total);
      reshape_stream(h_total, 10, 9, 4 * ((h_total + 3) / 4));

      // Frame of 10 * h_total - 5 cycles, lines placed by their shifts
      stream.period_num = 10 * h_total - 5;
      stream.period_den = 10;
      offsets[0] = 0;
      for (int i = 1; i < 10; i++)
        offsets[i] = offsets[i - 1] + h_total - ((i == 2) ? 1 : (i == 5) ? 4 : 0);
      for (int i = 1; i < 10; i++)
        stream.line_shift[i] = offsets[i] - int'((longint'(i) * stream.period_num) / 10);

      c = lock_panel(0, 0, crop_width, 8, h_total, 10, 0, phase, RATE_N, 9, 4);
      c.h_active_start = 11;
      c.h_sync_start = 62;
      c.h_sync_end = 63;
      c.catch_up = h_total - (c.h_active_start + crop_width);
      expect_legal(c, h_total, label);
      next = applied;
      next[0] = c;
      classes = '{CLASS_LEGAL, CLASS_OFF, CLASS_OFF};
      panel_lock_required[0] = 1'b1;
      panel_scoreboard[0] = 1'b1;
      apply_window(next, classes, from, done);
      wait_frames(CATCH_FRAMES + 2);
      wait_cycles(2 * h_total);

      // Each crop line start after the restart, against its lock point
      restart = edge_after(lock_resumes[0], done);
      last_frame = newest_frame - 1;
      late = 0;
      on_time = 0;
      foreach (lock_line_starts[0][k]) begin
        line_begin = lock_line_starts[0][k];
        if (line_begin < restart)
          continue;
        matched = 1'b0;
        for (longint f = 0; f <= last_frame && !matched; f++)
          for (int n = 0; n < c.crop_height && !matched; n++)
            if (line_start(f, c.crop_y + n, start) &&
                distance(line_begin, start + c.phase) <= quarter_line(c)) begin
              matched = 1'b1;
              lock = start + c.phase;
            end
        if (!matched)
          continue;
        error = line_begin - lock;
        if (panels[0].word_at(line_begin) != RATE_N) begin
          fail($sformatf("panel0 %s: freq_word %06h at the line start at edge %0d", label,
                         panels[0].word_at(line_begin), line_begin));
          continue;
        end
        cut = (error <= 0) ? 0 : (error < c.catch_up) ? int'(error) : c.catch_up;
        expected = line_begin + h_total - cut;
        following = edge_after(sync_line_starts[0], line_begin);
        if (error > 0)
          late++;
        else
          on_time++;
        if (trace_lock || error > 0)
          $display("panel0 %s: line start at edge %0d, %0d cycles from its lock point, next line at %0d, expected %0d",
                   label, line_begin, error, following, expected);
        if (following != expected)
          fail($sformatf("panel0 %s: line start at edge %0d, %0d cycles from its lock point; next raster line at edge %0d, expected %0d",
                         label, line_begin, error, following, expected));
      end
      $display("panel0 %s: %0d late line starts and %0d others checked", label, late, on_time);
      if (late < 4 * CATCH_FRAMES)
        fail($sformatf("panel0 %s: only %0d late line starts checked", label, late));
    endtask

    task test_catch_up();
      boot();
      monitor_delay = 400;
      ready_mode = READY_STRICT;
      watch_lock_panel(0, 11);
      fork
        watch_sync_starts(0, 62);
      join_none
      catch_up_case(80, 68, 45);
      catch_up_case(100, 88, 55);
      stop_stream_at_frame_end();
    endtask

    // -----------------------------------------------------------------------
    // Jam in the cycle of a measured pair
    // -----------------------------------------------------------------------

    // Input lines of 30 words every 32 cycles, frames of 14 line periods.
    // Panel 0 alternates between two settings whose raster line lasts the
    // input line period at rate_m 0xEFFFFF.  After each restart the pacer
    // starts from a cleared residue, so crop line 1 starts one cycle after
    // its lock point and crop line 2 on its lock point.  Each apply jams
    // the panel in its restart frame, with the APPLY write ending at an
    // offset from the lock point of crop line 2 that narrows most the gaps
    // left by the attempts before it.  Where the jam withholds that line
    // start, PHASE_ERROR must keep the error of crop line 1.
    localparam int  JAM_LINE       = 2;
    localparam int  JAM_READ_DELAY = 200;
    localparam int  JAM_ATTEMPTS   = 32;

    // Window of write ends around the lock point, wider than the 44 ns in
    // which an apply reaches the core by several core cycles on each side
    localparam real JAM_LOW_NS     = -100.0;
    localparam real JAM_HIGH_NS    = 30.0;

    typedef struct {
      real    offset_ns;
      bit     shown;
      longint error;
      longint previous;
    } jam_attempt_t;

    jam_attempt_t jam_attempts [$];
    longint       jam_valids [$];
    real          jam_period = 8.474;

    // Port edge of every valid
    task watch_jam_valids(int p);
      forever begin
        @(negedge vif.clk_core);
        if (vif.panel_valid[p])
          jam_valids.push_back(vif.cycle);
      end
    endtask

    // Steps between neighbouring offsets of the attempts and the window's
    // ends, with one more offset added: the widest, and the sum of their
    // squares, which an offset in the middle of the widest lowers most
    function void offset_gaps(real extra, output real widest, output real spread);
      real offsets [$];
      offsets.push_back(JAM_LOW_NS);
      offsets.push_back(JAM_HIGH_NS);
      offsets.push_back(extra);
      foreach (jam_attempts[k])
        offsets.push_back(jam_attempts[k].offset_ns);
      offsets.sort();
      widest = 0.0;
      spread = 0.0;
      for (int k = 1; k < offsets.size(); k++)
        if (offsets[k] >= JAM_LOW_NS && offsets[k - 1] <= JAM_HIGH_NS) begin
          if (offsets[k] - offsets[k - 1] > widest)
            widest = offsets[k] - offsets[k - 1];
          spread += (offsets[k] - offsets[k - 1]) * (offsets[k] - offsets[k - 1]);
        end
    endfunction

    function real widest_gap();
      real widest;
      real spread;
      offset_gaps(JAM_LOW_NS, widest, spread);
      return widest;
    endfunction

    // Write APPLY from the HCLK edge whose data phase ends at the offset
    // that narrows the gaps most.  The address phase is sampled at the
    // first HCLK edge after the start and the data phase ends at the second.
    task aim_apply(panel_config_t next [3], longint lock, output bit placed, output real offset,
                   output longint from, output longint done);
      longint reference_edge;
      real    reference_ns;
      real    period;
      real    hclk_ns;
      real    hclk_period;
      real    lock_ns;
      real    candidate;
      real    widest;
      real    spread;
      real    best_spread;
      int     best;
      @(posedge vif.clk_core);
      #0.1;
      reference_edge = vif.cycle;
      reference_ns = $realtime - 0.1;
      @(posedge vif.clk_core);
      period = $realtime - reference_ns;
      jam_period = period;
      @(posedge vif.HCLK);
      hclk_ns = $realtime;
      @(posedge vif.HCLK);
      hclk_period = $realtime - hclk_ns;
      hclk_ns = $realtime;
      lock_ns = reference_ns + real'(lock - reference_edge) * period;
      placed = 1'b0;
      offset = 0.0;
      from = vif.cycle;
      done = vif.cycle;
      best = -1;
      best_spread = 0.0;
      for (int k = 0; hclk_ns + real'(k + 2) * hclk_period - lock_ns <= JAM_HIGH_NS; k++) begin
        candidate = hclk_ns + real'(k + 2) * hclk_period - lock_ns;
        if (candidate < JAM_LOW_NS)
          continue;
        offset_gaps(candidate, widest, spread);
        if (best < 0 || spread < best_spread - 0.001) begin
          best = k;
          best_spread = spread;
        end
      end
      if (best < 0) begin
        fail($sformatf("jam_measure: no HCLK edge left before the lock point at edge %0d", lock));
        return;
      end
      repeat (best)
        @(posedge vif.HCLK);
      placed = 1'b1;
      offset = $realtime + 2.0 * hclk_period - lock_ns;
      begin_apply(next);
      from = vif.cycle;
      ahb.clear();
      ahb.push(1'b1, REG_APPLY, 32'h1);
      ahb.run(1'b1);

      // The response is sampled half a period before the data phase ends
      if (ahb.transfers[0].error || ahb.transfers[0].waits != 0 ||
          distance(longint'(1000.0 * (ahb.transfers[0].done_ns + hclk_period / 2.0 - lock_ns)),
                   longint'(1000.0 * offset)) > 10)
        fail($sformatf("jam_measure: APPLY write ended %0.3f ns from the lock point, planned %0.3f ns",
                       ahb.transfers[0].done_ns + hclk_period / 2.0 - lock_ns, offset));
      held_valid = 1'b1;
      settle_apply(done);
      expect_settings(next, from, done, 1'b0);
    endtask

    // Crop line of a line start in frame f, by its lock point within a
    // quarter line
    function bit line_of_start(panel_config_t c, longint f, longint start, output int n,
                               output longint lock);
      for (n = 0; n < c.crop_height; n++)
        if (crop_lock_point(c, f, n, lock) && distance(start, lock) <= quarter_line(c))
          return 1'b1;
      return 1'b0;
    endfunction

    // Line starts shown at the ports from the restart to the last valid: the
    // restart, every start of an active line found from its first active
    // pixel, and the start of the next line when its h = 0 was shown before
    // the active pixels
    function void shown_starts(panel_config_t c, longint f, longint restart, longint last_valid,
                               output longint starts [$]);
      longint newest;
      longint lock;
      int     n;
      int     count;
      starts.delete();
      starts.push_back(restart);
      foreach (lock_line_starts[0][k])
        if (lock_line_starts[0][k] > restart && lock_line_starts[0][k] <= last_valid)
          starts.push_back(lock_line_starts[0][k]);
      newest = starts[starts.size() - 1];
      count = 0;
      foreach (jam_valids[k])
        if (jam_valids[k] > newest && jam_valids[k] <= last_valid) begin
          count++;
          if (count == c.h_total && line_of_start(c, f, newest, n, lock) &&
              n + 1 < c.crop_height)
            starts.push_back(jam_valids[k]);
        end
    endfunction

    // One jam: the old settings in force since the restart in frame f, the
    // lock point of the aimed pair, the reads after the jam and the restart
    // of the next settings.  A line start shown at the ports is measured
    // once its lock point has come.  A lock point that comes in the cycle of
    // the jam or the one before may or may not be paired, so either value
    // passes then.
    function void judge_jam(int attempt, string label, panel_config_t old, panel_config_t next,
                            longint f, longint restart, real offset, longint aimed,
                            longint read_cycle, longint read_end, logic [31:0] status,
                            logic [31:0] phase_error, longint resume);
      longint       starts [$];
      longint       last_valid;
      longint       lock;
      longint       expected;
      longint       alternative;
      longint       error;
      longint       line_zero;
      longint       value;
      int           n;
      bit           shown;
      jam_attempt_t record;
      string        detail;
      last_valid = -1;
      foreach (jam_valids[k])
        if (jam_valids[k] < resume)
          last_valid = jam_valids[k];
      shown_starts(old, f, restart, last_valid, starts);

      expected = 0;
      alternative = 0;
      shown = 1'b0;
      error = 0;
      detail = "";
      foreach (starts[k]) begin
        if (!line_of_start(old, f, starts[k], n, lock))
          continue;
        detail = {detail, $sformatf(" %0d:%0d", n, starts[k] - lock)};
        if (lock == aimed) begin
          shown = 1'b1;
          error = starts[k] - lock;
        end
        if (lock <= starts[k] || lock < last_valid) begin
          expected = starts[k] - lock;
          alternative = expected;
        end
        else if (lock <= last_valid + 1) begin
          alternative = expected;
          expected = starts[k] - lock;
        end
      end
      value = longint'($signed(phase_error[15:0]));
      $display("jam_measure %0d %s: APPLY write ends %0.1f ns from the lock point of crop line %0d at edge %0d, outputs fell after edge %0d, line start %0s, errors at the ports%0s, last %0d, PHASE_ERROR %0d, LOCK_STATUS %08h, restart at edge %0d",
               attempt, label, offset, JAM_LINE, aimed, last_valid, shown ? "shown" : "withheld",
               detail, expected, value, status, resume);

      if ((value != expected && value != alternative) || phase_error[31:16] != 0)
        fail($sformatf("jam_measure %0d %s: PHASE_ERROR %08h read at edge %0d after the jam, last error measured at the ports %0d",
                       attempt, label, phase_error, read_cycle, expected));
      if (status[0] || status[15:8] != 0)
        fail($sformatf("jam_measure %0d %s: LOCK_STATUS %08h read at edge %0d after the jam",
                       attempt, label, status, read_cycle));

      // Reads past the refresh bound of the fall and ahead of the restart
      if (read_cycle < last_valid + 24 || read_end >= resume)
        fail($sformatf("jam_measure %0d %s: reads from edge %0d to %0d, outputs fell after edge %0d, restart at %0d",
                       attempt, label, read_cycle, read_end, last_valid, resume));
      foreach (lock_word_steps[0][k])
        if (lock_word_steps[0][k] > last_valid + 3 && lock_word_steps[0][k] < resume)
          fail($sformatf("jam_measure %0d %s: panel0_freq_word steps at edge %0d between the jam and the restart",
                         attempt, label, lock_word_steps[0][k]));
      if (!crop_lock_point(next, f + 1, 0, line_zero) || resume != line_zero)
        fail($sformatf("jam_measure %0d %s: restart at edge %0d, lock point of crop line 0 of frame %0d at %0d",
                       attempt, label, resume, f + 1, line_zero));

      record.offset_ns = offset;
      record.shown = shown;
      record.error = error;
      record.previous = expected;
      jam_attempts.push_back(record);
    endfunction

    // Sorted by offset, the attempts must withhold the line start up to one
    // offset and show it from the next on, less than a core cycle apart.
    // The jam of the last one withheld is then raised in the cycle of the
    // pair, whatever the latency of the apply.
    function void judge_jam_sweep();
      jam_attempt_t sorted [$];
      int           first_shown;
      int           withheld;
      sorted = jam_attempts;
      sorted.sort() with (item.offset_ns);
      first_shown = -1;
      withheld = 0;
      foreach (sorted[k]) begin
        if (sorted[k].shown && first_shown < 0)
          first_shown = k;
        if (!sorted[k].shown) begin
          withheld++;
          if (first_shown >= 0)
            fail($sformatf("jam_measure: line start withheld by the write at %0.1f ns, shown by the earlier one at %0.1f ns",
                           sorted[k].offset_ns, sorted[first_shown].offset_ns));
        end
      end
      $display("jam_measure: %0d attempts, %0d withheld the line start, widest gap %0.2f ns from %0.1f to %0.1f ns",
               sorted.size(), withheld, widest_gap(), JAM_LOW_NS, JAM_HIGH_NS);
      if (widest_gap() >= jam_period)
        fail($sformatf("jam_measure: the writes leave a gap of %0.2f ns, a core cycle is %0.3f ns",
                       widest_gap(), jam_period));
      if (first_shown <= 0) begin
        fail($sformatf("jam_measure: no attempt %0s the line start",
                       (first_shown < 0) ? "showed" : "withheld"));
        return;
      end
      $display("jam_measure: last withheld at %0.1f ns after an error of %0d, first shown at %0.1f ns with an error of %0d",
               sorted[first_shown - 1].offset_ns, sorted[first_shown - 1].previous,
               sorted[first_shown].offset_ns, sorted[first_shown].error);
      if (sorted[first_shown].offset_ns - sorted[first_shown - 1].offset_ns >= jam_period)
        fail("jam_measure: the last withheld and the first shown line start are a core cycle or more apart");
      if (sorted[first_shown].error != 0)
        fail($sformatf("jam_measure: the aimed line start is %0d cycles from its lock point",
                       sorted[first_shown].error));
      if (sorted[first_shown - 1].previous == 0)
        fail("jam_measure: the error before the withheld line start is 0, so the read cannot tell");
    endfunction

    task test_jam_measure();
      panel_config_t settings [2];
      panel_config_t next [3];
      int            classes [3];
      longint        f;
      longint        restart;
      longint        aimed;
      longint        resume;
      longint        from;
      longint        done;
      longint        read_cycle;
      longint        read_end;
      logic [31:0]   status;
      logic [31:0]   phase_error;
      real           offset;
      bit            placed;
      int            old;
      boot();
      monitor_delay = 400;
      ready_mode = READY_BOUNDED;
      settings[0] = lock_panel(12, 2, 8, 6, 30, 14, 1, 141, 64'hEFFFFF, 15, 12);
      settings[0].h_active_start = 16;
      settings[0].h_sync_start = 6;
      settings[0].h_sync_end = 15;
      settings[0].v_active_start = 3;
      settings[0].v_sync_start = 11;
      settings[0].v_sync_end = 13;
      settings[1] = settings[0];
      settings[1].crop_x = 8;
      settings[1].crop_y = 1;
      settings[1].phase = 85;
      settings[1].h_sync_start = 2;
      settings[1].h_sync_end = 10;
      settings[1].v_sync_start = 12;
      settings[1].v_sync_end = 14;
      next_shape(32, 14, 12, 120);
      jam_attempts.delete();
      fork
        watch_jam_valids(0);
      join_none
      watch_lock_panel(0, settings[0].h_active_start);
      clear_lock_records(0);

      // Enable, then find the restart
      panel_scoreboard[0] = 1'b0;
      next = applied;
      next[0] = settings[0];
      classes = '{CLASS_ANY, CLASS_OFF, CLASS_OFF};
      apply_window(next, classes, from, done);
      restart = -1;
      while (restart < 0 && vif.cycle < done + 2000) begin
        @(posedge vif.clk_core);
        restart = edge_after(lock_resumes[0], from);
      end
      f = resume_frame(settings[0], restart);
      if (f < 0) begin
        fail($sformatf("jam_measure: enable restarts at edge %0d, not at a lock point of crop line 0",
                       restart));
        return;
      end

      // One jam in each restart frame, alternating the settings
      old = 0;
      for (int attempt = 0; attempt < JAM_ATTEMPTS; attempt++) begin
        if (attempt >= 2 && widest_gap() < jam_period - 0.1)
          break;
        write_panel(0, settings[1 - old]);
        next = applied;
        next[0] = settings[1 - old];
        while (!crop_lock_point(settings[old], f, JAM_LINE, aimed))
          @(posedge vif.clk_core);
        aim_apply(next, aimed, placed, offset, from, done);
        if (!placed)
          break;
        wait_until(aimed + JAM_READ_DELAY);
        read_cycle = vif.cycle;
        read_register(panel_register(0, REG_LOCK_STATUS), status);
        read_register(panel_register(0, REG_PHASE_ERROR), phase_error);
        read_end = vif.cycle;
        resume = -1;
        while (resume < 0 && vif.cycle < aimed + 2000) begin
          @(posedge vif.clk_core);
          resume = edge_after(lock_resumes[0], aimed);
        end
        if (resume < 0) begin
          fail($sformatf("jam_measure %0d: no restart after the jam at the lock point %0d", attempt,
                         aimed));
          break;
        end
        wait_cycles(2);
        judge_jam(attempt, old ? "B to A" : "A to B", settings[old], settings[1 - old], f, restart,
                  offset, aimed, read_cycle, read_end, status, phase_error, resume);
        restart = resume;
        f++;
        old = 1 - old;
      end
      judge_jam_sweep();
      stream.stop();
    endtask

    // =======================================================================
    // Memory BIST
    // =======================================================================

    // Length of March C- on 512 words with its start and drain, counted in
    // clk_core edges as described in the interface, section 9
    localparam int BIST_EDGES       = 5132;
    localparam int BIST_RESET_EDGES = 5134;

    // Rising edges of clk_core from the next one to the one after which
    // bist_done is 1.  With quiet set, the panels are held to 0 from the
    // eighth edge on.
    task bist_edges(bit quiet, output int edges);
      edges = 0;
      while (edges < 60000) begin
        @(posedge vif.clk_core);
        edges++;
        if (quiet && edges == 8) begin
          bist_quiet = 1'b1;
          for (int p = 0; p < 3; p++) begin
            panel_word_expected[p] = applied[p].rate_m;
            panel_word_check[p] = 1'b1;
          end
        end
        @(negedge vif.clk_core);
        if (vif.bist_fail && !vif.bist_done)
          fail("bist_fail before bist_done");
        if (vif.bist_done)
          break;
      end
      if (!vif.bist_done)
        fail("bist_done never rose");
    endtask

    // The BIST register reads 0 from 160 ns after edge 3 until bist_done,
    // counting edges as bist_edges does
    task check_bist_cleared(string label);
      logic [31:0] value;
      repeat (3) @(posedge vif.clk_core);
      wait_ns(160.0);
      read_register(REG_BIST, value);
      if (value != 0)
        fail($sformatf("%s: BIST reads %08h 160 ns after edge 3, not 0", label, value));

      repeat (BIST_EDGES / 2) @(posedge vif.clk_core);
      read_register(REG_BIST, value);
      if (value != 0)
        fail($sformatf("%s: BIST reads %08h midway through the test, not 0", label, value));
    endtask

    task test_bist();
      logic [31:0] value;
      int          edges;
      longint      recovered [3];
      load_case("bist");
      set_monitor_delay();
      boot();
      apply_phase(0);
      start_stream(0, 32);
      wait_frames(2);
      wait_mid_frame(2);

      // Raised in mid-traffic
      for (int p = 0; p < 3; p++) begin
        panels[p].post(vif.cycle, EVENT_SUSPEND, applied[p]);
        panel_zero_change_ok[p] = 1'b1;
      end
      wait_ns($urandom_range(8) + 0.2);
      vif.bist_enable = 1'b1;
      fork
        bist_edges(1'b1, edges);
        check_bist_cleared("BIST");
      join
      $display("BIST done at the %0d-th clk_core edge from the first one with bist_enable high",
               edges);
      if (edges != BIST_EDGES)
        fail($sformatf("BIST done at edge %0d after bist_enable rose, not %0d", edges,
                       BIST_EDGES));
      if (vif.bist_fail)
        fail("bist_fail with fault-free macros");
      repeat (20) @(posedge vif.HCLK);
      read_register(REG_STATUS, value);
      if (value[9:8] != 2'b01)
        fail($sformatf("STATUS reads %08h after BIST", value));
      read_register(REG_BIST, value);
      if (value[17:16] != 2'b01 || value[11:0] != 0)
        fail($sformatf("BIST reads %08h after a passing test", value));
      repeat (50) begin
        @(negedge vif.clk_core);
        if (!vif.bist_done || vif.bist_fail)
          fail("bist_done or bist_fail changed while bist_enable is high");
      end

      // Released: outputs return to 0 and the result stays in the register
      vif.bist_enable = 1'b0;
      bist_quiet = 1'b0;
      for (int p = 0; p < 3; p++)
        panel_word_check[p] = 1'b0;
      wait_cycles(10);
      if (vif.bist_done || vif.bist_fail)
        fail("bist_done or bist_fail still high after bist_enable fell");
      repeat (20) @(posedge vif.HCLK);
      read_register(REG_BIST, value);
      if (value[17:16] != 2'b01 || value[11:0] != 0)
        fail($sformatf("BIST reads %08h after bist_enable fell", value));
      read_register(REG_STATUS, value);
      if (value[9:8] != 2'b00)
        fail($sformatf("STATUS reads %08h after bist_enable fell", value));

      // Panels recover within a few frames; the underflows of the frames
      // whose lines were lost stay counted
      wait_frames(3);
      for (int p = 0; p < 3; p++) begin
        panels[p].post(vif.cycle, EVENT_RESYNC, applied[p]);
        panel_zero_change_ok[p] = 1'b0;
        panel_class[p] = CLASS_ANY;
      end
      wait_frames(1);
      wait_cycles(int'(monitor_delay));
      for (int p = 0; p < 3; p++)
        recovered[p] = panels[p].underflows_at(vif.cycle);
      wait_frames(2);
      wait_mid_frame(3);
      for (int p = 0; p < 3; p++) begin
        if (panels[p].syncs < 2)
          fail($sformatf("panel%0d not synchronized again after BIST", p));
        if (panels[p].underflows_at(vif.cycle) != recovered[p])
          fail($sformatf("panel%0d underflows two frames after its recovery", p));
      end
      check_all_status("after BIST");

      // rst_core_n clears the result
      core_reset_in_traffic("rst_core_n after BIST");
      repeat (20) @(posedge vif.HCLK);
      read_register(REG_BIST, value);
      if (value != 0)
        fail($sformatf("BIST reads %08h after rst_core_n", value));
      for (int p = 0; p < 3; p++) begin
        panel_zero_change_ok[p] = 1'b0;
        panel_class[p] = case_class(0, p);
      end
      wait_frames(2);
      wait_mid_frame(3);
      check_all_status("after rst_core_n");
      stop_stream_at_frame_end();

      // bist_enable held high through rst_core_n alone: the test starts
      // again from the release
      wait_ns($urandom_range(8) + 0.2);
      vif.bist_enable = 1'b1;
      wait_cycles(200 + $urandom_range(200));
      wait_ns($urandom_range(8) + 0.2);
      core_reset_begins();
      wait_ns(40.0 + $urandom_range(20));
      release_core();
      fork
        bist_edges(1'b1, edges);
        check_bist_cleared("BIST through rst_core_n");
      join
      $display("BIST done at the %0d-th clk_core edge from the release of rst_core_n", edges);
      if (edges != BIST_RESET_EDGES)
        fail($sformatf("BIST done at edge %0d after rst_core_n was released, not %0d", edges,
                       BIST_RESET_EDGES));
      if (vif.bist_fail)
        fail("bist_fail with fault-free macros after rst_core_n");
      core_reload(held_valid, 1'b0);
      vif.bist_enable = 1'b0;
      wait_cycles(10);
      bist_quiet = 1'b0;
      if (vif.bist_done || vif.bist_fail)
        fail("bist_done or bist_fail still high after bist_enable fell");
    endtask

    // =======================================================================
    // Run selection
    // =======================================================================

    // Drain the scoreboards, then print the monitors' totals
    task end_test();
      wait_cycles(int'(monitor_delay) + 8);
      monitor_delay = 0;
      wait_cycles(2);
      report_request = 1'b1;
      wait_cycles(2);
    endtask

    task finish_bench();
      $display("counter clears: %0d reads of ERRORS checked, %0d falls", ahb.bus.errors_checked,
               ahb.bus.errors_cleared);
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors", error_count);
      $finish;
    endtask

    task dispatch(string test);
      // Input driver and panel monitors share one process, because every
      // process woken on a clock edge costs more than its own checks
      fork
        begin
          stream.idle();
          forever begin
            @(negedge vif.clk_core);
            stream.tick();
            for (int p = 0; p < 3; p++)
              panels[p].sample();
            @(posedge vif.clk_core);
            #0.2;
            stream.drive();
          end
        end
      join_none
      case (test)
        "virus":       test_virus();
        "crop":        test_crop();
        "crop_edge":   test_crop_edge();
        "conflict":    test_conflict();
        "window":      test_window();
        "beyond":      test_beyond();
        "lock":        test_lock();
        "restart":     test_restart();
        "rate_word":   test_rate_word();
        "straddle":    test_straddle();
        "regs":        test_regs();
        "resets":      test_resets();
        "reset_sweep": test_reset_sweep();
        "apply":       test_apply();
        "short_restart": test_short_restart();
        "unmeasured_lock": test_unmeasured_lock();
        "lost_sof_early":  test_lost_sof_early();
        "derived_restart": test_derived_restart();
        "reset_gap":     test_reset_gap();
        "reset_lock":    test_reset_lock();
        "long_lock":     test_long_lock();
        "catch_up":      test_catch_up();
        "jam_measure":   test_jam_measure();
        "skid_stall":    test_skid_stall();
        "bist":        test_bist();
        default:       fail($sformatf("unknown test %s", test));
      endcase
      end_test();
    endtask

    // Ports and bus records as the testbench starts them
    function void clear_ports();
      vif.armed = 1'b0;
      vif.rst_core_n = 1'b0;
      vif.HRESETn = 1'b0;
      vif.scan_enable = 1'b0;
      vif.test_mode = 1'b0;
      vif.scan_in = 8'h00;
      vif.bist_enable = 1'b0;
      ahb.bus.errors_seen = '0;
      ahb.bus.errors_last = '{default: '0};
      clear_shared();
    endfunction

    // A comma-separated list of tests runs in order in one simulation. Each
    // test gets fresh driver, monitor and test objects, and every process
    // that it forked is stopped before the next one boots.
    task run_test(string list);
      string  names [$];
      int     first;
      int     errors_before;
      tb_test single;
      first = 0;
      for (int i = 0; i <= list.len(); i++)
        if (i == list.len() || list[i] == ",") begin
          names.push_back(list.substr(first, i - 1));
          first = i + 1;
        end

      foreach (names[n]) begin
        if (n > 0)
          clear_ports();
        errors_before = error_count;
        $display("test %s from %0.1f ns", names[n], $realtime);
        single = new(vif, ahb.bus);
        fork
          begin
            single.dispatch(names[n]);
            disable fork;
          end
        join
        $display("test %s: %0d errors", names[n], error_count - errors_before);
      end
      finish_bench();
    endtask

  endclass

endpackage
