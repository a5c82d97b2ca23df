-- Snoop filter message model

const
  CORES: 2;
  LINES: 2;
  WAYS: 1;
  BACKINV_DEPTH: 2;
  MESH_DEPTH: 2;
  FE_REQUESTS: 1;
  FE_HINTS: 1;
  BANK_REQUESTS: 1;
  BANK_HINTS: 1;
  OUT_DEPTH: 3;

  -- switches for the expected-failure runs
  CORE_ORDER: true;
  BACKINV_HOLD: true;
  OUTPUT_ORDER: true;

type
  Core: scalarset(CORES);
  Line: scalarset(LINES);
  WayId: scalarset(WAYS);
  BackInvId: scalarset(BACKINV_DEPTH);
  Count: 0..CORES;

  CacheState: enum { Invalid, Shared, Exclusive, Modified };
  Pending: enum { NoRequest, WantShared, WantUnique, Evicting };
  InKind: enum { RdShared, RdUnique, Evict, CleanEvict, BackInvAck };
  OutKind: enum { GrantShared, GrantExclusive, EvictAck, SnpShared, SnpInvalidate, BackInvalidate };

  LineCopy: record
    state: CacheState;
    fresh: boolean;
    pending: Pending;
    granted: boolean;
    exclusive: boolean;
    dropped: boolean;
    expected: Count;
    acks: Count;
    forwarded: boolean;
  end;

  InMessage: record
    kind: InKind;
    line: Line;
  end;

  Entry: record
    kind: InKind;
    core: Core;
    line: Line;
    fill_pending: boolean;
  end;

  OutMessage: record
    kind: OutKind;
    line: Line;
    requester: Core;
    count: Count;
  end;

  Way: record
    valid: boolean;
    line: Line;
    exclusive: boolean;
    presence: array[Core] of boolean;
  end;

  BackInvEntry: record
    valid: boolean;
    line: Line;
    count: Count;
  end;

var
  copies: array[Core] of array[Line] of LineCopy;
  memory_fresh: array[Line] of boolean;
  mesh_count: array[Core] of 0..MESH_DEPTH;
  mesh: array[Core] of array[0..MESH_DEPTH-1] of InMessage;
  fe_count: 0..FE_REQUESTS+FE_HINTS;
  fe: array[0..FE_REQUESTS+FE_HINTS-1] of Entry;
  bank_count: 0..BANK_REQUESTS+BANK_HINTS;
  bank: array[0..BANK_REQUESTS+BANK_HINTS-1] of Entry;
  held_valid: boolean;
  held: Entry;
  ways: array[WayId] of Way;
  backinv: array[BackInvId] of BackInvEntry;
  out_count: array[Core] of 0..OUT_DEPTH;
  out: array[Core] of array[0..OUT_DEPTH-1] of OutMessage;

-- Queue helpers

function is_request(kind: InKind): boolean;
begin
  return kind = RdShared | kind = RdUnique | kind = Evict;
end;

function is_snoop(kind: OutKind): boolean;
begin
  return kind = SnpShared | kind = SnpInvalidate | kind = BackInvalidate;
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

function bank_kinds(want_request: boolean): 0..BANK_REQUESTS+BANK_HINTS;
var n: 0..BANK_REQUESTS+BANK_HINTS;
begin
  n := 0;
  for i: 0..BANK_REQUESTS+BANK_HINTS-1 do
    if i < bank_count then
      if is_request(bank[i].kind) = want_request then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

procedure mesh_push(c: Core; kind: InKind; l: Line);
begin
  assert mesh_count[c] < MESH_DEPTH "mesh queue overflow";
  mesh[c][mesh_count[c]].kind := kind;
  mesh[c][mesh_count[c]].line := l;
  mesh_count[c] := mesh_count[c] + 1;
end;

procedure mesh_remove(c: Core; at: 0..MESH_DEPTH-1);
begin
  for i: 0..MESH_DEPTH-2 do
    if i >= at & i + 1 < mesh_count[c] then mesh[c][i] := mesh[c][i+1]; endif;
  endfor;
  mesh_count[c] := mesh_count[c] - 1;
  undefine mesh[c][mesh_count[c]];
