// Bank partition testbench

module amo_bank_tb;
  import amo_pkg::*;

  localparam int CLEAR_ROWS = 128;

  // March C- makes ten operations on each row and the clear pass one, each in its own cycle
  localparam int BIST_CYCLES = 11 * CLEAR_ROWS;

  // The memory model numbers a bank that stands alone as bank 0
  localparam int MODEL_BANK = 0;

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
  logic                        scan_en;
  logic [BANK_SCAN_CHAINS-1:0] scan_in;
  logic [BANK_SCAN_CHAINS-1:0] scan_out;

  amo_bank dut (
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Spine side
  bit       passed;
  bit       failed;
  string    test;
  real      period_ns;
  longint   cycle;
  longint   cycle_limit;
  logic     bank_reset_n;
  int       request_credits;
  int       credits_granted;
  longint   reset_cycle;
  longint   first_grant_cycle;
  longint   last_grant_cycle;
  int       rsp_buffer;
  int       wake_buffer;
  int       rsp_drain_percent;
  int       wake_drain_percent;
  int       send_percent;
  logic [31:0] next_handle;
  request_t to_send [$];
  request_t in_flight [$];
  longint   sent_cycle [$];
  longint   responses;
  longint   wakes;
  longint   last_response_cycle;
  longint   shortest_latency;
  logic     done_seen;
  longint   done_fall_cycle;
  longint   done_rise_cycle;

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

  // Status counts
  longint      status_seen [8];
  longint      refusals;

  // Stop at the first mismatch
  // Processes go on to the end of the time step after $finish, so the verdict is printed by the final block.
  function automatic void fail(string message);
    if (!failed)
      $display("ERROR cycle %0d: %s", cycle, message);
    failed = 1'b1;
    $finish;
  endfunction

  final begin
    if (passed && !failed)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  end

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

  // Follow the bank's own reset flop, which delays rst_n by one edge
  always @(posedge clk)
    bank_reset_n <= rst_n;

  // Act as the spine on every edge
  // Outputs are judged from the second edge with rst_n high, because the bank's reset flop clears
  // them only at the first. Before that they hold random gate-level states or discarded traffic.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n || !bank_reset_n) begin
      req_valid <= 1'b0;
      rsp_credit <= 1'b0;
      wake_credit <= 1'b0;
    end else begin
      if (req_credit) begin
        if (credits_granted >= REQUEST_CREDITS && in_flight.size() == 0)
          fail("request credit returned while nothing is in the bank");
        if (credits_granted >= REQUEST_CREDITS && idle)
          fail("request credit returned while idle is high");
        if (credits_granted == 0)
          first_grant_cycle = cycle;
        if (credits_granted == REQUEST_CREDITS - 1)
          last_grant_cycle = cycle;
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
      if (in_flight.size() != 0 && cycle - last_response_cycle > 20000)
        fail("no response for 20000 cycles");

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
      if (request_credits > 0 && to_send.size() > 0 && $urandom_range(99) < send_percent) begin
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

  // Time the edges at which bist_done changes
  always @(posedge clk) begin
    if (done_seen === 1'b1 && bist_done === 1'b0)
      done_fall_cycle = cycle;
    if (done_seen === 1'b0 && bist_done === 1'b1)
      done_rise_cycle = cycle;
    done_seen <= bist_done;
  end

  // Stop a run that hangs
  always @(posedge clk)
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: test %s still running after %0d cycles", test, cycle_limit));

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
      if (waited > limit)
        fail($sformatf("drain timeout: %0d to send, %0d in flight, %0d wakes expected, idle %b",
                       to_send.size(), in_flight.size(), expected_wakes.size(), idle));
    end
  endtask

  // Hold rst_n low for a number of edges, then wait for the clear pass and the credits
  // The spine side is cleared at a falling edge, away from the spine process on the rising edge.
  task automatic reset_bank(int edges);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (edges) @(negedge clk);
    request_credits = 0;
    credits_granted = 0;
    first_grant_cycle = -1;
    last_grant_cycle = -1;
    rsp_buffer = 0;
    wake_buffer = 0;
    to_send.delete();
    in_flight.delete();
    sent_cycle.delete();
    last_response_cycle = cycle;
    model_reset();
    reset_cycle = cycle;
    rst_n = 1'b1;
    wait_cycles(300);

    // Check the grant after the clear pass
    if (request_credits != REQUEST_CREDITS)
      fail($sformatf("%0d request credits after reset, expected %0d", request_credits, REQUEST_CREDITS));
    if (first_grant_cycle - reset_cycle < CLEAR_ROWS)
      fail($sformatf("first request credit %0d cycles after reset, before the clear pass of %0d rows ended",
                     first_grant_cycle - reset_cycle, CLEAR_ROWS));
    if (last_grant_cycle - first_grant_cycle != REQUEST_CREDITS - 1)
      fail($sformatf("request credits granted over %0d cycles, expected one per cycle",
                     last_grant_cycle - first_grant_cycle + 1));
    if (!idle)
      fail("bank not idle after reset");
    $display("  %0d request credits granted, the first %0d cycles after reset",
             request_credits, first_grant_cycle - reset_cycle);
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
        $display("  round %0d: %0d responses, %0d wakes", round + 1, responses, wakes);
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

  // Store entries 0 to 119 with gaps held by one barrier, free the gaps and refill from them
  // Entries are taken from the bottom in order after a reset. A search that takes two entries at once
  // drops one or hands out one in use, which shows as NO_ENTRY or a wrong wake.
  task automatic test_map_gaps(int gaps[$]);
    string listed;
    listed = "";
    foreach (gaps[i])
      listed = {listed, $sformatf(" %0d", gaps[i])};
    $display("test: refill from free entries%s below a full map", listed);
    reset_bank(10);
    send(BANK_OP_SETUP, 9'd30, 64'(121 - gaps.size()));
    send(BANK_OP_SETUP, 9'd31, 64'(gaps.size() + 1));
    for (int entry = 0; entry < 120; entry++)
      send(BANK_OP_ARRIVE, (entry inside {gaps}) ? 9'd31 : 9'd30);
    drain();

    // Free the gaps and fill the rest of the bank
    send(BANK_OP_ARRIVE, 9'd31);
    drain();
    send(BANK_OP_SETUP, 9'd31, 64'd0);
    send(BANK_OP_SETUP, 9'd32, 64'(gaps.size() + 9));
    repeat (gaps.size() + 8)
      send(BANK_OP_ARRIVE, 9'd32);
    drain();

    // Complete both lists
    send(BANK_OP_ARRIVE, 9'd30);
    send(BANK_OP_ARRIVE, 9'd32);
    drain();
  endtask

  // Pulse bist_start between falling edges
  task automatic start_bist();
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
  endtask

  task automatic test_bist(logic [BANK_MEMORIES-1:0] expected);
    longint started;
    int     grants_before;
    bit     timed;
    $display("test: BIST on an idle bank, fail flags %b expected", expected);
    drain();
    wait_cycles(5);
    grants_before = credits_granted;
    timed = bist_done;
    start_bist();
    started = cycle;
    wait_cycles(4);
    if (bist_done)
      fail("BIST done still high after start");
    while (!bist_done && cycle - started < 10000)
      @(posedge clk);
    $display("  BIST done after %0d cycles, fail %b", cycle - started, bist_fail);
    if (!bist_done)
      fail("BIST did not finish");
    if (bist_fail !== expected)
      fail($sformatf("BIST fail %b, expected %b", bist_fail, expected));

    // Time a run whose start lowered bist_done
    @(posedge clk);
    if (timed) begin
      $display("  bist_done low for %0d cycles", done_rise_cycle - done_fall_cycle);
      if (done_rise_cycle - done_fall_cycle != BIST_CYCLES)
        fail($sformatf("bist_done low for %0d cycles, expected %0d", done_rise_cycle - done_fall_cycle, BIST_CYCLES));
    end
    wait_cycles(20);
    if (credits_granted != grants_before)
      fail("request credits granted by a BIST run");
    model_reset();
  endtask

  // Pulse bist_start again in the clear pass of a run, which must still end with its flags
  task automatic test_start_in_clear(logic [BANK_MEMORIES-1:0] expected);
    int offset;
    offset = $urandom_range(CLEAR_ROWS - 8, 8);
    $display("test: second start %0d cycles into the clear pass of a run", offset);
    drain();
    wait_cycles(5);
    start_bist();
    while (bist_done)
      @(posedge clk);
    wait_cycles(BIST_CYCLES - CLEAR_ROWS + offset);
    if (bist_done || !idle)
      fail($sformatf("bist_done %b idle %b in the clear pass, expected 0 and 1", bist_done, idle));
    start_bist();
    while (!bist_done && cycle - done_fall_cycle < 10000)
      @(posedge clk);
    if (!bist_done)
      fail("BIST did not finish after a second start");
    wait_cycles(20);
    $display("  BIST done, fail %b", bist_fail);
    if (!bist_done || bist_fail !== expected)
      fail($sformatf("BIST done %b fail %b after a second start, expected 1 and %b", bist_done, bist_fail, expected));
    model_reset();
  endtask

  // Check that every table starts clear
  task automatic test_cleared(string after);
    $display("test: state after %s", after);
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
    $display("test: reset of 20 cycles in the middle of traffic");
    set_drain(70, 50, 100);
    random_traffic(400, 8, 3);
    wait_cycles(150);
    reset_bank(20);
    set_drain(100, 100);
    random_traffic(300, 8, 3);
    drain(50000);
  endtask

  // Reset for one edge while a walk sends wakes
  task automatic test_pulse_in_walk(int wake_percent, int wakes_before);
    longint walk_from;
    $display("test: one-cycle reset after %0d wakes of a walk, wakes taken at %0d%%", wakes_before, wake_percent);
    set_drain(100, 100);
    send(BANK_OP_SETUP, 9'd40, 64'd101);
    send(BANK_OP_SETUP, 9'd41, 64'd2);
    repeat (100)
      send(BANK_OP_ARRIVE, 9'd40);
    send(BANK_OP_ARRIVE, 9'd41);
    drain();

    // Complete both barriers
    set_drain(100, wake_percent);
    walk_from = wakes;
    send(BANK_OP_ARRIVE, 9'd40);
    send(BANK_OP_ARRIVE, 9'd41);
    for (int i = 0; i < 6; i++)
      send(BANK_OP_FETCH_ADD, 9'($urandom_range(511)), 64'($urandom_range(1000)));
    while (wakes < walk_from + wakes_before)
      @(posedge clk);
    if (expected_wakes.size() < 10 || in_flight.size() == 0)
      fail($sformatf("walk nearly over before the reset: %0d wakes and %0d responses left",
                     expected_wakes.size(), in_flight.size()));

    // Drop the rest of the walk
    reset_bank(1);
    set_drain(100, 100);
    test_cleared("a one-cycle reset in a walk");
  endtask

  task automatic test_pulse_in_traffic(int count);
    for (int round = 0; round < count; round++) begin
      $display("test: one-cycle reset in random traffic, round %0d", round + 1);
      set_drain(70, 50, 100);
      random_traffic(400, 8, 3, 12);
      wait_cycles($urandom_range(400, 50));
      reset_bank(1);
      set_drain(100, 100);
      random_traffic(300, 8, 3, 12);
      drain(50000);
    end
  endtask

  task automatic test_pulse_in_bist();
    $display("test: one-cycle reset in a BIST run");
    test_random(2);
    start_bist();
    wait_cycles($urandom_range(1200, 100));
    reset_bank(1);
    if (bist_done || bist_fail != '0)
      fail($sformatf("BIST done %b fail %b after a reset abandoned the run", bist_done, bist_fail));
    test_cleared("a one-cycle reset in BIST");
  endtask

  // Reset a BIST run in a March element that writes ones, then read back every word and barrier
  // Element 1 leaves ones below its row and element 3 above it, so a clear pass after the reset that
  // starts late or ends early leaves ones behind.
  task automatic test_reset_in_march(int element, int edges);
    int row;
    int elapsed;
    row = $urandom_range(96, 32);

    // Count one cycle a row for element 0 and two for each later element
    elapsed = CLEAR_ROWS + 2 * CLEAR_ROWS * (element - 1) + 2 * ((element == 1) ? row : CLEAR_ROWS - 1 - row);
    $display("test: %0d-edge reset at row %0d of March element %0d", edges, row, element);
    drain();
    wait_cycles(5);
    start_bist();
    wait_cycles(elapsed);
    reset_bank(edges);
    if (bist_done || bist_fail != '0)
      fail($sformatf("BIST done %b fail %b after a reset abandoned the run", bist_done, bist_fail));

    // Read every word and every barrier row
    for (int word = 0; word < 512; word++)
      send(BANK_OP_FETCH_ADD, 9'(word), 64'd0);
    for (int barrier = 0; barrier < 64; barrier++)
      send(BANK_OP_ARRIVE, 9'(barrier));

    // Arm and disarm every barrier, which a stale count refuses
    for (int barrier = 0; barrier < 64; barrier++)
      send(BANK_OP_SETUP, 9'(barrier), 64'd2);
    for (int barrier = 0; barrier < 64; barrier++)
      send(BANK_OP_SETUP, 9'(barrier), 64'd0);
    drain();
    $display("  512 words and 64 barriers read as cleared");
    test_cleared($sformatf("a reset in March element %0d", element));
  endtask

  // Expect the flag of the faulty memory
  function automatic logic [BANK_MEMORIES-1:0] fault_flags();
    int fault_bank;
    int fault_memory;
    logic [BANK_MEMORIES-1:0] flags;
    flags = '0;
    if ($value$plusargs("fault_bank=%d", fault_bank) && $value$plusargs("fault_memory=%d", fault_memory)
        && fault_bank == MODEL_BANK && fault_memory >= 0 && fault_memory < BANK_MEMORIES)
      flags[fault_memory] = 1'b1;
    return flags;
  endfunction

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test))
      test = "directed";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    void'($urandom(seed));

    // Clear bench state, since gate-level runs fill it at random
    passed = 1'b0;
    failed = 1'b0;
    cycle = 0;
    cycle_limit = 300000;
    bank_reset_n = 1'b0;
    request_credits = 0;
    credits_granted = 0;
    reset_cycle = 0;
    first_grant_cycle = -1;
    last_grant_cycle = -1;
    rsp_buffer = 0;
    wake_buffer = 0;
    responses = 0;
    wakes = 0;
    last_response_cycle = 0;
    shortest_latency = 1000;
    done_seen = 1'bx;
    done_fall_cycle = -1;
    done_rise_cycle = -1;
    next_handle = 32'h100;
    refusals = 0;
    foreach (status_seen[i])
      status_seen[i] = 0;
    model_reset();
    set_drain(100, 100);

    // Drive every input
    clk = 1'b0;
    rst_n = 1'b0;
    req_valid = 1'b0;
    req_data = '0;
    rsp_credit = 1'b0;
    wake_credit = 1'b0;
    bist_start = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    fork
      forever #(period_ns / 2.0) clk = !clk;
    join_none
    $display("test %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);

    $display("test: reset and credit grant");
    reset_bank(10);

    // Run the named test
    case (test)
      "directed": begin
        test_word_distances();
        test_arrival_distances();
        test_walk();
        test_setup_refusal();
        test_completion_during_walk();
        test_no_entry();
        test_throughput();
        test_map_gaps('{80, 83, 112});
        test_map_gaps('{81, 112});
      end
      "random": begin
        test_random(40);
        test_pressure(20);
      end
      "bist": begin
        test_random(5);
        test_bist('0);
        test_cleared("BIST");
        test_bist('0);
        test_random(5);
        test_reset_in_march(1, 10);
      end
      "bist_fault": begin
        if (fault_flags() == '0)
          fail($sformatf("bist_fault needs +fault_bank=%0d and +fault_memory from 0 to %0d", MODEL_BANK, BANK_MEMORIES - 1));
        test_bist(fault_flags());
        test_bist(fault_flags());
        test_start_in_clear(fault_flags());
      end
      "resets": begin
        test_reset_in_traffic();
        test_pulse_in_walk(100, 20);
        test_pulse_in_walk(100, 21);
        test_pulse_in_walk(100, 22);
        test_pulse_in_walk(40, 30);
        test_pulse_in_traffic(3);
        test_pulse_in_bist();
        test_random(5);
        test_reset_in_march(1, 1);
        test_reset_in_march(3, 20);
      end
      default: fail($sformatf("unknown test %s", test));
    endcase

    // A request driven after edge c is on the pins in cycle c + 1
    $display("%0d responses, %0d wakes checked, shortest latency %0d cycles from request pins to response pins",
             responses, wakes, shortest_latency - 1);
    $display("status OK %0d, bad opcode %0d, bad address %0d, no target %0d, no entry %0d, setups refused %0d",
             status_seen[0], status_seen[1], status_seen[2], status_seen[3], status_seen[4], refusals);
    passed = 1'b1;
    $finish;
  end

endmodule
