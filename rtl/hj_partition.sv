// Hash-table partition: 256 buckets of SLOTS slots, with the slot keys and
// payload words in one macro per slot and the valid bits in flops. A request
// registered at the input reads or writes every slot macro of its bucket in
// the next cycle, while the valid flops pick and claim the lowest free slot
// for a build. Two compare stages follow, then the response register, so
// every build and probe is answered four cycles after it was registered.
module hj_partition
  import hj_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          bist_rst_n,

  input  logic                          req_valid,
  input  logic [1:0]                    req_cmd,
  input  logic [BUCKET_BITS-1:0]        req_bucket,
  input  logic [TAG_BITS-1:0]           req_tag,
  input  logic [KEY_BITS-1:0]           req_key,
  input  logic [ROW_ID_BITS-1:0]        req_id,
  input  logic [PAYLOAD_BITS-1:0]       req_payload,
  input  logic [3:0]                    req_eq_mask,
  input  logic [1:0]                    req_res_col,
  input  logic [2:0]                    req_res_op,

  output logic                          rsp_valid,
  output logic                          rsp_probe,
  output logic [SEQ_BITS-1:0]           rsp_seq,
  output logic [SLOTS-1:0]              rsp_match,
  output logic [SLOTS*ROW_ID_BITS-1:0]  rsp_row_id,
  output logic [SLOTS*PAYLOAD_BITS-1:0] rsp_payload,
  output logic                          rsp_drop,

  input  logic                          bist_mode,
  input  logic                          bist_start,
  output logic                          bist_busy,
  output logic                          bist_done,
  output logic                          bist_fail,
  output logic [2:0]                    bist_fail_macro,
  output logic [BUCKET_BITS-1:0]        bist_fail_addr,
  output logic [6:0]                    bist_fail_bit,
  output logic [3:0]                    bist_fail_count,

  input  logic                          scan_mode,
  // The scan chains are stitched into the netlist after placement, so the RTL leaves these open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                          scan_en,
  input  logic [7:0]                    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]                    scan_out
);

  localparam int COLUMNS = KEY_BITS / 32;
  localparam int WORD_BITS = ROW_ID_BITS + TAG_BITS + PAYLOAD_BITS;

  // input register
  logic                    in_valid;
  logic [1:0]              in_cmd;
  logic [BUCKET_BITS-1:0]  in_bucket;
  logic [TAG_BITS-1:0]     in_tag;
  logic [KEY_BITS-1:0]     in_key;
  logic [ROW_ID_BITS-1:0]  in_id;
  logic [PAYLOAD_BITS-1:0] in_payload;
  logic [COLUMNS-1:0]      in_eq_mask;
  logic [1:0]              in_res_col;
  logic [2:0]              in_res_op;

  // memory stage
  logic                    in_build;
  logic                    in_probe;
  logic                    in_clear;
  logic [SLOTS-1:0]        occupied;
  logic [SLOTS-1:0]        allocate;
  logic [SLOTS-1:0]        ram_ce;
  logic [WORD_BITS-1:0]    in_word;
  logic                    residual_active;
  logic [COLUMNS-1:0]      in_residual_select;

  logic                    mem_build;
  logic                    mem_probe;
  logic                    mem_drop;
  logic [SEQ_BITS-1:0]     mem_seq;
  logic [SLOTS-1:0]        mem_valid;
  logic [TAG_BITS-1:0]     mem_tag;
  logic [KEY_BITS-1:0]     mem_key;
  logic [COLUMNS-1:0]      mem_need_equal;
  logic [COLUMNS-1:0]      mem_residual_select;
  logic                    mem_accept_less;
  logic                    mem_accept_equal;
  logic                    mem_accept_greater;

  // compare stages
  logic                    first_build;
  logic                    first_probe;
  logic                    first_drop;
  logic [SEQ_BITS-1:0]     first_seq;
  logic [COLUMNS-1:0]      first_need_equal;
  logic [COLUMNS-1:0]      first_residual_select;
  logic                    first_accept_less;
  logic                    first_accept_equal;
  logic                    first_accept_greater;

  logic                    second_build;
  logic                    second_probe;
  logic                    second_drop;
  logic [SEQ_BITS-1:0]     second_seq;
  logic [SLOTS-1:0]        second_match;

  // slot data
  logic [KEY_BITS-1:0]     key_rdata [SLOTS];
  logic [WORD_BITS-1:0]    payload_rdata [SLOTS];
  logic [SLOTS*KEY_BITS-1:0] key_rdata_flat;
  logic [SLOTS*WORD_BITS-1:0] payload_rdata_flat;
  logic [SLOTS*ROW_ID_BITS-1:0]  first_row_id;
  logic [SLOTS*PAYLOAD_BITS-1:0] first_payload;
  logic [SLOTS*ROW_ID_BITS-1:0]  second_row_id;
  logic [SLOTS*PAYLOAD_BITS-1:0] second_payload;

  // BIST side of the macros
  logic                    bist_mode_q;
  logic                    bist_ce;
  logic                    bist_we;
  logic [BUCKET_BITS-1:0]  bist_addr;
  logic                    bist_wbit;

  assign scan_out = '0;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_cmd <= req_cmd;
    in_bucket <= req_bucket;
    in_tag <= req_tag;
    in_key <= req_key;
    in_id <= req_id;
    in_payload <= req_payload;
    in_eq_mask <= req_eq_mask;
    in_res_col <= req_res_col;
    in_res_op <= req_res_op;
  end

  // command decode
  assign in_build = in_valid && in_cmd == CMD_BUILD;
  assign in_probe = in_valid && in_cmd == CMD_PROBE;
  assign in_clear = in_valid && in_cmd == CMD_CLEAR;

  // slot valid flops and allocation
  hj_bucket_valid u_bucket_valid (
    .clk      (clk),
    .rst_n    (rst_n),
    .bucket   (in_bucket),
    .build    (in_build),
    .clear    (in_clear),
    .occupied (occupied),
    .allocate (allocate)
  );

  // A probe reads every slot of the bucket, a build writes only its new slot.
  assign ram_ce = {SLOTS{in_probe}} | allocate;
  assign in_word = {in_id, in_tag, in_payload};

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    hj_ram_256x128 u_key_ram (
      .clk       (clk),
      .scan_mode (scan_mode),
      .bist_mode (bist_mode_q),
      .ce        (ram_ce[slot]),
      .we        (allocate[slot]),
      .addr      (in_bucket),
      .wdata     (in_key),
      .bist_ce   (bist_ce),
      .bist_we   (bist_we),
      .bist_addr (bist_addr),
      .bist_wbit (bist_wbit),
      .rdata     (key_rdata[slot])
    );

    hj_ram_256x64 u_payload_ram (
      .clk       (clk),
      .scan_mode (scan_mode),
      .bist_mode (bist_mode_q),
      .ce        (ram_ce[slot]),
      .we        (allocate[slot]),
      .addr      (in_bucket),
      .wdata     (in_word),
      .bist_ce   (bist_ce),
      .bist_we   (bist_we),
      .bist_addr (bist_addr),
      .bist_wbit (bist_wbit),
      .rdata     (payload_rdata[slot])
    );
  end

  // residual operator decode
  assign residual_active = in_res_op == OP_LT
                        || in_res_op == OP_LE
                        || in_res_op == OP_GT
                        || in_res_op == OP_GE
                        || in_res_op == OP_NE;

  always_comb begin
    for (int n = 0; n < COLUMNS; n++) begin
      in_residual_select[n] = residual_active && in_res_col == 2'(n);
    end
  end

  // memory stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_build <= 1'b0;
      mem_probe <= 1'b0;
      mem_valid <= '0;
    end else begin
      mem_build <= in_build;
      mem_probe <= in_probe;
      mem_valid <= {SLOTS{in_probe}} & occupied;
    end
  end

  // Operator codes 6 and 7 are decoded as none, as the register map defines them.
  always_ff @(posedge clk) begin
    mem_drop <= &occupied;
    mem_seq <= in_id[SEQ_BITS-1:0];
    mem_tag <= in_tag;
    mem_key <= in_key;
    mem_need_equal <= in_eq_mask & ~in_residual_select;
    mem_residual_select <= in_residual_select;
    mem_accept_less <= in_res_op == OP_LT || in_res_op == OP_LE || in_res_op == OP_NE;
    mem_accept_equal <= in_res_op == OP_LE || in_res_op == OP_GE;
    mem_accept_greater <= in_res_op == OP_GT || in_res_op == OP_GE || in_res_op == OP_NE;
  end

  // slot compare
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_compare
    hj_slot_compare u_compare (
      .clk             (clk),
      .rst_n           (rst_n),
      .slot_valid      (mem_valid[slot]),
      .probe_key       (mem_key),
      .probe_tag       (mem_tag),
      .stored_key      (key_rdata[slot]),
      .stored_tag      (payload_rdata[slot][PAYLOAD_BITS +: TAG_BITS]),
      .need_equal      (first_need_equal),
      .residual_select (first_residual_select),
      .accept_less     (first_accept_less),
      .accept_equal    (first_accept_equal),
      .accept_greater  (first_accept_greater),
      .match           (second_match[slot])
    );
  end

  // first compare stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_build <= 1'b0;
      first_probe <= 1'b0;
    end else begin
      first_build <= mem_build;
      first_probe <= mem_probe;
    end
  end

  always_ff @(posedge clk) begin
    first_drop <= mem_drop;
    first_seq <= mem_seq;
    first_need_equal <= mem_need_equal;
    first_residual_select <= mem_residual_select;
    first_accept_less <= mem_accept_less;
    first_accept_equal <= mem_accept_equal;
    first_accept_greater <= mem_accept_greater;
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      first_row_id[slot*ROW_ID_BITS +: ROW_ID_BITS] <= payload_rdata[slot][PAYLOAD_BITS+TAG_BITS +: ROW_ID_BITS];
      first_payload[slot*PAYLOAD_BITS +: PAYLOAD_BITS] <= payload_rdata[slot][PAYLOAD_BITS-1:0];
    end
  end

  // second compare stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_build <= 1'b0;
      second_probe <= 1'b0;
    end else begin
      second_build <= first_build;
      second_probe <= first_probe;
    end
  end

  always_ff @(posedge clk) begin
    second_drop <= first_drop;
    second_seq <= first_seq;
    second_row_id <= first_row_id;
    second_payload <= first_payload;
  end

  // response register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_probe <= 1'b0;
      rsp_drop <= 1'b0;
      rsp_match <= '0;
    end else begin
      rsp_valid <= second_build || second_probe;
      rsp_probe <= second_probe;
      rsp_drop <= second_build && second_drop;
      rsp_match <= second_match;
    end
  end

  always_ff @(posedge clk) begin
    rsp_seq <= second_seq;
    rsp_row_id <= second_row_id;
    rsp_payload <= second_payload;
  end

  // memory BIST
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_bist_lane
    assign key_rdata_flat[slot*KEY_BITS +: KEY_BITS] = key_rdata[slot];
    assign payload_rdata_flat[slot*WORD_BITS +: WORD_BITS] = payload_rdata[slot];
  end

  hj_partition_bist u_bist (
    .clk           (clk),
    .bist_rst_n    (bist_rst_n),
    .mode          (bist_mode),
    .start         (bist_start),
    .mode_q        (bist_mode_q),
    .busy          (bist_busy),
    .done          (bist_done),
    .mem_ce        (bist_ce),
    .mem_we        (bist_we),
    .mem_addr      (bist_addr),
    .mem_wbit      (bist_wbit),
    .key_rdata     (key_rdata_flat),
    .payload_rdata (payload_rdata_flat),
    .fail          (bist_fail),
    .fail_macro    (bist_fail_macro),
    .fail_addr     (bist_fail_addr),
    .fail_bit      (bist_fail_bit),
    .fail_count    (bist_fail_count)
  );

endmodule
