// Slot valid flops of the 256 buckets and the slot allocation of a build
module hj_bucket_valid
  import hj_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [BUCKET_BITS-1:0] bucket,
  input  logic                   build,
  input  logic                   clear,
  output logic [SLOTS-1:0]       occupied,
  output logic [SLOTS-1:0]       allocate
);

  localparam int BUCKETS = 1 << BUCKET_BITS;

  logic [SLOTS-1:0] valid [BUCKETS];
  logic [SLOTS-1:0] first_free;

  assign occupied = valid[bucket];

  // lowest free slot
  assign first_free = ~occupied & (occupied + 1'b1);
  assign allocate = {SLOTS{build}} & first_free;

  // Read, pick and update happen in one cycle, so the next request to the bucket already sees this build.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      for (int b = 0; b < BUCKETS; b++) begin
        valid[b] <= '0;
      end
    end else if (build) begin
      valid[bucket] <= occupied | allocate;
    end
  end

endmodule
