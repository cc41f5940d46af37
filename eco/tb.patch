diff -ru a/tb/lock_coordinator_tb.sv b/tb/lock_coordinator_tb.sv
--- a/tb/lock_coordinator_tb.sv	2026-12-26 18:14:52.698946964 +0000
+++ b/tb/lock_coordinator_tb.sv	2026-12-26 18:30:14.542536620 +0000
@@ -58,6 +58,7 @@
   longint clearing_since;
   longint clear_cycles_max;
   int first_cycle_accesses;  // headers offered at the first edge with hdr_ready after a reset
+  longint ready_edge;        // that edge
   bit rsp_holding;
   logic [255:0] rsp_held;
   longint takes;
@@ -78,6 +79,7 @@
   logic [31:0] answers[bit [31:0]];
   bit [255:0] answer_bits[bit [31:0]];
   longint answer_cycle[bit [31:0]];
+  longint take_cycle[bit [31:0]];
   int seq_next[int];
 
   localparam int GEN_NONE = 0;
@@ -85,6 +87,7 @@
   localparam int GEN_PEAK = 2;
   localparam int GEN_STREAM = 3;
   localparam int GEN_COUNTERS = 4;
+  localparam int GEN_REFUSED = 5;
 
   // TRANSACTIONS
   class transaction;
@@ -342,6 +345,45 @@
     return int'(answers[ids]);
   endfunction
 
+  // NAMED CHECKS
+  function automatic string answer_text(bit [31:0] ids);
+    bit [255:0] bits;
+    string names[7];
+    if (!answer_bits.exists(ids))
+      return "nothing";
+    bits = answer_bits[ids];
+    names = '{"GRANT", "FORWARD", "BUSY", "COMMIT_ACK", "COMMIT_FWD", "CFG_DATA", "ERROR"};
+    if (bits[2:0] > 6)
+      return $sformatf("kind %0d", bits[2:0]);
+    if (bits[2:0] == RSP_CFG_DATA)
+      return $sformatf("CFG_DATA status %0d data 0x%0h", bits[91:88], bits[191:128]);
+    if (bits[2:0] == RSP_BUSY)
+      return $sformatf("BUSY with status %0d", bits[91:88]);
+    return names[bits[2:0]];
+  endfunction
+
+  task automatic check_config(string check, bit [31:0] ids, int status, bit [63:0] data, string what);
+    wait_answer(ids);
+    if (answer_kind(ids) != RSP_CFG_DATA || answer_bits[ids][91:88] != status || answer_bits[ids][191:128] != data)
+      fail_check(check, $sformatf("%s was answered %s, expected CFG_DATA status %0d data 0x%0h", what, answer_text(ids),
+                                  status, data));
+  endtask
+
+  // BUSY with status 1, or the kind given.
+  task automatic check_acquire(string check, bit [31:0] ids, int kind, string what);
+    string expected;
+    wait_answer(ids);
+    expected = kind == RSP_BUSY ? "BUSY with status 1" : (kind == RSP_GRANT ? "GRANT" : "FORWARD");
+    if (answer_kind(ids) != kind || (kind == RSP_BUSY && answer_bits[ids][91:88] != 1))
+      fail_check(check, $sformatf("%s was answered %s, expected %s", what, answer_text(ids), expected));
+  endtask
+
+  // Two headers sent back to back must have been taken in consecutive cycles.
+  function automatic void check_adjacent(bit [31:0] first, bit [31:0] second);
+    if (!take_cycle.exists(first) || !take_cycle.exists(second) || take_cycle[second] != take_cycle[first] + 1)
+      fail("bench error: two headers meant for consecutive cycles were not taken so");
+  endfunction
+
   // MONITOR
   always @(posedge clk) begin
     bit took;
