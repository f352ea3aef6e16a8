// ============================================================================
// crop_realign.sv   shifts a panel's crop to lane 0 of word 0
// ============================================================================

module crop_realign
  import pilotfish_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_enable,
  input  logic                  enable,

  // Crop alignment
  input  logic [1:0]            first_lane,
  input  logic [1:0]            last_lane,

  // W0 word and its crop position
  input  logic                  valid,
  input  logic [WORD_BITS-1:0]  word_data,
  input  logic                  hit,
  input  logic                  first,
  input  logic                  last,
  input  logic [Y_BITS-1:0]     line,
  input  logic [ADDR_BITS-1:0]  word,

  // Realigned word (W1)
  output logic                  out_valid,
  output logic [WORD_BITS-1:0]  out_data,
  output logic [ADDR_BITS-1:0]  out_address,
  output logic                  out_first,
  output logic [Y_BITS-1:0]     out_line
);

  // ==========================================================================
  // Emission
  // ==========================================================================

  logic                          aligned;
  logic                          tail;
  logic                          joined;
  logic                          hold;
  logic                          emit;
  logic                          flush;
  logic                          held_load;
  logic                          out_load;
  logic [WORD_BITS-1:PIXEL_BITS] held_data;
  logic [ADDR_BITS-1:0]          held_address;
  logic                          held_first;
  logic [Y_BITS-1:0]             held_line;
  logic [WORD_BITS-1:0]          shifted;
  logic [ADDR_BITS-1:0]          word_before;

  // An unaligned crop emits word k when input word k+1 arrives. Its last
  // input word may leave pixels for one more output word, sent in the next
  // cycle, in which that panel's input can produce nothing. Lane 0 of a held
  // word always lies left of the crop and is not kept.
  assign aligned     = first_lane == 2'd0;
  assign tail        = ~aligned & (last_lane >= first_lane);
  assign joined      = hit & ~aligned & ~first;
  assign hold        = enable & hit & ~aligned;
  assign emit        = enable & (flush | (hit & aligned) | joined);
  assign word_before = word - 1'b1;

  // Both gated groups load on every input word, a superset of hold and emit,
  // to keep the gate enables shallow. The held word is read before the next
  // input word loads over it, and the output registers only under out_valid.
  assign held_load   = enable & valid & ~aligned;
  assign out_load    = enable & (valid | flush);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush     <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      flush     <= hold & last & tail;
      out_valid <= emit;
    end
  end

  // ==========================================================================
  // Lane shifter
  // ==========================================================================

  always_comb begin
    case (first_lane)
      2'd1:    shifted = {word_data[1*PIXEL_BITS-1:0], held_data[WORD_BITS-1:1*PIXEL_BITS]};
      2'd2:    shifted = {word_data[2*PIXEL_BITS-1:0], held_data[WORD_BITS-1:2*PIXEL_BITS]};
      2'd3:    shifted = {word_data[3*PIXEL_BITS-1:0], held_data[WORD_BITS-1:3*PIXEL_BITS]};
      default: shifted = word_data;
    endcase
  end

  // ==========================================================================
  // Held word
  // ==========================================================================

  logic held_clk;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load),
    .scan_enable (scan_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data    <= word_data[WORD_BITS-1:PIXEL_BITS];
    held_address <= word;
    held_first   <= word == '0;
    held_line    <= line;
  end

  // ==========================================================================
  // Output register (W1)
  // ==========================================================================

  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .scan_enable (scan_enable),
    .gated_clk   (out_clk)
  );

  // The word 0 flag is decoded from the W0 word, to keep a compare of
  // out_address out of slot_control's write check, a critical path.
  always_ff @(posedge out_clk) begin
    out_data <= shifted;
    if (flush) begin
      out_address <= held_address;
      out_first   <= held_first;
      out_line    <= held_line;
    end else begin
      out_address <= aligned ? word : word_before;
      out_first   <= aligned ? (word == '0) : (word == ADDR_BITS'(1));
      out_line    <= line;
    end
  end

endmodule
