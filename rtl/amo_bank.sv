// Bank partition

module amo_bank
  import amo_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Operations from the spine
  input  logic                        req_valid,
  input  logic [BANK_REQ_WIDTH-1:0]   req_data,
  output logic                        req_credit,

  // Responses to the spine
  output logic                        rsp_valid,
  output logic [BANK_RSP_WIDTH-1:0]   rsp_data,
  input  logic                        rsp_credit,

  // Wakes to the spine
  output logic                        wake_valid,
  output logic [BANK_WAKE_WIDTH-1:0]  wake_data,
  input  logic                        wake_credit,

  output logic                        idle,

  // Memory BIST
  input  logic                        bist_start,
  output logic                        bist_done,
  output logic [BANK_MEMORIES-1:0]    bist_fail,

  // Scan
  input  logic                        scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out
);

  localparam int RSP_CREDIT_BITS = $clog2(RSP_BUFFER_DEPTH + 1);
  localparam int GRANT_BITS = $clog2(REQUEST_CREDITS + 1);

  function automatic logic is_atomic(input logic [2:0] op);
    return op == BANK_OP_FETCH_ADD || op == BANK_OP_SWAP || op == BANK_OP_COMPARE_SWAP;
  endfunction

  function automatic logic is_barrier(input logic [2:0] op);
    return op == BANK_OP_ARRIVE || op == BANK_OP_SETUP;
  endfunction

  // Reset and input pins
  logic                       reset_n;
  logic                       rsp_credit_in;
  logic                       wake_credit_in;
  logic                       bist_start_in;
  logic                       input_valid;
  logic [BANK_REQ_WIDTH-1:0]  input_data;

  // Queue and issue
  logic                       push_ready;
  logic                       head_valid;
  logic [BANK_REQ_WIDTH-1:0]  head_data;
  logic                       head_first;
  logic                       issue_fire;
  logic                       request_leave;
  logic                       replay_wait;
  logic [RSP_CREDIT_BITS-1:0] rsp_credits;
  logic [RSP_CREDIT_BITS-1:0] rsp_refund;
  logic [GRANT_BITS-1:0]      grant_owed;

  // Pipeline stages
  logic                       issue_valid;
  logic [2:0]                 issue_op;
  logic [8:0]                 issue_index;
  logic [63:0]                issue_operand_a;
  logic [63:0]                issue_operand_b;
  logic [31:0]                issue_handle;
  logic                       read_valid;
  logic [2:0]                 read_op;
  logic [8:0]                 read_index;
  logic [63:0]                read_operand_a;
  logic [63:0]                read_operand_b;
  logic [31:0]                read_handle;
  logic                       operand_valid;
  logic [2:0]                 operand_op;
  logic [8:0]                 operand_index;
  logic [63:0]                operand_a;
  logic [63:0]                operand_b;
  logic [31:0]                operand_handle;
  logic                       result_valid;
  logic [2:0]                 result_op;
  logic [8:0]                 result_index;
  logic                       stall;
  logic                       retire;

  // Forwarding and data
  logic [3:0]                 word_select;
  logic                       table_select;
  logic                       result_select;
  logic                       writeback_select;
  logic                       feedback_select;
  logic [63:0]                word_data;
  logic [63:0]                table_data;
  logic [63:0]                old_value;
  logic [63:0]                result;
  logic [63:0]                barrier_value;
  logic [7:0]                 barrier_status;
  logic [7:0]                 barrier_count;
  logic                       walk_busy;
  logic                       barrier_busy;

  // Response
  logic                       response_setup;
  logic [7:0]                 response_status;
  logic [63:0]                response_value;

  // BIST
  logic                       clearing;
  logic                       clear_done_pulse;
  logic                       bist_mode;
  logic                       bist_read_enable;
  logic [6:0]                 bist_read_row;
  logic                       bist_write_enable;
  logic [6:0]                 bist_write_row;
  logic [63:0]                bist_write_data;
  logic                       bist_barrier_read_enable;
  logic                       bist_barrier_write_enable;
  logic [63:0]                word_memory_data [4];
  logic [63:0]                memory_data [BANK_MEMORIES];

  // Register the reset once more at the partition edge
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Capture the credit and BIST pins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_credit_in <= 1'b0;
      wake_credit_in <= 1'b0;
      bist_start_in <= 1'b0;
    end else begin
      rsp_credit_in <= rsp_credit;
      wake_credit_in <= wake_credit;
      bist_start_in <= bist_start;
    end
  end

  // Bank input register, held while the queue is full
  always_ff @(posedge clk) begin
    if (!reset_n)
      input_valid <= 1'b0;
    else if (!input_valid || push_ready)
      input_valid <= req_valid;
  end

  always_ff @(posedge clk) begin
    if (!input_valid || push_ready)
      input_data <= req_data;
  end

  // Request queue
  amo_req_queue u_queue (
    .clk(clk),
    .reset_n(reset_n),
    .push_valid(input_valid),
    .push_data(input_data),
    .push_ready(push_ready),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_first(head_first),
    .pop(issue_fire),
    .retire(retire),
    .rewind(stall)
  );

  // Issue with a response credit, outside the clear pass and any held completion
  assign issue_fire = head_valid && rsp_credits != '0 && !clearing && !replay_wait;
  assign request_leave = issue_fire && head_first;
  assign retire = operand_valid && !stall;

  // Wait for the walk after a held completion
  always_ff @(posedge clk) begin
    if (!reset_n)
      replay_wait <= 1'b0;
    else
      replay_wait <= stall || (replay_wait && walk_busy);
  end

  // Count response credits and return those of cancelled operations
  assign rsp_refund = stall ? RSP_CREDIT_BITS'(1) + RSP_CREDIT_BITS'(read_valid) + RSP_CREDIT_BITS'(issue_valid) : '0;

  always_ff @(posedge clk) begin
    if (!reset_n)
      rsp_credits <= RSP_CREDIT_BITS'(RSP_BUFFER_DEPTH);
    else
      rsp_credits <= rsp_credits
                   - RSP_CREDIT_BITS'(issue_fire && !stall)
                   + RSP_CREDIT_BITS'(rsp_credit_in)
                   + rsp_refund;
  end

  // Grant the request credits after the reset clear pass, then one per queue exit
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_owed <= '0;
      req_credit <= 1'b0;
    end else begin
      if (clear_done_pulse)
        grant_owed <= GRANT_BITS'(REQUEST_CREDITS);
      else if (grant_owed != '0 && !request_leave)
        grant_owed <= grant_owed - 1'b1;
      req_credit <= request_leave || grant_owed != '0;
    end
  end

  // Pipeline valids, cleared behind a held completion
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
      read_valid <= 1'b0;
      operand_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      issue_valid <= issue_fire && !stall;
      read_valid <= issue_valid && !stall;
      operand_valid <= read_valid && !stall;
      result_valid <= operand_valid && !stall;
    end
  end

  // Pipeline fields
  always_ff @(posedge clk) begin
    {issue_op, issue_index, issue_operand_a, issue_operand_b, issue_handle} <= head_data;
    read_op <= issue_op;
    read_index <= issue_index;
    read_operand_a <= issue_operand_a;
    read_operand_b <= issue_operand_b;
    read_handle <= issue_handle;
    operand_op <= read_op;
    operand_index <= read_index;
    operand_a <= read_operand_a;
    operand_b <= read_operand_b;
    operand_handle <= read_handle;
    result_op <= operand_op;
    result_index <= operand_index;
  end

  // Hazard compare at the queue head
  amo_hazard u_hazard (
    .clk(clk),
    .reset_n(reset_n),
    .head_op(head_data[BANK_REQ_WIDTH-1 -: 3]),
    .head_index(head_data[BANK_REQ_WIDTH-4 -: 9]),
    .issue_valid(issue_valid),
    .issue_op(issue_op),
    .issue_index(issue_index),
    .read_valid(read_valid),
    .read_op(read_op),
    .read_index(read_index),
    .operand_valid(operand_valid),
    .operand_op(operand_op),
    .operand_index(operand_index),
    .word_select(word_select),
    .table_select(table_select),
    .result_select(result_select),
    .writeback_select(writeback_select),
    .feedback_select(feedback_select)
  );

  // Word memories
  amo_word_store u_word_store (
    .clk(clk),
    .read_enable(issue_valid && is_atomic(issue_op)),
    .read_index(issue_index),
    .word_select(word_select),
    .read_data(word_data),
    .write_enable(result_valid && is_atomic(result_op)),
    .write_index(result_index),
    .write_data(result),
    .bist_mode(bist_mode),
    .bist_read_enable(bist_read_enable),
    .bist_read_row(bist_read_row),
    .bist_write_enable(bist_write_enable),
    .bist_write_row(bist_write_row),
    .bist_write_data(bist_write_data),
    .memory_data(word_memory_data)
  );

  // 64-bit unit
  amo_alu u_alu (
    .clk(clk),
    .word_data(word_data),
    .table_data(table_data),
    .result_select(result_select),
    .writeback_select(writeback_select),
    .feedback_select(feedback_select),
    .op(operand_op),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .barrier_value(barrier_value),
    .old_value(old_value),
    .result(result)
  );

  // Barrier table, waiter list and walk
  amo_barrier u_barrier_unit (
    .clk(clk),
    .reset_n(reset_n),
    .clear(clearing),
    .read_enable(issue_valid && is_barrier(issue_op)),
    .read_row(issue_index[5:0]),
    .table_select(table_select),
    .table_data(table_data),
    .operand_valid(operand_valid),
    .operand_op(operand_op),
    .operand_row(operand_index[5:0]),
    .setup_target(operand_a[7:0]),
    .operand_handle(operand_handle),
    .old_value(old_value),
    .barrier_value(barrier_value),
    .status(barrier_status),
    .count(barrier_count),
    .stall(stall),
    .write_enable(result_valid && is_barrier(result_op)),
    .write_row(result_index[5:0]),
    .write_data(result),
    .wake_credit(wake_credit_in),
    .wake_valid(wake_valid),
    .wake_data(wake_data),
    .walk_busy(walk_busy),
    .busy(barrier_busy),
    .bist_mode(bist_mode),
    .bist_read_enable(bist_read_enable),
    .bist_barrier_read_enable(bist_barrier_read_enable),
    .bist_read_row(bist_read_row),
    .bist_write_enable(bist_write_enable),
    .bist_barrier_write_enable(bist_barrier_write_enable),
    .bist_write_row(bist_write_row),
    .bist_write_data(bist_write_data),
    .waiter_memory_data(memory_data[4]),
    .table_memory_data(memory_data[5])
  );

  // Build the response
  always_comb begin
    response_setup = 1'b0;
    response_status = STATUS_OK;
    response_value = old_value;
    case (operand_op)
      BANK_OP_FETCH_ADD,
      BANK_OP_SWAP,
      BANK_OP_COMPARE_SWAP: ;
      BANK_OP_ARRIVE: begin
        response_status = barrier_status;
        response_value = {56'd0, barrier_count};
      end
      BANK_OP_SETUP: begin
        response_setup = 1'b1;
        response_status = barrier_status;
        response_value = 64'd0;
      end
      BANK_OP_BAD_ADDRESS: begin
        response_status = STATUS_BAD_ADDRESS;
        response_value = 64'd0;
      end
      default: begin
        response_status = STATUS_BAD_OPCODE;
        response_value = 64'd0;
      end
    endcase
  end

  // Response register
  always_ff @(posedge clk) begin
    if (!reset_n)
      rsp_valid <= 1'b0;
    else
      rsp_valid <= operand_valid && !stall;
  end

  always_ff @(posedge clk) begin
    rsp_data <= {response_setup, response_status, operand_handle, response_value};
  end

  // Idle once nothing is held
  always_ff @(posedge clk) begin
    if (!reset_n)
      idle <= 1'b0;
    else
      idle <= !(input_valid || head_valid || issue_valid || read_valid || operand_valid
                || result_valid || replay_wait || barrier_busy);
  end

  // Memory BIST
  assign memory_data[0] = word_memory_data[0];
  assign memory_data[1] = word_memory_data[1];
  assign memory_data[2] = word_memory_data[2];
  assign memory_data[3] = word_memory_data[3];

  amo_bist u_bist (
    .clk(clk),
    .rst_n(reset_n),
    .start(bist_start_in),
    .done(bist_done),
    .fail(bist_fail),
    .clearing(clearing),
    .clear_done_pulse(clear_done_pulse),
    .bist_mode(bist_mode),
    .bist_read_enable(bist_read_enable),
    .bist_read_row(bist_read_row),
    .bist_write_enable(bist_write_enable),
    .bist_write_row(bist_write_row),
    .bist_write_data(bist_write_data),
    .bist_barrier_read_enable(bist_barrier_read_enable),
    .bist_barrier_write_enable(bist_barrier_write_enable),
    .read_data(memory_data)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
