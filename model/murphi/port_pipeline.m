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
  SPARE_PLACES : 1;
  -- one mark per unacknowledged invalidation, one for the table write, spare places
  MARK_DEPTH : INV_LIMIT + 1 + SPARE_PLACES;
  REMAPS : 1;
  TABLE_WRITES : 1;
  CLEAR_BY_OLD_CONTEXT : false;
  TAKE_AWAY : true;
  EPOCHS : true;
  OLDEST_EPOCH_FIRST : true;
  FORWARD_FILL : true;
  HOLD_INSTALLS : true;
  CHECK_INSTALLS : true;
  CHECK_LIVENESS : false;

type
  Page : scalarset(PAGES);
  Context : scalarset(CONTEXTS);
  Way : 0..WAYS-1;
  Slot : 0..MISS_SLOTS-1;
  Id : scalarset(IDS);
  Version : 0..REMAPS;
  TableVersion : 0..TABLE_WRITES;
  Age : 0..MARK_DEPTH;
  MarkCount : 0..MARK_DEPTH;
  MarkIndex : 0..MARK_DEPTH-1;
  Places : 0..BUFFER_PLACES;
  Stage : 1..4;

  Request : record
    page : Page;
    ctx : Context;
    id : Id;
  end;

  OpKind : enum { Bubble, Lookup, Replay, FillRead, FillWrite, PageInv };
  Op : record
    kind : OpKind;
    page : Page;
    ctx : Context;
    id : Id;
    hit : boolean;
    way : Way;
    version : Version;
    table : TableVersion;
    age : Age;
  end;

  EntryState : enum { Free, Owner, Joined, Ready };
  Entry : record
    state : EntryState;
    page : Page;
    ctx : Context;
    id : Id;
    sent : boolean;
    stale : boolean;
    owner : Slot;
    version : Version;
    install : boolean;
  end;

  Scope : enum { PageScope, ContextScope, AllScope };
  MarkKind : enum { PageMark, ContextMark, AllMark, TableMark };
  Mark : record
    kind : MarkKind;
    recorded : boolean;
    drained : boolean;
    age : Age;
    count : Places;
    page : Page;
    ctx : Context;
    frees : Version;
  end;

  DnKind : enum { NoMessage, FillMessage, InvMessage, TableMessage };
  DnMessage : record
    kind : DnKind;
    slot : Slot;
    page : Page;
    ctx : Context;
    version : Version;
    scope : Scope;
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

  -- P0 skid, credits, page invalidations waiting for their slot
  -- A page invalidation is offered to the arbiter only when no install was
  -- pending in the cycle before.
  skid : array[0..SKID_PLACES-1] of Request;
  skid_count : 0..SKID_PLACES;
  req_ready : boolean;
  credits : Places;
  credit_return : boolean;
  page_queue : array[MarkIndex] of Op;
  page_count : MarkCount;
  install_pending : boolean;

  -- P1 to P4 and the output buffer
  stage : array[Stage] of Op;
  buffer : array[0..BUFFER_PLACES-1] of Op;
  buffer_count : Places;

  -- TLB set: valid and ctx flops, tag and data RAM rows
  way_valid : array[Way] of boolean;
  way_ctx : array[Way] of Context;
  way_page : array[Way] of Page;
  way_version : array[Way] of Version;

  -- miss queue, its age order and the walk request register
  -- older[s][t] holds when entry t was allocated before entry s; it is
  -- cleared for a free entry, so that states do not differ by a free entry's age.
  entries : array[Slot] of Entry;
  older : array[Slot] of array[Slot] of boolean;
  miss_valid : boolean;
  miss_slot : Slot;

  -- dn register and drain marks
  -- Epochs are held as ages, the number of marks recorded since, so that
  -- states do not differ by the offset of a wrapping epoch counter.
  dn_q : DnMessage;
  marks : array[MarkIndex] of Mark;
  mark_count : MarkCount;
  oldest_age : Age;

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

