-- ============================================================================
-- lsq_pipeline.m   LSQ forwarding, store and drain pipelines by cycle
-- ============================================================================
-- Two LQ and two SQ entries, two load pipes with their store-data macros,
-- one store pipe, two drain ports, a 1-bit address and 1-bit data. Masks
-- are full, so replay comes from drains only; partial overlap is checked in
-- the message model. Ages come from a program-order list, not from SQ
-- positions, and a search result is formed in its compare cycle. Left out:
-- the third load pipe, the second store pipe, disabled entries, parity,
-- ROB rows (commit takes up to two micro-ops) and allocation slower than
-- one cycle after an entry is freed. The liveness property runs past the
-- time limit with four live entries, so it is checked with OPS set to 3.
--
-- Cycle numbering: a micro-op is on its issue port in cycle 0, and a
-- register written at the end of cycle n is seen from cycle n+1.
--   load:   address register at the end of cycle 0; compare against the SQ
--           in cycle 1 and LQ write at its end; age select in cycle 2;
--           read address in cycle 3, sampled by the macro at its end;
--           macro read in 4, merge in 5, on the port and completion in 6
--   store:  register at the end of cycle 0; SQ and store-data write at the
--           end of cycle 1; LQ compare and oldest select in cycle 2;
--           complete bit and ordering mark set at the end of cycle 3
--   drain:  macro read address from the cycle in which the LSQ sees the
--           commit, data out one cycle later, then on its port until taken
--   commit: reads the ROB bits of its cycle and retires up to two micro-ops;
--           the LSQ sees a commit one cycle later, and a flush decided in
--           cycle t clears the ROB, LQ and uncommitted SQ at the end of t+1
-- Input rules set the inputs of a cycle in any order, and one rule takes
-- the clock edge.

const
  LQ_SIZE: 2;
  SQ_SIZE: 2;
  OPS: 4;

type
  LqIdx: scalarset(LQ_SIZE);
  SqIdx: scalarset(SQ_SIZE);
  Pipe: scalarset(2);
  Bit: 0..1;
  Pos: 0..OPS-1;
  Count: 0..OPS;
  LoadStage: 0..6;
  StoreStage: 0..3;
  DrainStage: 0..3;     -- 0 idle, 1 read address, 2 data out, 3 on the port
  Outcome: enum { O_MISS, O_HIT, O_REPLAY };

  LoadEntry: record
    valid:    boolean;    -- LQ entry allocated
    retiring: boolean;    -- committed, LQ frees it next edge
    addr:     Bit;
    executed: boolean;    -- address in the LQ, visible to store searches
    stage:    LoadStage;  -- 0: not in a forwarding pipe
    pipe:     Pipe;
    outcome:  Outcome;
    source:   SqIdx;
    value:    Bit;
    done:     boolean;    -- data delivered and completion set
    complete: boolean;    -- ROB complete bit
    fault:    boolean;    -- ROB exception bit (ordering)
    issueNow: boolean;
    fresh:    boolean;    -- allocated this cycle
  end;

  StoreEntry: record
    valid:     boolean;
    retiring:  boolean;
    committed: boolean;
    issued:    boolean;
    addr:      Bit;       -- carried by the store pipe until the SQ write
    data:      Bit;
    addrValid: boolean;   -- SQ written
    stage:     StoreStage;
    marked:    boolean;
    markLq:    LqIdx;
    complete:  boolean;
    drain:     DrainStage;
    issueNow:  boolean;
    fresh:     boolean;
  end;

  Op: record
    isLoad: boolean;
    lq:     LqIdx;
    sq:     SqIdx;
  end;

var
  lq:     array [LqIdx] of LoadEntry;
  sq:     array [SqIdx] of StoreEntry;
  macro:  array [SqIdx] of Bit;   -- store-data word, same in every copy
  age:    array [Pos] of Op;      -- live entries, oldest first
  ageLen: Count;
  memory: array [Bit] of Bit;
  flushPending: boolean;          -- exception decided, flush acts next edge
  flushWait:    boolean;          -- allocation held after a flush
  flushDone:    boolean;          -- input this cycle
  readyCount:   0..2;             -- drain transfers the cache takes this cycle
  allocCount:   0..2;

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

procedure removeAt(p: Count);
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
  lq[i].valid := false;
  lq[i].retiring := false;
  lq[i].stage := 0;
  lq[i].issueNow := false;
  lq[i].fresh := false;
end;

procedure clearStore(k: SqIdx);
begin
  undefine sq[k];
  sq[k].valid := false;
  sq[k].retiring := false;
  sq[k].committed := false;
  sq[k].stage := 0;
  sq[k].drain := 0;
  sq[k].issueNow := false;
  sq[k].fresh := false;
end;

