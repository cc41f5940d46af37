-- SIZES
const
  ROW_COUNT: 2;
  ENTRY_COUNT: 4;                        -- two waiter banks of two entries
  BANK_SIZE: 2;
  CONTEXT_COUNT: 4;
  FULL_COUNT: 2;                         -- stands for the holder count of 511
  FREED_DEPTH: 2;
  GRANT_DEPTH: 3;

-- SWITCHES
  LINK_WINDOW: 3;                        -- tail-link writes seen by the next pointer, 0 for none
  WORD_BYPASS: true;                     -- a waiter entry read at its own write edge takes the new word
  READ_TAKES_SLOT: true;                 -- a waiter read with no dequeue issued takes the issue slot
  FREED_FIFO: true;
  ISSUE_STALL: true;                     -- false stalls the decision on a full grant queue
  STALE_FREED_ROW_ERROR: false;          -- a first dequeue that finds holders is an error, not dropped
  RELEASE_HOLD_IN_FLIGHT: false;         -- count releases in flight against the freed-row FIFO
  ROW_CONFIG: false;                     -- install, remove and releases with no holder
  FREE_CHOICE: false;                    -- any free waiter entry, not only the lowest
  CHECK_PROGRESS: false;
  REACH: 0;                              -- nonzero stops at the first state that shows that case

type
  Row: scalarset(ROW_COUNT);
  Context: scalarset(CONTEXT_COUNT);
  Entry: 0..ENTRY_COUNT-1;
  Bank: 0..1;
  Mode: enum { SHARED, EXCLUSIVE };
  Kind: enum { ACQUIRE, RELEASE, INSTALL, REMOVE, DEQUEUE };
  Count: 0..FULL_COUNT;
  Length: 0..ENTRY_COUNT;

  RowWord: record
    installed: boolean;
    mode: Mode;
    count: Count;
    head: Entry;
    tail: Entry;
    length: Length;
  end;

  WaiterWord: record
    context: Context;
    mode: Mode;
    next: Entry;
  end;

  Op: record
    valid: boolean;
    kind: Kind;
    row: Row;
    mode: Mode;
    context: Context;
    entry: Entry;                        -- dequeue: waiter entry
    first: boolean;                      -- dequeue: first of its run
    fetch: boolean;                      -- dequeue: head taken from the row word in cycle 4
    run: boolean;                        -- dequeue: run id
    cancelled: boolean;                  -- dequeue: cancelled behind a refused dequeue
    live: boolean;                       -- dequeue: the waiter word read was a queued entry
    waiter: WaiterWord;                  -- dequeue: waiter word read with the row
    next: Entry;                         -- dequeue: bypassed next pointer, in cycle 5
    word: RowWord;                       -- row word read at the end of cycle 3
  end;

  RowWrite: record
    valid: boolean;
    row: Row;
    word: RowWord;
  end;

  LinkWrite: record
    valid: boolean;
    entry: Entry;
    next: Entry;
  end;

  Engine: record
    busy: boolean;                       -- a run is going
    row: Row;
    run: boolean;
    remaining: Length;                   -- waiters not yet issued, appends counted
    shared: boolean;                     -- every waiter issued in the run was shared
    reading: boolean;                    -- a waiter word read at an earlier edge is at hand
    first: boolean;                      -- that word is the head's
    entry: Entry;
    live: boolean;
    word: WaiterWord;
  end;

  Waiter: record
    context: Context;
    mode: Mode;
  end;

  Reference: record
    installed: boolean;
    mode: Mode;
    count: Count;
    length: Length;
    queue: array [0..ENTRY_COUNT-1] of Waiter;
    owedLength: Length;
    owed: array [0..ENTRY_COUNT-1] of Context;
  end;

var
  rows: array [Row] of RowWord;
  waiters: array [Entry] of WaiterWord;
  free: array [Entry] of boolean;

  cycle4: Op;
  cycle5: Op;
  rowWrites: array [0..1] of RowWrite;   -- written at the last edge and the one before
  linkWrites: array [0..1] of LinkWrite;

  freed: array [0..FREED_DEPTH-1] of Row;
  freedLength: 0..FREED_DEPTH;
  engine: Engine;
  grantCount: 0..GRANT_DEPTH;

  -- checker state
  reference: array [Row] of Reference;
  contextBusy: array [Context] of boolean;
  holders: array [Row] of Count;
  exclusive: array [Row] of boolean;
  releasable: array [Row] of Count;

