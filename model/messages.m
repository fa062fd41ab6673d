-- CONSTANTS

const
  WAYS: 1;
  LINES: 2;
  LANE_DEPTH: 2;
  MAX_COUNT: 4;

-- TYPES

type
  Core: scalarset(2);
  Way: scalarset(WAYS);
  TableIndex: scalarset(2);
  Line: 0..LINES - 1;
  Value: 0..1;
  LanePosition: 0..LANE_DEPTH - 1;
  LaneCount: 0..LANE_DEPTH;
  SnoopCount: 0..MAX_COUNT;

  Mode: enum { Uncached, Private, Coherent };
  Operation: enum { Read, Write };
  Message: enum { Response, WriteAnswer, Snoop };

  CoreState: enum { CoreIdle, CoreSent, CoreTaken };
  BankPhase: enum { BankIdle, BankEvict, BankFill, BankUncachedRead, BankUncachedWrite, BankUncachedWait, BankWaitCount, BankWalk };
  ReadState: enum { ReadIdle, ReadRequested, ReadIssued };
  WriteState: enum { WriteQueued, WriteIssued, WriteApplied };
  FlushState: enum { FlushIdle, FlushWalking, FlushDraining };

  CoreRecord: record
    state: CoreState;
    operation: Operation;
    line: Line;
    data: Value;
    copy_valid: array [Line] of boolean;
    copy_value: array [Line] of Value;
  end;

  TagEntry: record
    valid: boolean;
    line: Line;
    mode: Mode;
    dirty: boolean;
    presence: array [Core] of boolean;
    value: Value;
  end;

  LaneEntry: record
    kind: Message;
    core: Core;
    line: Line;
    value: Value;
  end;

  BankRecord: record
    phase: BankPhase;
    core: Core;
    operation: Operation;
    line: Line;
    data: Value;
    mode: Mode;
    way: Way;
  end;

  BufferEntry: record
    valid: boolean;
    line: Line;
    value: Value;
  end;

  TableEntry: record
    valid: boolean;
    state: WriteState;
    line: Line;
    value: Value;
    uncached: boolean;
  end;

  ReadRecord: record
    state: ReadState;
    line: Line;
  end;

-- STATE

var
  cores: array [Core] of CoreRecord;
  tags: array [Way] of TagEntry;
  bank: BankRecord;
  write_buffer: BufferEntry;
  snoop_count: SnoopCount;
  lane: array [LanePosition] of LaneEntry;
  lane_count: LaneCount;
  acks: array [Core] of SnoopCount;
  table: array [TableIndex] of TableEntry;
  memory_read: ReadRecord;
  memory: array [Line] of Value;
  page_mode: array [Line] of Mode;
  flush: FlushState;
  walked: array [Way] of boolean;

  -- checking only
  latest: array [Line] of Value;
  dirty_at_start: array [Line] of boolean;
  written_since: array [Line] of boolean;

-- FUNCTIONS

function coherent_line(l: Line): boolean;
begin
  return l != LINES - 1;
end;

function lane_free(): LaneCount;
begin
  return LANE_DEPTH - lane_count;
end;

procedure lane_push(kind: Message; c: Core; l: Line; v: Value);
begin
  assert lane_count < LANE_DEPTH "lane overflow";
  lane[lane_count].kind := kind;
  lane[lane_count].core := c;
  lane[lane_count].line := l;
  if kind = Snoop then
    undefine lane[lane_count].value;
  else
    lane[lane_count].value := v;
  endif;
  lane_count := lane_count + 1;
end;

procedure lane_pop();
begin
  for i: LanePosition do
    if i < LANE_DEPTH - 1 then
      lane[i] := lane[i + 1];
    endif;
  endfor;
  undefine lane[LANE_DEPTH - 1];
  lane_count := lane_count - 1;
end;

procedure send_snoop(c: Core; l: Line);
begin
  assert snoop_count < MAX_COUNT "snoop count overflow";
  lane_push(Snoop, c, l, 0);
  snoop_count := snoop_count + 1;
end;

function hit_way(l: Line): boolean;
begin
  return exists w: Way do tags[w].valid & tags[w].line = l endexists;
end;

