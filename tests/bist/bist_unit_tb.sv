// BIST unit testbench

module bist_unit_tb;
  import amo_pkg::*;

  localparam int ROWS = 128;
  localparam int BARRIER_ROWS = 64;
  localparam int BARRIER_MEMORY = BANK_MEMORIES - 1;
  localparam int RESET_CYCLES = 4;
  localparam int ABORT_CYCLES = 700;
  localparam int TIMEOUT_CYCLES = 5000;

  typedef logic [8:0] operation_t;

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     start = 1'b0;
  logic                     done;
  logic [BANK_MEMORIES-1:0] fail;
  logic                     clearing;
  logic                     clear_done_pulse;
  logic                     read_enable [BANK_MEMORIES];
  logic [6:0]               read_row [BANK_MEMORIES];
  logic [63:0]              read_data [BANK_MEMORIES];
  logic                     write_enable [BANK_MEMORIES];
  logic [6:0]               write_row [BANK_MEMORIES];
  logic [63:0]              write_data [BANK_MEMORIES];

  int                       errors = 0;
  int                       fault_bank = -1;
  int                       fault_memory = -1;
  int                       flip_memory = -1;
  logic                     flipped = 1'b0;
  int                       flip_after = 0;
  logic [BANK_MEMORIES-1:0] expected_fail = '0;
  int                       clear_pulses = 0;
  logic                     pulse_seen = 1'b0;
  logic                     x_check = 1'b0;
  logic                     tracing = 1'b0;
  operation_t               expected_ops [$];
  int                       traced_ops = 0;
  int                       cycles;

  always #5 clk = ~clk;

  bist_unit_bank u_bank0 (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .done(done),
    .fail(fail),
    .clearing(clearing),
    .clear_done_pulse(clear_done_pulse),
    .read_enable(read_enable),
    .read_row(read_row),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_row(write_row),
    .write_data(write_data)
  );

  // Report an error
  task automatic error(input string message);
    errors++;
    if (errors <= 20)
      $display("bist_unit: ERROR at %0t: %s", $time, message);
  endtask

  function automatic int rows_of(input int memory);
    return memory == BARRIER_MEMORY ? BARRIER_ROWS : ROWS;
  endfunction

  function automatic logic [63:0] pattern(input int memory, input int row);
    return {8'ha5, 8'(memory), 16'(row), 32'h5a5a_c3c3} ^ {64{row[0]}};
  endfunction

  // Check one macro for a read and a write of one row
  task automatic check_collision(input string name, input logic read, input logic write,
                                 input logic [6:0] read_address, input logic [6:0] write_address);
    if (read && write && read_address == write_address)
      error($sformatf("%s reads and writes row %0d in one cycle", name, read_address));
  endtask

  always @(negedge clk) begin
    check_collision("u_word0", u_bank0.u_word0.u_ram.ren_in, u_bank0.u_word0.u_ram.wen_in,
                    u_bank0.u_word0.u_ram.raddr_in, u_bank0.u_word0.u_ram.waddr_in);
    check_collision("u_word1", u_bank0.u_word1.u_ram.ren_in, u_bank0.u_word1.u_ram.wen_in,
                    u_bank0.u_word1.u_ram.raddr_in, u_bank0.u_word1.u_ram.waddr_in);
    check_collision("u_word2", u_bank0.u_word2.u_ram.ren_in, u_bank0.u_word2.u_ram.wen_in,
                    u_bank0.u_word2.u_ram.raddr_in, u_bank0.u_word2.u_ram.waddr_in);
    check_collision("u_word3", u_bank0.u_word3.u_ram.ren_in, u_bank0.u_word3.u_ram.wen_in,
                    u_bank0.u_word3.u_ram.raddr_in, u_bank0.u_word3.u_ram.waddr_in);
    check_collision("u_waiter", u_bank0.u_waiter.u_ram.ren_in, u_bank0.u_waiter.u_ram.wen_in,
                    u_bank0.u_waiter.u_ram.raddr_in, u_bank0.u_waiter.u_ram.waddr_in);
    check_collision("u_barrier", u_bank0.u_barrier.u_ram.ren_in, u_bank0.u_barrier.u_ram.wen_in,
                    {1'b0, u_bank0.u_barrier.u_ram.raddr_in}, {1'b0, u_bank0.u_barrier.u_ram.waddr_in});
  end

  // Check that control outputs and macro enables are known after the first reset edge
  always @(negedge clk) begin
    logic [25:0] controls;
    controls = {done, fail, clearing, clear_done_pulse,
                u_bank0.bist_mode, u_bank0.bist_read_enable, u_bank0.bist_write_enable,
                u_bank0.bist_barrier_read_enable, u_bank0.bist_barrier_write_enable,
                u_bank0.u_word0.u_ram.ren_in, u_bank0.u_word0.u_ram.wen_in,
                u_bank0.u_word1.u_ram.ren_in, u_bank0.u_word1.u_ram.wen_in,
                u_bank0.u_word2.u_ram.ren_in, u_bank0.u_word2.u_ram.wen_in,
                u_bank0.u_word3.u_ram.ren_in, u_bank0.u_word3.u_ram.wen_in,
                u_bank0.u_waiter.u_ram.ren_in, u_bank0.u_waiter.u_ram.wen_in,
                u_bank0.u_barrier.u_ram.ren_in, u_bank0.u_barrier.u_ram.wen_in};
    // Icarus 13 returns 1 from $isunknown on this concatenation, so the XOR reduction is used instead.
    if (x_check && ^controls === 1'bx)
      error($sformatf("unknown control output or macro enable: %b", controls));
  end

  // Count clear pulses and check their width
  always @(negedge clk) begin
    if (clear_done_pulse === 1'b1) begin
      clear_pulses++;
      if (pulse_seen)
        error("clear_done_pulse is high for two cycles");
    end
    pulse_seen = clear_done_pulse === 1'b1;
  end

  // Check every BIST operation against the expected March C- sequence
  always @(negedge clk) begin
    operation_t actual;
    operation_t wanted;
    logic [6:0] row;
    if (tracing && (u_bank0.bist_read_enable || u_bank0.bist_write_enable)) begin
      row = u_bank0.bist_write_enable ? u_bank0.bist_write_row : u_bank0.bist_read_row;
      actual = {u_bank0.bist_write_enable, row, u_bank0.bist_write_data[0]};
      traced_ops++;
      if (u_bank0.bist_read_enable && u_bank0.bist_write_enable)
        error("BIST reads and writes in one cycle");
      if (!u_bank0.bist_mode)
        error("BIST operation without bist_mode");
      if (u_bank0.bist_read_row != u_bank0.bist_write_row)
        error("BIST read and write rows differ");
      if (u_bank0.bist_barrier_read_enable !== (u_bank0.bist_read_enable && !row[6]))
        error($sformatf("barrier read enable wrong on row %0d", row));
      if (u_bank0.bist_barrier_write_enable !== (u_bank0.bist_write_enable && !row[6]))
        error($sformatf("barrier write enable wrong on row %0d", row));
      if (u_bank0.bist_write_enable && u_bank0.bist_write_data !== {64{actual[0]}})
        error("BIST write data is not a solid background");
      if (expected_ops.size() == 0) begin
        error($sformatf("unexpected BIST operation on row %0d", row));
      end else begin
        wanted = expected_ops.pop_front();
        if (actual[8:1] != wanted[8:1] || (wanted[8] && actual[0] != wanted[0]))
          error($sformatf("BIST operation %0d: got %s row %0d value %0d, expected %s row %0d value %0d",
                          traced_ops, actual[8] ? "write" : "read", actual[7:1], actual[0],
                          wanted[8] ? "write" : "read", wanted[7:1], wanted[0]));
      end
    end
  end

  // Queue expected operations as {write, row, value}
  task automatic add_operation(input logic write, input int row, input logic value);
    expected_ops.push_back({write, 7'(row), value});
  endtask

  task automatic expect_clear_pass();
    for (int r = 0; r < ROWS; r++)
      add_operation(1'b1, r, 1'b0);
  endtask

  task automatic expect_march();
    for (int r = 0; r < ROWS; r++)
      add_operation(1'b1, r, 1'b0);
    for (int r = 0; r < ROWS; r++) begin
      add_operation(1'b0, r, 1'b0);
      add_operation(1'b1, r, 1'b1);
    end
    for (int r = 0; r < ROWS; r++) begin
      add_operation(1'b0, r, 1'b1);
      add_operation(1'b1, r, 1'b0);
    end
    for (int r = ROWS - 1; r >= 0; r--) begin
      add_operation(1'b0, r, 1'b0);
      add_operation(1'b1, r, 1'b1);
    end
    for (int r = ROWS - 1; r >= 0; r--) begin
      add_operation(1'b0, r, 1'b1);
      add_operation(1'b1, r, 1'b0);
    end
    for (int r = 0; r < ROWS; r++)
      add_operation(1'b0, r, 1'b0);
  endtask

  // Write a pattern into every row through the functional ports
  task automatic fill_memories();
    for (int r = 0; r <= ROWS; r++) begin
      @(negedge clk);
      for (int m = 0; m < BANK_MEMORIES; m++) begin
        write_enable[m] = r < rows_of(m);
        write_row[m] = 7'(r);
        write_data[m] = pattern(m, r);
      end
    end
    $display("bist_unit: wrote a pattern into every row");
  endtask

  // Read every row through the functional ports and expect zeros, apart from the stuck bit
  task automatic check_memories(input string when);
    int          bad;
    logic [63:0] wanted;
    bad = 0;
    for (int r = 0; r <= ROWS; r++) begin
      @(negedge clk);
      if (r > 0) begin
        for (int m = 0; m < BANK_MEMORIES; m++) begin
          if (r - 1 < rows_of(m)) begin
            wanted = (fault_bank == 0 && fault_memory == m && r - 1 == 1) ? 64'd1 : 64'd0;
            if (read_data[m] !== wanted) begin
              bad++;
              error($sformatf("%s: memory %0d row %0d reads %h", when, m, r - 1, read_data[m]));
            end
          end
        end
      end
      for (int m = 0; m < BANK_MEMORIES; m++) begin
        read_enable[m] = r < rows_of(m);
        read_row[m] = 7'(r);
      end
    end
    $display("bist_unit: %s, %0d rows read back, %0d wrong", when, 5 * ROWS + BARRIER_ROWS, bad);
  endtask

  // Wait for the clear pass after reset
  task automatic wait_clear_done(input string when);
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
      if (cycles > TIMEOUT_CYCLES)
        $fatal(1, "bist_unit: no clear_done_pulse %s", when);
    end while (clear_done_pulse !== 1'b1);
    $display("bist_unit: clear pass %s ended %0d cycles after reset", when, cycles);
    if (expected_ops.size() != 0)
      error($sformatf("%0d clear operations missing", expected_ops.size()));
    if (done !== 1'b0 || fail !== '0 || clearing !== 1'b0)
      error($sformatf("after the clear pass done %b fail %b clearing %b", done, fail, clearing));
  endtask

  // Pulse start for one cycle
  task automatic pulse_start();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    if (done !== 1'b0 || clearing !== 1'b1)
      error($sformatf("after start done %b clearing %b", done, clearing));
  endtask

  // Clear bit 63 of one row between its w1 and its r1, which only an r1 read catches
  localparam int FLIP_ROW = 50;

  always @(negedge clk) begin
    if (tracing && !flipped && flip_memory >= 0 && flip_after > 0 && traced_ops >= flip_after) begin
      case (flip_memory)
        0: u_bank0.u_word0.u_ram.u_model.rows[FLIP_ROW][63] = 1'b0;
        1: u_bank0.u_word1.u_ram.u_model.rows[FLIP_ROW][63] = 1'b0;
        2: u_bank0.u_word2.u_ram.u_model.rows[FLIP_ROW][63] = 1'b0;
        3: u_bank0.u_word3.u_ram.u_model.rows[FLIP_ROW][63] = 1'b0;
        4: u_bank0.u_waiter.u_ram.u_model.rows[FLIP_ROW][63] = 1'b0;
        5: u_bank0.u_barrier.u_ram.u_model.rows[FLIP_ROW][63] = 1'b0;
        default: ;
      endcase
      flipped = 1'b1;
      $display("bist_unit: cleared bit 63 of row %0d in memory %0d", FLIP_ROW, flip_memory);
    end
  end

  initial begin
    int pulses;

    // Read the fault plusargs
    void'($value$plusargs("fault_bank=%d", fault_bank));
    void'($value$plusargs("fault_memory=%d", fault_memory));
    void'($value$plusargs("flip_memory=%d", flip_memory));
    if (fault_bank == 0 && fault_memory >= 0 && fault_memory < BANK_MEMORIES)
      expected_fail[fault_memory] = 1'b1;
    if (flip_memory >= 0 && flip_memory < BANK_MEMORIES)
      expected_fail[flip_memory] = 1'b1;
    $display("bist_unit: fault_bank %0d fault_memory %0d flip_memory %0d, expecting fail %b",
             fault_bank, fault_memory, flip_memory, expected_fail);

    for (int m = 0; m < BANK_MEMORIES; m++) begin
      read_enable[m] = 1'b0;
      read_row[m] = '0;
      write_enable[m] = 1'b0;
      write_row[m] = '0;
      write_data[m] = '0;
    end

    // Reset and clear
    $display("bist_unit: reset");
    @(posedge clk);
    @(negedge clk);
    x_check = 1'b1;
    repeat (RESET_CYCLES - 1)
      @(negedge clk);
    expect_clear_pass();
    tracing = 1'b1;
    rst_n = 1'b1;
    wait_clear_done("after reset");
    check_memories("after reset");

    // Full run
    fill_memories();
    expect_march();
    expect_clear_pass();
    pulses = clear_pulses;
    flip_after = traced_ops + 3 * ROWS;
    $display("bist_unit: start");
    pulse_start();
    cycles = 1;
    while (done !== 1'b1) begin
      @(negedge clk);
      cycles++;
      if (cycles > TIMEOUT_CYCLES)
        $fatal(1, "bist_unit: BIST run does not end");
    end
    $display("bist_unit: BIST run took %0d cycles from start to done, %0d operations traced", cycles, traced_ops);
    $display("bist_unit: fail %b, expected %b", fail, expected_fail);
    if (fail !== expected_fail)
      error($sformatf("fail %b, expected %b", fail, expected_fail));
    if (clearing !== 1'b0)
      error("clearing high after done");
    if (clear_pulses != pulses)
      error("clear_done_pulse after a BIST run");
    if (expected_ops.size() != 0)
      error($sformatf("%0d BIST operations missing", expected_ops.size()));
    check_memories("after the run");
    if (done !== 1'b1 || fail !== expected_fail)
      error("done or fail changed while idle");

    // Reset in the middle of a run
    tracing = 1'b0;
    $display("bist_unit: start, then reset after %0d cycles", ABORT_CYCLES);
    pulse_start();
    repeat (ABORT_CYCLES)
      @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES)
      @(negedge clk);
    if (done !== 1'b0 || fail !== '0 || clearing !== 1'b1)
      error($sformatf("in reset done %b fail %b clearing %b", done, fail, clearing));
    expected_ops.delete();
    expect_clear_pass();
    tracing = 1'b1;
    rst_n = 1'b1;
    wait_clear_done("after a reset in a run");
    check_memories("after a reset in a run");
    repeat (10)
      @(negedge clk);
    if (done !== 1'b0)
      error("done rose after an abandoned run");

    if (errors == 0) begin
      $display("bist_unit: PASS");
      $finish;
    end else begin
      $fatal(1, "bist_unit: FAIL with %0d errors", errors);
    end
  end

endmodule
