-- Snoop filter bank pipeline model

const
  CORES: 2;
  LINES: 2;
  WAYS: 1;
  REQUEST_QUEUE: 1;
  HINT_QUEUE: 1;
  BACKINV_DEPTH: 2;
  PARK_DEPTH: 1;
  FE_REQUESTS: 1;
  FE_HINTS: 1;

  REVISION_B: true;

  -- switches for the expected-failure runs
  S1_BYPASS: true;
  FILL_PENDING_HOLD: true;
  FRONT_END_FILL_HOLD: true;
  HOLD_STALL: true;
  PARK_OLDER_FILL: true;
  PARK_MATCH_CORRECTION: true;

type
  Core: scalarset(CORES);
  Line: scalarset(LINES);
  WayId: 0..WAYS-1;
  BackInvId: scalarset(BACKINV_DEPTH);
  ParkId: 0..PARK_DEPTH-1;
  Count: 0..CORES;

  Kind: enum { RdShared, RdUnique, Evict, CleanEvict, BackInvAck };
  Holding: enum { NotHeld, HeldShared, HeldExclusive };

  Entry: record
    kind: Kind;
    core: Core;
    line: Line;
    fill_pending: boolean;
  end;

  Way: record
    valid: boolean;
    line: Line;
    exclusive: boolean;
    presence: array[Core] of boolean;
  end;

  Row: array[WayId] of Way;

  BackInvEntry: record
    valid: boolean;
    line: Line;
    count: Count;
  end;

  ParkEntry: record
    valid: boolean;
    core: Core;
    line: Line;
    rank: ParkId;
  end;

  ParkVector: array[ParkId] of boolean;

  Outstanding: record
    valid: boolean;
    kind: Kind;
    line: Line;
    dropped: boolean;
  end;

var
  -- cores, seen through their effect on the bank
  holding: array[Core] of array[Line] of Holding;
  owes_ack: array[Core] of array[Line] of boolean;
  request: array[Core] of Outstanding;

  -- front end buffers, oldest first
  fe_count: 0..FE_REQUESTS+FE_HINTS;
  fe: array[0..FE_REQUESTS+FE_HINTS-1] of Entry;

  -- bank queues, oldest first
  queue_count: 0..REQUEST_QUEUE+HINT_QUEUE;
  queue: array[0..REQUEST_QUEUE+HINT_QUEUE-1] of Entry;
  held_valid: boolean;
  held: Entry;

  -- pipeline
  issue_cycle: boolean;
  s1_valid: boolean;
  s1_entry: Entry;
  s1_read: Row;
  s1_fill_queued: boolean;
  s1_park_match: ParkVector;
  s2_valid: boolean;
  s2_entry: Entry;
  s2_row: Row;
  s2_held: boolean;
  s2_fill_queued: boolean;
  s2_park_match: ParkVector;
  s3_valid: boolean;
  s3_row: Row;

  -- tables
  macro: Row;
  backinv: array[BackInvId] of BackInvEntry;
  park_enable: boolean;
  park: array[ParkId] of ParkEntry;

-- Helpers

function is_request(kind: Kind): boolean;
begin
  return kind = RdShared | kind = RdUnique | kind = Evict;
end;

function is_fill(kind: Kind): boolean;
begin
  return kind = RdShared | kind = RdUnique;
end;

function fe_kinds(want_request: boolean): 0..FE_REQUESTS+FE_HINTS;
var n: 0..FE_REQUESTS+FE_HINTS;
begin
  n := 0;
  for i: 0..FE_REQUESTS+FE_HINTS-1 do
    if i < fe_count then
      if is_request(fe[i].kind) = want_request then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function queue_kinds(want_request: boolean): 0..REQUEST_QUEUE+HINT_QUEUE;
var n: 0..REQUEST_QUEUE+HINT_QUEUE;
begin
  n := 0;
  for i: 0..REQUEST_QUEUE+HINT_QUEUE-1 do
    if i < queue_count then
      if is_request(queue[i].kind) = want_request then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function fe_first(want_request: boolean): 0..FE_REQUESTS+FE_HINTS;
