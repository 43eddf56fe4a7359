-- Bank message model

const
  BARRIERS: 2;
  WAITERS: 3;
  RESERVE_LIMIT: 3;
  MAX_TARGET: 3;
  GENERATIONS: 2;
  REQUEST_CREDITS: 2;
  RSP_BUFFER_DEPTH: 1;
  WAKE_BUFFER_DEPTH: 2;
  EXPECTED_DEPTH: 4;

  -- Set one to false to see the failure it prevents
  RESERVE_ENTRIES: true;
  REFUSE_ACTIVE_SETUP: true;
  BIST_WAITS_FOR_IDLE: true;

type
  barrier_t: scalarset(BARRIERS);
  entry_t: 0..WAITERS - 1;
  pointer_t: 0..WAITERS;
  target_t: 0..MAX_TARGET;
  generation_t: 0..GENERATIONS - 1;
  reserve_t: 0..BARRIERS * (MAX_TARGET - 1);

  op_kind_t: enum { ATOMIC, ARRIVE, SETUP, BAD };
  status_t: enum { OK, BAD_REQUEST, NO_TARGET, NO_ENTRY };

  operation_t: record
    kind: op_kind_t;
    barrier: barrier_t;
    target: target_t;
  end;

  table_row_t: record
    target: target_t;
    count: target_t;
    generation: generation_t;
    first: pointer_t;
    second: pointer_t;
  end;

  -- A waiter points two entries further down its list
  waiter_t: record
    handle: target_t;
    skip: pointer_t;
  end;

  walk_t: record
    busy: boolean;
    barrier: barrier_t;
    generation: generation_t;
    completing: boolean;
    handle: target_t;
    remaining: 0..WAITERS;
    current: pointer_t;
    next: pointer_t;
  end;

  wake_t: record
    barrier: barrier_t;
    generation: generation_t;
    handle: target_t;
  end;

  agent_state_t: enum { AGENT_IDLE, AGENT_HELD, AGENT_SENT };
  bist_state_t: enum { BIST_OFF, BIST_DRAIN, BIST_RUN };

var
  -- Spine
  request_credits: 0..REQUEST_CREDITS;
  rsp_count: 0..RSP_BUFFER_DEPTH;
  wake_buffer: array [0..WAKE_BUFFER_DEPTH - 1] of wake_t;
  wake_count: 0..WAKE_BUFFER_DEPTH;
  agent_state: agent_state_t;
  agent_barrier: barrier_t;
  agent_target: target_t;
  bist: bist_state_t;

  -- Bank
  queue: array [0..REQUEST_CREDITS - 1] of operation_t;
  queue_count: 0..REQUEST_CREDITS;
  idle: boolean;
  rsp_credits: 0..RSP_BUFFER_DEPTH;
  wake_credits: 0..WAKE_BUFFER_DEPTH;
  table: array [barrier_t] of table_row_t;
  waiter: array [entry_t] of waiter_t;
  free: array [entry_t] of boolean;
  reserved: reserve_t;
  walk: walk_t;

  -- Checker
  outstanding: 0..REQUEST_CREDITS + RSP_BUFFER_DEPTH + 1;
  expected: array [0..EXPECTED_DEPTH - 1] of wake_t;
  expected_count: 0..EXPECTED_DEPTH;

function reservation(target: target_t): reserve_t;
begin
  if target = 0 then
    return 0;
  endif;
  return target - 1;
end;

function free_entries(): 0..WAITERS;
var count: 0..WAITERS;
begin
  count := 0;
  for entry: entry_t do
    if free[entry] then
      count := count + 1;
    endif;
  end;
  return count;
end;

function walk_held(): 0..WAITERS;
begin
  if walk.busy then
    return walk.remaining;
  endif;
  return 0;
end;

function stored_total(): 0..BARRIERS * MAX_TARGET;
var total: 0..BARRIERS * MAX_TARGET;
begin
  total := 0;
  for barrier: barrier_t do
    total := total + table[barrier].count;
  end;
  return total;
end;

function reserved_total(): reserve_t;
var total: reserve_t;
begin
  total := 0;
  for barrier: barrier_t do
    total := total + reservation(table[barrier].target);
  end;
  return total;
