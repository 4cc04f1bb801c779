-- Mainsheet-L2C tag pipeline model, one rule per clock cycle

const
  LINES : 2;
  SEGS : 4;
  REQUESTS : 3;
  MSHRS : 1;
  SLOTS : 3;

  -- write responses that the response merge can queue, as many as the write
  -- buffers (24 for 4 banks of 6 in the slice)
  RESPONSES : 2;

  -- buffers 0 to WRITE_SLOTS-1 take writes and read misses, the rest read
  -- misses only
  WRITE_SLOTS : 2;

  -- updates forwarded over the RAM read data at E2
  FORWARD : 2;

  -- corrections, set to 0 by the plan variants of make model
  GROW_RELEASE : 1;
  SET_WAKE : 1;
  HOLD_REPLAY : 1;
  SAME_WAKE : 1;
  WRITE_WAKE : 1;
  CONTEXT_HOLD : 1;
  CONTEXT_OFFER : 1;
  RESPONSE_COUNT : 1;

  -- 1: a write's buffer is freed at the edge after its last message
  -- arrives; 0: at that message's lookup
  EARLY_RELEASE : 1;

  -- 1: a write fills its buffer's context as it enters E1; 0: at its lookup
  CONTEXT_AT_E1 : 1;

  -- 1: the lookup of a write's last message wakes a slot waiter; 0: the
  -- release of its buffer does
  WAKE_AT_LOOKUP : 1;

  -- Slot wakes that the specification requires but that these sizes never
  -- need: with PASS_WAKE at 0 the runs pass with the same state counts.
  PASS_WAKE : 1;

  -- guards of the buffer hand-over at the store step, set to 0 by the plan
  -- variants: a line read waits at the memory queue head for fill_free of
  -- its buffer, a write's pick skips a buffer that was storing in the
  -- previous cycle, and store done goes early only if the array write is
  -- certain
  HEAD_WAIT : 1;
  WRITE_SKIP : 1;
  EARLY_CHECK : 1;

  -- 1: a read ahead of a store in the bank can hold its array write; 0:
  -- never, which keeps the four-request run under five minutes
  ROTATION_HOLD : 1;

type
  Line : 0..LINES-1;
  Req : 0..REQUESTS-1;
  ReqCount : 0..REQUESTS;
  Size : 0..SEGS;
  Version : 0..REQUESTS;
  Slot : 0..SLOTS-1;
  SlotOrNone : 0..SLOTS;
  Mshr : 0..MSHRS-1;

  -- one row of the tag and state RAMs
  Row : record
    valid : array [Line] of boolean;
    dirty : array [Line] of boolean;
    size : array [Line] of Size;
    free : Size;
  end;

  Update : record
    valid : boolean;
    row : Row;
  end;

  SlotKind : enum { Empty, Lookup, BankMessage, Store };
  MsgKind : enum { FillSize, WriteDone, WriteGrow, StoreDone };

  -- Every message names its buffer. A fill size also carries its line and
  -- the messages of a write their owner, the request that the bank worked
  -- for, both kept for the checks only.
  Stage : record
    kind : SlotKind;
    req : Req;
    msg : MsgKind;
    line : Line;
    slot : Slot;
    owner : Req;
    size : Size;
    read : Row;
  end;

  Message : record
    kind : MsgKind;
    line : Line;
    slot : Slot;
    owner : Req;
    size : Size;
    ready : boolean;
  end;

  -- context of a write buffer in the top
  Context : record
    line : Line;
    req : Req;
  end;

  ReqState : enum { Unissued, Input, LineWait, MshrWait, SlotWait, InFlight, BankWait, Done };
  Op : enum { Read, Write };

  Request : record
    state : ReqState;
    op : Op;
    line : Line;
    version : Version;
    woken : boolean;
    slotWoken : boolean;
    slot : Slot;
    mshr : Mshr;
  end;

  -- an operation of the bank or the fabric that will end in a message
  BankKind : enum { BankIdle, BankFill, BankWrite };
  BankOp : record
    kind : BankKind;
    req : Req;
    old : Size;
  end;

  LineLock : record
    locked : boolean;
    owner : Req;
    miss : boolean;
    waiters : array [Req] of Req;
    count : ReqCount;
    need : Size;
    window : boolean;
    windowWoken : boolean;
  end;

  -- A store reads its buffer at its array write. StoreHeld waits in the
  -- write register behind a read that waits for the response port, and
  -- StoreHeldTold does so after its store done and fill_free have gone.
  StoreState : enum { NoStore, StoreQueued, StoreHeld, StoreHeldTold };

