-- Walker channel and update ordering

const
  PORTS : 2;
  MISS_SLOTS : 2;
  PORT0_SLOTS : 1;
  CREDITS : 1;
  INV_LIMIT : 2;
  SPARE_PLACES : 1;
  -- one mark per unacknowledged invalidation, one for the table write, spare places
  MARK_DEPTH : INV_LIMIT + 1 + SPARE_PLACES;
  QUEUE_DEPTH : 1;
  WALKER_WALKS : 2;
  REMAPS : 2;
  TABLE_WRITES : 1;
  RESETS : 1;
  RSP1_STUCK : false;
  CHECK_DN_READY : true;
  CHECK_LIVENESS : false;
  STALE_MARKING : true;

type
  Port : 0..PORTS-1;
  Slot : 0..MISS_SLOTS-1;
  Version : 0..REMAPS;
  TableVersion : 0..TABLE_WRITES;
  Tag : 0..INV_LIMIT-1;
  MarkCount : 0..MARK_DEPTH;

  Lookup : record
    hit : boolean;
    version : Version;
    table : TableVersion;
    behind : MarkCount;
  end;

  EntryState : enum { Free, NeedWalk, Walking, Filled };
  Entry : record
    state : EntryState;
    stale : boolean;
    version : Version;
  end;

  MarkKind : enum { InvMark, TableMark };
  Mark : record
    kind : MarkKind;
    tag : Tag;
  end;

  DnOp : enum { FillOp, InvOp, TableOp };
  DnMessage : record
    op : DnOp;
    slot : Slot;
    version : Version;
    tag : Tag;
    table : TableVersion;
  end;

  Partition : record
    tlb_valid : boolean;
    tlb_version : Version;
    table : TableVersion;
    flight : array[0..CREDITS-1] of Lookup;
    flight_count : 0..CREDITS;
    entries : array[Slot] of Entry;
    marks : array[0..MARK_DEPTH-1] of Mark;
    mark_count : MarkCount;
  end;

  ColumnQueue : record
    items : array[0..QUEUE_DEPTH-1] of DnMessage;
    count : 0..QUEUE_DEPTH;
  end;

  WalkRecord : record
    port : Port;
    slot : Slot;
    version : Version;
  end;

  Invalidation : record
    tag : Tag;
    frees : Version;
    sent : boolean;
  end;

  SequencerState : enum { Idle, Sending, Waiting };

var
  -- partitions and column-node queues
  part : array[Port] of Partition;
  queue : array[Port] of ColumnQueue;

  -- walker
  walks : array[0..WALKER_WALKS-1] of WalkRecord;
  walk_count : 0..WALKER_WALKS;
  invs : array[0..INV_LIMIT-1] of Invalidation;
  inv_count : 0..INV_LIMIT;

  -- walk_fill channel, held while valid
  fill_valid : boolean;
  fill_port : Port;
  fill_message : DnMessage;

  -- walk_req channel from the miss arbiter, held while valid
  req_valid : boolean;
  req_is_ack : boolean;
  req_port : Port;
  req_slot : Slot;
  req_tag : Tag;

  -- distribution unit
  ack_tags : array[0..INV_LIMIT-1] of Tag;
  ack_count : 0..INV_LIMIT;
  inv_done : array[Port] of 0..INV_LIMIT;
  ack_queue : array[0..INV_LIMIT-1] of Tag;
  ack_queue_count : 0..INV_LIMIT;

  -- update sequencer
  sequencer : SequencerState;
  sequencer_table : TableVersion;
  update_done : array[Port] of boolean;
  tables_issued : TableVersion;
  tables_completed : TableVersion;

  -- page table and software view
  page_version : Version;
  freed_below : Version;
  resets_left : 0..RESETS;

-- Lookups in flight

-- Keep the lookups of a partition sorted, so that their order is not state
function lookup_key(l : Lookup) : 0..255;
begin
  if !l.hit then return l.behind; end;
  return MARK_DEPTH + 1 + ((l.version * (TABLE_WRITES + 1) + l.table) * (MARK_DEPTH + 1) + l.behind);
end;

procedure sort_flight(p : Port);
var t : Lookup;
begin
  for pass : 0..CREDITS-1 do
    for i : 0..CREDITS-1 do
      if i + 1 < part[p].flight_count then
        if lookup_key(part[p].flight[i]) > lookup_key(part[p].flight[i+1]) then
          t := part[p].flight[i];
          part[p].flight[i] := part[p].flight[i+1];
          part[p].flight[i+1] := t;
        end;
      end;
    end;
  end;
