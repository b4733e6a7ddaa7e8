// Shared sizes and codes of the hash-join engine
package hj_pkg;

  // slots per bucket, chosen after the first synthesis
  localparam int SLOTS = 4;

  localparam int ROW_BITS = 256;
  localparam int KEY_BITS = 128;
  localparam int BUCKET_BITS = 8;
  localparam int TAG_BITS = 16;
  localparam int ROW_ID_BITS = 16;
  localparam int PAYLOAD_BITS = 32;
  localparam int SEQ_BITS = 7;
  localparam int PARTITIONS = 4;

  // request commands
  localparam logic [1:0] CMD_BUILD = 2'd0;
  localparam logic [1:0] CMD_PROBE = 2'd1;
  localparam logic [1:0] CMD_CLEAR = 2'd2;

  // residual operators: probe value OP build value, unsigned
  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_LT = 3'd1;
  localparam logic [2:0] OP_LE = 3'd2;
  localparam logic [2:0] OP_GT = 3'd3;
  localparam logic [2:0] OP_GE = 3'd4;
  localparam logic [2:0] OP_NE = 3'd5;

  // return buffer depth, also the limit on probes in flight
  localparam int RETURN_DEPTH = 16;

  // result queue depth
  localparam int QUEUE_DEPTH = 64;

  // March C- reports
  localparam int MACRO_ID_BITS = 6;
  localparam int FAIL_COUNT_BITS = 8;

endpackage
