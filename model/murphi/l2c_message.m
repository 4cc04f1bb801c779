-- Mainsheet-L2C message model: one set of the top, its bank and the memory fabric

const
  SEGS : 4;
  WAYS : 2;
  TAGS : 3;
  LINES : 1;
  SECTORS : 2;
  REQUESTS : 3;
  MSHRS : 2;
  CMD_DEPTH : 6;
  MEM_DEPTH : 8;

  -- line buffers of the bank, one for each request
  SLOTS : 3;

  -- corrections, each set to 0 in turn by make model-plan
  GROW_RELEASE : 1;
  SET_WAKE : 1;
  HOLD_REPLAY : 1;

  -- 1: the bank runs a store-and-read before every later command; 0: the
  -- command behind it may run first
  STORE_FIRST : 1;

  -- 1: a fitting write reaches the array as its own later event, with its
  -- write done; 0: both happen as the write leaves the bank queue
  LATE_WRITE : 1;

  -- 1: start with line 0 dirty in two segments from 0, so that three
  -- requests reach a write that is passed by a later write or eviction
  LOADED : 0;

  -- 1: a line read waits at the memory queue head while the old line of its
  -- buffer is still to be stored; 0: it leaves at once
  HEAD_WAIT : 1;

  -- 1: the bank sends store done after every other message; 0: in buffer
  -- order with the others
  STORE_LAST : 1;

type
  Seg : 0..SEGS-1;
  Size : 0..SEGS;
  Way : 0..WAYS-1;
  WayOrNone : 0..WAYS;
  Tag : 0..TAGS-1;
  LineInWay : 0..LINES-1;
  Line : 0..TAGS*LINES-1;
  Req : 0..REQUESTS-1;
  ReqCount : 0..REQUESTS;
  Slot : 0..SLOTS-1;
  SlotOrNone : 0..SLOTS;
  Sector : 0..SECTORS-1;
  Bit : 0..1;
  Data : array [Sector] of Bit;
  Mask : array [Sector] of boolean;

  TagLine : record
    valid : boolean;
    dirty : Mask;
    size : Size;
    ptr : Seg;
  end;

  TagWay : record
    used : boolean;
    tag : Tag;
    line : array [LineInWay] of TagLine;
  end;

  LineLock : record
    locked : boolean;
    waiters : array [Req] of Req;
    count : ReqCount;
  end;

  ReqState : enum { Unissued, LineWait, WayWait, MshrWait, WindowWait,
                    Reading, Missing, Writing, Storing, Answering, Freeing, Done };
  Op : enum { Read, Write };

  Request : record
    state : ReqState;
    op : Op;
    line : Line;
    mask : Mask;
    expect : Data;
    miss : boolean;
    woken : boolean;
    need : Size;
    slot : Slot;
  end;

  BankSlot : record
    data : Data;
    size : Size;
    ptr : Seg;
  end;

  SegImage : record
    line : Line;
    data : Data;
  end;

  CmdOp : enum { CmdRead, CmdWrite, CmdStore, CmdStoreRead, CmdEvict };
  Command : record
    op : CmdOp;
    line : Line;
    ptr : Seg;
    size : Size;
    owner : Req;
    dirty : Mask;
  end;

  MsgKind : enum { FillSize, WriteDone, WriteGrow, StoreDone };
  Message : record
    kind : MsgKind;
    size : Size;
  end;

  MemOp : enum { MemRead, MemWrite };
  MemEntry : record
    op : MemOp;
    line : Line;
    sector : Sector;
    data : Bit;
    ready : boolean;
    owner : Req;
  end;

var
  way : array [Way] of TagWay;
  used : array [Seg] of boolean;
  lock : array [Line] of LineLock;
  req : array [Req] of Request;
  issued : ReqCount;
  mshrs : 0..MSHRS;
  passed : array [Line] of -1..REQUESTS-1;
  golden : array [Line] of Data;
  mem : array [Line] of Data;
  image : array [Seg] of SegImage;
  slot : array [Slot] of BankSlot;
  inplace : array [Req] of boolean;
  busy : array [Slot] of boolean;
  storing : array [Slot] of boolean;
  memStoring : array [Slot] of boolean;
  storeQueued : array [Slot] of boolean;
  cmd : array [0..CMD_DEPTH-1] of Command;
  cmds : 0..CMD_DEPTH;
  msg : array [Slot] of Message;
  posted : array [Slot] of boolean;
  memq : array [0..MEM_DEPTH-1] of MemEntry;
  mems : 0..MEM_DEPTH;

-- address helpers

function TagOf(a : Line) : Tag;
begin
  return a / LINES;
end;

function IndexOf(a : Line) : LineInWay;
begin
  return a % LINES;
end;

