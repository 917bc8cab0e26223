const
  SLOTS: 4;
  ROW_PAIRS: 2;
  BLOCKS: 3;

type
  beam_t: 0..1;
  slot_t: scalarset(SLOTS);
  pair_t: 0..ROW_PAIRS-1;
  block_t: 0..BLOCKS-1;
  count_t: 0..ROW_PAIRS;

  strip_t: record
    row_pair: pair_t;
    block: block_t;
  end;

  tag_state_t: enum { tag_invalid, tag_pending, tag_valid };

  tag_t: record
    state: tag_state_t;
    strip: strip_t;
    in_use: array [beam_t] of boolean;
    kept: array [beam_t] of boolean;
  end;

  entry_t: record
    valid: boolean;
    block: block_t;
  end;

  -- credit stands for a credit counter above zero. block is that of the next pixel of an active
  -- line, and beam_block that of the beam's last lookup
  beam_record_t: record
    active: boolean;
    credit: boolean;
    block: block_t;
    first: boolean;
    outstanding: 0..2;
    entry: entry_t;
    looked: boolean;
    block_known: boolean;
    beam_block: block_t;
    prefetch_count: count_t;
    prefetch_pair: pair_t;
    prefetch_block: block_t;
  end;

var
  phase: beam_t;
  pair_starting: boolean;
  tags: array [slot_t] of tag_t;
  data: array [slot_t] of strip_t;
  beams: array [beam_t] of beam_record_t;
  choosing_victim: boolean;
  candidate: array [slot_t] of boolean;
  allocation: strip_t;
  allocation_demand: boolean;
  allocation_beam: beam_t;

-- every pixel reads source rows 1 and 2, so bank 1 reads row pair 0 and bank 0 row pair 1, and
-- each pixel needs both strips of its block
function strip_of(p: pair_t; b: block_t): strip_t;
var s: strip_t;
begin
  s.row_pair := p;
  s.block := b;
  return s;
end;

function even_strip(b: block_t): strip_t;
begin
  return strip_of(1, b);
end;

function odd_strip(b: block_t): strip_t;
begin
  return strip_of(0, b);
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

-- slot v holds a strip of beam b's pixel in stage 1
function strip_of_entry(v: slot_t; b: beam_t): boolean;
begin
  return beams[b].entry.valid & tags[v].state != tag_invalid
         & tags[v].strip.block = beams[b].entry.block;
end;

function looked_up(b: beam_t): boolean;
begin
  return beams[b].entry.valid & beams[b].looked;
end;

-- a beam may run one block ahead of the other while the other has an active line and credit. the
-- other beam's block is that of its stage-1 entry, else that of its next pixel
function hold(b: beam_t): boolean;
var o: beam_t; other: block_t;
begin
  o := 1 - b;
  if !beams[o].active | !beams[o].credit then
    return false;
  end;
  if beams[o].entry.valid then
    other := beams[o].entry.block;
  else
    other := beams[o].block;
  end;
  return beams[b].block >= other + 2;
end;

function launch_ready(): boolean;
begin
  return beams[phase].active & beams[phase].credit & !beams[phase].entry.valid & !hold(phase);
end;

-- the lookup in stage 1 this cycle, unless a fill word cancels it, is the first of its beam in a
-- new block or line
function entering_possible(): boolean;
var lb: beam_t;
begin
  lb := 1 - phase;
  return beams[lb].entry.valid
         & (!beams[lb].block_known | beams[lb].beam_block != beams[lb].entry.block);
end;

procedure clear_entry(b: beam_t);
begin
  beams[b].entry.valid := false;
  undefine beams[b].entry.block;
end;

procedure clear_position(b: beam_t);
begin
  beams[b].active := false;
  undefine beams[b].block;
  beams[b].first := false;
end;

procedure clear_prefetch(b: beam_t);
begin
  beams[b].prefetch_count := 0;
  undefine beams[b].prefetch_pair;
  undefine beams[b].prefetch_block;