var
  ram : Row;
  write1 : Update;
  write2 : Update;
  shadow : Row;
  e1 : Stage;
  e2 : Stage;
  input : ReqCount;
  req : array [Req] of Request;
  issued : ReqCount;
  lock : array [Line] of LineLock;
  mshrs : 0..MSHRS;
  mshrEntry : array [Mshr] of Req;
  fillMshr : array [Slot] of Mshr;
  busy : array [Slot] of boolean;
  storing : array [Slot] of boolean;
  storeRelease : SlotOrNone;
  cleared : SlotOrNone;
  memStoring : array [Slot] of boolean;
  store : array [Slot] of StoreState;
  storeWriter : array [Slot] of Req;
  context : array [Slot] of Context;
  contextBusy : array [Slot] of boolean;
  released : SlotOrNone;
  releasedWrite : boolean;
  taken : SlotOrNone;
  replay : array [Req] of Req;
  replays : ReqCount;
  fifo : array [Req] of Req;
  fifoCount : ReqCount;
  slotWaiter : array [Req] of Req;
  slotWaiters : ReqCount;
  msg : array [0..3] of Message;
  msgs : 0..4;
  responses : 0..RESPONSES;
  bank : array [Line] of BankOp;
  golden : array [Line] of Version;
  cached : array [Line] of Version;
  memory : array [Line] of Version;
  passed : array [Line] of -1..REQUESTS-1;

-- queues

procedure SendFill(a : Line; r : Req; n : Size);
begin
  assert msgs < 4 "message queue overflow";
  msg[msgs].kind := FillSize;
  msg[msgs].line := a;
  msg[msgs].slot := req[r].slot;
  msg[msgs].size := n;
  msg[msgs].ready := true;
  msgs := msgs + 1;
end;

procedure SendWrite(kind : MsgKind; r : Req; n : Size);
begin
  assert msgs < 4 "message queue overflow";
  msg[msgs].kind := kind;
  msg[msgs].slot := req[r].slot;
  msg[msgs].owner := r;
  if kind != StoreDone then
    msg[msgs].size := n;
  endif;
  msg[msgs].ready := kind = WriteGrow | EARLY_RELEASE = 0;
  msgs := msgs + 1;
end;

procedure PopMsg();
begin
  for i := 0 to 2 do
    if i + 1 < msgs then
      msg[i] := msg[i + 1];
    endif;
  end;
  msgs := msgs - 1;
  undefine msg[msgs];
end;

procedure PushFifo(r : Req);
begin
  fifo[fifoCount] := r;
  fifoCount := fifoCount + 1;
end;

procedure PopFifo();
begin
  for i := 0 to REQUESTS - 2 do
    if i + 1 < fifoCount then
      fifo[i] := fifo[i + 1];
    endif;
  end;
  fifoCount := fifoCount - 1;
  undefine fifo[fifoCount];
end;

procedure PushReplay(r : Req);
begin
  replay[replays] := r;
  replays := replays + 1;
end;

procedure PopReplay();
begin
  for i := 0 to REQUESTS - 2 do
    if i + 1 < replays then
      replay[i] := replay[i + 1];
    endif;
  end;
  replays := replays - 1;
  undefine replay[replays];
end;

procedure Append(a : Line; r : Req);
begin
  lock[a].waiters[lock[a].count] := r;
  lock[a].count := lock[a].count + 1;
end;

procedure PushFront(a : Line; r : Req);
begin
  for i := REQUESTS - 1 to 1 by -1 do
    if i <= lock[a].count then
      lock[a].waiters[i] := lock[a].waiters[i - 1];
    endif;
  end;
  lock[a].waiters[0] := r;
  lock[a].count := lock[a].count + 1;
end;

procedure PopFront(a : Line);
begin
  for i := 0 to REQUESTS - 2 do
    if i + 1 < lock[a].count then
      lock[a].waiters[i] := lock[a].waiters[i + 1];
    endif;
  end;
  lock[a].count := lock[a].count - 1;
  undefine lock[a].waiters[lock[a].count];
end;

-- wake events

procedure WakeHead(a : Line);
var r : Req;
begin
  if lock[a].count > 0 & !lock[a].locked then
    r := lock[a].waiters[0];
    if !req[r].woken & (req[r].state = LineWait | SET_WAKE = 1) then
      req[r].woken := true;
      PushReplay(r);
    endif;
  endif;
end;

procedure WakeWindows();
begin
  if SET_WAKE = 1 then
    for a : Line do
      if lock[a].window then
        lock[a].windowWoken := true;
      endif;
    end;
  endif;
end;

procedure Unlock(a : Line);
begin
  lock[a].locked := false;
  undefine lock[a].owner;
  undefine lock[a].miss;
  WakeHead(a);
  WakeWindows();