function WayOf(a : Line) : WayOrNone;
begin
  for w : Way do
    if way[w].used & way[w].tag = TagOf(a) then
      return w;
    endif;
  end;
  return WAYS;
end;

function IsValid(a : Line) : boolean;
var w : WayOrNone;
begin
  w := WayOf(a);
  return w != WAYS & way[w].line[IndexOf(a)].valid;
end;

function Covers(ptr : Seg; size : Size; s : Seg) : boolean;
begin
  return (s + SEGS - ptr) % SEGS < size;
end;

function Pinned(w : Way) : boolean;
begin
  return way[w].used & exists i : LineInWay do lock[way[w].tag * LINES + i].locked end;
end;

-- Sizes of three segments are left out; in a set of four they act as four.
function SizeOk(d : Data; n : Size) : boolean;
begin
  return n != 3 & (n != 0 | forall s : Sector do d[s] = 0 end);
end;

function AnyDirty(m : Mask) : boolean;
begin
  return exists s : Sector do m[s] end;
end;

-- segment ownership, as seen by the allocator

function LockedAt(s : Seg) : boolean;
begin
  return exists w : Way do exists i : LineInWay do
    way[w].used & way[w].line[i].valid & way[w].line[i].size > 0
    & Covers(way[w].line[i].ptr, way[w].line[i].size, s)
    & lock[way[w].tag * LINES + i].locked
  end end;
end;

-- with release set, the asking line's own segments count as free
function FreeFor(s : Seg; a : Line; release : boolean) : boolean;
var w : WayOrNone;
begin
  if !used[s] then
    return true;
  endif;
  w := WayOf(a);
  if release & w != WAYS then
    alias l : way[w].line[IndexOf(a)] do
      return l.valid & l.size > 0 & Covers(l.ptr, l.size, s);
    end;
  endif;
  return false;
end;

function RunFree(p : Seg; n : Size; a : Line; release : boolean) : boolean;
begin
  return forall j : Seg do j >= n | FreeFor((p + j) % SEGS, a, release) end;
end;

function WindowClear(p : Seg; n : Size; a : Line; release : boolean) : boolean;
begin
  return forall j : Seg do j >= n | FreeFor((p + j) % SEGS, a, release) | !LockedAt((p + j) % SEGS) end;
end;

function AnyRun(n : Size; a : Line; release : boolean) : boolean;
begin
  return exists p : Seg do RunFree(p, n, a, release) end;
end;

function AnyWindow(n : Size; a : Line; release : boolean) : boolean;
begin
  return exists p : Seg do WindowClear(p, n, a, release) end;
end;

-- The allocator takes the first free run from segment 0, else the first
-- window clear of locked lines.
function AllocChoice(p : Seg; n : Size; a : Line; release : boolean) : boolean;
begin
  if n = 0 then
    return p = 0;
  elsif AnyRun(n, a, release) then
    return RunFree(p, n, a, release) & forall q : Seg do q >= p | !RunFree(q, n, a, release) end;
  elsif AnyWindow(n, a, release) then
    return WindowClear(p, n, a, release) & forall q : Seg do q >= p | !WindowClear(q, n, a, release) end;
  else
    return p = 0;
  endif;
end;

-- queues

procedure SendCmd(op : CmdOp; a : Line; ptr : Seg; size : Size; r : Req; dirty : Mask);
begin
  assert cmds < CMD_DEPTH "bank command queue overflow";
  cmd[cmds].op := op;
  cmd[cmds].line := a;
  if size > 0 then
    cmd[cmds].ptr := ptr;
  endif;
  cmd[cmds].size := size;
  if op != CmdEvict then
    cmd[cmds].owner := r;
  endif;
  if op = CmdEvict then
    cmd[cmds].dirty := dirty;
  endif;
  if op = CmdStore | op = CmdStoreRead then
    storeQueued[req[r].slot] := true;
  endif;
  cmds := cmds + 1;
end;

procedure PopCmd();
begin
  for i := 0 to CMD_DEPTH - 2 do
    cmd[i] := cmd[i + 1];
  end;
  undefine cmd[CMD_DEPTH - 1];
  cmds := cmds - 1;
end;

-- The bank's message queue has one entry for each buffer.
procedure SendMsg(kind : MsgKind; s : Slot; size : Size);
begin
  if posted[s] then
    error "second message for one buffer in the bank's message queue";
  endif;
  posted[s] := true;
  msg[s].kind := kind;
  if kind != StoreDone then
    msg[s].size := size;
  endif;
end;

