-- SIZES AND VARIANTS
const
  SLOT_COUNT: 2;
  REPLICA_COUNT: 2;
  GENERATION_COUNT: 4;
  ATTEMPT_COUNT: 4;
  NETWORK_LIMIT: 3;

  -- The generation of an ack is ignored when this is true. The model must
  -- then fail, because a late ack can complete the next owner of its slot.
  BROKEN: false;

  -- Stray acks (late or duplicate) are gone before their slot's generation
  -- comes round again. The model keeps four generations for size. In the
  -- block this holds because the generation has 8 bits and E is held to 128
  -- to 768 cycles. The engines answer within T = 3E, at most 2,304 cycles,
  -- and a slot is held at least 10 cycles per allocation, so it is allocated
  -- at most 231 times in T, fewer than 256. Set it to false to see a
  -- duplicate ack complete the slot's fifth owner.
  STRAY_BOUND: true;

type
  slot_t: 0..SLOT_COUNT-1;
  replica_t: 0..REPLICA_COUNT-1;
  generation_t: 0..GENERATION_COUNT-1;
  attempt_t: 0..ATTEMPT_COUNT-1;
  load_t: 0..SLOT_COUNT;
  position_t: 0..NETWORK_LIMIT-1;
  message_count_t: 0..NETWORK_LIMIT;

  operation_t: enum { READ, WRITE };
  status_t: enum { OK, REMOTE_ERROR, TIMEOUT, NO_REPLICA };
  kind_t: enum { COPY, ACK_OK, ACK_ERROR };
  outcome_t: enum { ANSWER_OK, ANSWER_ERROR, ANSWER_TWICE };
  phase_t: enum { FREE, WAITING, EXPIRED, DONE, QUARANTINE };
  served_t: enum { UNSERVED, STORED, FAILED };

  slot_record_t: record
    phase: phase_t;
    operation: operation_t;
    attempt: attempt_t;
    replica: replica_t;
    tried: array [replica_t] of boolean;
    pending: array [replica_t] of boolean;
    failed: boolean;
    status: status_t;
    served: array [replica_t] of served_t;   -- engine side, never read by the tracker
    expired: boolean;                         -- engine side, never read by the tracker
  end;

  -- A message keeps its generation as the number of allocations of its slot
  -- since it was sent (mod the generation count), so 0 is the slot's current
  -- generation. Stale is seen only by the checks: the message belongs to an
  -- earlier allocation or attempt of its slot.
  message_t: record
    kind: kind_t;
    slot: slot_t;
    age: generation_t;
    replica: replica_t;
    attempt: attempt_t;
    stale: boolean;
    from_reset: boolean;    -- sent before the last rst_n, seen only by the checks
  end;

var
  slots: array [slot_t] of slot_record_t;
  network: array [position_t] of message_t;
  in_flight: message_count_t;
  load: array [replica_t] of load_t;
  healthy: array [replica_t] of boolean;
  startup: boolean;

-- NETWORK
-- Messages sit in positions 0 to in_flight-1, sorted, so that the order in
-- which they were sent does not multiply the states.
function message_key(m: message_t): 0..2047;
begin
  return (((((m.kind = COPY ? 0 : (m.kind = ACK_OK ? 1 : 2)) * SLOT_COUNT + m.slot)
           * GENERATION_COUNT + m.age) * REPLICA_COUNT + m.replica)
           * ATTEMPT_COUNT + m.attempt) * 4 + (m.stale ? 1 : 0) + (m.from_reset ? 2 : 0);
end;

procedure sort_network();
var swap: message_t;
begin
  for pass: position_t do
    for i: position_t do
      if i + 1 < in_flight then
        if message_key(network[i]) > message_key(network[i + 1]) then
          swap := network[i];
          network[i] := network[i + 1];
          network[i + 1] := swap;
        end;
      end;
    end;
  end;
end;

