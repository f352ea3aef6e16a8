// ============================================================================
// pixel_fifo.sv   panel pixel FIFO, four pixels in, one out
// ============================================================================

module pixel_fifo
  import pilotfish_pkg::*;
#(
  parameter int FIFO_DEPTH = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_enable,
  input  logic                   flush,

  // Words from read_return (RD3)
  input  logic                   write,
  input  logic [WORD_BITS-1:0]   write_data,

  // Raster side
  input  logic                   pop,
  output logic [PIXEL_BITS-1:0]  pixel,
  output logic                   ready,
  output logic [LEVEL_BITS-1:0]  level
);

  localparam int ROWS         = FIFO_DEPTH / LANES;
  localparam int ROW_BITS     = $clog2(ROWS);
  localparam int BALANCE_BITS = WIDTH_BITS + 1;

  // Pixel i of a line sits in row (i/4) mod ROWS, lane i mod 4, because every
  // line starts from a flush and words arrive in order. The balance counts
  // pixels written less pixels popped. A pop while it is not positive sends
  // nothing and moves the read position on, so the pixel that arrives for it
  // later is passed over.

  // ==========================================================================
  // Positions
  // ==========================================================================

  logic [ROW_BITS-1:0]            write_row;
  logic [ROW_BITS-1:0]            read_row;
  logic [1:0]                     lane;
  logic signed [BALANCE_BITS-1:0] balance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_row <= '0;
      read_row  <= '0;
      lane      <= '0;
      balance   <= '0;
    end else if (flush) begin
      write_row <= '0;
      read_row  <= '0;
      lane      <= {1'b0, pop};
      balance   <= {BALANCE_BITS{pop}};
    end else begin
      balance <= balance + (write ? BALANCE_BITS'(LANES) : '0) - BALANCE_BITS'(pop);

      if (write) begin
        write_row <= write_row == ROW_BITS'(ROWS - 1) ? '0 : write_row + 1'b1;
      end

      if (pop) begin
        lane <= lane + 1'b1;
        if (lane == 2'd3) begin
          read_row <= read_row == ROW_BITS'(ROWS - 1) ? '0 : read_row + 1'b1;
        end
      end
    end
  end

  assign ready = balance > 0;
  assign level = ready ? balance[LEVEL_BITS-1:0] : '0;

  // ==========================================================================
  // Rows
  // ==========================================================================

  logic [ROWS-1:0][WORD_BITS-1:0] rows;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic row_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write & (write_row == ROW_BITS'(r))),
      .scan_enable (scan_enable),
      .gated_clk   (row_clk)
    );

    logic [WORD_BITS-1:0] row_q;

    always_ff @(posedge row_clk) begin
      row_q <= write_data;
    end

    assign rows[r] = row_q;
  end

  logic [WORD_BITS-1:0] head_row;

  assign head_row = rows[read_row];
  assign pixel    = head_row[lane*PIXEL_BITS +: PIXEL_BITS];

endmodule
