-- Pauillac-IOCB write protocol: streams, tracker, CHI messages and two home nodes

const
  STREAMS: 2;
  LINES0: 3;
  LINES1: 2;
  MAX_LINES: 3;
  FENCE_LINE: 1;
  SLOTS: 3;
  ENTRIES: 2;
  HOMES: 2;
  HOME_SLOTS: 2;
  ADDRS: 2;
  CRD_TYPES: 2;

type
  Stream: 0..STREAMS-1;
  LineIndex: 0..MAX_LINES-1;
  LineCount: 0..MAX_LINES;
  Slot: 0..SLOTS-1;
  Entry: 0..ENTRIES-1;
  Home: 0..HOMES-1;
  Dbid: 0..HOME_SLOTS-1;
  Addr: 0..ADDRS-1;
  CrdType: 0..CRD_TYPES-1;
  LineId: 0..STREAMS*MAX_LINES-1;
  Rank: 0..STREAMS*MAX_LINES;
  Count: 0..ENTRIES;

  EntryState: enum { Idle, Waiting, Retried };

  TrackerEntry: record
    state: EntryState;
    stream: Stream;
    index: LineIndex;
    addr: Addr;
    rank: Rank;
    allowRetry: boolean;
    gotDbid: boolean;
    gotComp: boolean;
    dataSent: boolean;
    responder: Home;
    dbid: Dbid;
    retryHome: Home;
    retryType: CrdType;
  end;

  RingSlot: record
    used: boolean;
    done: boolean;
    fence: boolean;
    addr: Addr;
    data: LineId;
  end;

  StreamState: record
    issued: LineCount;
    picked: LineCount;
    oldest: LineCount;
    ring: array[Slot] of RingSlot;
  end;

  Request: record
    valid: boolean;
    target: Home;
    addr: Addr;
    allowRetry: boolean;
    crdType: CrdType;
  end;

  Response: record
    valid: boolean;
    src: Home;
    dbid: Dbid;
    crdType: CrdType;
  end;

  DataFlit: record
    valid: boolean;
    data: LineId;
    addr: Addr;
    entry: Entry;
    line: LineId;
    rank: Rank;
  end;

  HomeSlot: record
    busy: boolean;
    txn: Entry;
    addr: Addr;
    dbidSent: boolean;
    compSent: boolean;
    dataReceived: boolean;
  end;

var
  -- bridge
  streams: array[Stream] of StreamState;
  tracker: array[Entry] of TrackerEntry;
  credit: array[Home] of array[CrdType] of Count;

  -- interconnect, one bag per destination
  request: array[Entry] of Request;
  dbidResp: array[Entry] of Response;
  comp: array[Entry] of Response;
  compDbidResp: array[Entry] of Response;
  retryAck: array[Entry] of Response;
  grantsInFlight: array[Home] of array[CrdType] of Count;
  dataFlit: array[Home] of array[Dbid] of DataFlit;

  -- home nodes
  homeSlot: array[Home] of array[Dbid] of HomeSlot;
  granted: array[Home] of array[CrdType] of Count;
  memory: array[Addr] of LineId;

  -- reference
  lineAddr: array[Stream] of array[LineIndex] of Addr;
  lineDone: array[Stream] of array[LineIndex] of boolean;
  creditsSeen: array[Home] of array[CrdType] of Count;
  picks: array[Addr] of Rank;
  writes: array[Addr] of Rank;
  lastPick: array[Addr] of LineId;

-- functions

function LinesOf(s: Stream): LineCount;
begin
  if s = 0 then return LINES0; else return LINES1; endif;
end;

function HomeOf(a: Addr): Home;
begin
  return a;
end;

function IdOf(s: Stream; k: LineIndex): LineId;
begin
  return s * MAX_LINES + k;
end;

function SlotOf(k: LineCount): Slot;
begin
  return k % SLOTS;
end;

function AddrBusy(a: Addr): boolean;
begin
  return exists e: Entry do tracker[e].state != Idle & tracker[e].addr = a end;
end;

function FreeEntry(): boolean;
begin
  return exists e: Entry do tracker[e].state = Idle end;
end;

function HomeHolds(h: Home; a: Addr): boolean;
begin
  return exists d: Dbid do homeSlot[h][d].busy & homeSlot[h][d].addr = a end;
