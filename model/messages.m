-- ----------------------------------------------------------------------------
-- messages.m  Message-level model of wakes, stashes and misses
-- ----------------------------------------------------------------------------

-- ------------------------------------------------------------ sizes
const
  MAX_UPDATES    : 3;
  GPU_DEPTH      : 2;
  REG_DEPTH      : 2;
  LREAD_DEPTH    : 2;
  LINEQ_DEPTH    : 2;
  WAKEQ_DEPTH    : 2;
  COALESCER_SIZE : 2;
  EGRESS_SLOTS   : 1;

-- ------------------------------------------------------------ broken variants
  BUG_NO_VICTIM_WAKE     : false;
  BUG_FREE_BEFORE_B      : false;
  BUG_EARLY_FILL         : false;
  BUG_CHOICE_WAITS       : false;
  BUG_REPLAY_KEEPS_PLACE : false;

-- ------------------------------------------------------------ types
type
  Core     : scalarset(2);
  Line     : scalarset(2);
  Value    : 0..3;
  Version  : 0..MAX_UPDATES;
  CoreMask : array[Core] of boolean;
  Op       : enum { Increment, Decrement };
  Phase    : enum { Idle, Asking, Waiting };
  Dest     : enum { ToStash, ToMemory };

  Data : record
    value   : Value;
    version : Version;
  end;

  GpuRequest : record
    line     : Line;
    op       : Op;
    sequence : Version;
  end;

  Registration : record
    core      : Core;
    line      : Line;
    threshold : Value;
  end;

  Wake : record
    line    : Line;
    mask    : CoreMask;
    version : Version;
  end;

  LineOut : record
    dest        : Dest;
    line        : Line;
    mask        : CoreMask;
    data        : Data;
    wakeVersion : Version;
  end;

  CoreState : record
    phase     : Phase;
    line      : Line;
    threshold : Value;
    early     : boolean;
  end;

-- ------------------------------------------------------------ state
var
  -- cores and GPU
  core        : array[Core] of CoreState;
  registered  : array[Core] of boolean;
  answer      : array[Core] of record valid: boolean; met: boolean; end;
  updatesLeft : 0..MAX_UPDATES;
  issued      : array[Line] of Version;
  latest      : array[Line] of Data;

  -- bank input queues
  gpuQueue : array[0..GPU_DEPTH-1] of GpuRequest;
  gpuCount : 0..GPU_DEPTH;
  regQueue : array[0..REG_DEPTH-1] of Registration;
  regCount : 0..REG_DEPTH;
  lread    : array[0..LREAD_DEPTH-1] of Wake;
  lreadCount : 0..LREAD_DEPTH;

  -- bank tables, one set of one way
  way : record
    valid : boolean;
    line  : Line;
    dirty : boolean;
    data  : Data;
  end;
  waiter : record
    valid     : boolean;
    mask      : CoreMask;
    threshold : Value;
    any       : boolean;
  end;

  -- miss register and replay
  miss : record
    busy        : boolean;
    line        : Line;
    allocate    : boolean;
    chosen      : boolean;
    victimHeld  : boolean;
    victim      : Line;
    evictRead   : boolean;
    fillAsked   : boolean;
    filled      : boolean;
    waitB       : boolean;
    mask        : CoreMask;
    wakeVersion : Version;
  end;
  replay : record
    valid        : boolean;
    isGpu        : boolean;
    gpu          : GpuRequest;
    registration : Registration;
    holdsWake    : boolean;
  end;

  -- bank output queues
  wakeQueue : array[0..WAKEQ_DEPTH-1] of Wake;
  wakeCount : 0..WAKEQ_DEPTH;
  lineQueue : array[0..LINEQ_DEPTH-1] of LineOut;
  lineCount : 0..LINEQ_DEPTH;

  -- coalescer and egress
  entry   : array[0..COALESCER_SIZE-1] of record valid: boolean; wake: Wake; end;
  credits : 0..EGRESS_SLOTS;
  egress  : array[0..EGRESS_SLOTS-1] of LineOut;
  egressCount : 0..EGRESS_SLOTS;

  -- memory side
  memory      : array[Line] of Data;
  readAddress : record valid: boolean; line: Line; end;
  readData    : record valid: boolean; line: Line; data: Data; end;
  evictBuffer : record valid: boolean; line: Line; data: Data; end;
  writeDone   : boolean;
  otherHolds  : boolean;
  otherLeft   : 0..1;

