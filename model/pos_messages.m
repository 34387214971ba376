-- ============================================================================
-- pos_messages.m : request ordering protocol at message level
-- ============================================================================

-- Left out of this model
--   One slice, one set with one way, two lines and two tracker entries, so a
--   second line parks. No request parks behind a parked one at this size.
--   The pipeline model covers that.
--   Port 0 has two outstanding requests and port 1 one. A port's slot stands
--   for its read-return line or its write sequence slot.
--   Write data is the number of the writing port, so two writes from one port
--   to a line carry the same value.
--   Two open epochs (4 in the design). Epochs are numbered from the oldest
--   open one, so any number of barriers is covered.
--   Lookup, allocate and retire are atomic. Their cycle timing, the table
--   updates in flight, the tracker port, the dispatch bypass and the table
--   clear after reset are in the pipeline model.
--   The memory controller completes requests in any order, and the retire
--   takes a completion at once, so pending bits are not modelled here.
--   The W beats of a write reach its tracker entry directly.
--   SLVERR bursts, the Lite port and resets are not modelled.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  PORTS    : 2;
  SLOTS    : 2;
  LINES    : 2;
  ENTRIES  : 2;
  WAYS     : 1;
  PARK     : 2;
  EPOCHQ   : 2;

type
  port_t   : 0..PORTS-1;
  slot_t   : 0..SLOTS-1;
  line_t   : scalarset(LINES);
  entry_t  : scalarset(ENTRIES);
  way_t    : 0..WAYS-1;
  value_t  : 0..PORTS;
  epoch_t  : 0..EPOCHQ-1;
  count_t  : 0..ENTRIES;
  depth_t  : 0..PORTS*SLOTS+ENTRIES;
  beats_t  : 1..2;
  halves_t : 0..2;
  op_t     : enum { RD, WR };

  pstate_t : enum { P_IDLE, P_ISSUED, P_ACCEPTED, P_RDATA, P_WDONE };
  estate_t : enum { E_FREE, E_PARKED, E_WAIT, E_READY, E_MEM };

  -- one outstanding request at an ingress port
  slot_rec : record
    state    : pstate_t;
    op       : op_t;
    line     : line_t;
    beats    : beats_t;
    sent     : halves_t;
    epoch    : epoch_t;
  end;

  -- tracker entry and its row
  entry_rec : record
    state    : estate_t;
    port     : port_t;
    slot     : slot_t;
    op       : op_t;
    line     : line_t;
    way      : way_t;
    halves   : halves_t;
    value    : value_t;     -- write data, or the value a read must return
    next     : entry_t;
    wresp    : boolean;
    epoch    : epoch_t;
    ahead    : count_t;
  end;

  way_rec : record
    valid    : boolean;
    line     : line_t;
    tail     : entry_t;
    count    : count_t;
  end;

  link_rec : record
    row      : entry_t;
    next     : entry_t;
  end;

  memop_rec : record
    valid    : boolean;
    op       : op_t;
    line     : line_t;
    value    : value_t;
    port     : port_t;
    slot     : slot_t;
  end;

  slot_list : record
    item     : array [slot_t] of slot_t;
    size     : 0..SLOTS;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- ingress ports and the port's own view of its requests
  port_slot   : array [port_t] of array [slot_t] of slot_rec;
  port_order  : array [port_t] of slot_list;

  -- response merge and read-return buffer order, in acceptance order
  merge_order : array [port_t] of slot_list;
  return_order: array [port_t] of slot_list;

  -- no new request or barrier once set
  stopped     : boolean;

  -- barrier epochs, numbered from the oldest open one
  epoch_now   : epoch_t;
  epoch_count : array [epoch_t] of depth_t;

  -- slice
  entry       : array [entry_t] of entry_rec;
  table       : array [way_t] of way_rec;
  park        : array [0..PARK-1] of entry_t;
  park_size   : 0..PARK;
  link        : array [0..ENTRIES-1] of link_rec;
  link_size   : 0..ENTRIES;

  -- memory controller
  memop       : array [entry_t] of memop_rec;
  memory      : array [line_t] of value_t;

  -- reference value of each line in acceptance order
  last_write  : array [line_t] of value_t;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function slot_limit(p: port_t): slot_t;
begin
  if p = 0 then
    return SLOTS - 1;
  else
    return 0;
  endif;