-- FUNCTIONS
function BankOf(e: Entry): Bank;
begin
  return e / BANK_SIZE;
end;

function Compatible(w: RowWord; m: Mode): boolean;
begin
  if w.count = 0 then
    return true;
  end;
  return w.mode = SHARED & m = SHARED & w.count < FULL_COUNT;
end;

function RefCompatible(r: Row; m: Mode): boolean;
begin
  if reference[r].count = 0 then
    return true;
  end;
  return reference[r].mode = SHARED & m = SHARED & reference[r].count < FULL_COUNT;
end;

function FreeInBank(b: Bank): boolean;
begin
  return exists e: Entry do free[e] & BankOf(e) = b end;
end;

function Quiet(): boolean;
begin
  return !cycle4.valid & !cycle5.valid & freedLength = 0 & !engine.busy;
end;

function InFlight(): 0..2;
var n: 0..2;
begin
  n := 0;
  if cycle4.valid then n := n + 1; end;
  if cycle5.valid then n := n + 1; end;
  return n;
end;

function ReleasesInFlight(): 0..2;
var n: 0..2;
begin
  n := 0;
  if cycle4.valid & cycle4.kind = RELEASE then n := n + 1; end;
  if cycle5.valid & cycle5.kind = RELEASE then n := n + 1; end;
  return n;
end;

function RowFreedOrRunning(r: Row): boolean;
begin
  return exists i: 0..FREED_DEPTH-1 do i < freedLength & freed[i] = r end
       | (engine.busy & engine.row = r)
       | (cycle4.valid & cycle4.kind = DEQUEUE & !cycle4.cancelled & cycle4.row = r)
       | (cycle5.valid & cycle5.kind = DEQUEUE & !cycle5.cancelled & cycle5.row = r);
end;

function QueueMatches(r: Row): boolean;
var e: Entry;
begin
  if rows[r].length = 0 then
    return true;
  end;
  e := rows[r].head;
  for i: 0..ENTRY_COUNT-1 do
    if i < rows[r].length then
      if free[e] then
        return false;
      end;
      if waiters[e].context != reference[r].queue[i].context | waiters[e].mode != reference[r].queue[i].mode then
        return false;
      end;
      if i + 1 < rows[r].length then
        e := waiters[e].next;
      end;
    end;
  end;
  return e = rows[r].tail;
end;

-- Newest of the tail links written at this edge and the two before it.
function LinkBypass(e: Entry; next: Entry; link: LinkWrite): Entry;
var n: Entry;
begin
  n := next;
  if LINK_WINDOW >= 3 & linkWrites[1].valid & linkWrites[1].entry = e then
    n := linkWrites[1].next;
  end;
  if LINK_WINDOW >= 2 & linkWrites[0].valid & linkWrites[0].entry = e then
    assert REACH != 3 | (link.valid & link.entry = e) "reached 3: a next pointer takes the link written one edge before";
    n := linkWrites[0].next;
  end;
  if LINK_WINDOW >= 1 & link.valid & link.entry = e then
    assert REACH != 2 "reached 2: a next pointer takes the link written at the same edge";
    n := link.next;
  end;
  return n;
end;

-- REFERENCE
procedure RefOwe(r: Row; c: Context; m: Mode);
begin
  if reference[r].count = 0 then
    reference[r].mode := m;
  end;
  reference[r].count := reference[r].count + 1;
  reference[r].owed[reference[r].owedLength] := c;
  reference[r].owedLength := reference[r].owedLength + 1;
end;

procedure RefPopQueue(r: Row);
begin
  for i: 0..ENTRY_COUNT-2 do
    if i + 1 < reference[r].length then
      reference[r].queue[i] := reference[r].queue[i+1];
    else
      undefine reference[r].queue[i];
    end;
  end;
  undefine reference[r].queue[ENTRY_COUNT-1];
  reference[r].length := reference[r].length - 1;
end;

