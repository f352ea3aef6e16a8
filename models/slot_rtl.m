-- ============================================================================
-- slot_rtl.m   line slot bookkeeping of one panel as built
-- ============================================================================

-- The messages of slot_messages.m, with the records, the requester and the
-- FIFO as slot_control, read_requester and pixel_fifo keep them. Tags carry
-- the frame parity that slot_control keeps. Ghost line numbers, counted
-- modulo SEQS, give every line its true frame for the checks.

const
  WORDS:      3;    -- words in a crop line
  MAX_LINES:  3;    -- crop heights 1 to 3
  MAX_SPARE:  2;    -- input lines outside the crop, at least 1
  FIFO_WORDS: 2;    -- pixel FIFO, in words
  SKID_WORDS: 2;    -- write buffer
  MAX_LAG:    4;    -- line_offset plus whole lines of phase, below a frame
  SEQS:       12;   -- ghost line count, a multiple of every height
  PERIODS:    MAX_LINES + MAX_SPARE;

type
  word_t:   0..WORDS - 1;
  pos_t:    0..WORDS;
  line_t:   0..MAX_LINES - 1;
  seq_t:    0..SEQS - 1;
  slot_t:   0..1;
  period_t: 0..PERIODS - 1;
  fifo_t:   0..FIFO_WORDS;
  skid_t:   0..SKID_WORDS;
  parity_t: 0..1;

  -- slot_control record, with the ghost line it was opened for
  record_t: record
    live:  boolean;
    tag:   line_t;
    frame: parity_t;               -- tag bit of the input frame
    count: pos_t;                  -- accepted words from address 0
    seq:   seq_t;
  end;

  entry_t: record
    slot: slot_t;
    a:    word_t;
    seq:  seq_t;
    aged: 0..2;                    -- lock points waited
  end;

  request_t: record
    slot: slot_t;
    a:    word_t;
    live: boolean;                 -- false once a line start has voided it
  end;

  data_t: record
    a:    word_t;
    data: seq_t;                   -- line whose word the macro returned
  end;

var
  -- configuration, fixed at the jam
  height: 1..MAX_LINES;
  spare:  1..MAX_SPARE;
  lag:    0..MAX_LAG;
  phase:  pos_t;

  -- input
  in_base:   seq_t;                -- ghost line of crop line 0 of this frame
  in_period: period_t;
  in_pos:    pos_t;
  lock_done: boolean;

  -- slot_control
  current:     array [slot_t] of record_t;
  guard:       array [slot_t] of record_t;
  armed:       boolean;
  dropping:    boolean;
  input_frame: parity_t;           -- flips where crop line 0 starts
  read_frame:  parity_t;           -- taken at the begin of active line 0

  -- write buffer and macros
  skid:       array [0..SKID_WORDS - 1] of entry_t;
  skid_count: skid_t;
  memory:     array [slot_t] of array [word_t] of seq_t;

  -- read request and return
  request_full: boolean;
  request:      request_t;
  returns:      array [0..FIFO_WORDS - 1] of data_t;
  return_count: fifo_t;

  -- read_requester and pixel_fifo
  started:    boolean;             -- read_active
  read_line:  line_t;
  issued:     pos_t;               -- read_pointer
  expected:   pos_t;
  last_seq:   seq_t;               -- ghost line of the requester
  fifo:       array [0..FIFO_WORDS - 1] of data_t;
  fifo_count: fifo_t;
  owed:       pos_t;

  -- raster
  jammed:   boolean;
  jam_wait: 0..MAX_LAG;
  raster_v: period_t;
  pixel:    pos_t;                 -- undefined outside active lines


-- ============================================================================
-- Functions
-- ============================================================================

function periods(): period_t;
begin
  return height + spare;
end;

-- Reads of line n after the last write of line n and before the first
-- write of line n + 2. The spare line covers the frame wrap.
function legal(): boolean;
begin
  return (lag = 1 & phase = 0) | (lag = 0 & phase = WORDS);
end;

function line_of(seq: seq_t): line_t;
begin
  return seq % height;
end;

-- slot_control compares tags with the requester line and frame parity
function on_record(r: record_t): boolean;
begin
  return r.live & started & r.tag = read_line & r.frame = read_frame;
end;

function probe_hit(): boolean;
begin
  return exists i: 0..SKID_WORDS - 1 do
    i < skid_count & skid[i].slot = read_line % 2 & skid[i].a = issued
  end;
end;

function from_record(r: record_t): boolean;
begin
  return on_record(r) & issued < r.count;
end;

function readable(): boolean;
var s: slot_t;
begin
  s := read_line % 2;
  return (from_record(current[s]) | from_record(guard[s])) & !probe_hit();
