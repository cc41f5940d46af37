-- SIZES
const
  CLIENT_COUNT: 3;
  KEY_COUNT: 2;
  HOLD_MAX: 2;
  FULL_COUNT: 2;                         -- stands for the holder count of 511
  WAITER_COUNT: 2;
  CONTEXT_COUNT: 3;
  RESERVE: 1;
  COMMIT_TABLE_SIZE: 1;
  FREED_DEPTH: 1;
  STREAM_SIZE: 4;                        -- one header per client and one from the host
  LANE_SIZE: 4;
  HOST_HOLD_MAX: 6;

-- SWITCHES
  REACQUIRE: false;
  CHECK_PROGRESS: true;
  MERGE_COMMIT_KEYS: false;
  DROP_STALE_FREED_ROW: true;
  REACH: 0;                              -- nonzero stops at the first state that shows that case

type
  Client: scalarset(CLIENT_COUNT);
  Key: 0..KEY_COUNT-1;
  Mode: enum { SHARED, EXCLUSIVE };

  Grant: record
    key: Key;
    mode: Mode;                          -- kept for the ownership count only
  end;

  GrantList: record
    count: 0..HOLD_MAX;
    item: array [0..HOLD_MAX-1] of Grant;
  end;

  HeaderOp: enum { ACQUIRE, COMMIT, INSTALL, REMOVE };

  Header: record
    op: HeaderOp;
    client: Client;
    key: Key;
    mode: Mode;
    grants: GrantList;
  end;

  LaneOp: enum { L_ACQUIRE, L_RELEASE, L_INSTALL, L_REMOVE };

  LaneEntry: record
    op: LaneOp;
    client: Client;
    key: Key;
    mode: Mode;
    entry: 0..COMMIT_TABLE_SIZE-1;
  end;

  CommitEntry: record
    busy: boolean;
    client: Client;
    pending: 0..HOLD_MAX;
    missed: GrantList;
  end;

  Waiter: record
    client: Client;
    mode: Mode;
  end;

  RowState: record
    installed: boolean;
    tag: Key;
    mode: Mode;
    count: 0..FULL_COUNT;
    length: 0..WAITER_COUNT;
    queue: array [0..WAITER_COUNT-1] of Waiter;
  end;

  ReplyKind: enum { GRANT, BUSY, COMMIT_ACK, COMMIT_DONE };

  Reply: record
    valid: boolean;
    kind: ReplyKind;
    key: Key;
    mode: Mode;
  end;

  Phase: enum { IDLE, ACQUIRING, COMMITTING };

  ClientState: record
    phase: Phase;
    key: Key;
    mode: Mode;
    held: GrantList;
    reply: Reply;
  end;

  HostKeyState: enum { OWNED, INSTALLING, INSTALLED, REMOVING };

  HostKey: record
    state: HostKeyState;
    mode: Mode;
    count: 0..HOST_HOLD_MAX;
    length: 0..CLIENT_COUNT;
    queue: array [0..CLIENT_COUNT-1] of Waiter;
    heldLength: 0..CLIENT_COUNT;
    held: array [0..CLIENT_COUNT-1] of Waiter;
  end;

  HostMessageKind: enum { FORWARD, COMMIT_FWD };

  HostMessage: record
    valid: boolean;
    kind: HostMessageKind;
    key: Key;
    mode: Mode;
    missed: GrantList;
  end;

  ConfigResult: record
    valid: boolean;
    op: HeaderOp;
    key: Key;
    ok: boolean;
  end;

  Count: 0..HOST_HOLD_MAX;

var
  clients: array [Client] of ClientState;

  stream: array [0..STREAM_SIZE-1] of Header;
  streamLength: 0..STREAM_SIZE;
  contextsFree: 0..CONTEXT_COUNT;
  commits: array [0..COMMIT_TABLE_SIZE-1] of CommitEntry;
  lane: array [0..LANE_SIZE-1] of LaneEntry;
  laneLength: 0..LANE_SIZE;

  row: RowState;
  freedCount: 0..FREED_DEPTH;
  engineRunning: boolean;

  host: array [Key] of HostKey;
  hostConfigBusy: boolean;
  hostInbox: array [Client] of HostMessage;
  configResult: ConfigResult;

  -- checker state
  open: array [Client] of boolean;
  hostOpen: boolean;
  chipShared: array [Key] of Count;
  chipExclusive: array [Key] of Count;
  hostShared: array [Key] of Count;
  hostExclusive: array [Key] of Count;

