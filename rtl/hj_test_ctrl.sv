// TAP, BIST sequencer, failure record and the top's BIST engine
module hj_test_ctrl (
  input  logic         tck,
  input  logic         trst_n,
  input  logic         por_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  input  logic         clk,
  input  logic         bist_rst_n,
  output logic         flush_req,
  input  logic         flush_done,
  output logic         bist_mode,
  output logic         bist_start,
  output logic         bist_active,

  input  logic [3:0]   part_bist_busy,
  input  logic [3:0]   part_bist_done,
  input  logic [3:0]   part_bist_fail,
  input  logic [11:0]  part_bist_fail_macro,
  input  logic [31:0]  part_bist_fail_addr,
  input  logic [27:0]  part_bist_fail_bit,
  input  logic [15:0]  part_bist_fail_count,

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

  logic        tap_reset;
  logic        bist_command;
  logic        bist_command_taken;
  logic        bist_done;
  logic [30:0] bist_record;

  logic        top_busy;
  logic        top_done;
  logic        top_fail;
  logic [2:0]  top_fail_macro;
  logic [7:0]  top_fail_addr;
  logic [6:0]  top_fail_bit;
  logic [3:0]  top_fail_count;

  hj_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .por_n(por_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tap_reset(tap_reset),
    .bist_command(bist_command),
    .bist_command_taken(bist_command_taken),
    .bist_done(bist_done),
    .bist_record(bist_record)
  );

  // The top engine reports as engine 4, which gives its macros IDs 32 to 39.
  hj_bist_ctrl u_bist_ctrl (
    .clk(clk),
    .bist_rst_n(bist_rst_n),
    .bist_command(bist_command),
    .tap_reset(tap_reset),
    .bist_command_taken(bist_command_taken),
    .bist_done(bist_done),
    .bist_record(bist_record),
    .flush_req(flush_req),
    .flush_done(flush_done),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .bist_active(bist_active),
    .engine_busy({top_busy, part_bist_busy}),
    .engine_done({top_done, part_bist_done}),
    .engine_fail({top_fail, part_bist_fail}),
    .engine_fail_macro({top_fail_macro, part_bist_fail_macro}),
    .engine_fail_addr({top_fail_addr, part_bist_fail_addr}),
    .engine_fail_bit({top_fail_bit, part_bist_fail_bit}),
    .engine_fail_count({top_fail_count, part_bist_fail_count})
  );

  hj_bist_top u_bist_top (
    .clk(clk),
    .rst_n(bist_rst_n),
    .start(bist_start),
    .busy(top_busy),
    .done(top_done),
    .fail(top_fail),
    .fail_macro(top_fail_macro),
    .fail_addr(top_fail_addr),
    .fail_bit(top_fail_bit),
    .fail_count(top_fail_count),
    .stg_bist_we(stg_bist_we),
    .stg_bist_re(stg_bist_re),
    .stg_bist_addr(stg_bist_addr),
    .stg_bist_wbit(stg_bist_wbit),
    .stg_rdata(stg_rdata),
    .rq_bist_we(rq_bist_we),
    .rq_bist_re(rq_bist_re),
    .rq_bist_addr(rq_bist_addr),
    .rq_bist_wbit(rq_bist_wbit),
    .rq_rdata(rq_rdata)
  );

endmodule