end;

function completes(operation: operation_t): boolean;
begin
  return operation.kind = ARRIVE
       & table[operation.barrier].target != 0
       & table[operation.barrier].count + 1 = table[operation.barrier].target;
end;

function quiescent(): boolean;
begin
  return queue_count = 0
       & rsp_count = 0
       & wake_count = 0
       & !walk.busy
       & agent_state = AGENT_IDLE
       & bist = BIST_OFF
       & request_credits = REQUEST_CREDITS
       & rsp_credits = RSP_BUFFER_DEPTH
       & wake_credits = WAKE_BUFFER_DEPTH;
end;

procedure clear_bank();
begin
  for barrier: barrier_t do
    table[barrier].target := 0;
    table[barrier].count := 0;
    table[barrier].generation := 0;
    table[barrier].first := WAITERS;
    table[barrier].second := WAITERS;
  end;
  for entry: entry_t do
    free[entry] := true;
  end;
  undefine waiter;
  reserved := 0;
  walk.busy := false;
  walk.completing := false;
  undefine walk.barrier;
  undefine walk.generation;
  undefine walk.handle;
  undefine walk.remaining;
  undefine walk.current;
  undefine walk.next;
end;

-- Deliver a request to the bank input
procedure send(operation: operation_t);
begin
  assert request_credits > 0 "request sent without a credit";
  assert queue_count < REQUEST_CREDITS "request arrived at a full queue";
  request_credits := request_credits - 1;
  queue[queue_count] := operation;
  queue_count := queue_count + 1;
  idle := false;
  outstanding := outstanding + 1;
end;

-- Put a response into the spine buffer
procedure respond(status: status_t);
begin
  assert rsp_count < RSP_BUFFER_DEPTH "response buffer overflow";
  rsp_count := rsp_count + 1;
end;

procedure expect_wakes(barrier: barrier_t; generation: generation_t; target: target_t);
begin
  assert expected_count < EXPECTED_DEPTH "checker wake queue too small";
  expected[expected_count].barrier := barrier;
  expected[expected_count].generation := generation;
  expected[expected_count].handle := target;
  expected_count := expected_count + 1;
end;

procedure perform_arrival(barrier: barrier_t);
var row: table_row_t;
var count: target_t;
var entry: pointer_t;
begin
  row := table[barrier];
  if row.target = 0 then
    respond(NO_TARGET);
    return;
  endif;
  count := row.count + 1;

  -- Complete the barrier and hand its list to the walk
  if count = row.target then
    assert !walk.busy "completion issued during a walk";
    expect_wakes(barrier, row.generation, count);
    walk.busy := true;
    walk.barrier := barrier;
    walk.generation := row.generation;
    walk.completing := true;
    walk.handle := count;
    walk.remaining := row.count;
    walk.current := row.first;
    walk.next := row.second;
    table[barrier].count := 0;
    table[barrier].generation := (row.generation + 1) % GENERATIONS;
    table[barrier].first := WAITERS;
    table[barrier].second := WAITERS;
    respond(OK);
    return;
  endif;

  -- Store the arrival as a waiter
  entry := WAITERS;
  for candidate: entry_t do
    if entry = WAITERS & free[candidate] then
      entry := candidate;
    endif;
  end;
  if entry = WAITERS then
    assert walk.busy "NO_ENTRY while no walk holds entries";
    respond(NO_ENTRY);
    return;
  endif;
  free[entry] := false;
  waiter[entry].handle := count;
  waiter[entry].skip := row.second;
  table[barrier].second := row.first;
  table[barrier].first := entry;
  table[barrier].count := count;
  respond(OK);
end;

