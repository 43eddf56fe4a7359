// BIST unit test bank

module bist_unit_bank
  import amo_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // BIST control
  input  logic                     start,
  output logic                     done,
  output logic [BANK_MEMORIES-1:0] fail,
  output logic                     clearing,
  output logic                     clear_done_pulse,

  // Functional ports, in result-bit order
  input  logic                     read_enable [BANK_MEMORIES],
  input  logic [6:0]               read_row [BANK_MEMORIES],
  output logic [63:0]              read_data [BANK_MEMORIES],
  input  logic                     write_enable [BANK_MEMORIES],
  input  logic [6:0]               write_row [BANK_MEMORIES],
  input  logic [63:0]              write_data [BANK_MEMORIES]
);

  logic        bist_mode;
  logic        bist_read_enable;
  logic [6:0]  bist_read_row;
  logic        bist_write_enable;
  logic [6:0]  bist_write_row;
  logic [63:0] bist_write_data;
  logic        bist_barrier_read_enable;
  logic        bist_barrier_write_enable;

  // Controller
  amo_bist u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .done(done),
    .fail(fail),
    .clearing(clearing),
    .clear_done_pulse(clear_done_pulse),
    .bist_mode(bist_mode),
    .bist_read_enable(bist_read_enable),
    .bist_read_row(bist_read_row),
    .bist_write_enable(bist_write_enable),
    .bist_write_row(bist_write_row),
    .bist_write_data(bist_write_data),
    .bist_barrier_read_enable(bist_barrier_read_enable),
    .bist_barrier_write_enable(bist_barrier_write_enable),
    .read_data(read_data)
  );

  // Word memories
  amo_ram_128x64 u_word0 (
    .clk(clk),
    .read_enable(read_enable[0]),
    .read_row(read_row[0]),
    .read_data(read_data[0]),
    .write_enable(write_enable[0]),
    .write_row(write_row[0]),
    .write_data(write_data[0]),
    .bist_mode(bist_mode),
    .bist_read_enable(bist_read_enable),
    .bist_read_row(bist_read_row),
    .bist_write_enable(bist_write_enable),
    .bist_write_row(bist_write_row),
    .bist_write_data(bist_write_data)
  );

  amo_ram_128x64 u_word1 (
    .clk(clk),
    .read_enable(read_enable[1]),
    .read_row(read_row[1]),
    .read_data(read_data[1]),
    .write_enable(write_enable[1]),
    .write_row(write_row[1]),
    .write_data(write_data[1]),
    .bist_mode(bist_mode),
    .bist_read_enable(bist_read_enable),
    .bist_read_row(bist_read_row),
    .bist_write_enable(bist_write_enable),
    .bist_write_row(bist_write_row),
    .bist_write_data(bist_write_data)
  );

  amo_ram_128x64 u_word2 (
    .clk(clk),
    .read_enable(read_enable[2]),
    .read_row(read_row[2]),
    .read_data(read_data[2]),
    .write_enable(write_enable[2]),
    .write_row(write_row[2]),
    .write_data(write_data[2]),
    .bist_mode(bist_mode),
    .bist_read_enable(bist_read_enable),
    .bist_read_row(bist_read_row),
    .bist_write_enable(bist_write_enable),
    .bist_write_row(bist_write_row),
    .bist_write_data(bist_write_data)
  );

  amo_ram_128x64 u_word3 (
    .clk(clk),
    .read_enable(read_enable[3]),
    .read_row(read_row[3]),
    .read_data(read_data[3]),
    .write_enable(write_enable[3]),
    .write_row(write_row[3]),
    .write_data(write_data[3]),
    .bist_mode(bist_mode),
    .bist_read_enable(bist_read_enable),
    .bist_read_row(bist_read_row),
    .bist_write_enable(bist_write_enable),
    .bist_write_row(bist_write_row),
    .bist_write_data(bist_write_data)
  );

  // Waiter list
  amo_ram_128x64 u_waiter (
    .clk(clk),
    .read_enable(read_enable[4]),
    .read_row(read_row[4]),
    .read_data(read_data[4]),
    .write_enable(write_enable[4]),
    .write_row(write_row[4]),
    .write_data(write_data[4]),
    .bist_mode(bist_mode),
    .bist_read_enable(bist_read_enable),
    .bist_read_row(bist_read_row),
    .bist_write_enable(bist_write_enable),
    .bist_write_row(bist_write_row),
    .bist_write_data(bist_write_data)
  );

  // Barrier table on its own enables
  amo_ram_64x64 u_barrier (
    .clk(clk),
    .read_enable(read_enable[5]),
    .read_row(read_row[5][5:0]),
    .read_data(read_data[5]),
    .write_enable(write_enable[5]),
    .write_row(write_row[5][5:0]),
    .write_data(write_data[5]),
    .bist_mode(bist_mode),
    .bist_read_enable(bist_barrier_read_enable),
    .bist_read_row(bist_read_row[5:0]),
    .bist_write_enable(bist_barrier_write_enable),
    .bist_write_row(bist_write_row[5:0]),
    .bist_write_data(bist_write_data)
  );

endmodule
