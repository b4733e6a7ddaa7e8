--- a/rtl/hj_engine.sv
+++ b/rtl/hj_engine.sv
@@ -80,6 +80,7 @@
   logic        evt_build;
   logic        evt_probe;
   logic [2:0]  evt_matches;
+  logic        evt_miss;
   logic        evt_result;
   logic        evt_drop;
   logic        dp_busy;
@@ -254,6 +255,7 @@
     .evt_build          (evt_build),
     .evt_probe          (evt_probe),
     .evt_matches        (evt_matches),
+    .evt_miss           (evt_miss),
     .evt_result         (evt_result),
     .evt_drop           (evt_drop),
     .dp_busy            (dp_busy),
@@ -606,6 +608,7 @@
     .head_payload   (head_payload),
     .head_partition (head_partition),
     .evt_matches    (evt_matches),
+    .evt_miss       (evt_miss),
     .evt_drop       (evt_drop)
   );
 
--- a/rtl/hj_regs.sv
+++ b/rtl/hj_regs.sv
@@ -29,6 +29,7 @@
   input  logic        evt_build,
   input  logic        evt_probe,
   input  logic [2:0]  evt_matches,
+  input  logic        evt_miss,
   input  logic        evt_result,
   input  logic        evt_drop,
   input  logic        dp_busy,
@@ -50,6 +51,7 @@
   localparam logic [11:0] ADDR_MATCHES = 12'h04C;
   localparam logic [11:0] ADDR_RESULTS = 12'h050;
   localparam logic [11:0] ADDR_DROPPED = 12'h054;
+  localparam logic [11:0] ADDR_MISSES = 12'h058;
 
   localparam logic [31:0] ID_VALUE = 32'h484A_0001;
 
@@ -59,6 +61,7 @@
   logic [31:0] matches_count;
   logic [31:0] results_count;
   logic [31:0] dropped_count;
+  logic [31:0] misses_count;
 
   logic        readable;
   logic        writable;
@@ -127,6 +130,9 @@
       ADDR_DROPPED: begin
         read_value = dropped_count;
       end
+      ADDR_MISSES: begin
+        read_value = misses_count;
+      end
       default: begin
         readable = 1'b0;
       end
@@ -227,6 +233,7 @@
       matches_count <= '0;
       results_count <= '0;
       dropped_count <= '0;
+      misses_count <= '0;
     end else begin
       rows_count <= rows_count + 32'(evt_row);
       builds_count <= builds_count + 32'(evt_build);
@@ -234,6 +241,7 @@
       matches_count <= matches_count + 32'(evt_matches);
       results_count <= results_count + 32'(evt_result);
       dropped_count <= dropped_count + 32'(evt_drop);
+      misses_count <= misses_count + 32'(evt_miss);
     end
   end
 
--- a/rtl/hj_return_buffer.sv
+++ b/rtl/hj_return_buffer.sv
@@ -27,6 +27,7 @@
   output logic [1:0]                                  head_partition,
 
   output logic [2:0]                                  evt_matches,
+  output logic                                        evt_miss,
   output logic                                        evt_drop
 );
 
@@ -81,9 +82,11 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       evt_matches <= '0;
+      evt_miss <= 1'b0;
       evt_drop <= 1'b0;
     end else begin
       evt_matches <= (merged_valid & merged_probe) ? match_count : 3'd0;
+      evt_miss <= merged_valid & merged_probe & ~|merged_match;
       evt_drop <= merged_valid & ~merged_probe & merged_drop;
     end
   end
