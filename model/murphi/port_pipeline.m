-- Partition pipeline, cycle by cycle

const
  PAGES : 2;
  CONTEXTS : 2;
  WAYS : 2;
  MISS_SLOTS : 2;
  IDS : 2;
  BUFFER_PLACES : 2;
  SKID_PLACES : 2;
  INV_LIMIT : 1;
  MARK_DEPTH : 2;
  REMAPS : 1;
  TABLE_WRITES : 1;
  TAKE_AWAY : true;
  EPOCHS : true;
  FORWARD_FILL : true;
  INSTALLS_FIRST : true;
  CHECK_LIVENESS : false;

type
  Page : scalarset(PAGES);
  Context : scalarset(CONTEXTS);
  Way : 0..WAYS-1;
  Slot : 0..MISS_SLOTS-1;
  Id : scalarset(IDS);
  Version : 0..REMAPS;
  TableVersion : 0..TABLE_WRITES;
  Epoch : 0..MARK_DEPTH;
  MarkCount : 0..MARK_DEPTH;
  Places : 0..BUFFER_PLACES;
  Stage : 1..4;

  Request : record
    page : Page;
    ctx : Context;
    id : Id;
  end;

  OpKind : enum { Bubble, Lookup, Replay, FillRead, FillWrite, PageInv, ScopeInv };
  Op : record
    kind : OpKind;
    page : Page;
    ctx : Context;
    id : Id;
    hit : boolean;
    version : Version;
    table : TableVersion;
    epoch : Epoch;
    behind : MarkCount;
    all : boolean;
  end;

  EntryState : enum { Free, NeedWalk, Walking, Joined, Filled };
  Entry : record
    state : EntryState;
    page : Page;
    ctx : Context;
    id : Id;
    stale : boolean;
    owner : Slot;
    version : Version;
  end;

  Install : record
    page : Page;
    ctx : Context;
    version : Version;
  end;

  MarkKind : enum { PageMark, ContextMark, AllMark, TableMark };
  MarkState : enum { Waiting, Granted, Effective };
  Mark : record
    kind : MarkKind;
    state : MarkState;
    page : Page;
    ctx : Context;
    frees : Version;
    epoch : Epoch;
    count : 0..BUFFER_PLACES;
  end;

  DnKind : enum { FillMessage, InvMessage, TableMessage };
  DnMessage : record
    kind : DnKind;
    slot : Slot;
    page : Page;
    ctx : Context;
    version : Version;
    scope : MarkKind;
  end;

  Walk : record
    pending : boolean;
    page : Page;
    ctx : Context;
    version : Version;
  end;

var
  -- DMA port
  req_valid : boolean;
  req : Request;
  outstanding : array[Id] of boolean;

  -- P0 skid and credits
  skid : array[0..SKID_PLACES-1] of Request;
  skid_count : 0..SKID_PLACES;
  req_ready : boolean;
  credits : Places;
  credit_return : Places;

  -- P1 to P4 and the output buffer
  stage : array[Stage] of Op;
  buffer : array[0..BUFFER_PLACES-1] of Op;
  buffer_count : Places;

  -- TLB set: valid and ctx flops, tag and data RAM rows
  way_valid : array[Way] of boolean;
  way_ctx : array[Way] of Context;
  way_page : array[Way] of Page;
  way_version : array[Way] of Version;

  -- miss queue, fills waiting for their slots, walk requests
  entries : array[Slot] of Entry;
  installs : array[0..MISS_SLOTS-1] of Install;
  install_count : 0..MISS_SLOTS;
  miss_presented : boolean;
  miss_slot : Slot;

  -- drain marks
  marks : array[0..MARK_DEPTH-1] of Mark;
  mark_count : MarkCount;
  epoch : Epoch;

  -- top side: dn channel, walker, page tables, table writes
  dn_valid : boolean;
  dn : DnMessage;
  walks : array[Slot] of Walk;
  versions : array[Page] of array[Context] of Version;
  freed : array[Page] of array[Context] of Version;
  remaps_left : 0..REMAPS;
  table_version : TableVersion;
  tables_issued : TableVersion;
  tables_completed : TableVersion;
  inv_outstanding : 0..INV_LIMIT;

-- Helpers

function is_lookup(o : Op) : boolean;
begin
  return o.kind = Lookup | o.kind = Replay;
