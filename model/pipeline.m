-- ----------------------------------------------------------------------------
-- pipeline.m  Cycle model of one bank pipeline and its tables
-- ----------------------------------------------------------------------------

-- ------------------------------------------------------------ sizes
const
  WAYS         : 2;
  MAX_ATOMICS  : 3;
  MAX_REGS     : 1;
  MAX_LREADS   : 1;
  WAKEQ_DEPTH  : 4;
  LINEQ_DEPTH  : 2;

-- ------------------------------------------------------------ broken variants
  BUG_NO_DRAIN            : false;
  BUG_LATE_BUFFER_LOAD    : false;
  BUG_NO_VICTIM_EXCLUSION : false;
  BUG_NO_CANCEL           : false;

-- ------------------------------------------------------------ types
type
  Line    : scalarset(3);
  Way     : 0..WAYS-1;
  Half    : 0..1;
  Value   : 0..3;
  Macro   : enum { Half0, Half1, Waiters };
  OpKind  : enum { Atomic, Register, StashRead, EvictRead, Fill, Forward };
  MissState : enum { Choose, Evict, Fetch, FillReady, Filling, WaitB };
  LineData  : array[Half] of Value;

  Entry : record
    half      : Half;
    threshold : Value;
  end;

  Op : record
    valid     : boolean;
    kind      : OpKind;
    line      : Line;
    half      : Half;
    threshold : Value;
    replay    : boolean;
    hit       : boolean;
    way       : Way;
    holdsLine : boolean;
    holdsWake : boolean;
    read      : LineData;
    entry     : Entry;
    old       : Value;
    new       : Value;
  end;

  Buffer : record
    valid : boolean;
    way   : Way;
    line  : Line;
    value : Value;
    entry : Entry;
  end;

-- ------------------------------------------------------------ state
var
  -- environment offers, one register each
  gpuIn   : record valid: boolean; line: Line; half: Half; end;
  regIn   : record valid: boolean; line: Line; half: Half; threshold: Value; end;
  lreadIn : record valid: boolean; line: Line; end;
  gpuLeft   : 0..MAX_ATOMICS;
  regLeft   : 0..MAX_REGS;
  lreadLeft : 0..MAX_LREADS;

  -- stages after the arbiter
  stT : Op;
  stD : Op;
  stW : Op;

  -- macros and their write buffers
  tag       : array[Way] of record valid: boolean; line: Line; end;
  data      : array[Half] of array[Way] of Value;
  waiters   : array[Way] of Entry;
  dataBuf   : array[Half] of Buffer;
  waiterBuf : Buffer;
  dirty     : array[Way] of boolean;
  present   : array[Way] of boolean;
  pointer   : Way;

  -- drain bubbles for the next slot
  drainSoon : array[Macro] of boolean;

  -- miss register and replay
  miss : record
    busy      : boolean;
    state     : MissState;
    line      : Line;
    allocate  : boolean;
    victim    : Way;
    victimLine: Line;
    held      : boolean;
    holdsWake : boolean;
    waitB     : boolean;
    fill      : LineData;
  end;
  readPending : boolean;
  replay      : Op;

  -- output queues
  wakeQueue : array[0..WAKEQ_DEPTH-1] of record line: Line; half: Half; end;
  wakeCount : 0..WAKEQ_DEPTH;
  lineQueue : array[0..LINEQ_DEPTH-1] of record evict: boolean; line: Line; data: LineData; end;
  lineCount : 0..LINEQ_DEPTH;

  -- memory
  memory      : array[Line] of LineData;
  writeBuffer : record valid: boolean; line: Line; data: LineData; end;

  -- reference values and the single core
  latest     : array[Line] of LineData;
  registered : boolean;
  regLine    : Line;
  regHalf    : Half;
  regThreshold : Value;
  accesses   : array[Macro] of 0..3;

-- ------------------------------------------------------------ helpers
function halfMacro(h: Half): Macro;
begin
  return h = 0 ? Half0 : Half1;
end;

