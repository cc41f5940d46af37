`timescale 1ns/1ps

module lock_coordinator_tb;
  import lock_model_pkg::*;

  // PORTS
  bit clk;
  bit ts_clk;
  logic rst_n;
  logic ts_rst_n;
  logic hdr_valid;
  logic [255:0] hdr_data;
  wire hdr_ready;
  wire rsp_valid;
  wire [255:0] rsp_data;
  logic rsp_ready;
  logic [63:0] ts_value;
  wire [8:0] scan_out;

  lock_coordinator dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hdr_valid (hdr_valid),
    .hdr_ready (hdr_ready),
    .hdr_data  (hdr_data),
    .rsp_valid (rsp_valid),
    .rsp_ready (rsp_ready),
    .rsp_data  (rsp_data),
    .ts_clk    (ts_clk),
    .ts_rst_n  (ts_rst_n),
    .ts_value  (ts_value),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (9'b0),
    .scan_out  (scan_out)
  );

  // RUN SETTINGS
  string test;
  int seed;
  realtime period_ns;
  realtime ts_period_ns;
  longint cycle_limit;
  bit trace;

  // MODEL AND CHECKERS
  coordinator_model model;
  stamp_checker stamps;
  prng rng;

  // MONITOR STATE
  longint cycle;
  realtime edge_time;
  bit outputs_judged;        // the first reset has acted
  longint reset_edge;        // first edge that sampled rst_n low, -1 outside a reset
  bit reset_acted;
  bit clearing;              // rst_n released, hdr_ready not yet up
  longint clearing_since;
  longint clear_cycles_max;
  int first_cycle_accesses;  // headers offered at the first edge with hdr_ready after a reset
  longint ready_edge;        // that edge
  bit rsp_holding;
  logic [255:0] rsp_held;
  longint takes;
  longint responses_seen;
  longint ts_count;

  // HEADER DRIVER
  bit [255:0] send_bits[$];
  int send_gap[$];
  bit presenting;
  int gap_left;
  int generator;
  int gap_percent;
  int ready_percent;
  bit ready_hold_low;
  bit garbage;
  bit draining;
  logic [31:0] answers[bit [31:0]];
  bit [255:0] answer_bits[bit [31:0]];
  longint answer_cycle[bit [31:0]];
  longint take_cycle[bit [31:0]];
  int seq_next[int];

  localparam int GEN_NONE = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_PEAK = 2;
  localparam int GEN_STREAM = 3;
  localparam int GEN_COUNTERS = 4;
  localparam int GEN_REFUSED = 5;

  // TRANSACTIONS
  class transaction;
    bit [15:0] client;
    bit [23:0] txn;
    bit [23:0] keys[$];
    bit modes[$];
    int next;
    bit waiting;
    bit [23:0] listed[$];

    function new();
      client = 0;
      txn = 0;
      next = 0;
      waiting = 0;
    endfunction
  endclass

  transaction active[$];
  transaction by_ids[bit [31:0]];
  int active_limit;
  int active_cursor;
  int client_cursor;
  bit [23:0] hot_keys[$];
  bit [23:0] pool_keys[$];
  bit [23:0] cold_keys[$];
  bit [23:0] churn_keys[$];
  bit churn_installed[bit [23:0]];
  int hot_percent;
  int installed_percent;
  int config_permille;
  int extra_permille;
  longint transactions_done;

  // PEAK TRAFFIC
  bit [23:0] peak_keys[SLICES][$];
  bit [23:0] peak_holds[$];

  // STEADY GRANT STREAM
  bit [23:0] stream_keys[$];
  bit [23:0] stream_holds[$];

  // MEASUREMENT
  realtime window_from;
  realtime window_to;
  bit measuring;
  longint window_takes;
  longint window_cycles;
  longint window_offered;

  // STAMPS
  localparam bit [63:0] STAMP_BASE = 64'h1000_2000_3000_4000;
  localparam bit [63:0] STAMP_STEP = 64'h0001_0001_0001_0001;

  function automatic bit [63:0] stamp_of(longint count);
    return STAMP_BASE + 64'(count) * STAMP_STEP;
  endfunction

  // HEADERS
  function automatic bit [31:0] ids_of(bit [255:0] bits);
    return {bits[47:32], bits[63:48]};
  endfunction

  function automatic bit [255:0] header_base(int opcode, bit [15:0] client);
    bit [255:0] bits;
    int seq;
    bits = 0;
    if (!seq_next.exists(int'(client)))
      seq_next[int'(client)] = rng.below(65536);
    seq = seq_next[int'(client)];
    seq_next[int'(client)] = (seq + 1) % 65536;
    bits[2:0] = opcode[2:0];
    bits[31:8] = rng.next();
    bits[47:32] = client;
    bits[63:48] = seq[15:0];
    return bits;
  endfunction

  function automatic bit [255:0] acquire_header(bit [23:0] key, bit exclusive, bit [15:0] client);
    bit [255:0] bits;
    bits = header_base(OP_ACQUIRE, client);
    if (garbage && rng.chance(50)) begin
      bits[6:3] = rng.next();
      bits[255:88] = {rng.next(), rng.next(), rng.next()};
    end
    bits[7] = exclusive;
    bits[87:64] = key;
    return bits;
  endfunction

  function automatic bit [255:0] commit_header(bit [23:0] keys[$], bit [15:0] client);
    bit [255:0] bits;
    bits = header_base(OP_COMMIT, client);
    if (garbage && rng.chance(50)) begin
      bits[7] = rng.next();
      bits[255:64] = {rng.next(), rng.next(), rng.next()};
    end
    bits[6:3] = keys.size();
    foreach (keys[i])
      bits[64 + 24 * i +: 24] = keys[i];
    return bits;
  endfunction

  function automatic bit [255:0] config_header(bit write, int address, bit [23:0] key, bit [63:0] data,
                                               bit [15:0] client);
    bit [255:0] bits;
    bits = header_base(write ? OP_CFG_WRITE : OP_CFG_READ, client);
    if (garbage && rng.chance(50)) begin
      bits[7:3] = rng.next();
      bits[255:64] = {rng.next(), rng.next(), rng.next()};
    end
    bits[103:88] = address[15:0];
    if (address >= ADDR_INSTALL && address <= ADDR_READ_ROW || !garbage)
      bits[87:64] = key;
    if (write || !garbage)
      bits[191:128] = data;
    return bits;
  endfunction

  function automatic bit [255:0] error_header(bit [15:0] client);
    bit [255:0] bits;
    if (rng.chance(50)) begin
      bits = header_base(4 + rng.below(4), client);
      bits[255:64] = {rng.next(), rng.next(), rng.next()};
      bits[7:3] = rng.next();
    end else begin
      bits = header_base(OP_COMMIT, client);
      bits[6:3] = rng.chance(30) ? 4'd0 : 4'(rng.range(9, 15));
      bits[255:64] = {rng.next(), rng.next(), rng.next()};
    end
    return bits;
  endfunction

  // DIRECTED SENDING
  function automatic void send(bit [255:0] bits, int gap = 0);
    send_bits.push_back(bits);
    send_gap.push_back(gap);
  endfunction

  function automatic bit [31:0] send_acquire(bit [23:0] key, bit exclusive, int gap = 0);
    bit [255:0] bits;
    bits = acquire_header(key, exclusive, 16'h0100 + 16'(rng.below(64)));
    send(bits, gap);
    return ids_of(bits);
  endfunction

  function automatic bit [31:0] send_commit(bit [23:0] keys[$], int gap = 0);
    bit [255:0] bits;
    bits = commit_header(keys, 16'h0100 + 16'(rng.below(64)));
    send(bits, gap);
    return ids_of(bits);
  endfunction

  function automatic bit [31:0] send_config(bit write, int address, bit [23:0] key = 0, bit [63:0] data = 0, int gap = 0);
    bit [255:0] bits;
    bits = config_header(write, address, key, data, 16'h0100 + 16'(rng.below(64)));
    send(bits, gap);
    return ids_of(bits);
  endfunction

  // A one-key commit by a non-holder, timed into the dequeue run of its row.
  function automatic bit [31:0] send_blind_commit(bit [23:0] key, int gap = 0);
    bit [255:0] bits;
    bits = commit_header('{key}, 16'h0100 + 16'(rng.below(64)));
    model.blind_ids[ids_of(bits)] = 1;
    send(bits, gap);
    return ids_of(bits);
  endfunction

  // RESPONSE SOURCES
  // 0 to 3: the slices, 4: the fifth lane, 5: the commit table
  int source_log[$];
  bit logging_sources;

  function automatic int source_of(request item, bit [255:0] bits);
    if (item == null)
      return -1;
    if (item.fifth_lane)
      return 4;
    if (item.opcode == OP_COMMIT)
      return 5;
    return item.slice;
  endfunction

  function automatic void note_source(request item, bit [255:0] bits);
    if (logging_sources)
      source_log.push_back(source_of(item, bits));
  endfunction

  // WAITING
  task automatic tick(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_sent(int limit = 20000);
    int waited;
    waited = 0;
    while ((send_bits.size() > 0 || presenting) && waited < limit) begin
      tick();
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("headers still waiting to be sent after %0d cycles (hdr_ready %b)", limit, hdr_ready));
  endtask

  task automatic wait_idle(int limit = 20000);
    int waited;
    waited = 0;
    wait_sent();
    while (!model.idle() || rsp_holding) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("not idle after %0d cycles, %0d headers unanswered:%s", limit, model.outstanding,
                       model.lost_headers()));
        return;
      end
    end
    tick(2);
  endtask

  // Everything answered but the acquires that wait in a queue.
  task automatic wait_quiet(int limit = 5000);
    int waited;
    waited = 0;
    wait_sent();
    while (model.outstanding != model.waiting_total() || model.pending_total() != 0 || rsp_holding) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("not quiet after %0d cycles:%s", limit, model.lost_headers()));
        return;
      end
    end
    tick(2);
  endtask

  task automatic wait_answer(bit [31:0] ids, int limit = 2000);
    int waited;
    waited = 0;
    while (!answers.exists(ids)) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("no answer to client %04h seq %04h after %0d cycles", ids[31:16], ids[15:0], limit));
        return;
      end
    end
  endtask

  function automatic int answer_kind(bit [31:0] ids);
    if (!answers.exists(ids))
      return -1;
    return int'(answers[ids]);
  endfunction

  // NAMED CHECKS
  function automatic string answer_text(bit [31:0] ids);
    bit [255:0] bits;
    string names[7];
    if (!answer_bits.exists(ids))
      return "nothing";
    bits = answer_bits[ids];
    names = '{"GRANT", "FORWARD", "BUSY", "COMMIT_ACK", "COMMIT_FWD", "CFG_DATA", "ERROR"};
    if (bits[2:0] > 6)
      return $sformatf("kind %0d", bits[2:0]);
    if (bits[2:0] == RSP_CFG_DATA)
      return $sformatf("CFG_DATA status %0d data 0x%0h", bits[91:88], bits[191:128]);
    if (bits[2:0] == RSP_BUSY)
      return $sformatf("BUSY with status %0d", bits[91:88]);
    return names[bits[2:0]];
  endfunction

  task automatic check_config(string check, bit [31:0] ids, int status, bit [63:0] data, string what);
    wait_answer(ids);
    if (answer_kind(ids) != RSP_CFG_DATA || answer_bits[ids][91:88] != status || answer_bits[ids][191:128] != data)
      fail_check(check, $sformatf("%s was answered %s, expected CFG_DATA status %0d data 0x%0h", what, answer_text(ids),
                                  status, data));
  endtask

  // BUSY with status 1, or the kind given.
  task automatic check_acquire(string check, bit [31:0] ids, int kind, string what);
    string expected;
    wait_answer(ids);
    expected = kind == RSP_BUSY ? "BUSY with status 1" : (kind == RSP_GRANT ? "GRANT" : "FORWARD");
    if (answer_kind(ids) != kind || (kind == RSP_BUSY && answer_bits[ids][91:88] != 1))
      fail_check(check, $sformatf("%s was answered %s, expected %s", what, answer_text(ids), expected));
  endtask

  // Two headers sent back to back must have been taken in consecutive cycles.
  function automatic void check_adjacent(bit [31:0] first, bit [31:0] second);
    if (!take_cycle.exists(first) || !take_cycle.exists(second) || take_cycle[second] != take_cycle[first] + 1)
      fail("bench error: two headers meant for consecutive cycles were not taken so");
  endfunction

  // MONITOR
  always @(posedge clk) begin
    bit took;
    cycle = cycle + 1;
    edge_time = $realtime;
    took = 0;
    track_reset();
    if (outputs_judged && !(reset_acted && cycle >= reset_edge + 2)) begin
      watch_responses();
      if (hdr_valid === 1'b1 && hdr_ready === 1'b1) begin
        header_taken();
        took = 1;
      end
      if (hdr_ready !== 1'b0 && hdr_ready !== 1'b1)
        fail("hdr_ready is unknown");
    end
    if (measuring) begin
      window_cycles++;
      if (took)
        window_takes++;
      if (hdr_valid === 1'b1)
        window_offered++;
    end
    drive_header(took);
    drive_ready();
    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles (hdr_valid %b hdr_ready %b rst_n %b, %0d queued to send, %0d transactions, %0d headers unanswered:%s)",
                     test, cycle, hdr_valid, hdr_ready, rst_n, send_bits.size(), active.size(), model.outstanding,
                     model.lost_headers()));
      finish_run();
    end
    if (cycle % 4096 == 0)
      model.prune();
  end

  function automatic void track_reset();
    if (rst_n !== 1'b1) begin
      if (reset_edge < 0)
        reset_edge = cycle;
      if (cycle >= reset_edge + 2) begin
        if (!reset_acted) begin
          reset_acted = 1;
          outputs_judged = 1;
          model.core_reset();
          generators_reset();
          rsp_holding = 0;
        end
        if (hdr_ready !== 1'b0)
          fail($sformatf("hdr_ready is %b %0d cycles into a core reset", hdr_ready, cycle - reset_edge));
        if (rsp_valid !== 1'b0)
          fail($sformatf("rsp_valid is %b %0d cycles into a core reset", rsp_valid, cycle - reset_edge));
      end
    end else if (reset_edge >= 0) begin
      reset_edge = -1;
      reset_acted = 0;
      clearing = 1;
      clearing_since = cycle;
    end
    if (clearing && rst_n === 1'b1) begin
      if (hdr_ready === 1'b1) begin
        clearing = 0;
        ready_edge = cycle;
        if (hdr_valid === 1'b1)
          first_cycle_accesses++;
        if (cycle - clearing_since > clear_cycles_max)
          clear_cycles_max = cycle - clearing_since;
      end else if (cycle - clearing_since > 141) begin
        fail($sformatf("hdr_ready still 0 %0d cycles after rst_n rose", cycle - clearing_since));
        clearing = 0;
      end
    end
  endfunction

  function automatic void header_taken();
    request item;
    item = model.take(hdr_data, cycle, edge_time);
    take_cycle[ids_of(hdr_data)] = cycle;
    takes++;
    if (trace)
      $display("trace %0d take %s kind %0d slot %0d contended %0d alone %0d %064h", cycle, item.name(), item.kind,
               item.slot, item.contended, item.alone, hdr_data);
    on_take(item);
  endfunction

  function automatic void watch_responses();
    request item;
    if (rsp_valid === 1'b1) begin
      if (!rsp_holding) begin
        rsp_holding = 1;
        rsp_held = rsp_data;
      end else if (rsp_data !== rsp_held)
        fail($sformatf("rsp_data changed from %064h to %064h while rsp_valid was held", rsp_held, rsp_data));
      if ($isunknown(rsp_data))
        fail($sformatf("rsp_data %064h has unknown bits", rsp_data));
      if (rsp_ready === 1'b1) begin
        responses_seen++;
        if (trace)
          $display("trace %0d response %064h", cycle, rsp_data);
        item = model.response(rsp_data, cycle, edge_time, stamps);
        answers[ids_of(rsp_data)] = 32'(rsp_data[2:0]);
        answer_bits[ids_of(rsp_data)] = rsp_data;
        answer_cycle[ids_of(rsp_data)] = cycle;
        note_source(item, rsp_data);
        if (item != null)
          on_response(item, rsp_data);
        rsp_holding = 0;
      end
    end else begin
      if (rsp_valid !== 1'b0)
        fail("rsp_valid is unknown");
      if (rsp_holding && rst_n === 1'b1)
        fail($sformatf("rsp_valid fell before the transfer of %064h", rsp_held));
      rsp_holding = 0;
    end
    if (rsp_ready !== 1'b1)
      model.note_ready_low(cycle);
  endfunction

  function automatic void drive_header(bit took);
    bit [255:0] bits;
    if (!outputs_judged) begin
      hdr_valid <= 1'b0;
      return;
    end
    if (presenting && !took)
      return;
    presenting = 0;
    if (gap_left > 0) begin
      gap_left--;
      hdr_valid <= 1'b0;
      return;
    end
    if (next_header(bits)) begin
      presenting = 1;
      hdr_valid <= 1'b1;
      hdr_data <= bits;
    end else begin
      hdr_valid <= 1'b0;
      hdr_data <= {4{rng.next()}};
    end
  endfunction

  function automatic void drive_ready();
    if (ready_hold_low)
      rsp_ready <= 1'b0;
    else
      rsp_ready <= rng.chance(ready_percent);
  endfunction

  function automatic bit next_header(output bit [255:0] bits);
    bits = 0;
    if (send_bits.size() > 0) begin
      if (send_gap[0] > 0) begin
        gap_left = send_gap[0] - 1;
        send_gap[0] = 0;
        return 0;
      end
      bits = send_bits.pop_front();
      void'(send_gap.pop_front());
      return 1;
    end
    if (gap_percent > 0 && rng.chance(gap_percent))
      return 0;
    case (generator)
      GEN_WORKLOAD: return next_workload(bits);
      GEN_PEAK: return next_peak(bits);
      GEN_STREAM: return next_stream(bits);
      GEN_COUNTERS: return next_counter_read(bits);
      GEN_REFUSED: return next_refused(bits);
      default: return 0;
    endcase
  endfunction

  // TIMESTAMP SOURCE
  always @(posedge ts_clk) begin
    ts_count = ts_count + 1;
    ts_value <= stamp_of(ts_count);
    stamps.note_value(ts_count, $realtime);
  end

  // GENERATOR HOOKS
  function automatic void generators_reset();
    active.delete();
    by_ids.delete();
    peak_holds.delete();
    stream_holds.delete();
    churn_installed.delete();
    send_bits.delete();
    send_gap.delete();
    gap_left = 0;
    presenting = 0;
  endfunction

  function automatic void on_take(request item);
    if (generator == GEN_PEAK || generator == GEN_STREAM)
      if (item.opcode == OP_ACQUIRE && item.outcome != null && item.kind == RSP_GRANT &&
          !item.outcome.queued && !item.outcome.ambiguous) begin
        if (generator == GEN_PEAK)
          peak_holds.push_back(item.key);
        else
          stream_holds.push_back(item.key);
      end
  endfunction

  function automatic void on_response(request item, bit [255:0] bits);
    transaction owner;
    bit [31:0] ids;
    ids = ids_of(bits);
    if (by_ids.exists(ids)) begin
      owner = by_ids[ids];
      by_ids.delete(ids);
      if (item.opcode == OP_ACQUIRE) begin
        owner.waiting = 0;
        if (bits[2:0] == RSP_GRANT || bits[2:0] == RSP_FORWARD) begin
          owner.listed.push_back(item.key);
          owner.next++;
        end
      end
    end
    if ((generator == GEN_PEAK || generator == GEN_STREAM) && item.opcode == OP_ACQUIRE &&
        item.outcome != null && (item.outcome.queued || item.outcome.ambiguous) && bits[2:0] == RSP_GRANT) begin
      if (generator == GEN_PEAK)
        peak_holds.push_back(item.key);
      else
        stream_holds.push_back(item.key);
    end
  endfunction

  // WORKLOAD TRAFFIC
  function automatic bit [23:0] pick_key();
    if (rng.chance(hot_percent))
      return hot_keys[rng.below(hot_keys.size())];
    if (rng.chance(installed_percent) || cold_keys.size() == 0)
      return pool_keys[rng.below(pool_keys.size())];
    return cold_keys[rng.below(cold_keys.size())];
  endfunction

  function automatic transaction new_transaction();
    transaction item;
    int count;
    bit [23:0] key;
    bit [23:0] chosen[$];
    bit seen;
    item = new();
    client_cursor = (client_cursor + 1) % 4096;
    item.client = 16'h1000 + 16'(client_cursor);
    item.txn = rng.next();
    count = rng.range(1, 8);
    for (int tries = 0; chosen.size() < count && tries < 64; tries++) begin
      key = pick_key();
      seen = 0;
      foreach (chosen[i])
        if (chosen[i] == key)
          seen = 1;
      if (!seen)
        chosen.push_back(key);
    end
    chosen.sort();
    foreach (chosen[i]) begin
      item.keys.push_back(chosen[i]);
      item.modes.push_back(!rng.chance(60));
    end
    return item;
  endfunction

  function automatic bit transaction_header(transaction item, output bit [255:0] bits);
    bits = 0;
    if (item.next < item.keys.size()) begin
      bits = acquire_header(item.keys[item.next], item.modes[item.next], item.client);
      bits[31:8] = item.txn;
      item.waiting = 1;
      by_ids[ids_of(bits)] = item;
      return 1;
    end
    bits = commit_header(item.listed, item.client);
    bits[31:8] = item.txn;
    transactions_done++;
    return 1;
  endfunction

  function automatic bit config_traffic(output bit [255:0] bits);
    int choice;
    int address;
    bits = 0;
    choice = rng.below(10);
    if (choice < 3) begin
      address = rng.below(7);
      bits = config_header(0, address, 0, 0, 16'h0200 + 16'(rng.below(16)));
    end else if (choice < 7) begin
      address = ADDR_STATS + 16 * rng.below(SLICES) + rng.below(10);
      bits = config_header(0, address, 0, 0, 16'h0200 + 16'(rng.below(16)));
    end else begin
      bits = config_header(0, ADDR_READ_ROW, pick_key(), 0, 16'h0200 + 16'(rng.below(16)));
    end
    return 1;
  endfunction

  // CONTEXT_RESERVE values other than the reset value, kept far below the free
  // count of this traffic so that no acquire meets the reserve
  function automatic bit [63:0] legal_reserve();
    int value;
    value = rng.range(1, 63);
    return 64'(value >= RESERVE ? value + 1 : value);
  endfunction

  // CONTEXT_RESERVE values outside 1 to 512
  function automatic bit [63:0] refused_reserve();
    case (rng.below(4))
      0: return 64'd0;
      1: return 64'(rng.range(513, 1023));
      2: return 64'(rng.range(1, 512)) | (64'd1 << rng.range(10, 63));
      default: return rng.next() | 64'h8000_0000_0000_0000;
    endcase
  endfunction

  // Rare headers of the random runs: registers, bad addresses, errors, installs and removes.
  function automatic bit extra_traffic(output bit [255:0] bits);
    int choice;
    bit [23:0] key;
    bit busy;
    bits = 0;
    choice = rng.below(10);
    if (choice < 1) begin
      bits = config_header(1, ADDR_SCRATCH, 0, rng.next(), 16'h0300 + 16'(rng.below(16)));
    end else if (choice < 2) begin
      bits = config_header(1, ADDR_RESERVE, 0, rng.chance(50) ? legal_reserve() : refused_reserve(),
                           16'h0300 + 16'(rng.below(16)));
    end else if (choice < 4) begin
      bits = config_header(rng.chance(50), rng.chance(50) ? rng.below(8) : rng.below(65536), rng.next(),
                           rng.next(), 16'h0300 + 16'(rng.below(16)));
    end else if (choice < 5) begin
      bits = error_header(16'h0300 + 16'(rng.below(16)));
    end else begin
      key = churn_keys[rng.below(churn_keys.size())];
      if (rng.chance(50)) begin
        // The host installs a key only when none of its transactions holds it or waits for it.
        busy = 0;
        foreach (active[i])
          foreach (active[i].keys[j])
            if (active[i].keys[j] == key)
              busy = 1;
        if (busy)
          return config_traffic(bits);
        bits = config_header(1, ADDR_INSTALL, key, 0, 16'h0300 + 16'(rng.below(16)));
      end else
        bits = config_header(1, ADDR_REMOVE, key, 0, 16'h0300 + 16'(rng.below(16)));
    end
    return 1;
  endfunction

  function automatic bit next_workload(output bit [255:0] bits);
    transaction item;
    int count;
    bits = 0;
    if (!draining && config_permille > 0 && rng.chance_permille(config_permille))
      return config_traffic(bits);
    if (!draining && extra_permille > 0 && rng.chance_permille(extra_permille))
      return extra_traffic(bits);
    count = active.size();
    for (int i = 0; i < count; i++) begin
      active_cursor = (active_cursor + 1) % count;
      item = active[active_cursor];
      if (!item.waiting) begin
        if (item.next >= item.keys.size())
          active.delete(active_cursor);
        return transaction_header(item, bits);
      end
    end
    if (!draining && active.size() < active_limit) begin
      item = new_transaction();
      active.push_back(item);
      return transaction_header(item, bits);
    end
    return 0;
  endfunction

  // PEAK TRAFFIC
  // Every acquire is chosen to be granted at once, so the response port never waits for the dequeue engine.
  function automatic bit next_peak(output bit [255:0] bits);
    int slice;
    bit [23:0] key;
    bit [23:0] one[$];
    row_state row;
    int index;
    bits = 0;
    slice = rng.chance(40) ? 0 : rng.range(1, 3);
    if (peak_holds.size() > 0 && (rng.chance(50) || peak_holds.size() > 24)) begin
      index = 0;
      for (int i = 0; i < peak_holds.size(); i++)
        if (key_slice(peak_holds[i]) == slice) begin
          index = i;
          break;
        end
      one.push_back(peak_holds[index]);
      peak_holds.delete(index);
      bits = commit_header(one, 16'h2000 + 16'(rng.below(256)));
      return 1;
    end
    if (rng.chance(10)) begin
      bits = acquire_header(cold_keys[rng.below(cold_keys.size())], rng.chance(50), 16'h2000 + 16'(rng.below(256)));
      return 1;
    end
    key = rng.chance(40) ? peak_keys[slice][0] : peak_keys[slice][rng.below(peak_keys[slice].size())];
    row = model.slices[slice].row_of(key);
    if (row.queue.size() > 0 || row.pending.size() > 0 || (row.count > 0 && row.exclusive) || row.count >= 500) begin
      for (int i = 0; i < peak_holds.size(); i++)
        if (peak_holds[i] == key) begin
          one.push_back(key);
          peak_holds.delete(i);
          bits = commit_header(one, 16'h2000 + 16'(rng.below(256)));
          return 1;
        end
      bits = acquire_header(cold_keys[rng.below(cold_keys.size())], rng.chance(50), 16'h2000 + 16'(rng.below(256)));
      return 1;
    end
    bits = acquire_header(key, row.count == 0 ? rng.chance(50) : 1'b0, 16'h2000 + 16'(rng.below(256)));
    return 1;
  endfunction

  // STEADY GRANTS FOR TIMESTAMP RUNS
  function automatic bit next_stream(output bit [255:0] bits);
    bit [23:0] one[$];
    bits = 0;
    if (stream_holds.size() > 4 || (stream_holds.size() > 0 && rng.chance(40))) begin
      one.push_back(stream_holds.pop_front());
      bits = commit_header(one, 16'h3000 + 16'(rng.below(256)));
      return 1;
    end
    bits = acquire_header(stream_keys[rng.below(stream_keys.size())], 1'b0, 16'h3000 + 16'(rng.below(256)));
    return 1;
  endfunction

  // COUNTER READS
  // HEADERS and RESPONSES in turn, each checked exactly, from 16 clients so that
  // no (client, seq) comes round again within the run.
  int counter_client;

  function automatic bit next_counter_read(output bit [255:0] bits);
    counter_client = (counter_client + 1) % 16;
    bits = config_header(0, counter_client % 2 == 0 ? ADDR_HEADERS : ADDR_RESPONSES, 0, 0,
                         16'h0700 + 16'(counter_client));
    return 1;
  endfunction

  // REFUSED ACQUIRES
  // Cold keys from 256 clients, offered in every cycle while the free count
  // stands at the reserve.
  function automatic bit next_refused(output bit [255:0] bits);
    bits = acquire_header(cold_keys[rng.below(cold_keys.size())], rng.chance(50), 16'h3800 + 16'(rng.below(256)));
    return 1;
  endfunction

  // KEY SETS
  function automatic bit [23:0] fresh_key(int slice, int row);
    return make_key(slice, row, 13'(rng.below(8192)));
  endfunction

  // Installed pool on distinct rows, the hot rows among them, and keys that no row holds.
  task automatic build_pool(int pool_size, int cold_size, int churn_size);
    bit used[SLICES * ROWS];
    int slot;
    bit [23:0] key;
    hot_keys.delete();
    pool_keys.delete();
    cold_keys.delete();
    churn_keys.delete();
    foreach (used[i])
      used[i] = 0;
    for (int i = 0; i < 16; i++) begin
      slot = (i % SLICES) * ROWS + 17 * i + 3;
      used[slot] = 1;
      hot_keys.push_back(fresh_key(slot / ROWS, slot % ROWS));
    end
    while (pool_keys.size() < pool_size) begin
      slot = rng.below(SLICES * ROWS);
      if (used[slot])
        continue;
      used[slot] = 1;
      pool_keys.push_back(fresh_key(slot / ROWS, slot % ROWS));
    end
    while (churn_keys.size() < churn_size) begin
      slot = rng.below(SLICES * ROWS);
      if (used[slot])
        continue;
      used[slot] = 1;
      churn_keys.push_back(fresh_key(slot / ROWS, slot % ROWS));
    end
    // Half of the cold keys share a row with an installed key, the rest land on empty rows.
    while (cold_keys.size() < cold_size) begin
      if (rng.chance(50) && pool_keys.size() > 0) begin
        key = pool_keys[rng.below(pool_keys.size())];
        key = make_key(key_slice(key), key_row(key), 13'(rng.below(8192)));
        if (model.slices[key_slice(key)].row_of(key).tag == key)
          continue;
      end else begin
        slot = rng.below(SLICES * ROWS);
        if (used[slot])
          continue;
        key = fresh_key(slot / ROWS, slot % ROWS);
      end
      cold_keys.push_back(key);
    end
  endtask

  task automatic install_keys(bit [23:0] keys[$]);
    foreach (keys[i])
      void'(send_config(1, ADDR_INSTALL, keys[i]));
  endtask

  task automatic install_pool();
    install_keys(hot_keys);
    install_keys(pool_keys);
    wait_idle();
  endtask

  // IDLE CHECKS
  // Statistics are exact once the block is idle.
  task automatic read_all_statistics();
    for (int slice = 0; slice < SLICES; slice++)
      for (int index = 0; index < STATS; index++)
        void'(send_config(0, ADDR_STATS + 16 * slice + index));
    wait_idle();
  endtask

  task automatic read_registers();
    for (int address = 0; address <= ADDR_RESERVE; address++)
      void'(send_config(0, address));
    wait_idle();
  endtask

  // MEASUREMENT
  task automatic measure(int length);
    window_takes = 0;
    window_cycles = 0;
    window_offered = 0;
    tick();
    measuring = 1;
    tick(length);
    measuring = 0;
  endtask

  // RESETS
  task automatic core_reset(realtime length, realtime offset);
    tick();
    #(offset);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
    stamps.note_core_reset($realtime);
  endtask

  task automatic ts_reset(realtime length, realtime offset);
    @(posedge ts_clk);
    #(offset);
    ts_rst_n = 1'b0;
    stamps.note_ts_reset(1, $realtime);
    #(length);
    ts_rst_n = 1'b1;
    stamps.note_ts_reset(0, $realtime);
  endtask

  task automatic wait_ready(int limit = 400);
    int waited;
    waited = 0;
    while (hdr_ready !== 1'b1 || rst_n !== 1'b1) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail("hdr_ready did not rise after the reset");
        return;
      end
    end
  endtask

  // FINISH
  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("run %s seed %0d: %0d headers, %0d responses, %0d grant timestamps checked, %0d uncontended acquire latencies (%0d of 10)",
             test, seed, takes, responses_seen, stamps.checked, model.latency_checked, model.latency_exact);
    if (clear_cycles_max > 0)
      $display("longest wait for hdr_ready after rst_n rose: %0d cycles, %0d headers taken at its first edge",
               clear_cycles_max, first_cycle_accesses);
    if ((test == "reset" || test == "reset_both") && first_cycle_accesses < 4)
      fail($sformatf("only %0d headers were offered at the first edge with hdr_ready after a reset", first_cycle_accesses));
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d failures in test %s", errors, test);
      $error("lock_coordinator_tb: %0d failures", errors);
    end
    $finish;
  endfunction

  task automatic end_test();
    int waited;
    generator = active.size() > 0 ? GEN_WORKLOAD : GEN_NONE;
    draining = 1;
    gap_percent = 0;
    ready_hold_low = 0;
    waited = 0;
    while (active.size() > 0 && waited < 20000) begin
      tick();
      waited++;
    end
    if (active.size() > 0)
      fail($sformatf("%0d transactions did not finish", active.size()));
    generator = GEN_NONE;
    wait_idle();
    ready_percent = 100;
    garbage = 0;
    read_registers();
    read_all_statistics();
    finish_run();
  endtask

  // TESTS
  task automatic initial_reset();
    realtime core_length;
    realtime ts_length;
    if (test == "reset_both") begin
      core_length = 8 * period_ns + period_ns * rng.below(1000) / 1000.0;
      ts_length = 4 * ts_period_ns + ts_period_ns * rng.below(1000) / 1000.0;
    end else begin
      core_length = 16 * period_ns + 0.3;
      ts_length = 8 * ts_period_ns + 0.7;
    end
    fork
      begin
        #(core_length);
        rst_n = 1'b1;
        stamps.note_core_reset($realtime);
      end
      begin
        #(ts_length);
        ts_rst_n = 1'b1;
        stamps.note_ts_reset(0, $realtime);
      end
    join_none
    while (!outputs_judged)
      tick();
    // Key 0 lands on row 0 of slice 0, which reads as tag 0 after clearing but holds no key.
    void'(send_acquire(24'h000000, 1'b1));
    wait_ready();
    wait_idle();
  endtask

  task automatic test_workload();
    cycle_limit = 60000;
    build_pool(1024, 384, 0);
    install_pool();
    generator = GEN_WORKLOAD;
    active_limit = 64;
    tick(2000);
    window_from = $realtime;
    measure(20000);
    window_to = $realtime;
    $display("FIGURE ops_per_kcycle %0d", window_takes * 1000 / window_cycles);
    $display("FIGURE workload_from_ns %0d", longint'(window_from));
    $display("FIGURE workload_to_ns %0d", longint'(window_to));
    $display("workload: %0d headers taken and %0d offered in %0d cycles, %0d transactions committed",
             window_takes, window_offered, window_cycles, transactions_done);
    if (window_offered * 100 < window_cycles * 99)
      fail($sformatf("the workload offered a header in only %0d of %0d cycles", window_offered, window_cycles));
    end_test();
  endtask

  task automatic test_peak();
    bit used[SLICES * ROWS];
    int slot;
    cycle_limit = 12000;
    foreach (used[i])
      used[i] = 0;
    for (int slice = 0; slice < SLICES; slice++)
      while (peak_keys[slice].size() < 6) begin
        slot = rng.below(ROWS);
        if (used[slice * ROWS + slot])
          continue;
        used[slice * ROWS + slot] = 1;
        peak_keys[slice].push_back(fresh_key(slice, slot));
      end
    cold_keys.delete();
    while (cold_keys.size() < 64) begin
      slot = rng.below(SLICES * ROWS);
      if (!used[slot])
        cold_keys.push_back(fresh_key(slot / ROWS, slot % ROWS));
    end
    for (int slice = 0; slice < SLICES; slice++)
      install_keys(peak_keys[slice]);
    wait_idle();
    generator = GEN_PEAK;
    tick(300);
    measure(2000);
    $display("FIGURE peak_ops_per_kcycle %0d", window_takes * 1000 / window_cycles);
    $display("peak: %0d headers taken and %0d offered in %0d cycles", window_takes, window_offered, window_cycles);
    generator = GEN_NONE;
    end_test();
  endtask

  function automatic bit [23:0] pool_key_on(int slice);
    bit [23:0] key;
    for (int tries = 0; tries < 1000; tries++) begin
      key = pool_keys[rng.below(pool_keys.size())];
      if (slice < 0 || key_slice(key) == slice)
        return key;
    end
    return pool_keys[0];
  endfunction

  function automatic bit [23:0] cold_key_on(int slice);
    bit [23:0] key;
    for (int tries = 0; tries < 1000; tries++) begin
      key = cold_keys[rng.below(cold_keys.size())];
      if (slice < 0 || key_slice(key) == slice)
        return key;
    end
    return cold_keys[0];
  endfunction

  function automatic bit listed_in(bit [23:0] keys[$], bit [23:0] key);
    foreach (keys[i])
      if (keys[i] == key)
        return 1;
    return 0;
  endfunction

  task automatic test_commits();
    bit [23:0] keys[$];
    bit [23:0] key;
    bit [23:0] other;
    bit [31:0] ids;
    bit [31:0] waiter;
    int slice;
    cycle_limit = 40000;
    garbage = 1;
    build_pool(96, 96, 0);
    install_pool();

    // every mix of hit and miss keys, spread over the slices or on one
    for (int count = 1; count <= 8; count++)
      for (int mask = 0; mask < (1 << count); mask++) begin
        slice = mask % 3 == 0 ? mask % SLICES : -1;
        keys.delete();
        for (int i = 0; i < count; i++) begin
          do
            key = mask[i] ? pool_key_on(slice) : cold_key_on(slice);
          while (listed_in(keys, key));
          keys.push_back(key);
          if (mask[i])
            void'(send_acquire(key, 1'b0));
        end
        void'(send_commit(keys));
        if (mask % 32 == 31)
          wait_idle();
      end
    wait_idle();

    // a release that finds no holder is dropped and flagged
    key = pool_key_on(-1);
    keys = '{key};
    void'(send_commit(keys));
    keys = '{cold_key_on(-1), key, cold_key_on(-1)};
    void'(send_commit(keys));
    wait_idle();
    void'(send_acquire(key, 1'b1));
    void'(send_config(0, ADDR_READ_ROW, key));
    keys = '{key};
    void'(send_commit(keys));
    wait_idle();

    // a key listed once for each of two shared grants: both releases are applied
    for (int round = 0; round < 4; round++) begin
      key = pool_key_on(round);
      other = pool_key_on(-1);
      void'(send_acquire(key, 1'b0));
      void'(send_acquire(key, 1'b0));
      void'(send_acquire(other, 1'b0));
      wait_idle();
      waiter = send_acquire(key, 1'b1);
      tick(40);
      if (answers.exists(waiter))
        fail("the exclusive acquire was answered while two shared holders remained");
      keys = round % 2 == 0 ? '{key, key, other} : '{key, other, key};
      void'(send_commit(keys));
      wait_answer(waiter);
      if (answer_kind(waiter) != RSP_GRANT)
        fail("the exclusive waiter was not granted after a commit listing its key twice");
      keys = '{key};
      void'(send_commit(keys));
      wait_idle();
    end

    // a key listed twice after one grant: the second release finds no holder
    key = pool_key_on(-1);
    void'(send_acquire(key, 1'b0));
    keys = '{key, key};
    void'(send_commit(keys));
    wait_idle();

    // a release by a non-holder timed into a dequeue run, after the first grant of a row that waited
    // behind another row's run: the row is freed twice and its second turn must be dropped
    for (int slice = 0; slice < SLICES; slice++)
      for (int fillers = 0; fillers <= 4; fillers++) begin
        bit [23:0] busy;
        bit [23:0] blind_key;
        busy = pool_key_on(slice);
        do
          blind_key = pool_key_on(slice);
        while (blind_key == busy);
        void'(send_acquire(busy, 1'b1));
        void'(send_acquire(blind_key, 1'b1));
        wait_idle();
        for (int i = 0; i < 12; i++)
          void'(send_acquire(busy, 1'b0));
        for (int i = 0; i < 3; i++)
          void'(send_acquire(blind_key, 1'b0));
        wait_quiet();
        void'(send_commit('{busy}));
        void'(send_commit('{blind_key}));
        for (int i = 0; i < fillers; i++)
          void'(send_config(0, ADDR_READ_ROW, cold_key_on(slice)));
        ids = send_blind_commit(blind_key);
        wait_idle();
        if (trace)
          $display("trace %0d blind commit on slice %0d after %0d fillers: flag %0d", cycle, slice, fillers,
                   answer_bits[ids][7]);
        release_all('{busy, busy, busy, busy, busy, busy, busy, busy, busy, busy, busy, busy});
        release_all('{blind_key, blind_key, blind_key});
        void'(send_config(0, ADDR_READ_ROW, blind_key));
        wait_idle();
      end

    // two such releases around another row's run: the row's second turn finds it free with no waiter
    for (int slice = 0; slice < SLICES; slice++)
      for (int fillers = 2; fillers <= 5; fillers++) begin
        bit [23:0] busy;
        bit [23:0] second;
        bit [23:0] blind_key;
        busy = pool_key_on(slice);
        do
          second = pool_key_on(slice);
        while (second == busy);
        do
          blind_key = pool_key_on(slice);
        while (blind_key == busy || blind_key == second);
        void'(send_acquire(busy, 1'b1));
        void'(send_acquire(second, 1'b1));
        void'(send_acquire(blind_key, 1'b1));
        wait_idle();
        for (int i = 0; i < 12; i++) begin
          void'(send_acquire(busy, 1'b0));
          void'(send_acquire(second, 1'b0));
        end
        void'(send_acquire(blind_key, 1'b0));
        void'(send_acquire(blind_key, 1'b0));
        wait_quiet();
        void'(send_commit('{busy}));
        void'(send_commit('{blind_key}));
        void'(send_commit('{second}));
        for (int i = 0; i < fillers; i++)
          void'(send_config(0, ADDR_READ_ROW, cold_key_on(slice)));
        void'(send_blind_commit(blind_key));
        for (int i = 0; i < fillers - 2; i++)
          void'(send_config(0, ADDR_READ_ROW, cold_key_on(slice)));
        void'(send_blind_commit(blind_key));
        wait_idle();
        release_all('{busy, busy, busy, busy, busy, busy, busy, busy, busy, busy, busy, busy});
        release_all('{second, second, second, second, second, second, second, second, second, second, second, second});
        release_all('{blind_key, blind_key});
        void'(send_config(0, ADDR_READ_ROW, blind_key));
        wait_idle();
      end

    // commits answered ERROR
    for (int count = 9; count <= 15; count++) begin
      ids = send_commit('{});
      send_bits[$][6:3] = count;
    end
    void'(send_commit('{}));
    wait_idle();

    // lane queues and the commit table under pressure
    for (int round = 0; round < 24; round++) begin
      keys.delete();
      for (int i = 0; i < 8; i++)
        keys.push_back(i % 2 == 0 ? cold_key_on(0) : pool_key_on(0));
      void'(send_commit(keys));
    end
    for (int round = 0; round < 40; round++) begin
      keys = '{cold_key_on(-1)};
      void'(send_commit(keys));
    end
    wait_idle();
    end_test();
  endtask

  task automatic race(bit [255:0] first, bit [255:0] second, int gap);
    wait_quiet();
    send(first);
    send(second, gap);
    wait_quiet();
  endtask

  task automatic test_config();
    bit [23:0] key;
    bit [23:0] other;
    bit [23:0] keys[$];
    bit [31:0] ids;
    int addresses[$];
    bit [63:0] values[$];
    cycle_limit = 20000;
    garbage = 1;
    strict_top();
    build_pool(32, 32, 8);
    install_pool();
    read_registers();

    // ID and CONTEXT_RESERVE after reset
    ids = send_config(0, ADDR_ID);
    check_config("identity", ids, ST_OK, ID_VALUE, "a read of the ID");
    ids = send_config(0, ADDR_RESERVE);
    check_config("reserve_reset", ids, ST_OK, RESERVE, "a read of CONTEXT_RESERVE after reset");

    // both ends of the range, each read back
    values = '{1, RESERVE_MAX, 300};
    foreach (values[i]) begin
      ids = send_config(1, ADDR_RESERVE, 0, values[i]);
      check_config("reserve_write", ids, ST_OK, 0, $sformatf("a write of %0d to CONTEXT_RESERVE", values[i]));
      ids = send_config(0, ADDR_RESERVE);
      check_config("reserve_write", ids, ST_OK, values[i], $sformatf("a read of CONTEXT_RESERVE after a write of %0d",
                                                                    values[i]));
    end

    // values outside the range, neither clamped nor cut to 10 bits
    values = '{0, RESERVE_MAX + 1, 64'h3FF, 64'h400, 64'h405, 64'h1_0000_0010, 64'h8000_0000_0000_0001, '1};
    foreach (values[i]) begin
      ids = send_config(1, ADDR_RESERVE, 0, values[i]);
      check_config("reserve_refused", ids, ST_BAD_VALUE, 0, $sformatf("a write of 0x%0h to CONTEXT_RESERVE", values[i]));
      ids = send_config(0, ADDR_RESERVE);
      check_config("reserve_kept", ids, ST_OK, 300, $sformatf("a read of CONTEXT_RESERVE after a write of 0x%0h",
                                                              values[i]));
    end
    ids = send_config(1, ADDR_RESERVE, 0, RESERVE);
    check_config("reserve_write", ids, ST_OK, 0, $sformatf("a write of %0d to CONTEXT_RESERVE", RESERVE));

    // scratch, seen by every later read
    for (int i = 0; i < 6; i++) begin
      void'(send_config(1, ADDR_SCRATCH, 0, rng.next()));
      void'(send_config(0, ADDR_SCRATCH));
    end
    void'(send_config(1, ADDR_SCRATCH, 0, 64'hFFFF_FFFF_FFFF_FFFF));
    void'(send_config(1, ADDR_SCRATCH, 0, 64'h0));
    void'(send_config(0, ADDR_SCRATCH));
    wait_idle();

    // bad addresses and writes to read-only registers
    addresses = '{16'h0008, 16'h0010, 16'h00FF, 16'h0103, 16'h01FF, 16'h020A, 16'h020F, 16'h023F, 16'h0240, 16'h0300,
                  16'h8000, 16'hFFFF};
    foreach (addresses[i]) begin
      void'(send_config(0, addresses[i], pool_key_on(-1)));
      void'(send_config(1, addresses[i], pool_key_on(-1), rng.next()));
    end
    for (int address = 0; address < 7; address++)
      if (address != ADDR_SCRATCH)
        void'(send_config(1, address, 0, rng.next()));
    void'(send_config(0, ADDR_INSTALL, pool_key_on(-1)));
    void'(send_config(0, ADDR_REMOVE, pool_key_on(-1)));
    void'(send_config(1, ADDR_READ_ROW, pool_key_on(-1), rng.next()));
    for (int slice = 0; slice < SLICES; slice++)
      void'(send_config(1, ADDR_STATS + 16 * slice + rng.below(10), 0, rng.next()));
    wait_idle();

    // install, remove and read of one row
    key = churn_keys[0];
    other = make_key(key_slice(key), key_row(key), 13'(rng.below(8192)));
    if (other == key)
      other = key ^ 24'h800800;
    void'(send_config(0, ADDR_READ_ROW, key));
    void'(send_config(1, ADDR_REMOVE, key));
    void'(send_config(1, ADDR_INSTALL, key));
    void'(send_config(1, ADDR_INSTALL, key));
    void'(send_config(1, ADDR_INSTALL, other));
    void'(send_config(0, ADDR_READ_ROW, other));
    void'(send_config(1, ADDR_REMOVE, other));
    void'(send_acquire(key, 1'b1));
    void'(send_config(1, ADDR_REMOVE, key));
    void'(send_acquire(key, 1'b0));
    void'(send_config(0, ADDR_READ_ROW, key));
    wait_quiet();
    keys = '{key};
    void'(send_commit(keys));
    wait_idle();
    void'(send_config(1, ADDR_REMOVE, key));
    void'(send_config(0, ADDR_READ_ROW, key));
    void'(send_commit(keys));
    void'(send_config(1, ADDR_REMOVE, key));
    void'(send_config(0, ADDR_READ_ROW, key));
    void'(send_acquire(key, 1'b0));
    void'(send_acquire(other, 1'b0));
    void'(send_config(1, ADDR_INSTALL, other));
    void'(send_acquire(other, 1'b1));
    void'(send_config(0, ADDR_READ_ROW, key));
    wait_idle();
    keys = '{other};
    void'(send_commit(keys));
    void'(send_config(1, ADDR_REMOVE, other));
    wait_idle();

    // remove and install racing an acquire of the same key, 0 to 3 cycles apart
    key = churn_keys[1];
    other = churn_keys[2];
    void'(send_config(1, ADDR_INSTALL, key));
    for (int gap = 0; gap <= 3; gap++) begin
      race(acquire_header(key, 1'b1, 16'h0400), config_header(1, ADDR_REMOVE, key, 0, 16'h0401), gap);
      keys = '{key};
      void'(send_commit(keys));
      race(config_header(1, ADDR_REMOVE, key, 0, 16'h0401), acquire_header(key, 1'b1, 16'h0400), gap);
      race(config_header(1, ADDR_INSTALL, key, 0, 16'h0401), acquire_header(key, 1'b0, 16'h0400), gap);
      void'(send_commit(keys));
      race(config_header(1, ADDR_REMOVE, key, 0, 16'h0401), config_header(1, ADDR_INSTALL, key, 0, 16'h0402), gap);
      // a waiter keeps the row busy
      void'(send_acquire(key, 1'b1));
      race(acquire_header(key, 1'b0, 16'h0400), config_header(1, ADDR_REMOVE, key, 0, 16'h0401), gap);
      void'(send_commit(keys));
      wait_idle();
      void'(send_commit(keys));
      // an install racing an acquire of a key that no row holds yet
      race(acquire_header(other, 1'b0, 16'h0400), config_header(1, ADDR_INSTALL, other, 0, 16'h0401), gap);
      race(config_header(0, ADDR_READ_ROW, other, 0, 16'h0401), config_header(1, ADDR_REMOVE, other, 0, 16'h0402), gap);
    end
    wait_idle();

    // the host rule: a forward, the install, and the forward sent back as a new acquire
    key = churn_keys[3];
    ids = send_acquire(key, 1'b1);
    wait_answer(ids);
    if (answer_kind(ids) != RSP_FORWARD)
      fail("an acquire of a key that no row holds was not forwarded");
    ids = send_config(1, ADDR_INSTALL, key);
    wait_answer(ids);
    ids = send_acquire(key, 1'b1);
    wait_answer(ids);
    if (answer_kind(ids) != RSP_GRANT)
      fail("the acquire sent back after the install was not granted");
    keys = '{key};
    void'(send_commit(keys));
    void'(send_config(1, ADDR_REMOVE, key));
    wait_idle();

    // reserved opcodes and the error counter
    for (int i = 0; i < 12; i++)
      send(error_header(16'h0500));
    void'(send_config(0, ADDR_ERRORS));
    wait_idle();
    end_test();
  endtask

  function automatic void strict_top();
    model.strict_latency = 1;
  endfunction

  // CONTEXT RESERVE
  bit [31:0] waiter_ids[$];

  function automatic bit [23:0] free_pool_key(bit [23:0] holders[SLICES]);
    bit held;
    foreach (pool_keys[i]) begin
      held = 0;
      foreach (holders[slice])
        if (holders[slice] == pool_keys[i])
          held = 1;
      if (!held)
        return pool_keys[i];
    end
    return pool_keys[0];
  endfunction

  task automatic hold_rows(bit [23:0] holders[SLICES]);
    foreach (holders[slice])
      void'(send_acquire(holders[slice], 1'b1));
    wait_idle();
  endtask

  // Shared acquires queued behind the exclusive holders.
  task automatic add_waiters(bit [23:0] holders[SLICES], int counts[SLICES]);
    for (int slice = 0; slice < SLICES; slice++)
      for (int i = 0; i < counts[slice]; i++)
        waiter_ids.push_back(send_acquire(holders[slice], 1'b0));
    wait_quiet();
  endtask

  task automatic release_rows(bit [23:0] holders[SLICES]);
    bit [23:0] keys[$];
    wait_quiet(5000);
    foreach (holders[slice])
      repeat (model.slices[slice].row_of(holders[slice]).count)
        keys.push_back(holders[slice]);
    release_all(keys);
    wait_idle(5000);
  endtask

  // With one context more than the reserve free, an acquire is granted. One
  // waiter more, and the next acquire is answered BUSY.
  task automatic reserve_edge(bit [23:0] holder, bit [23:0] probe);
    bit [31:0] ids;
    int reserve;
    wait_quiet();
    reserve = model.reserve;
    if (CONTEXTS - model.contexts_low != reserve + 1)
      fail($sformatf("bench error: %0d contexts free before the grant at a reserve of %0d",
                     CONTEXTS - model.contexts_low, reserve));
    ids = send_acquire(probe, 1'b1);
    check_acquire("reserve_edge", ids, RSP_GRANT, $sformatf("with a reserve of %0d and %0d contexts free, an acquire",
                                                            reserve, reserve + 1));
    if (answer_kind(ids) == RSP_GRANT)
      void'(send_commit('{probe}));
    wait_quiet();
    waiter_ids.push_back(send_acquire(holder, 1'b0));
    wait_quiet();
    ids = send_acquire(cold_key_on(-1), 1'b0);
    check_acquire("reserve_edge", ids, RSP_BUSY, $sformatf("with a reserve of %0d and %0d contexts free, an acquire",
                                                           reserve, reserve));
    wait_quiet();
  endtask

  // Headers per 1000 cycles while refused acquires keep the free count at the
  // reserve. The header port keeps hdr_ready only while the free count exceeds
  // the headers it holds, counting one taken in that cycle, so it takes one
  // header in three cycles at a reserve of 1, two at 2, and every cycle above.
  task automatic reserve_rate();
    int rate;
    int expected;
    wait_quiet();
    if (CONTEXTS - model.contexts_low != model.reserve)
      fail($sformatf("bench error: %0d contexts free for the rate at a reserve of %0d", CONTEXTS - model.contexts_low,
                     model.reserve));
    generator = GEN_REFUSED;
    tick(60);
    measure(1500);
    generator = GEN_NONE;
    rate = int'(window_takes * 1000 / window_cycles);
    expected = model.reserve < 3 ? model.reserve * 1000 / 3 : 1000;
    $display("FIGURE reserve_rate_%0d %0d", model.reserve, rate);
    if (rate != expected)
      fail_check("reserve_rate", $sformatf({"with a reserve of %0d and as many contexts free, %0d headers were taken",
                                            " per 1000 cycles, expected %0d"}, model.reserve, rate, expected));
    wait_quiet();
  endtask

  task automatic test_contexts();
    bit [23:0] holders[SLICES];
    bit [23:0] keys[$];
    int shares[SLICES];
    bit [31:0] ids;
    bit [31:0] first;
    bit [23:0] probe;
    int count;
    longint taken_before;
    cycle_limit = 60000;
    strict_top();
    build_pool(16, 32, 0);
    install_pool();
    for (int slice = 0; slice < SLICES; slice++)
      holders[slice] = pool_key_on(slice);
    hold_rows(holders);
    probe = free_pool_key(holders);

    // 496 waiters, 200 of them on one row of slice 0, the last between a grant and BUSY at the reserve
    shares = '{200, 150, 100, 46};
    for (int slice = 0; slice < SLICES; slice++)
      for (int i = 0; i < shares[slice] - (slice == SLICES - 1 ? 1 : 0); i++)
        void'(send_acquire(holders[slice], 1'b0));
    wait_sent();
    tick(30);
    reserve_edge(holders[SLICES - 1], probe);
    if (model.contexts_low != CONTEXTS - model.reserve)
      fail($sformatf("%0d waiting acquires hold contexts, expected %0d", model.contexts_low, CONTEXTS - model.reserve));
    void'(send_config(0, ADDR_CONTEXTS_FREE));
    wait_sent();
    tick(20);

    // acquires now find only the reserve and are answered BUSY at once
    for (int i = 0; i < 6; i++) begin
      void'(send_acquire(i % 2 == 0 ? holders[i % SLICES] : cold_key_on(-1), i % 3 == 0, 14));
      wait_sent();
      tick(14);
    end
    void'(send_config(0, ADDR_BUSY_CONTEXT));
    wait_sent();
    tick(20);

    // commits and slice operations use the reserve; with no response leaving, the block stops taking them
    ready_hold_low = 1;
    tick(4);
    taken_before = takes;
    for (int i = 0; i < 10; i++) begin
      void'(send_config(0, ADDR_STATS + 16 * (i % SLICES) + i % 10));
      keys = '{cold_key_on(-1)};
      void'(send_commit(keys));
    end
    tick(80);
    if (takes - taken_before != model.reserve)
      fail($sformatf("%0d commits and slice operations taken with only the reserve free, expected %0d",
                     takes - taken_before, model.reserve));
    if (hdr_ready !== 1'b0)
      fail("hdr_ready is 1 with every context in use");
    ready_hold_low = 0;
    wait_sent();
    tick(60);

    // the holders' commit gets its reserved context and wakes every waiter
    keys.delete();
    foreach (holders[i])
      keys.push_back(holders[i]);
    void'(send_commit(keys));
    wait_idle(5000);

    // release the shared holders, eight listings of a key per commit
    for (int slice = 0; slice < SLICES; slice++)
      for (int i = 0; i < shares[slice]; i += 8) begin
        keys.delete();
        for (int j = i; j < i + 8 && j < shares[slice]; j++)
          keys.push_back(holders[slice]);
        void'(send_commit(keys));
      end
    wait_idle(5000);
    for (int slice = 0; slice < SLICES; slice++)
      void'(send_config(0, ADDR_READ_ROW, holders[slice]));
    void'(send_config(0, ADDR_CONTEXTS_FREE));
    wait_idle();

    // a reserve of 37, and an acquire in the cycle after a write that raises it
    hold_rows(holders);
    waiter_ids.delete();
    ids = send_config(1, ADDR_RESERVE, 0, 37);
    check_config("reserve_write", ids, ST_OK, 0, "a write of 37 to CONTEXT_RESERVE");
    shares = '{200, 150, 100, 24};
    add_waiters(holders, shares);
    reserve_edge(holders[SLICES - 1], probe);
    void'(send_config(1, ADDR_RESERVE, 0, 36));
    wait_quiet();
    first = send_config(1, ADDR_RESERVE, 0, 37);
    ids = send_acquire(cold_key_on(-1), 1'b0);
    wait_quiet();
    check_adjacent(first, ids);
    check_acquire("reserve_next_cycle", ids, RSP_BUSY,
                  "with 37 contexts free, an acquire in the cycle after a write of 37 over 36");

    // the lower end: reserves of 4 to 2, one waiter more each time, with the header rate at each
    void'(send_config(1, ADDR_RESERVE, 0, 4));
    shares = '{0, 0, 0, 33};
    add_waiters(holders, shares);
    reserve_rate();
    shares = '{0, 0, 0, 1};
    for (int reserve = 3; reserve >= 2; reserve--) begin
      void'(send_config(1, ADDR_RESERVE, 0, reserve));
      add_waiters(holders, shares);
      reserve_rate();
    end

    // with 2 contexts free, a write of 1 and a grant in the next cycle
    first = send_config(1, ADDR_RESERVE, 0, 1);
    ids = send_acquire(probe, 1'b1);
    wait_quiet();
    check_adjacent(first, ids);
    check_acquire("reserve_next_cycle", ids, RSP_GRANT,
                  "with 2 contexts free, an acquire in the cycle after a write of 1 over 2");
    if (answer_kind(ids) == RSP_GRANT)
      void'(send_commit('{probe}));
    wait_quiet();

    // an acquire taken in the cycle before a write keeps the old value
    ids = send_acquire(cold_key_on(-1), 1'b0);
    first = send_config(1, ADDR_RESERVE, 0, 2);
    wait_quiet();
    check_adjacent(ids, first);
    check_acquire("reserve_before", ids, RSP_FORWARD,
                  "with a reserve of 1 and 2 contexts free, an acquire in the cycle before a write of 2");

    // a reserve of 1: acquires take every other context while the holders keep their rows
    void'(send_config(1, ADDR_RESERVE, 0, 1));
    reserve_edge(holders[SLICES - 1], probe);
    void'(send_config(0, ADDR_CONTEXTS_FREE));
    wait_quiet();
    count = 0;
    foreach (waiter_ids[i])
      if (answers.exists(waiter_ids[i]))
        count++;
    if (waiter_ids.size() != CONTEXTS - 1 || count > 0)
      fail_check("lower_end_fill", $sformatf("with a reserve of 1, %0d of %0d acquires sent to wait were answered at once, %s",
                                             count, waiter_ids.size(), "expected 0 of 511"));
    reserve_rate();

    // the holders' commit takes the last context and wakes every waiter
    keys.delete();
    foreach (holders[i])
      keys.push_back(holders[i]);
    ids = send_commit(keys);
    wait_answer(ids, 4000);
    if (answer_kind(ids) != RSP_COMMIT_ACK)
      fail_check("lower_end_commit", $sformatf("the holders' commit with one context free was answered %s, expected COMMIT_ACK",
                                               answer_text(ids)));
    wait_quiet(5000);
    count = 0;
    foreach (waiter_ids[i])
      if (answer_kind(waiter_ids[i]) == RSP_GRANT)
        count++;
    if (count != CONTEXTS - 1)
      fail_check("lower_end_commit", $sformatf("%0d acquires were granted after the holders' commit at a reserve of 1, expected %0d",
                                               count, CONTEXTS - 1));
    release_rows(holders);

    // a reserve of 512 refuses every acquire, while commits and slice operations go on
    ids = send_config(1, ADDR_RESERVE, 0, RESERVE_MAX);
    wait_idle();
    ids = send_acquire(cold_key_on(-1), 1'b1);
    check_acquire("reserve_512", ids, RSP_BUSY, "with a reserve of 512 and every context free, an acquire");
    void'(send_config(0, ADDR_STATS + STAT_GRANTED));
    void'(send_commit('{cold_key_on(-1)}));
    void'(send_config(1, ADDR_RESERVE, 0, RESERVE));
    wait_idle();

    // every waiter entry of each slice in turn on one row, then BUSY with status 2
    for (int slice = 0; slice < SLICES; slice++) begin
      void'(send_acquire(holders[slice], 1'b1));
      wait_idle();
      for (int i = 0; i < 2 * BANK_SIZE + 2; i++)
        void'(send_acquire(holders[slice], i % 5 == 4));
      wait_quiet();
      void'(send_config(0, ADDR_READ_ROW, holders[slice]));
      wait_quiet();
      // each release wakes the next exclusive waiter or run of shared ones
      while (model.slices[slice].row_of(holders[slice]).count > 0) begin
        keys.delete();
        repeat (model.slices[slice].row_of(holders[slice]).count)
          keys.push_back(holders[slice]);
        release_all(keys);
        wait_quiet();
      end
    end
    end_test();
  endtask

  // The merge under load: deep queues behind a stopped response side, and the round-robin order.
  task automatic test_arbiter();
    bit [23:0] keys[$];
    int window[$];
    bit seen[6];
    int checked;
    cycle_limit = 20000;
    build_pool(64, 128, 0);
    install_pool();

    // every grant queue and lane filled while nothing leaves
    for (int round = 0; round < 2; round++) begin
      ready_hold_low = 1;
      keys.delete();
      for (int slice = 0; slice < SLICES; slice++)
        for (int i = 0; i < 32; i++) begin
          if (round == 0)
            void'(send_acquire(cold_key_on(slice), i % 2));
          else begin
            keys.push_back(pool_key_on(slice));
            void'(send_acquire(keys[$], 1'b0));
          end
        end
      tick(300);
      ready_hold_low = 0;
      wait_idle();
      if (keys.size() > 0)
        release_all(keys);
    end

    // six sources with work queued: the port serves them in turn
    for (int round = 0; round < 3; round++) begin
      ready_hold_low = 1;
      for (int i = 0; i < 8; i++)
        void'(send_commit('{cold_key_on(i % SLICES)}));
      for (int slice = 0; slice < SLICES; slice++)
        for (int i = 0; i < 10; i++)
          void'(send_acquire(cold_key_on(slice), 1'b0));
      for (int i = 0; i < 8; i++)
        void'(send_config(0, ADDR_ID));
      tick(200);
      source_log.delete();
      logging_sources = 1;
      ready_hold_low = 0;
      wait_idle();
      logging_sources = 0;
      // skip the two answers that waited in the response register and its skid entry
      checked = 0;
      for (int start = 2; start + 6 <= 2 + 24 && start + 6 <= source_log.size(); start++) begin
        foreach (seen[i])
          seen[i] = 0;
        for (int i = start; i < start + 6; i++)
          if (source_log[i] >= 0)
            seen[source_log[i]] = 1;
        foreach (seen[i])
          if (!seen[i])
            fail($sformatf("round-robin: transfers %0d to %0d after the stall carried no answer from source %0d (order %p)",
                           start, start + 5, i, source_log[0:25]));
        checked++;
      end
      if (checked == 0)
        fail("round-robin: too few answers to judge the order");
    end
    end_test();
  endtask

  // Commits of up to eight keys each, in the order given.
  task automatic release_all(bit [23:0] keys[$]);
    bit [23:0] part[$];
    foreach (keys[i]) begin
      part.push_back(keys[i]);
      if (part.size() == 8 || i == keys.size() - 1) begin
        void'(send_commit(part));
        part.delete();
      end
    end
    wait_quiet();
  endtask

  task automatic test_latency();
    bit [23:0] keys[$];
    bit [23:0] key;
    cycle_limit = 20000;
    strict_top();
    build_pool(64, 64, 0);
    install_pool();

    // one header at a time
    for (int slice = 0; slice < SLICES; slice++) begin
      key = pool_key_on(slice);
      void'(send_acquire(key, 1'b0));
      wait_idle();
      void'(send_acquire(key, 1'b0));
      wait_idle();
      keys = '{key, key};
      void'(send_commit(keys));
      wait_idle();
      void'(send_acquire(key, 1'b1));
      wait_idle();
      keys = '{key};
      void'(send_commit(keys));
      wait_idle();
      void'(send_acquire(cold_key_on(slice), 1'b0));
      wait_idle();
      void'(send_acquire(cold_key_on(slice), 1'b1));
      wait_idle();
    end
    for (int address = 0; address <= ADDR_RESERVE; address++) begin
      void'(send_config(0, address));
      wait_idle();
    end
    void'(send_config(1, ADDR_SCRATCH, 0, rng.next()));
    wait_idle();
    for (int i = 0; i < 6; i++) begin
      send(error_header(16'h0600));
      wait_idle();
    end

    // commits of 1 to 8 keys, on one slice and spread
    for (int count = 1; count <= 8; count++)
      for (int spread = 0; spread < 3; spread++) begin
        keys.delete();
        for (int i = 0; i < count; i++) begin
          key = spread == 0 ? pool_key_on(count % SLICES) : (spread == 1 ? pool_key_on(i % SLICES) : cold_key_on(-1));
          if (!listed_in(keys, key))
            keys.push_back(key);
        end
        foreach (keys[i])
          if (spread < 2)
            void'(send_acquire(keys[i], 1'b0));
        wait_idle();
        void'(send_commit(keys));
        wait_idle();
      end

    // back to back: over the slices, on one slice, on one row
    for (int spread = 0; spread < 2; spread++) begin
      keys.delete();
      for (int i = 0; i < 16; i++) begin
        key = rng.chance(50) ? pool_key_on(spread == 0 ? i % SLICES : 2) : cold_key_on(spread == 0 ? i % SLICES : 2);
        void'(send_acquire(key, 1'b0));
        keys.push_back(key);
      end
      wait_idle();
      release_all(keys);
    end
    key = pool_key_on(1);
    for (int i = 0; i < 16; i++)
      void'(send_acquire(key, 1'b0));
    wait_idle();
    keys.delete();
    for (int i = 0; i < 8; i++)
      keys.push_back(key);
    void'(send_commit(keys));
    void'(send_commit(keys));
    wait_idle();
    // acquires and one-key commits on one row, with the commits' answers competing for the port
    for (int step = 0; step < SLICES; step++)
      for (int round = 0; round < 2; round++) begin
        key = pool_key_on((step + seed) % SLICES);
        keys = '{key};
        for (int i = 0; i < 16; i++) begin
          void'(send_acquire(key, round == 0 ? 1'b1 : i % 2 == 0));
          void'(send_commit(keys));
        end
        wait_idle(600);
      end
    // one-key commits back to back, then acquires, the arbiter choosing between the commit table and the slices
    for (int commits = 1; commits <= 4; commits++)
      for (int layout = 0; layout < 3; layout++) begin
        keys.delete();
        for (int i = 0; i < commits; i++) begin
          key = pool_key_on(layout == 0 ? 0 : (layout == 1 ? i % SLICES : (i + 1) % SLICES));
          void'(send_acquire(key, 1'b0));
          keys.push_back(key);
        end
        wait_idle();
        foreach (keys[i])
          void'(send_commit('{keys[i]}));
        keys.delete();
        for (int i = 0; i < 3; i++) begin
          keys.push_back(pool_key_on(layout == 2 ? 0 : i % SLICES));
          void'(send_acquire(keys[i], 1'b0));
        end
        wait_idle();
        void'(send_commit(keys));
        wait_idle();
      end
    // a run freed on an idle engine: its grants follow one per cycle
    for (int slice = 0; slice < SLICES; slice++) begin
      bit [31:0] waiters[$];
      longint first;
      longint last;
      key = pool_key_on(slice);
      void'(send_acquire(key, 1'b1));
      wait_idle();
      waiters.delete();
      for (int i = 0; i < 4; i++)
        waiters.push_back(send_acquire(key, 1'b0));
      wait_quiet();
      keys = '{key};
      void'(send_commit(keys));
      wait_idle();
      first = answer_cycle[waiters[0]];
      last = first;
      foreach (waiters[i]) begin
        if (answer_cycle[waiters[i]] < first)
          first = answer_cycle[waiters[i]];
        if (answer_cycle[waiters[i]] > last)
          last = answer_cycle[waiters[i]];
      end
      // The commit's own answer may take one cycle among them.
      if (last - first > 4)
        fail($sformatf("the four grants of a run freed on an idle engine (slice %0d) took %0d cycles", slice, last - first + 1));
      keys = '{key, key, key, key};
      void'(send_commit(keys));
      wait_idle();
    end
    if (model.latency_checked < 60)
      fail($sformatf("only %0d acquires were judged uncontended", model.latency_checked));
    end_test();
  endtask

  // Traffic for the reset runs: transactions, registers and the occasional error.
  task automatic start_mixed_traffic();
    garbage = 1;
    gap_percent = 10;
    ready_percent = 85;
    active_limit = 16;
    hot_percent = 20;
    installed_percent = 80;
    config_permille = 20;
    extra_permille = 20;
    draining = 0;
    generator = GEN_WORKLOAD;
  endtask

  task automatic stop_traffic();
    generator = GEN_NONE;
    gap_percent = 0;
    ready_percent = 100;
  endtask

  // After a core reset the rows hold nothing: acquires are forwarded and the pool is installed again.
  // Transactions begun since the reset finish first, since the host installs no key that they hold.
  task automatic after_core_reset(bit [23:0] probe, bit read_reserve = 0);
    int waited;
    bit [31:0] ids;
    if (read_reserve)
      ids = send_config(0, ADDR_RESERVE);
    void'(send_acquire(probe, 1'b0));
    wait_ready();
    if (read_reserve) begin
      check_config("reserve_after_reset", ids, ST_OK, RESERVE,
                   "a read of CONTEXT_RESERVE in the first cycle after a core reset");
      if (take_cycle[ids] != ready_edge)
        fail("bench error: the read of CONTEXT_RESERVE was not taken at the first edge with hdr_ready");
    end
    generator = GEN_WORKLOAD;
    draining = 1;
    waited = 0;
    while (active.size() > 0 && waited < 5000) begin
      tick();
      waited++;
    end
    generator = GEN_NONE;
    draining = 0;
    wait_idle();
    read_registers();
    void'(send_config(0, ADDR_READ_ROW, probe));
    for (int index = 0; index < STATS; index++)
      void'(send_config(0, ADDR_STATS + 16 * key_slice(probe) + index));
    wait_idle();
    install_pool();
  endtask

  task automatic test_reset();
    realtime length;
    bit [31:0] ids;
    bit changed;
    cycle_limit = 40000;
    build_pool(64, 32, 8);
    install_pool();
    start_mixed_traffic();
    for (int phase = 0; phase < 10; phase++) begin
      // a reserve other than the reset value when the reset comes
      changed = phase == 2 || phase == 7;
      if (changed) begin
        ids = send_config(1, ADDR_RESERVE, 0, phase == 2 ? 200 : 1);
        check_config("reserve_write", ids, ST_OK, 0, "a write to CONTEXT_RESERVE in mid-traffic");
      end
      tick(150 + rng.below(300));
      if (phase == 5) begin
        // a reset with responses held at the port
        ready_hold_low = 1;
        tick(30);
      end
      length = phase % 3 == 1 ? (8 + rng.below(40)) * period_ns + 0.2 : 8 * period_ns;
      // rst_n falls at one of eight points of the cycle, around the edges that transfer headers
      @(posedge clk);
      #(period_ns * (phase % 8) / 8.0 + 0.011);
      rst_n = 1'b0;
      // Traffic stops as the reset begins, so that the read is the first header after it.
      if (changed)
        generator = GEN_NONE;
      #(length);
      rst_n = 1'b1;
      stamps.note_core_reset($realtime);
      ready_hold_low = 0;
      stop_traffic();
      tick();
      after_core_reset(phase == 0 ? hot_keys[0] : pool_keys[rng.below(pool_keys.size())], changed);
      start_mixed_traffic();
    end
    stop_traffic();
    end_test();
  endtask

  task automatic test_ts_reset();
    bit [23:0] keys[$];
    realtime offsets[3];
    cycle_limit = 40000;
    build_pool(16, 16, 0);
    for (int i = 0; i < 8; i++)
      stream_keys.push_back(pool_keys[i]);
    install_pool();
    generator = GEN_STREAM;
    tick(300);

    // the minimum timestamp reset in each cycle of a transfer, at three points of the cycle
    offsets = '{0.05, 0.5, 0.93};
    for (int step = 0; step < 12; step++)
      for (int point = 0; point < 3; point++) begin
        repeat (20 + step)
          @(posedge ts_clk);
        #(ts_period_ns * offsets[point]);
        ts_rst_n = 1'b0;
        stamps.note_ts_reset(1, $realtime);
        if (trace)
          $display("trace %0d ts reset", cycle);
        #(4 * ts_period_ns);
        ts_rst_n = 1'b1;
        stamps.note_ts_reset(0, $realtime);
        if (trace)
          $display("trace %0d ts release", cycle);
        // an access in the first cycle after the reset
        void'(send_acquire(stream_keys[rng.below(stream_keys.size())], 1'b0));
      end

    // long timestamp resets in mid-traffic: grants keep the last sample
    for (int i = 0; i < 3; i++) begin
      tick(200);
      ts_reset(100.0 + 150.0 * i, ts_period_ns * rng.below(1000) / 1000.0);
      void'(send_acquire(stream_keys[rng.below(stream_keys.size())], 1'b0));
    end
    tick(300);
    generator = GEN_NONE;
    wait_idle();
    end_test();
  endtask

  bit ts_held;

  task automatic test_reset_both();
    realtime core_offset;
    realtime ts_offset;
    cycle_limit = 80000;
    build_pool(16, 16, 0);
    for (int i = 0; i < 8; i++)
      stream_keys.push_back(pool_keys[i]);
    install_pool();
    for (int round = 0; round < 8; round++) begin
      generator = GEN_STREAM;
      tick(200 + rng.below(200));
      core_offset = period_ns * rng.below(1000) / 1000.0;
      ts_offset = ts_period_ns * rng.below(1000) / 1000.0;
      // both at their minimum lengths, with the releases in either order
      fork
        begin
          @(posedge clk);
          #(core_offset);
          rst_n = 1'b0;
          #(8 * period_ns + (round % 2 == 0 ? 0.0 : 40.0));
          rst_n = 1'b1;
          stamps.note_core_reset($realtime);
        end
        begin
          @(posedge ts_clk);
          #(ts_offset);
          ts_rst_n = 1'b0;
          stamps.note_ts_reset(1, $realtime);
          #(4 * ts_period_ns + (round % 2 == 1 ? 0.0 : 80.0 + 30.0 * (round % 3)));
          ts_rst_n = 1'b1;
          stamps.note_ts_reset(0, $realtime);
        end
      join
      stop_traffic();
      tick();
      stream_holds.delete();
      after_core_reset(stream_keys[0]);
    end

    // both asserted at one instant, rst_n at its minimum and ts_rst_n held past the slice clearing:
    // grants taken while ts_rst_n is low carry 0
    for (int round = 0; round < 16; round++) begin
      generator = GEN_STREAM;
      tick(200 + rng.below(200));
      ts_held = 1;
      @(posedge ts_clk);
      #(ts_period_ns * round / 16.0 + ts_period_ns * rng.below(1000) / 16000.0);
      fork
        begin
          ts_rst_n = 1'b0;
          stamps.note_ts_reset(1, $realtime);
          #(4 * ts_period_ns + 2000.0);
          ts_rst_n = 1'b1;
          stamps.note_ts_reset(0, $realtime);
          ts_held = 0;
        end
      join_none
      rst_n = 1'b0;
      #(8 * period_ns);
      rst_n = 1'b1;
      stamps.note_core_reset($realtime);
      stop_traffic();
      tick();
      stream_holds.delete();
      after_core_reset(stream_keys[0]);
      generator = GEN_STREAM;
      tick(200);
      if (!ts_held)
        fail("bench error: ts_rst_n rose before the grants after both resets were sent");
      while (ts_held)
        tick();
      tick(100);
    end
    $display("grant timestamps checked after both resets: %0d", stamps.checked_both);
    generator = GEN_STREAM;
    tick(300);
    generator = GEN_NONE;
    end_test();
  endtask

  task automatic test_random();
    cycle_limit = 40000;
    build_pool(128, 64, 16);
    install_pool();
    start_mixed_traffic();
    active_limit = 24;
    ready_percent = 75;
    tick(3000);
    // the response side held off for a while
    ready_hold_low = 1;
    tick(150);
    ready_hold_low = 0;
    tick(3000);
    ready_percent = 100;
    gap_percent = 0;
    active_limit = 40;
    tick(2000);
    end_test();
  endtask

  // The top counters carried past bit 19: a counter read offered in every
  // cycle until 2^19 + 4096 responses have been transferred.
  task automatic test_counters();
    longint target;
    target = (64'd1 << 19) + 64'd4096;
    cycle_limit = 600000;
    counter_client = 0;
    generator = GEN_COUNTERS;
    while (responses_seen < target) begin
      tick(4096);
      // Nothing in this run waits on an answer, so the answer log is kept short.
      answers.delete();
      answer_bits.delete();
      answer_cycle.delete();
      take_cycle.delete();
    end
    generator = GEN_NONE;
    wait_idle();
    $display("counters: %0d headers and %0d responses since reset", takes, responses_seen);
    end_test();
  endtask

  task automatic run_test();
    initial_reset();
    case (test)
      "workload": test_workload();
      "peak": test_peak();
      "commits": test_commits();
      "config": test_config();
      "contexts": test_contexts();
      "latency": test_latency();
      "reset": test_reset();
      "ts_reset": test_ts_reset();
      "reset_both": test_reset_both();
      "random": test_random();
      "arbiter": test_arbiter();
      "counters": test_counters();
      default: begin
        fail($sformatf("unknown test %s", test));
        finish_run();
      end
    endcase
  endtask

  // START
  initial begin
    test = "workload";
    seed = 1;
    period_ns = 1.176;
    ts_period_ns = 6.4;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    rng = new(64'(seed) * 64'h0000_0100_0000_01B3 + 64'(test.len()));
    model = new();
    stamps = new(STAMP_BASE, STAMP_STEP);
    cycle = 0;
    edge_time = 0;
    outputs_judged = 0;
    reset_edge = -1;
    reset_acted = 0;
    clearing = 0;
    clearing_since = 0;
    clear_cycles_max = 0;
    first_cycle_accesses = 0;
    ready_edge = -1;
    rsp_holding = 0;
    rsp_held = 0;
    takes = 0;
    responses_seen = 0;
    ts_count = 0;
    presenting = 0;
    gap_left = 0;
    generator = GEN_NONE;
    gap_percent = 0;
    ready_percent = 100;
    ready_hold_low = 0;
    garbage = 0;
    draining = 0;
    active_limit = 48;
    active_cursor = 0;
    client_cursor = 0;
    hot_percent = 10;
    installed_percent = 85;
    config_permille = 10;
    extra_permille = 0;
    transactions_done = 0;
    measuring = 0;
    logging_sources = 0;
    window_takes = 0;
    window_cycles = 0;
    window_offered = 0;
    cycle_limit = 200000;
    clk = 0;
    ts_clk = 0;
    rst_n = 1'b0;
    ts_rst_n = 1'b0;
    hdr_valid = 1'b0;
    hdr_data = 0;
    rsp_ready = 1'b1;
    ts_value = stamp_of(0);
    stamps.note_value(0, 0);
    stamps.note_ts_reset(1, 0);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(ts_period_ns * (0.05 + 0.9 * rng.below(1000) / 1000.0));
        forever #(ts_period_ns / 2.0) ts_clk = ~ts_clk;
      end
      run_test();
    join_none
  end

endmodule