end;

function covers(kind : MarkKind; scope_page : Page; scope_ctx : Context; page : Page; ctx : Context) : boolean;
begin
  switch kind
  case PageMark: return scope_page = page & scope_ctx = ctx;
  case ContextMark: return scope_ctx = ctx;
  case AllMark: return true;
  else return false;
  end;
end;

function free_entries() : 0..MISS_SLOTS;
var n : 0..MISS_SLOTS;
begin
  n := 0;
  for s : Slot do
    if entries[s].state = Free then n := n + 1; end;
  end;
  return n;
end;

function effective_marks() : MarkCount;
var n : MarkCount;
begin
  n := 0;
  for i : 0..MARK_DEPTH-1 do
    if i < mark_count then
      if marks[i].state = Effective then n := n + 1; end;
    end;
  end;
  return n;
end;

-- Lookups that entered P1 before the head mark
function older_than_head() : boolean;
var n : MarkCount;
begin
  n := effective_marks();
  for k : Stage do
    if is_lookup(stage[k]) then
      if stage[k].behind = n then return true; end;
    end;
  end;
  for i : 0..BUFFER_PLACES-1 do
    if i < buffer_count then
      if buffer[i].behind = n then return true; end;
    end;
  end;
  return false;
end;

function epoch_in_flight(e : Epoch) : boolean;
begin
  for k : Stage do
    if is_lookup(stage[k]) then
      if stage[k].epoch = e then return true; end;
    end;
  end;
  for i : 0..BUFFER_PLACES-1 do
    if i < buffer_count then
      if buffer[i].epoch = e then return true; end;
    end;
  end;
  return false;
end;

function lookups_in_flight() : 0..BUFFER_PLACES;
var n : 0..BUFFER_PLACES;
begin
  n := 0;
  for k : Stage do
    if is_lookup(stage[k]) then n := n + 1; end;
  end;
  return n + buffer_count;
end;

procedure clear_op(var o : Op);
begin
  undefine o;
  o.kind := Bubble;
end;

procedure free_entry(s : Slot);
begin
  undefine entries[s];
  entries[s].state := Free;
end;

-- Count a lookup leaving by response or by entering the miss queue
procedure lookup_leaves();
begin
  if !EPOCHS then
    for i : 0..MARK_DEPTH-1 do
      if i < mark_count then
        if marks[i].state = Effective & marks[i].count > 0 then
          marks[i].count := marks[i].count - 1;
        end;
      end;
    end;
  end;
end;

-- An operation takes effect: every lookup now in flight is behind its mark
procedure mark_takes_effect(i : 0..MARK_DEPTH-1);
begin
  marks[i].state := Effective;
  marks[i].epoch := epoch;
  marks[i].count := lookups_in_flight();
  if epoch = MARK_DEPTH then epoch := 0; else epoch := epoch + 1; end;
  for k : Stage do
    if is_lookup(stage[k]) then stage[k].behind := stage[k].behind + 1; end;
  end;
  for j : 0..BUFFER_PLACES-1 do
    if j < buffer_count then buffer[j].behind := buffer[j].behind + 1; end;
  end;
end;

function granted_mark() : 0..MARK_DEPTH-1;
begin
  for i : 0..MARK_DEPTH-1 do
    if i < mark_count then
      if marks[i].state = Granted then return i; end;
    end;
  end;
  error "invalidation slot without a granted mark";
  return 0;
end;

-- Oldest invalidation not yet in effect, waiting for its slot
function invalidation_waits() : boolean;
var i : MarkCount;
begin
  i := effective_marks();
  if i >= mark_count then return false; end;
  return marks[i].kind != TableMark & marks[i].state = Waiting;
end;

function head_done() : boolean;
begin
  if mark_count = 0 then return false; end;
  if marks[0].state != Effective then return false; end;
  if EPOCHS then return !epoch_in_flight(marks[0].epoch); end;
  return marks[0].count = 0;
end;

