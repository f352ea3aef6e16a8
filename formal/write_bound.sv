// ============================================================================
// write_bound.sv   last-word bound loaded at every edge, write path miter
// ============================================================================

module write_bound
  import pilotfish_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_core_n,
  input  logic                                 test_mode,
  input  logic                                 scan_enable,
  input  panel_config_t [PANELS-1:0]           registers,
  input  logic                                 apply_request,
  input  logic [95:0]                          in_data,
  input  logic                                 in_valid,
  input  logic                                 in_sol,
  input  logic                                 in_sof,
  input  logic [PANELS-1:1]                    other_absorb,
  input  logic                                 bist_active_port,
  input  logic                                 bist_active_write,
  input  logic                                 lock_lost_write,
  input  logic                                 frame_open,
  input  logic                                 line_begin,
  input  logic [Y_BITS-1:0]                    line_number,
  input  logic                                 read_active,
  input  logic [Y_BITS-1:0]                    read_line,
  input  logic [ADDR_BITS:0]                   read_pointer,
  input  logic                                 request_valid,
  input  logic                                 request_slot,
  input  logic [ADDR_BITS-1:0]                 request_address
);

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

  logic                                 a_in_ready, b_in_ready;
  panel_config_t [PANELS-1:0]           a_cfg, b_cfg;
  logic [PANELS-1:0]                    a_jam, b_jam;
  logic [PANELS-1:0]                    a_counters_clear, b_counters_clear;
  logic                                 a_core_active, b_core_active;
  logic [PANELS-1:0]                    a_enable_write, b_enable_write;
  logic [PANELS-1:0]                    a_jam_write, b_jam_write;
  logic [PANELS-1:0][1:0]               a_last_lane, b_last_lane;
  logic [PANELS-1:0][ADDR_BITS:0]       a_line_words, b_line_words;
  logic [PANELS-1:0][Y_BITS-1:0]        a_next_crop_y, b_next_crop_y;
  logic [PANELS-1:0][COLUMN_BITS-1:0]   a_next_first_word, b_next_first_word;
  logic [PANELS-1:0][COLUMN_BITS:0]     a_next_last_word, b_next_last_word;
  logic [PANELS-1:0][Y_BITS:0]          a_next_end_row, b_next_end_row;
  logic                                 a_word_valid, b_word_valid;
  logic [WORD_BITS-1:0]                 a_word_data, b_word_data;
  logic                                 a_frame_start, b_frame_start;
  logic                                 a_line_start, b_line_start;
  logic [Y_BITS-1:0]                    a_line_index, b_line_index;
  logic [PANELS-1:0]                    a_crop_start, b_crop_start;
  logic [PANELS-1:0]                    a_crop_hit, b_crop_hit;
  logic [PANELS-1:0]                    a_crop_first, b_crop_first;
  logic [PANELS-1:0]                    a_crop_last, b_crop_last;
  logic [PANELS-1:0][Y_BITS-1:0]        a_crop_line, b_crop_line;
  logic [PANELS-1:0][ADDR_BITS-1:0]     a_crop_word, b_crop_word;
  logic                                 a_readable, b_readable;
  logic [15:0]                          a_overrun_count, b_overrun_count;
  logic                                 a_head_valid, b_head_valid;
  logic [WORD_BITS-1:0]                 a_head_data, b_head_data;
  logic [ADDR_BITS-1:0]                 a_head_address, b_head_address;
  logic                                 a_head_slot, b_head_slot;
  logic [1:0]                           a_grant_read, b_grant_read;
  logic [1:0]                           a_grant_write, b_grant_write;
  logic [1:0][ADDR_BITS-1:0]            a_slot_address, b_slot_address;

  write_side #(
    .MUTANT (1'b0)
  ) u_design (
    .clk, .rst_n, .scan_enable, .registers, .apply_request, .in_data, .in_valid, .in_sol,
    .in_sof, .in_ready (a_in_ready), .other_absorb, .bist_active_port, .bist_active_write,
    .lock_lost_write, .frame_open, .line_begin, .line_number, .read_active, .read_line,
    .read_pointer, .request_valid, .request_slot, .request_address,
    .cfg (a_cfg), .jam (a_jam), .counters_clear (a_counters_clear),
    .core_active (a_core_active), .enable_write (a_enable_write), .jam_write (a_jam_write),
    .last_lane (a_last_lane), .line_words (a_line_words), .next_crop_y (a_next_crop_y),
    .next_first_word (a_next_first_word), .next_last_word (a_next_last_word),
    .next_end_row (a_next_end_row), .word_valid (a_word_valid), .word_data (a_word_data),
    .frame_start (a_frame_start), .line_start (a_line_start), .line_index (a_line_index),
    .crop_start (a_crop_start), .crop_hit (a_crop_hit), .crop_first (a_crop_first),
    .crop_last (a_crop_last), .crop_line (a_crop_line), .crop_word (a_crop_word),
    .readable (a_readable), .overrun_count (a_overrun_count), .head_valid (a_head_valid),
    .head_data (a_head_data), .head_address (a_head_address), .head_slot (a_head_slot),
    .grant_read (a_grant_read), .grant_write (a_grant_write), .slot_address (a_slot_address)
  );

  write_side #(
    .MUTANT (1'b1)
  ) u_mutant (
    .clk, .rst_n, .scan_enable, .registers, .apply_request, .in_data, .in_valid, .in_sol,
    .in_sof, .in_ready (b_in_ready), .other_absorb, .bist_active_port, .bist_active_write,
    .lock_lost_write, .frame_open, .line_begin, .line_number, .read_active, .read_line,
    .read_pointer, .request_valid, .request_slot, .request_address,
    .cfg (b_cfg), .jam (b_jam), .counters_clear (b_counters_clear),
    .core_active (b_core_active), .enable_write (b_enable_write), .jam_write (b_jam_write),
    .last_lane (b_last_lane), .line_words (b_line_words), .next_crop_y (b_next_crop_y),
    .next_first_word (b_next_first_word), .next_last_word (b_next_last_word),
    .next_end_row (b_next_end_row), .word_valid (b_word_valid), .word_data (b_word_data),
    .frame_start (b_frame_start), .line_start (b_line_start), .line_index (b_line_index),
    .crop_start (b_crop_start), .crop_hit (b_crop_hit), .crop_first (b_crop_first),
    .crop_last (b_crop_last), .crop_line (b_crop_line), .crop_word (b_crop_word),
    .readable (b_readable), .overrun_count (b_overrun_count), .head_valid (b_head_valid),
    .head_data (b_head_data), .head_address (b_head_address), .head_slot (b_head_slot),
    .grant_read (b_grant_read), .grant_write (b_grant_write), .slot_address (b_slot_address)
  );

  // ==========================================================================
  // Legal use
  // ==========================================================================

  // Power-up with rst_core_n low (interface, section 8), from the same
  // contents of the registers that have no reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_core_n);
      assume (u_design.g_cdc.u_config_cdc.shadow == u_mutant.g_cdc.u_config_cdc.shadow);
      assume (u_design.g_cdc.u_config_cdc.shadow_valid == u_mutant.g_cdc.u_config_cdc.shadow_valid);
      assume (u_design.g_cdc.u_config_cdc.changed == u_mutant.g_cdc.u_config_cdc.changed);
    end
  end

  always_comb begin
    if (!started) begin
      assume (u_design.u_input_port.word_data == u_mutant.u_input_port.word_data);
      assume (u_design.u_input_port.sol_q == u_mutant.u_input_port.sol_q);
      assume (u_design.u_input_port.sof_q == u_mutant.u_input_port.sof_q);
      assume (u_design.u_input_port.crop_first == u_mutant.u_input_port.crop_first);
      assume (u_design.u_input_port.crop_last == u_mutant.u_input_port.crop_last);
      assume (u_design.u_input_port.crop_word == u_mutant.u_input_port.crop_word);
      assume (u_design.u_input_port.crop_line == u_mutant.u_input_port.crop_line);
      assume (u_design.u_crop_realign.held_data == u_mutant.u_crop_realign.held_data);
      assume (u_design.u_crop_realign.held_address == u_mutant.u_crop_realign.held_address);
      assume (u_design.u_crop_realign.held_line == u_mutant.u_crop_realign.held_line);
      assume (u_design.u_crop_realign.held_first == u_mutant.u_crop_realign.held_first);
      assume (u_design.u_crop_realign.out_data == u_mutant.u_crop_realign.out_data);
      assume (u_design.u_crop_realign.out_address == u_mutant.u_crop_realign.out_address);
      assume (u_design.u_crop_realign.out_line == u_mutant.u_crop_realign.out_line);
      assume (u_design.u_crop_realign.out_first == u_mutant.u_crop_realign.out_first);
      assume (u_design.u_write_skid.entry_data == u_mutant.u_write_skid.entry_data);
      assume (u_design.u_write_skid.entry_address == u_mutant.u_write_skid.entry_address);
      assume (u_design.u_write_skid.entry_slot == u_mutant.u_write_skid.entry_slot);
    end
  end

  for (genvar p = 0; p < PANELS; p++) begin : g_start
    always_comb begin
      if (!started) begin
        assume (u_design.g_cdc.u_config_cdc.g_bounds[p].staged_last_word == u_mutant.g_cdc.u_config_cdc.g_bounds[p].staged_last_word);
        assume (u_design.g_cdc.u_config_cdc.g_bounds[p].staged_last_lane == u_mutant.g_cdc.u_config_cdc.g_bounds[p].staged_last_lane);
        assume (u_design.g_cdc.u_config_cdc.g_bounds[p].staged_end_row == u_mutant.g_cdc.u_config_cdc.g_bounds[p].staged_end_row);
      end
    end
  end

  // scan_enable and test_mode are 0 in functional and BIST use (interface,
  // section 1)
  always_comb begin
    assume (!scan_enable);
    assume (!test_mode);
  end

  // The held copy, its valid bit and the request are cut free where they
  // enter the core, so that the proof holds for every order of HCLK and
  // clk_core edges. Both sides take the same values.
  always_comb begin
    assume (u_design.g_cdc.u_config_cdc.held == u_mutant.g_cdc.u_config_cdc.held);
    assume (u_design.g_cdc.u_config_cdc.held_valid == u_mutant.g_cdc.u_config_cdc.held_valid);
    assume (u_design.g_cdc.u_config_cdc.request == u_mutant.g_cdc.u_config_cdc.request);
  end

  // The cut lets the core load a held copy that is not valid while panel 0
  // is enabled. The HCLK side clears the valid bit only while core_running
  // is low, in the two HCLK edges after rst_core_n rises (specification,
  // section 6.4), and with the clocks of the interface (section 1) the core
  // cannot load a copy and enable the panel that soon. This and the skid
  // rule below are taken from the design rather than the interface.