function retired(p: Pos): boolean;
begin
  if age[p].isLoad then return lq[age[p].lq].retiring;
  else return sq[age[p].sq].retiring | sq[age[p].sq].committed; endif;
end;

function headPos(): Count;
begin
  for p: Pos do
    if p < ageLen then
      if !retired(p) then return p; endif;
    endif;
  endfor;
  return OPS;
end;

-- ROB bits as commit sees them
function retirable(p: Count): boolean;
begin
  if p >= ageLen then return false; endif;
  if age[p].isLoad then
    return lq[age[p].lq].complete & !lq[age[p].lq].fault;
  else
    return sq[age[p].sq].complete;
  endif;
end;

function expectedValue(i: LqIdx): Bit;
var bit: Bit;
begin
  bit := memory[lq[i].addr];
  for q: Pos do
    if q < loadPos(i) & !age[q].isLoad then
      if sq[age[q].sq].addr = lq[i].addr then bit := sq[age[q].sq].data; endif;
    endif;
  endfor;
  return bit;
end;

function storeRank(k: SqIdx): Count;
var n: Count;
begin
  n := 0;
  for p: Pos do
    if p < storePos(k) & !age[p].isLoad then n := n + 1; endif;
  endfor;
  return n;
end;

function drainsOnPort(): 0..2;
var n: 0..2;
begin
  n := 0;
  for k: SqIdx do if sq[k].drain = 3 then n := n + 1; endif; endfor;
  return n;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

procedure clock();
var
  doFlush:   boolean;
  retire:    array [Pos] of boolean;
  retireLq:  array [LqIdx] of boolean;
  retireSq:  array [SqIdx] of boolean;
  rank:      array [SqIdx] of Count;
  h:         Count;
  busy:      array [Pipe] of boolean;
  taken:     array [Pipe] of boolean;
  hitSource: SqIdx;
  best:      Count;
  found:     boolean;
  mark:      LqIdx;
  transfers: 0..2;
  freeMacro: boolean;
  victim:    Pipe;
