-- Message protocol of the atomic flow tracker, two slices

const
  SLICES: 2;
  LANES: 2;
  REQUESTS: 4;
  STRAYS: 3;
  LIMIT: 3;
  LIST_SIZE: 2;
  ROOM_THRESHOLD: 1;
  ROOM_WINDOW: 1;
  PIPE_DEPTH: 2;
  FIFO_DEPTH: 2;
  DEC_DEPTH: 5;
  REPORT_DEPTH: 3;
  DEC_MARGIN: 4;
  REPORT_MARGIN: 2;

type
  -- slot s and port p both live in slice s and p
  slice_t: 0..SLICES-1;
  slot_t: 0..SLICES-1;
  port_t: 0..SLICES-1;
  lane_t: 0..LANES-1;
  count_t: 0..LIMIT;

  outcome_t: enum { pinned_grant, new_grant, limit_refusal, room_refusal };

  request_t: record
    lane: lane_t;
    slot: slot_t;
    cand: port_t;
    limited: boolean;
  end;

  entry_t: record
    owner: port_t;
    count: count_t;
  end;

  -- a completion carries its event's slot for the checks only, and none
  -- when it is a stray completion for a port that holds no event
  completion_t: record
    port: port_t;
    stray: boolean;
    slot: slot_t;
  end;

  popped_t: record
    valid: boolean;
    empty: boolean;
    slot: slot_t;
  end;

var
  -- scheduler and consumers
  requests_left: 0..REQUESTS;
  strays_left: 0..STRAYS;
  awaiting: array [lane_t] of record
    used: 0..REQUESTS;
    item: array [0..REQUESTS-1] of request_t;
  end;
  held: array [port_t] of record
    used: 0..LIST_SIZE;
    slot: array [0..LIST_SIZE-1] of slot_t;
  end;
  mesh_credits: 0..FIFO_DEPTH;

  -- top
  queue_count: count_t;
  pipe: record
    used: 0..PIPE_DEPTH;
    item: array [0..PIPE_DEPTH-1] of request_t;
  end;
  fifo: record
    used: 0..FIFO_DEPTH;
    item: array [0..FIFO_DEPTH-1] of completion_t;
  end;
  report_normal: array [slice_t] of 0..REPORT_DEPTH;
  report_empty: array [slice_t] of 0..REPORT_DEPTH;

  -- slices
  slot_entry: array [slot_t] of entry_t;
  list: array [port_t] of record
    used: 0..LIST_SIZE;
    slot: array [0..LIST_SIZE-1] of slot_t;
  end;
  room: array [port_t] of boolean;
  grants_since_room: array [port_t] of 0..ROOM_WINDOW;
  completion_in: array [slice_t] of record
    valid: boolean;
    item: completion_t;
  end;
  popped: array [slice_t] of popped_t;
  dec_queue: array [slice_t] of 0..DEC_DEPTH;

  -- events granted and not yet decremented, by slot and port
  events: array [slot_t] of array [port_t] of 0..LIMIT;
  -- events granted and not yet reported
  unreported: 0..LIMIT;

-- stops, as the top and the slices see them
function credit_stop(s: slice_t): boolean;
begin
  return report_normal[s] + report_empty[s] + REPORT_MARGIN >= REPORT_DEPTH;
end;

function completion_stop(): boolean;
begin
  for s: slice_t do
    if dec_queue[s] + DEC_MARGIN >= DEC_DEPTH | credit_stop(s) then
      return true;
    end;
  end;
  return false;
end;

function reserved(): 0..PIPE_DEPTH;
var n: 0..PIPE_DEPTH;
begin
  n := 0;
  for i: 0..PIPE_DEPTH-1 do
    if i < pipe.used then
      if !pipe.item[i].limited then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- the room bit that the next decision reads is within its window
function room_window_open(): boolean;
var r: request_t;
begin
  r := pipe.item[0];
  if slot_entry[r.slot].count != 0 then
    return grants_since_room[slot_entry[r.slot].owner] < ROOM_WINDOW;
  end;
  return grants_since_room[r.cand] < ROOM_WINDOW;