-- Pulse invalidate_done or update_done for the head mark
procedure pulse_done();
begin
  assert !older_than_head() "done pulse while a lookup that entered before it is unanswered";
  cover "invalidate_done while later lookups are in flight"
    marks[0].kind != TableMark & !older_than_head() & lookups_in_flight() > 0;
  if marks[0].kind = TableMark then
    tables_completed := tables_issued;
  else
    if freed[marks[0].page][marks[0].ctx] < marks[0].frees then
      freed[marks[0].page][marks[0].ctx] := marks[0].frees;
    end;
    inv_outstanding := inv_outstanding - 1;
  end;
  for i : 0..MARK_DEPTH-1 do
    if i + 1 < mark_count then marks[i] := marks[i+1]; end;
  end;
  mark_count := mark_count - 1;
  undefine marks[mark_count];
end;

procedure respond(o : Op);
begin
  assert outstanding[o.id] "response for a request that is not outstanding";
  outstanding[o.id] := false;
  assert o.version >= freed[o.page][o.ctx] "answer with a translation whose invalidate_done has been given";
  assert o.table >= tables_completed "answer with a table row older than a completed table write";
end;

-- Fill into the miss queue and the install queue
procedure take_fill(m : DnMessage);
var s : Slot;
begin
  s := m.slot;
  if entries[s].state != Walking | entries[s].page != m.page | entries[s].ctx != m.ctx then
    error "fill that matches no waiting entry";
  end;
  if entries[s].stale then
    cover "fill of a stale walk" true;
    entries[s].state := NeedWalk;
    entries[s].stale := false;
  else
    for n : Slot do
      if n = s | (entries[n].state = Joined & entries[n].owner = s) then
        assert entries[n].page = m.page & entries[n].ctx = m.ctx "joined entry takes a fill for another page";
        entries[n].state := Filled;
        entries[n].version := m.version;
        undefine entries[n].owner;
        undefine entries[n].stale;
      end;
    end;
    assert install_count < MISS_SLOTS "install queue overflow";
    installs[install_count].page := m.page;
    installs[install_count].ctx := m.ctx;
    installs[install_count].version := m.version;
    install_count := install_count + 1;
  end;
end;

-- Invalidation in the miss queue, in its dn cycle
procedure take_invalidation(m : DnMessage);
begin
  for n : Slot do
    if entries[n].state != Free & covers(m.scope, m.page, m.ctx, entries[n].page, entries[n].ctx) then
      if entries[n].state = Walking then entries[n].stale := true; end;
      if entries[n].state = Filled & TAKE_AWAY then
        cover "translation taken away before its replay" true;
        entries[n].state := NeedWalk;
        entries[n].stale := false;
        undefine entries[n].version;
      end;
    end;
  end;
  assert mark_count < MARK_DEPTH "drain mark FIFO overflow";
  undefine marks[mark_count];
  marks[mark_count].kind := m.scope;
  marks[mark_count].state := Waiting;
  marks[mark_count].page := m.page;
  marks[mark_count].ctx := m.ctx;
  marks[mark_count].frees := m.version;
  mark_count := mark_count + 1;
end;

-- Miss at P4: join a walk, take a fill of this cycle, or own a new walk
procedure miss_enters_queue(o : Op; fill_taken : boolean; fill : DnMessage; before : array[Slot] of Entry);
var owner : Slot;
var found : boolean;
var placed : boolean;
begin
  found := false;
  for s : Slot do
    if !found & (before[s].state = NeedWalk | before[s].state = Walking) & !before[s].stale
       & before[s].page = o.page & before[s].ctx = o.ctx then
      found := true;
      owner := s;
    end;
  end;
  placed := false;
  for n : Slot do
    if !placed & entries[n].state = Free then
      placed := true;
      entries[n].page := o.page;
      entries[n].ctx := o.ctx;
      entries[n].id := o.id;
      if found & fill_taken & fill.slot = owner & entries[owner].state = Filled & FORWARD_FILL then
        cover "miss takes the fill of its cycle" true;
        entries[n].state := Filled;
        entries[n].version := fill.version;
      elsif found & entries[owner].state != Filled & entries[owner].stale then
        entries[n].state := NeedWalk;
        entries[n].stale := false;
      elsif found then
        cover "miss joins a walk" true;
        entries[n].state := Joined;
        entries[n].owner := owner;
      else
        entries[n].state := NeedWalk;
        entries[n].stale := false;
      end;
    end;
  end;
  assert placed "miss finds the miss queue full";
end;