function mayMiss(k: OpKind): boolean;
begin
  return k = Atomic | k = Register | k = StashRead;
end;

-- macros an operation reads in tag compare
function reads(o: Op; m: Macro): boolean;
begin
  switch o.kind
  case Atomic:    return m = halfMacro(o.half) | m = Waiters;
  case Register:  return m = halfMacro(o.half) | m = Waiters;
  case StashRead: return m != Waiters;
  case EvictRead: return true;
  case Fill:      return m != Waiters;
  case Forward:   return false;
  endswitch;
  return false;
end;

-- macros an operation writes through a write buffer
function buffers(o: Op; m: Macro): boolean;
begin
  switch o.kind
  case Atomic:   return m = halfMacro(o.half);
  case Register: return m = Waiters;
  else           return false;
  endswitch;
end;

function lookup(l: Line): boolean;
begin
  return exists w: Way do tag[w].valid & tag[w].line = l endexists;
end;

function wayOf(l: Line): Way;
begin
  for w: Way do
    if tag[w].valid & tag[w].line = l then return w; endif;
  endfor;
  return 0;
end;

function blocked(l: Line): boolean;
begin
  return miss.busy & (miss.line = l | (miss.held & miss.victimLine = l));
end;

function wakeReserved(): 0..4;
var n: 0..4;
begin
  n := wakeCount;
  if stT.valid & stT.holdsWake then n := n + 1; endif;
  if stD.valid & stD.holdsWake then n := n + 1; endif;
  if stW.valid & stW.holdsWake then n := n + 1; endif;
  if miss.busy & miss.holdsWake then n := n + 1; endif;
  return n;
end;

function lineReserved(): 0..5;
var n: 0..5;
begin
  n := lineCount;
  if stT.valid & stT.holdsLine then n := n + 1; endif;
  if stD.valid & stD.holdsLine then n := n + 1; endif;
  if stW.valid & stW.holdsLine then n := n + 1; endif;
  if miss.busy & !miss.allocate then n := n + 1; endif;
  return n;
end;

-- line address of the youngest pending write for a macro, if any
function pendingWrite(m: Macro; var l: Line): boolean;
begin
  if stT.valid & buffers(stT, m) then l := stT.line; return true; endif;
  if stD.valid & buffers(stD, m) then l := stD.line; return true; endif;
  if stW.valid & buffers(stW, m) then l := stW.line; return true; endif;
  if m = Waiters then
    if waiterBuf.valid then l := waiterBuf.line; return true; endif;
  else
    if dataBuf[m = Half0 ? 0 : 1].valid then l := dataBuf[m = Half0 ? 0 : 1].line; return true; endif;
  endif;
  return false;
end;

function excludedWay(v: Way; d: Op; w: Op): boolean;
begin
  return !BUG_NO_VICTIM_EXCLUSION
       & ((d.valid & mayMiss(d.kind) & d.way = v) | (w.valid & mayMiss(w.kind) & w.way = v));
end;

function fitsBubbles(o: Op): boolean;
begin
  return forall m: Macro do !(drainSoon[m] & reads(o, m)) endforall;
end;

function inFlight(): boolean;
begin
  return stT.valid | stD.valid | stW.valid;
end;

function quiet(): boolean;
begin
  return !gpuIn.valid & !regIn.valid & !lreadIn.valid & !inFlight()
       & !dataBuf[0].valid & !dataBuf[1].valid & !waiterBuf.valid
       & !miss.busy & !replay.valid & wakeCount = 0 & lineCount = 0
       & !writeBuffer.valid
       & (forall m: Macro do !drainSoon[m] endforall);
end;

-- value of one half as seen in the data stage
function forwardHalf(h: Half; w: Way; captured: Value): Value;
begin
  if stW.valid & stW.kind = Atomic & stW.hit & stW.way = w & stW.half = h then
    return stW.new;
  endif;
  if dataBuf[h].valid & dataBuf[h].way = w then return dataBuf[h].value; endif;
  return captured;
end;