end;

-- a list holds the events of its port that are completed and not popped,
-- then those that the consumer holds, in the same order
function list_matches(p: port_t): boolean;
var
  n: 0..LIST_SIZE + FIFO_DEPTH + 1 + LIST_SIZE;
  expected: array [0..LIST_SIZE-1] of slot_t;
begin
  n := 0;
  if completion_in[p].valid & !completion_in[p].item.stray then
    expected[n] := completion_in[p].item.slot;
    n := n + 1;
  end;
  for i: 0..FIFO_DEPTH-1 do
    if i < fifo.used then
      if fifo.item[i].port = p & !fifo.item[i].stray then
        if n >= LIST_SIZE then
          return false;
        end;
        expected[n] := fifo.item[i].slot;
        n := n + 1;
      end;
    end;
  end;
  for i: 0..LIST_SIZE-1 do
    if i < held[p].used then
      if n >= LIST_SIZE then
        return false;
      end;
      expected[n] := held[p].slot[i];
      n := n + 1;
    end;
  end;
  if n != list[p].used then
    return false;
  end;
  for i: 0..LIST_SIZE-1 do
    if i < n then
      if expected[i] != list[p].slot[i] then
        return false;
      end;
    end;
  end;
  return true;
end;

function drained(): boolean;
begin
  return requests_left = 0 & strays_left = 0 & pipe.used = 0 & fifo.used = 0
    & forall p: port_t do held[p].used = 0 end
    & forall l: lane_t do awaiting[l].used = 0 end
    & forall s: slice_t do
        !completion_in[s].valid & !popped[s].valid & dec_queue[s] = 0
        & report_normal[s] = 0 & report_empty[s] = 0
      end;
end;

startstate "reset"
begin
  requests_left := REQUESTS;
  strays_left := STRAYS;
  for l: lane_t do
    undefine awaiting[l];
    awaiting[l].used := 0;
  end;
  for p: port_t do
    undefine held[p];
    held[p].used := 0;
    undefine list[p];
    list[p].used := 0;
    room[p] := true;
    grants_since_room[p] := 0;
  end;
  mesh_credits := FIFO_DEPTH;
  queue_count := 0;
  undefine pipe;
  pipe.used := 0;
  undefine fifo;
  fifo.used := 0;
  for s: slice_t do
    report_normal[s] := 0;
    report_empty[s] := 0;
    undefine slot_entry[s];
    slot_entry[s].count := 0;
    undefine completion_in[s];
    completion_in[s].valid := false;
    undefine popped[s];
    popped[s].valid := false;
    dec_queue[s] := 0;
    for p: port_t do
      events[s][p] := 0;
    end;
  end;
  unreported := 0;
end;

-- Request accepted on a lane. The top checks the queue's limit and
-- reserves one unit of its count before the request reaches its slice.
ruleset lane: lane_t; slot: slot_t; cand: port_t do
rule "request"
  requests_left > 0 & pipe.used < PIPE_DEPTH
==>
var r: request_t;
begin
  r.lane := lane;
  r.slot := slot;
  r.cand := cand;
  r.limited := queue_count >= LIMIT;
  if !r.limited then
    queue_count := queue_count + 1;
  end;
  pipe.item[pipe.used] := r;
  pipe.used := pipe.used + 1;
  awaiting[lane].item[awaiting[lane].used] := r;
  awaiting[lane].used := awaiting[lane].used + 1;
  requests_left := requests_left - 1;
end;
endruleset;

-- Decision in the slot's slice. Every slice has the same latency, so
-- decisions, appends and responses follow one order, that of E2. The append
-- is done before the response reaches the scheduler.
rule "decision"
  pipe.used > 0 & room_window_open()
==>
var
  r: request_t;
  e: entry_t;
  port: port_t;
  outcome: outcome_t;
