// Ingress register, admission and the clear and flush slots of the row stream.
// A row is taken into the ingress register at the s_axis handshake. Ready is a
// register computed from registered state, so it never depends on the row.
// Table clears and the clear that ends a BIST flush enter the same register as
// commands, so they reach the partitions in stream order, and row IDs restart
// behind them.
module hj_ingress
  import hj_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [ROW_BITS-1:0]    s_axis_tdata,
  input  logic                   s_axis_tuser,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,

  input  logic                   table_clear_req,
  output logic                   table_clear_taken,

  input  logic                   flush_req,
  output logic                   flush_done,
  output logic                   flush_clear,
  input  logic                   downstream_idle,

  input  logic                   probe_retire,

  output logic                   row_valid,
  output logic [1:0]             row_cmd,
  output logic [ROW_ID_BITS-1:0] row_id,
  output logic [ROW_BITS-1:0]    row_data,

  output logic                   evt_row,
  output logic                   evt_build,
  output logic                   evt_probe,
  output logic                   dp_busy
);

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_DRAIN,
    FLUSH_SETTLE,
    FLUSH_DONE
  } flush_state_t;

  localparam int IN_FLIGHT_BITS = $clog2(RETURN_DEPTH + 1);

  logic                      ready;
  logic                      accept;
  logic                      accept_probe;
  logic                      clear_slot;
  logic                      clear_slot_next;
  logic                      clear_seen;
  logic                      flush_insert;
  logic                      clear_insert;
  flush_state_t              flush_state;
  flush_state_t              flush_state_next;
  logic [ROW_ID_BITS-1:0]    next_row_id;
  logic [SEQ_BITS-1:0]       next_seq;
  logic [IN_FLIGHT_BITS-1:0] in_flight;
  logic [IN_FLIGHT_BITS-1:0] in_flight_kept;
  logic                      room_if_accepted;
  logic                      room_if_not;
  logic                      room_next;
  logic                      ready_next;

  // Handshake
  assign s_axis_tready = ready & rst_n;
  assign accept = s_axis_tvalid & s_axis_tready;
  assign accept_probe = accept & s_axis_tuser;

  // Table clear slot
  assign clear_slot_next = table_clear_req & ~clear_slot & ~clear_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_slot <= 1'b0;
      clear_seen <= 1'b0;
      table_clear_taken <= 1'b0;
    end else begin
      clear_slot <= clear_slot_next;
      clear_seen <= (clear_seen | clear_slot) & table_clear_req;
      table_clear_taken <= clear_slot;
    end
  end

  // BIST flush
  assign flush_insert = (flush_state == FLUSH_DRAIN) & downstream_idle & ~row_valid & ~clear_slot;
  assign clear_insert = clear_slot | flush_insert;

  always_comb begin
    flush_state_next = flush_state;
    case (flush_state)
      FLUSH_IDLE:   if (flush_req) flush_state_next = FLUSH_DRAIN;
      FLUSH_DRAIN:  if (flush_insert) flush_state_next = FLUSH_SETTLE;
      FLUSH_SETTLE: if (downstream_idle && !row_valid) flush_state_next = FLUSH_DONE;
      FLUSH_DONE:   if (!flush_req) flush_state_next = FLUSH_IDLE;
      default:      flush_state_next = FLUSH_IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state <= FLUSH_IDLE;
      flush_clear <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      flush_state <= flush_state_next;
      flush_clear <= flush_insert;
      flush_done <= (flush_state_next == FLUSH_DONE);
    end
  end

  // Probes in flight
  assign in_flight_kept = in_flight - IN_FLIGHT_BITS'(probe_retire);
  assign room_if_accepted = in_flight_kept < IN_FLIGHT_BITS'(RETURN_DEPTH - 1);
  assign room_if_not = in_flight_kept < IN_FLIGHT_BITS'(RETURN_DEPTH);
  assign room_next = accept_probe ? room_if_accepted : room_if_not;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else if (flush_insert) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight_kept + IN_FLIGHT_BITS'(accept_probe);
    end
  end

  // Admission
  assign ready_next = ~flush_req & (flush_state_next == FLUSH_IDLE) & ~clear_slot_next & room_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

  // Row IDs and probe sequence numbers are given as rows leave the ingress
  // register, so that no counter waits for s_axis_tvalid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_row_id <= '0;
      next_seq <= '0;
    end else begin
      if (row_valid && row_cmd == CMD_CLEAR) begin
        next_row_id <= '0;
      end else if (row_valid && row_cmd == CMD_BUILD) begin
        next_row_id <= next_row_id + 1'b1;
      end

      if (flush_insert) begin
        next_seq <= '0;
      end else if (row_valid && row_cmd == CMD_PROBE) begin
        next_seq <= next_seq + 1'b1;
      end
    end
  end

  assign row_id = (row_cmd == CMD_PROBE) ? ROW_ID_BITS'(next_seq) : next_row_id;

  // Ingress register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= accept | clear_insert;
    end
  end

  // The row is sampled on every edge to keep the input path to one flop; row_valid qualifies it.
  always_ff @(posedge clk) begin
    row_data <= s_axis_tdata;
    if (clear_insert) begin
      row_cmd <= CMD_CLEAR;
    end else if (s_axis_tuser) begin
      row_cmd <= CMD_PROBE;
    end else begin
      row_cmd <= CMD_BUILD;
    end
  end

  // Counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_row <= 1'b0;
      evt_build <= 1'b0;
      evt_probe <= 1'b0;
    end else begin
      evt_row <= accept;
      evt_build <= accept & ~s_axis_tuser;
      evt_probe <= accept_probe;
    end
  end

  assign dp_busy = row_valid | ~downstream_idle;

endmodule
