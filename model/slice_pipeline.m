-- one context slice, cycle by cycle, with the top's credit pools and return buffer

const
  BANKS: 1;
  ROWS: 2;
  FUNCS: 2;
  LIVE_DEPTH: 4;
  RETRY_DEPTH: 4;
  RSP_SLOTS: 2;
  WALK_SHARE: 4;
  PENDING_MAX: 10;

  -- design rules that a check run switches off one at a time
  HAZARD_NEXT: true;
  STICKY_RELEASE: true;
  JOIN_WAIT: true;

type
  func_t: 0 .. FUNCS - 1;
  bank_t: 0 .. BANKS - 1;
  row_t: 0 .. ROWS - 1;
  pointer_t: 0 .. ROWS;
  idle_t: 0 .. WALK_SHARE - 1;
  rank_t: 0 .. PENDING_MAX - 1;
  live_index_t: 0 .. LIVE_DEPTH - 1;
  retry_index_t: 0 .. RETRY_DEPTH - 1;
  credit_return_t: 0 .. 2;

  set_state_t: enum { S_FREE, S_JOINING, S_PENDING, S_IN_PASS, S_REPORT };

  -- pre: presented before the scrub request of its function, so it must land before the walk
  access_t: record
    valid: boolean;
    write: boolean;
    func: func_t;
    pre: boolean;
    rank: rank_t;
    blocked: boolean;
    released: boolean;
  end;

  done_t: record
    valid: boolean;
    func: func_t;
  end;

var
  s1: access_t;
  live: array [live_index_t] of access_t;
  live_count: 0 .. LIVE_DEPTH;
  retry: array [retry_index_t] of access_t;
  retry_count: 0 .. RETRY_DEPTH;
  issue: access_t;

  scrub_pin: done_t;
  set: array [func_t] of set_state_t;
  pass: boolean;
  pointer: array [bank_t] of pointer_t;
  idle: array [bank_t] of idle_t;
  done_out: done_t;

  dirty: array [func_t] of boolean;

  read_at_ram: boolean;
  read_at_output: boolean;
  return_count: 0 .. RSP_SLOTS;

  crd_live_out: credit_return_t;
  crd_retry_out: credit_return_t;
  crd_live_spine: credit_return_t;
  crd_retry_spine: credit_return_t;
  live_credits: 0 .. LIVE_DEPTH;
  retry_credits: 0 .. RETRY_DEPTH;
  response_slots: 0 .. RSP_SLOTS;

function bank_of(f: func_t): bank_t;
begin
  return f % BANKS;
end;

function row_of(f: func_t): row_t;
begin
  return f / BANKS;
end;

function owner_of(b: bank_t; r: row_t): func_t;
begin
  return r * BANKS + b;
end;

function member(f: func_t): boolean;
begin
  return set[f] = S_JOINING | set[f] = S_PENDING | set[f] = S_IN_PASS;
end;

function joined(f: func_t): boolean;
begin
  return set[f] = S_PENDING | set[f] = S_IN_PASS;
end;

procedure empty(var a: access_t);
begin
  undefine a;
  a.valid := false;
end;

function pending_of(f: func_t): 0 .. PENDING_MAX;
var n: 0 .. PENDING_MAX;
begin
  n := 0;
  if s1.valid & s1.func = f then n := n + 1; end;
  if issue.valid & issue.func = f then n := n + 1; end;
  for i: live_index_t do
    if live[i].valid & live[i].func = f then n := n + 1; end;
  end;
  for i: retry_index_t do
    if retry[i].valid & retry[i].func = f then n := n + 1; end;
  end;
  return n;
end;

function pre_pending(f: func_t): boolean;
begin
  if s1.valid & s1.func = f & s1.pre then return true; end;
  if issue.valid & issue.func = f & issue.pre then return true; end;
  for i: live_index_t do
    if live[i].valid & live[i].func = f & live[i].pre then return true; end;
  end;
  for i: retry_index_t do
    if retry[i].valid & retry[i].func = f & retry[i].pre then return true; end;
  end;
  return false;
end;

function s1_count(): 0 .. 1;
begin
  if s1.valid then return 1; end;
  return 0;
end;

function reads_pending(): 0 .. PENDING_MAX + 2;
var n: 0 .. PENDING_MAX + 2;
begin
  n := 0;
  if s1.valid & !s1.write then n := n + 1; end;
  if issue.valid & !issue.write then n := n + 1; end;
  for i: live_index_t do
    if live[i].valid & !live[i].write then n := n + 1; end;
  end;
  for i: retry_index_t do
    if retry[i].valid & !retry[i].write then n := n + 1; end;
  end;
  if read_at_ram then n := n + 1; end;
  if read_at_output then n := n + 1; end;
  return n;
