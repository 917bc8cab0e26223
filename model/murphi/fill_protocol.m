const
  STATIONS: 2;
  SLOTS: 2;
  STRIPS: 3;
  STORE_DEPTH: 2;
  STREAM_DEPTH: 1;

type
  station_t: 0..STATIONS-1;
  slot_t: scalarset(SLOTS);
  strip_t: scalarset(STRIPS);
  page_t: 0..1;
  store_count_t: 0..STORE_DEPTH;
  stream_count_t: 0..STREAM_DEPTH;
  miss_count_t: 0..SLOTS;

  tag_state_t: enum { tag_invalid, tag_pending, tag_valid };

  tag_t: record
    state: tag_state_t;
    strip: strip_t;
  end;

  -- undefined data stands for pixels of no known strip
  data_t: record
    page: page_t;
    strip: strip_t;
  end;

  request_t: record
    station: station_t;
    slot: slot_t;
    strip: strip_t;
    page: page_t;
  end;

  packet_kind_t: enum { packet_fill, packet_enable, packet_disable };

  packet_t: record
    kind: packet_kind_t;
    station: station_t;
    slot: slot_t;
    strip: strip_t;
    page: page_t;
  end;

  parser_state_t: enum { parser_header, parser_fill };

  -- fill bus and register write pipeline behind the parser
  bus_kind_t: enum { bus_empty, bus_register, bus_fill_last };

  control_t: enum { control_disabled, control_armed, control_running };

  bist_state_t: enum { bist_idle, bist_check, bist_run };

  station_record_t: record
    control: control_t;
    draining: boolean;
    page: page_t;
    tags: array [slot_t] of tag_t;
    data: array [slot_t] of data_t;
    miss_queue: array [0..SLOTS-1] of slot_t;
    miss_count: miss_count_t;
  end;

var
  stations: array [station_t] of station_record_t;
  store_queue: array [0..STORE_DEPTH-1] of request_t;
  store_count: store_count_t;
  stream: array [0..STREAM_DEPTH-1] of packet_t;
  stream_count: stream_count_t;
  parser: parser_state_t;
  current: packet_t;
  accepted: boolean;
  bus: bus_kind_t;
  bist: bist_state_t;
  bist_saw_idle: boolean;

