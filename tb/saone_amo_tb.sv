// Saone-AMO top-level testbench

module saone_amo_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import amo_pkg::*;
  import amo_ref_pkg::*;

  // Figures from the specification
  localparam realtime RESET_NS = 60.0;
  localparam int READY_AFTER_RESET = 200;
  localparam int LATENCY = 10;
  localparam int PASSTHROUGH_CYCLES = 2;
  localparam int BIST_LIMIT = 10000;
  localparam int BIST_READY_LOW = 1414;
  localparam int BIST_READY_AFTER_TAKEN = 1415;
  localparam int HELD_AFTER_WALK = 4;
  localparam int HELD_AFTER_OWN_WAKE = 5;

  // Let outputs follow an asynchronous reset assertion within three clock edges, since the reset
  // reaches the port flops through a synchronizer.
  localparam int RESET_SETTLE_EDGES = 3;
  localparam int APB_SETTLE_EDGES = 1;

  // Allow four pclk periods for a reset or an acknowledge to cross between the clock domains.
  localparam realtime CROSSING_NS = 40.0;

  // March C- makes ten operations on each of 128 rows, which takes 640 cycles even with a read and a
  // write in every cycle, so a done that comes sooner after a start belongs to an earlier run.
  localparam int BIST_MINIMUM = 640;

  localparam int APB_TIMEOUT = 4000;
  localparam realtime DRIVE_NS = 1.0;
  localparam realtime PCLK_NS = 10.0;
  localparam int HOT_WORD = 677;

  // Design ports
  logic                      clk;
  logic                      rst_n;
  logic                      req_valid;
  logic                      req_ready;
  logic [REQ_WIDTH-1:0]      req_data;
  logic                      rsp_valid;
  logic                      rsp_ready;
  logic [RSP_WIDTH-1:0]      rsp_data;
  logic                      wake_valid;
  logic                      wake_ready;
  logic [WAKE_WIDTH-1:0]     wake_data;
  logic [HIF_DATA_WIDTH-1:0] hif_s_data;
  logic [HIF_SIDE_WIDTH-1:0] hif_s_side;
  logic [HIF_DATA_WIDTH-1:0] hif_n_data;
  logic [HIF_SIDE_WIDTH-1:0] hif_n_side;
  logic                      pclk;
  logic                      presetn;
  logic                      apb_psel;
  logic                      apb_penable;
  logic                      apb_pwrite;
  logic [APB_ADDR_WIDTH-1:0] apb_paddr;
  logic [31:0]               apb_pwdata;
  logic [31:0]               apb_prdata;
  logic                      apb_pready;
  logic                      apb_pslverr;
  logic                      scan_en;
  logic [SCAN_CHAINS-1:0]    scan_in;
  logic [SCAN_CHAINS-1:0]    scan_out;

  saone_amo dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .wake_valid(wake_valid),
    .wake_ready(wake_ready),
    .wake_data(wake_data),
    .hif_s_data(hif_s_data),
    .hif_s_side(hif_s_side),
    .hif_n_data(hif_n_data),
    .hif_n_side(hif_n_side),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run control
  string        test;
  int           seed;
  real          period_ns;
  real          pclk_phase_ns;
  longint       cycle;
  longint       cycle_limit;
  bit           checking;
  amo_reference model;

  // Request driver
  request_t     request_queue [$];
  request_t     offered;
  bit           offering;
  int           gap_percent;
  int           withdraw_percent;
  int unsigned  next_handle;
  longint       accepted;
  logic [63:0]  shadow [WORDS];

  // Sustained stretch and latency
  logic [31:0]  stretch_first;
  logic [31:0]  stretch_last;
  longint       stretch_start;
  longint       stretch_end;
  int           lone_count;
  longint       lone_max;
  logic [31:0]  watched_handle;
  bit           watched_accepted;
  longint       watched_cycle;
  bit           ready_seen;
  longint       ready_fall_cycle;
  bit           ready_was_high;
  longint       ready_rise_cycle;
  longint       taken_cycle;
  longint       rise_taken_cycle;
  longint       ready_delay;
  longint       launch_cycle;

  // Response and wake monitors
  int           rsp_ready_percent;
  bit           rsp_stop;
  bit           rsp_held;
  logic [RSP_WIDTH-1:0] rsp_last;
  int           wake_ready_percent;
  bit           wake_stop;
  bit           wake_held;
  logic [WAKE_WIDTH-1:0] wake_last;
  longint       stall_edges;
  bit           order_on;
  int           rsp_order [$];
  int           wake_order [$];
  int           traced_barrier;
  int           traced_generations [$];

  // Completions held behind a walk
  typedef struct {
    logic [31:0] walk_end;
    bit          walk_of_one;
    int          bank;
  } held_t;

  held_t        held_completions [logic [31:0]];
  longint       walk_end_cycles [logic [31:0]];
  int           held_timed [BANKS][2];

  // Reset bookkeeping
  int           core_low_edges;
  int           release_edges;
  bit           awaiting_ready;
  int           apb_low_edges;
  int           apb_resets;
  realtime      core_fall_times [$];
  realtime      core_rise_times [$];

  // APB agent
  typedef struct {
    int            kind;
    bit            write;
    logic [11:0]   address;
    logic [31:0]   data;
    logic [31:0]   value;
    bit            error;
    bit            at_once;
    int            barrier;
    int            target;
    setup_expect_t expectation;
    bit            fresh;
  } apb_command_t;

  localparam int APB_RAW = 0;
  localparam int APB_CHECK = 1;
  localparam int APB_SETUP = 2;
  localparam int APB_BIST_START = 3;
  localparam int APB_BIST_WAIT = 4;

  apb_command_t apb_commands [$];
  int           apb_issued;
  int           apb_finished;
  longint       bist_took;
  longint       bist_done_cycle;
  bit           started;
  bit           apb_aborted;
  bit           apb_error;
  logic [31:0]  apb_read_data;
  realtime      apb_start_time;
  realtime      apb_end_time;
  longint       apb_start_cycle;
  longint       apb_end_cycle;
  int           apb_setup_edges;
  longint       bist_write_cycle;

  // Pass-through bus
  logic [HIF_DATA_WIDTH+HIF_SIDE_WIDTH-1:0] hif_history [5];
  int           hif_edges;
  int           passthrough_cycles;

  // Background traffic
  bit           background_on;
  int           background_kind;
  int           locked_barrier;
  int           armed [$];

  localparam int TRAFFIC_ATOMICS = 0;
  localparam int TRAFFIC_READS = 1;
  localparam int TRAFFIC_MIXED = 2;
  localparam int TRAFFIC_ERRORS = 3;

  // Stop the run
  function automatic void fail(string reason);
    bench_fail(reason);
  endfunction

  // Pick a delay that lands between core clock edges
  function automatic realtime clock_offset();
    return 0.002 * real'($urandom_range(1, 249));
  endfunction

  // Pick a delay after a pclk edge that lands on no clock edge
  function automatic realtime pclk_offset();
    return 0.1 + 0.002 * real'($urandom_range(4900));
  endfunction

  function automatic string response_name(bit error);
    return error ? "PSLVERR" : "OKAY";
  endfunction

  function automatic string direction_name(bit write);
    return write ? "write" : "read";
  endfunction

  function automatic void progress(string text);
    $display("[%0d] %s: %s", cycle, test, text);
  endfunction

  // Start the run
  initial begin : run
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    void'($urandom(seed));
    model = new();

    // Clear bench state, since gate-level runs fill it at random
    cycle = 0;
    cycle_limit = 200000;
    checking = 0;
    offering = 0;
    gap_percent = 0;
    withdraw_percent = 0;
    next_handle = $urandom;
    accepted = 0;
    stretch_first = '1;
    stretch_last = '1;
    stretch_start = -1;
    stretch_end = -1;
    lone_count = 0;
    lone_max = 0;
    watched_handle = '0;
    watched_accepted = 0;
    watched_cycle = -1;
    ready_seen = 0;
    ready_fall_cycle = -1;
    ready_was_high = 0;
    ready_rise_cycle = -1;
    taken_cycle = -1;
    rise_taken_cycle = -1;
    ready_delay = -1;
    launch_cycle = -1;
    rsp_ready_percent = 100;
    rsp_stop = 0;
    rsp_held = 0;
    rsp_last = '0;
    wake_ready_percent = 100;
    wake_stop = 0;
    wake_held = 0;
    wake_last = '0;
    stall_edges = 0;
    order_on = 0;
    traced_barrier = -1;
    foreach (held_timed[i, j])
      held_timed[i][j] = 0;
    core_low_edges = 0;
    release_edges = 0;
    awaiting_ready = 1;
    apb_low_edges = 0;
    apb_resets = 0;
    started = 0;
    apb_issued = 0;
    apb_finished = 0;
    bist_took = 0;
    bist_done_cycle = 0;
    apb_aborted = 0;
    apb_error = 0;
    apb_read_data = '0;
    apb_start_time = 0;
    apb_end_time = 0;
    apb_start_cycle = 0;
    apb_end_cycle = 0;
    apb_setup_edges = 0;
    bist_write_cycle = 0;
    hif_edges = 0;
    passthrough_cycles = -1;
    background_on = 0;
    background_kind = TRAFFIC_ATOMICS;
    locked_barrier = -1;
    foreach (shadow[i])
      shadow[i] = '0;
    foreach (hif_history[i])
      hif_history[i] = '0;

    // Drive every input
    clk = 0;
    pclk = 0;
    rst_n = 1;
    presetn = 1;
    req_valid = 0;
    req_data = '0;
    rsp_ready = 0;
    wake_ready = 0;
    hif_s_data = '0;
    hif_s_side = '0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 0;
    scan_in = '0;

    // Put pclk edges on odd picoseconds, clear of the core clock edges
    pclk_phase_ns = real'(1001 + 2 * $urandom_range(3999)) / 1000.0;
    fork
      forever #(period_ns * 0.5) clk = ~clk;
      begin
        #(pclk_phase_ns);
        forever #(PCLK_NS * 0.5) pclk = ~pclk;
      end
    join_none
    $display("%s: seed %0d, clk period %0.3f ns, pclk phase %0.3f ns", test, seed, period_ns, pclk_phase_ns);

    // Assert both resets 1 ps after time zero
    // The synchronizers reset on a falling edge of their asynchronous inputs, which a reset held low from time
    // zero does not give when the variables start at random values.
    #0.001;
    rst_n = 0;
    presetn = 0;
    core_fall_times.push_back($realtime);
    core_rise_times.push_back(-1.0);

    // Hold both resets for the minimum
    fork
      begin
        repeat (10) @(posedge clk);
        checking = 1;
      end
    join_none
    #(RESET_NS);
    rst_n = 1;
    presetn = 1;
    wait_engine_ready();
    started = 1;
  end

  initial begin : known_test
    wait (started);
    if (!(test inside {"workload", "forward", "random", "barriers", "backpressure", "resets", "reset_bist", "bist", "bist_fault", "setups"}))
      fail($sformatf("unknown test %s", test));
  end

  // Count core cycles
  always @(posedge clk)
    cycle <= cycle + 1;

  // Stop a run that hangs
  always @(posedge clk)
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: %s still running after %0d cycles", test, cycle_limit));

  // Resets

  // Forget the core state when rst_n falls
  always @(negedge rst_n) begin
    model.reset_all();
    foreach (shadow[i])
      shadow[i] = '0;
    core_fall_times.push_back($realtime);
    core_rise_times.push_back(-1.0);
  end

  // Close the reset interval when rst_n rises
  always @(posedge rst_n)
    foreach (core_rise_times[i])
      if (core_rise_times[i] < 0.0)
        core_rise_times[i] = $realtime;

  // Drop the APB transfer when presetn falls
  always @(negedge presetn) begin
    apb_resets++;
    apb_psel = 0;
    apb_penable = 0;
  end

  // Check the core ports in and after a core reset
  always @(posedge clk) begin
    if (!rst_n) begin
      if (checking && core_low_edges >= RESET_SETTLE_EDGES) begin
        if (req_ready)
          fail("req_ready high while rst_n is low");
        if (rsp_valid)
          fail("rsp_valid high while rst_n is low");
        if (wake_valid)
          fail("wake_valid high while rst_n is low");
      end
      core_low_edges <= core_low_edges + 1;
      release_edges <= 0;
      awaiting_ready <= 1;
    end else begin
      core_low_edges <= 0;
      if (awaiting_ready) begin
        if (req_ready) begin
          awaiting_ready <= 0;
        end else if (checking && release_edges + 1 > READY_AFTER_RESET) begin
          fail($sformatf("req_ready still low %0d cycles after rst_n rose", release_edges + 1));
        end
        release_edges <= release_edges + 1;
      end
    end
  end

  // Check the APB ready in an APB reset
  always @(posedge pclk) begin
    if (!presetn) begin
      if (checking && apb_low_edges >= APB_SETTLE_EDGES && apb_pready)
        fail("apb_pready high while presetn is low");
      apb_low_edges <= apb_low_edges + 1;
    end else begin
      apb_low_edges <= 0;
    end
  end

  // Pulse one or both resets for the minimum time
  task automatic pulse_reset(bit core, bit peripheral, realtime length = RESET_NS);
    if (core)
      rst_n = 0;
    if (peripheral)
      presetn = 0;
    #(length);
    if (core)
      rst_n = 1;
    if (peripheral)
      presetn = 1;
  endtask

  // Classify the core resets around a finished APB transfer
  function automatic void core_reset_window(output bit overlapped, output bit excused, output bit must_error);
    realtime start;
    realtime finish;
    realtime fall;
    realtime rise;
    start = apb_start_time;
    finish = apb_end_time;
    overlapped = 0;
    excused = 0;
    must_error = 0;
    foreach (core_fall_times[i]) begin
      fall = core_fall_times[i];
      rise = (core_rise_times[i] < 0.0) ? finish : core_rise_times[i];
      if (fall <= finish && rise >= start)
        overlapped = 1;
      if (rise < start && rise >= start - CROSSING_NS)
        excused = 1;
      if ((fall <= start - CROSSING_NS && rise >= start) || (fall >= start && fall <= finish - CROSSING_NS))
        must_error = 1;
    end
  endfunction

  // Wait for the engine after a core reset
  task automatic wait_engine_ready();
    while (!req_ready || !rst_n)
      @(posedge clk);
  endtask

  // Requests

  function automatic logic [31:0] bank_word(int bank, int word);
    return 32'({word[8:0], bank[1:0]});
  endfunction

  function automatic logic [63:0] random_64();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [63:0] random_operand();
    case ($urandom_range(3))
      0:       return 64'($urandom_range(15));
      1:       return 64'hffff_ffff_ffff_ffff - 64'($urandom_range(3));
      default: return random_64();
    endcase
  endfunction

  function automatic request_t new_request(logic [7:0] opcode, logic [31:0] address, logic [63:0] operand_a, logic [63:0] operand_b);
    request_t request;
    request.opcode = opcode;
    request.address = address;
    request.operand_a = operand_a;
    request.operand_b = operand_b;
    request.handle = next_handle;
    request.accept_cycle = 0;
    request.lone = 0;
    next_handle++;
    return request;
  endfunction

  // Follow word values in issue order to aim compare-swaps
  function automatic void follow(request_t request);
    if (request.address >= WORDS)
      return;
    case (request.opcode)
      OP_FETCH_ADD:    shadow[request.address] += request.operand_a;
      OP_SWAP:         shadow[request.address] = request.operand_a;
      OP_COMPARE_SWAP: if (shadow[request.address] == request.operand_a) shadow[request.address] = request.operand_b;
      default:         ;
    endcase
  endfunction

  function automatic logic [31:0] send(logic [7:0] opcode, logic [31:0] address, logic [63:0] operand_a = '0, logic [63:0] operand_b = '0);
    request_t request;
    request = new_request(opcode, address, operand_a, operand_b);
    follow(request);
    request_queue.push_back(request);
    return request.handle;
  endfunction

  function automatic void send_lone(logic [7:0] opcode, logic [31:0] address, logic [63:0] operand_a = '0, logic [63:0] operand_b = '0);
    request_t request;
    request = new_request(opcode, address, operand_a, operand_b);
    request.lone = 1;
    follow(request);
    request_queue.push_back(request);
  endfunction

  function automatic void arrive(int barrier);
    void'(send(OP_BARRIER_ARRIVE, 32'(barrier), random_64(), random_64()));
  endfunction

  function automatic void send_random_atomic(logic [31:0] address);
    case ($urandom_range(2))
      0:       void'(send(OP_FETCH_ADD, address, random_operand(), random_64()));
      1:       void'(send(OP_SWAP, address, random_64(), random_64()));
      default: void'(send(OP_COMPARE_SWAP, address, ($urandom_range(1) == 1) ? shadow[address] : random_operand(), random_64()));
    endcase
  endfunction

  function automatic logic [31:0] random_word();
    if ($urandom_range(99) < 30)
      return bank_word($urandom_range(3), $urandom_range(3));
    return 32'($urandom_range(WORDS - 1));
  endfunction

  function automatic logic [7:0] bad_opcode();
    logic [7:0] opcode;
    opcode = 8'($urandom_range(255));
    if (opcode >= OP_FETCH_ADD && opcode <= OP_BARRIER_ARRIVE)
      opcode = ($urandom_range(1) == 1) ? 8'h00 : opcode + 8'h04;
    return opcode;
  endfunction

  function automatic bit is_armed(int barrier);
    foreach (armed[i])
      if (armed[i] == barrier)
        return 1;
    return 0;
  endfunction

  // Pick a barrier for random traffic, away from a setup in progress
  function automatic int pick_barrier();
    int barrier;
    barrier = locked_barrier;
    while (barrier == locked_barrier) begin
      if (armed.size() > 0 && $urandom_range(99) < 80)
        barrier = armed[$urandom_range(armed.size() - 1)];
      else
        barrier = $urandom_range(BARRIERS - 1);
    end
    return barrier;
  endfunction

  // Send one request of the random mix, errors included
  function automatic void send_random_request();
    int choice;
    choice = $urandom_range(99);
    if (choice < 45)
      send_random_atomic(random_word());
    else if (choice < 72)
      arrive(pick_barrier());
    else if (choice < 80)
      void'(send(bad_opcode(), $urandom, random_64(), random_64()));
    else if (choice < 87)
      void'(send(8'($urandom_range(1, 3)), ($urandom_range(1) == 1) ? (32'(WORDS) + $urandom_range(4095)) : ($urandom | 32'h0000_0800), random_64(), random_64()));
    else if (choice < 93)
      void'(send(OP_BARRIER_ARRIVE, ($urandom_range(1) == 1) ? (32'(BARRIERS) + $urandom_range(1023)) : ($urandom | 32'h0000_0100)));
    else
      arrive(pick_barrier());
  endfunction

  function automatic void take_request(request_t request);
    request.accept_cycle = cycle;
    model.accept(request);
    accepted++;
    if (request.handle == stretch_first)
      stretch_start = cycle;
    if (request.handle == stretch_last)
      stretch_end = cycle;
    if (request.handle == watched_handle) begin
      watched_accepted = 1;
      watched_cycle = cycle;
    end
  endfunction

  // Offer queued requests, taking a request lost in a core reset out of the count
  always @(posedge clk) begin : request_driver
    int pick;
    if (offering && req_ready) begin
      if (rst_n)
        take_request(offered);
      offering = 0;
      req_valid <= 0;
    end else if (offering) begin
      stall_edges++;
      if (withdraw_percent > 0 && $urandom_range(99) < withdraw_percent) begin
        request_queue.push_front(offered);
        offering = 0;
        req_valid <= 0;
      end
    end
    if (!offering && request_queue.size() > 0 && $urandom_range(99) >= gap_percent) begin
      pick = 0;
      if (withdraw_percent > 0)
        pick = $urandom_range((request_queue.size() > 4) ? 3 : request_queue.size() - 1);
      offered = request_queue[pick];
      request_queue.delete(pick);
      offering = 1;
      req_valid <= 1;
      req_data <= pack_request(offered);
    end
  end

  // Note the last edge at which req_ready fell
  always @(posedge clk) begin : ready_monitor
    if (ready_seen && !req_ready)
      ready_fall_cycle = cycle;
    ready_seen = req_ready;
  end

  // Note the last edge at which req_ready rose, and the last response or wake taken before it
  always @(posedge clk) begin : ready_rise_monitor
    if (!ready_was_high && req_ready) begin
      ready_rise_cycle = cycle;
      rise_taken_cycle = taken_cycle;
    end
    ready_was_high = req_ready;
  end

  // Note the last edge at which a response or a wake was taken
  always @(posedge clk) begin : taken_monitor
    if (rst_n && ((rsp_valid && rsp_ready) || (wake_valid && wake_ready)))
      taken_cycle = cycle;
  end

  // Responses and wakes

  // Time a held completion from the last wake of the walk ahead of it
  function automatic void time_held(logic [31:0] handle);
    held_t  held;
    int     expected;
    longint wake_cycle;
    held = held_completions[handle];
    held_completions.delete(handle);
    expected = held.walk_of_one ? HELD_AFTER_OWN_WAKE : HELD_AFTER_WALK;
    wake_cycle = walk_end_cycles[held.walk_end];
    walk_end_cycles.delete(held.walk_end);

    // Count a wake taken at this same edge, since the wake monitor may run after the response monitor
    if (wake_cycle < 0 && wake_valid && wake_ready && wake_data[31:0] == held.walk_end)
      wake_cycle = cycle;

    if (wake_cycle < 0)
      fail($sformatf("held completion %h in bank %0d answered before the last wake (handle %h) of the walk ahead, expected %0d cycles after it",
                     handle, held.bank, held.walk_end, expected));
    else if (cycle - wake_cycle != expected)
      fail($sformatf("held completion %h in bank %0d answered %0d cycles after the last wake (handle %h) of the walk ahead, expected %0d",
                     handle, held.bank, cycle - wake_cycle, held.walk_end, expected));
    held_timed[held.bank][held.walk_of_one]++;
  endfunction

  // Take responses, check them against the model and time lone ones
  always @(posedge clk) begin : response_monitor
    request_t request;
    longint   latency;
    if (checking && rst_n) begin
      if (rsp_held && (!rsp_valid || rsp_data != rsp_last))
        fail("rsp_valid or rsp_data changed before the response was taken");
      if (rsp_valid && rsp_ready && model.respond(rsp_data, cycle, request)) begin
        latency = cycle - request.accept_cycle;
        if (request.lone) begin
          lone_count++;
          if (latency > lone_max)
            lone_max = latency;
          if (latency != LATENCY)
            fail($sformatf("lone request %h (opcode %h address %0d) took %0d cycles, expected %0d", request.handle, request.opcode, request.address, latency, LATENCY));
        end
        if (held_completions.exists(request.handle))
          time_held(request.handle);
        if (order_on)
          rsp_order.push_back(bank_of(request.address));
      end
    end
    rsp_held = rst_n && rsp_valid && !rsp_ready;
    rsp_last = rsp_data;
    rsp_ready <= !rsp_stop && ($urandom_range(99) < rsp_ready_percent);
  end

  // Take wakes and pair them with the wakes owed
  always @(posedge clk) begin : wake_monitor
    if (checking && rst_n) begin
      if (wake_held && (!wake_valid || wake_data != wake_last))
        fail("wake_valid or wake_data changed before the wake was taken");
      if (wake_valid && wake_ready && int'(wake_data[39:32]) == traced_barrier)
        traced_generations.push_back(int'(wake_data[47:40]));
      if (wake_valid && wake_ready && walk_end_cycles.exists(wake_data[31:0]))
        walk_end_cycles[wake_data[31:0]] = cycle;
      if (wake_valid && wake_ready && order_on)
        wake_order.push_back(int'(wake_data[33:32]));
      if (wake_valid && wake_ready)
        model.wake_taken(wake_data, cycle);
    end
    wake_held = rst_n && wake_valid && !wake_ready;
    wake_last = wake_data;
    wake_ready <= !wake_stop && ($urandom_range(99) < wake_ready_percent);
  end

  // Pass-through bus

  // Drive random words and find each one two edges later
  always @(posedge clk) begin : passthrough
    logic [HIF_DATA_WIDTH-1:0] data;
    int found;
    for (int i = 4; i > 0; i--)
      hif_history[i] = hif_history[i - 1];
    hif_history[0] = {hif_s_side, hif_s_data};
    if (hif_edges >= 4) begin
      found = -1;
      for (int i = 0; i < 5; i++)
        if (found < 0 && {hif_n_side, hif_n_data} == hif_history[i])
          found = i;
      if (found != PASSTHROUGH_CYCLES)
        fail($sformatf("north bus at cycle %0d matches the south bus %0d edges earlier, expected %0d", cycle, found, PASSTHROUGH_CYCLES));
      passthrough_cycles = found;
    end
    hif_edges++;
    for (int i = 0; i < HIF_DATA_WIDTH / 32; i++)
      data[i*32 +: 32] = $urandom;
    hif_s_data <= data;
    hif_s_side <= $urandom;
  end

  // APB agent

  // Run one transfer, driving one nanosecond after each pclk edge
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input bit at_once);
    int resets;
    int waited;
    if (!at_once) begin
      @(posedge pclk);
      #(DRIVE_NS);
    end
    resets = apb_resets;
    apb_aborted = 0;
    apb_error = 0;
    apb_read_data = '0;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;

    // Setup phase
    @(posedge pclk);
    apb_start_time = $realtime;
    apb_start_cycle = cycle;
    apb_setup_edges++;
    if (apb_resets != resets || !presetn) begin
      apb_aborted = 1;
    end else begin
      #(DRIVE_NS);
      apb_penable = 1;
    end

    // Access phase until apb_pready
    waited = 0;
    while (!apb_aborted) begin
      @(posedge pclk);
      if (apb_resets != resets) begin
        apb_aborted = 1;
      end else if (apb_pready) begin
        break;
      end else begin
        waited++;
        if (waited > APB_TIMEOUT) begin
          fail($sformatf("APB %s of 0x%03h not ended after %0d pclk cycles", direction_name(write), address, APB_TIMEOUT));
          break;
        end
      end
    end
    apb_end_time = $realtime;
    apb_end_cycle = cycle;
    if (!apb_aborted) begin
      apb_read_data = apb_prdata;
      apb_error = apb_pslverr;
    end
  endtask

  // End the transfer after its result has been used at the closing edge
  task automatic apb_release();
    #(DRIVE_NS);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // Write SETUP and let the model judge the answer
  task automatic agent_setup(apb_command_t command);
    longint start_cycle;
    bit     overlapped;
    bit     excused;
    bit     must_error;
    start_cycle = cycle;
    apb_transfer(1, REG_SETUP, {16'($urandom), 8'(command.target), 8'(command.barrier)}, command.at_once);
    core_reset_window(overlapped, excused, must_error);
    if (apb_aborted) begin
      if (!overlapped)
        model.setup_ended(command.barrier, command.target, SETUP_ABANDONED, command.expectation, 0, start_cycle);
      return;
    end
    if (must_error && !apb_error)
      fail($sformatf("setup of barrier %0d ended OKAY across a core reset", command.barrier));
    if (overlapped)
      return;
    model.setup_ended(command.barrier, command.target, apb_error ? SETUP_REFUSED : SETUP_DONE, command.expectation, excused, start_cycle);
  endtask

  // Start a BIST run and tell the model where it falls
  task automatic agent_bist_start(apb_command_t command);
    bit overlapped;
    bit excused;
    bit must_error;
    apb_transfer(1, REG_BIST_CONTROL, {31'($urandom), 1'b1}, command.at_once);
    if (apb_aborted)
      return;
    core_reset_window(overlapped, excused, must_error);
    if (must_error && !apb_error)
      fail("BIST start ended OKAY across a core reset");
    if (!overlapped && !excused && apb_error != command.error)
      fail($sformatf("BIST start ended %s, expected %s", response_name(apb_error), response_name(command.error)));
    if (!apb_error) begin
      bist_write_cycle = apb_end_cycle;
      if (!overlapped)
        model.bist_started();
      foreach (shadow[i])
        shadow[i] = '0;
    end
  endtask

  // Poll BIST_STATUS from the start write until done
  task automatic agent_bist_wait(apb_command_t command);
    logic [31:0] status;
    int          reads;
    reads = 0;
    forever begin
      apb_release();
      apb_transfer(0, REG_BIST_STATUS, $urandom, 1);
      if (apb_aborted)
        return;
      if (apb_error)
        fail("BIST_STATUS read ended with PSLVERR");
      status = apb_read_data;
      if (status[0])
        break;
      if (status != 32'h2)
        fail($sformatf("BIST_STATUS reads %h during a run, expected running", status));
      reads++;
      if (reads % 8 == 0) begin
        apb_release();
        apb_transfer(0, REG_BIST_FAIL, $urandom, 1);
        if (apb_error || apb_read_data != 0)
          fail($sformatf("BIST_FAIL reads %h during a run, expected zero", apb_read_data));
      end
      if (apb_end_cycle - bist_write_cycle > BIST_LIMIT)
        fail($sformatf("BIST not done %0d cycles after the start write", BIST_LIMIT));
    end
    bist_took = apb_end_cycle - bist_write_cycle;
    bist_done_cycle = apb_end_cycle;
    if (status[1] || status[31:3] != 0)
      fail($sformatf("BIST_STATUS reads %h at done", status));
    if (command.fresh && bist_took < BIST_MINIMUM)
      fail($sformatf("BIST done %0d cycles after the start write, too soon for a March C- run", bist_took));
  endtask

  // Carry out queued APB commands one at a time
  initial begin : apb_agent
    apb_command_t command;
    wait (started);
    forever begin
      wait (apb_issued > apb_finished);
      command = apb_commands.pop_front();
      case (command.kind)
        APB_SETUP:      agent_setup(command);
        APB_BIST_START: agent_bist_start(command);
        APB_BIST_WAIT:  agent_bist_wait(command);
        default: begin
          apb_transfer(command.write, command.address, command.data, command.at_once);
          if (command.kind == APB_CHECK && !apb_aborted && (apb_error != command.error || (!command.write && apb_read_data != command.value)))
            fail($sformatf("%s of 0x%03h gave %h %s, expected %h %s", direction_name(command.write), command.address,
                           apb_read_data, response_name(apb_error), command.value, response_name(command.error)));
        end
      endcase
      apb_release();
      apb_finished++;
    end
  end

  // Hand a command to the agent and wait for it
  task automatic apb_run(apb_command_t command);
    int ticket;
    apb_commands.push_back(command);
    apb_issued++;
    ticket = apb_issued;
    wait (apb_finished >= ticket);
  endtask

  function automatic apb_command_t apb_command(int kind, bit write, logic [11:0] address, logic [31:0] data, bit at_once);
    apb_command_t command;
    command.kind = kind;
    command.write = write;
    command.address = address;
    command.data = data;
    command.value = '0;
    command.error = 0;
    command.at_once = at_once;
    command.barrier = 0;
    command.target = 0;
    command.expectation = EXPECT_MODEL;
    command.fresh = 1;
    return command;
  endfunction

  task automatic apb_raw(bit write, logic [11:0] address, logic [31:0] data, bit at_once = 0);
    apb_run(apb_command(APB_RAW, write, address, data, at_once));
  endtask

  // Read a register and check its data and response
  task automatic expect_read(logic [11:0] address, logic [31:0] value, bit error, bit at_once = 0);
    apb_command_t command;
    command = apb_command(APB_CHECK, 0, address, $urandom, at_once);
    command.value = value;
    command.error = error;
    apb_run(command);
  endtask

  // Write a register and check its response
  task automatic expect_write(logic [11:0] address, logic [31:0] data, bit error, bit at_once = 0);
    apb_command_t command;
    command = apb_command(APB_CHECK, 1, address, data, at_once);
    command.error = error;
    apb_run(command);
  endtask

  task automatic setup_barrier(int barrier, int new_target, setup_expect_t expectation = EXPECT_MODEL, bit at_once = 0);
    apb_command_t command;
    command = apb_command(APB_SETUP, 1, REG_SETUP, '0, at_once);
    command.barrier = barrier;
    command.target = new_target;
    command.expectation = expectation;
    apb_run(command);
  endtask

  task automatic bist_start(bit expect_error = 0, bit at_once = 0);
    apb_command_t command;
    command = apb_command(APB_BIST_START, 1, REG_BIST_CONTROL, '0, at_once);
    command.error = expect_error;
    apb_run(command);
  endtask

  task automatic bist_wait_done(bit fresh = 1);
    apb_command_t command;
    command = apb_command(APB_BIST_WAIT, 0, REG_BIST_STATUS, '0, 1);
    command.fresh = fresh;
    apb_run(command);
  endtask

  // Check when req_ready rose after a run, counted from its fall or from the last word taken in the drain
  task automatic bist_check_ready_rise();
    longint low;
    longint after;
    while (!req_ready || ready_rise_cycle < ready_fall_cycle)
      @(posedge clk);
    low = ready_rise_cycle - ready_fall_cycle;
    after = ready_rise_cycle - rise_taken_cycle;
    if (rise_taken_cycle >= ready_fall_cycle) begin
      $display("%s: req_ready low for %0d cycles of the run, rose %0d cycles after the last word taken %0d cycles after it fell",
               test, low, after, rise_taken_cycle - ready_fall_cycle);
      if (after != BIST_READY_AFTER_TAKEN)
        fail($sformatf("req_ready rose %0d cycles after the last response or wake taken in the drain, expected %0d",
                       after, BIST_READY_AFTER_TAKEN));
    end else begin
      $display("%s: req_ready low for %0d cycles of the run", test, low);
      if (low != BIST_READY_LOW)
        fail($sformatf("req_ready low for %0d cycles of a run with no word taken after its fall, expected %0d",
                       low, BIST_READY_LOW));
    end
  endtask

  // Check the result of a finished run
  task automatic bist_check_result(logic [23:0] failures);
    expect_read(REG_BIST_STATUS, {29'd0, (failures == 0), 1'b0, 1'b1}, 0, 1);
    expect_read(REG_BIST_FAIL, {8'd0, failures}, 0, 1);
  endtask

  // Waiting

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Wait until every request is answered and every wake seen
  task automatic wait_quiet(int limit = 50000);
    int waited;
    waited = 0;
    while (request_queue.size() > 0 || offering || !model.quiet()) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("traffic did not drain in %0d cycles: %0d queued, %s", limit, request_queue.size(), model.open_text()));
    end
  endtask

  // Wait until every request is answered, wakes aside
  task automatic wait_answered(int limit = 50000);
    int waited;
    waited = 0;
    while (request_queue.size() > 0 || offering || model.outstanding.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("requests not answered in %0d cycles: %s", limit, model.open_text()));
    end
  endtask

  // Find an arrival at a barrier that is queued, offered or unanswered
  function automatic bit barrier_busy(int barrier);
    foreach (request_queue[i])
      if (request_queue[i].opcode == OP_BARRIER_ARRIVE && request_queue[i].address == 32'(barrier))
        return 1;
    if (offering && offered.opcode == OP_BARRIER_ARRIVE && offered.address == 32'(barrier))
      return 1;
    return model.arrival_in_flight(barrier);
  endfunction

  // Set up a barrier in the middle of traffic, keeping its arrivals off until the write ends
  task automatic setup_in_traffic(int barrier, int new_target);
    locked_barrier = barrier;
    while (barrier_busy(barrier))
      @(posedge clk);
    setup_barrier(barrier, new_target);
    locked_barrier = -1;
  endtask

  // Feed random traffic while background_on is set
  task automatic background();
    while (background_on) begin
      if (request_queue.size() < 3) begin
        case (background_kind)
          TRAFFIC_ATOMICS: send_random_atomic(random_word());
          TRAFFIC_READS:   void'(send(OP_FETCH_ADD, 32'($urandom_range(WORDS - 1)), '0, random_64()));
          TRAFFIC_MIXED:   if ($urandom_range(99) < 70) send_random_atomic(random_word()); else arrive(pick_barrier());
          default:         send_random_request();
        endcase
      end
      @(posedge clk);
    end
  endtask

  task automatic start_background(int kind);
    background_kind = kind;
    background_on = 1;
    fork
      background();
    join_none
  endtask

  task automatic stop_background();
    background_on = 0;
    @(posedge clk);
  endtask

  // Finish the run after a clean drain
  task automatic finish_run();
    wait_quiet();
    wait_cycles(60);
    if (!model.quiet())
      fail($sformatf("traffic after the drain: %s", model.open_text()));
    if (passthrough_cycles != PASSTHROUGH_CYCLES)
      fail("pass-through bus never checked");
    $display("%s: %0d requests, %0d responses, %0d wakes, %0d completions, %0d setups done, %0d refused",
             test, accepted, model.responses, model.wakes, model.completions, model.setups_done, model.setups_refused);
    $display("%s: status counts OK %0d, BAD_OPCODE %0d, BAD_ADDRESS %0d, NO_TARGET %0d, NO_ENTRY %0d", test,
             model.status_count[0], model.status_count[1], model.status_count[2], model.status_count[3], model.status_count[4]);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // Workload

  // Send one request alone and wait for it
  task automatic lone(logic [7:0] opcode, logic [31:0] address, logic [63:0] operand_a, logic [63:0] operand_b);
    wait_quiet();
    wait_cycles(4);
    send_lone(opcode, address, operand_a, operand_b);
    wait_quiet();
  endtask

  task automatic run_workload();
    longint window;
    longint size;
    real    rate;
    progress("sustained atomics at one request per cycle");
    stretch_first = next_handle;

    // Fill the stretch: mixed, one word, one bank, few words
    repeat (1000) send_random_atomic(random_word());
    repeat (800) void'(send(OP_FETCH_ADD, HOT_WORD, random_operand(), random_64()));
    repeat (1000) begin
      if ($urandom_range(3) == 0)
        send_random_atomic(bank_word(2, $urandom_range(3)));
      else
        send_random_atomic(bank_word(2, $urandom_range(511)));
    end
    repeat (600) send_random_atomic(bank_word(1, $urandom_range(2)));
    repeat (600) begin
      if ($urandom_range(1) == 0)
        send_random_atomic(bank_word($urandom_range(3), $urandom_range(1)));
      else
        send_random_atomic(32'($urandom_range(WORDS - 1)));
    end
    stretch_last = next_handle - 1;
    wait_quiet();

    // Report the rate over the stretch
    size = longint'(stretch_last - stretch_first) + 1;
    window = stretch_end - stretch_start + 1;
    rate = real'(size) / real'(window);
    $display("FIGURE atomics_per_cycle %0.3f", rate);
    if (window != size)
      fail($sformatf("sustained stretch of %0d requests took %0d cycles", size, window));

    progress("latency of lone requests");
    setup_barrier(9, 2, EXPECT_ACCEPT);
    for (int bank = 0; bank < 4; bank++) begin
      lone(OP_FETCH_ADD, bank_word(bank, 40), random_operand(), random_64());
      lone(OP_SWAP, bank_word(bank, 41), random_64(), random_64());
      lone(OP_COMPARE_SWAP, bank_word(bank, 41), shadow[bank_word(bank, 41)], random_64());
      lone(OP_COMPARE_SWAP, bank_word(bank, 42), random_64(), random_64());
      lone(bad_opcode(), bank_word(bank, $urandom_range(511)), random_64(), random_64());
      lone(OP_FETCH_ADD, 32'(WORDS + bank), random_64(), random_64());
      lone(OP_BARRIER_ARRIVE, 32'(BARRIERS + bank), '0, '0);
      lone(OP_BARRIER_ARRIVE, 32'(16 + bank), '0, '0);
    end
    lone(OP_BARRIER_ARRIVE, 9, '0, '0);
    lone(OP_BARRIER_ARRIVE, 9, '0, '0);
    $display("%s: %0d lone requests", test, lone_count);
    $display("FIGURE atomic_latency_cycles %0d", lone_max);
    $display("FIGURE passthrough_latency_cycles %0d", passthrough_cycles);
  endtask

  initial begin : test_workload
    wait (started);
    if (test == "workload") begin
      run_workload();
      finish_run();
    end
  end

  // Forwarding

  // Send one atomic of a given kind to a word
  function automatic void send_kind(int kind, logic [31:0] address);
    case (kind)
      0:       void'(send(OP_FETCH_ADD, address, 64'd1, random_64()));
      1:       void'(send(OP_SWAP, address, random_operand(), random_64()));
      2:       void'(send(OP_COMPARE_SWAP, address, shadow[address], random_64()));
      default: void'(send(OP_COMPARE_SWAP, address, shadow[address] + 64'd1, random_64()));
    endcase
  endfunction

  // Send an error or a refused arrival on a word's index, then atomics on the word a given distance later
  task automatic error_before_atomic(int bank, int distance);
    logic [31:0] address;
    address = bank_word(bank, 30 + distance);
    for (int kind = 0; kind < 4; kind++) begin
      void'(send(OP_SWAP, address, 64'd5, '0));
      case (kind)
        0:       void'(send(bad_opcode(), address, random_64(), random_64()));
        1:       void'(send(OP_FETCH_ADD, address + 32'(WORDS), random_64(), '0));
        2:       void'(send(OP_BARRIER_ARRIVE, address + 32'(BARRIERS), '0, '0));
        default: void'(send(OP_BARRIER_ARRIVE, address, '0, '0));
      endcase
      for (int filler = 1; filler < distance; filler++)
        void'(send(OP_FETCH_ADD, bank_word(bank, 200 + filler), 64'd1, '0));
      void'(send(OP_FETCH_ADD, address, 64'd1, '0));
      void'(send(OP_COMPARE_SWAP, address, 64'd6, random_64()));
    end
  endtask

  // Write a setup of a barrier of target 1 and queue one arrival at it a given number of core edges later
  task automatic setup_with_arrival(int barrier, int delay, output bit after);
    int done;
    traced_barrier = barrier;
    traced_generations.delete();
    done = model.setups_done;
    fork
      setup_barrier(barrier, 1);
      begin
        @(posedge pclk);
        repeat (delay) @(posedge clk);
        #(period_ns * 0.25);
        arrive(barrier);
      end
    join
    arrive(barrier);
    wait_quiet();
    traced_barrier = -1;

    // Check that an accepted setup restarted the generation once, around the first arrival
    if (traced_generations.size() != 2)
      fail($sformatf("barrier %0d gave %0d wakes for two arrivals", barrier, traced_generations.size()));
    after = traced_generations[0] == 0;
    if (model.setups_done == done && traced_generations[1] != (traced_generations[0] + 1) % 256)
      fail($sformatf("barrier %0d woke generations %0d and %0d around a refused setup", barrier, traced_generations[0], traced_generations[1]));
    if (model.setups_done != done && traced_generations[1] != (after ? 1 : 0))
      fail($sformatf("barrier %0d woke generations %0d and %0d around an accepted setup", barrier, traced_generations[0], traced_generations[1]));
  endtask

  // Move one arrival across the setup of its own barrier until it has fallen behind by four places
  task automatic setup_around_arrival(int barrier);
    bit after;
    int behind;
    setup_barrier(barrier, 1, EXPECT_ACCEPT);
    repeat (5) arrive(barrier);
    wait_quiet();
    model.free_generation[barrier] = 1;
    behind = 0;
    for (int delay = 0; delay < 80 && behind < 4; delay++) begin
      setup_with_arrival(barrier, delay, after);
      if (after)
        behind++;
    end
    $display("%s: barrier %0d arrival fell behind its setup for %0d delays", test, barrier, behind);
    if (behind == 0)
      fail($sformatf("no arrival at barrier %0d fell behind its setup", barrier));
    setup_barrier(barrier, 0, EXPECT_ACCEPT);
  endtask

  // Send two requests to one word or barrier with a given number of idle cycles between them
  task automatic pair_with_bubbles(logic [7:0] opcode, logic [31:0] address, logic [63:0] operand, int gap);
    @(posedge clk);
    #(period_ns * 0.25);
    void'(send(opcode, address, operand, '0));
    repeat (gap + 1) @(posedge clk);
    #(period_ns * 0.25);
    void'(send((opcode == OP_BARRIER_ARRIVE) ? OP_BARRIER_ARRIVE : OP_FETCH_ADD, address, 64'd1, '0));
    wait_quiet();
  endtask

  task automatic run_forward();
    logic [31:0] address;
    progress("atomic pairs on one word at distance 1 to 4");
    for (int spread = 0; spread < 2; spread++) begin
      for (int distance = 1; distance <= 4; distance++) begin
        for (int first = 0; first < 4; first++) begin
          for (int second = 0; second < 4; second++) begin
            address = bank_word(3, 17 + (first + second + distance) % 5);
            void'(send(OP_SWAP, address, 64'd5, random_64()));
            send_kind(first, address);
            for (int filler = 1; filler < distance; filler++) begin
              if (spread == 0)
                void'(send(OP_FETCH_ADD, bank_word(3, 200 + filler), 64'd1, '0));
              else
                void'(send(OP_FETCH_ADD, bank_word(filler - 1, 300 + filler), 64'd1, '0));
            end
            send_kind(second, address);
          end
        end
      end
    end
    for (int word = 17; word < 22; word++)
      void'(send(OP_FETCH_ADD, bank_word(3, word), '0, '0));
    wait_quiet();

    progress("dense hazards on few words");
    repeat (800) send_random_atomic(bank_word(0, $urandom_range(2)));
    repeat (400) send_random_atomic(bank_word($urandom_range(3), $urandom_range(1)));
    wait_quiet();

    progress("arrivals at one barrier at distance 1 to 4");
    setup_barrier(6, 5, EXPECT_ACCEPT);
    setup_barrier(10, 1, EXPECT_ACCEPT);
    setup_barrier(14, 2, EXPECT_ACCEPT);
    for (int distance = 1; distance <= 4; distance++) begin
      for (int n = 0; n < 10; n++) begin
        arrive(6);
        for (int filler = 1; filler < distance; filler++) begin
          case ((n + filler) % 3)
            0:       void'(send(OP_FETCH_ADD, bank_word(2, 50 + filler), 64'd1, '0));
            1:       arrive(10);
            default: arrive(14);
          endcase
        end
      end
    end
    wait_quiet();

    progress("pairs on one word and one barrier with idle cycles between");
    setup_barrier(0, 3, EXPECT_ACCEPT);
    for (int gap = 0; gap < 4; gap++) begin
      void'(send(OP_SWAP, 8, 64'd5, '0));
      wait_quiet();
      wait_cycles(4);
      pair_with_bubbles(OP_FETCH_ADD, 8, 64'd1, gap);
      pair_with_bubbles(OP_SWAP, 8, 64'd9, gap);
      pair_with_bubbles(OP_BARRIER_ARRIVE, 0, '0, gap);
      arrive(0);
      wait_quiet();
    end
    setup_barrier(0, 0, EXPECT_ACCEPT);

    progress("errors ahead of atomics on the same index at distance 1 to 4");
    for (int bank = 0; bank < 4; bank++)
      for (int distance = 1; distance <= 4; distance++)
        error_before_atomic(bank, distance);
    wait_quiet();

    // Let each setup land at its own place in a stream of fetch-adds to the word of the same index
    progress("setups in a stream of atomics on the same index");
    for (int bank = 0; bank < 4; bank++) begin
      repeat (500) void'(send(OP_FETCH_ADD, bank_word(bank, 37), 64'd1, '0));
      for (int n = 0; n < 6; n++)
        setup_barrier(148 + bank, n % 3, EXPECT_ACCEPT);
      setup_barrier(148 + bank, 0, EXPECT_ACCEPT);
      wait_quiet();
    end

    progress("arrivals right behind a setup of their own barrier");
    for (int bank = 0; bank < 4; bank++)
      setup_around_arrival(152 + bank);

    progress("completions back to back in one bank");
    repeat (12) arrive(10);
    repeat (12) arrive(14);
    for (int n = 0; n < 12; n++) begin
      arrive(10);
      arrive(14);
      arrive(6);
    end
    wait_quiet();
    for (int n = model.count[6]; n > 0 && n < 5; n++)
      arrive(6);
    if (model.count[14] != 0)
      arrive(14);
    wait_quiet();
  endtask

  initial begin : test_forward
    wait (started);
    if (test == "forward") begin
      run_forward();
      finish_run();
    end
  end

  // Random mix with errors

  // Fill a barrier's next generation while its walk is stalled
  task automatic no_entry_case();
    int no_entries;
    setup_barrier(100, 100, EXPECT_ACCEPT);
    repeat (99) arrive(100);
    wait_quiet();
    wake_stop = 1;
    arrive(100);
    wait_answered();
    wait_cycles(100);
    no_entries = model.status_count[4];
    repeat (90) arrive(100);
    wait_answered();
    no_entries = model.status_count[4] - no_entries;
    $display("%s: %0d of 90 arrivals answered NO_ENTRY", test, no_entries);
    if (no_entries == 0)
      fail("no arrival was answered NO_ENTRY while a stalled walk held 99 entries");
    wake_stop = 0;
    wait_quiet();
    for (int n = model.count[100]; n > 0 && n < 100; n++)
      arrive(100);
    wait_quiet();
    setup_barrier(100, 0, EXPECT_ACCEPT);
  endtask

  task automatic run_random();
    int     target;
    int     barrier;
    int     setups;
    longint goal;
    progress("NO_ENTRY while a walk holds the waiter list");
    no_entry_case();

    progress("setups for the random mix");
    for (int bank = 0; bank < 4; bank++) begin
      for (int n = 0; n < 5; n++) begin
        barrier = 4 * $urandom_range(63) + bank;
        setup_barrier(barrier, $urandom_range(12));
        if (model.target[barrier] != 0 && !is_armed(barrier))
          armed.push_back(barrier);
      end
    end

    progress("random mix with errors, backpressure and setups");
    gap_percent = 15;
    withdraw_percent = 10;
    rsp_ready_percent = 75;
    wake_ready_percent = 75;
    start_background(TRAFFIC_ERRORS);
    setups = 0;
    goal = accepted + 3000;
    while (accepted < goal) begin
      wait_cycles($urandom_range(50, 200));
      barrier = ($urandom_range(3) == 0) ? $urandom_range(BARRIERS - 1) : armed[$urandom_range(armed.size() - 1)];
      case ($urandom_range(5))
        0:       target = 200;
        1:       target = 0;
        default: target = $urandom_range(1, 14);
      endcase
      setup_in_traffic(barrier, target);
      if (model.target[barrier] != 0 && !is_armed(barrier))
        armed.push_back(barrier);
      setups++;
    end
    stop_background();
    wait_quiet();
    gap_percent = 0;
    withdraw_percent = 0;
    rsp_ready_percent = 100;
    wake_ready_percent = 100;
    $display("%s: %0d setups during traffic", test, setups);

    // Check that every status came up
    for (int status = 0; status <= 4; status++)
      if (model.status_count[status] == 0)
        fail($sformatf("no response with status %s in the random mix", status_name(8'(status))));
  endtask

  initial begin : test_random
    wait (started);
    if (test == "random") begin
      run_random();
      finish_run();
    end
  end

  // Barriers

  // Fill one bank to its reservation limit around refused setups
  task automatic reservations_in_bank(int bank);
    int first;
    int second;
    int third;
    first = 32 + bank;
    second = 36 + bank;
    third = 40 + bank;

    // Check that refused setups reserve nothing
    setup_barrier(first, 66, EXPECT_ACCEPT);
    setup_barrier(second, 66, EXPECT_REFUSE);
    setup_barrier(second, 100, EXPECT_REFUSE);
    setup_barrier(second, 64, EXPECT_ACCEPT);
    setup_barrier(third, 2, EXPECT_REFUSE);
    setup_barrier(third, 1, EXPECT_ACCEPT);

    // Check that the next bank keeps its own total
    setup_barrier(44 + (bank + 1) % 4, 66, EXPECT_ACCEPT);
    setup_barrier(44 + (bank + 1) % 4, 0, EXPECT_ACCEPT);

    // Fill all 128 entries, then complete both barriers
    for (int n = 0; n < 65; n++) begin
      arrive(first);
      if (n < 63)
        arrive(second);
    end
    arrive(third);
    wait_quiet();
    arrive(first);
    arrive(second);
    wait_quiet();

    // Refuse setups on an active barrier, then set it up again after it completes
    repeat (3) arrive(first);
    wait_quiet();
    setup_barrier(first, 10, EXPECT_REFUSE);
    setup_barrier(first, 0, EXPECT_REFUSE);
    setup_barrier(third, 2, EXPECT_REFUSE);
    repeat (63) arrive(first);
    wait_quiet();
    setup_barrier(first, 66, EXPECT_ACCEPT);
    setup_barrier(third, 2, EXPECT_REFUSE);

    // Fill all 128 entries again, which a leaked entry would prevent
    for (int n = 0; n < 65; n++) begin
      arrive(first);
      if (n < 63)
        arrive(second);
    end
    wait_quiet();
    arrive(first);
    arrive(second);
    wait_quiet();

    // Move the reservation from one barrier to another
    setup_barrier(first, 0, EXPECT_ACCEPT);
    setup_barrier(third, 66, EXPECT_ACCEPT);
    setup_barrier(first, 2, EXPECT_REFUSE);
    setup_barrier(second, 0, EXPECT_ACCEPT);
    setup_barrier(third, 0, EXPECT_ACCEPT);
    setup_barrier(first, 129, EXPECT_ACCEPT);
    setup_barrier(first, 0, EXPECT_ACCEPT);
  endtask

  // Complete a second barrier while a stalled walk holds the bank, with requests of every kind behind it
  task automatic completion_behind_walk(int bank, int distance);
    int          walked;
    int          single;
    logic [31:0] address;
    walked = 48 + bank;
    single = 52 + bank;
    address = bank_word(bank, 60 + distance);
    for (int n = model.count[walked]; n < 39; n++)
      arrive(walked);
    wait_quiet();

    wake_stop = 1;
    rsp_ready_percent = (distance >= 2) ? 60 : 100;
    arrive(walked);
    for (int filler = 0; filler < distance; filler++)
      void'(send(OP_FETCH_ADD, address, 64'd3, '0));

    // Complete the barrier being walked when distance is 4, else another one
    if (distance == 4)
      repeat (40) arrive(walked);
    else
      arrive(single);
    void'(send(OP_FETCH_ADD, address, 64'd1, '0));
    arrive(walked);
    void'(send(OP_COMPARE_SWAP, address, shadow[address], random_64()));
    void'(send(bad_opcode(), bank_word(bank, 3), random_64(), '0));
    arrive(single);
    void'(send(OP_SWAP, address, random_64(), '0));
    repeat (12) void'(send(OP_FETCH_ADD, address, 64'd1, '0));

    // Hold a setup of a third barrier behind the waiting completion on odd distances
    fork
      if (distance % 2 == 1)
        setup_barrier(56 + bank, 20 + distance, EXPECT_ACCEPT);
      begin
        wait_cycles(150);
        wake_ready_percent = 50;
        wake_stop = 0;
      end
    join
    repeat (3) arrive(56 + bank);
    wait_quiet();
    wake_ready_percent = 100;
    rsp_ready_percent = 100;

    // Check that the held setup reserved its entries exactly once
    if (distance % 2 == 1) begin
      setup_barrier(44 + bank, WAITERS + 1 - model.reserved[bank], EXPECT_ACCEPT);
      setup_barrier(40 + bank, 2, EXPECT_REFUSE);
      setup_barrier(44 + bank, 0, EXPECT_ACCEPT);
      for (int n = model.count[56 + bank]; n > 0 && n < model.target[56 + bank]; n++)
        arrive(56 + bank);
      wait_quiet();
      setup_barrier(56 + bank, 0, EXPECT_ACCEPT);
    end
  endtask

  // Free the entry of a lone waiter stored after many others, then fill every entry of the bank
  task automatic entry_after_many(int bank, int many);
    int crowded;
    int single;
    int rest;
    crowded = 72 + bank;
    single = 76 + bank;
    rest = 80 + bank;
    setup_barrier(crowded, many + 1, EXPECT_ACCEPT);
    setup_barrier(single, 2, EXPECT_ACCEPT);
    setup_barrier(rest, 128 - many, EXPECT_ACCEPT);
    repeat (many) arrive(crowded);
    wait_quiet();
    arrive(single);
    wait_quiet();
    arrive(single);
    wait_quiet();

    // Check that the walk gave its one entry back
    arrive(single);
    repeat (127 - many) arrive(rest);
    wait_quiet();
    arrive(crowded);
    arrive(single);
    arrive(rest);
    wait_quiet();
    setup_barrier(crowded, 0, EXPECT_ACCEPT);
    setup_barrier(single, 0, EXPECT_ACCEPT);
    setup_barrier(rest, 0, EXPECT_ACCEPT);
  endtask

  // Stall a bank behind completions of one waiter each, with fetch-adds around a completion that must wait
  task automatic completions_of_one(int bank);
    int          single;
    int          third;
    logic [31:0] address;
    single = 64 + bank;
    third = 68 + bank;
    address = bank_word(bank, 2);
    setup_barrier(single, 1, EXPECT_ACCEPT);
    setup_barrier(third, 3, EXPECT_ACCEPT);
    void'(send(OP_SWAP, address, 64'd5, '0));
    wait_quiet();

    // Replay back-to-back completions many times, which must not cost response credits
    repeat (40) begin
      arrive(single);
      arrive(single);
      void'(send(OP_FETCH_ADD, address, 64'd1, '0));
      void'(send(OP_FETCH_ADD, address, 64'd1, '0));
    end
    wait_quiet();

    // Raise wake_ready at each of the 12 cycles after the last fetch-add is taken
    for (int delay = 0; delay < 12; delay++) begin
      repeat (2) arrive(third);
      wait_quiet();
      wake_stop = 1;
      repeat (12) arrive(single);
      void'(send(OP_FETCH_ADD, address, 64'd1, '0));
      arrive(third);
      watched_accepted = 0;
      watched_handle = send(OP_FETCH_ADD, address, 64'd1, '0);
      wait (watched_accepted);
      wait_cycles(delay);
      wake_stop = 0;
      wait_quiet();
    end
    setup_barrier(single, 0, EXPECT_ACCEPT);
    setup_barrier(third, 0, EXPECT_ACCEPT);
  endtask

  // Queue a completion right behind another and time it from the last wake of the walk ahead
  function automatic logic [31:0] complete_behind(int barrier, logic [31:0] walk_end, bit walk_of_one);
    held_t       held;
    logic [31:0] handle;
    handle = send(OP_BARRIER_ARRIVE, 32'(barrier), random_64(), random_64());
    held.walk_end = walk_end;
    held.walk_of_one = walk_of_one;
    held.bank = bank_of(32'(barrier));
    held_completions[handle] = held;
    walk_end_cycles[walk_end] = -1;
    return handle;
  endfunction

  // Chain completions in one bank, each held behind the walk of the one before
  task automatic held_completion_timing(int bank);
    int          single;
    int          first;
    int          second;
    logic [31:0] handle;
    logic [31:0] first_end;
    logic [31:0] second_end;
    single = 84 + bank;
    first = 88 + bank;
    second = 92 + bank;
    setup_barrier(single, 1, EXPECT_ACCEPT);

    // Complete a target-1 barrier seven times back to back
    handle = send(OP_BARRIER_ARRIVE, 32'(single));
    repeat (6)
      handle = complete_behind(single, handle, 1);
    wait_quiet();

    // Alternate walks of one wake with walks of stored waiters, whose oldest waiter is woken last
    for (int waiters = 1; waiters <= 7; waiters += 2) begin
      setup_barrier(first, waiters + 1, EXPECT_ACCEPT);
      setup_barrier(second, waiters + 2, EXPECT_ACCEPT);
      first_end = send(OP_BARRIER_ARRIVE, 32'(first));
      repeat (waiters - 1) arrive(first);
      second_end = send(OP_BARRIER_ARRIVE, 32'(second));
      repeat (waiters) arrive(second);
      wait_quiet();

      handle = send(OP_BARRIER_ARRIVE, 32'(single));
      void'(complete_behind(first, handle, 1));
      void'(complete_behind(second, first_end, 0));
      handle = complete_behind(single, second_end, 0);
      void'(complete_behind(single, handle, 1));
      wait_quiet();
    end

    $display("%s: bank %0d timed %0d completions held behind walks of one wake and %0d behind walks of stored waiters",
             test, bank, held_timed[bank][1], held_timed[bank][0]);
    if (held_timed[bank][1] == 0 || held_timed[bank][0] == 0)
      fail($sformatf("bank %0d timed no completion behind one kind of walk", bank));
    setup_barrier(single, 0, EXPECT_ACCEPT);
    setup_barrier(first, 0, EXPECT_ACCEPT);
    setup_barrier(second, 0, EXPECT_ACCEPT);
  endtask

  // Walk a short list at the bottom of the map while a long one stays stored above it, then fill every entry
  task automatic lists_around_walk(int bank, int boundary);
    int low;
    int high;
    int rest;
    int high_waiters;
    low = 96 + bank;
    high = 100 + bank;
    rest = 104 + bank;
    high_waiters = 8 * boundary - 4;

    // Take entries from the bottom of the map again
    // A store and a completion leave the pre-picked entry at 0 or 1, whatever the earlier walks returned.
    setup_barrier(low, 2, EXPECT_ACCEPT);
    repeat (2) arrive(low);
    wait_quiet();

    // Store the short list in group 0 and the long one up to the middle of the boundary group
    setup_barrier(low, 9, EXPECT_ACCEPT);
    setup_barrier(high, high_waiters + 1, EXPECT_ACCEPT);
    setup_barrier(rest, WAITERS - 7 - high_waiters, EXPECT_ACCEPT);
    repeat (8) arrive(low);
    repeat (high_waiters) arrive(high);
    wait_quiet();

    // Complete the short list, then fill all 128 entries, during its walk on odd boundaries
    arrive(low);
    if (boundary % 2 == 0)
      wait_quiet();
    for (int n = 0; n < 8 || n < WAITERS - 8 - high_waiters; n++) begin
      if (n < WAITERS - 8 - high_waiters)
        arrive(rest);
      if (n < 8)
        arrive(low);
    end
    wait_quiet();

    // Complete all three, the long list first
    arrive(high);
    arrive(low);
    arrive(rest);
    wait_quiet();
    setup_barrier(low, 0, EXPECT_ACCEPT);
    setup_barrier(high, 0, EXPECT_ACCEPT);
    setup_barrier(rest, 0, EXPECT_ACCEPT);
  endtask

  // Stall the walk of a full list and arrive at its barrier until the bank runs out of entries
  task automatic no_entry_in_bank(int bank);
    int low;
    int high;
    int no_entries;
    low = 96 + bank;
    high = 100 + bank;
    setup_barrier(low, 9, EXPECT_ACCEPT);
    setup_barrier(high, 121, EXPECT_ACCEPT);

    // Fill all 128 entries with two interleaved lists
    for (int n = 0; n < 120; n++) begin
      arrive(high);
      if (n % 15 == 0)
        arrive(low);
    end
    wait_quiet();

    // Complete the long list with wake_ready low, then arrive at it again
    wake_stop = 1;
    arrive(high);
    wait_answered();
    wait_cycles(50);
    no_entries = model.status_count[4];
    repeat (30) arrive(high);
    wait_answered();
    no_entries = model.status_count[4] - no_entries;
    progress($sformatf("bank %0d answered %0d of 30 arrivals NO_ENTRY behind a stalled walk of 120 waiters", bank, no_entries));
    if (no_entries == 0)
      fail($sformatf("bank %0d answered no arrival NO_ENTRY while a stalled walk held 120 entries and 8 were stored", bank));
    wake_stop = 0;
    wait_quiet();

    // Complete both lists and disarm
    for (int n = model.count[high]; n > 0 && n < 121; n++)
      arrive(high);
    arrive(low);
    wait_quiet();
    setup_barrier(low, 0, EXPECT_ACCEPT);
    setup_barrier(high, 0, EXPECT_ACCEPT);
  endtask

  // Free entries 80, 83 and 112 below a full map and refill from them, then fill every entry of the bank
  task automatic gaps_around_group_ten(int bank);
    int stored;
    int gapped;
    int rest;
    stored = 108 + bank;
    gapped = 112 + bank;
    rest = 116 + bank;

    // Take entries from the bottom of the map again
    setup_barrier(gapped, 2, EXPECT_ACCEPT);
    repeat (2) arrive(gapped);
    wait_quiet();

    // Store entries 0 to 119, with the gapped barrier in 80, 83 and 112
    setup_barrier(stored, 118, EXPECT_ACCEPT);
    setup_barrier(gapped, 4, EXPECT_ACCEPT);
    for (int entry = 0; entry < 120; entry++)
      arrive((entry == 80 || entry == 83 || entry == 112) ? gapped : stored);
    wait_quiet();

    // Return the three entries, leaving 120 picked and 121 to 127 free
    arrive(gapped);
    wait_quiet();
    setup_barrier(gapped, 0, EXPECT_ACCEPT);

    // Refill from entry 80 first, then fill the last 11 entries
    // A search that takes 80 together with 83 or 112 drops entry 80, so the last arrival gets NO_ENTRY.
    setup_barrier(rest, 12, EXPECT_ACCEPT);
    repeat (11) arrive(rest);
    wait_quiet();
    progress($sformatf("bank %0d stored 128 waiters after refilling from entries 80, 83 and 112", bank));

    // Complete both lists and disarm
    arrive(stored);
    arrive(rest);
    wait_quiet();
    setup_barrier(stored, 0, EXPECT_ACCEPT);
    setup_barrier(rest, 0, EXPECT_ACCEPT);
  endtask

  task automatic run_barriers();
    progress("reservation limits in every bank");
    for (int bank = 0; bank < 4; bank++)
      reservations_in_bank(bank);

    progress("completion held behind a stalled walk in every bank");
    for (int bank = 0; bank < 4; bank++) begin
      setup_barrier(48 + bank, 40, EXPECT_ACCEPT);
      setup_barrier(52 + bank, 1, EXPECT_ACCEPT);
      for (int distance = 0; distance < 5; distance++)
        completion_behind_walk(bank, distance);
      for (int n = model.count[48 + bank]; n > 0 && n < 40; n++)
        arrive(48 + bank);
      wait_quiet();
      setup_barrier(48 + bank, 0, EXPECT_ACCEPT);
      setup_barrier(52 + bank, 0, EXPECT_ACCEPT);
    end

    // Put the lone waiter in entry 68, where bit 6 of the index is set, whether entries are taken from the bottom or the top
    progress("entries given back by a short walk in every bank");
    for (int bank = 0; bank < 4; bank++)
      for (int many = 59; many <= 68; many += 9)
        entry_after_many(bank, many);

    progress("completion held behind walks of one waiter in every bank");
    for (int bank = 0; bank < 4; bank++)
      completions_of_one(bank);

    progress("response time of completions held behind a walk in every bank");
    for (int bank = 0; bank < 4; bank++)
      held_completion_timing(bank);

    progress("short lists walked below a long stored list in every bank");
    for (int bank = 0; bank < 4; bank++)
      for (int boundary = 1; boundary < 16; boundary++)
        lists_around_walk(bank, boundary);

    progress("NO_ENTRY behind a stalled walk of a full list in every bank");
    for (int bank = 0; bank < 4; bank++)
      no_entry_in_bank(bank);

    progress("refill from gaps around group 10 in every bank");
    for (int bank = 0; bank < 4; bank++)
      gaps_around_group_ten(bank);

    progress("reservation limit in one bank");
    setup_barrier(1, 66, EXPECT_ACCEPT);
    setup_barrier(5, 66, EXPECT_REFUSE);
    setup_barrier(5, 64, EXPECT_ACCEPT);
    setup_barrier(9, 2, EXPECT_REFUSE);
    setup_barrier(9, 1, EXPECT_ACCEPT);
    setup_barrier(13, 0, EXPECT_ACCEPT);
    setup_barrier(13, 255, EXPECT_REFUSE);

    progress("full waiter list, both barriers complete");
    for (int n = 0; n < 65; n++) begin
      arrive(1);
      if (n < 63)
        arrive(5);
    end
    wait_quiet();
    arrive(1);
    arrive(5);
    wait_quiet();

    progress("arrivals during a walk count towards the next generation");
    repeat (65) arrive(1);
    wait_quiet();
    arrive(1);
    repeat (10) arrive(1);
    repeat (5) arrive(9);
    wait_quiet();
    for (int n = model.count[1]; n < 66; n++)
      arrive(1);
    wait_quiet();

    progress("setup refused on an active barrier");
    repeat (3) arrive(5);
    wait_quiet();
    setup_barrier(5, 10, EXPECT_REFUSE);
    setup_barrier(5, 0, EXPECT_REFUSE);
    repeat (61) arrive(5);
    wait_quiet();

    progress("setup refused during a stalled walk");
    repeat (63) arrive(5);
    wait_quiet();
    wake_stop = 1;
    arrive(5);
    wait_answered();
    wait_cycles(50);
    setup_barrier(5, 3, EXPECT_REFUSE);
    repeat (4) arrive(5);
    wait_answered();
    wake_stop = 0;
    wait_quiet();
    for (int n = model.count[5]; n < 64; n++)
      arrive(5);
    wait_quiet();

    progress("disarm releases the reservation");
    setup_barrier(5, 0, EXPECT_ACCEPT);
    setup_barrier(17, 60, EXPECT_ACCEPT);
    setup_barrier(21, 6, EXPECT_REFUSE);
    setup_barrier(21, 5, EXPECT_ACCEPT);
    arrive(5);
    wait_quiet();

    progress("re-arm after completion restarts the generation");
    repeat (120) arrive(17);
    wait_quiet();
    setup_barrier(17, 3, EXPECT_ACCEPT);
    repeat (6) arrive(17);
    wait_quiet();

    progress("generation wraps after 256 completions");
    setup_barrier(2, 1, EXPECT_ACCEPT);
    repeat (260) arrive(2);
    wait_quiet();
    setup_barrier(2, 1, EXPECT_ACCEPT);
    repeat (2) arrive(2);
    wait_quiet();

    progress("completions in every bank at once");
    wake_ready_percent = 60;
    setup_barrier(8, 20, EXPECT_ACCEPT);
    setup_barrier(25, 20, EXPECT_ACCEPT);
    setup_barrier(6, 20, EXPECT_ACCEPT);
    setup_barrier(19, 20, EXPECT_ACCEPT);
    setup_barrier(7, 20, EXPECT_ACCEPT);
    for (int n = 0; n < 19; n++) begin
      arrive(8);
      arrive(25);
      arrive(6);
      arrive(19);
      arrive(7);
    end
    wait_quiet();
    arrive(8);
    arrive(25);
    arrive(6);
    arrive(19);
    arrive(7);
    for (int n = 0; n < 30; n++)
      arrive((n % 2 == 0) ? 19 : 7);
    wait_quiet();
    wake_ready_percent = 100;

    progress("disarm every barrier");
    for (int barrier = 0; barrier < 32; barrier++)
      if (model.target[barrier] != 0 && model.count[barrier] == 0)
        setup_barrier(barrier, 0, EXPECT_ACCEPT);
    for (int barrier = 0; barrier < 32; barrier++)
      if (model.target[barrier] == 0)
        arrive(barrier);
    wait_quiet();
  endtask

  initial begin : test_barriers
    wait (started);
    if (test == "barriers") begin
      run_barriers();
      finish_run();
    end
  end

  // Backpressure

  // List each bank as often as its count, in random order
  function automatic void shuffled_banks(int counts [BANKS], ref int banks [$]);
    int pick;
    int swap;
    banks.delete();
    for (int bank = 0; bank < BANKS; bank++)
      repeat (counts[bank]) banks.push_back(bank);
    for (int i = banks.size() - 1; i > 0; i--) begin
      pick = $urandom_range(i);
      swap = banks[i];
      banks[i] = banks[pick];
      banks[pick] = swap;
    end
  endfunction

  // Give every bank six words in the first round, then 1 to 6, or 0 to 6 in even rounds
  // Six words of a bank fit in its buffer in the spine, so every word is waiting inside the engine when the port
  // is released.
  function automatic void pick_counts(int round, ref int counts [BANKS]);
    for (int bank = 0; bank < BANKS; bank++)
      counts[bank] = (round == 0) ? 6 : $urandom_range((round % 2 == 0) ? 0 : 1, 6);
  endfunction

  // Check that each word came from the first bank after the one before that still had words to send
  // The merge and the egress port had already taken three words when the port was released, chosen while
  // the other banks' words were still on their way, so the order is checked from the fourth word on.
  function automatic void check_round_robin(string kind, int banks [$]);
    int    left [BANKS];
    int    expected;
    string order;
    order = "";
    foreach (left[bank])
      left[bank] = 0;
    foreach (banks[i]) begin
      left[banks[i]]++;
      order = {order, $sformatf("%0d", banks[i])};
    end
    progress($sformatf("%ss taken from banks %s", kind, order));
    foreach (banks[i]) begin
      if (i >= 3) begin
        expected = -1;
        for (int step = 1; step <= BANKS && expected < 0; step++)
          if (left[(banks[i - 1] + step) % BANKS] > 0)
            expected = (banks[i - 1] + step) % BANKS;
        if (banks[i] != expected)
          fail($sformatf("%s %0d of %0d came from bank %0d after one from bank %0d, expected bank %0d (order %s)",
                         kind, i + 1, banks.size(), banks[i], banks[i - 1], expected, order));
      end
      left[banks[i]]--;
    end
  endfunction

  // Hold rsp_ready low while every bank answers a few requests, then release it and check the bank order
  task automatic response_round_robin(int round);
    int counts [BANKS];
    int banks [$];
    pick_counts(round, counts);
    shuffled_banks(counts, banks);
    rsp_stop = 1;
    foreach (banks[i])
      void'(send(OP_FETCH_ADD, bank_word(banks[i], $urandom_range(511)), random_operand(), '0));
    while (request_queue.size() > 0 || offering)
      @(posedge clk);
    wait_cycles(60);
    rsp_order.delete();
    order_on = 1;
    rsp_stop = 0;
    wait_quiet();
    order_on = 0;
    check_round_robin("response", rsp_order);
  endtask

  // Hold wake_ready low while a barrier completes in every bank, then release it and check the bank order
  task automatic wake_round_robin(int round);
    int counts [BANKS];
    int banks [$];
    pick_counts(round, counts);
    for (int bank = 0; bank < BANKS; bank++)
      if (counts[bank] > 0)
        setup_barrier(240 + bank, counts[bank], EXPECT_ACCEPT);
    shuffled_banks(counts, banks);
    wake_stop = 1;
    foreach (banks[i])
      arrive(240 + banks[i]);
    wait_answered();
    wait_cycles(60);
    wake_order.delete();
    order_on = 1;
    wake_stop = 0;
    wait_quiet();
    order_on = 0;
    check_round_robin("wake", wake_order);
    for (int bank = 0; bank < BANKS; bank++)
      if (counts[bank] > 0)
        setup_barrier(240 + bank, 0, EXPECT_ACCEPT);
  endtask

  // Complete a target-1 barrier while the bank is out of wake credits, with atomics passing its waiting wake
  task automatic first_wake_behind_credit(int bank);
    int barrier;
    barrier = 244 + bank;
    setup_barrier(barrier, 1, EXPECT_ACCEPT);
    wake_stop = 1;
    repeat (16) begin
      arrive(barrier);
      repeat (3) void'(send(OP_FETCH_ADD, bank_word(bank, $urandom_range(511)), random_operand(), '0));
    end
    wait_cycles(300);
    wake_stop = 0;
    wait_quiet();
    setup_barrier(barrier, 0, EXPECT_ACCEPT);
  endtask

  task automatic run_backpressure();
    longint taken;
    progress("responses held in every bank leave round robin");
    for (int round = 0; round < 6; round++)
      response_round_robin(round);

    progress("wakes held in every bank leave round robin");
    for (int round = 0; round < 6; round++)
      wake_round_robin(round);

    progress("waiters build up under random backpressure");
    setup_barrier(0, 50, EXPECT_ACCEPT);
    setup_barrier(4, 60, EXPECT_ACCEPT);
    setup_barrier(2, 100, EXPECT_ACCEPT);
    setup_barrier(3, 30, EXPECT_ACCEPT);
    setup_barrier(7, 30, EXPECT_ACCEPT);
    rsp_ready_percent = 60;
    wake_ready_percent = 60;
    for (int n = 0; n < 99; n++) begin
      if (n < 49)
        arrive(0);
      if (n < 59)
        arrive(4);
      arrive(2);
      send_random_atomic(random_word());
    end
    wait_answered();

    progress("rsp_ready held low in mid traffic");
    rsp_ready_percent = 100;
    wake_ready_percent = 100;
    repeat (200) send_random_atomic(random_word());
    repeat (200) void'(send(OP_FETCH_ADD, HOT_WORD, random_operand(), '0));
    repeat (200) send_random_atomic(bank_word(1, $urandom_range(511)));
    wait_cycles(150);
    rsp_stop = 1;
    taken = accepted;
    wait_cycles(300);
    taken = accepted - taken;
    if (req_ready)
      fail("req_ready still high after rsp_ready was held low for 300 cycles");
    $display("%s: %0d requests taken while rsp_ready was low", test, taken);
    rsp_stop = 0;
    wait_quiet();

    progress("wake_ready held low while three barriers complete");
    wake_stop = 1;
    arrive(2);
    arrive(0);
    arrive(4);
    repeat (300) begin
      if ($urandom_range(3) == 0)
        arrive(($urandom_range(1) == 1) ? 3 : 7);
      else
        send_random_atomic(random_word());
    end
    wait_cycles(600);
    wake_stop = 0;
    wait_quiet();

    progress("both ready signals held low while two barriers complete together");
    setup_barrier(1, 40, EXPECT_ACCEPT);
    setup_barrier(11, 40, EXPECT_ACCEPT);
    setup_barrier(8, 20, EXPECT_ACCEPT);
    repeat (39) begin
      arrive(1);
      arrive(11);
    end
    repeat (19) arrive(8);
    wait_quiet();
    repeat (100) send_random_atomic(random_word());
    watched_accepted = 0;
    watched_handle = send(OP_BARRIER_ARRIVE, 1, '0, '0);
    arrive(11);
    arrive(8);
    repeat (300) send_random_atomic(random_word());
    wait (watched_accepted);
    rsp_stop = 1;
    wake_stop = 1;
    taken = accepted;
    wait_cycles(300);
    taken = accepted - taken;
    if (req_ready)
      fail("req_ready still high after rsp_ready and wake_ready were held low for 300 cycles");
    $display("%s: %0d requests taken while both ready signals were low", test, taken);
    rsp_stop = 0;
    wake_stop = 0;
    wait_quiet();

    progress("long stretches on both ready signals");
    repeat (2500) begin
      if ($urandom_range(3) == 0)
        arrive(($urandom_range(2) == 0) ? 0 : (($urandom_range(1) == 1) ? 3 : 7));
      else
        send_random_atomic(random_word());
    end
    while (request_queue.size() > 0 || offering) begin
      rsp_stop = $urandom_range(1);
      wake_stop = $urandom_range(1);
      wait_cycles($urandom_range(20, 250));
    end
    rsp_stop = 0;
    wake_stop = 0;
    wait_quiet();

    progress("first wake of a completion waits for a wake credit in every bank");
    for (int bank = 0; bank < BANKS; bank++)
      first_wake_behind_credit(bank);
  endtask

  initial begin : test_backpressure
    wait (started);
    if (test == "backpressure") begin
      run_backpressure();
      finish_run();
    end
  end

  // Resets

  // Write words and arm barriers that a core reset must clear
  task automatic load_state();
    setup_barrier(0, 3);
    setup_barrier(5, 4);
    repeat (24) void'(send(OP_SWAP, 32'($urandom_range(WORDS - 1)), random_64() | 64'd1, '0));
    arrive(0);
    arrive(5);
    wait_quiet();
  endtask

  // Read words and barriers that a core reset has cleared
  task automatic check_cleared();
    for (int address = 7; address < WORDS; address += 61)
      void'(send(OP_FETCH_ADD, 32'(address), '0, '0));
    arrive(0);
    arrive(5);
    wait_quiet();
  endtask

  // Pulse presetn while atomics flow, which must not interrupt them
  task automatic apb_reset_in_traffic(int variant);
    longint stalls;
    int     edges;
    wait_quiet();
    for (int n = model.count[0]; n > 0 && n < model.target[0]; n++)
      arrive(0);
    wait_quiet();
    setup_barrier(0, 3, EXPECT_ACCEPT);
    start_background(TRAFFIC_ATOMICS);
    wait_cycles(100);
    stalls = stall_edges;
    edges = apb_setup_edges;
    fork
      if (variant == 1)
        setup_barrier(12, 200);
      begin
        if (variant == 1)
          wait (apb_setup_edges != edges);
        repeat (2) @(posedge pclk);
        #(pclk_offset());
        pulse_reset(0, 1);
      end
    join
    wait_cycles(300);
    if (variant == 0 && stall_edges != stalls)
      fail($sformatf("req_ready fell %0d times around a presetn pulse", stall_edges - stalls));
    stop_background();
    wait_quiet();
    expect_read(REG_BIST_STATUS, '0, 0);
    arrive(0);
    wait_quiet();
    for (int n = model.count[0]; n > 0 && n < 3; n++)
      arrive(0);
    wait_quiet();
  endtask

  // Pulse rst_n at a given pclk cycle of a SETUP write
  task automatic core_reset_in_setup(int offset);
    int barrier;
    int edges;
    barrier = 40 + offset;
    edges = apb_setup_edges;
    start_background(TRAFFIC_READS);
    fork
      setup_barrier(barrier, 1);
      begin
        wait (apb_setup_edges != edges);
        repeat (offset) @(posedge pclk);
        #(pclk_offset());
        pulse_reset(1, 0);
      end
    join
    wait_engine_ready();
    stop_background();
    wait_quiet();
    arrive(barrier);
    wait_quiet();
  endtask

  // Pulse presetn at a given pclk cycle of a SETUP write, then write again at once
  task automatic apb_reset_in_setup(int offset);
    int first;
    int second;
    int edges;
    bit even;
    even = (offset % 2) == 0;
    first = 60 + 4 * offset;
    second = 61 + 4 * offset;
    edges = apb_setup_edges;
    start_background(TRAFFIC_ATOMICS);
    fork
      setup_barrier(first, even ? 1 : 200);
      begin
        wait (apb_setup_edges != edges);
        repeat (offset) @(posedge pclk);
        #(pclk_offset());
        pulse_reset(0, 1);
        setup_barrier(second, even ? 200 : 1, even ? EXPECT_REFUSE : EXPECT_ACCEPT, 1);
      end
    join
    stop_background();
    wait_quiet();
    arrive(first);
    arrive(second);
    wait_quiet();
    setup_barrier(first, 0, EXPECT_ACCEPT);
    setup_barrier(second, 0, EXPECT_ACCEPT);
  endtask

  // Pulse both resets during traffic and a SETUP write, then write at the first pclk edge
  task automatic both_resets(int offset);
    int edges;
    load_state();
    edges = apb_setup_edges;
    start_background(TRAFFIC_ATOMICS);
    fork
      setup_barrier(80 + offset, 1);
      begin
        wait (apb_setup_edges != edges);
        repeat (offset) @(posedge pclk);
        #(pclk_offset());
        rst_n = 0;
        #(0.002 * real'($urandom_range(1500)));
        presetn = 0;
        #(RESET_NS);
        rst_n = 1;
        #(0.002 * real'($urandom_range(1500)));
        presetn = 1;
        setup_barrier(90 + offset, 1, EXPECT_MODEL, 1);
      end
    join
    wait_engine_ready();
    stop_background();
    wait_quiet();
    arrive(80 + offset);
    arrive(90 + offset);
    check_cleared();
  endtask

  // Hold rst_n for longer and look at it over APB
  task automatic long_core_reset();
    load_state();
    #(clock_offset());
    rst_n = 0;
    wait_cycles(50);
    expect_read(REG_ENGINE_STATUS, 32'h2, 0);
    setup_barrier(33, 2);
    bist_start(1);
    expect_read(REG_BIST_STATUS, '0, 0);
    wait_cycles(20);
    #(clock_offset());
    rst_n = 1;

    // Poll ENGINE_STATUS until the engine is ready
    forever begin
      apb_raw(0, REG_ENGINE_STATUS, '0, 1);
      if (apb_error || apb_read_data[31:2] != 0)
        fail($sformatf("ENGINE_STATUS read gave %h %s", apb_read_data, response_name(apb_error)));
      if (awaiting_ready && apb_read_data[0])
        fail("ENGINE_STATUS shows core ready before req_ready rose");
      if (apb_read_data[0] && apb_read_data[1])
        fail("ENGINE_STATUS shows core ready and in reset together");
      if (apb_read_data[0])
        break;
    end
    expect_read(REG_BIST_STATUS, '0, 0);
    check_cleared();
    arrive(33);
    wait_quiet();
  endtask

  // Pulse rst_n while stalled walks hold wakes in every bank
  task automatic core_reset_with_wakes();
    for (int bank = 0; bank < 4; bank++) begin
      setup_barrier(100 + bank, 30, EXPECT_ACCEPT);
      repeat (29) arrive(100 + bank);
    end
    wait_quiet();
    wake_stop = 1;
    for (int bank = 0; bank < 4; bank++)
      arrive(100 + bank);
    wait_answered();
    wait_cycles(100);
    #(clock_offset());
    pulse_reset(1, 0);
    wake_stop = 0;
    wait_engine_ready();

    // Check that no wake from before the reset comes out
    wait_cycles(300);
    if (!model.quiet())
      fail($sformatf("traffic after a core reset with wakes waiting: %s", model.open_text()));
    for (int bank = 0; bank < 4; bank++)
      arrive(100 + bank);
    wait_quiet();
  endtask

  // Arm a barrier of bank 3 while the bank grants its last request credits after rst_n, with its requests waiting
  // The release of rst_n moves by one core cycle against pclk in each round, so that the setup reaches the bank in
  // each cycle of the grant in turn. Every credit the spine holds beyond the bank's nine entries loses a request.
  task automatic setup_at_credit_grant(int pclk_edges, int shift);
    wait_quiet();
    rsp_stop = 1;
    #(clock_offset());
    fork
      pulse_reset(1, 0, RESET_NS + real'(shift));
      begin
        wait_cycles(6);
        for (int n = 0; n < 40; n++)
          void'(send(OP_FETCH_ADD, bank_word(3, 200 + n), 64'd1, '0));
      end
    join

    // Write the setup near the end of the grant and keep responses back until the bank is full
    repeat (pclk_edges) @(posedge pclk);
    fork
      setup_barrier(251, 1, EXPECT_ACCEPT);
      begin
        wait_cycles(300);
        rsp_stop = 0;
      end
    join
    wait_quiet(5000);
  endtask

  task automatic run_resets();
    progress("rst_n while stalled walks hold wakes in every bank");
    core_reset_with_wakes();

    progress("rst_n alone in mid traffic");
    for (int n = 0; n < 3; n++) begin
      load_state();
      armed = '{0, 5};
      start_background((n == 1) ? TRAFFIC_MIXED : TRAFFIC_ATOMICS);
      rsp_ready_percent = 80;
      wake_ready_percent = 80;
      wait_cycles($urandom_range(30, 300));
      #(clock_offset());
      pulse_reset(1, 0);
      stop_background();
      check_cleared();
      rsp_ready_percent = 100;
      wake_ready_percent = 100;
    end

    progress("presetn alone in mid traffic");
    apb_reset_in_traffic(0);
    apb_reset_in_traffic(1);

    progress("rst_n alone in each cycle of a SETUP write");
    for (int offset = 0; offset < 10; offset++)
      core_reset_in_setup(offset);

    progress("presetn alone in each cycle of a SETUP write");
    for (int offset = 0; offset < 10; offset++)
      apb_reset_in_setup(offset);

    progress("both resets together");
    for (int offset = 0; offset < 6; offset++)
      both_resets(offset);

    progress("long core reset seen over APB");
    long_core_reset();

    progress("SETUP write at each cycle of the request credit grant after rst_n");
    for (int pclk_edges = 12; pclk_edges <= 13; pclk_edges++)
      for (int shift = 0; shift < 10; shift++)
        setup_at_credit_grant(pclk_edges, shift);
    arrive(251);
    wait_quiet();
  endtask

  initial begin : test_resets
    wait (started);
    if (test == "resets") begin
      run_resets();
      finish_run();
    end
  end

  // Resets around BIST

  // Pulse rst_n a given time after a BIST start write begins
  task automatic core_reset_in_bist(realtime delay);
    longint stalls;
    int     edges;
    edges = apb_setup_edges;
    start_background(TRAFFIC_READS);
    fork
      bist_start(0);
      begin
        wait (apb_setup_edges != edges);
        #(delay + pclk_offset());
        pulse_reset(1, 0);
      end
    join
    wait_engine_ready();

    // Check that no run reports done or starts again
    wait_cycles(60);
    stalls = stall_edges;
    repeat (8) begin
      expect_read(REG_BIST_STATUS, '0, 0);
      wait_cycles(160);
    end
    if (stall_edges != stalls)
      fail("req_ready fell after a core reset ended a BIST run, as if a run had started again");
    stop_background();
    wait_quiet();
  endtask

  // Pulse presetn a given time after a BIST start write begins, then start again at once
  task automatic apb_reset_in_bist(realtime delay);
    int edges;
    edges = apb_setup_edges;
    start_background(TRAFFIC_READS);
    fork
      bist_start(0);
      begin
        wait (apb_setup_edges != edges);
        #(delay + pclk_offset());
        pulse_reset(0, 1);
      end
    join

    // Check that the APB view is cleared and no stale done appears
    expect_read(REG_BIST_STATUS, '0, 0, 1);
    apb_raw(1, REG_BIST_CONTROL, 32'h1, 1);
    $display("%s: start right after presetn ended %s", test, response_name(apb_error));
    if (!apb_error) begin
      bist_write_cycle = apb_end_cycle;
      model.bist_started();
      bist_wait_done();
      bist_check_ready_rise();
      bist_check_result('0);
    end else begin
      repeat (8) begin
        apb_raw(0, REG_BIST_STATUS, '0, 1);
        if (apb_read_data[0])
          fail("BIST_STATUS shows done after presetn although no run was started since");
        wait_cycles(200);
      end
      bist_start();
      bist_wait_done();
      bist_check_ready_rise();
      bist_check_result('0);
    end
    stop_background();
    wait_quiet();
  endtask

  // Stall bank 0 behind a walk, abandon a SETUP with presetn, and write again
  task automatic stalled_setup_and_reset(int variant);
    int      abandoned;
    int      next;
    int      edges;
    realtime released;
    abandoned = (variant == 0) ? 16 : 24;
    next = (variant == 0) ? 20 : 28;
    setup_barrier(8, 40, EXPECT_ACCEPT);
    setup_barrier(12, 2, EXPECT_ACCEPT);
    repeat (39) arrive(8);
    arrive(12);
    wait_quiet();
    wake_stop = 1;
    arrive(8);
    arrive(12);
    wait_cycles(100);
    released = 0.0;
    edges = apb_setup_edges;
    fork
      setup_barrier(abandoned, (variant == 0) ? 200 : 1);
      begin
        wait (apb_setup_edges != edges);
        repeat (6) @(posedge pclk);
        #(pclk_offset());
        pulse_reset(0, 1);
        fork
          setup_barrier(next, (variant == 0) ? 1 : 200, (variant == 0) ? EXPECT_ACCEPT : EXPECT_REFUSE, 1);
          begin
            wait_cycles(400);
            released = $realtime;
            wake_stop = 0;
          end
        join
        if (released == 0.0 || apb_end_time < released)
          fail("SETUP write after presetn ended while the bank still held the abandoned one");
      end
    join
    wait_quiet();
    arrive(abandoned);
    arrive(next);
    wait_quiet();
    setup_barrier(abandoned, 0, EXPECT_ACCEPT);
    setup_barrier(next, 0, EXPECT_ACCEPT);
    setup_barrier(8, 0, EXPECT_ACCEPT);
    setup_barrier(12, 0, EXPECT_ACCEPT);
  endtask

  // Abandon a SETUP that a BIST run holds with presetn, then write a setup of another barrier at once
  // The abandoned setup of an unarmed barrier to target 1 may or may not be performed after the run, and the
  // model settles it at the first arrival. A second arrival tells a completion from a stored waiter.
  task automatic abandoned_setup_in_bist(int abandoned, int next, int delay);
    int edges;
    bist_start();
    edges = apb_setup_edges;
    fork
      setup_barrier(abandoned, 1, EXPECT_MODEL, 1);
      begin
        wait (apb_setup_edges != edges);
        repeat (delay) @(posedge pclk);
        #(pclk_offset());
        pulse_reset(0, 1);
        if (req_ready)
          fail("the run ended before presetn abandoned the SETUP it held");
        setup_barrier(next, 5, EXPECT_ACCEPT, 1);
      end
    join
    expect_read(REG_BIST_STATUS, '0, 0, 1);
    repeat (2) arrive(abandoned);
    repeat (5) arrive(next);
    wait_quiet();
    progress($sformatf("abandoned setup of barrier %0d %s", abandoned, (model.target[abandoned] == 1) ? "performed" : "dropped"));
    setup_barrier(abandoned, 0, EXPECT_ACCEPT);
    setup_barrier(next, 0, EXPECT_ACCEPT);
  endtask

  task automatic run_reset_bist();
    longint  start;
    longint  run_length;
    realtime run_ns;
    progress("reference BIST run");
    bist_start();
    start = apb_start_cycle;
    bist_wait_done();
    run_length = bist_done_cycle - start;
    bist_check_result('0);
    run_ns = real'(run_length) * period_ns;
    $display("%s: a run ends %0d cycles after its start write begins", test, run_length);

    progress("rst_n alone during a BIST run");
    for (int offset = 0; offset < 5; offset++)
      core_reset_in_bist(real'(offset) * PCLK_NS);
    for (int offset = 1; offset <= 4; offset++)
      core_reset_in_bist(run_ns - real'(offset) * 1.5 * PCLK_NS);

    progress("presetn alone during a BIST run");
    for (int offset = 0; offset < 3; offset++)
      apb_reset_in_bist(real'(offset) * PCLK_NS);
    for (int offset = 1; offset <= 4; offset++)
      apb_reset_in_bist(run_ns - real'(offset) * 1.5 * PCLK_NS);

    progress("presetn late in a run, then a start held until the run ends");
    apb_reset_in_bist(run_ns - 400.0);

    progress("rst_n alone during a second run");
    bist_start();
    bist_wait_done();
    bist_check_result('0);
    core_reset_in_bist(run_ns / 2.0);

    progress("SETUP held by a stalled bank, then presetn");
    stalled_setup_and_reset(0);
    stalled_setup_and_reset(1);

    progress("SETUP held by a BIST run, then presetn and a setup of another target");
    abandoned_setup_in_bist(33, 46, 2);
    abandoned_setup_in_bist(34, 35, 5);
    abandoned_setup_in_bist(36, 39, 9);
  endtask

  initial begin : test_reset_bist
    wait (started);
    if (test == "reset_bist") begin
      run_reset_bist();
      finish_run();
    end
  end

  // BIST

  // Start a BIST run and queue a request a given number of core edges after the write is driven
  task automatic bist_start_with(request_t request, bit offer, int delay);
    watched_handle = request.handle;
    watched_accepted = 0;
    watched_cycle = -1;
    fork
      bist_start();
      begin
        @(posedge pclk);
        launch_cycle = cycle;
        if (offer) begin
          repeat (delay) @(posedge clk);
          #(period_ns * 0.25);
          request_queue.push_back(request);
        end
      end
    join
  endtask

  // Time one request against the fall of req_ready for a BIST start
  task automatic bist_after_request(int bank, int lead);
    logic [31:0] address;
    request_t    request;
    longint      distance;
    address = bank_word(bank, 100 + lead);
    void'(send(OP_SWAP, address, random_64() | 64'd1, '0));
    wait_quiet();
    wait_cycles(20);

    request = new_request(OP_FETCH_ADD, address, random_64(), '0);
    follow(request);
    bist_start_with(request, 1, int'(ready_delay) - lead);
    bist_wait_done();
    bist_check_ready_rise();
    bist_check_result('0);
    wait_quiet();
    distance = watched_accepted ? ready_fall_cycle - watched_cycle : -1;
    $display("%s: bank %0d lead %0d, request taken %0d cycles before req_ready fell", test, bank, lead, distance);

    // Read the word back, which the run must have cleared
    void'(send(OP_FETCH_ADD, address, '0, '0));
    wait_quiet();
  endtask

  // Start a run just after an arrival that completes a barrier with many waiters
  task automatic bist_after_completion(int bank, int lead);
    int     barrier;
    longint distance;
    barrier = 60 + bank;
    setup_barrier(barrier, 61, EXPECT_ACCEPT);
    repeat (60) arrive(barrier);
    wait_quiet();
    wait_cycles(20);

    wake_ready_percent = (lead % 2 == 0) ? 100 : 50;
    bist_start_with(new_request(OP_BARRIER_ARRIVE, 32'(barrier), '0, '0), 1, int'(ready_delay) - lead);
    bist_wait_done();
    if (model.expected[barrier].size() != 0 || model.seen[barrier].size() != 0)
      fail($sformatf("BIST finished before every wake of barrier %0d was sent", barrier));
    bist_check_ready_rise();
    bist_check_result('0);
    distance = watched_accepted ? ready_fall_cycle - watched_cycle : -1;
    $display("%s: bank %0d lead %0d, completion taken %0d cycles before req_ready fell, last wake %0d cycles after",
             test, bank, lead, distance, model.last_wake_cycle[barrier] - ready_fall_cycle);
    if (distance < 1 || distance > 8)
      fail($sformatf("completing arrival at barrier %0d taken %0d cycles before req_ready fell, expected 1 to 8", barrier, distance));
    if (model.last_wake_cycle[barrier] <= ready_fall_cycle)
      fail($sformatf("walk of barrier %0d ended before req_ready fell, so the run did not start during it", barrier));
    wake_ready_percent = 100;
    wait_quiet();
  endtask

  // Run one request per cycle into a bank whose completion waits behind a stalled walk
  task automatic stalled_bank_traffic(int bank);
    int     walked;
    int     single;
    longint stalls;
    walked = 20 + bank;
    single = 24 + bank;
    setup_barrier(walked, 40, EXPECT_ACCEPT);
    setup_barrier(single, 1, EXPECT_ACCEPT);
    repeat (39) arrive(walked);
    wait_quiet();

    wake_stop = 1;
    stalls = stall_edges;
    arrive(walked);
    arrive(single);
    repeat (200) void'(send(OP_FETCH_ADD, bank_word(bank, $urandom_range(511)), random_operand(), '0));
    wait_cycles(300);
    if (req_ready || stall_edges == stalls)
      fail($sformatf("req_ready still high while bank %0d waited behind a stalled walk", bank));
    wake_stop = 0;
    wait_quiet();
    setup_barrier(walked, 0, EXPECT_ACCEPT);
    setup_barrier(single, 0, EXPECT_ACCEPT);
  endtask

  // Request a run while a stalled walk and a waiting completion hold bank 0, and a waiter is stored
  task automatic bist_during_stalled_walk();
    logic [31:0] status;
    setup_barrier(4, 1, EXPECT_ACCEPT);
    setup_barrier(0, 3, EXPECT_ACCEPT);
    setup_barrier(8, 3, EXPECT_ACCEPT);
    arrive(8);
    wait_quiet();

    wake_stop = 1;
    repeat (12) arrive(4);
    repeat (3) arrive(0);
    wait_cycles(50);
    bist_start();

    // Check that done stays low while wakes are owed
    repeat (6) begin
      wait_cycles(100);
      apb_raw(0, REG_BIST_STATUS, '0, 1);
      status = apb_read_data;
      if (apb_error || status != 32'h2)
        fail($sformatf("BIST_STATUS reads %h %s while wakes are held back, expected running", status, response_name(apb_error)));
    end
    wake_stop = 0;
    bist_wait_done();
    if (model.expected[0].size() != 0 || model.expected[4].size() != 0)
      fail("BIST finished before every wake of barriers 0 and 4 was sent");
    bist_check_ready_rise();
    bist_check_result('0);
    arrive(0);
    arrive(8);
    wait_quiet();
  endtask

  task automatic run_bist();
    progress("registers before any run");
    expect_read(REG_BIST_STATUS, '0, 0);
    expect_read(REG_BIST_FAIL, '0, 0);
    expect_read(REG_ENGINE_STATUS, 32'h1, 0);
    expect_read(REG_SETUP, '0, 0);
    expect_read(REG_BIST_CONTROL, '0, 0);
    for (int address = 0; address < WORDS; address++)
      void'(send(OP_SWAP, 32'(address), random_64() | 64'd1, '0));
    for (int bank = 0; bank < 4; bank++) begin
      setup_barrier(bank + 4, 129, EXPECT_ACCEPT);
      repeat (10) arrive(bank + 4);
    end
    wait_quiet();

    // Measure the delay from the start write to the fall of req_ready, which later phases aim at
    progress("quiet BIST run");
    bist_start_with(new_request(OP_FETCH_ADD, '0, '0, '0), 0, 0);
    ready_delay = ready_fall_cycle - launch_cycle;
    bist_wait_done();
    bist_check_ready_rise();
    $display("FIGURE bist_cycles %0d", bist_took);
    $display("%s: req_ready fell %0d cycles after the start write was driven", test, ready_delay);
    bist_check_result('0);

    progress("memories read as zero after the run");
    for (int address = 0; address < WORDS; address++)
      void'(send(OP_FETCH_ADD, 32'(address), '0, '0));
    for (int barrier = 0; barrier < BARRIERS; barrier++)
      arrive(barrier);
    wait_quiet();

    progress("full reservations after the run, same barrier and another");
    for (int bank = 0; bank < 4; bank++)
      setup_barrier(bank + 4, 129, EXPECT_ACCEPT);
    for (int n = 0; n < 129; n++)
      for (int bank = 0; bank < 4; bank++)
        arrive(bank + 4);
    wait_quiet();
    for (int bank = 0; bank < 4; bank++) begin
      setup_barrier(bank + 4, 0, EXPECT_ACCEPT);
      setup_barrier(bank + 8, 129, EXPECT_ACCEPT);
    end
    for (int n = 0; n < 129; n++)
      for (int bank = 0; bank < 4; bank++)
        arrive(bank + 8);
    wait_quiet();
    for (int bank = 0; bank < 4; bank++)
      setup_barrier(bank + 8, 0, EXPECT_ACCEPT);

    progress("one request per cycle into a bank stalled behind a walk");
    for (int bank = 0; bank < 4; bank++)
      stalled_bank_traffic(bank);

    progress("start during a run is refused, start bit clear has no effect");
    bist_start();
    expect_write(REG_BIST_CONTROL, 32'h1, 1, 1);
    expect_write(REG_BIST_CONTROL, 32'hffff_fffe, 0, 1);
    bist_wait_done();
    bist_check_ready_rise();
    expect_write(REG_BIST_CONTROL, 32'h0, 0, 1);
    bist_check_result('0);

    progress("register decode");
    expect_read(REG_SETUP, '0, 0);
    expect_read(REG_BIST_CONTROL, '0, 0);
    expect_read(REG_ENGINE_STATUS, 32'h1, 0);
    expect_read(12'h014, '0, 1);
    expect_read(12'h100, '0, 1);
    expect_read(12'hffc, '0, 1);
    expect_read(12'h001, '0, 1);
    expect_read(12'h00a, '0, 1);
    expect_write(REG_BIST_STATUS, 32'h0, 1);
    expect_write(REG_BIST_FAIL, 32'hffff_ffff, 1);
    expect_write(REG_ENGINE_STATUS, 32'h0, 1);
    expect_write(12'h014, 32'h1, 1);
    expect_write(12'h804, 32'h1, 1);
    expect_write(12'h005, 32'h1, 1);
    expect_write(12'h002, 32'h0000_0501, 1);
    bist_check_result('0);
    arrive(1);
    wait_quiet();

    progress("run started right after a completion with many waiters");
    for (int bank = 0; bank < 4; bank++)
      for (int lead = 2; lead < 6; lead++)
        bist_after_completion(bank, lead);

    progress("run requested during a stalled walk");
    bist_during_stalled_walk();

    progress("run started just after a lone request, in every bank");
    for (int bank = 0; bank < 4; bank++)
      for (int lead = 2; lead < 6; lead++)
        bist_after_request(bank, lead);

    // Let the response land on both sides of the fall of req_ready
    for (int lead = 6; lead < 13; lead++)
      bist_after_request(lead % 4, lead);

    progress("setups during a run are held and performed after it");
    bist_start();
    setup_barrier(11, 4, EXPECT_ACCEPT, 1);
    setup_barrier(15, 3, EXPECT_ACCEPT, 1);
    expect_read(REG_BIST_STATUS, 32'h5, 0, 1);
    repeat (4) arrive(11);
    repeat (3) arrive(15);
    wait_quiet();
  endtask

  initial begin : test_bist
    wait (started);
    if (test == "bist") begin
      run_bist();
      finish_run();
    end
  end

  // Memory of a bank that the model makes faulty, or -1
  function automatic int faulty_memory(int bank, int fault_bank, int fault_memory, bit every_bank);
    if (every_bank)
      return (fault_memory + bank) % BANK_MEMORIES;
    return (bank == fault_bank) ? fault_memory : -1;
  endfunction

  // Pick a word outside every faulty memory
  function automatic logic [31:0] healthy_word(logic [23:0] failures);
    logic [31:0] address;
    do
      address = 32'($urandom_range(WORDS - 1));
    while (failures[BANK_MEMORIES * bank_of(address) + int'(address[10:2]) / 128]);
    return address;
  endfunction

  task automatic run_bist_fault();
    int          fault_bank;
    int          fault_memory;
    int          second_bank;
    int          second_memory;
    bit          every_bank;
    logic [23:0] failures;
    failures = '0;
    fault_bank = -1;
    fault_memory = -1;
    every_bank = $test$plusargs("fault_every_bank") && $value$plusargs("fault_memory=%d", fault_memory);
    if (every_bank) begin
      for (int bank = 0; bank < 4; bank++)
        failures[6 * bank + faulty_memory(bank, fault_bank, fault_memory, every_bank)] = 1'b1;
      progress($sformatf("BIST with a fault in every bank, from memory %0d of bank 0 on", fault_memory));
    end else begin
      if ($value$plusargs("fault_bank=%d", fault_bank) && $value$plusargs("fault_memory=%d", fault_memory))
        failures[6 * fault_bank + fault_memory] = 1'b1;
      progress($sformatf("BIST with a fault in bank %0d memory %0d", fault_bank, fault_memory));
    end
    if ($value$plusargs("second_bank=%d", second_bank) && $value$plusargs("second_memory=%d", second_memory)) begin
      failures[BANK_MEMORIES * second_bank + second_memory] = 1'b1;
      progress($sformatf("second fault in bank %0d memory %0d", second_bank, second_memory));
    end

    // Keep traffic away from the faulty memories
    repeat (400) send_random_atomic(healthy_word(failures));
    wait_quiet();
    bist_start();
    bist_wait_done();
    bist_check_ready_rise();
    bist_check_result(failures);

    progress("traffic after the run, and a second run");
    repeat (400) send_random_atomic(healthy_word(failures));
    wait_quiet();
    bist_start();
    bist_wait_done();
    bist_check_ready_rise();
    bist_check_result(failures);

    progress("either reset clears the result");
    @(posedge pclk);
    #(pclk_offset());
    pulse_reset(0, 1);
    expect_read(REG_BIST_STATUS, '0, 0, 1);
    expect_read(REG_BIST_FAIL, '0, 0, 1);
    bist_start();
    bist_wait_done();
    bist_check_result(failures);
    #(clock_offset());
    pulse_reset(1, 0);
    wait_engine_ready();
    repeat (4) @(posedge pclk);
    expect_read(REG_BIST_STATUS, '0, 0, 1);
    expect_read(REG_BIST_FAIL, '0, 0, 1);
  endtask

  initial begin : test_bist_fault
    wait (started);
    if (test == "bist_fault") begin
      run_bist_fault();
      finish_run();
    end
  end

  // Setups held by the engine

  // Hold one response or one wake at its port, start a run, and write a SETUP while the run drains
  task automatic setup_during_drain(bit wake, int barrier, int new_target);
    logic [31:0] status;
    string       held;
    held = wake ? "wake" : "response";

    // Leave a single word waiting at the egress port
    if (wake) begin
      setup_barrier(32, 1, EXPECT_ACCEPT);
      wake_stop = 1;
      arrive(32);
      wait_answered();
    end else begin
      rsp_stop = 1;
      void'(send(OP_FETCH_ADD, bank_word(2, 77), 64'd1, '0));
    end
    wait_cycles(40);
    bist_start();

    // Check that the run does not end while the word is held, well past a full run
    for (int poll = 0; poll < 5; poll++) begin
      wait_cycles(500);
      apb_raw(0, REG_BIST_STATUS, '0);
      status = apb_read_data;
      if (apb_error || status != 32'h2)
        fail($sformatf("BIST_STATUS reads %h %s while a %s waits at the port, expected running", status,
                       response_name(apb_error), held));
    end

    // Check that the SETUP write ends only after the run
    fork
      begin
        setup_barrier(barrier, new_target, EXPECT_ACCEPT);
        apb_raw(0, REG_BIST_STATUS, '0, 1);
        status = apb_read_data;
        if (apb_error || status != 32'h5)
          fail($sformatf("BIST_STATUS reads %h %s after a SETUP written during the drain, expected done", status,
                         response_name(apb_error)));
      end
      begin
        wait_cycles(300);
        wake_stop = 0;
        rsp_stop = 0;
      end
    join
    bist_check_ready_rise();
    bist_check_result('0);
    repeat (new_target) arrive(barrier);
    wait_quiet();
  endtask

  // Hold responses or wakes of every bank in the spine, and check that a run waits for all of them
  task automatic bist_behind_held_traffic(bit wake);
    logic [31:0] status;
    string       held;
    held = wake ? "wakes" : "responses";

    // Fill the per-bank buffers behind the egress port
    if (wake) begin
      for (int bank = 0; bank < 4; bank++)
        setup_barrier(56 + bank, 1, EXPECT_ACCEPT);
      wake_stop = 1;
      for (int round = 0; round < 5; round++)
        for (int bank = 0; bank < 4; bank++)
          arrive(56 + bank);
      wait_answered();
    end else begin
      rsp_stop = 1;
      for (int round = 0; round < 6; round++)
        for (int bank = 0; bank < 4; bank++)
          void'(send(OP_FETCH_ADD, bank_word(bank, $urandom_range(511)), 64'd1, '0));
    end
    wait_cycles(60);
    bist_start();

    // Check that the run stays running, well past a full run
    for (int poll = 0; poll < 3; poll++) begin
      wait_cycles(600);
      apb_raw(0, REG_BIST_STATUS, '0);
      status = apb_read_data;
      if (apb_error || status != 32'h2)
        fail($sformatf("BIST_STATUS reads %h %s while %s of every bank are held, expected running", status,
                       response_name(apb_error), held));
    end

    // Release the port and let the run finish
    wake_stop = 0;
    rsp_stop = 0;
    wait_quiet();
    bist_wait_done();
    bist_check_ready_rise();
    bist_check_result('0);
  endtask

  // Write SETUP to a barrier whose walk is held by wake_ready, which must be refused
  task automatic setup_in_held_walk(int bank);
    int barrier;
    barrier = 48 + bank;
    setup_barrier(barrier, 30, EXPECT_ACCEPT);
    wake_stop = 1;
    repeat (30) arrive(barrier);
    wait_answered();
    wait_cycles(20);
    setup_barrier(barrier, 5, EXPECT_REFUSE);

    // Check that the barrier keeps its target once the walk ends
    wake_stop = 0;
    wait_quiet();
    repeat (30) arrive(barrier);
    wait_quiet();
    setup_barrier(barrier, 0, EXPECT_ACCEPT);
  endtask

  task automatic run_setups();
    progress("back-to-back setups into one bank during the clear pass");
    #(clock_offset());
    pulse_reset(1, 0);
    repeat (5) @(posedge pclk);
    if (!awaiting_ready)
      $display("%s: note: the clear pass ended before the first setup", test);
    setup_barrier(1, 3, EXPECT_ACCEPT, 1);
    setup_barrier(5, 4, EXPECT_ACCEPT, 1);
    setup_barrier(9, 2, EXPECT_ACCEPT, 1);
    wait_engine_ready();
    repeat (3) arrive(1);
    repeat (4) arrive(5);
    repeat (2) arrive(9);
    wait_quiet();

    progress("setup while rsp_ready stalls the bank");
    rsp_stop = 1;
    repeat (100) void'(send(OP_FETCH_ADD, bank_word(2, $urandom_range(511)), 64'd1, '0));
    wait_cycles(100);
    fork
      setup_barrier(2, 5, EXPECT_ACCEPT);
      begin
        wait_cycles(300);
        rsp_stop = 0;
      end
    join
    repeat (5) arrive(2);
    wait_quiet();

    progress("setup while a walk stalls the bank");
    setup_barrier(6, 30, EXPECT_ACCEPT);
    setup_barrier(10, 1, EXPECT_ACCEPT);
    repeat (29) arrive(6);
    wait_quiet();
    wake_stop = 1;
    arrive(6);
    arrive(10);
    repeat (20) void'(send(OP_FETCH_ADD, bank_word(2, $urandom_range(511)), 64'd1, '0));
    wait_cycles(100);
    fork
      setup_barrier(14, 3, EXPECT_ACCEPT);
      begin
        wait_cycles(400);
        wake_stop = 0;
      end
    join
    repeat (3) arrive(14);
    wait_quiet();

    progress("setups during a run are held");
    bist_start();
    setup_barrier(18, 5, EXPECT_ACCEPT, 1);
    setup_barrier(22, 2, EXPECT_ACCEPT, 1);
    expect_read(REG_BIST_STATUS, 32'h5, 0, 1);
    repeat (5) arrive(18);
    repeat (2) arrive(22);
    arrive(2);
    wait_quiet();

    progress("refused setups leave the barrier as it was");
    setup_barrier(18, 4, EXPECT_ACCEPT);
    repeat (2) arrive(18);
    wait_quiet();
    setup_barrier(18, 9, EXPECT_REFUSE);
    setup_barrier(26, 200, EXPECT_REFUSE);
    repeat (2) arrive(18);
    arrive(26);
    wait_quiet();

    progress("setup during a drain held by one wake at the port");
    setup_during_drain(1, 33, 3);

    progress("setup during a drain held by one response at the port");
    setup_during_drain(0, 39, 2);

    progress("setup refused while a held walk is in progress, each bank");
    for (int bank = 0; bank < 4; bank++)
      setup_in_held_walk(bank);

    progress("run waits for responses held in every bank");
    bist_behind_held_traffic(0);

    progress("run waits for wakes held in every bank");
    bist_behind_held_traffic(1);
  endtask

  initial begin : test_setups
    wait (started);
    if (test == "setups") begin
      run_setups();
      finish_run();
    end
  end

endmodule
