// Broadcast register and request credits

module amo_broadcast
  import amo_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Ingress head
  input  logic                      ingress_valid,
  input  logic [1:0]                ingress_bank,
  input  logic [BANK_REQ_WIDTH-1:0] ingress_operation,
  output logic                      ingress_taken,

  // Setup from the configuration agent, ahead of the ingress head
  input  logic                      setup_valid,
  input  logic [1:0]                setup_bank,
  input  logic [BANK_REQ_WIDTH-1:0] setup_operation,
  output logic                      setup_taken,

  // Banks
  output logic [3:0]                bank_req_valid,
  output logic [BANK_REQ_WIDTH-1:0] bank_req_data,
  input  logic [3:0]                bank_req_credit,

  output logic                      credits_home,
  output logic                      engine_ready,
  output logic                      empty
);

  logic [REQUEST_CREDITS-1:0] credit_level [4];
  logic [3:0]                 credit_available;
  logic [3:0]                 credit_full;
  logic [3:0]                 spend;

  // Credit state
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      credit_available[bank] = credit_level[bank][0];
      credit_full[bank] = credit_level[bank][REQUEST_CREDITS-1];
    end
  end

  assign credits_home = &credit_full;

  // Pick the setup first, then the ingress head
  assign setup_taken = setup_valid && credit_available[setup_bank];
  assign ingress_taken = ingress_valid && credit_available[ingress_bank] && !setup_taken;

  always_comb begin
    for (int bank = 0; bank < 4; bank++)
      spend[bank] = (setup_taken && setup_bank == 2'(bank)) || (ingress_taken && ingress_bank == 2'(bank));
  end

  // Count credits, starting from none until the banks grant them
  // Each count is a thermometer code, because the spend arrives late from the ingress head and then only has
  // to pick between shifted copies.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (!rst_n)
        credit_level[bank] <= '0;
      else if (bank_req_credit[bank] && !spend[bank])
        credit_level[bank] <= {credit_level[bank][REQUEST_CREDITS-2:0], 1'b1};
      else if (!bank_req_credit[bank] && spend[bank])
        credit_level[bank] <= {1'b0, credit_level[bank][REQUEST_CREDITS-1:1]};
    end
  end

  // Broadcast register, one data word for all four banks
  always_ff @(posedge clk) begin
    if (!rst_n)
      bank_req_valid <= '0;
    else
      bank_req_valid <= spend;
  end

  always_ff @(posedge clk) begin
    bank_req_data <= setup_taken ? setup_operation : ingress_operation;
  end

  assign empty = bank_req_valid == '0;

  // Hold the engine in reset until every bank has granted all its credits
  always_ff @(posedge clk) begin
    if (!rst_n)
      engine_ready <= 1'b0;
    else if (credits_home)
      engine_ready <= 1'b1;
  end

endmodule