procedure RefGrantWaiters(r: Row);
var first: boolean;
    w: Waiter;
begin
  first := true;
  while reference[r].length > 0
      & (first | reference[r].queue[0].mode = SHARED)
      & RefCompatible(r, reference[r].queue[0].mode) do
    w := reference[r].queue[0];
    RefPopQueue(r);
    RefOwe(r, w.context, w.mode);
    first := false;
  end;
end;

procedure RefTakeOwed(r: Row; c: Context);
begin
  assert reference[r].owedLength > 0 & reference[r].owed[0] = c "grant out of queue order";
  for i: 0..ENTRY_COUNT-2 do
    if i + 1 < reference[r].owedLength then
      reference[r].owed[i] := reference[r].owed[i+1];
    else
      undefine reference[r].owed[i];
    end;
  end;
  undefine reference[r].owed[ENTRY_COUNT-1];
  reference[r].owedLength := reference[r].owedLength - 1;
end;

-- GRANTS
procedure Granted(r: Row; c: Context; m: Mode);
begin
  assert !exclusive[r] & (m = SHARED | holders[r] = 0) "exclusive holder together with another holder";
  holders[r] := holders[r] + 1;
  exclusive[r] := m = EXCLUSIVE;
  releasable[r] := releasable[r] + 1;
  contextBusy[c] := false;
  RefTakeOwed(r, c);
end;

-- ONE CLOCK CYCLE
procedure ReadWaiter(e: Entry; newValid: boolean; newEntry: Entry; newWord: WaiterWord);
begin
  engine.entry := e;
  engine.live := !free[e];
  if engine.live then
    engine.word := waiters[e];
  else
    undefine engine.word;
    engine.word.mode := SHARED;
    engine.word.next := 0;
  end;
  if newValid & newEntry = e then
    if WORD_BYPASS then
      assert REACH != 4 "reached 4: the engine takes the waiter word written at the same edge";
      engine.live := true;
      engine.word := newWord;
    end;
  end;
end;

procedure Clock(input: Op; pop: boolean; pick: 0..BANK_SIZE-1);
var
  word: RowWord;
  head4: RowWord;
  decided: RowWrite;
  link: LinkWrite;
  newEntry: Entry;
  newWord: WaiterWord;
  newValid: boolean;
  freeEntry: Entry;
  freeValid: boolean;
  push: boolean;
  decide: boolean;
  cancel: boolean;
  cancelRun: boolean;
  stopRun: boolean;
  issue: Op;
  bank: Bank;
  found: boolean;
  seen: 0..BANK_SIZE;
  waiting: 0..FREED_DEPTH;
  start: boolean;
  startRow: Row;
  startHead: Entry;
  startLength: Length;
  appended: boolean;
  fetched: boolean;
  fetchShared: boolean;
  fetchNext: Entry;
  taken: boolean;
  room: boolean;
  want: boolean;
  shared: boolean;
  next: Entry;
