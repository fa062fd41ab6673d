-- CONSTANTS

const
  SETS: 1;
  TAGS: 2;
  WB_ENTRIES: 2;
  CREDITS: 2;
  FIFO_DEPTH: 4;
  WINDOW: 1;
  MAX_COUNT: 2 * CREDITS + 2;

-- TYPES

type
  Core: scalarset(2);
  Set: 0..SETS - 1;
  Tag: 0..TAGS - 1;
  Way: 0..1;
  BufferIndex: 0..WB_ENTRIES - 1;
  FifoPosition: 0..FIFO_DEPTH - 1;
  FifoCount: 0..FIFO_DEPTH;
  PortPosition: 0..CREDITS - 1;
  Credit: 0..CREDITS;
  SnoopCount: 0..MAX_COUNT;
  WindowCount: 0..WINDOW;

  Operation: enum { Read, Write, Walk, Fill };
  Message: enum { Beat0, Beat1, Answer, Snoop };
  Phase: enum { SelectCycle, CompareCycle };
  BankState: enum { Running, MissWait, MissReady, CountWait };
  WalkerState: enum { WalkerIdle, WalkerActive, WalkerYield, WalkerDone };
  CoreState: enum { CoreIdle, CoreWaiting };

  Entry: record
    valid: boolean;
    tag: Tag;
    dirty: boolean;
    presence: array [Core] of boolean;
  end;

  SetEntry: array [Way] of Entry;

  SlotRecord: record
    valid: boolean;
    operation: Operation;
    core: Core;
    set: Set;
    tag: Tag;
  end;

  DataStage: record
    valid: boolean;
    kind: Message;
    core: Core;
    set: Set;
    tag: Tag;
    snoop: boolean;
    snoop_core: Core;
  end;

  LaneMessage: record
    kind: Message;
    core: Core;
    set: Set;
    tag: Tag;
  end;

  RequestRecord: record
    valid: boolean;
    operation: Operation;
    set: Set;
    tag: Tag;
  end;

  BufferEntry: record
    valid: boolean;
    set: Set;
    tag: Tag;
  end;

-- STATE

var
  phase: Phase;
  tags: array [Set] of SetEntry;
  tag_out: SetEntry;
  slot: SlotRecord;
  row0: DataStage;
  row1: DataStage;
  bank_state: BankState;
  blocked: SlotRecord;
  fifo: array [FifoPosition] of LaneMessage;
  fifo_count: FifoCount;
  credits: array [Core] of Credit;
  port: array [Core] of array [PortPosition] of LaneMessage;
  port_count: array [Core] of Credit;
  snoop_count: SnoopCount;
  ack_pending: array [Core] of boolean;
  requests: array [Core] of RequestRecord;
  core_state: array [Core] of CoreState;
  copies: array [Core] of array [Set] of array [Tag] of boolean;
  write_buffer: array [BufferIndex] of BufferEntry;
  walker: WalkerState;
  walker_set: Set;
  window: WindowCount;

  -- checking only
  flush_pending: array [Set] of array [Tag] of boolean;
  walked: array [Set] of boolean;

-- FUNCTIONS

function in_write_buffer(s: Set; t: Tag): boolean;
begin
  return exists b: BufferIndex do write_buffer[b].valid & write_buffer[b].set = s & write_buffer[b].tag = t endexists;
end;

function buffer_free(): 0..WB_ENTRIES;
var n: 0..WB_ENTRIES;
begin
  n := 0;
  for b: BufferIndex do
    if !write_buffer[b].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function walker_locks(s: Set): boolean;
begin
  return walker = WalkerActive & walker_set = s;
end;

procedure fifo_push(kind: Message; c: Core; s: Set; t: Tag);
begin
  assert fifo_count < FIFO_DEPTH "response FIFO overflow";
  fifo[fifo_count].kind := kind;
  fifo[fifo_count].core := c;
  fifo[fifo_count].set := s;
  fifo[fifo_count].tag := t;
  fifo_count := fifo_count + 1;
end;