begin
  r := pipe.item[0];
  for i: 0..PIPE_DEPTH-2 do
    if i + 1 < pipe.used then
      pipe.item[i] := pipe.item[i+1];
    end;
  end;
  undefine pipe.item[pipe.used - 1];
  pipe.used := pipe.used - 1;

  e := slot_entry[r.slot];
  if e.count != 0 then
    port := e.owner;
  else
    port := r.cand;
  end;
  if r.limited then
    outcome := limit_refusal;
  elsif !room[port] then
    outcome := room_refusal;
  elsif e.count != 0 then
    outcome := pinned_grant;
  else
    outcome := new_grant;
  end;

  -- grant and append
  if outcome = pinned_grant | outcome = new_grant then
    assert e.count = 0 | e.owner = port "owner changed while pinned";
    assert forall p: port_t do p = port | events[r.slot][p] = 0 end
      "flow pinned to two ports";
    assert list[port].used < LIST_SIZE "history list overflow";
    slot_entry[r.slot].owner := port;
    slot_entry[r.slot].count := e.count + 1;
    list[port].slot[list[port].used] := r.slot;
    list[port].used := list[port].used + 1;
    grants_since_room[port] := grants_since_room[port] + 1;
    events[r.slot][port] := events[r.slot][port] + 1;
    unreported := unreported + 1;
  end;
  if outcome = room_refusal then
    queue_count := queue_count - 1;
  end;

  -- response, in order on its lane
  assert awaiting[r.lane].used > 0 & awaiting[r.lane].item[0] = r "response out of lane order";
  for i: 0..REQUESTS-2 do
    if i + 1 < awaiting[r.lane].used then
      awaiting[r.lane].item[i] := awaiting[r.lane].item[i+1];
    end;
  end;
  undefine awaiting[r.lane].item[awaiting[r.lane].used - 1];
  awaiting[r.lane].used := awaiting[r.lane].used - 1;
  if outcome = pinned_grant | outcome = new_grant then
    assert held[port].used < LIST_SIZE "consumer holds more than its list";
    held[port].slot[held[port].used] := r.slot;
    held[port].used := held[port].used + 1;
  end;
end;

-- The room bit that a decision reads is sampled from the occupancy. Between
-- samples at most ROOM_WINDOW grants can go to one port, and a sample can be
-- taken at any time.
ruleset p: port_t do
rule "room sample"
  grants_since_room[p] > 0 | room[p] != (LIST_SIZE - list[p].used >= ROOM_THRESHOLD)
==>
begin
  room[p] := LIST_SIZE - list[p].used >= ROOM_THRESHOLD;
  grants_since_room[p] := 0;
end;
endruleset;

-- A consumer completes its events oldest first, on a mesh credit.
ruleset p: port_t do
rule "completion sent"
  held[p].used > 0 & mesh_credits > 0
==>
var c: completion_t;
begin
  c.port := p;
  c.stray := false;
  c.slot := held[p].slot[0];
  for i: 0..LIST_SIZE-2 do
    if i + 1 < held[p].used then
      held[p].slot[i] := held[p].slot[i+1];
    end;
  end;
  undefine held[p].slot[held[p].used - 1];
  held[p].used := held[p].used - 1;
  assert fifo.used < FIFO_DEPTH "crossing FIFO overflow";
  fifo.item[fifo.used] := c;
  fifo.used := fifo.used + 1;
  mesh_credits := mesh_credits - 1;
end;
endruleset;

-- A stray completion (a usage error) names a port with nothing in flight.
-- It is sent only after the last request so that no grant can meet it.
ruleset p: port_t do
rule "stray completion sent"
  strays_left > 0 & requests_left = 0 & pipe.used = 0 & held[p].used = 0
  & mesh_credits > 0
==>
var c: completion_t;
begin
  c.port := p;
  c.stray := true;
  undefine c.slot;
  assert fifo.used < FIFO_DEPTH "crossing FIFO overflow";
  fifo.item[fifo.used] := c;
  fifo.used := fifo.used + 1;
  mesh_credits := mesh_credits - 1;
  strays_left := strays_left - 1;
end;
endruleset;

-- The top pops the FIFO and sends the completion to its port's slice, unless
-- any slice asks it to stop. A slice's pop stage takes one completion at a
-- time, at the rate at which the top sends them.
rule "completion issued"
  fifo.used > 0 & !completion_stop() & !completion_in[fifo.item[0].port].valid
