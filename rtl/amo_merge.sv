// Round-robin merge register

module amo_merge #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Bank buffer heads
  input  logic [3:0]       in_valid,
  input  logic [WIDTH-1:0] in_data [4],
  output logic [3:0]       in_pop,

  // Merge register
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0]       last;
  logic [3:0]       ahead [4];
  logic [3:0]       grant;
  logic [1:0]       grant_index;
  logic             room;
  logic             any;
  logic [WIDTH-1:0] selected;
  logic             data_clk;

  assign room = !out_valid || out_ready;
  assign any = in_valid != '0;

  // Rank the banks from the one after the last served
  // The ranking comes from a flop, so the late valids from the bank buffers pass only one AND-OR to the grant.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int other = 0; other < 4; other++)
        ahead[bank][other] = 2'(other - last - 1) < 2'(bank - last - 1);
    end
  end

  // Grant the first valid bank in that order
  always_comb begin
    for (int bank = 0; bank < 4; bank++)
      grant[bank] = in_valid[bank] && (in_valid & ahead[bank]) == '0;
  end

  assign grant_index = {grant[3] || grant[2], grant[3] || grant[1]};

  assign in_pop = room ? grant : '0;

  // Select with an AND-OR of the one-hot grant
  always_comb begin
    selected = '0;
    for (int bank = 0; bank < 4; bank++)
      selected = selected | ({WIDTH{grant[bank]}} & in_data[bank]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      last <= 2'd3;
    end else if (room) begin
      out_valid <= any;
      if (any)
        last <= grant_index;
    end
  end

  amo_clock_gate u_clock_gate (
    .clk(clk),
    .enable(room),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= selected;
  end

endmodule
