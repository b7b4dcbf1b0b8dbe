-- left out: node contents, keys and compares (each beat-3 decision is a free
-- choice), retry and step counters (one restart stands for both kinds), leaf
-- nodes (every node may fill), read errors, the 2^48 address limit, the cache
-- enable bit, the context queue (a lookup goes straight into a free slot and
-- its context write takes the context port that cycle), completion
-- back-pressure (a completing slot is free at the next edge), credits and the
-- path from the pins through the engine input register (a transport beat
-- enters E1 in the cycle it arrives), root-table contents (every lookup starts
-- at address 0, and a root write only changes what memory holds), more than
-- two slots, two lines and two addresses, and a second invalidate or root
-- write before every trace of the first has left the engine.
-- arbitration between equal requesters (round robin in the design) is a free
-- choice here, and the transport takes a request and returns its beats after
-- any delay.

const
  ROOT: 0;

  COMPLETE: 0;
  REREAD: 1;
  RESTART_ROOT: 2;
  DESCEND: 3;
  SIBLING: 5;

type
  slot_t: scalarset(2);
  tree_t: scalarset(2);
  address_t: 0..1;
  line_t: 0..1;
  beat_t: 0..3;
  epoch_t: 0..1;

  -- what a beat of data is: node, tree and the event epoch of its remote read
  ident_r: record
    address: address_t;
    tree: tree_t;
    epoch: epoch_t;
  end;

  beat_r: record
    valid: boolean;
    slot: slot_t;
    beat: beat_t;
    cache: boolean;
    ident: ident_r;
  end;

  slot_state_t: enum { FREE, ROOT_WAIT, TAG, PENDING, READ, HIT, RESTART };

  slot_r: record
    state: slot_state_t;
    tree: tree_t;
    node: address_t;
    bypass: boolean;
    permit: boolean;
    next_beat: beat_t;
    filling: boolean;
    reading: boolean;
    last_cached: boolean;
    last_line: line_t;
    expected: ident_r;
    old: boolean;
  end;

  line_r: record
    valid: boolean;
    busy: boolean;
    owner: slot_t;
    address: address_t;
    tree: tree_t;
    data: array [beat_t] of ident_r;
  end;

  read_r: record
    valid: boolean;
    next_beat: beat_t;
    ident: ident_r;
  end;

  dispatch_t: enum { NOTHING, LOOKUP, INVALIDATE, ROOT_WRITE };

  -- complete, re-read, restart, descend to 0 or 1, sibling step to 0 or 1
  decision_t: COMPLETE..SIBLING + 1;

  engine_r: record
    slots: array [slot_t] of slot_r;
    lines: array [line_t] of line_r;

    -- pipeline registers
    compare: beat_r;
    tag_valid: boolean;
    tag_slot: slot_t;

    -- request register and transport
    request_valid: boolean;
    request_slot: slot_t;
    transport: array [slot_t] of read_r;

    -- cache reader
    queue: array [0..1] of slot_t;
    queue_count: 0..2;
    queue_beat: beat_t;
    sram: beat_r;
    buffer: array [0..1] of beat_r;
    buffer_count: 0..2;

    -- event epoch, for the checks
    epoch: epoch_t;
  end;

var
  now: engine_r;

-- both trees use both addresses, so each line has four possible tags
function line_of(a: address_t): line_t;
begin
  return a;
end;

procedure clear_beat(var b: beat_r);
begin
  undefine b;
  b.valid := false;
end;

procedure free_slot(var l: slot_r);
begin
  undefine l;
  l.state := FREE;
end;

-- once nothing refers to the epoch before the last event, renumber the
-- current epoch as 0, so that runs after an event fold back onto the states
-- before it and events can recur
function old_ident(i: ident_r): boolean;
begin
  return !isundefined(i.epoch) & i.epoch = 0;
end;

function old_epoch_used(e: engine_r): boolean;
begin
  for l: line_t do
    for b: beat_t do
      if old_ident(e.lines[l].data[b]) then return true; end;
    end;
  end;
  for s: slot_t do
    if e.transport[s].valid then
      if old_ident(e.transport[s].ident) then return true; end;
    end;
    if e.slots[s].state != FREE then
      if old_ident(e.slots[s].expected) then return true; end;
    end;
  end;
  if old_ident(e.compare.ident) | old_ident(e.sram.ident) then return true; end;
  for i: 0..1 do
    if old_ident(e.buffer[i].ident) then return true; end;
  end;
  return false;
