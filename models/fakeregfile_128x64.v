// Simulation model of the kit's 128x64 register file (one write and one read port), with stuck read bits for BIST tests
module fakeregfile_128x64 (
  rdata_out,
  raddr_in,
  ren_in,
  rclk,
  wdata_in,
  waddr_in,
  wen_in,
  wmask_in,
  wclk
);

  output [63:0] rdata_out;
  input [6:0] raddr_in;
  input ren_in;
  input rclk;
  input [63:0] wdata_in;
  input [6:0] waddr_in;
  input wen_in;
  input [63:0] wmask_in;
  input wclk;

  hj_macro_model #(
    .WORDS(128),
    .BITS(64),
    .ADDRESS_BITS(7),
    .SINGLE_PORT(0)
  ) u_core (
    .read_clock(rclk),
    .read_enable(ren_in),
    .read_address(raddr_in),
    .read_data(rdata_out),
    .write_enable(wen_in),
    .write_data(wdata_in),
    .write_clock(wclk),
    .write_address(waddr_in),
    .write_mask(wmask_in)
  );

endmodule
