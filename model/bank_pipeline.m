-- Bank pipeline by cycle

const
  REQUESTERS: 2;
  WAYS: 2;
  LINES: 2;
  WORDS: 2;
  VALUES: 2;
  STAGES: 4;

type
  Requester: 0..REQUESTERS-1;
  Way: 0..WAYS-1;
  Line: 0..LINES-1;
  Word: 0..WORDS-1;
  Value: 0..VALUES-1;
  Row: array [Word] of Value;
  TagWord: array [Way] of Line;
  Stage: 0..STAGES-1;

  RequestState: enum { Idle, WriteOwed, Blocked, Waiting, Granted, Filled, Evicted };
  Request: record
    state: RequestState;
    write: boolean;
    line: Line;
    word: Word;
    wdata: Value;
    way: Way;
    other_tag: Line;
    victim_dirty: boolean;
    victim_line: Line;
  end;

  PassKind: enum { Lookup, WriteBack, VictimRead, Refill };
  Pass: record
    valid: boolean;
    kind: PassKind;
    owner: Requester;
    write: boolean;
    line: Line;
    word: Word;
    wdata: Value;
    tags: TagWord;
    hit: boolean;
    way: Way;
    row: Row;
    expected: Value;
  end;

  PendingWrite: record
    valid: boolean;
    loaded: boolean;
    line: Line;
    way: Way;
    data: Row;
  end;

  FillState: enum { FillFree, FillWaiting, FillDone, FillInstalling };
  FillEntry: record
    state: FillState;
    owner: Requester;
    line: Line;
    data: Row;
  end;

  VictimState: enum { VictimFree, VictimReserved, VictimHeld, VictimWritten };
  VictimBuffer: record
    state: VictimState;
    line: Line;
    data: Row;
  end;

var
  stage: array [Stage] of Pass;
  request: array [Requester] of Request;
  pending: array [Requester] of PendingWrite;
  tag_word: TagWord;
  valid: array [Way] of boolean;
  dirty: array [Way] of boolean;
  rows: array [Way] of Row;
  pointer: array [Requester] of Way;
  allowed: array [Requester] of array [Way] of boolean;
  fill: FillEntry;
  victim: VictimBuffer;
  dram: array [Line] of Row;

  -- Reference state, not hardware
  golden: array [Line] of Row;
  marked: boolean;
  installed: array [Way] of Line;

  -- Flop values at the start of the cycle, cleared after each clock
  before_request: array [Requester] of Request;
  before_pending: array [Requester] of PendingWrite;
  before_valid: array [Way] of boolean;
  before_dirty: array [Way] of boolean;
  before_victim: VictimBuffer;

-- Tables

function other_way(w: Way): Way;
begin
  return WAYS - 1 - w;
end;

function holds_miss(state: RequestState): boolean;
begin
  return state = Waiting | state = Granted | state = Filled | state = Evicted;
end;

function victim_busy(state: VictimState): boolean;
begin
  return state = VictimHeld | state = VictimWritten;
end;

-- A dirty victim stays in its invalid way until the victim read.
function unread_victim(q: Request; line: Line): boolean;
begin
  if holds_miss(q.state) & q.state != Evicted then
    if q.victim_dirty then
      return q.victim_line = line;
    end;
  end;
  return false;
end;

function in_flight(r: Requester): boolean;
begin
  for s: 0..STAGES-2 do
    if stage[s].valid then
      if stage[s].owner = r then
        return true;
      end;
    end;
  end;
  return false;
end;

function line_busy(r: Requester; line: Line): boolean;
begin
  if victim_busy(before_victim.state) then
    if before_victim.line = line then
      return true;
    end;
  end;
  for q: Requester do
    if q != r & holds_miss(before_request[q].state) then
      if before_request[q].line = line | unread_victim(before_request[q], line) then
        return true;
      end;
    end;
  end;
  return false;
end;

function way_eligible(r: Requester; w: Way): boolean;
begin
  if !allowed[r][w] then
    return false;
  end;
  for q: Requester do
    if q != r & holds_miss(before_request[q].state) then
      if before_request[q].way = w then
        return false;
      end;
    end;
  end;
  return true;
end;

function masks_overlap(): boolean;
begin
  return exists w: Way do exists q: Requester do exists u: Requester do
    q != u & allowed[q][w] & allowed[u][w]
  end end end;
end;

function writes_pending(line: Line): boolean;
begin
  return exists q: Requester do pending[q].valid & pending[q].line = line end;
end;

