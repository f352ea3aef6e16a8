-- ============================================================================
-- write_pipeline.m   write path of one panel, cycle by cycle
-- ============================================================================

-- One rule is one clk_core edge. Every register is computed from the state
-- before the edge, with the link layer, the pixel clock and the raster line
-- starts chosen freely within their bounds.

const
  WORDS:      5;    -- words in a crop line
  FIFO_WORDS: 4;    -- pixel FIFO, in words, so a read burst outlasts the ready round trip
  SKID_DEPTH: 4;    -- write buffer entries, the W2 register included
  READY_MAX:  3;    -- in_ready stays high while this many words or fewer are held
  WORD_TIME:  4;    -- pixel periods in a word, at most one pixel a cycle
  MAX_LEAD:   3;    -- crop lines the input may run ahead of the raster
  IDS:        8;    -- line tags

type
  word_t:  0..WORDS - 1;
  pos_t:   0..WORDS;
  id_t:    0..IDS - 1;
  slot_t:  0..1;
  skid_t:  0..SKID_DEPTH;
  fifo_t:  0..FIFO_WORDS;
  held_t:  0..SKID_DEPTH + 3;

  input_t: enum { IDLE, CROP, OTHER };
  raster_t: enum { WAIT, PIXELS, LINE_START };
  op_t:    enum { NONE, READ, WRITE };

  record_t: record
    valid:    boolean;
    id:       id_t;
    accepted: pos_t;
    count:    pos_t;
  end;

  stage_t: record                  -- W0 and W1
    valid: boolean;
    crop:  boolean;
    id:    id_t;
    a:     word_t;
  end;

  entry_t: record
    id: id_t;
    a:  word_t;
  end;

  macro_in_t: record               -- macro input register of a slot
    op: op_t;
    id: id_t;
    a:  word_t;
  end;

  return_t: record                 -- RD2 and RD3
    valid: boolean;
    id:    id_t;
  end;

var
  -- input side
  in_ready:   boolean;
  next_id:    id_t;
  next_a:     word_t;
  w0:         stage_t;
  w1:         stage_t;

  -- slot control
  newer:      array [slot_t] of record_t;
  older:      array [slot_t] of record_t;
  released:   array [slot_t] of record_t;
  dropping:   boolean;

  -- write buffer, arbiters, macros
  skid:       array [0..SKID_DEPTH - 1] of entry_t;
  skid_count: skid_t;
  macro_in:   array [slot_t] of macro_in_t;
  memory:     array [slot_t] of array [word_t] of id_t;
  pending:    array [slot_t] of array [word_t] of boolean;

  -- read path
  rd0_valid:  boolean;
  rd0:        entry_t;
  rd2:        return_t;
  rd3:        return_t;
  fifo_count: fifo_t;
  owed:       pos_t;

  -- requester and raster
  started:    boolean;
  read_line:  id_t;
  issued:     pos_t;
  pixels:     pos_t;               -- words' worth of pixel periods gone in the line
  cool:       0..WORD_TIME - 1;

  -- checks
  lost:       held_t;              -- arbitrations lost since the buffer was last empty


-- ============================================================================
-- Functions
-- ============================================================================

function slot_of(id: id_t): slot_t;
begin
  return id % 2;
end;

function ahead(x: id_t; y: id_t): id_t;
begin
  return (x + IDS - y) % IDS;
end;

function same(r: record_t; id: id_t): boolean;
begin
  return r.valid & r.id = id;
end;

function reading(id: id_t): boolean;
begin
  return started & read_line = id;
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

-- write-behind check against the read address registered in RD0
function held(s: slot_t; a: word_t): boolean;
begin
  return older[s].valid & reading(older[s].id) &
         a >= issued & a < older[s].accepted;
end;

function reads_in_flight(): 0..4;
var n: 0..4;
begin
  n := 0;
  if rd0_valid then n := n + 1; end;
  for s: slot_t do
    if macro_in[s].op = READ then n := n + 1; end;
  end;
  if rd2.valid then n := n + 1; end;
  if rd3.valid then n := n + 1; end;
  return n;
end;

-- the line the requester is on or will begin next
function reader_line(): id_t;
begin
  if started then
    return read_line;
  else
    return 0;
  end;
end;

-- a word landing now belongs to the current line or one still to come
function pending_for_reader(id: id_t): boolean;
begin
  if !started then
    return true;
  end;
  return ahead(id, read_line) < IDS / 2;
end;

procedure forget(var r: record_t);
begin
  r.valid := false;
  undefine r.id;
  undefine r.accepted;
  undefine r.count;
end;

procedure new_line(s: slot_t; id: id_t);
begin
  newer[s].valid := true;
  newer[s].id := id;
  newer[s].accepted := 0;
  newer[s].count := 0;
end;