var at: 0..FE_REQUESTS+FE_HINTS;
begin
  at := fe_count;
  for i: 0..FE_REQUESTS+FE_HINTS-1 do
    if i < fe_count & at = fe_count then
      if is_request(fe[i].kind) = want_request then at := i; endif;
    endif;
  endfor;
  return at;
end;

function queue_first(want_request: boolean): 0..REQUEST_QUEUE+HINT_QUEUE;
var at: 0..REQUEST_QUEUE+HINT_QUEUE;
begin
  at := queue_count;
  for i: 0..REQUEST_QUEUE+HINT_QUEUE-1 do
    if i < queue_count & at = queue_count then
      if is_request(queue[i].kind) = want_request then at := i; endif;
    endif;
  endfor;
  return at;
end;

procedure fe_remove(at: 0..FE_REQUESTS+FE_HINTS-1);
begin
  for i: 0..FE_REQUESTS+FE_HINTS-2 do
    if i >= at & i + 1 < fe_count then fe[i] := fe[i+1]; endif;
  endfor;
  fe_count := fe_count - 1;
  undefine fe[fe_count];
end;

procedure queue_remove(at: 0..REQUEST_QUEUE+HINT_QUEUE-1);
begin
  for i: 0..REQUEST_QUEUE+HINT_QUEUE-2 do
    if i >= at & i + 1 < queue_count then queue[i] := queue[i+1]; endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure fe_append(c: Core; kind: Kind; l: Line);
var pending_fill: boolean;
begin
  pending_fill := false;
  if kind = CleanEvict then
    pending_fill := exists i: 0..FE_REQUESTS+FE_HINTS-1 do
      i < fe_count & is_fill(fe[i].kind) & fe[i].core = c & fe[i].line = l
    endexists;
  endif;
  fe[fe_count].kind := kind;
  fe[fe_count].core := c;
  fe[fe_count].line := l;
  fe[fe_count].fill_pending := pending_fill;
  fe_count := fe_count + 1;
end;

function holder_count(w: Way): Count;
var n: Count;
begin
  n := 0;
  for c: Core do
    if w.presence[c] then n := n + 1; endif;
  endfor;
  return n;
end;

function view(): Row;
begin
  if s3_valid then return s3_row; endif;
  return macro;
end;

function tracked(c: Core; l: Line): boolean;
var row: Row;
begin
  row := view();
  return exists w: WayId do row[w].valid & row[w].line = l & row[w].presence[c] endexists;
end;

function unique_lines(): boolean;
var row: Row;
begin
  row := view();
  return forall w: WayId do forall x: WayId do
    w = x | !row[w].valid | !row[x].valid | row[w].line != row[x].line
  endforall endforall;
end;

function backinv_match(l: Line): boolean;
begin
  return exists b: BackInvId do backinv[b].valid & backinv[b].line = l endexists;
end;

-- A fill reserves a table entry from issue until its S2.
function backinv_room(): boolean;
var used: 0..BACKINV_DEPTH+1;
begin
  used := 0;
  for b: BackInvId do
    if backinv[b].valid then used := used + 1; endif;
  endfor;
  if s2_valid & !s2_held & is_fill(s2_entry.kind) then used := used + 1; endif;
  return used < BACKINV_DEPTH;
end;

procedure invalidate_way(var w: Way);
begin
  undefine w;
  w.valid := false;
end;

-- Free one slot of the parking buffer and close the gap in the parking order.
procedure free_slot(p: ParkId);
var rank: ParkId;
begin
  if park[p].valid then
    rank := park[p].rank;
    undefine park[p];
    park[p].valid := false;
    for q: ParkId do
      if park[q].valid & park[q].rank > rank then park[q].rank := park[q].rank - 1; endif;
    endfor;
  endif;
end;

function park_matches(c: Core; l: Line): ParkVector;
var match: ParkVector;
begin
  for p: ParkId do
    match[p] := park[p].valid & park[p].core = c & park[p].line = l;
  endfor;
  return match;
end;

-- Cores