begin
  waiting := freedLength;
  undefine decided;
  decided.valid := false;
  undefine link;
  link.valid := false;
  newValid := false;
  freeValid := false;
  push := false;
  cancel := false;
  stopRun := false;
  start := false;
  appended := false;
  fetched := false;

  -- CYCLE 5: BYPASS AND DECISION
  decide := cycle5.valid;
  if decide & !ISSUE_STALL & grantCount = GRANT_DEPTH & !pop then
    decide := false;
  end;

  if decide then
    word := cycle5.word;
    if rowWrites[1].valid & rowWrites[1].row = cycle5.row then
      word := rowWrites[1].word;
    end;
    if rowWrites[0].valid & rowWrites[0].row = cycle5.row then
      word := rowWrites[0].word;
    end;

    switch cycle5.kind
    case ACQUIRE:
      if !word.installed then
        assert !reference[cycle5.row].installed "forward of an installed key";
        push := true;
        contextBusy[cycle5.context] := false;
      elsif word.length = 0 & Compatible(word, cycle5.mode) then
        assert !exclusive[cycle5.row] & (cycle5.mode = SHARED | holders[cycle5.row] = 0)
          "exclusive holder together with another holder";
        assert reference[cycle5.row].length = 0 & reference[cycle5.row].owedLength = 0
             & RefCompatible(cycle5.row, cycle5.mode) "an acquire is granted that the reference queues";
        RefOwe(cycle5.row, cycle5.context, cycle5.mode);
        if word.count = 0 then
          word.mode := cycle5.mode;
        end;
        word.count := word.count + 1;
        Granted(cycle5.row, cycle5.context, cycle5.mode);
        push := true;
      else
        if word.length = 0 then
          if FreeInBank(0) then bank := 0; else bank := 1; end;
        else
          bank := 1 - BankOf(word.tail);
        end;
        found := false;
        seen := 0;
        for e: Entry do
          if free[e] & BankOf(e) = bank & !found then
            if seen = pick | !exists f: Entry do free[f] & BankOf(f) = bank & f > e end then
              newEntry := e;
              found := true;
            end;
            seen := seen + 1;
          end;
        end;
        if !found then
          assert REACH != 1 "reached 1: busy for want of a waiter entry";
          push := true;
          contextBusy[cycle5.context] := false;
        else
          newValid := true;
          newWord.context := cycle5.context;
          newWord.mode := cycle5.mode;
          newWord.next := 0;
          if word.length = 0 then
            word.head := newEntry;
          else
            link.valid := true;
            link.entry := word.tail;
            link.next := newEntry;
          end;
          word.tail := newEntry;
          word.length := word.length + 1;
          if engine.busy & engine.row = cycle5.row & link.valid then
            appended := true;
          end;
          if reference[cycle5.row].length = 0 & RefCompatible(cycle5.row, cycle5.mode) then
            assert reference[cycle5.row].owedLength > 0 "a free row queues an acquire";
            RefOwe(cycle5.row, cycle5.context, cycle5.mode);
          else
            reference[cycle5.row].queue[reference[cycle5.row].length].context := cycle5.context;
            reference[cycle5.row].queue[reference[cycle5.row].length].mode := cycle5.mode;
            reference[cycle5.row].length := reference[cycle5.row].length + 1;
          end;
        end;
      end;

    case RELEASE:
      push := true;
      assert word.installed = reference[cycle5.row].installed "release outcome differs from the reference";
      if word.installed then
        assert (word.count = 0) = (reference[cycle5.row].count = 0) "release outcome differs from the reference";
        if word.count > 0 then
          word.count := word.count - 1;
          holders[cycle5.row] := holders[cycle5.row] - 1;
          reference[cycle5.row].count := reference[cycle5.row].count - 1;
          if word.count = 0 then
            undefine word.mode;
            exclusive[cycle5.row] := false;
            undefine reference[cycle5.row].mode;
            RefGrantWaiters(cycle5.row);
            if word.length > 0 then
              if !engine.busy & waiting = 0 then
                start := true;
                startRow := cycle5.row;
                startHead := word.head;
                startLength := word.length;
              elsif FREED_FIFO then
                assert freedLength < FREED_DEPTH "freed-row FIFO overflow";
                assert REACH != 5 | !engine.busy "reached 5: a row is freed during a dequeue run";
                freed[freedLength] := cycle5.row;
                freedLength := freedLength + 1;
              end;
            end;
          end;
        end;
      end;

    case INSTALL:
      push := true;
      assert word.installed = reference[cycle5.row].installed "install outcome differs from the reference";
      if !word.installed then
        word.installed := true;
        word.count := 0;
        word.length := 0;
        reference[cycle5.row].installed := true;
      end;

    case REMOVE:
      push := true;
      assert (word.installed & word.count = 0 & word.length = 0)
           = (reference[cycle5.row].installed & reference[cycle5.row].count = 0 & reference[cycle5.row].length = 0)
             "remove outcome differs from the reference";
      if word.installed & word.count = 0 & word.length = 0 then
        undefine word;
        word.installed := false;
        word.count := 0;
        word.length := 0;
        reference[cycle5.row].installed := false;
      end;

    case DEQUEUE:
      if !cycle5.cancelled then
        if word.length = 0
           | (cycle5.first & word.count != 0)
           | (!cycle5.first & (cycle5.waiter.mode = EXCLUSIVE | !Compatible(word, SHARED))) then
          assert !(STALE_FREED_ROW_ERROR & cycle5.first & word.length != 0 & word.count != 0) "a freed row is taken with holders";
          cancel := true;
        else
          assert cycle5.live "a dequeue grants a waiter word that was never written";
          assert cycle5.entry = word.head "a dequeue grants an entry that is not the queue head";
          if word.count = 0 then
            word.mode := cycle5.waiter.mode;
          end;
          word.count := word.count + 1;
          word.length := word.length - 1;
          if word.length = 0 then
            undefine word.head;
            undefine word.tail;
          else
            word.head := cycle5.next;
          end;
          freeValid := true;
          freeEntry := cycle5.entry;
          push := true;
          Granted(cycle5.row, cycle5.waiter.context, cycle5.waiter.mode);
          if cycle5.fetch & engine.busy & engine.run = cycle5.run then
            fetched := true;
            fetchShared := cycle5.waiter.mode = SHARED;
            fetchNext := cycle5.next;
            engine.remaining := word.length;
            engine.shared := fetchShared;
          end;
        end;
      end;
      if cancel then
        assert REACH != 7 | !(cycle4.valid & cycle4.kind = DEQUEUE & cycle4.run = cycle5.run & !cycle4.cancelled
                              & word.count = FULL_COUNT & word.length > 0)
          "reached 7: a dequeue is cancelled behind a waiter refused at full count";
        cancelRun := cycle5.run;
        if engine.busy & engine.run = cycle5.run then
          stopRun := true;
        end;
      end;
    end;

    if cycle5.kind != DEQUEUE | (!cycle5.cancelled & !cancel) then
      decided.valid := true;
      decided.row := cycle5.row;
      decided.word := word;
    end;
  end;

  -- CYCLE 4: HEAD FETCH AND NEXT POINTER
  -- A first dequeue of a row from the FIFO takes the head from its row word,
  -- bypassed a cycle early, and reads that waiter at the end of cycle 4.
  if cycle4.valid & cycle4.kind = DEQUEUE then
    if cancel & cycle4.run = cancelRun then
      cycle4.cancelled := true;
    end;
    if cycle4.fetch then
      head4 := cycle4.word;
      if rowWrites[0].valid & rowWrites[0].row = cycle4.row then
        head4 := rowWrites[0].word;
      end;
      if decided.valid & decided.row = cycle4.row then
        head4 := decided.word;
      end;
      if head4.length > 0 then
        cycle4.entry := head4.head;
        cycle4.live := !free[cycle4.entry];
        if cycle4.live then
          cycle4.waiter := waiters[cycle4.entry];
        else
          cycle4.waiter.mode := SHARED;
          cycle4.waiter.next := 0;
        end;
      end;
    end;
    if !isundefined(cycle4.entry) then
      cycle4.next := LinkBypass(cycle4.entry, cycle4.waiter.next, link);
    end;
  end;

  -- DEQUEUE ENGINE
  if stopRun then
    engine.busy := false;
    engine.reading := false;
  end;
  if appended & engine.busy & engine.remaining < ENTRY_COUNT then
    engine.remaining := engine.remaining + 1;
  end;
  room := !ISSUE_STALL | grantCount + InFlight() + 1 <= GRANT_DEPTH;

  -- CYCLE 3: ISSUE
  undefine issue;
  issue.valid := false;
  taken := false;
  if ISSUE_STALL | decide | !cycle5.valid then
    if fetched & engine.busy then
      if fetchShared then
        engine.reading := true;
        engine.first := false;
        ReadWaiter(fetchNext, newValid, newEntry, newWord);
      else
        engine.busy := false;
      end;
    elsif engine.busy & engine.reading then
      shared := !engine.live | engine.word.mode = SHARED;
      want := engine.first | (engine.remaining > 0 & engine.shared & shared);
      if !want then
        engine.reading := false;
        engine.busy := false;
      elsif room then
        issue.valid := true;
        issue.kind := DEQUEUE;
        issue.row := engine.row;
        issue.entry := engine.entry;
        issue.first := engine.first;
        issue.fetch := false;
        issue.run := engine.run;
        issue.live := engine.live;
        issue.waiter := engine.word;
        taken := true;
        if engine.remaining > 0 then
          engine.remaining := engine.remaining - 1;
        end;
        if engine.first then
          engine.shared := shared;
        end;
        if shared then
          next := LinkBypass(engine.entry, engine.word.next, link);
          engine.first := false;
          ReadWaiter(next, newValid, newEntry, newWord);
        else
          engine.reading := false;
          engine.busy := false;
        end;
      else
        assert REACH != 6 "reached 6: the engine holds a waiter word for room in the grant queue";
      end;
    end;
    if !taken & !engine.busy & waiting > 0 & room then
      engine.busy := true;
      engine.row := freed[0];
      engine.run := !engine.run;
      engine.reading := false;
      engine.remaining := 0;
      engine.shared := true;
      issue.valid := true;
      issue.kind := DEQUEUE;
      issue.row := freed[0];
      issue.first := true;
      issue.fetch := true;
      issue.run := engine.run;
      for i: 0..FREED_DEPTH-1 do
        if i + 1 < freedLength then
          freed[i] := freed[i+1];
        else
          undefine freed[i];
        end;
      end;
      freedLength := freedLength - 1;
      taken := true;
    end;
    if !taken & input.valid & room & !(READ_TAKES_SLOT & (start | (fetched & fetchShared))) then
      issue := input;
      if input.kind = ACQUIRE then
        contextBusy[input.context] := true;
      elsif input.kind = RELEASE & releasable[input.row] > 0 then
        releasable[input.row] := releasable[input.row] - 1;
      end;
    end;
  end;

  -- The engine reads the head waiter at the edge of the release that frees
  -- the row, so its first dequeue issues in the next cycle.
  if start then
    engine.busy := true;
    engine.row := startRow;
    engine.run := !engine.run;
    engine.reading := true;
    engine.first := true;
    engine.remaining := startLength;
    engine.shared := true;
    ReadWaiter(startHead, newValid, newEntry, newWord);
  end;
  if !engine.busy then
    engine.reading := false;
    undefine engine.row;
    engine.remaining := 0;
    engine.shared := true;
  end;
  if !engine.reading then
    engine.first := false;
    undefine engine.entry;
    undefine engine.live;
    undefine engine.word;
  end;

  -- SRAM READS AT THE EDGE
  -- A word written at this same edge is read old.
  if issue.valid then
    issue.word := rows[issue.row];
    if issue.kind = DEQUEUE then
      issue.cancelled := false;
    end;
  end;

  -- PIPELINE ADVANCE
  if decide | !cycle5.valid then
    cycle5 := cycle4;
    cycle4 := issue;
  end;
  if !cycle5.valid then undefine cycle5; cycle5.valid := false; end;
  if !cycle4.valid then undefine cycle4; cycle4.valid := false; end;
  if cycle4.valid & cycle4.kind = DEQUEUE then undefine cycle4.next; end;

  -- SRAM WRITES AT THE EDGE
  if decided.valid then
    rows[decided.row] := decided.word;
  end;
  if newValid then
    waiters[newEntry] := newWord;
    free[newEntry] := false;
  end;
  if link.valid then
    waiters[link.entry].next := link.next;
  end;
  if freeValid then
    undefine waiters[freeEntry];
    free[freeEntry] := true;
  end;
  rowWrites[1] := rowWrites[0];
  rowWrites[0] := decided;
  linkWrites[1] := linkWrites[0];
  linkWrites[0] := link;

  -- GRANT QUEUE
  if push & !pop then
    assert grantCount < GRANT_DEPTH "grant queue overflow";
    grantCount := grantCount + 1;
  elsif pop & !push & grantCount > 0 then
    grantCount := grantCount - 1;
  end;
