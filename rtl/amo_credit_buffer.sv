// Per-bank buffer with credit return

module amo_credit_buffer #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  // From the bank, sent only with a credit
  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,
  output logic             credit,

  // Head, bypassed when the buffer is empty
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop,

  output logic             empty
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    stored;
  logic                    bypass;
  logic                    write;
  logic                    read;

  assign stored = count != '0;
  assign head_valid = stored || push_valid;
  assign head_data = stored ? storage[read_pointer] : push_data;
  assign empty = !head_valid;

  assign bypass = !stored && pop;
  assign write = push_valid && !bypass;
  assign read = stored && pop;

  // Write every pushed word at the tail, since a bypassed one is never counted
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (push_valid && write_pointer == POINTER_BITS'(entry))
        storage[entry] <= push_data;
    end
  end

  // Pointers and fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (read)
        read_pointer <= read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      if (write)
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      if (write && !read)
        count <= count + 1'b1;
      else if (read && !write)
        count <= count - 1'b1;
    end
  end

  // Return one credit for every word that leaves
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit <= 1'b0;
    else
      credit <= pop;
  end

endmodule