end;

procedure Finish(r : Req);
begin
  undefine req[r];
  req[r].state := Done;
end;

-- line buffers of the bank

-- A read miss counts a buffer as taken while its context is busy, even
-- though a write can already have taken it.
function OfferBusy(s : Slot) : boolean;
begin
  return busy[s] | (CONTEXT_OFFER = 1 & contextBusy[s]);
end;

function FreeWriteSlots() : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : Slot do
    if s < WRITE_SLOTS & !OfferBusy(s) & !storing[s] then
      n := n + 1;
    endif;
  end;
  return n;
end;

-- Buffer for a read miss: a read-only one that is not busy, else the
-- highest write buffer that is neither busy nor in use by a context. That
-- one is offered at once if it is storing, since no write can take it, and
-- otherwise only while two write buffers stay free. None is SLOTS.
function ReadOffer() : SlotOrNone;
var h : SlotOrNone;
begin
  h := SLOTS;
  for s : Slot do
    if s >= WRITE_SLOTS & !busy[s] then
      h := s;
    endif;
  end;
  if h != SLOTS then
    return h;
  endif;
  for s : Slot do
    if s < WRITE_SLOTS & !OfferBusy(s) then
      h := s;
    endif;
  end;
  if h = SLOTS | storing[h] | FreeWriteSlots() >= 2 then
    return h;
  endif;
  return SLOTS;
end;

-- a read miss holds the buffer, from its take at E2 to its store done
function FillIn(s : Slot) : boolean;
begin
  if storing[s] | storeRelease = s then
    return true;
  endif;
  for r : Req do
    if req[r].state != Unissued & req[r].state != Done & !isundefined(req[r].slot) then
      if req[r].op = Read & req[r].slot = s then
        return true;
      endif;
    endif;
  end;
  return false;
end;

-- A write takes the lowest write buffer that is free after this edge,
-- where a read miss at E2 may have taken another (taken). A buffer whose
-- storing bit was cleared at this edge counts as held, because its offer to
-- read misses was made a cycle earlier.
function WriteOpen(s : Slot) : boolean;
begin
  return s < WRITE_SLOTS & (!busy[s] | s = taken) & !storing[s]
         & (WRITE_SKIP = 0 | s != cleared);
end;

-- req_ready counts a free buffer from the registers, where a storing bit
-- cleared at this edge is still set.
function WriteReady() : boolean;
begin
  return exists s : Slot do
    s < WRITE_SLOTS & (!busy[s] | s = taken) & !storing[s] & s != cleared
  end;
end;

function WriteIn(s : Slot) : boolean;
begin
  for r : Req do
    if req[r].state != Unissued & req[r].state != Done & !isundefined(req[r].slot) then
      if req[r].op = Write & req[r].slot = s then
        return true;
      endif;
    endif;
  end;
  return false;
end;

-- a write whose buffer's context still belongs to the write before it
function Held(r : Req) : boolean;
begin
  return CONTEXT_HOLD = 1 & req[r].op = Write & contextBusy[req[r].slot];
end;

procedure DropSlotWaiter(r : Req);
var k : ReqCount;
begin
  k := 0;
  for i := 0 to REQUESTS - 1 do
    if i < slotWaiters & slotWaiter[i] != r then
      slotWaiter[k] := slotWaiter[i];
      k := k + 1;
    endif;
  end;
  for i := 0 to REQUESTS - 1 do
    if i >= k then
      undefine slotWaiter[i];
    endif;
  end;
  slotWaiters := k;
end;

procedure WakeSlotWaiter(r : Req);
begin
  DropSlotWaiter(r);
  req[r].woken := true;
  req[r].slotWoken := true;
  PushReplay(r);
end;

-- a release wakes the oldest slot waiter other than skip
procedure WakeOldest(skip : ReqCount);
var x : ReqCount;
begin
  x := REQUESTS;
  for i := REQUESTS - 1 to 0 by -1 do
    if i < slotWaiters & slotWaiter[i] != skip then
      x := slotWaiter[i];
    endif;
  end;
  if x != REQUESTS then
    WakeSlotWaiter(x);
  endif;
end;

-- The MSHR keeps the request table entry of its miss, which the grant
-- reads through the fill context of the buffer.
procedure TakeMshr(r : Req);
var m : 0..MSHRS;
begin
  m := MSHRS;
  for i : Mshr do
    if m = MSHRS & isundefined(mshrEntry[i]) then
      m := i;
    endif;
  end;
  assert m != MSHRS "no free MSHR";
  mshrs := mshrs + 1;
  mshrEntry[m] := r;
  req[r].mshr := m;
  fillMshr[req[r].slot] := m;
