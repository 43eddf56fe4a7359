// Per-bank buffer with credit return

module amo_credit_buffer #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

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

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_step;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_step;
  logic [DEPTH-1:0]        filled;
  logic [DEPTH-1:0]        filled_kept;
  logic [DEPTH-1:0]        filled_popped;
  logic                    stored;
  logic                    write;
  logic                    read;

  assign stored = filled[0];
  assign head_valid = stored || push_valid;
  assign head_data = stored ? storage[read_pointer] : push_data;
  assign empty = !head_valid;

  // A bypassed word is neither written nor read
  assign write = push_valid && (stored || !pop);
  assign read = stored && pop;

  // Write every pushed word at the tail, since a bypassed one is never counted
  // Each entry has its own clock gate, so the bank's data reaches the flops with nothing in front. The entries
  // are registers of their own rather than one array, so that synthesis infers no memory across the gated clocks.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    amo_clock_gate u_clock_gate (
      .clk(clk),
      .enable(push_valid && write_pointer == POINTER_BITS'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_data;
    end

    assign storage[entry] = word;
  end

  // Step the pointers ahead of time
  assign read_pointer_step = read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
  assign write_pointer_step = write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      if (read)
        read_pointer <= read_pointer_step;
      if (write)
        write_pointer <= write_pointer_step;
    end
  end

  // Keep the fill level as a thermometer code
  // The push arrives late from the bank and the pop later still through the merge, so each only picks between
  // shifted copies, the pop last. A pop with nothing stored shifts zeros and changes nothing.
  assign filled_kept = push_valid ? {filled[DEPTH-2:0], 1'b1} : filled;
  assign filled_popped = push_valid ? filled : {1'b0, filled[DEPTH-1:1]};

  always_ff @(posedge clk) begin
    if (!rst_n)
      filled <= '0;
    else
      filled <= pop ? filled_popped : filled_kept;
  end

  // Return one credit for every word that leaves
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit <= 1'b0;
    else
      credit <= pop;
  end

endmodule