-- Fill write slot: overwrite the same page and ctx, else an invalid way, else the victim
-- The tag and data rows are used as they stand. They equal the rows of the read slot one
-- cycle earlier, because fills are serialized and are the only writers of the RAMs.
procedure install_way(o : Op; victim : Way);
var w : Way;
var found : boolean;
begin
  found := false;
  for v : Way do
    if !found & way_valid[v] & way_ctx[v] = o.ctx & way_page[v] = o.page then
      found := true;
      w := v;
    end;
  end;
  for v : Way do
    if !found & !way_valid[v] then
      found := true;
      w := v;
    end;
  end;
  cover "fill overwrites its own page" found & way_valid[w] & way_page[w] = o.page & way_ctx[w] = o.ctx;
  if !found then
    cover "fill replaces a victim" true;
    w := victim;
  end;
  way_valid[w] := true;
  way_ctx[w] := o.ctx;
  way_page[w] := o.page;
  way_version[w] := o.version;
end;

-- One rising edge of clk

procedure clock_edge(rsp_ready : boolean; miss_ready : boolean; victim : Way);
var dn_take : boolean;
var req_take : boolean;
var fill_taken : boolean;
var fill : DnMessage;
var before : array[Slot] of Entry;
var leaving : Op;
var entering : Op;
var freed_places : Places;
var used : Places;
var clears : array[Way] of boolean;
var set_way : boolean;
var found : boolean;
var bypass : boolean;
var n : 0..MISS_SLOTS;
var hit_way : Way;
begin
  dn_take := dn_valid & mark_count < MARK_DEPTH;
  req_take := req_valid & req_ready;
  freed_places := 0;
  used := 0;
  fill_taken := false;
  undefine fill;
  before := entries;

  -- Pulse the head drain mark
  if head_done() then pulse_done(); end;

  -- Response transfer
  if buffer_count > 0 & rsp_ready then
    respond(buffer[0]);
    lookup_leaves();
    for i : 0..BUFFER_PLACES-1 do
      if i + 1 < buffer_count then buffer[i] := buffer[i+1]; end;
    end;
    buffer_count := buffer_count - 1;
    undefine buffer[buffer_count];
    freed_places := freed_places + 1;
  end;

  -- Take the dn message
  if dn_take then
    switch dn.kind
    case FillMessage:
      take_fill(dn);
      fill_taken := true;
      fill := dn;
      walks[dn.slot].pending := false;
      undefine walks[dn.slot].page;
      undefine walks[dn.slot].ctx;
      undefine walks[dn.slot].version;
    case InvMessage:
      take_invalidation(dn);
    case TableMessage:
      assert mark_count < MARK_DEPTH "drain mark FIFO overflow";
      undefine marks[mark_count];
      marks[mark_count].kind := TableMark;
      marks[mark_count].state := Waiting;
      mark_count := mark_count + 1;
    end;
    dn_valid := false;
    undefine dn;
  end;

  -- P4 leaves: response into the buffer, or miss into the queue
  leaving := stage[4];
  if leaving.kind = Replay | (leaving.kind = Lookup & leaving.hit) then
    assert buffer_count < BUFFER_PLACES "output buffer overflow";
    buffer[buffer_count] := leaving;
    buffer[buffer_count].kind := Lookup;
    buffer_count := buffer_count + 1;
  elsif leaving.kind = Lookup then
    miss_enters_queue(leaving, fill_taken, fill, before);
    lookup_leaves();
    freed_places := freed_places + 1;
  end;
  clear_op(stage[4]);

  -- P1 lookup reads the set and the tables
  if stage[1].kind = Lookup then
    found := false;
    for v : Way do
      if !found & way_valid[v] & way_ctx[v] = stage[1].ctx & way_page[v] = stage[1].page then
        found := true;
        hit_way := v;
      end;
    end;
    stage[1].hit := found;
    cover "hit on an entry that a pending invalidation covers"
      found & exists i : 0..MARK_DEPTH-1 do
        i < mark_count & marks[i].kind != TableMark & marks[i].state != Effective
        & covers(marks[i].kind, marks[i].page, marks[i].ctx, stage[1].page, stage[1].ctx) end;
    if found then
      stage[1].version := way_version[hit_way];
      stage[1].table := table_version;
    end;
  elsif stage[1].kind = Replay then
    stage[1].table := table_version;
  end;

  -- Valid flop updates: the write slot sets, invalidations clear, clear wins
  for v : Way do clears[v] := false; end;
  set_way := false;
  if stage[1].kind = FillWrite then
    install_way(stage[1], victim);
    set_way := true;
  end;
  if stage[1].kind = ScopeInv then
    for v : Way do
      if way_valid[v] & (stage[1].all | way_ctx[v] = stage[1].ctx) then clears[v] := true; end;
    end;
    mark_takes_effect(granted_mark());
  end;
  if stage[2].kind = PageInv then
    for v : Way do
      if way_valid[v] & way_ctx[v] = stage[2].ctx & way_page[v] = stage[2].page then clears[v] := true; end;
    end;
    mark_takes_effect(granted_mark());
  end;
  for v : Way do
    if clears[v] then
      way_valid[v] := false;
      undefine way_ctx[v];
      undefine way_page[v];
      undefine way_version[v];
    end;
  end;

  -- Table write takes effect once every earlier mark has
  for i : 0..MARK_DEPTH-1 do
    if i < mark_count then
      if marks[i].kind = TableMark & marks[i].state = Waiting & effective_marks() = i then
        table_version := tables_issued;
        mark_takes_effect(i);
      end;
    end;
  end;

  -- Advance P1 to P4
  stage[4] := stage[3];
  stage[3] := stage[2];
  if stage[1].kind = Lookup | stage[1].kind = Replay | stage[1].kind = PageInv then
    stage[2] := stage[1];
  else
    clear_op(stage[2]);
  end;
  if stage[3].kind = PageInv then clear_op(stage[3]); end;

  -- P0 slot arbiter: fill write, fill read, invalidation, replay, new request
  undefine entering;
  entering.kind := Bubble;
  bypass := false;
  if stage[1].kind = FillRead then
    entering := stage[1];
    entering.kind := FillWrite;
  elsif install_count > 0 & (INSTALLS_FIRST | !invalidation_waits()) then
    entering.kind := FillRead;
    entering.page := installs[0].page;
    entering.ctx := installs[0].ctx;
    entering.version := installs[0].version;
    for i : 0..MISS_SLOTS-1 do
      if i + 1 < install_count then installs[i] := installs[i+1]; end;
    end;
    install_count := install_count - 1;
    undefine installs[install_count];
  elsif invalidation_waits() then
    if marks[effective_marks()].kind = PageMark then
      entering.kind := PageInv;
      entering.page := marks[effective_marks()].page;
    else
      entering.kind := ScopeInv;
      entering.all := marks[effective_marks()].kind = AllMark;
    end;
    entering.ctx := marks[effective_marks()].ctx;
    marks[effective_marks()].state := Granted;
  elsif credits > 0 & exists s : Slot do entries[s].state = Filled end then
    found := false;
    for s : Slot do
      if !found & entries[s].state = Filled then
        found := true;
        entering.kind := Replay;
        entering.page := entries[s].page;
        entering.ctx := entries[s].ctx;
        entering.id := entries[s].id;
        entering.version := entries[s].version;
        entering.hit := true;
        free_entry(s);
      end;
    end;
  elsif credits > 0 & (skid_count > 0 | req_take) then
    entering.kind := Lookup;
    if skid_count > 0 then
      entering.page := skid[0].page;
      entering.ctx := skid[0].ctx;
      entering.id := skid[0].id;
      for i : 0..SKID_PLACES-1 do
        if i + 1 < skid_count then skid[i] := skid[i+1]; end;
      end;
      skid_count := skid_count - 1;
      undefine skid[skid_count];
    else
      entering.page := req.page;
      entering.ctx := req.ctx;
      entering.id := req.id;
      bypass := true;
    end;
  end;
  if entering.kind = Lookup | entering.kind = Replay then
    entering.epoch := epoch;
    entering.behind := 0;
    used := 1;
  end;
  if entering.kind = ScopeInv & isundefined(entering.all) then entering.all := false; end;
  stage[1] := entering;

  -- Request skid
  if req_take then
    if !bypass then
      assert skid_count < SKID_PLACES "request skid overflow";
      skid[skid_count] := req;
      skid_count := skid_count + 1;
    end;
    req_valid := false;
    undefine req;
  end;

  -- Walk request to the column node
  if miss_presented & miss_ready then
    entries[miss_slot].state := Walking;
    walks[miss_slot].pending := true;
    walks[miss_slot].page := entries[miss_slot].page;
    walks[miss_slot].ctx := entries[miss_slot].ctx;
    walks[miss_slot].version := versions[entries[miss_slot].page][entries[miss_slot].ctx];
    miss_presented := false;
    undefine miss_slot;
  end;
  if !miss_presented then
    for s : Slot do
      if !miss_presented & entries[s].state = NeedWalk then
        miss_presented := true;
        miss_slot := s;
      end;
    end;
  end;

  -- Registered credit return
  credits := credits - used + credit_return;
  credit_return := freed_places;

  -- req_ready keeps one miss-queue entry for every lookup that can be ahead
  n := 0;
  for k : Stage do
    if stage[k].kind = Lookup then n := n + 1; end;
  end;
  req_ready := skid_count < SKID_PLACES & free_entries() > skid_count + n;
