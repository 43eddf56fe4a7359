// Skid buffer with registered ready

module amo_skid_buffer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Upstream
  input  logic             in_enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // Downstream, driven from the main register
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic             empty
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             main_free;
  logic             skid_valid_next;
  logic             main_clk;
  logic             skid_clk;

  assign in_fire = in_valid && in_ready;
  assign main_free = !out_valid || out_ready;
  assign skid_valid_next = !main_free && (skid_valid || in_fire);
  assign empty = !out_valid && !skid_valid;

  // Main register
  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (main_free)
      out_valid <= skid_valid || in_fire;
  end

  amo_clock_gate u_main_clock_gate (
    .clk(clk),
    .enable(main_free),
    .test_enable(scan_en),
    .gated_clk(main_clk)
  );

  always_ff @(posedge main_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  // Skid register, loaded whenever it is free so that its enable is a flop
  always_ff @(posedge clk) begin
    if (!rst_n)
      skid_valid <= 1'b0;
    else
      skid_valid <= skid_valid_next;
  end

  amo_clock_gate u_skid_clock_gate (
    .clk(clk),
    .enable(!skid_valid),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  // Ready for the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      in_ready <= 1'b0;
    else
      in_ready <= in_enable && !skid_valid_next;
  end

endmodule
