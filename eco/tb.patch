--- a/tb/hj_engine_tb.sv
+++ b/tb/hj_engine_tb.sv
@@ -714,6 +714,34 @@
     apb_expect(ADDR_MATCHES, model.match_count, {"MATCHES ", when});
     apb_expect(ADDR_RESULTS, model.result_count, {"RESULTS ", when});
     apb_expect(ADDR_DROPPED, model.drop_count, {"DROPPED ", when});
+    apb_expect(ADDR_MISSES, model.miss_count, {"MISSES ", when});
+  endtask
+
+  // once drained, every probe is a miss or has at least one match
+  task automatic check_probe_balance(string when);
+    logic [31:0] probes;
+    logic [31:0] misses;
+    apb_read(ADDR_PROBES, probes);
+    apb_read(ADDR_MISSES, misses);
+    $display("%s: %0d probes, %0d misses, %0d with a match, %0d matches", when, probes, misses, model.matched_probe_count, model.match_count);
+    check(probes === misses + model.matched_probe_count,
+          $sformatf("PROBES %0d %s, expected MISSES %0d plus %0d probes with a match", probes, when, misses, model.matched_probe_count));
+  endtask
+
+  // a single probe on an idle engine and the step it gives MISSES
+  task automatic expect_misses(logic [ROW_BITS-1:0] row, int step, string kind);
+    logic [31:0] misses_before;
+    logic [31:0] misses_after;
+    logic [31:0] model_before;
+    wait_idle();
+    apb_read(ADDR_MISSES, misses_before);
+    model_before = model.miss_count;
+    send(row, 1'b1);
+    wait_idle();
+    apb_read(ADDR_MISSES, misses_after);
+    check(model.miss_count - model_before == step, $sformatf("bench: the model counts %0d misses for a probe %s", model.miss_count - model_before, kind));
+    check(misses_after - misses_before == step,
+          $sformatf("MISSES went from %0d to %0d on a probe %s, expected a step of %0d", misses_before, misses_after, kind, step));
   endtask
 
   task automatic check_config(string when);
@@ -1001,6 +1029,7 @@
 
     begin_group("workload counters");
     check_counters("after the workload");
+    check_probe_balance("after the workload");
     end_group();
   endtask
 
@@ -1102,6 +1131,7 @@
     wait_idle();
     use_stream(0, 1000);
     check_counters("after multimatch");
+    check_probe_balance("after multimatch");
     end_group();
   endtask
 
@@ -1177,11 +1207,28 @@
       wait_idle();
       end_group();
     end
+
+    // two slots with equal tag and key, residual 100 and 50 under probe LT build
+    begin_group("misses on the residual");
+    configure(column_word(1'b1, 4, 0), column_word(1'b1, 2, 4), '0, column_word(1'b0, 4, 12), residual_word(3, OP_LT), 32'd8);
+    clear_table();
+    base = random_row();
+    send(with_column(base, 3, 32'd100), 1'b0);
+    send(with_column(base, 3, 32'd50), 1'b0);
+    wait_idle();
+    check(model.tag_hits(base) == 2, "bench: the residual builds do not share the probe's tag");
+    expect_misses(with_column(base, 3, 32'd100), 1, "whose tag and key match but whose residual fails in both slots");
+    expect_misses(with_column(base, 3, 32'd75), 0, "whose residual holds in one slot of two");
+    expect_misses(with_column(base, 3, 32'd20), 0, "whose residual holds in both slots");
+    end_group();
   endtask
 
   // more builds than slots in one bucket, keys of 1 to 4 bytes at wrapping offsets
   task automatic test_full_buckets();
     logic [ROW_BITS-1:0] row;
+    logic [ROW_BITS-1:0] twin;
+    logic [31:0] built_hash;
+    logic [31:0] probe_hash;
     logic [31:0] dropped_before;
     logic [31:0] matches_before;
     logic [31:0] value;
@@ -1207,6 +1254,7 @@
           found_rows.push_back(copy_key(random_row(), row));
         end
       end
+      expect_misses(copy_key(random_row(), found_rows[0]), 1, "into an empty bucket");
       foreach (found_rows[i]) begin
         send(found_rows[i], 1'b0);
       end
@@ -1218,6 +1266,12 @@
       check(model.drop_count - dropped_before == 3, $sformatf("bench: model dropped %0d builds, expected 3", model.drop_count - dropped_before));
       apb_expect(ADDR_DROPPED, model.drop_count, "DROPPED");
       apb_expect(ADDR_BUILDS, model.build_count, "BUILDS");
+      if (variant < 2) begin
+        row = copy_key(random_row(), found_rows[SLOTS]);
+        check(model.bucket_fill(model.row_bucket(row)) == SLOTS && model.tag_hits(row) == 0,
+              "bench: the dropped key's bucket is not full of other tags");
+        expect_misses(row, 1, "into a full bucket whose tags all differ");
+      end
       end_group();
     end
 
@@ -1253,6 +1307,23 @@
     send(copy_key(random_row(), row), 1'b1);
     wait_idle();
     end_group();
+
+    // This column 1 leaves every hash bit as it is, so the probe has the slot's tag but another key.
+    begin_group("miss on an equal tag with another key");
+    apb_write(ADDR_COL0 + 4, column_word(1'b1, 4, 4));
+    clear_table();
+    row = with_column(with_column(random_row(), 0, test_random()), 1, '0);
+    twin = with_column(copy_key(random_row(), row), 1, column1_for_hash_change('0));
+    built_hash = model.row_hash(row);
+    probe_hash = model.row_hash(twin);
+    check(built_hash[25:0] == probe_hash[25:0] && model.stored_key(twin) != model.stored_key(row),
+          "bench: the two keys differ in their hash or agree in their key");
+    send(row, 1'b0);
+    wait_idle();
+    check(model.tag_hits(twin) == 1, "bench: the build does not hold the probe's tag");
+    expect_misses(twin, 1, "whose tag agrees with a slot but whose key does not");
+    expect_misses(copy_key(random_row(), row), 0, "with the slot's own key");
+    end_group();
   endtask
 
   // result stream stalls: random, long and with the queue full
@@ -1324,8 +1395,11 @@
 
   // registers, counters and table clears
   task automatic test_apb();
-    logic [11:0] unmapped [7];
-    logic [11:0] read_only [8];
+    logic [11:0] unmapped [6];
+    logic [11:0] read_only [9];
+    logic [11:0] counters [7];
+    logic [31:0] early [7];
+    logic [31:0] late [7];
     logic [31:0] data;
     logic [31:0] low;
     logic [31:0] high;
@@ -1365,8 +1439,8 @@
     end_group();
 
     begin_group("unmapped and read-only addresses");
-    unmapped = '{12'h00C, 12'h028, 12'h03C, 12'h058, 12'h100, 12'hFFC, 12'h012};
-    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_ROWS, ADDR_BUILDS, ADDR_PROBES, ADDR_MATCHES, ADDR_RESULTS, ADDR_DROPPED};
+    unmapped = '{12'h00C, 12'h028, 12'h03C, 12'h100, 12'hFFC, 12'h012};
+    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_ROWS, ADDR_BUILDS, ADDR_PROBES, ADDR_MATCHES, ADDR_RESULTS, ADDR_DROPPED, ADDR_MISSES};
     foreach (unmapped[i]) begin
       apb_read(unmapped[i], data, 1'b1);
       apb_write(unmapped[i], test_random(), 1'b1);
@@ -1413,6 +1487,10 @@
     use_stream(0, 1000);
     check(model.drop_count >= 2, "bench: no build was dropped");
     check_counters("after traffic");
+    check_probe_balance("after traffic");
+    check(model.miss_count != 0, "bench: no probe missed");
+    apb_write(ADDR_MISSES, 32'h0, 1'b1);
+    apb_expect(ADDR_MISSES, model.miss_count, "MISSES after a write of 0");
     end_group();
 
     // a counter read returns its value at one edge inside the access
@@ -1434,6 +1512,35 @@
     end
     wait_idle();
     check_counters("after counting");
+    end_group();
+
+    // The clear acts at one edge inside the write, and a counter that counts at the response may still take
+    // a row accepted up to 20 cycles before the write. Each counter is bounded by the model's counts at those points.
+    begin_group("CLEAR_COUNTERS in traffic");
+    counters = '{ADDR_ROWS, ADDR_BUILDS, ADDR_PROBES, ADDR_MATCHES, ADDR_RESULTS, ADDR_DROPPED, ADDR_MISSES};
+    for (int i = 0; i < 1000; i++) begin
+      row = random_below(2) == 0 ? random_row() : copy_key(random_row(), keys[random_below(8)]);
+      send(row, random_below(3) != 0);
+    end
+    wait_cycles(200);
+    foreach (counters[i]) begin
+      early[i] = model.register_value(counters[i]);
+    end
+    wait_cycles(20);
+    apb_write(ADDR_CONTROL, 32'h2);
+    foreach (counters[i]) begin
+      late[i] = model.register_value(counters[i]);
+    end
+    check(source_queue.size() > 0, "bench: the traffic ended before CLEAR_COUNTERS");
+    wait_idle();
+    foreach (counters[i]) begin
+      low = model.register_value(counters[i]) - late[i];
+      high = model.register_value(counters[i]) - early[i];
+      apb_read(counters[i], data);
+      check(data >= low && data <= high,
+            $sformatf("counter %03h reads %0d after CLEAR_COUNTERS in traffic, expected %0d to %0d", counters[i], data, low, high));
+    end
+    check(model.miss_count > late[6], "bench: no probe missed after CLEAR_COUNTERS");
     clear_counters();
     check_counters("after CLEAR_COUNTERS");
     end_group();
@@ -1569,6 +1676,18 @@
     $display("%s: first row after release taken at edge m+%0d", name, last_accept_cycle - core_release_cycle);
   endtask
 
+  // Only the row taken across the reset can have missed by the time this first access reads MISSES.
+  task automatic read_misses_after_reset(string name);
+    logic [31:0] data;
+    logic error;
+    bit completed;
+    apb_access(1'b0, ADDR_MISSES, '0, data, error, completed);
+    $display("%s: MISSES in the first access reads %0d, pslverr %b", name, data, error);
+    check(completed && error === 1'b0 && data <= model.miss_count,
+          $sformatf("MISSES in the first access after %s: completed %b pslverr %b data %h, expected 0 (at most %0d) without an error",
+                    name, completed, error, data, model.miss_count));
+  endtask
+
   task automatic test_resets();
     logic [31:0] read_data;
     logic [63:0] dr_data;
@@ -1585,6 +1704,7 @@
     use_stream(100, 700);
     start_traffic(600);
     wait_cycles(150);
+    check(model.miss_count != 0, "bench: no probe missed before rst_n");
     #(period_ns * 0.3);
     rst_n = 1'b0;
     wait_cycles(4);
@@ -1594,7 +1714,10 @@
     wait_cycles(20);
     #(period_ns * 0.4);
     rst_n = 1'b1;
-    offer_across_reset("rst_n");
+    fork
+      offer_across_reset("rst_n");
+      read_misses_after_reset("rst_n");
+    join
     wait_idle();
     check_config("after rst_n");
     check_counters("after rst_n");
@@ -1608,6 +1731,7 @@
     begin_group("APB write during rst_n");
     use_stream(0, 1000);
     wait_idle();
+    check(model.miss_count != 0, "bench: no probe missed before rst_n on the idle engine");
     #(period_ns * 0.3);
     rst_n = 1'b0;
     #5.0;
@@ -1615,8 +1739,9 @@
     check(completed && error === 1'b1, $sformatf("write during rst_n: completed %b pslverr %b, expected an error", completed, error));
     #(period_ns * 0.4);
     rst_n = 1'b1;
+    read_misses_after_reset("rst_n on an idle engine");
     apb_access(1'b0, ADDR_COL0, '0, read_data, error, completed);
-    check(completed && (error === 1'b1 || read_data === '0), $sformatf("first read after rst_n: pslverr %b data %h", error, read_data));
+    check(completed && (error === 1'b1 || read_data === '0), $sformatf("second read after rst_n: pslverr %b data %h", error, read_data));
     apb_expect(ADDR_COL0, '0, "COL0 after a write during rst_n");
     end_group();
 
@@ -1733,6 +1858,7 @@
     begin_group("por_n in traffic");
     start_traffic(600);
     wait_cycles(200);
+    check(model.miss_count != 0, "bench: no probe missed before por_n");
     fork
       apb_access(1'b0, ADDR_ROWS, '0, read_data, error, completed);
       begin
@@ -1749,10 +1875,11 @@
     fork
       offer_across_reset("por_n");
       begin
+        read_misses_after_reset("por_n");
         apb_access(1'b0, ADDR_ID, '0, read_data, error, completed);
         check(completed && (error === 1'b1 || read_data === ID_VALUE),
-              $sformatf("first access after por_n: completed %b pslverr %b data %h", completed, error, read_data));
-        $display("first access after por_n completed with pslverr %b", error);
+              $sformatf("second access after por_n: completed %b pslverr %b data %h", completed, error, read_data));
+        $display("second access after por_n completed with pslverr %b", error);
       end
       begin
         tap_step(1'b0, 1'b0, dr_data[0]);
--- a/tb/hj_ref_model.sv
+++ b/tb/hj_ref_model.sv
@@ -20,6 +20,7 @@
   localparam logic [11:0] ADDR_MATCHES = 12'h04C;
   localparam logic [11:0] ADDR_RESULTS = 12'h050;
   localparam logic [11:0] ADDR_DROPPED = 12'h054;
+  localparam logic [11:0] ADDR_MISSES = 12'h058;
 
   localparam logic [31:0] ID_VALUE = 32'h484A_0001;
   localparam logic [31:0] COLUMN_MASK = 32'h0000_1F07;
@@ -62,6 +63,10 @@
     bit [31:0] match_count;
     bit [31:0] result_count;
     bit [31:0] drop_count;
+    bit [31:0] miss_count;
+
+    // probes with at least one match, which no register counts
+    bit [31:0] matched_probe_count;
 
     // result rows owed, oldest first
     result_t expected [$];
@@ -222,6 +227,7 @@
         ADDR_MATCHES: return match_count;
         ADDR_RESULTS: return result_count;
         ADDR_DROPPED: return drop_count;
+        ADDR_MISSES: return miss_count;
         ADDR_COL0, ADDR_COL0 + 4, ADDR_COL0 + 8, ADDR_COL0 + 12: return column_register[(address - ADDR_COL0) / 4];
         default: return '0;
       endcase
@@ -230,7 +236,7 @@
     static function bit register_exists(bit [11:0] address);
       return address inside {ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_RESIDUAL, ADDR_PAYLOAD,
                              ADDR_ROWS, ADDR_BUILDS, ADDR_PROBES, ADDR_MATCHES, ADDR_RESULTS, ADDR_DROPPED,
-                             ADDR_COL0, ADDR_COL0 + 4, ADDR_COL0 + 8, ADDR_COL0 + 12};
+                             ADDR_MISSES, ADDR_COL0, ADDR_COL0 + 4, ADDR_COL0 + 8, ADDR_COL0 + 12};
     endfunction
 
     static function bit register_writable(bit [11:0] address);
@@ -253,6 +259,8 @@
       match_count = '0;
       result_count = '0;
       drop_count = '0;
+      miss_count = '0;
+      matched_probe_count = '0;
     endfunction
 
     function void functional_reset();
@@ -320,6 +328,9 @@
         end
         if (expected.size() > first) begin
           expected[expected.size() - 1].last = 1'b1;
+          matched_probe_count++;
+        end else begin
+          miss_count++;
         end
       end else begin
         int free_slot;
@@ -366,6 +377,18 @@
       end
       return count;
     endfunction
+
+    // valid slots of the row's bucket that hold the row's tag
+    function int tag_hits(bit [ROW_BITS-1:0] row);
+      bit [31:0] hash;
+      int count;
+      hash = row_hash(row);
+      count = 0;
+      for (int s = 0; s < SLOTS; s++) begin
+        count += int'(valid[hash[1:0]][hash[9:2]][s] && slot_tag[hash[1:0]][hash[9:2]][s] == hash[25:10]);
+      end
+      return count;
+    endfunction
 
   endclass
 