procedure clear_stage(var stage: DataStage);
begin
  stage.valid := false;
  undefine stage.kind;
  undefine stage.core;
  undefine stage.set;
  undefine stage.tag;
  undefine stage.snoop;
  undefine stage.snoop_core;
end;

procedure clear_slot(var target: SlotRecord);
begin
  target.valid := false;
  undefine target.operation;
  undefine target.core;
  undefine target.set;
  undefine target.tag;
end;

procedure clear_entry(var entry: Entry);
begin
  entry.valid := false;
  undefine entry.tag;
  undefine entry.dirty;
  undefine entry.presence;
end;

-- Every cycle the data stages move toward the FIFO and the FIFO head moves to its core port.
-- A slot's snoop is written with its row 0 beat, so lane order is slot order.
procedure data_cycle();
begin
  if fifo_count > 0 then
    alias head: fifo[0] do
      assert port_count[head.core] < CREDITS "core port overflow";
      port[head.core][port_count[head.core]] := head;
      port_count[head.core] := port_count[head.core] + 1;
    endalias;
    for i: FifoPosition do
      if i < FIFO_DEPTH - 1 then
        fifo[i] := fifo[i + 1];
      endif;
    endfor;
    undefine fifo[FIFO_DEPTH - 1];
    fifo_count := fifo_count - 1;
  endif;

  if row1.valid then
    fifo_push(Beat1, row1.core, row1.set, row1.tag);
  endif;
  clear_stage(row1);

  if row0.valid then
    if row0.snoop then
      fifo_push(Snoop, row0.snoop_core, row0.set, row0.tag);
    endif;
    if row0.kind = Beat0 then
      fifo_push(Beat0, row0.core, row0.set, row0.tag);
      row1 := row0;
      row1.kind := Beat1;
      undefine row1.snoop;
      undefine row1.snoop_core;
    elsif row0.kind = Answer then
      fifo_push(Answer, row0.core, row0.set, row0.tag);
    endif;
  endif;
  clear_stage(row0);
end;

procedure start_slot(operation: Operation; c: Core; s: Set; t: Tag);
begin
  slot.valid := true;
  slot.operation := operation;
  slot.core := c;
  slot.tag := t;
  slot.set := s;

  -- tag SRAM read at the slot's first edge
  tag_out := tags[s];
  phase := CompareCycle;
end;

procedure start_walk(s: Set);
begin
  slot.valid := true;
  slot.operation := Walk;
  undefine slot.core;
  undefine slot.tag;
  slot.set := s;
  tag_out := tags[s];
  phase := CompareCycle;
end;

procedure respond(kind: Message; c: Core; s: Set; t: Tag; snoop: boolean; snoop_core: Core);
begin
  row0.valid := true;
  row0.kind := kind;
  row0.core := c;
  row0.set := s;
  row0.tag := t;
  row0.snoop := snoop;
  if snoop then
    row0.snoop_core := snoop_core;
  else
    undefine row0.snoop_core;
  endif;
end;

procedure send_snoop_count();
begin
  assert snoop_count < MAX_COUNT "snoop count overflow";
  snoop_count := snoop_count + 1;
end;