function message_covers(m : DnMessage; page : Page; ctx : Context) : boolean;
begin
  switch m.scope
  case PageScope: return m.page = page & m.ctx = ctx;
  case ContextScope: return m.ctx = ctx;
  else return true;
  end;
end;

function mark_covers(m : Mark; page : Page; ctx : Context) : boolean;
begin
  switch m.kind
  case PageMark: return m.page = page & m.ctx = ctx;
  case ContextMark: return m.ctx = ctx;
  case AllMark: return true;
  else return false;
  end;
end;

function mark_kind(scope : Scope) : MarkKind;
begin
  switch scope
  case PageScope: return PageMark;
  case ContextScope: return ContextMark;
  else return AllMark;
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

-- Lookups in P2 to P4 and in the output buffer that carry the epoch of this age
function age_in_flight(a : Age) : boolean;
begin
  for k := 2 to 4 do
    if is_lookup(stage[k]) then
      if stage[k].age = a then return true; end;
    end;
  end;
  for i : 0..BUFFER_PLACES-1 do
    if i < buffer_count then
      if buffer[i].age = a then return true; end;
    end;
  end;
  return false;
end;

-- Lookups still in flight that entered P1 before the head mark was recorded
function older_than_head() : boolean;
begin
  for k : Stage do
    if is_lookup(stage[k]) then
      if stage[k].age >= marks[0].age then return true; end;
    end;
  end;
  for i : 0..BUFFER_PLACES-1 do
    if i < buffer_count then
      if buffer[i].age >= marks[0].age then return true; end;
    end;
  end;
  return false;
end;

function lookups_in_flight() : Places;
var n : 0..BUFFER_PLACES+4;
begin
  n := buffer_count;
  for k : Stage do
    if is_lookup(stage[k]) then n := n + 1; end;
  end;
  assert n <= BUFFER_PLACES "more lookups in flight than credits";
  return n;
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
  for t : Slot do
    older[s][t] := false;
    older[t][s] := false;
  end;
end;

procedure make_owner(s : Slot);
begin
  entries[s].state := Owner;
  entries[s].sent := false;
  entries[s].stale := false;
  undefine entries[s].owner;
  undefine entries[s].version;
  undefine entries[s].install;
end;

procedure clear_way(w : Way);
begin
  way_valid[w] := false;
  undefine way_ctx[w];
  undefine way_page[w];
  undefine way_version[w];
end;

procedure set_way(w : Way; o : Op);
begin
  way_valid[w] := true;
  way_ctx[w] := o.ctx;
  way_page[w] := o.page;
  way_version[w] := o.version;
end;

-- A lookup leaves by its response transfer or by entering the miss queue
procedure lookup_leaves();
begin
  if !EPOCHS then
    for i : MarkIndex do
      if i < mark_count then
        if marks[i].recorded & marks[i].count > 0 then
          marks[i].count := marks[i].count - 1;
        end;
      end;
    end;
  end;
end;

procedure respond(o : Op);
begin
  assert outstanding[o.id] "response for a request that is not outstanding";
  outstanding[o.id] := false;
  assert o.version >= freed[o.page][o.ctx] "answer with a translation whose invalidate_done has been given";
  assert o.table >= tables_completed "answer with a table row older than a completed table write";
end;

-- Pulse invalidate_done or update_done for the head mark
procedure pulse_done();
begin
  assert !older_than_head() "done pulse while a lookup that entered before it is unanswered";
  cover "invalidate_done while later lookups are in flight"
    marks[0].kind != TableMark & lookups_in_flight() > 0;
  if marks[0].kind = TableMark then
    tables_completed := tables_issued;
  else
    if freed[marks[0].page][marks[0].ctx] < marks[0].frees then
      freed[marks[0].page][marks[0].ctx] := marks[0].frees;
    end;
    inv_outstanding := inv_outstanding - 1;
  end;
  for i : MarkIndex do
    if i + 1 < mark_count then marks[i] := marks[i+1]; end;
  end;
  mark_count := mark_count - 1;
  undefine marks[mark_count];
