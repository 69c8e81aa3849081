-- Bank memory-side messages

const
  REQUESTERS: 2;
  WAYS: 2;
  LINES: 2;
  WORDS: 2;
  VALUES: 2;
  COMMAND_DEPTH: 2;
  BEAT_DEPTH: 2;
  GRANT_DEPTH: 2;

type
  Requester: 0..REQUESTERS-1;
  Way: 0..WAYS-1;
  Line: 0..LINES-1;
  Word: 0..WORDS-1;
  Value: 0..VALUES-1;
  LineData: array [Word] of Value;

  AccessState: enum { Idle, Missed, Offered, Granted, Filled, Evicted, AbortDue };
  Access: record
    state: AccessState;
    write: boolean;
    line: Line;
    word: Word;
    wdata: Value;
    victim: Way;
    victim_dirty: boolean;
    victim_line: Line;
  end;

  CacheWay: record
    valid: boolean;
    dirty: boolean;
    line: Line;
    data: LineData;
  end;

  FillState: enum { FillFree, FillWaiting, FillDone };
  FillEntry: record
    state: FillState;
    owner: Requester;
    line: Line;
    beats: 0..WORDS;
    failed: boolean;
    data: LineData;
  end;

  VictimState: enum { VictimFree, VictimReserved, VictimHeld, VictimSent };
  VictimBuffer: record
    state: VictimState;
    owner: Requester;
    line: Line;
    data: LineData;
  end;

  Grant: record
    write: boolean;
    owner: Requester;
  end;

  CommandKind: enum { ReadCommand, WriteCommand };
  Command: record
    kind: CommandKind;
    line: Line;
    data: LineData;
  end;

  Beat: record
    data: Value;
    failed: boolean;
    last: boolean;
  end;

  AxiWriteState: enum { WriteIdle, WriteAccepted, WriteDone };

var
  access: array [Requester] of Access;
  allowed: array [Requester] of array [Way] of boolean;
  pointer: array [Requester] of Way;
  cache: array [Way] of CacheWay;
  fill: FillEntry;
  victim: VictimBuffer;

  grants: array [0..GRANT_DEPTH-1] of Grant;
  grant_count: 0..GRANT_DEPTH;
  commands: array [0..COMMAND_DEPTH-1] of Command;
  command_count: 0..COMMAND_DEPTH;
  beats: array [0..BEAT_DEPTH-1] of Beat;
  beat_count: 0..BEAT_DEPTH;
  write_response_valid: boolean;
  write_response_error: boolean;

  axi_read_busy: boolean;
  axi_read_line: Line;
  axi_read_beat: Word;
  axi_write_state: AxiWriteState;
  axi_write_line: Line;
  axi_write_data: LineData;
  axi_write_error: boolean;
  dram: array [Line] of LineData;

  mem_abort: boolean;
  faults_left: 0..1;
  golden: array [Line] of LineData;
  marked: boolean;

-- Queues

procedure push_grant(write: boolean; owner: Requester);
begin
  assert grant_count < GRANT_DEPTH "grant queue overflow";
  grants[grant_count].write := write;
  grants[grant_count].owner := owner;
  grant_count := grant_count + 1;
end;

procedure pop_grant();
begin
  for i: 1..GRANT_DEPTH-1 do
    grants[i-1] := grants[i];
  end;
  grant_count := grant_count - 1;
  undefine grants[GRANT_DEPTH-1];
end;

-- Drop commands while the mem side is in reset, because the FIFO is held clear.
procedure push_command(kind: CommandKind; line: Line; data: LineData);
begin
  if !mem_abort then
    assert command_count < COMMAND_DEPTH "command FIFO overflow";
    commands[command_count].kind := kind;
    commands[command_count].line := line;
    if kind = WriteCommand then
      commands[command_count].data := data;
    end;
    command_count := command_count + 1;
  end;
end;

procedure pop_command();
begin
  for i: 1..COMMAND_DEPTH-1 do
    commands[i-1] := commands[i];
  end;
  command_count := command_count - 1;
  undefine commands[COMMAND_DEPTH-1];
end;

procedure pop_beat();
begin
  for i: 1..BEAT_DEPTH-1 do
    beats[i-1] := beats[i];
  end;
  beat_count := beat_count - 1;
  undefine beats[BEAT_DEPTH-1];
end;

-- Bank tables

function is_waiting_miss(state: AccessState): boolean;
begin
  return state = Offered | state = Granted | state = Filled | state = Evicted | state = AbortDue;
end;

-- A dirty victim stays in its invalid way until the victim read.
function unread_victim(r: Requester; line: Line): boolean;
begin
  if is_waiting_miss(access[r].state) & access[r].state != Evicted then
    if access[r].victim_dirty then
      return access[r].victim_line = line;
    end;
  end;
  return false;
