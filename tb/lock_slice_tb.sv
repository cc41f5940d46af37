`timescale 1ns/1ps

module lock_slice_tb;
  import lock_model_pkg::*;

  // PORTS
  bit clk;
  logic rst_n;
  logic req_valid;
  logic [43:0] req_data;
  wire req_credit;
  wire gnt_valid;
  wire [111:0] gnt_data;
  logic gnt_credit;
  wire [7:0] scan_out;

  lock_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_data   (req_data),
    .req_credit (req_credit),
    .gnt_valid  (gnt_valid),
    .gnt_data   (gnt_data),
    .gnt_credit (gnt_credit),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'b0),
    .scan_out   (scan_out)
  );

  // ONE REQUEST
  class slice_request;
    int id;
    int op;
    bit exclusive;
    bit [23:0] key;
    int context_id;
    int position;
    int entry;
    longint taken;
    slice_outcome outcome;
    bit exact_latency;    // nothing could delay its issue
    bit deferred;         // the dequeue engine will grant it instead
    bit blind;            // a release by a non-holder, timed into a dequeue run
    int release_after;    // cycles from grant to release
    longint granted_at;

    function new();
      id = 0;
      op = 0;
      exclusive = 0;
      key = 0;
      context_id = 0;
      position = 0;
      entry = 0;
      taken = 0;
      outcome = null;
      exact_latency = 0;
      deferred = 0;
      blind = 0;
      release_after = -1;
      granted_at = -1;
    endfunction

    function bit [43:0] bits();
      bit [43:0] value;
      value = 0;
      value[2:0] = op[2:0];
      value[3] = exclusive;
      value[27:4] = key;
      value[36:28] = context_id[8:0];
      value[39:37] = position[2:0];
      value[43:40] = entry[3:0];
      return value;
    endfunction

    function string name();
      return $sformatf("request %0d (op %0d mode %0d key %06h context %0d, taken at cycle %0d)",
                       id, op, exclusive, key, context_id, taken);
    endfunction
  endclass

  // RUN SETTINGS
  string test;
  int seed;
  realtime period_ns;
  longint cycle_limit;
  int slice_index;
  bit trace;

  // MODEL
  slice_model model;
  prng rng;

  // MONITOR STATE
  longint cycle;
  bit judged;
  bit in_reset;
  int reset_edges;
  longint reset_released;
  longint first_credit;
  longint last_credit;
  int credits_after_reset;
  int credits;               // request credits the bench holds
  longint results_seen;
  longint pulses_driven;     // grant credits returned
  bit pulse_pending;
  int merge_fill;            // results held in the bench's merge FIFO
  bit merge_hold;            // the merge removes nothing
  int merge_delay_percent;
  longint last_issue;        // issue cycle of the latest request
  slice_request expected[$]; // requests in order, until their result
  slice_request waiting[int];
  slice_request deferred[int];
  int next_id;
  longint requests_taken;
  longint dequeue_results;
  longint latency_exact;
  longint latency_checked;
  int latency_credit;        // cycles from take to credit, uncontended
  int latency_result;        // cycles from take to result, uncontended

  // DRIVER STATE
  slice_request send_now;
  slice_request send_q[$];
  int send_gap[$];
  int gap_left;
  int generator;
  int gap_percent;
  bit context_used[CONTEXTS];
  int hold_count[bit [23:0]];
  bit [23:0] same_key;
  bit [23:0] random_keys[$];
  bit [23:0] churn_keys[$];

  localparam int GEN_NONE = 0;
  localparam int GEN_SAME_ROW = 1;
  localparam int GEN_RANDOM = 2;

  // MEASUREMENT
  bit measuring;
  longint window_start;
  longint window_end;
  longint credit_cycles[$];
  longint dequeue_cycles[$];
  int runs_left_waiting;

  // CONTEXTS
  function automatic int take_context();
    int start;
    start = rng.below(CONTEXTS);
    for (int i = 0; i < CONTEXTS; i++)
      if (!context_used[(start + i) % CONTEXTS]) begin
        context_used[(start + i) % CONTEXTS] = 1;
        return (start + i) % CONTEXTS;
      end
    return -1;
  endfunction

  function automatic int free_contexts();
    int count;
    count = 0;
    foreach (context_used[i])
      if (!context_used[i])
        count++;
    return count;
  endfunction

  // REQUESTS
  function automatic slice_request make(int op, bit [23:0] key, bit exclusive = 0);
    slice_request item;
    item = new();
    item.op = op;
    item.key = key;
    item.exclusive = exclusive;
    item.context_id = op == SOP_ACQUIRE ? take_context() : rng.below(CONTEXTS);
    if (op == SOP_RELEASE) begin
      item.position = rng.below(8);
      item.entry = rng.below(16);
    end else if (rng.chance(30)) begin
      // fields that the operation does not use
      item.position = rng.below(8);
      item.entry = rng.below(16);
    end
    return item;
  endfunction

  function automatic void send(slice_request item, int gap = 0);
    send_q.push_back(item);
    send_gap.push_back(gap);
  endfunction

  function automatic void send_acquire(bit [23:0] key, bit exclusive, int gap = 0);
    send(make(SOP_ACQUIRE, key, exclusive), gap);
  endfunction

  function automatic void send_release(bit [23:0] key, int gap = 0);
    send(make(SOP_RELEASE, key), gap);
  endfunction

  function automatic void send_op(int op, bit [23:0] key, int gap = 0);
    send(make(op, key), gap);
  endfunction

  function automatic void send_stat(int index, int gap = 0);
    send(make(SOP_READ_STAT, 24'(index)), gap);
  endfunction

  function automatic bit [23:0] key_on(int row, bit [12:0] upper = 0);
    return make_key(slice_index, row, upper == 0 ? 13'(rng.below(8191) + 1) : upper);
  endfunction

  // WAITING
  task automatic tick(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_sent();
    while (send_q.size() > 0)
      tick();
    tick();
  endtask

  // Everything answered but the acquires that wait in a queue.
  task automatic wait_quiet(int limit = 4000);
    int waited;
    waited = 0;
    wait_sent();
    while (expected.size() > 0 || model.pending_total > 0 || model.unresolved_total > 0 || deferred.size() > 0) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("not quiet after %0d cycles: %0d results outstanding, %0d grants pending%s", limit,
                       expected.size(), model.pending_total,
                       expected.size() > 0 ? {", first ", expected[0].name()} : ""));
        return;
      end
    end
    tick(2);
  endtask

  task automatic wait_idle(int limit = 4000);
    int waited;
    wait_quiet(limit);
    waited = 0;
    while (waiting.size() > 0) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d acquires still wait after %0d cycles", waiting.size(), limit));
        return;
      end
    end
  endtask

  // Release every holder of the key until its row has neither holder nor waiter.
  task automatic drain_row(bit [23:0] key);
    row_state row;
    int rounds;
    row = model.row_of(key);
    rounds = 0;
    while (row.count > 0 || row.queue.size() > 0 || row.pending.size() > 0) begin
      wait_quiet();
      while (hold_count.exists(key) && hold_count[key] > 0)
        send(release_held(key));
      wait_quiet();
      rounds++;
      if (rounds > 600) begin
        fail($sformatf("row of key %06h does not drain: count %0d, %0d waiting", key, row.count, row.queue.size()));
        return;
      end
    end
  endtask

  // MONITOR
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n !== 1'b1) begin
      reset_edges++;
      if (!in_reset) begin
        in_reset = 1;
        judged = 1;
        reset_edges = 1;
        reset_state();
      end else if (reset_edges > 2) begin
        // The slice may register its reset once more, so its outputs are judged from the third edge.
        if (gnt_valid !== 1'b0)
          fail($sformatf("gnt_valid is %b during reset", gnt_valid));
        if (req_credit !== 1'b0)
          fail($sformatf("req_credit is %b during reset", req_credit));
      end
    end else if (in_reset) begin
      in_reset = 0;
      reset_released = cycle;
    end
    if (judged && !in_reset) begin
      watch_credits();
      if (req_valid === 1'b1)
        request_taken();
      if (gnt_valid === 1'b1)
        result_seen();
      else if (gnt_valid !== 1'b0)
        fail("gnt_valid is unknown");
    end
    drive();
    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test, cycle));
      finish_run();
    end
  end

  function automatic void reset_state();
    model.clear();
    expected.delete();
    waiting.delete();
    deferred.delete();
    send_q.delete();
    send_gap.delete();
    gap_left = 0;
    hold_count.delete();
    foreach (context_used[i])
      context_used[i] = 0;
    credits = 0;
    credits_after_reset = 0;
    first_credit = -1;
    last_credit = -1;
    merge_fill = 0;
    results_seen = 0;
    pulses_driven = 0;
    pulse_pending = 0;
    last_issue = -10;
  endfunction

  function automatic void watch_credits();
    if (req_credit === 1'b1) begin
      credits++;
      if (credits > 4)
        fail($sformatf("the slice returned a fifth request credit"));
      if (credits_after_reset < 4) begin
        if (credits_after_reset == 0) begin
          first_credit = cycle;
          if (cycle - reset_released < 128)
            fail($sformatf("first credit %0d cycles after reset, before the 128 cycles of clearing",
                           cycle - reset_released));
        end else if (cycle != last_credit + 1)
          fail("the four credits after reset did not come one per cycle");
        credits_after_reset++;
      end
      last_credit = cycle;
      if (measuring)
        credit_cycles.push_back(cycle);
    end else if (req_credit !== 1'b0)
      fail("req_credit is unknown");
  endfunction

  // The request driven at the last edge is taken at this one.
  function automatic void request_taken();
    slice_request item;
    item = send_now;
    if (item == null) begin
      fail("bench error: req_valid without a request");
      return;
    end
    send_now = null;
    item.id = next_id++;
    item.taken = cycle;
    requests_taken++;
    // Nothing can delay the issue of a request that finds an empty input FIFO, no dequeue in sight
    // and only punctual results ahead of it.
    item.exact_latency = last_issue < cycle && model.pending_total == 0 && model.unresolved_total == 0 &&
                         deferred.size() == 0 && !merge_hold && merge_delay_percent == 0 && merge_fill == 0;
    foreach (expected[i])
      if (!expected[i].exact_latency)
        item.exact_latency = 0;
    last_issue = last_issue + 1 > cycle ? last_issue + 1 : cycle;
    case (item.op)
      SOP_ACQUIRE: item.outcome = model.acquire(item.key, item.exclusive, item.context_id);
      SOP_RELEASE: begin
        item.outcome = model.release_key(item.key);
        if (item.outcome.race && !item.blind)
          fail($sformatf("bench error: %s may find its row before the dequeue engine", item.name()));
      end
      SOP_INSTALL: item.outcome = model.install(item.key);
      SOP_REMOVE: item.outcome = model.remove(item.key);
      SOP_READ_ROW: item.outcome = model.read_row(item.key);
      SOP_READ_STAT: item.outcome = model.read_stat(int'(item.key[3:0]));
      default: item.outcome = model.reserved_op();
    endcase
    if (item.op == SOP_READ_STAT && item.key > 15)
      item.outcome = model.reserved_op();
    on_taken(item);
    if (trace)
      $display("trace %0d take %s pending %0d exact %0d kind %0d queued %0d", cycle, item.name(), model.pending_total,
               item.exact_latency, item.outcome.kind, item.outcome.queued);
    if (item.outcome.queued)
      waiting[item.context_id] = item;
    else
      expected.push_back(item);
  endfunction

  function automatic bit [111:0] expected_bits(slice_request item, int kind, bit [23:0] key, int context_id, bit mode);
    bit [111:0] value;
    value = 0;
    value[2:0] = kind[2:0];
    if (kind == RES_GRANT || kind == RES_FORWARD || kind == RES_BUSY)
      value[3] = mode;
    value[27:4] = key;
    value[36:28] = context_id[8:0];
    if (kind == RES_HIT || kind == RES_MISS || kind == RES_NO_HOLDER) begin
      value[39:37] = item.position[2:0];
      value[43:40] = item.entry[3:0];
    end
    if (kind == RES_BUSY || kind == RES_CONFIG)
      value[47:44] = item.outcome.status[3:0];
    return value;
  endfunction

  function automatic void compare(slice_request item, bit [111:0] seen, int kind);
    bit [111:0] wanted;
    bit [111:0] mask;
    string problem;
    wanted = expected_bits(item, kind, item.key, item.context_id, item.exclusive);
    mask = '1;
    if (kind == RES_CONFIG && item.outcome.status == ST_OK && (item.op == SOP_READ_ROW || item.op == SOP_READ_STAT))
      mask[111:48] = 0;
    if ((seen & mask) != (wanted & mask))
      fail($sformatf("%s: result %028h, expected %028h", item.name(), seen, wanted));
    if (mask[111:48] == 0) begin
      if (item.op == SOP_READ_ROW)
        problem = model.check_row_word(item.outcome, seen[111:48]);
      else begin
        problem = model.check_stat(item.outcome, seen[79:48]);
        if (seen[111:80] != 0)
          problem = {problem, " upper bits of the statistic set"};
      end
      if (problem != "")
        fail($sformatf("%s: data %016h:%s", item.name(), seen[111:48], problem));
    end
  endfunction

  function automatic void judge_latency(slice_request item);
    longint latency;
    latency = cycle - item.taken;
    if (latency < 5)
      fail($sformatf("%s: result after %0d cycles, before the pipeline's 5", item.name(), latency));
    if (item.exact_latency && !item.deferred) begin
      latency_checked++;
      if (latency == 5)
        latency_exact++;
      else
        fail($sformatf("%s: uncontended result taken %0d cycles after the request, not 5", item.name(), latency));
    end
  endfunction

  function automatic void result_seen();
    bit [111:0] seen;
    int kind;
    int context_id;
    slice_request item;
    string problem;
    seen = gnt_data;
    if (trace)
      $display("trace %0d result %028h", cycle, seen);
    kind = int'(seen[2:0]);
    context_id = int'(seen[36:28]);
    results_seen++;
    merge_fill++;
    if (results_seen - pulses_driven > 4)
      fail($sformatf("result sent with no grant credit (%0d results, %0d credits returned)", results_seen, pulses_driven));
    if ($isunknown(seen))
      fail($sformatf("result %028h has unknown bits", seen));

    // BUSY in place of a waiter that met a dequeue freeing an entry of its bank
    if (kind == RES_BUSY && waiting.exists(context_id) && waiting[context_id].outcome.busy_possible &&
        !(expected.size() > 0 && expected[0].op == SOP_ACQUIRE && expected[0].context_id == context_id)) begin
      item = waiting[context_id];
      waiting.delete(context_id);
      model.undo_acquire(item.outcome);
      item.outcome.status = 2;
      compare(item, seen, RES_BUSY);
      context_used[context_id] = 0;
      return;
    end

    // a grant from the dequeue engine
    if (kind == RES_GRANT && waiting.exists(context_id) &&
        !(expected.size() > 0 && expected[0].op == SOP_ACQUIRE && expected[0].context_id == context_id)) begin
      item = waiting[context_id];
      waiting.delete(context_id);
      problem = model.observe_dequeue(item.outcome);
      if (problem != "")
        fail($sformatf("%s: %s", item.name(), problem));
      compare(item, seen, RES_GRANT);
      context_used[context_id] = 0;
      dequeue_results++;
      if (measuring)
        dequeue_cycles.push_back(cycle);
      on_granted(item);
      dequeue_slot(item);
      follow_grant(item);
      return;
    end
    if (kind == RES_GRANT && deferred.exists(context_id)) begin
      item = deferred[context_id];
      deferred.delete(context_id);
      problem = model.observe_ambiguous(item.outcome);
      if (problem != "")
        fail($sformatf("%s: %s", item.name(), problem));
      compare(item, seen, RES_GRANT);
      context_used[context_id] = 0;
      dequeue_results++;
      if (measuring)
        dequeue_cycles.push_back(cycle);
      on_granted(item);
      follow_grant(item);
      return;
    end

    // the oldest request with a result of its own; an ambiguous acquire passed over waits in the hardware queue
    while (expected.size() > 0 && expected[0].outcome.ambiguous &&
           !(expected[0].context_id == context_id && (kind == RES_GRANT || kind == RES_BUSY))) begin
      item = expected.pop_front();
      item.deferred = 1;
      deferred[item.context_id] = item;
    end
    if (expected.size() == 0) begin
      fail($sformatf("result %028h with no request outstanding", seen));
      return;
    end
    item = expected.pop_front();
    if (kind == RES_BUSY && item.outcome.busy_possible && item.outcome.kind == RES_GRANT) begin
      model.undo_acquire(item.outcome);
      item.outcome.status = 2;
      compare(item, seen, RES_BUSY);
      context_used[item.context_id] = 0;
      judge_latency(item);
      return;
    end
    if (item.blind && trace)
      $display("trace %0d blind release answered %0d", cycle, kind);
    if (item.blind && item.outcome.kind == RES_HIT && kind == RES_NO_HOLDER)
      model.undo_release(item.outcome);
    compare(item, seen, item.outcome.kind);
    if (item.op == SOP_ACQUIRE) begin
      if (item.outcome.ambiguous && kind == RES_GRANT) begin
        problem = model.observe_ambiguous(item.outcome);
        if (problem != "")
          fail($sformatf("%s: %s", item.name(), problem));
      end
      if (!item.outcome.queued)
        context_used[item.context_id] = 0;
      if (item.outcome.ambiguous && kind == RES_GRANT)
        on_granted(item);
      if (kind == RES_GRANT)
        follow_grant(item);
    end
    judge_latency(item);
  endfunction

  // A dequeue took the issue slot five cycles back, so requests behind it issue a cycle later.
  function automatic void dequeue_slot(slice_request item);
    if (last_issue >= cycle - latency_result)
      last_issue++;
  endfunction

  // DRIVER
  function automatic void drive();
    slice_request item;
    req_valid <= 1'b0;
    req_data <= {rng.next()};
    // grant credits: the merge removes one result a cycle unless it is held
    if (merge_fill > 0 && !merge_hold && !(merge_delay_percent > 0 && rng.chance(merge_delay_percent))) begin
      merge_fill--;
      gnt_credit <= 1'b1;
      pulses_driven++;
    end else
      gnt_credit <= 1'b0;
    if (!judged || in_reset || rst_n !== 1'b1 || credits == 0)
      return;
    if (gap_left > 0) begin
      gap_left--;
      return;
    end
    item = next_request();
    if (item == null)
      return;
    credits--;
    send_now = item;
    req_valid <= 1'b1;
    req_data <= item.bits();
  endfunction

  function automatic slice_request next_request();
    slice_request item;
    if (send_q.size() > 0) begin
      if (send_gap[0] > 0) begin
        gap_left = send_gap[0] - 1;
        send_gap[0] = 0;
        return null;
      end
      void'(send_gap.pop_front());
      return send_q.pop_front();
    end
    if (gap_percent > 0 && rng.chance(gap_percent))
      return null;
    case (generator)
      GEN_SAME_ROW: return next_same_row();
      GEN_RANDOM: return next_random();
      default: return null;
    endcase
  endfunction

  // HOLDERS AS THE BENCH KNOWS THEM
  function automatic void on_taken(slice_request item);
    if (item.op == SOP_ACQUIRE && item.outcome.kind == RES_GRANT && !item.outcome.queued && !item.outcome.ambiguous)
      add_hold(item.key);
    if (measuring && item.op == SOP_RELEASE && item.outcome.granted.size() > 0 && model.row_of(item.key).queue.size() > 0)
      runs_left_waiting++;
  endfunction

  function automatic void on_granted(slice_request item);
    add_hold(item.key);
  endfunction

  function automatic void add_hold(bit [23:0] key);
    if (!hold_count.exists(key))
      hold_count[key] = 0;
    hold_count[key]++;
  endfunction

  function automatic slice_request release_held(bit [23:0] key);
    hold_count[key]--;
    return make(SOP_RELEASE, key);
  endfunction

  // release after the grant
  function automatic void follow_grant(slice_request item);
    item.granted_at = cycle;
    if (item.release_after < 0)
      return;
    send_q.push_front(release_held(item.key));
    send_gap.push_front(item.release_after);
    item.release_after = -1;
  endfunction

  // SAME-ROW TRAFFIC
  // Only holders whose grant is certain are released, so no release can meet a dequeue of its row.
  function automatic slice_request next_same_row();
    row_state row;
    int held;
    row = model.row_of(same_key);
    held = hold_count.exists(same_key) ? hold_count[same_key] : 0;
    if (held > 0 && (rng.chance(45) || row.queue.size() > 24 || free_contexts() < 64))
      return release_held(same_key);
    if (row.queue.size() >= 24 || free_contexts() < 64)
      return make(SOP_READ_ROW, same_key);
    return make(SOP_ACQUIRE, same_key, rng.chance(30));
  endfunction

  // RANDOM TRAFFIC
  function automatic slice_request next_random();
    int choice;
    bit [23:0] key;
    row_state row;
    choice = rng.below(100);
    key = random_keys[rng.below(random_keys.size())];
    if (choice < 40) begin
      if (free_contexts() < 32)
        return make(SOP_READ_ROW, key);
      return make(SOP_ACQUIRE, key, rng.chance(40));
    end
    if (choice < 75) begin
      for (int i = 0; i < random_keys.size(); i++) begin
        key = random_keys[(i + choice) % random_keys.size()];
        if (hold_count.exists(key) && hold_count[key] > 0)
          return release_held(key);
      end
      return make(SOP_RELEASE, key ^ 24'h400000);
    end
    if (choice < 82)
      return make(SOP_READ_ROW, key);
    if (choice < 88)
      return make(SOP_READ_STAT, 24'(rng.below(rng.chance(80) ? 10 : 16)));
    if (choice < 97) begin
      key = churn_keys[rng.below(churn_keys.size())];
      row = model.row_of(key);
      if (rng.chance(50))
        return make(SOP_INSTALL, key);
      return make(SOP_REMOVE, key);
    end
    return make(6 + rng.below(2), key);
  endfunction

  // MEASUREMENT
  function automatic int count_between(longint list[$], longint from, longint to);
    int found;
    found = 0;
    foreach (list[i])
      if (list[i] >= from && list[i] < to)
        found++;
    return found;
  endfunction

  // Credits and dequeue grants trail their issue slots by fixed delays, taken from an uncontended request.
  task automatic measure_latencies(bit [23:0] key);
    slice_request item;
    wait_idle();
    item = make(SOP_READ_ROW, key);
    send(item);
    wait_quiet();
    latency_credit = int'(last_credit - item.taken);
    latency_result = 5;
  endtask

  // FINISH
  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("run %s seed %0d: %0d requests, %0d results, %0d dequeue grants, %0d uncontended latencies (%0d of 5)",
             test, seed, requests_taken, results_seen, dequeue_results, latency_checked, latency_exact);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d failures in test %s", errors, test);
      $error("lock_slice_tb: %0d failures", errors);
    end
    $finish;
  endfunction

  task automatic end_test();
    generator = GEN_NONE;
    gap_percent = 0;
    merge_hold = 0;
    merge_delay_percent = 0;
    wait_quiet();
    // statistics are exact once the slice is idle
    for (int index = 0; index < 16; index++)
      send_stat(index);
    wait_quiet();
    finish_run();
  endtask

  // TESTS
  task automatic wait_credits(int limit = 300);
    int waited;
    waited = 0;
    while (credits_after_reset < 4 || rst_n !== 1'b1) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("only %0d request credits %0d cycles after reset", credits_after_reset, waited));
        return;
      end
    end
  endtask

  task automatic slice_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    tick(length);
    rst_n = 1'b1;
    wait_credits();
  endtask

  task automatic install(bit [23:0] key);
    send_op(SOP_INSTALL, key);
  endtask

  // A row with an exclusive holder and the given waiters (bit set: exclusive).
  task automatic build_queue(bit [23:0] key, bit modes[$]);
    install(key);
    send_acquire(key, 1'b1);
    foreach (modes[i])
      send_acquire(key, modes[i]);
  endtask

  task automatic test_same_row();
    int lc;
    int slots;
    int credits_in;
    int dequeues_in;
    int idle;
    longint from;
    longint to;
    same_key = key_on(rng.below(ROWS));
    install(same_key);
    wait_quiet();
    measure_latencies(same_key);
    lc = latency_credit;
    generator = GEN_SAME_ROW;
    tick(60);
    credit_cycles.delete();
    dequeue_cycles.delete();
    runs_left_waiting = 0;
    measuring = 1;
    window_start = cycle + 1;
    tick(2500);
    window_end = cycle + 1;
    tick(12);
    measuring = 0;
    from = window_start;
    to = window_end;
    credits_in = count_between(credit_cycles, from + lc, to + lc);
    dequeues_in = count_between(dequeue_cycles, from + latency_result, to + latency_result);
    idle = int'(to - from) - credits_in - dequeues_in;
    slots = credits_in + dequeues_in;
    $display("same_row: %0d cycles, %0d offered operations issued, %0d waiters granted, %0d slots unused, %0d runs stopped at a waiter",
             to - from, credits_in, dequeues_in, idle, runs_left_waiting);
    $display("FIGURE same_row_ops_per_kcycle %0d", longint'(slots) * 1000 / (to - from));
    generator = GEN_NONE;
    wait_quiet();
    drain_row(same_key);
    send_op(SOP_READ_ROW, same_key);
    end_test();
  endtask

  // R1: a release, then an append to the same row 1, 2 or 3 slots later, and behind queues of every shape.
  task automatic append_trial(int row, bit modes[$], int gap, bit append_mode);
    bit [23:0] key;
    key = key_on(row);
    build_queue(key, modes);
    wait_quiet();
    send(release_held(key));
    send_acquire(key, append_mode, gap);
    wait_quiet();
    drain_row(key);
    send_op(SOP_READ_ROW, key);
    send_op(SOP_REMOVE, key);
    wait_quiet();
  endtask

  task automatic test_hazards();
    slice_request blind;
    bit [23:0] key;
    bit [23:0] busy_key;
    bit modes[$];
    bit patterns[$][$];
    int row;
    bit [23:0] keys[$];
    int counts[$];
    row = 0;
    patterns.push_back('{0});
    patterns.push_back('{1});
    patterns.push_back('{0, 0});
    patterns.push_back('{0, 1});
    patterns.push_back('{1, 0});
    patterns.push_back('{0, 0, 0});
    patterns.push_back('{1, 1, 0});
    patterns.push_back('{0, 0, 1, 0});
    foreach (patterns[p])
      for (int gap = 0; gap <= patterns[p].size() + 3; gap++)
        for (int mode = 0; mode < 2; mode++) begin
          append_trial(row, patterns[p], gap, mode[0]);
          row = (row + 7) % ROWS;
        end

    // the end of a long queue
    modes.delete();
    for (int i = 0; i < 20; i++)
      modes.push_back(i == 12);
    for (int gap = 0; gap <= 24; gap += 2)
      for (int mode = 0; mode < 2; mode++) begin
        append_trial(row, modes, gap, mode[0]);
        row = (row + 7) % ROWS;
      end

    // A release by a non-holder timed into the dequeue run of its row: it either finds the row free
    // or takes a holder away and frees the row again, which the engine must then drop. With another
    // row's run ahead, the row waits in the freed-row FIFO and the release lands after its first grant.
    for (int waiters = 2; waiters <= 4; waiters++)
      for (int gap = 0; gap <= 9; gap++) begin
        key = key_on(row);
        busy_key = key_on((row + 5) % ROWS);
        row = (row + 11) % ROWS;
        modes.delete();
        for (int i = 0; i < waiters; i++)
          modes.push_back(0);
        build_queue(key, modes);
        if (gap % 2 == 0) begin
          modes.delete();
          for (int i = 0; i < 12; i++)
            modes.push_back(0);
          build_queue(busy_key, modes);
        end
        wait_quiet();
        if (gap % 2 == 0)
          send(release_held(busy_key));
        send(release_held(key));
        // with a run ahead, row reads of another row fill the slots before the row's first grant
        if (gap % 2 == 0)
          for (int i = 0; i < gap / 2; i++)
            send_op(SOP_READ_ROW, busy_key ^ 24'h001000);
        blind = make(SOP_RELEASE, key);
        blind.blind = 1;
        send(blind, gap % 2 == 0 ? 0 : gap / 2);
        wait_quiet();
        drain_row(key);
        send_op(SOP_READ_ROW, key);
        send_op(SOP_REMOVE, key);
        if (gap % 2 == 0) begin
          drain_row(busy_key);
          send_op(SOP_REMOVE, busy_key);
        end
        wait_quiet();
      end

    // R5: one burst of releases frees several rows with waiters, past the eight of the freed-row FIFO
    counts = '{2, 3, 5, 8, 9, 11};
    foreach (counts[c]) begin
      keys.delete();
      for (int i = 0; i < counts[c]; i++) begin
        keys.push_back(key_on(row));
        row = (row + 5) % ROWS;
        modes.delete();
        case (i % 4)
          0: for (int j = 0; j < 12; j++) modes.push_back(0);
          1: modes.push_back(1);
          2: modes = '{0, 0, 1, 0};
          default: modes = '{1, 0, 0};
        endcase
        build_queue(keys[i], modes);
      end
      wait_quiet();
      foreach (keys[i])
        send(release_held(keys[i]));
      // and appends while the engine works through them
      if (c % 2 == 1)
        foreach (keys[i])
          send_acquire(keys[i], i % 2);
      wait_quiet();
      foreach (keys[i])
        drain_row(keys[i]);
      foreach (keys[i]) begin
        send_op(SOP_READ_ROW, keys[i]);
        send_op(SOP_REMOVE, keys[i]);
      end
      wait_quiet();
    end
    end_test();
  endtask

  // R6: the grant side holds off while the same row is worked on back to back.
  task automatic test_backpressure();
    bit [23:0] second;
    same_key = key_on(rng.below(ROWS));
    install(same_key);
    wait_quiet();
    generator = GEN_SAME_ROW;
    for (int round = 0; round < 60; round++) begin
      tick(rng.range(3, 40));
      merge_hold = 1;
      tick(round % 10 == 0 ? 40 : rng.range(1, 8));
      merge_hold = 0;
    end
    merge_delay_percent = 40;
    tick(600);
    merge_delay_percent = 0;
    generator = GEN_NONE;
    wait_quiet();
    drain_row(same_key);
    // two rows of one bank, alternating, with the merge slow
    second = make_key(slice_index, (key_row(same_key) + 4) % ROWS, 13'h0F0F);
    install(second);
    wait_quiet();
    merge_delay_percent = 60;
    for (int i = 0; i < 200; i++) begin
      if (rng.chance(40) && hold_count.exists(same_key) && hold_count[same_key] > 0)
        send(release_held(same_key));
      else if (rng.chance(40) && hold_count.exists(second) && hold_count[second] > 0)
        send(release_held(second));
      else
        send_acquire(i % 2 ? same_key : second, rng.chance(30));
      if (i % 20 == 19)
        wait_quiet();
    end
    merge_delay_percent = 0;
    wait_quiet();
    drain_row(same_key);
    drain_row(second);
    end_test();
  endtask

  task automatic test_directed();
    bit [23:0] key;
    bit [23:0] other;
    bit [23:0] zero_key;
    int row;

    // cleared rows: key 0 finds tag 0 on row 0 but no key installed
    zero_key = make_key(slice_index, 0, 0);
    send_op(SOP_READ_ROW, zero_key);
    send_acquire(zero_key, 1'b0);
    send_release(zero_key);
    send_op(SOP_REMOVE, zero_key);
    for (int index = 0; index < 16; index++)
      send_stat(index);
    send_op(6, zero_key);
    send_op(7, zero_key);
    wait_quiet();

    // install, remove and read row
    row = 100;
    key = key_on(row);
    other = key_on(row, 13'h1ABC);
    if (other == key)
      other = key ^ 24'h800800;
    send_op(SOP_REMOVE, key);
    install(key);
    install(key);
    install(other);
    send_op(SOP_READ_ROW, other);
    send_op(SOP_REMOVE, other);
    send_acquire(other, 1'b0);
    send_release(other);
    send_acquire(key, 1'b1);
    send_op(SOP_REMOVE, key);
    send_acquire(key, 1'b0);
    send_op(SOP_READ_ROW, key);
    send_op(SOP_REMOVE, key);
    wait_quiet();
    send(release_held(key));
    wait_quiet();
    send_op(SOP_READ_ROW, key);
    drain_row(key);
    send_op(SOP_REMOVE, key);
    send_op(SOP_READ_ROW, key);
    send_acquire(key, 1'b0);
    send_release(key);
    install(other);
    send_op(SOP_READ_ROW, key);
    wait_quiet();

    // R7: releases with no holder leave the row as it was
    send_release(other);
    send_release(other);
    send_op(SOP_READ_ROW, other);
    send_acquire(other, 1'b1);
    send_op(SOP_READ_ROW, other);
    wait_quiet();
    drain_row(other);
    send_release(other);
    send_acquire(other, 1'b0);
    send_acquire(other, 1'b0);
    send_op(SOP_READ_ROW, other);
    wait_quiet();
    drain_row(other);
    send_op(SOP_READ_ROW, other);
    send_op(SOP_REMOVE, other);
    wait_quiet();

    // R8: remove and install racing an acquire, 0 to 3 cycles apart, in both orders
    key = key_on(200);
    install(key);
    wait_quiet();
    for (int gap = 0; gap <= 3; gap++) begin
      send_acquire(key, 1'b1);
      send_op(SOP_REMOVE, key, gap);
      wait_quiet();
      drain_row(key);
      send_op(SOP_REMOVE, key);
      send_acquire(key, 1'b1, gap);
      wait_quiet();
      install(key);
      send_acquire(key, 1'b0, gap);
      wait_quiet();
      drain_row(key);
      send_acquire(key, 1'b1);
      send_acquire(key, 1'b0);
      send_op(SOP_REMOVE, key, gap);
      wait_quiet();
      drain_row(key);
      send_op(SOP_REMOVE, key);
      wait_quiet();
      send_acquire(key, 1'b0);
      install(key);
      wait_quiet();
    end

    // every operation back to back on rows of one bank, and on one row
    for (int i = 0; i < 24; i++)
      install(key_on(4 * i + 300 % 4 + 8));
    for (int i = 0; i < 24; i++)
      send_acquire(key_on(4 * i + 300 % 4 + 8, 13'h0777), 1'b0);
    wait_quiet();
    key = key_on(400);
    install(key);
    for (int i = 0; i < 16; i++)
      send_acquire(key, 1'b0);
    wait_quiet();
    for (int i = 0; i < 16; i++)
      send(release_held(key));
    send_op(SOP_READ_ROW, key);
    wait_quiet();

    // an acquire and its release alternating back to back on one row, in every row bank
    for (int bank = 0; bank < 4; bank++)
      for (int round = 0; round < 3; round++) begin
        key = key_on(4 * (20 + round) + bank);
        install(key);
        wait_quiet();
        for (int i = 0; i < 16; i++) begin
          send_acquire(key, round == 0 ? 1'b1 : (round == 1 ? i % 2 == 0 : 1'b0), 0);
          send_release(key, round == 2 ? i % 3 : 0);
        end
        wait_quiet();
        send_op(SOP_READ_ROW, key);
        wait_quiet();
      end

    // the holder count at its limit of 511
    key = key_on(450);
    install(key);
    for (int i = 0; i < MAX_SHARED; i++)
      send_acquire(key, 1'b0);
    wait_quiet();
    send_acquire(key, 1'b0);
    send_acquire(key, 1'b1);
    send_op(SOP_READ_ROW, key);
    wait_quiet();
    send(release_held(key));
    send_op(SOP_READ_ROW, key);
    wait_quiet();
    drain_row(key);
    send_op(SOP_READ_ROW, key);
    wait_quiet();
    end_test();
  endtask

  // R13 and the waiter banks
  task automatic test_many_waiters();
    bit [23:0] key;
    bit [23:0] keys[$];
    bit modes[$];

    // more than 128 waiters on one row, contexts from every bank
    key = key_on(33);
    modes.delete();
    for (int i = 0; i < 200; i++)
      modes.push_back(0);
    build_queue(key, modes);
    wait_quiet();
    send_op(SOP_READ_ROW, key);
    wait_quiet();
    send(release_held(key));
    wait_quiet();
    drain_row(key);

    // all 256 entries on one row, then BUSY, then appends while the engine frees entries
    modes.delete();
    for (int i = 0; i < 256; i++)
      modes.push_back(1);
    build_queue(key, modes);
    wait_quiet();
    send_acquire(key, 1'b0);
    send_acquire(key, 1'b1);
    send_op(SOP_READ_ROW, key);
    wait_quiet();
    for (int gap = 0; gap <= 3; gap++) begin
      send(release_held(key));
      send_acquire(key, 1'b1, gap);
      wait_quiet();
    end
    drain_row(key);
    send_op(SOP_READ_ROW, key);
    wait_quiet();

    // bank 0 filled by queues of one, then a waiter that must go to bank 1 and one that cannot
    keys.delete();
    for (int i = 0; i < 130; i++) begin
      keys.push_back(key_on(40 + i));
      build_queue(keys[i], '{i % 2});
    end
    wait_quiet();
    send_acquire(keys[129], 1'b0);
    send_acquire(keys[128], 1'b0);
    send_acquire(keys[0], 1'b0);
    send_op(SOP_READ_ROW, keys[0]);
    send_op(SOP_READ_ROW, keys[128]);
    send_op(SOP_READ_ROW, keys[129]);
    wait_quiet();
    foreach (keys[i])
      send(release_held(keys[i]));
    wait_quiet();
    foreach (keys[i])
      drain_row(keys[i]);
    end_test();
  endtask

  task automatic start_random(int rows);
    random_keys.delete();
    churn_keys.delete();
    for (int i = 0; i < rows; i++) begin
      random_keys.push_back(key_on(i < 4 ? 4 * i + 1 : rng.below(ROWS)));
      install(random_keys[i]);
    end
    for (int i = 0; i < 6; i++)
      churn_keys.push_back(i < 3 ? key_on(key_row(random_keys[i])) : key_on(rng.below(ROWS)));
    wait_quiet();
    generator = GEN_RANDOM;
  endtask

  task automatic test_random();
    start_random(20);
    gap_percent = 15;
    for (int phase = 0; phase < 8; phase++) begin
      merge_delay_percent = phase % 3 == 0 ? 30 : 0;
      tick(800);
      merge_hold = 1;
      tick(rng.range(1, 30));
      merge_hold = 0;
      gap_percent = phase % 2 == 0 ? 0 : 15;
    end
    generator = GEN_NONE;
    merge_delay_percent = 0;
    wait_quiet();
    foreach (random_keys[i])
      drain_row(random_keys[i]);
    foreach (random_keys[i])
      send_op(SOP_READ_ROW, random_keys[i]);
    end_test();
  endtask

  // A slice reset in mid-traffic: results in flight are dropped and the rows read 0 again.
  task automatic test_reset();
    for (int round = 0; round < 6; round++) begin
      start_random(12);
      gap_percent = round % 2 == 0 ? 0 : 20;
      merge_delay_percent = round % 3 == 0 ? 30 : 0;
      tick(rng.range(200, 600));
      slice_reset(round % 2 == 0 ? 3 : rng.range(4, 20));
      generator = GEN_NONE;
      merge_delay_percent = 0;
      gap_percent = 0;
      send_op(SOP_READ_ROW, random_keys[0]);
      send_acquire(random_keys[1], 1'b1);
      for (int index = 0; index < 10; index++)
        send_stat(index);
      wait_quiet();
    end
    end_test();
  endtask

  // MODEL TRACES
  // A request's slot, the cycle in which it reaches cycle 3 with the input FIFO empty, is the cycle
  // after the edge that takes it.
  int trace_row;
  int trace_errors;
  int traces_played;
  int traces_failed;
  string trace_name;
  bit trace_fill;
  bit [23:0] filler_key;
  slice_request trace_items[$];
  int trace_slots[$];

  // fresh rows and a filler row
  task automatic trace_rows(output bit [23:0] row_key, output bit [23:0] other_key);
    trace_row = (trace_row + 9) % ROWS;
    row_key = key_on(trace_row);
    other_key = key_on((trace_row + 4) % ROWS);
    filler_key = key_on((trace_row + 2) % ROWS);
    install(row_key);
    install(other_key);
    wait_quiet();
  endtask

  function automatic void at_slot(int slot, slice_request item);
    trace_items.push_back(item);
    trace_slots.push_back(slot);
  endfunction

  function automatic slice_request acquire_item(bit [23:0] key, bit exclusive, int release_after = -1);
    slice_request item;
    item = make(SOP_ACQUIRE, key, exclusive);
    item.release_after = release_after;
    return item;
  endfunction

  // release of a grant still to come
  function automatic slice_request release_item(bit [23:0] key);
    if (!hold_count.exists(key))
      hold_count[key] = 0;
    return release_held(key);
  endfunction

  function automatic string filled();
    string text;
    text = "";
    if (trace_fill)
      text = ", filled";
    return text;
  endfunction

  // run granted one per cycle
  function automatic void check_run(slice_request first, slice_request second);
    if (first.granted_at >= 0 && second.granted_at >= 0 && second.granted_at != first.granted_at + 1)
      fail($sformatf("model trace %s: grants of one run taken at cycles %0d and %0d, not one per cycle", trace_name,
                     first.granted_at, second.granted_at));
  endfunction

  task automatic trace_begin(string name);
    trace_name = name;
    trace_errors = errors;
    if (trace)
      $display("trace %0d model trace %s", cycle, name);
  endtask

  // empty or filled slots
  task automatic play();
    longint first;
    int previous;
    previous = trace_slots[0] - 1;
    foreach (trace_items[i]) begin
      if (trace_fill) begin
        for (int slot = previous + 1; slot < trace_slots[i]; slot++)
          send_op(SOP_READ_ROW, filler_key);
        send(trace_items[i]);
      end else
        send(trace_items[i], trace_slots[i] - previous - 1);
      previous = trace_slots[i];
    end
    wait_sent();
    // In a filled run the dequeues take issue slots from the fillers, so later requests may wait for credits.
    first = trace_items[0].taken - trace_slots[0];
    foreach (trace_items[i])
      if (!trace_fill && trace_items[i].taken != first + trace_slots[i])
        fail($sformatf("bench error: model trace %s, %s in slot %0d, planned for slot %0d", trace_name,
                       trace_items[i].name(), trace_items[i].taken - first, trace_slots[i]));
    trace_items.delete();
    trace_slots.delete();
  endtask

  task automatic drain_trace(bit [23:0] key);
    row_state row;
    int rounds;
    row = model.row_of(key);
    rounds = 0;
    while ((row.count > 0 || row.queue.size() > 0 || row.pending.size() > 0) && errors == trace_errors &&
           rounds < 8) begin
      while (hold_count.exists(key) && hold_count[key] > 0)
        send(release_held(key));
      wait_quiet(600);
      rounds++;
    end
  endtask

  // row reads, drain, reset on failure
  task automatic trace_end(bit [23:0] keys[$]);
    wait_quiet(600);
    foreach (keys[i])
      send_op(SOP_READ_ROW, keys[i]);
    wait_quiet(600);
    foreach (keys[i])
      drain_trace(keys[i]);
    if (errors == trace_errors) begin
      foreach (keys[i]) begin
        send_op(SOP_READ_ROW, keys[i]);
        send_op(SOP_REMOVE, keys[i]);
      end
      wait_quiet(600);
    end
    traces_played++;
    if (errors > trace_errors) begin
      traces_failed++;
      fail($sformatf("model trace %s failed (%0d failures above)", trace_name, errors - trace_errors));
      merge_hold = 0;
      slice_reset(3);
    end
  endtask

  // T1 link bypass
  task automatic trace_link_bypass(int slot);
    bit [23:0] row_key;
    bit [23:0] other_key;
    trace_rows(row_key, other_key);
    trace_begin($sformatf("T1 link bypass, shared c in slot %0d%s", slot, filled()));
    at_slot(0, acquire_item(row_key, 1'b0));
    at_slot(1, acquire_item(row_key, 1'b1));
    at_slot(3, release_item(row_key));
    at_slot(slot, acquire_item(row_key, 1'b0));
    play();
    trace_end('{row_key, other_key});
  endtask

  // T2 waiter word bypass
  task automatic trace_word_bypass(int slot);
    bit [23:0] row_key;
    bit [23:0] other_key;
    trace_rows(row_key, other_key);
    trace_begin($sformatf("T2 waiter word bypass, shared c in slot %0d%s", slot, filled()));
    at_slot(0, acquire_item(row_key, 1'b1));
    at_slot(1, acquire_item(row_key, 1'b0));
    at_slot(3, release_item(row_key));
    at_slot(slot, acquire_item(row_key, 1'b0));
    play();
    trace_end('{row_key, other_key});
  endtask

  // T3 second freed row
  task automatic trace_second_freed_row(int slot);
    bit [23:0] row_key;
    bit [23:0] other_key;
    trace_rows(row_key, other_key);
    trace_begin($sformatf("T3 second freed row, release of Q in slot %0d%s", slot, filled()));
    at_slot(0, acquire_item(row_key, 1'b0));
    at_slot(1, acquire_item(row_key, 1'b1));
    at_slot(2, acquire_item(other_key, 1'b0));
    at_slot(3, acquire_item(other_key, 1'b1));
    at_slot(4, release_item(row_key));
    at_slot(slot, release_item(other_key));
    play();
    trace_end('{row_key, other_key});
  endtask

  // requests taken with the grant side held
  task automatic measure_stall_room(output int room);
    bit [23:0] row_key;
    bit [23:0] other_key;
    longint taken_before;
    trace_rows(row_key, other_key);
    merge_hold = 1;
    taken_before = requests_taken;
    for (int i = 0; i < 80; i++)
      send_op(SOP_READ_ROW, filler_key);
    tick(120);
    room = int'(requests_taken - taken_before);
    merge_hold = 0;
    wait_quiet();
    send_op(SOP_REMOVE, row_key);
    send_op(SOP_REMOVE, other_key);
    wait_quiet();
  endtask

  // T4 stall point at the full count
  // One filler more ahead of a in each run moves the point at which the grant queue fills over c's decision.
  task automatic trace_stall_full_count(int fillers);
    bit [23:0] row_key;
    bit [23:0] other_key;
    trace_rows(row_key, other_key);
    for (int i = 0; i < MAX_SHARED - 2; i++)
      send_acquire(row_key, 1'b0);
    wait_quiet();
    trace_begin($sformatf("T4 stall point at the full count, %0d fillers", fillers));
    merge_hold = 1;
    for (int i = 0; i < fillers; i++)
      send_op(SOP_READ_ROW, filler_key);
    send(acquire_item(row_key, 1'b0));
    send(acquire_item(row_key, 1'b0));
    send(acquire_item(row_key, 1'b0), 1);
    tick(fillers + 8);
    merge_hold = 0;
    trace_end('{row_key, other_key});
  endtask

  // T4 with exclusive acquires
  task automatic trace_stall_exclusive(int fillers, int slot);
    bit [23:0] row_key;
    bit [23:0] other_key;
    trace_rows(row_key, other_key);
    trace_begin($sformatf("T4 stall point, exclusive c in slot %0d, %0d fillers", slot, fillers));
    merge_hold = 1;
    for (int i = 0; i <= fillers; i++)
      send_op(SOP_READ_ROW, filler_key);
    send(acquire_item(row_key, 1'b1));
    send(acquire_item(row_key, 1'b1), slot - 2);
    tick(fillers + 8);
    merge_hold = 0;
    trace_end('{row_key, other_key});
  endtask

  // T4 same-row bursts
  task automatic trace_stall_burst(int round);
    bit [23:0] row_key;
    bit [23:0] other_key;
    trace_rows(row_key, other_key);
    for (int i = 0; i < 4; i++)
      send_acquire(row_key, 1'b0);
    wait_quiet();
    trace_begin($sformatf("T4 same-row burst %0d with the grant side held", round));
    merge_hold = 1;
    for (int i = 0; i < 24; i++)
      if (i % 3 == round % 3 && hold_count[row_key] > 0)
        send(release_held(row_key));
      else
        send_acquire(row_key, rng.chance(40));
    tick(8 + 4 * round);
    merge_hold = 0;
    trace_end('{row_key, other_key});
  endtask

  // T5 freed-row FIFO
  task automatic trace_freed_fifo(int slot);
    bit [23:0] row_key;
    bit [23:0] other_key;
    trace_rows(row_key, other_key);
    send_acquire(other_key, 1'b0);
    send(acquire_item(other_key, 1'b1, 0));
    send_acquire(other_key, 1'b0);
    send_acquire(row_key, 1'b1);
    send(acquire_item(row_key, 1'b0, 0));
    send_acquire(row_key, 1'b1);
    wait_quiet();
    trace_begin($sformatf("T5 freed-row FIFO, release of R %0d slots after that of Q%s", slot, filled()));
    at_slot(0, release_item(other_key));
    at_slot(slot, release_item(row_key));
    play();
    trace_end('{row_key, other_key});
  endtask

  // T8 release in a dequeue run
  task automatic trace_release_in_run(int slot, int delay);
    bit [23:0] row_key;
    bit [23:0] other_key;
    slice_request first;
    slice_request second;
    trace_rows(row_key, other_key);
    first = acquire_item(row_key, 1'b0, delay);
    second = acquire_item(row_key, 1'b0);
    send_acquire(row_key, 1'b1);
    send(first);
    send(second);
    wait_quiet();
    trace_begin($sformatf("T8 release in a dequeue run, exclusive X in slot %0d, %s",
                          slot, $sformatf("S1 released %0d cycles after its grant%s", delay, filled())));
    at_slot(0, release_item(row_key));
    at_slot(slot, acquire_item(row_key, 1'b1));
    play();
    wait_quiet(600);
    check_run(first, second);
    trace_end('{row_key, other_key});
  endtask

  // T10 head-read cycle
  task automatic trace_head_read(int slot);
    bit [23:0] row_key;
    bit [23:0] other_key;
    trace_rows(row_key, other_key);
    trace_begin($sformatf("T10 head-read cycle, shared w2 in slot %0d%s", slot, filled()));
    at_slot(1, acquire_item(row_key, 1'b1));
    at_slot(3, acquire_item(row_key, 1'b0));
    at_slot(4, release_item(row_key));
    at_slot(slot, acquire_item(row_key, 1'b0));
    play();
    trace_end('{row_key, other_key});
  endtask

  // T11 second-waiter read cycle
  task automatic trace_second_read(int slot);
    bit [23:0] row_key;
    bit [23:0] other_key;
    trace_rows(row_key, other_key);
    send_acquire(other_key, 1'b1);
    send_acquire(other_key, 1'b1);
    send_acquire(row_key, 1'b1);
    send_acquire(row_key, 1'b0);
    send_acquire(row_key, 1'b0);
    wait_quiet();
    trace_begin($sformatf("T11 second-waiter read, shared w3 in slot %0d%s", slot, filled()));
    at_slot(0, release_item(other_key));
    at_slot(1, release_item(row_key));
    at_slot(slot, acquire_item(row_key, 1'b0));
    play();
    trace_end('{row_key, other_key});
  endtask

  // T12 link window
  task automatic trace_link_window(int slot);
    bit [23:0] row_key;
    bit [23:0] other_key;
    slice_request first;
    slice_request second;
    trace_rows(row_key, other_key);
    trace_begin($sformatf("T12 link window, exclusive d in slot %0d%s", slot, filled()));
    first = acquire_item(row_key, 1'b0);
    second = acquire_item(row_key, 1'b0);
    at_slot(0, acquire_item(row_key, 1'b1));
    at_slot(1, first);
    at_slot(2, second);
    at_slot(3, release_item(row_key));
    at_slot(slot, acquire_item(row_key, 1'b1));
    play();
    wait_quiet(600);
    check_run(first, second);
    trace_end('{row_key, other_key});
  endtask

  // last request over six slots
  task automatic test_model_traces();
    int room;
    trace_row = 0;
    traces_played = 0;
    traces_failed = 0;
    for (int fill = 0; fill < 2; fill++) begin
      trace_fill = fill[0];
      for (int offset = 1; offset <= 6; offset++) begin
        trace_link_bypass(3 + offset);
        trace_word_bypass(3 + offset);
        trace_second_freed_row(4 + offset);
        trace_freed_fifo(offset);
        for (int delay = 0; delay < 6; delay++)
          trace_release_in_run(offset, delay);
        trace_head_read(4 + offset);
        trace_second_read(1 + offset);
        trace_link_window(3 + offset);
      end
    end
    trace_fill = 0;
    measure_stall_room(room);
    $display("model_traces: %0d requests taken with the grant side held", room);
    for (int fillers = room - 14; fillers <= room - 4; fillers++)
      trace_stall_full_count(fillers);
    for (int fillers = room - 10; fillers <= room - 3; fillers++)
      for (int slot = 2; slot <= 7; slot++)
        trace_stall_exclusive(fillers, slot);
    for (int round = 0; round < 8; round++)
      trace_stall_burst(round);
    $display("model_traces: %0d traces played, %0d failed", traces_played, traces_failed);
    end_test();
  endtask

  task automatic run_test();
    tick(2);
    rst_n = 1'b0;
    tick(4);
    rst_n = 1'b1;
    wait_credits();
    case (test)
      "same_row": test_same_row();
      "hazards": test_hazards();
      "backpressure": test_backpressure();
      "directed": test_directed();
      "many_waiters": test_many_waiters();
      "random": test_random();
      "reset": test_reset();
      "model_traces": test_model_traces();
      default: begin
        fail($sformatf("unknown test %s", test));
        finish_run();
      end
    endcase
  endtask

  // START
  initial begin
    test = "same_row";
    seed = 1;
    period_ns = 1.176;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    rng = new(64'(seed) * 64'h0000_0100_0000_01B3 + 64'(test.len()) + 64'h5);
    slice_index = seed % SLICES;
    model = new(slice_index);
    cycle = 0;
    judged = 0;
    in_reset = 0;
    reset_edges = 0;
    reset_released = 0;
    next_id = 0;
    requests_taken = 0;
    dequeue_results = 0;
    latency_exact = 0;
    latency_checked = 0;
    latency_credit = 1;
    latency_result = 5;
    generator = GEN_NONE;
    gap_percent = 0;
    merge_hold = 0;
    merge_delay_percent = 0;
    measuring = 0;
    runs_left_waiting = 0;
    send_now = null;
    reset_state();
    cycle_limit = 100000;
    clk = 0;
    rst_n = 1'b0;
    req_valid = 1'b0;
    req_data = 0;
    gnt_credit = 1'b0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      run_test();
    join_none
  end

endmodule