end;

-- a demand miss marks its slot in use by its beam, and every allocation is kept for both beams
procedure allocate(v: slot_t; s: strip_t; demand: boolean; b: beam_t);
begin
  assert tags[v].state != tag_pending "pending slot chosen as a victim";
  assert forall c: beam_t do !(looked_up(c) & tags[v].in_use[c]) end
         "slot in use by a pixel in stage 1 chosen as a victim";
  assert demand | forall c: beam_t do !(looked_up(c) & strip_of_entry(v, c)) end
         "prefetch evicts a strip of a looked-up pixel";
  tags[v].state := tag_pending;
  tags[v].strip := s;
  for c: beam_t do
    tags[v].in_use[c] := demand & b = c;
    tags[v].kept[c] := true;
  end;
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

-- page start: tags, in-use and kept bits and prefetches cleared, credits full, then a line pair
-- start
startstate
begin
  phase := 0;
  pair_starting := true;
  for v: slot_t do
    tags[v].state := tag_invalid;
    undefine tags[v].strip;
    for b: beam_t do
      tags[v].in_use[b] := false;
      tags[v].kept[b] := false;
    end;
    undefine data[v];
  end;
  for b: beam_t do
    clear_position(b);
    beams[b].credit := true;
    beams[b].outstanding := 0;
    clear_entry(b);
    beams[b].looked := false;
    beams[b].block_known := false;
    undefine beams[b].beam_block;
    clear_prefetch(b);
  end;
  clear_victim();
end;