function stores(o: Op): boolean;
begin
  return o.valid & o.kind = Register & o.hit & o.old != o.threshold;
end;

function forwardEntry(w: Way; captured: Entry): Entry;
var e: Entry;
begin
  if stores(stW) & stW.way = w then
    e.half := stW.half;
    e.threshold := stW.threshold;
    return e;
  endif;
  if waiterBuf.valid & waiterBuf.way = w then return waiterBuf.entry; endif;
  return captured;
end;

function idleOp(): Op;
var o: Op;
begin
  undefine o;
  o.valid := false;
  return o;
end;

-- ------------------------------------------------------------ arbiter
function pick(var o: Op): boolean;
begin
  undefine o;
  o.valid := true;
  o.replay := false;
  o.holdsLine := false;
  o.holdsWake := false;

  -- fill write or no-allocate fill forward
  if miss.busy & miss.state = FillReady then
    o.line := miss.line;
    o.read := miss.fill;
    if miss.allocate then
      o.kind := Fill;
      o.way := miss.victim;
      if fitsBubbles(o) then return true; endif;
    else
      o.kind := Forward;
      o.holdsLine := true;
      return true;
    endif;
  endif;

  -- eviction read of the victim
  undefine o.read;
  undefine o.way;
  if miss.busy & miss.state = Evict
     & (!dirty[miss.victim] | lineReserved() < LINEQ_DEPTH) then
    o.kind := EvictRead;
    o.line := miss.victimLine;
    o.way := miss.victim;
    o.holdsLine := dirty[miss.victim];
    o.holdsWake := present[miss.victim];
    if fitsBubbles(o) then return true; endif;
  endif;
  undefine o.way;
  o.holdsLine := false;
  o.holdsWake := false;

  -- stash line read
  if lreadIn.valid & !miss.busy & lineReserved() < LINEQ_DEPTH then
    o.kind := StashRead;
    o.line := lreadIn.line;
    o.holdsLine := true;
    if fitsBubbles(o) then return true; endif;
  endif;
  o.holdsLine := false;

  -- replay of the miss
  if replay.valid & !miss.busy & wakeReserved() < WAKEQ_DEPTH then
    o := replay;
    o.holdsLine := false;
    o.holdsWake := true;
    if fitsBubbles(o) then return true; endif;
    return false;
  endif;

  -- GPU atomic
  if gpuIn.valid & !replay.valid & !miss.busy & wakeReserved() < WAKEQ_DEPTH then
    o.kind := Atomic;
    o.line := gpuIn.line;
    o.half := gpuIn.half;
    o.holdsWake := true;
    if fitsBubbles(o) then return true; endif;
  endif;
  undefine o.half;

  -- wait registration
  if regIn.valid & !replay.valid & !miss.busy & wakeReserved() < WAKEQ_DEPTH then
    o.kind := Register;
    o.line := regIn.line;
    o.half := regIn.half;
    o.threshold := regIn.threshold;
    o.holdsWake := true;
    if fitsBubbles(o) then return true; endif;
  endif;
  return false;
end;

-- ------------------------------------------------------------ cycle
procedure pushWake(l: Line; h: Half);
begin
  if wakeCount = WAKEQ_DEPTH then error "wake dropped: wake queue full"; endif;
  wakeQueue[wakeCount].line := l;
  wakeQueue[wakeCount].half := h;
  wakeCount := wakeCount + 1;
end;

procedure pushLine(evict: boolean; l: Line; d: LineData);
begin
  if lineCount = LINEQ_DEPTH then error "line dropped: line queue full"; endif;
  lineQueue[lineCount].evict := evict;
  lineQueue[lineCount].line := l;
  lineQueue[lineCount].data := d;
  lineCount := lineCount + 1;
end;

procedure touch(m: Macro);
begin
  accesses[m] := accesses[m] + 1;
end;

procedure freeMiss();
begin
  undefine miss;
  miss.busy := false;
end;