@@ -403,6 +445,7 @@
     if (clearing && rst_n === 1'b1) begin
       if (hdr_ready === 1'b1) begin
         clearing = 0;
+        ready_edge = cycle;
         if (hdr_valid === 1'b1)
           first_cycle_accesses++;
         if (cycle - clearing_since > clear_cycles_max)
@@ -417,6 +460,7 @@
   function automatic void header_taken();
     request item;
     item = model.take(hdr_data, cycle, edge_time);
+    take_cycle[ids_of(hdr_data)] = cycle;
     takes++;
     if (trace)
       $display("trace %0d take %s kind %0d slot %0d contended %0d alone %0d %064h", cycle, item.name(), item.kind,
@@ -508,6 +552,7 @@
       GEN_PEAK: return next_peak(bits);
       GEN_STREAM: return next_stream(bits);
       GEN_COUNTERS: return next_counter_read(bits);
+      GEN_REFUSED: return next_refused(bits);
       default: return 0;
     endcase
   endfunction
@@ -636,6 +681,24 @@
     return 1;
   endfunction
 
+  // CONTEXT_RESERVE values other than the reset value, kept far below the free
+  // count of this traffic so that no acquire meets the reserve
+  function automatic bit [63:0] legal_reserve();
+    int value;
+    value = rng.range(1, 63);
+    return 64'(value >= RESERVE ? value + 1 : value);
+  endfunction
+
+  // CONTEXT_RESERVE values outside 1 to 512
+  function automatic bit [63:0] refused_reserve();
+    case (rng.below(4))
+      0: return 64'd0;
+      1: return 64'(rng.range(513, 1023));
+      2: return 64'(rng.range(1, 512)) | (64'd1 << rng.range(10, 63));
+      default: return rng.next() | 64'h8000_0000_0000_0000;
+    endcase
+  endfunction
+
   // Rare headers of the random runs: registers, bad addresses, errors, installs and removes.
   function automatic bit extra_traffic(output bit [255:0] bits);
     int choice;
@@ -643,8 +706,11 @@
     bit busy;
     bits = 0;
     choice = rng.below(10);
-    if (choice < 2) begin
+    if (choice < 1) begin
       bits = config_header(1, ADDR_SCRATCH, 0, rng.next(), 16'h0300 + 16'(rng.below(16)));
+    end else if (choice < 2) begin
+      bits = config_header(1, ADDR_RESERVE, 0, rng.chance(50) ? legal_reserve() : refused_reserve(),
+                           16'h0300 + 16'(rng.below(16)));
     end else if (choice < 4) begin
       bits = config_header(rng.chance(50), rng.chance(50) ? rng.below(8) : rng.below(65536), rng.next(),
                            rng.next(), 16'h0300 + 16'(rng.below(16)));
@@ -762,6 +828,14 @@
     return 1;
   endfunction
 
+  // REFUSED ACQUIRES
+  // Cold keys from 256 clients, offered in every cycle while the free count
+  // stands at the reserve.
+  function automatic bit next_refused(output bit [255:0] bits);
+    bits = acquire_header(cold_keys[rng.below(cold_keys.size())], rng.chance(50), 16'h3800 + 16'(rng.below(256)));
+    return 1;
+  endfunction
+
   // KEY SETS
   function automatic bit [23:0] fresh_key(int slice, int row);
     return make_key(slice, row, 13'(rng.below(8192)));
@@ -835,7 +909,7 @@
   endtask
 
   task automatic read_registers();
-    for (int address = 0; address < 7; address++)
+    for (int address = 0; address <= ADDR_RESERVE; address++)
       void'(send_config(0, address));
     wait_idle();
   endtask
@@ -1218,6 +1292,7 @@
     bit [23:0] keys[$];
     bit [31:0] ids;
     int addresses[$];
+    bit [63:0] values[$];
     cycle_limit = 20000;
     garbage = 1;
     strict_top();
@@ -1225,6 +1300,34 @@
     install_pool();
     read_registers();
 
+    // ID and CONTEXT_RESERVE after reset
+    ids = send_config(0, ADDR_ID);
+    check_config("identity", ids, ST_OK, ID_VALUE, "a read of the ID");
+    ids = send_config(0, ADDR_RESERVE);
+    check_config("reserve_reset", ids, ST_OK, RESERVE, "a read of CONTEXT_RESERVE after reset");
+
+    // both ends of the range, each read back
+    values = '{1, RESERVE_MAX, 300};
+    foreach (values[i]) begin
+      ids = send_config(1, ADDR_RESERVE, 0, values[i]);
+      check_config("reserve_write", ids, ST_OK, 0, $sformatf("a write of %0d to CONTEXT_RESERVE", values[i]));
+      ids = send_config(0, ADDR_RESERVE);
+      check_config("reserve_write", ids, ST_OK, values[i], $sformatf("a read of CONTEXT_RESERVE after a write of %0d",
+                                                                    values[i]));
+    end
+
+    // values outside the range, neither clamped nor cut to 10 bits
+    values = '{0, RESERVE_MAX + 1, 64'h3FF, 64'h400, 64'h405, 64'h1_0000_0010, 64'h8000_0000_0000_0001, '1};
+    foreach (values[i]) begin
+      ids = send_config(1, ADDR_RESERVE, 0, values[i]);
+      check_config("reserve_refused", ids, ST_BAD_VALUE, 0, $sformatf("a write of 0x%0h to CONTEXT_RESERVE", values[i]));
+      ids = send_config(0, ADDR_RESERVE);
+      check_config("reserve_kept", ids, ST_OK, 300, $sformatf("a read of CONTEXT_RESERVE after a write of 0x%0h",
+                                                              values[i]));
+    end
+    ids = send_config(1, ADDR_RESERVE, 0, RESERVE);
+    check_config("reserve_write", ids, ST_OK, 0, $sformatf("a write of %0d to CONTEXT_RESERVE", RESERVE));
+
     // scratch, seen by every later read
     for (int i = 0; i < 6; i++) begin
       void'(send_config(1, ADDR_SCRATCH, 0, rng.next()));
@@ -1236,7 +1339,7 @@
     wait_idle();
 
     // bad addresses and writes to read-only registers
-    addresses = '{16'h0007, 16'h0010, 16'h00FF, 16'h0103, 16'h01FF, 16'h020A, 16'h020F, 16'h023F, 16'h0240, 16'h0300,
+    addresses = '{16'h0008, 16'h0010, 16'h00FF, 16'h0103, 16'h01FF, 16'h020A, 16'h020F, 16'h023F, 16'h0240, 16'h0300,
                   16'h8000, 16'hFFFF};
     foreach (addresses[i]) begin
       void'(send_config(0, addresses[i], pool_key_on(-1)));
@@ -1341,31 +1444,122 @@
     model.strict_latency = 1;
   endfunction
 
+  // CONTEXT RESERVE
+  bit [31:0] waiter_ids[$];
+
+  function automatic bit [23:0] free_pool_key(bit [23:0] holders[SLICES]);
+    bit held;
+    foreach (pool_keys[i]) begin
+      held = 0;
+      foreach (holders[slice])
+        if (holders[slice] == pool_keys[i])
+          held = 1;
+      if (!held)
+        return pool_keys[i];
+    end
+    return pool_keys[0];
+  endfunction
+
+  task automatic hold_rows(bit [23:0] holders[SLICES]);
+    foreach (holders[slice])
+      void'(send_acquire(holders[slice], 1'b1));
+    wait_idle();
+  endtask
+
+  // Shared acquires queued behind the exclusive holders.
+  task automatic add_waiters(bit [23:0] holders[SLICES], int counts[SLICES]);
+    for (int slice = 0; slice < SLICES; slice++)
+      for (int i = 0; i < counts[slice]; i++)
+        waiter_ids.push_back(send_acquire(holders[slice], 1'b0));
+    wait_quiet();
+  endtask
+
+  task automatic release_rows(bit [23:0] holders[SLICES]);
+    bit [23:0] keys[$];
+    wait_quiet(5000);
+    foreach (holders[slice])
+      repeat (model.slices[slice].row_of(holders[slice]).count)
+        keys.push_back(holders[slice]);
+    release_all(keys);
+    wait_idle(5000);
+  endtask
+
+  // With one context more than the reserve free, an acquire is granted. One
+  // waiter more, and the next acquire is answered BUSY.
+  task automatic reserve_edge(bit [23:0] holder, bit [23:0] probe);
+    bit [31:0] ids;
+    int reserve;
+    wait_quiet();
+    reserve = model.reserve;
+    if (CONTEXTS - model.contexts_low != reserve + 1)
+      fail($sformatf("bench error: %0d contexts free before the grant at a reserve of %0d",
+                     CONTEXTS - model.contexts_low, reserve));
+    ids = send_acquire(probe, 1'b1);
+    check_acquire("reserve_edge", ids, RSP_GRANT, $sformatf("with a reserve of %0d and %0d contexts free, an acquire",
+                                                            reserve, reserve + 1));
+    if (answer_kind(ids) == RSP_GRANT)
+      void'(send_commit('{probe}));
+    wait_quiet();
+    waiter_ids.push_back(send_acquire(holder, 1'b0));
+    wait_quiet();
+    ids = send_acquire(cold_key_on(-1), 1'b0);
+    check_acquire("reserve_edge", ids, RSP_BUSY, $sformatf("with a reserve of %0d and %0d contexts free, an acquire",
+                                                           reserve, reserve));
+    wait_quiet();
+  endtask
+
+  // Headers per 1000 cycles while refused acquires keep the free count at the
+  // reserve. The header port keeps hdr_ready only while the free count exceeds
+  // the headers it holds, counting one taken in that cycle, so it takes one
+  // header in three cycles at a reserve of 1, two at 2, and every cycle above.
+  task automatic reserve_rate();
+    int rate;
+    int expected;
+    wait_quiet();
+    if (CONTEXTS - model.contexts_low != model.reserve)
+      fail($sformatf("bench error: %0d contexts free for the rate at a reserve of %0d", CONTEXTS - model.contexts_low,
+                     model.reserve));
+    generator = GEN_REFUSED;
+    tick(60);
+    measure(1500);
+    generator = GEN_NONE;
+    rate = int'(window_takes * 1000 / window_cycles);
+    expected = model.reserve < 3 ? model.reserve * 1000 / 3 : 1000;
+    $display("FIGURE reserve_rate_%0d %0d", model.reserve, rate);
+    if (rate != expected)
+      fail_check("reserve_rate", $sformatf({"with a reserve of %0d and as many contexts free, %0d headers were taken",
+                                            " per 1000 cycles, expected %0d"}, model.reserve, rate, expected));
+    wait_quiet();
+  endtask
+
   task automatic test_contexts();
     bit [23:0] holders[SLICES];
     bit [23:0] keys[$];
     int shares[SLICES];
     bit [31:0] ids;
+    bit [31:0] first;
+    bit [23:0] probe;
+    int count;
     longint taken_before;
-    cycle_limit = 20000;
+    cycle_limit = 60000;
     strict_top();
     build_pool(16, 32, 0);
     install_pool();
-    for (int slice = 0; slice < SLICES; slice++) begin
+    for (int slice = 0; slice < SLICES; slice++)
       holders[slice] = pool_key_on(slice);
-      void'(send_acquire(holders[slice], 1'b1));
-    end
-    wait_idle();
+    hold_rows(holders);
+    probe = free_pool_key(holders);
 
-    // 496 waiters, 200 of them on one row of slice 0
+    // 496 waiters, 200 of them on one row of slice 0, the last between a grant and BUSY at the reserve
     shares = '{200, 150, 100, 46};
     for (int slice = 0; slice < SLICES; slice++)
-      for (int i = 0; i < shares[slice]; i++)
+      for (int i = 0; i < shares[slice] - (slice == SLICES - 1 ? 1 : 0); i++)
         void'(send_acquire(holders[slice], 1'b0));
     wait_sent();
     tick(30);
-    if (model.contexts_low != CONTEXTS - RESERVE)
-      fail($sformatf("%0d waiting acquires hold contexts, expected %0d", model.contexts_low, CONTEXTS - RESERVE));
+    reserve_edge(holders[SLICES - 1], probe);
+    if (model.contexts_low != CONTEXTS - model.reserve)
+      fail($sformatf("%0d waiting acquires hold contexts, expected %0d", model.contexts_low, CONTEXTS - model.reserve));
     void'(send_config(0, ADDR_CONTEXTS_FREE));
     wait_sent();
     tick(20);
@@ -1390,9 +1584,9 @@
       void'(send_commit(keys));
     end
     tick(80);
-    if (takes - taken_before != RESERVE)
+    if (takes - taken_before != model.reserve)
       fail($sformatf("%0d commits and slice operations taken with only the reserve free, expected %0d",
-                     takes - taken_before, RESERVE));
+                     takes - taken_before, model.reserve));
     if (hdr_ready !== 1'b0)
       fail("hdr_ready is 1 with every context in use");
     ready_hold_low = 0;
@@ -1420,6 +1614,97 @@
     void'(send_config(0, ADDR_CONTEXTS_FREE));
     wait_idle();
 
+    // a reserve of 37, and an acquire in the cycle after a write that raises it
+    hold_rows(holders);
+    waiter_ids.delete();
+    ids = send_config(1, ADDR_RESERVE, 0, 37);
+    check_config("reserve_write", ids, ST_OK, 0, "a write of 37 to CONTEXT_RESERVE");
+    shares = '{200, 150, 100, 24};
+    add_waiters(holders, shares);
+    reserve_edge(holders[SLICES - 1], probe);
+    void'(send_config(1, ADDR_RESERVE, 0, 36));
+    wait_quiet();
+    first = send_config(1, ADDR_RESERVE, 0, 37);
+    ids = send_acquire(cold_key_on(-1), 1'b0);
+    wait_quiet();
+    check_adjacent(first, ids);
+    check_acquire("reserve_next_cycle", ids, RSP_BUSY,
+                  "with 37 contexts free, an acquire in the cycle after a write of 37 over 36");
+
+    // the lower end: reserves of 4 to 2, one waiter more each time, with the header rate at each
+    void'(send_config(1, ADDR_RESERVE, 0, 4));
+    shares = '{0, 0, 0, 33};
+    add_waiters(holders, shares);
+    reserve_rate();
+    shares = '{0, 0, 0, 1};
+    for (int reserve = 3; reserve >= 2; reserve--) begin
+      void'(send_config(1, ADDR_RESERVE, 0, reserve));
+      add_waiters(holders, shares);
+      reserve_rate();
+    end
+
+    // with 2 contexts free, a write of 1 and a grant in the next cycle
+    first = send_config(1, ADDR_RESERVE, 0, 1);
+    ids = send_acquire(probe, 1'b1);
+    wait_quiet();
+    check_adjacent(first, ids);
+    check_acquire("reserve_next_cycle", ids, RSP_GRANT,
+                  "with 2 contexts free, an acquire in the cycle after a write of 1 over 2");
+    if (answer_kind(ids) == RSP_GRANT)
+      void'(send_commit('{probe}));
+    wait_quiet();
+
+    // an acquire taken in the cycle before a write keeps the old value
+    ids = send_acquire(cold_key_on(-1), 1'b0);
+    first = send_config(1, ADDR_RESERVE, 0, 2);
+    wait_quiet();
+    check_adjacent(ids, first);
+    check_acquire("reserve_before", ids, RSP_FORWARD,
+                  "with a reserve of 1 and 2 contexts free, an acquire in the cycle before a write of 2");
+
+    // a reserve of 1: acquires take every other context while the holders keep their rows
+    void'(send_config(1, ADDR_RESERVE, 0, 1));
+    reserve_edge(holders[SLICES - 1], probe);
+    void'(send_config(0, ADDR_CONTEXTS_FREE));
+    wait_quiet();
+    count = 0;
+    foreach (waiter_ids[i])
+      if (answers.exists(waiter_ids[i]))
+        count++;
+    if (waiter_ids.size() != CONTEXTS - 1 || count > 0)
+      fail_check("lower_end_fill", $sformatf("with a reserve of 1, %0d of %0d acquires sent to wait were answered at once, %s",
+                                             count, waiter_ids.size(), "expected 0 of 511"));
+    reserve_rate();
+
+    // the holders' commit takes the last context and wakes every waiter
+    keys.delete();
+    foreach (holders[i])
+      keys.push_back(holders[i]);
+    ids = send_commit(keys);
+    wait_answer(ids, 4000);
+    if (answer_kind(ids) != RSP_COMMIT_ACK)
+      fail_check("lower_end_commit", $sformatf("the holders' commit with one context free was answered %s, expected COMMIT_ACK",
+                                               answer_text(ids)));
+    wait_quiet(5000);
+    count = 0;
+    foreach (waiter_ids[i])
+      if (answer_kind(waiter_ids[i]) == RSP_GRANT)
+        count++;
+    if (count != CONTEXTS - 1)
+      fail_check("lower_end_commit", $sformatf("%0d acquires were granted after the holders' commit at a reserve of 1, expected %0d",
+                                               count, CONTEXTS - 1));
+    release_rows(holders);
+
+    // a reserve of 512 refuses every acquire, while commits and slice operations go on
+    ids = send_config(1, ADDR_RESERVE, 0, RESERVE_MAX);
+    wait_idle();
+    ids = send_acquire(cold_key_on(-1), 1'b1);
+    check_acquire("reserve_512", ids, RSP_BUSY, "with a reserve of 512 and every context free, an acquire");
+    void'(send_config(0, ADDR_STATS + STAT_GRANTED));
+    void'(send_commit('{cold_key_on(-1)}));
+    void'(send_config(1, ADDR_RESERVE, 0, RESERVE));
+    wait_idle();
+
     // every waiter entry of each slice in turn on one row, then BUSY with status 2
     for (int slice = 0; slice < SLICES; slice++) begin
       void'(send_acquire(holders[slice], 1'b1));