==>
var c: completion_t;
begin
  c := fifo.item[0];
  for i: 0..FIFO_DEPTH-2 do
    if i + 1 < fifo.used then
      fifo.item[i] := fifo.item[i+1];
    end;
  end;
  undefine fifo.item[fifo.used - 1];
  fifo.used := fifo.used - 1;
  mesh_credits := mesh_credits + 1;
  completion_in[c.port].valid := true;
  completion_in[c.port].item := c;
end;

-- Pop in the port's slice. The popped slot, or an empty-list report, leaves
-- the pop stage without back-pressure.
ruleset s: slice_t do
rule "pop"
  completion_in[s].valid & !popped[s].valid
==>
var c: completion_t;
begin
  c := completion_in[s].item;
  undefine completion_in[s];
  completion_in[s].valid := false;
  popped[s].valid := true;
  if list[c.port].used = 0 then
    popped[s].empty := true;
  else
    assert !c.stray & list[c.port].slot[0] = c.slot "pop returns another event's slot";
    popped[s].empty := false;
    popped[s].slot := list[c.port].slot[0];
    for i: 0..LIST_SIZE-2 do
      if i + 1 < list[c.port].used then
        list[c.port].slot[i] := list[c.port].slot[i+1];
      end;
    end;
    undefine list[c.port].slot[list[c.port].used - 1];
    list[c.port].used := list[c.port].used - 1;
  end;
end;
endruleset;

ruleset s: slice_t do
rule "popped slot delivered"
  popped[s].valid
==>
begin
  if popped[s].empty then
    assert report_normal[s] + report_empty[s] < REPORT_DEPTH "report queue overflow";
    report_empty[s] := report_empty[s] + 1;
  else
    assert dec_queue[popped[s].slot] < DEC_DEPTH "decrement queue overflow";
    dec_queue[popped[s].slot] := dec_queue[popped[s].slot] + 1;
  end;
  undefine popped[s];
  popped[s].valid := false;
end;
endruleset;

-- Decrement in the slot's slice, held while the top's report queue for the
-- slice is filling.
ruleset s: slice_t do
rule "decrement"
  dec_queue[s] > 0 & !credit_stop(s)
==>
var p: port_t;
begin
  dec_queue[s] := dec_queue[s] - 1;
  assert slot_entry[s].count > 0 "decrement of a zero count";
  p := slot_entry[s].owner;
  assert events[s][p] > 0 "decrement of an event the owner does not hold";
  events[s][p] := events[s][p] - 1;
  slot_entry[s].count := slot_entry[s].count - 1;
  if slot_entry[s].count = 0 then
    undefine slot_entry[s].owner;
  end;
  assert report_normal[s] + report_empty[s] < REPORT_DEPTH "report queue overflow";
  report_normal[s] := report_normal[s] + 1;
end;
endruleset;

-- Credit lanes have no back-pressure. A normal report releases the queue's count.
ruleset s: slice_t; empty: boolean do
rule "credit report"
  (empty & report_empty[s] > 0) | (!empty & report_normal[s] > 0)
==>
begin
  if empty then
    report_empty[s] := report_empty[s] - 1;
  else
    report_normal[s] := report_normal[s] - 1;
    assert queue_count > 0 & unreported > 0 "queue count released twice";
    queue_count := queue_count - 1;
    unreported := unreported - 1;
  end;
end;
endruleset;

rule "idle"
  drained()
==>
begin
end;

invariant "counts equal the events in flight"
  forall s: slot_t do
    slot_entry[s].count = events[s][0] + events[s][1]
  end;

invariant "queue count equals reservations and unreported events"
  queue_count = reserved() + unreported;

invariant "history lists hold the granted events in response order"
  forall p: port_t do list_matches(p) end;

invariant "nothing left when drained"
  !drained()
  | (queue_count = 0
     & forall s: slot_t do slot_entry[s].count = 0 end
     & forall p: port_t do list[p].used = 0 end);