-- FUNCTIONS
function RowCompatible(wanted: Mode): boolean;
begin
  if row.count = 0 then
    return true;
  end;
  return row.mode = SHARED & wanted = SHARED & row.count < FULL_COUNT;
end;

function HostCompatible(k: Key; wanted: Mode): boolean;
begin
  if host[k].count = 0 then
    return true;
  end;
  return host[k].mode = SHARED & wanted = SHARED;
end;

function AllQuiet(): boolean;
begin
  return streamLength = 0 & laneLength = 0 & !configResult.valid & !hostConfigBusy
       & forall c: Client do
           clients[c].phase = IDLE & clients[c].held.count = 0
           & !clients[c].reply.valid & !hostInbox[c].valid
         end;
end;

-- REPLIES
procedure SendReply(c: Client; kind: ReplyKind; k: Key; m: Mode);
begin
  assert !clients[c].reply.valid "a client gets a second reply";
  clients[c].reply.valid := true;
  clients[c].reply.kind := kind;
  if kind = GRANT | kind = BUSY then
    clients[c].reply.key := k;
    clients[c].reply.mode := m;
  end;
end;

procedure CloseHeader(c: Client);
begin
  assert open[c] "a header gets a second response";
  open[c] := false;
end;

procedure PushHeader(h: Header);
begin
  assert streamLength < STREAM_SIZE "header stream overflow";
  stream[streamLength] := h;
  streamLength := streamLength + 1;
end;

procedure PushLane(e: LaneEntry);
begin
  assert laneLength < LANE_SIZE "lane overflow";
  lane[laneLength] := e;
  laneLength := laneLength + 1;
end;

procedure PopStream();
begin
  for i: 0..STREAM_SIZE-2 do
    stream[i] := stream[i+1];
  end;
  undefine stream[STREAM_SIZE-1];
  streamLength := streamLength - 1;
end;

procedure PopLane();
begin
  for i: 0..LANE_SIZE-2 do
    lane[i] := lane[i+1];
  end;
  undefine lane[LANE_SIZE-1];
  laneLength := laneLength - 1;
end;

procedure Resubmit(c: Client; k: Key; m: Mode);
var h: Header;
begin
  undefine h;
  h.op := ACQUIRE;
  h.client := c;
  h.key := k;
  h.mode := m;
  assert !open[c] "a client has two headers open";
  open[c] := true;
  PushHeader(h);
end;

-- CHIP GRANTS
procedure ChipGrant(c: Client; k: Key; m: Mode);
begin
  if row.count = 0 then
    row.mode := m;
  end;
  row.count := row.count + 1;
  if m = SHARED then
    chipShared[k] := chipShared[k] + 1;
  else
    chipExclusive[k] := chipExclusive[k] + 1;
  end;
  contextsFree := contextsFree + 1;
  SendReply(c, GRANT, k, m);
end;

procedure DequeueHead();
var w: Waiter;
begin
  w := row.queue[0];
  for i: 0..WAITER_COUNT-2 do
    row.queue[i] := row.queue[i+1];
  end;
  undefine row.queue[WAITER_COUNT-1];
  row.length := row.length - 1;
  CloseHeader(w.client);
  ChipGrant(w.client, row.tag, w.mode);
  engineRunning := w.mode = SHARED;
end;

-- HOST
procedure HostGrant(c: Client; k: Key; m: Mode);
begin
  if host[k].count = 0 then
    host[k].mode := m;
  end;
  host[k].count := host[k].count + 1;
  if m = SHARED then
    hostShared[k] := hostShared[k] + 1;
  else
    hostExclusive[k] := hostExclusive[k] + 1;
  end;
  SendReply(c, GRANT, k, m);