end;

-- Record a mark when its operation takes effect
procedure record_mark(i : MarkIndex);
begin
  cover "mark recorded ahead of an older mark"
    exists j : MarkIndex do j < i & !marks[j].recorded end;
  marks[i].recorded := true;
  marks[i].age := 0;
  if !EPOCHS then marks[i].count := lookups_in_flight(); end;
end;

-- Close the open epoch, so every lookup now in flight is older than the new marks
procedure close_epoch();
begin
  for k : Stage do
    if is_lookup(stage[k]) then
      assert stage[k].age < MARK_DEPTH "epoch age out of range";
      stage[k].age := stage[k].age + 1;
    end;
  end;
  for j : 0..BUFFER_PLACES-1 do
    if j < buffer_count then
      assert buffer[j].age < MARK_DEPTH "epoch age out of range";
      buffer[j].age := buffer[j].age + 1;
    end;
  end;
  for j : MarkIndex do
    if j < mark_count then
      if marks[j].recorded then
        assert marks[j].age < MARK_DEPTH "epoch age out of range";
        marks[j].age := marks[j].age + 1;
      end;
    end;
  end;
  if EPOCHS & OLDEST_EPOCH_FIRST then
    assert oldest_age < MARK_DEPTH "epoch age out of range";
    oldest_age := oldest_age + 1;
  end;
end;

-- Miss at P4: join a live walk, take the fill of this cycle, or own a new walk
procedure miss_enters_queue(o : Op; fill : DnMessage; before : array[Slot] of Entry);
var owner : Slot;
var found : boolean;
var placed : boolean;
begin
  found := false;
  for s : Slot do
    if !found & before[s].state = Owner & !before[s].stale
       & before[s].page = o.page & before[s].ctx = o.ctx then
      found := true;
      owner := s;
    end;
  end;
  placed := false;
  for n : Slot do
    if !placed & entries[n].state = Free then
      placed := true;
      for t : Slot do
        if t != n then
          older[n][t] := entries[t].state != Free;
        end;
      end;
      undefine entries[n];
      entries[n].page := o.page;
      entries[n].ctx := o.ctx;
      entries[n].id := o.id;
      if found & fill.kind = FillMessage & fill.slot = owner & entries[owner].state = Ready & FORWARD_FILL then
        cover "miss takes the fill of its cycle" true;
        entries[n].state := Ready;
        entries[n].version := fill.version;
        entries[n].install := false;
      elsif found then
        cover "miss joins a walk" true;
        entries[n].state := Joined;
        entries[n].owner := owner;
      else
        make_owner(n);
      end;
    end;
  end;
  assert placed "miss finds the miss queue full";
end;

-- Update the miss queue for a fill and for the entries an invalidation covers
procedure update_miss_queue(fill : DnMessage; covered : array[Slot] of boolean);
var deliver : boolean;
var stale_fill : boolean;
var s : Slot;
begin
  stale_fill := false;
  if fill.kind = FillMessage then
    s := fill.slot;
    if entries[s].state != Owner then
      error "fill that matches no waiting entry";
    end;
    if !entries[s].sent | entries[s].page != fill.page | entries[s].ctx != fill.ctx then
      error "fill that matches no waiting entry";
    end;
    stale_fill := entries[s].stale;
  end;
  for n : Slot do
    deliver := false;
    if fill.kind = FillMessage & !stale_fill then
      deliver := n = fill.slot | (entries[n].state = Joined & entries[n].owner = fill.slot);
    end;
    if (deliver | entries[n].state = Ready) & covered[n] & TAKE_AWAY then
      cover "translation taken away before its replay" true;
      make_owner(n);
    elsif deliver then
      assert entries[n].page = fill.page & entries[n].ctx = fill.ctx "joined entry takes a fill for another page";
      entries[n].state := Ready;
      entries[n].version := fill.version;
      entries[n].install := n = fill.slot;
      undefine entries[n].owner;
      undefine entries[n].sent;
      undefine entries[n].stale;
    elsif stale_fill & n = fill.slot then
      cover "fill of a stale walk" true;
      entries[n].sent := false;
      entries[n].stale := false;
    elsif covered[n] & entries[n].state = Owner then
      if entries[n].sent then entries[n].stale := true; end;
    end;
  end;
