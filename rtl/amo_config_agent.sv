// Barrier configuration agent

module amo_config_agent
  import amo_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Setup command from the APB crossing
  input  logic                      command_valid,
  input  logic [7:0]                command_barrier,
  input  logic [7:0]                command_target,
  input  logic                      hold,

  // Insertion into the request stream
  output logic                      insert_valid,
  output logic [1:0]                insert_bank,
  output logic [BANK_REQ_WIDTH-1:0] insert_operation,
  input  logic                      insert_taken,

  // Setup answers at the response buffer heads
  input  logic [3:0]                answer_valid,
  input  logic [7:0]                answer_status [4],
  output logic [3:0]                answer_pop,

  // Result towards the APB crossing
  output logic                      answered,
  output logic                      refused,
  output logic                      busy,
  output logic                      in_flight
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_PENDING,
    STATE_IN_FLIGHT
  } state_t;

  state_t     state;
  logic [7:0] barrier;
  logic [7:0] target;

  // Setup operation for the barrier's bank
  assign insert_bank = barrier[1:0];
  assign insert_valid = state == STATE_PENDING && !hold;
  assign insert_operation = {BANK_OP_SETUP, 3'b000, barrier[7:2], 56'd0, target, 64'd0, 32'd0};

  // Take the answer from the same bank
  always_comb begin
    for (int bank = 0; bank < 4; bank++)
      answer_pop[bank] = state == STATE_IN_FLIGHT && answer_valid[bank] && insert_bank == 2'(bank);
  end

  assign answered = answer_pop != '0;
  assign refused = answer_status[insert_bank] != STATUS_OK;
  assign busy = state != STATE_IDLE;
  assign in_flight = state == STATE_IN_FLIGHT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE:
          if (command_valid)
            state <= STATE_PENDING;
        STATE_PENDING:
          if (insert_taken)
            state <= STATE_IN_FLIGHT;
        STATE_IN_FLIGHT:
          if (answered)
            state <= STATE_IDLE;
        default:
          state <= STATE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && command_valid) begin
      barrier <= command_barrier;
      target <= command_target;
    end
  end

endmodule
