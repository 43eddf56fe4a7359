-- Bank pipeline model

const
  ROWS: 2;
  BARRIER_ROWS: 1;
  WAITERS: 2;
  RESERVE_LIMIT: 2;
  MAX_TARGET: 3;
  GENERATIONS: 2;
  VALUES: 4;
  EXPECTED_DEPTH: 2;

  -- Set to false to remove the write-back register forward (R4)
  WRITE_BACK_FORWARD: true;

  -- Also issue swap, compare-swap and setup, which runs far past five minutes
  ALL_OPERATIONS: false;

type
  row_t: 0..ROWS - 1;
  value_t: 0..VALUES - 1;
  entry_t: 0..WAITERS - 1;
  pointer_t: 0..WAITERS;
  target_t: 0..MAX_TARGET;
  generation_t: 0..GENERATIONS - 1;
  reserve_t: 0..ROWS * (MAX_TARGET - 1);

  kind_t: enum { FETCH_ADD, SWAP, COMPARE_SWAP, ARRIVE, SETUP };
  status_t: enum { OK, NO_TARGET, NO_ENTRY, REFUSED };

  table_row_t: record
    target: target_t;
    count: target_t;
    generation: generation_t;
    first: pointer_t;
    second: pointer_t;
  end;

  waiter_t: record
    handle: target_t;
    next1: pointer_t;
    next2: pointer_t;
  end;

  -- One pipeline register with the operation it carries
  stage_t: record
    valid: boolean;
    kind: kind_t;
    row: row_t;
    operand: value_t;
    forward1: boolean;
    forward2: boolean;
    forward3: boolean;
    word: value_t;
    entry: table_row_t;
    unknown: boolean;
    store: pointer_t;
    waiter: waiter_t;
  end;

  walk_t: record
    busy: boolean;
    row: row_t;
    generation: generation_t;
    completing: boolean;
    handle: target_t;
    current: pointer_t;
    next: pointer_t;
  end;

  expected_t: record
    row: row_t;
    generation: generation_t;
    handle: target_t;
  end;

  shadow_row_t: record
    target: target_t;
    count: target_t;
    generation: generation_t;
  end;

var
  -- Read, operand, ALU, result and write-back registers
  read_stage: stage_t;
  operand_stage: stage_t;
  alu_stage: stage_t;
  result_stage: stage_t;
  write_back: stage_t;

  words: array [row_t] of value_t;
  table: array [row_t] of table_row_t;
  waiters: array [entry_t] of waiter_t;
  free: array [entry_t] of boolean;
  reserved: reserve_t;
  walk: walk_t;

  -- Sequential reference
  shadow_words: array [row_t] of value_t;
  shadow_table: array [row_t] of shadow_row_t;
  expected: array [0..EXPECTED_DEPTH - 1] of expected_t;
  expected_count: 0..EXPECTED_DEPTH;

function is_word(kind: kind_t): boolean;
begin
  return kind = FETCH_ADD | kind = SWAP | kind = COMPARE_SWAP;
end;

function same_location(stage: stage_t; kind: kind_t; row: row_t): boolean;
begin
  return stage.valid & is_word(stage.kind) = is_word(kind) & stage.row = row;
end;

function reservation(target: target_t): reserve_t;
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

-- Copy the value of the same location from a forwarding register
procedure take_value(var stage: stage_t; source: stage_t);
begin
  if is_word(stage.kind) then
    stage.word := source.word;
  else
    stage.entry := source.entry;
  endif;
  stage.unknown := false;
end;

procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

-- Read the memory for one stage, unknown on a same-row write
procedure read_memory(var stage: stage_t);
begin
  stage.unknown := result_stage.valid
                 & is_word(result_stage.kind) = is_word(stage.kind)
                 & result_stage.row = stage.row;
  if stage.unknown then
    undefine stage.word;
    undefine stage.entry;
  elsif is_word(stage.kind) then
    stage.word := words[stage.row];
  else
    stage.entry := table[stage.row];
  endif;
