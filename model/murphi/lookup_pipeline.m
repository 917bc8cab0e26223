const
  SLOTS: 4;
  ROW_PAIRS: 2;
  BLOCKS: 3;
  PREFETCH_MAX: 2;
  ROWS: 2 * ROW_PAIRS - 1;
  MOVES: ROWS + 2;

type
  beam_t: 0..1;
  slot_t: scalarset(SLOTS);
  pair_t: 0..ROW_PAIRS-1;
  row_t: 0..ROWS-1;
  block_t: 0..BLOCKS-1;
  count_t: 0..PREFETCH_MAX;
  move_t: 0..MOVES-1;

  strip_t: record
    row_pair: pair_t;
    block: block_t;
  end;

  tag_state_t: enum { tag_invalid, tag_pending, tag_valid };

  tag_t: record
    state: tag_state_t;
    strip: strip_t;
    in_use: array [beam_t] of boolean;
  end;

  entry_t: record
    valid: boolean;
    block: block_t;
    row: row_t;
  end;

  -- the next pixel of an active line; a beam keeps one source row through a block
  beam_record_t: record
    active: boolean;
    block: block_t;
    row: row_t;
    first: boolean;
    outstanding: 0..2;
    entry: entry_t;
    known: boolean;
    looked: block_t;
    prefetch_count: count_t;
    prefetch_pair: pair_t;
    prefetch_block: block_t;
  end;

  fill_phase_t: enum { fill_idle, fill_writing };

var
  phase: beam_t;
  pair_starting: boolean;
  tags: array [slot_t] of tag_t;
  data: array [slot_t] of strip_t;
  beams: array [beam_t] of beam_record_t;
  fill_phase: fill_phase_t;
  fill_slot: slot_t;
  fill_strip: strip_t;
  choosing_victim: boolean;
  candidate: array [slot_t] of boolean;
  allocation: strip_t;
  allocation_demand: boolean;
  allocation_beam: beam_t;

-- bank 0 reads the even row of a lookup, bank 1 the odd row
function pair_even(row: row_t): pair_t;
begin
  return (row + 1) / 2;
end;

function pair_odd(row: row_t): pair_t;
begin
  return row / 2;
end;

function strip_of(p: pair_t; b: block_t): strip_t;
var s: strip_t;
begin
  s.row_pair := p;
  s.block := b;
  return s;
end;

function holds(v: slot_t; s: strip_t; state: tag_state_t): boolean;
begin
  return tags[v].state = state & tags[v].strip = s;
end;

function valid_strip(s: strip_t): boolean;
begin
  return exists v: slot_t do holds(v, s, tag_valid) end;
end;

function present(s: strip_t): boolean;
begin
  return exists v: slot_t do holds(v, s, tag_valid) | holds(v, s, tag_pending) end;
end;

-- beam 0 reads an odd row, so both strips of its block, and beam 1, which prints the next
-- output line, the same row or the one below it
function row_allowed(b: beam_t; r: row_t): boolean;
begin
  return r = 1 | (b = 1 & r = 2);
end;

-- a beam may run one block ahead of the other while the other has credit, whose block is that of
-- its stage-1 entry, else that of its next pixel
function hold(b: beam_t; other_credit: boolean): boolean;
var o: beam_t; other: block_t;
begin
  o := 1 - b;
  if !beams[o].active | !other_credit then
    return false;
  end;
  if beams[o].entry.valid then
    other := beams[o].entry.block;
  else
    other := beams[o].block;
  end;
  return beams[b].block >= other + 2;
end;

function launch_ready(other_credit: boolean): boolean;
begin
  return beams[phase].active & !beams[phase].entry.valid & !hold(phase, other_credit);
end;

-- the lookup in stage 1 this cycle is the first of its beam in a new block or line
function entering_possible(): boolean;
var lb: beam_t;
begin
  lb := 1 - phase;
  return beams[lb].entry.valid
         & (!beams[lb].known | beams[lb].looked != beams[lb].entry.block)
         & beams[lb].entry.block < BLOCKS - 1;
end;

procedure clear_entry(b: beam_t);
begin
  beams[b].entry.valid := false;
  undefine beams[b].entry.block;
  undefine beams[b].entry.row;