function table_holds(l: Line): boolean;
begin
  return exists e: TableIndex do table[e].valid & table[e].line = l endexists;
end;

function table_empty(): boolean;
begin
  return forall e: TableIndex do !table[e].valid endforall;
end;

function queue_busy(): boolean;
begin
  return exists e: TableIndex do table[e].valid & table[e].state = WriteQueued endexists;
end;

function table_full(): boolean;
begin
  return forall e: TableIndex do table[e].valid endforall;
end;

function snoop_in_lane(c: Core; l: Line; from: LaneCount): boolean;
begin
  for i: LanePosition do
    if i >= from & i < lane_count then
      if lane[i].kind = Snoop & lane[i].core = c & lane[i].line = l then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function holds_presence(c: Core; l: Line): boolean;
begin
  return exists w: Way do tags[w].valid & tags[w].line = l & tags[w].presence[c] endexists;
end;

function snoops_in_lane(): SnoopCount;
var n: SnoopCount;
begin
  n := 0;
  for i: LanePosition do
    if i < lane_count then
      if lane[i].kind = Snoop then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function acks_in_flight(): SnoopCount;
var n: SnoopCount;
begin
  n := 0;
  for c: Core do
    n := n + acks[c];
  endfor;
  return n;
end;

procedure table_insert(l: Line; v: Value; uncached: boolean);
var placed: boolean;
begin
  placed := false;
  for e: TableIndex do
    if !placed & !table[e].valid then
      table[e].valid := true;
      table[e].state := WriteQueued;
      table[e].line := l;
      table[e].value := v;
      table[e].uncached := uncached;
      placed := true;
    endif;
  endfor;
  assert placed "outstanding-write table overrun";
end;

procedure clear_bank();
begin
  bank.phase := BankIdle;
  undefine bank.core;
  undefine bank.operation;
  undefine bank.line;
  undefine bank.data;
  undefine bank.mode;
  undefine bank.way;
end;

-- Every write waits here, so its answer enters the lane only when the count is zero.
procedure finish_write();
begin
  bank.phase := BankWaitCount;
end;

procedure perform_write(w: Way);
begin
  if tags[w].mode = Coherent then
    for d: Core do
      if d != bank.core & tags[w].presence[d] then
        send_snoop(d, tags[w].line);
        tags[w].presence[d] := false;
      endif;
    endfor;
  endif;
  tags[w].value := bank.data;
  tags[w].dirty := true;
  latest[bank.line] := bank.data;
  if flush != FlushIdle then
    written_since[bank.line] := true;
  endif;
  finish_write();
end;

procedure perform_read(w: Way);
begin
  if tags[w].mode = Coherent then
    for d: Core do
      if d != bank.core & tags[w].presence[d] then
        send_snoop(d, tags[w].line);
        tags[w].presence[d] := false;
      endif;
    endfor;
    tags[w].presence[bank.core] := true;
  endif;
  assert tags[w].value = latest[bank.line] "read returns a stale value";
  lane_push(Response, bank.core, bank.line, tags[w].value);
  clear_bank();
end;

procedure invalidate_way(w: Way);
begin
  if tags[w].mode = Coherent then
    for d: Core do
      if tags[w].presence[d] then
        send_snoop(d, tags[w].line);
      endif;
    endfor;
  endif;
  if tags[w].dirty then
    assert !write_buffer.valid "write-back buffer overrun";
    write_buffer.valid := true;
    write_buffer.line := tags[w].line;
    write_buffer.value := tags[w].value;
  endif;
  tags[w].valid := false;
  undefine tags[w].line;
  undefine tags[w].mode;
  undefine tags[w].dirty;
  undefine tags[w].presence;
  undefine tags[w].value;
end;

function way_needs_walk(w: Way): boolean;
begin
  return tags[w].valid & tags[w].dirty;
end;

-- START