`ifndef FAULT
  always_comb begin
    if (u_design.g_cdc.u_config_cdc.load_shadow && !u_design.g_cdc.u_config_cdc.held_valid) begin
      assume (!u_design.cfg[0].enable);
    end
  end
`endif

  // The skid buffer never takes a word while it holds five. Section 4.4 of
  // the specification derives its depth from the words in flight behind
  // the ready register, all of which are in the buffer once it is full,
  // and this proof takes that result as given.
  always_comb begin
    if (u_design.u_write_skid.count == SKID_DEPTH) begin
      assume (!u_design.u_write_skid.push);
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // Everything that leaves the two units for the rest of the chip. Panel
  // 0's last word and its W0 crop flags stay inside: they reach only the
  // realigner.
  always_comb begin
    if (started) begin
      assert (a_in_ready == b_in_ready);
      assert (a_cfg == b_cfg);
      assert (a_jam == b_jam);
      assert (a_counters_clear == b_counters_clear);
      assert (a_core_active == b_core_active);
      assert (a_enable_write == b_enable_write);
      assert (a_jam_write == b_jam_write);
      assert (a_last_lane == b_last_lane);
      assert (a_line_words == b_line_words);
      assert (a_next_crop_y == b_next_crop_y);
      assert (a_next_first_word == b_next_first_word);
      assert (a_next_last_word[PANELS-1:1] == b_next_last_word[PANELS-1:1]);
      assert (a_next_end_row == b_next_end_row);
      assert (a_word_valid == b_word_valid);
      assert (a_word_data == b_word_data);
      assert (a_frame_start == b_frame_start);
      assert (a_line_start == b_line_start);
      assert (a_line_index == b_line_index);
      assert (a_crop_start == b_crop_start);
      assert (a_crop_hit[PANELS-1:1] == b_crop_hit[PANELS-1:1]);
      assert (a_crop_first == b_crop_first);
      assert (a_crop_last[PANELS-1:1] == b_crop_last[PANELS-1:1]);
      assert (a_crop_line == b_crop_line);
      assert (a_crop_word == b_crop_word);
      assert (a_readable == b_readable);
      assert (a_overrun_count == b_overrun_count);
      assert (a_head_valid == b_head_valid);
      if (a_head_valid) begin
        assert (a_head_data == b_head_data);
        assert (a_head_address == b_head_address);
        assert (a_head_slot == b_head_slot);
      end
      assert (a_grant_read == b_grant_read);
      assert (a_grant_write == b_grant_write);
      for (int s = 0; s < 2; s++) begin
        if (a_grant_read[s] || a_grant_write[s]) begin
          assert (a_slot_address[s] == b_slot_address[s]);
        end
      end
    end
  end

