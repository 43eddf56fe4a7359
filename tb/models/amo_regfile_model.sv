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

  // Find a digit after a prefix in this instance's path
  function automatic int digit_after(string path, string prefix);
    for (int i = 0; i + prefix.len() < path.len(); i++) begin
      if (path.substr(i, i + prefix.len() - 1) == prefix) begin
        byte c = path.getc(i + prefix.len());
        if (c >= "0" && c <= "9")
          return int'(c) - 48;
      end
    end
    return -1;
  endfunction

  function automatic bit contains(string path, string word);
    for (int i = 0; i + word.len() <= path.len(); i++)
      if (path.substr(i, i + word.len() - 1) == word)
        return 1;
    return 0;
  endfunction

  // Select the faulty memory from plusargs
  initial begin
    int    fault_bank;
    int    fault_memory;
    int    bank;
    int    memory;
    string path;

    path = $sformatf("%m");
    faulty = 0;
    bank = digit_after(path, "u_bank");
    memory = digit_after(path, "u_word");
    if (contains(path, "u_waiter"))
      memory = 4;
    if (contains(path, "u_barrier"))
      memory = 5;
    if ($value$plusargs("fault_bank=%d", fault_bank) && $value$plusargs("fault_memory=%d", fault_memory))
      faulty = (bank == fault_bank) && (memory == fault_memory);
    if (faulty)
      $display("memory model: stuck-at-1 fault on row 1 bit 0 of %s", path);
  end

  // Write with bit mask
  always @(posedge wclk) begin
    if (wen_in)
      rows[waddr_in] <= (rows[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Read the old contents, unknown on a same-row write
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= 'x;
      else if (faulty && raddr_in == 1)
        rdata_out <= rows[raddr_in] | 64'd1;
      else
        rdata_out <= rows[raddr_in];
    end
  end

endmodule
