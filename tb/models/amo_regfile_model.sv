// 1R1W register file model

module amo_regfile_model #(
  parameter int ROWS = 128,
  parameter int ADDRESS_BITS = 7
) (
  input  logic                    rclk,
  input  logic                    wclk,
  input  logic                    ren_in,
  input  logic                    wen_in,
  input  logic [ADDRESS_BITS-1:0] raddr_in,
  input  logic [ADDRESS_BITS-1:0] waddr_in,
  input  logic [63:0]             wdata_in,
  input  logic [63:0]             wmask_in,
  output logic [63:0]             rdata_out
);

  logic [63:0] rows [ROWS];
  logic        faulty;
  logic        coupled;
  logic        stuck_value;
  logic [63:0] fault_mask;
  int          fault_row;
  int          aggressor_row;
  logic [63:0] second_mask;

  // Find the last place of a word in this instance's path
  function automatic int last_index(string path, string word);
    int found;
    found = -1;
    for (int i = 0; i + word.len() <= path.len(); i++)
      if (path.substr(i, i + word.len() - 1) == word)
        found = i;
    return found;
  endfunction

  // Read the digit that follows a word, or -1
  function automatic int digit_at(string path, int place);
    byte c;
    if (place < 0 || place >= path.len())
      return -1;
    c = path[place];
    if (c >= "0" && c <= "9")
      return int'(c) - 48;
    return -1;
  endfunction

  // Select the faulty memory from plusargs
  initial begin
    int    fault_bank;
    int    fault_memory;
    int    fault_value;
    int    fault_bit;
    int    aggressor;
    int    second_bank;
    int    second_memory;
    int    second_bit;
    int    bank;
    int    memory;
    int    word_place;
    int    waiter_place;
    int    barrier_place;
    string path;

    path = $sformatf("%m");
    faulty = 0;
    coupled = 0;
    stuck_value = 1'b1;
    aggressor_row = -1;
    bank = digit_at(path, last_index(path, "u_bank") + 6);

    // Number a bank that stands alone, outside the top level, as bank 0
    if (bank < 0)
      bank = 0;

    word_place = last_index(path, "u_word");
    waiter_place = last_index(path, "u_waiter");
    barrier_place = last_index(path, "u_barrier");
    memory = -1;
    if (word_place > waiter_place && word_place > barrier_place)
      memory = digit_at(path, word_place + 6);
    else if (waiter_place > barrier_place)
      memory = 4;
    else if (barrier_place >= 0)
      memory = 5;
    if ($value$plusargs("fault_bank=%d", fault_bank) && $value$plusargs("fault_memory=%d", fault_memory))
      faulty = (bank == fault_bank) && (memory == fault_memory);

    // Place the fault in every bank, in a memory that moves on by one from bank to bank
    if ($test$plusargs("fault_every_bank") && $value$plusargs("fault_memory=%d", fault_memory))
      faulty = (memory >= 0) && (memory == (fault_memory + bank) % 6);

    if ($value$plusargs("fault_value=%d", fault_value))
      stuck_value = (fault_value != 0);
    if (!$value$plusargs("fault_bit=%d", fault_bit) || fault_bit < 0 || fault_bit > 63)
      fault_bit = 0;
    fault_mask = 64'd1 << fault_bit;
    if (!$value$plusargs("fault_row=%d", fault_row) || fault_row < 0 || fault_row >= ROWS)
      fault_row = 1;
    if ($value$plusargs("fault_aggressor=%d", aggressor) && aggressor >= 0 && aggressor < ROWS && aggressor != fault_row) begin
      coupled = 1;
      aggressor_row = aggressor;
    end
    if (faulty && coupled)
      $display("memory model: coupling fault from row %0d to row %0d bit %0d of %s", aggressor_row, fault_row, fault_bit, path);
    else if (faulty)
      $display("memory model: stuck-at-%0d fault on row %0d bit %0d of %s", stuck_value, fault_row, fault_bit, path);

    // Add a stuck-at-0 bit on row 1 of one more memory
    second_mask = '0;
    if ($value$plusargs("second_bank=%d", second_bank) && $value$plusargs("second_memory=%d", second_memory)
        && bank == second_bank && memory == second_memory) begin
      if (!$value$plusargs("second_bit=%d", second_bit) || second_bit < 0 || second_bit > 63)
        second_bit = 0;
      if (faulty)
        $fatal(1, "memory model: the second fault falls in %s, which is faulty already", path);
      second_mask = 64'd1 << second_bit;
      $display("memory model: second stuck-at-0 fault on row 1 bit %0d of %s", second_bit, path);
    end
  end

  // Write with bit mask
  always @(posedge wclk) begin
    logic [63:0] written;
    if (wen_in) begin
      written = (rows[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      rows[waddr_in] <= written;

      // Set the victim bit when the aggressor bit rises from a known 0
      if (faulty && coupled && int'(waddr_in) == aggressor_row && (rows[waddr_in] & fault_mask) === 64'd0 && (written & fault_mask) != 0)
        rows[fault_row] <= rows[fault_row] | fault_mask;
    end
  end

  // Read the old contents, unknown on a same-row write
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= 'x;
      else if (faulty && !coupled && int'(raddr_in) == fault_row)
        rdata_out <= stuck_value ? (rows[raddr_in] | fault_mask) : (rows[raddr_in] & ~fault_mask);
      else if (int'(raddr_in) == 1)
        rdata_out <= rows[raddr_in] & ~second_mask;
      else
        rdata_out <= rows[raddr_in];
    end
  end

endmodule
