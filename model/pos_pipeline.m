-- ============================================================================
-- pos_pipeline.m : slice lookup and retire pipeline, cycle by cycle
-- ============================================================================

-- Left out of this model
--   One set of two ways, three lines, three tracker entries, a park queue of
--   one (4 in the design) and one request in the input register. A second
--   run with one way, two lines and a park queue of two covers a request
--   parked behind another.
--   The table clear takes one cycle for the one set. The table powers up with
--   the same contents in every way.
--   Write data is always present, so the write buffer, the half-present
--   marking and the early response are left to the message model.
--   Only the next pointer of a tracker row is kept. The row write of a new
--   request in its allocate cycle is modelled as a use of the tracker port.
--   The lookup's read data is the table at the start of the allocate cycle,
--   because nothing writes the table in a lookup cycle.
--   A completion sets its pending bit at the end of the cycle it arrives in.
--   A write's data alternates between two values per line.
--   Barriers and the ingress ports are in the message model.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  LINES    : 3;
  WAYS     : 2;
  ENTRIES  : 3;
  PARK     : 1;

type
  line_t   : scalarset(LINES);
  way_t    : 0..WAYS-1;
  entry_t  : 0..ENTRIES-1;
  count_t  : 0..ENTRIES;
  value_t  : 0..2;
  op_t     : enum { RD, WR };

  estate_t : enum { E_FREE, E_INPUT, E_LOOKUP, E_PARKED, E_WAIT, E_READY,
                    E_DISPATCH, E_MEM, E_PEND, E_RETIRE };

  way_rec : record
    valid    : boolean;
    line     : line_t;
    tail     : entry_t;
    count    : count_t;
  end;

  entry_rec : record
    state    : estate_t;
    op       : op_t;
    line     : line_t;
    way      : way_t;
    value    : value_t;     -- write data, or the value a read must return
    ahead    : count_t;     -- older requests of the line not yet dispatched
  end;

  link_rec : record
    row      : entry_t;
    next     : entry_t;
  end;

  -- retire in progress
  rphase_t : enum { R_IDLE, R_TABLE, R_DECIDE };
  retire_rec : record
    phase    : rphase_t;
    entry    : entry_t;
    next     : entry_t;     -- next pointer read from the row, kept up to date
    word     : way_rec;     -- table word read
  end;

  -- retire update in flight
  update_rec : record
    valid    : boolean;
    way      : way_t;
    word     : way_rec;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  clearing    : boolean;
  stopped     : boolean;

  table       : array [way_t] of way_rec;
  entry       : array [entry_t] of entry_rec;
  row_next    : array [entry_t] of entry_t;

  input_valid : boolean;
  input_entry : entry_t;
  lookup_valid: boolean;                -- request in the allocate stage
  lookup_entry: entry_t;
  lookup_park : boolean;                -- it came from the park queue

  park        : array [0..PARK-1] of entry_t;
  park_size   : 0..PARK;
  park_wake   : 0..PARK;

  link        : array [0..ENTRIES-1] of link_rec;
  link_size   : 0..ENTRIES;
  link_read   : boolean;                -- head's row has been read

  ready       : array [0..ENTRIES-1] of entry_t;
  ready_size  : 0..ENTRIES;
  dispatch_valid : boolean;             -- dispatch register
  dispatch    : entry_t;

  retire      : retire_rec;
  update      : update_rec;

  memory      : array [line_t] of value_t;
  last_write  : array [line_t] of value_t;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function undispatched(st: estate_t): boolean;
begin
  return st = E_INPUT | st = E_LOOKUP | st = E_PARKED | st = E_WAIT |
         st = E_READY | st = E_DISPATCH;
end;

-- An entry is not reused while a link update to its row is queued
function entry_usable(e: entry_t): boolean;
begin
  return entry[e].state = E_FREE &
         !(exists i: 0..ENTRIES-1 do i < link_size & link[i].row = e endexists);
end;

procedure free_entry(e: entry_t);
begin
  undefine entry[e];
  entry[e].state := E_FREE;
  undefine row_next[e];
end;

procedure push_ready(e: entry_t);
begin
  assert ready_size < ENTRIES "ready queue overflow";
  ready[ready_size] := e;
  ready_size := ready_size + 1;
  entry[e].state := E_READY;
end;

procedure pop_ready();
begin
  for i: 0..ENTRIES-2 do
    if i + 1 < ready_size then
      ready[i] := ready[i+1];
    endif;
  endfor;
  ready_size := ready_size - 1;
  undefine ready[ready_size];
end;