ruleset c: Core; l: Line do

  rule "core reads shared"
    !request[c].valid & holding[c][l] = NotHeld & fe_kinds(true) < FE_REQUESTS
  ==>
    fe_append(c, RdShared, l);
    request[c].valid := true;
    request[c].kind := RdShared;
    request[c].line := l;
    request[c].dropped := false;
  endrule;

  rule "core reads unique"
    !request[c].valid & holding[c][l] != HeldExclusive & fe_kinds(true) < FE_REQUESTS
  ==>
    fe_append(c, RdUnique, l);
    request[c].valid := true;
    request[c].kind := RdUnique;
    request[c].line := l;
    request[c].dropped := false;
  endrule;

  rule "core evicts"
    !request[c].valid & holding[c][l] != NotHeld & fe_kinds(true) < FE_REQUESTS
  ==>
    holding[c][l] := NotHeld;
    fe_append(c, Evict, l);
    request[c].valid := true;
    request[c].kind := Evict;
    request[c].line := l;
    undefine request[c].dropped;
  endrule;

  rule "core drops clean line"
    holding[c][l] != NotHeld & fe_kinds(false) < FE_HINTS &
    !(request[c].valid & request[c].line = l)
  ==>
    holding[c][l] := NotHeld;
    fe_append(c, CleanEvict, l);
  endrule;

  rule "core drops pending fill"
    request[c].valid & request[c].line = l & is_fill(request[c].kind) & !request[c].dropped &
    fe_kinds(false) < FE_HINTS
  ==>
    request[c].dropped := true;
    holding[c][l] := NotHeld;
    fe_append(c, CleanEvict, l);
  endrule;

  rule "core acknowledges back-invalidation"
    owes_ack[c][l] & fe_kinds(false) < FE_HINTS
  ==>
    owes_ack[c][l] := false;
    fe_append(c, BackInvAck, l);
  endrule;

endruleset;

-- Policy register

rule "policy clears park_enable"
  REVISION_B & park_enable
==>
  park_enable := false;
  for p: ParkId do free_slot(p); endfor;
endrule;

rule "policy sets park_enable"
  REVISION_B & !park_enable
==>
  park_enable := true;
endrule;

-- S2 work

procedure answer(e: Entry; exclusive: boolean);
begin
  if e.kind = Evict then
    undefine request[e.core];
    request[e.core].valid := false;
    return;
  endif;
  if !request[e.core].dropped then
    if exclusive then
      holding[e.core][e.line] := HeldExclusive;
    else
      holding[e.core][e.line] := HeldShared;
    endif;
  endif;
  undefine request[e.core];
  request[e.core].valid := false;
end;

procedure clear_bit(var row: Row; c: Core; l: Line);
begin
  for w: WayId do
    if row[w].valid & row[w].line = l then
      if row[w].presence[c] then
        assert holding[c][l] = NotHeld "CleanEvict cleared the bit of a core that holds the line";
      endif;
      row[w].presence[c] := false;
      if holder_count(row[w]) = 0 then invalidate_way(row[w]); endif;
    endif;
  endfor;
end;

procedure backinv_fill(l: Line; count: Count);
var taken: boolean;
begin
  taken := false;
  for b: BackInvId do
    if !taken & !backinv[b].valid then
      backinv[b].valid := true;
      backinv[b].line := l;
      backinv[b].count := count;
      taken := true;
    endif;
  endfor;
  assert taken "back-invalidation table overflow";
end;

procedure backinv_ack(l: Line);
var done: boolean;
begin
  done := false;
  for b: BackInvId do
    if !done & backinv[b].valid & backinv[b].line = l then
      backinv[b].count := backinv[b].count - 1;
      if backinv[b].count = 0 then
        undefine backinv[b];
        backinv[b].valid := false;
      endif;
      done := true;
    endif;
  endfor;
end;

function park_used(): 0..PARK_DEPTH;
var n: 0..PARK_DEPTH;
begin
  n := 0;
  for p: ParkId do
    if park[p].valid then n := n + 1; endif;
  endfor;
  return n;
end;