end;

function HomeFree(h: Home): boolean;
begin
  return exists d: Dbid do !homeSlot[h][d].busy end;
end;

function FirstInLine(e: Entry): boolean;
begin
  return forall f: Entry do
    f < e -> !(tracker[f].state = Retried
               & tracker[f].retryHome = tracker[e].retryHome
               & tracker[f].retryType = tracker[e].retryType)
  end;
end;

function ResendsInFlight(h: Home; t: CrdType): Count;
var n: Count;
begin
  n := 0;
  for e: Entry do
    if request[e].valid & !request[e].allowRetry
       & request[e].target = h & request[e].crdType = t then
      n := n + 1;
    endif;
  end;
  return n;
end;

function NetworkEmpty(): boolean;
begin
  return (forall e: Entry do
            !request[e].valid & !dbidResp[e].valid & !comp[e].valid
            & !compDbidResp[e].valid & !retryAck[e].valid end)
       & (forall h: Home do forall t: CrdType do grantsInFlight[h][t] = 0 end end)
       & (forall h: Home do forall d: Dbid do
            !dataFlit[h][d].valid & !homeSlot[h][d].busy end end);
end;

function AllDone(): boolean;
begin
  return NetworkEmpty()
       & (forall s: Stream do
            streams[s].issued = LinesOf(s) & streams[s].oldest = LinesOf(s) end)
       & (forall e: Entry do tracker[e].state = Idle end);
end;

-- completion and fence release

procedure ReleaseFence(s: Stream; k: LineIndex);
begin
  for j: LineIndex do
    if j <= k then
      assert lineDone[s][j] "fence B released before an earlier line completed";
    endif;
  end;
end;

procedure AdvanceOldest(s: Stream);
var k: LineCount;
begin
  k := streams[s].oldest;
  while k < streams[s].issued & streams[s].ring[SlotOf(k)].done do
    if streams[s].ring[SlotOf(k)].fence then
      ReleaseFence(s, k);
    endif;
    undefine streams[s].ring[SlotOf(k)];
    streams[s].ring[SlotOf(k)].used := false;
    k := k + 1;
  end;
  streams[s].oldest := k;
end;

procedure Complete(e: Entry);
var s: Stream; k: LineIndex;
begin
  s := tracker[e].stream;
  k := tracker[e].index;

  for j: LineIndex do
    if j < k & lineAddr[s][j] = lineAddr[s][k] then
      assert lineDone[s][j] "same-address lines of a stream completed out of order";
    endif;
  end;

  lineDone[s][k] := true;
  streams[s].ring[SlotOf(k)].done := true;
  undefine tracker[e];
  tracker[e].state := Idle;
  AdvanceOldest(s);
end;

procedure TryComplete(e: Entry);
begin
  if tracker[e].gotComp & tracker[e].dataSent then
    Complete(e);
  endif;
end;

procedure FreeHomeSlot(h: Home; d: Dbid);
begin
  if homeSlot[h][d].dataReceived & homeSlot[h][d].compSent then
    undefine homeSlot[h][d];
    homeSlot[h][d].busy := false;
  endif;
end;

-- initial state

startstate "reset"
begin
  for s: Stream do
    streams[s].issued := 0;
    streams[s].picked := 0;
    streams[s].oldest := 0;
    for i: Slot do
      undefine streams[s].ring[i];
      streams[s].ring[i].used := false;
    end;
    for k: LineIndex do
      undefine lineAddr[s][k];
      lineDone[s][k] := false;
    end;
  end;

  for e: Entry do
    undefine tracker[e];
    tracker[e].state := Idle;
    undefine request[e];
    request[e].valid := false;
    undefine dbidResp[e];
    dbidResp[e].valid := false;
    undefine comp[e];
    comp[e].valid := false;
    undefine compDbidResp[e];
    compDbidResp[e].valid := false;
    undefine retryAck[e];
    retryAck[e].valid := false;
  end;

  for h: Home do
    for t: CrdType do
      credit[h][t] := 0;
      creditsSeen[h][t] := 0;
      grantsInFlight[h][t] := 0;
      granted[h][t] := 0;
    end;
    for d: Dbid do
      undefine dataFlit[h][d];
      dataFlit[h][d].valid := false;
      undefine homeSlot[h][d];
      homeSlot[h][d].busy := false;
    end;
  end;

  for a: Addr do
    undefine memory[a];
    undefine lastPick[a];
    picks[a] := 0;
    writes[a] := 0;
  end;
