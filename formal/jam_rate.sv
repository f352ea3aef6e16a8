// ============================================================================
// jam_rate.sv   rate_recovery opens the write side while it runs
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

  logic                 tick;
  logic                 lock;
  logic [Y_BITS-1:0]    lock_line;
  logic                 short_valid;
  logic [7:0]           short;
  logic                 lost;
  logic                 lost_write;
  logic                 frame_open;
  logic [RATE_BITS-1:0] word;
  logic                 update;
  logic                 locked;
  logic [7:0]           losses;
  logic [15:0]          error;

  rate_recovery u_rate (
    .clk, .rst_n, .cfg, .jam, .bist_active, .counters_clear, .in_line_start, .in_line_index,
    .active_start, .active_line, .pixel_tick (tick), .lock_point (lock), .lock_line (lock_line),
    .shorten_valid (short_valid), .shorten (short), .lock_lost (lost), .lock_lost_write (lost_write),
    .frame_open, .freq_word (word), .freq_update (update), .locked, .lock_loss_count (losses),
    .phase_error (error)
  );

  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // Running since a restart, with no jam, disable, BIST or loss of lock since
  logic running;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                   running <= 1'b0;
    else if (u_rate.stop)         running <= 1'b0;
    else if (u_rate.restart_fire) running <= 1'b1;
  end

  always_comb begin
    if (started) begin
`ifdef PLAIN
      assert (frame_open);
`else
      if (running && !u_rate.halt) assert (frame_open);
`endif
    end
  end

`ifdef INDUCTION
  always_comb begin
    if (started) begin
      assert (running == !u_rate.waiting);
    end
  end
`endif

endmodule
