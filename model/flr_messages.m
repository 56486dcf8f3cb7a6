-- FLR messages between the PCIe FLR logic, the sequencer slots, the queue managers, the DMA engine,
-- the counter pipeline and one context slice

const
  SLOTS: 2;
  FUNCS: 2;
  TAGS: 2;
  MERGE_MAX: 1;
  REQUEST_MAX: 3;
  SPINE_MAX: 4;

  -- design rules that a check run switches off one at a time
  FLUSH_PHASE: true;
  ACK_AFTER_ISSUE: true;
  DONE_PER_REQUEST: true;
  SCRUB_BEHIND_REQUESTS: true;
  MERGE_BEFORE_SCRUB_REQUEST: true;
  DONE_TO_SENDING_SLOT: true;
  -- no request may be merged after the pass of its slot has ended
  MERGE_BEFORE_PASS_END: false;

type
  slot_t: scalarset(SLOTS);
  func_t: scalarset(FUNCS);
  tag_t: scalarset(TAGS);

  phase_t: enum { P_FREE, P_QUIESCE, P_ACK, P_DRAIN, P_SCRUB, P_DONE };

  slot_state_t: record
    phase: phase_t;
    func: func_t;
    merges: 0 .. MERGE_MAX;
    dones: 0 .. MERGE_MAX + 1;
    drained: boolean;
    flush_count: 0 .. FUNCS;
    sent: boolean;
  end;

  tag_phase_t: enum { T_FREE, T_ISSUE, T_OUT, T_COMPLETE };

  tag_state_t: record
    phase: tag_phase_t;
    func: func_t;
    stale: boolean;
  end;

  write_phase_t: enum { W_NONE, W_NORTH, W_SPINE, W_LIVE, W_RETRY };

  -- marks[s]: accepted before slot s's quiesce acknowledgement
  write_state_t: record
    phase: write_phase_t;
    released: boolean;
    marks: array [slot_t] of boolean;
  end;

  row_state_t: record
    dirty: boolean;
    marks: array [slot_t] of boolean;
  end;

  set_state_t: enum { S_FREE, S_JOINING, S_PENDING, S_IN_PASS, S_REPORT };

  spine_kind_t: enum { K_WRITE, K_SCRUB };

  -- owner: the slot whose scrub request it is, known to the model only
  spine_entry_t: record
    kind: spine_kind_t;
    func: func_t;
    owner: slot_t;
  end;

  manager_t: record
    quiesce_seen: boolean;
    quiesced: boolean;
    ack_sent: boolean;
  end;

var
  slot: array [slot_t] of slot_state_t;
  outstanding: array [func_t] of 0 .. REQUEST_MAX;
  manager: array [func_t] of manager_t;
  tag: array [tag_t] of tag_state_t;
  write: array [func_t] of write_state_t;
  row: array [func_t] of row_state_t;

  north: array [0 .. FUNCS - 1] of func_t;
  north_count: 0 .. FUNCS;
  spine: array [0 .. SPINE_MAX - 1] of spine_entry_t;
  spine_count: 0 .. SPINE_MAX;
  scrub_side: array [func_t] of boolean;
  side_owner: array [func_t] of slot_t;

  set: array [func_t] of set_state_t;
  set_owner: array [func_t] of slot_t;
  pass: boolean;
  done_sent: array [func_t] of boolean;

function in_flight(f: func_t): 0 .. TAGS;
var n: 0 .. TAGS;
begin
  n := 0;
  for t: tag_t do
    if tag[t].phase = T_OUT | tag[t].phase = T_COMPLETE then
      if tag[t].func = f then n := n + 1; end;
    end;
  end;
  return n;
end;

function issue_waiting(f: func_t): boolean;
begin
  for t: tag_t do
    if tag[t].phase = T_ISSUE & tag[t].func = f then return true; end;
  end;
  return false;
end;

function flr_active(f: func_t): boolean;
begin
  for s: slot_t do
    if slot[s].phase != P_FREE & slot[s].func = f then return true; end;
  end;
  return false;
end;

-- open to merges
function open(s: slot_t; f: func_t): boolean;
begin
  if slot[s].phase = P_FREE | slot[s].phase = P_DONE | slot[s].func != f then return false; end;
  return !MERGE_BEFORE_SCRUB_REQUEST | !(slot[s].phase = P_SCRUB & slot[s].sent);