end;

procedure add_lookup(p : Port; hit : boolean; version : Version; table : TableVersion);
var l : Lookup;
begin
  undefine l;
  l.hit := hit;
  l.behind := 0;
  if hit then
    l.version := version;
    l.table := table;
  end;
  part[p].flight[part[p].flight_count] := l;
  part[p].flight_count := part[p].flight_count + 1;
  sort_flight(p);
end;

procedure remove_lookup(p : Port; n : 0..CREDITS-1);
begin
  for i : 0..CREDITS-1 do
    if i >= n & i + 1 < part[p].flight_count then part[p].flight[i] := part[p].flight[i+1]; end;
  end;
  part[p].flight_count := part[p].flight_count - 1;
  undefine part[p].flight[part[p].flight_count];
end;

function misses_in_flight(p : Port) : 0..CREDITS;
var n : 0..CREDITS;
begin
  n := 0;
  for i : 0..CREDITS-1 do
    if i < part[p].flight_count then
      if !part[p].flight[i].hit then n := n + 1; end;
    end;
  end;
  return n;
end;

-- Keep the walker's walks sorted by port and slot
procedure sort_walks();
var t : WalkRecord;
begin
  for pass : 0..WALKER_WALKS-1 do
    for i : 0..WALKER_WALKS-1 do
      if i + 1 < walk_count then
        if walks[i].port * MISS_SLOTS + walks[i].slot > walks[i+1].port * MISS_SLOTS + walks[i+1].slot then
          t := walks[i];
          walks[i] := walks[i+1];
          walks[i+1] := t;
        end;
      end;
    end;
  end;
end;

-- Queue helpers

procedure queue_push(p : Port; m : DnMessage);
begin
  assert queue[p].count < QUEUE_DEPTH "column queue overflow";
  queue[p].items[queue[p].count] := m;
  queue[p].count := queue[p].count + 1;
end;

procedure queue_pop(p : Port);
begin
  for i : 0..QUEUE_DEPTH-1 do
    if i + 1 < queue[p].count then queue[p].items[i] := queue[p].items[i+1]; end;
  end;
  queue[p].count := queue[p].count - 1;
  undefine queue[p].items[queue[p].count];
end;

procedure mark_pop(p : Port);
begin
  for i : 0..MARK_DEPTH-1 do
    if i + 1 < part[p].mark_count then part[p].marks[i] := part[p].marks[i+1]; end;
  end;
  part[p].mark_count := part[p].mark_count - 1;
  undefine part[p].marks[part[p].mark_count];
end;

procedure free_entry(p : Port; s : Slot);
begin
  undefine part[p].entries[s];
  part[p].entries[s].state := Free;
end;

function credits_free(p : Port) : boolean;
begin
  return part[p].flight_count < CREDITS;
end;

-- Port 0 uses fewer entries, which keeps the state space small
function slot_used(p : Port; s : Slot) : boolean;
begin
  return p != 0 | s < PORT0_SLOTS;
end;

function free_entries(p : Port) : 0..MISS_SLOTS;
var n : 0..MISS_SLOTS;
begin
  n := 0;
  for s : Slot do
    if slot_used(p, s) & part[p].entries[s].state = Free then n := n + 1; end;
  end;
  return n;
end;

-- Record a drain mark: every lookup in flight is behind it
procedure record_mark(p : Port; kind : MarkKind; tag : Tag);
begin
  assert part[p].mark_count < MARK_DEPTH "drain mark FIFO overflow";
  for i : 0..CREDITS-1 do
    if i < part[p].flight_count then
      part[p].flight[i].behind := part[p].flight[i].behind + 1;
    end;
  end;
  cover "table write and invalidation marks together"
    part[p].mark_count > 0 & part[p].marks[0].kind != kind;
  undefine part[p].marks[part[p].mark_count];
  part[p].marks[part[p].mark_count].kind := kind;
  if kind = InvMark then part[p].marks[part[p].mark_count].tag := tag; end;
  part[p].mark_count := part[p].mark_count + 1;
end;

-- Head mark waits for lookups that entered before every outstanding mark
function head_mark_drained(p : Port) : boolean;
begin
  for i : 0..CREDITS-1 do
    if i < part[p].flight_count then
      if part[p].flight[i].behind = part[p].mark_count then return false; end;
    end;
  end;
  return true;
end;

function mark_held(t : Tag) : boolean;
begin
  for p : Port do
    for i : 0..MARK_DEPTH-1 do
      if i < part[p].mark_count then
        if part[p].marks[i].kind = InvMark & part[p].marks[i].tag = t then return true; end;
      end;
    end;
  end;
  return false;