end;

function write_value(p: port_t; s: slot_t): value_t;
begin
  return 1 + p;
end;

procedure list_push(var l: slot_list; s: slot_t);
begin
  assert l.size < SLOTS "slot list overflow";
  l.item[l.size] := s;
  l.size := l.size + 1;
end;

procedure list_remove(var l: slot_list; s: slot_t);
var found: boolean;
begin
  found := false;
  for i: 0..SLOTS-1 do
    if i < l.size then
      if found then
        l.item[i-1] := l.item[i];
      elsif l.item[i] = s then
        found := true;
      endif;
    endif;
  endfor;
  assert found "slot not in list";
  l.size := l.size - 1;
  undefine l.item[l.size];
end;

-- oldest outstanding slot of one kind in the port's own order
function oldest_of(p: port_t; o: op_t; s: slot_t): boolean;
var seen: boolean;
begin
  seen := false;
  for i: 0..SLOTS-1 do
    if i < port_order[p].size & !seen then
      if port_slot[p][port_order[p].item[i]].op = o then
        seen := true;
        if port_order[p].item[i] != s then
          return false;
        endif;
      endif;
    endif;
  endfor;
  return seen;
end;

function undispatched(st: estate_t): boolean;
begin
  return st = E_PARKED | st = E_WAIT | st = E_READY;
end;

-- An entry is not reused while a link update to its row is queued
function entry_usable(e: entry_t): boolean;
begin
  return entry[e].state = E_FREE &
         !(exists i: 0..ENTRIES-1 do i < link_size & link[i].row = e endexists);
end;

-- Close the oldest epoch once it has dispatched and renumber the rest
procedure advance_epoch();
begin
  while epoch_now > 0 & epoch_count[0] = 0 do
    for e: epoch_t do
      if e < epoch_now then
        epoch_count[e] := epoch_count[e+1];
      endif;
    endfor;
    epoch_count[epoch_now] := 0;
    epoch_now := epoch_now - 1;
    for p: port_t do
      for s: slot_t do
        if port_slot[p][s].state = P_ISSUED then
          assert port_slot[p][s].epoch > 0 "request of a closed epoch";
          port_slot[p][s].epoch := port_slot[p][s].epoch - 1;
        endif;
      endfor;
    endfor;
    for x: entry_t do
      if undispatched(entry[x].state) then
        assert entry[x].epoch > 0 "request of a closed epoch";
        entry[x].epoch := entry[x].epoch - 1;
      endif;
    endfor;
  endwhile;
end;

-- The early response goes out once the write is appended and both halves
-- are present. The merge marks the write's sequence slot done.
procedure send_wresp(e: entry_t);
var p: port_t;
var s: slot_t;
begin
  if entry[e].op = WR & !entry[e].wresp & entry[e].halves = 2 &
     (entry[e].state = E_WAIT | entry[e].state = E_READY) then
    p := entry[e].port;
    s := entry[e].slot;
    if port_slot[p][s].state != P_ACCEPTED | port_slot[p][s].op != WR then
      error "early response for a write that is not waiting";
    endif;
    port_slot[p][s].state := P_WDONE;
    entry[e].wresp := true;
  endif;
end;

-- lookup and allocate of one request; a woken request ignores the park queue
procedure lookup(e: entry_t; woken: boolean);
var hit: boolean;
var free: boolean;
var w: way_t;
begin
  hit := false;
  free := false;
  for i: way_t do
    if table[i].valid then
      if table[i].line = entry[e].line then
        hit := true;
        w := i;
      endif;
    endif;
  endfor;
  if !hit then
    for i: way_t do
      if !table[i].valid & !free then
        free := true;
        w := i;
      endif;
    endfor;
  endif;

  if park_size > 0 & !woken then
    park[park_size] := e;
    park_size := park_size + 1;
    entry[e].state := E_PARKED;
  elsif hit then
    link[link_size].row := table[w].tail;
    link[link_size].next := e;
    link_size := link_size + 1;
    table[w].tail := e;
    table[w].count := table[w].count + 1;
    entry[e].way := w;
    entry[e].state := E_WAIT;
  elsif free then
    table[w].valid := true;
    table[w].line := entry[e].line;
    table[w].tail := e;
    table[w].count := 1;
    entry[e].way := w;
    entry[e].state := E_READY;
  else
    cover "miss finds the set full" true;
    assert !woken "woken request found no way";
    park[park_size] := e;
    park_size := park_size + 1;
    entry[e].state := E_PARKED;
  endif;

  send_wresp(e);