end;

-- streams close lines

ruleset s: Stream; a: Addr do
  rule "close line"
    streams[s].issued < LinesOf(s)
    & streams[s].issued - streams[s].oldest < SLOTS
  ==>
  var k: LineIndex; i: Slot; f: boolean;
  begin
    k := streams[s].issued;
    i := SlotOf(k);
    f := s = 0 & k = FENCE_LINE;
    assert !streams[s].ring[i].used "line closed into a slot in use";
    streams[s].ring[i].used := true;
    streams[s].ring[i].done := false;
    streams[s].ring[i].fence := f;
    streams[s].ring[i].addr := a;
    streams[s].ring[i].data := IdOf(s, k);
    lineAddr[s][k] := a;
    streams[s].issued := k + 1;
  end;
end;

-- scheduler pick

ruleset s: Stream do
  rule "pick"
    streams[s].picked < streams[s].issued
    & !AddrBusy(streams[s].ring[SlotOf(streams[s].picked)].addr)
    & FreeEntry()
  ==>
  var k: LineIndex; i: Slot; a: Addr; e: Entry; found: boolean;
  begin
    k := streams[s].picked;
    i := SlotOf(k);
    a := streams[s].ring[i].addr;

    found := false;
    for f: Entry do
      if !found & tracker[f].state = Idle then
        e := f;
        found := true;
      endif;
    end;

    assert !request[e].valid & !dbidResp[e].valid & !comp[e].valid
           & !compDbidResp[e].valid & !retryAck[e].valid
           "message left over for a free entry";

    tracker[e].state := Waiting;
    tracker[e].stream := s;
    tracker[e].index := k;
    tracker[e].addr := a;
    tracker[e].rank := picks[a];
    tracker[e].allowRetry := true;
    tracker[e].gotDbid := false;
    tracker[e].gotComp := false;
    tracker[e].dataSent := false;

    request[e].valid := true;
    request[e].target := HomeOf(a);
    request[e].addr := a;
    request[e].allowRetry := true;

    picks[a] := picks[a] + 1;
    lastPick[a] := IdOf(s, k);
    undefine streams[s].ring[i].addr;
    streams[s].picked := k + 1;
  end;
end;

-- home node takes a request

ruleset e: Entry; t: CrdType do
  rule "home retries request"
    request[e].valid & request[e].allowRetry
  ==>
  var h: Home;
  begin
    h := request[e].target;
    if retryAck[e].valid then error "second RetryAck in flight"; endif;
    retryAck[e].valid := true;
    retryAck[e].src := h;
    retryAck[e].crdType := t;
    grantsInFlight[h][t] := grantsInFlight[h][t] + 1;
    granted[h][t] := granted[h][t] + 1;
    undefine request[e];
    request[e].valid := false;
  end;
end;

ruleset e: Entry do
  rule "home accepts request"
    request[e].valid
    & HomeFree(request[e].target)
    & !HomeHolds(request[e].target, request[e].addr)
  ==>
  var h: Home; d: Dbid; found: boolean;
  begin
    h := request[e].target;
    if !request[e].allowRetry then
      if granted[h][request[e].crdType] = 0 then
        error "resend without a credit granted by this home node and type";
      endif;
      granted[h][request[e].crdType] := granted[h][request[e].crdType] - 1;
    endif;

    found := false;
    for f: Dbid do
      if !found & !homeSlot[h][f].busy then
        d := f;
        found := true;
      endif;
    end;

    homeSlot[h][d].busy := true;
    homeSlot[h][d].txn := e;
    homeSlot[h][d].addr := request[e].addr;
    homeSlot[h][d].dbidSent := false;
    homeSlot[h][d].compSent := false;
    homeSlot[h][d].dataReceived := false;
    undefine request[e];
    request[e].valid := false;
  end;
end;

-- home node answers