end;

function line_busy(r: Requester; line: Line): boolean;
begin
  if victim.state = VictimHeld | victim.state = VictimSent then
    if victim.line = line then
      return true;
    end;
  end;
  for q: Requester do
    if q != r & is_waiting_miss(access[q].state) then
      if access[q].line = line | unread_victim(q, line) then
        return true;
      end;
    end;
  end;
  return false;
end;

function way_taken(r: Requester; w: Way): boolean;
begin
  for q: Requester do
    if q != r & is_waiting_miss(access[q].state) then
      if access[q].victim = w then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Offer a miss with a clean victim even when no victim buffer is free. The bank waits for one,
-- so that its offers rise and fall together, but leaving that out here lets more grants race.
function miss_offer(r: Requester): boolean;
begin
  if access[r].state != Offered | fill.state != FillFree then
    return false;
  end;
  return !access[r].victim_dirty | victim.state = VictimFree;
end;

function writeback_offer(r: Requester): boolean;
begin
  if victim.state != VictimHeld then
    return false;
  end;
  return victim.owner = r;
end;

function copies(line: Line): 0..WAYS+2;
var count: 0..WAYS+2;
begin
  count := 0;
  for w: Way do
    if cache[w].valid then
      if cache[w].line = line then
        count := count + 1;
      end;
    end;
  end;
  if fill.state != FillFree then
    if fill.line = line then
      count := count + 1;
    end;
  end;
  if victim.state = VictimHeld | victim.state = VictimSent then
    if victim.line = line then
      count := count + 1;
    end;
  end;
  for q: Requester do
    if unread_victim(q, line) then
      count := count + 1;
    end;
  end;
  return count;
end;

function held_by_bank(line: Line): boolean;
begin
  if victim.state = VictimHeld | victim.state = VictimSent then
    if victim.line = line then
      return true;
    end;
  end;
  if exists q: Requester do unread_victim(q, line) end then
    return true;
  end;
  return exists w: Way do cache[w].valid & cache[w].line = line end;
end;

procedure finish(r: Requester);
begin
  undefine access[r];
  access[r].state := Idle;
end;

-- Put back a dirty victim whose miss ends without a refill. Its tag and row were never touched.
procedure restore_victim(r: Requester);
var w: Way;
begin
  w := access[r].victim;
  if access[r].victim_dirty then
    assert !cache[w].valid "restore into a valid way";
    cache[w].valid := true;
    cache[w].dirty := true;
    if victim.state = VictimReserved then
      undefine victim;
      victim.state := VictimFree;
    end;
  end;
end;

procedure free_fill();
begin
  undefine fill;
  fill.state := FillFree;
end;

-- Look up in the requester's slot. A blocked miss looks up again in its next slot, and an
-- accepted miss invalidates its victim at once, so that no write can reach it while the fill is out.
procedure lookup(r: Requester);
var
  hit: boolean;
  found: boolean;
  w: Way;
  line: Line;
  word: Word;
begin
  line := access[r].line;
  word := access[r].word;
  hit := false;
  for v: Way do
    if cache[v].valid then
      if cache[v].line = line then
        hit := true;
        w := v;
      end;
    end;
  end;

  if hit then
    if access[r].write then
      cache[w].data[word] := access[r].wdata;
      cache[w].dirty := true;
      golden[line][word] := access[r].wdata;
    else
      assert cache[w].data[word] = golden[line][word] "read hit returns stale data";
    end;
    finish(r);
  else
    found := false;
    for i: 0..WAYS-1 do
      if !found then
        w := (pointer[r] + i) % WAYS;
        if allowed[r][w] & !way_taken(r, w) then
          found := true;
        end;
      end;
    end;
    if found & !line_busy(r, line) then
      access[r].victim := w;
      access[r].victim_dirty := cache[w].valid & cache[w].dirty;
      if access[r].victim_dirty then
        access[r].victim_line := cache[w].line;
      else
        undefine cache[w];
      end;
      cache[w].valid := false;
      cache[w].dirty := false;
      access[r].state := Offered;
    else
      undefine access[r].victim;
      access[r].state := Missed;
    end;
  end;
end;

procedure next_pointer(r: Requester; w: Way);
var
  found: boolean;
  v: Way;
begin
  found := false;
  for i: 1..WAYS do
    if !found then
      v := (w + i) % WAYS;
      if allowed[r][v] then
        found := true;
        pointer[r] := v;
      end;
    end;
  end;
end;

-- Start