procedure send(kind: kind_t; s: slot_t; g: generation_t; r: replica_t; a: attempt_t; stale: boolean; from_reset: boolean);
begin
  assert in_flight < NETWORK_LIMIT "network full";
  network[in_flight].kind := kind;
  network[in_flight].slot := s;
  network[in_flight].age := g;
  network[in_flight].replica := r;
  network[in_flight].attempt := a;
  network[in_flight].stale := stale;
  network[in_flight].from_reset := from_reset;
  in_flight := in_flight + 1;
  sort_network();
end;

procedure take(i: position_t);
begin
  for j: position_t do
    if j >= i & j + 1 < in_flight then
      network[j] := network[j + 1];
    end;
  end;
  in_flight := in_flight - 1;
  undefine network[in_flight];
end;

function slot_in_flight(s: slot_t): boolean;
begin
  for i: position_t do
    if i < in_flight then
      if network[i].slot = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function generation_in_flight(s: slot_t; g: generation_t): boolean;
begin
  for i: position_t do
    if i < in_flight then
      if network[i].slot = s & network[i].age = g & !network[i].from_reset then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Messages of the slot's current allocation and attempt become stale. A stale
-- ack is only ever dropped, so its status is not kept. A message of an earlier
-- allocation can match nothing while STRAY_BOUND holds, so it is reduced to
-- an ack of replica 0, attempt 0, the fields that the next owner's first
-- copy has; with BROKEN that is enough to make it match. The generations
-- restart at rst_n, so a message from before it is given the generation that
-- the slot's next owner will get, the worst case.
procedure retire_messages(s: slot_t; allocation: boolean; reset: boolean);
begin
  for i: position_t do
    if i < in_flight then
      if network[i].slot = s then
        network[i].stale := true;
        if network[i].kind = ACK_ERROR then
          network[i].kind := ACK_OK;
        end;
        if allocation then
          network[i].age := (network[i].age + 1) % GENERATION_COUNT;
        end;
        if allocation | reset then
          network[i].kind := ACK_OK;
          network[i].replica := 0;
          network[i].attempt := 0;
        end;
        if reset then
          network[i].age := GENERATION_COUNT - 1;
          network[i].from_reset := true;
        end;
      end;
    end;
  end;
  sort_network();
end;

-- LOAD COUNTS
procedure load_up(r: replica_t);
begin
  assert load[r] < SLOT_COUNT "load count overflow";
  load[r] := load[r] + 1;
end;

procedure load_down(r: replica_t);
begin
  assert load[r] > 0 "load count underflow";
  load[r] := load[r] - 1;
end;

-- SLOT STATE
procedure release(s: slot_t; next: phase_t);
begin
  undefine slots[s];
  slots[s].phase := next;
end;

procedure complete(s: slot_t; status: status_t);
begin
  slots[s].status := status;
  slots[s].phase := DONE;
end;

function allocated(s: slot_t): boolean;
begin
  return slots[s].phase = WAITING | slots[s].phase = EXPIRED | slots[s].phase = DONE;
end;

function all_clear(s: slot_t): boolean;
begin
  for r: replica_t do
    if slots[s].pending[r] then
      return false;
    end;
  end;
  return true;
end;

function drained(): boolean;
begin
  for s: slot_t do
    if allocated(s) then
      return false;
    end;
  end;
  return true;
end;

-- START
startstate
begin
  for s: slot_t do
    undefine slots[s];
    slots[s].phase := FREE;
  end;
  undefine network;
  in_flight := 0;
  for r: replica_t do
    load[r] := 0;
    healthy[r] := true;
  end;
  startup := false;
end;

