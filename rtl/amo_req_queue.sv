// Bank request queue

module amo_req_queue
  import amo_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,

  // From the bank input register
  input  logic                      push_valid,
  input  logic [BANK_REQ_WIDTH-1:0] push_data,
  output logic                      push_ready,

  // Queue head
  output logic                      head_valid,
  output logic [BANK_REQ_WIDTH-1:0] head_data,
  output logic                      head_first,
  input  logic                      pop,

  // Completion check in the operand stage
  input  logic                      retire,
  input  logic                      rewind
);

  // An issued operation keeps its entry until it passes the completion check, because a
  // completion that meets a walk is cancelled with the three operations behind it and
  // issued again. Those four entries come on top of QUEUE_DEPTH and carry no credit.
  localparam int REPLAY_SLOTS = 4;
  localparam int ENTRIES = QUEUE_DEPTH + REPLAY_SLOTS;
  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int FRESH_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(ENTRIES - 1);

  logic [BANK_REQ_WIDTH-1:0] entries [ENTRIES];
  logic [POINTER_BITS-1:0]   write_pointer;
  logic [POINTER_BITS-1:0]   issue_pointer;
  logic [POINTER_BITS-1:0]   retire_pointer;
  logic [FRESH_BITS-1:0]     fresh_count;
  logic [2:0]                held_count;
  logic [2:0]                replay_count;
  logic                      push;
  logic                      pop_first;
  logic                      pop_replay;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == LAST_ENTRY) ? '0 : pointer + 1'b1;
  endfunction

  // Decode the handshakes
  assign push_ready = fresh_count != FRESH_BITS'(QUEUE_DEPTH);
  assign push = push_valid && push_ready;
  assign head_valid = (fresh_count != '0) || (replay_count != '0);
  assign head_first = replay_count == '0;
  assign pop_first = pop && head_first;
  assign pop_replay = pop && !head_first;

  // Read the head
  assign head_data = entries[issue_pointer];

  // Write a new operation
  always_ff @(posedge clk) begin
    if (push)
      entries[write_pointer] <= push_data;
  end

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      issue_pointer <= '0;
      retire_pointer <= '0;
      fresh_count <= '0;
      held_count <= '0;
      replay_count <= '0;
    end else begin
      if (push)
        write_pointer <= advance(write_pointer);

      fresh_count <= fresh_count + FRESH_BITS'(push) - FRESH_BITS'(pop_first);

      if (rewind) begin
        issue_pointer <= retire_pointer;
        held_count <= held_count + 3'(pop_first);
        replay_count <= held_count + 3'(pop_first);
      end else begin
        if (pop)
          issue_pointer <= advance(issue_pointer);
        if (retire)
          retire_pointer <= advance(retire_pointer);
        held_count <= held_count + 3'(pop_first) - 3'(retire);
        replay_count <= replay_count - 3'(pop_replay);
      end
    end
  end

endmodule
