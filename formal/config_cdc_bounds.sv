// ============================================================================
// config_cdc_bounds.sv   config_cdc against its reference, bounds selection
// ============================================================================

module config_cdc_bounds
  import pilotfish_pkg::*;
(
  input  logic                         HCLK,
  input  logic                         HRESETn,
  input  panel_config_t [PANELS-1:0]   registers,
  input  logic                         apply_request,
  input  logic                         clk_core,
  input  logic                         rst_core_n,
  input  logic                         test_mode,
  input  logic                         frame_start
);

  // Without multiclock every step is an edge of both clocks. rst_n comes
  // from reset_sync and bus_running from a sync_cell, as at the top.
  logic rst_n;
  logic bus_running;

  sync_cell u_bus_reset_sync (
    .clk   (HCLK),
    .rst_n (1'b1),
    .d     (HRESETn),
    .q     (bus_running)
  );

  reset_sync u_reset_sync (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_n       (rst_n)
  );

  // ==========================================================================
  // Reference and changed module
  // ==========================================================================

  logic                               reference_apply_in_flight;
  logic                               reference_apply_waiting;
  logic                               reference_held_valid;
  logic                               reference_core_running;
  panel_config_t [PANELS-1:0]         reference_cfg;
  logic [PANELS-1:0]                  reference_jam;
  logic [PANELS-1:0]                  reference_counters_clear;
  logic                               reference_core_active;
  logic [PANELS-1:0][1:0]             reference_last_lane;
  logic [PANELS-1:0][ADDR_BITS:0]     reference_line_words;
  logic [PANELS-1:0][Y_BITS-1:0]      reference_next_crop_y;
  logic [PANELS-1:0][COLUMN_BITS-1:0] reference_next_first_word;
  logic [PANELS-1:0][COLUMN_BITS:0]   reference_next_last_word;
  logic [PANELS-1:0][Y_BITS:0]        reference_next_end_row;

  logic                               changed_apply_in_flight;
  logic                               changed_apply_waiting;
  logic                               changed_held_valid;
  logic                               changed_core_running;
  panel_config_t [PANELS-1:0]         changed_cfg;
  logic [PANELS-1:0]                  changed_jam;
  logic [PANELS-1:0]                  changed_counters_clear;
  logic                               changed_core_active;
  logic [PANELS-1:0][1:0]             changed_last_lane;
  logic [PANELS-1:0][ADDR_BITS:0]     changed_line_words;
  logic [PANELS-1:0][Y_BITS-1:0]      changed_next_crop_y;
  logic [PANELS-1:0][COLUMN_BITS-1:0] changed_next_first_word;
  logic [PANELS-1:0][COLUMN_BITS:0]   changed_next_last_word;
  logic [PANELS-1:0][Y_BITS:0]        changed_next_end_row;

  config_cdc_reference u_reference (
    .HCLK            (HCLK),
    .HRESETn         (HRESETn),
    .bus_running     (bus_running),
    .registers       (registers),
    .apply_request   (apply_request),
    .apply_in_flight (reference_apply_in_flight),
    .apply_waiting   (reference_apply_waiting),
    .held_valid      (reference_held_valid),
    .core_running    (reference_core_running),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .rst_n           (rst_n),
    .frame_start     (frame_start),
    .cfg             (reference_cfg),
    .jam             (reference_jam),
    .counters_clear  (reference_counters_clear),
    .core_active     (reference_core_active),
    .last_lane       (reference_last_lane),
    .line_words      (reference_line_words),
    .next_crop_y     (reference_next_crop_y),
    .next_first_word (reference_next_first_word),
    .next_last_word  (reference_next_last_word),
    .next_end_row    (reference_next_end_row)
  );

  config_cdc u_changed (
    .HCLK            (HCLK),
    .HRESETn         (HRESETn),
    .bus_running     (bus_running),
    .registers       (registers),
    .apply_request   (apply_request),
    .apply_in_flight (changed_apply_in_flight),
    .apply_waiting   (changed_apply_waiting),
    .held_valid      (changed_held_valid),
    .core_running    (changed_core_running),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .rst_n           (rst_n),
    .frame_start     (frame_start),
    .cfg             (changed_cfg),
    .jam             (changed_jam),
    .counters_clear  (changed_counters_clear),
    .core_active     (changed_core_active),
    .last_lane       (changed_last_lane),
    .line_words      (changed_line_words),
    .next_crop_y     (changed_next_crop_y),
    .next_first_word (changed_next_first_word),
    .next_last_word  (changed_next_last_word),
    .next_end_row    (changed_next_end_row)
  );

  // ==========================================================================
  // Start
  // ==========================================================================

  // Both start in reset, from the same power-up contents of the registers
  // that have no reset
  logic started = 1'b0;

  always_ff @(posedge clk_core) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_core_n);
      assume (u_reference.copy == u_changed.copy);
      assume (u_reference.current == u_changed.current);
      assume (u_reference.waiting == u_changed.waiting);
      assume (u_reference.request == u_changed.request);
      assume (u_reference.held_valid == u_changed.held_valid);
      assume (u_reference.touched == u_changed.touched);
      assume (u_reference.landed == u_changed.landed);
      assume (u_reference.shadow == u_changed.shadow);
      assume (u_reference.shadow_valid == u_changed.shadow_valid);
      assume (u_reference.changed == u_changed.changed);
      assume (u_reference.u_acknowledge_sync.stage1 == u_changed.u_acknowledge_sync.stage1);
      assume (u_reference.u_acknowledge_sync.stage2 == u_changed.u_acknowledge_sync.stage2);
      assume (u_reference.u_core_active_sync.stage1 == u_changed.u_core_active_sync.stage1);
      assume (u_reference.u_core_active_sync.stage2 == u_changed.u_core_active_sync.stage2);
      assume (u_reference.u_core_reset_sample.stage1 == u_changed.u_core_reset_sample.stage1);
      assume (u_reference.u_core_reset_sample.stage2 == u_changed.u_core_reset_sample.stage2);
      assume (u_reference.both_reset == u_changed.both_reset);
    end
  end

  for (genvar p = 0; p < PANELS; p++) begin : g_start
    always_comb begin
      if (!started) begin
        assume (u_reference.g_bounds[p].staged_last_word == u_changed.g_bounds[p].staged_last_word);
        assume (u_reference.g_bounds[p].staged_last_lane == u_changed.g_bounds[p].staged_last_lane);
        assume (u_reference.g_bounds[p].staged_end_row == u_changed.g_bounds[p].staged_end_row);
      end
    end
  end

  // ==========================================================================
  // Ports
  // ==========================================================================

  always_comb begin
    assert (reference_apply_in_flight == changed_apply_in_flight);
    assert (reference_apply_waiting == changed_apply_waiting);
    assert (reference_held_valid == changed_held_valid);
    assert (reference_core_running == changed_core_running);
    assert (reference_cfg == changed_cfg);
    assert (reference_jam == changed_jam);
    assert (reference_counters_clear == changed_counters_clear);
    assert (reference_core_active == changed_core_active);
    assert (reference_last_lane == changed_last_lane);
    assert (reference_line_words == changed_line_words);
    assert (reference_next_crop_y == changed_next_crop_y);
    assert (reference_next_first_word == changed_next_first_word);
    assert (reference_next_last_word == changed_next_last_word);
    assert (reference_next_end_row == changed_next_end_row);
  end

  // The write side's copies
  for (genvar p = 0; p < PANELS; p++) begin : g_copies
    always_comb begin
      assert (u_changed.enable_write[p] == u_changed.cfg[p].enable);
      assert (u_changed.jam_write[p] == u_changed.jam[p]);
    end
  end