function pending_count(st: station_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if stations[st].tags[s].state = tag_pending then
      n := n + 1;
    end;
  end;
  return n;
end;

function no_fill_pending(): boolean;
begin
  for st: station_t do
    if pending_count(st) > 0 then
      return false;
    end;
  end;
  return true;
end;

-- requests for one slot anywhere between the cache and the station's fill writer
function in_flight(st: station_t; s: slot_t): 0..8;
var n: 0..8;
begin
  n := 0;
  for i := 0 to SLOTS - 1 do
    if i < stations[st].miss_count & stations[st].miss_queue[i] = s then
      n := n + 1;
    end;
  end;
  for i := 0 to STORE_DEPTH - 1 do
    if i < store_count & store_queue[i].station = st & store_queue[i].slot = s then
      n := n + 1;
    end;
  end;
  for i := 0 to STREAM_DEPTH - 1 do
    if i < stream_count & stream[i].kind = packet_fill & stream[i].station = st & stream[i].slot = s then
      n := n + 1;
    end;
  end;
  if (parser = parser_fill | bus = bus_fill_last) & current.station = st & current.slot = s then
    n := n + 1;
  end;
  return n;
end;

-- the bist decision comes four cycles after the start request, and only a write in flight or a
-- late prefetch can change it, so other events wait for it
function checking(): boolean;
begin
  return bist = bist_check;
end;

procedure push_packet(p: packet_t);
begin
  assert stream_count < STREAM_DEPTH "tile stream overflow";
  stream[stream_count] := p;
  stream_count := stream_count + 1;
end;

procedure pop_packet();
begin
  for i := 0 to STREAM_DEPTH - 1 do
    if i + 1 < stream_count then
      stream[i] := stream[i + 1];
    else
      undefine stream[i];
    end;
  end;
  stream_count := stream_count - 1;
end;

procedure clear_tags(st: station_t);
begin
  for s: slot_t do
    stations[st].tags[s].state := tag_invalid;
    undefine stations[st].tags[s].strip;
    undefine stations[st].data[s];
  end;
  undefine stations[st].miss_queue;
  stations[st].miss_count := 0;
end;

startstate
begin
  for st: station_t do
    stations[st].control := control_disabled;
    stations[st].draining := false;
    stations[st].page := 0;
    clear_tags(st);
  end;
  undefine store_queue;
  store_count := 0;
  undefine stream;
  stream_count := 0;
  parser := parser_header;
  undefine current;
  accepted := false;
  bus := bus_empty;
  bist := bist_idle;
  bist_saw_idle := false;
end;

-- host writes CTRL.ENABLE through a register write packet
ruleset st: station_t; value: boolean do
  rule "host writes enable"
    !checking() & stream_count < STREAM_DEPTH
  ==>
  var p: packet_t;
  begin
    undefine p;
    p.station := st;
    if value then
      p.kind := packet_enable;
    else
      p.kind := packet_disable;
    end;
    push_packet(p);
  end;
end;

-- page start once no tag of the station waits for a fill
ruleset st: station_t do
  rule "page start"
    !checking() & stations[st].control = control_armed & pending_count(st) = 0
  ==>
  begin
    assert stations[st].miss_count = 0 "page start with a request queued";
    clear_tags(st);
    stations[st].page := 1 - stations[st].page;
    stations[st].control := control_running;
  end;
end;

-- a demand miss or a prefetch takes a slot without a fill pending for a strip without a tag. a
-- waiting prefetch may still take one in the cycle after ENABLE falls
ruleset st: station_t; x: strip_t; victim: slot_t do
  rule "allocate"
    (stations[st].control = control_running & !checking() | stations[st].draining)
    & !(exists s: slot_t do stations[st].tags[s].state != tag_invalid & stations[st].tags[s].strip = x end)
    & stations[st].tags[victim].state != tag_pending
  ==>
  begin
    assert bist != bist_run "allocation while bist runs";
    assert stations[st].miss_count < SLOTS "miss queue overflow";
    stations[st].tags[victim].state := tag_pending;
    stations[st].tags[victim].strip := x;
    undefine stations[st].data[victim];
    stations[st].miss_queue[stations[st].miss_count] := victim;
    stations[st].miss_count := stations[st].miss_count + 1;
  end;
end;

-- prefetch registers clear one cycle after ENABLE falls
ruleset st: station_t do
  rule "prefetch cleared"
    stations[st].draining
  ==>
  begin
    stations[st].draining := false;
  end;
end;

-- request port: one whole request at a time from any station with a request, fields read from the
-- pending tag; the RTL's order (earliest deadline first, round robin among equal deadlines) is one
-- of these
ruleset st: station_t do
  rule "request port sends"
    !checking()
    & stations[st].miss_count > 0
    & store_count < STORE_DEPTH
  ==>
  var r: request_t;
  begin
    r.station := st;
    r.slot := stations[st].miss_queue[0];
    assert stations[st].tags[r.slot].state = tag_pending "request for a slot that waits for no fill";
    r.strip := stations[st].tags[r.slot].strip;
    r.page := stations[st].page;
    store_queue[store_count] := r;
    store_count := store_count + 1;
    for i := 0 to SLOTS - 1 do
      if i + 1 < stations[st].miss_count then
        stations[st].miss_queue[i] := stations[st].miss_queue[i + 1];
      else
        undefine stations[st].miss_queue[i];
      end;
    end;
    stations[st].miss_count := stations[st].miss_count - 1;
  end;
end;

-- tile store answers in order
rule "store answers"
  !checking() & store_count > 0 & stream_count < STREAM_DEPTH
==>
var p: packet_t;
begin
  p.kind := packet_fill;
  p.station := store_queue[0].station;
  p.slot := store_queue[0].slot;
  p.strip := store_queue[0].strip;
  p.page := store_queue[0].page;
  push_packet(p);
  for i := 0 to STORE_DEPTH - 1 do
    if i + 1 < store_count then
      store_queue[i] := store_queue[i + 1];
    else
      undefine store_queue[i];
    end;
  end;
  store_count := store_count - 1;
end;

-- a bist start request holds the parser at the next packet boundary. register packets are
-- taken whole, and the data words of a fill before its last one write a slot whose data is
-- already unknown
rule "parser takes packet"
  parser = parser_header & stream_count > 0 & bist = bist_idle & bus = bus_empty
==>
begin
  current := stream[0];
  pop_packet();
  if current.kind = packet_fill then
    accepted := stations[current.station].tags[current.slot].state = tag_pending
                & stations[current.station].tags[current.slot].strip = current.strip;
    assert accepted "fill matches no pending tag and is dropped";
    parser := parser_fill;
  else
    bus := bus_register;
  end;
end;

rule "fill last word"
  parser = parser_fill & bus = bus_empty
==>
begin
  assert bist != bist_run "fill word during bist";
  bus := bus_fill_last;
  parser := parser_header;
end;

-- the register write or last fill word reaches the station
rule "bus delivers"
  bus != bus_empty & !stations[current.station].draining
==>
var st: station_t;
begin
  st := current.station;
  if bus = bus_register then
    if current.kind = packet_enable then
      if stations[st].control = control_disabled then
        stations[st].control := control_armed;
      end;
    else
      stations[st].draining := stations[st].control = control_running;
      stations[st].control := control_disabled;
    end;
  else
    assert bist != bist_run "fill word during bist";
    assert accepted "fill matches no pending tag and is dropped";
    stations[st].data[current.slot].page := current.page;
    stations[st].data[current.slot].strip := current.strip;
    stations[st].tags[current.slot].state := tag_valid;
  end;
  bus := bus_empty;
  accepted := false;
  undefine current;
end;

-- memory bist start over jtag
rule "bist start request"
  bist = bist_idle
==>
begin
  bist := bist_check;
  bist_saw_idle := parser = parser_header;
end;

rule "bist decision"
  bist = bist_check
  & bus = bus_empty
  & (forall st: station_t do !stations[st].draining end)
==>
begin
  if bist_saw_idle
     & (forall st: station_t do stations[st].control = control_disabled end)
     & no_fill_pending() then
    bist := bist_run;
    for st: station_t do
      for s: slot_t do
        undefine stations[st].data[s];
      end;
    end;
  else
    bist := bist_idle;
  end;
  bist_saw_idle := false;
end;

-- bist_clear at the end of the run
rule "bist done"
  bist = bist_run
==>
begin
  for st: station_t do
    clear_tags(st);
  end;
  bist := bist_idle;
end;

-- ownership and data: a station that can look up finds its own strips of this page
invariant "valid slot holds its strip of this page"
  forall st: station_t do forall s: slot_t do
    (stations[st].control = control_running & stations[st].tags[s].state = tag_valid)
    ->
    (!isundefined(stations[st].data[s].strip)
     & stations[st].data[s].strip = stations[st].tags[s].strip
     & stations[st].data[s].page = stations[st].page)
  end end;

invariant "one slot per strip"
  forall st: station_t do forall s: slot_t do forall t: slot_t do
    (s != t & stations[st].tags[s].state != tag_invalid & stations[st].tags[t].state != tag_invalid)
    -> stations[st].tags[s].strip != stations[st].tags[t].strip
  end end end;

-- order: a pending slot has exactly one request in flight, any other slot none
invariant "one request per pending slot"
  forall st: station_t do forall s: slot_t do
    in_flight(st, s) = (stations[st].tags[s].state = tag_pending ? 1 : 0)
  end end;

invariant "no station enabled and no fill outstanding while bist runs"
  bist = bist_run
  -> (no_fill_pending()
      & forall st: station_t do stations[st].control = control_disabled & !stations[st].draining end);

liveness "every pending fill completes"
  no_fill_pending();

liveness "every page start completes"
  forall st: station_t do stations[st].control != control_armed end;
