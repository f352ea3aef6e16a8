// ============================================================================
// input_port.sv   input stream registers, counters and crop windows
// ============================================================================

module input_port
  import pilotfish_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Input stream
  input  logic [WORD_BITS-1:0]                 in_data,
  input  logic                                 in_valid,
  input  logic                                 in_sol,
  input  logic                                 in_sof,
  output logic                                 in_ready,

  // Ready sources
  input  logic [PANELS-1:0]                    skid_absorb,
  input  logic                                 bist_active,

  // Crop windows of the next cycle
  input  logic [PANELS-1:0][Y_BITS-1:0]        next_crop_y,
  input  logic [PANELS-1:0][COLUMN_BITS-1:0]   next_first_word,
  input  logic [PANELS-1:0][COLUMN_BITS:0]     next_last_word,
  input  logic [PANELS-1:0][Y_BITS:0]          next_end_row,

  // Accepted word (W0)
  output logic                                 word_valid,
  output logic [WORD_BITS-1:0]                 word_data,
  output logic                                 frame_start,
  output logic                                 line_start,
  output logic [Y_BITS-1:0]                    line_index,

  // Position of the W0 word in each crop
  output logic [PANELS-1:0]                    crop_start,
  output logic [PANELS-1:0]                    crop_hit,
  output logic [PANELS-1:0]                    crop_first,
  output logic [PANELS-1:0]                    crop_last,
  output logic [PANELS-1:0][Y_BITS-1:0]        crop_line,
  output logic [PANELS-1:0][ADDR_BITS-1:0]     crop_word
);

  // ==========================================================================
  // Port registers (W0)
  // ==========================================================================

  logic valid_q;
  logic sol_q;
  logic sof_q;
  logic accept;

  assign accept = in_valid & in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= in_data;
    sol_q     <= in_sol;
    sof_q     <= in_sof;
  end

  // Ready holds every panel's write buffer within its depth
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ~bist_active & (&skid_absorb);
    end
  end

  // ==========================================================================
  // Line and word counters
  // ==========================================================================

  logic [COLUMN_BITS-1:0] word_count;
  logic [COLUMN_BITS-1:0] word_after;
  logic [COLUMN_BITS-1:0] word_index;
  logic [Y_BITS-1:0]      line_count;
  logic [Y_BITS-1:0]      next_line;
  logic [Y_BITS-1:0]      line_after;
  logic                   framed;
  logic                   in_frame;

  // word_after, next_line and line_after hold word_count + 1, line_count + 1
  // and line_count + 2, to keep the incrementers off the crop compares
  assign word_index = sol_q ? '0 : word_count;
  assign line_index = sof_q ? '0 : (sol_q ? next_line : line_count);
  assign in_frame   = framed | sof_q;

  // Words ahead of the first frame start after reset belong to no line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
      word_after <= COLUMN_BITS'(1);
      line_count <= '0;
      next_line  <= Y_BITS'(1);
      line_after <= Y_BITS'(2);
      framed     <= 1'b0;
    end else if (valid_q) begin
      word_count <= word_index + 1'b1;
      word_after <= word_index + COLUMN_BITS'(2);
      line_count <= line_index;
      next_line  <= line_index + 1'b1;
      line_after <= line_index + Y_BITS'(2);
      framed     <= in_frame;
    end
  end

  assign word_valid  = valid_q;
  assign frame_start = valid_q & sof_q;
  assign line_start  = valid_q & sol_q & in_frame;

  // ==========================================================================
  // Position of the next word
  // ==========================================================================

  // The counters' next values give the next W0 word's place for each value
  // of in_sol and in_sof. The port inputs only select among them.
  logic [COLUMN_BITS-1:0] word_ahead;
  logic [Y_BITS-1:0]      line_ahead;
  logic [Y_BITS-1:0]      new_line_ahead;
  logic                   framed_ahead;

  assign word_ahead     = !valid_q ? word_count : (sol_q ? COLUMN_BITS'(1) : word_after);
  assign line_ahead     = !valid_q ? line_count : line_index;
  assign new_line_ahead = !valid_q ? next_line : (sof_q ? Y_BITS'(1) : (sol_q ? line_after : next_line));
  assign framed_ahead   = framed | (valid_q & sof_q);

  // ==========================================================================
  // Crop windows
  // ==========================================================================

  // Each panel's compares run one cycle ahead, against the bounds that load
  // at the same edge as the word, so that the realigners see registers
  for (genvar p = 0; p < PANELS; p++) begin : g_window
    logic [Y_BITS-1:0]      top;
    logic [COLUMN_BITS-1:0] left;
    logic [COLUMN_BITS:0]   right;
    logic [Y_BITS:0]        bottom;

    assign top    = next_crop_y[p];
    assign left   = next_first_word[p];
    assign right  = next_last_word[p];
    assign bottom = next_end_row[p];

    // Word without in_sol, and word 0
    logic                 word_inside;
    logic                 word_first;
    logic                 word_last;
    logic [ADDR_BITS-1:0] word_column;
    logic                 origin_inside;
    logic                 origin_first;
    logic                 origin_last;
    logic [ADDR_BITS-1:0] origin_column;

    assign word_inside   = (word_ahead >= left) & ({1'b0, word_ahead} <= right);
    assign word_first    = word_ahead[ADDR_BITS:0] == left[ADDR_BITS:0];
    assign word_last     = {1'b0, word_ahead} == right;
    assign word_column   = word_ahead[ADDR_BITS-1:0] - left[ADDR_BITS-1:0];
    assign origin_inside = left == '0;
    assign origin_first  = left[ADDR_BITS:0] == '0;
    assign origin_last   = right == '0;
    assign origin_column = '0 - left[ADDR_BITS-1:0];

    // Same line, next line, and line 0
    logic              line_inside;
    logic [Y_BITS-1:0] line_row;
    logic              new_line_inside;
    logic              new_line_top;
    logic [Y_BITS-1:0] new_line_row;
    logic              frame_inside;
    logic              frame_top;
    logic [Y_BITS-1:0] frame_row;

    assign line_inside     = (line_ahead >= top) & ({1'b0, line_ahead} < bottom);
    assign line_row        = line_ahead - top;
    assign new_line_inside = (new_line_ahead >= top) & ({1'b0, new_line_ahead} < bottom);
    assign new_line_top    = new_line_ahead == top;
    assign new_line_row    = new_line_ahead - top;
    assign frame_inside    = (top == '0) & (bottom != '0);
    assign frame_top       = top == '0;
    assign frame_row       = '0 - top;

    // Selection by the port inputs. It is written as and-or, because
    // synthesis shares one subtractor or compare behind a multiplexer, which
    // would put the late port inputs ahead of the carry chains.
    logic                 line_only;
    logic                 line_next;
    logic                 rows;
    logic                 columns;
    logic                 framing;
    logic                 first;
    logic                 last;
    logic [ADDR_BITS-1:0] column;
    logic [Y_BITS-1:0]    row;

    assign line_only = ~in_sof & ~in_sol;
    assign line_next = ~in_sof & in_sol;

    assign rows    = (in_sof & frame_inside) | (line_next & new_line_inside) | (line_only & line_inside);
    assign columns = (in_sol & origin_inside) | (~in_sol & word_inside);
    assign framing = accept & (framed_ahead | in_sof);
    assign first   = (in_sol & origin_first) | (~in_sol & word_first);
    assign last    = (in_sol & origin_last) | (~in_sol & word_last);
    assign column  = ({ADDR_BITS{in_sol}} & origin_column) | ({ADDR_BITS{~in_sol}} & word_column);
    assign row     = ({Y_BITS{in_sof}} & frame_row) | ({Y_BITS{line_next}} & new_line_row) | ({Y_BITS{line_only}} & line_row);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        crop_hit[p]   <= 1'b0;
        crop_start[p] <= 1'b0;
      end else begin
        crop_hit[p]   <= framing & rows & columns;
        crop_start[p] <= framing & in_sol & ((in_sof & frame_top) | (~in_sof & new_line_top));
      end
    end

    always_ff @(posedge clk) begin
      crop_first[p] <= first;
      crop_last[p]  <= last;
      crop_word[p]  <= column;
      crop_line[p]  <= row;
    end
  end

endmodule
