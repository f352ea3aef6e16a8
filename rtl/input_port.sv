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

  // Crop windows
  input  panel_config_t [PANELS-1:0]           cfg,
  input  logic [PANELS-1:0][COLUMN_BITS-1:0]   first_word,
  input  logic [PANELS-1:0][COLUMN_BITS:0]     last_word,
  input  logic [PANELS-1:0][Y_BITS:0]          end_row,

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid & in_ready;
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
  logic [COLUMN_BITS-1:0] word_index;
  logic [Y_BITS-1:0]      line_count;
  logic [Y_BITS-1:0]      next_line;
  logic                   framed;
  logic                   in_frame;

  // next_line holds line_count + 1, to keep the incrementer off the crop
  // compares
  assign word_index = sol_q ? '0 : word_count;
  assign line_index = sof_q ? '0 : (sol_q ? next_line : line_count);
  assign in_frame   = framed | sof_q;

  // Words ahead of the first frame start after reset belong to no line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
      line_count <= '0;
      next_line  <= Y_BITS'(1);
      framed     <= 1'b0;
    end else if (valid_q) begin
      word_count <= word_index + 1'b1;
      line_count <= line_index;
      next_line  <= line_index + 1'b1;
      framed     <= in_frame;
    end
  end

  assign word_valid  = valid_q;
  assign frame_start = valid_q & sof_q;
  assign line_start  = valid_q & sol_q & in_frame;

  // ==========================================================================
  // Crop windows
  // ==========================================================================

  for (genvar p = 0; p < PANELS; p++) begin : g_window
    logic [ADDR_BITS-1:0]   column;
    logic [Y_BITS-1:0]      row;
    logic                   in_rows;
    logic                   in_columns;

    assign column     = word_index[ADDR_BITS-1:0] - first_word[p][ADDR_BITS-1:0];
    assign row        = line_index - cfg[p].crop_y;

    assign in_rows    = (line_index >= cfg[p].crop_y) & ({1'b0, line_index} < end_row[p]);
    assign in_columns = (word_index >= first_word[p]) & ({1'b0, word_index} <= last_word[p]);

    assign crop_start[p]     = line_start & (line_index == cfg[p].crop_y);
    assign crop_hit[p]       = valid_q & in_frame & in_rows & in_columns;
    assign crop_first[p]     = word_index[ADDR_BITS:0] == first_word[p][ADDR_BITS:0];
    assign crop_last[p]      = {1'b0, word_index} == last_word[p];
    assign crop_line[p]      = row;
    assign crop_word[p]      = column;
  end

endmodule