end;

procedure fe_remove(at: 0..FE_REQUESTS+FE_HINTS-1);
begin
  for i: 0..FE_REQUESTS+FE_HINTS-2 do
    if i >= at & i + 1 < fe_count then fe[i] := fe[i+1]; endif;
  endfor;
  fe_count := fe_count - 1;
  undefine fe[fe_count];
end;

procedure bank_remove(at: 0..BANK_REQUESTS+BANK_HINTS-1);
begin
  for i: 0..BANK_REQUESTS+BANK_HINTS-2 do
    if i >= at & i + 1 < bank_count then bank[i] := bank[i+1]; endif;
  endfor;
  bank_count := bank_count - 1;
  undefine bank[bank_count];
end;

procedure out_push(c: Core; kind: OutKind; l: Line; requester: Core; count: Count);
begin
  assert out_count[c] < OUT_DEPTH "output queue overflow";
  out[c][out_count[c]].kind := kind;
  out[c][out_count[c]].line := l;
  if is_snoop(kind) & kind != BackInvalidate then
    out[c][out_count[c]].requester := requester;
  endif;
  if kind = GrantShared | kind = GrantExclusive then
    out[c][out_count[c]].count := count;
  endif;
  out_count[c] := out_count[c] + 1;
end;

procedure out_remove(c: Core; at: 0..OUT_DEPTH-1);
begin
  for i: 0..OUT_DEPTH-2 do
    if i >= at & i + 1 < out_count[c] then out[c][i] := out[c][i+1]; endif;
  endfor;
  out_count[c] := out_count[c] - 1;
  undefine out[c][out_count[c]];
end;

-- Ownership helpers

function holder_count(w: WayId): Count;
var n: Count;
begin
  n := 0;
  for c: Core do
    if ways[w].presence[c] then n := n + 1; endif;
  endfor;
  return n;
end;

function tracked(c: Core; l: Line): boolean;
begin
  return exists w: WayId do ways[w].valid & ways[w].line = l & ways[w].presence[c] endexists;
end;

function invalidation_queued(c: Core; l: Line): boolean;
begin
  return exists i: 0..OUT_DEPTH-1 do
    i < out_count[c] & out[c][i].line = l &
    (out[c][i].kind = SnpInvalidate | out[c][i].kind = BackInvalidate)
  endexists;
end;

function grant_queued(c: Core; l: Line): boolean;
begin
  return exists i: 0..OUT_DEPTH-1 do
    i < out_count[c] & out[c][i].line = l &
    (out[c][i].kind = GrantShared | out[c][i].kind = GrantExclusive)
  endexists;
end;

-- A core will hold the line once the slice has answered a fill it still wants.
function live_copy(c: Core; l: Line): boolean;
begin
  return copies[c][l].state != Invalid |
         ((copies[c][l].pending = WantShared | copies[c][l].pending = WantUnique) &
          !copies[c][l].dropped & (copies[c][l].granted | grant_queued(c, l)));
end;

procedure clear_pending(c: Core; l: Line);
begin
  undefine copies[c][l].granted;
  undefine copies[c][l].exclusive;
  undefine copies[c][l].dropped;
  undefine copies[c][l].expected;
  undefine copies[c][l].acks;
  undefine copies[c][l].forwarded;
  copies[c][l].pending := NoRequest;
end;

procedure make_invalid(c: Core; l: Line);
begin
  if copies[c][l].state = Modified then memory_fresh[l] := true; endif;
  copies[c][l].state := Invalid;
  undefine copies[c][l].fresh;
end;

procedure snoop_answer(r: Core; l: Line; data: boolean);
begin
  assert copies[r][l].pending = WantShared | copies[r][l].pending = WantUnique
    "snoop answer for a requester with no fill pending";
  copies[r][l].acks := copies[r][l].acks + 1;
  copies[r][l].forwarded := copies[r][l].forwarded | data;
end;

-- Slice operations

