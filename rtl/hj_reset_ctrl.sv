// Reset synchronizers for clk and pclk
module hj_reset_ctrl (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic por_n,
  input  logic presetn,
  output logic core_rst_n,
  output logic bist_rst_n,
  output logic apb_rst_n
);

  // The chains have no reset of their own. Assertion and release both reach the output on the second edge.
  hj_sync u_core_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(rst_n & por_n),
    .q(core_rst_n)
  );

  hj_sync u_bist_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(por_n),
    .q(bist_rst_n)
  );

  hj_sync u_apb_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .d(presetn & por_n),
    .q(apb_rst_n)
  );

endmodule