function forwarded(line: Line; row: Row): Row;
var result: Row;
begin
  result := row;
  for q: Requester do
    if before_pending[q].valid then
      if before_pending[q].loaded & before_pending[q].line = line then
        result := before_pending[q].data;
      end;
    end;
  end;
  return result;
end;

procedure finish(r: Requester);
begin
  undefine request[r];
  request[r].state := Idle;
end;

procedure idle_pass(var p: Pass);
begin
  undefine p;
  p.valid := false;
end;

-- Stage 0: tag macro read, or a refill's tag write

procedure stage_tag(var p: Pass);
var w: Way;
begin
  if p.valid then
    if p.kind = Lookup then
      p.tags := tag_word;
    elsif p.kind = Refill then
      w := request[p.owner].way;
      tag_word[w] := p.line;
      tag_word[other_way(w)] := request[p.owner].other_tag;

      -- Update the copy held by every other miss of this word, including one loaded this cycle.
      for q: Requester do
        if q != p.owner & holds_miss(request[q].state) then
          if request[q].way = other_way(w) then
            request[q].other_tag := p.line;
          end;
        end;
      end;
    end;
  end;
end;

-- Stage 1: compare, way select and table updates

procedure stage_compare(var p: Pass);
var
  r: Requester;
  w: Way;
  v: Way;
  found: boolean;
begin
  if !p.valid then
    return;
  end;
  r := p.owner;

  if p.kind = Lookup then
    p.hit := false;
    for u: Way do
      if before_valid[u] & p.tags[u] = p.line then
        p.hit := true;
        p.way := u;
      end;
    end;

    if p.hit then
      if p.write then
        assert !before_pending[r].valid "second pending write of one requester";
        pending[r].valid := true;
        pending[r].loaded := false;
        pending[r].line := p.line;
        pending[r].way := p.way;
        dirty[p.way] := true;
        golden[p.line][p.word] := p.wdata;
        request[r].state := WriteOwed;
      else
        p.expected := golden[p.line][p.word];
        finish(r);
      end;
    else
      found := false;
      for i: 0..WAYS-1 do
        if !found then
          v := (pointer[r] + i) % WAYS;
          if way_eligible(r, v) then
            found := true;
            w := v;
          end;
        end;
      end;

      request[r].write := p.write;
      request[r].line := p.line;
      request[r].word := p.word;
      if p.write then
        request[r].wdata := p.wdata;
      else
        undefine request[r].wdata;
      end;

      -- Check that only other misses can hold back a victim, so disjoint masks always give one.
      assert found | masks_overlap() "miss finds no victim under disjoint way masks";

      if found & !line_busy(r, p.line) then
        -- Invalidate the victim now, so that no write can reach it while the fill is out.
        -- A pending write of another requester leaves the way dirty, so the victim read waits for it.
        request[r].victim_dirty := before_valid[w] & before_dirty[w];
        if request[r].victim_dirty then
          request[r].victim_line := p.tags[w];
        end;
        valid[w] := false;
        dirty[w] := false;
        undefine installed[w];
        found := false;
        for i: 1..WAYS do
          v := (w + i) % WAYS;
          if !found & allowed[r][v] then
            found := true;
            pointer[r] := v;
          end;
        end;
        request[r].state := Waiting;
        request[r].way := w;
        request[r].other_tag := p.tags[other_way(w)];
      else
        request[r].state := Blocked;
        undefine request[r].way;
        undefine request[r].other_tag;
      end;
      undefine p.way;
      undefine p.line;
      undefine p.word;
      undefine p.wdata;
      undefine p.write;
    end;
    undefine p.tags;

  elsif p.kind = Refill then
    w := request[r].way;
    valid[w] := true;
    dirty[w] := p.write;
    installed[w] := p.line;
    if p.write then
      golden[p.line][p.word] := p.wdata;
    else
      p.expected := golden[p.line][p.word];
    end;
    fill.state := FillInstalling;
    p.way := w;
    undefine p.line;
  end;
end;

-- Stage 2: data macro read or write

procedure stage_data(var p: Pass);
var
  r: Requester;
  row: Row;