end;

procedure HostServe(c: Client; k: Key; m: Mode);
begin
  if host[k].length = 0 & HostCompatible(k, m) then
    HostGrant(c, k, m);
  else
    host[k].queue[host[k].length].client := c;
    host[k].queue[host[k].length].mode := m;
    host[k].length := host[k].length + 1;
  end;
end;

procedure HostDequeue(k: Key);
var w: Waiter;
    first: boolean;
begin
  first := true;
  while host[k].length > 0 & (first | host[k].queue[0].mode = SHARED) & HostCompatible(k, host[k].queue[0].mode) do
    w := host[k].queue[0];
    for i: 0..CLIENT_COUNT-2 do
      host[k].queue[i] := host[k].queue[i+1];
    end;
    undefine host[k].queue[CLIENT_COUNT-1];
    host[k].length := host[k].length - 1;
    HostGrant(w.client, k, w.mode);
    first := false;
  end;
  if host[k].count = 0 then
    undefine host[k].mode;
  end;
end;

procedure HostRelease(k: Key; m: Mode);
begin
  assert host[k].state = OWNED & host[k].count > 0 "commit forward of a key that the host does not hold";
  host[k].count := host[k].count - 1;
  if m = SHARED then
    assert hostShared[k] > 0 "host release of a shared grant it never made";
    hostShared[k] := hostShared[k] - 1;
  else
    assert hostExclusive[k] > 0 "host release of an exclusive grant it never made";
    hostExclusive[k] := hostExclusive[k] - 1;
  end;
end;

-- CLIENTS
ruleset c: Client; k: Key; m: Mode do
  rule "client sends an acquire"
    clients[c].phase = IDLE & !clients[c].reply.valid
    & clients[c].held.count < HOLD_MAX
    & forall i: 0..HOLD_MAX-1 do
        i >= clients[c].held.count
        | clients[c].held.item[i].key < k
        | (REACQUIRE & clients[c].held.item[i].key = k & clients[c].held.item[i].mode = SHARED & m = SHARED)
      end
  ==>
  var h: Header;
  begin
    undefine h;
    h.op := ACQUIRE;
    h.client := c;
    h.key := k;
    h.mode := m;
    clients[c].phase := ACQUIRING;
    clients[c].key := k;
    clients[c].mode := m;
    assert !open[c] "a client has two headers open";
    open[c] := true;
    PushHeader(h);
  end;
end;

ruleset c: Client do
  rule "client sends its commit"
    clients[c].phase = IDLE & !clients[c].reply.valid & clients[c].held.count > 0
  ==>
  var h: Header;
  begin
    undefine h;
    h.op := COMMIT;
    h.client := c;
    h.grants := clients[c].held;
    clients[c].phase := COMMITTING;
    assert !open[c] "a client has two headers open";
    open[c] := true;
    PushHeader(h);
  end;

  rule "client takes its reply"
    clients[c].reply.valid
  ==>
  begin
    switch clients[c].reply.kind
    case GRANT:
      assert clients[c].phase = ACQUIRING "grant to a client that is not acquiring";
      assert clients[c].reply.key = clients[c].key & clients[c].reply.mode = clients[c].mode "grant of another key or mode";
      clients[c].held.item[clients[c].held.count].key := clients[c].key;
      clients[c].held.item[clients[c].held.count].mode := clients[c].mode;
      clients[c].held.count := clients[c].held.count + 1;
    case BUSY:
      assert clients[c].phase = ACQUIRING "busy to a client that is not acquiring";
    case COMMIT_ACK, COMMIT_DONE:
      assert clients[c].phase = COMMITTING "commit reply to a client that is not committing";
      undefine clients[c].held;
      clients[c].held.count := 0;
    end;
    clients[c].phase := IDLE;
    undefine clients[c].key;
    undefine clients[c].mode;
    undefine clients[c].reply;
    clients[c].reply.valid := false;
  end;
end;

