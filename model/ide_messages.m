--==============================================================================
-- ide_messages.m  Message model of stream order, rotation and ownership
--==============================================================================

-- Sizes

const
  STREAMS    : 2;
  TAGS       : 2;
  READ_SLOTS : 2;
  DEPTH      : 1;
  WRITES     : 1;
  READS      : 3;
  KEYS       : 2;
  WINDOW_OPS : 0;
  CONTROLS   : 0;
  ATTACKS    : 0;
  COUNT_MAX  : 9;

type
  stream_t : scalarset(STREAMS);
  tag_t    : scalarset(TAGS);
  set_t    : 0..1;
  class_t  : enum { POSTED, COMPLETION };
  key_t    : 0..KEYS-1;
  count_t  : 1..COUNT_MAX;
  seq_t    : 0..WRITES-1;
  read_t   : 0..READS-1;
  half_t   : 0..1;
  halves_t : 0..2;
  slot_t   : 0..READ_SLOTS-1;
  depth_t  : 0..DEPTH;
  gen_t    : 0..WINDOW_OPS;
  rotate_t : enum { IDLE, BOTH, DRAIN };
  tag_use_t : enum { FREE, PENDING, ISSUED };

  tlp_t : record
    class  : class_t;
    stream : stream_t;
    kset   : set_t;
    key    : key_t;
    count  : count_t;
    seq    : seq_t;
    tag    : tag_t;
    read   : read_t;
    half   : half_t;
    fake   : boolean;
    replay : boolean;
  end;

  -- Host and controller view of a tag
  host_read_t : record
    use     : tag_use_t;
    stream  : stream_t;
    read    : read_t;
    sent    : halves_t;
    doomed  : boolean;
  end;

  stream_state_t : record
    enabled  : boolean;
    failed   : boolean;
    current  : set_t;
    rotation : rotate_t;
    switched : array [class_t] of boolean;
    count    : array [class_t] of count_t;
    queue    : array [slot_t] of slot_t;
    length   : 0..READ_SLOTS;
  end;

  tracker_t : record
    valid : boolean;
    slot  : slot_t;
  end;

  read_slot_t : record
    busy      : boolean;
    stream    : stream_t;
    tag       : tag_t;
    read      : read_t;
    received  : halves_t;
    dropped   : boolean;
    cancelled : boolean;
    window    : gen_t;
    mixed     : boolean;
    tainted   : boolean;
  end;

  write_slot_t : record
    busy    : boolean;
    stream  : stream_t;
    seq     : seq_t;
    window  : gen_t;
    fake    : boolean;
    tainted : boolean;
  end;

  window_t : record
    valid    : boolean;
    gen      : gen_t;
    revoking : boolean;
    old      : gen_t;
  end;

var
  -- Host and controller
  host_set    : array [stream_t] of array [class_t] of set_t;
  host_count  : array [stream_t] of array [class_t] of count_t;
  host_key    : array [set_t] of key_t;
  host_seq    : array [stream_t] of 0..WRITES;
  host_reads  : array [tag_t] of host_read_t;

  -- Link between the controller and the slice
  ingress     : array [0..DEPTH-1] of tlp_t;
  ingress_len : depth_t;

  -- Slice
  key         : array [set_t] of key_t;
  streams     : array [stream_t] of stream_state_t;
  tracker     : array [tag_t] of tracker_t;
  read_slots  : array [slot_t] of read_slot_t;
  write_slot  : write_slot_t;
  windows     : array [stream_t] of window_t;
  bursts      : array [stream_t] of array [gen_t] of 0..2;

  -- Budgets and history for the checks
  writes_left  : 0..WRITES;
  reads_left   : 0..READS;
  next_read    : 0..READS;
  next_key     : 0..KEYS;
  window_left  : 0..WINDOW_OPS;
  control_left : 0..CONTROLS;
  attacks_left : 0..ATTACKS;
  attacked     : array [stream_t] of boolean;
  last_seq     : array [stream_t] of seq_t;
  last_read    : array [stream_t] of read_t;