-- ------------------------------------------------------------ helpers
function hit(l: Line): boolean;
begin
  return way.valid & way.line = l;
end;

-- After its fill the missing line can be read by a line read before the replay.
function blocked(l: Line): boolean;
begin
  return miss.busy
       & (!miss.chosen | (miss.line = l & !miss.filled) | (miss.victimHeld & miss.victim = l));
end;

function lineFree(): 0..LINEQ_DEPTH;
var reserved: 0..1;
begin
  reserved := 0;
  if miss.busy & miss.evictRead then reserved := reserved + 1; endif;
  return LINEQ_DEPTH - lineCount - reserved;
end;

-- A miss that may choose a victim holds a wake place in its replay until a
-- spurious wake takes it. Admission and tag compare are one step here, so an
-- update leaves no place for a registration behind it.
function wakeReserved(): 0..WAKEQ_DEPTH+1;
begin
  return wakeCount + (replay.valid & replay.holdsWake ? 1 : 0);
end;

function wakeFree(): boolean;
begin
  return wakeReserved() < WAKEQ_DEPTH;
end;

function newer(a: Version; b: Version): Version;
begin
  return a > b ? a : b;
end;

function holds(c: Core): boolean;
begin
  return latest[core[c].line].value = core[c].threshold;
end;

function pending(c: Core): boolean;
begin
  return (exists i: 0..WAKEQ_DEPTH-1 do i < wakeCount & wakeQueue[i].mask[c] endexists)
       | (exists i: 0..COALESCER_SIZE-1 do entry[i].valid & entry[i].wake.mask[c] endexists)
       | (exists i: 0..LREAD_DEPTH-1 do i < lreadCount & lread[i].mask[c] endexists)
       | (miss.busy & !miss.allocate & miss.mask[c])
       | (exists i: 0..LINEQ_DEPTH-1 do
            i < lineCount & lineQueue[i].dest = ToStash & lineQueue[i].mask[c] endexists)
       | (exists i: 0..EGRESS_SLOTS-1 do i < egressCount & egress[i].mask[c] endexists);
end;

function stored(c: Core): boolean;
begin
  return hit(core[c].line) & waiter.valid & waiter.mask[c];
end;

function victimNeeds(): boolean;
begin
  -- a dirty victim needs a line-queue place for its eviction
  return !way.valid | !way.dirty | lineFree() > 0;
end;

-- ------------------------------------------------------------ queue steps
procedure pushWake(w: Wake);
begin
  if wakeCount = WAKEQ_DEPTH then error "wake queue overflow"; endif;
  wakeQueue[wakeCount] := w;
  wakeCount := wakeCount + 1;
end;

procedure pushLine(o: LineOut);
begin
  if lineCount = LINEQ_DEPTH then error "line queue overflow"; endif;
  lineQueue[lineCount] := o;
  lineCount := lineCount + 1;
end;

procedure popGpu();
begin
  for i: 0..GPU_DEPTH-1 do if i < GPU_DEPTH-1 then gpuQueue[i] := gpuQueue[i+1]; endif; endfor;
  undefine gpuQueue[GPU_DEPTH-1];
  gpuCount := gpuCount - 1;
end;

procedure popReg();
begin
  for i: 0..REG_DEPTH-1 do if i < REG_DEPTH-1 then regQueue[i] := regQueue[i+1]; endif; endfor;
  undefine regQueue[REG_DEPTH-1];
  regCount := regCount - 1;
end;

procedure popLread();
begin
  for i: 0..LREAD_DEPTH-1 do if i < LREAD_DEPTH-1 then lread[i] := lread[i+1]; endif; endfor;
  undefine lread[LREAD_DEPTH-1];
  lreadCount := lreadCount - 1;
end;

procedure popWake();
begin
  for i: 0..WAKEQ_DEPTH-1 do if i < WAKEQ_DEPTH-1 then wakeQueue[i] := wakeQueue[i+1]; endif; endfor;
  undefine wakeQueue[WAKEQ_DEPTH-1];
  wakeCount := wakeCount - 1;
end;

procedure popLine();
begin
  for i: 0..LINEQ_DEPTH-1 do if i < LINEQ_DEPTH-1 then lineQueue[i] := lineQueue[i+1]; endif; endfor;
  undefine lineQueue[LINEQ_DEPTH-1];
  lineCount := lineCount - 1;