ruleset h: Home; d: Dbid do
  alias slot: homeSlot[h][d] do

  rule "home sends CompDBIDResp"
    slot.busy & !slot.dbidSent & !slot.compSent
  ==>
  begin
    if compDbidResp[slot.txn].valid then error "second CompDBIDResp in flight"; endif;
    compDbidResp[slot.txn].valid := true;
    compDbidResp[slot.txn].src := h;
    compDbidResp[slot.txn].dbid := d;
    slot.dbidSent := true;
    slot.compSent := true;
  end;

  rule "home sends DBIDResp"
    slot.busy & !slot.dbidSent
  ==>
  begin
    if dbidResp[slot.txn].valid then error "second DBIDResp in flight"; endif;
    dbidResp[slot.txn].valid := true;
    dbidResp[slot.txn].src := h;
    dbidResp[slot.txn].dbid := d;
    slot.dbidSent := true;
  end;

  rule "home sends Comp"
    slot.busy & !slot.compSent
  ==>
  begin
    if comp[slot.txn].valid then error "second Comp in flight"; endif;
    comp[slot.txn].valid := true;
    comp[slot.txn].src := h;
    slot.compSent := true;
    FreeHomeSlot(h, d);
  end;

  rule "home receives data"
    dataFlit[h][d].valid
  ==>
  var a: Addr;
  begin
    if !slot.busy | !slot.dbidSent | slot.dataReceived then
      error "data flit at a home node slot that gave no DBID";
    endif;
    assert dataFlit[h][d].entry = slot.txn "data flit from another transaction";
    a := slot.addr;
    assert dataFlit[h][d].addr = a "data flit for another address";
    assert dataFlit[h][d].data = dataFlit[h][d].line "data flit carries another line";
    assert dataFlit[h][d].rank = writes[a] "same-address writes reached memory out of pick order";
    memory[a] := dataFlit[h][d].data;
    writes[a] := writes[a] + 1;
    slot.dataReceived := true;
    undefine dataFlit[h][d];
    dataFlit[h][d].valid := false;
    FreeHomeSlot(h, d);
  end;

  end;
end;

ruleset h: Home; t: CrdType do
  rule "deliver PCrdGrant"
    grantsInFlight[h][t] > 0
  ==>
  begin
    grantsInFlight[h][t] := grantsInFlight[h][t] - 1;
    assert credit[h][t] < ENTRIES "credit count overflow";
    credit[h][t] := credit[h][t] + 1;
    creditsSeen[h][t] := creditsSeen[h][t] + 1;
  end;
end;

-- bridge takes responses