begin
  -- commit decision on the ROB bits of this cycle
  doFlush := flushPending;
  for p: Pos do retire[p] := false; endfor;
  if !flushPending then
    h := headPos();
    if h < ageLen then
      if age[h].isLoad & lq[age[h].lq].fault then
        flushPending := true;
      elsif retirable(h) then
        retire[h] := true;
        if h + 1 < ageLen then
          if retirable(h + 1) then retire[h + 1] := true; endif;
        endif;
      endif;
    endif;
  else
    flushPending := false;
  endif;
  for i: LqIdx do retireLq[i] := false; endfor;
  for k: SqIdx do retireSq[k] := false; endfor;
  for p: Pos do
    if retire[p] then
      if age[p].isLoad then
        assert lq[age[p].lq].value = expectedValue(age[p].lq) "load committed with stale data";
        retireLq[age[p].lq] := true;
      else
        retireSq[age[p].sq] := true;
      endif;
    endif;
  endfor;

  -- store pipe, stage 2: LQ compare and oldest select on this cycle's LQ
  for k: SqIdx do
    if sq[k].stage = 2 & sq[k].valid then
      best := OPS;
      for j: LqIdx do
        if lq[j].valid & lq[j].executed & !lq[j].retiring then
          if lq[j].addr = sq[k].addr & loadPos(j) > storePos(k) & loadPos(j) < best then
            best := loadPos(j);
            mark := j;
          endif;
        endif;
      endfor;
      sq[k].marked := (best != OPS);
      if best != OPS then sq[k].markLq := mark; endif;
    endif;
  endfor;

  -- load pipe, stage 1: compare and age select on this cycle's SQ
  for i: LqIdx do
    if lq[i].stage = 1 & !lq[i].valid then
      lq[i].outcome := O_MISS;
    elsif lq[i].stage = 1 then
      best := OPS;
      found := false;
      for k: SqIdx do
        if sq[k].valid & sq[k].addrValid then
          if sq[k].addr = lq[i].addr & storePos(k) < loadPos(i) then
            if !found | storePos(k) > best then
              best := storePos(k);
              hitSource := k;
              found := true;
            endif;
          endif;
        endif;
      endfor;
      if found then
        lq[i].outcome := O_HIT;
        lq[i].source := hitSource;
      else
        lq[i].outcome := O_MISS;
        lq[i].value := memory[lq[i].addr];
      endif;
    endif;
  endfor;

  -- load pipe, stage 3: store-data macro read
  for p: Pipe do busy[p] := false; taken[p] := false; endfor;
  for i: LqIdx do
    if lq[i].stage = 3 & lq[i].outcome = O_HIT then
      busy[lq[i].pipe] := true;
      for k: SqIdx do
        if sq[k].stage = 1 & sq[k].valid & k = lq[i].source then
          error "store-data word read and written at one edge";
        endif;
      endfor;
      lq[i].value := macro[lq[i].source];
    endif;
  endfor;

  -- drain, stage 1: a drain takes a free macro, else displaces a load
  for k: SqIdx do
    if sq[k].drain = 1 then
      freeMacro := false;
      for p: Pipe do
        if !freeMacro & !busy[p] & !taken[p] then
          taken[p] := true;
          freeMacro := true;
        endif;
      endfor;
      if !freeMacro then
        for p: Pipe do
          if !freeMacro & !taken[p] then
            taken[p] := true;
            victim := p;
            freeMacro := true;
          endif;
        endfor;
        assert freeMacro "more drain reads than store-data macros";
        for i: LqIdx do
          if lq[i].stage = 3 & lq[i].outcome = O_HIT & lq[i].pipe = victim then
            lq[i].outcome := O_REPLAY;
            undefine lq[i].value;
            undefine lq[i].source;
          endif;
        endfor;
      endif;
    endif;
  endfor;

  -- drain transfers, port 0 the oldest
  transfers := 0;
  for k: SqIdx do
    if sq[k].drain = 3 then rank[k] := storeRank(k); else rank[k] := OPS; endif;
  endfor;
  for r: 0..1 do
    for k: SqIdx do
      if rank[k] = r & transfers < readyCount & transfers = r then
        memory[sq[k].addr] := sq[k].data;
        removeAt(storePos(k));
        clearStore(k);
        transfers := transfers + 1;
      endif;
    endfor;
  endfor;

  -- drain stages
  for k: SqIdx do
    if sq[k].drain = 1 | sq[k].drain = 2 then
      sq[k].drain := sq[k].drain + 1;
    endif;
  endfor;

  -- store pipe: SQ write, set ports, stage advance
  for k: SqIdx do
    switch sq[k].stage
    case 1:
      if sq[k].valid then
        sq[k].addrValid := true;
        macro[k] := sq[k].data;
        sq[k].stage := 2;
      else
        clearStore(k);
      endif;
    case 2:
      sq[k].stage := 3;
    case 3:
      if sq[k].valid then
        sq[k].complete := true;
        if sq[k].marked then
          assert lq[sq[k].markLq].valid & !lq[sq[k].markLq].retiring
            "ordering mark for a load that has left the ROB";
          lq[sq[k].markLq].fault := true;
        endif;
        sq[k].marked := false;
        undefine sq[k].markLq;
        sq[k].stage := 0;
      else
        clearStore(k);
      endif;
    endswitch;
  endfor;

  -- load pipe: LQ write, completion, stage advance
  for i: LqIdx do
    switch lq[i].stage
    case 0:
    case 1:
      if lq[i].valid then
        lq[i].executed := true;
        lq[i].stage := 2;
      else
        clearLoad(i);
      endif;
    case 6:
      if !lq[i].valid then
        clearLoad(i);
      elsif lq[i].outcome = O_REPLAY then
        lq[i].stage := 0;
        undefine lq[i].outcome;
        undefine lq[i].pipe;
      else
        lq[i].done := true;
        lq[i].complete := true;
        lq[i].stage := 0;
        undefine lq[i].outcome;
        undefine lq[i].source;
        undefine lq[i].pipe;
      endif;
    else
      lq[i].stage := lq[i].stage + 1;
    endswitch;
  endfor;

  -- issue
  for i: LqIdx do
    if lq[i].issueNow then
      lq[i].issueNow := false;
      lq[i].stage := 1;
      undefine lq[i].value;
    endif;
  endfor;
  for k: SqIdx do
    if sq[k].issueNow then
      sq[k].issueNow := false;
      sq[k].issued := true;
      sq[k].stage := 1;
    endif;
  endfor;

  -- LSQ sees last cycle's commit
  for i: LqIdx do
    if lq[i].retiring then
      removeAt(loadPos(i));
      clearLoad(i);
    endif;
  endfor;
  for k: SqIdx do
    if sq[k].retiring then
      sq[k].retiring := false;
      sq[k].committed := true;
    endif;
  endfor;

  -- this cycle's retirements; a store's drain reads from the next cycle
  for i: LqIdx do if retireLq[i] then lq[i].retiring := true; endif; endfor;
  for k: SqIdx do
    if retireSq[k] then
      sq[k].retiring := true;
      sq[k].drain := 1;
    endif;
  endfor;

  -- flush: every entry still in the ROB
  if doFlush then
    h := headPos();
    while ageLen > h do
      if age[ageLen - 1].isLoad then
        clearLoad(age[ageLen - 1].lq);
      else
        clearStore(age[ageLen - 1].sq);
      endif;
      undefine age[ageLen - 1];
      ageLen := ageLen - 1;
    endwhile;
    flushWait := true;
  elsif flushWait & flushDone then
    flushWait := false;
  endif;

  -- next cycle
  for i: LqIdx do lq[i].fresh := false; endfor;
  for k: SqIdx do sq[k].fresh := false; endfor;
  allocCount := 0;
  undefine readyCount;
  undefine flushDone;