-- Park a missing hint in the lowest free slot, or in place of the oldest entry.
procedure park_hint(e: Entry; var released: ParkVector; var written: ParkVector);
var
  slot: ParkId;
  found: boolean;
  used: 0..PARK_DEPTH;
begin
  used := park_used();
  found := false;
  for p: ParkId do
    if !found & !park[p].valid then slot := p; found := true; endif;
  endfor;
  if !found then
    for p: ParkId do
      if park[p].rank = 0 then slot := p; endif;
    endfor;
    free_slot(slot);
    released[slot] := true;
    used := used - 1;
  endif;
  park[slot].valid := true;
  park[slot].core := e.core;
  park[slot].line := e.line;
  park[slot].rank := used;
  written[slot] := true;
end;

-- Apply the hints that the request matched at S0, after its own update, then free them.
procedure apply_parked(var row: Row; c: Core; l: Line; var released: ParkVector);
begin
  for p: ParkId do
    if s2_park_match[p] & park[p].valid then
      assert park[p].core = c & park[p].line = l "a fill applied a parked hint of another core or line";
      clear_bit(row, c, l);
      free_slot(p);
      released[p] := true;
    endif;
  endfor;
end;

procedure stage2_request(e: Entry; var row: Row; var released: ParkVector);
var
  hit: boolean;
  found: boolean;
  w: WayId;
  r: Core;
  l: Line;
  exclusive: boolean;
  victim_holders: Count;
begin
  r := e.core;
  l := e.line;
  hit := false;
  for x: WayId do
    if row[x].valid & row[x].line = l then hit := true; w := x; endif;
  endfor;

  -- evict
  if e.kind = Evict then
    if hit then
      row[w].presence[r] := false;
      if holder_count(row[w]) = 0 then invalidate_way(row[w]); endif;
    endif;
    answer(e, false);
    return;
  endif;

  if hit then
    if e.kind = RdShared then
      if row[w].exclusive & holder_count(row[w]) = 1 & !row[w].presence[r] then
        for c: Core do
          if row[w].presence[c] & holding[c][l] = HeldExclusive then holding[c][l] := HeldShared; endif;
        endfor;
        row[w].exclusive := false;
      endif;
      row[w].presence[r] := true;
      exclusive := row[w].exclusive & holder_count(row[w]) = 1;
    else
      for c: Core do
        if row[w].presence[c] & c != r then holding[c][l] := NotHeld; endif;
        row[w].presence[c] := (c = r);
      endfor;
      row[w].exclusive := true;
      exclusive := true;
    endif;
  else
    found := false;
    for x: WayId do
      if !found & !row[x].valid then found := true; w := x; endif;
    endfor;

    -- evict a valid way, lowest number first
    if !found then
      w := 0;
      victim_holders := holder_count(row[w]);
      for c: Core do
        if row[w].presence[c] then
          holding[c][row[w].line] := NotHeld;
          owes_ack[c][row[w].line] := true;
        endif;
      endfor;
      backinv_fill(row[w].line, victim_holders);
    endif;
    undefine row[w];
    row[w].valid := true;
    row[w].line := l;
    row[w].exclusive := true;
    for c: Core do row[w].presence[c] := (c = r); endfor;
    exclusive := true;
  endif;

  answer(e, exclusive);
  if REVISION_B then apply_parked(row, r, l, released); endif;
end;

procedure stage2_hint(e: Entry; fill_queued: boolean; var row: Row; var released: ParkVector;
                      var written: ParkVector);
var hit: boolean;
begin
  hit := exists w: WayId do row[w].valid & row[w].line = e.line endexists;
  if hit then
    clear_bit(row, e.core, e.line);
  elsif REVISION_B & park_enable & (e.fill_pending | fill_queued) then
    park_hint(e, released, written);
  endif;
end;

-- Arbiter conditions

function older_hint_same_line(at: 0..REQUEST_QUEUE+HINT_QUEUE-1): boolean;
begin
  return exists i: 0..REQUEST_QUEUE+HINT_QUEUE-1 do
    i < at & !is_request(queue[i].kind) & queue[i].line = queue[at].line
  endexists;
end;