ruleset masks: 0..1; faults: 0..1 do
  startstate "reset"
  begin
    for r: Requester do
      undefine access[r];
      access[r].state := Idle;
      for w: Way do
        allowed[r][w] := (masks = 1) | (w = r);
      end;
      pointer[r] := (masks = 1) ? 0 : r;
    end;
    for w: Way do
      undefine cache[w];
      cache[w].valid := false;
      cache[w].dirty := false;
    end;
    undefine fill;
    fill.state := FillFree;
    undefine victim;
    victim.state := VictimFree;
    undefine grants;
    grant_count := 0;
    undefine commands;
    command_count := 0;
    undefine beats;
    beat_count := 0;
    write_response_valid := false;
    undefine write_response_error;
    axi_read_busy := false;
    undefine axi_read_line;
    undefine axi_read_beat;
    axi_write_state := WriteIdle;
    undefine axi_write_line;
    undefine axi_write_data;
    undefine axi_write_error;
    for l: Line do
      for k: Word do
        dram[l][k] := 0;
        golden[l][k] := 0;
      end;
    end;
    mem_abort := false;
    faults_left := faults;
    marked := false;
  end;
end;

-- Requester slots

ruleset r: Requester do

  ruleset line: Line; word: Word; operation: 0..VALUES do
    rule "issue access"
      access[r].state = Idle & (operation = VALUES - 1 -> !marked)
    ==>
    begin
      access[r].line := line;
      access[r].word := word;
      access[r].write := operation < VALUES;
      if operation < VALUES then
        access[r].wdata := operation;
      end;
      if operation = VALUES - 1 then
        marked := true;
      end;
      lookup(r);
    end;
  end;

  rule "look up again"
    access[r].state = Missed
  ==>
  begin
    lookup(r);
  end;

  rule "victim read"
    access[r].state = Filled & access[r].victim_dirty & !fill.failed
  ==>
  var w: Way;
  begin
    assert victim.state = VictimReserved & victim.owner = r "dirty victim without a victim buffer";
    w := access[r].victim;
    assert !cache[w].valid "victim read of a valid way";
    victim.state := VictimHeld;
    victim.line := access[r].victim_line;
    victim.data := cache[w].data;
    undefine cache[w];
    cache[w].valid := false;
    cache[w].dirty := false;
    access[r].state := Evicted;
  end;

  rule "refill"
    (access[r].state = Filled & (!access[r].victim_dirty | fill.failed)) | access[r].state = Evicted
  ==>
  var
    w: Way;
    line: Line;
    word: Word;
  begin
    assert fill.state = FillDone & fill.owner = r "refill without a finished fill";
    line := access[r].line;
    word := access[r].word;
    w := access[r].victim;
    assert !cache[w].valid "refill into a valid way";
    if fill.failed then
      restore_victim(r);
    else
      cache[w].valid := true;
      cache[w].line := line;
      cache[w].data := fill.data;
      cache[w].dirty := access[r].write;
      if access[r].write then
        cache[w].data[word] := access[r].wdata;
        golden[line][word] := access[r].wdata;
      else
        assert fill.data[word] = golden[line][word] "read miss returns stale data";
      end;
      next_pointer(r, w);
    end;
    free_fill();
    finish(r);
  end;

  rule "answer aborted miss"
    access[r].state = AbortDue
  ==>
  begin
    restore_victim(r);
    finish(r);
  end;

  -- Scheduler

  rule "grant miss"
    !mem_abort & grant_count = 0 & command_count < COMMAND_DEPTH & miss_offer(r)
  ==>
  begin
    push_grant(false, r);
  end;

  rule "grant writeback"
    !mem_abort & grant_count = 0 & command_count < COMMAND_DEPTH & writeback_offer(r)
  ==>
  begin
    push_grant(true, r);
  end;

end;

-- Bank memory side

rule "take grant"
  grant_count > 0
==>
var
  r: Requester;
  nothing: LineData;
begin
  r := grants[0].owner;
  if grants[0].write then
    assert writeback_offer(r) "writeback grant without an offer";
    victim.state := VictimSent;
    push_command(WriteCommand, victim.line, victim.data);
  else
    assert miss_offer(r) "miss grant without an offer";
    fill.state := FillWaiting;
    fill.owner := r;
    fill.line := access[r].line;
    fill.beats := 0;
    fill.failed := false;
    if access[r].victim_dirty then
      victim.state := VictimReserved;
      victim.owner := r;
    end;
    access[r].state := Granted;
    undefine nothing;
    push_command(ReadCommand, access[r].line, nothing);
  end;
  pop_grant();
end;

rule "receive read beat"
  beat_count > 0
==>
begin
  assert fill.state = FillWaiting "read beat without a waiting fill entry";
  assert beats[0].last = (fill.beats = WORDS-1) "read burst length";
  fill.data[fill.beats] := beats[0].data;
  fill.failed := fill.failed | beats[0].failed;
  if beats[0].last then
    fill.state := FillDone;
    undefine fill.beats;
    access[fill.owner].state := Filled;
  else
    fill.beats := fill.beats + 1;
  end;
  pop_beat();