-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  in_ready := true;
  next_id := 0;
  next_a := 0;
  w0.valid := false;
  undefine w0.crop;
  undefine w0.id;
  undefine w0.a;
  w1 := w0;

  for s: slot_t do
    forget(newer[s]);
    forget(older[s]);
    forget(released[s]);
    macro_in[s].op := NONE;
    undefine macro_in[s].id;
    undefine macro_in[s].a;
    for a: word_t do
      pending[s][a] := false;
    end;
  end;
  undefine memory;
  dropping := false;

  undefine skid;
  skid_count := 0;

  rd0_valid := false;
  undefine rd0;
  rd2.valid := false;
  undefine rd2.id;
  rd3 := rd2;
  fifo_count := 0;
  owed := 0;

  started := false;
  undefine read_line;
  undefine issued;
  pixels := WORDS;
  cool := 0;

  lost := 0;
end;


-- ============================================================================
-- Clock edge
-- ============================================================================

ruleset input: input_t; raster: raster_t do
rule "edge"
  -- the input runs at most MAX_LEAD lines ahead of the raster, which in
  -- turn begins a line no earlier than the input reaches it
  !(input = CROP & next_a = 0 & ahead(next_id, reader_line()) > MAX_LEAD) &
  !(raster = LINE_START &
    (pixels < WORDS | (started & ahead(next_id, (read_line + 1) % IDS) >= IDS / 2))) &
  !(raster = PIXELS & (!started | pixels = WORDS | cool > 0))
==>
var s: slot_t;
    a: word_t;
    id: id_t;
    read_grant: array [slot_t] of boolean;
    write_grant: boolean;
    next_macro_in: array [slot_t] of macro_in_t;
    next_rd2: return_t;
    next_rd0_valid: boolean;
    next_rd0: entry_t;
    next_issued: pos_t;
    arrival: boolean;
    lost_now: boolean;
    was_ready: boolean;
    words_held: held_t;