`ifdef INDUCTION
  // ==========================================================================
  // Invariants for the induction
  // ==========================================================================

  // Set at the first clock edge after a core reset, and at the first shadow
  // load since power-up. The shadow and the staged sums have no reset.
  logic settled;
  logic loaded = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled <= 1'b0;
    end else begin
      settled <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (u_design.g_cdc.u_config_cdc.load_shadow) begin
      loaded <= 1'b1;
    end
  end

  // Configuration: every register but panel 0's last word
  always_comb begin
    if (started) begin
      assert (u_design.g_cdc.u_config_cdc.shadow == u_mutant.g_cdc.u_config_cdc.shadow);
      assert (u_design.g_cdc.u_config_cdc.shadow_valid == u_mutant.g_cdc.u_config_cdc.shadow_valid);
      assert (u_design.g_cdc.u_config_cdc.shadow_fresh == u_mutant.g_cdc.u_config_cdc.shadow_fresh);
      assert (u_design.g_cdc.u_config_cdc.acknowledge == u_mutant.g_cdc.u_config_cdc.acknowledge);
      assert (u_design.g_cdc.u_config_cdc.changed == u_mutant.g_cdc.u_config_cdc.changed);
      assert (u_design.g_cdc.u_config_cdc.pending == u_mutant.g_cdc.u_config_cdc.pending);
      assert (u_design.g_cdc.u_config_cdc.decide == u_mutant.g_cdc.u_config_cdc.decide);
      assert (u_design.g_cdc.u_config_cdc.missed == u_mutant.g_cdc.u_config_cdc.missed);
      assert (u_design.g_cdc.u_config_cdc.u_request_sync.stage1 == u_mutant.g_cdc.u_config_cdc.u_request_sync.stage1);
      assert (u_design.g_cdc.u_config_cdc.u_request_sync.stage2 == u_mutant.g_cdc.u_config_cdc.u_request_sync.stage2);
      assert (a_enable_write[0] == a_cfg[0].enable);
      assert (a_jam_write[0] == a_jam[0]);
      if (!loaded) begin
        assert (!u_design.g_cdc.u_config_cdc.shadow_fresh);
        assert (!a_cfg[0].enable);
      end
      if (u_design.g_cdc.u_config_cdc.shadow_fresh) begin
        assert (u_design.g_cdc.u_config_cdc.acknowledge);
        assert (u_design.g_cdc.u_config_cdc.decide == '0);
        assert (u_design.g_cdc.u_config_cdc.missed == '0);
      end
      if (u_design.g_cdc.u_config_cdc.decide[0] || u_design.g_cdc.u_config_cdc.pending[0]) begin
        assert (u_design.g_cdc.u_config_cdc.shadow_valid);
      end
      if (a_cfg[0].enable) begin
        assert (u_design.g_cdc.u_config_cdc.shadow_valid || u_design.g_cdc.u_config_cdc.shadow_fresh);
      end
    end
  end

  for (genvar p = 0; p < PANELS; p++) begin : g_staged
    always_comb begin
      if (started) begin
        assert (u_design.g_cdc.u_config_cdc.g_bounds[p].staged_last_word == u_mutant.g_cdc.u_config_cdc.g_bounds[p].staged_last_word);
        assert (u_design.g_cdc.u_config_cdc.g_bounds[p].staged_last_lane == u_mutant.g_cdc.u_config_cdc.g_bounds[p].staged_last_lane);
        assert (u_design.g_cdc.u_config_cdc.g_bounds[p].staged_end_row == u_mutant.g_cdc.u_config_cdc.g_bounds[p].staged_end_row);
      end
    end
  end

  // Panel 0's last word. The mutant holds the staged sum from the first
  // edge after a reset, the design the bound of cfg except in the cycle in
  // which it is selected for the next load.
  logic [X_BITS:0] shadow_end;
  logic [X_BITS:0] cfg_end;
  logic            same_crop;
  logic            bound_apart;

  assign shadow_end  = {1'b0, u_design.g_cdc.u_config_cdc.shadow[0].crop_x} + {{(X_BITS-WIDTH_BITS+1){1'b0}}, u_design.g_cdc.u_config_cdc.shadow[0].crop_width} - 1'b1;
  assign cfg_end     = {1'b0, a_cfg[0].crop_x} + {{(X_BITS-WIDTH_BITS+1){1'b0}}, a_cfg[0].crop_width} - 1'b1;
  assign same_crop   = u_design.g_cdc.u_config_cdc.shadow[0].crop_x == a_cfg[0].crop_x
                    && u_design.g_cdc.u_config_cdc.shadow[0].crop_y == a_cfg[0].crop_y
                    && u_design.g_cdc.u_config_cdc.shadow[0].crop_width == a_cfg[0].crop_width
                    && u_design.g_cdc.u_config_cdc.shadow[0].crop_height == a_cfg[0].crop_height;
  assign bound_apart = a_next_last_word[0] != b_next_last_word[0];

  always_comb begin
    if (started) begin
      if (settled) begin
        assert (b_next_last_word[0] == u_design.g_cdc.u_config_cdc.g_bounds[0].staged_last_word);
      end else begin
        assert (!bound_apart);
      end
      if (u_design.g_cdc.u_config_cdc.switching[0] || u_design.g_cdc.u_config_cdc.decide[0]) begin
        assert (a_next_last_word[0] == u_design.g_cdc.u_config_cdc.g_bounds[0].staged_last_word);
      end else begin
        assert (a_next_last_word[0] == cfg_end[X_BITS:2]);
      end
      if (loaded) begin
        assert (u_design.g_cdc.u_config_cdc.g_bounds[0].staged_last_word == shadow_end[X_BITS:2]);
      end
      if (u_design.g_cdc.u_config_cdc.pending[0] && !u_design.g_cdc.u_config_cdc.shadow_fresh && !u_design.g_cdc.u_config_cdc.decide[0]) begin
        assert (same_crop);
        assert (a_cfg[0].enable && u_design.g_cdc.u_config_cdc.shadow[0].enable);
      end
      if (u_design.g_cdc.u_config_cdc.decide[0]) begin
        assert (a_cfg[0].enable && u_design.g_cdc.u_config_cdc.shadow[0].enable);
        if (!u_design.g_cdc.u_config_cdc.changed[0]) begin
          assert (same_crop);
        end
      end
      if (u_design.g_cdc.u_config_cdc.missed[0]) begin
        assert (u_design.g_cdc.u_config_cdc.decide[0]);
      end
      if (a_cfg[0].enable && !u_design.g_cdc.u_config_cdc.shadow_fresh && !u_design.g_cdc.u_config_cdc.decide[0]) begin
        assert (same_crop);
      end
      if (bound_apart) begin
        assert ((!a_cfg[0].enable && !u_design.g_cdc.u_config_cdc.compare)
             || (u_design.g_cdc.u_config_cdc.holding[0] && u_design.g_cdc.u_config_cdc.restart[0]));
      end
    end
  end

  // W0: every register but panel 0's crop flags, which differ only while
  // the panel is disabled or in the cycle before its jam
  always_comb begin
    if (started) begin
      assert (u_design.u_input_port.valid_q == u_mutant.u_input_port.valid_q);
      assert (u_design.u_input_port.word_data == u_mutant.u_input_port.word_data);
      assert (u_design.u_input_port.sol_q == u_mutant.u_input_port.sol_q);
      assert (u_design.u_input_port.sof_q == u_mutant.u_input_port.sof_q);
      assert (u_design.u_input_port.in_ready == u_mutant.u_input_port.in_ready);
      assert (u_design.u_input_port.word_count == u_mutant.u_input_port.word_count);
      assert (u_design.u_input_port.word_after == u_mutant.u_input_port.word_after);
      assert (u_design.u_input_port.line_count == u_mutant.u_input_port.line_count);
      assert (u_design.u_input_port.next_line == u_mutant.u_input_port.next_line);
      assert (u_design.u_input_port.line_after == u_mutant.u_input_port.line_after);
      assert (u_design.u_input_port.framed == u_mutant.u_input_port.framed);
      if (a_crop_hit[0] != b_crop_hit[0] || a_crop_last[0] != b_crop_last[0]) begin
        assert (!a_cfg[0].enable || (u_design.g_cdc.u_config_cdc.decide[0] && u_design.g_cdc.u_config_cdc.changed[0]));
      end
    end
  end

  // W1: the realigner differs only in its output flags, in the jam cycle
  always_comb begin
    if (started) begin
      assert (u_design.u_crop_realign.held_data == u_mutant.u_crop_realign.held_data);
      assert (u_design.u_crop_realign.held_address == u_mutant.u_crop_realign.held_address);
      assert (u_design.u_crop_realign.held_line == u_mutant.u_crop_realign.held_line);
      assert (u_design.u_crop_realign.held_first == u_mutant.u_crop_realign.held_first);
      assert (u_design.u_crop_realign.out_data == u_mutant.u_crop_realign.out_data);
      assert (u_design.u_crop_realign.out_address == u_mutant.u_crop_realign.out_address);
      assert (u_design.u_crop_realign.out_line == u_mutant.u_crop_realign.out_line);
      assert (u_design.u_crop_realign.out_first == u_mutant.u_crop_realign.out_first);
      if (u_design.u_crop_realign.out_valid != u_mutant.u_crop_realign.out_valid
          || u_design.u_crop_realign.flush != u_mutant.u_crop_realign.flush) begin
        assert (a_jam_write[0]);
      end
    end
  end

  // Slot state and skid buffer
  always_comb begin
    if (started) begin
      assert (u_design.u_slot_control.current_live == u_mutant.u_slot_control.current_live);
      assert (u_design.u_slot_control.current_tag == u_mutant.u_slot_control.current_tag);
      assert (u_design.u_slot_control.current_count == u_mutant.u_slot_control.current_count);
      assert (u_design.u_slot_control.guard_live == u_mutant.u_slot_control.guard_live);
      assert (u_design.u_slot_control.guard_tag == u_mutant.u_slot_control.guard_tag);
      assert (u_design.u_slot_control.guard_count == u_mutant.u_slot_control.guard_count);
      assert (u_design.u_slot_control.armed == u_mutant.u_slot_control.armed);
      assert (u_design.u_slot_control.crop_begun == u_mutant.u_slot_control.crop_begun);
      assert (u_design.u_slot_control.dropping == u_mutant.u_slot_control.dropping);
      assert (u_design.u_slot_control.input_frame == u_mutant.u_slot_control.input_frame);
      assert (u_design.u_slot_control.read_frame == u_mutant.u_slot_control.read_frame);
      assert (u_design.u_slot_control.refused == u_mutant.u_slot_control.refused);
      assert (u_design.u_write_skid.write_pointer == u_mutant.u_write_skid.write_pointer);
      assert (u_design.u_write_skid.read_pointer == u_mutant.u_write_skid.read_pointer);
      assert (u_design.u_write_skid.count == u_mutant.u_write_skid.count);
      assert (u_design.u_write_skid.valid == u_mutant.u_write_skid.valid);
      assert (u_design.u_write_skid.read_pointer < SKID_DEPTH);
      assert (u_design.u_write_skid.count <= SKID_DEPTH);
      assert (u_design.u_write_skid.write_pointer == (u_design.u_write_skid.read_pointer + u_design.u_write_skid.count) % SKID_DEPTH);
      for (int i = 0; i < SKID_DEPTH; i++) begin
        assert (u_design.u_write_skid.valid[i] == ((i + SKID_DEPTH - u_design.u_write_skid.read_pointer) % SKID_DEPTH < u_design.u_write_skid.count));
      end
      for (int i = 0; i < SKID_DEPTH; i++) begin
        if (u_design.u_write_skid.valid[i]) begin
          assert (u_design.u_write_skid.entry_data[i] == u_mutant.u_write_skid.entry_data[i]);
          assert (u_design.u_write_skid.entry_address[i] == u_mutant.u_write_skid.entry_address[i]);
          assert (u_design.u_write_skid.entry_slot[i] == u_mutant.u_write_skid.entry_slot[i]);
        end
      end
    end
  end
`endif

endmodule
