// Simulation model of the kit's 256x128 single-port SRAM, with stuck read bits for BIST tests
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;

  hj_macro_model #(
    .WORDS(256),
    .BITS(128),
    .ADDRESS_BITS(8),
    .SINGLE_PORT(1)
  ) u_core (
    .read_clock(clk),
    .read_enable(ce_in),
    .read_address(addr_in),
    .read_data(rd_out),
    .write_enable(we_in),
    .write_data(wd_in),
    .write_clock(clk),
    .write_address(addr_in),
    .write_mask({128{1'b1}})
  );

endmodule