end;

procedure WakeMshrs();
begin
  if SET_WAKE = 1 then
    for x : Req do
      if req[x].state = MshrWait & !req[x].woken then
        req[x].woken := true;
        PushReplay(x);
      endif;
    end;
  endif;
end;

procedure FreeMshr(s : Slot);
begin
  undefine mshrEntry[fillMshr[s]];
  undefine fillMshr[s];
  mshrs := mshrs - 1;
  WakeMshrs();
end;

-- The write leaves its buffer's context, and its response joins the queue.
procedure Retire(r : Req; s : Slot);
begin
  if EARLY_RELEASE = 0 then
    busy[s] := false;
  endif;
  undefine context[s];
  contextBusy[s] := false;
  Finish(r);
  if responses = RESPONSES then
    error "write response queue overflow";
  endif;
  responses := responses + 1;
  if WRITE_WAKE = 1 & (WAKE_AT_LOOKUP = 1 | EARLY_RELEASE = 0) then
    WakeOldest(REQUESTS);
  endif;
end;

procedure WriteContext(r : Req);
begin
  context[req[r].slot].line := req[r].line;
  context[req[r].slot].req := r;
end;

-- writes accepted whose responses have not left the port
function Unanswered() : 0..REQUESTS;
var n : 0..REQUESTS;
begin
  n := responses;
  for r : Req do
    if req[r].state != Unissued & req[r].state != Done then
      if req[r].op = Write then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

-- lookup of a request at E2, on the forwarded row
procedure LookupAtE2(r : Req; var row : Row);
var a : Line; front : boolean; offer : SlotOrNone;
begin
  a := req[r].line;
  front := lock[a].count > 0 & lock[a].waiters[0] = r & req[r].woken;
  req[r].woken := false;
  DropSlotWaiter(r);

  -- locked or held line
  if lock[a].locked | (!front & lock[a].count > 0) then
    if !front then
      Append(a, r);
    endif;
    req[r].state := LineWait;
    return;
  endif;
  if front then
    PopFront(a);
  endif;

  -- hit
  if row.valid[a] then
    assert passed[a] <= r "line order broken";
    passed[a] := r;
    if req[r].op = Read then
      if cached[a] != req[r].version then
        error "read hit returns stale data";
      endif;
      Finish(r);
      WakeHead(a);
    else
      if CONTEXT_AT_E1 = 0 then
        WriteContext(r);
      endif;
      cached[a] := req[r].version;
      lock[a].locked := true;
      lock[a].owner := r;
      lock[a].miss := false;
      req[r].state := BankWait;
      bank[a].kind := BankWrite;
      bank[a].req := r;
      bank[a].old := row.size[a];
    endif;
    return;
  endif;

  -- miss
  if mshrs = MSHRS then
    req[r].state := MshrWait;
    if HOLD_REPLAY = 1 then
      PushFront(a, r);
    endif;
    return;
  endif;

  -- A read miss leaves a write buffer to a write accepted at the same edge.
  if req[r].op = Read then
    offer := ReadOffer();
    if offer = SLOTS then
      req[r].state := SlotWait;
      slotWaiter[slotWaiters] := r;
      slotWaiters := slotWaiters + 1;
      if HOLD_REPLAY = 1 then
        PushFront(a, r);
      endif;
      return;
    endif;
    req[r].slot := offer;
    busy[offer] := true;
    taken := offer;
  elsif CONTEXT_AT_E1 = 0 then
    WriteContext(r);
  endif;

  assert passed[a] <= r "line order broken";
  passed[a] := r;
  TakeMshr(r);
  lock[a].locked := true;
  lock[a].owner := r;
  lock[a].miss := true;
  req[r].state := BankWait;
  bank[a].kind := BankFill;
  bank[a].req := r;
end;

-- segments for the line, counting unlocked lines that a window can evict
function Fits(a : Line; n : Size; var row : Row) : boolean;
var spare : 0..SEGS * LINES;
begin
  spare := row.free;
  for x : Line do
    if x != a & row.valid[x] & !lock[x].locked then
      spare := spare + row.size[x];
    endif;
  end;
  return spare >= n;
end;

procedure Wait(a : Line; n : Size);
begin
  lock[a].window := true;
  lock[a].windowWoken := false;
  lock[a].need := n;
end;

