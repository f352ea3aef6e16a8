// ============================================================================
// slot_control.sv   slot ownership, line tags and write-behind check
// ============================================================================

module slot_control
  import pilotfish_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  counters_clear,

  // Start of input line crop_y (W0)
  input  logic                  crop_start,

  // Raster running, or its restart frame started
  input  logic                  frame_open,

  // Write candidate (W1), write_first asserted at address 0
  input  logic                  write_valid,
  input  logic [ADDR_BITS-1:0]  write_address,
  input  logic                  write_first,
  input  logic [Y_BITS-1:0]     write_line,
  output logic                  write_accept,

  // Reader position
  input  logic                  line_begin,
  input  logic [Y_BITS-1:0]     line_number,
  input  logic                  read_active,
  input  logic [Y_BITS-1:0]     read_line,
  input  logic [ADDR_BITS:0]    read_pointer,
  input  logic                  pending_hit,
  output logic                  readable,

  // Status
  output logic [15:0]           overrun_count
);

  // ==========================================================================
  // Slot state
  // ==========================================================================

  // Each slot holds up to two lines: the current one, whose words 0 to
  // current_count-1 have been accepted, and an older one still being read
  // ahead of it (the guard). A live flag falls when the reader leaves that
  // line, at a clear, and at a frame restart unless the reader is on it.
  // A tag is the line number with the parity of its input frame on top.

  localparam int TAG_BITS = Y_BITS + 1;

  logic [1:0]                current_live;
  logic [1:0][TAG_BITS-1:0]  current_tag;
  logic [1:0][ADDR_BITS:0]   current_count;
  logic [1:0]                guard_live;
  logic [1:0][TAG_BITS-1:0]  guard_tag;
  logic [1:0][ADDR_BITS:0]   guard_count;
  logic                      armed;
  logic                      crop_begun;
  logic                      dropping;

  // ==========================================================================
  // Frame parity
  // ==========================================================================

  logic                input_frame;
  logic                read_frame;
  logic [TAG_BITS-1:0] write_tag;
  logic [TAG_BITS-1:0] read_tag;

  // A tag holds the parity of the input frame, because a short crop puts the
  // same line of two frames into one slot. The parity flips where input line
  // crop_y starts, and the reader takes it when active line 0 begins. Its
  // frame is therefore right only while active line 0 begins before input
  // line crop_y of the next frame, a lag of less than one frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_frame <= 1'b0;
      read_frame  <= 1'b0;
    end else begin
      if (crop_start) begin
        input_frame <= ~input_frame;
      end
      if (line_begin & ~clear & (line_number == '0)) begin
        read_frame <= input_frame;
      end
    end
  end

  assign write_tag = {input_frame, write_line};
  assign read_tag  = {read_frame, read_line};

  // ==========================================================================
  // Releases
  // ==========================================================================

  logic       restart_open;
  logic       restart;
  logic       leave;
  logic [1:0] on_current;
  logic [1:0] on_guard;
  logic [1:0] leave_current;
  logic [1:0] leave_guard;
  logic [1:0] current_stays;
  logic [1:0] guard_stays;
  logic [1:0] current_kept;
  logic [1:0] guard_kept;

  // The clear comes from the far end of the die, so the check below is
  // built on the terms without it, and the clear gates only its results
  assign restart_open = write_valid & frame_open & write_first & (write_line == '0);
  assign restart      = restart_open & ~clear;
  assign leave        = read_active & line_begin;

  // Both lines of a slot carry the reader's tag only when the panel lags by
  // more than a frame. The reader then leaves the older one, the guard.
  for (genvar s = 0; s < 2; s++) begin : g_release
    assign on_current[s]    = read_active & (read_tag == current_tag[s]);
    assign on_guard[s]      = read_active & (read_tag == guard_tag[s]);
    assign leave_guard[s]   = leave & guard_live[s] & on_guard[s];
    assign leave_current[s] = leave & on_current[s] & ~leave_guard[s];
    assign current_stays[s] = current_live[s] & ~leave_current[s] & ~(restart_open & ~on_current[s]);
    assign guard_stays[s]   = guard_live[s] & ~leave_guard[s] & ~(restart_open & ~on_guard[s]);
    assign current_kept[s]  = current_stays[s] & ~clear;
    assign guard_kept[s]    = guard_stays[s] & ~clear;
  end

  // ==========================================================================
  // Write-behind check
  // ==========================================================================

  logic slot;
  logic writing;
  logic attempt;
  logic first_ok;
  logic behind;
  logic beyond;
  logic next_ok;
  logic allowed;
  logic refuse;

  // Word 0 may only replace a line that the reader has left or has begun. A
  // later word must stay behind the read of the guarded line, or lie past its
  // end, where nothing will be read.
  assign slot     = write_line[0];
  assign writing  = write_valid & (armed | restart_open);
  assign attempt  = writing & (write_first | ~dropping);
  assign first_ok = ~guard_stays[slot] & (~current_stays[slot] | (on_current[slot] & (read_pointer != '0)));
  assign behind   = on_guard[slot] & ({1'b0, write_address} < read_pointer);
  assign beyond   = {1'b0, write_address} >= guard_count[slot];
  assign next_ok  = ~guard_stays[slot] | behind | beyond;
  assign allowed  = write_first ? first_ok : next_ok;

  assign write_accept = ~clear & attempt & allowed;
  assign refuse       = ~clear & attempt & ~allowed;

  // ==========================================================================
  // State update
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_live  <= '0;
      current_tag   <= '0;
      current_count <= '0;
      guard_live    <= '0;
      guard_tag     <= '0;
      guard_count   <= '0;
      armed         <= 1'b0;
      crop_begun    <= 1'b0;
      dropping      <= 1'b0;
    end else begin
      current_live <= current_kept;
      guard_live   <= guard_kept;

      if (write_accept & write_first) begin
        guard_live[slot]    <= current_kept[slot];
        guard_tag[slot]     <= current_tag[slot];
        guard_count[slot]   <= current_count[slot];
        current_live[slot]  <= 1'b1;
        current_tag[slot]   <= write_tag;
        current_count[slot] <= (ADDR_BITS+1)'(1);
      end else if (write_accept) begin
        current_count[slot] <= {1'b0, write_address} + 1'b1;
      end

      // Writes also arm at the start of input line crop_y, because a short
      // line can end before the crop and bring no word 0. The start is taken
      // a cycle late, once frame_open has seen a frame start in its W0 cycle.
      crop_begun <= crop_start;

      if (clear) begin
        armed <= 1'b0;
      end else if (restart | (crop_begun & frame_open)) begin
        armed <= 1'b1;
      end

      // A refused word drops the rest of its line
      if (~clear & writing & write_first) begin
        dropping <= ~first_ok;
      end else if (refuse) begin
        dropping <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Read check
  // ==========================================================================

  logic read_slot;
  logic from_current;
  logic from_guard;

  // A word is readable once accepted and no longer waiting in the skid buffer
  assign read_slot    = read_line[0];
  assign from_current = current_live[read_slot] & (current_tag[read_slot] == read_tag)
                      & (read_pointer < current_count[read_slot]);
  assign from_guard   = guard_live[read_slot] & (guard_tag[read_slot] == read_tag)
                      & (read_pointer < guard_count[read_slot]);
  assign readable     = (from_current | from_guard) & ~pending_hit;

  // ==========================================================================
  // Overrun count
  // ==========================================================================

  // The refusal reads the reader's position in the east column and the count
  // is read beside the register port, so a refusal is counted a cycle later
  logic refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused       <= 1'b0;
      overrun_count <= '0;
    end else begin
      refused <= refuse & ~counters_clear;
      if (counters_clear) begin
        overrun_count <= '0;
      end else if (refused & (overrun_count != '1)) begin
        overrun_count <= overrun_count + 1'b1;
      end
    end
  end

endmodule
