-- ============================================================================
-- lsq_messages.m   LSQ load and store messages, per-entry states
-- ============================================================================
-- Two LQ and two SQ entries and one 8-byte granule reduced to two byte lanes,
-- so a disjoint mask stands for another address. Data is one bit and is kept
-- in lane 0 only, because lane 1 serves to make partial overlaps.
-- The liveness property below takes too long with four live entries, so
-- the full run checks safety and deadlock only, and a second run checks
-- liveness with OPS set to 3.
-- Each entry has one message slot, so messages of different entries arrive
-- in any order. A search in the queues is atomic here; the pipeline model
-- checks the cycles that make it so. Disabled entries, parity faults and
-- the second store pipe are not modelled.

const
  LQ_SIZE: 2;
  SQ_SIZE: 2;
  OPS: 4;

type
  LqIdx: scalarset(LQ_SIZE);
  SqIdx: scalarset(SQ_SIZE);
  Lane: 0..1;
  Bit: 0..1;
  Mask: 1..3;
  Pos: 0..OPS-1;
  Count: 0..OPS;

  -- load entry, from allocation to release
  LoadState: enum {
    L_FREE,      -- not allocated
    L_ALLOC,     -- allocated, waiting for issue or reissue
    L_ISSUED,    -- load issue on its way to the LSQ
    L_EXEC,      -- LQ written, forward or replay on its way to the pipe
    L_DONE,      -- data in the pipe, completion on its way to the ROB
    L_COMPLETE,  -- complete in the ROB
    L_RETIRING,  -- committed, release on its way to the LQ
    L_FLUSHED    -- flushed with a message still in flight
  };

  -- store entry, from allocation to drain
  StoreState: enum {
    S_FREE,
    S_ALLOC,     -- allocated, waiting for issue
    S_ISSUED,    -- store issue on its way to the LSQ
    S_SEARCHED,  -- SQ written, LQ searched, completion and mark on the way
    S_COMPLETE,  -- complete in the ROB
    S_RETIRING,  -- committed, commit notice on its way to the SQ
    S_COMMITTED, -- waiting for a drain port
    S_DRAINING,  -- on a drain port, waiting for the cache
    S_FLUSHED
  };

  LoadMessage: enum { LM_NONE, LM_ISSUE, LM_HIT, LM_MISS, LM_REPLAY, LM_DONE };
  StoreMessage: enum { SM_NONE, SM_ISSUE, SM_RESULT };

  LoadEntry: record
    state:    LoadState;
    mask:     Mask;
    executed: boolean;
    value:    Bit;         -- lane 0 data carried by the result, held by the pipe
    fault:    boolean;     -- ROB exception bit, set by an ordering mark
    message:  LoadMessage;
  end;

  StoreEntry: record
    state:   StoreState;
    mask:    Mask;
    data:    Bit;
    message: StoreMessage;
    marked:  boolean;
    markLq:  LqIdx;
  end;

  Op: record
    isLoad: boolean;
    lq:     LqIdx;
    sq:     SqIdx;
  end;

var
  lq:     array [LqIdx] of LoadEntry;
  sq:     array [SqIdx] of StoreEntry;
  age:    array [Pos] of Op;     -- live entries, oldest first
  ageLen: Count;
  memory: Bit;

-- ============================================================================
-- Helpers
-- ============================================================================

function loadPos(i: LqIdx): Count;
begin
  for p: Pos do
    if p < ageLen & age[p].isLoad & age[p].lq = i then return p; endif;
  endfor;
  return OPS;
end;

function storePos(k: SqIdx): Count;
begin
  for p: Pos do
    if p < ageLen & !age[p].isLoad & age[p].sq = k then return p; endif;
  endfor;
  return OPS;
end;

-- number of stores older than store k
function storeRank(k: SqIdx): Count;
var n: Count;
begin
  n := 0;
  for p: Pos do
    if p < storePos(k) & !age[p].isLoad then n := n + 1; endif;
  endfor;
  return n;
end;

function covers(m: Mask; l: Lane): boolean;
begin
  if l = 0 then return (m = 1 | m = 3); else return (m = 2 | m = 3); endif;
end;

function overlaps(a: Mask; b: Mask): boolean;
begin
  return (covers(a, 0) & covers(b, 0)) | (covers(a, 1) & covers(b, 1));