-- grant at the STORE step, evicting unlocked lines when the set is short
procedure Grant(a : Line; n : Size; var row : Row);
begin
  lock[a].window := false;
  lock[a].windowWoken := false;
  undefine lock[a].need;
  for x : Line do
    if row.free < n & x != a & row.valid[x] & !lock[x].locked then
      if row.dirty[x] then
        memory[x] := cached[x];
      endif;
      row.free := row.free + row.size[x];
      row.valid[x] := false;
      row.dirty[x] := false;
      row.size[x] := 0;
    endif;
  end;
  assert row.free + row.size[a] >= n "grant without room";
  row.free := row.free + row.size[a] - n;
  row.size[a] := n;
  if !row.valid[a] then
    row.valid[a] := true;
    row.dirty[a] := req[lock[a].owner].op = Write;
  else
    row.dirty[a] := true;
  endif;
end;

procedure StoreAtE2(k : MsgKind; a : Line; r : Req; n : Size; var row : Row);
var s : Slot;
begin
  s := req[r].slot;
  if k = WriteGrow & GROW_RELEASE = 1 then
    row.free := row.free + row.size[a];
    row.size[a] := 0;
  endif;
  Grant(a, n, row);

  -- A read miss ends at its store: the bank answers it from the buffer.
  -- The buffer goes back to read misses at the next edge and to writes
  -- after its store done. The memory queue marks it storing at the same
  -- edge, which is always before the store reaches the bank, so the model
  -- sets that bit here.
  assert store[s] = NoStore "second store of one buffer";
  store[s] := StoreQueued;
  if lock[a].miss & req[r].op = Read then
    if cached[a] != req[r].version then
      error "read miss returns stale data";
    endif;
    storeRelease := s;
    memStoring[s] := true;
    FreeMshr(s);
    Finish(r);
    Unlock(a);
  else
    storeWriter[s] := r;
  endif;
end;

-- A grant that finds room holds E2 for its STORE step in the next cycle.
procedure MessageAtE2(var m : Stage; var row : Row; var hold : boolean);
var r : Req; a : Line; n : Size; k : MsgKind; cleared : Row;
begin
  k := m.msg;
  if k = FillSize then
    a := m.line;
    if isundefined(fillMshr[m.slot]) then
      error "fill size finds no MSHR in its buffer's context";
    endif;
    r := mshrEntry[fillMshr[m.slot]];
    if !lock[a].locked | lock[a].owner != r | req[r].slot != m.slot then
      error "fill size finds another request's entry";
    endif;
    m.req := r;
  else
    -- A write's message takes its line and ID from the buffer's context,
    -- which the next write in the freed buffer must not have written yet.
    if isundefined(context[m.slot].req) then
      error "write message finds no context";
    endif;
    r := context[m.slot].req;
    a := context[m.slot].line;
    if r != m.owner | req[r].line != a then
      error "write message finds another write's ID or line";
    endif;
    m.line := a;
    m.req := r;
  endif;
  if k != StoreDone then
    n := m.size;
  endif;
  switch k
  case FillSize:
    if !lock[a].locked | !lock[a].miss | row.valid[a] then
      error "fill size in an unexpected state";
    endif;
    if Fits(a, n, row) then
      hold := true;
    else
      Wait(a, n);
    endif;
  case WriteGrow:
    if !lock[a].locked | lock[a].miss then
      error "write grow in an unexpected state";
    endif;
    cleared := row;
    if GROW_RELEASE = 1 then
      cleared.free := cleared.free + cleared.size[a];
      cleared.size[a] := 0;
    endif;
    if Fits(a, n, cleared) then
      hold := true;
    else
      row := cleared;
      Wait(a, n);
    endif;
  case WriteDone:
    if !lock[a].locked | lock[a].miss then
      error "write done in an unexpected state";
    endif;
    row.free := row.free + row.size[a] - n;
    row.size[a] := n;
    row.dirty[a] := true;
    Retire(r, m.slot);
    Unlock(a);
  case StoreDone:
    if !lock[a].locked | req[r].op != Write then
      error "store done in an unexpected state";
    endif;
    if lock[a].miss then
      FreeMshr(m.slot);
    endif;
    Retire(r, m.slot);
    Unlock(a);
  endswitch;
end;

-- row seen at E2: the latest forwarded update, else the RAM read data
function Forwarded() : Row;
begin
  if FORWARD >= 1 & write1.valid then
    return write1.row;
  elsif FORWARD >= 2 & write2.valid then
    return write2.row;
  else
    return e2.read;
  endif;
end;