end;

-- Check a retiring operation against the sequential reference
procedure check_word(kind: kind_t; row: row_t; operand: value_t; response: value_t; written: value_t);
var old: value_t;
begin
  old := shadow_words[row];
  assert response = old "atomic returned a value that sequential execution would not";
  switch kind
  case FETCH_ADD:
    shadow_words[row] := (old + 1) % VALUES;
  case SWAP:
    shadow_words[row] := operand;
  case COMPARE_SWAP:
    if old = operand then
      shadow_words[row] := compare_value(operand);
    endif;
  endswitch;
  assert written = shadow_words[row] "atomic wrote a value that sequential execution would not";
end;

procedure check_arrival(row: row_t; status: status_t; response: target_t);
var reference: shadow_row_t;
begin
  reference := shadow_table[row];
  if reference.target = 0 then
    assert status = NO_TARGET "arrival without target not refused";
    return;
  endif;
  if reference.count + 1 = reference.target then
    assert status = OK & response = reference.target "completion returned the wrong count";
    assert expected_count < EXPECTED_DEPTH "checker wake queue too small";
    expected[expected_count].row := row;
    expected[expected_count].generation := reference.generation;
    expected[expected_count].handle := reference.target;
    expected_count := expected_count + 1;
    shadow_table[row].count := 0;
    shadow_table[row].generation := (reference.generation + 1) % GENERATIONS;
    return;
  endif;
  if status = NO_ENTRY then
    assert walk.busy "NO_ENTRY while no walk holds entries";
    return;
  endif;
  assert status = OK & response = reference.count + 1 "arrival returned the wrong count";
  shadow_table[row].count := reference.count + 1;
end;

procedure check_setup(row: row_t; target: target_t; status: status_t);
var total: 0..ROWS * MAX_TARGET * 2;
var refuse: boolean;
begin
  total := 0;
  for other: row_t do
    total := total + reservation(shadow_table[other].target);
  end;
  total := total - reservation(shadow_table[row].target) + reservation(target);
  refuse := shadow_table[row].count != 0
          | (walk.busy & walk.row = row)
          | total > RESERVE_LIMIT;
  if refuse then
    assert status = REFUSED "setup on an active or over-committed barrier accepted";
  else
    assert status = OK "setup refused without cause";
    shadow_table[row].target := target;
    shadow_table[row].count := 0;
    shadow_table[row].generation := 0;
  endif;
end;

function lowest_free(): pointer_t;
begin
  for entry: entry_t do
    if free[entry] then
      return entry;
    endif;
  end;
  return WAITERS;
end;

-- Start from reset with barrier 0 already set up to each target
ruleset initial: target_t do
  startstate "reset"
  begin
    clear_stage(read_stage);
    clear_stage(operand_stage);
    clear_stage(alu_stage);
    clear_stage(result_stage);
    clear_stage(write_back);
    for row: row_t do
      words[row] := 0;
      table[row].target := 0;
      table[row].count := 0;
      table[row].generation := 0;
      table[row].first := WAITERS;
      table[row].second := WAITERS;
      shadow_words[row] := 0;
      shadow_table[row].target := 0;
      shadow_table[row].count := 0;
      shadow_table[row].generation := 0;
    end;
    undefine waiters;
    for entry: entry_t do
      free[entry] := true;
    end;
    table[0].target := initial;
    shadow_table[0].target := initial;
    reserved := reservation(initial);
    undefine walk;
    walk.busy := false;
    undefine expected;
    expected_count := 0;
  end;
end;