end;

procedure lower_rank(f: func_t);
begin
  if s1.valid & s1.func = f then s1.rank := s1.rank - 1; end;
  for i: live_index_t do
    if live[i].valid & live[i].func = f then live[i].rank := live[i].rank - 1; end;
  end;
  for i: retry_index_t do
    if retry[i].valid & retry[i].func = f then retry[i].rank := retry[i].rank - 1; end;
  end;
end;

procedure mark_pre(f: func_t);
begin
  if s1.valid & s1.func = f then s1.pre := true; end;
  for i: live_index_t do
    if live[i].valid & live[i].func = f then live[i].pre := true; end;
  end;
  for i: retry_index_t do
    if retry[i].valid & retry[i].func = f then retry[i].pre := true; end;
  end;
end;

function retry_released(i: retry_index_t): boolean;
begin
  if STICKY_RELEASE then
    return retry[i].released;
  else
    return !member(retry[i].func);
  end;
end;

procedure live_remove(i: live_index_t);
begin
  for j: live_index_t do
    if j >= i & j < LIVE_DEPTH - 1 then live[j] := live[j + 1]; end;
  end;
  empty(live[LIVE_DEPTH - 1]);
  live_count := live_count - 1;
end;

procedure retry_remove(i: retry_index_t);
begin
  for j: retry_index_t do
    if j >= i & j < RETRY_DEPTH - 1 then retry[j] := retry[j + 1]; end;
  end;
  empty(retry[RETRY_DEPTH - 1]);
  retry_count := retry_count - 1;
end;

procedure cycle(kind: 0 .. 2; req_func: func_t; scrub: 0 .. FUNCS; ready: boolean);
var
  pass_end: boolean;
  pass_start: boolean;
  refused: array [bank_t] of boolean;
  walk_needed: array [bank_t] of boolean;
  walk_holds: array [bank_t] of boolean;
  walk_zero: array [bank_t] of boolean;
  join_blocked: boolean;
  in_set_next: boolean;
  retry_hit: boolean;
  route_live: boolean;
  route_retry: boolean;
  s1_released: boolean;
  retry_pick: boolean;
  retry_index: retry_index_t;
  live_pick: boolean;
  live_index: live_index_t;
  bypass: boolean;
  issued: access_t;
  issued_bank: bank_t;
  drain: boolean;
  incoming: access_t;
  left: array [func_t] of boolean;
  reported: boolean;
  arriving: boolean;
