diff -ru a/rtl/lock_context_alloc.v b/rtl/lock_context_alloc.v
--- a/rtl/lock_context_alloc.v	2026-12-26 18:08:47.518902889 +0000
+++ b/rtl/lock_context_alloc.v	2026-12-26 19:52:37.833024947 +0000
@@ -5,6 +5,9 @@
     input        take,
     input        release_valid,
     input  [8:0] release_context,
+    input        reserve_write,
+    input  [9:0] reserve_value,
+    output [9:0] reserve,
     output       available,
     output [8:0] context_id,
     output [9:0] free_count,
@@ -119,6 +122,7 @@
     // the cycle. The outputs subtract the take still in flight.
     reg        taken;
     wire [9:0] free_now = count - {9'd0, taken};
+    wire [9:0] count_next = free_now + {9'd0, release_valid};
 
     always @(posedge clk) begin
         if (!reset_n) begin
@@ -126,14 +130,52 @@
             count <= 10'd512;
         end else begin
             taken <= take;
-            count <= free_now + {9'd0, release_valid};
+            count <= count_next;
         end
     end
 
+    // RESERVE
+    // A write is registered with the value of its header, and the kept
+    // reserve takes that value one cycle later, so that the write's decode
+    // drives one flip-flop. The compares with the reserve are made a cycle
+    // ahead, on the next count, both for the reserve in force and for the
+    // value of the header in the port. The write and the take then only
+    // select between flip-flops. A write takes no context, so no take is in
+    // flight in the cycle after it. The reserve is at most 512, so
+    // reserve + 1 fits the count's width.
+    reg [9:0] kept_reserve;
+    reg [9:0] pending;
+    reg       written;
+    reg       at_kept;
+    reg       near_kept;
+    reg       at_written;
+
+    wire [9:0] reserve_now = written ? pending : kept_reserve;
+
+    always @(posedge clk) begin
+        if (!reset_n) begin
+            kept_reserve <= 10'd16;
+            written <= 1'b0;
+            at_kept <= 1'b0;
+            near_kept <= 1'b0;
+        end else begin
+            kept_reserve <= reserve_now;
+            written <= reserve_write;
+            at_kept <= (count_next <= reserve_now);
+            near_kept <= (count_next <= reserve_now + 10'd1);
+        end
+    end
+
+    always @(posedge clk) begin
+        pending <= reserve_value;
+        at_written <= (count_next <= reserve_value);
+    end
+
     // OUTPUTS
     assign available = next_valid;
     assign context_id = next_context;
     assign free_count = free_now;
-    assign reserve_only = (count <= (taken ? 10'd17 : 10'd16));
+    assign reserve_only = written ? at_written : (taken ? near_kept : at_kept);
+    assign reserve = reserve_now;
 
 endmodule
diff -ru a/rtl/lock_coordinator.v b/rtl/lock_coordinator.v
--- a/rtl/lock_coordinator.v	2026-12-26 18:08:47.519027971 +0000
+++ b/rtl/lock_coordinator.v	2026-12-26 19:52:37.834675496 +0000
@@ -75,6 +75,7 @@
     wire         count_busy;
     wire         count_error;
     wire         scratch_write;
+    wire [9:0]   context_reserve;
     wire [63:0]  register_data;
 
     lock_ingress u_ingress (
@@ -107,6 +108,7 @@
         .count_busy            (count_busy),
         .count_error           (count_error),
         .scratch_write         (scratch_write),
+        .context_reserve       (context_reserve),
         .register_data         (register_data)
     );
 
@@ -114,17 +116,18 @@
     wire response_sent;
 
     lock_top_registers u_top_registers (
-        .clk            (clk),
-        .reset_n        (reset_n),
-        .count_header   (count_header),
-        .count_busy     (count_busy),
-        .count_error    (count_error),
-        .count_response (response_sent),
-        .scratch_write  (scratch_write),
-        .scratch_data   (head_data[191:128]),
-        .contexts_free  (contexts_free),
-        .select         (head_data[90:88]),
-        .read_data      (register_data)
+        .clk             (clk),
+        .reset_n         (reset_n),
+        .count_header    (count_header),
+        .count_busy      (count_busy),
+        .count_error     (count_error),
+        .count_response  (response_sent),
+        .scratch_write   (scratch_write),
+        .scratch_data    (head_data[191:128]),
+        .contexts_free   (contexts_free),
+        .select          (head_data[90:88]),
+        .context_reserve (context_reserve),
+        .read_data       (register_data)
     );
 
     // CONTEXT STORE
diff -ru a/rtl/lock_ingress.v b/rtl/lock_ingress.v
--- a/rtl/lock_ingress.v	2026-12-26 18:08:47.519275343 +0000
+++ b/rtl/lock_ingress.v	2026-12-26 19:52:45.358286048 +0000
@@ -35,6 +35,7 @@
     output         count_busy,
     output         count_error,
     output         scratch_write,
+    output [9:0]   context_reserve,
     input  [63:0]  register_data
 );
 
@@ -45,6 +46,7 @@
     wire [55:0]  ids = head_data[63:8];
     wire [191:0] keys = head_data[255:64];
     wire [15:0]  address = head_data[103:88];
+    wire [63:0]  write_data = head_data[191:128];
 
     // OPCODES
     wire is_acquire = (opcode == 3'd0);
@@ -55,8 +57,9 @@
     wire error = opcode[2] || (is_commit && !count_valid);
 
     // CONFIGURATION ADDRESSES
-    wire top_address = (address[15:3] == 13'd0) && (address[2:0] != 3'd7);
+    wire top_address = (address[15:3] == 13'd0);
     wire scratch_address = (address == 16'h0001);
+    wire reserve_address = (address == 16'h0007);
     wire statistic_address = (address[15:6] == 10'd8) && (address[3:0] <= 4'd9);
     wire slice_install = is_write && (address == 16'h0100);
     wire slice_remove = is_write && (address == 16'h0101);
@@ -64,9 +67,17 @@
     wire slice_statistic = is_read && statistic_address;
     wire row_operation = slice_install || slice_remove || slice_row_read;
     wire register_read = is_read && top_address;
-    wire register_write = is_write && scratch_address;
+    wire register_write = is_write && (scratch_address || reserve_address);
     wire bad_address = (is_read || is_write) && !row_operation && !slice_statistic && !register_read && !register_write;
 
+    // RESERVE RANGE
+    // A reserve of 0 lets queued acquires hold every context, and a reserve
+    // of 512 refuses every acquire, which drains the block.
+    wire reserve_legal = (write_data[63:10] == 54'd0) && (write_data[9:0] != 10'd0) && (write_data[9:0] <= 10'd512);
+    wire bad_value = is_write && reserve_address && !reserve_legal;
+
+    wire reserve_write;
+
     // ROUTES
     wire context_ready;
     wire reserve_only;
@@ -194,6 +205,9 @@
         .take            (consume && needs_context),
         .release_valid   (context_release),
         .release_context (context_release_index),
+        .reserve_write   (reserve_write),
+        .reserve_value   (write_data[9:0]),
+        .reserve         (context_reserve),
         .available       (context_ready),
         .context_id      (context_id),
         .free_count      (contexts_free),
@@ -217,7 +231,7 @@
     reg [127:0] fifth_word;
 
     wire [2:0]  fifth_kind = busy_acquire ? 3'd2 : (error ? 3'd6 : 3'd5);
-    wire [3:0]  fifth_status = busy_acquire ? 4'd1 : (bad_address ? 4'd5 : 4'd0);
+    wire [3:0]  fifth_status = busy_acquire ? 4'd1 : (bad_address ? 4'd5 : (bad_value ? 4'd6 : 4'd0));
     wire [63:0] fifth_payload = busy_acquire ? {40'd0, keys[23:0]} : (register_read ? register_data : 64'd0);
     wire        fifth_take = consume && to_fifth;
 
@@ -244,7 +258,12 @@
     assign count_header = consume;
     assign count_busy = consume && busy_acquire;
     assign count_error = consume && error;
-    assign scratch_write = consume && register_write;
+    assign scratch_write = consume && is_write && scratch_address;
+
+    // A register write waits only for a fifth-lane credit, so the reserve's
+    // write enable is decoded without consume, which carries the reserve's
+    // own compare.
+    assign reserve_write = head_valid && !fifth_full && is_write && reserve_address && reserve_legal;
 
     // INITIALIZATION
     // The header port opens once every slice has cleared its rows and
diff -ru a/rtl/lock_top_registers.v b/rtl/lock_top_registers.v
--- a/rtl/lock_top_registers.v	2026-12-26 18:08:47.520497923 +0000
+++ b/rtl/lock_top_registers.v	2026-12-26 19:52:37.833663267 +0000
@@ -1,4 +1,4 @@
-// Identification, scratch and event counters of the top level.
+// Identification, scratch, context reserve and event counters of the top level.
 module lock_top_registers (
     input         clk,
     input         reset_n,
@@ -10,10 +10,11 @@
     input  [63:0] scratch_data,
     input  [9:0]  contexts_free,
     input  [2:0]  select,
+    input  [9:0]  context_reserve,
     output [63:0] read_data
 );
 
-    localparam [63:0] IDENTITY = 64'h4C4F434B_00000001;
+    localparam [63:0] IDENTITY = 64'h4C4F434B_00000002;
 
     reg [63:0] scratch;
     reg [31:0] headers;
@@ -67,7 +68,7 @@
             3'd4: selected = {32'd0, busy_contexts};
             3'd5: selected = {54'd0, contexts_free};
             3'd6: selected = {32'd0, errors};
-            default: selected = 64'd0;
+            default: selected = {54'd0, context_reserve};
         endcase
     end
 