end;

procedure popEgress();
begin
  for i: 0..EGRESS_SLOTS-1 do if i < EGRESS_SLOTS-1 then egress[i] := egress[i+1]; endif; endfor;
  undefine egress[EGRESS_SLOTS-1];
  egressCount := egressCount - 1;
end;

procedure freeMiss();
begin
  undefine miss;
  miss.busy := false;
end;

-- ------------------------------------------------------------ bank operations
procedure checkWaiters(reserved: boolean);
var w: Wake;
begin
  if waiter.valid & (waiter.any | way.data.value = waiter.threshold) then
    if !reserved then error "wake without a reserved place"; endif;
    w.line := way.line;
    w.mask := waiter.mask;
    w.version := way.data.version;
    pushWake(w);
    undefine waiter;
    waiter.valid := false;
  endif;
end;

procedure applyUpdate(r: GpuRequest; reserved: boolean);
begin
  if !hit(r.line) then error "update applied to a line that is not cached"; endif;
  assert r.sequence = latest[r.line].version "updates to one line applied out of order";
  if r.op = Increment then
    way.data.value := (way.data.value + 1) % 4;
  else
    way.data.value := (way.data.value + 3) % 4;
  endif;
  way.data.version := way.data.version + 1;
  way.dirty := true;
  latest[r.line] := way.data;
  checkWaiters(reserved);
end;

procedure applyRegistration(r: Registration);
begin
  if !hit(r.line) then error "registration applied to a line that is not cached"; endif;
  if core[r.core].phase != Asking then error "registration from a core that is not asking"; endif;
  if answer[r.core].valid then error "second answer for one core"; endif;
  answer[r.core].valid := true;
  answer[r.core].met := way.data.value = r.threshold;
  if way.data.value != r.threshold then
    if registered[r.core] then error "core registered twice"; endif;
    registered[r.core] := true;
    if !waiter.valid then
      waiter.valid := true;
      for c: Core do waiter.mask[c] := false; endfor;
      waiter.threshold := r.threshold;
      waiter.any := false;
    elsif waiter.threshold != r.threshold then
      waiter.any := true;
    endif;
    waiter.mask[r.core] := true;
  endif;
end;

-- The only way is the victim, held until the fill is written. A victim with
-- waiters sends them a spurious wake in the miss's wake place.
procedure chooseVictim();
var w: Wake;
begin
  miss.chosen := true;
  if miss.allocate & way.valid then
    miss.victimHeld := true;
    miss.victim := way.line;
    if waiter.valid then
      if !BUG_NO_VICTIM_WAKE then
        w.line := way.line;
        w.mask := waiter.mask;
        w.version := way.data.version;
        pushWake(w);
      endif;
      if !BUG_CHOICE_WAITS & !BUG_REPLAY_KEEPS_PLACE then replay.holdsWake := false; endif;
      undefine waiter;
      waiter.valid := false;
    endif;
    miss.evictRead := way.dirty;
  endif;
end;

-- The fill data lands in the bank's write buffers, so the fill is asked for
-- only once the victim needs no eviction read or has had it.
procedure askFill();
begin
  readAddress.valid := true;
  readAddress.line := miss.line;
  miss.fillAsked := true;
end;

-- A miss takes the register. A victim with waiters is chosen in a later
-- step. A line read that misses asks for its fill at once.
procedure startMiss(l: Line; allocate: boolean);
begin
  if miss.busy then error "second miss in one bank"; endif;
  undefine miss;
  miss.busy := true;
  miss.line := l;
  miss.allocate := allocate;
  miss.chosen := false;
  miss.victimHeld := false;
  miss.evictRead := false;
  miss.fillAsked := false;
  miss.filled := false;
  miss.waitB := false;
  if !(allocate & way.valid & waiter.valid) then chooseVictim(); endif;
  if BUG_EARLY_FILL | !allocate | (miss.chosen & !miss.evictRead) then askFill(); endif;
end;

-- ------------------------------------------------------------ arbiter eligibility
-- The fill write waits behind the eviction read, and the forward for a place
-- in the line queue.
function fillReady(): boolean;
begin
  return readData.valid
       & (!miss.busy
          | (miss.allocate ? miss.chosen & (BUG_EARLY_FILL | !miss.evictRead) : lineFree() > 0));
