// Bank partition testbench

module amo_bank_tb;
  import amo_pkg::*;

  typedef struct {
    logic [2:0]  op;
    logic [8:0]  index;
    logic [63:0] operand_a;
    logic [63:0] operand_b;
    logic [31:0] handle;
  } request_t;

  typedef struct {
    logic [7:0]  generation;
    logic [5:0]  row;
    logic [31:0] handle;
    bit          frees;
  } wake_t;

  // Bank pins
  logic                        clk;
  logic                        rst_n;
  logic                        req_valid;
  logic [BANK_REQ_WIDTH-1:0]   req_data;
  logic                        req_credit;
  logic                        rsp_valid;
  logic [BANK_RSP_WIDTH-1:0]   rsp_data;
  logic                        rsp_credit;
  logic                        wake_valid;
  logic [BANK_WAKE_WIDTH-1:0]  wake_data;
  logic                        wake_credit;
  logic                        idle;
  logic                        bist_start;
  logic                        bist_done;
  logic [BANK_MEMORIES-1:0]    bist_fail;
  logic [BANK_SCAN_CHAINS-1:0] scan_out;

  amo_bank u_bank0 (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_credit(req_credit),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .rsp_credit(rsp_credit),
    .wake_valid(wake_valid),
    .wake_data(wake_data),
    .wake_credit(wake_credit),
    .idle(idle),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  initial clk = 1'b0;
  always #1 clk = !clk;

  // Spine side
  longint   cycle;
  int       errors;
  int       request_credits;
  int       credits_granted;
  int       rsp_buffer;
  int       wake_buffer;
  int       rsp_drain_percent;
  int       wake_drain_percent;
  int       send_percent;
  bit       traffic_on;
  logic [31:0] next_handle;
  request_t to_send [$];
  request_t in_flight [$];
  longint   sent_cycle [$];
  longint   responses;
  longint   wakes;
  longint   last_response_cycle;
  longint   shortest_latency;

  // Reference model
  logic [63:0] words [512];
  logic [7:0]  target [64];
  logic [7:0]  arrivals [64];
  logic [7:0]  generation [64];
  logic [31:0] waiters [64][$];
  int          pending_wakes [64];
  longint      last_wake_cycle [64];
  int          stored_total;
  int          walk_held;
  int          reserved;
  wake_t       expected_wakes [$];

  // Coverage
  longint      status_seen [8];
  longint      refusals;
  longint      held_completions;
  longint      forwards [4];

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20)
      $fatal(1, "too many errors");
  endfunction

  function automatic void model_reset();
    for (int i = 0; i < 512; i++)
      words[i] = 64'd0;
    for (int r = 0; r < 64; r++) begin
      target[r] = 8'd0;
      arrivals[r] = 8'd0;
      generation[r] = 8'd0;
      waiters[r].delete();
      pending_wakes[r] = 0;
      last_wake_cycle[r] = -10;
    end
    stored_total = 0;
    walk_held = 0;
    reserved = 0;
    expected_wakes.delete();
  endfunction

  function automatic int reserve_of(logic [7:0] value);
    return (value == 8'd0) ? 0 : int'(value) - 1;
  endfunction

  // Perform one request in the model and compare the bank answer
  function automatic void check_response(request_t request, logic [BANK_RSP_WIDTH-1:0] answer);
    logic        setup_bit;
    logic [7:0]  status;
    logic [31:0] handle;
    logic [63:0] data;
    logic [7:0]  expected_status;
    logic [63:0] expected_data;
    logic        expected_setup;
    logic [63:0] old;
    int          row;
    int          next;
    int          total;
    bit          walk_sure;
    bit          walk_maybe;
    bit          other_refusal;

    {setup_bit, status, handle, data} = answer;
    expected_status = STATUS_OK;
    expected_data = 64'd0;
    expected_setup = 1'b0;
    row = int'(request.index[5:0]);

    case (request.op)
      BANK_OP_FETCH_ADD, BANK_OP_SWAP, BANK_OP_COMPARE_SWAP: begin
        old = words[request.index];
        expected_data = old;
        if (request.op == BANK_OP_FETCH_ADD)
          words[request.index] = old + request.operand_a;
        else if (request.op == BANK_OP_SWAP)
          words[request.index] = request.operand_a;
        else if (old == request.operand_a)
          words[request.index] = request.operand_b;
      end
      BANK_OP_ARRIVE: begin
        next = int'(arrivals[row]) + 1;
        if (target[row] == 8'd0) begin
          expected_status = STATUS_NO_TARGET;
        end else if (next == int'(target[row])) begin
          expected_data = 64'(next);
          expected_wakes.push_back('{generation[row], 6'(row), request.handle, 1'b0});
          pending_wakes[row]++;
          foreach (waiters[row][i]) begin
            expected_wakes.push_back('{generation[row], 6'(row), waiters[row][i], 1'b1});
            pending_wakes[row]++;
          end
          walk_held += waiters[row].size();
          stored_total -= waiters[row].size();
          waiters[row].delete();
          arrivals[row] = 8'd0;
          generation[row] = generation[row] + 8'd1;
        end else if (stored_total + walk_held < WAITERS) begin
          expected_data = 64'(next);
          waiters[row].push_front(request.handle);
          stored_total++;
          arrivals[row] = 8'(next);
        end else begin
          expected_status = STATUS_NO_ENTRY;
        end
      end
      BANK_OP_SETUP: begin
        expected_setup = 1'b1;
        total = reserved - reserve_of(target[row]) + reserve_of(request.operand_a[7:0]);
        other_refusal = arrivals[row] != 8'd0 || total > WAITERS;
        walk_sure = pending_wakes[row] > 0;
        // A walk whose only wake left in the cycle of this answer may or may not have been seen busy
        walk_maybe = last_wake_cycle[row] == cycle;
        if (walk_maybe && !walk_sure && !other_refusal)
          expected_status = status;
        else if (other_refusal || walk_sure)
          expected_status = STATUS_SETUP_REFUSED;
        if (expected_status == STATUS_OK) begin
          reserved = total;
          target[row] = request.operand_a[7:0];
          arrivals[row] = 8'd0;
          generation[row] = 8'd0;
        end
      end
      BANK_OP_BAD_ADDRESS: expected_status = STATUS_BAD_ADDRESS;
      default: expected_status = STATUS_BAD_OPCODE;
    endcase

    status_seen[status[2:0]]++;
    if (setup_bit && status == STATUS_SETUP_REFUSED)
      refusals++;
    if (setup_bit !== expected_setup || status !== expected_status || handle !== request.handle || data !== expected_data)
      fail($sformatf("response op %0d index %0d: got setup %b status %0d handle %0h data %0h, expected setup %b status %0d handle %0h data %0h",
                     request.op, request.index, setup_bit, status, handle, data,
                     expected_setup, expected_status, request.handle, expected_data));
  endfunction

  // Compare a wake against the next expected one
  function automatic void check_wake(logic [BANK_WAKE_WIDTH-1:0] value);
    wake_t expected;
    if (expected_wakes.size() == 0) begin
      fail($sformatf("unexpected wake %0h", value));
      return;
    end
    expected = expected_wakes.pop_front();
    if (value !== {expected.generation, expected.row, expected.handle})
      fail($sformatf("wake got %0h expected generation %0d row %0d handle %0h",
                     value, expected.generation, expected.row, expected.handle));
    if (expected.frees)
      walk_held--;
    pending_wakes[expected.row]--;
    last_wake_cycle[expected.row] = cycle;
  endfunction

  // Count the hazard cases and held completions
  always @(posedge clk) begin
    if (rst_n) begin
      if (u_bank0.stall)
        held_completions++;
      if (u_bank0.operand_valid && u_bank0.feedback_select)
        forwards[1]++;
      if (u_bank0.read_valid && u_bank0.result_select)
        forwards[2]++;
      if (u_bank0.read_valid && u_bank0.writeback_select)
        forwards[3]++;
    end
  end

  // Act as the spine on every edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      req_valid <= 1'b0;
      rsp_credit <= 1'b0;
      wake_credit <= 1'b0;
    end else begin
      if (req_credit) begin
        if (credits_granted >= REQUEST_CREDITS && in_flight.size() == 0)
          fail("request credit returned while nothing is in the bank");
        if (credits_granted >= REQUEST_CREDITS && idle)
          fail("request credit returned while idle is high");
        request_credits++;
        credits_granted++;
        if (request_credits > REQUEST_CREDITS)
          fail("more request credits than the bank holds");
      end

      // Take wakes before responses, which matches the bank's own ordering
      if (wake_valid) begin
        wakes++;
        wake_buffer++;
        if (wake_buffer > WAKE_BUFFER_DEPTH)
          fail("wake buffer overflow");
        check_wake(wake_data);
      end

      if (rsp_valid) begin
        responses++;
        last_response_cycle = cycle;
        rsp_buffer++;
        if (rsp_buffer > RSP_BUFFER_DEPTH)
          fail("response buffer overflow");
        if (in_flight.size() == 0) begin
          fail("response without a request");
        end else begin
          check_response(in_flight.pop_front(), rsp_data);
          if (cycle - sent_cycle[0] < shortest_latency)
            shortest_latency = cycle - sent_cycle[0];
          void'(sent_cycle.pop_front());
        end
      end

      // Stop a bank that no longer answers
      if (in_flight.size() != 0 && cycle - last_response_cycle > 20000) begin
        fail("no response for 20000 cycles");
        $fatal(1, "bank stopped answering");
      end

      // Idle must be low while a captured request is held
      if (sent_cycle.size() != 0 && sent_cycle[0] + 4 <= cycle && idle)
        fail("idle high with a request in the bank");

      // Drain the buffers
      rsp_credit <= 1'b0;
      if (rsp_buffer > 0 && $urandom_range(99) < rsp_drain_percent) begin
        rsp_buffer--;
        rsp_credit <= 1'b1;
      end
      wake_credit <= 1'b0;
      if (wake_buffer > 0 && $urandom_range(99) < wake_drain_percent) begin
        wake_buffer--;
        wake_credit <= 1'b1;
      end

      // Send the next request
      req_valid <= 1'b0;
      if (traffic_on && request_credits > 0 && to_send.size() > 0 && $urandom_range(99) < send_percent) begin
        request_t request;
        request = to_send.pop_front();
        req_valid <= 1'b1;
        req_data <= {request.op, request.index, request.operand_a, request.operand_b, request.handle};
        request_credits--;
        in_flight.push_back(request);
        sent_cycle.push_back(cycle);
      end
    end
  end

  // Queue one request
  task automatic send(logic [2:0] op, logic [8:0] index, logic [63:0] operand_a = 64'd0, logic [63:0] operand_b = 64'd0);
    request_t request;
    request.op = op;
    request.index = index;
    request.operand_a = operand_a;
    request.operand_b = operand_b;
    request.handle = next_handle;
    next_handle = next_handle + 32'd1;
    to_send.push_back(request);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Wait until every request is answered, every wake sent and the bank idle
  task automatic drain(int limit = 20000);
    int waited;
    waited = 0;
    while (to_send.size() != 0 || in_flight.size() != 0 || expected_wakes.size() != 0 || !idle) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("drain timeout: %0d to send, %0d in flight, %0d wakes expected, idle %b",
                       to_send.size(), in_flight.size(), expected_wakes.size(), idle));
        return;
      end
    end
  endtask

  // Reset the bank and the spine side, then wait for the credits
  task automatic reset_bank(int length);
    rst_n = 1'b0;
    wait_cycles(length);
    request_credits = 0;
    credits_granted = 0;
    rsp_buffer = 0;
    wake_buffer = 0;
    to_send.delete();
    in_flight.delete();
    last_response_cycle = cycle;
    sent_cycle.delete();
    model_reset();
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(400);
    if (request_credits != REQUEST_CREDITS)
      fail($sformatf("%0d request credits after reset, expected %0d", request_credits, REQUEST_CREDITS));
  endtask

  task automatic set_drain(int rsp_percent, int wake_percent, int send_rate = 100);
    rsp_drain_percent = rsp_percent;
    wake_drain_percent = wake_percent;
    send_percent = send_rate;
  endtask

  // Tests
  task automatic test_word_distances();
    logic [8:0] word;
    $display("test: fetch-add at distances 1 to 4");
    word = 9'd5;
    for (int distance = 1; distance <= 4; distance++) begin
      for (int repeat_count = 0; repeat_count < 8; repeat_count++) begin
        send(BANK_OP_FETCH_ADD, word, 64'(distance * 100 + repeat_count));
        for (int k = 1; k < distance; k++)
          send(BANK_OP_FETCH_ADD, 9'(word + 128 * k), 64'd1);
      end
    end
    for (int k = 0; k < 16; k++)
      send(BANK_OP_FETCH_ADD, 9'h1ff, 64'hffff_ffff_ffff_fff0 + 64'(k));
    send(BANK_OP_SWAP, word, 64'hdead_beef);
    send(BANK_OP_COMPARE_SWAP, word, 64'hdead_beef, 64'h1234);
    send(BANK_OP_COMPARE_SWAP, word, 64'hdead_beef, 64'h5678);
    send(BANK_OP_FETCH_ADD, word, 64'd1);
    send(BANK_OP_BAD_OPCODE, 9'd0, 64'd7);
    send(BANK_OP_BAD_ADDRESS, word, 64'd7);
    send(BANK_OP_FETCH_ADD, word, 64'd0);
    drain();
  endtask

  task automatic test_arrival_distances();
    $display("test: arrivals at distances 1 to 4");
    send(BANK_OP_SETUP, 9'd3, 64'd40);
    send(BANK_OP_SETUP, 9'd4, 64'd20);
    for (int distance = 1; distance <= 4; distance++) begin
      for (int repeat_count = 0; repeat_count < 5; repeat_count++) begin
        send(BANK_OP_ARRIVE, 9'd3);
        for (int k = 1; k < distance; k++)
          if (k == 2)
            send(BANK_OP_ARRIVE, 9'd4);
          else
            send(BANK_OP_FETCH_ADD, 9'(k), 64'd3);
      end
    end
    drain();
  endtask

  task automatic test_walk();
    $display("test: completion with a walk of five waiters");
    send(BANK_OP_SETUP, 9'd9, 64'd6);
    repeat (6)
      send(BANK_OP_ARRIVE, 9'd9);
    drain();
    $display("test: back-to-back completions of a target of 3");
    send(BANK_OP_SETUP, 9'd7, 64'd3);
    repeat (12)
      send(BANK_OP_ARRIVE, 9'd7);
    send(BANK_OP_FETCH_ADD, 9'd7, 64'd1);
    drain();
    $display("test: target of 1 completes on every arrival");
    send(BANK_OP_SETUP, 9'd8, 64'd1);
    repeat (10)
      send(BANK_OP_ARRIVE, 9'd8);
    drain();
  endtask

  task automatic test_setup_refusal();
    $display("test: setup refusal");
    send(BANK_OP_SETUP, 9'd3, 64'd50);
    send(BANK_OP_SETUP, 9'd11, 64'd30);
    send(BANK_OP_SETUP, 9'd11, 64'd0);
    send(BANK_OP_SETUP, 9'd12, 64'd200);
    drain();
    $display("test: setup of a barrier being walked");
    send(BANK_OP_SETUP, 9'd10, 64'd15);
    repeat (14)
      send(BANK_OP_ARRIVE, 9'd10);
    drain();
    set_drain(100, 0);
    send(BANK_OP_ARRIVE, 9'd10);
    send(BANK_OP_SETUP, 9'd10, 64'd4);
    wait_cycles(200);
    send(BANK_OP_SETUP, 9'd10, 64'd4);
    wait_cycles(50);
    set_drain(100, 100);
    drain();
    send(BANK_OP_SETUP, 9'd10, 64'd4);
    send(BANK_OP_SETUP, 9'd12, 64'd0);
    drain();
  endtask

  task automatic test_completion_during_walk();
    longint held_from;
    $display("test: completion held behind a walk");
    send(BANK_OP_SETUP, 9'd13, 64'd12);
    send(BANK_OP_SETUP, 9'd14, 64'd2);
    repeat (11)
      send(BANK_OP_ARRIVE, 9'd13);
    send(BANK_OP_ARRIVE, 9'd14);
    drain();
    set_drain(100, 0);
    send(BANK_OP_ARRIVE, 9'd13);
    send(BANK_OP_ARRIVE, 9'd14);
    send(BANK_OP_FETCH_ADD, 9'd20, 64'd1);
    send(BANK_OP_ARRIVE, 9'd13);
    send(BANK_OP_FETCH_ADD, 9'd20, 64'd1);
    wait_cycles(100);
    held_from = responses;
    wait_cycles(100);
    if (responses != held_from)
      fail("requests behind a held completion were answered during the walk");
    if (in_flight.size() != 4)
      fail($sformatf("%0d requests in flight behind the held completion, expected 4", in_flight.size()));
    set_drain(100, 100);
    drain();
  endtask

  task automatic test_no_entry();
    $display("test: no free waiter entry while a walk holds entries");
    reset_bank(10);
    send(BANK_OP_SETUP, 9'd20, 64'd65);
    send(BANK_OP_SETUP, 9'd21, 64'd65);
    repeat (64)
      send(BANK_OP_ARRIVE, 9'd20);
    drain();
    set_drain(100, 0);
    send(BANK_OP_ARRIVE, 9'd20);
    repeat (64)
      send(BANK_OP_ARRIVE, 9'd21);
    repeat (10)
      send(BANK_OP_ARRIVE, 9'd20);
    wait_cycles(300);
    if (in_flight.size() != 0)
      fail("arrivals during the walk did not proceed");
    set_drain(100, 100);
    drain();
    send(BANK_OP_ARRIVE, 9'd20);
    drain();
  endtask

  task automatic random_traffic(int count, int word_span, int barrier_span, int target_limit = 6);
    int choice;
    for (int i = 0; i < count; i++) begin
      choice = $urandom_range(99);
      if (choice < 40)
        send(BANK_OP_FETCH_ADD, 9'($urandom_range(word_span - 1) * 37), 64'($urandom_range(1000)));
      else if (choice < 48)
        send(BANK_OP_SWAP, 9'($urandom_range(word_span - 1) * 37), 64'($urandom_range(3)));
      else if (choice < 56)
        send(BANK_OP_COMPARE_SWAP, 9'($urandom_range(word_span - 1) * 37), 64'($urandom_range(3)), 64'($urandom_range(3)));
      else if (choice < 88)
        send(BANK_OP_ARRIVE, 9'($urandom_range(barrier_span - 1)));
      else if (choice < 94)
        send(BANK_OP_SETUP, 9'($urandom_range(barrier_span - 1)), 64'($urandom_range(target_limit)));
      else if (choice < 97)
        send(BANK_OP_BAD_OPCODE, 9'($urandom_range(511)));
      else
        send(BANK_OP_BAD_ADDRESS, 9'($urandom_range(511)));
    end
  endtask

  task automatic test_random(int rounds);
    $display("test: random traffic, %0d rounds", rounds);
    for (int round = 0; round < rounds; round++) begin
      set_drain($urandom_range(100, 20), $urandom_range(100, 10), $urandom_range(100, 50));
      random_traffic(500, $urandom_range(14, 2), $urandom_range(6, 1));
      while (to_send.size() > 50)
        wait_cycles(10);
      if (round % 10 == 9)
        $display("  round %0d: %0d responses, %0d wakes, %0d errors", round + 1, responses, wakes, errors);
    end
    set_drain(100, 100);
    drain(100000);
  endtask

  task automatic test_pressure(int rounds);
    $display("test: waiter entries under pressure, %0d rounds", rounds);
    for (int round = 0; round < rounds; round++) begin
      set_drain($urandom_range(100, 50), $urandom_range(30, 2), 100);
      random_traffic(500, 4, 4, 70);
      while (to_send.size() > 50)
        wait_cycles(10);
    end
    set_drain(100, 100);
    drain(200000);
  endtask

  task automatic test_throughput();
    longint first;
    longint start_responses;
    $display("test: one request per cycle into the bank");
    set_drain(100, 100);
    drain();
    start_responses = responses;
    for (int i = 0; i < 2000; i++)
      send(BANK_OP_FETCH_ADD, 9'd77, 64'd1);
    first = cycle;
    drain();
    $display("  2000 fetch-adds to one word in %0d cycles", cycle - first);
    if (cycle - first > 2000 + 40)
      fail("fetch-adds to one word did not sustain one per cycle");
  endtask

  task automatic test_bist();
    longint started;
    int     grants_before;
    $display("test: BIST on an idle bank");
    drain();
    wait_cycles(5);
    grants_before = credits_granted;
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    started = cycle;
    wait_cycles(4);
    if (bist_done)
      fail("BIST done still high after start");
    while (!bist_done && cycle - started < 10000)
      @(posedge clk);
    $display("  BIST done after %0d cycles, fail %b", cycle - started, bist_fail);
    if (!bist_done)
      fail("BIST did not finish");
    wait_cycles(20);
    if (credits_granted != grants_before)
      fail("request credits granted by a BIST run");
    model_reset();
  endtask

  task automatic test_after_bist();
    $display("test: state after BIST");
    if (bist_fail != '0)
      fail($sformatf("BIST fail %b on fault-free memories", bist_fail));
    for (int i = 0; i < 20; i++)
      send(BANK_OP_FETCH_ADD, 9'($urandom_range(511)), 64'd0);
    for (int r = 0; r < 64; r += 5)
      send(BANK_OP_ARRIVE, 9'(r));
    send(BANK_OP_SETUP, 9'd30, 64'd129);
    send(BANK_OP_SETUP, 9'd31, 64'd2);
    repeat (129)
      send(BANK_OP_ARRIVE, 9'd30);
    drain();
    send(BANK_OP_SETUP, 9'd30, 64'd0);
    send(BANK_OP_SETUP, 9'd31, 64'd2);
    drain();
  endtask

  task automatic test_reset_in_traffic();
    $display("test: reset in the middle of traffic");
    set_drain(70, 50, 100);
    random_traffic(400, 8, 3);
    wait_cycles(150);
    reset_bank(3);
    set_drain(100, 100);
    random_traffic(300, 8, 3);
    drain(50000);
  endtask

  initial begin
    int seed;
    bit bist_only;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    bist_only = $test$plusargs("bist_only");
    cycle = 0;
    errors = 0;
    shortest_latency = 1000;
    next_handle = 32'h100;
    traffic_on = 1'b1;
    bist_start = 1'b0;
    req_valid = 1'b0;
    rsp_credit = 1'b0;
    wake_credit = 1'b0;
    set_drain(100, 100);
    rst_n = 1'b0;

    $display("test: reset and credit grant");
    reset_bank(10);
    $display("  %0d request credits granted", request_credits);

    if (bist_only) begin
      test_bist();
      $display("BIST fail %b", bist_fail);
    end else begin
      test_word_distances();
      test_arrival_distances();
      test_walk();
      test_setup_refusal();
      test_completion_during_walk();
      test_no_entry();
      test_throughput();
      test_random(40);
      test_pressure(20);
      test_bist();
      test_after_bist();
      test_reset_in_traffic();
      test_random(10);
    end

    // A request driven after edge c is on the pins in cycle c + 1
    $display("%0d responses, %0d wakes checked, shortest latency %0d cycles from request pins to response pins",
             responses, wakes, shortest_latency - 1);
    $display("status OK %0d, bad opcode %0d, bad address %0d, no target %0d, no entry %0d, setups refused %0d",
             status_seen[0], status_seen[1], status_seen[2], status_seen[3], status_seen[4], refusals);
    $display("forwards: distance 1 %0d, distance 2 %0d, distance 3 %0d; held completions %0d",
             forwards[1], forwards[2], forwards[3], held_completions);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