startstate
begin
  for a : Line do
    ram.valid[a] := false;
    ram.dirty[a] := false;
    ram.size[a] := 0;
    undefine lock[a];
    lock[a].locked := false;
    lock[a].count := 0;
    lock[a].window := false;
    lock[a].windowWoken := false;
    undefine bank[a];
    bank[a].kind := BankIdle;
    golden[a] := 0;
    cached[a] := 0;
    memory[a] := 0;
    passed[a] := -1;
  end;
  ram.free := SEGS;
  shadow := ram;
  undefine write1;
  write1.valid := false;
  undefine write2;
  write2.valid := false;
  undefine e1;
  e1.kind := Empty;
  undefine e2;
  e2.kind := Empty;
  input := REQUESTS;
  for r : Req do
    undefine req[r];
    req[r].state := Unissued;
  end;
  issued := 0;
  mshrs := 0;
  undefine mshrEntry;
  undefine fillMshr;
  undefine storeWriter;
  for s : Slot do
    busy[s] := false;
    storing[s] := false;
    memStoring[s] := false;
    store[s] := NoStore;
  end;
  storeRelease := SLOTS;
  cleared := SLOTS;
  undefine context;
  for s : Slot do
    contextBusy[s] := false;
  end;
  released := SLOTS;
  undefine releasedWrite;
  responses := 0;
  taken := SLOTS;
  undefine replay;
  replays := 0;
  undefine fifo;
  fifoCount := 0;
  undefine slotWaiter;
  slotWaiters := 0;
  undefine msg;
  msgs := 0;
end;

-- A write is accepted only with a free write buffer of its bank and room
-- for its response (req_ready).
ruleset a : Line; op : Op do
  rule "request"
    issued < REQUESTS & input = REQUESTS
    & (op = Read
       | (WriteReady() & (RESPONSE_COUNT = 0 | Unanswered() < RESPONSES)))
  ==>
  var r : Req; w : SlotOrNone;
  begin
    r := issued;
    issued := issued + 1;
    req[r].state := Input;
    req[r].op := op;
    req[r].line := a;
    req[r].woken := false;
    req[r].slotWoken := false;
    if op = Write then
      golden[a] := golden[a] + 1;
      w := SLOTS;
      for s : Slot do
        if w = SLOTS & WriteOpen(s) then
          w := s;
        endif;
      end;
      if w = taken then
        error "a write and a read miss take one buffer";
      endif;
      if store[w] != NoStore then
        error "write beat reaches a buffer before its old line is stored";
      endif;
      req[r].slot := w;
      busy[w] := true;
    endif;
    req[r].version := golden[a];
    input := r;
  end;
end;

-- The write's last message has reached the top. Its buffer is free at the
-- next edge, and its context is busy until the message's lookup.
procedure ReleaseWrite(r : Req);
begin
  if EARLY_RELEASE = 1 then
    released := req[r].slot;
    releasedWrite := true;
    contextBusy[req[r].slot] := true;
    undefine req[r].slot;
  endif;
end;

-- Bank or fabric ends an operation; n is the compressed size. Only one
-- message a cycle can free a buffer. A line read waits at the memory queue
-- head while its buffer is storing, so a fill starts only after fill_free
-- of the old line.
ruleset a : Line; n : Size do
  rule "bank"
    bank[a].kind != BankIdle & msgs < 4 & n > 0
    & (released = SLOTS | EARLY_RELEASE = 0 | bank[a].kind = BankFill
       | (bank[a].kind = BankWrite & n > bank[a].old))
    & (bank[a].kind != BankFill | HEAD_WAIT = 0 | !memStoring[req[bank[a].req].slot])
  ==>
  var r : Req;
  begin
    r := bank[a].req;
    switch bank[a].kind
    case BankFill:
      if store[req[r].slot] != NoStore then
        error "fill beat reaches a buffer before its old line is stored";
      endif;
      if req[r].op = Read then
        cached[a] := memory[a];
      else
        cached[a] := req[r].version;
      endif;
      SendFill(a, r, n);
    case BankWrite:
      if n <= bank[a].old then
        SendWrite(WriteDone, r, n);
        ReleaseWrite(r);
      else
        SendWrite(WriteGrow, r, n);
      endif;
    endswitch;
    undefine bank[a];
    bank[a].kind := BankIdle;
  end;
end;

-- Store done and fill_free of a stored buffer. A write's store done joins
-- the message queue and releases its buffer. A read miss's fill_free lets
-- the memory queue send the next line read into the buffer, and its store
-- done takes no lookup and hands the buffer back to writes at the next
-- edge. That store done is taken to reach the top with fill_free, because
-- the next fill of the buffer comes after both. The slice tells it from a
-- write's by the buffer's write context.
function CanTell(s : Slot) : boolean;
begin
  return isundefined(storeWriter[s])
         ? released = SLOTS
         : msgs < 4 & (released = SLOTS | EARLY_RELEASE = 0);
end;

