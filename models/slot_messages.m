-- ============================================================================
-- slot_messages.m   line slot messages of one panel
-- ============================================================================

-- The writer, the requester and the two bank arbiters of one panel exchange
-- messages through bounded queues in any interleaving. Slot control learns
-- of a grant in the step of the grant, which is the least conservative
-- order, so a delay added to those notices in the RTL cannot break what is
-- shown here.

const
  WORDS:      3;    -- words in a crop line
  LINES:      3;    -- crop lines in a frame, odd so that the frame wrap reuses slot 0
  FIFO_WORDS: 2;    -- pixel FIFO, in words
  SKID_WORDS: 2;    -- write buffer
  MAX_Y0:     1;
  MAX_VAS:    2;
  MAX_LAG:    2;    -- line_offset plus whole lines of phase
  MAX_BLANK:  1;
  PERIODS:    MAX_VAS + LINES + MAX_BLANK;

type
  word_t:   0..WORDS - 1;
  pos_t:    0..WORDS;
  line_t:   0..LINES - 1;
  id_t:     0..2 * LINES - 1;      -- line tag, frame parity * LINES + line
  seq_t:    0..4 * LINES - 1;      -- the same with two frame bits, for the checks
  slot_t:   0..1;
  frame_t:  0..3;
  period_t: 0..PERIODS - 1;
  fifo_t:   0..FIFO_WORDS;
  skid_t:   0..SKID_WORDS;

  record_t: record
    valid:    boolean;
    id:       id_t;
    accepted: pos_t;               -- words of the line past the write-behind check
    count:    pos_t;               -- words of the line landed in the slot
  end;

  word_msg_t: record
    id:   id_t;
    a:    word_t;
    seq:  seq_t;
    aged: 0..2;                    -- lock points waited
  end;

  data_msg_t: record
    id:   id_t;                    -- line the read was for
    a:    word_t;
    data: seq_t;                   -- line whose word the macro returned
  end;

var
  -- configuration, fixed at the jam
  y0:    0..MAX_Y0;
  vas:   0..MAX_VAS;
  lag:   0..MAX_LAG;
  phase: pos_t;
  blank: 0..MAX_BLANK;

  -- input
  in_frame:  frame_t;
  in_period: period_t;
  in_pos:    pos_t;
  lock_done: boolean;

  -- slot control
  newer:    array [slot_t] of record_t;
  older:    array [slot_t] of record_t;
  released: array [slot_t] of record_t;   -- last line the requester left there
  dropping: boolean;

  -- write buffer and macros
  skid:       array [0..SKID_WORDS - 1] of word_msg_t;
  skid_count: skid_t;
  memory:     array [slot_t] of array [word_t] of seq_t;
  pending:    array [slot_t] of array [word_t] of boolean;  -- word still to be shown

  -- read request and return
  request_full: boolean;
  request:      word_msg_t;
  returns:      array [0..FIFO_WORDS - 1] of data_msg_t;
  return_count: fifo_t;

  -- requester and pixel FIFO
  read_line:  id_t;          -- undefined outside active lines
  issued:     pos_t;
  granted:    pos_t;         -- for the checks
  expected:   pos_t;
  in_flight:  fifo_t;
  fifo:       array [0..FIFO_WORDS - 1] of data_msg_t;
  fifo_count: fifo_t;
  owed:       pos_t;

  -- raster
  jammed:     boolean;
  raster_v:   period_t;
  raster_fr:  frame_t;
  pixel:      pos_t;         -- undefined outside active lines
  last_seq:   seq_t;         -- last active line begun


-- ============================================================================
-- Functions
-- ============================================================================

function periods(): period_t;
begin
  if y0 > vas then
    return y0 + LINES + blank;
  else
    return vas + LINES + blank;
  end;
end;

-- Reads of line n after the last write of line n and before the first
-- write of line n + 2. With an odd crop height the last line and line 0 of
-- the next frame share slot 0, so its reads must also end before that
-- line's first write, which needs one input line period outside the crop.
function legal(): boolean;
begin
  return ((lag = 1 & phase = 0) | (lag = 0 & phase = WORDS)) &
         (LINES % 2 = 0 | periods() > LINES);
end;

