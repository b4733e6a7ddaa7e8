// Hash stage: CRC-32C of the key over its equality columns
module hj_crc32c
  import hj_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    in_valid,
  input  logic [1:0]              in_cmd,
  input  logic [ROW_ID_BITS-1:0]  in_id,
  input  logic [KEY_BITS-1:0]     in_key,
  input  logic [PAYLOAD_BITS-1:0] in_payload,
  input  logic [3:0]              in_eq_mask,
  input  logic [1:0]              in_res_col,
  input  logic [2:0]              in_res_op,

  output logic                    out_valid,
  output logic [1:0]              out_cmd,
  output logic [ROW_ID_BITS-1:0]  out_id,
  output logic [KEY_BITS-1:0]     out_key,
  output logic [PAYLOAD_BITS-1:0] out_payload,
  output logic [3:0]              out_eq_mask,
  output logic [1:0]              out_res_col,
  output logic [2:0]              out_res_op,
  output logic [25:0]             out_hash
);

  localparam logic [31:0] POLYNOMIAL = 32'h82F6_3B78;

  logic [KEY_BITS-1:0] hashed_key;
  // Hash bits above the tag are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]         crc;
  /* verilator lint_on UNUSEDSIGNAL */

  // The CRC is affine in the key, so each hash bit is a constant XOR of key bits.
  // The masks are worked out at elaboration, which keeps every bit a balanced XOR tree.
  function automatic logic [31:0] crc32c_serial(input logic [KEY_BITS-1:0] data);
    logic [31:0] value;
    value = 32'hFFFF_FFFF;
    for (int b = 0; b < KEY_BITS; b++) begin
      value = (value >> 1) ^ ((value[0] ^ data[b]) ? POLYNOMIAL : 32'h0);
    end
    return ~value;
  endfunction

  function automatic logic [31:0][KEY_BITS-1:0] crc32c_masks();
    logic [31:0][KEY_BITS-1:0] masks;
    logic [31:0]               column;
    for (int b = 0; b < KEY_BITS; b++) begin
      column = crc32c_serial(KEY_BITS'(1) << b) ^ crc32c_serial('0);
      for (int j = 0; j < 32; j++) begin
        masks[j][b] = column[j];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0]               CRC_OF_ZERO = crc32c_serial('0);
  localparam logic [31:0][KEY_BITS-1:0] CRC_MASKS = crc32c_masks();

  // The residual column stays in the key but never enters the hash.
  for (genvar n = 0; n < 4; n++) begin : g_mask
    assign hashed_key[32*n +: 32] = in_key[32*n +: 32] & {32{in_eq_mask[n]}};
  end

  for (genvar j = 0; j < 32; j++) begin : g_crc
    assign crc[j] = CRC_OF_ZERO[j] ^ (^(hashed_key & CRC_MASKS[j]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_cmd <= in_cmd;
    out_id <= in_id;
    out_key <= in_key;
    out_payload <= in_payload;
    out_eq_mask <= in_eq_mask;
    out_res_col <= in_res_col;
    out_res_op <= in_res_op;
    out_hash <= crc[25:0];
  end

endmodule
