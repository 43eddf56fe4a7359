// Saone-AMO top level

module saone_amo
  import amo_pkg::*;
(
  // Core clock and reset
  input  logic                      clk,
  input  logic                      rst_n,

  // Requests
  input  logic                      req_valid,
  output logic                      req_ready,
  input  logic [REQ_WIDTH-1:0]      req_data,

  // Responses
  output logic                      rsp_valid,
  input  logic                      rsp_ready,
  output logic [RSP_WIDTH-1:0]      rsp_data,

  // Wakes
  output logic                      wake_valid,
  input  logic                      wake_ready,
  output logic [WAKE_WIDTH-1:0]     wake_data,

  // Host-interface pass-through
  input  logic [HIF_DATA_WIDTH-1:0] hif_s_data,
  input  logic [HIF_SIDE_WIDTH-1:0] hif_s_side,
  output logic [HIF_DATA_WIDTH-1:0] hif_n_data,
  output logic [HIF_SIDE_WIDTH-1:0] hif_n_side,

  // APB
  input  logic                      pclk,
  input  logic                      presetn,
  input  logic                      apb_psel,
  input  logic                      apb_penable,
  input  logic                      apb_pwrite,
  input  logic [APB_ADDR_WIDTH-1:0] apb_paddr,
  input  logic [31:0]               apb_pwdata,
  output logic [31:0]               apb_prdata,
  output logic                      apb_pready,
  output logic                      apb_pslverr,

  // Scan
  input  logic                      scan_en,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out
);

endmodule