begin
  -- ram write of the access issued last cycle
  if issue.valid then
    assert issue.rank = 0 "accesses to one row out of request order";
    lower_rank(issue.func);
    if issue.write then dirty[issue.func] := true; end;
  end;
  arriving := read_at_output;
  read_at_output := read_at_ram;
  read_at_ram := issue.valid & !issue.write;

  -- scrub request seen this cycle: everything presented before it is pre
  if scrub != FUNCS then mark_pre(scrub); end;

  -- pass control
  pass_end := pass;
  for b: bank_t do
    if pass & pointer[b] < ROWS then pass_end := false; end;
  end;
  pass_start := !pass;
  if pass_start then
    pass_start := false;
    for f: func_t do
      if set[f] = S_PENDING then pass_start := true; end;
    end;
  end;

  for b: bank_t do
    walk_needed[b] := pass & pointer[b] < ROWS;
    refused[b] := walk_needed[b] & idle[b] = WALK_SHARE - 1;
  end;

  join_blocked := false;
  for i: live_index_t do
    if live[i].valid & live[i].blocked then join_blocked := true; end;
  end;
  for i: retry_index_t do
    if retry[i].valid & retry[i].blocked then join_blocked := true; end;
  end;

  -- hazard check in S1
  route_live := false;
  route_retry := false;
  s1_released := false;
  if s1.valid then
    if HAZARD_NEXT then
      in_set_next := (member(s1.func) & !(set[s1.func] = S_IN_PASS & pass_end))
                     | (scrub_pin.valid & scrub_pin.func = s1.func);
    else
      in_set_next := member(s1.func);
    end;
    retry_hit := false;
    for i: retry_index_t do
      if retry[i].valid & retry[i].func = s1.func then retry_hit := true; end;
    end;
    route_retry := in_set_next | retry_hit;
    route_live := !route_retry;
    s1_released := !in_set_next;
  end;

  -- issue select: released retry entry, then live queue, then bypass
  retry_pick := false;
  retry_index := 0;
  for i: retry_index_t do
    if !retry_pick & retry[i].valid then
      if retry_released(i) & !refused[bank_of(retry[i].func)] then
        retry_pick := true;
        retry_index := i;
      end;
    end;
  end;
  live_pick := false;
  live_index := 0;
  if !retry_pick then
    for i: live_index_t do
      if !live_pick & live[i].valid then
        if !refused[bank_of(live[i].func)] then
          live_pick := true;
          live_index := i;
        end;
      end;
    end;
  end;
  bypass := route_live & !retry_pick & !live_pick & !refused[bank_of(s1.func)];

  empty(issued);
  if retry_pick then
    issued := retry[retry_index];
  elsif live_pick then
    issued := live[live_index];
  elsif bypass then
    issued := s1;
  end;
  issued_bank := 0;
  if issued.valid then issued_bank := bank_of(issued.func); end;

  -- walk
  for b: bank_t do
    walk_holds[b] := walk_needed[b] & !(issued.valid & issued_bank = b);
    walk_zero[b] := false;
    if walk_holds[b] then
      walk_zero[b] := set[owner_of(b, pointer[b])] = S_IN_PASS;
    end;
  end;

  for b: bank_t do
    if walk_zero[b] then dirty[owner_of(b, pointer[b])] := false; end;
  end;

  -- move the issued access, mark the join wait, then take S1
  if retry_pick then retry_remove(retry_index); end;
  if live_pick then live_remove(live_index); end;
  if scrub_pin.valid then
    for i: live_index_t do
      if live[i].valid & live[i].func = scrub_pin.func then live[i].blocked := true; end;
    end;
    if STICKY_RELEASE then
      for i: retry_index_t do
        if retry[i].valid & retry[i].func = scrub_pin.func then retry[i].blocked := true; end;
      end;
    end;
  end;
  issue := issued;
  if issue.valid then
    undefine issue.blocked;
    undefine issue.released;
  end;

  if route_live & !bypass then
    assert live_count < LIVE_DEPTH "live queue overflow";
    live[live_count] := s1;
    live[live_count].blocked := false;
    undefine live[live_count].released;
    live_count := live_count + 1;
  end;
  if route_retry then
    assert retry_count < RETRY_DEPTH "retry buffer overflow";
    retry[retry_count] := s1;
    retry[retry_count].blocked := false;
    retry[retry_count].released := s1_released;
    retry_count := retry_count + 1;
  end;

  -- walk pointers
  for b: bank_t do
    if pass_start then
      pointer[b] := 0;
      idle[b] := 0;
    elsif walk_holds[b] then
      pointer[b] := pointer[b] + 1;
      if pointer[b] = ROWS then undefine idle[b]; else idle[b] := 0; end;
    elsif walk_needed[b] then
      if idle[b] < WALK_SHARE - 1 then idle[b] := idle[b] + 1; end;
    end;
  end;

  -- scrub set
  for f: func_t do
    left[f] := false;
  end;
  reported := false;
  undefine done_out;
  done_out.valid := false;
  for f: func_t do
    switch set[f]
    case S_JOINING:
      if !JOIN_WAIT | !join_blocked then set[f] := S_PENDING; end;
    case S_PENDING:
      if pass_start then set[f] := S_IN_PASS; end;
    case S_IN_PASS:
      if pass_end then
        set[f] := S_REPORT;
        left[f] := true;
      end;
    case S_REPORT:
      if !reported then
        reported := true;
        set[f] := S_FREE;
        done_out.valid := true;
        done_out.func := f;
      end;
    else
    end;
  end;
  if scrub_pin.valid then
    assert set[scrub_pin.func] = S_FREE "scrub request for a function in the set";
    set[scrub_pin.func] := S_JOINING;
  end;
  if pass_start then pass := true; end;
  if pass_end then
    pass := false;
    for b: bank_t do
      undefine pointer[b];
      undefine idle[b];
    end;
  end;

  -- release held entries whose function has left
  if STICKY_RELEASE then
    for i: retry_index_t do
      if retry[i].valid then
        if !retry[i].released & !member(retry[i].func) then retry[i].released := true; end;
      end;
    end;
  end;

  -- data and ownership at the walk and at the pass end
  for b: bank_t do
    if walk_zero[b] then
      assert !pre_pending(owner_of(b, pointer[b] - 1)) "walk zeroed a row ahead of an older access";
    end;
  end;
  for f: func_t do
    if left[f] then
      assert !dirty[f] "row not zero at the end of its pass";
      assert !pre_pending(f) "access older than the scrub request still pending at the pass end";
    end;
  end;

  -- credit returns and the top's pools
  if kind != 0 then
    live_credits := live_credits + crd_live_spine - 1;
    retry_credits := retry_credits + crd_retry_spine - 1;
  else
    live_credits := live_credits + crd_live_spine;
    retry_credits := retry_credits + crd_retry_spine;
  end;
  crd_live_spine := crd_live_out;
  crd_retry_spine := crd_retry_out;
  crd_live_out := 0;
  crd_retry_out := 0;
  if route_retry then crd_live_out := crd_live_out + 1; end;
  if live_pick | bypass then crd_live_out := crd_live_out + 1; end;
  if route_live then crd_retry_out := crd_retry_out + 1; end;
  if retry_pick then crd_retry_out := crd_retry_out + 1; end;

  -- return buffer and response slots
  drain := ready & return_count > 0;
  if drain then return_count := return_count - 1; end;
  if arriving then
    assert return_count < RSP_SLOTS "return buffer overflow";
    return_count := return_count + 1;
  end;
  if drain then response_slots := response_slots + 1; end;
  if kind = 1 then response_slots := response_slots - 1; end;

  -- pins for the next cycle
  scrub_pin.valid := scrub != FUNCS;
  if scrub != FUNCS then scrub_pin.func := scrub; else undefine scrub_pin.func; end;

  empty(incoming);
  if kind != 0 then
    incoming.valid := true;
    incoming.write := kind = 2;
    incoming.func := req_func;
    incoming.pre := false;
  end;
  empty(s1);
  if incoming.valid then
    incoming.rank := pending_of(req_func);
    s1 := incoming;
  end;