end;

function list_length(w: way_t): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if entry[e].state != E_FREE & entry[e].state != E_PARKED then
      if entry[e].way = w then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

procedure free_entry(e: entry_t);
begin
  undefine entry[e];
  entry[e].state := E_FREE;
end;

-- Retire advances the line's list and frees the entry
procedure retire(e: entry_t);
var w: way_t;
var next: entry_t;
var linked: boolean;
var woken: entry_t;
begin
  w := entry[e].way;
  assert table[w].valid & table[w].line = entry[e].line "retire of a line not in the table";
  table[w].count := table[w].count - 1;

  -- successor from a queued link update, else from the row
  linked := false;
  for i: 0..ENTRIES-1 do
    if i < link_size then
      if link[i].row = e then
        cover "retire takes its successor from the link queue" true;
        next := link[i].next;
        linked := true;
      endif;
    endif;
  endfor;
  if !linked & !isundefined(entry[e].next) then
    next := entry[e].next;
    linked := true;
  endif;

  free_entry(e);

  if table[w].count > 0 then
    if !linked then
      error "line list lost its successor";
    endif;
    if entry[next].state != E_WAIT then
      error "successor is not waiting";
    endif;
    entry[next].state := E_READY;
  else
    undefine table[w];
    table[w].valid := false;
    if park_size > 0 then
      woken := park[0];
      for i: 0..PARK-2 do
        if i + 1 < park_size then
          park[i] := park[i+1];
        endif;
      endfor;
      park_size := park_size - 1;
      undefine park[park_size];
      cover "retire wakes a parked request" true;
      lookup(woken, true);
    endif;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for p: port_t do
    for s: slot_t do
      undefine port_slot[p][s];
      port_slot[p][s].state := P_IDLE;
    endfor;
    undefine port_order[p];
    port_order[p].size := 0;
    undefine merge_order[p];
    merge_order[p].size := 0;
    undefine return_order[p];
    return_order[p].size := 0;
  endfor;

  stopped := false;
  epoch_now := 0;
  for e: epoch_t do
    epoch_count[e] := 0;
  endfor;

  for e: entry_t do
    free_entry(e);
    undefine memop[e];
    memop[e].valid := false;
  endfor;
  for w: way_t do
    undefine table[w];
    table[w].valid := false;
  endfor;
  undefine park;
  park_size := 0;
  undefine link;
  link_size := 0;

  for l: line_t do
    memory[l] := 0;
    last_write[l] := 0;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Ingress handshake
-- ----------------------------------------------------------------------------

ruleset p: port_t; s: slot_t; o: op_t; l: line_t; b: beats_t do
  rule "ingress request"
    !stopped & s <= slot_limit(p) & port_slot[p][s].state = P_IDLE & (o = WR | b = 1)
  ==>
  begin
    port_slot[p][s].state := P_ISSUED;
    port_slot[p][s].op := o;
    port_slot[p][s].line := l;
    port_slot[p][s].epoch := epoch_now;
    if o = WR then
      port_slot[p][s].beats := b;
      port_slot[p][s].sent := 0;
      list_push(merge_order[p], s);
    else
      list_push(return_order[p], s);
    endif;
    list_push(port_order[p], s);
    epoch_count[epoch_now] := epoch_count[epoch_now] + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Crossbar into the slice
-- ----------------------------------------------------------------------------

