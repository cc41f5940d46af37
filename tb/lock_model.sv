package lock_model_pkg;

  // SIZES
  localparam int SLICES = 4;
  localparam int ROWS = 512;
  localparam int BANK_SIZE = 128;
  localparam int CONTEXTS = 512;
  localparam int RESERVE = 16;          // CONTEXT_RESERVE after reset
  localparam int RESERVE_MAX = 512;
  localparam int MAX_SHARED = 511;
  localparam int STATS = 10;

  // HEADER OPCODES
  localparam int OP_ACQUIRE = 0;
  localparam int OP_COMMIT = 1;
  localparam int OP_CFG_READ = 2;
  localparam int OP_CFG_WRITE = 3;

  // RESPONSE KINDS
  localparam int RSP_GRANT = 0;
  localparam int RSP_FORWARD = 1;
  localparam int RSP_BUSY = 2;
  localparam int RSP_COMMIT_ACK = 3;
  localparam int RSP_COMMIT_FWD = 4;
  localparam int RSP_CFG_DATA = 5;
  localparam int RSP_ERROR = 6;

  // CONFIGURATION STATUS
  localparam int ST_OK = 0;
  localparam int ST_ROW_TAKEN = 1;
  localparam int ST_ALREADY_INSTALLED = 2;
  localparam int ST_NOT_INSTALLED = 3;
  localparam int ST_ROW_BUSY = 4;
  localparam int ST_BAD_ADDRESS = 5;
  localparam int ST_BAD_VALUE = 6;

  // SLICE OPERATIONS
  localparam int SOP_ACQUIRE = 0;
  localparam int SOP_RELEASE = 1;
  localparam int SOP_INSTALL = 2;
  localparam int SOP_REMOVE = 3;
  localparam int SOP_READ_ROW = 4;
  localparam int SOP_READ_STAT = 5;

  // SLICE RESULT KINDS
  localparam int RES_GRANT = 0;
  localparam int RES_FORWARD = 1;
  localparam int RES_BUSY = 2;
  localparam int RES_HIT = 3;
  localparam int RES_MISS = 4;
  localparam int RES_NO_HOLDER = 5;
  localparam int RES_CONFIG = 6;

  // STATISTICS
  localparam int STAT_GRANTED = 0;
  localparam int STAT_QUEUED = 1;
  localparam int STAT_FORWARDED = 2;
  localparam int STAT_BUSY = 3;
  localparam int STAT_RELEASED = 4;
  localparam int STAT_NO_HOLDER = 5;
  localparam int STAT_MISSED = 6;
  localparam int STAT_DEQUEUED = 7;
  localparam int STAT_INSTALLED = 8;
  localparam int STAT_REMOVED = 9;

  // TOP REGISTERS
  localparam bit [63:0] ID_VALUE = 64'h4C4F434B_00000002;
  localparam int ADDR_ID = 16'h0000;
  localparam int ADDR_SCRATCH = 16'h0001;
  localparam int ADDR_HEADERS = 16'h0002;
  localparam int ADDR_RESPONSES = 16'h0003;
  localparam int ADDR_BUSY_CONTEXT = 16'h0004;
  localparam int ADDR_CONTEXTS_FREE = 16'h0005;
  localparam int ADDR_ERRORS = 16'h0006;
  localparam int ADDR_RESERVE = 16'h0007;
  localparam int ADDR_INSTALL = 16'h0100;
  localparam int ADDR_REMOVE = 16'h0101;
  localparam int ADDR_READ_ROW = 16'h0102;
  localparam int ADDR_STATS = 16'h0200;

  // FAILURES
  int errors = 0;
  int notes = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL @%0t: %s", $realtime, text);
    if (errors == 40)
      $display("BENCH FAIL: further failures are counted only");
  endfunction

  // A named check of the bench. Its failure is always printed, so that it can
  // be found in a run with many other failures.
  function automatic void fail_check(string check, string text);
    errors++;
    $display("BENCH FAIL @%0t: check %s: %s", $realtime, check, text);
  endfunction

  function automatic void note(string text);
    notes++;
    if (notes <= 200)
      $display("note @%0t: %s", $realtime, text);
  endfunction

  // KEYS
  function automatic bit [10:0] key_hash(bit [23:0] key);
    return key[10:0] ^ key[21:11] ^ {9'b0, key[23:22]};
  endfunction

  function automatic int key_slice(bit [23:0] key);
    bit [10:0] hash;
    hash = key_hash(key);
    return int'(hash[1:0]);
  endfunction

  function automatic int key_row(bit [23:0] key);
    bit [10:0] hash;
    hash = key_hash(key);
    return int'(hash[10:2]);
  endfunction

  // A key on the given slice and row, with its own upper bits.
  function automatic bit [23:0] make_key(int slice, int row, bit [12:0] upper);
    bit [23:0] key;
    bit [10:0] hash;
    hash = {row[8:0], slice[1:0]};
    key[23:11] = upper;
    key[10:0] = hash ^ key[21:11] ^ {9'b0, key[23:22]};
    return key;
  endfunction

  // RANDOM NUMBERS
  class prng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      bit [63:0] value;
      if (limit <= 1)
        return 0;
      value = next();
      return int'(value % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(1000) < percent * 10;
    endfunction

    function bit chance_permille(int permille);
      return below(1000) < permille;
    endfunction
  endclass

  // WAITERS AND ROWS
  class waiter;
    int handle;          // context at the slice, request id at the top
    bit exclusive;
    int bank;            // waiter bank, -1 while the bench cannot tell
    bit tentative;       // BUSY with status 2 may still replace it
    bit granted;         // granted by the model
    bit observed;        // its grant was seen
    bit in_low;          // counted in the certain bank use

    function new(int handle, bit exclusive);
      this.handle = handle;
      this.exclusive = exclusive;
      bank = -1;
      tentative = 0;
      granted = 0;
      observed = 0;
      in_low = 0;
    endfunction
  endclass

  class row_state;
    bit [23:0] tag;
    bit tag_known;
    bit installed;
    bit exclusive;
    bit mode_known;
    int count;
    waiter queue[$];     // waiting, oldest first
    waiter pending[$];   // granted by the model, grant not yet seen
    int unresolved;      // acquires that may wait in the hardware queue

    function new();
      clear();
    endfunction

    function void clear();
      tag = 0;
      tag_known = 1;
      installed = 0;
      exclusive = 0;
      mode_known = 1;
      count = 0;
      queue.delete();
      pending.delete();
      unresolved = 0;
    endfunction
  endclass

  // What the model expects of one slice operation.
  class slice_outcome;
    int op;
    int kind;
    bit queued;          // the grant comes later, from the dequeue engine
    bit ambiguous;       // granted at once by the model, the engine may grant it instead
    bit busy_possible;   // BUSY with status 2 is accepted in place of the outcome
    bit race;            // a release that may meet its row before the dequeue engine does
    bit exclusive;
    bit [23:0] key;
    int row_index;
    int status;
    bit [63:0] data;
    waiter entry;        // the waiter of a queued or ambiguous acquire
    waiter granted[$];   // waiters granted by this release
    waiter snapshot[$];  // grants pending on the row when the operation was applied
    // row read
    bit row_read;
    bit [23:0] snap_tag;
    bit snap_tag_known;
    bit snap_installed;
    bit snap_exclusive;
    bit snap_mode_known;
    int snap_count;
    int snap_length;
    int snap_head_bank;
    int snap_tail_bank;
    bit snap_exact;
    // statistic read
    bit stat_read;
    int stat_index;
    int stat_value[STATS];
    int stat_ambiguous;
    int stat_busy_open;
    int stat_forward_open;

    function new();
      op = 0;
      kind = 0;
      queued = 0;
      ambiguous = 0;
      busy_possible = 0;
      race = 0;
      exclusive = 0;
      key = 0;
      row_index = 0;
      status = 0;
      data = 0;
      entry = null;
      row_read = 0;
      stat_read = 0;
      stat_index = 0;
      snap_exact = 1;
    endfunction
  endclass

  // SLICE MODEL
  class slice_model;
    int index;
    row_state rows[ROWS];
    int used_low[2];     // waiter entries in use for certain
    int used_high[2];    // waiter entries that may be in use
    int stat[STATS];
    int ambiguous_total;
    int busy_open;
    int forward_open;
    int dequeue_seen;
    int ambiguous_seen;
    int waiting;
    int pending_total;
    int unresolved_total;

    function new(int index);
      this.index = index;
      foreach (rows[i])
        rows[i] = new();
      clear();
    endfunction

    function void clear();
      foreach (rows[i])
        rows[i].clear();
      used_low = '{0, 0};
      used_high = '{0, 0};
      foreach (stat[i])
        stat[i] = 0;
      ambiguous_total = 0;
      busy_open = 0;
      forward_open = 0;
      dequeue_seen = 0;
      ambiguous_seen = 0;
      waiting = 0;
      pending_total = 0;
      unresolved_total = 0;
    endfunction

    function row_state row_of(bit [23:0] key);
      return rows[key_row(key)];
    endfunction

    function bit hit(bit [23:0] key);
      row_state row;
      row = row_of(key);
      return row.installed && row.tag == key;
    endfunction

    // BANK USE
    function void use_entry(waiter entry, bit may0, bit may1);
      if (entry.bank >= 0 && !entry.tentative) begin
        used_low[entry.bank]++;
        used_high[entry.bank]++;
        entry.in_low = 1;
      end else begin
        if (may0)
          used_high[0]++;
        if (may1)
          used_high[1]++;
        entry.in_low = 0;
        if (!may0)
          entry.bank = 1;
        else if (!may1)
          entry.bank = 0;
      end
    endfunction

    // The entry is free in the model but may still be in use in the hardware.
    function void leave_low(waiter entry);
      if (entry.in_low) begin
        used_low[entry.bank]--;
        entry.in_low = 0;
      end
    endfunction

    function void free_entry(waiter entry, bit may0, bit may1);
      leave_low(entry);
      if (entry.bank == 0 || (entry.bank < 0 && may0))
        used_high[0]--;
      if (entry.bank == 1 || (entry.bank < 0 && may1))
        used_high[1]--;
    endfunction

    // Where the hardware may put a new waiter of this row: the needed banks and the outcome.
    function void append_choice(row_state row, output bit may0, output bit may1,
                                output bit must_busy, output bit may_busy);
      bit scenario_tail;
      bit scenario_empty;
      int tail_bank;
      bit both_full_low;
      bit both_full_high;
      may0 = 0;
      may1 = 0;
      must_busy = 1;
      may_busy = 0;
      scenario_tail = 0;
      scenario_empty = 0;
      tail_bank = -1;
      if (row.queue.size() > 0) begin
        scenario_tail = 1;
        tail_bank = row.queue[$].bank;
      end else if (row.pending.size() > 0) begin
        scenario_tail = 1;
        scenario_empty = 1;
        tail_bank = row.pending[$].bank;
      end else begin
        scenario_empty = 1;
      end
      if (scenario_tail) begin
        for (int bank = 0; bank < 2; bank++) begin
          if (tail_bank >= 0 && bank == tail_bank)
            continue;
          if (used_low[bank] < BANK_SIZE) begin
            if (bank == 0) may0 = 1;
            else may1 = 1;
          end
          if (used_high[bank] >= BANK_SIZE)
            may_busy = 1;
          if (used_low[bank] < BANK_SIZE)
            must_busy = 0;
        end
      end
      if (scenario_empty) begin
        both_full_low = used_low[0] >= BANK_SIZE && used_low[1] >= BANK_SIZE;
        both_full_high = used_high[0] >= BANK_SIZE && used_high[1] >= BANK_SIZE;
        if (used_low[0] < BANK_SIZE)
          may0 = 1;
        if (used_high[0] >= BANK_SIZE && used_low[1] < BANK_SIZE)
          may1 = 1;
        if (both_full_high)
          may_busy = 1;
        if (!both_full_low)
          must_busy = 0;
      end
    endfunction

    // OPERATIONS
    function slice_outcome acquire(bit [23:0] key, bit exclusive, int handle);
      slice_outcome outcome;
      row_state row;
      waiter entry;
      bit may0, may1, must_busy, may_busy;
      outcome = new();
      outcome.op = SOP_ACQUIRE;
      outcome.key = key;
      outcome.exclusive = exclusive;
      outcome.row_index = key_row(key);
      row = rows[outcome.row_index];
      if (!row.installed || row.tag != key) begin
        outcome.kind = RES_FORWARD;
        stat[STAT_FORWARDED]++;
        return outcome;
      end
      if (row.queue.size() == 0 &&
          (row.count == 0 || (!row.exclusive && !exclusive && row.count < MAX_SHARED))) begin
        outcome.kind = RES_GRANT;
        if (row.pending.size() > 0) begin
          // The hardware may still hold the granted run in its queue and queue this acquire behind it.
          append_choice(row, may0, may1, must_busy, may_busy);
          outcome.ambiguous = 1;
          outcome.busy_possible = may_busy;
          outcome.snapshot = row.pending;
          entry = new(handle, exclusive);
          entry.tentative = 1;
          use_entry(entry, may0 | may_busy, may1 | may_busy);
          outcome.entry = entry;
          row.unresolved++;
          unresolved_total++;
          ambiguous_total++;
          if (may_busy)
            busy_open++;
        end
        if (row.count == 0)
          row.exclusive = exclusive;
        row.mode_known = 1;
        row.count++;
        stat[STAT_GRANTED]++;
        return outcome;
      end
      append_choice(row, may0, may1, must_busy, may_busy);
      if (must_busy) begin
        outcome.kind = RES_BUSY;
        outcome.status = 2;
        stat[STAT_BUSY]++;
        return outcome;
      end
      entry = new(handle, exclusive);
      if (may0 && !may1)
        entry.bank = 0;
      else if (may1 && !may0)
        entry.bank = 1;
      entry.tentative = may_busy;
      use_entry(entry, may0, may1);
      row.queue.push_back(entry);
      waiting++;
      stat[STAT_QUEUED]++;
      outcome.kind = RES_GRANT;
      outcome.queued = 1;
      outcome.entry = entry;
      outcome.busy_possible = may_busy;
      if (may_busy)
        busy_open++;
      return outcome;
    endfunction

    // Grant the run at the head of the queue, as the interface's order rule does at once.
    function void dequeue_run(row_state row, slice_outcome outcome);
      waiter first;
      waiter entry;
      first = row.queue.pop_front();
      grant_waiter(row, first, outcome);
      row.exclusive = first.exclusive;
      row.mode_known = 1;
      if (!first.exclusive)
        while (row.queue.size() > 0 && !row.queue[0].exclusive && row.count < MAX_SHARED) begin
          entry = row.queue.pop_front();
          grant_waiter(row, entry, outcome);
        end
    endfunction

    function void grant_waiter(row_state row, waiter entry, slice_outcome outcome);
      row.count++;
      entry.granted = 1;
      row.pending.push_back(entry);
      pending_total++;
      leave_low(entry);
      waiting--;
      stat[STAT_DEQUEUED]++;
      if (outcome != null)
        outcome.granted.push_back(entry);
    endfunction

    function slice_outcome release_key(bit [23:0] key);
      slice_outcome outcome;
      row_state row;
      outcome = new();
      outcome.op = SOP_RELEASE;
      outcome.key = key;
      outcome.row_index = key_row(key);
      row = rows[outcome.row_index];
      if (!row.installed || row.tag != key) begin
        outcome.kind = RES_MISS;
        stat[STAT_MISSED]++;
      end else if (row.count == 0) begin
        outcome.kind = RES_NO_HOLDER;
        stat[STAT_NO_HOLDER]++;
      end else begin
        outcome.kind = RES_HIT;
        // A release by a client that holds nothing the bench is sure of can find the row free
        // while the dequeue engine has yet to grant its waiters.
        if (row.count - row.pending.size() - row.unresolved <= 0)
          outcome.race = 1;
        stat[STAT_RELEASED]++;
        row.count--;
        if (row.count == 0 && row.queue.size() > 0)
          dequeue_run(row, outcome);
      end
      return outcome;
    endfunction

    function slice_outcome install(bit [23:0] key);
      slice_outcome outcome;
      row_state row;
      outcome = new();
      outcome.op = SOP_INSTALL;
      outcome.key = key;
      outcome.kind = RES_CONFIG;
      outcome.row_index = key_row(key);
      row = rows[outcome.row_index];
      if (row.installed) begin
        outcome.status = row.tag == key ? ST_ALREADY_INSTALLED : ST_ROW_TAKEN;
      end else begin
        outcome.status = ST_OK;
        row.tag = key;
        row.tag_known = 1;
        row.installed = 1;
        row.count = 0;
        row.mode_known = 0;
        stat[STAT_INSTALLED]++;
      end
      return outcome;
    endfunction

    function slice_outcome remove(bit [23:0] key);
      slice_outcome outcome;
      row_state row;
      outcome = new();
      outcome.op = SOP_REMOVE;
      outcome.key = key;
      outcome.kind = RES_CONFIG;
      outcome.row_index = key_row(key);
      row = rows[outcome.row_index];
      if (!row.installed || row.tag != key)
        outcome.status = ST_NOT_INSTALLED;
      else if (row.count > 0 || row.queue.size() > 0 || row.pending.size() > 0)
        outcome.status = ST_ROW_BUSY;
      else begin
        outcome.status = ST_OK;
        row.clear();
        stat[STAT_REMOVED]++;
      end
      return outcome;
    endfunction

    function slice_outcome read_row(bit [23:0] key);
      slice_outcome outcome;
      row_state row;
      outcome = new();
      outcome.op = SOP_READ_ROW;
      outcome.key = key;
      outcome.kind = RES_CONFIG;
      outcome.status = ST_OK;
      outcome.row_index = key_row(key);
      row = rows[outcome.row_index];
      outcome.row_read = 1;
      outcome.snap_tag = row.tag;
      outcome.snap_tag_known = row.tag_known;
      outcome.snap_installed = row.installed;
      outcome.snap_exclusive = row.exclusive;
      outcome.snap_mode_known = row.mode_known;
      outcome.snap_count = row.count;
      outcome.snap_length = row.queue.size();
      outcome.snap_head_bank = row.queue.size() > 0 ? row.queue[0].bank : -1;
      outcome.snap_tail_bank = row.queue.size() > 0 ? row.queue[$].bank : -1;
      outcome.snapshot = row.pending;
      outcome.snap_exact = row.unresolved == 0;
      foreach (row.queue[i])
        if (row.queue[i].tentative)
          outcome.snap_exact = 0;
      return outcome;
    endfunction

    function slice_outcome read_stat(int index);
      slice_outcome outcome;
      outcome = new();
      outcome.op = SOP_READ_STAT;
      outcome.kind = RES_CONFIG;
      outcome.stat_index = index;
      if (index > 9) begin
        outcome.status = ST_BAD_ADDRESS;
        return outcome;
      end
      outcome.status = ST_OK;
      outcome.stat_read = 1;
      foreach (stat[i])
        outcome.stat_value[i] = stat[i];
      outcome.stat_ambiguous = ambiguous_total;
      outcome.stat_busy_open = busy_open;
      outcome.stat_forward_open = forward_open;
      return outcome;
    endfunction

    function slice_outcome reserved_op();
      slice_outcome outcome;
      outcome = new();
      outcome.op = 6;
      outcome.kind = RES_CONFIG;
      outcome.status = ST_BAD_ADDRESS;
      return outcome;
    endfunction

    // OBSERVATIONS
    // A grant from the dequeue engine for a waiter that the model queued.
    function string observe_dequeue(slice_outcome outcome);
      waiter entry;
      row_state row;
      entry = outcome.entry;
      row = rows[outcome.row_index];
      if (!entry.granted) begin
        foreach (row.queue[i])
          if (row.queue[i] == entry)
            return $sformatf("grant for a waiter that is still number %0d in the queue of row %0d (length %0d, count %0d)",
                             i, outcome.row_index, row.queue.size(), row.count);
        return "grant for a waiter that the model does not hold";
      end
      if (row.pending.size() == 0 || row.pending[0] != entry) begin
        foreach (row.pending[i])
          if (row.pending[i] == entry)
            return $sformatf("grant out of queue order on row %0d: %0d earlier waiters of the same run not granted yet",
                             outcome.row_index, i);
        return "grant for a waiter that was already granted";
      end
      void'(row.pending.pop_front());
      pending_total--;
      entry.observed = 1;
      if (entry.tentative)
        busy_open--;
      free_entry(entry, 1, 1);
      dequeue_seen++;
      return "";
    endfunction

    // The grant of an acquire that the model granted at once while the row had a run pending.
    function string observe_ambiguous(slice_outcome outcome);
      row_state row;
      row = rows[outcome.row_index];
      foreach (outcome.snapshot[i])
        if (!outcome.snapshot[i].observed)
          return $sformatf("grant on row %0d overtook a waiter that the dequeue engine had to grant first", outcome.row_index);
      if (outcome.busy_possible)
        busy_open--;
      free_entry(outcome.entry, 1, 1);
      outcome.entry.observed = 1;
      row.unresolved--;
      unresolved_total--;
      ambiguous_seen++;
      return "";
    endfunction

    // BUSY with status 2 seen where the model had granted or queued the acquire.
    function void undo_acquire(slice_outcome outcome);
      row_state row;
      waiter entry;
      row = rows[outcome.row_index];
      entry = outcome.entry;
      busy_open--;
      stat[STAT_BUSY]++;
      if (outcome.ambiguous) begin
        stat[STAT_GRANTED]--;
        row.unresolved--;
        unresolved_total--;
        free_entry(entry, 1, 1);
        row.count--;
      end else begin
        stat[STAT_QUEUED]--;
        if (entry.granted) begin
          foreach (row.pending[i])
            if (row.pending[i] == entry) begin
              row.pending.delete(i);
              pending_total--;
              break;
            end
          row.count--;
          stat[STAT_DEQUEUED]--;
        end else begin
          foreach (row.queue[i])
            if (row.queue[i] == entry) begin
              row.queue.delete(i);
              break;
            end
          waiting--;
        end
        free_entry(entry, 1, 1);
        // Later waiters chose their banks from this one, so their banks are no longer known.
        foreach (row.queue[i])
          if (row.queue[i].bank >= 0 && row.queue[i].in_low) begin
            used_low[row.queue[i].bank]--;
            used_high[1 - row.queue[i].bank]++;
            row.queue[i].in_low = 0;
            row.queue[i].bank = -1;
          end
      end
      if (row.count == 0 && row.queue.size() > 0)
        dequeue_run(row, null);
    endfunction

    // BUSY with status 1 seen where the model gave the acquire to the slice.
    // The slice never saw it, so its outcome is taken back.
    function void withdraw_acquire(slice_outcome outcome);
      row_state row;
      waiter entry;
      row = rows[outcome.row_index];
      entry = outcome.entry;
      case (outcome.kind)
        RES_FORWARD: stat[STAT_FORWARDED]--;
        RES_BUSY: stat[STAT_BUSY]--;
        default: begin
          if (outcome.busy_possible)
            busy_open--;
          if (outcome.ambiguous) begin
            stat[STAT_GRANTED]--;
            row.unresolved--;
            unresolved_total--;
            free_entry(entry, 1, 1);
            row.count--;
          end else if (outcome.queued) begin
            stat[STAT_QUEUED]--;
            if (entry.granted) begin
              foreach (row.pending[i])
                if (row.pending[i] == entry) begin
                  row.pending.delete(i);
                  pending_total--;
                  break;
                end
              row.count--;
              stat[STAT_DEQUEUED]--;
            end else begin
              foreach (row.queue[i])
                if (row.queue[i] == entry) begin
                  row.queue.delete(i);
                  break;
                end
              waiting--;
            end
            free_entry(entry, 1, 1);
          end else begin
            stat[STAT_GRANTED]--;
            row.count--;
          end
          if (row.count == 0 && row.queue.size() > 0)
            dequeue_run(row, null);
        end
      endcase
    endfunction

    // A release sent blind into a dequeue run found the row still free: it was dropped.
    function void undo_release(slice_outcome outcome);
      row_state row;
      row = rows[outcome.row_index];
      row.count++;
      stat[STAT_RELEASED]--;
      stat[STAT_NO_HOLDER]++;
      outcome.kind = RES_NO_HOLDER;
    endfunction

    // CHECKS OF RESULT DATA
    function string check_row_word(slice_outcome outcome, bit [63:0] word);
      int behind;
      int count;
      int length;
      int head_bank;
      int tail_bank;
      waiter first_unseen;
      waiter last_unseen;
      string text;
      behind = 0;
      first_unseen = null;
      last_unseen = null;
      foreach (outcome.snapshot[i])
        if (!outcome.snapshot[i].observed) begin
          behind++;
          if (first_unseen == null)
            first_unseen = outcome.snapshot[i];
          last_unseen = outcome.snapshot[i];
        end
      count = outcome.snap_count - behind;
      length = outcome.snap_length + behind;
      head_bank = behind > 0 ? first_unseen.bank : outcome.snap_head_bank;
      tail_bank = outcome.snap_length > 0 ? outcome.snap_tail_bank : (behind > 0 ? last_unseen.bank : -1);
      text = "";
      if (word[63:60] != 0)
        text = {text, " reserved bits set"};
      if (word[24] != outcome.snap_installed)
        text = {text, $sformatf(" installed %0d expected %0d", word[24], outcome.snap_installed)};
      if (outcome.snap_tag_known && word[23:0] != outcome.snap_tag)
        text = {text, $sformatf(" tag %06h expected %06h", word[23:0], outcome.snap_tag)};
      if (outcome.snap_exact) begin
        if (int'(word[34:26]) != count)
          text = {text, $sformatf(" holder count %0d expected %0d", word[34:26], count)};
        if (int'(word[59:51]) != length)
          text = {text, $sformatf(" queue length %0d expected %0d", word[59:51], length)};
        if (count > 0 && behind == 0 && outcome.snap_mode_known && word[25] != outcome.snap_exclusive)
          text = {text, $sformatf(" mode %0d expected %0d", word[25], outcome.snap_exclusive)};
        if (count > 0 && behind > 0 && word[25] != 0)
          text = {text, " mode exclusive during a shared run"};
        if (length > 0 && head_bank >= 0 && word[42] != head_bank[0])
          text = {text, $sformatf(" head entry %02h in bank %0d, expected bank %0d", word[42:35], word[42], head_bank)};
        if (length > 0 && tail_bank >= 0 && word[50] != tail_bank[0])
          text = {text, $sformatf(" tail entry %02h in bank %0d, expected bank %0d", word[50:43], word[50], tail_bank)};
        if (length == 1 && word[42:35] != word[50:43])
          text = {text, " head and tail differ in a queue of one"};
        if (length > 1 && word[42:35] == word[50:43])
          text = {text, " head equals tail in a longer queue"};
      end
      return text;
    endfunction

    function string check_stat(slice_outcome outcome, bit [31:0] value);
      int low;
      int high;
      int index;
      int ambiguous;
      int busy;
      index = outcome.stat_index;
      ambiguous = outcome.stat_ambiguous;
      busy = outcome.stat_busy_open;
      low = outcome.stat_value[index];
      high = low;
      case (index)
        STAT_GRANTED: low = low - ambiguous - busy;
        STAT_QUEUED: begin
          low = low - busy;
          high = high + ambiguous;
        end
        STAT_FORWARDED: high = high + outcome.stat_forward_open;
        STAT_BUSY: high = high + busy;
        STAT_DEQUEUED: begin
          low = dequeue_seen;
          high = dequeue_seen + ambiguous_seen;
        end
        default: ;
      endcase
      if (low < 0)
        low = 0;
      if (int'(value) < low || int'(value) > high)
        return $sformatf("statistic %0d of slice %0d is %0d, expected %0d to %0d", index, this.index, value, low, high);
      return "";
    endfunction

    // The idle slice: every statistic exact once nothing is in flight.
    function int idle_stat(int index);
      if (index == STAT_DEQUEUED)
        return dequeue_seen;
      return stat[index];
    endfunction

    function bit idle();
      return pending_total == 0 && unresolved_total == 0 && busy_open == 0 && forward_open == 0;
    endfunction
  endclass

  // TIMESTAMPS
  // ts_value steps through base + n * step, one value per ts_clk edge, so a value names its sample.
  class stamp_checker;
    bit [63:0] base;
    bit [63:0] step;
    realtime starts[$];
    realtime ts_fall;
    realtime ts_release;
    bit ts_in_reset;
    realtime zero_until;
    bit [63:0] last_grant;
    bit have_last;
    realtime margin;
    int checked;
    int checked_window;
    bit both;
    realtime both_release;
    int checked_both;

    function new(bit [63:0] base, bit [63:0] step);
      this.base = base;
      this.step = step;
      starts.delete();
      ts_fall = 0;
      ts_release = 0;
      ts_in_reset = 1;
      zero_until = 1.0e12;
      last_grant = 0;
      have_last = 0;
      margin = 3 * 6.4 + 4 * 1.2;
      checked = 0;
      checked_window = 0;
      both = 0;
      both_release = 0;
      checked_both = 0;
    endfunction

    // Sample n of ts_value is held from this time on.
    function void note_value(longint count, realtime at);
      if (count == starts.size())
        starts.push_back(at);
    endfunction

    function void note_ts_reset(bit asserted, realtime at);
      if (asserted) begin
        ts_in_reset = 1;
        ts_fall = at;
        both = 0;
        if (at < zero_until)
          zero_until = 1.0e12;
      end else begin
        ts_in_reset = 0;
        ts_release = at;
        if (both)
          both_release = at;
        if (zero_until >= 1.0e12)
          zero_until = at + 64.0 + margin;
      end
    endfunction

    // A core reset that ends while ts_rst_n is low is one of both resets: grants carry 0
    // until a sample taken after the timestamp reset ends.
    function void note_core_reset(realtime released);
      have_last = 0;
      both = ts_in_reset;
      if (ts_in_reset)
        zero_until = 1.0e12;
      else
        zero_until = released + 64.0 + margin;
    endfunction

    // transfer: the edge of the response's transfer; ready_held: rsp_ready was 1 in the 20 cycles before it
    function string check(bit [63:0] value, realtime transfer, bit ready_held);
      realtime low;
      realtime held_from;
      realtime held_to;
      bit [63:0] offset;
      longint count;
      checked++;
      if (value == 0) begin
        if (transfer < zero_until)
          return "";
        return "grant carries timestamp 0";
      end
      offset = value - base;
      count = longint'(offset / step);
      if (value < base || offset % step != 0 || count >= starts.size())
        return $sformatf("timestamp %016h was never held by ts_value (a mixture of two samples?)", value);
      held_from = starts[count];
      held_to = count + 1 < starts.size() ? starts[count + 1] : 1.0e12;
      if (both) begin
        checked_both++;
        if (ts_in_reset)
          return $sformatf("timestamp %016h after both resets, with ts_rst_n still low (0 expected)", value);
        if (held_to < both_release - 0.001)
          return $sformatf("timestamp %016h after both resets was held until %0.3f ns, before ts_rst_n rose at %0.3f ns",
                           value, held_to, both_release);
      end
      if (held_from > transfer + 0.001)
        return $sformatf("timestamp %016h was held only from %0.3f ns, after the transfer", value, held_from);
      low = -1.0e12;
      if (ready_held && !ts_in_reset && transfer >= ts_release + 64.0 + margin && transfer >= zero_until) begin
        low = transfer - 64.0;
        checked_window++;
      end
      if (held_to < low - 0.001)
        return $sformatf("timestamp %016h was held until %0.3f ns, more than 64 ns before the transfer at %0.3f ns",
                         value, held_to, transfer);
      if (have_last && value < last_grant)
        return $sformatf("timestamp %016h is below the previous grant's %016h", value, last_grant);
      last_grant = value;
      have_last = 1;
      return "";
    endfunction
  endclass

  // TOP REQUESTS
  class request;
    int id;
    bit [255:0] header;
    int opcode;
    bit [23:0] txn;
    bit [15:0] client;
    bit [15:0] seq;
    longint taken;
    realtime taken_at;
    int kind;
    bit [255:0] expect_bits;
    bit [255:0] expect_mask;
    bit holds_context;
    bit maybe_context;
    bit answered;
    bit lost;
    bit fifth_lane;
    int fifth_order;
    bit busy1_possible;
    int free_low_seen;
    int free_high_seen;
    int reserve_seen;
    // slice work
    int slice;
    int slice_order;
    int slot;
    bit contended;
    slice_outcome outcome;
    bit [23:0] key;
    bit exclusive;
    // commit
    int key_count;
    bit [23:0] keys[8];
    int per_slice_max;
    // configuration
    int address;
    bit range_check;
    longint range_low;
    longint range_high;
    bit row_word;
    bit stat_word;
    // a one-key commit sent blind into a dequeue run: its release may find no holder
    slice_outcome blind_release;
    // latency and order
    bit alone;           // nothing but queued waiters was in flight when it was taken
    bit triggered;       // a commit whose releases woke waiters
    bit pending_free;    // no dequeue was due on its slices when it was taken
    bit immediate;
    bit slice_immediate;

    function new();
      id = 0;
      header = 0;
      opcode = 0;
      kind = 0;
      expect_bits = 0;
      expect_mask = 0;
      holds_context = 0;
      maybe_context = 0;
      answered = 0;
      lost = 0;
      fifth_lane = 0;
      fifth_order = 0;
      busy1_possible = 0;
      slice = -1;
      slice_order = 0;
      slot = 0;
      contended = 0;
      outcome = null;
      key = 0;
      exclusive = 0;
      key_count = 0;
      per_slice_max = 0;
      address = 0;
      range_check = 0;
      range_low = 0;
      range_high = 0;
      row_word = 0;
      stat_word = 0;
      immediate = 0;
      slice_immediate = 0;
      blind_release = null;
      alone = 0;
      triggered = 0;
      pending_free = 0;
    endfunction

    function string name();
      return $sformatf("header %0d (op %0d client %04h seq %04h txn %06h taken at cycle %0d)",
                       id, opcode, client, seq, txn, taken);
    endfunction
  endclass

  function automatic bit [31:0] ids_key(bit [15:0] client, bit [15:0] seq);
    return {client, seq};
  endfunction

  // TOP MODEL
  class coordinator_model;
    slice_model slices[SLICES];
    request by_ids[bit [31:0]];
    bit blind_ids[bit [31:0]];   // commits that the bench sends into a dequeue run on purpose
    int next_id;
    // contexts in use as the bench sees them
    int contexts_low;
    int contexts_high;
    int context_slack;
    // top registers
    bit [63:0] scratch;
    int reserve;
    longint headers;
    longint responses;
    longint busy_context_taken;
    longint busy_context_sent;
    longint errors_taken;
    longint errors_sent;
    // order checks
    int fifth_taken;
    int fifth_seen;
    int slice_taken[SLICES];
    int slice_seen[SLICES];
    // slot model for the latency assertion
    longint lane_next[SLICES];
    // response port history
    longint transfer_cycles[$];
    longint slice_transfers[SLICES][$];
    longint context_transfers[$];
    longint last_take;
    longint ready_low_at;
    int outstanding;
    int queued_acquires;
    int latency_checked;
    int latency_exact;
    bit strict_latency;
    longint grants;
    longint busy1_count;

    function new();
      foreach (slices[i])
        slices[i] = new(i);
      context_slack = 0;
      strict_latency = 0;
      clear();
    endfunction

    function void clear();
      foreach (slices[i])
        slices[i].clear();
      by_ids.delete();
      contexts_low = 0;
      contexts_high = 0;
      scratch = 0;
      reserve = RESERVE;
      headers = 0;
      responses = 0;
      busy_context_taken = 0;
      busy_context_sent = 0;
      errors_taken = 0;
      errors_sent = 0;
      fifth_taken = 0;
      fifth_seen = 0;
      foreach (slice_taken[i]) begin
        slice_taken[i] = 0;
        slice_seen[i] = 0;
        lane_next[i] = 0;
      end
      transfer_cycles.delete();
      foreach (slice_transfers[i])
        slice_transfers[i].delete();
      context_transfers.delete();
      last_take = 0;
      ready_low_at = -1000;
      outstanding = 0;
      queued_acquires = 0;
    endfunction

    // A core reset: headers in flight are lost and every register reads 0.
    function void core_reset();
      foreach (by_ids[key])
        if (!by_ids[key].answered)
          by_ids[key].lost = 1;
      foreach (slices[i])
        slices[i].clear();
      contexts_low = 0;
      contexts_high = 0;
      scratch = 0;
      reserve = RESERVE;
      headers = 0;
      responses = 0;
      busy_context_taken = 0;
      busy_context_sent = 0;
      errors_taken = 0;
      errors_sent = 0;
      fifth_taken = 0;
      fifth_seen = 0;
      foreach (slice_taken[i]) begin
        slice_taken[i] = 0;
        slice_seen[i] = 0;
        lane_next[i] = 0;
      end
      outstanding = 0;
      queued_acquires = 0;
    endfunction

    // Ingress sees a context free two cycles after the transfer of its response.
    function int free_low();
      int lag;
      lag = 0;
      foreach (context_transfers[i])
        if (context_transfers[i] >= last_take - 2)
          lag++;
      return CONTEXTS - contexts_high - lag;
    endfunction

    function int waiting_total();
      int total;
      total = 0;
      foreach (slices[i])
        total += slices[i].waiting;
      return total;
    endfunction

    function int pending_total();
      int total;
      total = 0;
      foreach (slices[i])
        total += slices[i].pending_total + slices[i].unresolved_total;
      return total;
    endfunction

    // A context is free only after its response's transfer, so the block never sees more free
    // than the bench does.
    function int free_high();
      int slack;
      slack = contexts_low - waiting_total();
      if (slack > context_slack)
        slack = context_slack;
      if (slack < 0)
        slack = 0;
      return CONTEXTS - contexts_low + slack;
    endfunction

    // An acquire taken now might be answered BUSY with status 1.
    function bit busy1_band();
      return free_low() <= reserve + 1;
    endfunction

    function void expect_common(request item, int kind);
      item.kind = kind;
      item.expect_bits = 0;
      item.expect_mask = '1;
      item.expect_bits[2:0] = kind[2:0];
      item.expect_bits[63:8] = item.header[63:8];
    endfunction

    function int slot_for(int slice, longint cycle);
      longint slot;
      slot = lane_next[slice] > cycle + 3 ? lane_next[slice] : cycle + 3;
      lane_next[slice] = slot + 1;
      return int'(slot - (cycle + 3));
    endfunction

    // HEADER TAKEN
    function request take(bit [255:0] header, longint cycle, realtime at);
      request item;
      bit [31:0] ids;
      item = new();
      item.id = next_id++;
      item.header = header;
      item.opcode = int'(header[2:0]);
      item.txn = header[31:8];
      item.client = header[47:32];
      item.seq = header[63:48];
      item.taken = cycle;
      item.taken_at = at;
      last_take = cycle;
      ids = ids_key(item.client, item.seq);
      if (by_ids.exists(ids) && !by_ids[ids].answered && !by_ids[ids].lost)
        fail($sformatf("bench error: client %04h seq %04h reused while outstanding", item.client, item.seq));
      by_ids[ids] = item;
      headers++;
      item.alone = outstanding == waiting_total() && pending_total() == 0;
      outstanding++;
      case (item.opcode)
        OP_ACQUIRE: take_acquire(item, cycle);
        OP_COMMIT: take_commit(item, cycle);
        OP_CFG_READ, OP_CFG_WRITE: take_config(item, cycle);
        default: take_error(item);
      endcase
      return item;
    endfunction

    function void take_error(request item);
      expect_common(item, RSP_ERROR);
      item.fifth_lane = 1;
      item.fifth_order = fifth_taken++;
      item.immediate = 1;
      errors_taken++;
    endfunction

    function void take_acquire(request item, longint cycle);
      slice_model slice;
      item.key = item.header[87:64];
      item.exclusive = item.header[7];
      item.slice = key_slice(item.key);
      slice = slices[item.slice];
      expect_common(item, RSP_GRANT);
      item.expect_bits[7] = item.exclusive;
      item.expect_bits[87:64] = item.key;
      item.free_low_seen = free_low();
      item.free_high_seen = free_high();
      item.reserve_seen = reserve;
      if (free_high() <= reserve) begin
        item.kind = RSP_BUSY;
        item.expect_bits[2:0] = RSP_BUSY;
        item.expect_bits[91:88] = 1;
        item.fifth_lane = 1;
        item.fifth_order = fifth_taken++;
        item.immediate = 1;
        busy_context_taken++;
        return;
      end
      if (free_low() <= reserve) begin
        // Either BUSY with status 1 or the slice's answer. The bench offers only forwards here.
        item.busy1_possible = 1;
        item.maybe_context = 1;
        contexts_high++;
        busy_context_taken++;
        if (slice.hit(item.key))
          fail($sformatf("bench error: %s may be answered BUSY but would change its row", item.name()));
        item.kind = RSP_FORWARD;
        item.expect_bits[2:0] = RSP_FORWARD;
        slice.forward_open++;
        return;
      end
      item.holds_context = 1;
      contexts_low++;
      contexts_high++;
      item.slice_order = slice_taken[item.slice]++;
      item.slot = slot_for(item.slice, cycle);
      // A dequeue that can still take an issue slot ahead of this acquire counts as contention.
      item.contended = item.slot > 0 || slice.pending_total > 0 || slice.unresolved_total > 0;
      item.outcome = slice.acquire(item.key, item.exclusive, item.id);
      case (item.outcome.kind)
        RES_FORWARD: begin
          item.kind = RSP_FORWARD;
          item.expect_bits[2:0] = RSP_FORWARD;
          item.immediate = 1;
          item.slice_immediate = 1;
        end
        RES_BUSY: begin
          item.kind = RSP_BUSY;
          item.expect_bits[2:0] = RSP_BUSY;
          item.expect_bits[91:88] = 2;
          item.immediate = 1;
          item.slice_immediate = 1;
          item.contended = 1;
        end
        default: begin
          item.immediate = !item.outcome.queued && !item.outcome.ambiguous;
          item.slice_immediate = item.immediate && !item.outcome.busy_possible;
          if (item.outcome.queued)
            queued_acquires++;
        end
      endcase
      // The timestamp of a grant is judged on its own.
      if (item.kind == RSP_GRANT)
        item.expect_mask[255:192] = 0;
    endfunction

    function void take_commit(request item, longint cycle);
      slice_outcome outcome;
      int missed;
      bit no_holder;
      int per_slice[SLICES];
      int slot;
      item.key_count = int'(item.header[6:3]);
      if (item.key_count == 0 || item.key_count > 8) begin
        take_error(item);
        return;
      end
      item.holds_context = 1;
      contexts_low++;
      contexts_high++;
      expect_common(item, RSP_COMMIT_ACK);
      missed = 0;
      no_holder = 0;
      foreach (per_slice[i])
        per_slice[i] = 0;
      item.contended = 0;
      for (int i = 0; i < item.key_count; i++) begin
        item.keys[i] = item.header[64 + 24 * i +: 24];
        per_slice[key_slice(item.keys[i])]++;
        slot = slot_for(key_slice(item.keys[i]), cycle);
        if (slot >= per_slice[key_slice(item.keys[i])])
          item.contended = 1;
        outcome = slices[key_slice(item.keys[i])].release_key(item.keys[i]);
        if (outcome.race && blind_ids.exists(ids_key(item.client, item.seq)))
          item.blind_release = outcome;
        else if (outcome.race)
          fail($sformatf("bench error: %s releases key %06h, which may not be held yet", item.name(), item.keys[i]));
        if (outcome.kind == RES_MISS) begin
          item.expect_bits[64 + 24 * missed +: 24] = item.keys[i];
          missed++;
        end else if (outcome.kind == RES_NO_HOLDER)
          no_holder = 1;
        if (outcome.granted.size() > 0)
          item.triggered = 1;
      end
      item.per_slice_max = 0;
      item.pending_free = 1;
      foreach (per_slice[i]) begin
        if (per_slice[i] > item.per_slice_max)
          item.per_slice_max = per_slice[i];
        if (per_slice[i] > 0 && (slices[i].pending_total > 0 || slices[i].unresolved_total > 0))
          item.pending_free = 0;
      end
      if (missed > 0) begin
        item.kind = RSP_COMMIT_FWD;
        item.expect_bits[2:0] = RSP_COMMIT_FWD;
        item.expect_bits[6:3] = missed[3:0];
      end
      item.expect_bits[7] = no_holder;
    endfunction

    function void take_config(request item, longint cycle);
      bit write;
      bit [23:0] key;
      int slice_index;
      int stat_index;
      slice_outcome outcome;
      write = item.opcode == OP_CFG_WRITE;
      item.address = int'(item.header[103:88]);
      key = item.header[87:64];
      expect_common(item, RSP_CFG_DATA);
      item.expect_bits[91:88] = ST_OK;
      // top registers
      if (item.address < ADDR_INSTALL) begin
        item.fifth_lane = 1;
        item.fifth_order = fifth_taken++;
        item.immediate = 1;
        case (item.address)
          ADDR_ID: if (!write) item.expect_bits[191:128] = ID_VALUE; else bad_address(item);
          ADDR_SCRATCH: begin
            if (write)
              scratch = item.header[191:128];
            else
              item.expect_bits[191:128] = scratch;
          end
          ADDR_HEADERS: if (!write) item.expect_bits[191:128] = 64'(headers[31:0]); else bad_address(item);
          ADDR_RESPONSES: if (!write) item.expect_bits[191:128] = 64'(responses[31:0]); else bad_address(item);
          ADDR_BUSY_CONTEXT: if (!write) begin
            item.range_check = 1;
            item.range_low = busy_context_sent;
            item.range_high = busy_context_taken;
          end else bad_address(item);
          ADDR_CONTEXTS_FREE: if (!write) begin
            item.range_check = 1;
            item.range_low = free_low() < 0 ? 0 : free_low();
            item.range_high = free_high() > CONTEXTS ? CONTEXTS : free_high();
          end else bad_address(item);
          ADDR_ERRORS: if (!write) begin
            item.range_check = 1;
            item.range_low = errors_sent;
            item.range_high = errors_taken;
          end else bad_address(item);
          ADDR_RESERVE: begin
            if (!write)
              item.expect_bits[191:128] = 64'(reserve);
            else if (item.header[191:128] >= 1 && item.header[191:128] <= RESERVE_MAX)
              reserve = int'(item.header[191:128]);
            else
              item.expect_bits[91:88] = ST_BAD_VALUE;
          end
          default: bad_address(item);
        endcase
        if (item.range_check)
          item.expect_mask[191:128] = 0;
        return;
      end
      // row operations
      if ((item.address == ADDR_INSTALL || item.address == ADDR_REMOVE) && write ||
          item.address == ADDR_READ_ROW && !write) begin
        item.key = key;
        item.slice = key_slice(key);
        item.holds_context = 1;
        contexts_low++;
        contexts_high++;
        item.slice_order = slice_taken[item.slice]++;
        item.slot = slot_for(item.slice, cycle);
        item.expect_bits[87:64] = key;
        if (item.address == ADDR_INSTALL)
          outcome = slices[item.slice].install(key);
        else if (item.address == ADDR_REMOVE)
          outcome = slices[item.slice].remove(key);
        else begin
          outcome = slices[item.slice].read_row(key);
          item.row_word = 1;
          item.expect_mask[191:128] = 0;
        end
        item.outcome = outcome;
        item.slice_immediate = 1;
        item.expect_bits[91:88] = outcome.status[3:0];
        return;
      end
      // slice statistics
      slice_index = (item.address - ADDR_STATS) / 16;
      stat_index = (item.address - ADDR_STATS) % 16;
      if (item.address >= ADDR_STATS && item.address < ADDR_STATS + 16 * SLICES && !write && stat_index <= 9) begin
        item.slice = slice_index;
        item.holds_context = 1;
        contexts_low++;
        contexts_high++;
        item.slice_order = slice_taken[item.slice]++;
        item.slot = slot_for(item.slice, cycle);
        item.outcome = slices[slice_index].read_stat(stat_index);
        item.slice_immediate = 1;
        item.stat_word = 1;
        item.expect_mask[191:128] = 0;
        return;
      end
      item.fifth_lane = 1;
      item.fifth_order = fifth_taken++;
      item.immediate = 1;
      bad_address(item);
    endfunction

    function void bad_address(request item);
      item.expect_bits[91:88] = ST_BAD_ADDRESS;
      item.expect_bits[191:128] = 0;
      item.range_check = 0;
    endfunction

    // RESPONSE SEEN
    // cycle and at: the edge of the transfer
    function request response(bit [255:0] bits, longint cycle, realtime at, stamp_checker stamps);
      request item;
      bit [31:0] ids;
      bit [255:0] mask;
      bit [255:0] expected;
      string problem;
      slice_model slice;
      longint latency;
      ids = ids_key(bits[47:32], bits[63:48]);
      responses++;
      transfer_cycles.push_back(cycle);
      while (transfer_cycles.size() > 256)
        void'(transfer_cycles.pop_front());
      if (!by_ids.exists(ids)) begin
        fail($sformatf("response %064h names client %04h seq %04h, which no header had", bits, bits[47:32], bits[63:48]));
        return null;
      end
      item = by_ids[ids];
      if (item.lost) begin
        fail($sformatf("response for %s, which a core reset discarded: %064h", item.name(), bits));
        return null;
      end
      if (item.answered) begin
        fail($sformatf("second response for %s: %064h", item.name(), bits));
        return null;
      end
      item.answered = 1;
      outstanding--;
      latency = cycle - item.taken;
      if (item.holds_context) begin
        contexts_low--;
        contexts_high--;
        context_transfers.push_back(cycle);
        while (context_transfers.size() > 4)
          void'(context_transfers.pop_front());
      end
      if (item.maybe_context)
        contexts_high--;

      // BUSY 1 band: either answer
      if (item.busy1_possible) begin
        slice = slices[key_slice(item.key)];
        slice.forward_open--;
        if (bits[2:0] == RSP_BUSY && bits[91:88] == 1) begin
          busy_context_sent++;
          item.expect_bits[2:0] = RSP_BUSY;
          item.expect_bits[91:88] = 1;
        end else begin
          busy_context_taken--;
          slice.stat[STAT_FORWARDED]++;
        end
      end else if (item.kind == RSP_BUSY && item.expect_bits[91:88] == 1)
        busy_context_sent++;
      if (item.kind == RSP_ERROR)
        errors_sent++;

      // BUSY 1 in place of the slice's answer. The model follows the block
      // after this failure, so that the run's later checks still judge it.
      if (item.opcode == OP_ACQUIRE && item.outcome != null && bits[2:0] == RSP_BUSY && bits[91:88] == 1) begin
        fail($sformatf("%s: answered BUSY with status 1, but the model had %0d to %0d contexts free against a reserve of %0d",
                       item.name(), item.free_low_seen, item.free_high_seen, item.reserve_seen));
        slices[item.slice].withdraw_acquire(item.outcome);
        if (item.outcome.queued)
          queued_acquires--;
        item.outcome = null;
        item.kind = RSP_BUSY;
        item.expect_bits[2:0] = RSP_BUSY;
        item.expect_bits[91:88] = 1;
        item.expect_mask[255:192] = '1;
        item.slice_immediate = 0;
        busy_context_taken++;
        busy_context_sent++;
      end else if (item.outcome != null && item.outcome.busy_possible && bits[2:0] == RSP_BUSY && bits[91:88] == 2) begin
        slices[item.slice].undo_acquire(item.outcome);
        item.kind = RSP_BUSY;
        item.expect_bits[2:0] = RSP_BUSY;
        item.expect_bits[91:88] = 2;
        item.expect_mask[255:192] = '1;
        if (item.outcome.queued)
          queued_acquires--;
      end else if (item.opcode == OP_ACQUIRE && item.kind == RSP_GRANT && item.outcome != null) begin
        slice = slices[item.slice];
        problem = "";
        if (item.outcome.queued) begin
          problem = slice.observe_dequeue(item.outcome);
          // The dequeue took an issue slot some cycles back and delayed the lane behind it.
          if (lane_next[item.slice] >= cycle - 27)
            lane_next[item.slice]++;
          queued_acquires--;
        end else if (item.outcome.ambiguous) begin
          problem = slice.observe_ambiguous(item.outcome);
        end
        if (problem != "")
          fail($sformatf("%s: %s", item.name(), problem));
      end

      // a blind release that found the row before the dequeue engine
      if (item.blind_release != null && bits[2:0] == RSP_COMMIT_ACK && bits[7] && !item.expect_bits[7]) begin
        slices[key_slice(item.blind_release.key)].undo_release(item.blind_release);
        item.expect_bits[7] = 1;
      end

      // fields
      mask = item.expect_mask;
      expected = item.expect_bits;
      if ((bits & mask) != (expected & mask))
        fail($sformatf("%s: response %064h, expected %064h under mask %064h", item.name(), bits, expected, mask));
      if (item.kind == RSP_GRANT) begin
        problem = stamps.check(bits[255:192], at, ready_low_at < cycle - 20);
        if (problem != "")
          fail($sformatf("%s: %s", item.name(), problem));
        grants++;
      end
      if (item.row_word) begin
        problem = slices[item.slice].check_row_word(item.outcome, bits[191:128]);
        if (problem != "")
          fail($sformatf("%s: row word %016h:%s", item.name(), bits[191:128], problem));
      end
      if (item.stat_word) begin
        if (bits[191:160] != 0)
          fail($sformatf("%s: statistic has upper bits %08h", item.name(), bits[191:160]));
        problem = slices[item.slice].check_stat(item.outcome, bits[159:128]);
        if (problem != "")
          fail($sformatf("%s: %s", item.name(), problem));
      end
      if (item.range_check) begin
        if (longint'(bits[191:128]) < item.range_low || longint'(bits[191:128]) > item.range_high)
          fail($sformatf("%s: register %04h reads %0d, expected %0d to %0d", item.name(), item.address,
                         bits[191:128], item.range_low, item.range_high));
      end

      // order
      if (item.fifth_lane) begin
        if (item.fifth_order < fifth_seen)
          fail($sformatf("%s: answered after a later header of the fifth lane", item.name()));
        fifth_seen = item.fifth_order + 1;
      end
      if (item.slice_immediate && item.kind == int'(bits[2:0])) begin
        if (item.slice_order < slice_seen[item.slice])
          fail($sformatf("%s: slice %0d answered it after a later request", item.name(), item.slice));
        slice_seen[item.slice] = item.slice_order + 1;
      end

      check_latency(item, cycle, latency);
      // Results of a slice that left late, and dequeue grants, hold up the results and releases behind them.
      if (item.slice >= 0 && !item.fifth_lane && item.opcode != OP_COMMIT &&
          (latency > 10 || !item.immediate || item.contended)) begin
        slice_transfers[item.slice].push_back(cycle);
        while (slice_transfers[item.slice].size() > 64)
          void'(slice_transfers[item.slice].pop_front());
      end
      return item;
    endfunction

    // A late result of the same slice left in the window, so this one may have queued behind it
    // and behind the release results that followed it.
    function bit slice_backlog(int slice, longint from, longint to);
      foreach (slice_transfers[slice][i])
        if (slice_transfers[slice][i] >= from && slice_transfers[slice][i] <= to)
          return 1;
      return 0;
    endfunction

    // Every cycle from 'from' to 'to' carried another response at the port.
    function bit port_busy(longint from, longint to);
      int found;
      found = 0;
      foreach (transfer_cycles[i])
        if (transfer_cycles[i] >= from && transfer_cycles[i] <= to)
          found++;
      return found >= to - from + 1;
    endfunction

    function void check_latency(request item, longint cycle, longint latency);
      bit ready_held;
      ready_held = ready_low_at < item.taken;
      if (item.opcode == OP_ACQUIRE && !item.fifth_lane && !item.busy1_possible) begin
        if (latency < 10)
          fail($sformatf("%s: answered in %0d cycles, below the pipeline's 10", item.name(), latency));
        if (item.immediate && !item.contended && ready_held && item.kind != RSP_BUSY) begin
          latency_checked++;
          if (latency == 10)
            latency_exact++;
          else if (!port_busy(item.taken + 10, cycle - 1) && !slice_backlog(item.slice, item.taken - 9, cycle - 1))
            fail($sformatf("%s: uncontended acquire answered in %0d cycles, not 10, and the port idled meanwhile",
                           item.name(), latency));
        end
      end
      // The round-robin arbiter lets at most five other sources go first.
      if (strict_latency && ready_held && item.alone) begin
        if (item.fifth_lane && latency > 10)
          fail($sformatf("%s: answered in %0d cycles, above 10", item.name(), latency));
        if (item.opcode == OP_COMMIT && !item.fifth_lane && latency > 10 + item.per_slice_max + (item.triggered ? 5 : 0))
          fail($sformatf("%s: commit of %0d keys (at most %0d on one slice) answered in %0d cycles",
                         item.name(), item.key_count, item.per_slice_max, latency));
      end
    endfunction

    function void note_ready_low(longint cycle);
      ready_low_at = cycle;
    endfunction

    // IDLE CHECKS
    function bit idle();
      foreach (slices[i])
        if (!slices[i].idle())
          return 0;
      return outstanding == 0;
    endfunction

    function string lost_headers();
      string text;
      int shown;
      text = "";
      shown = 0;
      foreach (by_ids[key])
        if (!by_ids[key].answered && !by_ids[key].lost) begin
          if (shown < 8)
            text = {text, " ", by_ids[key].name()};
          shown++;
        end
      if (shown > 8)
        text = {text, $sformatf(" and %0d more", shown - 8)};
      return text;
    endfunction

    // Forget answered headers so that the table stays small.
    function void prune();
      bit [31:0] done[$];
      foreach (by_ids[key])
        if (by_ids[key].answered || by_ids[key].lost)
          done.push_back(key);
      foreach (done[i])
        by_ids.delete(done[i]);
    endfunction
  endclass

endpackage