end;

startstate
begin
  empty(s1);
  for i: live_index_t do empty(live[i]); end;
  for i: retry_index_t do empty(retry[i]); end;
  empty(issue);
  live_count := 0;
  retry_count := 0;
  undefine scrub_pin;
  scrub_pin.valid := false;
  for f: func_t do
    set[f] := S_FREE;
    dirty[f] := false;
  end;
  pass := false;
  for b: bank_t do
    undefine pointer[b];
    undefine idle[b];
  end;
  undefine done_out;
  done_out.valid := false;
  read_at_ram := false;
  read_at_output := false;
  return_count := 0;
  crd_live_out := 0;
  crd_retry_out := 0;
  crd_live_spine := 0;
  crd_retry_spine := 0;
  live_credits := LIVE_DEPTH;
  retry_credits := RETRY_DEPTH;
  response_slots := RSP_SLOTS;
end;

-- kind: 0 none, 1 read, 2 write; scrub = FUNCS for none
ruleset kind: 0 .. 2; req_func: func_t; scrub: 0 .. FUNCS; ready: boolean do
  rule "cycle"
    (kind != 0 | req_func = 0)
    & (kind = 0 | (live_credits + crd_live_spine >= 1 & retry_credits + crd_retry_spine >= 1))
    & (kind != 1 | response_slots >= 1)
    & (scrub = FUNCS
       | (set[scrub] = S_FREE
          & !(done_out.valid & done_out.func = scrub)
          & !(scrub_pin.valid & scrub_pin.func = scrub)))
  ==>
  begin
    cycle(kind, req_func, scrub, ready);
  end;
end;

invariant "live queue holds a function that has joined the scrub set"
  forall i: live_index_t do
    live[i].valid -> !joined(live[i].func)
  end;

invariant "access issued for a function in its pass"
  issue.valid -> set[issue.func] != S_IN_PASS;

invariant "held retry entry of a function outside the scrub set"
  forall i: retry_index_t do
    (retry[i].valid & STICKY_RELEASE) -> (retry[i].released | member(retry[i].func))
  end;

invariant "live credits not conserved"
  live_credits + crd_live_spine + crd_live_out + live_count + s1_count() = LIVE_DEPTH;

invariant "retry credits not conserved"
  retry_credits + crd_retry_spine + crd_retry_out + retry_count + s1_count() = RETRY_DEPTH;

invariant "response slots not conserved"
  response_slots + reads_pending() + return_count = RSP_SLOTS;

liveness "slice drains"
  !s1.valid & live_count = 0 & retry_count = 0 & !issue.valid & !pass
  & !read_at_ram & !read_at_output & return_count = 0
  & forall f: func_t do set[f] = S_FREE end;