function hit_way_exists(l: Line): boolean;
begin
  return exists w: WayId do ways[w].valid & ways[w].line = l endexists;
end;

function invalid_way_exists(): boolean;
begin
  return exists w: WayId do !ways[w].valid endexists;
end;

function backinv_match(l: Line): boolean;
begin
  return exists b: BackInvId do backinv[b].valid & backinv[b].line = l endexists;
end;

function backinv_free(): boolean;
begin
  return exists b: BackInvId do !backinv[b].valid endexists;
end;

procedure free_way(w: WayId);
begin
  undefine ways[w];
  ways[w].valid := false;
end;

procedure apply_hint(e: Entry);
begin
  for w: WayId do
    if ways[w].valid & ways[w].line = e.line then
      if ways[w].presence[e.core] then
        assert !live_copy(e.core, e.line) "CleanEvict cleared the bit of a core that holds the line";
      endif;
      ways[w].presence[e.core] := false;
      if holder_count(w) = 0 then free_way(w); endif;
    endif;
  endfor;
end;

-- Victim v is used only by a fill that finds no invalid way.
procedure perform(e: Entry; v: WayId);
var
  r: Core;
  l: Line;
  hit: boolean;
  w: WayId;
  count: Count;
  taken: boolean;
begin
  taken := false;
  r := e.core;
  l := e.line;
  hit := false;
  for x: WayId do
    if ways[x].valid & ways[x].line = l then hit := true; w := x; endif;
  endfor;

  -- evict
  if e.kind = Evict then
    if hit then
      ways[w].presence[r] := false;
      if holder_count(w) = 0 then free_way(w); endif;
    endif;
    out_push(r, EvictAck, l, r, 0);
    return;
  endif;

  -- read hit
  if hit then
    count := 0;
    if e.kind = RdShared then
      if ways[w].exclusive & holder_count(w) = 1 & !ways[w].presence[r] then
        for c: Core do
          if ways[w].presence[c] then out_push(c, SnpShared, l, r, 0); endif;
        endfor;
        ways[w].exclusive := false;
        count := 1;
      endif;
      ways[w].presence[r] := true;
      if ways[w].exclusive & holder_count(w) = 1 then
        out_push(r, GrantExclusive, l, r, count);
      else
        out_push(r, GrantShared, l, r, count);
      endif;
    else
      for c: Core do
        if ways[w].presence[c] & c != r then
          out_push(c, SnpInvalidate, l, r, 0);
          count := count + 1;
        endif;
        ways[w].presence[c] := false;
      endfor;
      ways[w].presence[r] := true;
      ways[w].exclusive := true;
      out_push(r, GrantExclusive, l, r, count);
    endif;
    return;
  endif;

  -- read miss
  if invalid_way_exists() then
    for x: WayId do
      if !ways[x].valid then w := x; endif;
    endfor;
  else
    w := v;
    for c: Core do
      if ways[w].presence[c] then out_push(c, BackInvalidate, ways[w].line, r, 0); endif;
    endfor;
    for b: BackInvId do
      if !backinv[b].valid & !taken then
        backinv[b].valid := true;
        backinv[b].line := ways[w].line;
        backinv[b].count := holder_count(w);
        taken := true;
      endif;
    endfor;
    assert taken "back-invalidation table overflow";
  endif;
  undefine ways[w];
  ways[w].valid := true;
  ways[w].line := l;
  ways[w].exclusive := true;
  for c: Core do ways[w].presence[c] := (c = r); endfor;
  out_push(r, GrantExclusive, l, r, 0);
end;

-- Every operation may send one snoop to each core and a grant to its requester.
function issue_ready(e: Entry): boolean;
begin
  return (e.kind = Evict | backinv_free()) &
    forall c: Core do
      out_count[c] + 1 < OUT_DEPTH | (c != e.core & out_count[c] + 1 = OUT_DEPTH)
    endforall;
end;

function victim_allowed(e: Entry; v: WayId): boolean;
begin
  if e.kind = Evict | hit_way_exists(e.line) | invalid_way_exists() then
    return true;
  endif;
  return ways[v].valid;
end;

-- Cores