@@ -1548,7 +1833,7 @@
       void'(send_acquire(cold_key_on(slice), 1'b1));
       wait_idle();
     end
-    for (int address = 0; address < 7; address++) begin
+    for (int address = 0; address <= ADDR_RESERVE; address++) begin
       void'(send_config(0, address));
       wait_idle();
     end
@@ -1686,10 +1971,19 @@
 
   // After a core reset the rows hold nothing: acquires are forwarded and the pool is installed again.
   // Transactions begun since the reset finish first, since the host installs no key that they hold.
-  task automatic after_core_reset(bit [23:0] probe);
+  task automatic after_core_reset(bit [23:0] probe, bit read_reserve = 0);
     int waited;
+    bit [31:0] ids;
+    if (read_reserve)
+      ids = send_config(0, ADDR_RESERVE);
     void'(send_acquire(probe, 1'b0));
     wait_ready();
+    if (read_reserve) begin
+      check_config("reserve_after_reset", ids, ST_OK, RESERVE,
+                   "a read of CONTEXT_RESERVE in the first cycle after a core reset");
+      if (take_cycle[ids] != ready_edge)
+        fail("bench error: the read of CONTEXT_RESERVE was not taken at the first edge with hdr_ready");
+    end
     generator = GEN_WORKLOAD;
     draining = 1;
     waited = 0;