function tag(seq: seq_t): id_t;
begin
  return seq % (2 * LINES);
end;

function slot_of(id: id_t): slot_t;
begin
  return (id % LINES) % 2;
end;

function crop_period(p: period_t): boolean;
begin
  return p >= y0 & p < y0 + LINES;
end;

-- raster line whose lock point lies in input period p
function raster_line_at(p: period_t): period_t;
begin
  return (p + 3 * periods() - y0 - lag + vas) % periods();
end;

function is_active(v: period_t): boolean;
begin
  return v >= vas & v < vas + LINES;
end;

function same(r: record_t; id: id_t): boolean;
begin
  return r.valid & r.id = id;
end;

function reading(id: id_t): boolean;
begin
  return !isundefined(read_line) & read_line = id;
end;

function readable(id: id_t; a: word_t): boolean;
var s: slot_t;
begin
  s := slot_of(id);
  if same(newer[s], id) then
    return a < newer[s].count;
  elsif same(older[s], id) then
    return a < older[s].count;
  else
    return false;
  end;
end;

-- write-behind check for word a of the newer line in slot s, against the
-- requester's read address
function held(s: slot_t; a: word_t): boolean;
begin
  return older[s].valid & reading(older[s].id) &
         a >= issued & a < older[s].accepted;
end;

-- Line c, landing now, is one the requester is on or has yet to begin. A
-- landing is recent, so two frame bits tell ahead from behind.
function ahead_of_reader(c: seq_t): boolean;
var d: seq_t;
begin
  if jammed then
    return true;
  end;
  d := (c + 4 * LINES - last_seq) % (4 * LINES);
  if d = 0 then
    return !isundefined(read_line);
  else
    return d < 2 * LINES;
  end;
end;

procedure forget(var r: record_t);
begin
  r.valid := false;
  undefine r.id;
  undefine r.accepted;
  undefine r.count;
end;

-- reads still out for a line before the current one
function stale_reads(): boolean;
begin
  return (request_full & !reading(request.id)) |
         exists i: 0..FIFO_WORDS - 1 do
           i < return_count & !reading(returns[i].id)
         end;
end;

function raster_done(): boolean;
begin
  return jammed | isundefined(pixel) | pixel = WORDS;
end;

function read_stuck(): boolean;
begin
  return fifo_count = 0 & in_flight = 0 & !request_full &
         (issued = WORDS | !readable(read_line, issued));
end;

procedure new_line(s: slot_t; id: id_t);
begin
  newer[s].valid := true;
  newer[s].id := id;
  newer[s].accepted := 0;
  newer[s].count := 0;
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

-- line start flushes the FIFO, and reads still in flight return to nothing
procedure leave_line();
begin
  if !isundefined(read_line) then
    for a: word_t do
      if !isundefined(memory[slot_of(read_line)][a]) then
        if memory[slot_of(read_line)][a] = last_seq then
          pending[slot_of(read_line)][a] := false;
          undefine memory[slot_of(read_line)][a];
        end;
      end;
    end;
    released[slot_of(read_line)].valid := true;
    released[slot_of(read_line)].id := read_line;
    if same(older[slot_of(read_line)], read_line) then
      forget(older[slot_of(read_line)]);
    end;
  end;
  undefine read_line;
  undefine issued;
  undefine granted;
  undefine expected;
  undefine owed;
  undefine fifo;
  fifo_count := 0;
end;


-- ============================================================================
-- Jam
-- ============================================================================

ruleset c_y0: 0..MAX_Y0; c_vas: 0..MAX_VAS; c_lag: 0..MAX_LAG;
        c_phase: pos_t; c_blank: 0..MAX_BLANK do
  startstate "jam"
  begin
    y0 := c_y0;
    vas := c_vas;
    lag := c_lag;
    phase := c_phase;
    blank := c_blank;

    in_frame := 0;
    in_period := 0;
    in_pos := 0;
    lock_done := false;

    for s: slot_t do
      newer[s].valid := false;
      undefine newer[s].id;
      undefine newer[s].accepted;
      undefine newer[s].count;
      older[s].valid := false;
      undefine older[s].id;
      undefine older[s].accepted;
      undefine older[s].count;
      released[s].valid := false;
      undefine released[s].id;
      undefine released[s].accepted;
      undefine released[s].count;
    end;
    undefine memory;
    for s: slot_t do
      for a: word_t do
        pending[s][a] := false;
      end;
    end;
    dropping := false;

    undefine skid;
    skid_count := 0;
    request_full := false;
    undefine request;
    undefine returns;
    return_count := 0;

    undefine read_line;
    undefine issued;
    undefine granted;
    undefine expected;
    in_flight := 0;
    undefine fifo;
    fifo_count := 0;
    undefine owed;

    jammed := true;
    undefine raster_v;
    raster_fr := 0;
    undefine pixel;
    undefine last_seq;
  end;
