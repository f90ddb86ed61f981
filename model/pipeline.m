-- ----------------------------------------------------------------------------
-- pipeline.m  Cycle model of one bank pipeline and its tables
-- ----------------------------------------------------------------------------

-- ------------------------------------------------------------ sizes
const
  WAYS         : 2;
  MAX_ATOMICS  : 3;
  MAX_REGS     : 1;
  MAX_LREADS   : 1;
  WAKEQ_DEPTH  : 3;
  LINEQ_DEPTH  : 2;

-- ------------------------------------------------------------ broken variants
  BUG_NO_DRAIN            : false;
  BUG_LATE_BUFFER_LOAD    : false;
  BUG_NO_VICTIM_EXCLUSION : false;
  BUG_NO_CANCEL           : false;
  BUG_CHOICE_WAITS        : false;
  BUG_UNDRAINED_FILL      : false;

-- ------------------------------------------------------------ types
type
  Line    : scalarset(3);
  Way     : 0..WAYS-1;
  Half    : 0..1;
  Value   : 0..3;
  Macro   : enum { Half0, Half1, Waiters };
  OpKind  : enum { Atomic, Register, StashRead, EvictRead, Fill, Forward };
  MissState : enum { Choosing, Evicting, Filling, Replaying, Forwarding, Forwarded };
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

  -- held marks the fill data of a forward, which neither drains nor is read
  -- by another operation.
  Buffer : record
    valid : boolean;
    held  : boolean;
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

  -- retry registers
  retry      : Op;
  lreadRetry : record valid: boolean; line: Line; end;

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
    busy       : boolean;
    state      : MissState;
    line       : Line;
    loaded     : boolean;
    victim     : Way;
    victimLine : Line;
    spurious   : boolean;
    waitB      : boolean;
    asked      : boolean;
    arrived    : boolean;
  end;
  replay : Op;

  -- victim choice inputs, registered from the cycle before
  excluded   : array[Way] of boolean;
  setPresent : array[Way] of boolean;

  -- places returned one cycle after a failed lookup
  lateWake : boolean;
  lateLine : boolean;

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

function changesLine(k: OpKind): boolean;
begin
  return k = Atomic | k = Register;
end;

-- macros an operation reads in tag compare
function reads(o: Op; m: Macro): boolean;
begin
  switch o.kind
  case Atomic:    return m = halfMacro(o.half) | m = Waiters;
  case Register:  return m = halfMacro(o.half) | m = Waiters;
  case StashRead: return m != Waiters;
  case EvictRead: return m = Waiters ? o.holdsWake : o.holdsLine;
  case Fill:      return false;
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

function holdsWake(o: Op): boolean;
begin
  return o.valid & o.holdsWake;
end;

function holdsLine(o: Op): boolean;
begin
  return o.valid & o.holdsLine;
end;

function wakeReserved(): 0..10;
var n: 0..10;
begin
  n := wakeCount;
  if holdsWake(stT) then n := n + 1; endif;
  if holdsWake(stD) then n := n + 1; endif;
  if holdsWake(stW) then n := n + 1; endif;
  if holdsWake(replay) then n := n + 1; endif;
  if miss.busy & miss.spurious then n := n + 1; endif;
  if lateWake then n := n + 1; endif;
  return n;
end;

function lineReserved(): 0..6;
var n: 0..6;
begin
  n := lineCount;
  if holdsLine(stT) then n := n + 1; endif;
  if holdsLine(stD) then n := n + 1; endif;
  if holdsLine(stW) then n := n + 1; endif;
  if lateLine then n := n + 1; endif;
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
       & !retry.valid & !lreadRetry.valid & !lateWake & !lateLine
       & !dataBuf[0].valid & !dataBuf[1].valid & !waiterBuf.valid
       & !dataBuf[0].held & !dataBuf[1].held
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

-- waiter-present bit of a way in the data stage, a clear by write-back not yet seen
function presentEarly(w: Way): boolean;
begin
  return present[w] | (stores(stW) & stW.way = w);
end;

function idleOp(): Op;
var o: Op;
begin
  undefine o;
  o.valid := false;
  return o;
end;

procedure clearChoice();
begin
  for w: Way do
    excluded[w] := false;
    setPresent[w] := false;
  endfor;