@@ -1710,11 +2004,19 @@
 
   task automatic test_reset();
     realtime length;
+    bit [31:0] ids;
+    bit changed;
     cycle_limit = 40000;
     build_pool(64, 32, 8);
     install_pool();
     start_mixed_traffic();
     for (int phase = 0; phase < 10; phase++) begin
+      // a reserve other than the reset value when the reset comes
+      changed = phase == 2 || phase == 7;
+      if (changed) begin
+        ids = send_config(1, ADDR_RESERVE, 0, phase == 2 ? 200 : 1);
+        check_config("reserve_write", ids, ST_OK, 0, "a write to CONTEXT_RESERVE in mid-traffic");
+      end
       tick(150 + rng.below(300));
       if (phase == 5) begin
         // a reset with responses held at the port
@@ -1726,13 +2028,16 @@
       @(posedge clk);
       #(period_ns * (phase % 8) / 8.0 + 0.011);
       rst_n = 1'b0;
+      // Traffic stops as the reset begins, so that the read is the first header after it.
+      if (changed)
+        generator = GEN_NONE;
       #(length);
       rst_n = 1'b1;
       stamps.note_core_reset($realtime);
       ready_hold_low = 0;
       stop_traffic();
       tick();
-      after_core_reset(phase == 0 ? hot_keys[0] : pool_keys[rng.below(pool_keys.size())]);
+      after_core_reset(phase == 0 ? hot_keys[0] : pool_keys[rng.below(pool_keys.size())], changed);
       start_mixed_traffic();
     end
     stop_traffic();
