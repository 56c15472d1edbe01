-- -----------------------------------------------------------------------------
-- rfe_fabric.m : miss and fill messages between engine and fabric
-- -----------------------------------------------------------------------------

-- Smallest size at which requests collide: two tracker entries, one bank with
-- one set of two ways, three tiles, two queued rows, one reset.

const
  ENTRIES : 2;
  WAYS    : 2;
  TILES   : 3;
  LINES   : 4;
  ROWS    : 2;
  RESETS  : 1;

  -- After a reset, fill_ready rises before the first lookup can allocate an
  -- entry, so a beat held on the fill link is dropped as stale. False gives
  -- the stale-beat counterexample.
  FILL_OPENS_FIRST : true;

type
  tile_t  : scalarset(TILES);
  entry_t : scalarset(ENTRIES);
  way_t   : scalarset(WAYS);
  line_t  : 0..LINES-1;
  seq_t   : 0..2*ROWS-1;

  way_state_t : enum { INVALID, PENDING, VALID };

  way_r : record
    state : way_state_t;
    tile  : tile_t;
  end;

  entry_r : record
    busy : boolean;
    sent : boolean;
    tile : tile_t;
    way  : way_t;
    got  : array[line_t] of boolean;
  end;

  row_r : record
    tile     : tile_t;
    seq      : seq_t;
    resident : boolean;
    way      : way_t;
    entry    : entry_t;
  end;

  outstanding_r : record
    busy : boolean;
    tile : tile_t;
    left : array[line_t] of boolean;
  end;

  beat_r : record
    valid : boolean;
    entry : entry_t;
    line  : line_t;
    tile  : tile_t;
  end;

var
  -- engine
  way        : array[way_t] of way_r;
  data       : array[way_t] of array[line_t] of tile_t;
  entry      : array[entry_t] of entry_r;
  miss_queue : array[0..ENTRIES-1] of entry_t;
  miss_count : 0..ENTRIES;
  row        : array[0..ROWS-1] of row_r;
  row_count  : 0..ROWS;
  fill_open  : boolean;

  -- fabric and fill link
  outstanding : array[entry_t] of outstanding_r;
  link        : beat_r;

  -- order and reset bookkeeping
  seq_in      : seq_t;
  seq_out     : seq_t;
  resets_left : 0..RESETS;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function way_held(w : way_t) : boolean;
begin
  if way[w].state = PENDING then
    return true;
  end;
  for i := 0 to ROWS-1 do
    if i < row_count & row[i].resident & row[i].way = w then
      return true;
    end;
  end;
  return false;
end;

function entry_of_way(w : way_t) : entry_t;
var found : entry_t;
begin
  undefine found;
  for e : entry_t do
    if entry[e].busy & entry[e].way = w then
      found := e;
    end;
  end;
  return found;
end;

procedure clear_engine();
begin
  for w : way_t do
    way[w].state := INVALID;
    undefine way[w].tile;
  end;
  for e : entry_t do
    entry[e].busy := false;
    entry[e].sent := false;
    undefine entry[e].tile;
    undefine entry[e].way;
    undefine entry[e].got;
  end;
  undefine miss_queue;
  miss_count := 0;
  undefine row;
  row_count := 0;
  seq_in := 0;
  seq_out := 0;
end;

procedure push_row(t : tile_t);
begin
  row[row_count].tile := t;
  row[row_count].seq := seq_in;
  undefine row[row_count].way;
  undefine row[row_count].entry;
  seq_in := (seq_in + 1) % (2*ROWS);
  row_count := row_count + 1;
end;