end;

-- INPUT
-- An input that the engine's dequeue displaces at issue is not taken, as if it
-- waited in the input FIFO.
function Issuable(kind: Kind): boolean;
begin
  if ISSUE_STALL & grantCount + InFlight() + 1 > GRANT_DEPTH then
    return false;
  end;
  if !ISSUE_STALL & cycle5.valid & grantCount = GRANT_DEPTH then
    return false;
  end;
  if kind = RELEASE & FREED_FIFO then
    if freedLength = FREED_DEPTH then
      return false;
    end;
    if RELEASE_HOLD_IN_FLIGHT & freedLength + ReleasesInFlight() >= FREED_DEPTH then
      return false;
    end;
  end;
  return true;
end;

ruleset r: Row; c: Context; m: Mode; pop: boolean; pick: 0..BANK_SIZE-1 do
  rule "acquire"
    (FREE_CHOICE | pick = 0) & !contextBusy[c] & Issuable(ACQUIRE)
  ==>
  var op: Op;
  begin
    undefine op;
    op.valid := true;
    op.kind := ACQUIRE;
    op.row := r;
    op.mode := m;
    op.context := c;
    Clock(op, pop, pick);
  end;
end;

ruleset r: Row; pop: boolean; pick: 0..BANK_SIZE-1 do
  rule "release"
    pick = 0 & Issuable(RELEASE)
    & (releasable[r] > 0
       | (ROW_CONFIG & reference[r].count = 0
          & !(cycle4.valid & cycle4.row = r) & !(cycle5.valid & cycle5.row = r)))
  ==>
  var op: Op;
  begin
    undefine op;
    op.valid := true;
    op.kind := RELEASE;
    op.row := r;
    Clock(op, pop, pick);
  end;

  rule "install"
    ROW_CONFIG & pick = 0 & Issuable(INSTALL)
  ==>
  var op: Op;
  begin
    undefine op;
    op.valid := true;
    op.kind := INSTALL;
    op.row := r;
    Clock(op, pop, pick);
  end;

  rule "remove"
    ROW_CONFIG & pick = 0 & Issuable(REMOVE)
  ==>
  var op: Op;
  begin
    undefine op;
    op.valid := true;
    op.kind := REMOVE;
    op.row := r;
    Clock(op, pop, pick);
  end;