end;

function storeAddrKnown(k: SqIdx): boolean;
begin
  return sq[k].state = S_SEARCHED | sq[k].state = S_COMPLETE | sq[k].state = S_RETIRING
       | sq[k].state = S_COMMITTED | sq[k].state = S_DRAINING;
end;

function loadRetired(i: LqIdx): boolean;
begin
  return lq[i].state = L_RETIRING;
end;

function storeRetired(k: SqIdx): boolean;
begin
  return sq[k].state = S_RETIRING | sq[k].state = S_COMMITTED | sq[k].state = S_DRAINING;
end;

function anyFlushed(): boolean;
begin
  for i: LqIdx do if lq[i].state = L_FLUSHED then return true; endif; endfor;
  for k: SqIdx do if sq[k].state = S_FLUSHED then return true; endif; endfor;
  return false;
end;

function anyRetiring(): boolean;
begin
  for i: LqIdx do if lq[i].state = L_RETIRING then return true; endif; endfor;
  for k: SqIdx do if sq[k].state = S_RETIRING then return true; endif; endfor;
  return false;
end;

procedure removeAt(p: Pos);
begin
  for q: Pos do
    if q >= p & q < ageLen - 1 then age[q] := age[q + 1]; endif;
  endfor;
  undefine age[ageLen - 1];
  ageLen := ageLen - 1;
end;

procedure clearLoad(i: LqIdx);
begin
  undefine lq[i];
  lq[i].state := L_FREE;
  lq[i].message := LM_NONE;
end;

procedure clearStore(k: SqIdx);
begin
  undefine sq[k];
  sq[k].state := S_FREE;
  sq[k].message := SM_NONE;
end;

-- lane 0 value a load must return: youngest older store, else memory
function expectedValue(i: LqIdx): Bit;
var bit: Bit; p: Count;
begin
  bit := memory;
  p := loadPos(i);
  for q: Pos do
    if q < p & !age[q].isLoad then
      if storeAddrKnown(age[q].sq) & covers(sq[age[q].sq].mask, 0) then
        bit := sq[age[q].sq].data;
      endif;
    endif;
  endfor;
  return bit;
end;

-- ============================================================================
-- Dispatch
-- ============================================================================

ruleset i: LqIdx do
  rule "dispatch load"
    lq[i].state = L_FREE & ageLen < OPS & !anyFlushed()
  ==>
  begin
    lq[i].state := L_ALLOC;
    lq[i].executed := false;
    lq[i].fault := false;
    age[ageLen].isLoad := true;
    age[ageLen].lq := i;
    ageLen := ageLen + 1;
  end;
endruleset;

ruleset k: SqIdx do
  rule "dispatch store"
    sq[k].state = S_FREE & ageLen < OPS & !anyFlushed()
  ==>
  begin
    sq[k].state := S_ALLOC;
    age[ageLen].isLoad := false;
    age[ageLen].sq := k;
    ageLen := ageLen + 1;
  end;
endruleset;

-- ============================================================================
-- Load pipe: issue and reissue
-- ============================================================================

ruleset i: LqIdx; m: Mask do
  rule "load issue"
    lq[i].state = L_ALLOC & lq[i].message = LM_NONE & isundefined(lq[i].mask)
  ==>
  begin
    lq[i].mask := m;
    lq[i].state := L_ISSUED;
    lq[i].message := LM_ISSUE;
  end;
endruleset;

ruleset i: LqIdx do
  rule "load reissue after replay"
    lq[i].state = L_ALLOC & lq[i].message = LM_NONE & !isundefined(lq[i].mask)
  ==>
  begin
    lq[i].state := L_ISSUED;
    lq[i].message := LM_ISSUE;
  end;
endruleset;

-- ============================================================================
-- LSQ: load issue arrives, LQ write and forwarding search
-- ============================================================================

