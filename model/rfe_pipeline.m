-- -----------------------------------------------------------------------------
-- rfe_pipeline.m : tag lookup, tracker, issue and fill, cycle by cycle
-- -----------------------------------------------------------------------------

-- One firing of "clock" is one core_clk cycle. The splitter and the fabric
-- load their registers between clock edges. Size: one bank, one set, two
-- ways, three tiles, two tracker entries, two queued rows. row_ready is held
-- high, so an output credit is always free.

const
  WAYS    : 2;
  TILES   : 3;
  ENTRIES : 2;
  LINES   : 4;
  QUEUE   : 2;
  FILLBUF : 4;
  WAIT_LIMIT : 4;

  -- ECO 1: a beat that has waited four cycles claims its bank whatever the
  -- next row uses.
  ECO1 : false;

  -- Decisions. Each false value gives a counterexample.
  NEXT_USE_READY   : true;  -- next-use counts only a slot that can issue next cycle
  TRUST_PER_WAY    : true;  -- a recent tag write masks the read of its own way only
  SECOND_SLOT_WAIT : true;  -- a second slot waits on a claimed bank

type
  tile_t  : scalarset(TILES);
  entry_t : scalarset(ENTRIES);
  way_t   : 0..WAYS-1;
  count_t : 0..LINES;
  half_t  : 0..1;
  age_t   : 0..WAIT_LIMIT;

  -- lookup in the splitter register, E4 or E5
  lookup_r : record
    valid : boolean;
    tile  : tile_t;
    half  : half_t;
    last  : boolean;
  end;

  -- one tile of a row after its compare
  ref_r : record
    resident : boolean;
    way      : way_t;
    entry    : entry_t;
  end;

  row_r : record
    two  : boolean;
    tile : array[half_t] of tile_t;
    ref  : array[half_t] of ref_r;
  end;

  entry_r : record
    busy : boolean;
    sent : boolean;
    tile : tile_t;
    way  : way_t;
    got  : count_t;                      -- beats written
  end;

  -- Rows read all four lines and beats come in any order, so a beat is
  -- known by its entry alone and a fill by its count of beats.
  beat_r : record
    entry : entry_t;
    age   : age_t;                         -- cycles since accepted, ECO 1 only
  end;

  read_r : record
    valid : boolean;
    tile  : tile_t;
    way   : way_t;
    slot  : half_t;
    two   : boolean;
  end;

  outstanding_r : record
    busy : boolean;
    left : count_t;                      -- beats not yet sent
  end;

var
  -- splitter registers (E3), the second half held behind the first
  split      : lookup_r;
  split_next : lookup_r;

  -- tag lookup
  e4         : lookup_r;
  e5         : lookup_r;
  tag_array  : array[way_t] of tile_t;         -- macro content
  tag_read   : array[way_t] of tile_t;         -- macro output, read in the last cycle
  tag_read_x : array[way_t] of boolean;        -- that read met a write of its way
  tag_write  : boolean;                        -- write at the macro this cycle
  tag_write_way  : way_t;
  tag_write_tile : tile_t;
  alloc_d1   : boolean;                        -- allocation one cycle ago
  alloc_d1_way : way_t;
  alloc_d2   : boolean;                        -- allocation two cycles ago
  alloc_d2_way : way_t;
  valid      : array[way_t] of boolean;
  victim     : way_t;                          -- replacement bit

  -- miss tracker and miss link
  entry      : array[entry_t] of entry_r;
  miss_queue : array[0..ENTRIES-1] of entry_t;
  miss_count : 0..ENTRIES;

  -- row assembly (first half compared), row queue and issue
  assembly   : row_r;
  assembling : boolean;
  queue      : array[0..QUEUE-1] of row_r;
  queue_count : 0..QUEUE;
  second     : row_r;                          -- second slot pending
  second_pending : boolean;

  -- data bank
  claim      : boolean;                        -- bank written by the fill next cycle
  writing    : boolean;                        -- bank written by the fill this cycle
  reading    : read_r;                         -- bank read this cycle
  data_tile  : array[way_t] of tile_t;         -- tile of the lines written
  data_lines : array[way_t] of count_t;        -- lines written since allocation
  slot1_open : boolean;                        -- first slot of a two-slot row read
  slot_gap   : boolean;                        -- a cycle passed between the two slots

  -- fill path
  fill_buf   : array[0..FILLBUF-1] of beat_r;
  fill_count : 0..FILLBUF;
  fill_ready : boolean;

  -- fabric and fill link
  outstanding : array[entry_t] of outstanding_r;
  link_valid : boolean;
  link       : beat_r;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

