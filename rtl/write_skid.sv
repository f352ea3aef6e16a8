// ============================================================================
// write_skid.sv   panel write buffer in front of the slot arbiters
// ============================================================================

module write_skid
  import pilotfish_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_enable,
  input  logic                  flush,

  // Offered and accepted writes (W1)
  input  logic                  offer,
  input  logic                  push,
  input  logic [WORD_BITS-1:0]  push_data,
  input  logic [ADDR_BITS-1:0]  push_address,
  input  logic                  push_slot,

  // Head, presented to the arbiters (W2)
  input  logic                  pop,
  output logic                  head_valid,
  output logic [WORD_BITS-1:0]  head_data,
  output logic [ADDR_BITS-1:0]  head_address,
  output logic                  head_slot,

  // Ready request and pending-write lookup
  input  logic                  stream_word,
  input  logic                  stream_ready,
  output logic                  absorb,
  input  logic                  probe_slot,
  input  logic [ADDR_BITS-1:0]  probe_address,
  output logic                  probe_hit
);

  localparam int POINTER_BITS = $clog2(SKID_DEPTH);
  localparam int COUNT_BITS   = $clog2(SKID_DEPTH + 1);

  // Words that can still arrive after the next edge, beyond the W0 word and
  // a transfer in this cycle: the transfer that this ready allows, and the
  // tail word that an unaligned crop emits after its last input word
  localparam int LATER_WORDS  = 2;

  // ==========================================================================
  // Pointers and occupancy
  // ==========================================================================

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_next;
  logic [COUNT_BITS:0]     count_offered;
  logic [SKID_DEPTH-1:0]   valid;

  // Ready counts the offered word as if it were pushed, because push ends
  // slot_control's write check. A refused word then holds back one entry
  // for a cycle, which matters only while a read keeps words in the buffer.
  // A word offered while the buffer is flushed is dropped, and not counted.
  assign count_next    = count + COUNT_BITS'(push) - COUNT_BITS'(pop);
  assign count_offered = {1'b0, count} + (COUNT_BITS+1)'(offer & ~flush) - (COUNT_BITS+1)'(pop);
  assign absorb        = count_offered + (COUNT_BITS+1)'(stream_word) + (COUNT_BITS+1)'(stream_ready)
                       <= (COUNT_BITS+1)'(SKID_DEPTH - LATER_WORDS);
  assign head_valid    = count != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      valid         <= '0;
    end else if (flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      valid         <= '0;
    end else begin
      count <= count_next;
      if (push) begin
        valid[write_pointer] <= 1'b1;
        write_pointer        <= write_pointer == POINTER_BITS'(SKID_DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        valid[read_pointer] <= 1'b0;
        read_pointer        <= read_pointer == POINTER_BITS'(SKID_DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [SKID_DEPTH-1:0][WORD_BITS-1:0] entry_data;
  logic [SKID_DEPTH-1:0][ADDR_BITS-1:0] entry_address;
  logic [SKID_DEPTH-1:0]                entry_slot;
  logic [SKID_DEPTH-1:0]                entry_hit;

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_entry
    logic entry_clk;

    // Every offered word loads the entry at the write pointer, so the gate
    // enable skips the slot checks. Ready leaves room for every offered word,
    // so that entry is free or popped at the same edge.
    clock_gate u_gate (
      .clk         (clk),
      .enable      (offer & (write_pointer == POINTER_BITS'(i))),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    logic [WORD_BITS-1:0] data_q;
    logic [ADDR_BITS-1:0] address_q;
    logic                 slot_q;

    always_ff @(posedge entry_clk) begin
      data_q    <= push_data;
      address_q <= push_address;
      slot_q    <= push_slot;
    end

    assign entry_data[i]    = data_q;
    assign entry_address[i] = address_q;
    assign entry_slot[i]    = slot_q;
    assign entry_hit[i] = valid[i] & (entry_slot[i] == probe_slot) & (entry_address[i] == probe_address);
  end

  assign head_data    = entry_data[read_pointer];
  assign head_address = entry_address[read_pointer];
  assign head_slot    = entry_slot[read_pointer];
  assign probe_hit    = |entry_hit;

endmodule