@@ -1860,6 +2165,7 @@
       answers.delete();
       answer_bits.delete();
       answer_cycle.delete();
+      take_cycle.delete();
     end
     generator = GEN_NONE;
     wait_idle();
@@ -1911,6 +2217,7 @@
     clearing_since = 0;
     clear_cycles_max = 0;
     first_cycle_accesses = 0;
+    ready_edge = -1;
     rsp_holding = 0;
     rsp_held = 0;
     takes = 0;
diff -ru a/tb/lock_model.sv b/tb/lock_model.sv
--- a/tb/lock_model.sv	2026-12-26 18:14:52.699054098 +0000
+++ b/tb/lock_model.sv	2026-12-26 18:15:04.986101026 +0000
@@ -5,7 +5,8 @@
   localparam int ROWS = 512;
   localparam int BANK_SIZE = 128;
   localparam int CONTEXTS = 512;
-  localparam int RESERVE = 16;
+  localparam int RESERVE = 16;          // CONTEXT_RESERVE after reset
+  localparam int RESERVE_MAX = 512;
   localparam int MAX_SHARED = 511;
   localparam int STATS = 10;
 
@@ -31,6 +32,7 @@
   localparam int ST_NOT_INSTALLED = 3;
   localparam int ST_ROW_BUSY = 4;
   localparam int ST_BAD_ADDRESS = 5;