procedure cycle(readReturns: boolean; writeReturns: boolean; lineGrant: boolean; wakeTaken: boolean);
var
  admitted : boolean;
  next     : Op;
  t        : Op;
  d        : Op;
  w        : Op;
  cancel   : boolean;
  hold     : array[Macro] of boolean;
  l        : Line;
  loader   : Op;
  found    : boolean;
  victim   : Way;
begin
  for m: Macro do accesses[m] := 0; endfor;
  admitted := pick(next);
  t := stT;
  d := stD;
  w := stW;
  cancel := false;

  -- outputs leaving the bank
  if wakeTaken & wakeCount > 0 then
    if registered & wakeQueue[0].line = regLine then registered := false; endif;
    for i: 0..WAKEQ_DEPTH-1 do if i < WAKEQ_DEPTH-1 then wakeQueue[i] := wakeQueue[i+1]; endif; endfor;
    undefine wakeQueue[WAKEQ_DEPTH-1];
    wakeCount := wakeCount - 1;
  endif;
  if lineGrant & lineCount > 0 then
    if lineQueue[0].evict then
      if writeBuffer.valid then error "eviction with the memory write buffer taken"; endif;
      writeBuffer.valid := true;
      writeBuffer.line := lineQueue[0].line;
      writeBuffer.data := lineQueue[0].data;
    endif;
    for i: 0..LINEQ_DEPTH-1 do if i < LINEQ_DEPTH-1 then lineQueue[i] := lineQueue[i+1]; endif; endfor;
    undefine lineQueue[LINEQ_DEPTH-1];
    lineCount := lineCount - 1;
  endif;

  -- data stage: macro out, forwarding, ALU
  if d.valid then
    switch d.kind
    case Atomic:
      d.old := forwardHalf(d.half, d.way, d.read[d.half]);
      d.new := (d.old + 1) % 4;
      d.entry := forwardEntry(d.way, d.entry);
      undefine d.read;
    case Register:
      d.old := forwardHalf(d.half, d.way, d.read[d.half]);
      undefine d.read;
      undefine d.entry;
    case StashRead:
      for h: Half do d.read[h] := forwardHalf(h, d.way, d.read[h]); endfor;
    case EvictRead:
      for h: Half do d.read[h] := forwardHalf(h, d.way, d.read[h]); endfor;
      d.entry := forwardEntry(d.way, d.entry);
    endswitch;
  endif;

  -- tag compare and macro reads
  if t.valid then
    for m: Macro do if reads(t, m) then touch(m); endif; endfor;
    if mayMiss(t.kind) then
      t.hit := lookup(t.line);
      if t.hit then
        t.way := wayOf(t.line);
        if t.kind = StashRead then
          for h: Half do t.read[h] := data[h][t.way]; endfor;
        else
          t.read[t.half] := data[t.half][t.way];
          t.entry := waiters[t.way];
        endif;
      else
        if t.replay then error "replay missed"; endif;
        if miss.busy then error "second miss while the miss register is taken"; endif;
        -- The operation admitted in this cycle is cancelled and stays at the
        -- head of its queue, because it would miss behind a taken register.
        cancel := !BUG_NO_CANCEL;
        undefine miss;
        miss.busy := true;
        miss.line := t.line;
        miss.allocate := t.kind != StashRead;
        miss.holdsWake := t.holdsWake;
        miss.held := false;
        miss.waitB := false;
        if miss.allocate then
          miss.state := Choose;
          replay := t;
          replay.replay := true;
          undefine replay.hit;
          undefine replay.read;
          undefine replay.holdsLine;
          undefine replay.holdsWake;
        else
          miss.state := Fetch;
          readPending := true;
        endif;
        t := idleOp();
      endif;
    elsif t.kind = EvictRead then
      for h: Half do t.read[h] := data[h][t.way]; endfor;
      t.entry := waiters[t.way];
    elsif t.kind = Fill then
      for h: Half do
        data[h][t.way] := t.read[h];
        if dataBuf[h].valid & dataBuf[h].way = t.way then
          undefine dataBuf[h];
          dataBuf[h].valid := false;
        endif;
      endfor;
      if waiterBuf.valid & waiterBuf.way = t.way then
        undefine waiterBuf;
        waiterBuf.valid := false;
      endif;
      dirty[t.way] := false;
      if present[t.way] then error "fill over a way with waiters"; endif;
      miss.held := false;
      undefine miss.victimLine;
      if miss.waitB then
        miss.state := WaitB;
      else
        freeMiss();
      endif;
    endif;
  endif;

  -- victim choice, skipping ways that operations past tag compare still update
  if miss.busy & miss.state = Choose then
    found := false;
    for pass: 0..2 do
      for k: 0..WAYS-1 do
        if !found & !excludedWay((pointer + k) % WAYS, d, w)
           & (pass = 2
              | (pass = 0 & !tag[(pointer + k) % WAYS].valid)
              | (pass = 1 & !present[(pointer + k) % WAYS])) then
          found := true;
          victim := (pointer + k) % WAYS;
        endif;
      endfor;
    endfor;
    if found then
      miss.victim := victim;
      if tag[victim].valid then
        miss.held := true;
        miss.victimLine := tag[victim].line;
      endif;
      if tag[victim].valid & (dirty[victim] | present[victim]) then
        miss.state := Evict;
      else
        miss.holdsWake := false;
        miss.state := Fetch;
        readPending := true;
      endif;
    endif;
  endif;

  -- write-back
  if w.valid then
    switch w.kind
    case Atomic:
      assert w.old = latest[w.line][w.half] "atomic read an old value";
      latest[w.line][w.half] := w.new;
      dirty[w.way] := true;
      if present[w.way] & w.entry.half = w.half & w.entry.threshold = w.new then
        pushWake(w.line, w.half);
        present[w.way] := false;
      endif;
    case Register:
      assert w.old = latest[w.line][w.half] "registration read an old value";
      if w.old != w.threshold then
        if registered then error "core registered twice"; endif;
        if present[w.way] then error "registration over a stored entry"; endif;
        registered := true;
        regLine := w.line;
        regHalf := w.half;
        regThreshold := w.threshold;
        present[w.way] := true;
      endif;
    case StashRead:
      assert w.read = latest[w.line] "stash read an old line";
      pushLine(false, w.line, w.read);
    case EvictRead:
      assert w.read = latest[w.line] "eviction read an old line";
      if w.holdsLine then pushLine(true, w.line, w.read); endif;
      if w.holdsWake then pushWake(w.line, w.entry.half); endif;
    case Forward:
      assert w.read = latest[w.line] "stash read an old line from memory";
      pushLine(false, w.line, w.read);
    case Fill:
    endswitch;
  endif;

  -- write buffers drain in a cycle without a read, then take the new write
  if BUG_LATE_BUFFER_LOAD then loader := w; else loader := d; endif;
  for h: Half do
    if dataBuf[h].valid & accesses[halfMacro(h)] = 0 then
      data[h][dataBuf[h].way] := dataBuf[h].value;
      touch(halfMacro(h));
      undefine dataBuf[h];
      dataBuf[h].valid := false;
    endif;
    if loader.valid & loader.kind = Atomic & loader.half = h then
      if dataBuf[h].valid & dataBuf[h].way != loader.way then
        error "write buffer overwritten before it drained";
      endif;
      dataBuf[h].valid := true;
      dataBuf[h].way := loader.way;
      dataBuf[h].line := loader.line;
      dataBuf[h].value := loader.new;
    endif;
  endfor;
  if waiterBuf.valid & accesses[Waiters] = 0 then
    waiters[waiterBuf.way] := waiterBuf.entry;
    touch(Waiters);
    undefine waiterBuf;
    waiterBuf.valid := false;
  endif;
  if stores(loader) then
    if waiterBuf.valid & waiterBuf.way != loader.way then
      error "waiter buffer overwritten before it drained";
    endif;
    waiterBuf.valid := true;
    waiterBuf.way := loader.way;
    waiterBuf.line := loader.line;
    waiterBuf.entry.half := loader.half;
    waiterBuf.entry.threshold := loader.threshold;
  endif;
  for m: Macro do
    assert accesses[m] <= 1 "two accesses to one macro in a cycle";
  endfor;

  -- admission, tag macro access and drain bubbles
  for m: Macro do hold[m] := false; endfor;
  if admitted & cancel then admitted := false; endif;
  if admitted then
    for m: Macro do
      if buffers(next, m) & pendingWrite(m, l) then
        if l != next.line then hold[m] := true; endif;
      endif;
    endfor;
    switch next.kind
    case Atomic:
      if !next.replay then
        gpuIn.valid := false;
        undefine gpuIn.line;
        undefine gpuIn.half;
      endif;
    case Register:
      if !next.replay then
        regIn.valid := false;
        undefine regIn.line;
        undefine regIn.half;
        undefine regIn.threshold;
      endif;
    case StashRead:
      lreadIn.valid := false;
      undefine lreadIn.line;
    -- The write-back is noted at admission, because the fill can reach tag
    -- compare in the cycle that this read is in write-back.
    case EvictRead:
      miss.state := Fetch;
      miss.holdsWake := false;
      miss.waitB := next.holdsLine;
      present[next.way] := false;
      readPending := true;
    case Fill:
      miss.state := Filling;
      pointer := (next.way + 1) % WAYS;
      tag[next.way].valid := true;
      tag[next.way].line := next.line;
    case Forward:
      freeMiss();
    endswitch;
    if next.replay then
      undefine replay;
      replay.valid := false;
    endif;
  endif;
  for m: Macro do
    drainSoon[m] := !BUG_NO_DRAIN & hold[m];
  endfor;

  -- stages advance
  stW := d;
  stD := t;
  if admitted then stT := next; else stT := idleOp(); endif;

  -- memory
  if writeReturns & writeBuffer.valid then
    memory[writeBuffer.line] := writeBuffer.data;
    undefine writeBuffer;
    writeBuffer.valid := false;
    if !(miss.busy & miss.waitB) then error "write response without an eviction"; endif;
    miss.waitB := false;
    if miss.state = WaitB then freeMiss(); endif;
  endif;
  if readReturns & readPending & miss.busy & miss.state = Fetch then
    miss.fill := memory[miss.line];
    miss.state := FillReady;
    readPending := false;
  endif;
