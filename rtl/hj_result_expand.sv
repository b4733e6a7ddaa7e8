// Result expansion: turns the head record of the return buffer into one row per match.
// Rows leave in slot order, one per cycle, and only while the result queue has an
// entry for them, counting the row already in the row register. Every row reads
// the probe's staging entry again, so the record needs no copy of the probe row.
// Records arrive in probe order, so the head's sequence number is a count of
// retired records. A record without a match retires in one cycle.
module hj_result_expand
  import hj_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          flush_clear,

  input  logic                          head_valid,
  input  logic [SLOTS-1:0]              head_match,
  input  logic [SLOTS*ROW_ID_BITS-1:0]  head_row_id,
  input  logic [SLOTS*PAYLOAD_BITS-1:0] head_payload,
  input  logic [1:0]                    head_partition,
  output logic                          head_retire,

  input  logic                          queue_room,

  output logic                          staging_read,
  output logic [SEQ_BITS-1:0]           staging_address,

  output logic                          row_valid,
  output logic                          row_last,
  output logic [1:0]                    row_partition,
  output logic [1:0]                    row_slot,
  output logic [ROW_ID_BITS-1:0]        row_id,
  output logic [PAYLOAD_BITS-1:0]       row_payload
);

  logic [SLOTS-1:0]    done;
  logic [SLOTS-1:0]    remaining;
  logic [SLOTS-1:0]    slot_bit;
  logic [SLOTS-1:0]    after_slot;
  logic [1:0]          slot;
  logic                emit;
  logic                last;
  logic [SEQ_BITS-1:0] head_seq;

  // Lowest remaining match
  assign remaining = head_match & ~done;
  assign slot_bit = remaining & (~remaining + 1'b1);
  assign after_slot = remaining & ~slot_bit;
  assign last = (after_slot == '0);

  always_comb begin
    slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (remaining[s]) begin
        slot = 2'(s);
      end
    end
  end

  assign emit = head_valid & (remaining != '0) & queue_room;
  assign head_retire = head_valid & ((remaining == '0) | (emit & last));

  always_ff @(posedge clk) begin
    if (!rst_n || flush_clear) begin
      done <= '0;
    end else if (head_retire) begin
      done <= '0;
    end else if (emit) begin
      done <= done | slot_bit;
    end
  end

  // Sequence number of the head record
  always_ff @(posedge clk) begin
    if (!rst_n || flush_clear) begin
      head_seq <= '0;
    end else if (head_retire) begin
      head_seq <= head_seq + 1'b1;
    end
  end

  // Staging read for the head probe, in step with the row register
  assign staging_read = emit;
  assign staging_address = head_seq;

  // Row register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    row_last <= last;
    row_partition <= head_partition;
    row_slot <= slot;
    row_id <= head_row_id[ROW_ID_BITS*slot +: ROW_ID_BITS];
    row_payload <= head_payload[PAYLOAD_BITS*slot +: PAYLOAD_BITS];
  end

endmodule