-- AR and AW of a port each keep their own order. Requests of a younger epoch
-- are held until every older epoch has dispatched.
ruleset p: port_t; s: slot_t; e: entry_t do
  rule "crossbar forward"
    port_slot[p][s].state = P_ISSUED &
    !(exists t: slot_t do
        t != s & port_slot[p][t].state = P_ISSUED &
        port_slot[p][t].op = port_slot[p][s].op &
        (exists i: 0..SLOTS-1 do
           exists j: 0..SLOTS-1 do
             i < j & j < port_order[p].size &
             port_order[p].item[i] = t & port_order[p].item[j] = s
           endexists
         endexists)
      endexists) &
    (forall e: epoch_t do e >= port_slot[p][s].epoch | epoch_count[e] = 0 endforall) &
    entry_usable(e) & park_size < PARK
  ==>
  begin
    entry[e].port := p;
    entry[e].slot := s;
    entry[e].op := port_slot[p][s].op;
    entry[e].line := port_slot[p][s].line;
    entry[e].epoch := port_slot[p][s].epoch;
    entry[e].wresp := false;

    -- reference order and data at acceptance
    entry[e].ahead := 0;
    for i: entry_t do
      if i != e & undispatched(entry[i].state) then
        if entry[i].line = entry[e].line then
          entry[e].ahead := entry[e].ahead + 1;
        endif;
      endif;
    endfor;
    if port_slot[p][s].op = WR then
      entry[e].halves := 0;
      entry[e].value := write_value(p, s);
      last_write[entry[e].line] := write_value(p, s);
    else
      entry[e].value := last_write[entry[e].line];
    endif;

    port_slot[p][s].state := P_ACCEPTED;
    undefine port_slot[p][s].epoch;
    lookup(e, false);
  end;
end;

-- ----------------------------------------------------------------------------
-- Write data
-- ----------------------------------------------------------------------------

-- W beats follow the port's AW order and only after the slice accepted the write
ruleset p: port_t; s: slot_t do
  rule "write beat"
    port_slot[p][s].state = P_ACCEPTED & port_slot[p][s].op = WR &
    port_slot[p][s].sent < port_slot[p][s].beats &
    !(exists t: slot_t do
        t != s & port_slot[p][t].state = P_ACCEPTED & port_slot[p][t].op = WR &
        port_slot[p][t].sent < port_slot[p][t].beats &
        (exists i: 0..SLOTS-1 do
           exists j: 0..SLOTS-1 do
             i < j & j < port_order[p].size &
             port_order[p].item[i] = t & port_order[p].item[j] = s
           endexists
         endexists)
      endexists)
  ==>
  var found: boolean;
  begin
    port_slot[p][s].sent := port_slot[p][s].sent + 1;
    found := false;
    for e: entry_t do
      if !found & entry[e].state != E_FREE then
        if entry[e].port = p & entry[e].slot = s & entry[e].op = WR & entry[e].halves < 2 then
          found := true;
          entry[e].halves := entry[e].halves + 1;
          -- a one-beat write marks the other half present with its strobes clear
          if port_slot[p][s].sent = port_slot[p][s].beats then
            cover "one-beat write" port_slot[p][s].beats = 1;
            entry[e].halves := 2;
          endif;
          send_wresp(e);
        endif;
      endif;
    endfor;
    if !found then
      error "W beat with no write waiting for data";
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Dispatch to the memory controller
-- ----------------------------------------------------------------------------

ruleset e: entry_t do
  rule "dispatch"
    entry[e].state = E_READY & (entry[e].op = RD | entry[e].halves = 2)
  ==>
  begin
    -- ownership, line order and barrier order
    assert !(exists x: entry_t do
               memop[x].valid & memop[x].line = entry[e].line
             endexists) "two requests of one line at the memory controller";
    assert entry[e].ahead = 0 "line order broken at dispatch";
    assert !(exists x: entry_t do
               x != e & undispatched(entry[x].state) & entry[x].epoch < entry[e].epoch
             endexists) &
           !(exists p: port_t do exists s: slot_t do
               port_slot[p][s].state = P_ISSUED & port_slot[p][s].epoch < entry[e].epoch
             endexists endexists) "request passed an older barrier";
    assert !memop[e].valid "memory ID still in use";

    memop[e].valid := true;
    memop[e].op := entry[e].op;
    memop[e].line := entry[e].line;
    memop[e].port := entry[e].port;
    memop[e].slot := entry[e].slot;
    memop[e].value := entry[e].value;
    entry[e].state := E_MEM;
    undefine entry[e].epoch;

    for x: entry_t do
      if undispatched(entry[x].state) then
        if entry[x].line = entry[e].line then
          assert entry[x].ahead > 0 "line order count underflow";
          entry[x].ahead := entry[x].ahead - 1;
        endif;
      endif;
    endfor;

    assert epoch_count[0] > 0 "epoch count underflow";
    epoch_count[0] := epoch_count[0] - 1;
    advance_epoch();
  end;
end;