end;

procedure clear_position(b: beam_t);
begin
  beams[b].active := false;
  undefine beams[b].block;
  undefine beams[b].row;
  beams[b].first := false;
end;

procedure clear_prefetch(b: beam_t);
begin
  beams[b].prefetch_count := 0;
  undefine beams[b].prefetch_pair;
  undefine beams[b].prefetch_block;
end;

procedure allocate(v: slot_t; s: strip_t; demand: boolean; b: beam_t);
begin
  assert tags[v].state != tag_pending "pending slot chosen as a victim";
  tags[v].state := tag_pending;
  tags[v].strip := s;
  tags[v].in_use[0] := demand & b = 0;
  tags[v].in_use[1] := demand & b = 1;
  undefine data[v];
end;

procedure clear_victim();
begin
  choosing_victim := false;
  undefine candidate;
  undefine allocation;
  undefine allocation_demand;
  undefine allocation_beam;
end;

-- page start: tags, in-use bits and prefetches cleared, then a line pair start
startstate
begin
  phase := 0;
  pair_starting := true;
  for v: slot_t do
    tags[v].state := tag_invalid;
    undefine tags[v].strip;
    tags[v].in_use[0] := false;
    tags[v].in_use[1] := false;
    undefine data[v];
  end;
  for b: beam_t do
    clear_position(b);
    beams[b].outstanding := 0;
    clear_entry(b);
    beams[b].known := false;
    undefine beams[b].looked;
    clear_prefetch(b);
  end;
  fill_phase := fill_idle;
  undefine fill_slot;
  undefine fill_strip;
  clear_victim();
end;

