-- Work stealing of one tile, every port register and top stage a one-slot stage

-- run.sh puts the sizes and the rule switches in front of this file as constants.

type
  Part: 0..PARTS-1;
  Row: 0..ROWS-1;
  Chunk: 0..CHUNKS-1;
  Load: 0..CHUNKS;
  Bank: 0..1;
  GlobalRow: 0..PARTS*ROWS-1;
  StreamStep: 0..(CHUNKS+1)*(PARTS+1);
  RowCount: 0..ROWS;
  RowState: enum {Queued, Claimed, Lent, Merged};
  Kind: enum {Request, Grant, Refusal, Sums};

  -- what the sums were computed from
  Data: record
    row: GlobalRow;
    act: Load;
    grad: Load;
  end;

  Work: record
    busy: boolean;
    row: Row;
    chunk: Chunk;
    stolen: boolean;
    victim: Part;
    data: Data;
  end;

  ColumnRead: record
    busy: boolean;
    row: Row;
    chunk: Chunk;
    thief: Part;
  end;

  Message: record
    full: boolean;
    kind: Kind;
    thief: Part;
    victim: Part;
    row: Row;
    chunk: Chunk;
    data: Data;
  end;

var
  -- row control
  state: array [Part] of array [Chunk] of array [Row] of RowState;
  decoder: array [Part] of Work;
  skip: array [Part] of Work;
  held: array [Part] of Work;
  column: array [Part] of ColumnRead;
  waiting: array [Part] of boolean;

  -- buffers and stream
  actBuffer: array [Part] of array [Bank] of Load;
  gradBuffer: array [Part] of array [Bank] of Load;
  stream: StreamStep;
  drained: array [Part] of RowCount;

  -- stages
  requestPort: array [Part] of Message;
  scheduler: Message;
  victimRequestPort: array [Part] of Message;
  answerPort: array [Part] of Message;
  centreRead: array [Part] of Message;
  thiefAnswerPort: array [Part] of Message;
  returnPort: array [Part] of Message;
  centreReturn: array [Part] of Message;
  victimReturnPort: array [Part] of Message;

-- helpers

procedure empty(var m: Message);
begin
  undefine m;
  m.full := false;
end;

procedure idleWork(var w: Work);
begin
  undefine w;
  w.busy := false;
end;

function loaded(p: Part; c: Chunk): boolean;
begin
  return !isundefined(actBuffer[p][c % 2]) & actBuffer[p][c % 2] = c
       & !isundefined(gradBuffer[p][c % 2]) & gradBuffer[p][c % 2] = c;
end;

function finished(p: Part; c: Chunk): boolean;
begin
  return forall r: Row do
    state[p][c][r] = Merged | (!BARRIER_COUNTS_STEALS & state[p][c][r] = Lent)
  endforall;
end;

-- lowest queued own row of a loaded chunk
function nextOwn(p: Part; var c: Chunk; var r: Row): boolean;
begin
  for i: Chunk do
    if loaded(p, i) then
      for j: Row do
        if state[p][i][j] = Queued then
          c := i;
          r := j;
          return true;
        endif;
      endfor;
    endif;
  endfor;
  return false;
end;

function blocked(p: Part; c: Chunk; r: Row): boolean;
begin
  if WAIT_LENT & c > 0 then
    if state[p][c - 1][r] = Lent then
      return true;
    endif;
  endif;
  return TILE_START_GUARD & r >= drained[p];
end;

function hasOwn(p: Part): boolean;
var c: Chunk; r: Row;
begin
  return nextOwn(p, c, r);
end;

function mayRunOwn(p: Part): boolean;
var c: Chunk; r: Row;
begin
  if nextOwn(p, c, r) then
    return !blocked(p, c, r);
  endif;
  return false;
end;

function holdsStolen(p: Part): boolean;
begin
  return held[p].busy
       | (decoder[p].busy & decoder[p].stolen)
       | (skip[p].busy & skip[p].stolen);
end;

function idle(p: Part): boolean;
begin
  return !waiting[p] & !holdsStolen(p) & !mayRunOwn(p);
end;