end;

-- Line c is the one the requester is on or one still to come
function ahead_of_reader(c: seq_t): boolean;
var d: seq_t;
begin
  if !started then
    return true;
  end;
  d := (c + SEQS - last_seq) % SEQS;
  return d < SEQS / 2;
end;

-- a live record of line c still makes word a readable
function will_read(s: slot_t; a: word_t; c: seq_t): boolean;
begin
  if started & c = last_seq & a < issued then
    return false;
  end;
  return (current[s].live & current[s].seq = c & a < current[s].count) |
         (guard[s].live & guard[s].seq = c & a < guard[s].count);
end;

function live_request(): boolean;
begin
  return request_full & request.live;
end;

function raster_done(): boolean;
begin
  return jammed | isundefined(pixel) | pixel = WORDS;
end;

function read_stuck(): boolean;
begin
  return fifo_count = 0 & return_count = 0 & !live_request() &
         (issued = WORDS | !readable());
end;

-- words of a line nobody will read are left undefined
procedure forget_words(s: slot_t; c: seq_t);
begin
  for a: word_t do
    if !isundefined(memory[s][a]) then
      if memory[s][a] = c then
        undefine memory[s][a];
      end;
    end;
  end;
end;

procedure forget(var r: record_t);
begin
  r.live := false;
  undefine r.tag;
  undefine r.frame;
  undefine r.count;
  undefine r.seq;
end;

procedure pop_return();
begin
  for i: 0..FIFO_WORDS - 2 do
    if i + 1 < return_count then
      returns[i] := returns[i + 1];
    end;
  end;
  return_count := return_count - 1;
  undefine returns[return_count];
end;

procedure pop_fifo();
begin
  for i: 0..FIFO_WORDS - 2 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    end;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

procedure pop_skid();
begin
  for i: 0..SKID_WORDS - 2 do
    if i + 1 < skid_count then
      skid[i] := skid[i + 1];
    end;
  end;
  skid_count := skid_count - 1;
  undefine skid[skid_count];
end;

-- line_begin of active line v: release, flush and void. The release
-- compares the tags the requester held before this line start.
procedure begin_line(v: line_t);
var s: slot_t;
begin
  if started then
    s := read_line % 2;
    if on_record(guard[s]) then
      forget(guard[s]);
    elsif on_record(current[s]) then
      forget(current[s]);
    end;
    forget_words(s, last_seq);
    last_seq := (last_seq + 1) % SEQS;
  else
    started := true;
    last_seq := 0;
  end;
  if v = 0 then
    read_frame := input_frame;
  end;
  if line_of(last_seq) != v then
    error "requester line out of step with the raster";
  end;

  cover live_request() | return_count > 0 "reads voided at a line start";
  if request_full then
    request.live := false;
  end;
  undefine returns;
  return_count := 0;
  undefine fifo;
  fifo_count := 0;
  owed := 0;

  read_line := v;
  issued := 0;
  expected := 0;
  pixel := 0;
end;


-- ============================================================================
-- Jam
-- ============================================================================

ruleset c_height: 1..MAX_LINES; c_spare: 1..MAX_SPARE; c_lag: 0..MAX_LAG;
        c_phase: pos_t do
  startstate "jam"
  begin
    height := c_height;
    spare := c_spare;
    lag := c_lag;
    phase := c_phase;

    in_base := 0;
    in_period := 0;
    in_pos := 0;
    lock_done := false;

    for s: slot_t do
      forget(current[s]);
      forget(guard[s]);
    end;
    armed := false;
    dropping := false;
    input_frame := 0;
    undefine read_frame;

    undefine skid;
    skid_count := 0;
    undefine memory;

    request_full := false;
    undefine request;
    undefine returns;
    return_count := 0;

    started := false;
    undefine read_line;
    undefine issued;
    undefine expected;
    undefine last_seq;
    undefine fifo;
    fifo_count := 0;
    undefine owed;

    jammed := true;
    jam_wait := c_lag;
    undefine raster_v;
    undefine pixel;
  end;
end;


-- ============================================================================
-- Input and write-behind check
-- ============================================================================

-- slot_control at W1, for word a of crop line n
procedure write_check(n: line_t; a: word_t; c: seq_t);
var s: slot_t;
    restart: boolean;
    current_kept: array [slot_t] of boolean;
    guard_kept: array [slot_t] of boolean;
    writing: boolean;
    attempt: boolean;
    first_ok: boolean;
    next_ok: boolean;
    allowed: boolean;