procedure perform_setup(barrier: barrier_t; target: target_t);
var row: table_row_t;
var total: 0..BARRIERS * MAX_TARGET * 2;
var refused: boolean;
begin
  row := table[barrier];
  total := reserved - reservation(row.target) + reservation(target);
  refused := false;
  if REFUSE_ACTIVE_SETUP & (row.count != 0 | (walk.busy & walk.barrier = barrier)) then
    refused := true;
  endif;
  if RESERVE_ENTRIES & total > RESERVE_LIMIT then
    refused := true;
  endif;
  if !refused then
    table[barrier].target := target;
    table[barrier].count := 0;
    table[barrier].generation := 0;
    table[barrier].first := WAITERS;
    table[barrier].second := WAITERS;
    reserved := total;
  endif;

  -- Answer the configuration agent, which frees the credit at once
  assert agent_state = AGENT_SENT "setup answer with no setup outstanding";
  agent_state := AGENT_IDLE;
  undefine agent_barrier;
  undefine agent_target;
  outstanding := outstanding - 1;
  assert rsp_credits < RSP_BUFFER_DEPTH "response credit overflow";
  rsp_credits := rsp_credits + 1;
end;

startstate "reset"
begin
  request_credits := REQUEST_CREDITS;
  rsp_count := 0;
  undefine wake_buffer;
  wake_count := 0;
  agent_state := AGENT_IDLE;
  undefine agent_barrier;
  undefine agent_target;
  bist := BIST_OFF;
  undefine queue;
  queue_count := 0;
  idle := true;
  rsp_credits := RSP_BUFFER_DEPTH;
  wake_credits := WAKE_BUFFER_DEPTH;
  undefine walk;
  clear_bank();
  outstanding := 0;
  undefine expected;
  expected_count := 0;
end;

-- Requests from the ingress

rule "request atomic"
  bist = BIST_OFF & request_credits > 0
==>
var operation: operation_t;
begin
  undefine operation;
  operation.kind := ATOMIC;
  send(operation);
end;

ruleset barrier: barrier_t do
  rule "request arrival"
    bist = BIST_OFF & request_credits > 0
  ==>
  var operation: operation_t;
  begin
    undefine operation;
    operation.kind := ARRIVE;
    operation.barrier := barrier;
    send(operation);
  end;
end;

rule "request with error"
  bist = BIST_OFF & request_credits > 0
==>
var operation: operation_t;
begin
  undefine operation;
  operation.kind := BAD;
  send(operation);
end;

-- APB writes

ruleset barrier: barrier_t; target: target_t do
  rule "apb setup write"
    agent_state = AGENT_IDLE
  ==>
  begin
    agent_state := AGENT_HELD;
    agent_barrier := barrier;
    agent_target := target;
  end;
end;

rule "setup enters stream"
  agent_state = AGENT_HELD & bist = BIST_OFF & request_credits > 0
==>
var operation: operation_t;
begin
  undefine operation;
  operation.kind := SETUP;
  operation.barrier := agent_barrier;
  operation.target := agent_target;
  send(operation);
  agent_state := AGENT_SENT;
end;

rule "apb bist write"
  agent_state = AGENT_IDLE & bist = BIST_OFF
==>
begin
  bist := BIST_DRAIN;
end;

-- Bank issue

rule "bank issues queue head"
  queue_count > 0 & rsp_credits > 0 & !(completes(queue[0]) & walk.busy)
==>
var operation: operation_t;
begin
  operation := queue[0];
  for slot: 0..REQUEST_CREDITS - 2 do
    if slot + 1 < queue_count then
      queue[slot] := queue[slot + 1];
    endif;
  end;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
  assert request_credits < REQUEST_CREDITS "request credit overflow";
  request_credits := request_credits + 1;
  rsp_credits := rsp_credits - 1;

  switch operation.kind
  case ATOMIC:
    respond(OK);
  case BAD:
    respond(BAD_REQUEST);
  case ARRIVE:
    perform_arrival(operation.barrier);
  case SETUP:
    perform_setup(operation.barrier, operation.target);
  endswitch;
end;

rule "bank raises idle"
  !idle & queue_count = 0 & !walk.busy
==>
begin
  idle := true;
end;

-- Walk

rule "walk sends wake"
  walk.busy & wake_credits > 0