procedure pop_link();
begin
  for i: 0..ENTRIES-2 do
    if i + 1 < link_size then
      link[i] := link[i+1];
    endif;
  endfor;
  link_size := link_size - 1;
  undefine link[link_size];
  link_read := false;
end;

procedure pop_park();
begin
  for i: 0..PARK-1 do
    if i + 1 < park_size then
      park[i] := park[i+1];
    endif;
  endfor;
  park_size := park_size - 1;
  undefine park[park_size];
end;

procedure clear_way(var w: way_rec);
begin
  undefine w;
  w.valid := false;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

-- The table SRAMs power up with any contents, here the same in every way
ruleset v: boolean; l: line_t; t: entry_t; c: count_t do
  startstate "reset"
  begin
    clearing := true;
    stopped := false;

    for i: way_t do
      table[i].valid := v;
      table[i].line := l;
      table[i].tail := t;
      table[i].count := c;
    endfor;

    for e: entry_t do
      free_entry(e);
    endfor;

    input_valid := false;
    undefine input_entry;
    lookup_valid := false;
    undefine lookup_entry;
    lookup_park := false;
    undefine park;
    park_size := 0;
    park_wake := 0;
    undefine link;
    link_size := 0;
    link_read := false;
    undefine ready;
    ready_size := 0;
    dispatch_valid := false;
    undefine dispatch;
    undefine retire;
    retire.phase := R_IDLE;
    undefine update;
    update.valid := false;

    for l: line_t do
      memory[l] := 0;
      last_write[l] := 0;
    endfor;
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- Inputs of the cycle: a request offered on req_, the R and B completion
-- inputs and the memory port's ready. A new request takes the lowest usable
-- tracker entry, and the retire picks the lowest pending one.
ruleset offer: boolean; op: op_t; line: line_t;
        rd_valid: boolean; rd_index: entry_t; wr_valid: boolean; wr_index: entry_t;
        disp_ready: boolean do
  rule "cycle"
    (offer | op = RD) &
    !(offer & stopped) &
    (rd_valid | rd_index = 0) &
    (wr_valid | wr_index = 0) &
    (!rd_valid | (entry[rd_index].state = E_MEM & entry[rd_index].op = RD)) &
    (!wr_valid | (entry[wr_index].state = E_MEM & entry[wr_index].op = WR))
  ==>
  var fresh         : entry_t;
  var fresh_found   : boolean;
  var pick          : entry_t;
  var pick_found    : boolean;
  var bypass_entry  : entry_t;
  var do_lookup     : boolean;
  var lookup_from_park : boolean;
  var lookup_next   : entry_t;
  var alloc_write   : boolean;
  var alloc_way     : way_t;
  var alloc_word    : way_rec;
  var port_busy     : boolean;
  var table_busy    : array [way_t] of boolean;
  var update_written: boolean;
  var hit           : boolean;
  var free          : boolean;
  var w             : way_t;
  var e             : entry_t;
  var base          : array [way_t] of way_rec;
  var before        : array [way_t] of way_rec;
  var bypass        : boolean;
  var handshake     : boolean;
  var next          : entry_t;
  var linked        : boolean;
  var count         : count_t;
  begin
    -- --------------------------------------------------------------------
    -- Table clear
    -- --------------------------------------------------------------------
    if clearing then
      for i: way_t do
        clear_way(table[i]);
      endfor;
      clearing := false;
      return;
    endif;

    -- SRAM reads in this cycle return the contents before its writes
    port_busy := false;
    for i: way_t do
      table_busy[i] := false;
      before[i] := table[i];
    endfor;
    update_written := false;
    bypass := false;

    -- --------------------------------------------------------------------
    -- Lookup start, at most every second cycle
    -- --------------------------------------------------------------------
    do_lookup := false;
    lookup_from_park := false;
    if !lookup_valid then
      if park_wake > 0 then
        -- a woken request looks up even when the park queue is full
        cover "woken request looks up" true;
        do_lookup := true;
        lookup_from_park := true;
        lookup_next := park[0];
      elsif input_valid & park_size < PARK then
        do_lookup := true;
        lookup_next := input_entry;
      endif;
    endif;

    -- --------------------------------------------------------------------
    -- Allocate, one cycle
    -- --------------------------------------------------------------------
    alloc_write := false;
    if lookup_valid then
      e := lookup_entry;

      -- read data merged with the retire update in flight
      for i: way_t do
        base[i] := table[i];
      endfor;
      if update.valid then
        base[update.way] := update.word;
      endif;

      hit := false;
      free := false;
      for i: way_t do
        if base[i].valid then
          if base[i].line = entry[e].line then
            hit := true;
            w := i;
          endif;
        endif;
      endfor;
      if !hit then
        for i: way_t do
          if !base[i].valid & !free then
            free := true;
            w := i;
          endif;
        endfor;
      endif;

      -- the row of a new request is written in its allocate cycle
      port_busy := true;

      if park_size > 0 & !lookup_park then
        -- a younger request to a parked set parks behind it
        park[park_size] := e;
        park_size := park_size + 1;
        entry[e].state := E_PARKED;
      elsif hit then
        alloc_write := true;
        alloc_way := w;
        alloc_word := base[w];
        link[link_size].row := base[w].tail;
        link[link_size].next := e;
        link_size := link_size + 1;
        alloc_word.tail := e;
        alloc_word.count := base[w].count + 1;
        entry[e].way := w;
        entry[e].state := E_WAIT;
        if lookup_park then
          pop_park();
        endif;
      elsif free then
        alloc_write := true;
        alloc_way := w;
        alloc_word.valid := true;
        alloc_word.line := entry[e].line;
        alloc_word.tail := e;
        alloc_word.count := 1;
        entry[e].way := w;
        if lookup_park then
          pop_park();
        endif;
        -- bypass into the dispatch register
        if ready_size = 0 & (!dispatch_valid | disp_ready) then
          cover "miss bypasses into the dispatch register" true;
          bypass := true;
          bypass_entry := e;
          entry[e].state := E_DISPATCH;
        else
          push_ready(e);
        endif;
      else
        cover "miss finds the set full" true;
        if lookup_park then
          entry[e].state := E_PARKED;
        else
          park[park_size] := e;
          park_size := park_size + 1;
          entry[e].state := E_PARKED;
        endif;
      endif;

      if alloc_write then
        table[alloc_way] := alloc_word;
        table_busy[alloc_way] := true;
        -- the allocate took the update in flight as its base
        if update.valid & update.way = alloc_way then
          cover "allocate merges the retire update" true;
          undefine update;
          update.valid := false;
        endif;
      endif;
      lookup_valid := false;
      undefine lookup_entry;
    endif;

    -- lookup read of all ways
    if do_lookup then
      for i: way_t do
        table_busy[i] := true;
      endfor;
    endif;

    -- --------------------------------------------------------------------
    -- Retire update write
    -- --------------------------------------------------------------------
    if update.valid then
      if !table_busy[update.way] then
        table[update.way] := update.word;
        table_busy[update.way] := true;
        update_written := true;
        undefine update;
        update.valid := false;
      endif;
    endif;

    -- --------------------------------------------------------------------
    -- Retire decision, from the table word read last cycle
    -- --------------------------------------------------------------------
    if retire.phase = R_DECIDE then
      e := retire.entry;
      w := entry[e].way;
      count := retire.word.count - 1;

      -- successor from the queued link updates, else from the row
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
      if !linked & !isundefined(retire.next) then
        next := retire.next;
        linked := true;
      endif;

      assert !update.valid "second retire update in flight";
      update.valid := true;
      update.way := w;
      if count > 0 then
        update.word := retire.word;
        update.word.count := count;
        if !linked then
          error "line list lost its successor";
        endif;
        if entry[next].state != E_WAIT then
          error "successor is not waiting";
        endif;
        push_ready(next);
      else
        clear_way(update.word);
        if park_wake < park_size then
          park_wake := park_wake + 1;
        endif;
      endif;

      free_entry(e);
      undefine retire;
      retire.phase := R_IDLE;
    endif;

    -- --------------------------------------------------------------------
    -- Retire table read, in a cycle without a lookup read
    -- --------------------------------------------------------------------
    if retire.phase = R_TABLE & !update.valid then
      w := entry[retire.entry].way;
      if !table_busy[w] then
        retire.word := before[w];
        table_busy[w] := true;
        retire.phase := R_DECIDE;
      endif;
    endif;

    -- --------------------------------------------------------------------
    -- Tracker port: link write, link read, retire row read, ready queue
    -- --------------------------------------------------------------------
    if !port_busy & link_size > 0 & link_read then
      port_busy := true;
      e := link[0].row;
      if entry[e].state != E_FREE then
        row_next[e] := link[0].next;
      endif;
      -- A retire that read this row earlier takes the new next pointer, because
      -- the link leaves the queue before the retire compares against it
      if retire.phase != R_IDLE then
        if retire.entry = e then
          cover "link write to the row the retire holds" true;
          retire.next := link[0].next;
        endif;
      endif;
      pop_link();
    endif;
    if !port_busy & link_size > 0 & !link_read then
      port_busy := true;
      link_read := true;
    endif;

    pick_found := false;
    for i: entry_t do
      if !pick_found & entry[i].state = E_PEND then
        pick := i;
        pick_found := true;
      endif;
    endfor;
    if !port_busy & retire.phase = R_IDLE & pick_found then
      port_busy := true;
      retire.phase := R_TABLE;
      retire.entry := pick;
      if !isundefined(row_next[pick]) then
        retire.next := row_next[pick];
      endif;
      entry[pick].state := E_RETIRE;
    endif;

    -- --------------------------------------------------------------------
    -- Dispatch register
    -- --------------------------------------------------------------------
    handshake := dispatch_valid & disp_ready;
    if handshake then
      e := dispatch;
      assert !(exists i: entry_t do
                 entry[i].state = E_MEM & entry[i].line = entry[e].line
               endexists) "two requests of one line at the memory controller";
      assert entry[e].ahead = 0 "line order broken at dispatch";
      entry[e].state := E_MEM;
      for i: entry_t do
        if undispatched(entry[i].state) then
          if entry[i].line = entry[e].line then
            assert entry[i].ahead > 0 "line order count underflow";
            entry[i].ahead := entry[i].ahead - 1;
          endif;
        endif;
      endfor;
      dispatch_valid := false;
      undefine dispatch;
    endif;

    if bypass then
      dispatch_valid := true;
      dispatch := bypass_entry;
    elsif !dispatch_valid & ready_size > 0 & !port_busy then
      -- a ready request needs its row read
      port_busy := true;
      dispatch_valid := true;
      dispatch := ready[0];
      entry[ready[0]].state := E_DISPATCH;
      pop_ready();
    endif;

    -- --------------------------------------------------------------------
    -- Completions set pending bits
    -- --------------------------------------------------------------------
    -- a cover that a size cannot reach is met at once there
    cover "R and B completions in one cycle" (rd_valid & wr_valid) | WAYS = 1;
    if rd_valid then
      e := rd_index;
      assert memory[entry[e].line] = entry[e].value "read returned stale data";
      entry[e].state := E_PEND;
    endif;
    if wr_valid then
      e := wr_index;
      memory[entry[e].line] := entry[e].value;
      entry[e].state := E_PEND;
    endif;

    -- --------------------------------------------------------------------
    -- Lookup stage and input register
    -- --------------------------------------------------------------------
    if do_lookup then
      lookup_valid := true;
      lookup_entry := lookup_next;
      lookup_park := lookup_from_park;
      entry[lookup_next].state := E_LOOKUP;
      if lookup_from_park then
        park_wake := park_wake - 1;
      else
        input_valid := false;
        undefine input_entry;
      endif;
    else
      lookup_park := false;
    endif;

    fresh_found := false;
    for i: entry_t do
      if !fresh_found & entry_usable(i) then
        fresh := i;
        fresh_found := true;
      endif;
    endfor;
    if offer & !input_valid & fresh_found then
        e := fresh;
        input_valid := true;
        input_entry := e;
        entry[e].state := E_INPUT;
        entry[e].op := op;
        entry[e].line := line;
        -- reference order and data at acceptance
        entry[e].ahead := 0;
        for i: entry_t do
          if i != e & undispatched(entry[i].state) then
            if entry[i].line = line then
              entry[e].ahead := entry[e].ahead + 1;
            endif;
          endif;
        endfor;
        if op = WR then
          -- successive writes of a line alternate between values 1 and 2
          if last_write[line] = 1 then
            last_write[line] := 2;
          else
            last_write[line] := 1;
          endif;
        endif;
        entry[e].value := last_write[line];
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Deadlock
-- ----------------------------------------------------------------------------

-- Once traffic stops, a state whose every next cycle is itself is a deadlock.
-- The idle state restarts traffic so that it has another successor.
rule "stop traffic"
  !stopped & !clearing
==>
begin
  stopped := true;
end;

rule "restart traffic"
  stopped & (forall e: entry_t do entry[e].state = E_FREE endforall) & link_size = 0
==>
begin
  stopped := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- A size with a park queue of one cannot reach this cover, so it is met there
cover "a request parked behind another" park_size > 1 | PARK = 1;

invariant "one request per line at the memory controller"
  forall x: entry_t do forall y: entry_t do
    x = y | entry[x].state != E_MEM | entry[y].state != E_MEM |
    entry[x].line != entry[y].line
  endforall endforall;

invariant "one table way per line"
  clearing |
  forall x: way_t do forall y: way_t do
    x = y | !table[x].valid | !table[y].valid | table[x].line != table[y].line
  endforall endforall;
