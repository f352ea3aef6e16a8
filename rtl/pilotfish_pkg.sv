// ============================================================================
// pilotfish_pkg.sv   shared sizes and configuration types
// ============================================================================

package pilotfish_pkg;

  // Sizes
  localparam int PANELS       = 3;
  localparam int SLOTS        = 6;
  localparam int LANES        = 4;
  localparam int PIXEL_BITS   = 24;
  localparam int WORD_BITS    = 96;
  localparam int SLOT_WORDS   = 512;
  localparam int ADDR_BITS    = 9;
  localparam int MACROS       = 12;
  localparam int SKID_DEPTH   = 5;    // write words a panel holds behind ready
  localparam int READ_LATENCY = 5;    // cycles from read request to FIFO
  localparam int LEVEL_BITS   = 6;    // FIFO fill in pixels, depth up to 48

  // Field widths
  localparam int X_BITS       = 14;   // input pixel column, lines up to 16,384
  localparam int Y_BITS       = 12;   // input line, frames up to 4,095 lines
  localparam int WIDTH_BITS   = 12;   // crop width 1 to 2,048
  localparam int H_BITS       = 14;   // raster horizontal count
  localparam int V_BITS       = 12;   // raster vertical count
  localparam int PHASE_BITS   = 16;   // lock phase in core cycles
  localparam int RATE_BITS    = 24;   // pacer M, N = 2^24-1
  localparam int COLUMN_BITS  = 12;   // input word index, lines up to 4,096 words

  // Per-panel configuration, as applied to the core
  typedef struct packed {
    logic                  enable;
    logic [X_BITS-1:0]     crop_x;
    logic [Y_BITS-1:0]     crop_y;
    logic [WIDTH_BITS-1:0] crop_width;
    logic [Y_BITS-1:0]     crop_height;
    logic [H_BITS-1:0]     h_total;
    logic [H_BITS-1:0]     h_active_start;
    logic [H_BITS-1:0]     h_sync_start;
    logic [H_BITS-1:0]     h_sync_end;
    logic [V_BITS-1:0]     v_total;
    logic [V_BITS-1:0]     v_active_start;
    logic [V_BITS-1:0]     v_sync_start;
    logic [V_BITS-1:0]     v_sync_end;
    logic                  line_offset;
    logic [PHASE_BITS-1:0] phase;
    logic [RATE_BITS-1:0]  rate_m;
    logic [3:0]            kp_shift;
    logic [3:0]            ki_shift;
    logic [7:0]            catch_up;
  } panel_config_t;

  // Per-panel status, returned to the register port
  typedef struct packed {
    logic                  locked;
    logic                  underflow_seen;
    logic [15:0]           underflow_count;
    logic [15:0]           overrun_count;
    logic [7:0]            lock_loss_count;
    logic [15:0]           phase_error;
    logic [RATE_BITS-1:0]  freq_word;
  } panel_status_t;

endpackage
