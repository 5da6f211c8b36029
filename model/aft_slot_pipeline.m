-- Slot table pipeline of one aft_slice, cycle by cycle

const
  BANKS: 2;
  HALVES: 2;
  SLOTS: 3;
  PORTS: 2;
  QUEUES: 1;
  MAX_COUNT: 2;
  DEC_DEPTH: 2;
  HOLD_WAIT: 2;
  WAIT_BOUND: HOLD_WAIT + 3;
  WAIT_LIMIT: WAIT_BOUND + 1;
  REQUESTS: 2;
  DECREMENTS: 2;
  PENDING_MAX: 6;

type
  bank_t: 0..BANKS-1;
  half_t: 0..HALVES-1;
  slot_t: 0..SLOTS-1;
  port_t: 0..PORTS-1;
  queue_t: 0..QUEUES-1;
  count_t: 0..MAX_COUNT;
  lane_t: 0..1;
  depth_t: 0..DEC_DEPTH;
  wait_t: 0..WAIT_LIMIT;
  arrivals_t: 0..2;
  room_t: array [port_t] of boolean;

  -- owner and queue are left undefined while count is zero
  entry_t: record
    owner: port_t;
    count: count_t;
    queue: queue_t;
  end;

  request_t: record
    valid: boolean;
    slot: slot_t;
    queue: queue_t;
    cand: port_t;
    limit: boolean;
  end;

  -- lane 0 carries the request and a decrement merged with it, lane 1 a decrement
  read_t: record
    valid: boolean;
    request: request_t;
    merged: boolean;
    slot: slot_t;
    data: entry_t;
  end;

  result_t: record
    valid: boolean;
    slot: slot_t;
    data: entry_t;
  end;

  dec_queue_t: record
    used: depth_t;
    half: array [0..DEC_DEPTH-1] of half_t;
    wait: wait_t;
  end;

var
  memory: array [bank_t] of array [half_t] of entry_t;
  reference: array [slot_t] of entry_t;
  e3: request_t;
  e4: array [lane_t] of read_t;
  e5: array [lane_t] of result_t;
  e6: array [lane_t] of result_t;
  dec_queue: array [bank_t] of dec_queue_t;
  dec_hold: boolean;
  top_hold: boolean;
  e2_hole: boolean;
  pending: array [slot_t] of 0..PENDING_MAX;
  requests_left: 0..REQUESTS;
  decrements_left: 0..DECREMENTS;
  arrivals_chosen: boolean;
  arrival0: 0..SLOTS;
  arrival1: 0..SLOTS;

-- slot addressing
function bank_of(s: slot_t): bank_t;
begin
  return s / HALVES;
end;

function half_of(s: slot_t): half_t;
begin
  return s % HALVES;
end;

function slot_of(b: bank_t; h: half_t): slot_t;
begin
  return b * HALVES + h;
end;

function pinned(e: entry_t): boolean;
begin
  return e.count != 0;
end;

-- decisions
function after_decrement(e: entry_t): entry_t;
var r: entry_t;
begin
  r := e;
  if e.count != 0 then
    r.count := e.count - 1;
    if r.count = 0 then
      undefine r.owner;
      undefine r.queue;
    end;
  end;
  return r;
end;

function after_request(e: entry_t; q: request_t; room: room_t): entry_t;
var r: entry_t;
begin
  r := e;
  if q.limit then
    return r;
  end;
  if pinned(e) then
    if e.queue != q.queue then
      return r;
    end;
    if !room[e.owner] then
      return r;
    end;
    r.count := e.count + 1;
  else
    if !room[q.cand] then
      return r;
    end;
    r.owner := q.cand;
    r.count := 1;
    r.queue := q.queue;
  end;
  return r;
end;

-- newest value of a slot, as the E4 decision sees it
function forwarded(s: slot_t; read: entry_t): entry_t;
begin
  for l: lane_t do
    if e5[l].valid & e5[l].slot = s then
      return e5[l].data;
    end;
  end;
  for l: lane_t do
    if e6[l].valid & e6[l].slot = s then
      return e6[l].data;
    end;
  end;
  return read;
end;

-- newest value of a slot anywhere in the pipeline
function current(s: slot_t): entry_t;
begin
  return forwarded(s, memory[bank_of(s)][half_of(s)]);
end;

-- inputs that only matter in some states are fixed in the others
function deciding_request(): boolean;
begin
  return e4[0].valid & e4[0].request.valid & !e4[0].request.limit;
end;

function decrement_waiting(): boolean;
begin
  return exists b: bank_t do dec_queue[b].used > 0 end;
end;

-- The top's queue limit stands in as a bound on the slot's count: a request is
-- refused at the limit when the count and the undecided request in E3 could
-- otherwise pass MAX_COUNT.
function at_limit(s: slot_t): boolean;
begin
  if e3.valid & !e3.limit & e3.slot = s then
    return reference[s].count + 1 >= MAX_COUNT;
  end;
  return reference[s].count >= MAX_COUNT;