begin
  if !p.valid then
    return;
  end;
  r := p.owner;

  if p.kind = Lookup then
    if p.hit then
      p.row := rows[p.way];
    end;
  elsif p.kind = VictimRead then
    p.row := rows[request[r].way];
  elsif p.kind = WriteBack then
    assert before_pending[r].valid & before_pending[r].loaded "write-back without merged data";
    rows[before_pending[r].way] := before_pending[r].data;
    undefine pending[r];
    pending[r].valid := false;
  elsif p.kind = Refill then
    row := fill.data;
    if p.write then
      row[p.word] := p.wdata;
    end;
    rows[p.way] := row;
    if p.write then
      undefine p.word;
      undefine p.wdata;
    else
      p.row := row;
    end;
    undefine fill;
    fill.state := FillFree;
  end;
end;

-- Stage 3: word select, forwarding, merge and response

procedure stage_answer(var p: Pass);
var
  r: Requester;
  row: Row;
begin
  if !p.valid then
    return;
  end;
  r := p.owner;

  if p.kind = Lookup then
    if p.hit then
      row := forwarded(p.line, p.row);
      if p.write then
        row[p.word] := p.wdata;
        for q: Requester do
          if q != r & pending[q].valid then
            if pending[q].loaded & pending[q].line = p.line then
              pending[q].data[p.word] := p.wdata;
            end;
          end;
        end;
        pending[r].data := row;
        pending[r].loaded := true;
      else
        assert row[p.word] = p.expected "read hit returns a stale word";
      end;
    end;
  elsif p.kind = VictimRead then
    assert before_victim.state = VictimReserved "victim read without a victim buffer";
    victim.line := request[r].victim_line;
    victim.data := p.row;
    victim.state := VictimHeld;
    request[r].state := Evicted;
  elsif p.kind = WriteBack then
    finish(r);
  elsif p.kind = Refill then
    if !p.write then
      assert p.row[p.word] = p.expected "read miss returns a stale word";
    end;
    finish(r);
  end;
end;

-- Clock

-- Build the pass of the next slot from the flops as they stand after this cycle.
procedure next_pass(var p: Pass; fresh: boolean; r: Requester; line: Line; word: Word; operation: 0..VALUES);
begin
  undefine p;
  p.valid := true;
  p.owner := r;
  if request[r].state = WriteOwed then
    p.kind := WriteBack;
  elsif request[r].state = Idle & fresh then
    p.kind := Lookup;
    p.line := line;
    p.word := word;
    p.write := operation < VALUES;
    if operation < VALUES then
      p.wdata := operation;
    end;
    if operation = VALUES - 1 then
      marked := true;
    end;
  elsif request[r].state = Filled & request[r].victim_dirty then
    if writes_pending(request[r].victim_line) then
      idle_pass(p);
    else
      p.kind := VictimRead;
    end;
  elsif request[r].state = Blocked | request[r].state = Filled | request[r].state = Evicted then
    p.line := request[r].line;
    p.word := request[r].word;
    p.write := request[r].write;
    if request[r].write then
      p.wdata := request[r].wdata;
    end;
    if request[r].state = Blocked then
      p.kind := Lookup;
    else
      p.kind := Refill;
    end;
  else
    idle_pass(p);
  end;
end;

procedure clock(slot: boolean; fresh: boolean; r: Requester; line: Line; word: Word; operation: 0..VALUES);
var
  incoming: Pass;
  start: boolean;
begin
  start := slot & !in_flight(r);

  before_request := request;
  before_pending := pending;
  before_valid := valid;
  before_dirty := dirty;
  before_victim := victim;

  stage_answer(stage[3]);
  stage_data(stage[2]);
  stage_compare(stage[1]);
  stage_tag(stage[0]);

  if start then
    next_pass(incoming, fresh, r, line, word, operation);
  else
    idle_pass(incoming);
  end;
  stage[3] := stage[2];
  stage[2] := stage[1];
  stage[1] := stage[0];
  stage[0] := incoming;

  undefine before_request;
  undefine before_pending;
  undefine before_valid;
  undefine before_dirty;
  undefine before_victim;
end;

-- Start after the tag sweep

ruleset masks: 0..1 do
  startstate "reset"
  begin
    for s: Stage do
      idle_pass(stage[s]);
    end;
    for r: Requester do
      undefine request[r];
      request[r].state := Idle;
      undefine pending[r];
      pending[r].valid := false;
      for w: Way do
        allowed[r][w] := (masks = 1) | (w = r);
      end;
      pointer[r] := (masks = 1) ? 0 : r;
    end;
    for w: Way do
      tag_word[w] := 0;
      valid[w] := false;
      dirty[w] := false;
      undefine rows[w];
      undefine installed[w];
    end;
    undefine fill;
    fill.state := FillFree;
    undefine victim;
    victim.state := VictimFree;
    for l: Line do
      for k: Word do
        dram[l][k] := 0;
        golden[l][k] := 0;
      end;
    end;
    marked := false;
    undefine before_request;
    undefine before_pending;
    undefine before_valid;
    undefine before_dirty;
    undefine before_victim;
  end;
