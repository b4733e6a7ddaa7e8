// March C- on the top's staging and result queue macros
module hj_bist_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  output logic         busy,
  output logic         done,
  output logic         fail,
  output logic [2:0]   fail_macro,
  output logic [7:0]   fail_addr,
  output logic [6:0]   fail_bit,
  output logic [3:0]   fail_count,

  output logic         stg_bist_we,
  output logic         stg_bist_re,
  output logic [6:0]   stg_bist_addr,
  output logic         stg_bist_wbit,
  input  logic [255:0] stg_rdata,

  output logic         rq_bist_we,
  output logic         rq_bist_re,
  output logic [5:0]   rq_bist_addr,
  output logic         rq_bist_wbit,
  input  logic [255:0] rq_rdata
);

  logic       stg_busy;
  logic       stg_done;
  logic       stg_fail;
  logic [1:0] stg_fail_macro;
  logic [6:0] stg_fail_addr;
  logic [5:0] stg_fail_bit;
  logic [2:0] stg_fail_count;

  logic       rq_busy;
  logic       rq_done;
  logic       rq_fail;
  logic [1:0] rq_fail_macro;
  logic [5:0] rq_fail_addr;
  logic [5:0] rq_fail_bit;
  logic [2:0] rq_fail_count;

  logic       start_q;

  // Start register
  // The partitions register the start at their ports, so the top's engines wait one cycle too. Every engine then
  // reads in the same cycle, and the failure record orders simultaneous reads by macro ID.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= start;
    end
  end

  // The common enable stays open because the two-port wrappers take separate read and write enables.
  hj_march_engine #(
    .ADDR_BITS(7),
    .DATA_BITS(64),
    .MACROS(4)
  ) u_stg_engine (
    .clk(clk),
    .rst_n(rst_n),
    .start(start_q),
    .busy(stg_busy),
    .done(stg_done),
    /* verilator lint_off PINCONNECTEMPTY */
    .mem_ce(),
    /* verilator lint_on PINCONNECTEMPTY */
    .mem_we(stg_bist_we),
    .mem_re(stg_bist_re),
    .mem_addr(stg_bist_addr),
    .mem_wbit(stg_bist_wbit),
    .mem_rdata(stg_rdata),
    .fail(stg_fail),
    .fail_macro(stg_fail_macro),
    .fail_addr(stg_fail_addr),
    .fail_bit(stg_fail_bit),
    .fail_count(stg_fail_count)
  );

  hj_march_engine #(
    .ADDR_BITS(6),
    .DATA_BITS(64),
    .MACROS(4)
  ) u_rq_engine (
    .clk(clk),
    .rst_n(rst_n),
    .start(start_q),
    .busy(rq_busy),
    .done(rq_done),
    /* verilator lint_off PINCONNECTEMPTY */
    .mem_ce(),
    /* verilator lint_on PINCONNECTEMPTY */
    .mem_we(rq_bist_we),
    .mem_re(rq_bist_re),
    .mem_addr(rq_bist_addr),
    .mem_wbit(rq_bist_wbit),
    .mem_rdata(rq_rdata),
    .fail(rq_fail),
    .fail_macro(rq_fail_macro),
    .fail_addr(rq_fail_addr),
    .fail_bit(rq_fail_bit),
    .fail_count(rq_fail_count)
  );

  // Merged report
  // Staging macros are local 0 to 3 and queue macros 4 to 7, so a staging failure is always the lower ID.
  assign busy = stg_busy || rq_busy;
  assign done = stg_done && rq_done;
  assign fail = stg_fail || rq_fail;
  assign fail_macro = stg_fail ? {1'b0, stg_fail_macro} : {1'b1, rq_fail_macro};
  assign fail_addr = stg_fail ? {1'b0, stg_fail_addr} : {2'b00, rq_fail_addr};
  assign fail_bit = stg_fail ? {1'b0, stg_fail_bit} : {1'b0, rq_fail_bit};
  assign fail_count = {1'b0, stg_fail_count} + {1'b0, rq_fail_count};

endmodule
