-- SIZES AND VARIANTS
const
  SLOT_COUNT: 2;
  REPLICA_COUNT: 2;
  GENERATION_COUNT: 4;
  ATTEMPT_COUNT: 4;
  AGE_LIMIT: 2;
  NETWORK_LIMIT: 2;

  -- The attempt does not advance at expiry when this is true. The model must
  -- then fail, because an ack of the expired attempt completes a slot that is
  -- already on its way to a reissue or a timeout completion.
  BROKEN: false;

  -- Stray acks are gone before their slot's generation comes round again,
  -- the same assumption as in the message model, where the bound is derived.
  STRAY_BOUND: true;

type
  slot_t: 0..SLOT_COUNT-1;
  replica_t: 0..REPLICA_COUNT-1;
  generation_t: 0..GENERATION_COUNT-1;
  attempt_t: 0..ATTEMPT_COUNT-1;
  age_t: 0..AGE_LIMIT;
  load_t: 0..SLOT_COUNT;
  copies_t: 0..REPLICA_COUNT;
  position_t: 0..NETWORK_LIMIT-1;
  message_count_t: 0..NETWORK_LIMIT;
  choice_t: 0..NETWORK_LIMIT;            -- NETWORK_LIMIT means no ack
  visit_t: 0..SLOT_COUNT;                -- SLOT_COUNT means no visit
  fifo_size_t: 0..SLOT_COUNT;
  fifo_index_t: 0..SLOT_COUNT-1;

  request_t: enum { IDLE, READ, WRITE };
  operation_t: enum { READ_OPERATION, WRITE_OPERATION };
  status_t: enum { OK, REMOTE_ERROR, TIMEOUT, NO_REPLICA };
  kind_t: enum { COPY, ACK_OK, ACK_ERROR };
  outcome_t: enum { ANSWER_OK, ANSWER_ERROR, ANSWER_TWICE };
  phase_t: enum { FREE, STEERING, WAITING, EXPIRED, COMPLETE, QUARANTINE };
  served_t: enum { UNSERVED, STORED, FAILED };

  slot_record_t: record
    phase: phase_t;
    operation: operation_t;
    attempt: attempt_t;
    replica: replica_t;
    tried: array [replica_t] of boolean;
    pending: array [replica_t] of boolean;
    unsent: copies_t;                         -- copies not yet taken by egress
    armed: boolean;
    age: age_t;
    failed: boolean;
    status: status_t;
    served: array [replica_t] of served_t;   -- engine side, never read by the tracker
    expired: boolean;                         -- engine side, never read by the tracker
  end;

  -- Generations are kept as in the message model: age 0 is the slot's
  -- current generation, and stale is seen only by the checks.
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
  -- TRACKER TABLES
  slots: array [slot_t] of slot_record_t;
  load: array [replica_t] of load_t;
  healthy: array [replica_t] of boolean;
  startup: boolean;

  -- PIPELINE REGISTERS
  steering_valid: boolean;
  steering_slot: slot_t;
  egress_valid: array [replica_t] of boolean;   -- one queue entry per stream
  egress_slot: array [replica_t] of slot_t;
  completion_fifo: array [fifo_index_t] of slot_t;
  completion_size: fifo_size_t;
  completion_valid: boolean;
  completion_slot: slot_t;

  -- ENGINES AND LINKS
  network: array [position_t] of message_t;
  in_flight: message_count_t;

-- NETWORK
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

-- Messages of the slot's current allocation and attempt become stale, and
-- are reduced as in the message model, rst_n included.
procedure retire(var m: message_t; allocation: boolean; reset: boolean);
begin
  m.stale := true;
  if m.kind = ACK_ERROR then
    m.kind := ACK_OK;
  end;
  if allocation then
    m.age := (m.age + 1) % GENERATION_COUNT;
  end;
  if allocation | reset then
    m.kind := ACK_OK;
    m.replica := 0;
    m.attempt := 0;
  end;
  if reset then
    m.age := GENERATION_COUNT - 1;
    m.from_reset := true;
  end;
end;

procedure retire_messages(s: slot_t; allocation: boolean; reset: boolean);
begin
  for i: position_t do
    if i < in_flight then
      if network[i].slot = s then
        retire(network[i], allocation, reset);
      end;
    end;
  end;
  sort_network();
end;

