-- Bank pipeline model

const
  WORD_ROWS: 2;
  WAITERS: 3;
  RESERVE_LIMIT: 3;
  MAX_TARGET: 4;
  GENERATIONS: 2;
  VALUES: 4;
  RSP_BUFFER_DEPTH: 8;
  REPLAY_SLOTS: 4;
  EXPECTED_DEPTH: 2;

  -- Set one to false to see the failure it prevents
  WRITE_BACK_FORWARD: true;
  CANCEL_YOUNGER: true;
  REFUND_CREDITS: true;

  -- Also issue swap, compare-swap and setup, which runs far past five minutes
  ALL_OPERATIONS: false;

  -- Let the spine keep answers in its buffer for any number of cycles
  HOLD_CREDITS: false;
  HOLD_CHOICE: HOLD_CREDITS ? 1 : 0;

type
  row_t: 0..WORD_ROWS - 1;
  value_t: 0..VALUES - 1;
  operand_t: 0..MAX_TARGET;
  entry_t: 0..WAITERS - 1;
  count_t: 0..MAX_TARGET;
  remaining_t: 0..WAITERS;
  generation_t: 0..GENERATIONS - 1;
  credit_t: 0..RSP_BUFFER_DEPTH;
  slot_t: 0..REPLAY_SLOTS - 1;
  held_t: 0..REPLAY_SLOTS;
  reserve_t: 0..RESERVE_LIMIT;

  kind_t: enum { FETCH_ADD, SWAP, COMPARE_SWAP, ARRIVE, SETUP };
  status_t: enum { OK, NO_TARGET, NO_ENTRY, REFUSED };

  -- The checker's order field counts older operations not yet answered
  operation_t: record
    kind: kind_t;
    row: row_t;
    operand: operand_t;
    order: held_t;
  end;

  table_entry_t: record
    target: count_t;
    count: count_t;
    generation: generation_t;
    head: entry_t;
    second: entry_t;
  end;

  waiter_t: record
    handle: count_t;
    skip: entry_t;
  end;

  -- A 64-bit register holds a word or a table entry, never both
  data_t: record
    word: value_t;
    entry: table_entry_t;
  end;

  expected_t: record
    generation: generation_t;
    handle: count_t;
  end;

  shadow_entry_t: record
    target: count_t;
    count: count_t;
    generation: generation_t;
  end;

var
  -- Queue entries from the retire pointer on
  entries: array [slot_t] of operation_t;
  held_count: held_t;
  replay_count: held_t;
  issue_offset: held_t;
  replay_wait: boolean;
  rsp_credits: credit_t;
  rsp_held: credit_t;
  credit_return: boolean;

  -- Issue registers
  issue_valid: boolean;
  issue_op: operation_t;
  issue_match_one: boolean;
  issue_match_two: boolean;
  issue_match_three: boolean;

  -- Read stage
  read_valid: boolean;
  read_op: operation_t;
  read_data: data_t;
  memory_select: boolean;
  result_select: boolean;
  writeback_select: boolean;
  read_match_one: boolean;

  -- Operand stage
  operand_valid: boolean;
  operand_op: operation_t;
  operand: data_t;
  feedback_select: boolean;

  -- Result and write-back registers
  result_valid: boolean;
  result_op: operation_t;
  result: data_t;
  writeback: data_t;

  -- Memories
  words: array [row_t] of value_t;
  table: table_entry_t;
  waiters: array [entry_t] of waiter_t;
  waiter_write_enable: boolean;
  waiter_write_row: entry_t;
  waiter_write_data: waiter_t;

  -- Free map and reservation
  free_map: array [entry_t] of boolean;
  free_any: boolean;
  free_entry: entry_t;
  reserved: reserve_t;

  -- Walk
  first_pending: boolean;
  first_handle: count_t;
  walk_generation: generation_t;
  walk_remaining: remaining_t;
  walk_current: entry_t;
  walk_next: entry_t;
  read_pending: boolean;
  waiter_data: waiter_t;

  -- Sequential reference
  outstanding: held_t;
  shadow_words: array [row_t] of value_t;
  shadow_table: shadow_entry_t;
  expected: array [0..EXPECTED_DEPTH - 1] of expected_t;
  expected_count: 0..EXPECTED_DEPTH;