end;

-- ------------------------------------------------------------ arbiter
function pick(var o: Op): boolean;
var
  claim    : boolean;
  wakeRoom : boolean;
begin
  undefine o;
  o.valid := true;
  o.replay := false;
  o.holdsLine := false;
  o.holdsWake := false;

  -- An update leaves one place to a registration in tag compare, which takes
  -- a place in this cycle if it misses.
  claim := !BUG_CHOICE_WAITS & stT.valid & stT.kind = Register & !stT.replay;
  wakeRoom := wakeReserved() + (claim ? 1 : 0) < WAKEQ_DEPTH;

  -- fill write of the tag, or the forward of a fill that allocates nothing;
  -- the fill data is in the write buffers
  if miss.busy & miss.arrived & miss.state = Filling then
    o.kind := Fill;
    o.line := miss.line;
    o.way := miss.victim;
    return true;
  endif;
  if miss.busy & miss.arrived & miss.state = Forwarding & lineReserved() < LINEQ_DEPTH then
    o.kind := Forward;
    o.line := miss.line;
    o.holdsLine := true;
    return true;
  endif;
  undefine o.way;
  o.holdsLine := false;

  -- eviction read of the victim
  if miss.busy & miss.state = Evicting
     & (!dirty[miss.victim] | lineReserved() < LINEQ_DEPTH) then
    o.kind := EvictRead;
    o.line := miss.victimLine;
    o.way := miss.victim;
    o.holdsLine := dirty[miss.victim];
    o.holdsWake := miss.spurious;
    if fitsBubbles(o) then return true; endif;
  endif;
  undefine o.line;
  undefine o.way;
  o.holdsLine := false;
  o.holdsWake := false;

  -- stash line read, from its retry register first, one at a time under a miss
  if lineReserved() < LINEQ_DEPTH
     & (lreadRetry.valid
        ? !miss.busy
        : lreadIn.valid & (!miss.busy | !(stT.valid & stT.kind = StashRead))) then
    o.kind := StashRead;
    o.line := lreadRetry.valid ? lreadRetry.line : lreadIn.line;
    o.holdsLine := true;
    if fitsBubbles(o) then return true; endif;
  endif;
  undefine o.line;
  o.holdsLine := false;

  -- replay of the miss, with the miss's wake place unless a spurious wake took it
  if miss.busy & miss.state = Replaying & !miss.waitB then
    o := replay;
    if fitsBubbles(o) then return true; endif;
    return false;
  endif;

  -- retry register, ahead of both input queues
  if retry.valid then
    if !miss.busy & (retry.kind != Atomic | wakeRoom) then
      o := retry;
      o.holdsWake := retry.kind = Atomic;
      if fitsBubbles(o) then return true; endif;
    endif;
    return false;
  endif;

  -- GPU atomic
  if gpuIn.valid & !miss.busy & wakeRoom then
    o.kind := Atomic;
    o.line := gpuIn.line;
    o.half := gpuIn.half;
    o.holdsWake := true;
    if fitsBubbles(o) then return true; endif;
  endif;
  undefine o.line;
  undefine o.half;
  o.holdsWake := false;

  -- wait registration, held behind a registration in tag compare that fails
  -- if it misses, because no wake place is free
  if regIn.valid & !miss.busy & !(claim & wakeReserved() >= WAKEQ_DEPTH) then
    o.kind := Register;
    o.line := regIn.line;
    o.half := regIn.half;
    o.threshold := regIn.threshold;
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

function carriesVictimWake(o: Op; v: Way): boolean;
begin
  return o.valid & o.kind = EvictRead & o.holdsWake & o.way = v;
end;

-- An operation other than an atomic that passes the write-back stage, where
-- the fill data also passes on its way to the write buffers.
function usesWriteBack(o: Op): boolean;
begin
  return o.valid & (o.kind = Register | o.kind = EvictRead);
end;

procedure cycle(readReturns: boolean; writeReturns: boolean; lineGrant: boolean; wakeTaken: boolean);
var
  admitted  : boolean;
  next      : Op;
  t         : Op;
  d         : Op;
  w         : Op;
  hold      : array[Macro] of boolean;
  l         : Line;
  loader    : Op;
  found     : boolean;
  spurious  : boolean;
  victim    : Way;
  conflict  : boolean;
  failed    : boolean;
  tMatches  : boolean;
  tWay      : Way;
  wasChoose : boolean;
  snapshot  : array[Way] of boolean;
  failWake  : boolean;
  failLine  : boolean;
  placeFree : boolean;
  noPlace   : boolean;
