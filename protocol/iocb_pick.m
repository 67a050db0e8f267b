-- Pauillac-IOCB commit pick: partition offers, scheduler copies, stages A and B, tracker

const
  STREAMS: 2;
  SLOTS: 2;
  ENTRIES: 2;
  ADDRS: 2;
  NONE: STREAMS;
  POP_TO_COPY: 3;

type
  Stream: 0..STREAMS-1;
  StreamOrNone: 0..STREAMS;
  Slot: 0..SLOTS-1;
  Pointer: 0..2*SLOTS-1;
  Fill: 0..SLOTS;
  Entry: 0..ENTRIES-1;
  EntryOrNone: 0..ENTRIES;
  Addr: 0..ADDRS-1;
  Row: 0..1;
  RowCount: 0..2;
  PopAge: 0..POP_TO_COPY;
  Close: 0..2;

  Offer: record
    valid: boolean;
    addr: Addr;
    tag: Pointer;
  end;

  RingSlot: record
    used: boolean;
    ready: boolean;
    done: boolean;
    addr: Addr;
    rowWritten: array[Row] of boolean;
  end;

  Partition: record
    oldest: Pointer;
    pick: Pointer;
    tail: Pointer;
    ring: array[Slot] of RingSlot;
    writing: boolean;
    rowsWritten: RowCount;
    popIn: boolean;
    head: Offer;
    next: Offer;
  end;

  TrackerEntry: record
    valid: boolean;
    stream: Stream;
    tag: Pointer;
    addr: Addr;
    rowsRead: RowCount;
  end;

  Done: record
    valid: boolean;
    tag: Pointer;
  end;

  System: record
    part: array[Stream] of Partition;

    popOut: array[Stream] of boolean;
    doneOut: array[Stream] of Done;
    copyHead: array[Stream] of Offer;
    copyNext: array[Stream] of Offer;
    popAge: array[Stream] of PopAge;
    lastWinner: StreamOrNone;
    stageB: boolean;
    candidate: array[Stream] of Offer;
    eligible: array[Stream] of boolean;
    conflict: array[Stream] of boolean;
    tracker: array[Entry] of TrackerEntry;

    -- reference
    pickTag: array[Stream] of Pointer;
    winnerBefore: StreamOrNone;
    nextReady: array[Stream] of boolean;
  end;

var
  sys: System;

-- ring arithmetic

function Step(p: Pointer): Pointer;
begin
  return (p + 1) % (2 * SLOTS);
end;

function Distance(first: Pointer; last: Pointer): Pointer;
begin
  return (last + 2 * SLOTS - first) % (2 * SLOTS);
end;

function InRing(q: Partition; p: Pointer): boolean;
begin
  return Distance(q.oldest, p) < Distance(q.oldest, q.tail);
end;

function LineReady(q: Partition; p: Pointer): boolean;
begin
  return InRing(q, p) & q.ring[p % SLOTS].ready & !q.ring[p % SLOTS].done;
end;

function OfferAt(q: Partition; p: Pointer): Offer;
var o: Offer;
begin
  undefine o;
  o.valid := false;
  if Distance(q.oldest, p) < Distance(q.oldest, q.tail) & q.ring[p % SLOTS].ready then
    o.valid := true;
    o.addr := q.ring[p % SLOTS].addr;
    o.tag := p;
  endif;
  return o;
end;

function NoOffer(): Offer;
var o: Offer;
begin
  undefine o;
  o.valid := false;
  return o;
end;

function InTracker(t: System; a: Addr): boolean;
begin
  return exists e: Entry do t.tracker[e].valid & t.tracker[e].addr = a end;
end;

function FreeEntry(t: System): boolean;
begin
  return exists e: Entry do !t.tracker[e].valid end;
end;

function Pickable(t: System; s: Stream): boolean;
begin
  return t.stageB & t.eligible[s] & !t.conflict[s] & FreeEntry(t);
end;

-- initial state

