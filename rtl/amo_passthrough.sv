// Host-interface pass-through station

module amo_passthrough
  import amo_pkg::*;
(
  input  logic                      clk,
  input  logic [HIF_DATA_WIDTH-1:0] data_in,
  input  logic [HIF_SIDE_WIDTH-1:0] side_in,
  output logic [HIF_DATA_WIDTH-1:0] data_out,
  output logic [HIF_SIDE_WIDTH-1:0] side_out
);

  always_ff @(posedge clk) begin
    data_out <= data_in;
    side_out <= side_in;
  end

endmodule
