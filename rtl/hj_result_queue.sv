// Result queue and egress register of the result stream.
// Rows are assembled from the row register and the staging read data and written
// into four 64x64 register files. The egress has an output register and a one-row
// skid, and a queue read is issued only when the skid will be empty after this
// edge, so the read data always finds a place one cycle later. This lets one row
// leave per cycle while m_axis_tready stays high.
module hj_result_queue
  import hj_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    flush_clear,
  input  logic                    scan_mode,

  input  logic                    bist_mode,
  input  logic                    bist_we,
  input  logic                    bist_re,
  input  logic [5:0]              bist_addr,
  input  logic                    bist_wbit,
  output logic [ROW_BITS-1:0]     read_data,

  input  logic                    row_valid,
  input  logic                    row_last,
  input  logic [1:0]              row_partition,
  input  logic [1:0]              row_slot,
  input  logic [ROW_ID_BITS-1:0]  row_id,
  input  logic [PAYLOAD_BITS-1:0] row_payload,
  input  logic [191:0]            probe_bytes,
  output logic                    queue_room,
  output logic                    busy,

  output logic [ROW_BITS-1:0]     m_axis_tdata,
  output logic                    m_axis_tlast,
  output logic                    m_axis_tvalid,
  input  logic                    m_axis_tready,
  output logic                    evt_result
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH) + 1;

  // Row bits [255:244] are zero on the stream, so bit 255 of a queue word carries tlast.
  localparam int FIELD_BITS = 244;
  localparam int WORD_BITS = FIELD_BITS + 1;

  logic [ROW_BITS-1:0]     write_word;
  logic [WORD_BITS-1:0]    read_word;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] level;
  logic                    queue_read;
  logic                    read_pending;

  logic                    out_valid;
  logic [WORD_BITS-1:0]    out_word;
  logic                    skid_valid;
  logic [WORD_BITS-1:0]    skid_word;
  logic                    handshake;
  logic                    out_free;
  logic                    skid_valid_next;

  // Row assembly
  assign write_word = {row_last, 11'd0, row_partition, row_slot, row_id, row_payload, probe_bytes};

  // Register files
  for (genvar k = 0; k < 4; k++) begin : g_lane
    hj_regfile_64x64 u_ram (
      .clk           (clk),
      .scan_mode     (scan_mode),
      .bist_mode     (bist_mode),
      .bist_write    (bist_we),
      .bist_read     (bist_re),
      .bist_address  (bist_addr),
      .bist_bit      (bist_wbit),
      .write_enable  (row_valid),
      .write_address (write_pointer[POINTER_BITS-2:0]),
      .write_data    (write_word[64*k +: 64]),
      .read_enable   (queue_read),
      .read_address  (read_pointer[POINTER_BITS-2:0]),
      .read_data     (read_data[64*k +: 64])
    );
  end

  assign read_word = {read_data[ROW_BITS-1], read_data[FIELD_BITS-1:0]};

  // Occupancy
  assign level = write_pointer - read_pointer;
  assign queue_room = (level + POINTER_BITS'(row_valid)) < POINTER_BITS'(QUEUE_DEPTH);

  // Egress moves
  assign handshake = out_valid & m_axis_tready;
  assign out_free = ~out_valid | handshake;
  assign skid_valid_next = out_free ? (skid_valid & read_pending) : (skid_valid | read_pending);
  assign queue_read = rst_n & (level != '0) & ~skid_valid_next;

  // Pointers. The next read address is kept in its own register, so that
  // m_axis_tready only steers a select on its way to the read pointer.
  always_ff @(posedge clk) begin
    if (!rst_n || flush_clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_pointer_next <= POINTER_BITS'(1);
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(row_valid);
      if (queue_read) begin
        read_pointer <= read_pointer_next;
        read_pointer_next <= read_pointer_next + 1'b1;
      end
    end
  end

  // Output register and skid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      evt_result <= 1'b0;
    end else begin
      read_pending <= queue_read;
      if (out_free) begin
        out_valid <= skid_valid | read_pending;
      end
      skid_valid <= skid_valid_next;
      evt_result <= handshake;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_word <= skid_valid ? skid_word : read_word;
    end
    if (read_pending) begin
      skid_word <= read_word;
    end
  end

  assign m_axis_tdata = {12'd0, out_word[FIELD_BITS-1:0]};
  // The output word has no reset and may hold unknown read data while idle,
  // so tlast is qualified with the valid flop to keep the control output known.
  assign m_axis_tlast = out_word[FIELD_BITS] & out_valid;

  // No transfer may complete while the core reset is applied.
  assign m_axis_tvalid = out_valid & rst_n;

  assign busy = (level != '0) | read_pending | skid_valid | out_valid;

endmodule