function gradReadPending(p: Part; c: Chunk): boolean;
begin
  return (decoder[p].busy & decoder[p].chunk = c)
       | (skip[p].busy & skip[p].chunk = c)
       | (held[p].busy & held[p].chunk = c);
end;

function actReadPending(p: Part; c: Chunk): boolean;
begin
  return (column[p].busy & column[p].chunk = c)
       | (decoder[p].busy & !decoder[p].stolen & decoder[p].chunk = c);
end;

function lendable(v: Part; c: Chunk; r: Row): boolean;
begin
  if !(state[v][c][r] = Queued | (!VICTIM_OWNS_QUEUE & state[v][c][r] = Claimed)) then
    return false;
  endif;
  if LEND_ONCE & exists k: Chunk do state[v][k][r] = Lent endexists then
    return false;
  endif;
  if LEND_AFTER_OWN & exists k: Chunk do k < c & state[v][k][r] = Claimed endexists then
    return false;
  endif;
  return !TILE_LEND_GUARD | r < drained[v];
end;

-- current chunk is the chunk of the next own row; last lendable row of it
function pickLend(v: Part; var c: Chunk; var r: Row): boolean;
var first: Row; found: boolean;
begin
  if VICTIM_OWNS_QUEUE then
    if !nextOwn(v, c, first) then
      return false;
    endif;
  else
    -- the victim trusts the scheduler's view, so a claimed row may go as well
    found := false;
    for i := CHUNKS - 1 to 0 by -1 do
      if loaded(v, i) & exists j: Row do state[v][i][j] = Queued | state[v][i][j] = Claimed endexists then
        c := i;
        found := true;
      endif;
    endfor;
    if !found then
      return false;
    endif;
  endif;
  for i := ROWS - 1 to 0 by -1 do
    if lendable(v, c, i) then
      r := i;
      return true;
    endif;
  endfor;
  return false;
end;

procedure merge(p: Part; c: Chunk; r: Row; d: Data; returned: boolean);
begin
  assert state[p][c][r] != Merged "row merged twice";
  if returned then
    assert state[p][c][r] = Lent "returned sums for a row that is not lent";
  endif;
  assert forall k: Chunk do k >= c | state[p][k][r] = Merged endforall "row merged out of chunk order";
  assert d.row = p * ROWS + r & d.act = c & d.grad = c "merged sums belong to another row or chunk";
  assert r < drained[p] "merge overwrites an unsent row of tile t";
  state[p][c][r] := Merged;
end;

startstate
begin
  for p: Part do
    for c: Chunk do
      for r: Row do
        if p < OWNERS then
          state[p][c][r] := Queued;
        else
          state[p][c][r] := Merged;
        endif;
      endfor;
    endfor;
    idleWork(decoder[p]);
    idleWork(skip[p]);
    idleWork(held[p]);
    undefine column[p];
    column[p].busy := false;
    waiting[p] := false;
    undefine actBuffer[p];
    undefine gradBuffer[p];
    if p < STALLED then
      drained[p] := 0;
    else
      drained[p] := ROWS;
    endif;
    empty(requestPort[p]);
    empty(victimRequestPort[p]);
    empty(answerPort[p]);
    empty(centreRead[p]);
    empty(thiefAnswerPort[p]);
    empty(returnPort[p]);
    empty(centreReturn[p]);
    empty(victimReturnPort[p]);
  endfor;
  empty(scheduler);
  stream := 0;
end;

-- inbound stream: gradients of chunk k to all partitions, then each partition's columns
-- The last load carries a chunk that is not worked, it only has to find its buffers free.

function streamReady(): boolean;
var k: Load; j: 0..PARTS;
begin
  k := stream / (PARTS + 1);
  j := stream % (PARTS + 1);
  if k < 2 then
    return true;
  endif;
  if j = 0 then
    return forall q: Part do finished(q, k - 2) endforall;
  endif;
  return finished(j - 1, k - 2) & !(ACT_WAITS_READ & column[j - 1].busy & column[j - 1].chunk = k - 2);
end;

rule "stream delivers"
  stream < (CHUNKS + 1) * (PARTS + 1) & streamReady()