ruleset i: LqIdx do
  rule "LSQ receives load issue"
    lq[i].message = LM_ISSUE
  ==>
  var p: Count; youngest: Count; full: boolean;
  begin
    switch lq[i].state
    case L_ISSUED:
      lq[i].executed := true;
      lq[i].state := L_EXEC;
      p := loadPos(i);
      youngest := OPS;
      for q: Pos do
        if q < p & !age[q].isLoad then
          if storeAddrKnown(age[q].sq) & overlaps(sq[age[q].sq].mask, lq[i].mask) then
            youngest := q;
          endif;
        endif;
      endfor;
      if youngest = OPS then
        lq[i].message := LM_MISS;
        if covers(lq[i].mask, 0) then lq[i].value := memory; endif;
      else
        full := true;
        for l: Lane do
          if covers(lq[i].mask, l) & !covers(sq[age[youngest].sq].mask, l) then
            full := false;
          endif;
        endfor;
        if full then
          lq[i].message := LM_HIT;
          if covers(lq[i].mask, 0) then lq[i].value := sq[age[youngest].sq].data; endif;
        else
          lq[i].message := LM_REPLAY;
        endif;
      endif;
    case L_FLUSHED:
      lq[i].message := LM_NONE;
      clearLoad(i);
    else
      error "load issue reached an LQ entry that does not expect it";
    endswitch;
  end;
endruleset;

-- A drain may take the store-data macro that a hit was reading.
ruleset i: LqIdx do
  rule "drain displaces a forwarding load"
    lq[i].message = LM_HIT & lq[i].state = L_EXEC
  ==>
  begin
    lq[i].message := LM_REPLAY;
    undefine lq[i].value;
  end;
endruleset;

-- ============================================================================
-- Load pipe: forward, miss or replay arrives
-- ============================================================================

ruleset i: LqIdx do
  rule "pipe receives load result"
    lq[i].message = LM_HIT | lq[i].message = LM_MISS | lq[i].message = LM_REPLAY
  ==>
  begin
    switch lq[i].state
    case L_EXEC:
      if lq[i].message = LM_REPLAY then
        lq[i].state := L_ALLOC;
        lq[i].message := LM_NONE;
      else
        lq[i].state := L_DONE;
        lq[i].message := LM_DONE;
      endif;
    case L_FLUSHED:
      clearLoad(i);
    else
      error "load result reached a load that does not expect it";
    endswitch;
  end;
endruleset;

-- ============================================================================
-- ROB: load completion arrives
-- ============================================================================

ruleset i: LqIdx do
  rule "ROB receives load completion"
    lq[i].message = LM_DONE
  ==>
  begin
    switch lq[i].state
    case L_DONE:
      lq[i].state := L_COMPLETE;
      lq[i].message := LM_NONE;
    case L_FLUSHED:
      clearLoad(i);
    else
      error "load completion reached a ROB entry that does not expect it";
    endswitch;
  end;
endruleset;

-- ============================================================================
-- Store pipe: issue
-- ============================================================================

ruleset k: SqIdx; m: Mask; d: Bit do
  rule "store issue"
    sq[k].state = S_ALLOC & sq[k].message = SM_NONE
  ==>
  begin
    sq[k].mask := m;
    if covers(m, 0) then sq[k].data := d; endif;
    sq[k].state := S_ISSUED;
    sq[k].message := SM_ISSUE;
  end;
endruleset;

-- ============================================================================
-- LSQ: store issue arrives, SQ write and ordering search
-- ============================================================================

ruleset k: SqIdx do
  rule "LSQ receives store issue"
    sq[k].message = SM_ISSUE
  ==>
  var p: Count; q: Count;
  begin
    switch sq[k].state
    case S_ISSUED:
      sq[k].state := S_SEARCHED;
      sq[k].message := SM_RESULT;
      sq[k].marked := false;
      p := storePos(k);

      -- oldest executed younger overlapping load
      q := OPS;
      for r: Pos do
        if r > p & r < ageLen & age[r].isLoad & q = OPS then
          if lq[age[r].lq].executed & overlaps(lq[age[r].lq].mask, sq[k].mask) then
            q := r;
          endif;
        endif;
      endfor;
      if q != OPS then
        sq[k].marked := true;
        sq[k].markLq := age[q].lq;
      endif;
    case S_FLUSHED:
      clearStore(k);
    else
      error "store issue reached an SQ entry that does not expect it";
    endswitch;
  end;
endruleset;

-- ============================================================================
-- ROB: store completion with its ordering mark arrives
-- ============================================================================

