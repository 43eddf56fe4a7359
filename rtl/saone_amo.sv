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

  localparam int FAIL_BITS = 4 * BANK_MEMORIES;

  // Resets
  logic                      core_reset_n;
  logic                      apb_reset_n;

  // Ingress and broadcast
  logic                      ingress_enable;
  logic                      ingress_valid;
  logic [1:0]                ingress_bank;
  logic [BANK_REQ_WIDTH-1:0] ingress_operation;
  logic                      ingress_taken;
  logic                      ingress_empty;
  logic                      credits_home;
  logic                      engine_ready;
  logic                      broadcast_empty;

  // Banks
  logic [3:0]                bank_req_valid;
  logic [BANK_REQ_WIDTH-1:0] bank_req_data;
  logic [3:0]                bank_req_credit;
  logic [3:0]                bank_rsp_valid;
  logic [BANK_RSP_WIDTH-1:0]  bank_rsp_data [4];
  logic [3:0]                bank_rsp_credit;
  logic [3:0]                bank_wake_valid;
  logic [BANK_WAKE_WIDTH-1:0] bank_wake_data [4];
  logic [3:0]                bank_wake_credit;
  logic [3:0]                bank_idle;
  logic                      bank_bist_start;
  logic [3:0]                bank_bist_done;
  logic [BANK_MEMORIES-1:0]  bank_bist_fail [4];

  // Responses
  logic [3:0]                rsp_head_valid;
  logic [BANK_RSP_WIDTH-1:0] rsp_head_data [4];
  logic [3:0]                rsp_buffer_empty;
  logic [3:0]                rsp_merge_valid;
  logic [RSP_WIDTH-1:0]      rsp_merge_data [4];
  logic [3:0]                rsp_merge_pop;
  logic [3:0]                rsp_pop;
  logic                      rsp_merged_valid;
  logic                      rsp_merged_ready;
  logic [RSP_WIDTH-1:0]      rsp_merged_data;
  logic                      rsp_egress_empty;

  // Wakes
  logic [3:0]                wake_head_valid;
  logic [BANK_WAKE_WIDTH-1:0] wake_head_data [4];
  logic [3:0]                wake_buffer_empty;
  logic [WAKE_WIDTH-1:0]     wake_merge_data [4];
  logic [3:0]                wake_pop;
  logic                      wake_merged_valid;
  logic                      wake_merged_ready;
  logic [WAKE_WIDTH-1:0]     wake_merged_data;
  logic                      wake_egress_empty;

  // Configuration agent
  logic                      setup_command;
  logic [7:0]                setup_barrier;
  logic [7:0]                setup_target;
  logic                      setup_insert_valid;
  logic [1:0]                setup_insert_bank;
  logic [BANK_REQ_WIDTH-1:0] setup_insert_operation;
  logic                      setup_insert_taken;
  logic [3:0]                setup_answer_valid;
  logic [7:0]                setup_answer_status [4];
  logic [3:0]                setup_answer_pop;
  logic                      setup_answered;
  logic                      setup_refused;
  logic                      setup_busy;
  logic                      setup_in_flight;

  // BIST
  logic                      bist_command;
  logic                      bist_active;
  logic                      bist_finished;
  logic [FAIL_BITS-1:0]      bist_fail;
  logic                      quiet;

  // APB crossing
  logic                      request_toggle;
  logic                      request_bist;
  logic [7:0]                request_barrier;
  logic [7:0]                request_target;
  logic                      acknowledge_toggle;
  logic                      acknowledge_refused;
  logic                      done_toggle;
  logic                      core_busy;

  // Synchronize each reset into its own domain
  amo_reset_sync u_core_reset_sync (
    .clk(clk),
    .async_reset_n(rst_n),
    .reset_n(core_reset_n)
  );

  amo_reset_sync u_apb_reset_sync (
    .clk(pclk),
    .async_reset_n(presetn),
    .reset_n(apb_reset_n)
  );

  // Pass-through stations, south and north
  logic [HIF_DATA_WIDTH-1:0] hif_middle_data;
  logic [HIF_SIDE_WIDTH-1:0] hif_middle_side;

  amo_passthrough u_passthrough_south (
    .clk(clk),
    .data_in(hif_s_data),
    .side_in(hif_s_side),
    .data_out(hif_middle_data),
    .side_out(hif_middle_side)
  );

  amo_passthrough u_passthrough_north (
    .clk(clk),
    .data_in(hif_middle_data),
    .side_in(hif_middle_side),
    .data_out(hif_n_data),
    .side_out(hif_n_side)
  );

  // Ingress, stopped for BIST and until the banks have granted their credits
  assign ingress_enable = engine_ready && !bist_active;

  amo_ingress u_ingress (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .enable(ingress_enable),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .head_valid(ingress_valid),
    .head_bank(ingress_bank),
    .head_operation(ingress_operation),
    .head_taken(ingress_taken),
    .empty(ingress_empty)
  );

  // Broadcast register and request credits
  amo_broadcast u_broadcast (
    .clk(clk),
    .rst_n(core_reset_n),
    .ingress_valid(ingress_valid),
    .ingress_bank(ingress_bank),
    .ingress_operation(ingress_operation),
    .ingress_taken(ingress_taken),
    .setup_valid(setup_insert_valid),
    .setup_bank(setup_insert_bank),
    .setup_operation(setup_insert_operation),
    .setup_taken(setup_insert_taken),
    .bank_req_valid(bank_req_valid),
    .bank_req_data(bank_req_data),
    .bank_req_credit(bank_req_credit),
    .credits_home(credits_home),
    .engine_ready(engine_ready),
    .empty(broadcast_empty)
  );

  // Banks
  amo_bank u_bank0 (
    .clk(clk),
    .rst_n(core_reset_n),
    .req_valid(bank_req_valid[0]),
    .req_data(bank_req_data),
    .req_credit(bank_req_credit[0]),
    .rsp_valid(bank_rsp_valid[0]),
    .rsp_data(bank_rsp_data[0]),
    .rsp_credit(bank_rsp_credit[0]),
    .wake_valid(bank_wake_valid[0]),
    .wake_data(bank_wake_data[0]),
    .wake_credit(bank_wake_credit[0]),
    .idle(bank_idle[0]),
    .bist_start(bank_bist_start),
    .bist_done(bank_bist_done[0]),
    .bist_fail(bank_bist_fail[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[0*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[0*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  amo_bank u_bank1 (
    .clk(clk),
    .rst_n(core_reset_n),
    .req_valid(bank_req_valid[1]),
    .req_data(bank_req_data),
    .req_credit(bank_req_credit[1]),
    .rsp_valid(bank_rsp_valid[1]),
    .rsp_data(bank_rsp_data[1]),
    .rsp_credit(bank_rsp_credit[1]),
    .wake_valid(bank_wake_valid[1]),
    .wake_data(bank_wake_data[1]),
    .wake_credit(bank_wake_credit[1]),
    .idle(bank_idle[1]),
    .bist_start(bank_bist_start),
    .bist_done(bank_bist_done[1]),
    .bist_fail(bank_bist_fail[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[1*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[1*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  amo_bank u_bank2 (
    .clk(clk),
    .rst_n(core_reset_n),
    .req_valid(bank_req_valid[2]),
    .req_data(bank_req_data),
    .req_credit(bank_req_credit[2]),
    .rsp_valid(bank_rsp_valid[2]),
    .rsp_data(bank_rsp_data[2]),
    .rsp_credit(bank_rsp_credit[2]),
    .wake_valid(bank_wake_valid[2]),
    .wake_data(bank_wake_data[2]),
    .wake_credit(bank_wake_credit[2]),
    .idle(bank_idle[2]),
    .bist_start(bank_bist_start),
    .bist_done(bank_bist_done[2]),
    .bist_fail(bank_bist_fail[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  amo_bank u_bank3 (
    .clk(clk),
    .rst_n(core_reset_n),
    .req_valid(bank_req_valid[3]),
    .req_data(bank_req_data),
    .req_credit(bank_req_credit[3]),
    .rsp_valid(bank_rsp_valid[3]),
    .rsp_data(bank_rsp_data[3]),
    .rsp_credit(bank_rsp_credit[3]),
    .wake_valid(bank_wake_valid[3]),
    .wake_data(bank_wake_data[3]),
    .wake_credit(bank_wake_credit[3]),
    .idle(bank_idle[3]),
    .bist_start(bank_bist_start),
    .bist_done(bank_bist_done[3]),
    .bist_fail(bank_bist_fail[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  // Spine chains are stitched by the scan scripts
  assign scan_out[SCAN_CHAINS-1:4*BANK_SCAN_CHAINS] = '0;

  // Response buffers, one per bank
  for (genvar bank = 0; bank < 4; bank++) begin : g_rsp_buffer
    amo_credit_buffer #(
      .WIDTH(BANK_RSP_WIDTH),
      .DEPTH(RSP_BUFFER_DEPTH)
    ) u_buffer (
      .clk(clk),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .push_valid(bank_rsp_valid[bank]),
      .push_data(bank_rsp_data[bank]),
      .credit(bank_rsp_credit[bank]),
      .head_valid(rsp_head_valid[bank]),
      .head_data(rsp_head_data[bank]),
      .pop(rsp_pop[bank]),
      .empty(rsp_buffer_empty[bank])
    );

    // Send setup answers to the agent and everything else to the merge
    assign setup_answer_valid[bank] = rsp_head_valid[bank] && rsp_head_data[bank][BANK_RSP_WIDTH-1];
    assign setup_answer_status[bank] = rsp_head_data[bank][RSP_WIDTH-1 -: 8];
    assign rsp_merge_valid[bank] = rsp_head_valid[bank] && !rsp_head_data[bank][BANK_RSP_WIDTH-1];
    assign rsp_merge_data[bank] = rsp_head_data[bank][RSP_WIDTH-1:0];
    assign rsp_pop[bank] = rsp_merge_pop[bank] || setup_answer_pop[bank];
  end

  // Response merge and egress
  amo_merge #(
    .WIDTH(RSP_WIDTH)
  ) u_rsp_merge (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .in_valid(rsp_merge_valid),
    .in_data(rsp_merge_data),
    .in_pop(rsp_merge_pop),
    .out_valid(rsp_merged_valid),
    .out_ready(rsp_merged_ready),
    .out_data(rsp_merged_data)
  );

  amo_skid_buffer #(
    .WIDTH(RSP_WIDTH)
  ) u_rsp_egress (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .in_enable(1'b1),
    .in_valid(rsp_merged_valid),
    .in_ready(rsp_merged_ready),
    .in_data(rsp_merged_data),
    .out_valid(rsp_valid),
    .out_ready(rsp_ready),
    .out_data(rsp_data),
    .empty(rsp_egress_empty)
  );

  // Wake buffers, one per bank
  for (genvar bank = 0; bank < 4; bank++) begin : g_wake_buffer
    amo_credit_buffer #(
      .WIDTH(BANK_WAKE_WIDTH),
      .DEPTH(WAKE_BUFFER_DEPTH)
    ) u_buffer (
      .clk(clk),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .push_valid(bank_wake_valid[bank]),
      .push_data(bank_wake_data[bank]),
      .credit(bank_wake_credit[bank]),
      .head_valid(wake_head_valid[bank]),
      .head_data(wake_head_data[bank]),
      .pop(wake_pop[bank]),
      .empty(wake_buffer_empty[bank])
    );

    // Fill the barrier number's low bits with the bank number
    assign wake_merge_data[bank] = {wake_head_data[bank][45:38], wake_head_data[bank][37:32], 2'(bank), wake_head_data[bank][31:0]};
  end

  // Wake merge and egress
  amo_merge #(
    .WIDTH(WAKE_WIDTH)
  ) u_wake_merge (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .in_valid(wake_head_valid),
    .in_data(wake_merge_data),
    .in_pop(wake_pop),
    .out_valid(wake_merged_valid),
    .out_ready(wake_merged_ready),
    .out_data(wake_merged_data)
  );

  amo_skid_buffer #(
    .WIDTH(WAKE_WIDTH)
  ) u_wake_egress (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .in_enable(1'b1),
    .in_valid(wake_merged_valid),
    .in_ready(wake_merged_ready),
    .in_data(wake_merged_data),
    .out_valid(wake_valid),
    .out_ready(wake_ready),
    .out_data(wake_data),
    .empty(wake_egress_empty)
  );

  // Configuration agent
  amo_config_agent u_config_agent (
    .clk(clk),
    .rst_n(core_reset_n),
    .command_valid(setup_command),
    .command_barrier(setup_barrier),
    .command_target(setup_target),
    .hold(bist_active),
    .insert_valid(setup_insert_valid),
    .insert_bank(setup_insert_bank),
    .insert_operation(setup_insert_operation),
    .insert_taken(setup_insert_taken),
    .answer_valid(setup_answer_valid),
    .answer_status(setup_answer_status),
    .answer_pop(setup_answer_pop),
    .answered(setup_answered),
    .refused(setup_refused),
    .busy(setup_busy),
    .in_flight(setup_in_flight)
  );

  // Drain check for BIST, valid once the ingress ready flop has fallen
  assign quiet = !req_ready
      && ingress_empty
      && broadcast_empty
      && credits_home
      && !setup_in_flight
      && rsp_buffer_empty == 4'b1111
      && !rsp_merged_valid
      && rsp_egress_empty
      && wake_buffer_empty == 4'b1111
      && !wake_merged_valid
      && wake_egress_empty
      && bank_idle == 4'b1111;

  amo_bist_sequencer u_bist_sequencer (
    .clk(clk),
    .rst_n(core_reset_n),
    .start(bist_command),
    .active(bist_active),
    .finished(bist_finished),
    .fail(bist_fail),
    .quiet(quiet),
    .bank_start(bank_bist_start),
    .bank_done(bank_bist_done),
    .bank_fail(bank_bist_fail)
  );

  // Core side of the APB crossing
  amo_command_port u_command_port (
    .clk(clk),
    .rst_n(core_reset_n),
    .apb_reset_n(apb_reset_n),
    .request_toggle(request_toggle),
    .request_bist(request_bist),
    .request_barrier(request_barrier),
    .request_target(request_target),
    .setup_command(setup_command),
    .setup_barrier(setup_barrier),
    .setup_target(setup_target),
    .bist_command(bist_command),
    .setup_answered(setup_answered),
    .setup_refused(setup_refused),
    .setup_busy(setup_busy),
    .bist_active(bist_active),
    .bist_finished(bist_finished),
    .acknowledge_toggle(acknowledge_toggle),
    .acknowledge_refused(acknowledge_refused),
    .done_toggle(done_toggle),
    .busy(core_busy)
  );

  // APB slave
  amo_apb_slave u_apb_slave (
    .pclk(pclk),
    .rst_n(apb_reset_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .request_toggle(request_toggle),
    .request_bist(request_bist),
    .request_barrier(request_barrier),
    .request_target(request_target),
    .core_reset_n(core_reset_n),
    .engine_ready(engine_ready),
    .core_busy(core_busy),
    .acknowledge_toggle(acknowledge_toggle),
    .acknowledge_refused(acknowledge_refused),
    .done_toggle(done_toggle),
    .core_fail(bist_fail)
  );

endmodule