-- ISSUE
ruleset s: slot_t; operation: operation_t do
  rule "issue"
    !startup
    & slots[s].phase = FREE
    & in_flight + (operation = WRITE ? REPLICA_COUNT : 1) <= NETWORK_LIMIT
    & (!STRAY_BOUND | !generation_in_flight(s, GENERATION_COUNT - 1))
  ==>
  var found: boolean;
  var pick: replica_t;
  begin
    retire_messages(s, true, false);
    undefine slots[s];
    slots[s].phase := WAITING;
    slots[s].operation := operation;
    slots[s].attempt := 0;
    slots[s].failed := false;
    slots[s].expired := false;
    for r: replica_t do
      slots[s].tried[r] := false;
      slots[s].pending[r] := false;
      slots[s].served[r] := UNSERVED;
    end;

    if operation = READ then
      -- least loaded healthy replica, lowest index on a tie
      found := false;
      for r: replica_t do
        if healthy[r] then
          if !found then
            found := true;
            pick := r;
          elsif load[r] < load[pick] then
            pick := r;
          end;
        end;
      end;
      if found then
        load_up(pick);
        slots[s].replica := pick;
        slots[s].tried[pick] := true;
        slots[s].pending[pick] := true;
        send(COPY, s, 0, pick, 0, false, false);
      else
        complete(s, NO_REPLICA);
      end;
    else
      for r: replica_t do
        slots[s].pending[r] := true;
        send(COPY, s, 0, r, 0, false, false);
      end;
    end;
  end;
end;

-- ENGINES
ruleset i: position_t; outcome: outcome_t do
  rule "engine serves a copy"
    i < in_flight
    & network[i].kind = COPY
    & (outcome = ANSWER_OK | !network[i].stale)
    & (outcome != ANSWER_TWICE | in_flight < NETWORK_LIMIT)
  ==>
  var m: message_t;
  begin
    m := network[i];
    take(i);
    if !m.stale & allocated(m.slot) then
      slots[m.slot].served[m.replica] := (outcome = ANSWER_ERROR ? FAILED : STORED);
    end;
    switch outcome
    case ANSWER_OK:
      send(ACK_OK, m.slot, m.age, m.replica, m.attempt, m.stale, m.from_reset);
    case ANSWER_ERROR:
      send(ACK_ERROR, m.slot, m.age, m.replica, m.attempt, m.stale, m.from_reset);
    case ANSWER_TWICE:
      send(ACK_OK, m.slot, m.age, m.replica, m.attempt, m.stale, m.from_reset);
      send(ACK_OK, m.slot, m.age, m.replica, m.attempt, m.stale, m.from_reset);
    end;
  end;
end;

-- ACKS
ruleset i: position_t do
  rule "tracker takes an ack"
    i < in_flight
    & network[i].kind != COPY
  ==>
  var m: message_t;
  var s: slot_t;
  var match: boolean;
  begin
    m := network[i];
    take(i);
    s := m.slot;

    match := false;
    if !startup & allocated(s) then
      if (BROKEN | m.age = 0) & slots[s].pending[m.replica] & slots[s].attempt = m.attempt then
        match := true;
      end;
    end;

    if match then
      assert !m.stale "an ack of another allocation or attempt was taken";
      assert slots[s].phase = WAITING "a slot that expects no ack took one";
      slots[s].pending[m.replica] := false;
      if m.kind = ACK_ERROR then
        slots[s].failed := true;
      end;
      if slots[s].operation = READ then
        load_down(slots[s].replica);
        complete(s, slots[s].failed ? REMOTE_ERROR : OK);
      elsif all_clear(s) then
        complete(s, slots[s].failed ? REMOTE_ERROR : OK);
      end;
    end;
  end;
end;