==>
var entry: entry_t;
begin
  assert wake_count < WAKE_BUFFER_DEPTH "wake buffer overflow";
  wake_credits := wake_credits - 1;
  wake_buffer[wake_count].barrier := walk.barrier;
  wake_buffer[wake_count].generation := walk.generation;

  if walk.completing then
    wake_buffer[wake_count].handle := walk.handle;
    walk.completing := false;
    undefine walk.handle;
  else
    assert walk.remaining != 0 & walk.current != WAITERS "walk ran past its list";
    entry := walk.current;
    assert !free[entry] "walk read a free entry";
    wake_buffer[wake_count].handle := waiter[entry].handle;
    walk.current := walk.next;
    walk.next := waiter[entry].skip;
    walk.remaining := walk.remaining - 1;
    free[entry] := true;
    undefine waiter[entry];
  endif;
  wake_count := wake_count + 1;

  if !walk.completing & walk.remaining = 0 then
    assert walk.current = WAITERS "walk stopped before the end of its list";
    walk.busy := false;
    undefine walk.barrier;
    undefine walk.generation;
    undefine walk.remaining;
    undefine walk.current;
    undefine walk.next;
  endif;
end;

-- Ports

rule "response port takes response"
  rsp_count > 0
==>
begin
  assert outstanding > 0 "response without a request";
  outstanding := outstanding - 1;
  rsp_count := rsp_count - 1;
  assert rsp_credits < RSP_BUFFER_DEPTH "response credit overflow";
  rsp_credits := rsp_credits + 1;
end;

rule "wake port takes wake"
  wake_count > 0
==>
var wake: wake_t;
begin
  wake := wake_buffer[0];
  for slot: 0..WAKE_BUFFER_DEPTH - 2 do
    if slot + 1 < wake_count then
      wake_buffer[slot] := wake_buffer[slot + 1];
    endif;
  end;
  undefine wake_buffer[wake_count - 1];
  wake_count := wake_count - 1;
  assert wake_credits < WAKE_BUFFER_DEPTH "wake credit overflow";
  wake_credits := wake_credits + 1;

  -- Check against the oldest completion still owed wakes
  assert expected_count > 0 "wake without an arrival";
  assert wake.barrier = expected[0].barrier "wake for the wrong barrier";
  assert wake.generation = expected[0].generation "wake with the wrong generation";
  assert wake.handle = expected[0].handle "wake out of order or repeated";
  if expected[0].handle = 1 then
    for slot: 0..EXPECTED_DEPTH - 2 do
      if slot + 1 < expected_count then
        expected[slot] := expected[slot + 1];
      endif;
    end;
    undefine expected[expected_count - 1];
    expected_count := expected_count - 1;
  else
    expected[0].handle := expected[0].handle - 1;
  endif;
end;


-- BIST sequencer

rule "bist starts"
  bist = BIST_DRAIN
  & request_credits = REQUEST_CREDITS
  & rsp_count = 0
  & wake_count = 0
  & (idle | !BIST_WAITS_FOR_IDLE)
==>
begin
  assert queue_count = 0 "BIST started with requests in the bank";
  assert !walk.busy "BIST started during a walk";
  assert expected_count = 0 "BIST started with wakes owed";
  bist := BIST_RUN;
end;

-- Stored waiters are dropped by the clear pass, so no wake is owed for them
rule "bist ends"
  bist = BIST_RUN
==>
begin
  clear_bank();
  bist := BIST_OFF;
end;

-- Properties

invariant "request credits conserved"
  request_credits + queue_count = REQUEST_CREDITS;

invariant "response credits conserved"
  rsp_credits + rsp_count = RSP_BUFFER_DEPTH;

invariant "wake credits conserved"
  wake_credits + wake_count = WAKE_BUFFER_DEPTH;

invariant "every request answered once"
  outstanding = queue_count + rsp_count;

invariant "reservation total tracked"
  reserved = reserved_total();

invariant "reservations never over-commit"
  reserved <= RESERVE_LIMIT;

invariant "no waiter entry leaked"
  WAITERS - free_entries() = stored_total() + walk_held();

invariant "stored waiters fit their reservation"
  forall barrier: barrier_t do
    table[barrier].target = 0 | table[barrier].count < table[barrier].target
  end;

liveness "every stored waiter can be woken"
  quiescent() & stored_total() = 0;
