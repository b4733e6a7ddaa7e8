// Return buffer: probe match records in arrival order, held in flops.
// The response stages of the four partitions are merged here, since only one
// partition answers in any cycle. Probe responses become records, and build
// responses only report a drop. Admission reserves an entry for every probe in
// flight, so a record always finds a free entry. Each entry has its own clock
// gate, which saves a hold multiplexer on every record bit.
module hj_return_buffer
  import hj_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,
  input  logic                                        flush_clear,

  input  logic [PARTITIONS-1:0]                       rsp_valid,
  input  logic [PARTITIONS-1:0]                       rsp_probe,
  input  logic [PARTITIONS-1:0][SLOTS-1:0]            rsp_match,
  input  logic [PARTITIONS-1:0][SLOTS*ROW_ID_BITS-1:0]  rsp_row_id,
  input  logic [PARTITIONS-1:0][SLOTS*PAYLOAD_BITS-1:0] rsp_payload,
  input  logic [PARTITIONS-1:0]                       rsp_drop,

  input  logic                                        head_retire,
  output logic                                        head_valid,
  output logic [SLOTS-1:0]                            head_match,
  output logic [SLOTS*ROW_ID_BITS-1:0]                head_row_id,
  output logic [SLOTS*PAYLOAD_BITS-1:0]               head_payload,
  output logic [1:0]                                  head_partition,

  output logic [2:0]                                  evt_matches,
  output logic                                        evt_drop
);

  localparam int INDEX_BITS = $clog2(RETURN_DEPTH);
  localparam int RECORD_BITS = SLOTS + SLOTS*ROW_ID_BITS + SLOTS*PAYLOAD_BITS + 2;

  logic                            merged_valid;
  logic                            merged_probe;
  logic [SLOTS-1:0]                merged_match;
  logic [SLOTS*ROW_ID_BITS-1:0]    merged_row_id;
  logic [SLOTS*PAYLOAD_BITS-1:0]   merged_payload;
  logic                            merged_drop;
  logic [1:0]                      merged_partition;
  logic [2:0]                      match_count;
  logic                            write;
  logic [RECORD_BITS-1:0]          merged_record;
  logic [RETURN_DEPTH-1:0]         entry_clk;
  logic [RETURN_DEPTH-1:0][RECORD_BITS-1:0] entry_record;
  logic [INDEX_BITS:0]             write_pointer;
  logic [INDEX_BITS:0]             read_pointer;

  // Response merge
  always_comb begin
    merged_valid = 1'b0;
    merged_probe = 1'b0;
    merged_match = '0;
    merged_row_id = '0;
    merged_payload = '0;
    merged_drop = 1'b0;
    merged_partition = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (rsp_valid[p]) begin
        merged_valid = 1'b1;
        merged_probe = merged_probe | rsp_probe[p];
        merged_match = merged_match | rsp_match[p];
        merged_row_id = merged_row_id | rsp_row_id[p];
        merged_payload = merged_payload | rsp_payload[p];
        merged_drop = merged_drop | rsp_drop[p];
        merged_partition = merged_partition | 2'(p);
      end
    end
  end

  always_comb begin
    match_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      match_count = match_count + 3'(merged_match[s]);
    end
  end

  // Counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_matches <= '0;
      evt_drop <= 1'b0;
    end else begin
      evt_matches <= (merged_valid & merged_probe) ? match_count : 3'd0;
      evt_drop <= merged_valid & ~merged_probe & merged_drop;
    end
  end

  // Record write
  assign write = merged_valid & merged_probe;
  assign merged_record = {merged_match, merged_row_id, merged_payload, merged_partition};

  for (genvar i = 0; i < RETURN_DEPTH; i++) begin : g_entry
    hj_clock_gate u_gate (
      .clk       (clk),
      .enable    (write & (write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [RECORD_BITS-1:0] record;

    always_ff @(posedge entry_clk[i]) begin
      record <= merged_record;
    end

    assign entry_record[i] = record;
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n || flush_clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + (INDEX_BITS+1)'(write);
      read_pointer <= read_pointer + (INDEX_BITS+1)'(head_retire);
    end
  end

  // Head record
  assign head_valid = (write_pointer != read_pointer);
  assign {head_match, head_row_id, head_payload, head_partition} = entry_record[read_pointer[INDEX_BITS-1:0]];

endmodule