+  localparam int ST_BAD_VALUE = 6;
 
   // SLICE OPERATIONS
   localparam int SOP_ACQUIRE = 0;
@@ -62,7 +64,7 @@
   localparam int STAT_REMOVED = 9;
 
   // TOP REGISTERS
-  localparam bit [63:0] ID_VALUE = 64'h4C4F434B_00000001;
+  localparam bit [63:0] ID_VALUE = 64'h4C4F434B_00000002;
   localparam int ADDR_ID = 16'h0000;
   localparam int ADDR_SCRATCH = 16'h0001;
   localparam int ADDR_HEADERS = 16'h0002;
@@ -70,6 +72,7 @@
   localparam int ADDR_BUSY_CONTEXT = 16'h0004;
   localparam int ADDR_CONTEXTS_FREE = 16'h0005;
   localparam int ADDR_ERRORS = 16'h0006;
+  localparam int ADDR_RESERVE = 16'h0007;
   localparam int ADDR_INSTALL = 16'h0100;
   localparam int ADDR_REMOVE = 16'h0101;
   localparam int ADDR_READ_ROW = 16'h0102;
@@ -87,6 +90,13 @@
       $display("BENCH FAIL: further failures are counted only");
   endfunction
 
+  // A named check of the bench. Its failure is always printed, so that it can
+  // be found in a run with many other failures.
+  function automatic void fail_check(string check, string text);
+    errors++;
+    $display("BENCH FAIL @%0t: check %s: %s", $realtime, check, text);
+  endfunction
+
   function automatic void note(string text);
     notes++;
     if (notes <= 200)