function is_word(kind: kind_t): boolean;
begin
  return kind = FETCH_ADD | kind = SWAP | kind = COMPARE_SWAP;
end;

-- Word index for atomics, the single table row for arrivals and setups
function same_location(a: operation_t; b: operation_t): boolean;
begin
  if is_word(a.kind) then
    return is_word(b.kind) & a.row = b.row;
  endif;
  return !is_word(b.kind);
end;

function reservation(target: count_t): reserve_t;
begin
  if target = 0 then
    return 0;
  endif;
  return target - 1;
end;

function compare_value(operand: value_t): value_t;
begin
  return (operand + 2) % VALUES;
end;

function offered(fresh: boolean; kind: kind_t; row: row_t; operand: operand_t): boolean;
begin
  if !fresh then
    return kind = FETCH_ADD & row = 0 & operand = 0;
  endif;
  if replay_count != 0 | replay_wait | rsp_credits = 0 then
    return false;
  endif;
  switch kind
  case FETCH_ADD:
    return operand = 0;
  case SWAP:
    return ALL_OPERATIONS & operand = 0;
  case COMPARE_SWAP:
    return ALL_OPERATIONS & operand = 1;
  case ARRIVE:
    return row = 0 & operand = 0;
  case SETUP:
    return ALL_OPERATIONS & row = 0;
  endswitch;
  return false;
end;

function free_entries(): remaining_t;
var total: remaining_t;
begin
  total := 0;
  for entry: entry_t do
    if free_map[entry] then
      total := total + 1;
    endif;
  end;
  return total;
end;

procedure clear_data(var data: data_t);
begin
  undefine data;
end;

-- Count down the order of every operation behind an answered one
procedure answer_order();
begin
  for slot: slot_t do
    if slot > 0 & slot < held_count then
      entries[slot].order := entries[slot].order - 1;
    endif;
  end;
  if issue_valid then
    issue_op.order := issue_op.order - 1;
  endif;
  if read_valid then
    read_op.order := read_op.order - 1;
  endif;
  outstanding := outstanding - 1;
end;

-- Check a retiring atomic against the sequential reference
procedure check_word(op: operation_t; response: value_t; written: value_t);
var old: value_t;
begin
  old := shadow_words[op.row];
  assert response = old "atomic returned a value that sequential execution would not";
  switch op.kind
  case FETCH_ADD:
    shadow_words[op.row] := (old + 1) % VALUES;
  case SWAP:
    shadow_words[op.row] := op.operand;
  case COMPARE_SWAP:
    if old = op.operand then
      shadow_words[op.row] := compare_value(op.operand);
    endif;
  else
  endswitch;
  assert written = shadow_words[op.row] "atomic wrote a value that sequential execution would not";
end;

procedure check_arrival(status: status_t; response: count_t);
var reference: shadow_entry_t;
begin
  reference := shadow_table;
  if reference.target = 0 then
    assert status = NO_TARGET "arrival without target not refused";
    return;
  endif;
  if reference.count + 1 = reference.target then
    assert status = OK & response = reference.target "completion returned the wrong count";
    assert expected_count < EXPECTED_DEPTH "checker wake queue too small";
    expected[expected_count].generation := reference.generation;
    expected[expected_count].handle := reference.target;
    expected_count := expected_count + 1;
    shadow_table.count := 0;
    shadow_table.generation := (reference.generation + 1) % GENERATIONS;
    return;
  endif;
  if status = NO_ENTRY then
    assert walk_remaining != 0 "NO_ENTRY while no walk holds entries";
    return;
  endif;
  assert status = OK & response = reference.count + 1 "arrival returned the wrong count";
  shadow_table.count := reference.count + 1;
end;

procedure check_setup(target: count_t; status: status_t; walk_busy: boolean);
var refuse: boolean;
begin
  refuse := shadow_table.count != 0
          | walk_busy
          | reservation(target) > RESERVE_LIMIT;
  if refuse then
    assert status = REFUSED "setup on an active or over-committed barrier accepted";
  else
    assert status = OK "setup refused without cause";
    shadow_table.target := target;
    shadow_table.count := 0;
    shadow_table.generation := 0;
  endif;
end;