end;

-- Way for a fill at its read slot: its own page, else an invalid way, else the victim
function install_way(o : Op; victim : Way) : Way;
begin
  for v : Way do
    if way_valid[v] & way_ctx[v] = o.ctx & way_page[v] = o.page then
      cover "fill overwrites its own page" true;
      return v;
    end;
  end;
  for v : Way do
    if !way_valid[v] then return v; end;
  end;
  cover "fill replaces a victim" true;
  return victim;
end;

function victim_matters() : boolean;
begin
  if stage[1].kind != FillRead then return false; end;
  for v : Way do
    if !way_valid[v] then return false; end;
    if way_ctx[v] = stage[1].ctx & way_page[v] = stage[1].page then return false; end;
  end;
  return true;
end;

-- Slot arbiter: fill write, fill read, page invalidation, replay, new request
procedure arbitrate();
var entering : Op;
var blocked : boolean;
var scope_clear : boolean;
var page_busy : boolean;
var page_offered : boolean;
var found : boolean;
var install_ready : boolean;
var replay_ready : boolean;
begin
  clear_op(entering);
  page_busy := false;
  for k := 2 to 4 do
    if stage[k].kind = PageInv then page_busy := true; end;
  end;
  scope_clear := dn_q.kind = InvMessage;
  if scope_clear then scope_clear := dn_q.scope != PageScope; end;
  page_offered := page_count > 0 & !install_pending;
  blocked := page_offered | (HOLD_INSTALLS & (scope_clear | page_busy));
  install_ready := exists s : Slot do entries[s].state = Ready & entries[s].install end;
  replay_ready := exists s : Slot do entries[s].state = Ready & !entries[s].install end;
  cover "install waits for a page invalidation" install_ready & page_busy & HOLD_INSTALLS;
  cover "page invalidation waits for an install" page_count > 0 & install_pending;

  if stage[1].kind = FillRead then
    entering := stage[1];
    entering.kind := FillWrite;
  elsif install_ready & !blocked then
    found := false;
    for s : Slot do
      if !found & entries[s].state = Ready & entries[s].install then
        found := true;
        entering.kind := FillRead;
        entering.page := entries[s].page;
        entering.ctx := entries[s].ctx;
        entering.version := entries[s].version;
        entries[s].install := false;
      end;
    end;
  elsif page_offered then
    entering := page_queue[0];
    for i : MarkIndex do
      if i + 1 < page_count then page_queue[i] := page_queue[i+1]; end;
    end;
    page_count := page_count - 1;
    clear_op(page_queue[page_count]);
  elsif credits > 0 & replay_ready then
    found := false;
    for s : Slot do
      if !found & entries[s].state = Ready & !entries[s].install then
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
  elsif credits > 0 & !replay_ready & skid_count > 0 then
    entering.kind := Lookup;
    entering.page := skid[0].page;
    entering.ctx := skid[0].ctx;
    entering.id := skid[0].id;
    for i : 0..SKID_PLACES-1 do
      if i + 1 < skid_count then skid[i] := skid[i+1]; end;
    end;
    skid_count := skid_count - 1;
    undefine skid[skid_count];
  end;

  install_pending := install_ready;

  if is_lookup(entering) then
    entering.age := 0;
    credits := credits - 1;
  end;
  stage[1] := entering;
end;

