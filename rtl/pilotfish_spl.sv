// ============================================================================
// pilotfish_spl.sv   three-panel display stream splitter, top level
// ============================================================================

module pilotfish_spl
  import pilotfish_pkg::*;
#(
  parameter int FIFO_DEPTH = 16
) (
  // Core clock and reset
  input  logic        clk_core,
  input  logic        rst_core_n,

  // Input stream
  input  logic [95:0] in_data,
  input  logic        in_valid,
  input  logic        in_sol,
  input  logic        in_sof,
  output logic        in_ready,

  // Cluster panel
  output logic [23:0] panel0_data,
  output logic        panel0_valid,
  output logic        panel0_de,
  output logic        panel0_hsync,
  output logic        panel0_vsync,
  output logic [23:0] panel0_freq_word,
  output logic        panel0_freq_update,

  // Center display
  output logic [23:0] panel1_data,
  output logic        panel1_valid,
  output logic        panel1_de,
  output logic        panel1_hsync,
  output logic        panel1_vsync,
  output logic [23:0] panel1_freq_word,
  output logic        panel1_freq_update,

  // Passenger display
  output logic [23:0] panel2_data,
  output logic        panel2_valid,
  output logic        panel2_de,
  output logic        panel2_hsync,
  output logic        panel2_vsync,
  output logic [23:0] panel2_freq_word,
  output logic        panel2_freq_update,

  // AHB-Lite register port
  input  logic        HCLK,
  input  logic        HRESETn,
  input  logic        HSEL,
  input  logic [11:0] HADDR,
  input  logic [1:0]  HTRANS,
  input  logic        HWRITE,
  input  logic [2:0]  HSIZE,
  input  logic [31:0] HWDATA,
  input  logic        HREADY,
  output logic [31:0] HRDATA,
  output logic        HREADYOUT,
  output logic        HRESP,

  // Test
  input  logic        scan_enable,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        bist_enable,
  output logic        bist_done,
  output logic        bist_fail
);

  // ==========================================================================
  // Reset, BIST request and test ports
  // ==========================================================================

  logic rst_n;
  logic bist_request;

  reset_sync u_reset_sync (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_n       (rst_n)
  );

  sync_cell u_bist_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (bist_enable),
    .q     (bist_request)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic [7:0] scan_unused;
  assign scan_unused = scan_in;
  // verilator lint_on UNUSEDSIGNAL

  // ==========================================================================
  // Register port and configuration crossing
  // ==========================================================================

  panel_config_t [PANELS-1:0] registers;
  panel_config_t [PANELS-1:0] cfg;
  panel_status_t [PANELS-1:0] status;
  panel_status_t [PANELS-1:0] hclk_status;
  logic                       apply_request;
  logic                       bus_running;
  logic                       apply_in_flight;
  logic                       apply_waiting;
  logic                       held_valid;
  logic                       core_running;
  logic                       core_active;
  logic                       hclk_core_active;
  logic                       hclk_bist_done;
  logic                       hclk_bist_fail;
  logic                       hclk_bist_result_done;
  logic [MACROS-1:0]          hclk_bist_macro_fail;
  logic [PANELS-1:0]          jam;
  logic [PANELS-1:0]          enable_write;
  logic [PANELS-1:0]          jam_write;
  logic [PANELS-1:0]          counters_clear;
  logic                       frame_start;

  // Crop bounds
  logic [PANELS-1:0][1:0]             last_lane;
  logic [PANELS-1:0][ADDR_BITS:0]     line_words;
  logic [PANELS-1:0][Y_BITS-1:0]      next_crop_y;
  logic [PANELS-1:0][COLUMN_BITS-1:0] next_first_word;
  logic [PANELS-1:0][COLUMN_BITS:0]   next_last_word;
  logic [PANELS-1:0][Y_BITS:0]        next_end_row;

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
    .bus_running      (bus_running),
    .apply_in_flight  (apply_in_flight),
    .apply_waiting    (apply_waiting),
    .held_valid       (held_valid),
    .panel_status     (hclk_status),
    .core_active      (hclk_core_active),
    .bist_done        (hclk_bist_done),
    .bist_fail        (hclk_bist_fail),
    .bist_result_done (hclk_bist_result_done),
    .bist_macro_fail  (hclk_bist_macro_fail)
  );

  config_cdc u_config_cdc (
    .HCLK            (HCLK),
    .HRESETn         (HRESETn),
    .bus_running     (bus_running),
    .registers       (registers),
    .apply_request   (apply_request),
    .apply_in_flight (apply_in_flight),
    .apply_waiting   (apply_waiting),
    .held_valid      (held_valid),
    .core_running    (core_running),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .rst_n           (rst_n),
    .frame_start     (frame_start),
    .cfg             (cfg),
    .jam             (jam),
    .counters_clear  (counters_clear),
    .core_active     (core_active),
    .enable_write    (enable_write),
    .jam_write       (jam_write),
    .last_lane       (last_lane),
    .line_words      (line_words),
    .next_crop_y     (next_crop_y),
    .next_first_word (next_first_word),
    .next_last_word  (next_last_word),
    .next_end_row    (next_end_row)
  );

  // ==========================================================================
  // Memory BIST and status crossing
  // ==========================================================================

  logic                          bist_active;
  logic                          bist_active_port;
  logic [PANELS-1:0]             bist_active_write;
  logic                          bist_men;
  logic                          bist_wen;
  logic                          bist_ren;
  logic [ADDR_BITS-1:0]          bist_addr;
  logic                          bist_data;
  logic                          bist_expect;
  logic                          bist_clear;
  logic                          bist_result_done;
  logic [MACROS-1:0]             bist_macro_fail;
  logic [SLOTS-1:0][1:0]         slot_fail;

  mbist u_mbist (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .bist_request     (bist_request),
    .slot_fail        (slot_fail),
    .bist_active       (bist_active),
    .bist_active_port  (bist_active_port),
    .bist_active_write (bist_active_write),
    .bist_men          (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_expect      (bist_expect),
    .bist_clear       (bist_clear),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_result_done (bist_result_done),
    .bist_macro_fail  (bist_macro_fail)
  );

  status_cdc u_status_cdc (
    .clk_core              (clk_core),
    .rst_n                 (rst_n),
    .status                (status),
    .core_active           (core_active),
    .bist_done             (bist_done),
    .bist_fail             (bist_fail),
    .bist_result_done      (bist_result_done),
    .bist_macro_fail       (bist_macro_fail),
    .HCLK                  (HCLK),
    .core_running          (core_running),
    .hclk_status           (hclk_status),
    .hclk_core_active      (hclk_core_active),
    .hclk_bist_done        (hclk_bist_done),
    .hclk_bist_fail        (hclk_bist_fail),
    .hclk_bist_result_done (hclk_bist_result_done),
    .hclk_bist_macro_fail  (hclk_bist_macro_fail)
  );

  // ==========================================================================
  // Input port (W0)
  // ==========================================================================

  logic                              word_valid;
  logic [WORD_BITS-1:0]              word_data;
  logic                              line_start;
  logic [Y_BITS-1:0]                 line_index;
  logic [PANELS-1:0]                 crop_start;
  logic [PANELS-1:0]                 crop_hit;
  logic [PANELS-1:0]                 crop_first;
  logic [PANELS-1:0]                 crop_last;
  logic [PANELS-1:0][Y_BITS-1:0]     crop_line;
  logic [PANELS-1:0][ADDR_BITS-1:0]  crop_word;
  logic [PANELS-1:0]                 skid_absorb;

  input_port u_input_port (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .in_data         (in_data),
    .in_valid        (in_valid),
    .in_sol          (in_sol),
    .in_sof          (in_sof),
    .in_ready        (in_ready),
    .skid_absorb     (skid_absorb),
    .bist_active     (bist_active_port),
    .next_crop_y     (next_crop_y),
    .next_first_word (next_first_word),
    .next_last_word  (next_last_word),
    .next_end_row    (next_end_row),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .frame_start     (frame_start),
    .line_start      (line_start),
    .line_index      (line_index),
    .crop_start      (crop_start),
    .crop_hit        (crop_hit),
    .crop_first      (crop_first),
    .crop_last       (crop_last),
    .crop_line       (crop_line),
    .crop_word       (crop_word)
  );

  // ==========================================================================
  // Panel write paths (W1, W2)
  // ==========================================================================

  logic [PANELS-1:0]                    panel_clear;
  logic [PANELS-1:0]                    realign_clear;
  logic [PANELS-1:0]                    write_clear;
  logic [PANELS-1:0]                    realign_valid;
  logic [PANELS-1:0][WORD_BITS-1:0]     realign_data;
  logic [PANELS-1:0][ADDR_BITS-1:0]     realign_address;
  logic [PANELS-1:0]                    realign_first;
  logic [PANELS-1:0][Y_BITS-1:0]        realign_line;
  logic [PANELS-1:0]                    write_accept;
  logic [PANELS-1:0]                    head_valid;
  logic [PANELS-1:0][WORD_BITS-1:0]     head_data;
  logic [PANELS-1:0][ADDR_BITS-1:0]     head_address;
  logic [PANELS-1:0]                    head_slot;
  logic [PANELS-1:0]                    pending_hit;
  logic [PANELS-1:0]                    readable;
  logic [PANELS-1:0]                    read_active;
  logic [PANELS-1:0][Y_BITS-1:0]        read_line;
  logic [PANELS-1:0][ADDR_BITS:0]       read_pointer;
  logic [SLOTS-1:0]                     grant_read;
  logic [SLOTS-1:0]                     grant_write;
  logic [SLOTS-1:0][ADDR_BITS-1:0]      slot_address;
  logic [PANELS-1:0]                    line_begin;
  logic [PANELS-1:0][Y_BITS-1:0]        line_number;
  logic [PANELS-1:0]                    lock_lost;
  logic [PANELS-1:0]                    lock_lost_write;
  logic [PANELS-1:0]                    frame_open;

  for (genvar p = 0; p < PANELS; p++) begin : g_write
    assign panel_clear[p] = ~cfg[p].enable | jam[p] | lock_lost[p] | bist_active;

    // The same clear from the write side's own register copies
    assign write_clear[p] = realign_clear[p] | lock_lost_write[p];

    // A loss of lock leaves the realigner running, because the W0 word of
    // the cycle after the measurement can be the restart frame's first crop
    // word. slot_control still drops the W1 word of that cycle.
    assign realign_clear[p] = ~enable_write[p] | jam_write[p] | bist_active_write[p];

    crop_realign u_crop_realign (
      .clk         (clk_core),
      .rst_n       (rst_n),
      .scan_enable (scan_enable),
      .enable      (~realign_clear[p]),
      .first_lane  (cfg[p].crop_x[1:0]),
      .last_lane   (last_lane[p]),
      .valid       (word_valid),
      .word_data   (word_data),
      .hit         (crop_hit[p]),
      .first       (crop_first[p]),
      .last        (crop_last[p]),
      .line        (crop_line[p]),
      .word        (crop_word[p]),
      .out_valid   (realign_valid[p]),
      .out_data    (realign_data[p]),
      .out_address (realign_address[p]),
      .out_first   (realign_first[p]),
      .out_line    (realign_line[p])
    );

    slot_control u_slot_control (
      .clk            (clk_core),
      .rst_n          (rst_n),
      .clear          (write_clear[p]),
      .counters_clear (counters_clear[p]),
      .crop_start     (crop_start[p]),
      .frame_open     (frame_open[p]),
      .write_valid    (realign_valid[p]),
      .write_address  (realign_address[p]),
      .write_first    (realign_first[p]),
      .write_line     (realign_line[p]),
      .write_accept   (write_accept[p]),
      .line_begin     (line_begin[p]),
      .line_number    (line_number[p]),
      .read_active    (read_active[p]),
      .read_line      (read_line[p]),
      .read_pointer   (read_pointer[p]),
      .pending_hit    (pending_hit[p]),
      .readable       (readable[p]),
      .overrun_count  (status[p].overrun_count)
    );

    write_skid u_write_skid (
      .clk           (clk_core),
      .rst_n         (rst_n),
      .scan_enable   (scan_enable),
      .flush         (write_clear[p]),
      .offer         (realign_valid[p]),
      .push          (write_accept[p]),
      .push_data     (realign_data[p]),
      .push_address  (realign_address[p]),
      .push_slot     (realign_line[p][0]),
      .pop           (grant_write[2*p] | grant_write[2*p+1]),
      .head_valid    (head_valid[p]),
      .head_data     (head_data[p]),
      .head_address  (head_address[p]),
      .head_slot     (head_slot[p]),
      .stream_word   (word_valid),
      .stream_ready  (in_ready),
      .absorb        (skid_absorb[p]),
      .probe_slot    (read_line[p][0]),
      .probe_address (read_pointer[p][ADDR_BITS-1:0]),
      .probe_hit     (pending_hit[p])
    );
  end

  // ==========================================================================
  // Line slots (W3, RD1, RD2)
  // ==========================================================================

  logic [PANELS-1:0]                    request_valid;
  logic [PANELS-1:0]                    request_slot;
  logic [PANELS-1:0][ADDR_BITS-1:0]     request_address;
  logic [SLOTS-1:0]                     capture_valid;
  logic [SLOTS-1:0][WORD_BITS-1:0]      capture_data;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    bank_arbiter #(
      .PARITY (1'(s % 2))
    ) u_bank_arbiter (
      .read_valid    (request_valid[s/2]),
      .read_slot     (request_slot[s/2]),
      .read_address  (request_address[s/2]),
      .write_valid   (head_valid[s/2]),
      .write_slot    (head_slot[s/2]),
      .write_address (head_address[s/2]),
      .grant_read    (grant_read[s]),
      .grant_write   (grant_write[s]),
      .address       (slot_address[s])
    );

    line_slot u_line_slot (
      .clk          (clk_core),
      .rst_n        (rst_n),
      .scan_enable  (scan_enable),
      .read         (grant_read[s]),
      .write        (grant_write[s]),
      .address      (slot_address[s]),
      .write_data   (head_data[s/2]),
      .read_valid   (capture_valid[s]),
      .read_data    (capture_data[s]),
      .bist_request (bist_request),
      .bist_active  (bist_active),
      .bist_men     (bist_men),
      .bist_wen     (bist_wen),
      .bist_ren     (bist_ren),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .fail         (slot_fail[s])
    );
  end

  // ==========================================================================
  // Panel read paths (RD0, RD3, RD4) and rasters
  // ==========================================================================

  logic [PANELS-1:0][PIXEL_BITS-1:0]   panel_data;
  logic [PANELS-1:0]                   panel_valid;
  logic [PANELS-1:0]                   panel_de;
  logic [PANELS-1:0]                   panel_hsync;
  logic [PANELS-1:0]                   panel_vsync;
  logic [PANELS-1:0][RATE_BITS-1:0]    panel_freq_word;
  logic [PANELS-1:0]                   panel_freq_update;

  for (genvar p = 0; p < PANELS; p++) begin : g_read
    logic [WORD_BITS-1:0]  return_word;
    logic                  arrival;
    logic [PIXEL_BITS-1:0] fifo_pixel;
    logic                  fifo_ready;
    logic [LEVEL_BITS-1:0] fifo_level;
    logic                  fifo_pop;
    logic                  pixel_tick;
    logic                  lock_point;
    logic [Y_BITS-1:0]     lock_line;
    logic                  shorten_valid;
    logic [7:0]            shorten;
    logic                  active_start;
    logic [Y_BITS-1:0]     active_line;

    read_requester #(
      .FIFO_DEPTH (FIFO_DEPTH)
    ) u_read_requester (
      .clk             (clk_core),
      .rst_n           (rst_n),
      .clear           (panel_clear[p]),
      .words           (line_words[p]),
      .line_begin      (line_begin[p]),
      .line_number     (line_number[p]),
      .active          (read_active[p]),
      .line            (read_line[p]),
      .pointer         (read_pointer[p]),
      .readable        (readable[p]),
      .fifo_level      (fifo_level),
      .request_valid   (request_valid[p]),
      .request_slot    (request_slot[p]),
      .request_address (request_address[p]),
      .arrival         (arrival)
    );

    read_return u_read_return (
      .clk           (clk_core),
      .scan_enable   (scan_enable),
      .capture_valid (capture_valid[2*p+1:2*p]),
      .capture_data  (capture_data[2*p+1:2*p]),
      .word          (return_word)
    );

    pixel_fifo #(
      .FIFO_DEPTH (FIFO_DEPTH)
    ) u_pixel_fifo (
      .clk         (clk_core),
      .rst_n       (rst_n),
      .scan_enable (scan_enable),
      .flush       (line_begin[p] | panel_clear[p]),
      .write       (arrival),
      .write_data  (return_word),
      .pop         (fifo_pop),
      .pixel       (fifo_pixel),
      .ready       (fifo_ready),
      .level       (fifo_level)
    );

    raster_gen u_raster_gen (
      .clk             (clk_core),
      .rst_n           (rst_n),
      .cfg             (cfg[p]),
      .jam             (jam[p]),
      .lock_lost       (lock_lost[p]),
      .bist_active     (bist_active),
      .counters_clear  (counters_clear[p]),
      .pixel_tick      (pixel_tick),
      .lock_point      (lock_point),
      .lock_line       (lock_line),
      .shorten_valid   (shorten_valid),
      .shorten         (shorten),
      .fifo_pixel      (fifo_pixel),
      .fifo_ready      (fifo_ready),
      .panel_data      (panel_data[p]),
      .panel_valid     (panel_valid[p]),
      .panel_de        (panel_de[p]),
      .panel_hsync     (panel_hsync[p]),
      .panel_vsync     (panel_vsync[p]),
      .fifo_pop        (fifo_pop),
      .line_begin      (line_begin[p]),
      .line_number     (line_number[p]),
      .active_start    (active_start),
      .active_line     (active_line),
      // verilator lint_off PINCONNECTEMPTY
      .underflow       (),
      // verilator lint_on PINCONNECTEMPTY
      .underflow_seen  (status[p].underflow_seen),
      .underflow_count (status[p].underflow_count)
    );

    rate_recovery u_rate_recovery (
      .clk             (clk_core),
      .rst_n           (rst_n),
      .cfg             (cfg[p]),
      .jam             (jam[p]),
      .bist_active     (bist_active),
      .counters_clear  (counters_clear[p]),
      .in_line_start   (line_start),
      .in_line_index   (line_index),
      .active_start    (active_start),
      .active_line     (active_line),
      .pixel_tick      (pixel_tick),
      .lock_point      (lock_point),
      .lock_line       (lock_line),
      .shorten_valid   (shorten_valid),
      .shorten         (shorten),
      .lock_lost       (lock_lost[p]),
      .lock_lost_write (lock_lost_write[p]),
      .frame_open      (frame_open[p]),
      .freq_word       (panel_freq_word[p]),
      .freq_update     (panel_freq_update[p]),
      .locked          (status[p].locked),
      .lock_loss_count (status[p].lock_loss_count),
      .phase_error     (status[p].phase_error)
    );

    assign status[p].freq_word = panel_freq_word[p];
  end

  // ==========================================================================
  // Panel ports
  // ==========================================================================

  assign panel0_data        = panel_data[0];
  assign panel0_valid       = panel_valid[0];
  assign panel0_de          = panel_de[0];
  assign panel0_hsync       = panel_hsync[0];
  assign panel0_vsync       = panel_vsync[0];
  assign panel0_freq_word   = panel_freq_word[0];
  assign panel0_freq_update = panel_freq_update[0];

  assign panel1_data        = panel_data[1];
  assign panel1_valid       = panel_valid[1];
  assign panel1_de          = panel_de[1];
  assign panel1_hsync       = panel_hsync[1];
  assign panel1_vsync       = panel_vsync[1];
  assign panel1_freq_word   = panel_freq_word[1];
  assign panel1_freq_update = panel_freq_update[1];

  assign panel2_data        = panel_data[2];
  assign panel2_valid       = panel_valid[2];
  assign panel2_de          = panel_de[2];
  assign panel2_hsync       = panel_hsync[2];
  assign panel2_vsync       = panel_vsync[2];
  assign panel2_freq_word   = panel_freq_word[2];
  assign panel2_freq_update = panel_freq_update[2];

endmodule
