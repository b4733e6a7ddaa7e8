// Payload store macro with its BIST input mux
module hj_ram_256x64 (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         bist_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_wbit,
  output logic [63:0]  rdata
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [63:0]  macro_wdata;

  // The macro stays disabled through scan shift and capture, so scan patterns never write it.
  assign macro_ce = !scan_mode && (bist_mode ? bist_ce : ce);
  assign macro_we = bist_mode ? bist_we : we;
  assign macro_addr = bist_mode ? bist_addr : addr;
  assign macro_wdata = bist_mode ? {64{bist_wbit}} : wdata;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