-- P2: compare, update and the second edge, where the updated entry is written
procedure compare_cycle();
var entry: SetEntry;
var hit: boolean;
var hit_way: Way;
var snoop: boolean;
var snoop_core: Core;
var dirty_ways: 0..2;
var needed: array [Core] of 0..2;
var fill_read: boolean;
begin
  assert tag_out = tags[slot.set] "compare sees a stale tag entry";
  entry := tag_out;
  hit := false;
  undefine hit_way;
  snoop := false;
  undefine snoop_core;

  if slot.operation = Walk then
    dirty_ways := 0;
    for w: Way do
      if entry[w].valid & entry[w].dirty then
        dirty_ways := dirty_ways + 1;
      endif;
    endfor;
    for c: Core do
      needed[c] := 0;
      for w: Way do
        if entry[w].valid & entry[w].dirty then
          if entry[w].presence[c] then
            needed[c] := needed[c] + 1;
          endif;
        endif;
      endfor;
    endfor;
    if dirty_ways > buffer_free() | exists c: Core do needed[c] > credits[c] endexists then
      -- the walker operation stops and runs again, with the set still locked
      clear_slot(slot);
      phase := SelectCycle;
      return;
    endif;
    for w: Way do
      if entry[w].valid & entry[w].dirty then
        for c: Core do
          if entry[w].presence[c] then
            credits[c] := credits[c] - 1;
            send_snoop_count();
            fifo_push(Snoop, c, slot.set, entry[w].tag);
          endif;
        endfor;
        for b: BufferIndex do
          if !write_buffer[b].valid & entry[w].valid then
            write_buffer[b].valid := true;
            write_buffer[b].set := slot.set;
            write_buffer[b].tag := entry[w].tag;
            flush_pending[slot.set][entry[w].tag] := false;
            clear_entry(entry[w]);
          endif;
        endfor;
      endif;
    endfor;
    tags[slot.set] := entry;
    walked[slot.set] := true;
    if slot.set = SETS - 1 then
      walker := WalkerDone;
      undefine walker_set;
      undefine window;
    else
      walker_set := slot.set + 1;
      if window + 1 = WINDOW then
        walker := WalkerYield;
        window := 0;
      else
        window := window + 1;
      endif;
    endif;
    clear_slot(slot);
    phase := SelectCycle;
    return;
  endif;

  for w: Way do
    if entry[w].valid & entry[w].tag = slot.tag then
      hit := true;
      hit_way := w;
    endif;
  endfor;

  fill_read := false;
  if slot.operation = Fill then
    fill_read := blocked.operation = Read;
    assert !hit "fill of a line already present";
    for w: Way do
      if !hit & !entry[w].valid then
        hit := true;
        hit_way := w;
        entry[w].valid := true;
        entry[w].tag := slot.tag;
        entry[w].dirty := false;
        for c: Core do
          entry[w].presence[c] := false;
        endfor;
      endif;
    endfor;
    assert hit "fill finds no free way";
    bank_state := Running;
    clear_slot(blocked);
  endif;

  if !hit then
    -- miss: the operation stops in P2 and the bank blocks
    blocked := slot;
    bank_state := MissWait;
    tags[slot.set] := entry;
    clear_slot(slot);
    phase := SelectCycle;
    return;
  endif;

  for c: Core do
    if c != slot.core & entry[hit_way].presence[c] then
      snoop := true;
      snoop_core := c;
    endif;
  endfor;
  if snoop then
    if credits[snoop_core] = 0 then
      -- no credit for the snoop: wait in P2
      return;
    endif;
    credits[snoop_core] := credits[snoop_core] - 1;
    send_snoop_count();
    entry[hit_way].presence[snoop_core] := false;
  endif;

  if slot.operation = Read | fill_read then
    entry[hit_way].presence[slot.core] := true;
    respond(Beat0, slot.core, slot.set, slot.tag, snoop, snoop_core);
  else
    entry[hit_way].dirty := true;
    if walker != WalkerIdle & !walked[slot.set] then
      flush_pending[slot.set][slot.tag] := true;
    endif;
    if snoop then
      -- a write that snoops stops until the count is zero
      respond(Snoop, slot.core, slot.set, slot.tag, true, snoop_core);
      blocked := slot;
      bank_state := CountWait;
    else
      respond(Answer, slot.core, slot.set, slot.tag, false, snoop_core);
    endif;
  endif;

  tags[slot.set] := entry;
  clear_slot(slot);
  phase := SelectCycle;
end;

-- START

