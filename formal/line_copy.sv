// ============================================================================
// line_copy.sv   input_port against its RTL before the line index copies
// ============================================================================

module line_copy
  import pilotfish_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [WORD_BITS-1:0]                 in_data,
  input  logic                                 in_valid,
  input  logic                                 in_sol,
  input  logic                                 in_sof,
  input  logic [PANELS-1:0]                    skid_absorb,
  input  logic                                 bist_active,
  input  logic [PANELS-1:0][Y_BITS-1:0]        next_crop_y,
  input  logic [PANELS-1:0][COLUMN_BITS-1:0]   next_first_word,
  input  logic [PANELS-1:0][COLUMN_BITS:0]     next_last_word,
  input  logic [PANELS-1:0][Y_BITS:0]          next_end_row
);

  typedef struct packed {
    logic                               in_ready;
    logic                               word_valid;
    logic [WORD_BITS-1:0]               word_data;
    logic                               frame_start;
    logic                               line_start;
    logic [Y_BITS-1:0]                  line_index;
    logic [PANELS-1:0]                  crop_start;
    logic [PANELS-1:0]                  crop_hit;
    logic [PANELS-1:0]                  crop_first;
    logic [PANELS-1:0]                  crop_last;
    logic [PANELS-1:0][Y_BITS-1:0]      crop_line;
    logic [PANELS-1:0][ADDR_BITS-1:0]   crop_word;
  } port_out_t;

  port_out_t a, b;

  input_port_reference u_ref (
    .clk, .rst_n, .in_data, .in_valid, .in_sol, .in_sof, .in_ready (a.in_ready),
    .skid_absorb, .bist_active, .next_crop_y, .next_first_word, .next_last_word,
    .next_end_row, .word_valid (a.word_valid), .word_data (a.word_data),
    .frame_start (a.frame_start), .line_start (a.line_start), .line_index (a.line_index),
    .crop_start (a.crop_start), .crop_hit (a.crop_hit), .crop_first (a.crop_first),
    .crop_last (a.crop_last), .crop_line (a.crop_line), .crop_word (a.crop_word)
  );

  input_port u_new (
    .clk, .rst_n, .in_data, .in_valid, .in_sol, .in_sof, .in_ready (b.in_ready),
    .skid_absorb, .bist_active, .next_crop_y, .next_first_word, .next_last_word,
    .next_end_row, .word_valid (b.word_valid), .word_data (b.word_data),
    .frame_start (b.frame_start), .line_start (b.line_start), .line_index (b.line_index),
    .crop_start (b.crop_start), .crop_hit (b.crop_hit), .crop_first (b.crop_first),
    .crop_last (b.crop_last), .crop_line (b.crop_line), .crop_word (b.crop_word)
  );

  // Registers without a reset load from the inputs at the first edge
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
  end

  always_comb begin
    if (started) begin
      assert (a == b);
    end
  end

`ifdef INDUCTION
  always_comb begin
    if (started) begin
      assert (u_ref.valid_q == u_new.valid_q);
      assert (u_ref.sol_q == u_new.sol_q);
      assert (u_ref.sof_q == u_new.sof_q);
      assert (u_ref.framed == u_new.framed);
      assert (u_ref.line_count == u_new.line_count);
      assert (u_ref.next_line == u_new.next_line);
      assert (u_ref.line_after == u_new.line_after);
      assert (u_ref.word_count == u_new.word_count);
      assert (u_ref.word_after == u_new.word_after);
      assert (u_new.valid_copy == u_new.valid_q);
      assert (u_new.sol_copy == u_new.sol_q);
      assert (u_new.sof_copy == u_new.sof_q);
      assert (u_new.framed_copy == u_new.framed);
      assert (u_new.line_count_copy == u_new.line_count);
      assert (u_new.next_line_copy == u_new.next_line);
    end
  end
`endif

endmodule