begin
  s := n % 2;
  restart := a = 0 & n = 0;

  -- at the first write of crop line 0, records the requester is not on go
  for t: slot_t do
    current_kept[t] := current[t].live & !(restart & !on_record(current[t]));
    guard_kept[t] := guard[t].live & !(restart & !on_record(guard[t]));
  end;

  writing := armed | restart;
  attempt := writing & (a = 0 | !dropping);
  first_ok := !guard_kept[s] &
              (!current_kept[s] | (on_record(current[s]) & issued != 0));
  next_ok := !guard_kept[s] |
             (on_record(guard[s]) & a < issued) |
             a >= guard[s].count;
  if a = 0 then
    allowed := first_ok;
  else
    allowed := next_ok;
  end;

  for t: slot_t do
    if current[t].live & !current_kept[t] then
      cover true "frame start drops a record";
      forget_words(t, current[t].seq);
      forget(current[t]);
    end;
    if guard[t].live & !guard_kept[t] then
      forget_words(t, guard[t].seq);
      forget(guard[t]);
    end;
  end;

  if attempt & allowed then
    if a = 0 then
      cover n = 0 & current_kept[s] "line 0 behind the reads of the last line";
      if current_kept[s] then
        guard[s] := current[s];
      else
        forget(guard[s]);
      end;
      current[s].live := true;
      current[s].tag := n;
      current[s].frame := input_frame;
      current[s].count := 1;
      current[s].seq := c;
      cover guard[s].live & guard[s].tag = n "two records carry one line number";
    else
      cover guard[s].live & on_record(guard[s]) & a < issued "write behind the reads";
      cover guard[s].live & a >= guard[s].count "write beyond a dropped line";
      if current[s].live then
        if current[s].tag != n | current[s].seq != c | current[s].count != a then
          error "write that slot control does not expect";
        end;
        current[s].count := a + 1;
      end;
    end;
    if skid_count = SKID_WORDS then
      error "write buffer overflow";
    end;
    skid[skid_count].slot := s;
    skid[skid_count].a := a;
    skid[skid_count].seq := c;
    skid[skid_count].aged := 0;
    skid_count := skid_count + 1;
  elsif attempt then
    cover a = 0 "line dropped at its first word";
    cover a > 0 "line dropped in mid-line";
    if legal() then
      error "overrun in a legal setting";
    end;
  end;

  if writing & a = 0 then
    dropping := !first_ok;
  elsif attempt & !allowed then
    dropping := true;
  end;
  if restart then
    armed := true;
  end;
end;

-- One step of input time, a crop word or time outside the crop. The input
-- waits at a lock point until the raster takes it, which stands for a
-- raster line that lasts one input line period. The frame parity flips as
-- input line crop_y starts, ahead of its lock point and its crop words.
rule "input step"
  !(in_pos = phase & !lock_done) &
  !(in_pos < WORDS & in_period < height & skid_count = SKID_WORDS)
==>
begin
  if in_pos < WORDS then
    if in_period < height then
      write_check(in_period, in_pos, (in_base + in_period) % SEQS);
    end;
    in_pos := in_pos + 1;
  else
    in_pos := 0;
    lock_done := false;
    if in_period + 1 = periods() then
      in_period := 0;
      in_base := (in_base + height) % SEQS;
      input_frame := 1 - input_frame;
    else
      in_period := in_period + 1;
    end;
  end;
end;


-- ============================================================================
-- Lock point and raster
-- ============================================================================

-- A write lands before the third lock point after it entered the buffer,
-- because it waits there only a few cycles. Reads voided at a line start
-- are not waited for.
rule "lock point"
  in_pos = phase & !lock_done & raster_done() &
  (!legal() | skid_count = 0) &
  !exists i: 0..SKID_WORDS - 1 do i < skid_count & skid[i].aged = 2 end
==>
begin
  lock_done := true;
  for i: 0..SKID_WORDS - 1 do
    if i < skid_count then
      skid[i].aged := skid[i].aged + 1;
    end;
  end;

  if jammed then
    if jam_wait = 0 then
      -- the raster restarts at active line 0, on crop line 0 of frame 0
      if in_period != lag % periods() then
        error "jam off the lock point of crop line 0";
      end;
      jammed := false;
      raster_v := 0;
      begin_line(0);
    else
      jam_wait := jam_wait - 1;
    end;
  else
    raster_v := (raster_v + 1) % periods();
    if raster_v != (in_period + 2 * periods() - lag) % periods() then
      error "raster line out of step with its lock point";
    end;
    if raster_v < height then
      begin_line(raster_v);
    else
      undefine pixel;
    end;
  end;
end;

rule "show pixel"
  !isundefined(pixel) & pixel < WORDS &
  (!legal() | fifo_count > 0 | read_stuck())