procedure Tell(s : Slot);
var r : Req;
begin
  if isundefined(storeWriter[s]) then
    if contextBusy[s] | WriteIn(s) then
      error "read miss's store done finds a write in its buffer";
    endif;
    memStoring[s] := false;
    released := s;
    releasedWrite := false;
  else
    r := storeWriter[s];
    undefine storeWriter[s];
    SendWrite(StoreDone, r, 0);
    ReleaseWrite(r);
  endif;
end;

-- The store takes the array write register. With held set, a read ahead of
-- it in the rotation waits for the response port and holds the array write
-- for any time. Otherwise the array write is certain within two cycles,
-- before any new beat can reach the buffer, so it is made here.
ruleset s : Slot; held : boolean do
  rule "bank store"
    store[s] = StoreQueued & (!held | ROTATION_HOLD = 1)
    & (held & EARLY_CHECK = 1 | CanTell(s))
  ==>
  begin
    if !held then
      store[s] := NoStore;
      Tell(s);
    elsif EARLY_CHECK = 1 then
      store[s] := StoreHeld;
    else
      store[s] := StoreHeldTold;
      Tell(s);
    endif;
  end;
end;

ruleset s : Slot do
  rule "bank array write"
    (store[s] = StoreHeld & CanTell(s)) | store[s] = StoreHeldTold
  ==>
  begin
    if store[s] = StoreHeld then
      Tell(s);
    endif;
    store[s] := NoStore;
  end;
end;

-- A write's last message can wait behind the message arbiter of the slice
-- while requests pass it into E1.
rule "write message ready"
  msgs > 0 & !msg[0].ready
==>
begin
  msg[0].ready := true;
end;

rule "write response leaves"
  responses > 0
==>
begin
  responses := responses - 1;
end;

rule "clock"
  true
==>
var row : Row; made : boolean; hold : boolean; next : Stage; r : Req; parked : ReqCount;
    passing : boolean; release : SlotOrNone;
begin
  -- E2: compare and update on the forwarded row, or the held STORE step
  made := false;
  hold := false;
  parked := REQUESTS;
  taken := SLOTS;
  cleared := SLOTS;
  release := storeRelease;
  storeRelease := SLOTS;
  if e2.kind = Store then
    row := e2.read;
    if row != shadow then
      error "STORE sees a changed tag or free map";
    endif;
    StoreAtE2(e2.msg, e2.line, e2.req, e2.size, row);
    made := true;
    shadow := row;
  elsif e2.kind != Empty then
    row := Forwarded();
    if row != shadow then
      error "E2 sees a stale tag or free map";
    endif;
    if e2.kind = Lookup then
      r := e2.req;
      passing := req[r].slotWoken;
      req[r].slotWoken := false;
      LookupAtE2(r, row);
      if req[r].state = SlotWait then
        parked := r;
      endif;

      -- A woken slot waiter that now waits for something else passes its
      -- wake to the next one.
      if PASS_WAKE = 1 & passing & req[r].state != SlotWait & req[r].state != BankWait then
        WakeOldest(REQUESTS);
      endif;
    else
      MessageAtE2(e2, row, hold);
    endif;
    if !hold then
      made := true;
      shadow := row;
    endif;
  endif;

  -- The release of a read miss's buffer at its store step wakes the
  -- oldest slot waiter. The buffer is free for read misses only after this
  -- edge, so a miss that waited at E2 in this cycle saw it busy and is
  -- woken too. A write's buffer wakes its waiter at the message's lookup
  -- instead, once the context is free. A read miss's store done only hands
  -- the buffer back to writes and wakes nobody.
  if release != SLOTS then
    busy[release] := false;
    storing[release] := true;
    WakeOldest(parked);
    if SAME_WAKE = 1 & parked != REQUESTS then
      if req[parked].state = SlotWait & !req[parked].woken then
        WakeSlotWaiter(parked);
      endif;
    endif;
  endif;
  if released != SLOTS then
    if releasedWrite then
      busy[released] := false;
      if WRITE_WAKE = 1 & WAKE_AT_LOOKUP = 0 then
        WakeOldest(parked);
      endif;
    else
      storing[released] := false;
      cleared := released;
    endif;
    released := SLOTS;
    undefine releasedWrite;
  endif;

  -- E1: bank messages, woken replays, woken grants, new requests
  undefine next;
  next.kind := Empty;
  if !hold | e1.kind = Empty then
    if msgs > 0 & msg[0].ready then
      next.kind := BankMessage;
      next.msg := msg[0].kind;
      next.slot := msg[0].slot;
      if msg[0].kind = FillSize then
        next.line := msg[0].line;
      else
        next.owner := msg[0].owner;
      endif;
      if msg[0].kind != StoreDone then
        next.size := msg[0].size;
      endif;
      PopMsg();

      -- The slice tells a write's message from a fill's by the buffer's
      -- fill state as the message heads for E1.
      if (next.msg = WriteDone | next.msg = StoreDone) & FillIn(next.slot) then
        error "write message finds a read miss's fill in its buffer";
      endif;
    elsif replays > 0 then
      next.kind := Lookup;
      next.req := replay[0];
      req[replay[0]].state := InFlight;
      PopReplay();
    else
      for a : Line do
        if next.kind = Empty & lock[a].window & lock[a].windowWoken then
          next.kind := BankMessage;
          next.msg := FillSize;
          next.line := a;
          next.slot := req[lock[a].owner].slot;
          next.size := lock[a].need;
        endif;
      end;
      if next.kind = Empty & fifoCount > 0 then
        if !Held(fifo[0]) then
          next.kind := Lookup;
          next.req := fifo[0];
          req[fifo[0]].state := InFlight;
          PopFifo();
        endif;
      elsif next.kind = Empty & input != REQUESTS then
        if !Held(input) then
          next.kind := Lookup;
          next.req := input;
          req[input].state := InFlight;
          input := REQUESTS;
        endif;
      endif;
    endif;

    if next.kind = Lookup & CONTEXT_AT_E1 = 1 then
      if req[next.req].op = Write then
        WriteContext(next.req);
      endif;
    endif;

    -- window replays reuse the grant path of their own message
    if next.kind = BankMessage & next.msg = FillSize & lock[next.line].window then
      if !lock[next.line].miss then
        next.msg := WriteGrow;
        next.owner := lock[next.line].owner;
      endif;
      lock[next.line].window := false;
      lock[next.line].windowWoken := false;
    endif;
  endif;

  -- A new request that does not enter E1 waits in the FIFO, behind any
  -- request already there.
  if input != REQUESTS then
    PushFifo(input);
    input := REQUESTS;
  endif;

  -- pipeline registers and RAM write port; the held E2 keeps its row
  if hold then
    e2.kind := Store;
    e2.read := row;
    if e1.kind = Empty then
      e1 := next;
    endif;
  else
    e2 := e1;
    if e2.kind != Empty then
      e2.read := ram;
    endif;
    e1 := next;
  endif;
  if write1.valid then
    ram := write1.row;
  endif;
  write2 := write1;
  if made then
    write1.valid := true;
    write1.row := row;
  else
    undefine write1;
    write1.valid := false;
  endif;