end;

-- another slot of the function has sent its scrub request and waits for its done
function twin(s: slot_t): boolean;
begin
  for j: slot_t do
    if j != s & slot[j].phase = P_SCRUB & slot[j].func = slot[s].func then
      if slot[j].sent then return true; end;
    end;
  end;
  return false;
end;

-- the pass that the slot's scrub request joined has ended
function pass_ended(s: slot_t; f: func_t): boolean;
begin
  return set[f] = S_REPORT & set_owner[f] = s | done_sent[f] & set_owner[f] = s;
end;

function member(f: func_t): boolean;
begin
  return set[f] = S_JOINING | set[f] = S_PENDING | set[f] = S_IN_PASS;
end;

procedure free_slot(s: slot_t);
begin
  undefine slot[s];
  slot[s].phase := P_FREE;
end;

procedure free_write(f: func_t);
begin
  undefine write[f];
  write[f].phase := W_NONE;
end;

procedure perform(f: func_t);
begin
  assert !(set[f] = S_PENDING | set[f] = S_IN_PASS) "access performed for a function that has joined a pass";
  row[f].dirty := true;
  row[f].marks := write[f].marks;
  free_write(f);
end;

procedure spine_pop();
begin
  for i: 0 .. SPINE_MAX - 1 do
    if i + 1 < spine_count then spine[i] := spine[i + 1]; else undefine spine[i]; end;
  end;
  spine_count := spine_count - 1;
end;

procedure spine_push(k: spine_kind_t; f: func_t);
begin
  assert spine_count < SPINE_MAX "spine model too short";
  spine[spine_count].kind := k;
  spine[spine_count].func := f;
  spine_count := spine_count + 1;
end;

procedure send_scrub(s: slot_t);
var f: func_t;
begin
  f := slot[s].func;
  slot[s].sent := true;
  if SCRUB_BEHIND_REQUESTS then
    spine_push(K_SCRUB, f);
    spine[spine_count - 1].owner := s;
  else
    scrub_side[f] := true;
    side_owner[f] := s;
  end;
end;

procedure join(f: func_t; s: slot_t);
begin
  assert set[f] = S_FREE "scrub request for a function already in the set";
  set[f] := S_JOINING;
  set_owner[f] := s;
end;

procedure deliver_write(f: func_t);
begin
  if member(f) then
    write[f].phase := W_RETRY;
    write[f].released := !member(f);
  else
    write[f].phase := W_LIVE;
  end;
end;

startstate
begin
  for s: slot_t do free_slot(s); end;
  for f: func_t do
    outstanding[f] := 0;
    manager[f].quiesce_seen := false;
    manager[f].quiesced := false;
    manager[f].ack_sent := false;
    free_write(f);
    row[f].dirty := false;
    for s: slot_t do row[f].marks[s] := false; end;
    scrub_side[f] := false;
    undefine side_owner[f];
    set[f] := S_FREE;
    undefine set_owner[f];
    done_sent[f] := false;
  end;
  for t: tag_t do
    undefine tag[t];
    tag[t].phase := T_FREE;
  end;
  undefine north;
  north_count := 0;
  undefine spine;
  spine_count := 0;
  pass := false;
end;

-- FLR request port
ruleset f: func_t do
  rule "flr request"
    outstanding[f] < REQUEST_MAX
  ==>
  var found: boolean; taken: boolean;
  begin
    found := false;
    taken := false;
    for s: slot_t do
      if !found & open(s, f) then
        found := true;
        if slot[s].merges < MERGE_MAX then
          if MERGE_BEFORE_PASS_END then
            assert !pass_ended(s, f) "request merged after its function's pass ended";
          end;
          slot[s].merges := slot[s].merges + 1;
          taken := true;
        end;
      end;
    end;
    if !found then
      for s: slot_t do
        if !taken & slot[s].phase = P_FREE then
          slot[s].phase := P_QUIESCE;
          slot[s].func := f;
          slot[s].merges := 0;
          slot[s].drained := false;
          taken := true;
        end;
      end;
    end;
    -- a full merge count or no free slot leaves the request waiting at the port
    if taken then
      outstanding[f] := outstanding[f] + 1;
      for t: tag_t do
        if tag[t].phase != T_FREE & tag[t].func = f then tag[t].stale := true; end;
      end;
    end;
  end;
end;