-- one CLK cycle. word is a fill data word, which writes both banks. a beam with credit launches
-- whenever it can: move places its next pixel in the same block (0) or the next (1), or ends the
-- line in block 2 (2), and last spends its last credit. on a block entry arm chooses the
-- prefetch: none (0), both strips of the next block (1) or of the first block of the beam's next
-- line (2)
ruleset word: boolean; move: 0..2; last: boolean; arm: 0..2 do
  rule "cycle"
    !choosing_victim
    & (!word | exists v: slot_t do tags[v].state = tag_pending end)
    & (arm = 0
       | (!word & entering_possible() & (arm = 2 | beams[1 - phase].entry.block < BLOCKS - 1)))
    & (launch_ready()
       ? (move = 0
          | (move = 1 & beams[phase].block < BLOCKS - 1)
          | (move = 2 & beams[phase].block = BLOCKS - 1))
       : (move = 0 & !last))
  ==>
  var
    p: beam_t;
    lb: beam_t;
    pb: beam_t;
    demand: boolean;
    even: strip_t;
    odd: strip_t;
    consumed: boolean;
    entering: boolean;
    release: boolean;
    demand_want: boolean;
    prefetch_waiting: boolean;
    prefetch_strip: strip_t;
    prefetch_present: boolean;
    prefetch_want: boolean;
    prefetch_done: boolean;
    found_strip: array [slot_t] of boolean;
    held: array [slot_t] of boolean;
    spared: array [slot_t] of boolean;
    free: array [slot_t] of boolean;
    free_found: boolean;
    spared_found: boolean;
    empty_found: boolean;
    spent_found: boolean;
    found: boolean;
    trailing_block: block_t;
    step: boolean;
    pair_begin: boolean;
  begin
    p := phase;
    lb := 1 - p;
    pair_begin := !beams[0].active & !beams[1].active & !pair_starting;

    -- stage 1 lookup of beam lb, cancelled by a fill write
    demand := beams[lb].entry.valid & !word;
    undefine even;
    undefine odd;
    for v: slot_t do
      found_strip[v] := false;
    end;
    if demand then
      even := even_strip(beams[lb].entry.block);
      odd := odd_strip(beams[lb].entry.block);
      for v: slot_t do
        found_strip[v] := holds(v, even, tag_valid) | holds(v, odd, tag_valid)
                          | holds(v, even, tag_pending) | holds(v, odd, tag_pending);
      end;
    end;
    consumed := demand & valid_strip(even) & valid_strip(odd);
    entering := demand & (!beams[lb].block_known | beams[lb].beam_block != beams[lb].entry.block);
    release := demand & !beams[lb].looked;
    demand_want := demand & !(present(even) & present(odd));
    assert arm = 0 | entering "prefetch chosen without a block entry";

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

    -- held slots are never taken, kept ones only by a demand miss. the first lookup of a pixel
    -- gives up the in-use bits of its beam's pixel before in this cycle
    free_found := false;
    spared_found := false;
    empty_found := false;
    for v: slot_t do
      held[v] := tags[v].state = tag_pending
                 | (tags[v].in_use[0] & !(release & lb = 0))
                 | (tags[v].in_use[1] & !(release & lb = 1))
                 | found_strip[v];
      spared[v] := !held[v] & tags[v].state = tag_valid & (tags[v].kept[0] | tags[v].kept[1]);
      free[v] := !held[v] & !spared[v];
      if free[v] then
        free_found := true;
        if tags[v].state = tag_invalid then
          empty_found := true;
        end;
      end;
      if spared[v] then
        spared_found := true;
      end;
    end;
    found := free_found | (demand_want & spared_found);
    prefetch_done := prefetch_waiting & (prefetch_present | (prefetch_want & free_found));

    -- strips of blocks behind the trailing beam
    undefine trailing_block;
    if beams[0].block_known
       & (!beams[1].block_known | beams[0].beam_block < beams[1].beam_block) then
      trailing_block := beams[0].beam_block;
    elsif beams[1].block_known then
      trailing_block := beams[1].beam_block;
    end;
    spent_found := false;
    if beams[0].block_known | beams[1].block_known then
      for v: slot_t do
        if free[v] & tags[v].state = tag_valid & tags[v].strip.block < trailing_block then
          spent_found := true;
        end;
      end;
    end;

    -- data and order of a pixel that leaves stage 1
    if consumed then
      assert !word "bank read during a fill write";
      for v: slot_t do
        if holds(v, even, tag_valid) then
          assert !isundefined(data[v].row_pair) & data[v] = even "bank 0 returns another strip";
        end;
        if holds(v, odd, tag_valid) then
          assert !isundefined(data[v].row_pair) & data[v] = odd "bank 1 returns another strip";
        end;
      end;
      beams[lb].outstanding := beams[lb].outstanding - 1;
    end;

    -- in-use and kept bits of the looking-up beam. a block entry drops the kept strips outside
    -- this block and the next. the line-start drop of strips not allocated during the previous
    -- line is left out: every line ends in block 2, whose entry has already dropped blocks 0 and
    -- 1, so it would drop nothing more
    if demand then
      for v: slot_t do
        if entering & tags[v].state != tag_invalid then
          tags[v].kept[lb] := tags[v].kept[lb]
                              & (tags[v].strip.block = beams[lb].entry.block
                                 | tags[v].strip.block = beams[lb].entry.block + 1);
        end;
        tags[v].kept[lb] := tags[v].kept[lb] | found_strip[v];
        tags[v].in_use[lb] := (tags[v].in_use[lb] & !release) | found_strip[v];
      end;
      beams[lb].looked := true;
    end;

    -- one allocation a cycle, a demand miss before a prefetch. empty slots are all alike, else the
    -- slot is chosen in the next step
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
          elsif free_found then
            candidate[v] := free[v];
          else
            candidate[v] := spared[v];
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
      if arm != 0 then
        beams[lb].prefetch_count := ROW_PAIRS;
        beams[lb].prefetch_pair := 0;
        if arm = 1 then
          beams[lb].prefetch_block := beams[lb].entry.block + 1;
        else
          beams[lb].prefetch_block := 0;
        end;
      end;
    end;

    -- stage 0 launch of beam p
    step := launch_ready();
    if step then
      beams[p].credit := !last;
      beams[p].looked := false;
      if beams[p].first then
        beams[p].block_known := false;
        undefine beams[p].beam_block;
      end;
    end;
    if demand then
      beams[lb].block_known := true;
      beams[lb].beam_block := beams[lb].entry.block;
    end;

    -- stage-1 entries: a miss keeps its own entry, a launch fills the empty one
    if consumed then
      clear_entry(lb);
    end;
    if step then
      beams[p].entry.valid := true;
      beams[p].entry.block := beams[p].block;
      beams[p].outstanding := beams[p].outstanding + 1;
      beams[p].first := false;
      if move = 2 then
        clear_position(p);
      elsif move = 1 then
        beams[p].block := beams[p].block + 1;
      end;
    end;

    -- line pairs start after both beams have launched their last pixels
    if pair_begin then
      pair_starting := true;
    end;

    phase := lb;
  end;