end;

function evictReady(): boolean;
begin
  return miss.busy & miss.evictRead;
end;

function lreadReady(): boolean;
begin
  return lreadCount > 0 & !blocked(lread[0].line) & lineFree() > 0
       & (hit(lread[0].line) | !miss.busy);
end;

function replayReady(): boolean;
begin
  return replay.valid & !miss.busy;
end;

function gpuReady(): boolean;
begin
  return gpuCount > 0 & !replay.valid & !miss.busy & wakeFree()
       & (hit(gpuQueue[0].line) | victimNeeds());
end;

-- A registration that misses takes a free wake place, or waits. Its retry
-- register is not modelled, so GPU requests may pass it. GPU reads are left
-- out.
function regReady(): boolean;
begin
  return regCount > 0 & !replay.valid & !miss.busy
       & (hit(regQueue[0].line) | (victimNeeds() & (wakeFree() | BUG_CHOICE_WAITS)));
end;

-- ------------------------------------------------------------ bank arbiter
rule "fill write"
  fillReady()
==>
var o: LineOut;
begin
  if !miss.busy | !miss.fillAsked | miss.filled | miss.line != readData.line then
    error "fill data without a matching miss";
  endif;
  if miss.allocate then
    way.valid := true;
    way.line := readData.line;
    way.dirty := false;
    way.data := readData.data;
    if waiter.valid then error "fill over a live waiter entry"; endif;
    undefine waiter;
    waiter.valid := false;
    miss.victimHeld := false;
    undefine miss.victim;
    miss.filled := true;
    if !miss.waitB | BUG_FREE_BEFORE_B then freeMiss(); endif;
  else
    o.dest := ToStash;
    o.line := readData.line;
    o.mask := miss.mask;
    o.data := readData.data;
    o.wakeVersion := miss.wakeVersion;
    pushLine(o);
    freeMiss();
  endif;
  undefine readData;
  readData.valid := false;
end;

rule "eviction read"
  !fillReady() & evictReady()
==>
var o: LineOut;
begin
  o.dest := ToMemory;
  o.line := miss.victim;
  for c: Core do o.mask[c] := false; endfor;
  o.data := way.data;
  o.wakeVersion := 0;
  miss.evictRead := false;
  miss.waitB := true;
  pushLine(o);
  if !BUG_EARLY_FILL then askFill(); endif;
end;

rule "stash line read"
  !fillReady() & !evictReady() & lreadReady()
==>
var o: LineOut;
begin
  if hit(lread[0].line) then
    assert way.data.version >= lread[0].version "line read older than its wake";
    o.dest := ToStash;
    o.line := lread[0].line;
    o.mask := lread[0].mask;
    o.data := way.data;
    o.wakeVersion := lread[0].version;
    pushLine(o);
  else
    startMiss(lread[0].line, false);
    miss.mask := lread[0].mask;
    miss.wakeVersion := lread[0].version;
  endif;
  popLread();
end;

rule "replay"
  !fillReady() & !evictReady() & !lreadReady() & replayReady()
==>
begin
  if replay.isGpu then
    applyUpdate(replay.gpu, replay.holdsWake);
  else
    applyRegistration(replay.registration);
  endif;
  undefine replay;
  replay.valid := false;
end;

rule "gpu request"
  !fillReady() & !evictReady() & !lreadReady() & !replayReady() & gpuReady()
==>
begin
  if hit(gpuQueue[0].line) then
    applyUpdate(gpuQueue[0], true);
  else
    startMiss(gpuQueue[0].line, true);
    replay.valid := true;
    replay.isGpu := true;
    replay.gpu := gpuQueue[0];
    replay.holdsWake := true;
  endif;
  popGpu();
end;

rule "registration"
  !fillReady() & !evictReady() & !lreadReady() & !replayReady() & !gpuReady() & regReady()
==>
begin
  if hit(regQueue[0].line) then
    applyRegistration(regQueue[0]);
  else
    startMiss(regQueue[0].line, true);
    replay.valid := true;
    replay.isGpu := false;
    replay.registration := regQueue[0];
    replay.holdsWake := !BUG_CHOICE_WAITS;
  endif;
  popReg();
end;

rule "victim choice"
  miss.busy & !miss.chosen & (wakeFree() | !BUG_CHOICE_WAITS)
