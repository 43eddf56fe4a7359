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

endmodule