function pending_hint_same_core(e: Entry): boolean;
begin
  return exists i: 0..REQUEST_QUEUE+HINT_QUEUE-1 do
    i < queue_count & queue[i].kind = CleanEvict & queue[i].fill_pending &
    queue[i].core = e.core & queue[i].line = e.line
  endexists;
end;

function request_may_issue(e: Entry): boolean;
begin
  return (!is_fill(e.kind) | backinv_room()) &
         !(REVISION_B & FILL_PENDING_HOLD & pending_hint_same_core(e));
end;

-- A fill that S1 has just held counts as pending, since it moves to the held slot.
function fill_queued_before(at: 0..REQUEST_QUEUE+HINT_QUEUE-1): boolean;
begin
  return (held_valid & is_fill(held.kind) & held.core = queue[at].core & held.line = queue[at].line) |
    (REVISION_B & s2_valid & s2_held & is_fill(s2_entry.kind) &
     s2_entry.core = queue[at].core & s2_entry.line = queue[at].line) |
    exists i: 0..REQUEST_QUEUE+HINT_QUEUE-1 do
      i < queue_count & (i < at | !PARK_OLDER_FILL) &
      is_fill(queue[i].kind) & queue[i].core = queue[at].core & queue[i].line = queue[at].line
    endexists;
end;

function fe_request_held(at: 0..FE_REQUESTS+FE_HINTS-1): boolean;
begin
  return exists i: 0..FE_REQUESTS+FE_HINTS-1 do
    i < fe_count & fe[i].kind = CleanEvict & fe[i].core = fe[at].core & fe[i].line = fe[at].line &
    (i < at | (FRONT_END_FILL_HOLD & fe[i].fill_pending))
  endexists;
end;

-- One clock cycle. The front end may dispatch a request and a hint, both arriving
-- in this cycle, and in an issue cycle the arbiter picks none, the oldest hint, the
-- oldest request or the held request.

