// Atomic word store

module amo_word_store (
  input  logic        clk,

  // Read in the issue cycle
  input  logic        read_enable,
  input  logic [8:0]  read_index,

  // Bank mux in the read-data cycle
  input  logic [3:0]  word_select,
  output logic [63:0] read_data,

  // Write-back
  input  logic        write_enable,
  input  logic [8:0]  write_index,
  input  logic [63:0] write_data,

  // BIST port and read data taps
  input  logic        bist_mode,
  input  logic        bist_read_enable,
  input  logic [6:0]  bist_read_row,
  input  logic        bist_write_enable,
  input  logic [6:0]  bist_write_row,
  input  logic [63:0] bist_write_data,
  output logic [63:0] memory_data [4]
);

  logic [3:0] read_enables;
  logic [3:0] write_enables;

  // Decode the memory from word bits 8:7
  assign read_enables = {4{read_enable}} & (4'b0001 << read_index[8:7]);
  assign write_enables = {4{write_enable}} & (4'b0001 << write_index[8:7]);

  // Memories
  amo_ram_128x64 u_word0 (
    .clk(clk),
    .read_enable(read_enables[0]),
    .read_row(read_index[6:0]),
    .read_data(memory_data[0]),
    .write_enable(write_enables[0]),
    .write_row(write_index[6:0]),
    .write_data(write_data),
    .bist_mode(bist_mode),
    .bist_read_enable(bist_read_enable),
    .bist_read_row(bist_read_row),
    .bist_write_enable(bist_write_enable),
    .bist_write_row(bist_write_row),
    .bist_write_data(bist_write_data)
  );

  amo_ram_128x64 u_word1 (
    .clk(clk),
    .read_enable(read_enables[1]),
    .read_row(read_index[6:0]),
    .read_data(memory_data[1]),
    .write_enable(write_enables[1]),
    .write_row(write_index[6:0]),
    .write_data(write_data),
    .bist_mode(bist_mode),
    .bist_read_enable(bist_read_enable),
    .bist_read_row(bist_read_row),
    .bist_write_enable(bist_write_enable),
    .bist_write_row(bist_write_row),
    .bist_write_data(bist_write_data)
  );

  amo_ram_128x64 u_word2 (
    .clk(clk),
    .read_enable(read_enables[2]),
    .read_row(read_index[6:0]),
    .read_data(memory_data[2]),
    .write_enable(write_enables[2]),
    .write_row(write_index[6:0]),
    .write_data(write_data),
    .bist_mode(bist_mode),
    .bist_read_enable(bist_read_enable),
    .bist_read_row(bist_read_row),
    .bist_write_enable(bist_write_enable),
    .bist_write_row(bist_write_row),
    .bist_write_data(bist_write_data)
  );

  amo_ram_128x64 u_word3 (
    .clk(clk),
    .read_enable(read_enables[3]),
    .read_row(read_index[6:0]),
    .read_data(memory_data[3]),
    .write_enable(write_enables[3]),
    .write_row(write_index[6:0]),
    .write_data(write_data),
    .bist_mode(bist_mode),
    .bist_read_enable(bist_read_enable),
    .bist_read_row(bist_read_row),
    .bist_write_enable(bist_write_enable),
    .bist_write_row(bist_write_row),
    .bist_write_data(bist_write_data)
  );

  // Bank mux, one-hot and zero when the operand is forwarded
  assign read_data = ({64{word_select[0]}} & memory_data[0])
                   | ({64{word_select[1]}} & memory_data[1])
                   | ({64{word_select[2]}} & memory_data[2])
                   | ({64{word_select[3]}} & memory_data[3]);

endmodule