end;

-- Slots

rule "cycle without a slot"
  true
==>
begin
  clock(false, false, 0, 0, 0, 0);
end;

ruleset r: Requester do

  -- Give a requester's slot to its owed work once its previous pass has left stage 2.
  rule "cycle with owed work"
    request[r].state != Idle & !in_flight(r)
  ==>
  begin
    clock(true, false, r, 0, 0, VALUES);
  end;

  ruleset line: Line; word: Word; operation: 0..VALUES do
    rule "cycle with a new access"
      request[r].state = Idle & !in_flight(r) & (operation = VALUES - 1 -> !marked)
    ==>
    begin
      clock(true, true, r, line, word, operation);
    end;
  end;

  -- Scheduler and memory

  rule "grant miss"
    request[r].state = Waiting & fill.state = FillFree
    & (request[r].victim_dirty -> victim.state = VictimFree)
  ==>
  begin
    if request[r].victim_dirty then
      victim.state := VictimReserved;
    end;
    fill.state := FillWaiting;
    fill.owner := r;
    fill.line := request[r].line;
    request[r].state := Granted;
  end;

end;

rule "read data"
  fill.state = FillWaiting
==>
begin
  fill.data := dram[fill.line];
  fill.state := FillDone;
  request[fill.owner].state := Filled;
end;

rule "write back victim"
  victim.state = VictimHeld
==>
begin
  dram[victim.line] := victim.data;
  victim.state := VictimWritten;
end;

rule "write response"
  victim.state = VictimWritten
==>
begin
  undefine victim;
  victim.state := VictimFree;
end;

-- Properties

function copies(line: Line): 0..WAYS+2;
var count: 0..WAYS+2;
begin
  count := 0;
  for w: Way do
    if valid[w] then
      if tag_word[w] = line then
        count := count + 1;
      end;
    end;
  end;
  if fill.state = FillWaiting | fill.state = FillDone then
    if fill.line = line then
      count := count + 1;
    end;
  end;
  if victim_busy(victim.state) then
    if victim.line = line then
      count := count + 1;
    end;
  end;
  for q: Requester do
    if unread_victim(request[q], line) then
      count := count + 1;
    end;
  end;
  return count;
end;

function quiet(): boolean;
begin
  return (forall s: Stage do !stage[s].valid end)
    & (forall q: Requester do !pending[q].valid end);
end;

function held(line: Line): boolean;
begin
  if victim_busy(victim.state) then
    if victim.line = line then
      return true;
    end;
  end;
  if exists q: Requester do unread_victim(request[q], line) end then
    return true;
  end;
  return exists w: Way do valid[w] & installed[w] = line end;
end;

invariant "line held at most once"
  forall l: Line do copies(l) <= 1 end;

invariant "tag word keeps both tags"
  forall w: Way do valid[w] -> tag_word[w] = installed[w] end;

invariant "pending writes of a line agree"
  forall q: Requester do forall u: Requester do
    (pending[q].valid & pending[u].valid & pending[q].loaded & pending[u].loaded & pending[q].line = pending[u].line)
      -> pending[q].data = pending[u].data
  end end;

invariant "filled line current"
  fill.state = FillDone -> fill.data = golden[fill.line];

invariant "victim line current"
  victim.state = VictimHeld -> victim.data = golden[victim.line];

invariant "array current when quiet"
  quiet() -> forall w: Way do valid[w] -> rows[w] = golden[installed[w]] end;

invariant "unread victim current when quiet"
  quiet() -> forall q: Requester do
    (holds_miss(request[q].state) & request[q].state != Evicted)
      -> (request[q].victim_dirty -> rows[request[q].way] = golden[request[q].victim_line])
  end;

invariant "memory current"
  forall l: Line do (!held(l) & fill.state != FillInstalling) -> dram[l] = golden[l] end;

invariant "pending write keeps its line dirty"
  forall q: Requester do pending[q].valid ->
    ((valid[pending[q].way] & dirty[pending[q].way] & installed[pending[q].way] = pending[q].line)
      | exists u: Requester do
          unread_victim(request[u], pending[q].line) & request[u].way = pending[q].way
        end)
  end;

liveness "every access answered"
  (forall q: Requester do request[q].state = Idle end) & victim.state = VictimFree;