end;

-- ------------------------------------------------------------ clock
ruleset readReturns: boolean; writeReturns: boolean; lineGrant: boolean; wakeTaken: boolean do
  rule "clock"
    !quiet()
    & (readReturns -> (readPending & miss.busy & miss.state = Fetch))
    & (writeReturns -> writeBuffer.valid)
    & (lineGrant -> lineCount > 0)
    & (wakeTaken -> wakeCount > 0)
  ==>
  begin
    cycle(readReturns, writeReturns, lineGrant, wakeTaken);
  endrule;
endruleset;

-- ------------------------------------------------------------ environment
ruleset l: Line; h: Half do
  rule "gpu offers atomic"
    !gpuIn.valid & gpuLeft > 0
  ==>
  begin
    gpuIn.valid := true;
    gpuIn.line := l;
    gpuIn.half := h;
    gpuLeft := gpuLeft - 1;
  endrule;
endruleset;

ruleset l: Line; h: Half; v: Value do
  rule "core offers registration"
    !regIn.valid & regLeft > 0 & !registered
    & !(stT.valid & stT.kind = Register) & !(stD.valid & stD.kind = Register)
    & !(stW.valid & stW.kind = Register) & !replay.valid
  ==>
  begin
    regIn.valid := true;
    regIn.line := l;
    regIn.half := h;
    regIn.threshold := v;
    regLeft := regLeft - 1;
  endrule;