ruleset e: Entry do
  alias entry: tracker[e] do

  rule "deliver DBIDResp"
    dbidResp[e].valid
  ==>
  begin
    if entry.state != Waiting | entry.gotDbid then error "unexpected DBIDResp"; endif;
    assert dbidResp[e].src = HomeOf(entry.addr) "DBIDResp from another home node";
    entry.gotDbid := true;
    entry.responder := dbidResp[e].src;
    entry.dbid := dbidResp[e].dbid;
    undefine dbidResp[e];
    dbidResp[e].valid := false;
  end;

  rule "deliver Comp"
    comp[e].valid
  ==>
  begin
    if entry.state != Waiting | entry.gotComp then error "unexpected Comp"; endif;
    assert comp[e].src = HomeOf(entry.addr) "Comp from another home node";
    entry.gotComp := true;
    undefine comp[e];
    comp[e].valid := false;
    TryComplete(e);
  end;

  rule "deliver CompDBIDResp"
    compDbidResp[e].valid
  ==>
  begin
    if entry.state != Waiting | entry.gotDbid | entry.gotComp then
      error "unexpected CompDBIDResp";
    endif;
    assert compDbidResp[e].src = HomeOf(entry.addr) "CompDBIDResp from another home node";
    entry.gotDbid := true;
    entry.gotComp := true;
    entry.responder := compDbidResp[e].src;
    entry.dbid := compDbidResp[e].dbid;
    undefine compDbidResp[e];
    compDbidResp[e].valid := false;
  end;

  rule "deliver RetryAck"
    retryAck[e].valid
  ==>
  begin
    if entry.state != Waiting | !entry.allowRetry | entry.gotDbid | entry.gotComp then
      error "unexpected RetryAck";
    endif;
    entry.state := Retried;
    entry.retryHome := retryAck[e].src;
    entry.retryType := retryAck[e].crdType;
    undefine retryAck[e];
    retryAck[e].valid := false;
  end;

  rule "resend with credit"
    entry.state = Retried
    & credit[entry.retryHome][entry.retryType] > 0
    & FirstInLine(e)
  ==>
  var h: Home; t: CrdType;
  begin
    h := entry.retryHome;
    t := entry.retryType;
    credit[h][t] := credit[h][t] - 1;
    assert creditsSeen[h][t] > 0 "resend with a credit from another home node or type";
    creditsSeen[h][t] := creditsSeen[h][t] - 1;
    assert h = HomeOf(entry.addr) "resend to another home node";
    assert !request[e].valid "second request in flight";

    request[e].valid := true;
    request[e].target := h;
    request[e].addr := entry.addr;
    request[e].allowRetry := false;
    request[e].crdType := t;

    entry.state := Waiting;
    entry.allowRetry := false;
    undefine entry.retryHome;
    undefine entry.retryType;
  end;

  rule "send data"
    entry.state = Waiting & entry.gotDbid & !entry.dataSent
  ==>
  var s: Stream; k: LineIndex;
  begin
    s := entry.stream;
    k := entry.index;
    if dataFlit[entry.responder][entry.dbid].valid then error "data flit collision"; endif;
    dataFlit[entry.responder][entry.dbid].valid := true;
    dataFlit[entry.responder][entry.dbid].data := streams[s].ring[SlotOf(k)].data;
    dataFlit[entry.responder][entry.dbid].addr := entry.addr;
    dataFlit[entry.responder][entry.dbid].entry := e;
    dataFlit[entry.responder][entry.dbid].line := IdOf(s, k);
    dataFlit[entry.responder][entry.dbid].rank := entry.rank;
    entry.dataSent := true;
    TryComplete(e);
  end;

  end;
end;

rule "quiescent"
  AllDone()
==>
begin
end;

-- properties

invariant "one outstanding write per address, one entry per line"
  forall e: Entry do forall f: Entry do
    (e != f & tracker[e].state != Idle & tracker[f].state != Idle)
    -> (tracker[e].addr != tracker[f].addr
        & !(tracker[e].stream = tracker[f].stream & tracker[e].index = tracker[f].index))
  end end;

invariant "same-address lines of a stream commit in order"
  forall s: Stream do forall j: LineIndex do forall k: LineIndex do
    (j < k & k < streams[s].issued & lineAddr[s][j] = lineAddr[s][k] & lineDone[s][k])
    -> lineDone[s][j]
  end end end;

invariant "no credit lost"
  forall h: Home do forall t: CrdType do
    granted[h][t] = grantsInFlight[h][t] + credit[h][t] + ResendsInFlight(h, t)
  end end;

invariant "memory holds the last line per address"
  AllDone() ->
    forall a: Addr do
      writes[a] = picks[a] & (picks[a] > 0 -> memory[a] = lastPick[a])
    end;

invariant "some rule is enabled while work remains"
  !AllDone() ->
    (exists s: Stream do
       (streams[s].issued < LinesOf(s) & streams[s].issued - streams[s].oldest < SLOTS)
       | (streams[s].picked < streams[s].issued
          & !AddrBusy(streams[s].ring[SlotOf(streams[s].picked)].addr) & FreeEntry())
     end)
    | (exists e: Entry do
         (request[e].valid & (request[e].allowRetry
            | (HomeFree(request[e].target) & !HomeHolds(request[e].target, request[e].addr))))
         | dbidResp[e].valid | comp[e].valid | compDbidResp[e].valid | retryAck[e].valid
         | (tracker[e].state = Retried
            & credit[tracker[e].retryHome][tracker[e].retryType] > 0 & FirstInLine(e))
         | (tracker[e].state = Waiting & tracker[e].gotDbid & !tracker[e].dataSent)
       end)
    | (exists h: Home do
         (exists t: CrdType do grantsInFlight[h][t] > 0 end)
         | (exists d: Dbid do
              dataFlit[h][d].valid
              | (homeSlot[h][d].busy & (!homeSlot[h][d].dbidSent | !homeSlot[h][d].compSent))
            end)
       end);