-- one CLK cycle. credit and other_credit are the FIFO credits of the launching beam and of the
-- other beam. word is a fill data word that writes both banks, 2 for the last of a strip. move
-- places the launching beam's next pixel, 0 in the same block, 1 to ROWS in the next block at row
-- move - 1, the last value ends the line. count and top give the row pairs of the next block at
-- the present slope, armed on a block entry
ruleset credit: boolean; other_credit: boolean; word: 0..2; move: move_t; count: count_t; top: pair_t do
  rule "cycle"
    !choosing_victim
    & (credit | (move = 0 & launch_ready(other_credit)))
    & (word = 0 | fill_phase = fill_writing)
    & (move = 0
       | (credit & launch_ready(other_credit)
          & ((move < MOVES - 1 & beams[phase].block < BLOCKS - 1 & row_allowed(phase, move - 1))
             | (move = MOVES - 1 & beams[phase].block = BLOCKS - 1))))
    & (count = 0 ? top = 0 : (top + count <= ROW_PAIRS & entering_possible() & word = 0))
  ==>
  var
    p: beam_t;
    lb: beam_t;
    pb: beam_t;
    write_banks: boolean;
    demand: boolean;
    even: strip_t;
    odd: strip_t;
    hit_even: boolean;
    hit_odd: boolean;
    consumed: boolean;
    entering: boolean;
    demand_want: boolean;
    prefetch_waiting: boolean;
    prefetch_strip: strip_t;
    prefetch_present: boolean;
    prefetch_want: boolean;
    prefetch_done: boolean;
    hit: array [slot_t] of boolean;
    free: array [slot_t] of boolean;
    found: boolean;
    empty_found: boolean;
    spent_found: boolean;
    trailing_block: block_t;
    step: boolean;
    pair_begin: boolean;
  begin
    p := phase;
    lb := 1 - p;
    write_banks := word != 0 & fill_phase = fill_writing;
    pair_begin := !beams[0].active & !beams[1].active & !pair_starting;

    -- stage 1 lookup of beam lb, cancelled by a fill write
    demand := beams[lb].entry.valid & !write_banks;
    undefine even;
    undefine odd;
    hit_even := false;
    hit_odd := false;
    for v: slot_t do
      hit[v] := false;
    end;
    if demand then
      even := strip_of(pair_even(beams[lb].entry.row), beams[lb].entry.block);
      odd := strip_of(pair_odd(beams[lb].entry.row), beams[lb].entry.block);
      hit_even := valid_strip(even);
      hit_odd := valid_strip(odd);
      for v: slot_t do
        hit[v] := holds(v, even, tag_valid) | holds(v, odd, tag_valid);
      end;
    end;
    consumed := demand & hit_even & hit_odd;
    entering := demand & (!beams[lb].known | beams[lb].looked != beams[lb].entry.block);
    demand_want := demand & !(present(even) & present(odd));
    assert count = 0 | entering "prefetch rows chosen without a block entry";

    -- prefetch compare, the launching beam first
    if beams[p].prefetch_count > 0 then
      pb := p;
    else
      pb := lb;
    end;
    prefetch_waiting := beams[pb].prefetch_count > 0;
    undefine prefetch_strip;
    prefetch_present := false;
    if prefetch_waiting then
      prefetch_strip := strip_of(beams[pb].prefetch_pair, beams[pb].prefetch_block);
      prefetch_present := present(prefetch_strip);
    end;
    prefetch_want := prefetch_waiting & !prefetch_present & !demand_want;

    -- victim mask; an entering beam gives up its in-use bits in this cycle
    found := false;
    empty_found := false;
    for v: slot_t do
      free[v] := tags[v].state != tag_pending
                 & !(tags[v].in_use[0] & !(entering & lb = 0))
                 & !(tags[v].in_use[1] & !(entering & lb = 1))
                 & !hit[v];
      if free[v] then
        found := true;
        if tags[v].state = tag_invalid then
          empty_found := true;
        end;
      end;
    end;
    prefetch_done := prefetch_waiting & (prefetch_present | (prefetch_want & found));

    -- strips of blocks behind the trailing beam
    undefine trailing_block;
    if beams[0].known & (!beams[1].known | beams[0].looked < beams[1].looked) then
      trailing_block := beams[0].looked;
    elsif beams[1].known then
      trailing_block := beams[1].looked;
    end;
    spent_found := false;
    if beams[0].known | beams[1].known then
      for v: slot_t do
        if free[v] & tags[v].state = tag_valid & tags[v].strip.block < trailing_block then
          spent_found := true;
        end;
      end;
    end;

    -- data and order of a pixel that leaves stage 1
    if consumed then
      for v: slot_t do
        if holds(v, even, tag_valid) then
          assert !isundefined(data[v].row_pair) & data[v] = even "bank 0 returns another strip";
        end;
        if holds(v, odd, tag_valid) then
          assert !isundefined(data[v].row_pair) & data[v] = odd "bank 1 returns another strip";
        end;
      end;
      if write_banks then
        assert !isundefined(data[fill_slot].row_pair) & data[fill_slot] = even
               "bank read during a fill write";
      end;
      beams[lb].outstanding := beams[lb].outstanding - 1;
    end;

    if word != 0 then
      undefine data[fill_slot];
    end;

    -- in-use bits of the looking-up beam
    if demand then
      for v: slot_t do
        tags[v].in_use[lb] := (tags[v].in_use[lb] & !entering) | hit[v];
      end;
    end;

    -- last fill word: valid from the next cycle
    if word = 2 then
      tags[fill_slot].state := tag_valid;
      data[fill_slot] := fill_strip;
      fill_phase := fill_idle;
      undefine fill_slot;
      undefine fill_strip;
    end;

    -- one allocation a cycle, a demand miss before a prefetch; empty slots are all alike, else
    -- the slot is chosen in the next step
    if (demand_want | prefetch_want) & found then
      if demand_want then
        if present(odd) then
          allocation := even;
        else
          allocation := odd;
        end;
      else
        allocation := prefetch_strip;
      end;
      if empty_found then
        empty_found := false;
        for v: slot_t do
          if !empty_found & free[v] & tags[v].state = tag_invalid then
            allocate(v, allocation, demand_want, lb);
            empty_found := true;
          end;
        end;
        undefine allocation;
      else
        choosing_victim := true;
        allocation_demand := demand_want;
        allocation_beam := lb;
        for v: slot_t do
          if spent_found then
            candidate[v] := free[v] & tags[v].state = tag_valid & tags[v].strip.block < trailing_block;
          else
            candidate[v] := free[v];
          end;
        end;
      end;
    end;

    -- prefetch registers; arming a beam discards what is left of its old prefetch
    if prefetch_done & !(entering & pb = lb) then
      beams[pb].prefetch_count := beams[pb].prefetch_count - 1;
      if beams[pb].prefetch_count = 0 then
        undefine beams[pb].prefetch_pair;
        undefine beams[pb].prefetch_block;
      else
        beams[pb].prefetch_pair := beams[pb].prefetch_pair + 1;
      end;
    end;
    if entering then
      clear_prefetch(lb);
      if count != 0 then
        beams[lb].prefetch_count := count;
        beams[lb].prefetch_pair := top;
        beams[lb].prefetch_block := beams[lb].entry.block + 1;
      end;
    end;

    -- stage 0 launch of beam p
    step := credit & launch_ready(other_credit);
    if step & beams[p].first then
      beams[p].known := false;
      undefine beams[p].looked;
    end;
    if demand then
      beams[lb].known := true;
      beams[lb].looked := beams[lb].entry.block;
    end;

    -- stage-1 entries: a miss keeps its own entry, a launch fills the empty one
    if consumed then
      clear_entry(lb);
    end;
    if step then
      beams[p].entry.valid := true;
      beams[p].entry.block := beams[p].block;
      beams[p].entry.row := beams[p].row;
      beams[p].outstanding := beams[p].outstanding + 1;
      beams[p].first := false;
      if move = MOVES - 1 then
        clear_position(p);
      elsif move > 0 then
        beams[p].block := beams[p].block + 1;
        beams[p].row := move - 1;
      end;
    end;

    -- line pairs start after both beams have launched their last pixels
    if pair_begin then
      pair_starting := true;
    end;

    phase := lb;
  end;