-- Compare a wake with the oldest completion still owed wakes
procedure check_wake(generation: generation_t; handle: count_t);
begin
  assert expected_count > 0 "wake without an arrival";
  assert expected[0].generation = generation "wake with the wrong generation";
  assert expected[0].handle = handle "wake out of order or repeated";
  if handle = 1 then
    expected[0] := expected[1];
    undefine expected[1];
    expected_count := expected_count - 1;
  else
    expected[0].handle := handle - 1;
  endif;
end;

-- Start from reset with the barrier row already set up to each target
ruleset initial: count_t do
  startstate "reset"
  begin
    undefine entries;
    held_count := 0;
    replay_count := 0;
    issue_offset := 0;
    replay_wait := false;
    rsp_credits := RSP_BUFFER_DEPTH;
    rsp_held := 0;
    credit_return := false;

    issue_valid := false;
    undefine issue_op;
    undefine issue_match_one;
    undefine issue_match_two;
    undefine issue_match_three;
    read_valid := false;
    undefine read_op;
    clear_data(read_data);
    undefine memory_select;
    undefine result_select;
    undefine writeback_select;
    undefine read_match_one;
    operand_valid := false;
    undefine operand_op;
    clear_data(operand);
    undefine feedback_select;
    result_valid := false;
    undefine result_op;
    clear_data(result);
    clear_data(writeback);

    for row: row_t do
      words[row] := 0;
      shadow_words[row] := 0;
    end;
    table.target := initial;
    table.count := 0;
    table.generation := 0;
    table.head := 0;
    table.second := 0;
    undefine waiters;
    waiter_write_enable := false;
    undefine waiter_write_row;
    undefine waiter_write_data;

    for entry: entry_t do
      free_map[entry] := true;
    end;
    free_any := false;
    undefine free_entry;
    reserved := reservation(initial);

    first_pending := false;
    undefine first_handle;
    undefine walk_generation;
    walk_remaining := 0;
    walk_current := 0;
    walk_next := 0;
    read_pending := false;
    undefine waiter_data;

    outstanding := 0;
    shadow_table.target := initial;
    shadow_table.count := 0;
    shadow_table.generation := 0;
    undefine expected;
    expected_count := 0;
  end;
end;

