// ============================================================================
// write_check.sv   write check and skid ready against their reference
// ============================================================================

// Both pairs see the same inputs. The reference pair is slot_control and
// write_skid as they stood before the clear was taken to the end of the
// write check and the skid's ready sum counted the offered word. Every
// output must be equal in every cycle, but for the ready sum, which may only
// be lower than the reference's, and only in a cycle with a refused offer.

module write_check
  import pilotfish_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_enable,
  input  logic                  clear,
  input  logic                  counters_clear,
  input  logic                  crop_start,
  input  logic                  frame_open,
  input  logic                  write_valid,
  input  logic [ADDR_BITS-1:0]  write_address,
  input  logic                  write_first,
  input  logic [Y_BITS-1:0]     write_line,
  input  logic                  line_begin,
  input  logic [Y_BITS-1:0]     line_number,
  input  logic                  read_active,
  input  logic [Y_BITS-1:0]     read_line,
  input  logic [ADDR_BITS:0]    read_pointer,
  input  logic [WORD_BITS-1:0]  push_data,
  input  logic                  pop,
  input  logic                  stream_word,
  input  logic                  stream_ready,
  input  logic                  probe_slot,
  input  logic [ADDR_BITS-1:0]  probe_address
);

  // ==========================================================================
  // Reference pair
  // ==========================================================================

  logic        a_accept;
  logic        a_readable;
  logic [15:0] a_overruns;
  logic        a_head_valid;
  logic [ADDR_BITS-1:0] a_head_address;
  logic        a_head_slot;
  logic        a_absorb;
  logic        a_probe_hit;

  slot_control_reference u_ref_slot (
    .clk, .rst_n, .clear, .counters_clear, .crop_start, .frame_open, .write_valid,
    .write_address, .write_first, .write_line, .write_accept (a_accept), .line_begin,
    .line_number, .read_active, .read_line, .read_pointer, .pending_hit (a_probe_hit),
    .readable (a_readable), .overrun_count (a_overruns)
  );

  write_skid_reference u_ref_skid (
    .clk, .rst_n, .scan_enable, .flush (clear), .offer (write_valid), .push (a_accept),
    .push_data, .push_address (write_address), .push_slot (write_line[0]), .pop,
    .head_valid (a_head_valid), .head_data (), .head_address (a_head_address),
    .head_slot (a_head_slot), .stream_word, .stream_ready, .absorb (a_absorb), .probe_slot,
    .probe_address, .probe_hit (a_probe_hit)
  );

  // ==========================================================================
  // New pair
  // ==========================================================================

  logic        b_accept;
  logic        b_readable;
  logic [15:0] b_overruns;
  logic        b_head_valid;
  logic [ADDR_BITS-1:0] b_head_address;
  logic        b_head_slot;
  logic        b_absorb;
  logic        b_probe_hit;

  slot_control u_new_slot (
    .clk, .rst_n, .clear, .counters_clear, .crop_start, .frame_open, .write_valid,
    .write_address, .write_first, .write_line, .write_accept (b_accept), .line_begin,
    .line_number, .read_active, .read_line, .read_pointer, .pending_hit (b_probe_hit),
    .readable (b_readable), .overrun_count (b_overruns)
  );

  write_skid u_new_skid (
    .clk, .rst_n, .scan_enable, .flush (clear), .offer (write_valid), .push (b_accept),
    .push_data, .push_address (write_address), .push_slot (write_line[0]), .pop,
    .head_valid (b_head_valid), .head_data (), .head_address (b_head_address),
    .head_slot (b_head_slot), .stream_word, .stream_ready, .absorb (b_absorb), .probe_slot,
    .probe_address, .probe_hit (b_probe_hit)
  );

  // ==========================================================================
  // Environment
  // ==========================================================================

  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  // The skid entries have no reset. Each is one register in both copies,
  // loaded alike, so the two start equal.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
      for (int i = 0; i < SKID_DEPTH; i++) begin
        assume (u_ref_skid.entry_address[i] == u_new_skid.entry_address[i]);
        assume (u_ref_skid.entry_slot[i] == u_new_skid.entry_slot[i]);
      end
    end
  end

  // The arbiters grant a write only to a valid head, and no word is pushed
  // into a full buffer (skid-full)
  always_comb begin
    if (pop) assume (a_head_valid);
    if (a_accept && !pop) assume (u_ref_skid.count < SKID_DEPTH);
  end

  // ==========================================================================
  // Claims
  // ==========================================================================

  always_comb begin
    if (started) begin
      assert (a_accept == b_accept);
      assert (a_readable == b_readable);
      assert (a_overruns == b_overruns);
      assert (a_head_valid == b_head_valid);
      assert (a_head_address == b_head_address);
      assert (a_head_slot == b_head_slot);
      assert (!b_absorb || a_absorb);
      assert (a_absorb == b_absorb || (write_valid && !a_accept));
      assert (a_probe_hit == b_probe_hit);
    end
  end

`ifdef INDUCTION
  // A pointer past the last entry would read an undefined word in each copy
  always_comb begin
    if (started) begin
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
      assert (u_ref_skid.count == u_new_skid.count);
      assert (u_ref_skid.valid == u_new_skid.valid);
      assert (u_ref_skid.write_pointer == u_new_skid.write_pointer);
      assert (u_ref_skid.read_pointer == u_new_skid.read_pointer);
      assert (u_new_skid.write_pointer < SKID_DEPTH);
      assert (u_new_skid.read_pointer < SKID_DEPTH);
      assert (u_new_skid.count <= SKID_DEPTH);
      for (int i = 0; i < SKID_DEPTH; i++) begin
        assert (u_ref_skid.entry_address[i] == u_new_skid.entry_address[i]);
        assert (u_ref_skid.entry_slot[i] == u_new_skid.entry_slot[i]);
      end
    end
  end
`endif

endmodule