-- SWEEP
ruleset s: slot_t do
  rule "sweep expires a slot"
    slots[s].phase = WAITING & !all_clear(s)
  ==>
  begin
    slots[s].attempt := (slots[s].attempt + 1) % ATTEMPT_COUNT;
    slots[s].expired := true;
    slots[s].phase := EXPIRED;
    retire_messages(s, false, false);
  end;

  rule "reissue or time out"
    slots[s].phase = EXPIRED
    & (slots[s].operation = WRITE | in_flight < NETWORK_LIMIT)
  ==>
  var found: boolean;
  var old: replica_t;
  var next: replica_t;
  var candidate: replica_t;
  begin
    if slots[s].operation = WRITE then
      complete(s, TIMEOUT);
    else
      -- next untried healthy replica after the current one, with wrap-around
      old := slots[s].replica;
      found := false;
      for step: 1..REPLICA_COUNT-1 do
        candidate := (old + step) % REPLICA_COUNT;
        if !found & healthy[candidate] & !slots[s].tried[candidate] then
          found := true;
          next := candidate;
        end;
      end;
      load_down(old);
      if found then
        load_up(next);
        slots[s].pending[old] := false;
        slots[s].pending[next] := true;
        slots[s].tried[next] := true;
        slots[s].replica := next;
        slots[s].phase := WAITING;
        send(COPY, s, 0, next, slots[s].attempt, false, false);
      else
        complete(s, TIMEOUT);
      end;
    end;
  end;
end;

-- COMPLETIONS
ruleset s: slot_t do
  rule "send completion"
    slots[s].phase = DONE
  ==>
  var any_failed: boolean;
  var all_stored: boolean;
  var any_healthy: boolean;
  begin
    any_failed := false;
    all_stored := true;
    any_healthy := false;
    for r: replica_t do
      if slots[s].served[r] = FAILED then
        any_failed := true;
      end;
      if slots[s].served[r] != STORED then
        all_stored := false;
      end;
      if healthy[r] then
        any_healthy := true;
      end;
    end;

    switch slots[s].status
    case OK:
      if slots[s].operation = WRITE then
        assert all_stored "write completed OK before every replica stored it";
      else
        assert slots[s].served[slots[s].replica] = STORED "read completed OK without a served copy";
      end;
    case REMOTE_ERROR:
      if slots[s].operation = WRITE then
        assert any_failed "write completed with an error that no engine reported";
      else
        assert slots[s].served[slots[s].replica] = FAILED "read completed with an error that its engine did not report";
      end;
    case TIMEOUT:
      assert slots[s].expired "timeout completion without an expiry";
    case NO_REPLICA:
      assert slots[s].operation = READ & !any_healthy "no-replica completion with a healthy replica";
    end;

    release(s, slots[s].status = TIMEOUT ? QUARANTINE : FREE);
  end;

  -- The quarantine lasts one timeout interval, and every ack arrives within
  -- one, so it may end once nothing of the slot is left in flight.
  rule "quarantine ends"
    slots[s].phase = QUARANTINE & !slot_in_flight(s)
  ==>
  begin
    slots[s].phase := FREE;
  end;
end;

-- RESET AND CONFIGURATION
rule "rst_n"
  true
==>
begin
  for s: slot_t do
    undefine slots[s];
    slots[s].phase := FREE;
    retire_messages(s, false, true);
  end;
  for r: replica_t do
    load[r] := 0;
  end;
  startup := true;
end;

-- The startup interval is one timeout interval, so it may end once nothing
-- from before the reset is left.
rule "startup ends"
  startup & in_flight = 0
==>
begin
  startup := false;
end;

-- Health changes only through a configuration write, which waits for a drained block.
ruleset r: replica_t do
  rule "health write"
    drained()
  ==>
  begin
    healthy[r] := !healthy[r];
  end;
end;

-- PROPERTIES
function reads_on(r: replica_t): load_t;
var total: load_t;
begin
  total := 0;
  for s: slot_t do
    if slots[s].phase = WAITING | slots[s].phase = EXPIRED then
      if slots[s].operation = READ & slots[s].replica = r then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

invariant "load counts match the reads in flight"
  forall r: replica_t do
    load[r] = reads_on(r)
  end;

liveness "every slot can drain"
  forall s: slot_t do
    !allocated(s)
  end;