startstate "reset"
begin
  phase := SelectCycle;
  for s: Set do
    for w: Way do
      clear_entry(tags[s][w]);
    endfor;
    for t: Tag do
      undefine flush_pending[s][t];
    endfor;
    undefine walked[s];
  endfor;
  undefine tag_out;
  clear_slot(slot);
  clear_stage(row0);
  clear_stage(row1);
  bank_state := Running;
  clear_slot(blocked);
  undefine fifo;
  fifo_count := 0;
  undefine port;
  for c: Core do
    credits[c] := CREDITS;
    port_count[c] := 0;
    ack_pending[c] := false;
    requests[c].valid := false;
    undefine requests[c].operation;
    undefine requests[c].set;
    undefine requests[c].tag;
    core_state[c] := CoreIdle;
    for s: Set do
      for t: Tag do
        copies[c][s][t] := false;
      endfor;
    endfor;
  endfor;
  snoop_count := 0;
  for b: BufferIndex do
    write_buffer[b].valid := false;
    undefine write_buffer[b].set;
    undefine write_buffer[b].tag;
  endfor;
  walker := WalkerIdle;
  undefine walker_set;
  undefine window;
end;

-- CLOCK

procedure idle_work();
begin
  if bank_state = CountWait & snoop_count = 0 & !row0.valid then
    -- the answer's credit was taken at P0
    respond(Answer, blocked.core, blocked.set, blocked.tag, false, blocked.core);
    bank_state := Running;
    clear_slot(blocked);
  endif;
  if walker = WalkerYield then
    walker := WalkerActive;
  endif;
end;

function request_ready(c: Core): boolean;
begin
  return requests[c].valid
    & !walker_locks(requests[c].set)
    & !in_write_buffer(requests[c].set, requests[c].tag)
    & ((requests[c].operation = Read & credits[c] >= 2)
       | (requests[c].operation = Write & credits[c] >= 1 & snoop_count = 0));
end;

-- A request to the walker's set or to a line in the write-back buffer is held, and a write waits for a zero count.
ruleset c: Core do
  rule "P0 selects a request"
    phase = SelectCycle & bank_state = Running & walker != WalkerActive & request_ready(c)
  ==>
  begin
    data_cycle();
    if requests[c].operation = Read then
      credits[c] := credits[c] - 2;
    else
      credits[c] := credits[c] - 1;
    endif;
    start_slot(requests[c].operation, c, requests[c].set, requests[c].tag);
    requests[c].valid := false;
    undefine requests[c].operation;
    undefine requests[c].set;
    undefine requests[c].tag;
    if walker = WalkerYield then
      walker := WalkerActive;
    endif;
  end;
endruleset;

rule "P0 selects the walker"
  phase = SelectCycle & bank_state = Running & walker = WalkerActive
==>
begin
  data_cycle();
  start_walk(walker_set);
end;

rule "P0 selects the fill"
  phase = SelectCycle & bank_state = MissReady
==>
begin
  data_cycle();
  start_slot(Fill, blocked.core, blocked.set, blocked.tag);
end;

rule "P0 idles"
  phase = SelectCycle
  & !(bank_state = Running & walker = WalkerActive)
  & bank_state != MissReady
==>
begin
  data_cycle();
  idle_work();
end;

rule "P2 compares and writes the tag entry"
  phase = CompareCycle
==>
begin
  data_cycle();
  compare_cycle();
end;

-- CORES AND THE TOP

ruleset c: Core; s: Set; t: Tag do
  rule "core reads"
    core_state[c] = CoreIdle & !copies[c][s][t]
  ==>
  begin
    core_state[c] := CoreWaiting;
    requests[c].valid := true;
    requests[c].operation := Read;
    requests[c].set := s;
    requests[c].tag := t;
  end;

  rule "core writes"
    core_state[c] = CoreIdle
  ==>
  begin
    core_state[c] := CoreWaiting;
    requests[c].valid := true;
    requests[c].operation := Write;
    requests[c].set := s;
    requests[c].tag := t;
  end;
endruleset;