-- INGRESS
rule "ingress takes the stream head"
  streamLength > 0
  & !(stream[0].op = COMMIT
      & (contextsFree = 0 | forall i: 0..COMMIT_TABLE_SIZE-1 do commits[i].busy end))
  & !((stream[0].op = INSTALL | stream[0].op = REMOVE) & contextsFree = 0)
==>
var h: Header;
    e: LaneEntry;
    slot: 0..COMMIT_TABLE_SIZE-1;
    listed: boolean;
begin
  h := stream[0];
  PopStream();
  undefine e;
  switch h.op
  case ACQUIRE:
    if contextsFree <= RESERVE then
      assert REACH != 4 "reached 4: busy for want of a context";
      CloseHeader(h.client);
      SendReply(h.client, BUSY, h.key, h.mode);
    else
      contextsFree := contextsFree - 1;
      e.op := L_ACQUIRE;
      e.client := h.client;
      e.key := h.key;
      e.mode := h.mode;
      PushLane(e);
    end;
  case COMMIT:
    contextsFree := contextsFree - 1;
    for i: 0..COMMIT_TABLE_SIZE-1 do
      if !commits[i].busy then
        slot := i;
      end;
    end;
    commits[slot].busy := true;
    commits[slot].client := h.client;
    commits[slot].pending := 0;
    commits[slot].missed.count := 0;
    for i: 0..HOLD_MAX-1 do
      if i < h.grants.count then
        listed := false;
        if MERGE_COMMIT_KEYS then
          for j: 0..HOLD_MAX-1 do
            if j < i & h.grants.item[j].key = h.grants.item[i].key then
              listed := true;
            end;
          end;
        end;
        if !listed then
          e.op := L_RELEASE;
          e.client := h.client;
          e.key := h.grants.item[i].key;
          e.mode := h.grants.item[i].mode;
          e.entry := slot;
          PushLane(e);
          commits[slot].pending := commits[slot].pending + 1;
        end;
      end;
    end;
  case INSTALL, REMOVE:
    contextsFree := contextsFree - 1;
    if h.op = INSTALL then
      e.op := L_INSTALL;
    else
      e.op := L_REMOVE;
    end;
    e.key := h.key;
    PushLane(e);
  end;
end;

-- SLICE
rule "slice applies the lane head"
  laneLength > 0 & !(lane[0].op = L_RELEASE & freedCount = FREED_DEPTH)
==>
var e: LaneEntry;
    hit: boolean;
    slot: 0..COMMIT_TABLE_SIZE-1;
    k: Key;
begin
  e := lane[0];
  PopLane();
  hit := row.installed & row.tag = e.key;
  switch e.op
  case L_ACQUIRE:
    if !hit then
      contextsFree := contextsFree + 1;
      CloseHeader(e.client);
      assert !hostInbox[e.client].valid "two host messages for one client";
      hostInbox[e.client].valid := true;
      hostInbox[e.client].kind := FORWARD;
      hostInbox[e.client].key := e.key;
      hostInbox[e.client].mode := e.mode;
    elsif row.length = 0 & RowCompatible(e.mode) then
      CloseHeader(e.client);
      ChipGrant(e.client, e.key, e.mode);
    elsif row.length < WAITER_COUNT then
      row.queue[row.length].client := e.client;
      row.queue[row.length].mode := e.mode;
      row.length := row.length + 1;
    else
      contextsFree := contextsFree + 1;
      CloseHeader(e.client);
      SendReply(e.client, BUSY, e.key, e.mode);
    end;

  case L_RELEASE:
    slot := e.entry;
    if hit then
      assert row.count > 0 "a release found no holder";
      row.count := row.count - 1;
      if e.mode = SHARED then
        assert chipShared[e.key] > 0 "chip release of a shared grant it never made";
        chipShared[e.key] := chipShared[e.key] - 1;
      else
        assert chipExclusive[e.key] > 0 "chip release of an exclusive grant it never made";
        chipExclusive[e.key] := chipExclusive[e.key] - 1;
      end;
      if row.count = 0 then
        undefine row.mode;
        if row.length > 0 then
          freedCount := freedCount + 1;
        end;
      end;
    else
      commits[slot].missed.item[commits[slot].missed.count].key := e.key;
      commits[slot].missed.item[commits[slot].missed.count].mode := e.mode;
      commits[slot].missed.count := commits[slot].missed.count + 1;
    end;
    commits[slot].pending := commits[slot].pending - 1;
    if commits[slot].pending = 0 then
      contextsFree := contextsFree + 1;
      CloseHeader(commits[slot].client);
      if commits[slot].missed.count = 0 then
        SendReply(commits[slot].client, COMMIT_ACK, 0, SHARED);
      else
        assert REACH != 5 | commits[slot].missed.count < 2 "reached 5: a commit forward with two missed keys";
        assert !hostInbox[commits[slot].client].valid "two host messages for one client";
        hostInbox[commits[slot].client].valid := true;
        hostInbox[commits[slot].client].kind := COMMIT_FWD;
        hostInbox[commits[slot].client].missed := commits[slot].missed;
      end;
      undefine commits[slot];
      commits[slot].busy := false;
    end;

  case L_INSTALL, L_REMOVE:
    contextsFree := contextsFree + 1;
    assert hostOpen "configuration result with no request";
    hostOpen := false;
    configResult.valid := true;
    configResult.key := e.key;
    if e.op = L_INSTALL then
      configResult.op := INSTALL;
      configResult.ok := !row.installed;
      if !row.installed then
        row.installed := true;
        row.tag := e.key;
        row.count := 0;
        row.length := 0;
      end;
    else
      configResult.op := REMOVE;
      configResult.ok := hit & row.count = 0 & row.length = 0;
      if configResult.ok then
        undefine row;
        row.installed := false;
        row.count := 0;
        row.length := 0;
      end;
    end;
  end;