end;

-- Take an error response as a lost line, which keeps whatever the memory holds.
rule "receive write response"
  write_response_valid
==>
begin
  assert victim.state = VictimSent "write response without a victim in flight";
  if write_response_error then
    golden[victim.line] := dram[victim.line];
  end;
  undefine victim;
  victim.state := VictimFree;
  write_response_valid := false;
  undefine write_response_error;
end;

rule "sweep on mem reset"
  mem_abort & (fill.state = FillWaiting | victim.state = VictimSent)
==>
begin
  if fill.state = FillWaiting then
    access[fill.owner].state := AbortDue;
    free_fill();
  end;
  if victim.state = VictimSent then
    golden[victim.line] := dram[victim.line];
    undefine victim;
    victim.state := VictimFree;
  end;
end;

-- AXI subordinate

rule "accept command"
  !mem_abort & command_count > 0
  & (commands[0].kind = ReadCommand -> !axi_read_busy)
  & (commands[0].kind = WriteCommand -> axi_write_state = WriteIdle)
==>
begin
  if commands[0].kind = ReadCommand then
    axi_read_busy := true;
    axi_read_line := commands[0].line;
    axi_read_beat := 0;
  else
    axi_write_state := WriteAccepted;
    axi_write_line := commands[0].line;
    axi_write_data := commands[0].data;
  end;
  pop_command();
end;

ruleset failed: boolean do
  rule "send read beat"
    !mem_abort & axi_read_busy & beat_count < BEAT_DEPTH & (failed -> faults_left > 0)
  ==>
  begin
    beats[beat_count].data := dram[axi_read_line][axi_read_beat];
    beats[beat_count].failed := failed;
    beats[beat_count].last := axi_read_beat = WORDS-1;
    beat_count := beat_count + 1;
    if failed then
      faults_left := 0;
    end;
    if axi_read_beat = WORDS-1 then
      axi_read_busy := false;
      undefine axi_read_line;
      undefine axi_read_beat;
    else
      axi_read_beat := axi_read_beat + 1;
    end;
  end;

  rule "write memory"
    !mem_abort & axi_write_state = WriteAccepted & (failed -> faults_left > 0)
  ==>
  begin
    if failed then
      faults_left := 0;
    else
      dram[axi_write_line] := axi_write_data;
    end;
    axi_write_error := failed;
    axi_write_state := WriteDone;
  end;
end;

rule "send write response"
  !mem_abort & axi_write_state = WriteDone & !write_response_valid
==>
begin
  write_response_valid := true;
  write_response_error := axi_write_error;
  axi_write_state := WriteIdle;
  undefine axi_write_line;
  undefine axi_write_data;
  undefine axi_write_error;
end;

-- Mem reset

ruleset written: boolean do
  rule "assert mem reset"
    !mem_abort & faults_left > 0 & (written -> axi_write_state = WriteAccepted)
  ==>
  begin
    if written then
      dram[axi_write_line] := axi_write_data;
    end;
    mem_abort := true;
    faults_left := 0;
    undefine commands;
    command_count := 0;
    undefine beats;
    beat_count := 0;
    write_response_valid := false;
    undefine write_response_error;
    axi_read_busy := false;
    undefine axi_read_line;
    undefine axi_read_beat;
    axi_write_state := WriteIdle;
    undefine axi_write_line;
    undefine axi_write_data;
    undefine axi_write_error;
  end;
end;

rule "release mem reset"
  mem_abort & fill.state != FillWaiting & victim.state != VictimSent & grant_count = 0
==>
begin
  mem_abort := false;
end;

-- Properties

invariant "line held at most once"
  forall l: Line do copies(l) <= 1 end;

invariant "cached line current"
  forall w: Way do cache[w].valid -> cache[w].data = golden[cache[w].line] end;

invariant "victim line current"
  (victim.state = VictimHeld | victim.state = VictimSent) -> victim.data = golden[victim.line];

invariant "unread victim current"
  forall q: Requester do
    (is_waiting_miss(access[q].state) & access[q].state != Evicted)
      -> (access[q].victim_dirty -> cache[access[q].victim].data = golden[access[q].victim_line])
  end;

invariant "filled line current"
  (fill.state = FillDone & !fill.failed) -> fill.data = golden[fill.line];

invariant "memory current"
  forall l: Line do
    (!held_by_bank(l) & !(axi_write_state != WriteIdle & axi_write_line = l)) -> dram[l] = golden[l]
  end;

liveness "every access answered"
  (forall q: Requester do access[q].state = Idle end) & victim.state = VictimFree;
