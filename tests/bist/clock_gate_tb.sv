// Clock gate testbench

module clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  int   pulses = 0;
  int   errors = 0;

  always #5 clk = ~clk;

  always @(posedge gated_clk)
    pulses++;

  amo_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // Count gated pulses over ten cycles with the given controls
  task automatic count_pulses(input logic enable_value, input logic test_value, input int wanted);
    @(negedge clk);
    enable = enable_value;
    test_enable = test_value;
    @(negedge clk);
    pulses = 0;
    repeat (10)
      @(negedge clk);
    $display("clock_gate: enable %b test_enable %b, %0d pulses in 10 cycles", enable_value, test_value, pulses);
    if (pulses != wanted) begin
      errors++;
      $display("clock_gate: ERROR, expected %0d pulses", wanted);
    end
  endtask

  initial begin
    count_pulses(1'b0, 1'b0, 0);
    count_pulses(1'b1, 1'b0, 10);
    count_pulses(1'b0, 1'b1, 10);
    count_pulses(1'b1, 1'b1, 10);

    // Drop the enable while the clock is high, which must not cut the pulse
    @(posedge clk);
    enable = 1'b0;
    test_enable = 1'b0;
    #2;
    if (gated_clk !== 1'b1) begin
      errors++;
      $display("clock_gate: ERROR, pulse cut by an enable change in the high phase");
    end
    count_pulses(1'b0, 1'b0, 0);

    if (errors == 0) begin
      $display("clock_gate: PASS");
      $finish;
    end else begin
      $fatal(1, "clock_gate: FAIL with %0d errors", errors);
    end
  end

endmodule
