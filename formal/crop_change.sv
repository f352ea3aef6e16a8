// ============================================================================
// crop_change.sv   crop changes reach the write side only with a clear
// ============================================================================

// config_cdc whole, with HCLK and clk_core apart. A panel's lanes may change
// only at an edge after which its write side is cleared, and its crop
// bounds only at the edge before one. The skid buffer proof takes both as
// its crop rule.

module crop_change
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

  // rst_n comes from reset_sync and bus_running from a sync_cell, as at the
  // top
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

  panel_config_t [PANELS-1:0]          cfg;
  logic [PANELS-1:0]                   jam;
  logic [PANELS-1:0]                   counters_clear;
  logic                                core_active;
  logic [PANELS-1:0]                   enable_write;
  logic [PANELS-1:0]                   jam_write;
  logic [PANELS-1:0][1:0]              last_lane;
  logic [PANELS-1:0][ADDR_BITS:0]      line_words;
  logic [PANELS-1:0][Y_BITS-1:0]       next_crop_y;
  logic [PANELS-1:0][COLUMN_BITS-1:0]  next_first_word;
  logic [PANELS-1:0][COLUMN_BITS:0]    next_last_word;
  logic [PANELS-1:0][Y_BITS:0]         next_end_row;
  logic                                apply_in_flight;
  logic                                apply_waiting;
  logic                                held_valid;
  logic                                core_running;

  config_cdc u_config_cdc (
    .HCLK, .HRESETn, .bus_running, .registers, .apply_request, .apply_in_flight,
    .apply_waiting, .held_valid, .core_running, .clk_core, .rst_core_n, .rst_n,
    .frame_start, .cfg, .jam, .counters_clear, .core_active, .enable_write, .jam_write,
    .last_lane, .line_words, .next_crop_y, .next_first_word, .next_last_word, .next_end_row
  );

  // ==========================================================================
  // Legal use
  // ==========================================================================

  // Power-up with rst_core_n low (interface, section 8). HRESETn, the
  // register port and both clocks are free from then on.
  logic started = 1'b0;

  always_ff @(posedge clk_core) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_core_n);
    end
  end

  // ==========================================================================
  // Claims
  // ==========================================================================

  logic                                 seen = 1'b0;
  logic [PANELS-1:0][1:0]               first_lane_before;
  logic [PANELS-1:0][1:0]               last_lane_before;
  logic [PANELS-1:0][Y_BITS-1:0]        crop_y_before;
  logic [PANELS-1:0][COLUMN_BITS-1:0]   first_word_before;
  logic [PANELS-1:0][COLUMN_BITS:0]     last_word_before;
  logic [PANELS-1:0][Y_BITS:0]          end_row_before;
  logic [PANELS-1:0]                    bounds_moved;
  logic [PANELS-1:0]                    bounds_moved_before = '0;

  always_ff @(posedge clk_core) begin
    seen                <= started;
    last_lane_before    <= last_lane;
    crop_y_before       <= next_crop_y;
    first_word_before   <= next_first_word;
    last_word_before    <= next_last_word;
    end_row_before      <= next_end_row;
    bounds_moved_before <= bounds_moved;
    for (int p = 0; p < PANELS; p++) begin
      first_lane_before[p] <= cfg[p].crop_x[1:0];
    end
  end

  for (genvar p = 0; p < PANELS; p++) begin : g_claim
    logic cleared;

    assign cleared = jam_write[p] | ~enable_write[p];

    assign bounds_moved[p] = seen
                           & ((next_crop_y[p] != crop_y_before[p]) | (next_first_word[p] != first_word_before[p])
                            | (next_last_word[p] != last_word_before[p]) | (next_end_row[p] != end_row_before[p]));

    always_comb begin
      if (seen) begin
        if (cfg[p].crop_x[1:0] != first_lane_before[p] || last_lane[p] != last_lane_before[p]) begin
          assert (cleared);
        end
        if (bounds_moved_before[p]) begin
          assert (cleared);
        end
      end
    end
  end

