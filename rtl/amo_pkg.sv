// Saone-AMO constants

package amo_pkg;

  // Request queue depth, 4 to 10 accepted
  localparam int QUEUE_DEPTH = 8;

  // Credits
  localparam int REQUEST_CREDITS = QUEUE_DEPTH + 1;
  localparam int RSP_BUFFER_DEPTH = 8;
  localparam int WAKE_BUFFER_DEPTH = 8;

  // Top-level port widths
  localparam int REQ_WIDTH = 200;
  localparam int RSP_WIDTH = 104;
  localparam int WAKE_WIDTH = 48;
  localparam int HIF_DATA_WIDTH = 512;
  localparam int HIF_SIDE_WIDTH = 32;
  localparam int APB_ADDR_WIDTH = 12;

  // Scan chains
  localparam int BANK_SCAN_CHAINS = 16;
  localparam int TOP_SCAN_CHAINS = 28;
  localparam int SCAN_CHAINS = 4 * BANK_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Address space
  localparam int WORDS = 2048;
  localparam int BARRIERS = 256;
  localparam int WAITERS = 128;

  // Request opcodes
  localparam logic [7:0] OP_FETCH_ADD = 8'h01;
  localparam logic [7:0] OP_SWAP = 8'h02;
  localparam logic [7:0] OP_COMPARE_SWAP = 8'h03;
  localparam logic [7:0] OP_BARRIER_ARRIVE = 8'h04;

  // Response status
  localparam logic [7:0] STATUS_OK = 8'h00;
  localparam logic [7:0] STATUS_BAD_OPCODE = 8'h01;
  localparam logic [7:0] STATUS_BAD_ADDRESS = 8'h02;
  localparam logic [7:0] STATUS_NO_TARGET = 8'h03;
  localparam logic [7:0] STATUS_NO_ENTRY = 8'h04;
  localparam logic [7:0] STATUS_SETUP_REFUSED = 8'h05;

  // Operation codes between spine and bank
  localparam logic [2:0] BANK_OP_FETCH_ADD = 3'd0;
  localparam logic [2:0] BANK_OP_SWAP = 3'd1;
  localparam logic [2:0] BANK_OP_COMPARE_SWAP = 3'd2;
  localparam logic [2:0] BANK_OP_ARRIVE = 3'd3;
  localparam logic [2:0] BANK_OP_SETUP = 3'd4;
  localparam logic [2:0] BANK_OP_BAD_OPCODE = 3'd5;
  localparam logic [2:0] BANK_OP_BAD_ADDRESS = 3'd6;

  // Bank request: {op, index, operand_a, operand_b, handle}
  localparam int BANK_REQ_WIDTH = 3 + 9 + 64 + 64 + 32;

  // Bank response: {setup, status, handle, data}
  localparam int BANK_RSP_WIDTH = 1 + 8 + 32 + 64;

  // Bank wake: {generation, row, handle}
  localparam int BANK_WAKE_WIDTH = 8 + 6 + 32;

  // APB registers
  localparam logic [11:0] REG_SETUP = 12'h000;
  localparam logic [11:0] REG_BIST_CONTROL = 12'h004;
  localparam logic [11:0] REG_BIST_STATUS = 12'h008;
  localparam logic [11:0] REG_BIST_FAIL = 12'h00c;
  localparam logic [11:0] REG_ENGINE_STATUS = 12'h010;

  // Memories per bank, in result-bit order
  localparam int BANK_MEMORIES = 6;

endpackage
