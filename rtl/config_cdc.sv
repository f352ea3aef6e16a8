// ============================================================================
// config_cdc.sv   apply handshake into the core configuration
// ============================================================================

module config_cdc
  import pilotfish_pkg::*;
(
  // Register port side
  input  logic                         HCLK,
  input  logic                         HRESETn,
  input  logic                         bus_running,
  input  panel_config_t [PANELS-1:0]   registers,
  input  logic                         apply_request,
  output logic                         apply_in_flight,
  output logic                         apply_waiting,
  output logic                         held_valid,
  output logic                         core_running,

  // Core side
  input  logic                         clk_core,
  // Also sampled on HCLK for the handover clear
  /* verilator lint_off SYNCASYNCNET */
  input  logic                         rst_core_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                         rst_n,
  input  logic                         frame_start,
  output panel_config_t [PANELS-1:0]   cfg,
  output logic [PANELS-1:0]            jam,
  output logic [PANELS-1:0]            counters_clear,
  output logic                         core_active,

  // Copies of the enable and the jam for the write side
  output logic [PANELS-1:0]            enable_write,
  output logic [PANELS-1:0]            jam_write,

  // Crop bounds, loaded with cfg
  output logic [PANELS-1:0][1:0]             last_lane,
  output logic [PANELS-1:0][ADDR_BITS:0]     line_words,

  // Crop window of the next cycle
  output logic [PANELS-1:0][Y_BITS-1:0]      next_crop_y,
  output logic [PANELS-1:0][COLUMN_BITS-1:0] next_first_word,
  output logic [PANELS-1:0][COLUMN_BITS:0]   next_last_word,
  output logic [PANELS-1:0][Y_BITS:0]        next_end_row
);

  // ==========================================================================
  // Register port side
  // ==========================================================================

  // Two copies: copy[current] is the held copy, and the other one takes every
  // new apply and waits there until the handshake is idle
  panel_config_t [1:0][PANELS-1:0] copy;
  panel_config_t [PANELS-1:0]      held;
  logic                            current;
  logic                            waiting;
  logic                            touched;
  logic                            landed;
  logic                            request;
  logic                            acknowledge;
  logic                            acknowledge_hclk;
  logic                            core_active_hclk;
  logic                            core_released;
  logic                            both_reset;
  logic                            clear;
  logic                            idle;
  logic                            outstanding;
  logic                            flip;
  logic                            reload;

  // Core reset as seen on HCLK, asserted at once, for the status copy
  sync_cell u_core_reset_sync (
    .clk   (HCLK),
    .rst_n (rst_core_n),
    .d     (1'b1),
    .q     (core_running)
  );

  // Core reset sampled on HCLK like HRESETn in bus_running, so that both
  // reach the clear two edges late
  sync_cell u_core_reset_sample (
    .clk   (HCLK),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (core_released)
  );

  sync_cell u_acknowledge_sync (
    .clk   (HCLK),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_hclk)
  );

  sync_cell u_core_active_sync (
    .clk   (HCLK),
    .rst_n (1'b1),
    .d     (core_active),
    .q     (core_active_hclk)
  );

  // Capture at the edge that ends the APPLY data phase
  always_ff @(posedge HCLK) begin
    if (apply_request) begin
      copy[!current] <= registers;
    end
  end

  // An apply whose data phase HRESETn cuts does not land, and the copy
  // that its capture overwrote is dropped. The register file clears only at
  // edges, so the copy is whole whichever way the flag takes the fall.
  always_ff @(posedge HCLK) begin
    touched <= apply_request;
    landed  <= apply_request && HRESETn;
  end

  // Resets that do not overlap give at most one edge at which both
  // samples are low, so the clear needs two in a row
  always_ff @(posedge HCLK) begin
    both_reset <= !bus_running && !core_released;
  end

  // Commit and reload
  assign clear       = both_reset && !bus_running && !core_released;
  assign idle        = !request && !acknowledge_hclk;
  assign outstanding = landed || (waiting && !touched);
  assign flip        = idle && outstanding && !apply_request;
  assign reload      = idle && !outstanding && !apply_request && !core_active_hclk;

  // The handover has no asynchronous reset and clears only when both
  // resets were asserted together. The clear outlasts the release of
  // HRESETn by two edges, and an apply captured there keeps its select.
  always_ff @(posedge HCLK) begin
    if (clear) begin
      waiting    <= 1'b0;
      request    <= 1'b0;
      held_valid <= 1'b0;
      if (!apply_request) begin
        current <= 1'b0;
      end
    end else begin
      waiting <= outstanding && !flip;

      if (flip || reload) begin
        request <= 1'b1;
      end else if (acknowledge_hclk) begin
        request <= 1'b0;
      end

      if (flip) begin
        current    <= !current;
        held_valid <= 1'b1;
      end
    end
  end

  assign held            = copy[current];
  assign apply_in_flight = outstanding || (held_valid && (request || acknowledge_hclk));
  assign apply_waiting   = outstanding && !flip;

  // ==========================================================================
  // Core side handshake
  // ==========================================================================

  panel_config_t [PANELS-1:0] shadow;
  logic                       shadow_valid;
  logic                       shadow_fresh;
  logic                       request_core;
  logic                       load_shadow;
  logic                       compare;

  sync_cell u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_core)
  );

  assign load_shadow = request_core && !acknowledge;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge  <= 1'b0;
      core_active  <= 1'b0;
      shadow_fresh <= 1'b0;
    end else begin
      shadow_fresh <= load_shadow;

      if (load_shadow) begin
        acknowledge <= 1'b1;
        core_active <= 1'b1;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Held copy sampled under the synchronized request. The shadow needs no
  // reset, because nothing reads it before its first load.
  always_ff @(posedge clk_core) begin
    if (load_shadow) begin
      shadow       <= held;
      shadow_valid <= held_valid;
    end
  end

  assign compare = shadow_fresh && shadow_valid;

  // ==========================================================================
  // Active configuration per panel
  // ==========================================================================

  logic [PANELS-1:0] restart;
  logic [PANELS-1:0] changed;
  logic [PANELS-1:0] enabling;
  logic [PANELS-1:0] switching;
  logic [PANELS-1:0] holding;
  logic [PANELS-1:0] decide;
  logic [PANELS-1:0] missed;
  logic [PANELS-1:0] at_frame;
  logic [PANELS-1:0] immediate;
  logic [PANELS-1:0] deferred;
  logic [PANELS-1:0] take;
  logic [PANELS-1:0] pending;

  always_comb begin
    for (int p = 0; p < PANELS; p++) begin
      restart[p] = shadow[p].crop_x         != cfg[p].crop_x
                || shadow[p].crop_y         != cfg[p].crop_y
                || shadow[p].crop_width     != cfg[p].crop_width
                || shadow[p].crop_height    != cfg[p].crop_height
                || shadow[p].line_offset    != cfg[p].line_offset
                || shadow[p].phase          != cfg[p].phase
                || shadow[p].v_total        != cfg[p].v_total
                || shadow[p].v_active_start != cfg[p].v_active_start
                || shadow[p].v_sync_start   != cfg[p].v_sync_start
                || shadow[p].v_sync_end     != cfg[p].v_sync_end;
    end
  end

  // The compare gathers cfg from the whole die, so its result is registered
  // and a panel that stays enabled decides a cycle later. Its cfg is not
  // loaded in the compare cycle, to keep that result true, and a frame start
  // there is served in the next.
  always_ff @(posedge clk_core) begin
    changed <= restart;
  end

  always_comb begin
    for (int p = 0; p < PANELS; p++) begin
      enabling[p]  = shadow[p].enable && !cfg[p].enable;
      switching[p] = compare && (!shadow[p].enable || !cfg[p].enable);
      holding[p]   = compare && shadow[p].enable && cfg[p].enable;
      immediate[p] = switching[p] || (decide[p] && changed[p]);
      deferred[p]  = decide[p] && !changed[p];
      at_frame[p]  = (frame_start && !holding[p]) || missed[p];
      take[p]      = immediate[p] || (at_frame[p] && (pending[p] || deferred[p]));
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cfg            <= '0;
      pending        <= '0;
      decide         <= '0;
      missed         <= '0;
      jam            <= '0;
      counters_clear <= '0;
    end else begin
      for (int p = 0; p < PANELS; p++) begin
        if (take[p]) begin
          cfg[p] <= shadow[p];
        end

        pending[p]        <= !take[p] && (pending[p] || deferred[p]);
        decide[p]         <= holding[p];
        missed[p]         <= holding[p] && frame_start;
        jam[p]            <= (compare && enabling[p]) || (decide[p] && changed[p]);
        counters_clear[p] <= compare && enabling[p];
      end
    end
  end

  // The write side sits in the west column and the active copy with the
  // panels in the east, so the write side's clear takes its own copies of
  // the enable and the jam. Synthesis keeps them (flow/keep_copies.tcl).
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      enable_write <= '0;
      jam_write    <= '0;
    end else begin
      for (int p = 0; p < PANELS; p++) begin
        if (take[p]) begin
          enable_write[p] <= shadow[p].enable;
        end

        jam_write[p] <= (compare && enabling[p]) || (decide[p] && changed[p]);
      end
    end
  end

  // ==========================================================================
  // Crop bounds
  // ==========================================================================

  // The input port compares its next word with the bounds that load at the
  // same edge. Those bounds are registers of their own here, loaded one
  // cycle ahead of the decision that selects them, so that the compares
  // read no logic of the shadow or the active copy, which sit with the
  // panels across the die. The enable repeats the terms of immediate on the
  // values that its registers take at the edge.
  //
  // The bounds follow immediate loads alone. A load held for a frame start
  // carries cfg's own crop, because a crop change always loads at once, and
  // this keeps the W0 frame start out of the input port's compares. The
  // crop's end is summed from the held copy as the shadow loads, so no adder
  // lies ahead of the bounds either. Reset values are those of a zero cfg.
  for (genvar p = 0; p < PANELS; p++) begin : g_bounds
    logic [X_BITS:0]        end_pixel;
    logic [Y_BITS:0]        end_row;
    logic [COLUMN_BITS:0]   staged_last_word;
    logic [1:0]             staged_last_lane;
    logic [Y_BITS:0]        staged_end_row;
    logic                   immediate_ahead;

    assign end_pixel = {1'b0, held[p].crop_x} + {{(X_BITS-WIDTH_BITS+1){1'b0}}, held[p].crop_width} - 1'b1;
    assign end_row   = {1'b0, held[p].crop_y} + {1'b0, held[p].crop_height};

    always_ff @(posedge clk_core) begin
      if (load_shadow) begin
        staged_last_word <= end_pixel[X_BITS:2];
        staged_last_lane <= end_pixel[1:0];
        staged_end_row   <= end_row;
      end
    end

    // Terms of immediate for the next cycle. In a shadow load cycle cfg
    // can take only a pending shadow, whose enable equals its own. A panel
    // that holds reloads its bounds from the shadow whether or not the
    // crop changed, because an unchanged crop gives the same bounds, and
    // this keeps the restart compare out of the enable.
    assign immediate_ahead = (load_shadow && held_valid && (!held[p].enable || !cfg[p].enable))
                          || holding[p];

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        next_crop_y[p]     <= '0;
        next_first_word[p] <= '0;
        next_last_word[p]  <= '1;
        next_end_row[p]    <= '0;
      end else if (immediate_ahead) begin
        if (load_shadow) begin
          next_crop_y[p]     <= held[p].crop_y;
          next_first_word[p] <= held[p].crop_x[X_BITS-1:2];
          next_last_word[p]  <= end_pixel[X_BITS:2];
          next_end_row[p]    <= end_row;
        end else begin
          next_crop_y[p]     <= shadow[p].crop_y;
          next_first_word[p] <= shadow[p].crop_x[X_BITS-1:2];
          next_last_word[p]  <= staged_last_word;
          next_end_row[p]    <= staged_end_row;
        end
      end
    end

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        last_lane[p]  <= '1;
        line_words[p] <= '0;
      end else if (take[p]) begin
        last_lane[p]  <= staged_last_lane;
        line_words[p] <= shadow[p].crop_width[ADDR_BITS+2:2] + {{ADDR_BITS{1'b0}}, |shadow[p].crop_width[1:0]};
      end
    end
  end

endmodule
