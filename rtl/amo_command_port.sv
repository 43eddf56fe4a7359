// Core side of the APB crossing

module amo_command_port
  import amo_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // From the APB domain, request data held while the toggle travels
  input  logic                       apb_reset_n,
  input  logic                       request_toggle,
  input  logic                       request_bist,
  input  logic [7:0]                 request_barrier,
  input  logic [7:0]                 request_target,

  // Commands towards the configuration agent and the BIST sequencer
  output logic                       setup_command,
  output logic [7:0]                 setup_barrier,
  output logic [7:0]                 setup_target,
  output logic                       bist_command,

  // Results
  input  logic                       setup_answered,
  input  logic                       setup_refused,
  input  logic                       setup_busy,
  input  logic                       bist_active,
  input  logic                       bist_finished,

  // Towards the APB domain
  output logic                       acknowledge_toggle,
  output logic                       acknowledge_refused,
  output logic                       done_toggle,
  output logic                       busy
);

  logic apb_reset_synced_n;
  logic request_synced;
  logic request_delayed;
  logic request_seen;
  logic request_event;

  // Synchronize the APB reset and the request toggle
  amo_sync #(
    .WIDTH(2)
  ) u_sync (
    .clk(clk),
    .d({apb_reset_n, request_toggle}),
    .q({apb_reset_synced_n, request_synced})
  );

  // Delay the toggle one stage so an APB reset is always seen before the toggle it clears.
  // The last-seen flop follows the toggle in every cycle, so a reset of either side only
  // absorbs a change and never raises an event.
  always_ff @(posedge clk) begin
    request_delayed <= request_synced;
    request_seen <= request_delayed;
  end

  assign request_event = rst_n && apb_reset_synced_n && request_delayed != request_seen;

  // Route the command
  assign setup_command = request_event && !request_bist;
  assign setup_barrier = request_barrier;
  assign setup_target = request_target;
  assign bist_command = request_event && request_bist;

  // Acknowledge a BIST start at once and a setup when its bank has answered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_toggle <= 1'b0;
      acknowledge_refused <= 1'b0;
    end else if (bist_command || setup_answered) begin
      acknowledge_toggle <= !acknowledge_toggle;
      acknowledge_refused <= setup_answered && setup_refused;
    end
  end

  // Report the end of every run
  always_ff @(posedge clk) begin
    if (!rst_n)
      done_toggle <= 1'b0;
    else if (bist_finished)
      done_toggle <= !done_toggle;
  end

  // Busy falls a cycle after the acknowledge or done toggle
  always_ff @(posedge clk) begin
    if (!rst_n)
      busy <= 1'b0;
    else
      busy <= setup_busy || bist_active || request_event;
  end

endmodule
