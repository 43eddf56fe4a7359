// BIST sequencer

module amo_bist_sequencer
  import amo_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Start accepted from the APB crossing
  input  logic                       start,
  output logic                       active,
  output logic                       finished,
  output logic [4*BANK_MEMORIES-1:0] fail,

  // Engine drained, with ingress already stopped
  input  logic                       quiet,

  // Banks
  output logic                       bank_start,
  input  logic [3:0]                 bank_done,
  input  logic [BANK_MEMORIES-1:0]   bank_fail [4]
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DRAIN,
    STATE_START,
    STATE_WAIT_LOW,
    STATE_WAIT_HIGH
  } state_t;

  state_t state;
  logic   quiet_registered;

  assign active = state != STATE_IDLE;
  assign finished = state == STATE_WAIT_HIGH && bank_done == 4'b1111;

  // Register the drain check, which gathers flags from the whole spine
  always_ff @(posedge clk) begin
    if (!rst_n)
      quiet_registered <= 1'b0;
    else
      quiet_registered <= quiet && active;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      bank_start <= 1'b0;
    end else begin
      bank_start <= 1'b0;
      case (state)
        STATE_IDLE:
          if (start)
            state <= STATE_DRAIN;
        STATE_DRAIN:
          if (quiet_registered) begin
            state <= STATE_START;
            bank_start <= 1'b1;
          end
        STATE_START:
          state <= STATE_WAIT_LOW;

        // Done of the previous run stays high until the banks take the start
        STATE_WAIT_LOW:
          if (bank_done == 4'b0000)
            state <= STATE_WAIT_HIGH;
        STATE_WAIT_HIGH:
          if (finished)
            state <= STATE_IDLE;
        default:
          state <= STATE_IDLE;
      endcase
    end
  end

  // Capture the fail flags of this run, memory 6 * bank + memory
  always_ff @(posedge clk) begin
    if (!rst_n)
      fail <= '0;
    else if (finished)
      fail <= {bank_fail[3], bank_fail[2], bank_fail[1], bank_fail[0]};
  end

endmodule