-- One clock cycle. The queue head offers an operation or a bubble, and a
-- wake credit may or may not be available.
ruleset issue: boolean; kind: kind_t; row: row_t; operand: value_t; credit: boolean do
  rule "clock"
    (issue | (kind = FETCH_ADD & row = 0 & operand = 0))
    & (ALL_OPERATIONS | kind = FETCH_ADD | kind = ARRIVE)
    & (kind = SETUP | operand = 0 | (kind = COMPARE_SWAP & operand = 1))
    & (kind != SETUP | operand <= MAX_TARGET)
    & (is_word(kind) | row < BARRIER_ROWS)
  ==>
  var input: stage_t;
  var result: stage_t;
  var incoming: stage_t;
  var freeze: boolean;
  var start_walk: boolean;
  var status: status_t;
  var response: value_t;
  var entry: entry_t;
  var total: 0..ROWS * MAX_TARGET * 2;
  var wake_handle: target_t;
  begin
    -- Select the ALU input, the op directly ahead wins
    input := alu_stage;
    if alu_stage.valid & alu_stage.forward1 then
      take_value(input, result_stage);
    endif;
    if alu_stage.valid then
      assert !input.unknown "operand from a same-row read and write was used";
    endif;

    -- Hold the whole bank while a completion waits for the walk
    freeze := alu_stage.valid
            & alu_stage.kind = ARRIVE
            & input.entry.target != 0
            & input.entry.count + 1 = input.entry.target
            & walk.busy;

    -- Walk sends one wake a cycle when a credit is there
    if walk.busy & credit then
      if walk.completing then
        wake_handle := walk.handle;
        walk.completing := false;
        undefine walk.handle;
      else
        assert walk.current != WAITERS "walk ran past its list";
        assert !free[walk.current] "walk read a free entry";
        assert !(result_stage.valid & result_stage.kind = ARRIVE & result_stage.store = walk.current)
          "walk read a waiter entry in the cycle it is written";
        assert waiters[walk.current].next1 = walk.next "list pointers disagree";
        wake_handle := waiters[walk.current].handle;
        free[walk.current] := true;
        entry := walk.current;
        walk.current := walk.next;
        if walk.next != WAITERS then
          walk.next := waiters[entry].next2;
        endif;
        undefine waiters[entry];
      endif;
      assert expected_count > 0 "wake without an arrival";
      assert expected[0].row = walk.row "wake for the wrong barrier";
      assert expected[0].generation = walk.generation "wake with the wrong generation";
      assert expected[0].handle = wake_handle "wake out of order or repeated";
      if wake_handle = 1 then
        expected[0] := expected[1];
        undefine expected[1];
        expected_count := expected_count - 1;
      else
        expected[0].handle := wake_handle - 1;
      endif;
      if !walk.completing & walk.current = WAITERS then
        undefine walk;
        walk.busy := false;
      endif;
    endif;

    -- Write back from the result register, repeated while frozen
    if result_stage.valid then
      if is_word(result_stage.kind) then
        words[result_stage.row] := result_stage.word;
      else
        table[result_stage.row] := result_stage.entry;
      endif;
      if result_stage.kind = ARRIVE & result_stage.store != WAITERS then
        waiters[result_stage.store] := result_stage.waiter;
      endif;
    endif;

    if !freeze then
      -- ALU and result register
      clear_stage(result);
      start_walk := false;
      if alu_stage.valid then
        result := input;
        result.store := WAITERS;
        undefine result.waiter;
        switch alu_stage.kind
        case FETCH_ADD:
          result.word := (input.word + 1) % VALUES;
          check_word(FETCH_ADD, alu_stage.row, alu_stage.operand, input.word, result.word);
        case SWAP:
          result.word := alu_stage.operand;
          check_word(SWAP, alu_stage.row, alu_stage.operand, input.word, result.word);
        case COMPARE_SWAP:
          if input.word = alu_stage.operand then
            result.word := compare_value(alu_stage.operand);
          endif;
          check_word(COMPARE_SWAP, alu_stage.row, alu_stage.operand, input.word, result.word);
        case ARRIVE:
          response := 0;
          if input.entry.target = 0 then
            status := NO_TARGET;
          elsif input.entry.count + 1 = input.entry.target then
            status := OK;
            response := input.entry.target;
            start_walk := true;
            result.entry.count := 0;
            result.entry.generation := (input.entry.generation + 1) % GENERATIONS;
            result.entry.first := WAITERS;
            result.entry.second := WAITERS;
          elsif lowest_free() = WAITERS then
            status := NO_ENTRY;
          else
            status := OK;
            response := input.entry.count + 1;
            result.store := lowest_free();
            free[result.store] := false;
            result.entry.count := response;
            result.entry.first := result.store;
            result.entry.second := input.entry.first;
            result.waiter.next1 := input.entry.first;
            result.waiter.next2 := input.entry.second;
            result.waiter.handle := response;
          endif;
          check_arrival(alu_stage.row, status, response);
        case SETUP:
          total := reserved - reservation(input.entry.target) + reservation(alu_stage.operand);
          if input.entry.count != 0 | (walk.busy & walk.row = alu_stage.row) | total > RESERVE_LIMIT then
            status := REFUSED;
          else
            status := OK;
            reserved := total;
            result.entry.target := alu_stage.operand;
            result.entry.count := 0;
            result.entry.generation := 0;
            result.entry.first := WAITERS;
            result.entry.second := WAITERS;
          endif;
          check_setup(alu_stage.row, alu_stage.operand, status);
        endswitch;
        undefine result.operand;
        result.forward1 := false;
        result.forward2 := false;
        result.forward3 := false;
        result.unknown := false;
      endif;

      -- Start the walk from the completed row
      if start_walk then
        walk.busy := true;
        walk.row := alu_stage.row;
        walk.generation := input.entry.generation;
        walk.completing := true;
        walk.handle := input.entry.target;
        walk.current := input.entry.first;
        walk.next := input.entry.second;
      endif;

      -- Operand register, second ahead from the result register, third from write-back
      if operand_stage.valid then
        if operand_stage.forward2 then
          take_value(operand_stage, result_stage);
        elsif operand_stage.forward3 & WRITE_BACK_FORWARD then
          take_value(operand_stage, write_back);
        endif;
        if operand_stage.unknown then
          undefine operand_stage.word;
          undefine operand_stage.entry;
        elsif is_word(operand_stage.kind) then
          undefine operand_stage.entry;
        else
          undefine operand_stage.word;
        endif;
      endif;

      -- Read address at the memory pins
      if read_stage.valid then
        read_memory(read_stage);
      endif;

      -- Queue head with selects registered against the stages ahead
      clear_stage(incoming);
      if issue then
        incoming.valid := true;
        incoming.kind := kind;
        incoming.row := row;
        incoming.operand := operand;
        incoming.forward1 := same_location(read_stage, kind, row);
        incoming.forward2 := same_location(operand_stage, kind, row);
        incoming.forward3 := same_location(alu_stage, kind, row);
      endif;

      -- Advance every register
      if result_stage.valid then
        write_back := result_stage;
        undefine write_back.store;
        undefine write_back.waiter;
        undefine write_back.operand;
      else
        clear_stage(write_back);
      endif;
      -- Keep only the location and value past the ALU
      if result.valid & is_word(result.kind) then
        undefine result.entry;
        result.kind := FETCH_ADD;
      elsif result.valid then
        undefine result.word;
        result.kind := ARRIVE;
      endif;
      result_stage := result;
      alu_stage := operand_stage;
      operand_stage := read_stage;
      read_stage := incoming;
    endif;
  end;
end;

invariant "reservations never over-commit"
  reserved <= RESERVE_LIMIT;

invariant "memory matches the reference once written"
  !read_stage.valid & !operand_stage.valid & !alu_stage.valid & !result_stage.valid
  ->
  forall row: row_t do
    words[row] = shadow_words[row]
    & table[row].target = shadow_table[row].target
    & table[row].count = shadow_table[row].count
    & table[row].generation = shadow_table[row].generation
  end;
