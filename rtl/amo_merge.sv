// Round-robin merge register

module amo_merge #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,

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
  logic [3:0]       grant;
  logic [1:0]       grant_index;
  logic             room;
  logic             any;
  logic [WIDTH-1:0] selected;

  assign room = !out_valid || out_ready;
  assign any = in_valid != '0;

  // Grant the first valid bank after the last one served
  always_comb begin
    grant = '0;
    grant_index = last;
    for (int offset = 4; offset >= 1; offset--) begin
      if (in_valid[2'(last + offset)]) begin
        grant = '0;
        grant[2'(last + offset)] = 1'b1;
        grant_index = 2'(last + offset);
      end
    end
  end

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

  always_ff @(posedge clk) begin
    if (room)
      out_data <= selected;
  end

endmodule
