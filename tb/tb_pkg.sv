// ============================================================================
// tb_pkg.sv   testbench types, expectations and shared records
// ============================================================================

`timescale 1ns/1ps

package tb_pkg;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam longint RATE_N       = 64'd16777215;
  localparam int     ID_VALUE     = 32'h50534C31;
  localparam int     PANEL_COUNT  = 3;

  localparam int     PHASE_MIN    = 16;

  // Longest in_ready low stretch that a read burst may cause, FIFO_DEPTH / 4
  // at the largest depth of 48, so that no FIFO sizing is assumed
  localparam int     STALL_LIMIT  = 12;

  // Classes written by the case generator
  localparam int CLASS_OFF       = 0;
  localparam int CLASS_LEGAL     = 1;
  localparam int CLASS_STEP      = 2;
  localparam int CLASS_UNDERFLOW = 3;
  localparam int CLASS_OVERRUN   = 4;
  localparam int CLASS_CONFLICT  = 5;
  localparam int CLASS_ANY       = 6;
  localparam int CLASS_CHASE     = 7;
  localparam int CLASS_WRAP      = 8;

  // Register map
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_APPLY       = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_BIST        = 12'h00C;
  localparam logic [11:0] REG_CONTROL     = 12'h00;
  localparam logic [11:0] REG_FREQ_WORD   = 12'h30;
  localparam logic [11:0] REG_PHASE_ERROR = 12'h34;
  localparam logic [11:0] REG_ERRORS      = 12'h38;
  localparam logic [11:0] REG_LOCK_STATUS = 12'h3C;

  localparam int FLAG_MAPPED = 1;
  localparam int FLAG_RW     = 2;
  localparam int FLAG_CORE   = 4;
  localparam int FLAG_APPLY  = 8;

  function automatic logic [11:0] panel_register(int p, logic [11:0] offset);
    return 12'h100 + 12'(p * 'h40) + offset;
  endfunction

  // --------------------------------------------------------------------------
  // Panel configuration
  // --------------------------------------------------------------------------

  typedef struct {
    int     enable;
    int     crop_x;
    int     crop_y;
    int     crop_width;
    int     crop_height;
    int     h_total;
    int     h_active_start;
    int     h_sync_start;
    int     h_sync_end;
    int     v_total;
    int     v_active_start;
    int     v_sync_start;
    int     v_sync_end;
    int     line_offset;
    int     phase;
    longint rate_m;
    int     kp_shift;
    int     ki_shift;
    int     catch_up;
  } panel_config_t;

  typedef logic [31:0] config_words_t [11];

  function automatic panel_config_t decode_config(config_words_t w);
    panel_config_t c;
    c.enable         = int'(w[0][0]);
    c.crop_x         = int'(w[1][13:0]);
    c.crop_y         = int'(w[2][11:0]);
    c.crop_width     = int'(w[3][11:0]);
    c.crop_height    = int'(w[3][27:16]);
    c.h_total        = int'(w[4][13:0]);
    c.h_active_start = int'(w[4][29:16]);
    c.h_sync_start   = int'(w[5][13:0]);
    c.h_sync_end     = int'(w[5][29:16]);
    c.v_total        = int'(w[6][11:0]);
    c.v_active_start = int'(w[6][27:16]);
    c.v_sync_start   = int'(w[7][11:0]);
    c.v_sync_end     = int'(w[7][27:16]);
    c.line_offset    = int'(w[8][0]);
    c.phase          = int'(w[8][31:16]);
    c.rate_m         = longint'(w[9][23:0]);
    c.kp_shift       = int'(w[10][3:0]);
    c.ki_shift       = int'(w[10][11:8]);
    c.catch_up       = int'(w[10][23:16]);
    return c;
  endfunction

  function automatic config_words_t encode_config(panel_config_t c);
    config_words_t w;
    w[0]  = 32'(c.enable & 1);
    w[1]  = 32'(c.crop_x & 'h3FFF);
    w[2]  = 32'(c.crop_y & 'hFFF);
    w[3]  = 32'(c.crop_width & 'hFFF) | 32'(c.crop_height & 'hFFF) << 16;
    w[4]  = 32'(c.h_total & 'h3FFF) | 32'(c.h_active_start & 'h3FFF) << 16;
    w[5]  = 32'(c.h_sync_start & 'h3FFF) | 32'(c.h_sync_end & 'h3FFF) << 16;
    w[6]  = 32'(c.v_total & 'hFFF) | 32'(c.v_active_start & 'hFFF) << 16;
    w[7]  = 32'(c.v_sync_start & 'hFFF) | 32'(c.v_sync_end & 'hFFF) << 16;
    w[8]  = 32'(c.line_offset & 1) | 32'(c.phase & 'hFFFF) << 16;
    w[9]  = 32'(c.rate_m & 'hFFFFFF);
    w[10] = 32'(c.kp_shift & 'hF) | 32'(c.ki_shift & 'hF) << 8 | 32'(c.catch_up & 'hFF) << 16;
    return w;
  endfunction

  // Fields whose change jams the raster
  function automatic bit jam_fields_differ(panel_config_t a, panel_config_t b);
    return a.crop_x != b.crop_x || a.crop_y != b.crop_y ||
           a.crop_width != b.crop_width || a.crop_height != b.crop_height ||
           a.line_offset != b.line_offset || a.phase != b.phase ||
           a.v_total != b.v_total || a.v_active_start != b.v_active_start ||
           a.v_sync_start != b.v_sync_start || a.v_sync_end != b.v_sync_end;
  endfunction

  function automatic bit configs_differ(panel_config_t a, panel_config_t b);
    return encode_config(a) != encode_config(b);
  endfunction

  // --------------------------------------------------------------------------
  // Pixels
  // --------------------------------------------------------------------------

  function automatic logic [23:0] pixel(longint frame, int line, int x);
    logic [31:0] v;
    v = 32'(frame) * 32'h9E3779B1 + 32'(line) * 32'h85EBCA77 + 32'(x) * 32'hC2B2AE3D;
    v = v ^ (v >> 15);
    v = v * 32'h2C1B3C6D;
    v = v ^ (v >> 12);
    v = v * 32'h297A2D39;
    v = v ^ (v >> 15);
    return (v[23:0] != 0) ? v[23:0] : 24'h5A5A5A;
  endfunction

  // Bit b of pixel x follows 0,1,0,1,1,0,1,0 from its own start, so every
  // input bit inverts in each word and each output bit toggles in three
  // pixel periods of four
  function automatic logic [23:0] virus_pixel(int x);
    logic [7:0]  sequence_bits;
    logic [23:0] value;
    int          shift;
    sequence_bits = 8'b0101_1010;
    for (int b = 0; b < 24; b++) begin
      shift = (5 * b + (b >> 3)) & 7;
      value[b] = sequence_bits[(x + shift) & 7];
    end
    return value;
  endfunction

  function automatic logic [95:0] input_word(longint frame, int line, int word, bit virus);
    logic [95:0] w;
    for (int k = 0; k < 4; k++)
      w[24*k +: 24] = virus ? virus_pixel(4 * word + k) : pixel(frame, line, 4 * word + k);
    return w;
  endfunction

  function automatic logic [23:0] expected_pixel(panel_config_t c, longint frame, int n, int i,
                                                 bit virus);
    return virus ? virus_pixel(c.crop_x + i) : pixel(frame, c.crop_y + n, c.crop_x + i);
  endfunction

  function automatic logic [31:0] crop_line_sum(panel_config_t c, longint frame, int n, bit virus);
    logic [31:0] sum;
    sum = 0;
    for (int i = 0; i < c.crop_width; i++)
      sum += 32'(expected_pixel(c, frame, n, i, virus)) * 32'(i + 1);
    return sum;
  endfunction

  // --------------------------------------------------------------------------
  // Raster geometry
  // --------------------------------------------------------------------------

  function automatic logic [2:0] raster_code(panel_config_t c, int h, int v);
    logic de;
    logic hsync;
    logic vsync;
    de    = h >= c.h_active_start && h < c.h_active_start + c.crop_width &&
            v >= c.v_active_start && v < c.v_active_start + c.crop_height;
    hsync = h >= c.h_sync_start && h < c.h_sync_end;
    vsync = v >= c.v_sync_start && v < c.v_sync_end;
    return {vsync, hsync, de};
  endfunction

  function automatic void raster_summary(panel_config_t c, output int de, output int hsync,
                                         output int vsync, output logic [31:0] signature);
    logic [2:0] code;
    de = 0;
    hsync = 0;
    vsync = 0;
    signature = 0;
    for (int v = 0; v < c.v_total; v++)
      for (int h = 0; h < c.h_total; h++) begin
        code = raster_code(c, h, v);
        de += int'(code[0]);
        hsync += int'(code[1]);
        vsync += int'(code[2]);
        signature += 32'(code) * 32'((h * 31 + v * 17) % 65521 + 1);
      end
  endfunction

  // --------------------------------------------------------------------------
  // Rate and window arithmetic
  // --------------------------------------------------------------------------

  function automatic longint floor_div(longint a, longint b);
    longint q;
    q = a / b;
    if (a % b != 0 && ((a < 0) != (b < 0)))
      q = q - 1;
    return q;
  endfunction

  function automatic longint ceil_div(longint a, longint b);
    return -floor_div(-a, b);
  endfunction

  function automatic longint pacer_count(longint m, longint cycles);
    return (cycles * m) / RATE_N;
  endfunction

  // Quarter of a raster line in core cycles
  function automatic longint quarter_line(panel_config_t c);
    return floor_div(longint'(c.h_total) * RATE_N, 4 * c.rate_m);
  endfunction

  // Legal phases of one offset, lowest > highest when empty.  D is the
  // distance from the start of input line crop_y + n to the lock point of
  // crop line n, and a phase is legal when (A) D >= j_last + 3 + tail and
  // (B) D + P(h_active_start + crop_width - 1) <= 2T + j_first + 1.  Input
  // word j is transferred pitch * j cycles after its line start, and the
  // last crop word up to the slack later.
  function automatic void legal_window(panel_config_t c, longint period_num, longint period_den,
                                       int slack, int pitch, int offset,
                                       output longint lowest, output longint highest);
    longint j_first;
    longint j_last;
    longint tail;
    longint lane;
    longint lead;
    longint span;
    longint longest;
    lane = c.crop_x % 4;
    j_first = (c.crop_x + ((c.crop_width < 4) ? c.crop_width : 4) - 1) / 4;
    j_last = (c.crop_x + c.crop_width - 1) / 4;
    tail = (lane != 0 && (c.crop_x + c.crop_width - 1) % 4 >= lane) ? 1 : 0;
    lead = floor_div(longint'(offset) * period_num, period_den);
    span = floor_div(longint'(2 - offset) * period_num, period_den);
    longest = ceil_div(longint'(c.h_active_start + c.crop_width - 1) * RATE_N, c.rate_m);
    lowest = longint'(pitch) * j_last + slack + 3 + tail - lead;
    if (lowest < PHASE_MIN)
      lowest = PHASE_MIN;
    highest = span + longint'(pitch) * j_first + 1 - longest;
    if (highest > 65535)
      highest = 65535;
  endfunction

  // --------------------------------------------------------------------------
  // Writes of line n that reach the reads of line n - 2
  // --------------------------------------------------------------------------

  localparam int CHASE_LINES   = 4;
  localparam int FIFO_PIXELS   = 48;
  localparam int WRITE_SLACK   = 2;

  function automatic int slot_words(panel_config_t c);
    return (c.crop_width + 3) / 4;
  endfunction

  // Write of slot word k of a crop line, from the transfer edges of its input
  // words (edges[0] for the crop's first input word).  A tail word follows the
  // last input word one cycle later.
  function automatic longint write_edge(panel_config_t c, longint edges [$], int k);
    int j;
    int first;
    int last;
    j = (c.crop_x + 4 * k + 3) / 4;
    first = c.crop_x / 4;
    last = (c.crop_x + c.crop_width - 1) / 4;
    return edges[((j > last) ? last : j) - first] + ((j > last) ? 1 : 0);
  endfunction

  // Read of slot word k at full rate: from the raster line start on, at most
  // FIFO_PIXELS ahead of the pixel being sent, and before pixel 4k is sent
  function automatic void read_edges(panel_config_t c, longint line_start, int k,
                                     output longint earliest, output longint latest);
    longint shown;
    shown = line_start + c.h_active_start;
    earliest = shown + 4 * k + 4 - FIFO_PIXELS - 2;
    if (earliest < line_start - 1)
      earliest = line_start - 1;
    latest = shown + 4 * k - 1;
  endfunction

  // Words of a crop line kept for certain, and the first word certainly
  // dropped, when its writes may reach the reads of an older line that
  // starts at older_start; both are the word count when the line is kept
  function automatic void line_outcome(panel_config_t c, longint older_start,
                                       longint edges [$], output int kept,
                                       output int dropped);
    longint earliest;
    longint latest;
    kept = slot_words(c);
    dropped = slot_words(c);
    for (int k = slot_words(c) - 1; k >= 0; k--) begin
      read_edges(c, older_start, k, earliest, latest);
      if (write_edge(c, edges, k) < latest)
        kept = k;
      if (write_edge(c, edges, k) + WRITE_SLACK < earliest)
        dropped = k;
    end
  endfunction

  // Transfer edges of a crop's input words on a stall-free input whose
  // words follow every pitch cycles from the line start
  function automatic void nominal_edges(panel_config_t c, int pitch, longint start,
                                        output longint edges [$]);
    edges.delete();
    for (int j = c.crop_x / 4; j <= (c.crop_x + c.crop_width - 1) / 4; j++)
      edges.push_back(start + longint'(pitch) * j);
  endfunction

  // Line before line n of frame f in its slot, which may be of the frame
  // before, or 0 when there is none
  function automatic bit slot_earlier(panel_config_t c, longint f, int n, output longint ef,
                                      output int en);
    ef = f;
    en = n - 2;
    if (n < 2) begin
      ef = f - 1;
      en = c.crop_height - 2 + (c.crop_height + n) % 2;
    end
    return en >= 0;
  endfunction

  // Start of input line n of frame f, and of the raster line of active line
  // n, on a stream of whole line periods with the raster on its lock points
  function automatic longint chase_input(panel_config_t c, longint period, int frame_lines,
                                         longint f, int n);
    return (f * frame_lines + c.crop_y + n) * period;
  endfunction

  function automatic longint chase_raster(panel_config_t c, longint period, int frame_lines,
                                          longint f, int n);
    return chase_input(c, period, frame_lines, f, c.line_offset + n) + c.phase;
  endfunction

  // Raster line start at which the reader leaves line n of frame f
  function automatic longint chase_leave(panel_config_t c, longint period, int frame_lines,
                                         longint f, int n);
    if (n + 1 < c.crop_height)
      return chase_raster(c, period, frame_lines, f, n + 1);
    return chase_raster(c, period, frame_lines, f + 1, 0);
  endfunction

  // Kept and dropped slot words of each crop line of frame f, from those of
  // the frame before, or 0 when some line is not decided.  In the first
  // frame after a jam (first set), lines 0 and 1 follow no line.
  function automatic bit chase_frame(panel_config_t c, longint period, int frame_lines, int pitch,
                                     longint f, bit first, int before_kept [CHASE_LINES],
                                     int before_dropped [CHASE_LINES],
                                     output int kept [CHASE_LINES],
                                     output int dropped [CHASE_LINES]);
    int     words;
    longint edges [$];
    longint earliest;
    longint latest;
    longint older_frame;
    int     older_line;
    longint oldest_frame;
    int     oldest_line;
    int     older_kept;
    int     older_dropped;
    words = slot_words(c);
    for (int n = 0; n < CHASE_LINES; n++) begin
      kept[n] = 0;
      dropped[n] = 0;
    end

    // The first write of line 0 drops every record that the reader is not
    // on, so a line of the frame before that it may not have begun must
    // have no record
    if (!first)
      for (int m = 0; m < c.crop_height; m++)
        if (chase_raster(c, period, frame_lines, f - 1, m) + WRITE_SLACK >
            chase_input(c, period, frame_lines, f, 0) &&
            (before_kept[m] != 0 || before_dropped[m] != 0))
          return 1'b0;

    for (int n = 0; n < c.crop_height; n++) begin
      nominal_edges(c, pitch, chase_input(c, period, frame_lines, f, n), edges);
      for (int k = 0; k < words; k++) begin
        read_edges(c, chase_raster(c, period, frame_lines, f, n), k, earliest, latest);
        if (earliest <= write_edge(c, edges, k) + WRITE_SLACK)
          return 1'b0;
      end
      kept[n] = words;
      dropped[n] = words;
      if (!slot_earlier(c, f, n, older_frame, older_line) || (older_frame < f && first))
        continue;
      older_kept = (older_frame == f) ? kept[older_line] : before_kept[older_line];
      older_dropped = (older_frame == f) ? dropped[older_line] : before_dropped[older_line];

      // A line refused at its first word takes no record, so line n is
      // checked against the line before it, which the reader must have left
      if (older_kept == 0) begin
        if (slot_earlier(c, older_frame, older_line, oldest_frame, oldest_line) &&
            oldest_frame >= 0 &&
            chase_leave(c, period, frame_lines, oldest_frame, oldest_line) + WRITE_SLACK >
            chase_input(c, period, frame_lines, f, n))
          return 1'b0;
        if (older_dropped == 0)
          continue;
      end
      line_outcome(c, chase_raster(c, period, frame_lines, older_frame, older_line), edges,
                   kept[n], dropped[n]);
      if (kept[n] < words && (dropped[n] == words || older_kept < words))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Kept and dropped slot words of each crop line in the frames after the
  // first one after a jam, which must all agree, or 0 when some line is not
  // decided at the ports.  In the first frame lines 0 and 1 are kept whole,
  // and the others must agree too.
  function automatic bit chase_outcome(panel_config_t c, longint period, int frame_lines,
                                       int pitch, output int kept [CHASE_LINES],
                                       output int dropped [CHASE_LINES]);
    int first_kept [CHASE_LINES];
    int first_dropped [CHASE_LINES];
    int later_kept [CHASE_LINES];
    int later_dropped [CHASE_LINES];
    for (int n = 0; n < CHASE_LINES; n++) begin
      kept[n] = 0;
      dropped[n] = 0;
    end
    if (c.rate_m != RATE_N || c.crop_height > CHASE_LINES)
      return 1'b0;
    if (!chase_frame(c, period, frame_lines, pitch, 0, 1'b1, kept, dropped, first_kept,
                     first_dropped))
      return 1'b0;
    if (!chase_frame(c, period, frame_lines, pitch, 1, 1'b0, first_kept, first_dropped, kept,
                     dropped))
      return 1'b0;
    if (!chase_frame(c, period, frame_lines, pitch, 2, 1'b0, kept, dropped, later_kept,
                     later_dropped))
      return 1'b0;
    for (int n = 0; n < c.crop_height; n++)
      if (later_kept[n] != kept[n] || later_dropped[n] != dropped[n] ||
          (n >= 2 && (first_kept[n] != kept[n] || first_dropped[n] != dropped[n])))
        return 1'b0;
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Trim loop
  // --------------------------------------------------------------------------

  localparam longint TRIM_MAX = 64'd8388607;
  localparam longint TRIM_MIN = -64'd8388608;

  typedef struct {
    longint integral;
    longint trim;
  } trim_state_t;

  function automatic longint saturate_trim(longint value);
    if (value > TRIM_MAX)
      return TRIM_MAX;
    if (value < TRIM_MIN)
      return TRIM_MIN;
    return value;
  endfunction

  // One proportional-integral step.  Returns 0, and leaves the state alone,
  // when the step meets a clamp of M, where the integrator rule leaves a
  // choice that the bench does not model.
  function automatic bit trim_step(panel_config_t c, inout trim_state_t state,
                                   input longint error, output longint word);
    longint summed;
    longint trim;
    summed = state.integral + error;
    trim = saturate_trim(error * (64'd1 << c.kp_shift) + summed * (64'd1 << c.ki_shift));
    word = c.rate_m + trim;
    if (word > RATE_N || word < 0)
      return 1'b0;
    state.integral = summed;
    state.trim = trim;
    return 1'b1;
  endfunction

  localparam int TRIM_ERRORS [12] = '{0, 3, -2, 7, -5, 1, 0, -1, 4, -3, 12, -9};

  function automatic logic [31:0] trim_signature(panel_config_t c);
    trim_state_t state;
    longint      word;
    logic [31:0] total;
    state = '{default: 0};
    total = 0;
    foreach (TRIM_ERRORS[k]) begin
      if (!trim_step(c, state, longint'(TRIM_ERRORS[k]), word))
        break;
      total += 32'(word);
    end
    return total;
  endfunction

  // --------------------------------------------------------------------------
  // Register port transfers
  // --------------------------------------------------------------------------

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [1:0]  trans;
    bit          select;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          error;
    int          waits;
    bit          in_reset;
    real         done_ns;
    // A transfer with HSEL at 0 goes to a second slave, which inserts stall
    // wait states. A late transfer is shown as IDLE in its first late
    // address cycles, and a read with filler_set drives filler on HWDATA.
    int          stall;
    int          late;
    bit          filler_set;
    logic [31:0] filler;
  } ahb_transfer_t;

  // --------------------------------------------------------------------------
  // Shared records
  // --------------------------------------------------------------------------

  // Start of every input line: the edge of the transfer carrying in_sol,
  // counted as ports.cycle counts rising edges
  longint sol_cycle [longint];
  longint newest_frame = -1;

  // Transfer edges of every word of a line, while record_transfers is set
  bit     record_transfers = 1'b0;
  int     input_pitch = 1;
  longint transfer_edges [longint][$];

  function automatic longint line_key(longint frame, int line);
    return frame * 4096 + longint'(line);
  endfunction

  function automatic bit line_start(longint frame, int line, output longint cycle);
    longint key;
    key = line_key(frame, line);
    if (line < 0 || !sol_cycle.exists(key))
      return 0;
    cycle = sol_cycle[key];
    return 1;
  endfunction

  // Case data written by the reference model
  logic [31:0] case_words [0:4095];
  logic [95:0] register_table [0:1023];

  // Input port checks: modes, low stretches and a transfer count window
  localparam int READY_FREE    = 0;
  localparam int READY_STRICT  = 1;
  localparam int READY_BOUNDED = 2;

  int     ready_mode = READY_FREE;
  longint since_release = 0;
  longint low_run = 0;
  longint low_stretches = 0;
  longint longest_low = 0;
  longint low_cycles = 0;
  longint window_transfers = 0;
  longint window_from = -1;
  longint window_to = -1;

  // Scoreboard events
  localparam int EVENT_SUSPEND = 0;
  localparam int EVENT_JAM     = 1;
  localparam int EVENT_SOFT    = 2;
  localparam int EVENT_OFF     = 3;
  localparam int EVENT_RESYNC  = 4;

  // Settings of the panel monitors, written by the test
  bit          panel_scoreboard [3];
  bit          panel_lock_required [3];
  bit          panel_expect_disabled [3];
  bit          panel_zero_change_ok [3];
  bit          panel_word_check [3];
  longint      panel_word_expected [3];
  longint      panel_word_in_apply [3] = '{-1, -1, -1};
  logic [31:0] panel_model_sums [3][8];
  bit          panel_model_sums_valid [3];
  bit          panel_chase [3];
  bit          panel_idle_lock [3];
  int          panel_chase_kept [3][CHASE_LINES];
  int          panel_chase_dropped [3][CHASE_LINES];
  bit          bist_quiet = 1'b0;
  bit          virus_pixels = 1'b0;
  bit          trace_lock = 1'b0;
  longint      monitor_delay = 1200;
  bit          report_request = 1'b0;

  // Start values for the next test of a run. trace_lock comes from the
  // command line and stays.
  function automatic void clear_shared();
    sol_cycle.delete();
    newest_frame = -1;
    record_transfers = 1'b0;
    input_pitch = 1;
    transfer_edges.delete();
    foreach (case_words[j])
      case_words[j] = '0;
    foreach (register_table[j])
      register_table[j] = '0;
    ready_mode = READY_FREE;
    since_release = 0;
    low_run = 0;
    low_stretches = 0;
    longest_low = 0;
    low_cycles = 0;
    window_transfers = 0;
    window_from = -1;
    window_to = -1;
    for (int p = 0; p < 3; p++) begin
      panel_scoreboard[p] = 1'b0;
      panel_lock_required[p] = 1'b0;
      panel_expect_disabled[p] = 1'b0;
      panel_zero_change_ok[p] = 1'b0;
      panel_word_check[p] = 1'b0;
      panel_word_expected[p] = 0;
      panel_word_in_apply[p] = -1;
      foreach (panel_model_sums[p][n])
        panel_model_sums[p][n] = '0;
      panel_model_sums_valid[p] = 1'b0;
      panel_chase[p] = 1'b0;
      panel_idle_lock[p] = 1'b0;
      foreach (panel_chase_kept[p][n]) begin
        panel_chase_kept[p][n] = 0;
        panel_chase_dropped[p][n] = 0;
      end
    end
    bist_quiet = 1'b0;
    virus_pixels = 1'b0;
    monitor_delay = 1200;
    report_request = 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Delays
  // --------------------------------------------------------------------------

  // A delay known only at run time makes Verilator schedule every process
  // for a possible #0, which changes the order of events at clock edges.
  // Run-time delays are therefore built from constant steps.
  task automatic wait_ps(longint ps);
    if (ps & 1) #0.001;
    if (ps & 2) #0.002;
    if (ps & 4) #0.004;
    if (ps & 8) #0.008;
    if (ps & 16) #0.016;
    if (ps & 32) #0.032;
    if (ps & 64) #0.064;
    if (ps & 128) #0.128;
    if (ps & 256) #0.256;
    if (ps & 512) #0.512;
    if (ps & 1024) #1.024;
    if (ps & 2048) #2.048;
    if (ps & 4096) #4.096;
    if (ps & 8192) #8.192;
    if (ps & 16384) #16.384;
    if (ps & 32768) #32.768;
    repeat (ps >> 16) #65.536;
  endtask

  task automatic wait_ns(real ns);
    wait_ps(longint'(ns * 1000.0));
  endtask

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  int error_count = 0;
  int errors_shown = 0;
  int error_limit = 40;

  function automatic void fail(string message);
    error_count++;
    if (errors_shown < error_limit) begin
      errors_shown++;
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
    else if (errors_shown == error_limit) begin
      errors_shown++;
      $display("ERROR further errors not shown");
    end
  endfunction

  function automatic void note(string message);
    $display("note at %0.3f ns: %s", $realtime, message);
  endfunction

endpackage
