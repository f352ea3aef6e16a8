// ============================================================================
// reset_split_design.sv   register port and handover under a split HRESETn
// ============================================================================

// The register file and the handover as the top level wires them, beside a
// second register file whose HRESETn does not split. rst_n is rst_core_n,
// because without multiclock every step is an edge of both clocks. The
// proof script frees the acknowledge and core_active, so the core side
// drops out.

module reset_split_design
  import pilotfish_pkg::*;
(
  input  logic                         HCLK,
  input  logic                         HRESETn,
  input  logic                         reference_reset_n,
  input  logic                         HSEL,
  input  logic [11:0]                  HADDR,
  input  logic [1:0]                   HTRANS,
  input  logic                         HWRITE,
  input  logic [2:0]                   HSIZE,
  input  logic [31:0]                  HWDATA,
  input  logic                         HREADY,
  input  panel_status_t [PANELS-1:0]   panel_status,
  input  logic                         core_active_status,
  input  logic                         clk_core,
  input  logic                         rst_core_n,
  input  logic                         frame_start,
  output panel_config_t [PANELS-1:0]   reference_registers
);

  // ==========================================================================
  // Register port and handover
  // ==========================================================================

  panel_config_t [PANELS-1:0] registers;
  logic                       apply_request;
  logic                       bus_running;
  logic                       apply_in_flight;
  logic                       apply_waiting;
  logic                       held_valid;
  logic                       core_running;
  logic                       core_active;
  panel_config_t [PANELS-1:0] cfg;
  logic [31:0]                HRDATA;
  logic                       HREADYOUT;
  logic                       HRESP;

  ahb_regs u_ahb_regs (
    .HCLK             (HCLK),
    .HRESETn          (HRESETn),
    .HSEL             (HSEL),
    .HADDR            (HADDR),
    .HTRANS           (HTRANS),
    .HWRITE           (HWRITE),
    .HSIZE            (HSIZE),
    .HWDATA           (HWDATA),
    .HREADY           (HREADY),
    .HRDATA           (HRDATA),
    .HREADYOUT        (HREADYOUT),
    .HRESP            (HRESP),
    .registers        (registers),
    .apply_request    (apply_request),
`ifndef BEFORE
    .bus_running      (bus_running),
`endif
    .apply_in_flight  (apply_in_flight),
    .apply_waiting    (apply_waiting),
    .held_valid       (held_valid),
    .panel_status     (panel_status),
    .core_active      (core_active_status),
    .bist_done        (1'b0),
    .bist_fail        (1'b0),
    .bist_result_done (1'b0),
    .bist_macro_fail  ('0)
  );

  config_cdc u_config_cdc (
    .HCLK            (HCLK),
    .HRESETn         (HRESETn),
`ifndef BEFORE
    .bus_running     (bus_running),
`endif
    .registers       (registers),
    .apply_request   (apply_request),
    .apply_in_flight (apply_in_flight),
    .apply_waiting   (apply_waiting),
    .held_valid      (held_valid),
    .core_running    (core_running),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .rst_n           (rst_core_n),
    .frame_start     (frame_start),
    .cfg             (cfg),
    .jam             (),
    .counters_clear  (),
    .core_active     (core_active),
    .enable_write    (),
    .jam_write       (),
    .last_lane       (),
    .line_words      (),
    .next_crop_y     (),
    .next_first_word (),
    .next_last_word  (),
    .next_end_row    ()
  );

  // ==========================================================================
  // Reference register file
  // ==========================================================================

  ahb_regs u_reference (
    .HCLK             (HCLK),
    .HRESETn          (reference_reset_n),
    .HSEL             (HSEL),
    .HADDR            (HADDR),
    .HTRANS           (HTRANS),
    .HWRITE           (HWRITE),
    .HSIZE            (HSIZE),
    .HWDATA           (HWDATA),
    .HREADY           (HREADY),
    .HRDATA           (),
    .HREADYOUT        (),
    .HRESP            (),
    .registers        (reference_registers),
    .apply_request    (),
`ifndef BEFORE
    .bus_running      (),
`endif
    .apply_in_flight  (1'b0),
    .apply_waiting    (1'b0),
    .held_valid       (1'b0),
    .panel_status     (panel_status),
    .core_active      (core_active_status),
    .bist_done        (1'b0),
    .bist_fail        (1'b0),
    .bist_result_done (1'b0),
    .bist_macro_fail  ('0)
  );

endmodule