-- message sent next: the lowest buffer, passing over store done
function NextMsg() : SlotOrNone;
var first : SlotOrNone; any : SlotOrNone;
begin
  first := SLOTS;
  any := SLOTS;
  for s : Slot do
    if posted[s] & any = SLOTS then
      any := s;
    endif;
    if posted[s] & first = SLOTS & (msg[s].kind != StoreDone | STORE_LAST = 0) then
      first := s;
    endif;
  end;
  if first != SLOTS then
    return first;
  endif;
  return any;
end;

procedure PopMsg(s : Slot);
begin
  posted[s] := false;
  undefine msg[s];
end;

procedure SendMem(op : MemOp; a : Line; s : Sector; r : Req);
begin
  assert mems < MEM_DEPTH "memory queue overflow";
  memq[mems].op := op;
  memq[mems].line := a;
  if op = MemWrite then
    memq[mems].sector := s;
    memq[mems].ready := false;
  else
    memq[mems].owner := r;
    memq[mems].ready := true;
  endif;
  mems := mems + 1;
end;

procedure PopMem();
begin
  for i := 0 to MEM_DEPTH - 2 do
    memq[i] := memq[i + 1];
  end;
  undefine memq[MEM_DEPTH - 1];
  mems := mems - 1;
end;

-- tag updates

procedure Release(ptr : Seg; size : Size);
begin
  for j : Seg do
    if j < size then
      used[(ptr + j) % SEGS] := false;
    endif;
  end;
end;

procedure Tidy(w : Way);
begin
  if !exists i : LineInWay do way[w].line[i].valid | lock[way[w].tag * LINES + i].locked end then
    undefine way[w];
    way[w].used := false;
  endif;
end;

procedure Evict(a : Line);
var w : WayOrNone;
begin
  w := WayOf(a);
  alias l : way[w].line[IndexOf(a)] do
    assert !lock[a].locked "eviction of a locked line";
    if AnyDirty(l.dirty) then
      SendCmd(CmdEvict, a, l.ptr, l.size, 0, l.dirty);
      for s : Sector do
        if l.dirty[s] then
          SendMem(MemWrite, a, s, 0);
        endif;
      end;
    endif;
    if l.size > 0 then
      Release(l.ptr, l.size);
    endif;
    undefine l;
    l.valid := false;
  end;
  Tidy(w);
end;

-- wake events

procedure WakeSet();
begin
  if SET_WAKE = 1 then
    for r : Req do
      if req[r].state = WayWait | req[r].state = WindowWait then
        req[r].woken := true;
      endif;
    end;
  endif;
end;

procedure WakeMshr();
begin
  if SET_WAKE = 1 then
    for r : Req do
      if req[r].state = MshrWait then
        req[r].woken := true;
      endif;
    end;
  endif;
end;

procedure Unlock(a : Line);
var w : WayOrNone;
begin
  lock[a].locked := false;
  w := WayOf(a);
  Tidy(w);
  WakeSet();
end;

-- line waiters, oldest first

procedure Append(a : Line; r : Req);
begin
  lock[a].waiters[lock[a].count] := r;
  lock[a].count := lock[a].count + 1;
end;

procedure PushFront(a : Line; r : Req);
begin
  for i := REQUESTS - 1 to 1 by -1 do
    if i <= lock[a].count & i >= 1 then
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

procedure Park(r : Req; state : ReqState; front : boolean);
begin
  req[r].state := state;
  req[r].woken := false;
  if state = LineWait | HOLD_REPLAY = 1 then
    if front then
      PushFront(req[r].line, r);
    else
      Append(req[r].line, r);
    endif;
  endif;
end;

procedure Finish(r : Req);
begin
  undefine req[r];
  req[r].state := Done;
end;

-- A write takes the lowest buffer that is neither busy nor storing, a read
-- miss the highest one that is not busy. With a buffer for each request
-- neither has to wait.
function WriteSlot() : SlotOrNone;
begin
  for s : Slot do
    if !busy[s] & !storing[s] then
      return s;
    endif;
  end;
  return SLOTS;
end;

function ReadSlot() : Slot;
var h : SlotOrNone;
begin
  h := SLOTS;
  for s : Slot do
    if !busy[s] then
      h := s;
    endif;
  end;
  assert h != SLOTS "read miss finds no buffer";
  return h;
end;

-- a lookup that misses with no way for its super-block takes victim v
function NeedsVictim(a : Line; front : boolean) : boolean;
begin
  if lock[a].locked | (!front & lock[a].count > 0) then
    return false;
  endif;
  return WayOf(a) = WAYS & mshrs < MSHRS;
end;

function VictimOk(a : Line; front : boolean; v : Way) : boolean;
begin
  if !NeedsVictim(a, front) then
    return v = 0;
  elsif exists w : Way do !way[w].used end then
    return !way[v].used;
  elsif exists w : Way do !Pinned(w) end then
    return !Pinned(v);
  else
    return v = 0;
  endif;
