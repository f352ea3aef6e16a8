// ============================================================================
// skid_full.sv   no push into a full write skid buffer
// ============================================================================

// Panel 0's write path as at the top, from the input port to its two
// arbiters. Panels 1 and 2 enter through their ready requests. The reader
// and its read requests, BIST, the loss of lock and the configuration are
// free in every cycle, but for the crop rule below. Panels 1 and 2 have the
// same write path, so the claims hold for them alike.

module skid_full
  import pilotfish_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_enable,

  // Input stream
  input  logic [WORD_BITS-1:0]                 in_data,
  input  logic                                 in_valid,
  input  logic                                 in_sol,
  input  logic                                 in_sof,

  // Configuration, free in every cycle
  input  logic [PANELS-1:0][Y_BITS-1:0]        next_crop_y,
  input  logic [PANELS-1:0][COLUMN_BITS-1:0]   next_first_word,
  input  logic [PANELS-1:0][COLUMN_BITS:0]     next_last_word,
  input  logic [PANELS-1:0][Y_BITS:0]          next_end_row,
  input  logic [1:0]                           first_lane,
  input  logic [1:0]                           last_lane,
  input  logic                                 enable_write,
  input  logic                                 jam_write,
  input  logic                                 counters_clear,

  // BIST and loss of lock
  input  logic                                 bist_active_port,
  input  logic                                 bist_active_write,
  input  logic                                 lock_lost_write,

  // Panels 1 and 2
  input  logic [PANELS-1:1]                    other_absorb,

  // Reader of panel 0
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

  // ==========================================================================
  // Input port (W0)
  // ==========================================================================

  logic                              in_ready;
  logic [PANELS-1:0]                 skid_absorb;
  logic                              absorb;
  logic                              word_valid;
  logic [WORD_BITS-1:0]              word_data;
  logic                              frame_start;
  logic                              line_start;
  logic [Y_BITS-1:0]                 line_index;
  logic [PANELS-1:0]                 crop_start;
  logic [PANELS-1:0]                 crop_hit;
  logic [PANELS-1:0]                 crop_first;
  logic [PANELS-1:0]                 crop_last;
  logic [PANELS-1:0][Y_BITS-1:0]     crop_line;
  logic [PANELS-1:0][ADDR_BITS-1:0]  crop_word;

  assign skid_absorb = {other_absorb, absorb};

  input_port u_input_port (
    .clk, .rst_n, .in_data, .in_valid, .in_sol, .in_sof, .in_ready, .skid_absorb,
    .bist_active (bist_active_port), .next_crop_y, .next_first_word, .next_last_word,
    .next_end_row, .word_valid, .word_data, .frame_start, .line_start, .line_index,
    .crop_start, .crop_hit, .crop_first, .crop_last, .crop_line, .crop_word
  );

  // ==========================================================================
  // Panel 0 write path (W1, W2)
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
  logic                 readable;
  logic [15:0]          overrun_count;
  logic                 head_valid;
  logic [WORD_BITS-1:0] head_data;
  logic [ADDR_BITS-1:0] head_address;
  logic                 head_slot;
  logic [1:0]           grant_read;
  logic [1:0]           grant_write;
  logic [1:0][ADDR_BITS-1:0] slot_address;

  assign realign_clear = ~enable_write | jam_write | bist_active_write;
  assign write_clear   = realign_clear | lock_lost_write;

  crop_realign u_crop_realign (
    .clk, .rst_n, .scan_enable, .enable (~realign_clear), .first_lane, .last_lane,
    .valid (word_valid), .word_data, .hit (crop_hit[0]), .first (crop_first[0]),
    .last (crop_last[0]), .line (crop_line[0]), .word (crop_word[0]),
    .out_valid (realign_valid), .out_data (realign_data), .out_address (realign_address),
    .out_first (realign_first), .out_line (realign_line)
  );

  slot_control u_slot_control (
    .clk, .rst_n, .clear (write_clear), .counters_clear, .crop_start (crop_start[0]),
    .frame_open, .write_valid (realign_valid), .write_address (realign_address),
    .write_first (realign_first), .write_line (realign_line), .write_accept, .line_begin,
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

  for (genvar s = 0; s < 2; s++) begin : g_slot
    bank_arbiter #(
      .PARITY (1'(s))
    ) u_bank_arbiter (
      .read_valid (request_valid), .read_slot (request_slot), .read_address (request_address),
      .write_valid (head_valid), .write_slot (head_slot), .write_address (head_address),
      .grant_read (grant_read[s]), .grant_write (grant_write[s]), .address (slot_address[s])
    );
  end

  // ==========================================================================
  // Legal use
  // ==========================================================================

  // Power-up with rst_core_n low (interface, section 8). Later resets are
  // free, as is in_valid, because the port takes a word only where in_ready
  // was loaded high.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // scan_enable and test_mode are 0 in functional and BIST use (interface,
  // section 1)
  always_comb begin
    assume (!scan_enable);
  end

  // A crop change reaches panel 0 only with a jam or a disable (specification,
  // section 6.2). Its bounds load one edge before the active copy, so that
  // the crop flags of the W0 word in the jam cycle take them, and its lanes
  // load at the edge of the jam. The realigner is stopped in that cycle
  // (section 5.5). crop_change.sv proves this rule on config_cdc.
  logic                     crop_seen = 1'b0;
  logic [1:0]               first_lane_before;
  logic [1:0]               last_lane_before;
  logic [Y_BITS-1:0]        crop_y_before;
  logic [COLUMN_BITS-1:0]   first_word_before;
  logic [COLUMN_BITS:0]     last_word_before;
  logic [Y_BITS:0]          end_row_before;
  logic                     bounds_moved;
  logic                     bounds_moved_before = 1'b0;

  always_ff @(posedge clk) begin
    crop_seen           <= started;
    first_lane_before   <= first_lane;
    last_lane_before    <= last_lane;
    crop_y_before       <= next_crop_y[0];
    first_word_before   <= next_first_word[0];
    last_word_before    <= next_last_word[0];
    end_row_before      <= next_end_row[0];
    bounds_moved_before <= bounds_moved;
  end

  assign bounds_moved = crop_seen
                      & ((next_crop_y[0] != crop_y_before) | (next_first_word[0] != first_word_before)
                       | (next_last_word[0] != last_word_before) | (next_end_row[0] != end_row_before));

`ifndef PLAIN
  always_comb begin
    if (crop_seen && (first_lane != first_lane_before || last_lane != last_lane_before)) begin
      assume (realign_clear);
    end
    if (bounds_moved_before) begin
      assume (realign_clear);
    end
  end
`endif

  // ==========================================================================
  // Claims
  // ==========================================================================

  localparam int COUNT_BITS = $clog2(SKID_DEPTH + 1);

  logic full;
  logic pop;

  assign full = u_write_skid.count == COUNT_BITS'(SKID_DEPTH);
  assign pop  = grant_write[0] | grant_write[1];

  // A push into a full buffer overflows the count, or with a pop in the same
  // cycle clears the valid bit of the new entry. An offered word loads the
  // entry at the write pointer even when refused, so a full buffer must see
  // no offer either, unless its head leaves at the same edge.
  always_comb begin
    if (started && rst_n) begin
      assert (!(full && write_accept));
      assert (u_write_skid.count <= COUNT_BITS'(SKID_DEPTH));
`ifndef PUSH_ONLY
      assert (!(full && realign_valid && !pop && !write_clear));
`endif
    end
  end

`ifdef COVER
  // The buffer fills, and takes its fifth word, in the model
  always_comb begin
    if (started && rst_n) begin
      cover (full);
      cover (u_write_skid.count == COUNT_BITS'(SKID_DEPTH - 1) && write_accept && !pop);
      cover (full && pop);
    end
  end
`endif

endmodule