end;

startstate "reset"
begin
  req_valid := false;
  undefine req;
  for i : Id do outstanding[i] := false; end;
  undefine skid;
  skid_count := 0;
  req_ready := true;
  credits := BUFFER_PLACES;
  credit_return := 0;
  for k : Stage do clear_op(stage[k]); end;
  undefine buffer;
  buffer_count := 0;
  for v : Way do
    way_valid[v] := false;
    undefine way_ctx[v];
    undefine way_page[v];
    undefine way_version[v];
  end;
  for s : Slot do free_entry(s); end;
  undefine installs;
  install_count := 0;
  miss_presented := false;
  undefine miss_slot;
  undefine marks;
  mark_count := 0;
  epoch := 0;
  dn_valid := false;
  undefine dn;
  for s : Slot do
    undefine walks[s];
    walks[s].pending := false;
  end;
  for p : Page do
    for c : Context do
      versions[p][c] := 0;
      freed[p][c] := 0;
    end;
  end;
  remaps_left := REMAPS;
  table_version := 0;
  tables_issued := 0;
  tables_completed := 0;
  inv_outstanding := 0;
end;

-- Clock with the port's inputs of that cycle

ruleset rsp_ready : boolean; miss_ready : boolean; victim : Way do
  rule "clock"
    true
  ==>
  begin
    clock_edge(rsp_ready, miss_ready, victim);
  end;
