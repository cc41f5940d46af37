Written by make timestamp-patch: git diff f024704 e0f97e2 -- rtl/lock_timestamp.v
diff --git a/rtl/lock_timestamp.v b/rtl/lock_timestamp.v
index 4c9b695..607be8a 100644
--- a/rtl/lock_timestamp.v
+++ b/rtl/lock_timestamp.v
@@ -50,6 +50,7 @@ module lock_timestamp (
     end
 
     // CORE DOMAIN
+    wire ts_running;
     wire request_seen;
     wire staged_valid_seen;
     reg  request_taken;
@@ -58,6 +59,16 @@ module lock_timestamp (
     reg  [63:0] staged_data;
     reg  [63:0] copy;
 
+    // The timestamp reset as the core sees it. While it is low the core
+    // starts no transfer and loads no word: the timestamp domain acts on its
+    // reset only a few ts_clk edges late, so a core reset that ends first
+    // would otherwise take the word held from before the timestamp reset.
+    lock_sync u_ts_reset_core_sync (
+        .clk (clk),
+        .d   (ts_rst_n),
+        .q   (ts_running)
+    );
+
     lock_sync u_request_sync (
         .clk (clk),
         .d   (request),
@@ -72,7 +83,7 @@ module lock_timestamp (
         .q   (staged_valid_seen)
     );
 
-    wire capture = (settle == 2'd0) && (request_seen != request_taken);
+    wire capture = ts_running && (settle == 2'd0) && (request_seen != request_taken);
     wire decide = (settle == 2'd3);
 
     always @(posedge clk) begin
@@ -98,7 +109,7 @@ module lock_timestamp (
             if (decide) begin
                 acknowledge <= !acknowledge;
             end
-            if (decide && staged_valid_seen) begin
+            if (decide && staged_valid_seen && ts_running) begin
                 copy <= staged_data;
             end
         end