end;

procedure renumber_ident(var i: ident_r);
begin
  if !isundefined(i.epoch) then i.epoch := 0; end;
end;

procedure renumber(var e: engine_r);
begin
  for l: line_t do
    for b: beat_t do renumber_ident(e.lines[l].data[b]); end;
  end;
  for s: slot_t do
    renumber_ident(e.transport[s].ident);
    renumber_ident(e.slots[s].expected);
  end;
  renumber_ident(e.compare.ident);
  renumber_ident(e.sram.ident);
  for i: 0..1 do renumber_ident(e.buffer[i].ident); end;
  e.epoch := 0;
end;

-- undefine what no later cycle reads
procedure tidy(var e: engine_r);
var read: boolean;
begin
  for l: line_t do
    read := false;
    for s: slot_t do
      if e.slots[s].state = HIT then
        if line_of(e.slots[s].node) = l then read := true; end;
      end;
    end;
    if !e.lines[l].valid & !e.lines[l].busy then
      undefine e.lines[l].address;
      undefine e.lines[l].tree;
      undefine e.lines[l].owner;
      if !read then
        undefine e.lines[l].data;
      end;
    end;
  end;

  for s: slot_t do
    if e.slots[s].state != FREE then
      if e.slots[s].state != HIT then undefine e.slots[s].expected; end;
      if !e.slots[s].last_cached then undefine e.slots[s].last_line; end;
      if e.slots[s].state != READ & e.slots[s].state != HIT then undefine e.slots[s].next_beat; end;
      if e.slots[s].state != READ then undefine e.slots[s].permit; end;
    end;
  end;

  for i: 0..1 do
    if i >= e.queue_count then undefine e.queue[i]; end;
    if i >= e.buffer_count then undefine e.buffer[i]; end;
  end;
  if e.queue_count = 0 then undefine e.queue_beat; end;
  if !e.tag_valid then undefine e.tag_slot; end;
  if !e.request_valid then undefine e.request_slot; end;

  if e.epoch = 1 & !old_epoch_used(e) then
    renumber(e);
  end;
end;

startstate "reset"
begin
  undefine now;
  for s: slot_t do
    free_slot(now.slots[s]);
    undefine now.transport[s];
    now.transport[s].valid := false;
  end;
  for l: line_t do
    now.lines[l].valid := false;
    now.lines[l].busy := false;
  end;
  clear_beat(now.compare);
  now.tag_valid := false;
  now.request_valid := false;
  now.queue_count := 0;
  clear_beat(now.sram);
  now.buffer_count := 0;
  now.epoch := 0;
end;

