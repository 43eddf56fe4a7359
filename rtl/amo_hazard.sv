// Same-location hazard stage

module amo_hazard
  import amo_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,

  // Queue head
  input  logic [2:0] head_op,
  input  logic [8:0] head_index,

  // Operations ahead, newest first
  input  logic       issue_valid,
  input  logic [2:0] issue_op,
  input  logic [8:0] issue_index,
  input  logic       read_valid,
  input  logic [2:0] read_op,
  input  logic [8:0] read_index,
  input  logic       operand_valid,
  input  logic [2:0] operand_op,
  input  logic [8:0] operand_index,

  // Operand register sources, valid in the read-data cycle
  output logic [3:0] word_select,
  output logic       table_select,
  output logic       result_select,
  output logic       writeback_select,

  // Unit input source, valid in the unit cycle
  output logic       feedback_select
);

  // Location key: {located, barrier, word index or barrier row}
  function automatic logic [10:0] location(input logic [2:0] op, input logic [8:0] index);
    case (op)
      BANK_OP_FETCH_ADD,
      BANK_OP_SWAP,
      BANK_OP_COMPARE_SWAP: return {2'b10, index};
      BANK_OP_ARRIVE,
      BANK_OP_SETUP:        return {2'b11, 3'b000, index[5:0]};
      default:              return '0;
    endcase
  endfunction

  logic [10:0] head_key;
  logic        match_one;
  logic        match_two;
  logic        match_three;
  logic        issue_match_one;
  logic        issue_match_two;
  logic        issue_match_three;
  logic        issue_forward;
  logic [10:0] issue_key;
  logic        read_match_one;

  // Compare the head against the three operations ahead
  assign head_key = location(head_op, head_index);
  assign match_one = head_key[10] && issue_valid && head_key == location(issue_op, issue_index);
  assign match_two = head_key[10] && read_valid && head_key == location(read_op, read_index);
  assign match_three = head_key[10] && operand_valid && head_key == location(operand_op, operand_index);

  // Register the matches with the issued operation
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_match_one <= 1'b0;
      issue_match_two <= 1'b0;
      issue_match_three <= 1'b0;
    end else begin
      issue_match_one <= match_one;
      issue_match_two <= match_two;
      issue_match_three <= match_three;
    end
  end

  // Turn the matches into one-hot selects, newest first
  assign issue_key = location(issue_op, issue_index);
  assign issue_forward = issue_match_one || issue_match_two || issue_match_three;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_select <= '0;
      table_select <= 1'b0;
      result_select <= 1'b0;
      writeback_select <= 1'b0;
      read_match_one <= 1'b0;
      feedback_select <= 1'b0;
    end else begin
      for (int m = 0; m < 4; m++)
        word_select[m] <= issue_key[10:9] == 2'b10 && issue_key[8:7] == 2'(m) && !issue_forward;
      table_select <= issue_key[10:9] == 2'b11 && !issue_forward;
      result_select <= issue_match_two && !issue_match_one;
      writeback_select <= issue_match_three && !issue_match_two && !issue_match_one;
      read_match_one <= issue_match_one;
      feedback_select <= read_match_one;
    end
  end

endmodule