endruleset;

ruleset l: Line do
  rule "coalescer offers line read"
    !lreadIn.valid & lreadLeft > 0
  ==>
  begin
    lreadIn.valid := true;
    lreadIn.line := l;
    lreadLeft := lreadLeft - 1;
  endrule;
endruleset;

rule "quiescent"
  quiet() & gpuLeft = 0 & lreadLeft = 0 & (regLeft = 0 | registered)
==>
begin
end;

-- ------------------------------------------------------------ start
startstate
begin
  undefine gpuIn;
  gpuIn.valid := false;
  undefine regIn;
  regIn.valid := false;
  undefine lreadIn;
  lreadIn.valid := false;
  gpuLeft := MAX_ATOMICS;
  regLeft := MAX_REGS;
  lreadLeft := MAX_LREADS;

  stT := idleOp();
  stD := idleOp();
  stW := idleOp();

  for w: Way do
    undefine tag[w];
    tag[w].valid := false;
    waiters[w].half := 0;
    waiters[w].threshold := 0;
    dirty[w] := false;
    present[w] := false;
    for h: Half do data[h][w] := 0; endfor;
  endfor;
  pointer := 0;
  for h: Half do
    undefine dataBuf[h];
    dataBuf[h].valid := false;
  endfor;
  undefine waiterBuf;
  waiterBuf.valid := false;
  for m: Macro do
    drainSoon[m] := false;
    accesses[m] := 0;
  endfor;

  freeMiss();
  readPending := false;
  replay := idleOp();

  undefine wakeQueue;
  wakeCount := 0;
  undefine lineQueue;
  lineCount := 0;

  for l: Line do
    for h: Half do
      memory[l][h] := 0;
      latest[l][h] := 0;
    endfor;
  endfor;
  undefine writeBuffer;
  writeBuffer.valid := false;

  registered := false;
  undefine regLine;
  undefine regHalf;
  undefine regThreshold;
