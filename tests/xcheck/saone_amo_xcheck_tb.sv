// Four-state reset check

`timescale 1ns/1ps

module saone_amo_xcheck_tb;
  import amo_pkg::*;

  logic                      clk = 0;
  logic                      pclk = 0;
  logic                      rst_n = 0;
  logic                      presetn = 0;
  logic                      req_valid = 0;
  logic                      req_ready;
  logic [REQ_WIDTH-1:0]      req_data = '0;
  logic                      rsp_valid;
  logic                      rsp_ready = 1;
  logic [RSP_WIDTH-1:0]      rsp_data;
  logic                      wake_valid;
  logic                      wake_ready = 1;
  logic [WAKE_WIDTH-1:0]     wake_data;
  logic [HIF_DATA_WIDTH-1:0] hif_s_data = '0;
  logic [HIF_SIDE_WIDTH-1:0] hif_s_side = '0;
  logic [HIF_DATA_WIDTH-1:0] hif_n_data;
  logic [HIF_SIDE_WIDTH-1:0] hif_n_side;
  logic                      apb_psel = 0;
  logic                      apb_penable = 0;
  logic                      apb_pwrite = 0;
  logic [APB_ADDR_WIDTH-1:0] apb_paddr = '0;
  logic [31:0]               apb_pwdata = '0;
  logic [31:0]               apb_prdata;
  logic                      apb_pready;
  logic                      apb_pslverr;
  logic                      scan_en = 0;
  logic [SCAN_CHAINS-1:0]    scan_in = '0;
  logic [SCAN_CHAINS-1:0]    scan_out;
  int                        errors = 0;
  int                        core_cycles = 0;

  saone_amo dut (.*);

  always #0.5 clk = ~clk;
  always #5 pclk = ~pclk;

  // Check the control outputs on every core edge once both resets have acted
  always @(posedge clk) begin
    core_cycles <= core_cycles + 1;
    if (core_cycles > 8) begin
      if ($isunknown(req_ready) || $isunknown(rsp_valid) || $isunknown(wake_valid)) begin
        errors = errors + 1;
        if (errors < 10)
          $display("xcheck: unknown core control output at %0t: req_ready=%b rsp_valid=%b wake_valid=%b",
                   $realtime, req_ready, rsp_valid, wake_valid);
      end
    end
  end

  always @(posedge pclk) begin
    if (core_cycles > 80) begin
      if ($isunknown(apb_pready) || $isunknown(apb_pslverr)) begin
        errors = errors + 1;
        if (errors < 10)
          $display("xcheck: unknown APB control output at %0t: pready=%b pslverr=%b", $realtime, apb_pready, apb_pslverr);
      end
    end
  end

  // Send one fetch-add and read ENGINE_STATUS
  initial begin
    $display("xcheck: both resets low for 60 ns");
    #60;
    rst_n = 1;
    presetn = 1;
    $display("xcheck: resets released, waiting for req_ready");
    wait (req_ready === 1'b1);
    @(negedge clk);
    req_valid = 1;
    req_data = {OP_FETCH_ADD, 32'd5, 64'd1, 64'd0, 32'h1234};
    @(negedge clk);
    while (req_ready !== 1'b1)
      @(negedge clk);
    req_valid = 0;
    wait (rsp_valid === 1'b1);
    if ($isunknown(rsp_data)) begin
      errors = errors + 1;
      $display("xcheck: unknown response data %h", rsp_data);
    end
    @(negedge pclk);
    apb_psel = 1;
    apb_paddr = REG_ENGINE_STATUS;
    @(negedge pclk);
    apb_penable = 1;
    @(posedge pclk);
    while (apb_pready !== 1'b1)
      @(posedge pclk);
    if ($isunknown(apb_prdata) || apb_prdata[0] !== 1'b1) begin
      errors = errors + 1;
      $display("xcheck: ENGINE_STATUS read %h", apb_prdata);
    end
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    repeat (50) @(posedge clk);
    if (errors == 0) begin
      $display("xcheck: %0d core cycles, no unknown control output", core_cycles);
      $display("1 passed, 0 failed");
    end
    else begin
      $display("xcheck: %0d unknown or wrong values", errors);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20000;
    $display("xcheck: timeout");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