`ifdef INDUCTION
  // ==========================================================================
  // Invariants for the induction
  // ==========================================================================

  // Register correspondence
  always_comb begin
    if (started) begin
      assert (u_reference.copy == u_changed.copy);
      assert (u_reference.current == u_changed.current);
      assert (u_reference.waiting == u_changed.waiting);
      assert (u_reference.touched == u_changed.touched);
      assert (u_reference.landed == u_changed.landed);
      assert (u_reference.request == u_changed.request);
      assert (u_reference.held_valid == u_changed.held_valid);
      assert (u_reference.acknowledge == u_changed.acknowledge);
      assert (u_reference.core_active == u_changed.core_active);
      assert (u_reference.shadow_fresh == u_changed.shadow_fresh);
      assert (u_reference.shadow == u_changed.shadow);
      assert (u_reference.shadow_valid == u_changed.shadow_valid);
      assert (u_reference.changed == u_changed.changed);
      assert (u_reference.pending == u_changed.pending);
      assert (u_reference.decide == u_changed.decide);
      assert (u_reference.missed == u_changed.missed);
      assert (u_reference.u_request_sync.stage1 == u_changed.u_request_sync.stage1);
      assert (u_reference.u_request_sync.stage2 == u_changed.u_request_sync.stage2);
      assert (u_reference.u_acknowledge_sync.stage1 == u_changed.u_acknowledge_sync.stage1);
      assert (u_reference.u_acknowledge_sync.stage2 == u_changed.u_acknowledge_sync.stage2);
      assert (u_reference.u_core_active_sync.stage1 == u_changed.u_core_active_sync.stage1);
      assert (u_reference.u_core_active_sync.stage2 == u_changed.u_core_active_sync.stage2);
      assert (u_reference.u_core_reset_sync.stage1 == u_changed.u_core_reset_sync.stage1);
      assert (u_reference.u_core_reset_sync.stage2 == u_changed.u_core_reset_sync.stage2);
      assert (u_reference.u_core_reset_sample.stage1 == u_changed.u_core_reset_sample.stage1);
      assert (u_reference.u_core_reset_sample.stage2 == u_changed.u_core_reset_sample.stage2);
      assert (u_reference.both_reset == u_changed.both_reset);
    end
  end

`ifndef APART
  // Set by the first shadow load, after which the staged sums match it
  logic loaded = 1'b0;

  always_ff @(posedge clk_core) begin
    if (u_reference.load_shadow) begin
      loaded <= 1'b1;
    end
  end

  always_comb begin
    if (started && !loaded) begin
      assert (!u_reference.shadow_fresh);
      assert (u_reference.decide == '0);
      assert (u_reference.pending == '0);
      assert (u_reference.missed == '0);
    end
  end

  // Core reset as HCLK sees it. With the clocks tied, the core's reset
  // release and core_running step together, and no request passes into the
  // core before core_running rises. A decision in flight needs core_running,
  // so held_valid cannot fall under it.
  always_comb begin
    if (started) begin
      assert (u_reset_sync.stage1 == u_reference.u_core_reset_sync.stage1);
      assert (u_reset_sync.stage2 == u_reference.u_core_reset_sync.stage2);
      if (!u_reference.u_core_reset_sync.stage1) begin
        assert (!u_reference.u_request_sync.stage1);
      end
      if (!u_reference.core_running) begin
        assert (!u_reference.u_request_sync.stage2);
        assert (!u_reference.acknowledge);
        assert (!u_reference.shadow_fresh);
        assert (u_reference.decide == '0);
        assert (u_reference.pending == '0);
        assert (u_reference.missed == '0);
      end
      if (u_reference.shadow_fresh) begin
        assert (u_reference.acknowledge);
        assert (u_reference.decide == '0);
        assert (u_reference.missed == '0);
      end
      if (u_reference.shadow_fresh && u_reference.shadow_valid) begin
        assert (u_reference.held_valid);
      end
      if (u_reference.decide != '0 || u_reference.pending != '0) begin
        assert (u_reference.held_valid);
        assert (u_reference.shadow_valid);
      end
    end
  end
`else
  // Handshake after a core reset
  logic hclk_seen;
  logic hclk_running;
  logic request;
  logic request_first;
  logic request_core;
  logic acknowledge;
  logic core_active;
  logic fresh;
  logic loaded;

  assign hclk_seen     = u_reference.u_core_reset_sync.stage1;
  assign hclk_running  = u_reference.u_core_reset_sync.stage2;
  assign request       = u_reference.request;
  assign request_first = u_reference.u_request_sync.stage1;
  assign request_core  = u_reference.u_request_sync.stage2;
  assign acknowledge   = u_reference.acknowledge;
  assign core_active   = u_reference.core_active;
  assign fresh         = u_reference.shadow_fresh;

  // A load since the core reset, after which the staged sums match it
  assign loaded        = core_active;

  // With the clocks apart, core_running may stay low for any number of
  // core cycles after the release, and HRESETn may clear held_valid until
  // it rises. Until HCLK has taken two edges, request changes at most once,
  // so the core takes at most one load, and that load meets the zero cfg of
  // the reset. No decision can start before core_running is high.
  always_comb begin
    if (started) begin
      assert (!hclk_running || hclk_seen);

      // The sampled core reset, which the handover clear reads, is low at
      // least as long as core_running, so the clear needs core_running low
      assert (!hclk_seen || u_reference.u_core_reset_sample.stage1);
      assert (!hclk_running || u_reference.u_core_reset_sample.stage2);

      // Nothing loaded since the reset
      if (!core_active) begin
        assert (u_reference.cfg == '0);
        assert (!fresh);
        assert (!acknowledge);
        assert (u_reference.decide == '0);
        assert (u_reference.pending == '0);
        assert (u_reference.missed == '0);
      end

      // No HCLK edge since the release
      if (!hclk_seen) begin
        assert (!request_first || request);
        assert (!request_core || request_first);
        if (core_active) begin
          assert (request_core && acknowledge);
        end
      end

      // At most one HCLK edge since the release
      if (!hclk_running) begin
        if (request_core && !request_first) begin
          assert (!request);
        end
        assert (u_reference.decide == '0);
        assert (u_reference.pending == '0);
        assert (u_reference.missed == '0);
        if (core_active) begin
          assert (!request_first || request_core);
          assert (!request || request_first);
          assert (acknowledge || !request_core);
        end
      end

      if (fresh) begin
        assert (acknowledge);
        assert (u_reference.decide == '0);
        assert (u_reference.missed == '0);
      end
    end
  end
`endif

  // Per panel: the bounds against cfg and the shadow, and the crop of a
  // load that waits for a frame start
  for (genvar p = 0; p < PANELS; p++) begin : g_panel
    logic [X_BITS:0]      shadow_end;
    logic [X_BITS:0]      cfg_end;
    logic [Y_BITS:0]      shadow_bottom;
    logic [Y_BITS:0]      cfg_bottom;
    logic                 same_crop;

    assign shadow_end    = {1'b0, u_reference.shadow[p].crop_x} + {{(X_BITS-WIDTH_BITS+1){1'b0}}, u_reference.shadow[p].crop_width} - 1'b1;
    assign cfg_end       = {1'b0, u_reference.cfg[p].crop_x} + {{(X_BITS-WIDTH_BITS+1){1'b0}}, u_reference.cfg[p].crop_width} - 1'b1;
    assign shadow_bottom = {1'b0, u_reference.shadow[p].crop_y} + {1'b0, u_reference.shadow[p].crop_height};
    assign cfg_bottom    = {1'b0, u_reference.cfg[p].crop_y} + {1'b0, u_reference.cfg[p].crop_height};
    assign same_crop     = u_reference.shadow[p].crop_x == u_reference.cfg[p].crop_x
                        && u_reference.shadow[p].crop_y == u_reference.cfg[p].crop_y
                        && u_reference.shadow[p].crop_width == u_reference.cfg[p].crop_width
                        && u_reference.shadow[p].crop_height == u_reference.cfg[p].crop_height;

    always_comb begin
      if (started) begin
        assert (u_reference.g_bounds[p].staged_last_word == u_changed.g_bounds[p].staged_last_word);
        assert (u_reference.g_bounds[p].staged_last_lane == u_changed.g_bounds[p].staged_last_lane);
        assert (u_reference.g_bounds[p].staged_end_row == u_changed.g_bounds[p].staged_end_row);
        assert (u_reference.g_bounds[p].last_word == cfg_end[X_BITS:2]);
        assert (u_reference.g_bounds[p].end_row == cfg_bottom);
        if (loaded) begin
          assert (u_reference.g_bounds[p].staged_last_word == shadow_end[X_BITS:2]);
          assert (u_reference.g_bounds[p].staged_last_lane == shadow_end[1:0]);
          assert (u_reference.g_bounds[p].staged_end_row == shadow_bottom);
        end
        if (u_reference.pending[p] && !u_reference.shadow_fresh && !u_reference.decide[p]) begin
          assert (same_crop);
          assert (u_reference.shadow[p].enable && u_reference.cfg[p].enable);
        end
        if (u_reference.decide[p] && !u_reference.changed[p]) begin
          assert (same_crop);
        end
      end
    end

`ifdef APART
    // A decision needs a valid copy that HRESETn can no longer clear. The
    // changed copy's bounds hold the shadow's from the cycle that they are
    // selected in, and cfg's otherwise.
    always_comb begin
      if (started) begin
        if (!hclk_running && fresh) begin
          assert (!u_reference.cfg[p].enable);
        end
        if (fresh && u_reference.shadow_valid && u_reference.cfg[p].enable) begin
          assert (u_reference.held_valid && hclk_running);
        end
        if (u_reference.pending[p] || u_reference.decide[p]) begin
          assert (u_reference.held_valid && u_reference.shadow_valid && hclk_running);
        end
        if (u_reference.decide[p]) begin
          assert (u_reference.shadow[p].enable && u_reference.cfg[p].enable);
        end
        if (u_reference.missed[p]) begin
          assert (u_reference.decide[p]);
        end
        if (u_changed.switching[p] || u_reference.decide[p]) begin
          assert (u_changed.next_crop_y[p] == u_reference.shadow[p].crop_y);
          assert (u_changed.next_first_word[p] == u_reference.shadow[p].crop_x[X_BITS-1:2]);
          assert (u_changed.next_last_word[p] == u_reference.g_bounds[p].staged_last_word);
          assert (u_changed.next_end_row[p] == u_reference.g_bounds[p].staged_end_row);
        end else begin
          assert (u_changed.next_crop_y[p] == u_reference.cfg[p].crop_y);
          assert (u_changed.next_first_word[p] == u_reference.cfg[p].crop_x[X_BITS-1:2]);
          assert (u_changed.next_last_word[p] == cfg_end[X_BITS:2]);
          assert (u_changed.next_end_row[p] == cfg_bottom);
        end
      end
    end
`endif
  end
`endif

endmodule