end;


-- ============================================================================
-- Input and writer
-- ============================================================================

-- One step of input time, a crop word or time outside the crop. The input
-- waits at a lock point until the raster takes it, which stands for a
-- raster line that lasts one input line period.
rule "input step"
  !(in_pos = phase & !lock_done) &
  !(in_pos < WORDS & crop_period(in_period) & skid_count = SKID_WORDS)
==>
var n: line_t;
    id: id_t;
    s: slot_t;
    a: word_t;
begin
  if in_pos < WORDS then
    if crop_period(in_period) then
      n := in_period - y0;
      id := tag(in_frame * LINES + n);
      s := n % 2;
      a := in_pos;

      -- first word of a line takes the slot
      if a = 0 then
        dropping := false;
        if !newer[s].valid | same(released[s], newer[s].id) then
          forget(older[s]);
          new_line(s, id);
        elsif reading(newer[s].id) then
          cover n = 0 "line 0 behind the reads of the last line";
          older[s] := newer[s];
          new_line(s, id);
        else
          -- The requester has not started the line before. It stays
          -- readable and the new line is dropped.
          cover true "line dropped, line before not started";
          older[s] := newer[s];
          new_line(s, id);
          dropping := true;
          if legal() then
            error "overrun in a legal setting";
          end;
        end;
      end;

      if !dropping then
        cover older[s].valid & !held(s, a) "write behind the reads";
        if held(s, a) then
          cover a > 0 "line dropped in mid-line";
          dropping := true;
          if legal() then
            error "overrun in a legal setting";
          end;
        else
          newer[s].accepted := a + 1;
          skid[skid_count].id := id;
          skid[skid_count].a := a;
          skid[skid_count].seq := in_frame * LINES + n;
          skid[skid_count].aged := 0;
          skid_count := skid_count + 1;
        end;
      end;
    end;
    in_pos := in_pos + 1;
  else
    in_pos := 0;
    lock_done := false;
    if in_period + 1 = periods() then
      in_period := 0;
      in_frame := (in_frame + 1) % 4;
    else
      in_period := in_period + 1;
    end;
  end;
end;


-- ============================================================================
-- Lock point and raster
-- ============================================================================

-- A raster line lasts longer than the read latency, so reads of the line
-- before have returned. A write lands before the third lock point after
-- it entered the buffer, because it waits there only a few cycles.
rule "lock point"
  in_pos = phase & !lock_done & raster_done() & !stale_reads() &
  (!legal() | skid_count = 0) &
  !exists i: 0..SKID_WORDS - 1 do i < skid_count & skid[i].aged = 2 end
==>
var v: period_t;
begin
  v := raster_line_at(in_period);
  lock_done := true;
  for i: 0..SKID_WORDS - 1 do
    if i < skid_count then
      skid[i].aged := skid[i].aged + 1;
    end;
  end;

  if jammed then
    -- the jam starts the raster at active line 0 of the first frame
    if in_frame = 0 & in_period = y0 + lag then
      if v != vas then
        error "jam misses active line 0";
      end;
      jammed := false;
      raster_fr := 0;
      raster_v := v;
    end;
  else
    if v != (raster_v + 1) % periods() then
      error "raster line out of step with its lock point";
    end;
    if v = 0 then
      raster_fr := (raster_fr + 1) % 4;
    end;
    raster_v := v;
  end;

  if !jammed then
    leave_line();
    if is_active(v) then
      last_seq := raster_fr * LINES + (v - vas);
      read_line := tag(last_seq);
      issued := 0;
      granted := 0;
      expected := 0;
      owed := 0;
      pixel := 0;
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
    if fifo[0].data != last_seq | fifo[0].a != pixel then
      error "panel shows a wrong word";
    end;
    cover pixel = WORDS - 1 & legal() & lag = 0 "line shown, offset 0";
    cover pixel = WORDS - 1 & legal() & lag = 1 "line shown, offset 1";
    cover pixel = WORDS - 1 & legal() & y0 != vas "line shown, crop_y not v_active_start";
    cover pixel = WORDS - 1 & legal() & in_frame = 1 "line shown in the second frame";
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
  !isundefined(read_line) & issued < WORDS & !request_full &
  fifo_count + in_flight + 1 <= FIFO_WORDS &
  readable(read_line, issued)