end;

-- fill header, matched against the tags; the station's pending slots are answered in any
-- order, and the data word that follows the header writes no bank
ruleset v: slot_t do
  rule "fill header"
    !choosing_victim & fill_phase = fill_idle & tags[v].state = tag_pending
  ==>
  begin
    fill_slot := v;
    fill_strip := tags[v].strip;
    fill_phase := fill_writing;
  end;
end;

-- victim among the allowed slots: empty first, then behind the trailing beam, then any
ruleset v: slot_t do
  rule "victim"
    choosing_victim & candidate[v]
  ==>
  begin
    allocate(v, allocation, allocation_demand, allocation_beam);
    clear_victim();
  end;
end;

-- both beams start their lines together, at block 0
ruleset r0: row_t; r1: row_t do
  rule "line pair ready"
    !choosing_victim & pair_starting & row_allowed(0, r0) & row_allowed(1, r1)
  ==>
  begin
    pair_starting := false;
    for b: beam_t do
      beams[b].active := true;
      beams[b].block := 0;
      beams[b].first := true;
    end;
    beams[0].row := r0;
    beams[1].row := r1;
  end;
end;

invariant "valid slot holds its own strip"
  forall v: slot_t do
    tags[v].state = tag_valid -> (!isundefined(data[v].row_pair) & data[v] = tags[v].strip)
  end;

invariant "one slot per strip"
  forall v: slot_t do forall u: slot_t do
    (u != v & tags[u].state != tag_invalid & tags[v].state != tag_invalid)
    -> tags[u].strip != tags[v].strip
  end end;

invariant "in-use bits only on tagged slots"
  forall v: slot_t do forall b: beam_t do
    tags[v].in_use[b] -> tags[v].state != tag_invalid
  end end;

invariant "in-use bits of a beam lie in one block"
  forall v: slot_t do forall u: slot_t do forall b: beam_t do
    (tags[v].in_use[b] & tags[u].in_use[b]) -> tags[v].strip.block = tags[u].strip.block
  end end end;

-- order: every launched pixel leaves stage 1 once, in launch order
invariant "no pixel lost or repeated"
  forall b: beam_t do
    beams[b].outstanding = (beams[b].entry.valid ? 1 : 0)
  end;

invariant "fill only into a pending slot"
  fill_phase != fill_idle -> tags[fill_slot].state = tag_pending;

-- deadlock: from every state both stage-1 entries can leave
liveness "stage 1 drains"
  !beams[0].entry.valid & !beams[1].entry.valid;