`ifdef INDUCTION
  // ==========================================================================
  // Invariants for the induction
  // ==========================================================================

  // Handshake after a core reset
  logic hclk_seen;
  logic hclk_running;
  logic request;
  logic request_first;
  logic request_core;
  logic acknowledge;
  logic fresh;
  logic loaded;

  assign hclk_seen     = u_config_cdc.u_core_reset_sync.stage1;
  assign hclk_running  = u_config_cdc.u_core_reset_sync.stage2;
  assign request       = u_config_cdc.request;
  assign request_first = u_config_cdc.u_request_sync.stage1;
  assign request_core  = u_config_cdc.u_request_sync.stage2;
  assign acknowledge   = u_config_cdc.acknowledge;
  assign fresh         = u_config_cdc.shadow_fresh;

  // A load since the core reset, after which the staged sums match it
  assign loaded        = core_active;

  // core_running may stay low for any number of core cycles after the
  // release, and HRESETn may clear held_valid until it rises. Until HCLK has
  // taken two edges, request changes at most once, so the core takes at
  // most one load, and that load meets the zero cfg of the reset.
  always_comb begin
    if (started) begin
      assert (!hclk_running || hclk_seen);
      assert (!hclk_seen || u_config_cdc.u_core_reset_sample.stage1);
      assert (!hclk_running || u_config_cdc.u_core_reset_sample.stage2);

      // Nothing loaded since the reset
      if (!core_active) begin
        assert (cfg == '0);
        assert (!fresh);
        assert (!acknowledge);
        assert (u_config_cdc.decide == '0);
        assert (u_config_cdc.pending == '0);
        assert (u_config_cdc.missed == '0);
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
        assert (u_config_cdc.decide == '0);
        assert (u_config_cdc.pending == '0);
        assert (u_config_cdc.missed == '0);
        if (core_active) begin
          assert (!request_first || request_core);
          assert (!request || request_first);
          assert (acknowledge || !request_core);
        end
      end

      if (fresh) begin
        assert (acknowledge);
        assert (u_config_cdc.decide == '0);
        assert (u_config_cdc.missed == '0);
      end
    end
  end

  // Per panel: the bounds and the last lane against cfg and the shadow, and
  // the crop of a load that waits for a frame start
  for (genvar p = 0; p < PANELS; p++) begin : g_panel
    logic [X_BITS:0] shadow_end;
    logic [X_BITS:0] cfg_end;
    logic [Y_BITS:0] shadow_bottom;
    logic [Y_BITS:0] cfg_bottom;
    logic            same_crop;

    assign shadow_end    = {1'b0, u_config_cdc.shadow[p].crop_x} + {{(X_BITS-WIDTH_BITS+1){1'b0}}, u_config_cdc.shadow[p].crop_width} - 1'b1;
    assign cfg_end       = {1'b0, cfg[p].crop_x} + {{(X_BITS-WIDTH_BITS+1){1'b0}}, cfg[p].crop_width} - 1'b1;
    assign shadow_bottom = {1'b0, u_config_cdc.shadow[p].crop_y} + {1'b0, u_config_cdc.shadow[p].crop_height};
    assign cfg_bottom    = {1'b0, cfg[p].crop_y} + {1'b0, cfg[p].crop_height};
    assign same_crop     = u_config_cdc.shadow[p].crop_x == cfg[p].crop_x
                        && u_config_cdc.shadow[p].crop_y == cfg[p].crop_y
                        && u_config_cdc.shadow[p].crop_width == cfg[p].crop_width
                        && u_config_cdc.shadow[p].crop_height == cfg[p].crop_height;

    always_comb begin
      if (started) begin
        assert (last_lane[p] == cfg_end[1:0]);
        assert (enable_write[p] == cfg[p].enable);
        assert (jam_write[p] == jam[p]);
        if (loaded) begin
          assert (u_config_cdc.g_bounds[p].staged_last_word == shadow_end[X_BITS:2]);
          assert (u_config_cdc.g_bounds[p].staged_last_lane == shadow_end[1:0]);
          assert (u_config_cdc.g_bounds[p].staged_end_row == shadow_bottom);
        end
        if (u_config_cdc.pending[p] && !fresh && !u_config_cdc.decide[p]) begin
          assert (same_crop);
          assert (u_config_cdc.shadow[p].enable && cfg[p].enable);
        end
        if (u_config_cdc.decide[p] && !u_config_cdc.changed[p]) begin
          assert (same_crop);
        end

        // A decision needs a valid copy that HRESETn can no longer clear.
        // The bounds hold the shadow's from the cycle that they are selected
        // in, and cfg's otherwise.
        if (!hclk_running && fresh) begin
          assert (!cfg[p].enable);
        end
        if (fresh && u_config_cdc.shadow_valid && cfg[p].enable) begin
          assert (held_valid && hclk_running);
        end
        if (u_config_cdc.pending[p] || u_config_cdc.decide[p]) begin
          assert (held_valid && u_config_cdc.shadow_valid && hclk_running);
        end
        if (u_config_cdc.decide[p]) begin
          assert (u_config_cdc.shadow[p].enable && cfg[p].enable);
        end
        if (u_config_cdc.missed[p]) begin
          assert (u_config_cdc.decide[p]);
        end

        // Bounds that have just moved belong to a disabled panel, or are
        // taken with cfg at the next edge
        if (bounds_moved[p]) begin
          assert (u_config_cdc.immediate[p] || !cfg[p].enable);
        end
        if (u_config_cdc.switching[p] || u_config_cdc.decide[p]) begin
          assert (next_crop_y[p] == u_config_cdc.shadow[p].crop_y);
          assert (next_first_word[p] == u_config_cdc.shadow[p].crop_x[X_BITS-1:2]);
          assert (next_last_word[p] == u_config_cdc.g_bounds[p].staged_last_word);
          assert (next_end_row[p] == u_config_cdc.g_bounds[p].staged_end_row);
        end else begin
          assert (next_crop_y[p] == cfg[p].crop_y);
          assert (next_first_word[p] == cfg[p].crop_x[X_BITS-1:2]);
          assert (next_last_word[p] == cfg_end[X_BITS:2]);
          assert (next_end_row[p] == cfg_bottom);
        end
      end
    end
  end
`endif

endmodule