-- Beat accepted from the fill link: dropped when its entry is free.
procedure accept_beat();
var e : entry_t;
var w : way_t;
var l : line_t;
var all : boolean;
begin
  e := link.entry;
  l := link.line;
  if entry[e].busy then
    assert entry[e].sent "fill beat before its miss was sent";
    assert !entry[e].got[l] "second fill beat for one line";
    w := entry[e].way;
    data[w][l] := link.tile;
    entry[e].got[l] := true;
    all := true;
    for i : line_t do
      all := all & entry[e].got[i];
    end;

    -- completion on the fourth write, seen by every waiting row
    if all then
      way[w].state := VALID;
      for i := 0 to ROWS-1 do
        if i < row_count & !row[i].resident then
          if row[i].entry = e then
            row[i].resident := true;
            row[i].way := w;
            undefine row[i].entry;
          end;
        end;
      end;
      entry[e].busy := false;
      entry[e].sent := false;
      undefine entry[e].tile;
      undefine entry[e].way;
      undefine entry[e].got;
    end;
  end;
  link.valid := false;
  undefine link.entry;
  undefine link.line;
  undefine link.tile;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  clear_engine();
  undefine data;
  fill_open := true;
  for e : entry_t do
    outstanding[e].busy := false;
    undefine outstanding[e].tile;
    undefine outstanding[e].left;
  end;
  link.valid := false;
  undefine link.entry;
  undefine link.line;
  undefine link.tile;
  resets_left := RESETS;
end;

-- -----------------------------------------------------------------------------
-- Engine: lookup
-- -----------------------------------------------------------------------------

-- hit on a valid way
ruleset t : tile_t do
  rule "lookup hit"
    row_count < ROWS &
    exists w : way_t do way[w].state = VALID & way[w].tile = t end
  ==>
  begin
    push_row(t);
    row[row_count-1].resident := true;
    for w : way_t do
      if way[w].state = VALID & way[w].tile = t then
        row[row_count-1].way := w;
      end;
    end;
  end;
end;

-- tile already missing: wait on its entry, no second miss
ruleset t : tile_t do
  rule "lookup pending"
    row_count < ROWS &
    exists e : entry_t do entry[e].busy & entry[e].tile = t end
  ==>
  begin
    push_row(t);
    row[row_count-1].resident := false;
    for e : entry_t do
      if entry[e].busy & entry[e].tile = t then
        row[row_count-1].entry := e;
      end;
    end;
  end;
end;

-- miss: a free entry and any way that is not held (victim choice left free)
ruleset t : tile_t; e : entry_t; w : way_t do
  rule "lookup miss"
    row_count < ROWS &
    !(exists v : way_t do way[v].state != INVALID & way[v].tile = t end) &
    !entry[e].busy &
    !way_held(w) &
    (fill_open | !FILL_OPENS_FIRST)
  ==>
  begin
    way[w].state := PENDING;
    way[w].tile := t;
    undefine data[w];
    entry[e].busy := true;
    entry[e].sent := false;
    entry[e].tile := t;
    entry[e].way := w;
    for i : line_t do
      entry[e].got[i] := false;
    end;
    miss_queue[miss_count] := e;
    miss_count := miss_count + 1;
    push_row(t);
    row[row_count-1].resident := false;
    row[row_count-1].entry := e;
  end;
end;

-- -----------------------------------------------------------------------------
-- Engine: row issue, in order
-- -----------------------------------------------------------------------------

rule "row issue"
  row_count > 0 & row[0].resident
==>
var w : way_t;
begin
  w := row[0].way;
  assert way[w].state = VALID & way[w].tile = row[0].tile "row reads a way that holds another tile";
  for l : line_t do
    assert !isundefined(data[w][l]) "row reads a line not written since its way was allocated";
    assert data[w][l] = row[0].tile "row reads a line written with another tile";
  end;
  assert row[0].seq = seq_out "rows leave out of order";
  seq_out := (seq_out + 1) % (2*ROWS);
  for i := 0 to ROWS-2 do
    if i + 1 < row_count then
      row[i] := row[i+1];
    else
      undefine row[i];
    end;
  end;
  undefine row[ROWS-1];
  row_count := row_count - 1;
end;

-- -----------------------------------------------------------------------------
-- Miss link
-- -----------------------------------------------------------------------------

rule "miss transfer"
  miss_count > 0