-- Each core keeps one request outstanding.
function core_idle(c: Core): boolean;
begin
  return forall x: Line do copies[c][x].pending = NoRequest endforall;
end;

ruleset c: Core; l: Line do

  rule "core reads shared"
    core_idle(c) & copies[c][l].state = Invalid & mesh_count[c] < MESH_DEPTH
  ==>
    mesh_push(c, RdShared, l);
    copies[c][l].pending := WantShared;
    copies[c][l].granted := false;
    copies[c][l].dropped := false;
    copies[c][l].acks := 0;
    copies[c][l].forwarded := false;
  endrule;

  rule "core reads unique"
    core_idle(c) &
    (copies[c][l].state = Invalid | copies[c][l].state = Shared) & mesh_count[c] < MESH_DEPTH
  ==>
    mesh_push(c, RdUnique, l);
    copies[c][l].pending := WantUnique;
    copies[c][l].granted := false;
    copies[c][l].dropped := false;
    copies[c][l].acks := 0;
    copies[c][l].forwarded := false;
  endrule;

  -- A single write stands for any number, because only staleness of other copies matters.
  rule "core writes"
    copies[c][l].pending = NoRequest & copies[c][l].state = Exclusive
  ==>
    copies[c][l].state := Modified;
    for d: Core do
      if d != c & copies[d][l].state != Invalid then copies[d][l].fresh := false; endif;
    endfor;
    memory_fresh[l] := false;
  endrule;

  rule "core evicts"
    core_idle(c) & copies[c][l].state != Invalid & mesh_count[c] < MESH_DEPTH
  ==>
    make_invalid(c, l);
    mesh_push(c, Evict, l);
    copies[c][l].pending := Evicting;
  endrule;

  rule "core drops clean line"
    copies[c][l].pending = NoRequest &
    (copies[c][l].state = Shared | copies[c][l].state = Exclusive) & mesh_count[c] < MESH_DEPTH
  ==>
    make_invalid(c, l);
    mesh_push(c, CleanEvict, l);
  endrule;

  -- The core may drop a line whose data came before the slice answered its fill.
  rule "core drops pending fill"
    (copies[c][l].pending = WantShared | copies[c][l].pending = WantUnique) &
    !copies[c][l].granted & !copies[c][l].dropped & copies[c][l].state != Modified &
    mesh_count[c] < MESH_DEPTH
  ==>
    copies[c][l].dropped := true;
    make_invalid(c, l);
    mesh_push(c, CleanEvict, l);
  endrule;

  rule "core completes fill"
    (copies[c][l].pending = WantShared | copies[c][l].pending = WantUnique) &
    copies[c][l].granted & copies[c][l].acks = copies[c][l].expected
  ==>
    if copies[c][l].dropped then
      make_invalid(c, l);
    else
      for d: Core do
        if d != c then
          assert copies[d][l].state != Modified "read granted while another core holds the line modified";
        endif;
      endfor;
      if copies[c][l].exclusive then
        copies[c][l].state := Exclusive;
      else
        copies[c][l].state := Shared;
      endif;
      copies[c][l].fresh := copies[c][l].forwarded | memory_fresh[l];
    endif;
    clear_pending(c, l);
  endrule;

endruleset;

-- Mesh to front end

function fe_accepts(kind: InKind): boolean;
begin
  if is_request(kind) then return fe_kinds(true) < FE_REQUESTS; endif;
  return fe_kinds(false) < FE_HINTS;
end;

procedure fe_arrive(c: Core; m: InMessage);
var pending_fill: boolean;
begin
  pending_fill := false;
  if m.kind = CleanEvict then
    pending_fill := exists i: 0..FE_REQUESTS+FE_HINTS-1 do
      i < fe_count & is_request(fe[i].kind) & fe[i].kind != Evict & fe[i].core = c & fe[i].line = m.line
    endexists;
  endif;
  fe[fe_count].kind := m.kind;
  fe[fe_count].core := c;
  fe[fe_count].line := m.line;
  fe[fe_count].fill_pending := pending_fill;
  fe_count := fe_count + 1;
