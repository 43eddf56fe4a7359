// Memory BIST controller

module amo_bist
  import amo_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Control and result
  input  logic                     start,
  output logic                     done,
  output logic [BANK_MEMORIES-1:0] fail,
  output logic                     clearing,
  output logic                     clear_done_pulse,

  // Memory inputs, shared by the six wrappers
  output logic                     bist_mode,
  output logic                     bist_read_enable,
  output logic [6:0]               bist_read_row,
  output logic                     bist_write_enable,
  output logic [6:0]               bist_write_row,
  output logic [63:0]              bist_write_data,

  // Enables of the 64-row barrier table
  output logic                     bist_barrier_read_enable,
  output logic                     bist_barrier_write_enable,

  // Read data taps
  input  logic [63:0]              read_data [BANK_MEMORIES]
);

  localparam logic [6:0] FIRST_ROW = 7'd0;
  localparam logic [6:0] LAST_ROW = 7'd127;
  localparam int GROUP_BITS = 8;
  localparam int GROUPS = 64 / GROUP_BITS;

  // March C- elements in run order
  localparam logic [2:0] ELEMENT_UP_W0 = 3'd0;
  localparam logic [2:0] ELEMENT_UP_R0_W1 = 3'd1;
  localparam logic [2:0] ELEMENT_UP_R1_W0 = 3'd2;
  localparam logic [2:0] ELEMENT_DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] ELEMENT_DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] ELEMENT_UP_R0 = 3'd5;

  typedef enum logic [1:0] {
    STATE_RESET,
    STATE_IDLE,
    STATE_MARCH,
    STATE_CLEAR
  } state_t;

  state_t                   state;
  state_t                   state_next;
  logic [2:0]               element;
  logic [2:0]               element_next;
  logic [6:0]               row;
  logic [6:0]               row_next;
  logic                     write_half_next;
  logic                     read_next;
  logic                     write_next;
  logic                     background;
  logic                     background_next;
  logic                     running;

  logic                     paired;
  logic                     descending;
  logic                     last_row;
  logic                     element_end;
  logic                     clear_end;

  logic [BANK_MEMORIES-1:0] compare_enable;
  logic [BANK_MEMORIES-1:0] check_enable;
  logic                     expected;
  logic [GROUPS-1:0]        mismatch [BANK_MEMORIES];

  // Decode the current operation
  assign paired = element == ELEMENT_UP_R0_W1
               || element == ELEMENT_UP_R1_W0
               || element == ELEMENT_DOWN_R0_W1
               || element == ELEMENT_DOWN_R1_W0;
  assign descending = element == ELEMENT_DOWN_R0_W1 || element == ELEMENT_DOWN_R1_W0;
  assign last_row = descending ? row == FIRST_ROW : row == LAST_ROW;
  assign element_end = last_row && (bist_write_enable || !paired);
  assign clear_end = state == STATE_CLEAR && row == LAST_ROW;

  // Step to the next operation
  always_comb begin
    state_next = state;
    element_next = element;
    row_next = row;
    write_half_next = 1'b0;
    case (state)
      STATE_RESET: begin
        state_next = STATE_CLEAR;
        row_next = FIRST_ROW;
      end
      STATE_IDLE: begin
        if (start) begin
          state_next = STATE_MARCH;
          element_next = ELEMENT_UP_W0;
          row_next = FIRST_ROW;
        end
      end
      STATE_MARCH: begin
        if (paired && !bist_write_enable) begin
          write_half_next = 1'b1;
        end else if (!element_end) begin
          row_next = descending ? row - 7'd1 : row + 7'd1;
        end else if (element == ELEMENT_UP_R0) begin
          state_next = STATE_CLEAR;
          row_next = FIRST_ROW;
        end else begin
          element_next = element + 3'd1;
          row_next = (element == ELEMENT_UP_R1_W0 || element == ELEMENT_DOWN_R0_W1) ? LAST_ROW : FIRST_ROW;
        end
      end
      STATE_CLEAR: begin
        if (clear_end)
          state_next = STATE_IDLE;
        else
          row_next = row + 7'd1;
      end
    endcase
  end

  // Decode the next operation
  always_comb begin
    read_next = 1'b0;
    write_next = 1'b0;
    background_next = 1'b0;
    if (state_next == STATE_CLEAR) begin
      write_next = 1'b1;
    end else if (state_next == STATE_MARCH) begin
      if (element_next == ELEMENT_UP_W0) begin
        write_next = 1'b1;
      end else if (element_next == ELEMENT_UP_R0) begin
        read_next = 1'b1;
      end else begin
        read_next = !write_half_next;
        write_next = write_half_next;
        background_next = (element_next == ELEMENT_UP_R1_W0 || element_next == ELEMENT_DOWN_R1_W0) ^ write_half_next;
      end
    end
  end

  // Register the sequence and every memory input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_RESET;
      element <= ELEMENT_UP_W0;
      row <= FIRST_ROW;

      // Reset selects the BIST port, so that the clear pass owns the macros from the first cycle after reset.
      bist_mode <= 1'b1;
      bist_read_enable <= 1'b0;
      bist_write_enable <= 1'b0;
      bist_barrier_read_enable <= 1'b0;
      bist_barrier_write_enable <= 1'b0;
      background <= 1'b0;
    end else begin
      state <= state_next;
      element <= element_next;
      row <= row_next;
      bist_mode <= state_next != STATE_IDLE;
      bist_read_enable <= read_next;
      bist_write_enable <= write_next;

      // Rows 64 to 127 would alias in the barrier table, so its enables are masked there.
      bist_barrier_read_enable <= read_next && !row_next[6];
      bist_barrier_write_enable <= write_next && !row_next[6];
      background <= background_next;
    end
  end

  assign bist_read_row = row;
  assign bist_write_row = row;
  assign bist_write_data = {64{background}};
  assign clearing = bist_mode;

  // Track the run and report its end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      clear_done_pulse <= 1'b0;
    end else begin
      clear_done_pulse <= clear_end && !running;
      if (state == STATE_IDLE && start) begin
        running <= 1'b1;
        done <= 1'b0;
      end else if (clear_end) begin
        running <= 1'b0;
        done <= running;
      end
    end
  end

  // Delay the read enables and the expected value to the data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_enable <= '0;
      check_enable <= '0;
    end else begin
      compare_enable <= {bist_barrier_read_enable, {(BANK_MEMORIES - 1){bist_read_enable}}};
      check_enable <= compare_enable;
    end
  end

  always_ff @(posedge clk) begin
    expected <= background;
  end

  // Compare each byte of read data against the background
  // The bytes are ORed a cycle later, to keep this path short behind the late read data.
  always_ff @(posedge clk) begin
    for (int m = 0; m < BANK_MEMORIES; m++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (expected)
          mismatch[m][g] <= !(&read_data[m][g * GROUP_BITS +: GROUP_BITS]);
        else
          mismatch[m][g] <= |read_data[m][g * GROUP_BITS +: GROUP_BITS];
      end
    end
  end

  // Collect sticky fail flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (state == STATE_IDLE && start) begin
      fail <= '0;
    end else begin
      for (int m = 0; m < BANK_MEMORIES; m++) begin
        if (check_enable[m] && |mismatch[m])
          fail[m] <= 1'b1;
      end
    end
  end

endmodule