==>
var e : entry_t;
begin
  e := miss_queue[0];
  assert !outstanding[e].busy "miss for an entry that the fabric still serves";
  outstanding[e].busy := true;
  outstanding[e].tile := entry[e].tile;
  for i : line_t do
    outstanding[e].left[i] := true;
  end;
  entry[e].sent := true;
  for i := 0 to ENTRIES-2 do
    if i + 1 < miss_count then
      miss_queue[i] := miss_queue[i+1];
    else
      undefine miss_queue[i];
    end;
  end;
  undefine miss_queue[ENTRIES-1];
  miss_count := miss_count - 1;
end;

-- -----------------------------------------------------------------------------
-- Fabric: four beats per miss, any order, misses interleaved
-- -----------------------------------------------------------------------------

ruleset e : entry_t; l : line_t do
  rule "fabric sends beat"
    !link.valid & outstanding[e].busy & outstanding[e].left[l]
  ==>
  var more : boolean;
  begin
    link.valid := true;
    link.entry := e;
    link.line := l;
    link.tile := outstanding[e].tile;
    outstanding[e].left[l] := false;
    more := false;
    for i : line_t do
      more := more | outstanding[e].left[i];
    end;
    if !more then
      outstanding[e].busy := false;
      undefine outstanding[e].tile;
      undefine outstanding[e].left;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Fill link
-- -----------------------------------------------------------------------------

rule "fill accept"
  fill_open & link.valid
==>
begin
  accept_beat();
end;

-- First edge with fill_ready high after a reset; a beat held on the link
-- transfers on it.
rule "fill opens"
  !fill_open
==>
begin
  fill_open := true;
  if link.valid then
    accept_beat();
  end;
end;

-- -----------------------------------------------------------------------------
-- Reset
-- -----------------------------------------------------------------------------

-- The fabric drops every outstanding miss of the engine. A beat already
-- offered on the fill link stays there, since its sender holds valid.
rule "reset"
  resets_left > 0
==>
begin
  clear_engine();
  undefine data;
  fill_open := false;
  for e : entry_t do
    outstanding[e].busy := false;
    undefine outstanding[e].tile;
    undefine outstanding[e].left;
  end;
  resets_left := resets_left - 1;
end;

-- -----------------------------------------------------------------------------
-- Ownership
-- -----------------------------------------------------------------------------

invariant "a tile sits in at most one way"
  forall v : way_t do forall w : way_t do
    (v != w & way[v].state != INVALID & way[w].state != INVALID) -> way[v].tile != way[w].tile
  end end;

invariant "an entry owns exactly its pending way"
  forall e : entry_t do
    entry[e].busy ->
      (way[entry[e].way].state = PENDING & way[entry[e].way].tile = entry[e].tile)
  end;

invariant "a pending way belongs to one entry"
  forall w : way_t do
    way[w].state = PENDING ->
      (exists e : entry_t do entry[e].busy & entry[e].way = w end) &
      (forall e : entry_t do forall f : entry_t do
        (e != f & entry[e].busy & entry[f].busy) -> entry[e].way != entry[f].way
      end end)
  end;

invariant "two entries never serve one tile"
  forall e : entry_t do forall f : entry_t do
    (e != f & entry[e].busy & entry[f].busy) -> entry[e].tile != entry[f].tile
  end end;

invariant "a waiting row names a busy entry of its tile"
  forall i : 0..ROWS-1 do
    (i < row_count & !row[i].resident) ->
      (entry[row[i].entry].busy & entry[row[i].entry].tile = row[i].tile)
  end;

invariant "a resident row names a valid way of its tile"
  forall i : 0..ROWS-1 do
    (i < row_count & row[i].resident) ->
      (way[row[i].way].state = VALID & way[row[i].way].tile = row[i].tile)
  end;

-- -----------------------------------------------------------------------------
-- Deadlock
-- -----------------------------------------------------------------------------

-- From every state after the reset, the engine can drain: no row queued, no
-- entry busy, no beat on the link.
liveness "engine drains after reset"
  resets_left = 0 & row_count = 0 & !link.valid &
  forall e : entry_t do !entry[e].busy end;