end;

ruleset pop: boolean; pick: 0..BANK_SIZE-1 do
  rule "idle input"
    pick = 0 & !(Quiet() & grantCount = 0)
  ==>
  var op: Op;
  begin
    undefine op;
    op.valid := false;
    Clock(op, pop, pick);
  end;
end;

-- START
startstate
begin
  for r: Row do
    undefine rows[r];
    rows[r].installed := true;
    rows[r].count := 0;
    rows[r].length := 0;
    undefine reference[r];
    reference[r].installed := true;
    reference[r].count := 0;
    reference[r].length := 0;
    reference[r].owedLength := 0;
    holders[r] := 0;
    exclusive[r] := false;
    releasable[r] := 0;
  end;
  for e: Entry do
    undefine waiters[e];
    free[e] := true;
  end;
  undefine cycle4;
  cycle4.valid := false;
  undefine cycle5;
  cycle5.valid := false;
  for i: 0..1 do
    undefine rowWrites[i];
    rowWrites[i].valid := false;
    undefine linkWrites[i];
    linkWrites[i].valid := false;
  end;
  undefine freed;
  freedLength := 0;
  undefine engine;
  engine.busy := false;
  engine.reading := false;
  engine.first := false;
  engine.remaining := 0;
  engine.shared := true;
  engine.run := false;
  grantCount := 0;
  for c: Context do
    contextBusy[c] := false;
  end;
end;

-- OWNERSHIP
invariant "the holder count matches the grants"
  Quiet() -> forall r: Row do rows[r].count = holders[r] end;

-- DATA
invariant "a quiet slice holds the rows of the sequential reference"
  Quiet() ->
  forall r: Row do
    rows[r].installed = reference[r].installed
    & rows[r].count = reference[r].count
    & (rows[r].count = 0 | rows[r].mode = reference[r].mode)
    & rows[r].length = reference[r].length
    & reference[r].owedLength = 0
  end;

invariant "a quiet slice holds the queues of the sequential reference"
  Quiet() -> forall r: Row do QueueMatches(r) end;

-- ORDER
invariant "a waiter granted by the reference is on its way to a grant"
  forall r: Row do
    reference[r].owedLength = 0 | RowFreedOrRunning(r)
  end;

-- PROGRESS
liveness "the slice drains"
  !CHECK_PROGRESS | (Quiet() & grantCount = 0);