--------------------------------------------------------------------------------
-- Helpers
--------------------------------------------------------------------------------

function other(s : set_t) : set_t;
begin
  return 1 - s;
end;

function accepts(s : stream_t; c : class_t; k : set_t) : boolean;
begin
  if k = streams[s].current then
    return !(streams[s].rotation != IDLE & streams[s].switched[c]);
  end;
  return streams[s].rotation != IDLE;
end;

function set_in_use(k : set_t) : boolean;
begin
  for s : stream_t do
    if streams[s].current = k | (streams[s].rotation != IDLE & other(streams[s].current) = k) then
      return true;
    end;
  end;
  return false;
end;

function in_ingress_tag(t : tag_t) : boolean;
begin
  for i : 0..DEPTH-1 do
    if i < ingress_len & ingress[i].class = COMPLETION & !ingress[i].fake & ingress[i].tag = t then
      return true;
    end;
  end;
  return false;
end;

function in_ingress_set(s : stream_t; k : set_t) : boolean;
begin
  for i : 0..DEPTH-1 do
    if i < ingress_len & !ingress[i].fake & ingress[i].stream = s & ingress[i].kset = k then
      return true;
    end;
  end;
  return false;
end;

function in_ingress_stream(s : stream_t) : boolean;
begin
  for i : 0..DEPTH-1 do
    if i < ingress_len & !ingress[i].fake & ingress[i].stream = s then
      return true;
    end;
  end;
  return false;
end;

function draining() : boolean;
begin
  for s : stream_t do
    if streams[s].rotation = DRAIN then
      return true;
    end;
  end;
  return false;
end;

function free_read_slot() : boolean;
begin
  for i : slot_t do
    if !read_slots[i].busy then
      return true;
    end;
  end;
  return false;
end;

-- The fabric takes at most two bursts before it answers one.
function fabric_ready() : boolean;
var n : 0..2 * STREAMS * (WINDOW_OPS + 1) * 2;
begin
  n := 0;
  for s : stream_t do
    for g : gen_t do
      n := n + bursts[s][g];
    end;
  end;
  return n < 2;
end;

procedure push(p : tlp_t);
begin
  ingress[ingress_len] := p;
  ingress_len := ingress_len + 1;
end;

-- A replayed TLP is delivered a second time right after the original.
procedure pop();
begin
  if ingress[0].replay then
    ingress[0].replay := false;
    ingress[0].fake := true;
    return;
  end;
  for i : 0..DEPTH-1 do
    if i + 1 < DEPTH then
      ingress[i] := ingress[i + 1];
    end;
  end;
  undefine ingress[DEPTH - 1];
  ingress_len := ingress_len - 1;
end;

procedure free_read(i : slot_t);
begin
  undefine read_slots[i];
  read_slots[i].busy := false;
end;

procedure free_write();
begin
  undefine write_slot;
  write_slot.busy := false;
end;

-- The failed flag stays set until a start. Every slot of the stream that is still
-- held is marked so that a release after a later start can be caught.
procedure fail(s : stream_t);
begin
  assert attacked[s] "stream failed on genuine traffic";
  streams[s].failed := true;
  for i : slot_t do
    if read_slots[i].busy & read_slots[i].stream = s then
      read_slots[i].tainted := true;
    end;
  end;
  if write_slot.busy & write_slot.stream = s then
    write_slot.tainted := true;
  end;
end;

-- A completion counts toward its read whatever its outcome.
procedure count_completion(p : tlp_t; pass : boolean);
var i : slot_t;
begin
  if tracker[p.tag].valid then
    i := tracker[p.tag].slot;
    if read_slots[i].stream = p.stream then
      if p.half != read_slots[i].received then
        read_slots[i].dropped := true;
      end;
      if p.read != read_slots[i].read then
        read_slots[i].mixed := true;
      end;
      if pass & windows[p.stream].valid then
        if isundefined(read_slots[i].window) then
          read_slots[i].window := windows[p.stream].gen;
        elsif read_slots[i].window != windows[p.stream].gen then
          read_slots[i].dropped := true;
        end;
      else
        read_slots[i].dropped := true;
      end;
      if read_slots[i].received < 2 then
        read_slots[i].received := read_slots[i].received + 1;
      end;
      -- The tag is free once every DW of its read is accounted for.
      if read_slots[i].received = 2 then
        tracker[p.tag].valid := false;
        undefine tracker[p.tag].slot;
      end;
      return;
    end;
  end;

  -- Unrecorded tag or another stream's read (cause 4)
  assert p.fake | attacked[p.stream] | host_reads[p.tag].doomed | streams[p.stream].failed
    "genuine completion found no record";
