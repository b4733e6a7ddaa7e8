// March C- over the partition's key and payload macros
module hj_partition_bist
  import hj_pkg::*;
(
  input  logic                       clk,
  input  logic                       bist_rst_n,
  input  logic                       mode,
  input  logic                       start,
  output logic                       mode_q,
  output logic                       busy,
  output logic                       done,
  output logic                       mem_ce,
  output logic                       mem_we,
  output logic [BUCKET_BITS-1:0]     mem_addr,
  output logic                       mem_wbit,
  input  logic [SLOTS*KEY_BITS-1:0]  key_rdata,
  input  logic [SLOTS*64-1:0]        payload_rdata,
  output logic                       fail,
  output logic [2:0]                 fail_macro,
  output logic [BUCKET_BITS-1:0]     fail_addr,
  output logic [6:0]                 fail_bit,
  output logic [3:0]                 fail_count
);

  localparam int MACROS = 2 * SLOTS;

  logic                           start_q;
  logic [MACROS*KEY_BITS-1:0]     engine_rdata;
  // The macros are single-port, so a read is any enabled cycle without a write.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                           engine_re;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [$clog2(MACROS)-1:0]      engine_macro;
  logic [$clog2(MACROS+1)-1:0]    engine_count;

  // port registers
  always_ff @(posedge clk) begin
    if (!bist_rst_n) begin
      mode_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      mode_q <= mode;
      start_q <= start;
    end
  end

  // Payload words are read twice into a 128-bit lane. A fault at bit b then
  // also shows at b + 64, which never wins the lowest-bit search, so the
  // engine reports payload bits 0 to 63 as they are.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_lane
    assign engine_rdata[slot*KEY_BITS +: KEY_BITS] = key_rdata[slot*KEY_BITS +: KEY_BITS];
    assign engine_rdata[(SLOTS+slot)*KEY_BITS +: KEY_BITS] = {2{payload_rdata[slot*64 +: 64]}};
  end

  hj_march_engine #(
    .ADDR_BITS (BUCKET_BITS),
    .DATA_BITS (KEY_BITS),
    .MACROS    (MACROS)
  ) u_engine (
    .clk        (clk),
    .rst_n      (bist_rst_n),
    .start      (start_q),
    .busy       (busy),
    .done       (done),
    .mem_ce     (mem_ce),
    .mem_we     (mem_we),
    .mem_re     (engine_re),
    .mem_addr   (mem_addr),
    .mem_wbit   (mem_wbit),
    .mem_rdata  (engine_rdata),
    .fail       (fail),
    .fail_macro (engine_macro),
    .fail_addr  (fail_addr),
    .fail_bit   (fail_bit),
    .fail_count (engine_count)
  );

  assign fail_macro = 3'(engine_macro);
  assign fail_count = 4'(engine_count);

endmodule
