// Request ingress

module amo_ingress
  import amo_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      enable,

  // Request port
  input  logic                      req_valid,
  output logic                      req_ready,
  input  logic [REQ_WIDTH-1:0]      req_data,

  // Decoded head towards the broadcast register
  output logic                      head_valid,
  output logic [1:0]                head_bank,
  output logic [BANK_REQ_WIDTH-1:0] head_operation,
  input  logic                      head_taken,

  output logic                      empty
);

  logic [REQ_WIDTH-1:0] head_request;
  logic [7:0]           opcode;
  logic [31:0]          address;
  logic [63:0]          operand_a;
  logic [63:0]          operand_b;
  logic [31:0]          handle;
  logic                 atomic;
  logic                 arrive;
  logic                 word_in_range;
  logic                 barrier_in_range;
  logic [2:0]           bank_op;

  // Ingress register and skid
  amo_skid_buffer #(
    .WIDTH(REQ_WIDTH)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_enable(enable),
    .in_valid(req_valid),
    .in_ready(req_ready),
    .in_data(req_data),
    .out_valid(head_valid),
    .out_ready(head_taken),
    .out_data(head_request),
    .empty(empty)
  );

  // Split the request word
  assign opcode = head_request[199:192];
  assign address = head_request[191:160];
  assign operand_a = head_request[159:96];
  assign operand_b = head_request[95:32];
  assign handle = head_request[31:0];

  // Decode the opcode and check the range
  assign atomic = opcode == OP_FETCH_ADD || opcode == OP_SWAP || opcode == OP_COMPARE_SWAP;
  assign arrive = opcode == OP_BARRIER_ARRIVE;
  assign word_in_range = address < WORDS;
  assign barrier_in_range = address < BARRIERS;

  always_comb begin
    if (!atomic && !arrive)
      bank_op = BANK_OP_BAD_OPCODE;
    else if (atomic && !word_in_range)
      bank_op = BANK_OP_BAD_ADDRESS;
    else if (arrive && !barrier_in_range)
      bank_op = BANK_OP_BAD_ADDRESS;
    else if (opcode == OP_FETCH_ADD)
      bank_op = BANK_OP_FETCH_ADD;
    else if (opcode == OP_SWAP)
      bank_op = BANK_OP_SWAP;
    else if (opcode == OP_COMPARE_SWAP)
      bank_op = BANK_OP_COMPARE_SWAP;
    else
      bank_op = BANK_OP_ARRIVE;
  end

  // Steer by the low address bits, errors included
  assign head_bank = address[1:0];

  // An arrival in range has address bits 10:8 clear, so its table row lands in index bits 5:0
  assign head_operation = {bank_op, address[10:2], operand_a, operand_b, handle};

endmodule