startstate "reset"
begin
  for c: Core do
    cores[c].state := CoreIdle;
    undefine cores[c].operation;
    undefine cores[c].line;
    undefine cores[c].data;
    for l: Line do
      cores[c].copy_valid[l] := false;
      undefine cores[c].copy_value[l];
    endfor;
    acks[c] := 0;
  endfor;

  for w: Way do
    tags[w].valid := false;
    undefine tags[w].line;
    undefine tags[w].mode;
    undefine tags[w].dirty;
    undefine tags[w].presence;
    undefine tags[w].value;
    undefine walked[w];
  endfor;

  clear_bank();
  write_buffer.valid := false;
  undefine write_buffer.line;
  undefine write_buffer.value;
  snoop_count := 0;
  undefine lane;
  lane_count := 0;

  for e: TableIndex do
    table[e].valid := false;
    undefine table[e].state;
    undefine table[e].line;
    undefine table[e].value;
    undefine table[e].uncached;
  endfor;
  memory_read.state := ReadIdle;
  undefine memory_read.line;

  for l: Line do
    memory[l] := 0;
    latest[l] := 0;
    undefine dirty_at_start[l];
    undefine written_since[l];
  endfor;
  for l: Line do
    if coherent_line(l) then
      page_mode[l] := Coherent;
    else
      page_mode[l] := Private;
    endif;
  endfor;
  flush := FlushIdle;
end;

-- CORES

ruleset c: Core; l: Line do
  rule "core reads"
    cores[c].state = CoreIdle & !cores[c].copy_valid[l]
  ==>
  begin
    cores[c].state := CoreSent;
    cores[c].operation := Read;
    cores[c].line := l;
  end;
endruleset;

-- A core's own copy is written through, so it is updated at once.
ruleset c: Core; l: Line; v: Value do
  rule "core writes"
    cores[c].state = CoreIdle
  ==>
  begin
    cores[c].state := CoreSent;
    cores[c].operation := Write;
    cores[c].line := l;
    cores[c].data := v;
    if cores[c].copy_valid[l] then
      cores[c].copy_value[l] := v;
    endif;
  end;
endruleset;

-- The acknowledge path holds one pulse for each core, which bounds the snoop count.
rule "core port takes the lane head"
  lane_count > 0 & !(lane[0].kind = Snoop & acks[lane[0].core] > 0)
==>
var head: LaneEntry;
begin
  head := lane[0];
  alias core: cores[head.core] do
    switch head.kind
    case Response:
      if core.state != CoreTaken | core.operation != Read | core.line != head.line then
        error "unexpected read response";
      endif;
      if coherent_line(head.line) then
        core.copy_valid[head.line] := true;
        core.copy_value[head.line] := head.value;
      endif;
      core.state := CoreIdle;
      undefine core.operation;
      undefine core.line;
      undefine core.data;
    case WriteAnswer:
      if core.state != CoreTaken | core.operation != Write | core.line != head.line then
        error "unexpected write answer";
      endif;
      core.state := CoreIdle;
      undefine core.operation;
      undefine core.line;
      undefine core.data;
    case Snoop:
      if !coherent_line(head.line) then
        error "snoop to a line that is not coherent";
      endif;
      core.copy_valid[head.line] := false;
      undefine core.copy_value[head.line];
      acks[head.core] := acks[head.core] + 1;
    endswitch;
  endalias;
  lane_pop();
end;

ruleset c: Core do
  rule "snoop acknowledge reaches the bank"
    acks[c] > 0
  ==>
  begin
    if snoop_count = 0 then
      error "acknowledge without a snoop";
    endif;
    acks[c] := acks[c] - 1;
    snoop_count := snoop_count - 1;
  end;
endruleset;

-- SOFTWARE

rule "page of the last line changes between private and uncached"
  true
==>
begin
  if page_mode[LINES - 1] = Private then
    page_mode[LINES - 1] := Uncached;
  else
    page_mode[LINES - 1] := Private;
  endif;
end;

rule "flush starts"
  flush = FlushIdle
==>
begin
  flush := FlushWalking;
  for w: Way do
    walked[w] := false;
  endfor;
  for l: Line do
    dirty_at_start[l] := exists w: Way do tags[w].valid & tags[w].line = l & tags[w].dirty endexists;
    written_since[l] := false;
  endfor;
end;

-- BANK