end;

ruleset c: Core; i: 0..MESH_DEPTH-1 do
  rule "mesh delivers"
    i < mesh_count[c] & fe_accepts(mesh[c][i].kind) &
    (i = 0 | (!CORE_ORDER &
      forall j: 0..MESH_DEPTH-1 do
        j >= i | is_request(mesh[c][j].kind) != is_request(mesh[c][i].kind)
      endforall))
  ==>
    fe_arrive(c, mesh[c][i]);
    mesh_remove(c, i);
  endrule;
endruleset;

-- Front end dispatch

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

function fe_request_held(at: 0..FE_REQUESTS+FE_HINTS-1): boolean;
begin
  return exists i: 0..FE_REQUESTS+FE_HINTS-1 do
    i < at & fe[i].kind = CleanEvict & fe[i].core = fe[at].core & fe[i].line = fe[at].line
  endexists;
end;

procedure backinv_ack(e: Entry);
var done: boolean;
begin
  done := false;
  for b: BackInvId do
    if !done & backinv[b].valid & backinv[b].line = e.line then
      backinv[b].count := backinv[b].count - 1;
      if backinv[b].count = 0 then undefine backinv[b]; backinv[b].valid := false; endif;
      done := true;
    endif;
  endfor;
end;

rule "front end dispatches request"
  fe_first(true) < fe_count & !fe_request_held(fe_first(true)) & bank_kinds(true) < BANK_REQUESTS
==>
  bank[bank_count] := fe[fe_first(true)];
  bank_count := bank_count + 1;
  fe_remove(fe_first(true));
endrule;

-- A BackInvAck takes no pipeline slot, so it acts on the table as it reaches the bank.
rule "front end dispatches hint"
  fe_first(false) < fe_count & bank_kinds(false) < BANK_HINTS
==>
  if fe[fe_first(false)].kind = BackInvAck then
    backinv_ack(fe[fe_first(false)]);
  else
    bank[bank_count] := fe[fe_first(false)];
    bank_count := bank_count + 1;
  endif;
  fe_remove(fe_first(false));
endrule;

-- Bank

function bank_first(want_request: boolean): 0..BANK_REQUESTS+BANK_HINTS;
var at: 0..BANK_REQUESTS+BANK_HINTS;
begin
  at := bank_count;
  for i: 0..BANK_REQUESTS+BANK_HINTS-1 do
    if i < bank_count & at = bank_count then
      if is_request(bank[i].kind) = want_request then at := i; endif;
    endif;
  endfor;
  return at;
end;

function bank_request_blocked(at: 0..BANK_REQUESTS+BANK_HINTS-1): boolean;
begin
  return exists i: 0..BANK_REQUESTS+BANK_HINTS-1 do
    i < at & !is_request(bank[i].kind) & bank[i].line = bank[at].line
  endexists;
end;

rule "bank issues hint"
  bank_first(false) < bank_count
==>
  apply_hint(bank[bank_first(false)]);
  bank_remove(bank_first(false));
endrule;

ruleset v: WayId do

  rule "bank issues request"
    bank_first(true) < bank_count & !held_valid & !bank_request_blocked(bank_first(true)) &
    issue_ready(bank[bank_first(true)]) & victim_allowed(bank[bank_first(true)], v)
  ==>
    if BACKINV_HOLD & backinv_match(bank[bank_first(true)].line) then
      held := bank[bank_first(true)];
      held_valid := true;
    else
      perform(bank[bank_first(true)], v);
    endif;
    bank_remove(bank_first(true));
  endrule;

  rule "bank reissues held request"
    held_valid & !backinv_match(held.line) & issue_ready(held) & victim_allowed(held, v)
  ==>
    perform(held, v);
    undefine held;
    held_valid := false;
  endrule;

endruleset;

-- Slice to cores