end;

-- Authentication: key set, counter restart and MAC
function authenticate(p : tlp_t) : boolean;
var s : stream_t;
var pass : boolean;
begin
  s := p.stream;
  if !accepts(s, p.class, p.kset) then
    fail(s);
    return false;
  end;
  if p.kset != streams[s].current & !streams[s].switched[p.class] then
    streams[s].switched[p.class] := true;
    streams[s].count[p.class] := 1;
  end;
  pass := !p.fake & p.key = key[p.kset] & p.count = streams[s].count[p.class];
  if streams[s].count[p.class] < COUNT_MAX then
    streams[s].count[p.class] := streams[s].count[p.class] + 1;
  end;
  if !pass then
    fail(s);
  end;
  return pass;
end;

--------------------------------------------------------------------------------
-- Start state
--------------------------------------------------------------------------------

startstate
begin
  undefine ingress;
  undefine tracker;
  undefine read_slots;
  undefine write_slot;
  ingress_len := 0;

  key[0] := 0;
  key[1] := 0;
  host_key[0] := 0;
  host_key[1] := 0;
  next_key := 1;

  for s : stream_t do
    streams[s].enabled := true;
    streams[s].failed := false;
    streams[s].current := 0;
    streams[s].rotation := IDLE;
    undefine streams[s].queue;
    streams[s].length := 0;
    windows[s].valid := true;
    windows[s].gen := 0;
    windows[s].revoking := false;
    undefine windows[s].old;
    host_seq[s] := 0;
    attacked[s] := false;
    undefine last_seq[s];
    undefine last_read[s];
    for c : class_t do
      streams[s].switched[c] := false;
      streams[s].count[c] := 1;
      host_set[s][c] := 0;
      host_count[s][c] := 1;
    end;
    for g : gen_t do
      bursts[s][g] := 0;
    end;
  end;

  for t : tag_t do
    undefine host_reads[t];
    host_reads[t].use := FREE;
    tracker[t].valid := false;
  end;
  for i : slot_t do
    read_slots[i].busy := false;
  end;
  write_slot.busy := false;

  writes_left := WRITES;
  reads_left := READS;
  next_read := 0;
  window_left := WINDOW_OPS;
  control_left := CONTROLS;
  attacks_left := ATTACKS;
end;

--------------------------------------------------------------------------------
-- Host sender
--------------------------------------------------------------------------------

ruleset s : stream_t do
  rule "host sends a posted write"
    writes_left > 0 & ingress_len < DEPTH & host_count[s][POSTED] < COUNT_MAX
  ==>
  var p : tlp_t;
  begin
    undefine p;
    p.class := POSTED;
    p.stream := s;
    p.kset := host_set[s][POSTED];
    p.key := host_key[p.kset];
    p.count := host_count[s][POSTED];
    p.seq := host_seq[s];
    p.fake := false;
    p.replay := false;
    push(p);
    host_count[s][POSTED] := host_count[s][POSTED] + 1;
    host_seq[s] := host_seq[s] + 1;
    writes_left := writes_left - 1;
  end;
end;