end;

-- ------------------------------------------------------------ invariants
function carriesWake(o: Op): boolean;
begin
  return o.valid & o.kind = EvictRead & o.holdsWake & o.line = regLine;
end;

function wakePending(): boolean;
begin
  return (exists i: 0..WAKEQ_DEPTH-1 do i < wakeCount & wakeQueue[i].line = regLine endexists)
       | carriesWake(stT) | carriesWake(stD) | carriesWake(stW);
end;

function entryMatches(w: Way): boolean;
var e: Entry;
begin
  if waiterBuf.valid & waiterBuf.way = w then e := waiterBuf.entry; else e := waiters[w]; endif;
  return e.half = regHalf & e.threshold = regThreshold;
end;

-- The buffer takes a result one stage before write-back commits it.
function expected(h: Half; w: Way): Value;
begin
  if !BUG_LATE_BUFFER_LOAD & stW.valid & stW.kind = Atomic & stW.way = w & stW.half = h then
    return stW.new;
  endif;
  return latest[tag[w].line][h];
end;

function valueOf(h: Half; w: Way): Value;
begin
  if dataBuf[h].valid & dataBuf[h].way = w then return dataBuf[h].value; endif;
  return data[h][w];
end;

invariant "no lost wake"
  registered & latest[regLine][regHalf] = regThreshold -> wakePending();

invariant "registration kept"
  registered ->
    (wakePending()
     | (exists w: Way do
          tag[w].valid & tag[w].line = regLine & present[w] & entryMatches(w)
        endexists));

invariant "no lost update in the cache"
  forall w: Way do
    (tag[w].valid & !(stT.valid & stT.kind = Fill & stT.way = w))
    -> (forall h: Half do valueOf(h, w) = expected(h, w) endforall)
  endforall;

function evicting(o: Op; l: Line): boolean;
begin
  return o.valid & o.kind = EvictRead & o.holdsLine & o.line = l;
end;

invariant "no lost update in memory"
  forall l: Line do
    (!lookup(l)
     & !evicting(stT, l) & !evicting(stD, l) & !evicting(stW, l)
     & !(exists i: 0..LINEQ_DEPTH-1 do i < lineCount & lineQueue[i].evict & lineQueue[i].line = l endexists)
     & !(writeBuffer.valid & writeBuffer.line = l))
    -> memory[l] = latest[l]
  endforall;

liveness "bank drains"
  quiet();