==>
begin
  chooseVictim();
  if !BUG_EARLY_FILL & !miss.evictRead then askFill(); endif;
end;

-- ------------------------------------------------------------ line bus
-- The eviction buffer is shared with the other banks, so an eviction line
-- waits at the head of the queue until the buffer is free.
rule "line bus"
  lineCount > 0 & (lineQueue[0].dest = ToStash | (!evictBuffer.valid & !otherHolds))
==>
begin
  if lineQueue[0].dest = ToStash then
    if egressCount = EGRESS_SLOTS then error "stash line without an egress slot"; endif;
    egress[egressCount] := lineQueue[0];
    egressCount := egressCount + 1;
  else
    evictBuffer.valid := true;
    evictBuffer.line := lineQueue[0].line;
    evictBuffer.data := lineQueue[0].data;
  endif;
  popLine();
end;

-- Another bank's eviction takes the free buffer once, while this bank's
-- eviction waits at the head of its queue, and leaves it at its writeback.
rule "other bank takes the eviction buffer"
  otherLeft > 0 & !evictBuffer.valid & !otherHolds
  & lineCount > 0 & lineQueue[0].dest = ToMemory
==>
begin
  otherHolds := true;
  otherLeft := otherLeft - 1;
end;

rule "other bank's writeback"
  otherHolds
==>
begin
  otherHolds := false;
end;

-- ------------------------------------------------------------ memory
rule "memory read"
  readAddress.valid & !readData.valid
==>
begin
  readData.valid := true;
  readData.line := readAddress.line;
  readData.data := memory[readAddress.line];
  undefine readAddress;
  readAddress.valid := false;
end;

rule "memory write"
  evictBuffer.valid & !writeDone
==>
begin
  memory[evictBuffer.line] := evictBuffer.data;
  writeDone := true;
  undefine evictBuffer;
  evictBuffer.valid := false;
end;

rule "write response"
  writeDone
==>
begin
  if miss.busy & miss.waitB then
    miss.waitB := false;
    if miss.filled then freeMiss(); endif;
  elsif !BUG_FREE_BEFORE_B then
    error "write response without an eviction";
  endif;
  writeDone := false;
end;

-- ------------------------------------------------------------ coalescer
-- Entries are kept in age order from index 0. A wake is taken only when a
-- free entry exists, even if it would merge.
rule "wake to coalescer"
  wakeCount > 0 & !entry[COALESCER_SIZE-1].valid
==>
var merged: boolean;
begin
  merged := false;
  for i: 0..COALESCER_SIZE-1 do
    if !merged & entry[i].valid & entry[i].wake.line = wakeQueue[0].line then
      for c: Core do
        entry[i].wake.mask[c] := entry[i].wake.mask[c] | wakeQueue[0].mask[c];
      endfor;
      entry[i].wake.version := newer(entry[i].wake.version, wakeQueue[0].version);
      merged := true;
    endif;
  endfor;
  for i: 0..COALESCER_SIZE-1 do
    if !merged & !entry[i].valid then
      entry[i].valid := true;
      entry[i].wake := wakeQueue[0];
      merged := true;
    endif;
  endfor;
  popWake();
end;

-- The oldest entry issues and frees, so a later wake for its line allocates anew.
rule "coalescer issue"
  entry[0].valid & credits > 0 & lreadCount < LREAD_DEPTH
==>
begin
  lread[lreadCount] := entry[0].wake;
  lreadCount := lreadCount + 1;
  credits := credits - 1;
  for i: 0..COALESCER_SIZE-1 do if i < COALESCER_SIZE-1 then entry[i] := entry[i+1]; endif; endfor;
  undefine entry[COALESCER_SIZE-1];
  entry[COALESCER_SIZE-1].valid := false;
end;

-- ------------------------------------------------------------ egress and cores
rule "stash taken"
  egressCount > 0
==>
begin
  assert egress[0].data.version >= egress[0].wakeVersion "stash data older than its wake";
  for c: Core do
    if egress[0].mask[c] then
      if !registered[c] then error "stash for a core with no registration"; endif;
      registered[c] := false;
      switch core[c].phase
      case Asking:
        core[c].early := true;
      case Waiting:
        undefine core[c];
        core[c].phase := Idle;
        core[c].early := false;
      else
        error "stash for an idle core";
      endswitch;
    endif;
  endfor;
  popEgress();
  credits := credits + 1;