==>
begin
  if fifo_count > 0 then
    if fifo[0].a != pixel | isundefined(fifo[0].data) then
      error "panel shows a wrong word";
    end;
    if fifo[0].data != last_seq then
      error "panel shows a word of another line";
    end;
    cover pixel = WORDS - 1 & lag = 0 & legal() "line shown, offset 0";
    cover pixel = WORDS - 1 & lag = 1 & legal() "line shown, offset 1";
    cover pixel = WORDS - 1 & last_seq >= height "line shown in a later frame";
    cover pixel = WORDS - 1 & height = 1 "line shown, crop of one line";
    cover pixel = WORDS - 1 & lag = MAX_LAG "line shown at the largest lag";
    cover pixel = WORDS - 1 & read_frame != input_frame "line shown while the next frame arrives";
    pop_fifo();
  else
    owed := owed + 1;
    if legal() then
      error "underflow in a legal setting";
    end;
  end;
  pixel := pixel + 1;
end;


-- ============================================================================
-- Requester
-- ============================================================================

rule "issue read"
  started & issued < WORDS & !request_full &
  fifo_count + return_count + 1 <= FIFO_WORDS &
  readable()
==>
begin
  request_full := true;
  request.slot := read_line % 2;
  request.a := issued;
  request.live := true;
  issued := issued + 1;
end;


-- ============================================================================
-- Bank arbiters
-- ============================================================================

-- a read at the bank wins, voided or not
rule "grant read"
  request_full
==>
var s: slot_t;
    a: word_t;
begin
  s := request.slot;
  a := request.a;
  if skid_count > 0 & skid[0].slot = s then
    cover true "read wins over a write";
    if legal() then
      error "bank conflict in a legal setting";
    end;
  end;

  if request.live then
    if return_count = FIFO_WORDS then
      error "read return queue overflow";
    end;
    returns[return_count].a := a;
    if isundefined(memory[s][a]) then
      undefine returns[return_count].data;
    else
      returns[return_count].data := memory[s][a];
      if memory[s][a] = last_seq then
        undefine memory[s][a];
      end;
    end;
    return_count := return_count + 1;
  end;

  request_full := false;
  undefine request;
end;

rule "grant write"
  skid_count > 0 &
  !(request_full & request.slot = skid[0].slot)
==>
var s: slot_t;
    a: word_t;
    c: seq_t;
begin
  s := skid[0].slot;
  a := skid[0].a;
  c := skid[0].seq;

  if !isundefined(memory[s][a]) then
    if memory[s][a] != c & will_read(s, a, memory[s][a]) then
      error "unread word overwritten";
    end;
  end;

  if ahead_of_reader(c) then
    memory[s][a] := c;
  else
    undefine memory[s][a];
  end;
  pop_skid();
end;


-- ============================================================================
-- Read return and pixel FIFO
-- ============================================================================

rule "read return"
  return_count > 0
==>
var r: data_t;
begin
  r := returns[0];
  pop_return();
  if r.a != expected then
    error "return the FIFO does not expect";
  end;
  expected := expected + 1;
  if owed > 0 then
    cover true "late word dropped";
    owed := owed - 1;
  else
    if fifo_count = FIFO_WORDS then
      error "pixel FIFO overflow";
    end;
    fifo[fifo_count] := r;
    fifo_count := fifo_count + 1;
  end;
end;


-- ============================================================================
-- Properties
-- ============================================================================

-- The raster takes its frame parity at active line 0, which must come before
-- crop line 0 of the next frame starts
assume "lag below one input frame"
  lag < height + spare;

cover "read waits for a word in the write buffer"
  started & issued < WORDS &
  (from_record(current[read_line % 2]) | from_record(guard[read_line % 2])) &
  probe_hit();

invariant "slot ownership"
  forall s: slot_t do
    (current[s].live -> (current[s].tag % 2 = s & line_of(current[s].seq) = current[s].tag)) &
    (guard[s].live -> (guard[s].tag % 2 = s & line_of(guard[s].seq) = guard[s].tag)) &
    forall a: word_t do
      !isundefined(memory[s][a]) -> line_of(memory[s][a]) % 2 = s
    end
  end;

invariant "frame parity of every record"
  forall s: slot_t do
    (current[s].live -> current[s].frame = (current[s].seq / height) % 2) &
    (guard[s].live -> guard[s].frame = (guard[s].seq / height) % 2)
  end;

invariant "one line per record"
  forall s: slot_t do
    (current[s].live & guard[s].live) -> current[s].seq != guard[s].seq
  end;

invariant "reads in flight within the FIFO"
  fifo_count + return_count + (live_request() ? 1 : 0) <= FIFO_WORDS;