-- ----------------------------------------------------------------------------
-- Memory controller and completions
-- ----------------------------------------------------------------------------

-- The last R beat or B sets the entry's pending bit and never waits
ruleset e: entry_t do
  rule "memory completion"
    memop[e].valid
  ==>
  var p: port_t;
  var s: slot_t;
  begin
    if memop[e].op = WR then
      memory[memop[e].line] := memop[e].value;
    else
      p := memop[e].port;
      s := memop[e].slot;
      if port_slot[p][s].state != P_ACCEPTED | port_slot[p][s].op != RD then
        error "read data for a read-return line that is not waiting";
      endif;
      assert memory[memop[e].line] = memop[e].value "read returned stale data";
      port_slot[p][s].state := P_RDATA;
    endif;
    if entry[e].state != E_MEM then
      error "completion for a tracker entry that is not at the memory controller";
    endif;
    undefine memop[e];
    memop[e].valid := false;
    retire(e);
  end;
end;

-- ----------------------------------------------------------------------------
-- Retire
-- ----------------------------------------------------------------------------

-- Link update, a read and write of the old tail's row
rule "link update"
  link_size > 0
==>
var row: entry_t;
begin
  row := link[0].row;
  if entry[row].state != E_FREE then
    entry[row].next := link[0].next;
  endif;
  for i: 0..ENTRIES-2 do
    if i + 1 < link_size then
      link[i] := link[i+1];
    endif;
  endfor;
  link_size := link_size - 1;
  undefine link[link_size];
end;

-- ----------------------------------------------------------------------------
-- Responses at the ingress ports
-- ----------------------------------------------------------------------------

-- B leaves in the order of the merge's sequence slots
ruleset p: port_t do
  rule "B to port"
    merge_order[p].size > 0 &
    port_slot[p][merge_order[p].item[0]].state = P_WDONE
  ==>
  var s: slot_t;
  begin
    s := merge_order[p].item[0];
    assert oldest_of(p, WR, s) "B out of AW order";
    assert port_slot[p][s].sent = port_slot[p][s].beats "B before the last W beat";
    list_remove(merge_order[p], s);
    list_remove(port_order[p], s);
    undefine port_slot[p][s];
    port_slot[p][s].state := P_IDLE;
  end;
end;

-- R leaves in the order of the read-return lines
ruleset p: port_t do
  rule "R to port"
    return_order[p].size > 0 &
    port_slot[p][return_order[p].item[0]].state = P_RDATA
  ==>
  var s: slot_t;
  begin
    s := return_order[p].item[0];
    assert oldest_of(p, RD, s) "R out of AR order";
    list_remove(return_order[p], s);
    list_remove(port_order[p], s);
    undefine port_slot[p][s];
    port_slot[p][s].state := P_IDLE;
  end;
end;

-- ----------------------------------------------------------------------------
-- Barrier
-- ----------------------------------------------------------------------------

-- A barrier write waits while the epoch queue is full
rule "barrier"
  !stopped & epoch_now < EPOCHQ - 1
==>
begin
  epoch_now := epoch_now + 1;
  epoch_count[epoch_now] := 0;
  advance_epoch();
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

cover "barrier holds a younger request"
  epoch_now > 0 & epoch_count[0] > 0 &
  (exists p: port_t do exists s: slot_t do
     port_slot[p][s].state = P_ISSUED & port_slot[p][s].epoch > 0
   endexists endexists);

cover "link update queued to a retired row"
  exists i: 0..ENTRIES-1 do i < link_size & entry[link[i].row].state = E_FREE endexists;

invariant "one request per line at the memory controller"
  forall x: entry_t do forall y: entry_t do
    x = y | !memop[x].valid | !memop[y].valid | memop[x].line != memop[y].line
  endforall endforall;

invariant "table count matches the line list"
  forall w: way_t do
    !table[w].valid | table[w].count = list_length(w)
  endforall;

-- Traffic stops at some point in every run. From then on the only state
-- without a next step must be the idle one, so a stuck state is a deadlock.
rule "stop traffic"
  !stopped
==>
begin
  stopped := true;
end;

rule "idle"
  stopped &
  (forall p: port_t do forall s: slot_t do port_slot[p][s].state = P_IDLE endforall endforall) &
  (forall e: entry_t do entry[e].state = E_FREE endforall) &
  link_size = 0
==>
begin
end;