startstate "reset"
begin
  undefine sys;
  for s: Stream do
    sys.part[s].oldest := 0;
    sys.part[s].pick := 0;
    sys.part[s].tail := 0;
    for i: Slot do
      sys.part[s].ring[i].used := false;
    end;
    sys.part[s].writing := false;
    sys.part[s].popIn := false;
    sys.part[s].head := NoOffer();
    sys.part[s].next := NoOffer();

    sys.popOut[s] := false;
    sys.doneOut[s].valid := false;
    sys.copyHead[s] := NoOffer();
    sys.copyNext[s] := NoOffer();
    sys.popAge[s] := 0;
    sys.candidate[s] := NoOffer();
    sys.eligible[s] := false;
    sys.conflict[s] := false;

    sys.pickTag[s] := 0;
    sys.nextReady[s] := false;
  end;
  for e: Entry do
    sys.tracker[e].valid := false;
  end;
  sys.lastWinner := NONE;
  sys.winnerBefore := NONE;
  sys.stageB := false;
end;

-- one core cycle
--
-- close0, close1: line closed by each stream (0 none, 1 address 0, 2 address 1),
-- read: entry that reads one row, complete: entry that completes, tie: winner
-- when both streams can go.

ruleset close0: Close; close1: Close; read: EntryOrNone; complete: EntryOrNone; tie: Stream do
  rule "cycle"
    (close0 = 0 | (!sys.part[0].writing & Distance(sys.part[0].oldest, sys.part[0].tail) < SLOTS))
    & (close1 = 0 | (!sys.part[1].writing & Distance(sys.part[1].oldest, sys.part[1].tail) < SLOTS))
    & (read = ENTRIES | (sys.tracker[read].valid & sys.tracker[read].rowsRead < 2))
    & (complete = ENTRIES | (complete != read & sys.tracker[complete].valid
                             & sys.tracker[complete].rowsRead = 2))
    & (tie = 0 | (Pickable(sys, 0) & Pickable(sys, 1)))
  ==>
  var c: System; n: System;
      reading: array[Stream] of boolean;
      close: Close; s: Stream; w: StreamOrNone; e: Entry; i: Slot; p: Pointer;
      found: boolean;
  begin
    c := sys;
    n := sys;
    for t: Stream do reading[t] := false; end;

    -- read path: one row of one entry
    if read != ENTRIES then
      s := c.tracker[read].stream;
      i := c.tracker[read].tag % SLOTS;
      assert c.part[s].ring[i].used & !c.part[s].ring[i].done
             "read of a slot that holds no outstanding line";
      assert c.part[s].ring[i].rowWritten[c.tracker[read].rowsRead]
             "read of a row before its write";
      n.tracker[read].rowsRead := c.tracker[read].rowsRead + 1;
      reading[s] := true;
    endif;

    -- completion
    for t: Stream do
      n.doneOut[t].valid := false;
      undefine n.doneOut[t].tag;
    end;
    if complete != ENTRIES then
      s := c.tracker[complete].stream;
      p := c.part[s].oldest;
      while p != c.tracker[complete].tag do
        if c.part[s].ring[p % SLOTS].addr = c.tracker[complete].addr then
          assert c.part[s].ring[p % SLOTS].done "same-address line completes ahead of an older one";
        endif;
        p := Step(p);
      end;
      n.doneOut[s].valid := true;
      n.doneOut[s].tag := c.tracker[complete].tag;
      undefine n.tracker[complete];
      n.tracker[complete].valid := false;
    endif;

    -- stage A
    if !c.stageB then
      for t: Stream do
        if c.popAge[t] > 0 then
          n.candidate[t] := c.copyNext[t];
        else
          n.candidate[t] := c.copyHead[t];
        endif;
        n.eligible[t] := n.candidate[t].valid & c.lastWinner != t;
        n.conflict[t] := n.candidate[t].valid & InTracker(c, n.candidate[t].addr);

        if c.lastWinner != t & c.winnerBefore = t & c.nextReady[t] then
          assert n.candidate[t].valid & n.candidate[t].tag = c.pickTag[t]
                 "stream with a ready line misses its turn two picks after its last pick";
        endif;
      end;
    endif;

    -- stage B
    for t: Stream do
      if c.popAge[t] > 0 then n.popAge[t] := c.popAge[t] - 1; endif;
      n.popOut[t] := false;
    end;
    if c.stageB then
      w := NONE;
      if tie = 1 then
        w := 1;
      else
        for t: Stream do
          if w = NONE & Pickable(c, t) then w := t; endif;
        end;
      endif;

      if w != NONE then
        assert c.candidate[w].tag = c.pickTag[w] "pick is not the stream's next unpicked line";
        assert LineReady(c.part[w], c.candidate[w].tag) "pick of a line that is not ready";
        assert c.part[w].ring[c.candidate[w].tag % SLOTS].addr = c.candidate[w].addr
               "pick carries another line's address";
        assert !InTracker(c, c.candidate[w].addr) "pick of an address in the tracker";

        found := false;
        for f: Entry do
          if !found & !c.tracker[f].valid then
            e := f;
            found := true;
          endif;
        end;
        n.tracker[e].valid := true;
        n.tracker[e].stream := w;
        n.tracker[e].tag := c.candidate[w].tag;
        n.tracker[e].addr := c.candidate[w].addr;
        n.tracker[e].rowsRead := 0;

        n.popOut[w] := true;
        n.popAge[w] := POP_TO_COPY;
        n.pickTag[w] := Step(c.pickTag[w]);
        n.nextReady[w] := LineReady(c.part[w], Step(c.pickTag[w]));
      endif;

      n.winnerBefore := c.lastWinner;
      n.lastWinner := w;
      for t: Stream do
        n.candidate[t] := NoOffer();
        n.eligible[t] := false;
        n.conflict[t] := false;
        if t != w & c.lastWinner != t then n.nextReady[t] := false; endif;
      end;
    endif;
    n.stageB := !c.stageB;

    -- offer copies
    for t: Stream do
      n.copyHead[t] := c.part[t].head;
      n.copyNext[t] := c.part[t].next;
    end;

    -- partitions
    for t: Stream do
      alias q: c.part[t]; r: n.part[t] do

      r.popIn := c.popOut[t];
      if q.popIn then
        assert LineReady(q, q.pick) "pop of a line that is not ready";
        r.pick := Step(q.pick);
      endif;

      if c.doneOut[t].valid then
        i := c.doneOut[t].tag % SLOTS;
        assert q.ring[i].used & !q.ring[i].done "completion of a slot with no outstanding line";
        r.ring[i].done := true;
      endif;

      if q.oldest != q.tail & q.ring[q.oldest % SLOTS].done then
        undefine r.ring[q.oldest % SLOTS];
        r.ring[q.oldest % SLOTS].used := false;
        r.oldest := Step(q.oldest);
      endif;

      if q.writing & !reading[t] then
        p := (q.tail + 2 * SLOTS - 1) % (2 * SLOTS);
        r.ring[p % SLOTS].rowWritten[q.rowsWritten] := true;
        if q.rowsWritten = 1 then
          r.ring[p % SLOTS].ready := true;
          r.writing := false;
          undefine r.rowsWritten;
        else
          r.rowsWritten := q.rowsWritten + 1;
        endif;
      endif;

      if t = 0 then close := close0; else close := close1; endif;
      if close != 0 then
        i := q.tail % SLOTS;
        assert !q.ring[i].used "line closed into a slot in use";
        r.ring[i].used := true;
        r.ring[i].ready := false;
        r.ring[i].done := false;
        r.ring[i].addr := (close = 2 ? 1 : 0);
        r.ring[i].rowWritten[0] := false;
        r.ring[i].rowWritten[1] := false;
        r.tail := Step(q.tail);
        r.writing := true;
        r.rowsWritten := 0;
      endif;

      r.head := OfferAt(r, r.pick);
      if r.head.valid then
        r.next := OfferAt(r, Step(r.pick));
      else
        r.next := NoOffer();
      endif;

      end;
    end;

    sys := n;
  end;
end;

-- properties

invariant "pick pointer matches pops in flight"
  forall s: Stream do
    sys.pickTag[s] = (sys.part[s].pick + (sys.popOut[s] ? 1 : 0) + (sys.part[s].popIn ? 1 : 0))
                     % (2 * SLOTS)
  end;

invariant "one tracker entry per address and per line"
  forall e: Entry do forall f: Entry do
    (e != f & sys.tracker[e].valid & sys.tracker[f].valid)
    -> (sys.tracker[e].addr != sys.tracker[f].addr
        & !(sys.tracker[e].stream = sys.tracker[f].stream & sys.tracker[e].tag = sys.tracker[f].tag))
  end end;
