// ============================================================================
// overrun_slot.sv   slot_control against its RTL before the registered refusal
// ============================================================================

// Both copies see the same inputs. The write accept and the read check must
// be equal in every cycle, and the new overrun count must read the reference
// count of the cycle before, or zero after a counter clear.

module overrun_slot
  import pilotfish_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  counters_clear,
  input  logic                  crop_start,
  input  logic                  frame_open,
  input  logic                  write_valid,
  input  logic [ADDR_BITS-1:0]  write_address,
  input  logic [Y_BITS-1:0]     write_line,
  input  logic                  line_begin,
  input  logic [Y_BITS-1:0]     line_number,
  input  logic                  read_active,
  input  logic [Y_BITS-1:0]     read_line,
  input  logic [ADDR_BITS:0]    read_pointer,
  input  logic                  pending_hit
);

  logic a_accept, b_accept, a_readable, b_readable;
  logic [15:0] a_overruns, b_overruns;

  slot_control_reference u_ref (
    .clk, .rst_n, .clear, .counters_clear, .crop_start, .frame_open, .write_valid,
    .write_address, .write_line, .write_accept (a_accept), .line_begin, .line_number,
    .read_active, .read_line, .read_pointer, .pending_hit, .readable (a_readable),
    .overrun_count (a_overruns)
  );

  slot_control u_new (
    .clk, .rst_n, .clear, .counters_clear, .crop_start, .frame_open, .write_valid,
    .write_address, .write_first (write_address == '0), .write_line, .write_accept (b_accept), .line_begin, .line_number,
    .read_active, .read_line, .read_pointer, .pending_hit, .readable (b_readable),
    .overrun_count (b_overruns)
  );

  // The reference count and the clear, one cycle late
  logic [15:0] a_overruns_q;
  logic        counters_clear_q;
  logic        a_refuse_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_overruns_q     <= '0;
      counters_clear_q <= 1'b0;
      a_refuse_q       <= 1'b0;
    end else begin
      a_overruns_q     <= a_overruns;
      counters_clear_q <= counters_clear;
      a_refuse_q       <= u_ref.refuse;
    end
  end

  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  // Line 0 due: from the start of input line crop_y of an open frame until
  // word 0 of crop line 0 or a clear
  logic crop_begun;
  logic line_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crop_begun <= 1'b0;
      line_due   <= 1'b0;
    end else begin
      crop_begun <= crop_start;
      if (clear || (write_valid && write_address == '0 && write_line == '0 && frame_open))
        line_due <= 1'b0;
      else if (crop_begun && frame_open)
        line_due <= 1'b1;
    end
  end

  // Outside a short crop line 0: the first word written after the start of
  // input line crop_y is its word 0. frame_open falls only with a clear of
  // the write side or after one, as at the top level.
  always_comb begin
    if (!started) assume (!rst_n);
    if (line_due && write_valid && !clear) assume (write_address == '0 && write_line == '0);
    if (line_due && !clear) assume (frame_open);
  end

  always_comb begin
    if (started) begin
      assert (a_accept == b_accept);
      assert (a_readable == b_readable);
      assert (b_overruns == (counters_clear_q ? 16'd0 : a_overruns_q));
    end
  end

`ifdef INDUCTION
  always_comb begin
    if (started) begin
      assert (u_ref.current_live == u_new.current_live);
      assert (u_ref.current_tag == u_new.current_tag);
      assert (u_ref.current_count == u_new.current_count);
      assert (u_ref.guard_live == u_new.guard_live);
      assert (u_ref.guard_tag == u_new.guard_tag);
      assert (u_ref.guard_count == u_new.guard_count);
      assert (u_new.armed == (u_ref.armed || line_due));
      assert (u_new.crop_begun == crop_begun);
      assert (u_ref.dropping == u_new.dropping);
      assert (u_ref.input_frame == u_new.input_frame);
      assert (u_ref.read_frame == u_new.read_frame);
      assert (u_new.refused == (a_refuse_q & ~counters_clear_q));
    end
  end
`endif

endmodule
