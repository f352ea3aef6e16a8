// ============================================================================
// write_side.sv   core configuration and panel 0 write path, one side
// ============================================================================

module write_side
  import pilotfish_pkg::*;
#(
  parameter bit MUTANT = 1'b0
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_enable,

  // HCLK side, cut free in the proof
  input  panel_config_t [PANELS-1:0]           registers,
  input  logic                                 apply_request,

  // Input stream
  input  logic [95:0]                          in_data,
  input  logic                                 in_valid,
  input  logic                                 in_sol,
  input  logic                                 in_sof,
  output logic                                 in_ready,

  // Units left out, panels 1 and 2 and the read side of panel 0
  input  logic [PANELS-1:1]                    other_absorb,
  input  logic                                 bist_active_port,
  input  logic                                 bist_active_write,
  input  logic                                 lock_lost_write,
  input  logic                                 frame_open,
  input  logic                                 line_begin,
  input  logic [Y_BITS-1:0]                    line_number,
`ifdef READER
  input  logic                                 lock_lost,
  input  logic                                 bist_active,
  input  logic [LEVEL_BITS-1:0]                fifo_level,
  output logic                                 read_active,
  output logic [Y_BITS-1:0]                    read_line,
  output logic [ADDR_BITS:0]                   read_pointer,
  output logic                                 request_valid,
  output logic                                 request_slot,
  output logic [ADDR_BITS-1:0]                 request_address,
  output logic                                 arrival,
`else
  input  logic                                 read_active,
  input  logic [Y_BITS-1:0]                    read_line,
  input  logic [ADDR_BITS:0]                   read_pointer,
  input  logic                                 request_valid,
  input  logic                                 request_slot,
  input  logic [ADDR_BITS-1:0]                 request_address,