begin
  for m: Macro do accesses[m] := 0; endfor;
  for v: Way do snapshot[v] := present[v]; endfor;
  wasChoose := miss.busy & miss.state = Choosing;
  failWake := false;
  failLine := false;
  tMatches := false;
  tWay := 0;

  -- A wake that finds the queue empty leaves at the edge that decides it, so
  -- the wake is taken ahead of the arbiter's count.
  if wakeTaken & wakeCount > 0 then
    if registered & wakeQueue[0].line = regLine then registered := false; endif;
    for i: 0..WAKEQ_DEPTH-1 do if i < WAKEQ_DEPTH-1 then wakeQueue[i] := wakeQueue[i+1]; endif; endfor;
    undefine wakeQueue[WAKEQ_DEPTH-1];
    wakeCount := wakeCount - 1;
  endif;

  placeFree := wakeReserved() < WAKEQ_DEPTH;
  admitted := pick(next);
  t := stT;
  d := stD;
  w := stW;

  -- line bus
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

  -- data stage: macro out, forwarding, ALU, early return of wake places
  if d.valid then
    switch d.kind
    case Atomic:
      d.old := forwardHalf(d.half, d.way, d.read[d.half]);
      d.new := (d.old + 1) % 4;
      d.entry := forwardEntry(d.way, d.entry);
      undefine d.read;
      if d.holdsWake & !presentEarly(d.way) then d.holdsWake := false; endif;
    case Register:
      d.old := forwardHalf(d.half, d.way, d.read[d.half]);
      undefine d.read;
      undefine d.entry;
      if d.holdsWake & !presentEarly(d.way) then d.holdsWake := false; endif;
    case StashRead:
      for h: Half do d.read[h] := forwardHalf(h, d.way, d.read[h]); endfor;
    case Forward:
      for h: Half do
        if !dataBuf[h].held then error "forward without its fill data"; endif;
        d.read[h] := dataBuf[h].value;
        undefine dataBuf[h];
        dataBuf[h].valid := false;
        dataBuf[h].held := false;
      endfor;
    case EvictRead:
      if d.holdsLine then
        for h: Half do d.read[h] := forwardHalf(h, d.way, d.read[h]); endfor;
      endif;
      if d.holdsWake then
        d.entry := forwardEntry(d.way, d.entry);
        if !presentEarly(d.way) then
          d.holdsWake := false;
          undefine d.entry;
        endif;
      endif;
    endswitch;
  endif;

  -- tag compare and macro reads
  if t.valid then
    for m: Macro do if reads(t, m) then touch(m); endif; endfor;
    if mayMiss(t.kind) then
      t.hit := lookup(t.line);
      if t.hit then
        t.way := wayOf(t.line);
        tWay := t.way;
      endif;
      tMatches := t.hit & changesLine(t.kind);

      -- A lookup that meets the miss fails and waits in its retry register.
      conflict := miss.busy
                & (miss.state = Choosing
                   | ((miss.state = Evicting | miss.state = Filling) & t.hit & t.way = miss.victim));
      -- A miss that may choose a victim holds a wake place from here: an
      -- update its own, a registration a free one. GPU reads are not
      -- modelled, and take a place as a registration does.
      noPlace := !BUG_CHOICE_WAITS & !t.hit & t.kind = Register & !t.holdsWake & !placeFree;
      failed := (!BUG_NO_CANCEL & (conflict | (!t.hit & miss.busy))) | noPlace;
      if !t.hit & miss.busy & !failed then
        error "second miss while the miss register is taken";
      endif;

      if failed then
        if t.replay then error "replay failed at tag compare"; endif;
        if t.kind = StashRead then
          if lreadRetry.valid then error "line read retry register overwritten"; endif;
          lreadRetry.valid := true;
          lreadRetry.line := t.line;
          failLine := true;
        else
          if retry.valid then error "retry register overwritten"; endif;
          retry := t;
          undefine retry.hit;
          undefine retry.way;
          retry.holdsWake := false;
          failWake := t.holdsWake;
        endif;
        t := idleOp();
      elsif t.hit then
        if t.kind = StashRead then
          for h: Half do t.read[h] := data[h][t.way]; endfor;
        else
          t.read[t.half] := data[t.half][t.way];
          t.entry := waiters[t.way];
        endif;
      else
        if t.replay then error "replay missed"; endif;
        -- The fill request waits until the victim has been read and the
        -- write buffers are empty.
        undefine miss;
        miss.busy := true;
        miss.line := t.line;
        miss.loaded := false;
        miss.spurious := false;
        miss.waitB := false;
        miss.asked := false;
        miss.arrived := false;
        if t.kind = StashRead then
          miss.state := Forwarding;
          failLine := true;
        else
          miss.state := Choosing;
          replay := t;
          replay.replay := true;
          replay.holdsWake := t.holdsWake | !BUG_CHOICE_WAITS;
          undefine replay.hit;
          undefine replay.way;
          undefine replay.read;
          undefine replay.entry;
        endif;
        t := idleOp();
      endif;
    elsif t.kind = EvictRead then
      if t.holdsLine then
        for h: Half do t.read[h] := data[h][t.way]; endfor;
      endif;
      if t.holdsWake then t.entry := waiters[t.way]; endif;
    elsif t.kind = Fill then
      if waiterBuf.valid & waiterBuf.way = t.way then
        undefine waiterBuf;
        waiterBuf.valid := false;
      endif;
      if present[t.way] & !carriesVictimWake(d, t.way) & !carriesVictimWake(w, t.way) then
        error "fill over a way with waiters";
      endif;
      dirty[t.way] := false;
      present[t.way] := false;
    endif;
  endif;

  -- victim choice from the second cycle of the miss
  if miss.busy & miss.state = Choosing & miss.loaded then
    found := false;
    for k: 0..WAYS-1 do
      if !found & !setPresent[(pointer + k) % WAYS] & !excluded[(pointer + k) % WAYS] then
        found := true;
        victim := (pointer + k) % WAYS;
      endif;
    endfor;
    spurious := !found & !excluded[pointer] & (forall v: Way do setPresent[v] endforall);
    if !found then victim := pointer; endif;
    if BUG_CHOICE_WAITS & spurious & wakeReserved() >= WAKEQ_DEPTH then spurious := false; endif;
    if found | spurious then
      miss.victim := victim;
      if tag[victim].valid then
        miss.victimLine := tag[victim].line;
      endif;
      miss.spurious := spurious;

      -- The spurious wake takes the miss's place, so the replay holds none.
      if spurious & !BUG_CHOICE_WAITS then replay.holdsWake := false; endif;
      if dirty[victim] | spurious then
        miss.state := Evicting;
      else
        miss.state := Filling;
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
        if !w.holdsWake then error "wake without a reserved place"; endif;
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
      if w.holdsLine then
        assert w.read = latest[w.line] "eviction read an old line";
        pushLine(true, w.line, w.read);
      endif;
      if w.holdsWake then
        pushWake(w.line, w.entry.half);
        present[w.way] := false;
      endif;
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
      dataBuf[h].held := false;
    endif;
    if loader.valid & loader.kind = Atomic & loader.half = h then
      if dataBuf[h].valid & dataBuf[h].way != loader.way then
        error "write buffer overwritten before it drained";
      endif;
      if dataBuf[h].held then error "write over the fill data of a forward"; endif;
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

  -- victim choice inputs for the next cycle
  if wasChoose & miss.busy & miss.state = Choosing then
    miss.loaded := true;
    for v: Way do
      excluded[v] := !BUG_NO_VICTIM_EXCLUSION
                   & ((tMatches & tWay = v)
                      | (d.valid & changesLine(d.kind) & d.way = v)
                      | (w.valid & (changesLine(w.kind) | w.kind = EvictRead) & w.way = v));
      setPresent[v] := snapshot[v];
    endfor;
  else
    clearChoice();
  endif;

  -- admission, tag macro access and drain bubbles
  for m: Macro do hold[m] := false; endfor;
  if admitted then
    for m: Macro do
      if buffers(next, m) & pendingWrite(m, l) then
        if l != next.line then hold[m] := true; endif;
      endif;
    endfor;
    switch next.kind
    case Atomic:
      if next.replay then
      elsif retry.valid then
        undefine retry;
        retry.valid := false;
      else
        gpuIn.valid := false;
        undefine gpuIn.line;
        undefine gpuIn.half;
      endif;
    case Register:
      if next.replay then
      elsif retry.valid then
        undefine retry;
        retry.valid := false;
      else
        regIn.valid := false;
        undefine regIn.line;
        undefine regIn.half;
        undefine regIn.threshold;
      endif;
    case StashRead:
      if lreadRetry.valid then
        undefine lreadRetry;
        lreadRetry.valid := false;
      else
        lreadIn.valid := false;
        undefine lreadIn.line;
      endif;
    -- The write-back is noted at admission, because the fill can reach tag
    -- compare in the cycle that this read is in write-back.
    case EvictRead:
      miss.state := Filling;
      miss.spurious := false;
      miss.waitB := next.holdsLine;
    case Fill:
      miss.state := Replaying;
      pointer := (next.way + 1) % WAYS;
      tag[next.way].valid := true;
      tag[next.way].line := next.line;
      undefine miss.victim;
      undefine miss.victimLine;
    case Forward:
      miss.state := Forwarded;
    endswitch;
    if next.replay then
      undefine replay;
      replay.valid := false;
      freeMiss();
    endif;
  endif;
  for m: Macro do
    drainSoon[m] := !BUG_NO_DRAIN & hold[m];
  endfor;

  -- The forward frees the miss register from the data stage.
  if d.valid & d.kind = Forward then freeMiss(); endif;
  lateWake := failWake;
  lateLine := failLine;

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
  endif;
  -- Both beats land in the write buffers: a fill's as pending writes of the
  -- victim's way, a forward's held for its line.
  if readReturns & miss.busy & miss.asked & !miss.arrived then
    for h: Half do
      if dataBuf[h].valid | dataBuf[h].held then error "fill data over a pending write"; endif;
      if miss.state = Forwarding then
        dataBuf[h].held := true;
      elsif miss.state = Filling then
        dataBuf[h].valid := true;
        dataBuf[h].way := miss.victim;
        dataBuf[h].line := miss.line;
      else
        error "fill data before the victim was read";
      endif;
      dataBuf[h].value := memory[miss.line][h];
    endfor;
    miss.arrived := true;
  endif;

  -- The request leaves once no write to a data half is pending and no
  -- atomic, registration or eviction read is past the arbiter, judged from
  -- the registers of the next cycle as the bank does. None is admitted again
  -- before the replay, which follows the fill.
  if miss.busy & !miss.asked & (miss.state = Filling | miss.state = Forwarding)
     & (BUG_UNDRAINED_FILL
        | (!dataBuf[0].valid & !dataBuf[1].valid
           & !(stT.valid & stT.kind = Atomic) & !(stD.valid & stD.kind = Atomic)
           & !(stW.valid & stW.kind = Atomic)))
     & !usesWriteBack(stT) & !usesWriteBack(stD) & !usesWriteBack(stW) then
    miss.asked := true;
  endif;
end;

-- ------------------------------------------------------------ clock
ruleset readReturns: boolean; writeReturns: boolean; lineGrant: boolean; wakeTaken: boolean do
  rule "clock"
    !quiet()
    & (readReturns -> (miss.busy & miss.asked & !miss.arrived))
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
    & !(retry.valid & retry.kind = Register)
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

  retry := idleOp();
  undefine lreadRetry;
  lreadRetry.valid := false;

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
    dataBuf[h].held := false;
  endfor;
  undefine waiterBuf;
  waiterBuf.valid := false;
  for m: Macro do
    drainSoon[m] := false;
    accesses[m] := 0;
  endfor;

  freeMiss();
  replay := idleOp();
  clearChoice();
  lateWake := false;
  lateLine := false;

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

-- The victim's way may hold fill data before its tag is written. Lookups
-- that hit the victim fail until then.
invariant "no lost update in the cache"
  forall w: Way do
    (tag[w].valid & !(stT.valid & stT.kind = Fill & stT.way = w)
     & !(miss.busy & miss.state = Filling & miss.asked & miss.victim = w))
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
