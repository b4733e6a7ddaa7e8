// Probe staging register file with its BIST access
module hj_regfile_128x64 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        bist_mode,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [6:0]  bist_address,
  input  logic        bist_bit,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic        macro_write;
  logic [6:0]  macro_write_address;
  logic [63:0] macro_write_data;
  logic        macro_read;
  logic [6:0]  macro_read_address;

  // BIST select
  assign macro_write_address = bist_mode ? bist_address : write_address;
  assign macro_write_data = bist_mode ? {64{bist_bit}} : write_data;
  assign macro_read_address = bist_mode ? bist_address : read_address;

  // The macro is held idle in scan so that capture cycles cannot corrupt it.
  assign macro_write = ~scan_mode & (bist_mode ? bist_write : write_enable);
  assign macro_read = ~scan_mode & (bist_mode ? bist_read : read_enable);

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (macro_write),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (macro_read),
    .raddr_in  (macro_read_address),
    .rdata_out (read_data)
  );

endmodule