-- A request to the line in the write-back buffer is held. A write does not start while snoops are outstanding.
ruleset c: Core do
  rule "bank takes a request"
    bank.phase = BankIdle & cores[c].state = CoreSent & lane_free() >= 2
    & !(write_buffer.valid & write_buffer.line = cores[c].line)
    & (cores[c].operation = Read | snoop_count = 0)
  ==>
  begin
    cores[c].state := CoreTaken;
    bank.core := c;
    bank.operation := cores[c].operation;
    bank.line := cores[c].line;
    if bank.operation = Write then
      bank.data := cores[c].data;
    endif;

    if hit_way(bank.line) then
      for w: Way do
        if tags[w].valid & tags[w].line = bank.line then
          bank.way := w;
        endif;
      endfor;
      if bank.operation = Read then
        perform_read(bank.way);
      else
        perform_write(bank.way);
      endif;
    else
      bank.mode := page_mode[bank.line];
      if bank.mode = Uncached then
        if bank.operation = Read then
          bank.phase := BankUncachedRead;
          memory_read.state := ReadRequested;
          memory_read.line := bank.line;
        else
          bank.phase := BankUncachedWrite;
        endif;
      else
        bank.phase := BankEvict;
      endif;
    endif;
  end;
endruleset;

ruleset w: Way do
  rule "bank evicts and requests the fill"
    bank.phase = BankEvict
    & (!tags[w].valid | forall v: Way do tags[v].valid endforall)
    & !(tags[w].valid & tags[w].dirty & write_buffer.valid)
    & lane_free() >= 1
  ==>
  begin
    if tags[w].valid then
      invalidate_way(w);
    endif;
    bank.way := w;
    bank.phase := BankFill;
    memory_read.state := ReadRequested;
    memory_read.line := bank.line;
  end;
endruleset;

rule "bank answers a write"
  bank.phase = BankWaitCount & snoop_count = 0 & lane_free() >= 1
==>
begin
  lane_push(WriteAnswer, bank.core, bank.line, bank.data);
  clear_bank();
end;

rule "bank sends an uncached write"
  bank.phase = BankUncachedWrite & !queue_busy() & !table_full() & !table_holds(bank.line)
==>
begin
  table_insert(bank.line, bank.data, true);
  latest[bank.line] := bank.data;
  if flush != FlushIdle then
    written_since[bank.line] := true;
  endif;
  bank.phase := BankUncachedWait;
end;

-- WALKER

rule "walker takes the set"
  bank.phase = BankIdle & flush = FlushWalking
==>
begin
  bank.phase := BankWalk;
end;

ruleset w: Way do
  rule "walker writes back a way"
    bank.phase = BankWalk & !walked[w]
    & !(way_needs_walk(w) & write_buffer.valid) & lane_free() >= 1
  ==>
  begin
    if way_needs_walk(w) then
      invalidate_way(w);
    endif;
    walked[w] := true;
    if forall v: Way do walked[v] endforall then
      clear_bank();
      flush := FlushDraining;
      undefine walked;
    endif;
  end;
endruleset;

rule "flush done"
  flush = FlushDraining & snoop_count = 0 & !write_buffer.valid & table_empty()
==>
begin
  for l: Line do
    if dirty_at_start[l] & !written_since[l] then
      assert memory[l] = latest[l] "flush done before a dirty line reached memory";
    endif;
  endfor;
  flush := FlushIdle;
  undefine dirty_at_start;
  undefine written_since;
end;

-- TOP AND MEMORY

-- The queue takes a line only when no earlier write of that line waits for its B.
rule "write-back queue takes the buffer"
  write_buffer.valid & !queue_busy() & !table_full() & !table_holds(write_buffer.line)
==>
begin
  table_insert(write_buffer.line, write_buffer.value, false);
  write_buffer.valid := false;
  undefine write_buffer.line;
  undefine write_buffer.value;
end;

ruleset e: TableIndex do
  rule "write address and data"
    table[e].valid & table[e].state = WriteQueued
  ==>
  begin
    table[e].state := WriteIssued;
  end;

  rule "memory performs a write"
    table[e].valid & table[e].state = WriteIssued
  ==>
  begin
    memory[table[e].line] := table[e].value;
    table[e].state := WriteApplied;
  end;

  rule "write response"
    table[e].valid & table[e].state = WriteApplied
  ==>
  begin
    if table[e].uncached then
      if bank.phase != BankUncachedWait | bank.line != table[e].line then
        error "unexpected uncached write response";
      endif;
      finish_write();
    endif;
    table[e].valid := false;
    undefine table[e].state;
    undefine table[e].line;
    undefine table[e].value;
    undefine table[e].uncached;
  end;