procedure clear_lookup(var l : lookup_r);
begin
  l.valid := false;
  undefine l.tile;
  undefine l.half;
  undefine l.last;
end;

function entry_completes(e : entry_t) : boolean;
begin
  -- fourth write in this cycle
  if !(writing & entry[e].busy & fill_buf[0].entry = e) then
    return false;
  end;
  return entry[e].got = LINES - 1;
end;

function ref_ready(r : ref_r) : boolean;
begin
  if r.resident then
    return true;
  end;
  return entry_completes(r.entry);
end;

function row_ready(r : row_r) : boolean;
begin
  if !ref_ready(r.ref[0]) then
    return false;
  end;
  if r.two then
    return ref_ready(r.ref[1]);
  end;
  return true;
end;

function row_holds(r : row_r; w : way_t; first : half_t; last : half_t) : boolean;
begin
  for h : half_t do
    if h >= first & h <= last then
      if r.ref[h].resident & r.ref[h].way = w then
        return true;
      end;
    end;
  end;
  return false;
end;

-- A way is held by a row between its compare and its read issue, and while
-- its own fill is pending.
function way_held(w : way_t) : boolean;
begin
  for e : entry_t do
    if entry[e].busy & entry[e].way = w then
      return true;
    end;
  end;
  if assembling & row_holds(assembly, w, 0, 0) then
    return true;
  end;
  for i := 0 to QUEUE-1 do
    if i < queue_count then
      if row_holds(queue[i], w, 0, (queue[i].two ? 1 : 0)) then
        return true;
      end;
    end;
  end;
  if second_pending & row_holds(second, w, 1, 1) then
    return true;
  end;
  return false;
end;

-- Tile that a way holds or waits for
function tag_of(w : way_t) : tile_t;
begin
  for e : entry_t do
    if entry[e].busy & entry[e].way = w then
      return entry[e].tile;
    end;
  end;
  return tag_array[w];
end;

-- Tag of a way as the lookup in E5 may use it: the macro output, or for a
-- way written in the last two cycles the pending allocation of that way.
function tag_trusted(w : way_t) : boolean;
begin
  if TRUST_PER_WAY then
    return !((alloc_d1 & alloc_d1_way = w) | (alloc_d2 & alloc_d2_way = w));
  else
    return !(alloc_d1 | alloc_d2);
  end;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  clear_lookup(split);
  clear_lookup(split_next);
  clear_lookup(e4);
  clear_lookup(e5);
  undefine tag_array;
  undefine tag_read;
  for w : way_t do
    tag_read_x[w] := false;
    valid[w] := false;
  end;
  tag_write := false;
  undefine tag_write_way;
  undefine tag_write_tile;
  alloc_d1 := false;
  undefine alloc_d1_way;
  alloc_d2 := false;
  undefine alloc_d2_way;
  victim := 0;
  for e : entry_t do
    entry[e].busy := false;
    entry[e].sent := false;
    undefine entry[e].tile;
    undefine entry[e].way;
    undefine entry[e].got;
    outstanding[e].busy := false;
    undefine outstanding[e].left;
  end;
  undefine miss_queue;
  miss_count := 0;
  undefine assembly;
  assembling := false;
  undefine queue;
  queue_count := 0;
  undefine second;
  second_pending := false;
  claim := false;
  writing := false;
  reading.valid := false;
  undefine reading.tile;
  undefine reading.way;
  undefine reading.slot;
  undefine reading.two;
  undefine data_tile;
  for w : way_t do
    data_lines[w] := 0;
  end;
  slot1_open := false;
  slot_gap := false;
  undefine fill_buf;
  fill_count := 0;
  fill_ready := true;
  link_valid := false;
  undefine link;
end;

-- -----------------------------------------------------------------------------
-- Splitter: a one-slot row, or a two-slot row as two lookups on
-- consecutive cycles
-- -----------------------------------------------------------------------------

ruleset t : tile_t do
  rule "splitter offers one-slot row"
    !split.valid & !split_next.valid
  ==>
  begin
    split.valid := true;
    split.tile := t;
    split.half := 0;
    split.last := true;
  end;
end;

ruleset t : tile_t; u : tile_t do
  rule "splitter offers two-slot row"
    !split.valid & !split_next.valid & t != u
  ==>
  begin
    split.valid := true;
    split.tile := t;
    split.half := 0;
    split.last := false;
    split_next.valid := true;
    split_next.tile := u;
    split_next.half := 1;
    split_next.last := true;
  end;
end;