end;

-- DEQUEUE ENGINE
rule "engine takes a freed row"
  freedCount > 0 & !engineRunning
==>
begin
  freedCount := freedCount - 1;
  assert REACH != 6 | row.length = 0 | row.count = 0 "reached 6: a freed row is taken with holders";
  if row.length > 0 & (row.count = 0 | !DROP_STALE_FREED_ROW) then
    DequeueHead();
  end;
end;

rule "engine grants the next shared waiter"
  engineRunning
==>
begin
  if row.length > 0 & row.queue[0].mode = SHARED & RowCompatible(SHARED) then
    DequeueHead();
  else
    engineRunning := false;
  end;
end;

-- HOST LOCK SERVER
ruleset c: Client do
  rule "host takes a message"
    hostInbox[c].valid
  ==>
  var m: HostMessage;
  begin
    m := hostInbox[c];
    undefine hostInbox[c];
    hostInbox[c].valid := false;
    switch m.kind
    case FORWARD:
      switch host[m.key].state
      case OWNED:
        HostServe(c, m.key, m.mode);
      case INSTALLING:
        host[m.key].held[host[m.key].heldLength].client := c;
        host[m.key].held[host[m.key].heldLength].mode := m.mode;
        host[m.key].heldLength := host[m.key].heldLength + 1;
      case INSTALLED, REMOVING:
        assert REACH != 3 | host[m.key].state != REMOVING "reached 3: a forward reaches the host while its key is being removed";
        Resubmit(c, m.key, m.mode);
      end;
    case COMMIT_FWD:
      for i: 0..HOLD_MAX-1 do
        if i < m.missed.count then
          HostRelease(m.missed.item[i].key, m.missed.item[i].mode);
        end;
      end;
      for k: Key do
        HostDequeue(k);
      end;
      SendReply(c, COMMIT_DONE, 0, SHARED);
    end;
  end;
end;

rule "host takes a configuration result"
  configResult.valid
==>
var r: ConfigResult;
    w: Waiter;