end;

function old_translation_in_flight(v : Version) : boolean;
begin
  for p : Port do
    for i : 0..CREDITS-1 do
      if i < part[p].flight_count then
        if part[p].flight[i].hit & part[p].flight[i].version < v then return true; end;
      end;
    end;
  end;
  return false;
end;

function old_table_in_flight(v : TableVersion) : boolean;
begin
  for p : Port do
    for i : 0..CREDITS-1 do
      if i < part[p].flight_count then
        if part[p].flight[i].hit & part[p].flight[i].table < v then return true; end;
      end;
    end;
  end;
  return false;
end;

function frees_of(t : Tag) : Version;
begin
  for i : 0..INV_LIMIT-1 do
    if i < inv_count then
      if invs[i].tag = t then return invs[i].frees; end;
    end;
  end;
  error "acknowledgment for an invalidation the walker does not hold";
  return 0;
end;

function fill_pending_for(p : Port) : boolean;
begin
  for i : 0..WALKER_WALKS-1 do
    if i < walk_count then
      if walks[i].port = p then return true; end;
    end;
  end;
  if fill_valid & fill_message.op = FillOp & fill_port = p then return true; end;
  for i : 0..QUEUE_DEPTH-1 do
    if i < queue[p].count then
      if queue[p].items[i].op = FillOp then return true; end;
    end;
  end;
  return false;
end;

function quiescent() : boolean;
begin
  if walk_count > 0 | inv_count > 0 | fill_valid | req_valid | sequencer != Idle then return false; end;
  for p : Port do
    if part[p].mark_count > 0 | queue[p].count > 0 then return false; end;
    for s : Slot do
      if part[p].entries[s].state != Free then return false; end;
    end;
  end;
  return true;
end;

-- Reset of the clk domain and the walker channel

procedure reset_partition(p : Port);
var table : TableVersion;
begin
  table := part[p].table;
  undefine part[p];
  part[p].tlb_valid := false;
  part[p].table := table;
  part[p].flight_count := 0;
  for s : Slot do free_entry(p, s); end;
  part[p].mark_count := 0;
  undefine queue[p];
  queue[p].count := 0;
  inv_done[p] := 0;
  update_done[p] := false;
end;

procedure reset_channel();
begin
  for p : Port do reset_partition(p); end;
  undefine walks;
  walk_count := 0;
  undefine invs;
  inv_count := 0;
  fill_valid := false;
  undefine fill_port;
  undefine fill_message;
  req_valid := false;
  undefine req_is_ack;
  undefine req_port;
  undefine req_slot;
  undefine req_tag;
  undefine ack_tags;
  ack_count := 0;
  undefine ack_queue;
  ack_queue_count := 0;
  sequencer := Idle;
  undefine sequencer_table;
end;

startstate "reset"
begin
  undefine part;
  for p : Port do part[p].table := 0; end;
  reset_channel();
  tables_issued := 0;
  tables_completed := 0;
  page_version := 0;
  freed_below := 0;
  resets_left := RESETS;
end;

-- DMA port and partition pipeline