end;

procedure Lookup(r : Req; front : boolean; v : Way);
var a : Line; w : WayOrNone; t : Tag; present : array [LineInWay] of boolean;
begin
  alias q : req[r] do
    a := q.line;
    q.woken := false;

    -- held lines
    if lock[a].locked | (!front & lock[a].count > 0) then
      Park(r, LineWait, front);
      return;
    endif;

    w := WayOf(a);

    -- hit
    if w != WAYS & way[w].line[IndexOf(a)].valid then
      assert passed[a] <= r "line order broken";
      passed[a] := r;
      alias l : way[w].line[IndexOf(a)] do
        if q.op = Read then
          q.state := Reading;
          SendCmd(CmdRead, a, l.ptr, l.size, r, q.mask);
        else
          q.state := Writing;
          lock[a].locked := true;
          SendCmd(CmdWrite, a, l.ptr, l.size, r, q.mask);
        endif;
      end;
      return;
    endif;

    -- miss
    if mshrs = MSHRS then
      Park(r, MshrWait, front);
      return;
    endif;
    if w = WAYS then
      if way[v].used & Pinned(v) then
        Park(r, WayWait, front);
        return;
      endif;
      if way[v].used then
        t := way[v].tag;
        for i : LineInWay do
          present[i] := way[v].line[i].valid;
        end;
        for i : LineInWay do
          if present[i] then
            Evict(t * LINES + i);
          endif;
        end;
      endif;
      w := v;
      way[w].used := true;
      way[w].tag := TagOf(a);
      for i : LineInWay do
        way[w].line[i].valid := false;
      end;
    endif;
    assert passed[a] <= r "line order broken";
    passed[a] := r;
    mshrs := mshrs + 1;
    lock[a].locked := true;
    q.state := Missing;
    q.miss := true;
    if q.op = Read then
      q.slot := ReadSlot();
      busy[q.slot] := true;
    endif;
    SendMem(MemRead, a, 0, r);
  end;
end;

-- grant of n segments at p to the line of request r, evicting the window
procedure Grant(r : Req; n : Size; p : Seg);
var a : Line; w : WayOrNone;
begin
  a := req[r].line;
  w := WayOf(a);
  alias l : way[w].line[IndexOf(a)] do
    if l.valid & l.size > 0 then
      Release(l.ptr, l.size);
    endif;
    if n > 0 then
      for j : Seg do
        if j < n & used[(p + j) % SEGS] then
          for x : Line do
            if IsValid(x) & x != a then
              alias e : way[WayOf(x)].line[IndexOf(x)] do
                if e.size > 0 & Covers(e.ptr, e.size, (p + j) % SEGS) then
                  Evict(x);
                endif;
              end;
            endif;
          end;
        endif;
      end;
      for j : Seg do
        if j < n then
          assert !used[(p + j) % SEGS] "granted segment still in use";
          used[(p + j) % SEGS] := true;
        endif;
      end;
    endif;
    if !l.valid then
      l.valid := true;
      for s : Sector do
        l.dirty[s] := false;
      end;
    endif;
    for s : Sector do
      l.dirty[s] := l.dirty[s] | (req[r].op = Write & req[r].mask[s]);
    end;
    l.size := n;
    if n > 0 then
      l.ptr := p;
    else
      undefine l.ptr;
    endif;
    undefine req[r].need;

    -- A read miss ends here: its line is unlocked before the bank's array
    -- write, which relies on every later command queuing behind the store.
    -- Its buffer goes back to read misses at once, and the memory queue
    -- holds a line read into it until the bank has stored the old line.
    if req[r].op = Read then
      req[r].state := Answering;
      req[r].miss := false;
      mshrs := mshrs - 1;
      WakeMshr();
      SendCmd(CmdStoreRead, a, p, n, r, req[r].mask);
      busy[req[r].slot] := false;
      storing[req[r].slot] := true;
      memStoring[req[r].slot] := true;
      Unlock(a);
    else
      req[r].state := Storing;
      SendCmd(CmdStore, a, p, n, r, req[r].mask);
    endif;
  end;
end;

procedure Allocate(r : Req; n : Size; p : Seg; release : boolean);
var a : Line;
begin
  a := req[r].line;
  if n = 0 | AnyRun(n, a, release) | AnyWindow(n, a, release) then
    Grant(r, n, p);
  else
    req[r].state := WindowWait;
    req[r].woken := false;
    req[r].need := n;
  endif;
end;

-- initial contents