end;

-- ============================================================================
-- Inputs of one cycle
-- ============================================================================

ruleset i: LqIdx do
  rule "dispatch load"
    !lq[i].valid & !flushWait & !flushPending
    & ageLen < OPS & allocCount < 2
  ==>
  begin
    assert lq[i].stage = 0 "LQ entry allocated while its flushed load is in the forwarding pipe";
    lq[i].valid := true;
    lq[i].fresh := true;
    lq[i].executed := false;
    lq[i].done := false;
    lq[i].complete := false;
    lq[i].fault := false;
    age[ageLen].isLoad := true;
    age[ageLen].lq := i;
    ageLen := ageLen + 1;
    allocCount := allocCount + 1;
  end;
endruleset;

ruleset k: SqIdx do
  rule "dispatch store"
    !sq[k].valid & sq[k].drain = 0
    & !flushWait & !flushPending & ageLen < OPS & allocCount < 2
  ==>
  begin
    assert sq[k].stage = 0 "SQ entry allocated while its flushed store is in the store pipe";
    sq[k].valid := true;
    sq[k].fresh := true;
    sq[k].issued := false;
    sq[k].addrValid := false;
    sq[k].complete := false;
    age[ageLen].isLoad := false;
    age[ageLen].sq := k;
    ageLen := ageLen + 1;
    allocCount := allocCount + 1;
  end;
endruleset;

-- A load allocated this cycle is seen by the pipes from the next one.
ruleset i: LqIdx; p: Pipe; a: Bit do
  rule "load issue"
    lq[i].valid & !lq[i].fresh & !lq[i].retiring
    & lq[i].stage = 0 & !lq[i].done & !lq[i].issueNow
    & forall j: LqIdx do !(lq[j].issueNow & lq[j].pipe = p) endforall
    & (isundefined(lq[i].addr) | lq[i].addr = a)
  ==>
  begin
    lq[i].issueNow := true;
    lq[i].pipe := p;
    lq[i].addr := a;
  end;
endruleset;

ruleset k: SqIdx; a: Bit; d: Bit do
  rule "store issue"
    sq[k].valid & !sq[k].fresh & !sq[k].issued & !sq[k].issueNow
    & forall m: SqIdx do !sq[m].issueNow endforall
  ==>
  begin
    sq[k].issueNow := true;
    sq[k].addr := a;
    sq[k].data := d;
  end;
endruleset;

-- Between the flush and cmt_flush_done the pipes may still issue micro-ops
-- of the flushed groups, whose entries are no longer valid.
ruleset i: LqIdx; p: Pipe; a: Bit do
  rule "flushed load issue"
    flushWait & !lq[i].valid & lq[i].stage = 0 & !lq[i].issueNow
    & forall j: LqIdx do !(lq[j].issueNow & lq[j].pipe = p) endforall
  ==>
  begin
    lq[i].issueNow := true;
    lq[i].pipe := p;
    lq[i].addr := a;
  end;
endruleset;

ruleset k: SqIdx; a: Bit; d: Bit do
  rule "flushed store issue"
    flushWait & !sq[k].valid & sq[k].stage = 0 & sq[k].drain = 0 & !sq[k].issueNow
    & forall m: SqIdx do !sq[m].issueNow endforall
  ==>
  begin
    sq[k].issueNow := true;
    sq[k].addr := a;
    sq[k].data := d;
  end;
endruleset;

function flushedIssue(): boolean;
begin
  for i: LqIdx do if lq[i].issueNow & !lq[i].valid then return true; endif; endfor;
  for k: SqIdx do if sq[k].issueNow & !sq[k].valid then return true; endif; endfor;
  return false;
end;

-- The cache takes port 1 only together with port 0. From the cycle of
-- cmt_flush_done the pipes issue nothing of the flushed groups.
ruleset n: 0..2; f: boolean do
  rule "drain ready, flush done and clock edge"
    n <= drainsOnPort() & (flushWait | !f) & !(f & flushedIssue())
  ==>
  begin
    readyCount := n;
    flushDone := f;
    clock();
  end;
endruleset;

-- ============================================================================
-- Start and properties
-- ============================================================================

startstate
begin
  for i: LqIdx do clearLoad(i); endfor;
  for k: SqIdx do clearStore(k); endfor;
  for k: SqIdx do macro[k] := 0; endfor;
  undefine age;
  ageLen := 0;
  for a: Bit do memory[a] := 0; endfor;
  flushPending := false;
  flushWait := false;
  allocCount := 0;
  undefine readyCount;
  undefine flushDone;
end;

liveness "queues can always empty"
  ageLen = 0;