-- quiesce request and acknowledgement
ruleset s: slot_t do
  rule "quiesce request"
    slot[s].phase = P_QUIESCE
  ==>
  begin
    manager[slot[s].func].quiesce_seen := true;
    slot[s].phase := P_ACK;
  end;
end;

ruleset f: func_t do
  rule "quiesce acknowledgement sent"
    manager[f].quiesce_seen & (!ACK_AFTER_ISSUE | !issue_waiting(f))
  ==>
  begin
    manager[f].quiesce_seen := false;
    manager[f].quiesced := true;
    manager[f].ack_sent := true;
  end;

  rule "quiesce acknowledgement accepted"
    manager[f].ack_sent
  ==>
  var found: boolean;
  begin
    manager[f].ack_sent := false;
    found := false;
    for s: slot_t do
      if slot[s].phase = P_ACK & slot[s].func = f then
        found := true;
        slot[s].phase := P_DRAIN;
        slot[s].flush_count := north_count;
        if write[f].phase != W_NONE then write[f].marks[s] := true; end;
        if row[f].dirty then row[f].marks[s] := true; end;
        for t: tag_t do
          if tag[t].phase != T_FREE & tag[t].func = f then tag[t].stale := true; end;
        end;
      end;
    end;
    assert found "quiesce acknowledgement that no slot expects";
  end;
end;

-- DMA issue and completion
ruleset t: tag_t; f: func_t do
  rule "dma issue sent"
    tag[t].phase = T_FREE & !manager[f].quiesced
  ==>
  begin
    tag[t].phase := T_ISSUE;
    tag[t].func := f;
    tag[t].stale := false;
  end;
end;

ruleset t: tag_t do
  rule "dma issue accepted"
    tag[t].phase = T_ISSUE
  ==>
  begin
    tag[t].phase := T_OUT;
  end;

  rule "dma completion sent"
    tag[t].phase = T_OUT
  ==>
  begin
    tag[t].phase := T_COMPLETE;
  end;

  rule "dma completion accepted"
    tag[t].phase = T_COMPLETE
  ==>
  begin
    assert !tag[t].stale | flr_active(tag[t].func) "completion from before an FLR delivered after its done";
    undefine tag[t];
    tag[t].phase := T_FREE;
  end;
end;

-- probe and drain, flush, scrub request
ruleset s: slot_t do
  rule "drain ends"
    slot[s].phase = P_DRAIN & !slot[s].drained & in_flight(slot[s].func) = 0
  ==>
  begin
    slot[s].drained := true;
  end;

  -- the scrub request leaves with the flush end unless another slot of the function is still in its pass
  rule "flush ends"
    slot[s].phase = P_DRAIN & slot[s].drained & (!FLUSH_PHASE | slot[s].flush_count = 0)
  ==>
  begin
    slot[s].phase := P_SCRUB;
    undefine slot[s].drained;
    undefine slot[s].flush_count;
    if twin(s) then
      slot[s].sent := false;
    else
      send_scrub(s);
    end;
  end;

  rule "held scrub request"
    slot[s].phase = P_SCRUB & !slot[s].sent & !twin(s)
  ==>
  begin
    send_scrub(s);
  end;
end;

-- context writes
ruleset f: func_t do
  rule "context write accepted"
    write[f].phase = W_NONE & north_count < FUNCS
  ==>
  begin
    write[f].phase := W_NORTH;
    write[f].released := false;
    for s: slot_t do write[f].marks[s] := false; end;
    north[north_count] := f;
    north_count := north_count + 1;
  end;
end;

rule "context write forwarded"
  north_count > 0
==>
var f: func_t;
begin
  f := north[0];
  for i: 0 .. FUNCS - 1 do
    if i + 1 < north_count then north[i] := north[i + 1]; else undefine north[i]; end;
  end;
  north_count := north_count - 1;
  for s: slot_t do
    if slot[s].phase = P_DRAIN then
      if slot[s].flush_count > 0 then slot[s].flush_count := slot[s].flush_count - 1; end;
    end;
  end;
  write[f].phase := W_SPINE;
  spine_push(K_WRITE, f);
end;

rule "slice takes spine head"
  spine_count > 0
==>
var f: func_t;
begin
  f := spine[0].func;
  if spine[0].kind = K_WRITE then
    deliver_write(f);
  else
    join(f, spine[0].owner);
  end;
  spine_pop();