startstate
begin
  for w : Way do
    undefine way[w];
    way[w].used := false;
  end;
  for s : Seg do
    used[s] := false;
  end;
  for a : Line do
    undefine lock[a];
    lock[a].locked := false;
    lock[a].count := 0;
    passed[a] := -1;
    for s : Sector do
      golden[a][s] := 0;
      mem[a][s] := 0;
    end;
  end;
  for r : Req do
    undefine req[r];
    req[r].state := Unissued;
    inplace[r] := false;
  end;
  undefine slot;
  for s : Slot do
    busy[s] := false;
    storing[s] := false;
    memStoring[s] := false;
    storeQueued[s] := false;
    posted[s] := false;
  end;
  issued := 0;
  mshrs := 0;
  undefine image;
  undefine cmd;
  cmds := 0;
  undefine msg;
  undefine memq;
  mems := 0;

  if LOADED = 1 then
    way[0].used := true;
    way[0].tag := 0;
    way[0].line[0].valid := true;
    way[0].line[0].size := 2;
    way[0].line[0].ptr := 0;
    for s : Sector do
      way[0].line[0].dirty[s] := true;
      golden[0][s] := 1;
    end;
    for j : Seg do
      if j < 2 then
        used[j] := true;
        image[j].line := 0;
        image[j].data := golden[0];
      endif;
    end;
  endif;
end;

-- a new request: a write flips the sectors of its mask
ruleset a : Line; kind : 0..2; v : Way do
  rule "request"
    issued < REQUESTS & VictimOk(a, false, v) & (kind = 0 | WriteSlot() != SLOTS)
  ==>
  var r : Req;
  begin
    r := issued;
    issued := issued + 1;
    alias q : req[r] do
      q.line := a;
      q.miss := false;
      q.woken := false;
      if kind = 0 then
        q.op := Read;
        for s : Sector do
          q.mask[s] := false;
        end;
      else
        q.op := Write;
        q.slot := WriteSlot();
        busy[q.slot] := true;
        if storeQueued[q.slot] then
          error "write beat reaches a buffer before its old line is stored";
        endif;
        for s : Sector do
          q.mask[s] := kind = 2 | s = 0;
          if q.mask[s] then
            golden[a][s] := 1 - golden[a][s];
            slot[q.slot].data[s] := golden[a][s];
          endif;
        end;
      endif;
      q.expect := golden[a];
    end;
    Lookup(r, false, v);
  end;
end;

-- oldest waiter of an unlocked line, or a woken miss that holds its line
ruleset a : Line; v : Way do
  rule "line waiter"
    lock[a].count > 0 & !lock[a].locked
    & (req[lock[a].waiters[0]].state = LineWait | req[lock[a].waiters[0]].woken)
    & VictimOk(a, true, v)
  ==>
  var r : Req;
  begin
    r := lock[a].waiters[0];
    PopFront(a);
    Lookup(r, true, v);
  end;
end;

-- woken miss that does not hold its line
ruleset r : Req; v : Way do
  rule "replay"
    HOLD_REPLAY = 0 & (req[r].state = WayWait | req[r].state = MshrWait) & req[r].woken
    & VictimOk(req[r].line, false, v)
  ==>
  begin
    Lookup(r, false, v);
  end;
end;

-- woken grant
ruleset r : Req; p : Seg do
  rule "window replay"
    req[r].state = WindowWait & req[r].woken
    & AllocChoice(p, req[r].need, req[r].line, false)
  ==>
  begin
    Allocate(r, req[r].need, p, false);
  end;
end;

-- The top finds a message's request by its buffer: the write or read miss
-- that holds it, or for a store done in a storing buffer the read miss that
-- stores from it.
function Holder(b : Slot; stored : boolean) : ReqCount;
begin
  for r : Req do
    if req[r].state != Unissued & req[r].state != Done & !isundefined(req[r].slot) then
      if req[r].slot = b & (req[r].state = Answering | req[r].state = Freeing) = stored then
        return r;
      endif;
    endif;
  end;
  return REQUESTS;
end;

function MsgOwner(b : Slot) : ReqCount;
begin
  return Holder(b, msg[b].kind = StoreDone & storing[b]);
end;