@@ -723,6 +733,55 @@
         dequeue_run(row, null);
     endfunction
 
+    // BUSY with status 1 seen where the model gave the acquire to the slice.
+    // The slice never saw it, so its outcome is taken back.
+    function void withdraw_acquire(slice_outcome outcome);
+      row_state row;
+      waiter entry;
+      row = rows[outcome.row_index];
+      entry = outcome.entry;
+      case (outcome.kind)
+        RES_FORWARD: stat[STAT_FORWARDED]--;
+        RES_BUSY: stat[STAT_BUSY]--;
+        default: begin
+          if (outcome.busy_possible)
+            busy_open--;
+          if (outcome.ambiguous) begin
+            stat[STAT_GRANTED]--;
+            row.unresolved--;
+            unresolved_total--;
+            free_entry(entry, 1, 1);
+            row.count--;
+          end else if (outcome.queued) begin
+            stat[STAT_QUEUED]--;
+            if (entry.granted) begin
+              foreach (row.pending[i])
+                if (row.pending[i] == entry) begin
+                  row.pending.delete(i);
+                  pending_total--;
+                  break;
+                end
+              row.count--;
+              stat[STAT_DEQUEUED]--;
+            end else begin
+              foreach (row.queue[i])
+                if (row.queue[i] == entry) begin
+                  row.queue.delete(i);
+                  break;
+                end
+              waiting--;
+            end
+            free_entry(entry, 1, 1);
+          end else begin
+            stat[STAT_GRANTED]--;
+            row.count--;
+          end
+          if (row.count == 0 && row.queue.size() > 0)
+            dequeue_run(row, null);
+        end
+      endcase
+    endfunction
+
     // A release sent blind into a dequeue run found the row still free: it was dropped.
     function void undo_release(slice_outcome outcome);
       row_state row;
