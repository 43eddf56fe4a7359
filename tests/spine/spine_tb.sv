// Spine unit testbench

`timescale 1ps/1ps

module spine_tb;

  import amo_pkg::*;

  localparam int CLK_PERIOD = 1000;
  localparam int PCLK_PERIOD = 9970;

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      req_valid = 1'b0;
  logic                      req_ready;
  logic [REQ_WIDTH-1:0]      req_data = '0;
  logic                      rsp_valid;
  logic                      rsp_ready = 1'b1;
  logic [RSP_WIDTH-1:0]      rsp_data;
  logic                      wake_valid;
  logic                      wake_ready = 1'b1;
  logic [WAKE_WIDTH-1:0]     wake_data;
  logic [HIF_DATA_WIDTH-1:0] hif_s_data = '0;
  logic [HIF_SIDE_WIDTH-1:0] hif_s_side = '0;
  logic [HIF_DATA_WIDTH-1:0] hif_n_data;
  logic [HIF_SIDE_WIDTH-1:0] hif_n_side;
  logic                      pclk = 1'b0;
  logic                      presetn = 1'b0;
  logic                      apb_psel = 1'b0;
  logic                      apb_penable = 1'b0;
  logic                      apb_pwrite = 1'b0;
  logic [APB_ADDR_WIDTH-1:0] apb_paddr = '0;
  logic [31:0]               apb_pwdata = '0;
  logic [31:0]               apb_prdata;
  logic                      apb_pready;
  logic                      apb_pslverr;
  logic                      scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]    scan_in = '0;
  logic [SCAN_CHAINS-1:0]    scan_out;

  saone_amo dut (.*);

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(PCLK_PERIOD / 2) pclk = !pclk;

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // Request driver
  logic [REQ_WIDTH-1:0] send_queue [$];
  longint accept_cycle [int];
  int accepted = 0;

  always @(posedge clk) begin
    if (req_valid && req_ready) begin
      accept_cycle[int'(req_data[31:0])] = cycle;
      accepted++;
      void'(send_queue.pop_front());
    end
    #1;
    req_valid <= send_queue.size() > 0;
    req_data <= send_queue.size() > 0 ? send_queue[0] : '0;
  end

  function automatic logic [REQ_WIDTH-1:0] request(logic [7:0] opcode, logic [31:0] address,
                                                   logic [63:0] a, logic [63:0] b, logic [31:0] handle);
    return {opcode, address, a, b, handle};
  endfunction

  // Response and wake monitors
  logic [RSP_WIDTH-1:0]  responses [int];
  longint                response_cycle [int];
  int                    response_count = 0;
  logic [WAKE_WIDTH-1:0] wakes [$];

  always @(posedge clk) begin
    if (rsp_valid && rsp_ready) begin
      if (responses.exists(int'(rsp_data[95:64])))
        fail($sformatf("second response for handle %0d", rsp_data[95:64]));
      responses[int'(rsp_data[95:64])] = rsp_data;
      response_cycle[int'(rsp_data[95:64])] = cycle;
      response_count++;
    end
    if (wake_valid && wake_ready)
      wakes.push_back(wake_data);
  end

  // Output stability while held
  logic                 rsp_held = 1'b0;
  logic [RSP_WIDTH-1:0] rsp_last;

  always @(posedge clk) begin
    if (rst_n && rsp_held && (!rsp_valid || rsp_data != rsp_last))
      fail("response changed while held");
    rsp_held <= rsp_valid && !rsp_ready && rst_n;
    rsp_last <= rsp_data;
  end

  // APB master
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, input int limit = 20000);
    int waited;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready)
        break;
      waited++;
      if (waited > limit) begin
        fail($sformatf("APB transfer to 0x%03h never ended", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused, error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (error)
      fail($sformatf("read of 0x%03h ended with PSLVERR", address));
  endtask

  task automatic setup(input int barrier, input int target, input logic expect_error);
    logic error;
    apb_write(REG_SETUP, {16'd0, 8'(target), 8'(barrier)}, error);
    if (error !== expect_error)
      fail($sformatf("setup of barrier %0d target %0d: PSLVERR %b, expected %b", barrier, target, error, expect_error));
  endtask

  // Wait for the engine after a core reset
  task automatic wait_engine_ready();
    int waited;
    waited = 0;
    while (!req_ready) begin
      @(posedge clk);
      waited++;
      if (waited > 400) begin
        fail("req_ready never rose");
        break;
      end
    end
  endtask

  task automatic wait_responses(input int total, input int limit = 5000);
    int waited;
    waited = 0;
    while (response_count < total && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (response_count < total)
      fail($sformatf("%0d of %0d responses", response_count, total));
  endtask

  task automatic clear_records();
    responses.delete();
    response_cycle.delete();
    accept_cycle.delete();
    response_count = 0;
    accepted = 0;
    wakes.delete();
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(8 * PCLK_PERIOD);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_engine_ready();
  endtask

  // Test steps
  int handle = 1;

  task automatic check_latency();
    logic [31:0] h;
    $display("latency: one fetch-add per opcode and status");
    clear_records();
    for (int i = 0; i < 5; i++) begin
      logic [7:0] opcode;
      opcode = i == 4 ? 8'h09 : 8'(i + 1);
      h = handle++;
      send_queue.push_back(request(opcode, 32'(i * 5 + 1), 64'd3, 64'd0, h));
      wait_responses(i + 1);
      if (response_cycle[h] - accept_cycle[h] != 10)
        fail($sformatf("opcode %0h latency %0d", opcode, response_cycle[h] - accept_cycle[h]));
      else
        $display("  opcode 0x%02h status 0x%02h latency %0d", opcode, responses[h][103:96], response_cycle[h] - accept_cycle[h]);
    end
  endtask

  task automatic check_throughput();
    longint first;
    longint last;
    int total;
    int base;
    $display("throughput: 400 fetch-adds to one word of bank 2, one per cycle");
    clear_records();
    total = 400;
    base = handle;
    for (int i = 0; i < total; i++)
      send_queue.push_back(request(OP_FETCH_ADD, 32'd30, 64'd1, 64'd0, 32'(handle++)));
    wait_responses(total);
    first = accept_cycle[base];
    last = accept_cycle[base + total - 1];
    $display("  accepted %0d requests in %0d cycles", total, last - first + 1);
    if (last - first + 1 != total)
      fail("request port stalled");
    for (int i = 0; i < total; i++) begin
      if (responses[base + i][63:0] != 64'(i))
        fail($sformatf("fetch-add %0d returned %0d", i, responses[base + i][63:0]));
    end
  endtask

  task automatic check_backpressure();
    int total;
    $display("backpressure: rsp_ready low for 300 cycles under traffic to all banks");
    clear_records();
    total = 300;
    for (int i = 0; i < total; i++)
      send_queue.push_back(request(OP_FETCH_ADD, 32'(100 + i), 64'd1, 64'd0, 32'(handle++)));
    repeat (20) @(posedge clk);
    #1 rsp_ready = 1'b0;
    repeat (300) @(posedge clk);
    $display("  %0d accepted, %0d answered while held", accepted, response_count);
    #1 rsp_ready = 1'b1;
    wait_responses(total);
    if (response_count != total)
      fail("responses lost under backpressure");
  endtask

  task automatic check_barrier();
    $display("barrier: setup, three arrivals, wakes");
    clear_records();
    setup(9, 3, 1'b0);
    for (int i = 0; i < 3; i++)
      send_queue.push_back(request(OP_BARRIER_ARRIVE, 32'd9, 64'd0, 64'd0, 32'(500 + i)));
    wait_responses(3);
    repeat (20) @(posedge clk);
    if (wakes.size() != 3)
      fail($sformatf("%0d wakes", wakes.size()));
    else if (wakes[0] != {8'd0, 8'd9, 32'd502} || wakes[1] != {8'd0, 8'd9, 32'd501} || wakes[2] != {8'd0, 8'd9, 32'd500})
      fail("wrong wakes");
    else
      $display("  wakes %h %h %h", wakes[0], wakes[1], wakes[2]);
    setup(9, 200, 1'b1);
  endtask

  task automatic check_bist();
    logic error;
    logic [31:0] status;
    logic [31:0] flags;
    logic [31:0] expected;
    int fault_bank;
    int fault_memory;
    longint start;
    expected = '0;
    if ($value$plusargs("fault_bank=%d", fault_bank) && $value$plusargs("fault_memory=%d", fault_memory))
      expected[6 * fault_bank + fault_memory] = 1'b1;
    $display("bist: one run, expecting fail flags %h", expected);
    start = cycle;
    apb_write(REG_BIST_CONTROL, 32'd1, error);
    if (error)
      fail("BIST start refused");
    apb_write(REG_BIST_CONTROL, 32'd1, error);
    if (!error)
      fail("second start during a run ended OKAY");
    setup(21, 2, 1'b0);
    apb_read(REG_BIST_STATUS, status);
    if (status[1:0] != 2'b01)
      fail("setup during the run ended before the run");
    status = 0;
    while (!status[0] && cycle - start < 20000)
      apb_read(REG_BIST_STATUS, status);
    apb_read(REG_BIST_FAIL, flags);
    $display("  done after about %0d cycles, status %b, fail %h", cycle - start, status[2:0], flags);
    if (status[2:0] != {expected == '0, 2'b01} || flags != expected)
      fail("BIST result");
  endtask

  task automatic check_passthrough();
    $display("pass-through: two cycles");
    @(posedge clk);
    #1 hif_s_data = {16{32'hA5A5_0001}};
    hif_s_side = 32'h1234_5678;
    @(posedge clk);
    #1 hif_s_data = '0;
    @(posedge clk);
    #1 if (hif_n_data != {16{32'hA5A5_0001}} || hif_n_side != 32'h1234_5678)
      fail("pass-through value not there after two edges");
  endtask

  // Stall bank 0 behind a walk that cannot send its wakes
  task automatic stall_bank0();
    setup(0, 30, 1'b0);
    setup(4, 1, 1'b0);
    #1 wake_ready = 1'b0;
    for (int i = 0; i < 30; i++)
      send_queue.push_back(request(OP_BARRIER_ARRIVE, 32'd0, 64'd0, 64'd0, 32'(handle++)));
    send_queue.push_back(request(OP_BARRIER_ARRIVE, 32'd4, 64'd0, 64'd0, 32'(handle++)));
    repeat (100) @(posedge clk);
  endtask

  // The abandoned setup must not end the next write
  task automatic check_presetn_abandoned_setup();
    logic error;
    longint released;
    longint ended;
    $display("presetn: setup abandoned in a stalled bank");
    clear_records();
    stall_bank0();
    fork
      begin
        logic unused;
        apb_write(REG_SETUP, {16'd0, 8'd3, 8'd8}, unused);
      end
      begin
        repeat (40) @(posedge pclk);
        #1234 presetn = 1'b0;
      end
    join_any
    #(7 * PCLK_PERIOD);
    disable fork;
    #1 apb_psel = 1'b0;
    apb_penable = 1'b0;
    presetn = 1'b1;
    fork
      begin
        repeat (60) @(posedge pclk);
        released = cycle;
        #1 wake_ready = 1'b1;
      end
      begin
        apb_write(REG_SETUP, {16'd0, 8'd200, 8'd1}, error);
        ended = cycle;
      end
    join
    if (!error)
      fail("second write ended OKAY, with the abandoned setup's answer");
    if (ended < released)
      fail("second write ended before the abandoned setup");
    $display("  second write ended %0d cycles after the stall cleared, PSLVERR %b", ended - released, error);
    wait_responses(31);
    repeat (200) @(posedge clk);
  endtask

  // The abandoned run's done must not report for the next run
  task automatic check_presetn_abandoned_bist();
    logic error;
    logic [31:0] status;
    longint started;
    $display("presetn: BIST run abandoned on the APB side");
    apb_write(REG_BIST_CONTROL, 32'd1, error);
    repeat (50) @(posedge pclk);
    #3000 presetn = 1'b0;
    #(7 * PCLK_PERIOD);
    presetn = 1'b1;
    apb_read(REG_BIST_STATUS, status);
    if (status[1:0] != 2'b00)
      fail("BIST status survived presetn");
    apb_write(REG_BIST_CONTROL, 32'd1, error);
    started = cycle;
    if (error)
      fail("second BIST start refused");
    status = 0;
    while (!status[0] && cycle - started < 20000)
      apb_read(REG_BIST_STATUS, status);
    $display("  second run done %0d cycles after its start ended", cycle - started);
    if (cycle - started < 1000)
      fail("second run reported the first run's done");
  endtask

  // Core reset alone at a given offset into a setup write
  task automatic core_reset_in_write(input int offset, output logic error);
    fork
      apb_write(REG_SETUP, {16'd0, 8'd2, 8'd13}, error);
      begin
        #(offset);
        rst_n = 1'b0;
        #(7 * PCLK_PERIOD);
        rst_n = 1'b1;
      end
    join
    wait_engine_ready();
  endtask

  task automatic check_core_reset_sweep();
    logic error;
    int okay;
    int refused;
    $display("rst_n alone in every phase of a setup write");
    okay = 0;
    refused = 0;
    for (int offset = 0; offset < 120000; offset += 1700) begin
      core_reset_in_write(offset, error);
      if (error)
        refused++;
      else
        okay++;

      // A fresh setup of the same barrier must succeed and a repeat of it after an arrival must be refused
      clear_records();
      setup(13, 2, 1'b0);
      send_queue.push_back(request(OP_BARRIER_ARRIVE, 32'd13, 64'd0, 64'd0, 32'(handle++)));
      wait_responses(1);
      setup(13, 2, 1'b1);
    end
    $display("  %0d writes ended OKAY before the reset, %0d with PSLVERR", okay, refused);
  endtask

  task automatic check_apb_reset_sweep();
    logic error;
    logic [31:0] status;
    $display("presetn alone in every phase of a setup and a BIST start");
    for (int offset = 0; offset < 80000; offset += 1300) begin
      fork
        begin
          logic unused;
          apb_write(offset % 2 ? REG_SETUP : REG_BIST_CONTROL, offset % 2 ? {16'd0, 8'd1, 8'd17} : 32'd1, unused);
        end
        begin
          #(offset);
          presetn = 1'b0;
        end
      join_any
      wait (presetn == 1'b0);
      #(7 * PCLK_PERIOD);
      disable fork;
      #1 apb_psel = 1'b0;
      apb_penable = 1'b0;
      presetn = 1'b1;

      // The next write gets its own answer: a disarm of an idle barrier is OKAY
      setup(17, 0, 1'b0);
      setup(17, 250, 1'b1);
      apb_read(REG_BIST_STATUS, status);
      if (status[0])
        fail("done shown after presetn");
    end
  endtask

  task automatic check_first_cycle_after_reset();
    logic [31:0] data;
    logic error;
    $display("access in the first cycle after each reset");
    clear_records();
    rst_n = 1'b0;
    #(7 * PCLK_PERIOD);
    @(negedge clk);
    rst_n = 1'b1;
    send_queue.push_back(request(OP_SWAP, 32'd7, 64'd42, 64'd0, 32'(handle)));
    wait_responses(1, 1000);
    if (responses[handle][103:96] != STATUS_OK || responses[handle][63:0] != 64'd0)
      fail("first request after rst_n");
    handle++;
    presetn = 1'b0;
    #(7 * PCLK_PERIOD);
    @(negedge pclk);
    presetn = 1'b1;
    apb_read(REG_ENGINE_STATUS, data);
    if (data[1:0] != 2'b01)
      fail($sformatf("ENGINE_STATUS %b after presetn", data[1:0]));
    apb_write(REG_BIST_FAIL, 32'd0, error);
    if (!error)
      fail("write to BIST_FAIL ended OKAY");
    rst_n = 1'b0;
    repeat (4) @(posedge pclk);
    apb_write(REG_SETUP, {16'd0, 8'd1, 8'd2}, error);
    if (!error)
      fail("setup during core reset ended OKAY");
    apb_read(REG_ENGINE_STATUS, data);
    if (data[1:0] != 2'b10)
      fail($sformatf("ENGINE_STATUS %b in core reset", data[1:0]));
    rst_n = 1'b1;
    wait_engine_ready();
  endtask

  // Check the core ports from the first edge of a core reset
  logic core_reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n && core_reset_seen && (req_ready || rsp_valid || wake_valid))
      fail("port active in core reset");
    core_reset_seen <= !rst_n;
  end

  // Count crossing events on both sides: a reset may cancel one, never create or repeat one
  int apb_commands = 0;
  int core_commands = 0;
  int core_answers = 0;
  int apb_answers = 0;
  int core_dones = 0;
  int apb_dones = 0;

  always @(dut.request_toggle)
    if (dut.apb_reset_n)
      apb_commands++;
  always @(dut.acknowledge_toggle)
    if (dut.core_reset_n)
      core_answers++;
  always @(dut.done_toggle)
    if (dut.core_reset_n)
      core_dones++;

  always @(posedge clk)
    if (dut.u_command_port.request_event)
      core_commands++;
  always @(posedge pclk) begin
    if (dut.u_apb_slave.state == dut.u_apb_slave.STATE_WAIT && dut.u_apb_slave.acknowledge_event)
      apb_answers++;
    if (dut.u_apb_slave.running && dut.u_apb_slave.done_event)
      apb_dones++;
  end

  always @(posedge clk) begin
    if (core_commands > apb_commands)
      fail($sformatf("core took %0d commands, APB sent %0d", core_commands, apb_commands));
    if (apb_answers > core_answers || apb_dones > core_dones)
      fail("APB took an answer or done that the core never sent");
  end

  initial begin
    $display("spine unit test");
    reset_all();
    $display("engine ready at cycle %0d", cycle);
    check_passthrough();
    check_latency();
    check_throughput();
    check_backpressure();
    check_barrier();
    check_bist();
    check_first_cycle_after_reset();
    check_presetn_abandoned_setup();
    check_presetn_abandoned_bist();
    check_core_reset_sweep();
    check_apb_reset_sweep();
    $display("crossing events: %0d commands sent, %0d taken, %0d answers sent, %0d taken, %0d dones sent, %0d taken",
             apb_commands, core_commands, core_answers, apb_answers, core_dones, apb_dones);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(400_000_000);
    $display("FAIL: timeout");
    $finish;
  end

endmodule
