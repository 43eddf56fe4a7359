// Barrier unit

module amo_barrier
  import amo_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       clear,

  // Table read in the issue cycle
  input  logic                       read_enable,
  input  logic [5:0]                 read_row,

  // Operand register source in the read-data cycle
  input  logic                       table_select,
  output logic [63:0]                table_data,

  // Arrival or setup in the unit cycle
  input  logic                       operand_valid,
  input  logic [2:0]                 operand_op,
  input  logic [5:0]                 operand_row,
  input  logic [7:0]                 setup_target,
  input  logic [31:0]                operand_handle,
  input  logic [63:0]                old_value,
  output logic [63:0]                barrier_value,
  output logic [7:0]                 status,
  output logic [7:0]                 count,
  output logic                       stall,

  // Table write-back
  input  logic                       write_enable,
  input  logic [5:0]                 write_row,
  input  logic [63:0]                write_data,

  // Wakes
  input  logic                       wake_credit,
  output logic                       wake_valid,
  output logic [BANK_WAKE_WIDTH-1:0] wake_data,
  output logic                       walk_busy,
  output logic                       busy,

  // BIST port and read data taps
  input  logic                       bist_mode,
  input  logic                       bist_read_enable,
  input  logic                       bist_barrier_read_enable,
  input  logic [6:0]                 bist_read_row,
  input  logic                       bist_write_enable,
  input  logic                       bist_barrier_write_enable,
  input  logic [6:0]                 bist_write_row,
  input  logic [63:0]                bist_write_data,
  output logic [63:0]                waiter_memory_data,
  output logic [63:0]                table_memory_data
);

  localparam int CREDIT_BITS = $clog2(WAKE_BUFFER_DEPTH + 1);
  localparam logic [8:0] RESERVE_LIMIT = 9'(WAITERS);

  // Table entry fields
  logic [7:0]   target;
  logic [7:0]   arrivals;
  logic [7:0]   generation;
  logic [6:0]   head;
  logic [6:0]   second;

  // Waiter entry fields
  logic [31:0]  waiter_handle;
  logic [6:0]   waiter_skip;

  // Free map and the entry taken next
  logic [127:0] free_map;
  logic [15:0]  group_free;
  logic [15:0]  first_group;
  logic [127:0] candidate;
  logic [6:0]   candidate_entry;
  logic         candidate_any;
  logic         free_any;
  logic [6:0]   free_entry;
  logic         refill;
  logic         refill_from_map;
  logic         refill_from_walk;
  logic [127:0] released;

  // Arrival and setup
  logic         arrive;
  logic         setup;
  logic         armed;
  logic [7:0]   next_count;
  logic         completes;
  logic         allocate;
  logic         walk_start;
  logic [8:0]   reserve_old;
  logic [8:0]   reserve_new;
  logic [8:0]   reserved_next;
  logic [7:0]   reserved;
  logic         refuse;

  // Waiter list write
  logic         waiter_write_enable;
  logic [6:0]   waiter_write_row;
  logic [63:0]  waiter_write_data;

  // Walk
  logic [CREDIT_BITS-1:0] wake_credits;
  logic         credit_available;
  logic         first_pending;
  logic [31:0]  first_handle;
  logic [5:0]   walk_row;
  logic [7:0]   walk_generation;
  logic [7:0]   walk_remaining;
  logic [6:0]   walk_current;
  logic [6:0]   walk_next;
  logic         read_pending;
  logic         send_first;
  logic         walk_read;
  logic         current_from_skip;
  logic         current_from_next;
  logic         current_hold;
  logic         next_from_skip;
  logic         next_hold;
  logic         wake_hold;

  // Split the entries
  assign target = old_value[7:0];
  assign arrivals = old_value[15:8];
  assign generation = old_value[23:16];
  assign head = old_value[30:24];
  assign second = old_value[37:31];
  assign waiter_handle = waiter_memory_data[31:0];
  assign waiter_skip = waiter_memory_data[38:32];

  // Find the lowest entry of the free map, one-hot
  // The entry for the next arrival is kept in free_entry and is not in the map, so this
  // search runs from flops to flops and stays off the unit cycle.
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_free[g] = |free_map[g * 8 +: 8];
      first_group[g] = group_free[g];
      for (int h = 0; h < 16; h++)
        if (h < g)
          first_group[g] = first_group[g] && !group_free[h];
    end
    for (int i = 0; i < 128; i++) begin
      candidate[i] = first_group[i / 8] && free_map[i];
      for (int j = 0; j < 8; j++)
        if (j < i % 8)
          candidate[i] = candidate[i] && !free_map[(i / 8) * 8 + j];
    end
  end

  // Encode the candidate
  always_comb begin
    candidate_entry = 7'd0;
    for (int i = 0; i < 128; i++)
      candidate_entry = candidate_entry | ({7{candidate[i]}} & 7'(i));
  end

  assign candidate_any = |group_free;

  // Classify the operation
  assign arrive = operand_valid && operand_op == BANK_OP_ARRIVE;
  assign setup = operand_valid && operand_op == BANK_OP_SETUP;
  assign armed = target != 8'd0;
  assign next_count = arrivals + 8'd1;
  assign completes = armed && next_count == target;
  assign allocate = arrive && armed && !completes && free_any;
  assign walk_start = arrive && completes && !walk_busy;

  // Hold back a completion that meets a walk
  assign stall = arrive && completes && walk_busy;

  // Check a setup against the reservation total
  assign reserve_old = armed ? {1'b0, target} - 9'd1 : 9'd0;
  assign reserve_new = (setup_target != 8'd0) ? {1'b0, setup_target} - 9'd1 : 9'd0;
  assign reserved_next = {1'b0, reserved} - reserve_old + reserve_new;
  assign refuse = arrivals != 8'd0
               || (walk_busy && walk_row == operand_row)
               || reserved_next > RESERVE_LIMIT;

  // Build the new entry and the answer
  always_comb begin
    barrier_value = old_value;
    status = STATUS_OK;
    count = 8'd0;
    case (operand_op)
      BANK_OP_ARRIVE: begin
        if (!armed) begin
          status = STATUS_NO_TARGET;
        end else if (completes) begin
          barrier_value = {40'd0, generation + 8'd1, 8'd0, target};
          count = next_count;
        end else if (free_any) begin
          barrier_value = {26'd0, head, free_entry, generation, next_count, target};
          count = next_count;
        end else begin
          status = STATUS_NO_ENTRY;
        end
      end
      BANK_OP_SETUP: begin
        if (refuse)
          status = STATUS_SETUP_REFUSED;
        else
          barrier_value = {56'd0, setup_target};
      end
      default: ;
    endcase
  end

  // Reserve waiter entries for a setup
  always_ff @(posedge clk) begin
    if (!reset_n || clear)
      reserved <= 8'd0;
    else if (setup && !refuse)
      reserved <= reserved_next[7:0];
  end

  // Prepend the waiter, which points past the old head
  always_ff @(posedge clk) begin
    if (!reset_n || clear)
      waiter_write_enable <= 1'b0;
    else
      waiter_write_enable <= allocate;
  end

  always_ff @(posedge clk) begin
    waiter_write_row <= free_entry;
    waiter_write_data <= {25'd0, second, operand_handle};
  end

  // Count wake credits
  assign credit_available = wake_credits != '0;
  assign send_first = first_pending && credit_available;
  assign walk_read = !first_pending && walk_remaining != 8'd0 && credit_available;
  assign walk_busy = first_pending || walk_remaining != 8'd0;

  always_ff @(posedge clk) begin
    if (!reset_n)
      wake_credits <= CREDIT_BITS'(WAKE_BUFFER_DEPTH);
    else
      wake_credits <= wake_credits - CREDIT_BITS'(send_first || walk_read) + CREDIT_BITS'(wake_credit);
  end

  // Release the entry read by the walk
  always_comb begin
    for (int i = 0; i < 128; i++)
      released[i] = walk_read && walk_current == 7'(i);
  end

  // Refill the next entry from the map, or from the walk when the map is empty
  assign refill = allocate || !free_any;
  assign refill_from_map = refill && candidate_any;
  assign refill_from_walk = refill && !candidate_any && walk_read;

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      free_map <= '1;
      free_any <= 1'b0;
    end else begin
      free_map <= (free_map & ~({128{refill_from_map}} & candidate))
                | ({128{!refill_from_walk}} & released);
      if (refill)
        free_any <= candidate_any || walk_read;
    end
  end

  always_ff @(posedge clk) begin
    if (refill_from_map)
      free_entry <= candidate_entry;
    else if (refill_from_walk)
      free_entry <= walk_current;
  end

  // Step the walk
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      first_pending <= 1'b0;
      walk_remaining <= 8'd0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= walk_read;
      if (walk_start) begin
        first_pending <= 1'b1;
        walk_remaining <= arrivals;
      end else begin
        if (send_first)
          first_pending <= 1'b0;
        if (walk_read)
          walk_remaining <= walk_remaining - 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      first_handle <= operand_handle;
      walk_row <= operand_row;
      walk_generation <= generation;
    end
  end

  // Follow the list two entries ahead
  // Each waiter points two entries on, so the pointer for the next read comes from the
  // entry read in the cycle before. Read data reaches the pointers through one AND-OR.
  assign current_from_skip = walk_read && read_pending;
  assign current_from_next = walk_read && !read_pending;
  assign current_hold = !walk_read && !walk_start;
  assign next_from_skip = read_pending && walk_remaining != 8'd0;
  assign next_hold = !next_from_skip && !walk_start;

  always_ff @(posedge clk) begin
    walk_current <= ({7{walk_start}} & head)
                  | ({7{current_from_skip}} & waiter_skip)
                  | ({7{current_from_next}} & walk_next)
                  | ({7{current_hold}} & walk_current);
    walk_next <= ({7{walk_start}} & second)
               | ({7{next_from_skip}} & waiter_skip)
               | ({7{next_hold}} & walk_next);
  end

  // Send the completing arrival first, then each waiter as its entry arrives
  assign wake_hold = !send_first && !read_pending;

  always_ff @(posedge clk) begin
    if (!reset_n || clear)
      wake_valid <= 1'b0;
    else
      wake_valid <= send_first || read_pending;
  end

  always_ff @(posedge clk) begin
    if (!wake_hold)
      wake_data[45:32] <= {walk_generation, walk_row};
    wake_data[31:0] <= ({32{send_first}} & first_handle)
                     | ({32{read_pending}} & waiter_handle)
                     | ({32{wake_hold}} & wake_data[31:0]);
  end

  assign busy = walk_busy || read_pending || wake_valid;

  // Memories
  amo_ram_64x64 u_barrier (
    .clk(clk),
    .read_enable(read_enable),
    .read_row(read_row),
    .read_data(table_memory_data),
    .write_enable(write_enable),
    .write_row(write_row),
    .write_data(write_data),
    .bist_mode(bist_mode),
    .bist_read_enable(bist_barrier_read_enable),
    .bist_read_row(bist_read_row[5:0]),
    .bist_write_enable(bist_barrier_write_enable),
    .bist_write_row(bist_write_row[5:0]),
    .bist_write_data(bist_write_data)
  );

  amo_ram_128x64 u_waiter (
    .clk(clk),
    .read_enable(walk_read),
    .read_row(walk_current),
    .read_data(waiter_memory_data),
    .write_enable(waiter_write_enable),
    .write_row(waiter_write_row),
    .write_data(waiter_write_data),
    .bist_mode(bist_mode),
    .bist_read_enable(bist_read_enable),
    .bist_read_row(bist_read_row),
    .bist_write_enable(bist_write_enable),
    .bist_write_row(bist_write_row),
    .bist_write_data(bist_write_data)
  );

  // Operand register source
  assign table_data = {64{table_select}} & table_memory_data;

endmodule