end;

-- DMA port raises a request

ruleset p : Page; c : Context; i : Id do
  rule "request"
    !req_valid & !outstanding[i]
  ==>
  begin
    req_valid := true;
    req.page := p;
    req.ctx := c;
    req.id := i;
    outstanding[i] := true;
  end;
end;

-- Walker returns a fill

ruleset s : Slot do
  rule "fill"
    !dn_valid & walks[s].pending
  ==>
  begin
    dn_valid := true;
    undefine dn;
    dn.kind := FillMessage;
    dn.slot := s;
    dn.page := walks[s].page;
    dn.ctx := walks[s].ctx;
    dn.version := walks[s].version;
    walks[s].pending := false;
  end;
end;

-- Software remaps a page and invalidates it

ruleset p : Page; c : Context; scope : MarkKind do
  rule "remap and invalidate"
    !dn_valid & remaps_left > 0 & inv_outstanding < INV_LIMIT & scope != TableMark
  ==>
  begin
    remaps_left := remaps_left - 1;
    versions[p][c] := versions[p][c] + 1;
    inv_outstanding := inv_outstanding + 1;
    dn_valid := true;
    undefine dn;
    dn.kind := InvMessage;
    dn.scope := scope;
    dn.page := p;
    dn.ctx := c;
    dn.version := versions[p][c];
  end;
end;

-- Update sequencer sends a table write

rule "table write"
  !dn_valid & tables_issued < TABLE_WRITES & tables_completed = tables_issued
==>
begin
  tables_issued := tables_issued + 1;
  dn_valid := true;
  undefine dn;
  dn.kind := TableMessage;
end;

-- Properties

invariant "no set holds two copies of one page and ctx"
  forall v : Way do forall w : Way do
    v = w | !way_valid[v] | !way_valid[w] | way_page[v] != way_page[w] | way_ctx[v] != way_ctx[w]
  end end;

liveness "every request is answered"
  !CHECK_LIVENESS | forall i : Id do !outstanding[i] end;
