// Key assembly from the configured columns and the build payload, in two stages.
// The first stage picks, for every column and the payload, a 7-byte window that
// begins at the aligned 4-byte group holding the start byte. The second stage
// picks the bytes inside that window and masks them to the column width. A column
// that is neither an equality nor the residual column comes out as zero.
module hj_key_crossbar
  import hj_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [3:0]              cfg_col_eq,
  input  logic [7:0]              cfg_col_width,
  input  logic [19:0]             cfg_col_offset,
  input  logic [2:0]              cfg_res_op,
  input  logic [1:0]              cfg_res_col,
  input  logic [4:0]              cfg_payload_offset,

  input  logic                    in_valid,
  input  logic [1:0]              in_cmd,
  input  logic [ROW_ID_BITS-1:0]  in_id,
  input  logic [ROW_BITS-1:0]     in_row,

  output logic                    out_valid,
  output logic [1:0]              out_cmd,
  output logic [ROW_ID_BITS-1:0]  out_id,
  output logic [KEY_BITS-1:0]     out_key,
  output logic [PAYLOAD_BITS-1:0] out_payload,
  output logic [3:0]              out_eq_mask,
  output logic [1:0]              out_res_col,
  output logic [2:0]              out_res_op,
  output logic                    busy
);

  localparam int WINDOW_BITS = 56;

  logic [2*ROW_BITS-1:0]   row_twice;
  logic                    residual_active;
  logic [3:0]              residual_column;
  logic [3:0]              column_on;
  logic [3:0][3:0]         byte_enable_next;

  logic                    select_valid;
  logic [1:0]              select_cmd;
  logic [ROW_ID_BITS-1:0]  select_id;
  logic [3:0][WINDOW_BITS-1:0] column_window;
  logic [3:0][1:0]         column_start;
  logic [3:0][3:0]         column_byte_enable;
  logic [WINDOW_BITS-1:0]  payload_window;
  logic [1:0]              payload_start;
  logic [3:0]              select_eq_mask;
  logic [1:0]              select_res_col;
  logic [2:0]              select_res_op;

  logic [3:0][31:0]        column_bytes;
  logic [3:0][31:0]        column_mask;

  function automatic logic [3:0] width_bytes(input logic [1:0] width);
    case (width)
      2'd0:    return 4'b0001;
      2'd1:    return 4'b0011;
      2'd2:    return 4'b0111;
      default: return 4'b1111;
    endcase
  endfunction

  // Column modes
  assign residual_active = (cfg_res_op >= OP_LT) & (cfg_res_op <= OP_NE);

  for (genvar n = 0; n < 4; n++) begin : g_mode
    assign residual_column[n] = residual_active & (cfg_res_col == 2'(n));
    assign column_on[n] = cfg_col_eq[n] | residual_column[n];

    assign byte_enable_next[n] = {4{column_on[n]}} & width_bytes(cfg_col_width[2*n +: 2]);
  end

  // First level: aligned group select
  assign row_twice = {in_row, in_row};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_cmd <= in_cmd;
    select_id <= in_id;
    for (int n = 0; n < 4; n++) begin
      column_window[n] <= row_twice[32*cfg_col_offset[5*n+2 +: 3] +: WINDOW_BITS];
      column_start[n] <= cfg_col_offset[5*n +: 2];
      column_byte_enable[n] <= byte_enable_next[n];
    end
    payload_window <= row_twice[32*cfg_payload_offset[4:2] +: WINDOW_BITS];
    payload_start <= cfg_payload_offset[1:0];
    select_eq_mask <= cfg_col_eq & ~residual_column;
    select_res_col <= cfg_res_col;
    select_res_op <= residual_active ? cfg_res_op : OP_NONE;
  end

  // Second level: byte select and width mask
  for (genvar n = 0; n < 4; n++) begin : g_column
    assign column_bytes[n] = column_window[n][8*column_start[n] +: 32];

    for (genvar i = 0; i < 4; i++) begin : g_mask
      assign column_mask[n][8*i +: 8] = {8{column_byte_enable[n][i]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_cmd <= select_cmd;
    out_id <= select_id;
    for (int n = 0; n < 4; n++) begin
      out_key[32*n +: 32] <= column_bytes[n] & column_mask[n];
    end
    out_payload <= payload_window[8*payload_start +: 32];
    out_eq_mask <= select_eq_mask;
    out_res_col <= select_res_col;
    out_res_op <= select_res_op;
  end

  assign busy = select_valid | out_valid;

endmodule