-- SLOT STATE
function allocated(s: slot_t): boolean;
begin
  return slots[s].phase != FREE & slots[s].phase != QUARANTINE;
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

function free_slot_count(): 0..SLOT_COUNT;
var total: 0..SLOT_COUNT;
begin
  total := 0;
  for s: slot_t do
    if slots[s].phase = FREE then
      total := total + 1;
    end;
  end;
  return total;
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

procedure clear_slot(s: slot_t; next: phase_t);
begin
  undefine slots[s];
  slots[s].phase := next;
end;

procedure push_completion(s: slot_t; status: status_t);
begin
  assert completion_size < SLOT_COUNT "completion FIFO overflow";
  slots[s].status := status;
  slots[s].phase := COMPLETE;
  completion_fifo[completion_size] := s;
  completion_size := completion_size + 1;
end;

procedure check_status(s: slot_t);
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
    if slots[s].operation = WRITE_OPERATION then
      assert all_stored "write completed OK before every replica stored it";
    else
      assert slots[s].served[slots[s].replica] = STORED "read completed OK without a served copy";
    end;
  case REMOTE_ERROR:
    if slots[s].operation = WRITE_OPERATION then
      assert any_failed "write completed with an error that no engine reported";
    else
      assert slots[s].served[slots[s].replica] = FAILED "read completed with an error that its engine did not report";
    end;
  case TIMEOUT:
    assert slots[s].expired "timeout completion without an expiry";
  case NO_REPLICA:
    assert slots[s].operation = READ_OPERATION & !any_healthy "no-replica completion with a healthy replica";
  end;
end;

-- START
procedure reset_block();
begin
  for s: slot_t do
    clear_slot(s, FREE);
    retire_messages(s, false, true);
  end;
  for r: replica_t do
    load[r] := 0;
    egress_valid[r] := false;
  end;
  undefine egress_slot;
  steering_valid := false;
  undefine steering_slot;
  undefine completion_fifo;
  completion_size := 0;
  completion_valid := false;
  undefine completion_slot;
end;

startstate
begin
  undefine network;
  in_flight := 0;
  for r: replica_t do
    healthy[r] := true;
  end;
  reset_block();
  startup := false;
end;