-- bank message at the top
ruleset p : Seg do
  rule "message"
    NextMsg() != SLOTS
    & (msg[NextMsg()].kind = WriteDone | msg[NextMsg()].kind = StoreDone
       | MsgOwner(NextMsg()) = REQUESTS
       ? p = 0
       : AllocChoice(p, msg[NextMsg()].size, req[MsgOwner(NextMsg())].line,
                     msg[NextMsg()].kind = WriteGrow & GROW_RELEASE = 1))
  ==>
  var r : ReqCount; a : Line; w : WayOrNone; b : Slot;
  begin
    b := NextMsg();
    r := MsgOwner(b);
    if r = REQUESTS then
      error "message for a buffer that no request holds";
    endif;
    a := req[r].line;
    w := WayOf(a);
    switch msg[b].kind
    case FillSize:
      if req[r].state != Missing then
        error "fill size in an unexpected state";
      endif;
      Allocate(r, msg[b].size, p, false);
    case WriteGrow:
      if req[r].state != Writing then
        error "write grow in an unexpected state";
      endif;
      if GROW_RELEASE = 1 then
        alias l : way[w].line[IndexOf(a)] do
          if l.size > 0 then
            Release(l.ptr, l.size);
          endif;
          l.size := 0;
          undefine l.ptr;
        end;
      endif;
      Allocate(r, msg[b].size, p, false);
    case WriteDone:
      if req[r].state != Writing then
        error "write done in an unexpected state";
      endif;
      alias l : way[w].line[IndexOf(a)] do
        assert msg[b].size <= l.size "write done with a larger line";
        if l.size > 0 then
          Release((l.ptr + msg[b].size) % SEGS, l.size - msg[b].size);
        endif;
        l.size := msg[b].size;
        if l.size = 0 then
          undefine l.ptr;
        endif;
        for s : Sector do
          l.dirty[s] := l.dirty[s] | req[r].mask[s];
        end;
      end;
      busy[b] := false;
      Finish(r);
      Unlock(a);
    case StoreDone:
      if storing[b] then
        if req[r].state != Freeing then
          error "store done in an unexpected state";
        endif;
        storing[b] := false;
        Finish(r);
      elsif req[r].state != Storing | req[r].op != Write then
        error "store done in an unexpected state";
      else
        if req[r].miss then
          req[r].miss := false;
          mshrs := mshrs - 1;
          WakeMshr();
        endif;
        busy[b] := false;
        Finish(r);
        Unlock(a);
      endif;
    endswitch;
    PopMsg(b);
  end;
end;

-- merged line of the write at position k of the bank queue
function WriteImage(k : 0..1) : Data;
var d : Data;
begin
  for s : Sector do
    d[s] := 0;
  end;
  if cmd[k].size > 0 then
    if !isundefined(image[cmd[k].ptr].line) then
      d := image[cmd[k].ptr].data;
    endif;
  endif;
  for s : Sector do
    if req[cmd[k].owner].mask[s] then
      d[s] := slot[req[cmd[k].owner].slot].data[s];
    endif;
  end;
  return d;
end;

function FillImage(r : Req; m : Data) : Data;
var d : Data;
begin
  d := m;
  for s : Sector do
    if req[r].op = Write & req[r].mask[s] then
      d[s] := slot[req[r].slot].data[s];
    endif;
  end;
  return d;
end;

procedure ReadArray(var c : Command; var d : Data);
begin
  for s : Sector do
    d[s] := 0;
  end;
  for j : Seg do
    if j < c.size then
      alias e : image[(c.ptr + j) % SEGS] do
        if isundefined(e.line) | e.line != c.line then
          error "line read from segments that it does not own";
        endif;
        if j = 0 then
          d := e.data;
        elsif d != e.data then
          error "segments of a line disagree";
        endif;
      end;
    endif;
  end;
end;

-- The store reads the buffer, and the bank is done with it.
procedure StoreArray(var c : Command);
var b : Slot;
begin
  b := req[c.owner].slot;
  if isundefined(slot[req[c.owner].slot].size) | slot[req[c.owner].slot].size != c.size then
    error "store of an empty or mismatched slot";
  endif;
  for j : Seg do
    if j < c.size then
      image[(c.ptr + j) % SEGS].line := c.line;
      image[(c.ptr + j) % SEGS].data := slot[b].data;
    endif;
  end;
  storeQueued[b] := false;
  undefine slot[b];
end;

procedure PopCmdAt(k : 0..1);
begin
  if k = 1 then
    cmd[1] := cmd[0];
  endif;
  PopCmd();
end;

