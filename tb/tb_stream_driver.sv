// ============================================================================
// tb_stream_driver.sv   input stream on a fixed line schedule
// ============================================================================

`timescale 1ns/1ps

package tb_stream_pkg;
  import tb_pkg::*;

  class tb_stream_driver;

    virtual tb_ports vif;

    // -----------------------------------------------------------------------
    // Settings, written by the test between frames
    // -----------------------------------------------------------------------

    bit     running = 1'b0;
    longint period_num = 256;
    longint period_den = 1;
    int     frame_lines = 8;
    int     data_lines = 6;
    int     line_pixels = 512;
    int     gap_budget = 0;
    int     gap_percent = 0;
    int     pitch = 1;
    bit     virus = 1'b0;

    // Line k of the schedule starts at base + floor(k * period)
    longint base_cycle = 0;
    longint schedule_line = 0;
    longint frame_base = 0;

    // A frame start waits for this cycle, which lets a test place it
    longint frame_hold = 0;

    // Line 0 of each frame carries one word, and line 1 follows it at once
    bit     short_first_line = 1'b0;

    // Cycles by which line i of every frame starts after its place in the
    // schedule, so that one line of a frame can last longer than the period
    int     line_shift [int];

    // Words of chosen lines, by line key, in place of the full line
    int     line_limit [longint];

    // Frames sent without in_sof, so the block takes them as more lines of
    // the frame before
    bit     sof_dropped [longint];

    // -----------------------------------------------------------------------
    // Progress
    // -----------------------------------------------------------------------

    bit     sending = 1'b0;
    longint line_frame = 0;
    int     line_index = 0;
    int     line_words = 0;
    int     word = 0;
    bit     short_line = 1'b0;
    longint line_scheduled = 0;
    longint frames_started = 0;

    function new(virtual tb_ports v);
      vif = v;
    endfunction

    function longint scheduled(longint k);
      return base_cycle + (k * period_num) / period_den;
    endfunction

    // Start of line k with the shift of its place in the frame
    function longint line_due(longint k);
      int i;
      i = int'(k % frame_lines);
      return scheduled(k) + (line_shift.exists(i) ? longint'(line_shift[i]) : 0);
    endfunction

    // Start a schedule whose line 0 is a frame start at the given cycle
    function void start(longint first_cycle);
      base_cycle = first_cycle;
      schedule_line = 0;
      frame_base = frames_started;
      running = 1'b1;
    endfunction

    // New line period from the next line on, keeping its start
    function void retime(longint num, longint den);
      base_cycle = scheduled(schedule_line) - (schedule_line * num) / den;
      period_num = num;
      period_den = den;
    endfunction

    function void stop();
      running = 1'b0;
    endfunction

    // Cycle at which the current schedule reaches the start of its frame k
    function longint frame_cycle(longint k);
      return scheduled(k * frame_lines);
    endfunction

    // -----------------------------------------------------------------------
    // Word presented for the next edge
    // -----------------------------------------------------------------------

    // Values for the next cycle, driven after the rising edge
    logic [95:0] next_data = '0;
    logic        next_valid = 1'b0;
    logic        next_sol = 1'b0;
    logic        next_sof = 1'b0;

    function void present_idle();
      next_valid = 1'b0;
      if (virus)
        next_data = ~vif.in_data;
      else begin
        next_data = {$urandom, $urandom, $urandom};
        next_sol  = 1'($urandom);
        next_sof  = 1'($urandom);
      end
    endfunction

    function void present_word();
      next_valid = 1'b1;
      next_data  = input_word(line_frame, line_index, word, virus);
      next_sol   = (word == 0);
      next_sof   = (word == 0) && (line_index == 0) && !sof_dropped.exists(line_frame);
    endfunction

    function void hold_word();
      next_valid = vif.in_valid;
      next_data  = vif.in_data;
      next_sol   = vif.in_sol;
      next_sof   = vif.in_sof;
    endfunction

    // Transfers are seen in the cycle before the edge that makes them
    function void tick();
      longint next;
      int     lag;
      int     remaining;
      bit     accepted;
      bit     rush;
      longint cycle;
      cycle = vif.cycle;

      // Transfer at this edge
      accepted = vif.in_valid && vif.in_ready;
      if (accepted) begin
        if (vif.in_sol) begin
          sol_cycle[line_key(line_frame, line_index)] = cycle + 1;
          if (vif.in_sof)
            newest_frame = line_frame;
        end
        if (record_transfers)
          transfer_edges[line_key(line_frame, line_index)].push_back(cycle + 1);
        word++;
        if (word == line_words)
          sending = 1'b0;
      end

      // Next line of the schedule, or line 1 at once after a short line 0
      rush = short_line && line_index == 0;
      if (!sending && running && (cycle + 1 >= line_due(schedule_line) || rush) &&
          (schedule_line % frame_lines != 0 || cycle + 1 >= frame_hold)) begin
        line_frame = frame_base + schedule_line / frame_lines;
        line_index = int'(schedule_line % frame_lines);
        line_scheduled = rush ? cycle + 1 : line_due(schedule_line);
        schedule_line++;
        if (line_index == 0)
          frames_started++;
        short_line = short_first_line && line_index == 0;
        if (line_index < data_lines) begin
          sending = 1'b1;
          line_words = short_line ? 1 : (line_pixels + 3) / 4;
          if (line_limit.exists(line_key(line_frame, line_index)))
            line_words = line_limit[line_key(line_frame, line_index)];
          word = 0;
        end
      end

      // Hold an unaccepted word, else send or leave a gap
      if (vif.in_valid && !accepted)
        hold_word();
      else if (sending) begin
        next = line_due(schedule_line);
        lag = int'(cycle + 1 - line_scheduled) - word;
        remaining = int'(next - (cycle + 1));
        if (longint'(pitch) * word > cycle + 1 - line_scheduled)
          present_idle();
        else if (word != 0 && gap_percent > 0 && lag < gap_budget &&
            remaining > line_words - word + 2 && $urandom_range(99) < gap_percent)
          present_idle();
        else
          present_word();
      end
      else
        present_idle();
    endfunction

    function void idle();
      vif.in_data  = '0;
      vif.in_valid = 1'b0;
      vif.in_sol   = 1'b0;
      vif.in_sof   = 1'b0;
    endfunction

    // Called 0.2 ns after each rising edge of clk_core
    function void drive();
      vif.in_data  = next_data;
      vif.in_valid = next_valid;
      vif.in_sol   = next_sol;
      vif.in_sof   = next_sof;
    endfunction

  endclass

endpackage