-- One rising edge of clk

procedure clock_edge(rsp_ready : boolean; miss_ready : boolean; victim : Way);
var dn_take : boolean;
var req_take : boolean;
var message : DnMessage;
var p4 : Op;
var before : array[Slot] of Entry;
var advance : boolean;
var drain : array[MarkIndex] of boolean;
var head_done : boolean;
var response_taken : boolean;
var miss_return : boolean;
var scope_clear : boolean;
var covered : array[Slot] of boolean;
var page_clear : array[Way] of boolean;
var clears : boolean;
var install_covered : boolean;
var record_now : boolean;
var found : boolean;
var walk_pick : boolean;
var pick : Slot;
var n : 0..4;
begin
  -- Sample the registers of this cycle
  message := dn_q;
  p4 := stage[4];
  before := entries;
  dn_take := dn_valid & mark_count < MARK_DEPTH;
  req_take := req_valid & req_ready;
  response_taken := false;
  miss_return := false;
  scope_clear := message.kind = InvMessage;
  if scope_clear then scope_clear := message.scope != PageScope; end;

  -- Retire the oldest epoch once no lookup carries it
  advance := EPOCHS & OLDEST_EPOCH_FIRST & oldest_age > 0 & !age_in_flight(oldest_age);
  for i : MarkIndex do
    drain[i] := false;
    if i < mark_count then
      if marks[i].recorded & !marks[i].drained then
        if OLDEST_EPOCH_FIRST then
          drain[i] := advance & marks[i].age = oldest_age;
        else
          drain[i] := !age_in_flight(marks[i].age);
        end;
      end;
    end;
  end;
  head_done := false;
  if mark_count > 0 then
    if marks[0].recorded then
      if EPOCHS then head_done := marks[0].drained; else head_done := marks[0].count = 0; end;
    end;
  end;

  -- P1 reads the valid flops, the rows and the tables of this cycle
  switch stage[1].kind
  case Lookup:
    found := false;
    for v : Way do
      if !found & way_valid[v] & way_ctx[v] = stage[1].ctx & way_page[v] = stage[1].page then
        found := true;
        stage[1].version := way_version[v];
      end;
    end;
    stage[1].hit := found;
    stage[1].table := table_version;
    cover "hit on an entry that a pending invalidation covers"
      found & exists i : MarkIndex do
        i < mark_count & !marks[i].recorded & mark_covers(marks[i], stage[1].page, stage[1].ctx) end;
  case Replay:
    stage[1].table := table_version;
  case PageInv:
    found := false;
    for v : Way do
      if !found & way_valid[v] & way_ctx[v] = stage[1].ctx & way_page[v] = stage[1].page then
        found := true;
        stage[1].way := v;
      end;
    end;
    stage[1].hit := found;
  case FillRead:
    stage[1].way := install_way(stage[1], victim);
  end;

  -- Response transfer
  if buffer_count > 0 & rsp_ready then
    respond(buffer[0]);
    lookup_leaves();
    for i : 0..BUFFER_PLACES-1 do
      if i + 1 < buffer_count then buffer[i] := buffer[i+1]; end;
    end;
    buffer_count := buffer_count - 1;
    undefine buffer[buffer_count];
    response_taken := true;
  end;

  -- Miss queue: fill of this cycle, stale walks, translations taken away
  for s : Slot do
    covered[s] := false;
    if entries[s].state != Free then
      if scope_clear then
        covered[s] := message_covers(message, entries[s].page, entries[s].ctx);
      end;
      if p4.kind = PageInv then
        covered[s] := covered[s] | (p4.page = entries[s].page & p4.ctx = entries[s].ctx);
      end;
    end;
  end;
  if message.kind = FillMessage | scope_clear | p4.kind = PageInv then
    update_miss_queue(message, covered);
  end;

  -- P4 leaves: response into the buffer, miss into the queue
  if p4.kind = Replay | (p4.kind = Lookup & p4.hit) then
    assert buffer_count < BUFFER_PLACES "output buffer overflow";
    buffer[buffer_count] := p4;
    buffer[buffer_count].kind := Lookup;
    buffer_count := buffer_count + 1;
  elsif p4.kind = Lookup then
    miss_enters_queue(p4, message, before);
    lookup_leaves();
    miss_return := true;
  end;
  clear_op(stage[4]);

  -- Valid flops: scope clear of this cycle, page clear at the end of P3, write slot
  for v : Way do
    page_clear[v] := false;
    if stage[3].kind = PageInv & stage[3].hit then page_clear[v] := stage[3].way = v; end;
  end;
  install_covered := false;
  if stage[1].kind = FillWrite & scope_clear then
    cover "scope clear in the write slot of a fill" true;
    install_covered := message_covers(message, stage[1].page, stage[1].ctx);
  end;
  for v : Way do
    clears := page_clear[v];
    if scope_clear & way_valid[v] then
      clears := clears | message_covers(message, way_page[v], way_ctx[v]);
    end;
    if stage[1].kind = FillWrite & v = stage[1].way then
      if CLEAR_BY_OLD_CONTEXT then
        -- The clear compares the context the way held before the write, and a
        -- dropped install leaves the valid flop as it was.
        if clears then
          clear_way(v);
        elsif !install_covered | way_valid[v] then
          set_way(v, stage[1]);
        else
          clear_way(v);
        end;
      elsif install_covered then
        clear_way(v);
      else
        set_way(v, stage[1]);
      end;
      assert !CHECK_INSTALLS | install_covered | way_valid[v] "install of a fill that no invalidation covers is lost";
    elsif clears then
      clear_way(v);
    end;
  end;

  -- Table write of this cycle
  if message.kind = TableMessage then
    table_version := tables_issued;
  end;

  -- Record the marks of operations that take effect at this edge
  record_now := false;
  if message.kind = TableMessage | scope_clear then
    found := false;
    for i : MarkIndex do
      if !found & i < mark_count then
        if !marks[i].recorded & marks[i].kind != PageMark then
          found := true;
          record_mark(i);
          record_now := true;
        end;
      end;
    end;
    assert found "operation without a drain mark";
  end;
  if p4.kind = PageInv then
    found := false;
    for i : MarkIndex do
      if !found & i < mark_count then
        if !marks[i].recorded & marks[i].kind = PageMark then
          found := true;
          record_mark(i);
          record_now := true;
        end;
      end;
    end;
    assert found "page invalidation without a drain mark";
  end;
  if record_now then close_epoch(); end;
  for i : MarkIndex do
    if drain[i] then marks[i].drained := true; end;
  end;
  if advance then oldest_age := oldest_age - 1; end;

  -- Pulse the head mark; the pulse is seen after the departures of this edge
  if head_done then pulse_done(); end;

  -- Take the dn message and allocate its drain mark
  undefine dn_q;
  dn_q.kind := NoMessage;
  if dn_take then
    dn_q := dn;
    if dn.kind = InvMessage | dn.kind = TableMessage then
      assert mark_count < MARK_DEPTH "drain mark FIFO overflow";
      undefine marks[mark_count];
      marks[mark_count].recorded := false;
      marks[mark_count].drained := false;
      if dn.kind = TableMessage then
        marks[mark_count].kind := TableMark;
      else
        marks[mark_count].kind := mark_kind(dn.scope);
        marks[mark_count].ctx := dn.ctx;
        marks[mark_count].page := dn.page;
        marks[mark_count].frees := dn.version;
      end;
      mark_count := mark_count + 1;
    end;
    dn_valid := false;
    undefine dn;
  end;

  -- Queue a page invalidation for its slot
  if message.kind = InvMessage & !scope_clear then
    assert page_count < MARK_DEPTH "page invalidation queue overflow";
    page_queue[page_count].kind := PageInv;
    page_queue[page_count].page := message.page;
    page_queue[page_count].ctx := message.ctx;
    page_count := page_count + 1;
  end;

  -- Advance P1 to P4
  stage[4] := stage[3];
  stage[3] := stage[2];
  if is_lookup(stage[1]) | stage[1].kind = PageInv then
    stage[2] := stage[1];
  else
    clear_op(stage[2]);
  end;

  -- Request skid; req_ready also needs a place after the push
  if req_take then
    assert skid_count < SKID_PLACES "request skid overflow";
    skid[skid_count] := req;
    skid_count := skid_count + 1;
    req_valid := false;
    undefine req;
  end;
  req_ready := skid_count < SKID_PLACES;

  -- Return credits: one cycle late for a response, at once for a miss
  if credit_return then credits := credits + 1; end;
  if miss_return then credits := credits + 1; end;
  credit_return := response_taken;

  -- Arbitrate the slot of the next cycle
  arbitrate();

  -- Walk request register: the oldest unsent owner, sent when loaded, owned by the walker when taken
  walk_pick := false;
  for s : Slot do
    if !walk_pick & before[s].state = Owner then
      if !before[s].sent then
        found := false;
        for t : Slot do
          if older[s][t] & before[t].state = Owner then
            if !before[t].sent then found := true; end;
          end;
        end;
        if found then
          cover "a younger owner waits for an older owner's walk" true;
        else
          walk_pick := true;
          pick := s;
        end;
      end;
    end;
  end;
  for s : Slot do
    if before[s].state = Owner then
      assert walk_pick | before[s].sent "an unsent owner with no oldest unsent owner";
    end;
  end;
  if miss_valid & miss_ready then
    walks[miss_slot].pending := true;
    walks[miss_slot].page := entries[miss_slot].page;
    walks[miss_slot].ctx := entries[miss_slot].ctx;
    walks[miss_slot].version := versions[entries[miss_slot].page][entries[miss_slot].ctx];
    miss_valid := false;
    undefine miss_slot;
  end;
  if !miss_valid & walk_pick then
    assert entries[pick].state = Owner "walk request for an entry that owns no walk";
    entries[pick].sent := true;
    miss_valid := true;
    miss_slot := pick;
  end;

  -- req_ready keeps one miss-queue entry for every lookup that can be ahead
  n := 0;
  for k : Stage do
    if stage[k].kind = Lookup then n := n + 1; end;
  end;
  req_ready := req_ready & free_entries() > skid_count + n;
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
  credit_return := false;
  for i : MarkIndex do clear_op(page_queue[i]); end;
  page_count := 0;
  install_pending := false;
  for k : Stage do clear_op(stage[k]); end;
  undefine buffer;
  buffer_count := 0;
  for v : Way do clear_way(v); end;
  for s : Slot do free_entry(s); end;
  miss_valid := false;
  undefine miss_slot;
  undefine dn_q;
  dn_q.kind := NoMessage;
  undefine marks;
  mark_count := 0;
  oldest_age := 0;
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

-- Clock with the port's inputs of that cycle; an input that cannot matter stays 0

ruleset rsp_ready : boolean; miss_ready : boolean; victim : Way do
  rule "clock"
    (!rsp_ready | buffer_count > 0) & (!miss_ready | miss_valid) & (victim = 0 | victim_matters())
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
    undefine walks[s];
    walks[s].pending := false;
  end;
end;

-- Software remaps a page and invalidates it

ruleset p : Page; c : Context; scope : Scope do
  rule "remap and invalidate"
    !dn_valid & remaps_left > 0 & inv_outstanding < INV_LIMIT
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

invariant "dn_ready is high outside reset"
  mark_count < MARK_DEPTH;

liveness "every request is answered and every mark is done"
  !CHECK_LIVENESS | (mark_count = 0 & forall i : Id do !outstanding[i] end);