-- The bank runs its oldest command (k = 0); n is the size that a write
-- compresses to. With STORE_FIRST at 0 the command behind a store-and-read
-- may run first (k = 1).
ruleset k : 0..1; n : Size do
  rule "bank command"
    cmds > k
    & (k = 0 | (STORE_FIRST = 0 & cmd[0].op = CmdStoreRead))
    & (cmd[k].op = CmdWrite ? SizeOk(WriteImage(k), n) : n = 0)
  ==>
  var d : Data; r : Req; a : Line; found : boolean;
  begin
    alias c : cmd[k] do
    a := c.line;

    if c.op != CmdStore & c.op != CmdStoreRead then
      ReadArray(c, d);
    endif;

    switch c.op
    case CmdRead:
      r := c.owner;
      if req[r].state != Reading then
        error "read return in an unexpected state";
      endif;
      if d != req[r].expect then
        error "read returned stale data";
      endif;
      Finish(r);
    case CmdWrite:
      r := c.owner;
      for s : Sector do
        if req[r].mask[s] then
          d[s] := slot[req[r].slot].data[s];
        endif;
      end;
      if n <= c.size & LATE_WRITE = 1 then
        slot[req[r].slot].data := d;
        slot[req[r].slot].size := n;
        if n > 0 then
          slot[req[r].slot].ptr := c.ptr;
        endif;
        inplace[r] := true;
      elsif n <= c.size then
        for j : Seg do
          if j < n then
            image[(c.ptr + j) % SEGS].line := a;
            image[(c.ptr + j) % SEGS].data := d;
          endif;
        end;
        undefine slot[req[r].slot];
        SendMsg(WriteDone, req[r].slot, n);
      else
        slot[req[r].slot].data := d;
        slot[req[r].slot].size := n;
        SendMsg(WriteGrow, req[r].slot, n);
      endif;
    case CmdStore:
      r := c.owner;
      StoreArray(c);
      SendMsg(StoreDone, req[r].slot, 0);
    case CmdStoreRead:
      r := c.owner;
      if req[r].state != Answering then
        error "store-and-read in an unexpected state";
      endif;
      StoreArray(c);
      ReadArray(c, d);
      if d != req[r].expect then
        error "read returned stale data";
      endif;
      req[r].state := Freeing;
      SendMsg(StoreDone, req[r].slot, 0);
      memStoring[req[r].slot] := false;
    case CmdEvict:
      for s : Sector do
        if c.dirty[s] then
          found := false;
          for i := 0 to MEM_DEPTH - 1 do
            if !found & i < mems then
              if !memq[i].ready & memq[i].op = MemWrite then
                if memq[i].line != a | memq[i].sector != s then
                  error "writeback beat out of order";
                endif;
                memq[i].data := d[s];
                memq[i].ready := true;
                found := true;
              endif;
            endif;
          end;
          if !found then
            error "writeback beat without a request";
          endif;
        endif;
      end;
    endswitch;
    end;
    PopCmdAt(k);
  end;
end;

-- Merged write of slot r goes to the array at its old pointer, at any time
-- after its command left the queue, and write done goes with it.
ruleset r : Req do
  rule "bank in-place write"
    inplace[r]
  ==>
  var a : Line;
  begin
    a := req[r].line;
    if req[r].state != Writing then
      error "in-place write in an unexpected state";
    endif;
    for j : Seg do
      if j < slot[req[r].slot].size then
        alias e : image[(slot[req[r].slot].ptr + j) % SEGS] do
          if isundefined(e.line) | e.line != a then
            error "in-place write over segments that its line does not own";
          endif;
          e.data := slot[req[r].slot].data;
        end;
      endif;
    end;
    SendMsg(WriteDone, req[r].slot, slot[req[r].slot].size);
    inplace[r] := false;
    undefine slot[req[r].slot];
  end;
end;

-- oldest memory write leaves the slice
rule "memory write"
  mems > 0 & memq[0].ready & memq[0].op = MemWrite
==>
begin
  mem[memq[0].line][memq[0].sector] := memq[0].data;
  PopMem();
end;

-- The oldest memory read leaves, and its fill reaches the buffer and is
-- compressed to n segments. The fabric answers a read with the memory
-- data at the time the read leaves, so the fill's own delay adds nothing.
-- A line read waits at the head while its buffer's old line is still to be
-- stored (fill_free not yet seen). The fill size of the new line is posted
-- at least 15 cycles after fill_free, and the store done posted with
-- fill_free has left the bank by then, so the fill waits for that too.
function ReadBuffer() : Slot;
begin
  return req[memq[0].owner].slot;
end;

ruleset n : Size do
  rule "memory read and fill"
    mems > 0 & memq[0].op = MemRead
    & (HEAD_WAIT = 0 | !memStoring[ReadBuffer()])
    & !(posted[ReadBuffer()] & msg[ReadBuffer()].kind = StoreDone)
    & SizeOk(FillImage(memq[0].owner, mem[memq[0].line]), n)
  ==>
  var d : Data; r : Req; b : Slot;
  begin
    r := memq[0].owner;
    b := req[r].slot;
    if req[r].state != Missing then
      error "fill for a buffer that expects none";
    endif;
    if storeQueued[b] then
      error "fill beat reaches a buffer before its old line is stored";
    endif;
    d := FillImage(r, mem[memq[0].line]);
    PopMem();
    if d != req[r].expect then
      error "fill carries stale memory data";
    endif;
    slot[b].data := d;
    slot[b].size := n;
    SendMsg(FillSize, b, n);
  end;
end;

-- properties