ruleset send_request: boolean; send_hint: boolean; pick: 0..3 do
  rule "clock"
    (!send_request | (fe_first(true) < fe_count & !fe_request_held(fe_first(true)) &
                      queue_kinds(true) < REQUEST_QUEUE)) &
    (!send_hint | (fe_first(false) < fe_count &
                   (fe[fe_first(false)].kind = BackInvAck | queue_kinds(false) < HINT_QUEUE))) &
    (issue_cycle | pick = 0)
  ==>
  var
    row: Row;
    at: 0..REQUEST_QUEUE+HINT_QUEUE;
    issued: boolean;
    picked: Entry;
    picked_fill_queued: boolean;
    match: ParkVector;
    released: ParkVector;
    written: ParkVector;
  begin
    -- arrivals, hint first when both come in one cycle
    if send_hint then
      if fe[fe_first(false)].kind = BackInvAck then
        backinv_ack(fe[fe_first(false)].line);
      else
        queue[queue_count] := fe[fe_first(false)];
        queue_count := queue_count + 1;
      endif;
      fe_remove(fe_first(false));
    endif;
    if send_request then
      queue[queue_count] := fe[fe_first(true)];
      queue_count := queue_count + 1;
      fe_remove(fe_first(true));
    endif;

    if issue_cycle then

      -- arbiter
      issued := false;
      picked_fill_queued := false;
      if pick = 1 then
        at := queue_first(false);
        if at < queue_count then
          picked := queue[at];
          picked_fill_queued := fill_queued_before(at);
          queue_remove(at);
          issued := true;
        endif;
      elsif pick = 2 then
        at := queue_first(true);
        if at < queue_count & !held_valid & !(HOLD_STALL & s2_valid & s2_held) then
          if !older_hint_same_line(at) & request_may_issue(queue[at]) then
            picked := queue[at];
            queue_remove(at);
            issued := true;
          endif;
        endif;
      elsif pick = 3 then
        if held_valid then
          if !backinv_match(held.line) & request_may_issue(held) then
            picked := held;
            undefine held;
            held_valid := false;
            issued := true;
          endif;
        endif;
      endif;
      -- S0: match the buffer as it stands before S2 changes it
      for p: ParkId do
        released[p] := false;
        written[p] := false;
      endfor;
      if issued & is_fill(picked.kind) then match := park_matches(picked.core, picked.line); endif;

      -- S2: update one way and send the results
      if s2_valid then
        row := s2_row;
        if s2_held then
          assert !held_valid "held slot overwritten";
          held := s2_entry;
          held_valid := true;
        elsif is_request(s2_entry.kind) then
          stage2_request(s2_entry, row, released);
        else
          stage2_hint(s2_entry, s2_fill_queued, row, released, written);
        endif;
        if !s2_held then
          s3_row := row;
          s3_valid := true;
        endif;
        undefine s2_entry;
        undefine s2_row;
        undefine s2_held;
        undefine s2_fill_queued;
        undefine s2_park_match;
        s2_valid := false;
      endif;

      -- S0: read the set on this edge, and correct the match for the slots that S2 freed or wrote
      if issued then
        s1_valid := true;
        s1_entry := picked;
        s1_read := macro;
        if !is_request(picked.kind) then s1_fill_queued := picked_fill_queued; endif;
        if REVISION_B & is_fill(picked.kind) then
          for p: ParkId do
            if released[p] then match[p] := false; endif;
            if PARK_MATCH_CORRECTION & written[p] then
              match[p] := park[p].core = picked.core & park[p].line = picked.line;
            endif;
          endfor;
          s1_park_match := match;
        endif;
      endif;

    else

      -- S1: whole-row bypass from the S2 register, then match and hold check
      if s1_valid then
        if S1_BYPASS & s3_valid then
          row := s3_row;
        else
          row := s1_read;
        endif;
        assert row = view() "S1 used a stale row";
        s2_valid := true;
        s2_entry := s1_entry;
        s2_row := row;
        s2_held := is_request(s1_entry.kind) & backinv_match(s1_entry.line);
        if !is_request(s1_entry.kind) then s2_fill_queued := s1_fill_queued; endif;
        if REVISION_B & is_fill(s1_entry.kind) then s2_park_match := s1_park_match; endif;
        undefine s1_entry;
        undefine s1_read;
        undefine s1_fill_queued;
        undefine s1_park_match;
        s1_valid := false;
      endif;

      -- S3: write the whole row
      if s3_valid then
        macro := s3_row;
        undefine s3_row;
        s3_valid := false;
      endif;

    endif;
    issue_cycle := !issue_cycle;
  endrule;
endruleset;

-- Reset

startstate "reset"
  for c: Core do
    for l: Line do
      holding[c][l] := NotHeld;
      owes_ack[c][l] := false;
    endfor;
    undefine request[c];
    request[c].valid := false;
  endfor;
  fe_count := 0;
  undefine fe;
  queue_count := 0;
  undefine queue;
  held_valid := false;
  undefine held;
  issue_cycle := true;
  s1_valid := false;
  undefine s1_entry;
  undefine s1_read;
  undefine s1_fill_queued;
  undefine s1_park_match;
  s2_valid := false;
  undefine s2_entry;
  undefine s2_row;
  undefine s2_held;
  undefine s2_fill_queued;
  undefine s2_park_match;
  s3_valid := false;
  undefine s3_row;
  for w: WayId do invalidate_way(macro[w]); endfor;
  for b: BackInvId do
    undefine backinv[b];
    backinv[b].valid := false;
  endfor;
  park_enable := REVISION_B;
  for p: ParkId do
    undefine park[p];
    park[p].valid := false;
  endfor;
endstartstate;

-- Properties

invariant "every core holding a line has its presence bit"
  forall c: Core do forall l: Line do
    holding[c][l] != NotHeld -> tracked(c, l)
  endforall endforall;

invariant "a core holding a line exclusive is its only holder"
  forall c: Core do forall l: Line do
    holding[c][l] = HeldExclusive ->
      forall d: Core do d = c | holding[d][l] = NotHeld endforall
  endforall endforall;

invariant "no two valid ways hold one line"
  unique_lines();

liveness "every request can be answered"
  forall c: Core do !request[c].valid endforall;