procedure core_receive(c: Core; m: OutMessage);
var l: Line;
begin
  l := m.line;
  switch m.kind

  case GrantShared, GrantExclusive:
    if !(copies[c][l].pending = WantShared | copies[c][l].pending = WantUnique) then
      error "grant for a line with no fill pending";
    endif;
    if copies[c][l].granted then error "second grant for one fill"; endif;
    if copies[c][l].pending = WantUnique & m.kind = GrantShared then
      error "shared grant for RdUnique";
    endif;
    copies[c][l].granted := true;
    copies[c][l].exclusive := (m.kind = GrantExclusive);
    copies[c][l].expected := m.count;
    assert copies[c][l].acks <= m.count "more snoop answers than the grant counts";

  case EvictAck:
    if copies[c][l].pending != Evicting then error "EvictAck with no Evict pending"; endif;
    clear_pending(c, l);

  case SnpShared:
    if copies[c][l].state = Shared then error "SnpShared to a core holding the line shared"; endif;
    if copies[c][l].state = Exclusive | copies[c][l].state = Modified then
      if copies[c][l].state = Modified then memory_fresh[l] := true; endif;
      copies[c][l].state := Shared;
      snoop_answer(m.requester, l, true);
    else
      snoop_answer(m.requester, l, false);
    endif;

  case SnpInvalidate:
    snoop_answer(m.requester, l, copies[c][l].state = Modified);
    if copies[c][l].state != Invalid then make_invalid(c, l); endif;

  case BackInvalidate:
    if copies[c][l].state != Invalid then make_invalid(c, l); endif;
    mesh_push(c, BackInvAck, l);

  endswitch;
end;

-- A snoop for a line whose fill is answered but not complete waits until it completes.
function snoop_waits(c: Core; m: OutMessage): boolean;
begin
  return is_snoop(m.kind) &
         (copies[c][m.line].pending = WantShared | copies[c][m.line].pending = WantUnique) &
         copies[c][m.line].granted;
end;

ruleset c: Core; i: 0..OUT_DEPTH-1 do
  rule "core receives"
    i < out_count[c] & !snoop_waits(c, out[c][i]) &
    (out[c][i].kind != BackInvalidate | mesh_count[c] < MESH_DEPTH) &
    (i = 0 | (!OUTPUT_ORDER &
      forall j: 0..OUT_DEPTH-1 do
        j >= i | is_snoop(out[c][j].kind) != is_snoop(out[c][i].kind)
      endforall))
  ==>
    core_receive(c, out[c][i]);
    out_remove(c, i);
  endrule;
endruleset;

-- Reset

startstate "reset"
  for c: Core do
    for l: Line do
      undefine copies[c][l];
      copies[c][l].state := Invalid;
      copies[c][l].pending := NoRequest;
    endfor;
    mesh_count[c] := 0;
    undefine mesh[c];
    out_count[c] := 0;
    undefine out[c];
  endfor;
  for l: Line do memory_fresh[l] := true; endfor;
  fe_count := 0;
  undefine fe;
  bank_count := 0;
  undefine bank;
  held_valid := false;
  undefine held;
  for w: WayId do free_way(w); endfor;
  for b: BackInvId do
    undefine backinv[b];
    backinv[b].valid := false;
  endfor;
endstartstate;

-- Properties

invariant "every core holding a line has its presence bit"
  forall c: Core do forall l: Line do
    copies[c][l].state != Invalid -> tracked(c, l) | invalidation_queued(c, l)
  endforall endforall;

invariant "a core holding a line exclusive is its only holder"
  forall c: Core do forall l: Line do
    (copies[c][l].state = Exclusive | copies[c][l].state = Modified) ->
      forall d: Core do d = c | copies[d][l].state = Invalid endforall
  endforall endforall;

invariant "every valid copy holds the latest version"
  forall c: Core do forall l: Line do
    copies[c][l].state != Invalid -> copies[c][l].fresh
  endforall endforall;

invariant "a valid entry has a holder and its own line"
  forall w: WayId do
    ways[w].valid ->
      (holder_count(w) > 0 &
       forall x: WayId do x = w | !ways[x].valid | ways[x].line != ways[w].line endforall)
  endforall;

liveness "every request can be answered"
  forall c: Core do forall l: Line do
    copies[c][l].pending = NoRequest
  endforall endforall;
