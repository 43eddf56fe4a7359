// 64-bit atomic unit

module amo_alu
  import amo_pkg::*;
(
  input  logic        clk,

  // Operand sources in the read-data cycle
  input  logic [63:0] word_data,
  input  logic [63:0] table_data,
  input  logic        result_select,
  input  logic        writeback_select,

  // Operation in the unit cycle
  input  logic        feedback_select,
  input  logic [2:0]  op,
  input  logic [63:0] operand_a,
  input  logic [63:0] operand_b,
  input  logic [63:0] barrier_value,
  output logic [63:0] old_value,

  // Result register, written back in the next cycle
  output logic [63:0] result
);

  logic [63:0] operand;
  logic [63:0] writeback;
  logic [63:0] sum;
  logic [63:0] result_next;

  // Forward mux into the operand register
  // The third operation ahead writes in the cycle of this read, so the memory data is
  // unknown and the write-back register must replace it entirely.
  always_ff @(posedge clk) begin
    operand <= word_data
             | table_data
             | ({64{result_select}} & result)
             | ({64{writeback_select}} & writeback);
  end

  // Feed the result of the operation directly ahead back in
  assign old_value = feedback_select ? result : operand;

  // Compute the new value
  assign sum = old_value + operand_a;

  always_comb begin
    case (op)
      BANK_OP_FETCH_ADD:    result_next = sum;
      BANK_OP_SWAP:         result_next = operand_a;
      BANK_OP_COMPARE_SWAP: result_next = (old_value == operand_a) ? operand_b : old_value;
      default:              result_next = barrier_value;
    endcase
  end

  // Register the result and keep it one more cycle for the third operation behind
  always_ff @(posedge clk) begin
    result <= result_next;
    writeback <= result;
  end

endmodule