endruleset;

rule "read address"
  memory_read.state = ReadRequested & !table_holds(memory_read.line)
==>
begin
  memory_read.state := ReadIssued;
end;

rule "read data"
  memory_read.state = ReadIssued & lane_free() >= 1
==>
var v: Value;
begin
  v := memory[memory_read.line];
  if bank.phase = BankFill & bank.line = memory_read.line then
    alias tag: tags[bank.way] do
      assert !tag.valid "fill into a valid way";
      tag.valid := true;
      tag.line := bank.line;
      tag.mode := bank.mode;
      tag.dirty := false;
      for d: Core do
        tag.presence[d] := false;
      endfor;
      tag.value := v;
    endalias;
    if bank.operation = Read then
      perform_read(bank.way);
    else
      perform_write(bank.way);
    endif;
  elsif bank.phase = BankUncachedRead & bank.line = memory_read.line then
    assert v = latest[bank.line] "uncached read returns a stale value";
    lane_push(Response, bank.core, bank.line, v);
    clear_bank();
  else
    error "unexpected read data";
  endif;
  memory_read.state := ReadIdle;
  undefine memory_read.line;
end;

-- INVARIANTS

invariant "ownership"
  forall c: Core do forall l: Line do
    cores[c].copy_valid[l] -> (holds_presence(c, l) | snoop_in_lane(c, l, 0))
  endforall endforall;

invariant "ownership of responses in flight"
  forall i: LanePosition do
    (i < lane_count & lane[i].kind = Response & coherent_line(lane[i].line))
    -> (holds_presence(lane[i].core, lane[i].line) | snoop_in_lane(lane[i].core, lane[i].line, i + 1))
  endforall;

invariant "core copies hold the latest value"
  forall c: Core do forall l: Line do
    cores[c].copy_valid[l]
    -> (cores[c].copy_value[l] = latest[l]
        | snoop_in_lane(c, l, 0)
        | (cores[c].state != CoreIdle & cores[c].operation = Write & cores[c].line = l))
  endforall endforall;

invariant "value store holds the latest value"
  forall l: Line do
    exists w: Way do tags[w].valid & tags[w].line = l endexists
    -> (exists w: Way do tags[w].valid & tags[w].line = l & tags[w].value = latest[l] endexists)
  endforall;

invariant "latest value below the tag table"
  forall l: Line do
    !(exists w: Way do tags[w].valid & tags[w].line = l endexists)
    -> (write_buffer.valid & write_buffer.line = l
          -> write_buffer.value = latest[l])
       & (!(write_buffer.valid & write_buffer.line = l) & table_holds(l)
          -> exists e: TableIndex do table[e].valid & table[e].line = l & table[e].value = latest[l] endexists)
       & (!(write_buffer.valid & write_buffer.line = l) & !table_holds(l)
          -> memory[l] = latest[l])
  endforall;

invariant "clean lines match memory"
  forall w: Way do
    (tags[w].valid & !tags[w].dirty) -> (memory[tags[w].line] = tags[w].value & !table_holds(tags[w].line))
  endforall;

invariant "one write of a line in the table"
  forall e: TableIndex do forall f: TableIndex do
    (e != f & table[e].valid & table[f].valid) -> table[e].line != table[f].line
  endforall endforall;

invariant "snoop count"
  snoop_count = snoops_in_lane() + acks_in_flight();

invariant "private and uncached lines are never held"
  forall w: Way do
    (tags[w].valid & tags[w].mode != Coherent)
    -> forall c: Core do !tags[w].presence[c] endforall
  endforall;

liveness "the controller can drain"
  bank.phase = BankIdle & lane_count = 0 & snoop_count = 0 & table_empty()
  & !write_buffer.valid & flush = FlushIdle
  & forall c: Core do cores[c].state = CoreIdle endforall;