ruleset c: Core do
  rule "core takes a message"
    port_count[c] > 0 & !(port[c][0].kind = Snoop & ack_pending[c])
  ==>
  var head: LaneMessage;
  begin
    head := port[c][0];
    switch head.kind
    case Beat0:
      if core_state[c] != CoreWaiting then
        error "unexpected beat";
      endif;
    case Beat1:
      if core_state[c] != CoreWaiting then
        error "unexpected beat";
      endif;
      copies[c][head.set][head.tag] := true;
      core_state[c] := CoreIdle;
    case Answer:
      if core_state[c] != CoreWaiting then
        error "unexpected write answer";
      endif;
      core_state[c] := CoreIdle;
    case Snoop:
      copies[c][head.set][head.tag] := false;
      ack_pending[c] := true;
    endswitch;
    for i: PortPosition do
      if i < CREDITS - 1 then
        port[c][i] := port[c][i + 1];
      endif;
    endfor;
    undefine port[c][CREDITS - 1];
    port_count[c] := port_count[c] - 1;
    credits[c] := credits[c] + 1;
  end;

  rule "core acknowledges a snoop"
    ack_pending[c]
  ==>
  begin
    if snoop_count = 0 then
      error "acknowledge without a snoop";
    endif;
    snoop_count := snoop_count - 1;
    ack_pending[c] := false;
  end;
endruleset;

rule "memory returns the fill"
  bank_state = MissWait
==>
begin
  bank_state := MissReady;
end;

ruleset b: BufferIndex do
  rule "top takes a write-back"
    write_buffer[b].valid
  ==>
  begin
    write_buffer[b].valid := false;
    undefine write_buffer[b].set;
    undefine write_buffer[b].tag;
  end;
endruleset;

rule "flush starts"
  walker = WalkerIdle
==>
begin
  walker := WalkerActive;
  walker_set := 0;
  window := 0;
  for s: Set do
    walked[s] := false;
    for t: Tag do
      flush_pending[s][t] := exists w: Way do tags[s][w].valid & tags[s][w].tag = t & tags[s][w].dirty endexists;
    endfor;
  endfor;
end;

rule "flush done"
  walker = WalkerDone & snoop_count = 0 & buffer_free() = WB_ENTRIES
==>
begin
  for s: Set do
    for t: Tag do
      assert !flush_pending[s][t] "flush done with a dirty line left behind";
    endfor;
  endfor;
  walker := WalkerIdle;
  undefine walked;
  undefine flush_pending;
end;

-- INVARIANTS

function snoop_queued(c: Core; s: Set; t: Tag): boolean;
begin
  if row0.valid then
    if row0.snoop then
      if row0.snoop_core = c & row0.set = s & row0.tag = t then
        return true;
      endif;
    endif;
  endif;
  for i: FifoPosition do
    if i < fifo_count then
      if fifo[i].kind = Snoop & fifo[i].core = c & fifo[i].set = s & fifo[i].tag = t then
        return true;
      endif;
    endif;
  endfor;
  for i: PortPosition do
    if i < port_count[c] then
      if port[c][i].kind = Snoop & port[c][i].set = s & port[c][i].tag = t then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function snoops_queued(): SnoopCount;
var n: 0..FIFO_DEPTH + 2 * CREDITS + 1;
begin
  n := 0;
  if row0.valid then
    if row0.snoop then
      n := n + 1;
    endif;
  endif;
  for i: FifoPosition do
    if i < fifo_count then
      if fifo[i].kind = Snoop then
        n := n + 1;
      endif;
    endif;
  endfor;
  for c: Core do
    for i: PortPosition do
      if i < port_count[c] then
        if port[c][i].kind = Snoop then
          n := n + 1;
        endif;
      endif;
    endfor;
    if ack_pending[c] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

invariant "ownership"
  forall c: Core do forall s: Set do forall t: Tag do
    copies[c][s][t]
    -> (exists w: Way do tags[s][w].valid & tags[s][w].tag = t & tags[s][w].presence[c] endexists
        | snoop_queued(c, s, t))
  endforall endforall endforall;

invariant "snoop count"
  snoop_count = snoops_queued();

invariant "one copy of a line in the set"
  forall s: Set do
    !(tags[s][0].valid & tags[s][1].valid & tags[s][0].tag = tags[s][1].tag)
  endforall;

liveness "the bank can drain"
  phase = SelectCycle & bank_state = Running & fifo_count = 0 & !row0.valid & !row1.valid
  & snoop_count = 0 & walker = WalkerIdle
  & forall c: Core do core_state[c] = CoreIdle & port_count[c] = 0 endforall;
