// ============================================================================
// write_first.sv   realigner and slot control against the address compare
// ============================================================================

// Both pairs see the same inputs. The reference pair compares the W1 address
// with zero in slot_control, the new pair takes the realigner's word 0 flag.
// The write accept, the read check, the overrun count and every realigner
// output must be equal in every cycle.

module write_first
  import pilotfish_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_enable,
  input  logic                  enable,
  input  logic [1:0]            first_lane,
  input  logic [1:0]            last_lane,
  input  logic                  valid,
  input  logic [WORD_BITS-1:0]  word_data,
  input  logic                  hit,
  input  logic                  first,
  input  logic                  last,
  input  logic [Y_BITS-1:0]     line,
  input  logic [ADDR_BITS-1:0]  word,
  input  logic                  clear,
  input  logic                  counters_clear,
  input  logic                  crop_start,
  input  logic                  frame_open,
  input  logic                  line_begin,
  input  logic [Y_BITS-1:0]     line_number,
  input  logic                  read_active,
  input  logic [Y_BITS-1:0]     read_line,
  input  logic [ADDR_BITS:0]    read_pointer,
  input  logic                  pending_hit
);

  // ==========================================================================
  // Reference pair
  // ==========================================================================

  logic                 a_valid;
  logic [WORD_BITS-1:0] a_data;
  logic [ADDR_BITS-1:0] a_address;
  logic [Y_BITS-1:0]    a_line;
  logic                 a_accept;
  logic                 a_readable;
  logic [15:0]          a_overruns;

  crop_realign_reference u_ref_realign (
    .clk, .rst_n, .scan_enable, .enable, .first_lane, .last_lane, .valid, .word_data, .hit,
    .first, .last, .line, .word, .out_valid (a_valid), .out_data (a_data),
    .out_address (a_address), .out_line (a_line)
  );

  slot_control_reference u_ref_slot (
    .clk, .rst_n, .clear, .counters_clear, .crop_start, .frame_open, .write_valid (a_valid),
    .write_address (a_address), .write_line (a_line), .write_accept (a_accept), .line_begin,
    .line_number, .read_active, .read_line, .read_pointer, .pending_hit,
    .readable (a_readable), .overrun_count (a_overruns)
  );

  // ==========================================================================
  // New pair
  // ==========================================================================

  logic                 b_valid;
  logic [WORD_BITS-1:0] b_data;
  logic [ADDR_BITS-1:0] b_address;
  logic                 b_first;
  logic [Y_BITS-1:0]    b_line;
  logic                 b_accept;
  logic                 b_readable;
  logic [15:0]          b_overruns;

  crop_realign u_new_realign (
    .clk, .rst_n, .scan_enable, .enable, .first_lane, .last_lane, .valid, .word_data, .hit,
    .first, .last, .line, .word, .out_valid (b_valid), .out_data (b_data),
    .out_address (b_address), .out_first (b_first), .out_line (b_line)
  );

  slot_control u_new_slot (
    .clk, .rst_n, .clear, .counters_clear, .crop_start, .frame_open, .write_valid (b_valid),
    .write_address (b_address), .write_first (b_first), .write_line (b_line),
    .write_accept (b_accept), .line_begin, .line_number, .read_active, .read_line,
    .read_pointer, .pending_hit, .readable (b_readable), .overrun_count (b_overruns)
  );

  // ==========================================================================
  // Environment
  // ==========================================================================

  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  // The realigner's word registers have no reset. Each is one flip-flop in
  // both pairs, so the two copies start equal.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (u_ref_realign.held_data == u_new_realign.held_data);
      assume (u_ref_realign.held_address == u_new_realign.held_address);
      assume (u_ref_realign.held_line == u_new_realign.held_line);
      assume (u_ref_realign.out_data == u_new_realign.out_data);
      assume (u_ref_realign.out_address == u_new_realign.out_address);
      assume (u_ref_realign.out_line == u_new_realign.out_line);
    end
  end

  // input_port registers crop_hit and word_valid from one transfer
  always_comb begin
    if (hit) assume (valid);
  end

  // ==========================================================================
  // Claims
  // ==========================================================================

  always_comb begin
    if (started) begin
      assert (a_valid == b_valid);
      assert (a_data == b_data);
      assert (a_address == b_address);
      assert (a_line == b_line);
      assert (a_accept == b_accept);
      assert (a_readable == b_readable);
      assert (a_overruns == b_overruns);
    end
  end

`ifdef INDUCTION
  // The flags hold the compare from the first load of their group on, which
  // comes before the first out_valid or flush.
  logic held_loaded = 1'b0;
  logic out_loaded  = 1'b0;

  always_ff @(posedge clk) begin
    if (u_new_realign.held_load | scan_enable) held_loaded <= 1'b1;
    if (u_new_realign.out_load | scan_enable) out_loaded <= 1'b1;
  end

  always_comb begin
    if (started) begin
      assert (u_ref_realign.flush == u_new_realign.flush);
      assert (u_ref_realign.held_data == u_new_realign.held_data);
      assert (u_ref_realign.held_address == u_new_realign.held_address);
      assert (u_ref_realign.held_line == u_new_realign.held_line);
      assert (!u_new_realign.flush || held_loaded);
      assert (!b_valid || out_loaded);
      assert (!held_loaded || u_new_realign.held_first == (u_new_realign.held_address == '0));
      assert (!out_loaded || b_first == (b_address == '0));
      assert (u_ref_slot.current_live == u_new_slot.current_live);
      assert (u_ref_slot.current_tag == u_new_slot.current_tag);
      assert (u_ref_slot.current_count == u_new_slot.current_count);
      assert (u_ref_slot.guard_live == u_new_slot.guard_live);
      assert (u_ref_slot.guard_tag == u_new_slot.guard_tag);
      assert (u_ref_slot.guard_count == u_new_slot.guard_count);
      assert (u_ref_slot.armed == u_new_slot.armed);
      assert (u_ref_slot.crop_begun == u_new_slot.crop_begun);
      assert (u_ref_slot.dropping == u_new_slot.dropping);
      assert (u_ref_slot.input_frame == u_new_slot.input_frame);
      assert (u_ref_slot.read_frame == u_new_slot.read_frame);
      assert (u_ref_slot.refused == u_new_slot.refused);
    end
  end
`endif

endmodule