-- CLOCK
-- One firing is one clk cycle. The rule's parameters are the inputs of the
-- cycle: a request, up to two acks on the ack ports, egress ready per stream,
-- and the slot that the sweep visits. The links may hold an ack for any
-- number of cycles, which covers the ack input register, and the sweep may
-- visit any slot, which covers any epoch length. Completions are always taken;
-- the message model lets them wait.
ruleset request: request_t; first: choice_t; second: choice_t; ready0: boolean; ready1: boolean;
        visit: visit_t do
  rule "clock"
    -- inputs that cannot change the outcome are left out
    (!ready0 | egress_valid[0])
    & (!ready1 | egress_valid[1])
    & (visit = SLOT_COUNT | slots[visit].phase = WAITING)
    & (request = IDLE | (!startup & free_slot_count() > 0))
    & (first = NETWORK_LIMIT | (first < in_flight & network[first].kind != COPY))
    & (second = NETWORK_LIMIT | (first < second & second < in_flight & network[second].kind != COPY))
  ==>
  var load_change: array [replica_t] of -2..2;
  var completing: array [slot_t] of boolean;
  var matched: array [0..1] of boolean;
  var waiting_for_port: array [slot_t] of boolean;
  var queued_before: fifo_size_t;
  var port_busy: boolean;
  var found: boolean;
  var pick: replica_t;
  var old: replica_t;
  var candidate: replica_t;
  var m: message_t;
  var s: slot_t;
  var queued: array [replica_t] of boolean;
  var stall: boolean;
  var port_valid: array [0..1] of boolean;
  var port_message: array [0..1] of message_t;
  var ready: array [replica_t] of boolean;
  begin
    ready[0] := ready0;
    ready[1] := ready1;
    for r: replica_t do
      load_change[r] := 0;
      queued[r] := false;
    end;
    for t: slot_t do
      completing[t] := false;
      waiting_for_port[t] := slots[t].phase = EXPIRED;
    end;
    queued_before := completion_size;

    -- Acks on the ports in this cycle
    port_valid[0] := first != NETWORK_LIMIT;
    port_valid[1] := second != NETWORK_LIMIT;
    if port_valid[0] then
      port_message[0] := network[first];
    end;
    if port_valid[1] then
      port_message[1] := network[second];
      take(second);
    end;
    if port_valid[0] then
      take(first);
    end;

    -- ACK MATCH
    -- Both ack ports are compared with the tables as they stand at the
    -- start of the cycle. Two acks may clear bits of one write, and two copies
    -- of one ack in the same cycle complete their slot once.
    for port: 0..1 do
      matched[port] := false;
      if port_valid[port] & !startup then
        m := port_message[port];
        s := m.slot;
        if allocated(s) then
          if m.age = 0 & slots[s].pending[m.replica] & slots[s].attempt = m.attempt then
            assert !m.stale "an ack of another allocation or attempt was taken";
            assert slots[s].phase = WAITING "a slot that expects no ack took one";
            matched[port] := true;
          end;
        end;
      end;
    end;

    for port: 0..1 do
      if matched[port] then
        m := port_message[port];
        s := m.slot;
        slots[s].pending[m.replica] := false;
        if m.kind = ACK_ERROR then
          slots[s].failed := true;
        end;
      end;
    end;

    for t: slot_t do
      found := false;
      for port: 0..1 do
        if matched[port] then
          if port_message[port].slot = t then
            found := true;
          end;
        end;
      end;
      if found then
        if slots[t].operation = READ_OPERATION then
          load_change[slots[t].replica] := load_change[slots[t].replica] - 1;
          completing[t] := true;
        elsif all_clear(t) then
          completing[t] := true;
        end;
      end;
    end;

    for t: slot_t do
      if completing[t] then
        push_completion(t, slots[t].failed ? REMOTE_ERROR : OK);
      end;
    end;

    -- SWEEP
    -- The sweep sees the pending bits after this cycle's acks, so a slot
    -- whose last ack arrives now completes and does not expire.
    if visit != SLOT_COUNT then
      s := visit;
      if slots[s].phase = WAITING then
        if slots[s].armed & !all_clear(s) then
          if slots[s].age = AGE_LIMIT then
            assert !completing[s] "a slot completed and expired in one cycle";
            if !BROKEN then
              slots[s].attempt := (slots[s].attempt + 1) % ATTEMPT_COUNT;
            end;
            slots[s].expired := true;
            slots[s].armed := false;
            slots[s].phase := EXPIRED;
            retire_messages(s, false, false);
          else
            slots[s].age := slots[s].age + 1;
          end;
        end;
      end;
    end;

    -- EGRESS
    -- Entries written in this cycle leave at the earliest in the next one.
    for r: replica_t do
      if egress_valid[r] & ready[r] & in_flight < NETWORK_LIMIT then
        s := egress_slot[r];
        send(COPY, s, 0, r, slots[s].attempt, false, false);
        egress_valid[r] := false;
        slots[s].unsent := slots[s].unsent - 1;
        if slots[s].unsent = 0 then
          slots[s].armed := true;
          slots[s].age := 0;
        end;
      end;
    end;

    -- STEERING
    -- New requests enter the queues ahead of reissues.
    stall := false;
    if steering_valid then
      s := steering_slot;
      if slots[s].operation = READ_OPERATION then
        -- least loaded healthy replica on last cycle's counts, lowest index on a tie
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
        if !found then
          push_completion(s, NO_REPLICA);
          steering_valid := false;
        elsif egress_valid[pick] then
          stall := true;
        else
          load_change[pick] := load_change[pick] + 1;
          slots[s].replica := pick;
          slots[s].tried[pick] := true;
          slots[s].pending[pick] := true;
          slots[s].unsent := 1;
          slots[s].phase := WAITING;
          queued[pick] := true;
          egress_slot[pick] := s;
          steering_valid := false;
        end;
      else
        for r: replica_t do
          if egress_valid[r] then
            stall := true;
          end;
        end;
        if !stall then
          for r: replica_t do
            slots[s].pending[r] := true;
            queued[r] := true;
            egress_slot[r] := s;
          end;
          slots[s].unsent := REPLICA_COUNT;
          slots[s].phase := WAITING;
          steering_valid := false;
        end;
      end;
    end;

    -- CONTEXT READ PORT
    -- A slot that expired in an earlier cycle takes the port ahead of a
    -- completion found in an earlier cycle.
    port_busy := false;
    for t: slot_t do
      if !port_busy & waiting_for_port[t] then
        if slots[t].operation = WRITE_OPERATION then
          port_busy := true;
          push_completion(t, TIMEOUT);
        else
          -- next untried healthy replica after the current one, with wrap-around
          old := slots[t].replica;
          found := false;
          for step: 1..REPLICA_COUNT-1 do
            candidate := (old + step) % REPLICA_COUNT;
            if !found & healthy[candidate] & !slots[t].tried[candidate] then
              found := true;
              pick := candidate;
            end;
          end;
          if !found then
            port_busy := true;
            load_change[old] := load_change[old] - 1;
            push_completion(t, TIMEOUT);
          elsif !egress_valid[pick] & !queued[pick] then
            port_busy := true;
            load_change[old] := load_change[old] - 1;
            load_change[pick] := load_change[pick] + 1;
            slots[t].pending[old] := false;
            slots[t].pending[pick] := true;
            slots[t].tried[pick] := true;
            slots[t].replica := pick;
            slots[t].unsent := 1;
            slots[t].phase := WAITING;
            queued[pick] := true;
            egress_slot[pick] := t;
          end;
        end;
      end;
    end;

    -- COMPLETION OUTPUT
    if completion_valid then
      s := completion_slot;
      check_status(s);
      clear_slot(s, slots[s].status = TIMEOUT ? QUARANTINE : FREE);
      completion_valid := false;
      undefine completion_slot;
    end;
    if !port_busy & !completion_valid & queued_before > 0 then
      completion_valid := true;
      completion_slot := completion_fifo[0];
      for i: fifo_index_t do
        if i + 1 < completion_size then
          completion_fifo[i] := completion_fifo[i + 1];
        end;
      end;
      completion_size := completion_size - 1;
      undefine completion_fifo[completion_size];
    end;

    -- INGRESS
    -- The slot and its new generation are taken when the request is accepted.
    if request != IDLE & !startup & !stall & !steering_valid & free_slot_count() > 0 then
      found := false;
      for t: slot_t do
        if !found & slots[t].phase = FREE then
          if !STRAY_BOUND | !generation_in_flight(t, GENERATION_COUNT - 1) then
            found := true;
            s := t;
          end;
        end;
      end;
      if found then
        retire_messages(s, true, false);
        clear_slot(s, STEERING);
        slots[s].operation := (request = READ ? READ_OPERATION : WRITE_OPERATION);
        slots[s].attempt := 0;
        slots[s].armed := false;
        slots[s].age := 0;
        slots[s].unsent := 0;
        slots[s].failed := false;
        slots[s].expired := false;
        for r: replica_t do
          slots[s].tried[r] := false;
          slots[s].pending[r] := false;
          slots[s].served[r] := UNSERVED;
        end;
        steering_valid := true;
        steering_slot := s;
      end;
    end;

    for r: replica_t do
      if queued[r] then
        egress_valid[r] := true;
      end;
    end;

    -- LOAD COUNTS
    -- Every change of the cycle is added, so none is lost.
    for r: replica_t do
      assert load[r] + load_change[r] >= 0 "load count underflow";
      assert load[r] + load_change[r] <= SLOT_COUNT "load count overflow";
      load[r] := load[r] + load_change[r];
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

-- RESET, STARTUP AND CONFIGURATION
rule "rst_n"
  true
==>
begin
  reset_block();
  startup := true;
end;

-- The startup interval is one timeout interval, and every ack arrives within
-- one, so it may end once nothing from before the reset is left.
rule "startup ends"
  startup & in_flight = 0
==>
begin
  startup := false;
end;

-- The quarantine likewise ends once nothing of the slot is left in flight.
ruleset s: slot_t do
  rule "quarantine ends"
    slots[s].phase = QUARANTINE & !slot_in_flight(s)
  ==>
  begin
    slots[s].phase := FREE;
  end;
end;

-- Health changes only through a configuration write, which waits for a drained block.
ruleset r: replica_t do
  rule "health write"
    drained() & !steering_valid & completion_size = 0 & !completion_valid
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
      if slots[s].operation = READ_OPERATION & slots[s].replica = r then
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

invariant "a slot is owned by one request"
  forall s: slot_t do
    (steering_valid & steering_slot = s) -> slots[s].phase = STEERING
  end;

liveness "every slot can drain"
  forall s: slot_t do
    !allocated(s)
  end;