ruleset t : tag_t do
  rule "host sends a completion"
    host_reads[t].use = ISSUED & host_reads[t].sent < 2 & ingress_len < DEPTH
    & host_count[host_reads[t].stream][COMPLETION] < COUNT_MAX
  ==>
  var p : tlp_t;
  var s : stream_t;
  begin
    s := host_reads[t].stream;
    undefine p;
    p.class := COMPLETION;
    p.stream := s;
    p.kset := host_set[s][COMPLETION];
    p.key := host_key[p.kset];
    p.count := host_count[s][COMPLETION];
    p.tag := t;
    p.read := host_reads[t].read;
    p.half := host_reads[t].sent;
    p.fake := false;
    p.replay := false;
    push(p);
    host_count[s][COMPLETION] := host_count[s][COMPLETION] + 1;
    host_reads[t].sent := host_reads[t].sent + 1;
  end;
end;

-- The sender moves a class to the new set once the rotation is requested.
ruleset s : stream_t; c : class_t do
  rule "host switches a class to the new set"
    streams[s].rotation = BOTH & host_set[s][c] = streams[s].current
  ==>
  begin
    host_set[s][c] := other(streams[s].current);
    host_count[s][c] := 1;
  end;
end;

-- The copy carries a counter that the slice has already used.
rule "attacker replays a TLP on the link"
  attacks_left > 0 & ingress_len > 0 & !ingress[0].fake
==>
begin
  ingress[0].replay := true;
  attacked[ingress[0].stream] := true;
  attacks_left := 0;
end;
--------------------------------------------------------------------------------
-- PCIe controller
--------------------------------------------------------------------------------

-- The record port carries one record at a time. A tag is reused only after
-- its previous read's completions have all been passed to the slice, or the
-- read was cancelled.
ruleset t : tag_t; s : stream_t do
  rule "controller makes a read record"
    host_reads[t].use = FREE & reads_left > 0
    & forall u : tag_t do host_reads[u].use != PENDING end
  ==>
  begin
    undefine host_reads[t];
    host_reads[t].use := PENDING;
    host_reads[t].stream := s;
    host_reads[t].read := next_read;
    host_reads[t].sent := 0;
    host_reads[t].doomed := false;
    next_read := next_read + 1;
    reads_left := reads_left - 1;
  end;
end;

ruleset t : tag_t do
  rule "controller frees a finished tag"
    host_reads[t].use = ISSUED & host_reads[t].sent = 2 & !in_ingress_tag(t)
  ==>
  begin
    undefine host_reads[t];
    host_reads[t].use := FREE;
  end;

  -- A completion timeout. The host sends nothing more for the read.
  rule "controller cancels a read"
    host_reads[t].use = ISSUED & host_reads[t].sent < 2 & !in_ingress_tag(t)
  ==>
  var i : slot_t;
  begin
    if tracker[t].valid then
      i := tracker[t].slot;
      read_slots[i].cancelled := true;
      tracker[t].valid := false;
      undefine tracker[t].slot;
    end;
    undefine host_reads[t];
    host_reads[t].use := FREE;
  end;
end;

--------------------------------------------------------------------------------
-- Slice: read records
--------------------------------------------------------------------------------

ruleset t : tag_t; i : slot_t do
  rule "slice takes a read record"
    host_reads[t].use = PENDING & !draining() & !read_slots[i].busy
    & forall j : slot_t do j < i -> read_slots[j].busy end
  ==>
  var s : stream_t;
  begin
    s := host_reads[t].stream;
    host_reads[t].use := ISSUED;
    assert !tracker[t].valid "tag still recorded when the controller reused it";
    if !streams[s].enabled then
      host_reads[t].doomed := true;
    else
      tracker[t].valid := true;
      tracker[t].slot := i;
      undefine read_slots[i];
      read_slots[i].busy := true;
      read_slots[i].stream := s;
      read_slots[i].tag := t;
      read_slots[i].read := host_reads[t].read;
      read_slots[i].received := 0;
      read_slots[i].dropped := false;
      read_slots[i].cancelled := false;
      read_slots[i].mixed := false;
      read_slots[i].tainted := false;
      streams[s].queue[streams[s].length] := i;
      streams[s].length := streams[s].length + 1;
    end;
  end;
end;

--------------------------------------------------------------------------------
-- Slice: ingress
--------------------------------------------------------------------------------

