// Saone-AMO reference model

package amo_ref_pkg;

  import amo_pkg::*;

  localparam int BANKS = 4;
  localparam longint NOT_RELEASED = -1;

  // Request as offered at the port
  typedef struct {
    logic [7:0]  opcode;
    logic [31:0] address;
    logic [63:0] operand_a;
    logic [63:0] operand_b;
    logic [31:0] handle;
    longint      accept_cycle;
    bit          lone;
  } request_t;

  // How a SETUP write ended on APB
  typedef enum {
    SETUP_DONE,
    SETUP_REFUSED,
    SETUP_ABANDONED
  } setup_outcome_t;

  // What the bench knows beyond the model
  typedef enum {
    EXPECT_MODEL,
    EXPECT_ACCEPT,
    EXPECT_REFUSE
  } setup_expect_t;

  typedef enum {
    ITEM_REQUEST,
    ITEM_SETUP,
    ITEM_BIST
  } item_kind_t;

  // One entry of a bank's operation stream
  typedef struct {
    item_kind_t     kind;
    request_t       request;
    int             barrier;
    int             target;
    setup_outcome_t outcome;
    setup_expect_t  expectation;
    bit             excused;
    longint         start_cycle;
  } item_t;

  // Wake that a completion owes
  typedef struct {
    logic [31:0] handle;
    int          generation;
    bit          stored;
    longint      serial;
  } wake_t;

  // Wake taken from the port
  typedef struct {
    logic [31:0] handle;
    int          generation;
    longint      cycle;
  } seen_wake_t;

  // Stop the run with a reason
  function automatic void bench_fail(string reason);
    $display("BENCH FAIL %s", reason);
    $finish;
  endfunction

  function automatic logic [REQ_WIDTH-1:0] pack_request(request_t request);
    return {request.opcode, request.address, request.operand_a, request.operand_b, request.handle};
  endfunction

  function automatic int bank_of(logic [31:0] address);
    return int'(address[1:0]);
  endfunction

  function automatic int reservation(int target);
    return (target > 0) ? target - 1 : 0;
  endfunction

  function automatic string status_name(logic [7:0] status);
    case (status)
      STATUS_OK:          return "OK";
      STATUS_BAD_OPCODE:  return "BAD_OPCODE";
      STATUS_BAD_ADDRESS: return "BAD_ADDRESS";
      STATUS_NO_TARGET:   return "NO_TARGET";
      STATUS_NO_ENTRY:    return "NO_ENTRY";
      default:            return $sformatf("0x%02h", status);
    endcase
  endfunction

  class amo_reference;

    // Word store and barriers
    logic [63:0] words [WORDS];
    int          target [BARRIERS];
    int          count [BARRIERS];
    int          generation [BARRIERS];
    logic [31:0] waiters [BARRIERS][$];
    bit          uncertain [BARRIERS];

    // Barriers whose wake generations the bench checks itself, because a setup has no fixed place among them
    bit          free_generation [BARRIERS];
    int          reserved [BANKS];
    int          stored [BANKS];

    // Operations in flight, in the order each bank performs them
    item_t       stream [BANKS][$];
    request_t    outstanding [logic [31:0]];

    // Wakes owed and wakes seen, per barrier
    wake_t       expected [BARRIERS][$];
    seen_wake_t  seen [BARRIERS][$];
    longint      last_wake_cycle [BARRIERS];
    longint      release_cycle [BANKS][longint];
    longint      next_serial;

    // Counts for the run summary
    int          status_count [8];
    int          responses;
    int          wakes;
    int          completions;
    int          setups_done;
    int          setups_refused;

    function new();
      next_serial = 0;
      responses = 0;
      wakes = 0;
      completions = 0;
      setups_done = 0;
      setups_refused = 0;
      foreach (status_count[i])
        status_count[i] = 0;
      reset_all();
    endfunction

    // Forget everything, as rst_n does
    function void reset_all();
      foreach (words[i])
        words[i] = '0;
      for (int barrier = 0; barrier < BARRIERS; barrier++) begin
        target[barrier] = 0;
        count[barrier] = 0;
        generation[barrier] = 0;
        waiters[barrier].delete();
        uncertain[barrier] = 0;
        free_generation[barrier] = 0;
        expected[barrier].delete();
        seen[barrier].delete();
        last_wake_cycle[barrier] = -1;
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        reserved[bank] = 0;
        stored[bank] = 0;
        stream[bank].delete();
        release_cycle[bank].delete();
      end
      outstanding.delete();
    endfunction

    // Zero one bank, as a BIST run does
    function void clear_bank(int bank);
      for (int address = bank; address < WORDS; address += BANKS)
        words[address] = '0;
      for (int barrier = bank; barrier < BARRIERS; barrier += BANKS) begin
        target[barrier] = 0;
        count[barrier] = 0;
        generation[barrier] = 0;
        waiters[barrier].delete();
        uncertain[barrier] = 0;
        free_generation[barrier] = 0;
      end
      reserved[bank] = 0;
      stored[bank] = 0;
      release_cycle[bank].delete();
    endfunction

    // Record a request taken at the port
    function void accept(request_t request);
      item_t item;
      if (outstanding.exists(request.handle)) begin
        bench_fail($sformatf("handle %h accepted twice", request.handle));
        return;
      end
      outstanding[request.handle] = request;
      item.kind = ITEM_REQUEST;
      item.request = request;
      stream[bank_of(request.address)].push_back(item);
    endfunction

    // Record a BIST start that every later request follows
    function void bist_started();
      item_t item;
      item.kind = ITEM_BIST;
      for (int bank = 0; bank < BANKS; bank++) begin
        stream[bank].push_back(item);
        run_stream(bank);
      end
    endfunction

    // Record the end of a SETUP write
    function void setup_ended(int barrier, int new_target, setup_outcome_t outcome, setup_expect_t expectation, bit excused, longint start_cycle);
      item_t item;
      int    bank;
      bank = barrier % BANKS;
      item.kind = ITEM_SETUP;
      item.barrier = barrier;
      item.target = new_target;
      item.outcome = outcome;
      item.expectation = expectation;
      item.excused = excused;
      item.start_cycle = start_cycle;
      stream[bank].push_back(item);
      run_stream(bank);
    endfunction

    // Perform setups and BIST starts that have reached the head of a bank's stream
    function void run_stream(int bank);
      while (stream[bank].size() > 0 && stream[bank][0].kind != ITEM_REQUEST) begin
        item_t item;
        item = stream[bank].pop_front();
        if (item.kind == ITEM_BIST)
          clear_bank(bank);
        else
          perform_setup(item);
      end
    endfunction

    // Check a response and apply its request
    function bit respond(logic [RSP_WIDTH-1:0] data, longint cycle, output request_t request);
      logic [7:0]  status;
      logic [31:0] handle;
      logic [63:0] value;
      logic [7:0]  want_status;
      logic [63:0] want_value;
      int          bank;
      status = data[103:96];
      handle = data[95:64];
      value = data[63:0];
      if (!outstanding.exists(handle)) begin
        bench_fail($sformatf("response for handle %h that is not in flight (status %s, data %h)", handle, status_name(status), value));
        return 0;
      end
      request = outstanding[handle];
      bank = bank_of(request.address);
      run_stream(bank);
      if (stream[bank].size() == 0) begin
        bench_fail($sformatf("bank %0d answered handle %h with nothing in flight", bank, handle));
        return 0;
      end
      if (stream[bank][0].request.handle != handle) begin
        bench_fail($sformatf("bank %0d answered handle %h ahead of handle %h", bank, handle, stream[bank][0].request.handle));
        return 0;
      end
      void'(stream[bank].pop_front());
      outstanding.delete(handle);
      perform(request, status, want_status, want_value);
      if (status != want_status || value != want_value) begin
        bench_fail($sformatf("handle %h (opcode %h address %0d a %h b %h) answered %s %h, expected %s %h",
                             handle, request.opcode, request.address, request.operand_a, request.operand_b,
                             status_name(status), value, status_name(want_status), want_value));
        return 0;
      end
      responses++;
      status_count[status[2:0]]++;
      run_stream(bank);
      return 1;
    endfunction

    // Apply one request and give the expected answer
    function void perform(request_t request, logic [7:0] observed, output logic [7:0] status, output logic [63:0] value);
      logic [63:0] old;
      status = STATUS_OK;
      value = '0;
      case (request.opcode)
        OP_FETCH_ADD, OP_SWAP, OP_COMPARE_SWAP: begin
          if (request.address >= WORDS) begin
            status = STATUS_BAD_ADDRESS;
            return;
          end
          old = words[request.address];
          value = old;
          if (request.opcode == OP_FETCH_ADD)
            words[request.address] = old + request.operand_a;
          else if (request.opcode == OP_SWAP)
            words[request.address] = request.operand_a;
          else if (old == request.operand_a)
            words[request.address] = request.operand_b;
        end
        OP_BARRIER_ARRIVE: begin
          if (request.address >= BARRIERS) begin
            status = STATUS_BAD_ADDRESS;
            return;
          end
          arrive(request, observed, status, value);
        end
        default:
          status = STATUS_BAD_OPCODE;
      endcase
    endfunction

    // Count an arrival, store it or complete its barrier
    function void arrive(request_t request, logic [7:0] observed, output logic [7:0] status, output logic [63:0] value);
      int barrier;
      int bank;
      int next;
      barrier = int'(request.address[7:0]);
      bank = barrier % BANKS;
      status = STATUS_OK;
      value = '0;

      // Settle a setup that presetn left undecided
      if (uncertain[barrier]) begin
        uncertain[barrier] = 0;
        if (observed != STATUS_NO_TARGET) begin
          target[barrier] = 1;
          count[barrier] = 0;
          generation[barrier] = 0;
        end
      end

      if (target[barrier] == 0) begin
        status = STATUS_NO_TARGET;
        return;
      end

      next = count[barrier] + 1;
      if (next == target[barrier]) begin
        complete(barrier, request.handle);
        value = 64'(target[barrier]);
        return;
      end

      // Allow NO_ENTRY only where a walk may still have held entries when the arrival was accepted
      if (observed == STATUS_NO_ENTRY && stored[bank] + held_entries(bank, request.accept_cycle) >= WAITERS) begin
        status = STATUS_NO_ENTRY;
        return;
      end

      count[barrier] = next;
      waiters[barrier].push_back(request.handle);
      stored[bank]++;
      value = 64'(next);
    endfunction

    // Owe one wake for the completing arrival and each stored waiter, newest first
    function void complete(int barrier, logic [31:0] handle);
      wake_t wake;
      int    bank;
      bank = barrier % BANKS;
      wake.handle = handle;
      wake.generation = generation[barrier];
      wake.stored = 0;
      wake.serial = -1;
      expected[barrier].push_back(wake);
      while (waiters[barrier].size() > 0) begin
        wake.handle = waiters[barrier].pop_back();
        wake.stored = 1;
        wake.serial = next_serial;
        next_serial++;
        release_cycle[bank][wake.serial] = NOT_RELEASED;
        expected[barrier].push_back(wake);
        stored[bank]--;
      end
      count[barrier] = 0;
      generation[barrier] = (generation[barrier] + 1) % 256;
      completions++;
      match(barrier);
    endfunction

    // Count the entries a walk may still have held when a request was accepted
    function int held_entries(int bank, longint accept_cycle);
      longint released [$];
      int     held;
      held = 0;
      foreach (release_cycle[bank][serial]) begin
        if (release_cycle[bank][serial] == NOT_RELEASED || release_cycle[bank][serial] >= accept_cycle)
          held++;
        else
          released.push_back(serial);
      end
      foreach (released[i])
        release_cycle[bank].delete(released[i]);
      return held;
    endfunction

    // Check a setup at its place in the bank's stream
    function void perform_setup(item_t item);
      int barrier;
      int bank;
      int total;
      bit over;
      bit active;
      bit walking;
      barrier = item.barrier;
      bank = barrier % BANKS;
      total = reserved[bank] - reservation(target[barrier]) + reservation(item.target);
      over = total > WAITERS;
      active = count[barrier] != 0;
      walking = expected[barrier].size() > 0 || last_wake_cycle[barrier] >= item.start_cycle;
      case (item.outcome)
        SETUP_DONE: begin
          if (over || active || item.expectation == EXPECT_REFUSE) begin
            bench_fail($sformatf("setup of barrier %0d to target %0d ended OKAY, expected a refusal (reservation total %0d, count %0d, walk %0d)",
                                 barrier, item.target, total, count[barrier], walking));
            return;
          end
          target[barrier] = item.target;
          count[barrier] = 0;
          generation[barrier] = 0;
          uncertain[barrier] = 0;
          reserved[bank] = total;
          setups_done++;
        end
        SETUP_REFUSED: begin
          if (item.expectation == EXPECT_ACCEPT || (!over && !active && !walking && !item.excused)) begin
            bench_fail($sformatf("setup of barrier %0d to target %0d ended with PSLVERR, expected OKAY (reservation total %0d, count 0)",
                                 barrier, item.target, total));
            return;
          end
          setups_refused++;
        end
        SETUP_ABANDONED: begin
          if (!over && !active) begin
            if (item.target != 1 || target[barrier] != 0 || walking) begin
              bench_fail($sformatf("bench: abandoned setup of barrier %0d to target %0d cannot be followed", barrier, item.target));
              return;
            end
            uncertain[barrier] = 1;
          end
        end
      endcase
    endfunction

    // Take a wake from the port
    function void wake_taken(logic [WAKE_WIDTH-1:0] data, longint cycle);
      seen_wake_t wake;
      int         barrier;
      barrier = int'(data[39:32]);
      wake.handle = data[31:0];
      wake.generation = int'(data[47:40]);
      wake.cycle = cycle;
      seen[barrier].push_back(wake);
      match(barrier);
    endfunction

    // Pair wakes seen with wakes owed, in order
    function void match(int barrier);
      int bank;
      bank = barrier % BANKS;
      while (expected[barrier].size() > 0 && seen[barrier].size() > 0) begin
        wake_t      want;
        seen_wake_t got;
        want = expected[barrier].pop_front();
        got = seen[barrier].pop_front();
        if (got.handle != want.handle || (!free_generation[barrier] && got.generation != want.generation)) begin
          bench_fail($sformatf("barrier %0d woke handle %h generation %0d, expected handle %h generation %0d",
                               barrier, got.handle, got.generation, want.handle, want.generation));
          return;
        end
        if (got.cycle > last_wake_cycle[barrier])
          last_wake_cycle[barrier] = got.cycle;
        if (want.stored && release_cycle[bank].exists(want.serial))
          release_cycle[bank][want.serial] = got.cycle;
        wakes++;
      end
    endfunction

    // Check that every request is answered and every wake matched
    function bit quiet();
      if (outstanding.size() > 0)
        return 0;
      for (int barrier = 0; barrier < BARRIERS; barrier++)
        if (expected[barrier].size() > 0 || seen[barrier].size() > 0)
          return 0;
      return 1;
    endfunction

    // Describe what is still open
    function string open_text();
      string text;
      int    owed;
      int    extra;
      owed = 0;
      extra = 0;
      for (int barrier = 0; barrier < BARRIERS; barrier++) begin
        owed += expected[barrier].size();
        extra += seen[barrier].size();
      end
      text = $sformatf("%0d requests unanswered, %0d wakes missing, %0d wakes not owed", outstanding.size(), owed, extra);
      for (int barrier = 0; barrier < BARRIERS; barrier++)
        if (seen[barrier].size() > 0)
          return {text, $sformatf(" (first: barrier %0d handle %h)", barrier, seen[barrier][0].handle)};
      return text;
    endfunction

    // Find an arrival at this barrier that is still unanswered
    function bit arrival_in_flight(int barrier);
      foreach (outstanding[handle])
        if (outstanding[handle].opcode == OP_BARRIER_ARRIVE && outstanding[handle].address == 32'(barrier))
          return 1;
      return 0;
    endfunction

  endclass

endpackage