begin
  -- macros execute what their input registers hold
  for t: slot_t do
    if macro_in[t].op = WRITE then
      if pending[t][macro_in[t].a] then
        error "unread word overwritten";
      end;
      pending[t][macro_in[t].a] := pending_for_reader(macro_in[t].id);
      if pending[t][macro_in[t].a] then
        memory[t][macro_in[t].a] := macro_in[t].id;
      else
        undefine memory[t][macro_in[t].a];
      end;
    end;
  end;
  undefine next_rd2;
  next_rd2.valid := false;
  for t: slot_t do
    if macro_in[t].op = READ then
      next_rd2.valid := true;
      next_rd2.id := macro_in[t].id;
      if reading(macro_in[t].id) then
        if isundefined(memory[t][macro_in[t].a]) then
          error "read of a word not written for its line";
        end;
        if memory[t][macro_in[t].a] != macro_in[t].id then
          error "read returns a word of another line";
        end;
        pending[t][macro_in[t].a] := false;
        undefine memory[t][macro_in[t].a];
      end;
    end;
  end;

  -- bank arbiters, a read wins
  write_grant := false;
  lost_now := false;
  for t: slot_t do
    read_grant[t] := rd0_valid & slot_of(rd0.id) = t;
    if read_grant[t] then
      next_macro_in[t].op := READ;
      next_macro_in[t].id := rd0.id;
      next_macro_in[t].a := rd0.a;
      if skid_count > 0 & slot_of(skid[0].id) = t then
        lost_now := true;
      end;
    elsif skid_count > 0 & slot_of(skid[0].id) = t then
      write_grant := true;
      next_macro_in[t].op := WRITE;
      next_macro_in[t].id := skid[0].id;
      next_macro_in[t].a := skid[0].a;
    else
      next_macro_in[t].op := NONE;
      undefine next_macro_in[t].id;
      undefine next_macro_in[t].a;
    end;
  end;

  -- requester, from the registered write counts and FIFO room for
  -- every read in flight plus one
  next_rd0_valid := false;
  undefine next_rd0;
  if started then
    next_issued := issued;
    if issued < WORDS &
       fifo_count + reads_in_flight() + 1 <= FIFO_WORDS &
       readable(read_line, issued) then
      next_rd0_valid := true;
      next_rd0.id := read_line;
      next_rd0.a := issued;
      next_issued := issued + 1;
    end;
  end;

  -- landing notice, in order within its line
  if write_grant then
    id := skid[0].id;
    a := skid[0].a;
    s := slot_of(id);
    if same(newer[s], id) & newer[s].count = a then
      newer[s].count := a + 1;
    elsif same(older[s], id) & older[s].count = a then
      older[s].count := a + 1;
    elsif same(released[s], id) then
      -- late word of a line the requester has passed
    else
      error "write that slot control does not expect";
    end;
    for i: 0..SKID_DEPTH - 2 do
      if i + 1 < skid_count then
        skid[i] := skid[i + 1];
      end;
    end;
    skid_count := skid_count - 1;
    undefine skid[skid_count];
  end;

  -- read return into the FIFO, words of a line left behind are dropped
  arrival := rd3.valid & reading(rd3.id);
  cover rd3.valid & !arrival "return of a line left behind";
  rd3 := rd2;
  rd2 := next_rd2;

  -- raster
  if raster = PIXELS then
    if fifo_count > 0 then
      fifo_count := fifo_count - 1;
    else
      owed := owed + 1;
    end;
    pixels := pixels + 1;
    cool := WORD_TIME - 1;
  elsif cool > 0 then
    cool := cool - 1;
  end;

  if arrival then
    if owed > 0 then
      owed := owed - 1;
    elsif fifo_count = FIFO_WORDS then
      error "pixel FIFO overflow";
    else
      fifo_count := fifo_count + 1;
    end;
  end;

  -- write-behind check at W1, before the requester moves on
  if w1.valid & w1.crop then
    id := w1.id;
    a := w1.a;
    s := slot_of(id);
    if a = 0 then
      dropping := false;
      if !newer[s].valid | same(released[s], newer[s].id) then
        forget(older[s]);
        new_line(s, id);
      elsif reading(newer[s].id) then
        older[s] := newer[s];
        new_line(s, id);
      else
        cover true "line dropped, line before not started";
        older[s] := newer[s];
        new_line(s, id);
        dropping := true;
      end;
    end;
    if !dropping then
      if held(s, a) then
        cover true "line dropped behind the read address";
        dropping := true;
      else
        cover older[s].valid & a + 1 = issued "write right behind the read address";
        if skid_count = SKID_DEPTH then
          error "write buffer overflow";
        end;
        newer[s].accepted := a + 1;
        skid[skid_count].id := id;
        skid[skid_count].a := a;
        skid_count := skid_count + 1;
      end;
    end;
  end;

  -- raster line start, the FIFO is flushed
  if raster = LINE_START then
    if started then
      s := slot_of(read_line);
      for t: word_t do
        if !isundefined(memory[s][t]) then
          if memory[s][t] = read_line then
            pending[s][t] := false;
            undefine memory[s][t];
          end;
        end;
      end;
      released[s].valid := true;
      released[s].id := read_line;
      if same(older[s], read_line) then
        forget(older[s]);
      end;
      read_line := (read_line + 1) % IDS;
    else
      started := true;
      read_line := 0;
    end;
    next_issued := 0;
    next_rd0_valid := false;
    undefine next_rd0;
    fifo_count := 0;
    owed := 0;
    pixels := 0;
  end;

  -- input pipeline
  w1 := w0;
  undefine w0;
  w0.valid := false;
  if in_ready & input != IDLE then
    w0.valid := true;
    w0.crop := input = CROP;
    if input = CROP then
      w0.id := next_id;
      w0.a := next_a;
      if next_a = WORDS - 1 then
        next_a := 0;
        next_id := (next_id + 1) % IDS;
      else
        next_a := next_a + 1;
      end;
    end;
  end;

  -- register updates
  macro_in := next_macro_in;
  rd0_valid := next_rd0_valid;
  rd0 := next_rd0;
  if started then
    issued := next_issued;
  end;

  -- in_ready from a register
  words_held := skid_count;
  if w0.valid then words_held := words_held + 1; end;
  if w1.valid then words_held := words_held + 1; end;
  was_ready := in_ready;
  in_ready := words_held <= READY_MAX;

  -- arbitrations lost since the buffer was last empty
  if skid_count = 0 then
    lost := 0;
  elsif lost_now & lost < SKID_DEPTH + 3 then
    lost := lost + 1;
  end;
  cover lost_now "write loses to a read";
  cover skid_count = SKID_DEPTH "write buffer full";
  cover was_ready & !in_ready "in_ready falls";

  if was_ready & !in_ready & lost = 0 then
    error "in_ready falls with no bank conflict";
  end;
  if words_held > 3 + lost then
    error "pipeline holds more than a bank conflict explains";
  end;
end;
end;


-- ============================================================================
-- Properties
-- ============================================================================

invariant "reads in flight within the FIFO"
  fifo_count + reads_in_flight() <= FIFO_WORDS;

invariant "slot ownership"
  forall s: slot_t do
    (newer[s].valid -> slot_of(newer[s].id) = s) &
    (older[s].valid -> slot_of(older[s].id) = s) &
    forall a: word_t do
      !isundefined(memory[s][a]) -> slot_of(memory[s][a]) = s
    end
  end;

cover "read waits for its write"
  started & issued < WORDS &
  same(newer[slot_of(read_line)], read_line) &
  !readable(read_line, issued);
