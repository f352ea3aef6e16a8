// ============================================================================
// read_requester.sv   word reads of the panel's current line
// ============================================================================

module read_requester
  import pilotfish_pkg::*;
#(
  parameter int FIFO_DEPTH = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,
  input  logic [ADDR_BITS:0]     words,

  // Raster line start
  input  logic                   line_begin,
  input  logic [Y_BITS-1:0]      line_number,

  // Reader position, checked by slot_control
  output logic                   active,
  output logic [Y_BITS-1:0]      line,
  output logic [ADDR_BITS:0]     pointer,
  input  logic                   readable,

  // FIFO room
  input  logic [LEVEL_BITS-1:0]  fifo_level,

  // Read request (RD0)
  output logic                   request_valid,
  output logic                   request_slot,
  output logic [ADDR_BITS-1:0]   request_address,

  // Word of the current line written to the FIFO (RD4)
  output logic                   arrival
);

  // ==========================================================================
  // Room in the FIFO
  // ==========================================================================

  localparam int ROOM_BITS = LEVEL_BITS + 2;

  logic [READ_LATENCY-1:0] flight;
  logic [2:0]              in_flight;
  logic [ROOM_BITS-1:0]    committed;
  logic                    room;

  // Every word in flight is counted as four pixels, the short last word too
  always_comb begin
    in_flight = '0;
    for (int i = 0; i < READ_LATENCY; i++) begin
      in_flight = in_flight + {2'b00, flight[i]};
    end
  end

  assign committed = ROOM_BITS'(fifo_level) + {{(ROOM_BITS-5){1'b0}}, in_flight, 2'b00};
  assign room      = committed <= ROOM_BITS'(FIFO_DEPTH - LANES);

  // ==========================================================================
  // Issue
  // ==========================================================================

  localparam int BURST_LIMIT = FIFO_DEPTH / LANES;
  localparam int BURST_BITS  = $clog2(BURST_LIMIT + 1);

  logic [BURST_BITS-1:0] burst;
  logic                  issue;

  // A gap after FIFO_DEPTH/4 reads in a row lets a waiting write through,
  // which bounds the stall even while the raster drains the FIFO
  assign issue = active & ~clear & ~line_begin & (pointer < words) & readable & room
               & (burst != BURST_BITS'(BURST_LIMIT));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active        <= 1'b0;
      line          <= '0;
      pointer       <= '0;
      flight        <= '0;
      burst         <= '0;
      request_valid <= 1'b0;
    end else begin
      request_valid <= issue;
      burst         <= issue ? burst + 1'b1 : '0;

      // Reads of the previous line still in flight never reach the FIFO
      if (clear | line_begin) begin
        flight <= '0;
      end else begin
        flight <= {flight[READ_LATENCY-2:0], issue};
      end

      if (clear) begin
        active <= 1'b0;
      end else if (line_begin) begin
        active  <= 1'b1;
        line    <= line_number;
        pointer <= '0;
      end else if (issue) begin
        pointer <= pointer + 1'b1;
      end
    end
  end

  // Request address and slot run free and count only with request_valid
  always_ff @(posedge clk) begin
    request_slot    <= line[0];
    request_address <= pointer[ADDR_BITS-1:0];
  end

  assign arrival = flight[READ_LATENCY-1];

endmodule