`endif

  // Configuration
  output panel_config_t [PANELS-1:0]           cfg,
  output logic [PANELS-1:0]                    jam,
  output logic [PANELS-1:0]                    counters_clear,
  output logic                                 core_active,
  output logic [PANELS-1:0]                    enable_write,
  output logic [PANELS-1:0]                    jam_write,
  output logic [PANELS-1:0][1:0]               last_lane,
  output logic [PANELS-1:0][ADDR_BITS:0]       line_words,
  output logic [PANELS-1:0][Y_BITS-1:0]        next_crop_y,
  output logic [PANELS-1:0][COLUMN_BITS-1:0]   next_first_word,
  output logic [PANELS-1:0][COLUMN_BITS:0]     next_last_word,
  output logic [PANELS-1:0][Y_BITS:0]          next_end_row,

  // W0
  output logic                                 word_valid,
  output logic [WORD_BITS-1:0]                 word_data,
  output logic                                 frame_start,
  output logic                                 line_start,
  output logic [Y_BITS-1:0]                    line_index,
  output logic [PANELS-1:0]                    crop_start,
  output logic [PANELS-1:0]                    crop_hit,
  output logic [PANELS-1:0]                    crop_first,
  output logic [PANELS-1:0]                    crop_last,
  output logic [PANELS-1:0][Y_BITS-1:0]        crop_line,
  output logic [PANELS-1:0][ADDR_BITS-1:0]     crop_word,

  // Panel 0 towards the slots and the read side
  output logic                                 readable,
  output logic [15:0]                          overrun_count,
  output logic                                 head_valid,
  output logic [WORD_BITS-1:0]                 head_data,
  output logic [ADDR_BITS-1:0]                 head_address,
  output logic                                 head_slot,
  output logic [1:0]                           grant_read,
  output logic [1:0]                           grant_write,
  output logic [1:0][ADDR_BITS-1:0]            slot_address
);

  // ==========================================================================
  // Configuration crossing
  // ==========================================================================

  // The HCLK outputs are not compared, because both sides share that logic
  // unchanged and the proof cuts it off at the held copy
  logic apply_in_flight;
  logic apply_waiting;
  logic held_valid;
  logic core_running;

  if (MUTANT) begin : g_cdc
    config_cdc_mutant u_config_cdc (
      .HCLK (clk), .HRESETn (rst_n), .registers, .apply_request, .apply_in_flight,
      .apply_waiting, .held_valid, .core_running, .clk_core (clk), .rst_core_n (rst_n),
      .rst_n, .frame_start, .cfg, .jam, .counters_clear, .core_active, .enable_write,
      .jam_write, .last_lane, .line_words, .next_crop_y, .next_first_word, .next_last_word,
      .next_end_row
    );
  end else begin : g_cdc
    config_cdc u_config_cdc (
      .HCLK (clk), .HRESETn (rst_n), .registers, .apply_request, .apply_in_flight,
      .apply_waiting, .held_valid, .core_running, .clk_core (clk), .rst_core_n (rst_n),
      .rst_n, .frame_start, .cfg, .jam, .counters_clear, .core_active, .enable_write,
      .jam_write, .last_lane, .line_words, .next_crop_y, .next_first_word, .next_last_word,
      .next_end_row
    );
  end

  // ==========================================================================
  // Input port (W0)
  // ==========================================================================

  logic [PANELS-1:0] skid_absorb;
  logic              absorb;

  assign skid_absorb = {other_absorb, absorb};

  input_port u_input_port (
    .clk, .rst_n, .in_data, .in_valid, .in_sol, .in_sof, .in_ready, .skid_absorb,
    .bist_active (bist_active_port), .next_crop_y, .next_first_word, .next_last_word,
    .next_end_row, .word_valid, .word_data, .frame_start, .line_start, .line_index,
    .crop_start, .crop_hit, .crop_first, .crop_last, .crop_line, .crop_word
  );

  // ==========================================================================
  // Panel 0 write path (W1, W2), as at the top
  // ==========================================================================

  logic                 realign_clear;
  logic                 write_clear;
  logic                 realign_valid;
  logic [WORD_BITS-1:0] realign_data;
  logic [ADDR_BITS-1:0] realign_address;
  logic                 realign_first;
  logic [Y_BITS-1:0]    realign_line;
  logic                 write_accept;
  logic                 pending_hit;

  assign realign_clear = ~enable_write[0] | jam_write[0] | bist_active_write;
  assign write_clear   = realign_clear | lock_lost_write;

  crop_realign u_crop_realign (
    .clk, .rst_n, .scan_enable, .enable (~realign_clear), .first_lane (cfg[0].crop_x[1:0]),
    .last_lane (last_lane[0]), .valid (word_valid), .word_data, .hit (crop_hit[0]),
    .first (crop_first[0]), .last (crop_last[0]), .line (crop_line[0]), .word (crop_word[0]),
    .out_valid (realign_valid), .out_data (realign_data), .out_address (realign_address),
    .out_first (realign_first), .out_line (realign_line)
  );

  slot_control u_slot_control (
    .clk, .rst_n, .clear (write_clear), .counters_clear (counters_clear[0]),
    .crop_start (crop_start[0]), .frame_open, .write_valid (realign_valid),
    .write_address (realign_address), .write_first (realign_first), .write_line (realign_line),
    .write_accept, .line_begin,
    .line_number, .read_active, .read_line, .read_pointer, .pending_hit, .readable,
    .overrun_count
  );

  write_skid u_write_skid (
    .clk, .rst_n, .scan_enable, .flush (write_clear), .offer (realign_valid),
    .push (write_accept), .push_data (realign_data), .push_address (realign_address),
    .push_slot (realign_line[0]), .pop (grant_write[0] | grant_write[1]), .head_valid,
    .head_data, .head_address, .head_slot, .stream_word (word_valid), .stream_ready (in_ready),
    .absorb, .probe_slot (read_line[0]), .probe_address (read_pointer[ADDR_BITS-1:0]),
    .probe_hit (pending_hit)
  );

`ifdef READER
  // ==========================================================================
  // Panel 0 read requester (RD0)
  // ==========================================================================

  read_requester #(
    .FIFO_DEPTH (16)
  ) u_read_requester (
    .clk, .rst_n, .clear (~cfg[0].enable | jam[0] | lock_lost | bist_active),
    .words (line_words[0]), .line_begin, .line_number, .active (read_active),
    .line (read_line), .pointer (read_pointer), .readable, .fifo_level, .request_valid,
    .request_slot, .request_address, .arrival
  );

`endif
  for (genvar s = 0; s < 2; s++) begin : g_slot
    bank_arbiter #(
      .PARITY (1'(s))
    ) u_bank_arbiter (
      .read_valid (request_valid), .read_slot (request_slot), .read_address (request_address),
      .write_valid (head_valid), .write_slot (head_slot), .write_address (head_address),
      .grant_read (grant_read[s]), .grant_write (grant_write[s]), .address (slot_address[s])
    );
  end

endmodule