ruleset k: SqIdx do
  rule "ROB receives store completion and ordering mark"
    sq[k].message = SM_RESULT
  ==>
  begin
    switch sq[k].state
    case S_SEARCHED:
      if sq[k].marked then
        assert loadPos(sq[k].markLq) < ageLen & !loadRetired(sq[k].markLq)
          "ordering mark for a load that has left the ROB";
        lq[sq[k].markLq].fault := true;
      endif;
      sq[k].state := S_COMPLETE;
      sq[k].message := SM_NONE;
      sq[k].marked := false;
      undefine sq[k].markLq;
    case S_FLUSHED:
      clearStore(k);
    else
      error "store completion reached a ROB entry that does not expect it";
    endswitch;
  end;
endruleset;

-- ============================================================================
-- Commit and flush
-- ============================================================================

function headPos(): Count;
begin
  for p: Pos do
    if p < ageLen then
      if age[p].isLoad then
        if !loadRetired(age[p].lq) then return p; endif;
      else
        if !storeRetired(age[p].sq) then return p; endif;
      endif;
    endif;
  endfor;
  return OPS;
end;

rule "commit load"
  headPos() < ageLen & age[headPos()].isLoad
  & lq[age[headPos()].lq].state = L_COMPLETE & !lq[age[headPos()].lq].fault
==>
var i: LqIdx;
begin
  i := age[headPos()].lq;
  if covers(lq[i].mask, 0) then
    assert lq[i].value = expectedValue(i) "load committed with stale data";
  endif;
  lq[i].state := L_RETIRING;
end;

rule "commit store"
  headPos() < ageLen & !age[headPos()].isLoad & sq[age[headPos()].sq].state = S_COMPLETE
==>
begin
  sq[age[headPos()].sq].state := S_RETIRING;
end;

ruleset i: LqIdx do
  rule "LQ receives load release"
    lq[i].state = L_RETIRING
  ==>
  begin
    removeAt(loadPos(i));
    clearLoad(i);
  end;
endruleset;

ruleset k: SqIdx do
  rule "SQ receives store commit"
    sq[k].state = S_RETIRING
  ==>
  begin
    sq[k].state := S_COMMITTED;
  end;
endruleset;

-- Commit notices are sent ahead of the flush on the same path, so a flush
-- waits until none is in flight.
rule "flush at a marked load"
  headPos() < ageLen & age[headPos()].isLoad & lq[age[headPos()].lq].fault
  & !anyRetiring()
==>
var p: Count;
begin
  p := headPos();
  while ageLen > p do
    if age[ageLen - 1].isLoad then
      if lq[age[ageLen - 1].lq].message = LM_NONE then
        clearLoad(age[ageLen - 1].lq);
      else
        lq[age[ageLen - 1].lq].state := L_FLUSHED;
      endif;
    else
      if sq[age[ageLen - 1].sq].message = SM_NONE then
        clearStore(age[ageLen - 1].sq);
      else
        sq[age[ageLen - 1].sq].state := S_FLUSHED;
      endif;
    endif;
    undefine age[ageLen - 1];
    ageLen := ageLen - 1;
  endwhile;
end;

-- ============================================================================
-- Drain
-- ============================================================================

-- Port 0 holds the oldest committed store, port 1 the next one.
ruleset k: SqIdx do
  rule "store drain request"
    sq[k].state = S_COMMITTED & storeRank(k) < 2
  ==>
  begin
    sq[k].state := S_DRAINING;
  end;
endruleset;

ruleset k: SqIdx do
  rule "cache accepts drain"
    sq[k].state = S_DRAINING & storeRank(k) = 0
  ==>
  begin
    if covers(sq[k].mask, 0) then memory := sq[k].data; endif;
    removeAt(storePos(k));
    clearStore(k);
  end;
endruleset;

-- ============================================================================
-- Start and properties
-- ============================================================================

startstate
begin
  for i: LqIdx do clearLoad(i); endfor;
  for k: SqIdx do clearStore(k); endfor;
  undefine age;
  ageLen := 0;
  memory := 0;
end;

invariant "committed stores drain in order"
  forall k: SqIdx do
    sq[k].state = S_DRAINING -> storeRank(k) < 2
  endforall;

invariant "a flushed entry is out of the age order"
  forall i: LqIdx do lq[i].state = L_FLUSHED -> loadPos(i) = OPS endforall
  & forall k: SqIdx do sq[k].state = S_FLUSHED -> storePos(k) = OPS endforall;

liveness "queues can always empty"
  ageLen = 0;