-- One clock cycle. Unless an entry is due for replay, the queue head offers a
-- fresh operation or nothing, a wake credit may or may not be there, and the
-- spine may or may not take an answer from its buffer.
ruleset fresh: boolean; kind: kind_t; row: row_t; operand_choice: operand_t; credit: boolean; hold: 0..HOLD_CHOICE do
  rule "clock"
    offered(fresh, kind, row, operand_choice)
    & (credit | !(first_pending | walk_remaining != 0))
    & (hold = 0 | rsp_held != 0 | result_valid)
  ==>
  var head: operation_t;
  var head_valid: boolean;
  var head_first: boolean;
  var issue_fire: boolean;
  var pop_first: boolean;
  var pop_replay: boolean;
  var match_one: boolean;
  var match_two: boolean;
  var match_three: boolean;
  var walk_busy: boolean;
  var send_first: boolean;
  var walk_read: boolean;
  var old: data_t;
  var next: data_t;
  var status: status_t;
  var count: count_t;
  var armed: boolean;
  var completes: boolean;
  var stall: boolean;
  var retire: boolean;
  var allocate: boolean;
  var walk_start: boolean;
  var refuse: boolean;
  var total: 0..2 * RESERVE_LIMIT + MAX_TARGET;
  var candidate_any: boolean;
  var candidate: entry_t;
  var refill: boolean;
  var refill_from_map: boolean;
  var refill_from_walk: boolean;
  var refund: 0..3;
  var new_read_data: data_t;
  var new_operand: data_t;
  var new_waiter_data: waiter_t;
  var new_walk_current: entry_t;
  var new_walk_next: entry_t;
  var selects: 0..3;
  begin
    -- Pick the head, replayed entries first
    head_first := replay_count = 0;
    undefine head;
    if head_first then
      head_valid := fresh;
      if fresh then
        head.kind := kind;
        head.row := row;
        head.operand := operand_choice;
        head.order := outstanding;
      endif;
    else
      assert issue_offset < held_count "replay head outside the held entries";
      head_valid := true;
      head := entries[issue_offset];
    endif;
    issue_fire := head_valid & rsp_credits != 0 & !replay_wait;
    pop_first := issue_fire & head_first;
    pop_replay := issue_fire & !head_first;

    -- Compare the head with the three stages ahead
    match_one := head_valid & issue_valid & same_location(head, issue_op);
    match_two := head_valid & read_valid & same_location(head, read_op);
    match_three := WRITE_BACK_FORWARD & head_valid & operand_valid & same_location(head, operand_op);

    -- Walk requests for this cycle
    walk_busy := first_pending | walk_remaining != 0;
    send_first := first_pending & credit;
    walk_read := !first_pending & walk_remaining != 0 & credit;
    assert !(send_first & read_pending) "two wakes in one cycle";

    -- Unit cycle
    stall := false;
    retire := false;
    allocate := false;
    walk_start := false;
    refuse := false;
    undefine next;
    undefine old;
    if operand_valid then
      old := operand;
      if feedback_select then
        old := result;
      endif;
      if is_word(operand_op.kind) then
        assert !isundefined(old.word) "atomic used an unknown or stale operand";
      else
        assert !isundefined(old.entry.target) "barrier operation used an unknown or stale entry";
      endif;

      switch operand_op.kind
      case FETCH_ADD:
        next.word := (old.word + 1) % VALUES;
      case SWAP:
        next.word := operand_op.operand;
      case COMPARE_SWAP:
        next.word := old.word;
        if old.word = operand_op.operand then
          next.word := compare_value(operand_op.operand);
        endif;
      case ARRIVE:
        next.entry := old.entry;
        count := 0;
        armed := old.entry.target != 0;
        completes := armed & old.entry.count + 1 = old.entry.target;
        if !armed then
          status := NO_TARGET;
        elsif completes then
          status := OK;
          count := old.entry.target;
          stall := walk_busy;
          walk_start := !walk_busy;
          next.entry.count := 0;
          next.entry.generation := (old.entry.generation + 1) % GENERATIONS;
          next.entry.head := 0;
          next.entry.second := 0;
        elsif free_any then
          status := OK;
          count := old.entry.count + 1;
          allocate := true;
          next.entry.count := count;
          next.entry.head := free_entry;
          next.entry.second := old.entry.head;
        else
          status := NO_ENTRY;
        endif;
      case SETUP:
        next.entry := old.entry;
        total := reserved - reservation(old.entry.target) + reservation(operand_op.operand);
        refuse := old.entry.count != 0 | walk_busy | total > RESERVE_LIMIT;
        if refuse then
          status := REFUSED;
        else
          status := OK;
          next.entry.target := operand_op.operand;
          next.entry.count := 0;
          next.entry.generation := 0;
          next.entry.head := 0;
          next.entry.second := 0;
        endif;
      endswitch;
      retire := !stall;

      -- Check what the operation answers and writes
      if stall then
        assert shadow_table.target != 0 & shadow_table.count + 1 = shadow_table.target
          "held back an arrival that does not complete";
      else
        assert operand_op.order = 0 "operation answered out of order or twice";
        assert held_count > 0 "operation retired from an empty queue";
        assert entries[0].kind = operand_op.kind & entries[0].row = operand_op.row
          "retire pointer is not on the retiring operation";
        if is_word(operand_op.kind) then
          check_word(operand_op, old.word, next.word);
        elsif operand_op.kind = ARRIVE then
          check_arrival(status, count);
        else
          check_setup(operand_op.operand, status, walk_busy);
        endif;
      endif;
    endif;

    -- Read the memories before this edge writes them
    undefine new_read_data;
    if issue_valid then
      if is_word(issue_op.kind) then
        if !(result_valid & is_word(result_op.kind) & result_op.row = issue_op.row) then
          new_read_data.word := words[issue_op.row];
        endif;
      elsif !(result_valid & !is_word(result_op.kind)) then
        new_read_data.entry := table;
      endif;
    endif;

    undefine new_waiter_data;
    if walk_read then
      assert !free_map[walk_current] & !(free_any & free_entry = walk_current) "walk read a free entry";
      if !(waiter_write_enable & waiter_write_row = walk_current) then
        new_waiter_data := waiters[walk_current];
      endif;
    endif;

    -- Operand register from memory, result or write-back register
    undefine new_operand;
    if read_valid then
      selects := 0;
      if memory_select then
        selects := selects + 1;
        new_operand := read_data;
      endif;
      if result_select then
        selects := selects + 1;
        new_operand := result;
      endif;
      if writeback_select then
        selects := selects + 1;
        new_operand := writeback;
      endif;
      assert selects <= 1 "more than one operand source selected";
    endif;

    -- Send the completing arrival, then each waiter as its entry arrives
    if send_first then
      check_wake(walk_generation, first_handle);
    endif;
    if read_pending then
      check_wake(walk_generation, waiter_data.handle);
    endif;

    -- Free map refill
    candidate_any := false;
    for entry: entry_t do
      if !candidate_any & free_map[entry] then
        candidate_any := true;
        candidate := entry;
      endif;
    end;
    refill := allocate | !free_any;
    refill_from_map := refill & candidate_any;
    refill_from_walk := refill & !candidate_any & walk_read;

    -- Follow the list two entries ahead
    new_walk_current := walk_current;
    new_walk_next := walk_next;
    if walk_start then
      new_walk_current := old.entry.head;
      new_walk_next := old.entry.second;
    else
      if walk_read & read_pending then
        new_walk_current := waiter_data.skip;
      elsif walk_read then
        new_walk_current := walk_next;
      endif;
      if read_pending & walk_remaining != 0 then
        new_walk_next := waiter_data.skip;
      endif;
    endif;

    -- Memory writes at this edge
    if result_valid then
      if is_word(result_op.kind) then
        words[result_op.row] := result.word;
      else
        table := result.entry;
      endif;
    endif;
    if waiter_write_enable then
      waiters[waiter_write_row] := waiter_write_data;
    endif;
    if walk_read then
      undefine waiters[walk_current];
    endif;

    -- Waiter entry points past the old head
    waiter_write_enable := allocate;
    if allocate then
      waiter_write_row := free_entry;
      waiter_write_data.handle := count;
      waiter_write_data.skip := old.entry.second;
    else
      undefine waiter_write_row;
      undefine waiter_write_data;
    endif;

    -- Reservation total
    if operand_valid & operand_op.kind = SETUP & !refuse then
      reserved := total;
    endif;

    -- Free map and the entry taken next
    if walk_read & !refill_from_walk then
      free_map[walk_current] := true;
    endif;
    if refill_from_map then
      free_map[candidate] := false;
      free_entry := candidate;
    elsif refill_from_walk then
      free_entry := walk_current;
    endif;
    if refill then
      free_any := candidate_any | walk_read;
    endif;
    if !free_any then
      undefine free_entry;
    endif;

    -- Walk registers
    read_pending := walk_read;
    waiter_data := new_waiter_data;
    if walk_start then
      first_pending := true;
      walk_remaining := old.entry.count;
      first_handle := count;
      walk_generation := old.entry.generation;
    else
      if send_first then
        first_pending := false;
        undefine first_handle;
      endif;
      if walk_read then
        walk_remaining := walk_remaining - 1;
      endif;
    endif;
    walk_current := new_walk_current;
    walk_next := new_walk_next;
    if !first_pending & walk_remaining = 0 & !read_pending then
      walk_current := 0;
      walk_next := 0;
      undefine walk_generation;
    endif;

    -- Response credits, one returned a cycle for an answer the spine takes
    refund := 0;
    if stall & REFUND_CREDITS then
      refund := 1;
      if CANCEL_YOUNGER & read_valid then
        refund := refund + 1;
      endif;
      if CANCEL_YOUNGER & issue_valid then
        refund := refund + 1;
      endif;
    endif;
    if issue_fire & !(stall & CANCEL_YOUNGER) then
      rsp_credits := rsp_credits - 1;
    endif;
    if credit_return then
      rsp_credits := rsp_credits + 1;
    endif;
    rsp_credits := rsp_credits + refund;
    credit_return := hold = 0 & (rsp_held != 0 | result_valid);
    rsp_held := rsp_held + (result_valid ? 1 : 0) - (credit_return ? 1 : 0);

    -- Answer in order
    if retire then
      answer_order();
      if issue_fire then
        head.order := head.order - 1;
      endif;
    endif;
    if pop_first then
      outstanding := outstanding + 1;
    endif;

    -- Queue pointers, rewound to the oldest held entry by a held-back completion
    if stall then
      if pop_first then
        assert issue_offset = held_count "fresh entry taken out of order";
        entries[held_count] := head;
      endif;
      issue_offset := 0;
      held_count := held_count + (pop_first ? 1 : 0);
      replay_count := held_count;
    else
      if pop_first then
        assert issue_offset = held_count "fresh entry taken out of order";
        entries[held_count] := head;
      endif;
      if issue_fire then
        issue_offset := issue_offset + 1;
      endif;
      if retire then
        for slot: slot_t do
          if slot + 1 < REPLAY_SLOTS then
            entries[slot] := entries[slot + 1];
          else
            undefine entries[slot];
          endif;
        end;
        issue_offset := issue_offset - 1;
      endif;
      held_count := held_count + (pop_first ? 1 : 0) - (retire ? 1 : 0);
      replay_count := replay_count - (pop_replay ? 1 : 0);
    endif;
    for slot: slot_t do
      if slot >= held_count then
        undefine entries[slot];
      endif;
    end;
    replay_wait := stall | (replay_wait & walk_busy);

    -- Result and write-back registers
    if result_valid then
      writeback := result;
    else
      undefine writeback;
    endif;
    result_valid := operand_valid & !stall;
    if result_valid then
      result_op := operand_op;
      result := next;
      if is_word(result_op.kind) then
        undefine result.entry;
      else
        undefine result.word;
      endif;
    else
      undefine result_op;
      undefine result;
    endif;

    -- Operand stage
    if CANCEL_YOUNGER then
      operand_valid := read_valid & !stall;
    else
      operand_valid := read_valid;
    endif;
    if operand_valid then
      operand_op := read_op;
      operand := new_operand;
      feedback_select := read_match_one;
    else
      undefine operand_op;
      undefine operand;
      undefine feedback_select;
    endif;

    -- Read stage with the selects turned one-hot, newest first
    if CANCEL_YOUNGER then
      read_valid := issue_valid & !stall;
    else
      read_valid := issue_valid;
    endif;
    if read_valid then
      read_op := issue_op;
      read_data := new_read_data;
      memory_select := !(issue_match_one | issue_match_two | issue_match_three);
      result_select := issue_match_two & !issue_match_one;
      writeback_select := issue_match_three & !issue_match_two & !issue_match_one;
      read_match_one := issue_match_one;
      if !memory_select then
        undefine read_data;
      endif;
    else
      undefine read_op;
      undefine read_data;
      undefine memory_select;
      undefine result_select;
      undefine writeback_select;
      undefine read_match_one;
    endif;

    -- Issue registers
    if CANCEL_YOUNGER then
      issue_valid := issue_fire & !stall;
    else
      issue_valid := issue_fire;
    endif;
    if issue_valid then
      issue_op := head;
      issue_match_one := match_one;
      issue_match_two := match_two;
      issue_match_three := match_three;
    else
      undefine issue_op;
      undefine issue_match_one;
      undefine issue_match_two;
      undefine issue_match_three;
    endif;
  end;