end;

-- properties

function SegmentsOk() : boolean;
var total : 0..SEGS * (LINES + 1);
begin
  total := shadow.free;
  for a : Line do
    if shadow.valid[a] then
      total := total + shadow.size[a];
    elsif shadow.size[a] != 0 then
      return false;
    endif;
  end;
  return total = SEGS;
end;

invariant "no segment has two owners" SegmentsOk();

function SlotsOk() : boolean;
var n : 0..REQUESTS + 2;
begin
  for s : Slot do
    n := (storeRelease = s ? 1 : 0) + (released = s & releasedWrite ? 1 : 0);
    for r : Req do
      if req[r].state != Unissued & req[r].state != Done & !isundefined(req[r].slot) then
        if req[r].slot = s then
          n := n + 1;
        endif;
      endif;
    end;
    if n > 1 | (n = 1) != busy[s] then
      return false;
    endif;
  end;
  return true;
end;

invariant "every busy buffer has one owner" SlotsOk();

function SlotWaitersOk() : boolean;
var n : ReqCount;
begin
  n := 0;
  for r : Req do
    if req[r].state = SlotWait & !req[r].woken then
      n := n + 1;
      if !exists i : Req do i < slotWaiters & slotWaiter[i] = r end then
        return false;
      endif;
    endif;
  end;
  return n = slotWaiters;
end;

invariant "slot waiters are queued once" SlotWaitersOk();

invariant "MSHRs match the misses"
  mshrs = (lock[0].locked & lock[0].miss ? 1 : 0) + (lock[1].locked & lock[1].miss ? 1 : 0)
  & forall m : Mshr do
      isundefined(mshrEntry[m]) | (req[mshrEntry[m]].state != Done & req[mshrEntry[m]].mshr = m)
    end;

invariant "no write in a storing buffer"
  forall s : Slot do !storing[s] | !WriteIn(s) end;

-- A lost message shows as a request never answered, a second one as a
-- message in an unexpected state or as two in one buffer's queue entry.
invariant "one message queued for each buffer"
  forall s : Slot do
    forall i : 0..3 do forall j : 0..3 do
      i >= j | j >= msgs | msg[i].slot != s | msg[j].slot != s
    end end
  end;

liveness "every request is answered"
  issued = REQUESTS & responses = 0 & forall r : Req do req[r].state = Done end;
