// ============================================================================
// mbist.sv   March C- controller for the twelve macros
// ============================================================================

module mbist
  import pilotfish_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         bist_request,
  input  logic [SLOTS-1:0][1:0]        slot_fail,

  // Controls to every line slot
  output logic                         bist_active,
  output logic                         bist_active_port,
  output logic [PANELS-1:0]            bist_active_write,
  output logic                         bist_men,
  output logic                         bist_wen,
  output logic                         bist_ren,
  output logic [ADDR_BITS-1:0]         bist_addr,
  output logic                         bist_data,
  output logic                         bist_expect,
  output logic                         bist_clear,

  // Result
  output logic                         bist_done,
  output logic                         bist_fail,
  output logic                         bist_result_done,
  output logic [MACROS-1:0]            bist_macro_fail
);

  // The slots compare four cycles behind the read that mbist issues, so the
  // fail flags are sampled after a margin of eight
  localparam int DRAIN_CYCLES = 8;

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    MARCH,
    DRAIN,
    FINISHED
  } state_t;

  state_t                   state;
  logic [2:0]               element;
  logic                     second;
  logic [ADDR_BITS-1:0]     address;
  logic [2:0]               drain_count;
  logic                     descending;
  logic                     single;
  logic                     write_op;
  logic                     last_address;

  // ==========================================================================
  // March C- sequence
  // ==========================================================================

  // Elements 0 to 5: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  // The written value is element[0] and a read expects its inverse.
  assign descending   = element == 3'd3 || element == 3'd4;
  assign single       = element == 3'd0 || element == 3'd5;
  assign write_op     = element == 3'd0 || second;
  assign last_address = descending ? address == '0 : address == '1;

  // ==========================================================================
  // Controller
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      element          <= '0;
      second           <= 1'b0;
      address          <= '0;
      drain_count      <= '0;
      bist_active      <= 1'b0;
      bist_men         <= 1'b0;
      bist_wen         <= 1'b0;
      bist_ren         <= 1'b0;
      bist_addr        <= '0;
      bist_data        <= 1'b0;
      bist_expect      <= 1'b0;
      bist_clear       <= 1'b0;
      bist_done        <= 1'b0;
      bist_fail        <= 1'b0;
      bist_result_done <= 1'b0;
      bist_macro_fail  <= '0;
    end else if (!bist_request) begin
      state       <= IDLE;
      bist_active <= 1'b0;
      bist_men    <= 1'b0;
      bist_wen    <= 1'b0;
      bist_ren    <= 1'b0;
      bist_clear  <= 1'b0;
      bist_done   <= 1'b0;
      bist_fail   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          state            <= CLEAR;
          element          <= '0;
          second           <= 1'b0;
          address          <= '0;
          bist_active      <= 1'b1;
          bist_clear       <= 1'b1;
          bist_result_done <= 1'b0;
          bist_macro_fail  <= '0;
        end

        CLEAR: begin
          state      <= MARCH;
          bist_clear <= 1'b0;
        end

        MARCH: begin
          bist_men    <= 1'b1;
          bist_wen    <= write_op;
          bist_ren    <= !write_op;
          bist_addr   <= address;
          bist_data   <= element[0];
          bist_expect <= !element[0];

          if (single || second) begin
            second <= 1'b0;
            if (last_address) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? '1 : '0;
              if (element == 3'd5) begin
                state       <= DRAIN;
                drain_count <= 3'(DRAIN_CYCLES - 1);
              end
            end else if (descending) begin
              address <= address - 1'b1;
            end else begin
              address <= address + 1'b1;
            end
          end else begin
            second <= 1'b1;
          end
        end

        DRAIN: begin
          bist_men <= 1'b0;
          bist_wen <= 1'b0;
          bist_ren <= 1'b0;
          if (drain_count == '0) begin
            state            <= FINISHED;
            bist_done        <= 1'b1;
            bist_fail        <= |slot_fail;
            bist_result_done <= 1'b1;
            bist_macro_fail  <= slot_fail;
          end else begin
            drain_count <= drain_count - 3'd1;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // Copies of bist_active for the input port and for each panel's write
  // side, which lie far from the slots and from each other. Synthesis keeps
  // them (flow/keep_copies.tcl).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_active_port  <= 1'b0;
      bist_active_write <= '0;
    end else if (!bist_request) begin
      bist_active_port  <= 1'b0;
      bist_active_write <= '0;
    end else if (state == IDLE) begin
      bist_active_port  <= 1'b1;
      bist_active_write <= '1;
    end
  end

endmodule