end;

invariant "response credits conserved"
  rsp_credits
  + (issue_valid ? 1 : 0) + (read_valid ? 1 : 0) + (operand_valid ? 1 : 0)
  + (result_valid ? 1 : 0) + rsp_held + (credit_return ? 1 : 0)
  = RSP_BUFFER_DEPTH;

-- Every cancelled operation got its credit back, and no fresh one issues ahead of a replay
invariant "a replay never waits for a credit"
  replay_count <= rsp_credits;

invariant "queue holds every operation not yet answered"
  held_count = outstanding
  & replay_count <= held_count
  & issue_offset = held_count - replay_count;

invariant "reservations never over-commit"
  reserved <= RESERVE_LIMIT;

invariant "no waiter entry leaked"
  (free_any ? 1 : 0) + free_entries() + shadow_table.count + walk_remaining
  = WAITERS;

invariant "memory matches the reference once written"
  !issue_valid & !read_valid & !operand_valid & !result_valid
  ->
  forall row: row_t do
    words[row] = shadow_words[row]
  end
  & table.target = shadow_table.target
  & table.count = shadow_table.count
  & table.generation = shadow_table.generation;

liveness "the bank drains"
  held_count = 0 & !replay_wait & !first_pending & walk_remaining = 0 & expected_count = 0;