ruleset p : Port do

  rule "request enters P1"
    credits_free(p) & free_entries(p) > misses_in_flight(p)
  ==>
  begin
    add_lookup(p, part[p].tlb_valid, part[p].tlb_version, part[p].table);
  end;

  ruleset s : Slot do
    rule "replay enters P1"
      credits_free(p) & part[p].entries[s].state = Filled
    ==>
    begin
      add_lookup(p, true, part[p].entries[s].version, part[p].table);
      free_entry(p, s);
    end;
  end;

  ruleset n : 0..CREDITS-1 do
    rule "miss enters the miss queue"
      n < part[p].flight_count & !part[p].flight[n].hit
    ==>
    var placed : boolean;
    begin
      placed := false;
      for s : Slot do
        if !placed & slot_used(p, s) & part[p].entries[s].state = Free then
          placed := true;
          part[p].entries[s].state := NeedWalk;
          part[p].entries[s].stale := false;
        end;
      end;
      assert placed "miss finds the miss queue full";
      remove_lookup(p, n);
    end;

    rule "response transfer"
      n < part[p].flight_count & part[p].flight[n].hit & !(RSP1_STUCK & p = 1)
    ==>
    begin
      assert part[p].flight[n].version >= freed_below
        "answer with a translation whose invalidation was acknowledged";
      assert part[p].flight[n].table >= tables_completed
        "answer with a table row older than a completed table write";
      remove_lookup(p, n);
    end;
  end;

  -- Messages from the column node, in order
  rule "partition takes dn"
    queue[p].count > 0 & part[p].mark_count < MARK_DEPTH
  ==>
  var m : DnMessage;
  var s : Slot;
  begin
    m := queue[p].items[0];
    queue_pop(p);
    switch m.op
    case FillOp:
      s := m.slot;
      if part[p].entries[s].state != Walking then
        error "fill for a slot that is not walking";
      end;
      if part[p].entries[s].stale then
        cover "fill of a stale walk" true;
        part[p].entries[s].state := NeedWalk;
        part[p].entries[s].stale := false;
      else
        undefine part[p].entries[s];
        part[p].entries[s].state := Filled;
        part[p].entries[s].version := m.version;
        part[p].tlb_valid := true;
        part[p].tlb_version := m.version;
      end;
    case InvOp:
      part[p].tlb_valid := false;
      undefine part[p].tlb_version;
      for n : Slot do
        if part[p].entries[n].state = Walking & STALE_MARKING then
          part[p].entries[n].stale := true;
        end;
        if part[p].entries[n].state = Filled then
          cover "translation taken away before its replay" true;
          undefine part[p].entries[n];
          part[p].entries[n].state := NeedWalk;
          part[p].entries[n].stale := false;
        end;
      end;
      record_mark(p, InvMark, m.tag);
      sort_flight(p);
    case TableOp:
      part[p].table := m.table;
      record_mark(p, TableMark, 0);
      sort_flight(p);
    end;
  end;

  rule "drain mark done"
    part[p].mark_count > 0 & head_mark_drained(p)
  ==>
  begin
    if part[p].marks[0].kind = InvMark then
      assert inv_done[p] < ack_count "invalidate_done without an invalidation";
      assert part[p].marks[0].tag = ack_tags[inv_done[p]] "invalidate_done out of dn order";
      inv_done[p] := inv_done[p] + 1;
    else
      assert sequencer = Waiting & !update_done[p] "update_done without a table write";
      update_done[p] := true;
    end;
    mark_pop(p);
  end;

  -- Column node and miss arbiter
  ruleset s : Slot do
    rule "walk request presented"
      !req_valid & part[p].entries[s].state = NeedWalk
    ==>
    begin
      part[p].entries[s].state := Walking;
      req_valid := true;
      req_is_ack := false;
      req_port := p;
      req_slot := s;
    end;
  end;

  rule "distribute fill"
    fill_valid & fill_message.op = FillOp & fill_port = p & queue[p].count < QUEUE_DEPTH
  ==>
  begin
    cover "fill to port 0 while partition 1 drains" p = 0 & part[1].mark_count > 0;
    queue_push(p, fill_message);
    fill_valid := false;
    undefine fill_port;
    undefine fill_message;
  end;

end;

rule "acknowledgment presented"
  !req_valid & ack_queue_count > 0
==>
begin
  req_valid := true;
  req_is_ack := true;
  req_tag := ack_queue[0];
  for i : 0..INV_LIMIT-1 do
    if i + 1 < ack_queue_count then ack_queue[i] := ack_queue[i+1]; end;
  end;
  ack_queue_count := ack_queue_count - 1;
  undefine ack_queue[ack_queue_count];
end;

-- Walker

rule "walker takes walk"
  req_valid & !req_is_ack & walk_count < WALKER_WALKS
==>
begin
  walks[walk_count].port := req_port;
  walks[walk_count].slot := req_slot;
  walks[walk_count].version := page_version;
  walk_count := walk_count + 1;
  sort_walks();
  req_valid := false;
  undefine req_is_ack;
  undefine req_port;
  undefine req_slot;
end;

rule "walker takes acknowledgment"
  req_valid & req_is_ack
==>
begin
  if inv_count = 0 then error "acknowledgment without an invalidation"; end;
  if !invs[0].sent | invs[0].tag != req_tag then error "acknowledgment out of order"; end;
  cover "acknowledgment with the walker at its limit" inv_count = INV_LIMIT;
  if invs[0].frees > freed_below then freed_below := invs[0].frees; end;
  for i : 0..INV_LIMIT-1 do
    if i + 1 < inv_count then invs[i] := invs[i+1]; end;
  end;
  inv_count := inv_count - 1;
  undefine invs[inv_count];
  req_valid := false;
  undefine req_is_ack;
  undefine req_tag;
end;