-- -----------------------------------------------------------------------------
-- Fabric: four beats per miss, any order, misses interleaved; a beat is held
-- on the link until fill_ready takes it
-- -----------------------------------------------------------------------------

ruleset e : entry_t do
  rule "fabric offers beat"
    !link_valid & outstanding[e].busy
  ==>
  begin
    link_valid := true;
    link.entry := e;
    outstanding[e].left := outstanding[e].left - 1;
    if outstanding[e].left = 0 then
      outstanding[e].busy := false;
        undefine outstanding[e].left;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- One core_clk cycle
-- -----------------------------------------------------------------------------

rule "clock"
  true
==>
var
  -- values of this cycle
  complete       : array[entry_t] of boolean;
  stall          : boolean;
  do_alloc       : boolean;
  alloc_way      : way_t;
  alloc_entry    : entry_t;
  found          : boolean;
  hit_ref        : ref_r;
  row_done       : boolean;
  new_row        : row_r;
  issue_first    : boolean;
  issue_second   : boolean;
  next_use       : boolean;
  waited         : boolean;
  request        : boolean;
  beat_in        : boolean;
  next_head      : row_r;
  have_next_head : boolean;
  slot_next      : boolean;
  w              : way_t;
  e              : entry_t;
  r              : read_r;
begin
  -- -------------------------------------------------------------------------
  -- Bank: fill write and row read of this cycle
  -- -------------------------------------------------------------------------

  assert !(writing & reading.valid) "bank read and written in one cycle";

  for f : entry_t do
    complete[f] := entry_completes(f);
  end;

  if reading.valid then
    w := reading.way;
    assert data_lines[w] = LINES "row reads a line not written since its way was allocated";
    assert data_tile[w] = reading.tile "row reads a line written with another tile";
    if reading.slot = 0 then
      assert !slot1_open "a row read between the two slots of a row";
    else
      assert slot1_open "second slot without its first slot";
      assert ECO1 | !slot_gap "a cycle between the two slots of a row";
    end;
  end;

  -- -------------------------------------------------------------------------
  -- E5: compare and allocate
  -- -------------------------------------------------------------------------

  stall := false;
  do_alloc := false;
  row_done := false;
  undefine alloc_way;
  undefine alloc_entry;
  undefine hit_ref;
  undefine new_row;

  if e5.valid then
    found := false;

    -- hit on a valid way, or on a way whose fill completes this cycle
    for v : way_t do
      if !found & tag_trusted(v) then
        assert !tag_read_x[v] "lookup uses a tag read that met a write";
        if !isundefined(tag_read[v]) then
          if tag_read[v] = e5.tile then
            if valid[v] then
              found := true;
              hit_ref.resident := true;
              hit_ref.way := v;
            end;
          end;
        end;
      end;
    end;

    -- pending allocation of the tile
    for f : entry_t do
      if !found & entry[f].busy then
        if entry[f].tile = e5.tile then
          found := true;
          if complete[f] then
            hit_ref.resident := true;
            hit_ref.way := entry[f].way;
          else
            hit_ref.resident := false;
            hit_ref.entry := f;
          end;
        end;
      end;
    end;

    if found then
      if hit_ref.resident then
        victim := (hit_ref.way + 1) % WAYS;
      end;
    else
      -- miss: a free entry and a way that is not held
      for f : entry_t do
        if !entry[f].busy then
          alloc_entry := f;
        end;
      end;
      if !way_held(victim) then
        alloc_way := victim;
      elsif !way_held((victim + 1) % WAYS) then
        alloc_way := (victim + 1) % WAYS;
      end;
      if isundefined(alloc_entry) | isundefined(alloc_way) then
        stall := true;
      else
        do_alloc := true;
        hit_ref.resident := false;
        hit_ref.entry := alloc_entry;
      end;
    end;

    -- a complete row needs a queue place
    if !stall & e5.last then
      if queue_count = QUEUE then
        stall := true;
        do_alloc := false;
      end;
    end;

    if !stall then
      if e5.half = 0 & !e5.last then
        assembly.two := true;
        assembly.tile[0] := e5.tile;
        assembly.ref[0] := hit_ref;
      elsif e5.half = 0 then
        new_row.two := false;
        new_row.tile[0] := e5.tile;
        new_row.ref[0] := hit_ref;
        row_done := true;
      else
        assert assembling "second half without its first";
        new_row := assembly;
        new_row.tile[1] := e5.tile;
        new_row.ref[1] := hit_ref;
        row_done := true;
      end;
    end;
  end;

  if do_alloc then
    assert !way_held(alloc_way) "way evicted while held";
    for f : entry_t do
      assert !(entry[f].busy & entry[f].tile = e5.tile) "second miss for a pending tile";
    end;
    for v : way_t do
      assert !(valid[v] & tag_array[v] = e5.tile) "miss for a resident tile";
    end;
  end;

  -- -------------------------------------------------------------------------
  -- Issue: second slot, or the head row
  -- -------------------------------------------------------------------------

  issue_first := false;
  issue_second := false;
  if second_pending then
    if !claim | !SECOND_SLOT_WAIT then
      issue_second := true;
    end;
  elsif queue_count > 0 then
    if row_ready(queue[0]) & !claim then
      issue_first := true;
    end;
  end;

  -- -------------------------------------------------------------------------
  -- Fill claim, one cycle ahead
  -- -------------------------------------------------------------------------

  -- the slot that could issue next cycle
  have_next_head := false;
  slot_next := false;
  undefine next_head;
  if issue_first then
    if queue[0].two then
      slot_next := true;
    elsif queue_count > 1 then
      next_head := queue[1];
      have_next_head := true;
    elsif row_done then
      next_head := new_row;
      have_next_head := true;
    end;
  elsif second_pending & !issue_second then
    slot_next := true;
  elsif queue_count > 0 then
    next_head := queue[0];
    have_next_head := true;
  elsif row_done then
    next_head := new_row;
    have_next_head := true;
  end;
  if slot_next then
    next_use := true;
  elsif have_next_head then
    if NEXT_USE_READY then
      next_use := row_ready(next_head);
    else
      next_use := true;
    end;
  else
    next_use := false;
  end;

  request := fill_count > 0 & !writing;
  waited := ECO1 & fill_count > 0 & fill_buf[0].age = WAIT_LIMIT;

  -- -------------------------------------------------------------------------
  -- Next state
  -- -------------------------------------------------------------------------

  -- bank write: store the line and count the grant
  if writing then
    e := fill_buf[0].entry;
    assert entry[e].busy "fill write for a free entry";
    w := entry[e].way;
    if data_lines[w] > 0 then
      assert data_tile[w] = entry[e].tile "fill writes a way that holds another tile";
    end;
    data_tile[w] := entry[e].tile;
    data_lines[w] := data_lines[w] + 1;
    entry[e].got := entry[e].got + 1;
    if complete[e] then
      valid[w] := true;
      for i := 0 to QUEUE-1 do
        if i < queue_count then
          for h : half_t do
            if (h = 0 | queue[i].two) & !queue[i].ref[h].resident then
              if queue[i].ref[h].entry = e then
                queue[i].ref[h].resident := true;
                queue[i].ref[h].way := w;
                undefine queue[i].ref[h].entry;
              end;
            end;
          end;
        end;
      end;
      if assembling & !assembly.ref[0].resident then
        if assembly.ref[0].entry = e then
          assembly.ref[0].resident := true;
          assembly.ref[0].way := w;
          undefine assembly.ref[0].entry;
        end;
      end;
      if row_done then
        for h : half_t do
          if (h = 0 | new_row.two) & !new_row.ref[h].resident then
            if new_row.ref[h].entry = e then
              new_row.ref[h].resident := true;
              new_row.ref[h].way := w;
              undefine new_row.ref[h].entry;
            end;
          end;
        end;
      end;
      entry[e].busy := false;
      entry[e].sent := false;
      undefine entry[e].tile;
      undefine entry[e].way;
      undefine entry[e].got;
    end;
    for i := 0 to FILLBUF-2 do
      if i + 1 < fill_count then
        fill_buf[i] := fill_buf[i+1];
      else
        undefine fill_buf[i];
      end;
    end;
    undefine fill_buf[FILLBUF-1];
    fill_count := fill_count - 1;
  end;
  if ECO1 then
    for i := 0 to FILLBUF-1 do
      if i < fill_count then
        if fill_buf[i].age < WAIT_LIMIT then
          fill_buf[i].age := fill_buf[i].age + 1;
        end;
      end;
    end;
  end;

  -- claim register
  writing := claim;
  claim := request & (!next_use | waited) & !claim;

  -- fill link: a beat for a free entry is accepted and dropped
  beat_in := link_valid & fill_ready;
  if beat_in then
    e := link.entry;
    assert entry[e].busy "fill beat for a free entry";
    assert entry[e].sent "fill beat before its miss was sent";
    assert fill_count < FILLBUF "fill buffer overrun";
    fill_buf[fill_count].entry := link.entry;
    if ECO1 then
      fill_buf[fill_count].age := 0;
    end;
    fill_count := fill_count + 1;
    link_valid := false;
    undefine link;
  end;
  fill_ready := fill_count < FILLBUF;

  -- bank read of the next cycle
  if issue_second then
    r.valid := true;
    r.tile := second.tile[1];
    r.way := second.ref[1].way;
    r.slot := 1;
    r.two := true;
    second_pending := false;
    undefine second;
  elsif issue_first then
    r.valid := true;
    r.tile := queue[0].tile[0];
    assert queue[0].ref[0].resident "first slot issued before its fill";
    r.way := queue[0].ref[0].way;
    r.slot := 0;
    r.two := queue[0].two;
    if queue[0].two then
      assert queue[0].ref[1].resident "second slot issued before its fill";
      second := queue[0];
      second_pending := true;
    end;
    for i := 0 to QUEUE-2 do
      if i + 1 < queue_count then
        queue[i] := queue[i+1];
      else
        undefine queue[i];
      end;
    end;
    undefine queue[QUEUE-1];
    queue_count := queue_count - 1;
  else
    r.valid := false;
  end;
  if reading.valid then
    slot1_open := reading.slot = 0 & reading.two;
    slot_gap := false;
  elsif slot1_open then
    slot_gap := true;
  end;
  if r.valid then
    reading := r;
  else
    reading.valid := false;
    undefine reading.tile;
    undefine reading.way;
    undefine reading.slot;
    undefine reading.two;
  end;


  -- queue write from E5
  if row_done then
    queue[queue_count] := new_row;
    queue_count := queue_count + 1;
    assembling := false;
    undefine assembly;
  elsif e5.valid & !stall & e5.half = 0 & !e5.last then
    assembling := true;
  end;

  -- tag macro: write of the last cycle lands, output of this cycle's read
  for v : way_t do
    if tag_write & tag_write_way = v then
      tag_read_x[v] := true;
      undefine tag_read[v];
    else
      tag_read_x[v] := false;
      if isundefined(tag_array[v]) then
        undefine tag_read[v];
      else
        tag_read[v] := tag_array[v];
      end;
    end;
  end;
  if tag_write then
    tag_array[tag_write_way] := tag_write_tile;
  end;
  alloc_d2 := alloc_d1;
  if alloc_d1 then
    alloc_d2_way := alloc_d1_way;
  else
    undefine alloc_d2_way;
  end;
  if do_alloc then
    tag_write := true;
    tag_write_way := alloc_way;
    tag_write_tile := e5.tile;
    alloc_d1 := true;
    alloc_d1_way := alloc_way;
    valid[alloc_way] := false;
    undefine data_tile[alloc_way];
    data_lines[alloc_way] := 0;
    victim := (alloc_way + 1) % WAYS;
    entry[alloc_entry].busy := true;
    entry[alloc_entry].sent := false;
    entry[alloc_entry].tile := e5.tile;
    entry[alloc_entry].way := alloc_way;
    entry[alloc_entry].got := 0;
    miss_queue[miss_count] := alloc_entry;
    miss_count := miss_count + 1;
  else
    tag_write := false;
    undefine tag_write_way;
    undefine tag_write_tile;
    alloc_d1 := false;
    undefine alloc_d1_way;
  end;

  -- miss link
  if miss_count > 0 & !(do_alloc & miss_count = 1) then
    e := miss_queue[0];
    assert !outstanding[e].busy "miss for an entry that the fabric still serves";
    outstanding[e].busy := true;
    outstanding[e].left := LINES;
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

  -- lookup pipeline advances unless E5 stalls
  if !stall then
    e5 := e4;
    e4 := split;
    split := split_next;
    clear_lookup(split_next);
  end;
end;

-- -----------------------------------------------------------------------------
-- Ownership
-- -----------------------------------------------------------------------------

invariant "a tile sits in at most one way"
  forall v : way_t do forall w : way_t do
    (v != w & (valid[v] | exists e : entry_t do entry[e].busy & entry[e].way = v end)
            & (valid[w] | exists e : entry_t do entry[e].busy & entry[e].way = w end))
      -> tag_of(v) != tag_of(w)
  end end;

invariant "an entry owns one way, which is not valid"
  forall e : entry_t do forall f : entry_t do
    (entry[e].busy -> !valid[entry[e].way]) &
    ((e != f & entry[e].busy & entry[f].busy) -> entry[e].way != entry[f].way)
  end end;

-- -----------------------------------------------------------------------------
-- Deadlock
-- -----------------------------------------------------------------------------

-- The checker reports a state from which every rule leads back to itself.
-- The splitter offers a row whenever its register is empty, so only a
-- pipeline that can make no step is reported.
