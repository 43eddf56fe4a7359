// 128x64 memory wrapper

module amo_ram_128x64 (
  input  logic        clk,

  // Functional port
  input  logic        read_enable,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data,

  // BIST port
  input  logic        bist_mode,
  input  logic        bist_read_enable,
  input  logic [6:0]  bist_read_row,
  input  logic        bist_write_enable,
  input  logic [6:0]  bist_write_row,
  input  logic [63:0] bist_write_data
);

  logic        ram_read_enable;
  logic [6:0]  ram_read_row;
  logic        ram_write_enable;
  logic [6:0]  ram_write_row;
  logic [63:0] ram_write_data;

  // Select the BIST port on the inputs only
  assign ram_read_enable = bist_mode ? bist_read_enable : read_enable;
  assign ram_read_row = bist_mode ? bist_read_row : read_row;
  assign ram_write_enable = bist_mode ? bist_write_enable : write_enable;
  assign ram_write_row = bist_mode ? bist_write_row : write_row;
  assign ram_write_data = bist_mode ? bist_write_data : write_data;

  // Macro
  fakeregfile_128x64 u_ram (
    .rclk(clk),
    .wclk(clk),
    .ren_in(ram_read_enable),
    .wen_in(ram_write_enable),
    .raddr_in(ram_read_row),
    .waddr_in(ram_write_row),
    .wdata_in(ram_write_data),
    .wmask_in({64{1'b1}}),
    .rdata_out(read_data)
  );

endmodule