@@ -945,6 +1004,9 @@
     bit fifth_lane;
     int fifth_order;
     bit busy1_possible;
+    int free_low_seen;
+    int free_high_seen;
+    int reserve_seen;
     // slice work
     int slice;
     int slice_order;
@@ -1032,6 +1094,7 @@
     int context_slack;
     // top registers
     bit [63:0] scratch;
+    int reserve;
     longint headers;
     longint responses;
     longint busy_context_taken;
@@ -1074,6 +1137,7 @@
       contexts_low = 0;
       contexts_high = 0;
       scratch = 0;
+      reserve = RESERVE;
       headers = 0;
       responses = 0;
       busy_context_taken = 0;
@@ -1107,6 +1171,7 @@
       contexts_low = 0;
       contexts_high = 0;
       scratch = 0;
+      reserve = RESERVE;
       headers = 0;
       responses = 0;
       busy_context_taken = 0;
@@ -1164,7 +1229,7 @@
 
     // An acquire taken now might be answered BUSY with status 1.
     function bit busy1_band();
-      return free_low() <= RESERVE + 1;
+      return free_low() <= reserve + 1;
     endfunction
 
     function void expect_common(request item, int kind);
@@ -1229,7 +1294,10 @@
       expect_common(item, RSP_GRANT);
       item.expect_bits[7] = item.exclusive;
       item.expect_bits[87:64] = item.key;
-      if (free_high() <= RESERVE) begin
+      item.free_low_seen = free_low();
+      item.free_high_seen = free_high();
+      item.reserve_seen = reserve;
+      if (free_high() <= reserve) begin
         item.kind = RSP_BUSY;
         item.expect_bits[2:0] = RSP_BUSY;
         item.expect_bits[91:88] = 1;
@@ -1239,7 +1307,7 @@
         busy_context_taken++;
         return;
       end
-      if (free_low() <= RESERVE) begin
+      if (free_low() <= reserve) begin
         // Either BUSY with status 1 or the slice's answer. The bench offers only forwards here.
         item.busy1_possible = 1;
         item.maybe_context = 1;
@@ -1383,6 +1451,14 @@
             item.range_low = errors_sent;
             item.range_high = errors_taken;
           end else bad_address(item);
+          ADDR_RESERVE: begin
+            if (!write)
+              item.expect_bits[191:128] = 64'(reserve);
+            else if (item.header[191:128] >= 1 && item.header[191:128] <= RESERVE_MAX)
+              reserve = int'(item.header[191:128]);
+            else
+              item.expect_bits[91:88] = ST_BAD_VALUE;
+          end
           default: bad_address(item);
         endcase
         if (item.range_check)
@@ -1500,8 +1576,23 @@
       if (item.kind == RSP_ERROR)
         errors_sent++;
 
-      // BUSY 2 in place of a grant
-      if (item.outcome != null && item.outcome.busy_possible && bits[2:0] == RSP_BUSY && bits[91:88] == 2) begin
+      // BUSY 1 in place of the slice's answer. The model follows the block
+      // after this failure, so that the run's later checks still judge it.
+      if (item.opcode == OP_ACQUIRE && item.outcome != null && bits[2:0] == RSP_BUSY && bits[91:88] == 1) begin
+        fail($sformatf("%s: answered BUSY with status 1, but the model had %0d to %0d contexts free against a reserve of %0d",
+                       item.name(), item.free_low_seen, item.free_high_seen, item.reserve_seen));
+        slices[item.slice].withdraw_acquire(item.outcome);
+        if (item.outcome.queued)
+          queued_acquires--;
+        item.outcome = null;
+        item.kind = RSP_BUSY;
+        item.expect_bits[2:0] = RSP_BUSY;
+        item.expect_bits[91:88] = 1;
+        item.expect_mask[255:192] = '1;
+        item.slice_immediate = 0;
+        busy_context_taken++;
+        busy_context_sent++;
+      end else if (item.outcome != null && item.outcome.busy_possible && bits[2:0] == RSP_BUSY && bits[91:88] == 2) begin
         slices[item.slice].undo_acquire(item.outcome);
         item.kind = RSP_BUSY;
         item.expect_bits[2:0] = RSP_BUSY;
