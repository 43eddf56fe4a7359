// Clock gate cell model

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // Open the latch while the clock is low, as the cell does
  always_latch begin
    if (!CLK)
      enable_latched = ENA || SE;
  end

  assign GCLK = CLK && enable_latched;

endmodule