end;

-- the top sends no decrement to a full queue
function arrivals_fit(arrival0: 0..SLOTS; arrival1: 0..SLOTS): boolean;
var added: array [bank_t] of arrivals_t;
begin
  for b: bank_t do
    added[b] := 0;
  end;
  if arrival0 < SLOTS then
    added[bank_of(arrival0)] := added[bank_of(arrival0)] + 1;
  end;
  if arrival1 < SLOTS then
    added[bank_of(arrival1)] := added[bank_of(arrival1)] + 1;
  end;
  for b: bank_t do
    if dec_queue[b].used + added[b] > DEC_DEPTH then
      return false;
    end;
  end;
  return true;
end;

function queued(s: slot_t): 0..DEC_DEPTH;
var n: 0..DEC_DEPTH;
begin
  n := 0;
  for i: 0..DEC_DEPTH-1 do
    if i < dec_queue[bank_of(s)].used then
      if slot_of(bank_of(s), dec_queue[bank_of(s)].half[i]) = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure clear_request(var q: request_t);
begin
  undefine q;
  q.valid := false;
end;

procedure clear_read(var r: read_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_result(var r: result_t);
begin
  undefine r;
  r.valid := false;
end;

startstate "reset"
begin
  for b: bank_t do
    for h: half_t do
      undefine memory[b][h];
      memory[b][h].count := 0;
    end;
    undefine dec_queue[b];
    dec_queue[b].used := 0;
    dec_queue[b].wait := 0;
  end;
  for s: slot_t do
    undefine reference[s];
    reference[s].count := 0;
    pending[s] := 0;
  end;
  clear_request(e3);
  for l: lane_t do
    clear_read(e4[l]);
    clear_result(e5[l]);
    clear_result(e6[l]);
  end;
  dec_hold := false;
  top_hold := false;
  e2_hole := false;
  requests_left := REQUESTS;
  decrements_left := DECREMENTS;
  arrivals_chosen := false;
  undefine arrival0;
  undefine arrival1;
end;

-- A core clock cycle takes two rules. The first picks the decrements that
-- arrive in the cycle (SLOTS for none). The second picks the request entering
-- E3, the room bits of both ports and the credit stop from the top, and moves
-- every register. A request is none (0), a slot and candidate, or a request
-- that the top refused at the queue limit, on the first slot of a bank. Only
-- the second kind and the decrements count against the budget, so refused
-- requests can keep a bank busy for as long as needed.
ruleset first: 0..SLOTS; second: 0..SLOTS do
rule "decrements arrive"
  !arrivals_chosen
  & first <= second
  & (first < SLOTS ? 1 : 0) + (second < SLOTS ? 1 : 0) <= decrements_left
  & arrivals_fit(first, second)
==>
begin
  arrivals_chosen := true;
  arrival0 := first;
  arrival1 := second;
end;
endruleset;

ruleset request: 0..SLOTS*PORTS+BANKS; room_bits: 0..3; cred_stop: boolean do
rule "cycle"
  arrivals_chosen
  & (room_bits = 3 | deciding_request())
  & (!cred_stop | decrement_waiting())
  & (request = 0 | request > SLOTS*PORTS | requests_left > 0)
  & (!e2_hole | request = 0)
==>
var
  room: array [port_t] of boolean;
  issue_valid: boolean;
  issue_bank: bank_t;
  issue_merged: boolean;
  best_wait: wait_t;
  request_bank: bank_t;
  seen: entry_t;
  next_e4: array [lane_t] of read_t;
  next_e5: array [lane_t] of result_t;
  next_e3: request_t;
  old_wait: wait_t;
  raise_hold: boolean;
  s: slot_t;
begin
  room[0] := (room_bits & 1) != 0;
  room[1] := (room_bits & 2) != 0;

  -- decrement issue: any bank but the request's, or the request's own slot
  issue_valid := false;
  issue_merged := false;
  best_wait := 0;
  if e3.valid then
    request_bank := bank_of(e3.slot);
  end;
  if !cred_stop then
    for b: bank_t do
      if dec_queue[b].used > 0 then
        if !e3.valid | b != request_bank
           | slot_of(b, dec_queue[b].half[0]) = e3.slot then
          if !issue_valid | dec_queue[b].wait > best_wait then
            issue_valid := true;
            issue_bank := b;
            best_wait := dec_queue[b].wait;
          end;
        end;
      end;
    end;
  end;
  if issue_valid & e3.valid then
    issue_merged := issue_bank = request_bank;
  end;

  -- E4 bank read, before this edge's write
  for l: lane_t do
    clear_read(next_e4[l]);
  end;
  if e3.valid then
    next_e4[0].valid := true;
    next_e4[0].request := e3;
    next_e4[0].merged := issue_merged;
    next_e4[0].slot := e3.slot;
    next_e4[0].data := memory[bank_of(e3.slot)][half_of(e3.slot)];
  elsif issue_valid then
    next_e4[0].valid := true;
    clear_request(next_e4[0].request);
    next_e4[0].merged := true;
    next_e4[0].slot := slot_of(issue_bank, dec_queue[issue_bank].half[0]);
    next_e4[0].data := memory[issue_bank][dec_queue[issue_bank].half[0]];
  end;
  if issue_valid & e3.valid & !issue_merged then
    next_e4[1].valid := true;
    clear_request(next_e4[1].request);
    next_e4[1].merged := true;
    next_e4[1].slot := slot_of(issue_bank, dec_queue[issue_bank].half[0]);
    next_e4[1].data := memory[issue_bank][dec_queue[issue_bank].half[0]];
  end;

  -- E5 decision, forwarded from E5 and E6, checked against the reference
  for l: lane_t do
    clear_result(next_e5[l]);
    if e4[l].valid then
      s := e4[l].slot;
      seen := forwarded(s, e4[l].data);
      assert seen = reference[s] "decision misses an earlier write";
      if e4[l].merged then
        assert pending[s] > 0 "decrement applied twice";
        pending[s] := pending[s] - 1;
        seen := after_decrement(seen);
        reference[s] := after_decrement(reference[s]);
      end;
      if e4[l].request.valid then
        seen := after_request(seen, e4[l].request, room);
        reference[s] := after_request(reference[s], e4[l].request, room);
      end;
      assert seen = reference[s] "decision differs from the reference";
      next_e5[l].valid := true;
      next_e5[l].slot := s;
      next_e5[l].data := seen;
    end;
  end;

  -- E6 write from the E5 register, one slot of the word
  for l: lane_t do
    if e5[l].valid then
      memory[bank_of(e5[l].slot)][half_of(e5[l].slot)] := e5[l].data;
    end;
  end;

  -- request into E3, unless the top held it
  clear_request(next_e3);
  if request > SLOTS*PORTS then
    next_e3.valid := true;
    next_e3.slot := slot_of(request - SLOTS*PORTS - 1, 0);
    next_e3.queue := 0;
    next_e3.limit := true;
  elsif request != 0 then
    next_e3.valid := true;
    next_e3.slot := (request - 1) / PORTS;
    next_e3.queue := 0;
    next_e3.cand := (request - 1) % PORTS;
    next_e3.limit := at_limit(next_e3.slot);
    requests_left := requests_left - 1;
  end;

  -- decrement queues: dequeue, waits, enqueue
  raise_hold := false;
  for b: bank_t do
    old_wait := dec_queue[b].wait;
    if issue_valid & issue_bank = b then
      for i: 0..DEC_DEPTH-2 do
        if i + 1 < dec_queue[b].used then
          dec_queue[b].half[i] := dec_queue[b].half[i+1];
        end;
      end;
      undefine dec_queue[b].half[dec_queue[b].used - 1];
      dec_queue[b].used := dec_queue[b].used - 1;
      dec_queue[b].wait := 0;
    elsif cred_stop then
      -- A hold bubble that reaches E3 under a credit stop is lost, so the
      -- wait starts again and raises a new hold.
      dec_queue[b].wait := 0;
    elsif dec_queue[b].used > 0 then
      if dec_queue[b].wait < WAIT_LIMIT then
        dec_queue[b].wait := dec_queue[b].wait + 1;
      end;
      if dec_queue[b].wait = HOLD_WAIT & old_wait = HOLD_WAIT - 1 then
        raise_hold := true;
      end;
    end;
  end;
  for i: 1..2 do
    if (i = 1 ? arrival0 : arrival1) < SLOTS then
      s := (i = 1) ? arrival0 : arrival1;
      dec_queue[bank_of(s)].half[dec_queue[bank_of(s)].used] := half_of(s);
      dec_queue[bank_of(s)].used := dec_queue[bank_of(s)].used + 1;
      pending[s] := pending[s] + 1;
      decrements_left := decrements_left - 1;
    end;
  end;

  -- hold path: slice register, top register, E2 held empty
  e2_hole := top_hold;
  top_hold := dec_hold;
  dec_hold := raise_hold;

  arrivals_chosen := false;
  undefine arrival0;
  undefine arrival1;

  -- pipeline registers
  e6 := e5;
  e5 := next_e5;
  e4 := next_e4;
  e3 := next_e3;
end;
endruleset;

-- every slot as the pipeline holds it equals the reference
function matches_reference(): boolean;
var e: entry_t;
begin
  for s: slot_t do
    e := current(s);
    if e != reference[s] then
      return false;
    end;
  end;
  return true;
end;

invariant "slot state matches the reference"
  matches_reference();

invariant "decrement wait bounded"
  forall b: bank_t do dec_queue[b].wait <= WAIT_BOUND end;

invariant "no decrement lost"
  forall s: slot_t do
    pending[s] =
      (e4[0].valid & e4[0].merged & e4[0].slot = s ? 1 : 0)
      + (e4[1].valid & e4[1].slot = s ? 1 : 0)
      + queued(s)
  end;