ruleset i : 0..WALKER_WALKS-1 do
  rule "walker presents fill"
    !fill_valid & i < walk_count
  ==>
  begin
    fill_valid := true;
    fill_port := walks[i].port;
    undefine fill_message;
    fill_message.op := FillOp;
    fill_message.slot := walks[i].slot;
    fill_message.version := walks[i].version;
      for j : 0..WALKER_WALKS-1 do
      if j >= i & j + 1 < walk_count then walks[j] := walks[j+1]; end;
    end;
    walk_count := walk_count - 1;
    undefine walks[walk_count];
  end;
end;

rule "walker presents invalidation"
  !fill_valid & exists i : 0..INV_LIMIT-1 do i < inv_count & !invs[i].sent end
==>
var found : boolean;
begin
  found := false;
  for i : 0..INV_LIMIT-1 do
    if !found & i < inv_count & !invs[i].sent then
      found := true;
      invs[i].sent := true;
      fill_valid := true;
      undefine fill_port;
      undefine fill_message;
      fill_message.op := InvOp;
      fill_message.tag := invs[i].tag;
    end;
  end;
end;

-- Software remaps the page and asks for its invalidation
rule "remap page"
  page_version < REMAPS & inv_count < INV_LIMIT
==>
var tag : Tag;
var found : boolean;
begin
  found := false;
  for t : Tag do
    if !found & !(exists i : 0..INV_LIMIT-1 do i < inv_count & invs[i].tag = t end) then
      found := true;
      tag := t;
    end;
  end;
  page_version := page_version + 1;
  invs[inv_count].tag := tag;
  invs[inv_count].frees := page_version;
  invs[inv_count].sent := false;
  inv_count := inv_count + 1;
end;

-- Distribution unit

rule "distribute invalidation"
  fill_valid & fill_message.op = InvOp & forall p : Port do queue[p].count < QUEUE_DEPTH end
==>
var m : DnMessage;
begin
  assert ack_count < INV_LIMIT "distribution tracks too many invalidations";
  for p : Port do queue_push(p, fill_message); end;
  ack_tags[ack_count] := fill_message.tag;
  ack_count := ack_count + 1;
  fill_valid := false;
  undefine fill_message;
end;

rule "acknowledge invalidation"
  ack_count > 0 & forall p : Port do inv_done[p] > 0 end
==>
begin
  assert !mark_held(ack_tags[0]) "acknowledgment before every partition drained";
  assert !old_translation_in_flight(frees_of(ack_tags[0]))
    "acknowledgment while a lookup with a covered translation is unanswered";
  for p : Port do inv_done[p] := inv_done[p] - 1; end;
  ack_queue[ack_queue_count] := ack_tags[0];
  ack_queue_count := ack_queue_count + 1;
  for i : 0..INV_LIMIT-1 do
    if i + 1 < ack_count then ack_tags[i] := ack_tags[i+1]; end;
  end;
  ack_count := ack_count - 1;
  undefine ack_tags[ack_count];
end;

-- Update sequencer

rule "ring table write"
  sequencer = Idle & tables_issued < TABLE_WRITES
==>
begin
  tables_issued := tables_issued + 1;
  sequencer_table := tables_issued;
  sequencer := Sending;
end;

rule "sequencer sends table write"
  sequencer = Sending & forall p : Port do queue[p].count < QUEUE_DEPTH end
==>
var m : DnMessage;
begin
  undefine m;
  m.op := TableOp;
  m.table := sequencer_table;
  for p : Port do
    queue_push(p, m);
    update_done[p] := false;
  end;
  sequencer := Waiting;
end;

rule "table write complete"
  sequencer = Waiting & forall p : Port do update_done[p] end
==>
begin
  assert !old_table_in_flight(sequencer_table)
    "table write complete while a lookup that read the old row is unanswered";
  tables_completed := sequencer_table;
  sequencer := Idle;
  undefine sequencer_table;
  for p : Port do update_done[p] := false; end;
end;

-- Reset of the clk domain alone

rule "rst_n"
  resets_left > 0
==>
begin
  cover "rst_n with walks and invalidations outstanding" walk_count > 0 & inv_count > 0;
  reset_channel();
  -- every entry and request is gone, so nothing older is answered
  freed_below := page_version;
  resets_left := resets_left - 1;
end;

-- Properties

invariant "dn_ready is high outside reset"
  !CHECK_DN_READY | forall p : Port do part[p].mark_count < MARK_DEPTH end;

liveness "walks and invalidations complete"
  !CHECK_LIVENESS | RSP1_STUCK | quiescent();

liveness "fills to port 0 make progress"
  !CHECK_LIVENESS | !fill_pending_for(0);