end;

ruleset c: Core; l: Line; t: Value do
  rule "core registers"
    core[c].phase = Idle & regCount < REG_DEPTH
  ==>
  begin
    core[c].phase := Asking;
    core[c].line := l;
    core[c].threshold := t;
    core[c].early := false;
    regQueue[regCount].core := c;
    regQueue[regCount].line := l;
    regQueue[regCount].threshold := t;
    regCount := regCount + 1;
  endrule;
endruleset;

ruleset c: Core do
  rule "core takes answer"
    answer[c].valid
  ==>
  begin
    if core[c].phase != Asking then error "answer for a core that is not asking"; endif;
    if answer[c].met | core[c].early then
      undefine core[c];
      core[c].phase := Idle;
      core[c].early := false;
    else
      core[c].phase := Waiting;
    endif;
    undefine answer[c];
    answer[c].valid := false;
  endrule;
endruleset;

-- ------------------------------------------------------------ GPU
ruleset l: Line; o: Op do
  rule "gpu update"
    updatesLeft > 0 & gpuCount < GPU_DEPTH
  ==>
  begin
    gpuQueue[gpuCount].line := l;
    gpuQueue[gpuCount].op := o;
    gpuQueue[gpuCount].sequence := issued[l];
    gpuCount := gpuCount + 1;
    issued[l] := issued[l] + 1;
    updatesLeft := updatesLeft - 1;
  endrule;
endruleset;

-- A drained system may stop. Any other state without a rule is a deadlock.
rule "quiescent"
  updatesLeft = 0 & gpuCount = 0 & regCount = 0 & lreadCount = 0 & wakeCount = 0
  & lineCount = 0 & egressCount = 0 & !miss.busy & !replay.valid
  & !readAddress.valid & !readData.valid & !evictBuffer.valid & !writeDone
  & (forall i: 0..COALESCER_SIZE-1 do !entry[i].valid endforall)
  & (forall c: Core do core[c].phase != Asking & !answer[c].valid endforall)
==>
begin
end;

-- ------------------------------------------------------------ start
startstate
begin
  for c: Core do
    undefine core[c];
    core[c].phase := Idle;
    core[c].early := false;
    registered[c] := false;
    undefine answer[c];
    answer[c].valid := false;
  endfor;
  updatesLeft := MAX_UPDATES;
  for l: Line do
    issued[l] := 0;
    latest[l].value := 0;
    latest[l].version := 0;
    memory[l] := latest[l];
  endfor;

  undefine gpuQueue;
  gpuCount := 0;
  undefine regQueue;
  regCount := 0;
  undefine lread;
  lreadCount := 0;

  undefine way;
  way.valid := false;
  undefine waiter;
  waiter.valid := false;
  freeMiss();
  undefine replay;
  replay.valid := false;

  undefine wakeQueue;
  wakeCount := 0;
  undefine lineQueue;
  lineCount := 0;
  for i: 0..COALESCER_SIZE-1 do
    undefine entry[i];
    entry[i].valid := false;
  endfor;
  credits := EGRESS_SLOTS;
  undefine egress;
  egressCount := 0;

  undefine readAddress;
  readAddress.valid := false;
  undefine readData;
  readData.valid := false;
  undefine evictBuffer;
  evictBuffer.valid := false;
  writeDone := false;
  otherHolds := false;
  otherLeft := 1;
end;

-- ------------------------------------------------------------ invariants
invariant "no lost wake"
  forall c: Core do
    registered[c] & holds(c) -> pending(c)
  endforall;

invariant "registration kept"
  forall c: Core do
    registered[c] -> (stored(c) | pending(c))
  endforall;

invariant "wake places not over-committed"
  wakeReserved() <= WAKEQ_DEPTH;

invariant "cached line is newest"
  way.valid -> way.data = latest[way.line];

invariant "memory is newest when nothing newer is held"
  forall l: Line do
    (!hit(l)
     & !(evictBuffer.valid & evictBuffer.line = l)
     & !(exists i: 0..LINEQ_DEPTH-1 do
           i < lineCount & lineQueue[i].dest = ToMemory & lineQueue[i].line = l endexists))
    -> memory[l] = latest[l]
  endforall;

liveness "satisfied cores are stashed"
  forall c: Core do
    !(registered[c] & holds(c))
  endforall;
