// APB slave and register map

module amo_apb_slave
  import amo_pkg::*;
(
  input  logic                       pclk,
  input  logic                       rst_n,

  // APB
  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [APB_ADDR_WIDTH-1:0]  apb_paddr,
  input  logic [31:0]                apb_pwdata,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr,

  // Command towards the core domain
  output logic                       request_toggle,
  output logic                       request_bist,
  output logic [7:0]                 request_barrier,
  output logic [7:0]                 request_target,

  // From the core domain
  input  logic                       core_reset_n,
  input  logic                       engine_ready,
  input  logic                       core_busy,
  input  logic                       acknowledge_toggle,
  input  logic                       acknowledge_refused,
  input  logic                       done_toggle,
  input  logic [4*BANK_MEMORIES-1:0] core_fail
);

  localparam int FAIL_BITS = 4 * BANK_MEMORIES;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_HOLD,
    STATE_WAIT,
    STATE_RESPOND
  } state_t;

  state_t               state;
  logic                 core_reset_synced_n;
  logic                 engine_ready_synced;
  logic                 busy_synced;
  logic                 acknowledge_synced;
  logic                 done_synced;
  logic                 core_in_reset;
  logic                 acknowledge_delayed;
  logic                 acknowledge_seen;
  logic                 acknowledge_event;
  logic                 done_delayed;
  logic                 done_seen;
  logic                 done_event;
  logic [1:0]           busy_history;
  logic                 busy_seen;
  logic                 abandoned;
  logic                 running;
  logic                 done;
  logic [FAIL_BITS-1:0] fail;
  logic                 write_setup;
  logic                 write_bist;
  logic                 start_bist;
  logic [31:0]          read_data;
  logic                 read_error;

  // Synchronize the core-side levels and toggles
  amo_sync #(
    .WIDTH(5)
  ) u_sync (
    .clk(pclk),
    .d({core_reset_n, engine_ready, core_busy, acknowledge_toggle, done_toggle}),
    .q({core_reset_synced_n, engine_ready_synced, busy_synced, acknowledge_synced, done_synced})
  );

  assign core_in_reset = !core_reset_synced_n;

  // Delay the toggles one stage so a core reset is always seen before the toggles it clears.
  // The last-seen flops follow the toggles in every cycle, so a change that arrives while
  // either side is in reset, or while nothing waits for it, is absorbed.
  always_ff @(posedge pclk) begin
    acknowledge_delayed <= acknowledge_synced;
    acknowledge_seen <= acknowledge_delayed;
    done_delayed <= done_synced;
    done_seen <= done_delayed;
  end

  assign acknowledge_event = rst_n && !core_in_reset && acknowledge_delayed != acknowledge_seen;
  assign done_event = rst_n && !core_in_reset && done_delayed != done_seen;

  // Stretch core busy by two cycles, which covers the extra stage on the toggles
  always_ff @(posedge pclk) begin
    if (!rst_n)
      busy_history <= 2'b11;
    else
      busy_history <= {busy_history[0], busy_synced};
  end

  assign busy_seen = busy_synced || busy_history != 2'b00;

  // After an APB reset, hold new commands until the core has finished whatever the reset abandoned
  always_ff @(posedge pclk) begin
    if (!rst_n)
      abandoned <= 1'b1;
    else if (!busy_seen)
      abandoned <= 1'b0;
  end

  // Decode the transfer
  assign write_setup = apb_pwrite && apb_paddr == REG_SETUP;
  assign write_bist = apb_pwrite && apb_paddr == REG_BIST_CONTROL;
  assign start_bist = write_bist && apb_pwdata[0];

  // Read data and errors of the transfers that end at once
  always_comb begin
    read_data = '0;
    read_error = 1'b0;
    if (apb_pwrite) begin
      read_error = !write_bist;
    end else begin
      case (apb_paddr)
        REG_SETUP,
        REG_BIST_CONTROL:
          read_data = '0;
        REG_BIST_STATUS:
          read_data = {29'd0, done && fail == '0, running, done};
        REG_BIST_FAIL:
          read_data = done ? 32'(fail) : '0;
        REG_ENGINE_STATUS:
          read_data = {30'd0, core_in_reset, engine_ready_synced};
        default:
          read_error = 1'b1;
      endcase
    end
  end

  // Transfer state
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      request_toggle <= 1'b0;
    end else begin
      case (state)
        // Start on psel alone, because the setup phase may fall in the last cycle of reset
        STATE_IDLE:
          if (apb_psel) begin
            if ((write_setup || start_bist) && (core_in_reset || (start_bist && running))) begin
              state <= STATE_RESPOND;
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
            end else if ((write_setup || start_bist) && abandoned) begin
              state <= STATE_HOLD;
            end else if (write_setup || start_bist) begin
              state <= STATE_WAIT;
              request_toggle <= !request_toggle;
            end else begin
              state <= STATE_RESPOND;
              apb_pready <= 1'b1;
              apb_pslverr <= read_error;
              apb_prdata <= read_data;
            end
          end
        STATE_HOLD:
          if (core_in_reset) begin
            state <= STATE_RESPOND;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (!abandoned) begin
            state <= STATE_WAIT;
            request_toggle <= !request_toggle;
          end
        STATE_WAIT:
          if (core_in_reset || acknowledge_event) begin
            state <= STATE_RESPOND;
            apb_pready <= 1'b1;
            apb_pslverr <= core_in_reset || acknowledge_refused;
          end
        STATE_RESPOND:
          if (apb_psel && apb_penable) begin
            state <= STATE_IDLE;
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= '0;
          end
        default:
          state <= STATE_IDLE;
      endcase
    end
  end

  // Command data, held from the toggle until the acknowledge
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      request_bist <= 1'b0;
      request_barrier <= '0;
      request_target <= '0;
    end else if (state == STATE_IDLE && apb_psel && (write_setup || start_bist)) begin
      request_bist <= start_bist;
      request_barrier <= apb_pwdata[7:0];
      request_target <= apb_pwdata[15:8];
    end
  end

  // BIST status, cleared by a core reset and discarded for a run that an APB reset abandoned
  always_ff @(posedge pclk) begin
    if (!rst_n || core_in_reset) begin
      running <= 1'b0;
      done <= 1'b0;
    end else if (state == STATE_WAIT && acknowledge_event && request_bist && !acknowledge_refused) begin
      running <= 1'b1;
      done <= 1'b0;
    end else if (done_event && running) begin
      running <= 1'b0;
      done <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n)
      fail <= '0;
    else if (done_event && running)
      fail <= core_fail;
  end

endmodule