==>
var k: Load; j: 0..PARTS;
begin
  k := stream / (PARTS + 1);
  j := stream % (PARTS + 1);
  if j = 0 then
    for q: Part do
      if LOAD_CHECKS & k >= 2 then
        assert !gradReadPending(q, k - 2) "gradient buffer reloaded under a pending read";
      endif;
      gradBuffer[q][k % 2] := k;
    endfor;
  else
    if LOAD_CHECKS & k >= 2 then
      assert !actReadPending(j - 1, k - 2) "activation buffer reloaded under a pending read";
    endif;
    actBuffer[j - 1][k % 2] := k;
  endif;
  stream := stream + 1;
end;

-- out_ready releases the rows of tile t from the bank in row order, after any stall
ruleset p: Part do
  rule "tile t row written back"
    drained[p] < ROWS
  ==>
  begin
    drained[p] := drained[p] + 1;
  end;
endruleset;

ruleset p: Part do

  -- own pipeline

  rule "decoder claims own row"
    !decoder[p].busy & mayRunOwn(p) & (!HELD_FIRST | !held[p].busy)
  ==>
  var c: Chunk; r: Row;
  begin
    if nextOwn(p, c, r) then
      state[p][c][r] := Claimed;
      decoder[p].busy := true;
      decoder[p].row := r;
      decoder[p].chunk := c;
      decoder[p].stolen := false;
    endif;
  end;

  rule "decoder takes stolen row"
    !decoder[p].busy & held[p].busy & (HELD_FIRST | !hasOwn(p))
  ==>
  begin
    decoder[p] := held[p];
    idleWork(held[p]);
  end;

  rule "skip unit takes decoded row"
    !skip[p].busy & decoder[p].busy
  ==>
  begin
    skip[p] := decoder[p];
    if !skip[p].stolen then
      assert !isundefined(actBuffer[p][skip[p].chunk % 2]) "column read of an empty buffer";
      skip[p].data.row := p * ROWS + skip[p].row;
      skip[p].data.act := actBuffer[p][skip[p].chunk % 2];
    endif;
    idleWork(decoder[p]);
  end;

  rule "skip unit finishes row"
    skip[p].busy & (!skip[p].stolen | !returnPort[p].full)
  ==>
  begin
    assert !isundefined(gradBuffer[p][skip[p].chunk % 2]) "gradient read of an empty buffer";
    skip[p].data.grad := gradBuffer[p][skip[p].chunk % 2];
    if skip[p].stolen then
      returnPort[p].full := true;
      returnPort[p].kind := Sums;
      returnPort[p].thief := p;
      returnPort[p].victim := skip[p].victim;
      returnPort[p].row := skip[p].row;
      returnPort[p].chunk := skip[p].chunk;
      returnPort[p].data := skip[p].data;
    else
      merge(p, skip[p].chunk, skip[p].row, skip[p].data, false);
    endif;
    idleWork(skip[p]);
  end;

  -- thief side

  rule "thief requests"
    idle(p) & !requestPort[p].full
  ==>
  begin
    requestPort[p].full := true;
    requestPort[p].kind := Request;
    requestPort[p].thief := p;
    waiting[p] := true;
  end;

  rule "request enters scheduler"
    requestPort[p].full & !scheduler.full
  ==>
  begin
    scheduler := requestPort[p];
    empty(requestPort[p]);
  end;

  rule "answer reaches thief port"
    centreRead[p].full & !thiefAnswerPort[p].full
  ==>
  begin
    thiefAnswerPort[p] := centreRead[p];
    empty(centreRead[p]);
  end;

  rule "thief takes answer"
    thiefAnswerPort[p].full
  ==>
  begin
    assert thiefAnswerPort[p].thief = p "answer delivered to another thief";
    if thiefAnswerPort[p].kind = Grant then
      assert waiting[p] & !holdsStolen(p) "grant without an open request";
      held[p].busy := true;
      held[p].row := thiefAnswerPort[p].row;
      held[p].chunk := thiefAnswerPort[p].chunk;
      held[p].stolen := true;
      held[p].victim := thiefAnswerPort[p].victim;
      held[p].data := thiefAnswerPort[p].data;
    elsif thiefAnswerPort[p].kind = Refusal then
      assert waiting[p] "refusal without an open request";
    else
      error "unexpected message at the thief answer port";
    endif;
    waiting[p] := false;
    empty(thiefAnswerPort[p]);
  end;

  rule "sums leave thief port"
    returnPort[p].full & !centreReturn[returnPort[p].victim].full
  ==>
  begin
    centreReturn[returnPort[p].victim] := returnPort[p];
    empty(returnPort[p]);
  end;

  -- victim side

  rule "victim answers request"
    victimRequestPort[p].full & !column[p].busy & !answerPort[p].full
  ==>
  var c: Chunk; r: Row; thief: Part;
  begin
    assert victimRequestPort[p].kind = Request "unexpected message at the victim request port";
    thief := victimRequestPort[p].thief;
    if pickLend(p, c, r) then
      state[p][c][r] := Lent;
      column[p].busy := true;
      column[p].row := r;
      column[p].chunk := c;
      column[p].thief := thief;
    else
      answerPort[p].full := true;
      answerPort[p].kind := Refusal;
      answerPort[p].thief := thief;
      answerPort[p].victim := p;
    endif;
    empty(victimRequestPort[p]);
  end;

  rule "column read completes"
    column[p].busy & !answerPort[p].full
  ==>
  begin
    assert !isundefined(actBuffer[p][column[p].chunk % 2]) "column read of an empty buffer";
    answerPort[p].full := true;
    answerPort[p].kind := Grant;
    answerPort[p].thief := column[p].thief;
    answerPort[p].victim := p;
    answerPort[p].row := column[p].row;
    answerPort[p].chunk := column[p].chunk;
    answerPort[p].data.row := p * ROWS + column[p].row;
    answerPort[p].data.act := actBuffer[p][column[p].chunk % 2];
    undefine column[p];
    column[p].busy := false;
  end;

  rule "answer leaves victim port"
    answerPort[p].full & !centreRead[answerPort[p].thief].full
  ==>
  begin
    centreRead[answerPort[p].thief] := answerPort[p];
    empty(answerPort[p]);
  end;

  rule "sums reach victim port"
    centreReturn[p].full & !victimReturnPort[p].full
  ==>
  begin
    victimReturnPort[p] := centreReturn[p];
    empty(centreReturn[p]);
  end;

  -- returned sums have their own adder input, so this rule is never held back
  rule "victim merges returned sums"
    victimReturnPort[p].full
  ==>
  begin
    assert victimReturnPort[p].kind = Sums "unexpected message at the victim return port";
    assert victimReturnPort[p].victim = p "sums delivered to another victim";
    merge(p, victimReturnPort[p].chunk, victimReturnPort[p].row, victimReturnPort[p].data, true);
    empty(victimReturnPort[p]);
  end;

endruleset;

-- scheduler, one request a cycle
-- Its work counts may be any number of cycles old, so it may forward a request to any
-- other partition that owns rows, or refuse it as if no partition reported work.

ruleset v: Part do
  rule "scheduler forwards request"
    scheduler.full & scheduler.thief != v & v < OWNERS & !victimRequestPort[v].full
  ==>
  begin
    assert scheduler.kind = Request "unexpected message at the scheduler";
    victimRequestPort[v] := scheduler;
    victimRequestPort[v].victim := v;
    empty(scheduler);
  end;
endruleset;

rule "scheduler refuses request"
  scheduler.full & !centreRead[scheduler.thief].full
==>
begin
  assert scheduler.kind = Request "unexpected message at the scheduler";
  centreRead[scheduler.thief].full := true;
  centreRead[scheduler.thief].kind := Refusal;
  centreRead[scheduler.thief].thief := scheduler.thief;
  empty(scheduler);
end;

liveness "tile finishes"
  forall p: Part do
    forall c: Chunk do
      forall r: Row do
        state[p][c][r] = Merged
      endforall
    endforall
  endforall
  & stream = (CHUNKS + 1) * (PARTS + 1);