end;

-- the last word of a fill makes its slot valid for the next cycle. fills land in any order, and
-- their data words are the cycles with word set
ruleset v: slot_t do
  rule "fill lands"
    !choosing_victim & tags[v].state = tag_pending
  ==>
  begin
    tags[v].state := tag_valid;
    data[v] := tags[v].strip;
  end;
end;

-- victim among the allowed slots: empty first, then free behind the trailing beam, then any
-- free, then any kept
ruleset v: slot_t do
  rule "victim"
    choosing_victim & candidate[v]
  ==>
  begin
    allocate(v, allocation, allocation_demand, allocation_beam);
    clear_victim();
  end;
end;

-- the modulator takes a code of a beam without credit
ruleset b: beam_t do
  rule "modulator"
    !choosing_victim & !beams[b].credit
  ==>
  begin
    beams[b].credit := true;
  end;
end;

-- both beams start their lines together, at block 0
rule "line pair ready"
  !choosing_victim & pair_starting
==>
begin
  pair_starting := false;
  for b: beam_t do
    beams[b].active := true;
    beams[b].block := 0;
    beams[b].first := true;
  end;
end;

-- data
invariant "valid slot holds its own strip"
  forall v: slot_t do
    tags[v].state = tag_valid -> (!isundefined(data[v].row_pair) & data[v] = tags[v].strip)
  end;

-- ownership: one slot per strip, and a looked-up pixel marks its own strips in use and keeps them
invariant "one slot per strip"
  forall v: slot_t do forall u: slot_t do
    (u != v & tags[u].state != tag_invalid & tags[v].state != tag_invalid)
    -> tags[u].strip != tags[v].strip
  end end;

invariant "in-use and kept bits only on tagged slots"
  forall v: slot_t do forall b: beam_t do
    (tags[v].in_use[b] | tags[v].kept[b]) -> tags[v].state != tag_invalid
  end end;

invariant "in-use bits of a beam lie in one block"
  forall v: slot_t do forall u: slot_t do forall b: beam_t do
    (tags[v].in_use[b] & tags[u].in_use[b]) -> tags[v].strip.block = tags[u].strip.block
  end end end;

invariant "in-use bits of a looked-up pixel mark its strips"
  forall v: slot_t do forall b: beam_t do
    (looked_up(b) & tags[v].in_use[b]) -> strip_of_entry(v, b)
  end end;

invariant "strips of a looked-up pixel are kept for its beam"
  forall v: slot_t do forall b: beam_t do
    (looked_up(b) & strip_of_entry(v, b)) -> tags[v].kept[b]
  end end;

-- order: every launched pixel leaves stage 1 once, in launch order
invariant "no pixel lost or repeated"
  forall b: beam_t do
    beams[b].outstanding = (beams[b].entry.valid ? 1 : 0)
  end;

-- deadlock: from every state both stage-1 entries can leave
liveness "stage 1 drains"
  !beams[0].entry.valid & !beams[1].entry.valid;