==>
begin
  request_full := true;
  request.id := read_line;
  request.a := issued;
  request.seq := last_seq;
  request.aged := 0;
  issued := issued + 1;
  in_flight := in_flight + 1;
end;


-- ============================================================================
-- Bank arbiters
-- ============================================================================

-- a read at the bank wins
rule "grant read"
  request_full
==>
var s: slot_t;
    a: word_t;
begin
  s := slot_of(request.id);
  a := request.a;
  if skid_count > 0 & slot_of(skid[0].id) = s then
    cover true "read wins over a write";
    if legal() then
      error "bank conflict in a legal setting";
    end;
  end;
  if return_count = FIFO_WORDS then
    error "read return queue overflow";
  end;
  returns[return_count].id := request.id;
  returns[return_count].a := a;

  -- a read of a line the requester has left returns to nothing
  if reading(request.id) then
    if isundefined(memory[s][a]) then
      error "read of a word not written for its line";
    end;
    if memory[s][a] != request.seq then
      error "read returns a word of another line";
    end;
    returns[return_count].data := memory[s][a];
    pending[s][a] := false;
    undefine memory[s][a];
  else
    undefine returns[return_count].data;
  end;
  return_count := return_count + 1;

  -- grant notice to slot control
  if reading(request.id) then
    if granted != a then
      error "read grant out of order";
    end;
    granted := a + 1;
  end;

  request_full := false;
  undefine request;
end;

rule "grant write"
  skid_count > 0 &
  !(request_full & slot_of(request.id) = slot_of(skid[0].id))
==>
var s: slot_t;
    a: word_t;
    id: id_t;
begin
  id := skid[0].id;
  a := skid[0].a;
  s := slot_of(id);

  -- landing notice to slot control
  if same(newer[s], id) & newer[s].count = a then
    newer[s].count := a + 1;
  elsif same(older[s], id) & older[s].count = a then
    older[s].count := a + 1;
  elsif !ahead_of_reader(skid[0].seq) then
    -- late word of a line the requester has passed, no record to update
  else
    error "write that slot control does not expect";
  end;

  if pending[s][a] then
    error "unread word overwritten";
  end;

  -- a word nobody will read is left undefined
  pending[s][a] := ahead_of_reader(skid[0].seq);
  if pending[s][a] then
    memory[s][a] := skid[0].seq;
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
var r: data_msg_t;
begin
  r := returns[0];
  pop_return();
  in_flight := in_flight - 1;

  -- a return for a line the requester has left is dropped
  cover !reading(r.id) "return of a line left behind";
  if reading(r.id) then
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
end;


-- ============================================================================
-- Properties
-- ============================================================================

cover "read waits for its write"
  !isundefined(read_line) & issued < WORDS &
  same(newer[slot_of(read_line)], read_line) &
  !readable(read_line, issued);

invariant "slot ownership"
  forall s: slot_t do
    (newer[s].valid -> slot_of(newer[s].id) = s) &
    (older[s].valid -> slot_of(older[s].id) = s) &
    forall a: word_t do
      !isundefined(memory[s][a]) -> slot_of(tag(memory[s][a])) = s
    end
  end;

invariant "one line per record"
  forall s: slot_t do
    (newer[s].valid & older[s].valid) -> newer[s].id != older[s].id
  end;

invariant "reads in flight within the FIFO"
  fifo_count + in_flight <= FIFO_WORDS;