function OwnersOk() : boolean;
var owners : array [Seg] of 0..TAGS*LINES;
begin
  for t : Seg do
    owners[t] := 0;
  end;
  for x : Line do
    if IsValid(x) then
      alias l : way[WayOf(x)].line[IndexOf(x)] do
        for t : Seg do
          if l.size > 0 then
            if Covers(l.ptr, l.size, t) then
              owners[t] := owners[t] + 1;
            endif;
          endif;
        end;
      end;
    endif;
  end;
  for t : Seg do
    if owners[t] > 1 | (owners[t] = 1) != used[t] then
      return false;
    endif;
  end;
  return true;
end;

function MshrsOk() : boolean;
var n : 0..REQUESTS;
begin
  n := 0;
  for r : Req do
    if req[r].state != Unissued & req[r].state != Done & req[r].miss then
      n := n + 1;
    endif;
  end;
  return n = mshrs;
end;

function Quiet() : boolean;
begin
  return issued = REQUESTS & cmds = 0 & mems = 0
    & forall s : Slot do !posted[s] end
    & forall r : Req do req[r].state = Done & !inplace[r] end;
end;

-- at rest every line holds its last written value and memory its clean part
function DataAtRest() : boolean;
begin
  if !Quiet() then
    return true;
  endif;
  for a : Line do
    if IsValid(a) then
      alias l : way[WayOf(a)].line[IndexOf(a)] do
        for j : Seg do
          if j < l.size then
            if isundefined(image[(l.ptr + j) % SEGS].line) then
              return false;
            endif;
            if image[(l.ptr + j) % SEGS].line != a | image[(l.ptr + j) % SEGS].data != golden[a] then
              return false;
            endif;
          endif;
        end;
        for s : Sector do
          if l.size = 0 & golden[a][s] != 0 then
            return false;
          endif;
          if !l.dirty[s] & mem[a][s] != golden[a][s] then
            return false;
          endif;
        end;
      end;
    elsif mem[a] != golden[a] then
      return false;
    endif;
  end;
  return true;
end;

rule "quiescent"
  Quiet()
==>
begin
end;

invariant "no segment has two owners, free map matches tags" OwnersOk();

invariant "one way per super-block"
  forall v : Way do forall w : Way do
    v = w | !way[v].used | !way[w].used | way[v].tag != way[w].tag
  end end;

invariant "locked line has a way"
  forall a : Line do !lock[a].locked | WayOf(a) != WAYS end;

invariant "MSHRs match the misses" MshrsOk();

invariant "data at rest" DataAtRest();

function BuffersOk() : boolean;
var holders : 0..REQUESTS; storers : 0..REQUESTS;
begin
  for b : Slot do
    holders := 0;
    storers := 0;
    for r : Req do
      if req[r].state != Unissued & req[r].state != Done & !isundefined(req[r].slot) then
        if req[r].slot = b then
          if req[r].state = Answering | req[r].state = Freeing then
            storers := storers + 1;
          else
            holders := holders + 1;
          endif;
        endif;
      endif;
    end;
    if holders > 1 | (holders = 1) != busy[b] | storers > 1 | (storers = 1) != storing[b] then
      return false;
    endif;
  end;
  return true;
end;

invariant "every busy or storing buffer has one request" BuffersOk();

-- Each request that waits for the bank or the fabric has exactly one
-- command, memory read, in-place write or message on its way, so a lost
-- message or a second one breaks the count.
function Coming(r : Req) : 0..CMD_DEPTH + MEM_DEPTH + 2;
var n : 0..CMD_DEPTH + MEM_DEPTH + 2;
begin
  n := 0;
  for i := 0 to CMD_DEPTH - 1 do
    if i < cmds then
      if cmd[i].op != CmdEvict then
        if cmd[i].owner = r then
          n := n + 1;
        endif;
      endif;
    endif;
  end;
  for i := 0 to MEM_DEPTH - 1 do
    if i < mems then
      if memq[i].op = MemRead then
        if memq[i].owner = r then
          n := n + 1;
        endif;
      endif;
    endif;
  end;
  if inplace[r] then
    n := n + 1;
  endif;
  if !isundefined(req[r].slot) then
    if posted[req[r].slot] then
      if MsgOwner(req[r].slot) = r then
        n := n + 1;
      endif;
    endif;
  endif;
  return n;
end;

function MessagesOk() : boolean;
begin
  for r : Req do
    switch req[r].state
    case Reading, Missing, Writing, Storing, Answering, Freeing:
      if Coming(r) != 1 then
        return false;
      endif;
    case Unissued, Done:
    else
      if Coming(r) != 0 then
        return false;
      endif;
    endswitch;
  end;
  return true;
end;

invariant "one command or message on its way for each waiting request" MessagesOk();