end;

ruleset f: func_t do
  rule "slice takes scrub request out of order"
    scrub_side[f]
  ==>
  begin
    scrub_side[f] := false;
    join(f, side_owner[f]);
    undefine side_owner[f];
  end;

  rule "live write performed"
    write[f].phase = W_LIVE
  ==>
  begin
    perform(f);
  end;

  rule "released write performed"
    write[f].phase = W_RETRY & write[f].released
  ==>
  begin
    perform(f);
  end;

  -- the join waits for live and released entries of its function
  rule "join complete"
    set[f] = S_JOINING & write[f].phase != W_LIVE & !(write[f].phase = W_RETRY & write[f].released)
  ==>
  begin
    set[f] := S_PENDING;
  end;

  rule "scrub done sent"
    set[f] = S_REPORT
  ==>
  begin
    set[f] := S_FREE;
    done_sent[f] := true;
  end;

  -- the done carries the function only, so it goes to the slot of that function with its scrub request out
  rule "scrub done accepted"
    done_sent[f]
  ==>
  var found: boolean;
  begin
    done_sent[f] := false;
    found := false;
    for s: slot_t do
      if slot[s].phase = P_SCRUB & slot[s].func = f & (!DONE_TO_SENDING_SLOT | slot[s].sent) then
        assert s = set_owner[f] "scrub done credited to a slot whose scrub request did not produce it";
        found := true;
        assert !row[f].marks[s] "row holds data from before the quiesce acknowledgement at scrub done";
        assert !(write[f].phase != W_NONE & write[f].marks[s]) "write from before the quiesce acknowledgement still pending at scrub done";
        slot[s].phase := P_DONE;
        if DONE_PER_REQUEST then
          slot[s].dones := slot[s].merges + 1;
        else
          slot[s].dones := 1;
        end;
        undefine slot[s].merges;
        undefine slot[s].sent;
      end;
    end;
    assert found "scrub done that no slot expects";
    undefine set_owner[f];
  end;
end;

-- the walk zeroes every row of the pass; no access of a joined function can reach a row meanwhile
rule "pass starts"
  !pass & exists f: func_t do set[f] = S_PENDING end
==>
begin
  pass := true;
  for f: func_t do
    if set[f] = S_PENDING then set[f] := S_IN_PASS; end;
  end;
end;

rule "pass ends"
  pass
==>
begin
  pass := false;
  for f: func_t do
    if set[f] = S_IN_PASS then
      set[f] := S_REPORT;
      row[f].dirty := false;
      for s: slot_t do row[f].marks[s] := false; end;
      if write[f].phase = W_RETRY then write[f].released := true; end;
    end;
  end;
end;

-- done port
ruleset s: slot_t do
  rule "flr done"
    slot[s].phase = P_DONE
  ==>
  var f: func_t;
  begin
    f := slot[s].func;
    assert outstanding[f] > 0 "done for a function with no request outstanding";
    outstanding[f] := outstanding[f] - 1;
    slot[s].dones := slot[s].dones - 1;
    if slot[s].dones = 0 then
      free_slot(s);
      assert outstanding[f] = 0 | flr_active(f) "slot freed with a request of its function still waiting for its done";
    end;
    if outstanding[f] = 0 then manager[f].quiesced := false; end;
  end;
end;

invariant "one slot per function open to merges"
  forall f: func_t do forall s1: slot_t do forall s2: slot_t do
    (s1 != s2 & open(s1, f)) -> !open(s2, f)
  end end end;

invariant "one scrub request per function out"
  forall s1: slot_t do forall s2: slot_t do
    (s1 != s2 & slot[s1].phase = P_SCRUB & slot[s1].sent & slot[s2].phase = P_SCRUB & slot[s2].sent)
    -> slot[s1].func != slot[s2].func
  end end;

invariant "live write of a function that has joined"
  forall f: func_t do
    write[f].phase = W_LIVE -> !(set[f] = S_PENDING | set[f] = S_IN_PASS)
  end;

liveness "every request done and all traffic gone"
  (forall f: func_t do outstanding[f] = 0 & write[f].phase = W_NONE & set[f] = S_FREE & !done_sent[f] end)
  & (forall s: slot_t do slot[s].phase = P_FREE end)
  & (forall t: tag_t do tag[t].phase = T_FREE end);
