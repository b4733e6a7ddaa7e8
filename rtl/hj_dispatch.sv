// Dispatch register: splits the hash and addresses one partition, or all four for a clear
module hj_dispatch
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
  input  logic [25:0]             in_hash,

  output logic [PARTITIONS-1:0]   req_valid,
  output logic [1:0]              req_cmd,
  output logic [BUCKET_BITS-1:0]  req_bucket,
  output logic [TAG_BITS-1:0]     req_tag,
  output logic [KEY_BITS-1:0]     req_key,
  output logic [ROW_ID_BITS-1:0]  req_id,
  output logic [PAYLOAD_BITS-1:0] req_payload,
  output logic [3:0]              req_eq_mask,
  output logic [1:0]              req_res_col,
  output logic [2:0]              req_res_op,
  output logic                    busy
);

  // Request channel stage, five partition stages and response channel stage
  localparam int TRACK_STAGES = 7;

  logic [TRACK_STAGES-1:0] in_transit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        req_valid[p] <= in_valid & ((in_cmd == CMD_CLEAR) | (in_hash[1:0] == 2'(p)));
      end
    end
  end

  always_ff @(posedge clk) begin
    req_cmd <= in_cmd;
    req_bucket <= in_hash[9:2];
    req_tag <= in_hash[25:10];
    req_key <= in_key;
    req_id <= in_id;
    req_payload <= in_payload;
    req_eq_mask <= in_eq_mask;
    req_res_col <= in_res_col;
    req_res_op <= in_res_op;
  end

  // The partitions answer at a fixed latency, so this shift register shows when
  // requests are still beyond the top's view.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_transit <= '0;
    end else begin
      in_transit <= {in_transit[TRACK_STAGES-2:0], |req_valid};
    end
  end

  assign busy = (|req_valid) | (|in_transit);

endmodule
