// Hash-join engine top: row pipeline, return path, result stream and control units.
// Rows pass the ingress, key assembly, hash and dispatch at a fixed latency and go
// to one of four partitions. Probe responses come back in request order as match
// records, which are expanded into result rows, queued and sent on the result stream.
// Flow control happens only at the ingress, by admission.
module hj_engine
  import hj_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  // The TAP takes por_n asynchronously, and the clk and pclk domains synchronize it.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                por_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic [ROW_BITS-1:0] s_axis_tdata,
  input  logic                s_axis_tuser,
  input  logic                s_axis_tvalid,
  output logic                s_axis_tready,

  output logic [ROW_BITS-1:0] m_axis_tdata,
  output logic                m_axis_tlast,
  output logic                m_axis_tvalid,
  input  logic                m_axis_tready,

  input  logic                pclk,
  input  logic                presetn,
  input  logic [11:0]         paddr,
  input  logic                psel,
  input  logic                penable,
  input  logic                pwrite,
  input  logic [31:0]         pwdata,
  output logic [31:0]         prdata,
  output logic                pready,
  output logic                pslverr,

  input  logic                tck,
  input  logic                tms,
  input  logic                tdi,
  output logic                tdo,
  input  logic                trst_n,

  input  logic                scan_mode,
  input  logic                scan_en,
  // Chains 0 to 7 are stitched into the top by the flow after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]         scan_out
);

  localparam int REQUEST_BITS = 2 + BUCKET_BITS + TAG_BITS + KEY_BITS + ROW_ID_BITS + PAYLOAD_BITS + 4 + 2 + 3;
  localparam int RESPONSE_BITS = 1 + SLOTS + SLOTS*ROW_ID_BITS + SLOTS*PAYLOAD_BITS + 1;

  // Resets
  logic core_rst_n;
  logic bist_rst_n;
  logic apb_rst_n;
  logic [PARTITIONS-1:0] partition_rst_n;

  // Register interface
  logic        reg_valid;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic        reg_error;

  // Configuration and events
  logic [3:0]  cfg_col_eq;
  logic [7:0]  cfg_col_width;
  logic [19:0] cfg_col_offset;
  logic [2:0]  cfg_res_op;
  logic [1:0]  cfg_res_col;
  logic [4:0]  cfg_payload_offset;
  logic        table_clear_req;
  logic        table_clear_taken;
  logic        evt_row;
  logic        evt_build;
  logic        evt_probe;
  logic [2:0]  evt_matches;
  logic        evt_result;
  logic        evt_drop;
  logic        dp_busy;

  // Test control
  logic        flush_req;
  logic        flush_done;
  logic        bist_mode;
  logic        bist_start;
  logic        bist_active;
  logic [3:0]  part_bist_busy;
  logic [3:0]  part_bist_done;
  logic [3:0]  part_bist_fail;
  logic [11:0] part_bist_fail_macro;
  logic [31:0] part_bist_fail_addr;
  logic [27:0] part_bist_fail_bit;
  logic [15:0] part_bist_fail_count;
  logic        stg_bist_we;
  logic        stg_bist_re;
  logic [6:0]  stg_bist_addr;
  logic        stg_bist_wbit;
  logic [ROW_BITS-1:0] stg_rdata;
  logic        rq_bist_we;
  logic        rq_bist_re;
  logic [5:0]  rq_bist_addr;
  logic        rq_bist_wbit;
  logic [ROW_BITS-1:0] rq_rdata;

  // Ingress stage
  logic                   ingress_valid;
  logic [1:0]             ingress_cmd;
  logic [ROW_ID_BITS-1:0] ingress_id;
  logic [ROW_BITS-1:0]    ingress_row;
  logic                   flush_clear;
  logic                   downstream_idle;

  // Key stage
  logic                    key_valid;
  logic [1:0]              key_cmd;
  logic [ROW_ID_BITS-1:0]  key_id;
  logic [KEY_BITS-1:0]     key_key;
  logic [PAYLOAD_BITS-1:0] key_payload;
  logic [3:0]              key_eq_mask;
  logic [1:0]              key_res_col;
  logic [2:0]              key_res_op;
  logic                    crossbar_busy;

  // Hash stage
  logic                    hash_valid;
  logic [1:0]              hash_cmd;
  logic [ROW_ID_BITS-1:0]  hash_id;
  logic [KEY_BITS-1:0]     hash_key;
  logic [PAYLOAD_BITS-1:0] hash_payload;
  logic [3:0]              hash_eq_mask;
  logic [1:0]              hash_res_col;
  logic [2:0]              hash_res_op;
  logic [25:0]             hash_value;

  // Dispatch stage
  logic [PARTITIONS-1:0]   dispatch_valid;
  logic [REQUEST_BITS-1:0] dispatch_request;
  logic [1:0]              dispatch_cmd;
  logic [BUCKET_BITS-1:0]  dispatch_bucket;
  logic [TAG_BITS-1:0]     dispatch_tag;
  logic [KEY_BITS-1:0]     dispatch_key;
  logic [ROW_ID_BITS-1:0]  dispatch_id;
  logic [PAYLOAD_BITS-1:0] dispatch_payload;
  logic [3:0]              dispatch_eq_mask;
  logic [1:0]              dispatch_res_col;
  logic [2:0]              dispatch_res_op;
  logic                    dispatch_busy;

  // Partition channels
  logic [PARTITIONS-1:0]                         req_valid;
  logic [PARTITIONS-1:0][REQUEST_BITS-1:0]       req_data;
  logic [PARTITIONS-1:0][1:0]                    req_cmd;
  logic [PARTITIONS-1:0][BUCKET_BITS-1:0]        req_bucket;
  logic [PARTITIONS-1:0][TAG_BITS-1:0]           req_tag;
  logic [PARTITIONS-1:0][KEY_BITS-1:0]           req_key;
  logic [PARTITIONS-1:0][ROW_ID_BITS-1:0]        req_id;
  logic [PARTITIONS-1:0][PAYLOAD_BITS-1:0]       req_payload;
  logic [PARTITIONS-1:0][3:0]                    req_eq_mask;
  logic [PARTITIONS-1:0][1:0]                    req_res_col;
  logic [PARTITIONS-1:0][2:0]                    req_res_op;
  logic [PARTITIONS-1:0]                         part_rsp_valid;
  logic [PARTITIONS-1:0][RESPONSE_BITS-1:0]      part_rsp_data;
  logic [PARTITIONS-1:0]                         part_rsp_probe;
  logic [PARTITIONS-1:0][SLOTS-1:0]              part_rsp_match;
  logic [PARTITIONS-1:0][SLOTS*ROW_ID_BITS-1:0]  part_rsp_row_id;
  logic [PARTITIONS-1:0][SLOTS*PAYLOAD_BITS-1:0] part_rsp_payload;
  logic [PARTITIONS-1:0]                         part_rsp_drop;
  logic [PARTITIONS-1:0]                         rsp_valid;
  logic [PARTITIONS-1:0][RESPONSE_BITS-1:0]      rsp_data;
  logic [PARTITIONS-1:0]                         rsp_probe;
  logic [PARTITIONS-1:0][SLOTS-1:0]              rsp_match;
  logic [PARTITIONS-1:0][SLOTS*ROW_ID_BITS-1:0]  rsp_row_id;
  logic [PARTITIONS-1:0][SLOTS*PAYLOAD_BITS-1:0] rsp_payload;
  logic [PARTITIONS-1:0]                         rsp_drop;

  // Return path
  logic                          head_valid;
  logic [SLOTS-1:0]              head_match;
  logic [SLOTS*ROW_ID_BITS-1:0]  head_row_id;
  logic [SLOTS*PAYLOAD_BITS-1:0] head_payload;
  logic [1:0]                    head_partition;
  logic                          head_retire;
  logic                          staging_read;
  logic [SEQ_BITS-1:0]           staging_address;
  logic                          row_valid;
  logic                          row_last;
  logic [1:0]                    row_partition;
  logic [1:0]                    row_slot;
  logic [ROW_ID_BITS-1:0]        row_id;
  logic [PAYLOAD_BITS-1:0]       row_payload;
  logic                          queue_room;
  logic                          queue_busy;

  // Control units
  hj_reset_ctrl u_reset (
    .clk        (clk),
    .pclk       (pclk),
    .rst_n      (rst_n),
    .por_n      (por_n),
    .presetn    (presetn),
    .core_rst_n (core_rst_n),
    .bist_rst_n (bist_rst_n),
    .apb_rst_n  (apb_rst_n)
  );

  hj_apb_bridge u_apb (
    .pclk       (pclk),
    .apb_rst_n  (apb_rst_n),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .clk        (clk),
    .bist_rst_n (bist_rst_n),
    .core_rst_n (core_rst_n),
    .reg_valid  (reg_valid),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_done   (reg_done),
    .reg_rdata  (reg_rdata),
    .reg_error  (reg_error)
  );

  hj_regs u_regs (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .reg_valid          (reg_valid),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_done           (reg_done),
    .reg_rdata          (reg_rdata),
    .reg_error          (reg_error),
    .cfg_col_eq         (cfg_col_eq),
    .cfg_col_width      (cfg_col_width),
    .cfg_col_offset     (cfg_col_offset),
    .cfg_res_op         (cfg_res_op),
    .cfg_res_col        (cfg_res_col),
    .cfg_payload_offset (cfg_payload_offset),
    .table_clear_req    (table_clear_req),
    .table_clear_taken  (table_clear_taken),
    .evt_row            (evt_row),
    .evt_build          (evt_build),
    .evt_probe          (evt_probe),
    .evt_matches        (evt_matches),
    .evt_result         (evt_result),
    .evt_drop           (evt_drop),
    .dp_busy            (dp_busy),
    .bist_active        (bist_active)
  );

  hj_test_ctrl u_test (
    .tck                  (tck),
    .trst_n               (trst_n),
    .por_n                (por_n),
    .tms                  (tms),
    .tdi                  (tdi),
    .tdo                  (tdo),
    .clk                  (clk),
    .bist_rst_n           (bist_rst_n),
    .flush_req            (flush_req),
    .flush_done           (flush_done),
    .bist_mode            (bist_mode),
    .bist_start           (bist_start),
    .bist_active          (bist_active),
    .part_bist_busy       (part_bist_busy),
    .part_bist_done       (part_bist_done),
    .part_bist_fail       (part_bist_fail),
    .part_bist_fail_macro (part_bist_fail_macro),
    .part_bist_fail_addr  (part_bist_fail_addr),
    .part_bist_fail_bit   (part_bist_fail_bit),
    .part_bist_fail_count (part_bist_fail_count),
    .stg_bist_we          (stg_bist_we),
    .stg_bist_re          (stg_bist_re),
    .stg_bist_addr        (stg_bist_addr),
    .stg_bist_wbit        (stg_bist_wbit),
    .stg_rdata            (stg_rdata),
    .rq_bist_we           (rq_bist_we),
    .rq_bist_re           (rq_bist_re),
    .rq_bist_addr         (rq_bist_addr),
    .rq_bist_wbit         (rq_bist_wbit),
    .rq_rdata             (rq_rdata)
  );

  // Row pipeline
  hj_ingress u_ingress (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .table_clear_req   (table_clear_req),
    .table_clear_taken (table_clear_taken),
    .flush_req         (flush_req),
    .flush_done        (flush_done),
    .flush_clear       (flush_clear),
    .downstream_idle   (downstream_idle),
    .probe_retire      (head_retire),
    .row_valid         (ingress_valid),
    .row_cmd           (ingress_cmd),
    .row_id            (ingress_id),
    .row_data          (ingress_row),
    .evt_row           (evt_row),
    .evt_build         (evt_build),
    .evt_probe         (evt_probe),
    .dp_busy           (dp_busy)
  );

  hj_key_crossbar u_crossbar (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .cfg_col_eq         (cfg_col_eq),
    .cfg_col_width      (cfg_col_width),
    .cfg_col_offset     (cfg_col_offset),
    .cfg_res_op         (cfg_res_op),
    .cfg_res_col        (cfg_res_col),
    .cfg_payload_offset (cfg_payload_offset),
    .in_valid           (ingress_valid),
    .in_cmd             (ingress_cmd),
    .in_id              (ingress_id),
    .in_row             (ingress_row),
    .out_valid          (key_valid),
    .out_cmd            (key_cmd),
    .out_id             (key_id),
    .out_key            (key_key),
    .out_payload        (key_payload),
    .out_eq_mask        (key_eq_mask),
    .out_res_col        (key_res_col),
    .out_res_op         (key_res_op),
    .busy               (crossbar_busy)
  );

  hj_crc32c u_hash (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .in_valid    (key_valid),
    .in_cmd      (key_cmd),
    .in_id       (key_id),
    .in_key      (key_key),
    .in_payload  (key_payload),
    .in_eq_mask  (key_eq_mask),
    .in_res_col  (key_res_col),
    .in_res_op   (key_res_op),
    .out_valid   (hash_valid),
    .out_cmd     (hash_cmd),
    .out_id      (hash_id),
    .out_key     (hash_key),
    .out_payload (hash_payload),
    .out_eq_mask (hash_eq_mask),
    .out_res_col (hash_res_col),
    .out_res_op  (hash_res_op),
    .out_hash    (hash_value)
  );

  hj_dispatch u_dispatch (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .in_valid    (hash_valid),
    .in_cmd      (hash_cmd),
    .in_id       (hash_id),
    .in_key      (hash_key),
    .in_payload  (hash_payload),
    .in_eq_mask  (hash_eq_mask),
    .in_res_col  (hash_res_col),
    .in_res_op   (hash_res_op),
    .in_hash     (hash_value),
    .req_valid   (dispatch_valid),
    .req_cmd     (dispatch_cmd),
    .req_bucket  (dispatch_bucket),
    .req_tag     (dispatch_tag),
    .req_key     (dispatch_key),
    .req_id      (dispatch_id),
    .req_payload (dispatch_payload),
    .req_eq_mask (dispatch_eq_mask),
    .req_res_col (dispatch_res_col),
    .req_res_op  (dispatch_res_op),
    .busy        (dispatch_busy)
  );

  assign dispatch_request = {dispatch_cmd, dispatch_bucket, dispatch_tag, dispatch_key, dispatch_id,
                             dispatch_payload, dispatch_eq_mask, dispatch_res_col, dispatch_res_op};

  // Channel stages, one pair for every partition so each can be placed near it
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_channel
    hj_channel_stage #(
      .WIDTH (REQUEST_BITS)
    ) u_request (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .in_valid  (dispatch_valid[p]),
      .in_data   (dispatch_request),
      .out_valid (req_valid[p]),
      .out_data  (req_data[p])
    );

    assign {req_cmd[p], req_bucket[p], req_tag[p], req_key[p], req_id[p], req_payload[p], req_eq_mask[p],
            req_res_col[p], req_res_op[p]} = req_data[p];

    assign part_rsp_data[p] = {part_rsp_probe[p], part_rsp_match[p], part_rsp_row_id[p],
                               part_rsp_payload[p], part_rsp_drop[p]};

    hj_channel_stage #(
      .WIDTH (RESPONSE_BITS)
    ) u_response (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .in_valid  (part_rsp_valid[p]),
      .in_data   (part_rsp_data[p]),
      .out_valid (rsp_valid[p]),
      .out_data  (rsp_data[p])
    );

    assign {rsp_probe[p], rsp_match[p], rsp_row_id[p], rsp_payload[p], rsp_drop[p]} = rsp_data[p];
  end

  // Partition reset, registered once at the top for the distance to each partition
  always_ff @(posedge clk) begin
    partition_rst_n <= {PARTITIONS{core_rst_n}};
  end

  // Partitions
  // Partitions. Their sequence numbers are left open, because responses return in
  // probe order and the return path counts them itself.
  hj_partition u_part0 (
    .clk             (clk),
    .rst_n           (partition_rst_n[0]),
    .bist_rst_n      (bist_rst_n),
    .req_valid       (req_valid[0]),
    .req_cmd         (req_cmd[0]),
    .req_bucket      (req_bucket[0]),
    .req_tag         (req_tag[0]),
    .req_key         (req_key[0]),
    .req_id          (req_id[0]),
    .req_payload     (req_payload[0]),
    .req_eq_mask     (req_eq_mask[0]),
    .req_res_col     (req_res_col[0]),
    .req_res_op      (req_res_op[0]),
    .rsp_valid       (part_rsp_valid[0]),
    .rsp_probe       (part_rsp_probe[0]),
    /* verilator lint_off PINCONNECTEMPTY */
    .rsp_seq         (),
    /* verilator lint_on PINCONNECTEMPTY */
    .rsp_match       (part_rsp_match[0]),
    .rsp_row_id      (part_rsp_row_id[0]),
    .rsp_payload     (part_rsp_payload[0]),
    .rsp_drop        (part_rsp_drop[0]),
    .bist_mode       (bist_mode),
    .bist_start      (bist_start),
    .bist_busy       (part_bist_busy[0]),
    .bist_done       (part_bist_done[0]),
    .bist_fail       (part_bist_fail[0]),
    .bist_fail_macro (part_bist_fail_macro[0 +: 3]),
    .bist_fail_addr  (part_bist_fail_addr[0 +: 8]),
    .bist_fail_bit   (part_bist_fail_bit[0 +: 7]),
    .bist_fail_count (part_bist_fail_count[0 +: 4]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[8 +: 8]),
    .scan_out        (scan_out[8 +: 8])
  );

  hj_partition u_part1 (
    .clk             (clk),
    .rst_n           (partition_rst_n[1]),
    .bist_rst_n      (bist_rst_n),
    .req_valid       (req_valid[1]),
    .req_cmd         (req_cmd[1]),
    .req_bucket      (req_bucket[1]),
    .req_tag         (req_tag[1]),
    .req_key         (req_key[1]),
    .req_id          (req_id[1]),
    .req_payload     (req_payload[1]),
    .req_eq_mask     (req_eq_mask[1]),
    .req_res_col     (req_res_col[1]),
    .req_res_op      (req_res_op[1]),
    .rsp_valid       (part_rsp_valid[1]),
    .rsp_probe       (part_rsp_probe[1]),
    /* verilator lint_off PINCONNECTEMPTY */
    .rsp_seq         (),
    /* verilator lint_on PINCONNECTEMPTY */
    .rsp_match       (part_rsp_match[1]),
    .rsp_row_id      (part_rsp_row_id[1]),
    .rsp_payload     (part_rsp_payload[1]),
    .rsp_drop        (part_rsp_drop[1]),
    .bist_mode       (bist_mode),
    .bist_start      (bist_start),
    .bist_busy       (part_bist_busy[1]),
    .bist_done       (part_bist_done[1]),
    .bist_fail       (part_bist_fail[1]),
    .bist_fail_macro (part_bist_fail_macro[3 +: 3]),
    .bist_fail_addr  (part_bist_fail_addr[8 +: 8]),
    .bist_fail_bit   (part_bist_fail_bit[7 +: 7]),
    .bist_fail_count (part_bist_fail_count[4 +: 4]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[16 +: 8]),
    .scan_out        (scan_out[16 +: 8])
  );

  hj_partition u_part2 (
    .clk             (clk),
    .rst_n           (partition_rst_n[2]),
    .bist_rst_n      (bist_rst_n),
    .req_valid       (req_valid[2]),
    .req_cmd         (req_cmd[2]),
    .req_bucket      (req_bucket[2]),
    .req_tag         (req_tag[2]),
    .req_key         (req_key[2]),
    .req_id          (req_id[2]),
    .req_payload     (req_payload[2]),
    .req_eq_mask     (req_eq_mask[2]),
    .req_res_col     (req_res_col[2]),
    .req_res_op      (req_res_op[2]),
    .rsp_valid       (part_rsp_valid[2]),
    .rsp_probe       (part_rsp_probe[2]),
    /* verilator lint_off PINCONNECTEMPTY */
    .rsp_seq         (),
    /* verilator lint_on PINCONNECTEMPTY */
    .rsp_match       (part_rsp_match[2]),
    .rsp_row_id      (part_rsp_row_id[2]),
    .rsp_payload     (part_rsp_payload[2]),
    .rsp_drop        (part_rsp_drop[2]),
    .bist_mode       (bist_mode),
    .bist_start      (bist_start),
    .bist_busy       (part_bist_busy[2]),
    .bist_done       (part_bist_done[2]),
    .bist_fail       (part_bist_fail[2]),
    .bist_fail_macro (part_bist_fail_macro[6 +: 3]),
    .bist_fail_addr  (part_bist_fail_addr[16 +: 8]),
    .bist_fail_bit   (part_bist_fail_bit[14 +: 7]),
    .bist_fail_count (part_bist_fail_count[8 +: 4]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[24 +: 8]),
    .scan_out        (scan_out[24 +: 8])
  );

  hj_partition u_part3 (
    .clk             (clk),
    .rst_n           (partition_rst_n[3]),
    .bist_rst_n      (bist_rst_n),
    .req_valid       (req_valid[3]),
    .req_cmd         (req_cmd[3]),
    .req_bucket      (req_bucket[3]),
    .req_tag         (req_tag[3]),
    .req_key         (req_key[3]),
    .req_id          (req_id[3]),
    .req_payload     (req_payload[3]),
    .req_eq_mask     (req_eq_mask[3]),
    .req_res_col     (req_res_col[3]),
    .req_res_op      (req_res_op[3]),
    .rsp_valid       (part_rsp_valid[3]),
    .rsp_probe       (part_rsp_probe[3]),
    /* verilator lint_off PINCONNECTEMPTY */
    .rsp_seq         (),
    /* verilator lint_on PINCONNECTEMPTY */
    .rsp_match       (part_rsp_match[3]),
    .rsp_row_id      (part_rsp_row_id[3]),
    .rsp_payload     (part_rsp_payload[3]),
    .rsp_drop        (part_rsp_drop[3]),
    .bist_mode       (bist_mode),
    .bist_start      (bist_start),
    .bist_busy       (part_bist_busy[3]),
    .bist_done       (part_bist_done[3]),
    .bist_fail       (part_bist_fail[3]),
    .bist_fail_macro (part_bist_fail_macro[9 +: 3]),
    .bist_fail_addr  (part_bist_fail_addr[24 +: 8]),
    .bist_fail_bit   (part_bist_fail_bit[21 +: 7]),
    .bist_fail_count (part_bist_fail_count[12 +: 4]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[32 +: 8]),
    .scan_out        (scan_out[32 +: 8])
  );

  assign scan_out[7:0] = 8'd0;

  // Return path
  hj_return_buffer u_return (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .flush_clear    (flush_clear),
    .rsp_valid      (rsp_valid),
    .rsp_probe      (rsp_probe),
    .rsp_match      (rsp_match),
    .rsp_row_id     (rsp_row_id),
    .rsp_payload    (rsp_payload),
    .rsp_drop       (rsp_drop),
    .head_retire    (head_retire),
    .head_valid     (head_valid),
    .head_match     (head_match),
    .head_row_id    (head_row_id),
    .head_payload   (head_payload),
    .head_partition (head_partition),
    .evt_matches    (evt_matches),
    .evt_drop       (evt_drop)
  );

  hj_result_expand u_expand (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .flush_clear     (flush_clear),
    .head_valid      (head_valid),
    .head_match      (head_match),
    .head_row_id     (head_row_id),
    .head_payload    (head_payload),
    .head_partition  (head_partition),
    .head_retire     (head_retire),
    .queue_room      (queue_room),
    .staging_read    (staging_read),
    .staging_address (staging_address),
    .row_valid       (row_valid),
    .row_last        (row_last),
    .row_partition   (row_partition),
    .row_slot        (row_slot),
    .row_id          (row_id),
    .row_payload     (row_payload)
  );

  hj_probe_staging u_staging (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .bist_mode     (bist_mode),
    .bist_we       (stg_bist_we),
    .bist_re       (stg_bist_re),
    .bist_addr     (stg_bist_addr),
    .bist_wbit     (stg_bist_wbit),
    .write_enable  (ingress_valid & (ingress_cmd == CMD_PROBE)),
    .write_address (ingress_id[SEQ_BITS-1:0]),
    .write_data    (ingress_row),
    .read_enable   (staging_read),
    .read_address  (staging_address),
    .read_data     (stg_rdata)
  );

  hj_result_queue u_queue (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .flush_clear   (flush_clear),
    .scan_mode     (scan_mode),
    .bist_mode     (bist_mode),
    .bist_we       (rq_bist_we),
    .bist_re       (rq_bist_re),
    .bist_addr     (rq_bist_addr),
    .bist_wbit     (rq_bist_wbit),
    .read_data     (rq_rdata),
    .row_valid     (row_valid),
    .row_last      (row_last),
    .row_partition (row_partition),
    .row_slot      (row_slot),
    .row_id        (row_id),
    .row_payload   (row_payload),
    .probe_bytes   (stg_rdata[191:0]),
    .queue_room    (queue_room),
    .busy          (queue_busy),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .evt_result    (evt_result)
  );

  // Everything behind the ingress register, for the flush and the busy flag
  assign downstream_idle = ~crossbar_busy & ~hash_valid & ~dispatch_busy & ~head_valid & ~row_valid & ~queue_busy;

endmodule
