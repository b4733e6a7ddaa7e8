// Probe compare of one slot over two stages. The first stage compares the
// probe key with the stored key byte by byte, straight from the macro output,
// so little logic sits behind the macro's clock-to-output delay. The second
// stage joins the bytes into 32-bit column results, applies the equality
// columns and the residual operator, and registers the slot's match bit.
module hj_slot_compare
  import hj_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   slot_valid,
  input  logic [KEY_BITS-1:0]    probe_key,
  input  logic [TAG_BITS-1:0]    probe_tag,
  input  logic [KEY_BITS-1:0]    stored_key,
  input  logic [TAG_BITS-1:0]    stored_tag,
  input  logic [KEY_BITS/32-1:0] need_equal,
  input  logic [KEY_BITS/32-1:0] residual_select,
  input  logic                   accept_less,
  input  logic                   accept_equal,
  input  logic                   accept_greater,
  output logic                   match
);

  localparam int COLUMNS = KEY_BITS / 32;
  localparam int BYTES = KEY_BITS / 8;

  logic [BYTES-1:0]   byte_equal;
  logic [BYTES-1:0]   byte_less;
  logic [BYTES-1:0]   byte_equal_q;
  logic [BYTES-1:0]   byte_less_q;
  logic               tag_equal_q;
  logic               slot_valid_q;
  logic [COLUMNS-1:0] column_equal;
  logic [COLUMNS-1:0] column_less;
  logic [COLUMNS-1:0] column_ok;

  // byte compare
  always_comb begin
    for (int i = 0; i < BYTES; i++) begin
      byte_equal[i] = probe_key[8*i +: 8] == stored_key[8*i +: 8];
      byte_less[i] = probe_key[8*i +: 8] < stored_key[8*i +: 8];
    end
  end

  always_ff @(posedge clk) begin
    byte_equal_q <= byte_equal;
    byte_less_q <= byte_less;
    tag_equal_q <= probe_tag == stored_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q <= 1'b0;
    end else begin
      slot_valid_q <= slot_valid;
    end
  end

  // 32-bit column results
  always_comb begin
    for (int n = 0; n < COLUMNS; n++) begin
      column_equal[n] = &byte_equal_q[4*n +: 4];
      column_less[n] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        column_less[n] = byte_less_q[4*n+i] || (byte_equal_q[4*n+i] && column_less[n]);
      end
    end
  end

  // equality columns and residual predicate
  always_comb begin
    for (int n = 0; n < COLUMNS; n++) begin
      column_ok[n] = (!need_equal[n] || column_equal[n])
                  && (!residual_select[n]
                      || (accept_less && column_less[n])
                      || (accept_equal && column_equal[n])
                      || (accept_greater && !column_less[n] && !column_equal[n]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match <= 1'b0;
    end else begin
      match <= slot_valid_q && tag_equal_q && (&column_ok);
    end
  end

endmodule