-- one clock edge: every register's next value comes from the old values.
-- pick names the slot whose beat arrives and breaks ties between requesters;
-- a slot with a read at the transport is never one of those requesters, so
-- the two uses never constrain each other. a lookup goes to a free slot, and
-- which of two free slots it takes makes no difference.
procedure clock(arrive: boolean; dispatch: dispatch_t; var tree: tree_t;
                decision: decision_t; taken: boolean; pick: slot_t);
  var n: engine_r;
  var s: slot_t;
  var l: line_t;
  var found: boolean;
  var tag_uses: 0..3;
  var data_write: boolean;
  var claimed: boolean;
  var hit_valid: boolean;
  var hit_line: line_t;
  var miss_valid: boolean;
  var miss_slot: slot_t;
  var request_free: boolean;
  var reader_busy: boolean;
  var target: address_t;
  begin
    alias o: now do
    n := now;
    tag_uses := 0;
    data_write := false;
    hit_valid := false;
    miss_valid := false;

    -- E3: tag compare for the slot that addressed the tag SRAM last cycle
    n.tag_valid := false;
    if o.tag_valid then
      s := o.tag_slot;
      alias sl: o.slots[s] do
        assert sl.state = TAG "tag compare for a slot that did not ask";
        l := line_of(sl.node);
        if o.lines[l].valid & o.lines[l].address = sl.node & o.lines[l].tree = sl.tree & !sl.bypass then
          hit_valid := true;
          hit_line := l;
          for b: beat_t do
            assert o.lines[l].data[b] = o.lines[l].data[0] "hit on a torn line";
          end;
          assert o.lines[l].data[0].epoch = o.epoch "hit on data read before the last event";
          assert !sl.old "lookup dispatched before a root write hit the cache";
          cover "hit" true;
          n.slots[s].state := HIT;
          n.slots[s].reading := true;
          n.slots[s].next_beat := 0;
          n.slots[s].expected := o.lines[l].data[0];
          assert o.queue_count < 2 "cache reader queue overflow";
          n.queue[o.queue_count] := s;
          n.queue_count := o.queue_count + 1;
          if o.queue_count = 0 then n.queue_beat := 0; end;
        else
          miss_valid := true;
          miss_slot := s;
        end;
      end;
    end;

    -- E1: a transport beat first, cache beats in the gaps
    if arrive then
      alias r: o.transport[pick] do
        n.compare.valid := true;
        n.compare.slot := pick;
        n.compare.beat := r.next_beat;
        n.compare.cache := false;
        n.compare.ident := r.ident;
        if r.next_beat = 3 then
          undefine n.transport[pick];
          n.transport[pick].valid := false;
        else
          n.transport[pick].next_beat := r.next_beat + 1;
        end;
      end;
    elsif o.buffer_count > 0 then
      n.compare := o.buffer[0];
      if o.buffer_count = 2 then n.buffer[0] := o.buffer[1]; end;
      n.buffer_count := o.buffer_count - 1;
      undefine n.buffer[n.buffer_count];
    else
      clear_beat(n.compare);
    end;

    -- E2: slot state, fill and decision
    if o.compare.valid then
      s := o.compare.slot;
      alias sl: o.slots[s] do
      alias b: o.compare.beat do
        if o.compare.cache then
          assert sl.state = HIT & sl.next_beat = b "cache beat the slot does not expect";
          assert o.compare.ident = sl.expected "hit slot read a node other than the one it hit";
          assert o.compare.ident.address = sl.node & o.compare.ident.tree = sl.tree "hit returned another node";
        else
          assert sl.state = READ & sl.next_beat = b "transport beat the slot does not expect";
          assert o.compare.ident.address = sl.node & o.compare.ident.tree = sl.tree "beat of another read";
        end;
        if b < 3 then n.slots[s].next_beat := b + 1; end;

        -- fill: claim at beat 0, owner writes every beat, sets valid at beat 3
        l := line_of(sl.node);
        claimed := false;
        if !o.compare.cache & b = 0 & sl.permit & !sl.bypass then
          found := false;
          for r: slot_t do
            if o.slots[r].state = HIT & o.slots[r].reading & line_of(o.slots[r].node) = l then found := true; end;
          end;
          if o.lines[l].busy then
            cover "claim refused, line busy" true;
          elsif found then
            cover "claim refused, line being read" true;
          elsif hit_valid & hit_line = l then
            cover "claim refused, hit in E3" true;
          else
            claimed := true;
            tag_uses := tag_uses + 1;
            n.lines[l].valid := false;
            n.lines[l].busy := true;
            n.lines[l].owner := s;
            n.lines[l].address := sl.node;
            n.lines[l].tree := sl.tree;
            undefine n.lines[l].data;
            n.slots[s].filling := true;
          end;
        end;
        if !o.compare.cache & (claimed | sl.filling) then
          data_write := true;
          n.lines[l].data[b] := o.compare.ident;
          if b = 3 then
            if decision != REREAD & sl.permit then
              assert !sl.old "lookup dispatched before a root write filled a line";
              n.lines[l].valid := true;
              cover "line filled" true;
            end;
            cover "fill stopped by an event" decision != REREAD & !sl.permit;
            n.lines[l].busy := false;
            undefine n.lines[l].owner;
            n.slots[s].filling := false;
          end;
        end;

        -- decision at beat 3
        if b = 3 then
          switch decision
          case COMPLETE:
            assert !sl.reading "slot freed while its line is read";
            free_slot(n.slots[s]);
          case REREAD:
            n.slots[s].state := PENDING;
          case RESTART_ROOT:
            if sl.last_cached then
              n.lines[sl.last_line].valid := false;
              n.slots[s].last_cached := false;
              cover "stale parent cleared by a restart" true;
            end;
            n.slots[s].bypass := true;
            n.slots[s].state := RESTART;
          else
            if decision < SIBLING then
              target := decision - DESCEND;
              if o.compare.cache then
                n.slots[s].last_cached := true;
                n.slots[s].last_line := l;
              end;
            else
              target := decision - SIBLING;
              if sl.last_cached then
                n.lines[sl.last_line].valid := false;
                n.slots[s].last_cached := false;
                cover "stale parent cleared by a sibling step" true;
              end;
            end;
            n.slots[s].node := target;
            if sl.bypass then
              n.slots[s].state := PENDING;
            else
              tag_uses := tag_uses + 1;
              n.slots[s].state := TAG;
              n.tag_valid := true;
              n.tag_slot := s;
            end;
          end;
        end;
      end;
      end;
    end;

    -- root tag read of a loaded slot, only beside a beat 1 or 2 or none in E2
    for r: slot_t do
      if o.slots[r].state = ROOT_WAIT & o.slots[r].bypass then
        n.slots[r].state := PENDING;
      end;
    end;
    if !(o.compare.valid & (o.compare.beat = 0 | o.compare.beat = 3)) then
      found := false;
      for r: slot_t do
        if o.slots[r].state = ROOT_WAIT & !o.slots[r].bypass & (!found | r = pick) then
          found := true;
          s := r;
        end;
      end;
      if found then
        assert !n.tag_valid "two tag compares in one cycle";
        tag_uses := tag_uses + 1;
        n.slots[s].state := TAG;
        n.tag_valid := true;
        n.tag_slot := s;
      end;
    else
      for r: slot_t do
        cover "root tag read waits" o.slots[r].state = ROOT_WAIT;
      end;
    end;

    assert tag_uses <= 1 "tag read and tag write in one cycle";

    -- request register: a miss goes in directly, else a pending slot
    request_free := !o.request_valid | taken;
    if taken then
      s := o.request_slot;
      assert !o.transport[s].valid "tag outstanding twice";
      n.transport[s].valid := true;
      n.transport[s].next_beat := 0;
      n.transport[s].ident.address := o.slots[s].node;
      n.transport[s].ident.tree := o.slots[s].tree;
      -- a read taken at the edge of an event reads the memory after it
      if dispatch = INVALIDATE | dispatch = ROOT_WRITE then
        n.transport[s].ident.epoch := o.epoch + 1;
      else
        n.transport[s].ident.epoch := o.epoch;
      end;
      n.request_valid := false;
    end;
    if miss_valid then
      if request_free then
        cover "miss into a request register freed this cycle" taken;
        n.request_valid := true;
        n.request_slot := miss_slot;
        n.slots[miss_slot].state := READ;
        n.slots[miss_slot].permit := true;
        n.slots[miss_slot].next_beat := 0;
      else
        n.slots[miss_slot].state := PENDING;
      end;
    elsif request_free then
      found := false;
      for r: slot_t do
        if o.slots[r].state = PENDING & (!found | r = pick) then
          found := true;
          s := r;
        end;
      end;
      if found then
        n.request_valid := true;
        n.request_slot := s;
        n.slots[s].state := READ;
        n.slots[s].permit := true;
        n.slots[s].next_beat := 0;
      end;
    end;

    -- cache reader: SRAM data into the buffer, then the next read
    if o.sram.valid then
      n.buffer[n.buffer_count] := o.sram;
      n.buffer_count := n.buffer_count + 1;
      if o.sram.beat = 3 then
        n.slots[o.sram.slot].reading := false;
      end;
    end;
    reader_busy := false;
    if o.queue_count > 0 then
      if data_write then
        cover "cache read held by a fill write" true;
      elsif o.buffer_count + (o.sram.valid ? 1 : 0) >= 2 then
        cover "cache read held by a full buffer" true;
      else
        reader_busy := true;
        s := o.queue[0];
        l := line_of(o.slots[s].node);
        n.sram.valid := true;
        n.sram.slot := s;
        n.sram.beat := o.queue_beat;
        n.sram.cache := true;
        n.sram.ident := o.lines[l].data[o.queue_beat];
        if o.queue_beat = 3 then
          if n.queue_count = 2 then n.queue[0] := n.queue[1]; end;
          n.queue_count := n.queue_count - 1;
          n.queue_beat := 0;
        else
          n.queue_beat := o.queue_beat + 1;
        end;
      end;
    end;
    if !reader_busy then clear_beat(n.sram); end;
    assert !(data_write & reader_busy) "data SRAM written and read in one cycle";

    -- context port: a new lookup writes, else a restart reads its root
    if dispatch = LOOKUP then
      found := false;
      for r: slot_t do
        if !found & o.slots[r].state = FREE then
          found := true;
          s := r;
        end;
      end;
      alias ns: n.slots[s] do
        ns.state := ROOT_WAIT;
        ns.tree := tree;
        ns.node := ROOT;
        ns.bypass := false;
        ns.filling := false;
        ns.reading := false;
        ns.last_cached := false;
        ns.old := false;
      end;
    else
      found := false;
      for r: slot_t do
        if o.slots[r].state = RESTART & (!found | r = pick) then
          found := true;
          s := r;
        end;
      end;
      if found then
        n.slots[s].node := ROOT;
        n.slots[s].state := PENDING;
      end;
    end;

    -- events act last, so their clears win over a fill that sets valid at the
    -- same edge. the top sends a cache invalidate as a root write and holds the
    -- engine's own invalidate input low, which the INVALIDATE event models
    if dispatch = INVALIDATE | dispatch = ROOT_WRITE then
      for r: slot_t do
        cover "event during a fill" o.slots[r].state = READ & o.slots[r].filling;
        cover "event during a hit" o.slots[r].state = HIT;
      end;
      n.epoch := o.epoch + 1;
      for k: line_t do n.lines[k].valid := false; end;
      for r: slot_t do
        if n.slots[r].state != FREE then
          n.slots[r].permit := false;
          if dispatch = ROOT_WRITE then
            n.slots[r].bypass := true;
            n.slots[r].old := true;
          end;
        end;
      end;
    end;

    tidy(n);
    end;
    now := n;
