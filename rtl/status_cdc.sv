// ============================================================================
// status_cdc.sv   core status carried back to HCLK
// ============================================================================

module status_cdc
  import pilotfish_pkg::*;
(
  // Core side
  input  logic                         clk_core,
  input  logic                         rst_n,
  input  panel_status_t [PANELS-1:0]   status,
  input  logic                         core_active,
  input  logic                         bist_done,
  input  logic                         bist_fail,
  input  logic                         bist_result_done,
  input  logic [MACROS-1:0]            bist_macro_fail,

  // Register port side
  input  logic                         HCLK,
  input  logic                         core_running,
  output panel_status_t [PANELS-1:0]   hclk_status,
  output logic                         hclk_core_active,
  output logic                         hclk_bist_done,
  output logic                         hclk_bist_fail,
  output logic                         hclk_bist_result_done,
  output logic [MACROS-1:0]            hclk_bist_macro_fail
);

  typedef struct packed {
    panel_status_t [PANELS-1:0] panel;
    logic                       core_active;
    logic                       bist_done;
    logic                       bist_fail;
    logic                       bist_result_done;
    logic [MACROS-1:0]          bist_macro_fail;
  } snapshot_t;

  // ==========================================================================
  // Core side
  // ==========================================================================

  // Two-phase handshake: a new snapshot is taken whenever the register port
  // has returned the last request toggle. Four phases would need four
  // synchronizer crossings a round, too slow for the 16 HCLK cycle refresh.
  snapshot_t hold;
  logic      request;
  logic      acknowledge;
  logic      acknowledge_core;
  logic      capture;

  // Reset value 1 differs from the request's, so no snapshot is taken in
  // reset and the hold register stays still while the port may read it
  sync_cell #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_core)
  );

  assign capture = acknowledge_core == request;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (capture) begin
      request <= !request;
    end
  end

  always_ff @(posedge clk_core) begin
    if (capture) begin
      hold.panel            <= status;
      hold.core_active      <= core_active;
      hold.bist_done        <= bist_done;
      hold.bist_fail        <= bist_fail;
      hold.bist_result_done <= bist_result_done;
      hold.bist_macro_fail  <= bist_macro_fail;
    end
  end

  // ==========================================================================
  // Register port side
  // ==========================================================================

  // Not reset by HRESETn, so the RO registers keep reflecting the core
  // through a register port reset. Both the copy and the acknowledge clear
  // while the core is in reset.
  snapshot_t copy;
  logic      request_hclk;
  logic      arrived;

  sync_cell u_request_sync (
    .clk   (HCLK),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_hclk)
  );

  assign arrived = request_hclk != acknowledge;

  always_ff @(posedge HCLK) begin
    if (!core_running) begin
      acknowledge <= 1'b0;
      copy        <= '0;
    end else if (arrived) begin
      acknowledge <= request_hclk;
      copy        <= hold;
    end
  end

  assign hclk_status           = copy.panel;
  assign hclk_core_active      = copy.core_active;
  assign hclk_bist_done        = copy.bist_done;
  assign hclk_bist_fail        = copy.bist_fail;
  assign hclk_bist_result_done = copy.bist_result_done;
  assign hclk_bist_macro_fail  = copy.bist_macro_fail;

endmodule