rule "slice takes a posted write"
  ingress_len > 0 & ingress[0].class = POSTED & !write_slot.busy
==>
var p : tlp_t;
var s : stream_t;
begin
  p := ingress[0];
  s := p.stream;
  pop();

  if !streams[s].enabled | streams[s].failed then
    return;
  end;
  if !authenticate(p) then
    return;
  end;
  if !windows[s].valid then
    return;
  end;

  write_slot.busy := true;
  write_slot.stream := s;
  write_slot.seq := p.seq;
  write_slot.window := windows[s].gen;
  write_slot.fake := p.fake;
  write_slot.tainted := false;
end;

rule "slice takes a completion"
  ingress_len > 0 & ingress[0].class = COMPLETION
==>
var p : tlp_t;
var s : stream_t;
begin
  p := ingress[0];
  s := p.stream;
  pop();

  if !streams[s].enabled | streams[s].failed then
    count_completion(p, false);
    return;
  end;
  count_completion(p, authenticate(p));
end;

--------------------------------------------------------------------------------
-- Slice: release and fabric
--------------------------------------------------------------------------------

rule "slice releases the posted write"
  write_slot.busy & fabric_ready()
==>
var s : stream_t;
begin
  s := write_slot.stream;
  if !streams[s].failed then
    assert !write_slot.fake "released a TLP the host did not send";
    assert !write_slot.tainted "released a write held when its stream failed";
    assert windows[s].valid & write_slot.window = windows[s].gen "released a write of a revoked window";
    assert isundefined(last_seq[s]) | write_slot.seq > last_seq[s] "posted write out of order or twice";
    last_seq[s] := write_slot.seq;
    bursts[s][write_slot.window] := bursts[s][write_slot.window] + 1;
  end;
  free_write();
end;

ruleset s : stream_t do
  rule "slice releases or drops the head read"
    streams[s].length > 0 & fabric_ready()
    & (read_slots[streams[s].queue[0]].received = 2 | read_slots[streams[s].queue[0]].cancelled)
  ==>
  var i : slot_t;
  begin
    i := streams[s].queue[0];
    if !read_slots[i].dropped & !read_slots[i].cancelled & !streams[s].failed then
      assert !read_slots[i].mixed "read released with another read's data";
      assert !read_slots[i].tainted "released a read held when its stream failed";
      assert windows[s].valid & read_slots[i].window = windows[s].gen "released a read of a revoked window";
      assert isundefined(last_read[s]) | read_slots[i].read > last_read[s] "reads released out of request order";
      last_read[s] := read_slots[i].read;
      bursts[s][read_slots[i].window] := bursts[s][read_slots[i].window] + 1;
    end;
    free_read(i);

    for j : slot_t do
      if j + 1 < streams[s].length then
        streams[s].queue[j] := streams[s].queue[j + 1];
      end;
    end;
    streams[s].length := streams[s].length - 1;
    undefine streams[s].queue[streams[s].length];
  end;

  rule "slice retires the old set"
    streams[s].rotation = DRAIN & streams[s].length = 0
  ==>
  begin
    streams[s].current := other(streams[s].current);
    streams[s].rotation := IDLE;
    for c : class_t do
      if !streams[s].switched[c] then
        streams[s].count[c] := 1;
      end;
      streams[s].switched[c] := false;
    end;
  end;
end;

ruleset s : stream_t; g : gen_t do
  rule "fabric answers a burst"
    bursts[s][g] > 0
  ==>
  begin
    bursts[s][g] := bursts[s][g] - 1;
  end;
end;

--------------------------------------------------------------------------------
-- Software
--------------------------------------------------------------------------------