end;

function allowed(arrive: boolean; decision: decision_t; taken: boolean; pick: slot_t): boolean;
begin
  return (!arrive | now.transport[pick].valid) &
         (decision = COMPLETE | (now.compare.valid & now.compare.beat = 3 & (decision != REREAD | !now.compare.cache))) &
         (!taken | now.request_valid);
end;

ruleset arrive: boolean; decision: decision_t; taken: boolean; pick: slot_t do
  rule "cycle"
    allowed(arrive, decision, taken, pick)
  ==>
  var tree: tree_t;
  begin
    clock(arrive, NOTHING, tree, decision, taken, pick);
  end;

  rule "cycle with an invalidate"
    now.epoch = 0 & allowed(arrive, decision, taken, pick)
  ==>
  var tree: tree_t;
  begin
    clock(arrive, INVALIDATE, tree, decision, taken, pick);
  end;

  -- a root write acts alike whichever tree it names
  rule "cycle with a root write"
    now.epoch = 0 & allowed(arrive, decision, taken, pick)
  ==>
  var tree: tree_t;
  begin
    clock(arrive, ROOT_WRITE, tree, decision, taken, pick);
  end;

  ruleset t: tree_t do
    rule "cycle with a lookup"
      exists r: slot_t do now.slots[r].state = FREE end & allowed(arrive, decision, taken, pick)
    ==>
    var tree: tree_t;
    begin
      tree := t;
      clock(arrive, LOOKUP, tree, decision, taken, pick);
    end;
  end;
end;

invariant "valid line holds the node its tag names, read after the last event"
  forall l: line_t do
    now.lines[l].valid ->
      (!now.lines[l].busy &
       forall b: beat_t do
         now.lines[l].data[b].address = now.lines[l].address &
         now.lines[l].data[b].tree = now.lines[l].tree &
         now.lines[l].data[b].epoch = now.epoch
       end)
  end;

invariant "busy line has one live owner"
  forall l: line_t do
    now.lines[l].busy ->
      (now.slots[now.lines[l].owner].state = READ &
       now.slots[now.lines[l].owner].filling &
       line_of(now.slots[now.lines[l].owner].node) = l)
  end;

invariant "filling slot owns its line"
  forall s: slot_t do
    (now.slots[s].state = READ & now.slots[s].filling) ->
      (now.lines[line_of(now.slots[s].node)].busy & now.lines[line_of(now.slots[s].node)].owner = s)
  end;

invariant "a line being read is never being filled"
  forall s: slot_t do
    (now.slots[s].state = HIT & now.slots[s].reading) -> !now.lines[line_of(now.slots[s].node)].busy
  end;

liveness "engine drains"
  forall s: slot_t do now.slots[s].state = FREE end;