begin
  r := configResult;
  undefine configResult;
  configResult.valid := false;
  hostConfigBusy := false;
  if r.op = INSTALL then
    assert host[r.key].state = INSTALLING "install result for a key not being installed";
    if r.ok then
      host[r.key].state := INSTALLED;
      assert REACH != 1 | host[r.key].heldLength = 0 "reached 1: a forward held during an INSTALL is sent back";
      for i: 0..CLIENT_COUNT-1 do
        if i < host[r.key].heldLength then
          Resubmit(host[r.key].held[i].client, r.key, host[r.key].held[i].mode);
        end;
      end;
    else
      host[r.key].state := OWNED;
      assert REACH != 2 | host[r.key].heldLength = 0 "reached 2: forwards held during a refused INSTALL are served by the host";
      for i: 0..CLIENT_COUNT-1 do
        if i < host[r.key].heldLength then
          HostServe(host[r.key].held[i].client, r.key, host[r.key].held[i].mode);
        end;
      end;
    end;
    undefine host[r.key].held;
    host[r.key].heldLength := 0;
  else
    assert host[r.key].state = REMOVING "remove result for a key not being removed";
    if r.ok then
      host[r.key].state := OWNED;
    else
      host[r.key].state := INSTALLED;
    end;
  end;
end;

ruleset k: Key do
  rule "host installs a key"
    !hostConfigBusy & host[k].state = OWNED & host[k].count = 0 & host[k].length = 0
  ==>
  var h: Header;
  begin
    undefine h;
    h.op := INSTALL;
    h.key := k;
    host[k].state := INSTALLING;
    hostConfigBusy := true;
    hostOpen := true;
    PushHeader(h);
  end;

  rule "host removes a key"
    !hostConfigBusy & host[k].state = INSTALLED
  ==>
  var h: Header;
  begin
    undefine h;
    h.op := REMOVE;
    h.key := k;
    host[k].state := REMOVING;
    hostConfigBusy := true;
    hostOpen := true;
    PushHeader(h);
  end;
end;

-- START
startstate
begin
  for c: Client do
    undefine clients[c];
    clients[c].phase := IDLE;
    clients[c].held.count := 0;
    clients[c].reply.valid := false;
    undefine hostInbox[c];
    hostInbox[c].valid := false;
    open[c] := false;
  end;
  undefine stream;
  streamLength := 0;
  undefine lane;
  laneLength := 0;
  contextsFree := CONTEXT_COUNT;
  for i: 0..COMMIT_TABLE_SIZE-1 do
    undefine commits[i];
    commits[i].busy := false;
  end;
  undefine row;
  row.installed := false;
  row.count := 0;
  row.length := 0;
  freedCount := 0;
  engineRunning := false;
  for k: Key do
    undefine host[k];
    host[k].state := OWNED;
    host[k].count := 0;
    host[k].length := 0;
    host[k].heldLength := 0;
    chipShared[k] := 0;
    chipExclusive[k] := 0;
    hostShared[k] := 0;
    hostExclusive[k] := 0;
  end;
  hostConfigBusy := false;
  hostOpen := false;
  undefine configResult;
  configResult.valid := false;
end;

-- OWNERSHIP
invariant "a key is never held on chip and at the host"
  forall k: Key do
    chipShared[k] + chipExclusive[k] = 0 | hostShared[k] + hostExclusive[k] = 0
  end;

invariant "an exclusive holder is the only holder"
  forall k: Key do
    chipExclusive[k] + hostExclusive[k] = 0
    | chipExclusive[k] + hostExclusive[k] + chipShared[k] + hostShared[k] = 1
  end;

invariant "the row count matches the grants made on chip"
  forall k: Key do
    (row.installed & row.tag = k & row.count = chipShared[k] + chipExclusive[k])
    | chipShared[k] + chipExclusive[k] = 0
  end
  & (row.installed | row.count = 0);

invariant "the host count matches the grants made at the host"
  forall k: Key do
    host[k].count = hostShared[k] + hostExclusive[k]
  end;

invariant "no holder is left once every transaction has ended"
  AllQuiet() -> (row.count = 0 & forall k: Key do host[k].count = 0 end);

-- ORDER
invariant "a waiter is never queued behind nothing on a free row"
  !(row.installed & row.length > 0 & row.count = 0 & freedCount = 0 & !engineRunning);

-- PROGRESS
liveness "every request is answered"
  !CHECK_PROGRESS | (forall c: Client do clients[c].phase = IDLE end & !hostConfigBusy);