ruleset s : stream_t do
  -- The new key goes to both ends before the request.
  rule "software requests a rotation"
    streams[s].enabled & !streams[s].failed & streams[s].rotation = IDLE
    & next_key < KEYS & !set_in_use(other(streams[s].current))
  ==>
  var k : set_t;
  begin
    k := other(streams[s].current);
    key[k] := next_key;
    host_key[k] := next_key;
    next_key := next_key + 1;
    streams[s].rotation := BOTH;
  end;

  rule "software retires the old set"
    streams[s].rotation = BOTH
    & forall c : class_t do host_set[s][c] != streams[s].current end
    & !in_ingress_set(s, streams[s].current)
  ==>
  begin
    streams[s].rotation := DRAIN;
  end;

  rule "software disables a stream"
    control_left > 0 & streams[s].enabled & !streams[s].failed
  ==>
  begin
    streams[s].enabled := false;
    control_left := control_left - 1;
  end;

  -- Software restarts a stream on a set that no other stream uses, after the
  -- sender has stopped the stream and its TLPs have arrived. Every slot that
  -- the stream still holds is dropped.
  ruleset k : set_t do
    rule "software starts a stream"
      control_left > 0 & (!streams[s].enabled | streams[s].failed) & next_key < KEYS
      & forall r : stream_t do r != s -> !(streams[r].current = k | (streams[r].rotation != IDLE & other(streams[r].current) = k)) end
      & !in_ingress_stream(s)
    ==>
    begin
      for i : slot_t do
        if read_slots[i].busy & read_slots[i].stream = s then
          read_slots[i].dropped := true;
        end;
      end;
      if write_slot.busy & write_slot.stream = s then
        free_write();
      end;
      key[k] := next_key;
      host_key[k] := next_key;
      next_key := next_key + 1;
      streams[s].enabled := true;
      streams[s].failed := false;
      streams[s].current := k;
      streams[s].rotation := IDLE;
      for c : class_t do
        streams[s].switched[c] := false;
        streams[s].count[c] := 1;
        host_set[s][c] := k;
        host_count[s][c] := 1;
      end;
      control_left := control_left - 1;
    end;
  end;

  -- A window write drops every unreleased TLP that matched the old entry and
  -- completes when the bursts already released for it have been answered.
  rule "software writes a window"
    window_left > 0 & !windows[s].revoking
  ==>
  var g : gen_t;
  begin
    g := windows[s].gen;
    for i : slot_t do
      if read_slots[i].busy & read_slots[i].stream = s & !isundefined(read_slots[i].window) then
        if read_slots[i].window = g then
          read_slots[i].dropped := true;
        end;
      end;
    end;
    if write_slot.busy & write_slot.stream = s & write_slot.window = g then
      free_write();
    end;
    windows[s].old := g;
    windows[s].revoking := true;
    windows[s].gen := g + 1;
    windows[s].valid := !windows[s].valid;
    window_left := window_left - 1;
  end;

  rule "window write completes"
    windows[s].revoking & bursts[s][windows[s].old] = 0
  ==>
  begin
    windows[s].revoking := false;
    undefine windows[s].old;
  end;
end;

--------------------------------------------------------------------------------
-- End of traffic
--------------------------------------------------------------------------------

function quiet() : boolean;
begin
  return ingress_len = 0
    & (forall t : tag_t do host_reads[t].use = FREE end)
    & (forall i : slot_t do !read_slots[i].busy end)
    & !write_slot.busy
    & (forall s : stream_t do streams[s].rotation != DRAIN & !windows[s].revoking end)
    & (forall s : stream_t do forall g : gen_t do bursts[s][g] = 0 end end);
end;

rule "traffic has ended"
  quiet()
==>
begin
end;

--------------------------------------------------------------------------------
-- Properties
--------------------------------------------------------------------------------

function reserved(s : stream_t) : 0..READ_SLOTS;
var n : 0..READ_SLOTS;
begin
  n := 0;
  for i : slot_t do
    if read_slots[i].busy & read_slots[i].stream = s then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "queue length is the stream's reserved slots"
  forall s : stream_t do streams[s].length = reserved(s) end;

liveness "every read is released or dropped"
  (forall t : tag_t do host_reads[t].use = FREE end) & (forall i : slot_t do !read_slots[i].busy end);

liveness "no rotation drains forever"
  forall s : stream_t do streams[s].rotation != DRAIN end;
