-- Zone state messages

const
  ZONES: 3;
  SLOTS: 2;
  BUFFERS: 1;
  GROUP: 2;
  CAPACITY: 2;
  APPENDS: 4;
  TAGS: 2;
  DATA_IDS: 2;
  DESC_WRITES: 2;
  FLUSH_RESET: true;

  -- Protocol options that the interface text leaves open. The defaults are the
  -- proposed rules, the other values reproduce the interface text as written.
  FLUSH_WAITS_RELEASE: true;
  SPILL_REFERENCE_KEPT: true;

  -- Deliberate faults, each removes one rule
  FAULT_NO_FILL_HOLD: false;
  FAULT_PROGRAM_BEFORE_B: false;
  FAULT_FREE_ON_REQUEST: false;

type
  zone_t: 0..ZONES-1;
  slot_t: 0..SLOTS-1;
  buffer_t: 0..BUFFERS-1;
  id_t: 0..DATA_IDS-1;
  desc_id_t: 0..DESC_WRITES-1;
  pointer_t: 0..CAPACITY;
  offset_t: 0..CAPACITY-1;
  unit_t: 0..GROUP-1;
  count_t: 0..GROUP;
  group_t: 0..(CAPACITY-1)/GROUP;
  reference_t: 0..APPENDS;
  inflight_t: 0..TAGS;

  spill_t: record
    valid: boolean;
    reference: reference_t;
    count: count_t;
  end;

  descriptor_t: record
    wp: pointer_t;
    spill: spill_t;
  end;

  context_t: record
    valid: boolean;
    zone: zone_t;
    slot: slot_t;
    wp: pointer_t;
  end;

  slot_state_t: enum { SLOT_FREE, SLOT_FILL, SLOT_VALID };
  fill_t: enum { FILL_WAIT, FILL_AR, FILL_R };

  slot_rec_t: record
    state: slot_state_t;
    zone: zone_t;
    desc: descriptor_t;
    dirty: boolean;
    owned: boolean;
    inflight: inflight_t;
    has_buffer: boolean;
    buffer: buffer_t;
    fill: fill_t;
    read_data: descriptor_t;
  end;

  tag_t: record
    zone: zone_t;
    slot: slot_t;
    accepted: boolean;
    offset: offset_t;
  end;

  write_state_t: enum { WRITE_IDLE, WRITE_SENT, WRITE_APPLIED };

  data_write_t: record
    state: write_state_t;
    buffer: buffer_t;
    unit: unit_t;
    group: group_t;
    tag: tag_t;
  end;

  desc_write_t: record
    state: write_state_t;
    zone: zone_t;
    desc: descriptor_t;
  end;

  buffer_state_t: enum { BUFFER_FREE, BUFFER_OPEN, BUFFER_REQUESTED };

  buffer_rec_t: record
    state: buffer_state_t;
    zone: zone_t;
    group: group_t;
    slot: slot_t;
    first: unit_t;
    issued: count_t;
    acked: count_t;
  end;

  cell_t: record
    valid: boolean;
    zone: zone_t;
    group: group_t;
  end;

  kind_t: enum { PROGRAM_QLC, PROGRAM_PSLC };

  request_t: record
    valid: boolean;
    kind: kind_t;
    zone: zone_t;
    group: group_t;
    first: unit_t;
    last: count_t;
    merge: spill_t;
    reference: reference_t;
  end;

  part_t: record
    valid: boolean;
    zone: zone_t;
    group: group_t;
    first: unit_t;
    count: count_t;
    merge: spill_t;
  end;

  mode_t: enum { MODE_RUN, MODE_FLUSH, MODE_HALTED };

var
  budget: 0..APPENDS;
  cmd_valid: boolean;
  cmd_zone: zone_t;
  ctx: context_t;
  slots: array[slot_t] of slot_rec_t;
  dram: array[zone_t] of descriptor_t;
  queue: array[inflight_t] of tag_t;
  queued: inflight_t;
  data_writes: array[id_t] of data_write_t;
  desc_writes: array[desc_id_t] of desc_write_t;
  buffers: array[buffer_t] of buffer_rec_t;
  buffer_data: array[buffer_t] of array[unit_t] of cell_t;
  requests: array[buffer_t] of request_t;
  parts: array[reference_t] of part_t;
  next_reference: reference_t;
  mode: mode_t;
  flush_done: boolean;
  given: array[zone_t] of pointer_t;

-- Helpers

function inflight_total(): inflight_t;
var n: inflight_t;
begin
  n := 0;
  for s: slot_t do
    n := n + slots[s].inflight;
  end;
  return n;
end;

function zone_held(z: zone_t): boolean;
begin
  return exists s: slot_t do slots[s].state != SLOT_FREE & slots[s].zone = z end;
end;

function victim_class(s: slot_t): 0..3;
begin
  if slots[s].state = SLOT_FREE then
    return 0;
  end;
  if slots[s].state != SLOT_VALID | slots[s].owned | slots[s].inflight > 0
     | slots[s].has_buffer then
    return 3;
  end;
  if slots[s].desc.wp = CAPACITY then
    return 1;
  end;
  return 2;
end;

function buffer_free(): boolean;
begin
  return exists b: buffer_t do buffers[b].state = BUFFER_FREE end;
end;

function partial_groups(): boolean;
begin
  return exists b: buffer_t do buffers[b].state = BUFFER_OPEN end;
end;

function pending_requests(): boolean;
begin
  return exists b: buffer_t do requests[b].valid end;
end;

function writes_idle(): boolean;
begin
  return (forall w: desc_id_t do desc_writes[w].state = WRITE_IDLE end)
       & (forall i: id_t do data_writes[i].state = WRITE_IDLE end);
end;

function desc_write_free(): boolean;
begin
  return exists w: desc_id_t do desc_writes[w].state = WRITE_IDLE end;
end;

function desc_write_pending(z: zone_t): boolean;
begin
  return exists w: desc_id_t do
    desc_writes[w].state != WRITE_IDLE & desc_writes[w].zone = z
  end;
end;

procedure send_desc_write(z: zone_t; d: descriptor_t);
var found: boolean;
begin
  found := false;
  for w: desc_id_t do
    if !found & desc_writes[w].state = WRITE_IDLE then
      desc_writes[w].state := WRITE_SENT;
      desc_writes[w].zone := z;
      desc_writes[w].desc := d;
      found := true;
    end;
  end;
  assert found "no free descriptor write entry";
end;

function head_needs_buffer(): boolean;
begin
  return queued > 0 & queue[0].accepted & !slots[queue[0].slot].has_buffer;
end;

-- Check that a chain of pSLC parts holds units 0 to count - 1 of a group
function chain_covers(z: zone_t; g: group_t; m: spill_t; count: count_t): boolean;
var link: spill_t;
var upto: count_t;
begin
  link := m;
  upto := count;
  for step: 0..GROUP do
    if upto = 0 then
      return true;
    end;
    if !link.valid then
      return false;
    end;
    if !parts[link.reference].valid | parts[link.reference].zone != z
       | parts[link.reference].group != g | parts[link.reference].count != upto
       | link.count != upto then
      return false;
    end;
    upto := parts[link.reference].first;
    link := parts[link.reference].merge;
  end;
  return false;
end;

procedure clear_slot(s: slot_t);
begin
  undefine slots[s];
  slots[s].state := SLOT_FREE;
  slots[s].dirty := false;
  slots[s].owned := false;
  slots[s].inflight := 0;
  slots[s].has_buffer := false;
end;

procedure clear_buffer(b: buffer_t);
begin
  undefine buffers[b];
  buffers[b].state := BUFFER_FREE;
end;

procedure clear_context();
begin
  undefine ctx;
  ctx.valid := false;
end;

procedure pop_queue();
begin
  for i: inflight_t do
    if i < queued - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  queued := queued - 1;
  undefine queue[queued];
end;

procedure send_request(b: buffer_t; kind: kind_t; merge: spill_t; reference: reference_t);
begin
  if requests[b].valid then
    error "program request for a buffer that the scheduler has not released";
  end;
  requests[b].valid := true;
  requests[b].kind := kind;
  requests[b].zone := buffers[b].zone;
  requests[b].group := buffers[b].group;
  requests[b].first := buffers[b].first;
  requests[b].last := buffers[b].first + buffers[b].issued;
  requests[b].merge := merge;
  if kind = PROGRAM_PSLC then
    requests[b].reference := reference;
    if parts[reference].valid then
      error "spill reference reused while the scheduler still holds its part";
    end;
    parts[reference].valid := true;
    parts[reference].zone := buffers[b].zone;
    parts[reference].group := buffers[b].group;
    parts[reference].first := buffers[b].first;
    parts[reference].count := buffers[b].first + buffers[b].issued;
    parts[reference].merge := merge;
  else
    undefine requests[b].reference;
  end;
  if FAULT_FREE_ON_REQUEST then
    clear_buffer(b);
  else
    buffers[b].state := BUFFER_REQUESTED;
  end;
end;

-- Spill one partial group
procedure spill(b: buffer_t);
var s: slot_t;
var entry: spill_t;
begin
  s := buffers[b].slot;
  assert slots[s].state = SLOT_VALID & slots[s].zone = buffers[b].zone
    "partial group without its descriptor slot";
  entry.valid := true;
  entry.reference := next_reference;
  entry.count := buffers[b].first + buffers[b].issued;
  send_request(b, PROGRAM_PSLC, slots[s].desc.spill, next_reference);
  next_reference := next_reference + 1;
  slots[s].desc.spill := entry;
  slots[s].dirty := true;
  slots[s].has_buffer := false;
  undefine slots[s].buffer;
end;

startstate
begin
  budget := APPENDS;
  cmd_valid := false;
  undefine cmd_zone;
  clear_context();
  for s: slot_t do
    clear_slot(s);
  end;
  for z: zone_t do
    dram[z].wp := 0;
    dram[z].spill.valid := false;
    undefine dram[z].spill.reference;
    undefine dram[z].spill.count;
    given[z] := 0;
  end;
  undefine queue;
  queued := 0;
  for i: id_t do
    undefine data_writes[i];
    data_writes[i].state := WRITE_IDLE;
  end;
  for w: desc_id_t do
    undefine desc_writes[w];
    desc_writes[w].state := WRITE_IDLE;
  end;
  for b: buffer_t do
    clear_buffer(b);
    for u: unit_t do
      undefine buffer_data[b][u];
      buffer_data[b][u].valid := false;
    end;
    undefine requests[b];
    requests[b].valid := false;
  end;
  for r: reference_t do
    undefine parts[r];
    parts[r].valid := false;
  end;
  next_reference := 0;
  mode := MODE_RUN;
  flush_done := false;
end;

-- Host commands

ruleset z: zone_t do
  rule "host sends append"
    mode = MODE_RUN & budget > 0 & !cmd_valid & inflight_total() < TAGS
  ==>
  begin
    cmd_valid := true;
    cmd_zone := z;
    budget := budget - 1;
  end;
end;

-- Assigner

rule "assign offset in context"
  cmd_valid & ctx.valid & ctx.zone = cmd_zone
==>
var t: tag_t;
begin
  t.zone := cmd_zone;
  t.slot := ctx.slot;
  if ctx.wp < CAPACITY then
    assert ctx.wp = given[cmd_zone] "offset given twice or skipped in a zone";
    t.accepted := true;
    t.offset := ctx.wp;
    given[cmd_zone] := given[cmd_zone] + 1;
    ctx.wp := ctx.wp + 1;
  else
    assert given[cmd_zone] = CAPACITY "append rejected below the zone capacity";
    t.accepted := false;
    undefine t.offset;
  end;
  queue[queued] := t;
  queued := queued + 1;
  slots[ctx.slot].inflight := slots[ctx.slot].inflight + 1;
  cmd_valid := false;
  undefine cmd_zone;
end;

rule "evict context"
  ctx.valid & ((cmd_valid & ctx.zone != cmd_zone)
               | (mode = MODE_FLUSH & !cmd_valid & inflight_total() = 0))
==>
var s: slot_t;
begin
  s := ctx.slot;
  if slots[s].state != SLOT_VALID | slots[s].zone != ctx.zone | !slots[s].owned then
    error "context written back into a slot that does not hold its zone";
  end;
  slots[s].desc.wp := ctx.wp;
  slots[s].dirty := true;
  slots[s].owned := false;
  clear_context();
end;

ruleset s: slot_t do
  rule "load context on cache hit"
    cmd_valid & !ctx.valid & slots[s].state = SLOT_VALID & slots[s].zone = cmd_zone
  ==>
  begin
    ctx.valid := true;
    ctx.zone := cmd_zone;
    ctx.slot := s;
    ctx.wp := slots[s].desc.wp;
    slots[s].owned := true;
  end;
end;

-- Descriptor cache

ruleset v: slot_t do
  rule "choose victim slot on miss"
    cmd_valid & !zone_held(cmd_zone) & victim_class(v) < 3
    & (forall s: slot_t do victim_class(s) >= victim_class(v) end)
    & !(slots[v].state = SLOT_VALID & slots[v].dirty & !desc_write_free())
  ==>
  begin
    if slots[v].state = SLOT_VALID & slots[v].dirty then
      send_desc_write(slots[v].zone, slots[v].desc);
    end;
    clear_slot(v);
    slots[v].state := SLOT_FILL;
    slots[v].zone := cmd_zone;
    slots[v].fill := FILL_WAIT;
  end;
end;

ruleset s: slot_t do
  rule "send fill on AR"
    slots[s].state = SLOT_FILL & slots[s].fill = FILL_WAIT
    & (FAULT_NO_FILL_HOLD
       | !desc_write_pending(slots[s].zone))
  ==>
  begin
    slots[s].fill := FILL_AR;
  end;

  rule "DRAM returns R"
    slots[s].state = SLOT_FILL & slots[s].fill = FILL_AR
  ==>
  begin
    slots[s].read_data := dram[slots[s].zone];
    slots[s].fill := FILL_R;
  end;

  rule "cache takes R"
    slots[s].state = SLOT_FILL & slots[s].fill = FILL_R
  ==>
  begin
    slots[s].desc := slots[s].read_data;
    undefine slots[s].read_data;
    undefine slots[s].fill;
    slots[s].state := SLOT_VALID;
  end;
end;

ruleset w: desc_id_t do
  rule "DRAM applies descriptor write"
    desc_writes[w].state = WRITE_SENT
  ==>
  begin
    dram[desc_writes[w].zone] := desc_writes[w].desc;
    desc_writes[w].state := WRITE_APPLIED;
  end;

  rule "descriptor write B"
    desc_writes[w].state = WRITE_APPLIED
  ==>
  begin
    undefine desc_writes[w];
    desc_writes[w].state := WRITE_IDLE;
  end;
end;

-- Drain

rule "drain discards rejected append"
  queued > 0 & !queue[0].accepted
==>
var s: slot_t;
begin
  s := queue[0].slot;
  assert slots[s].inflight > 0 "completion without an append in flight";
  slots[s].inflight := slots[s].inflight - 1;
  pop_queue();
end;

ruleset i: id_t do
  rule "drain writes unit"
    queued > 0 & queue[0].accepted & data_writes[i].state = WRITE_IDLE
    & (slots[queue[0].slot].has_buffer | buffer_free())
  ==>
  var t: tag_t;
  var s: slot_t;
  var b: buffer_t;
  var g: group_t;
  var u: unit_t;
  var found: boolean;
  begin
    t := queue[0];
    s := t.slot;
    g := t.offset / GROUP;
    u := t.offset % GROUP;
    if slots[s].state != SLOT_VALID | slots[s].zone != t.zone then
      error "tag names a descriptor slot that holds another zone";
    end;

    -- Take the zone's buffer or a free one
    if slots[s].has_buffer then
      b := slots[s].buffer;
      if buffers[b].state != BUFFER_OPEN | buffers[b].zone != t.zone
         | buffers[b].group != g | buffers[b].first + buffers[b].issued != u then
        error "unit does not continue its group buffer";
      end;
    else
      if !(u = 0 | (slots[s].desc.spill.valid & slots[s].desc.spill.count = u)) then
        error "unit arrives in the middle of a group that has no buffer and no spill";
      end;
      found := false;
      for c: buffer_t do
        if !found & buffers[c].state = BUFFER_FREE then
          b := c;
          found := true;
        end;
      end;
      buffers[b].state := BUFFER_OPEN;
      buffers[b].zone := t.zone;
      buffers[b].group := g;
      buffers[b].slot := s;
      buffers[b].first := u;
      buffers[b].issued := 0;
      buffers[b].acked := 0;
      slots[s].has_buffer := true;
      slots[s].buffer := b;
    end;

    buffers[b].issued := buffers[b].issued + 1;
    data_writes[i].state := WRITE_SENT;
    data_writes[i].buffer := b;
    data_writes[i].unit := u;
    data_writes[i].group := g;
    data_writes[i].tag := t;
    pop_queue();
  end;

  rule "DRAM applies unit write"
    data_writes[i].state = WRITE_SENT
  ==>
  var b: buffer_t;
  var u: unit_t;
  begin
    b := data_writes[i].buffer;
    u := data_writes[i].unit;
    buffer_data[b][u].valid := true;
    buffer_data[b][u].zone := data_writes[i].tag.zone;
    buffer_data[b][u].group := data_writes[i].group;
    data_writes[i].state := WRITE_APPLIED;
  end;

  rule "unit write B"
    data_writes[i].state = WRITE_APPLIED
  ==>
  var b: buffer_t;
  var s: slot_t;
  begin
    b := data_writes[i].buffer;
    if buffers[b].state = BUFFER_OPEN & buffers[b].zone = data_writes[i].tag.zone then
      buffers[b].acked := buffers[b].acked + 1;
    elsif !FAULT_PROGRAM_BEFORE_B & !FAULT_FREE_ON_REQUEST then
      error "B for a unit whose group buffer is not open";
    end;

    -- Retire the tag
    s := data_writes[i].tag.slot;
    if slots[s].state != SLOT_VALID | slots[s].zone != data_writes[i].tag.zone
       | slots[s].inflight = 0 then
      error "retired tag names a slot that does not hold its zone";
    end;
    slots[s].inflight := slots[s].inflight - 1;
    undefine data_writes[i];
    data_writes[i].state := WRITE_IDLE;
  end;
end;

ruleset b: buffer_t do
  rule "send QLC program request"
    buffers[b].state = BUFFER_OPEN
    & buffers[b].first + buffers[b].issued = GROUP
    & (buffers[b].acked = buffers[b].issued | FAULT_PROGRAM_BEFORE_B)
  ==>
  var s: slot_t;
  var merge: spill_t;
  begin
    s := buffers[b].slot;
    merge := slots[s].desc.spill;
    if buffers[b].first = 0 then
      undefine merge;
      merge.valid := false;
    end;

    -- Clear the spill map entry once its group is merged
    if slots[s].desc.spill.valid then
      undefine slots[s].desc.spill;
      slots[s].desc.spill.valid := false;
      slots[s].dirty := true;
    end;
    slots[s].has_buffer := false;
    undefine slots[s].buffer;
    send_request(b, PROGRAM_QLC, merge, 0);
  end;

  -- Spill when the drain head needs a buffer, or during a flush
  rule "spill partial group"
    buffers[b].state = BUFFER_OPEN
    & buffers[b].acked = buffers[b].issued
    & ((head_needs_buffer() & !buffer_free())
       | (mode = MODE_FLUSH & !cmd_valid & inflight_total() = 0))
  ==>
  begin
    if next_reference = APPENDS then
      error "model bound: more spills than the reference range holds";
    end;
    spill(b);
  end;
end;

-- Flash scheduler

ruleset b: buffer_t do
  rule "scheduler reads buffer and releases it"
    requests[b].valid
  ==>
  var r: reference_t;
  begin
    for u: unit_t do
      if u >= requests[b].first & u < requests[b].last then
        if !buffer_data[b][u].valid | buffer_data[b][u].zone != requests[b].zone
           | buffer_data[b][u].group != requests[b].group then
          error "scheduler reads a unit that is missing or belongs to another group";
        end;
      end;
    end;
    if !chain_covers(requests[b].zone, requests[b].group, requests[b].merge,
                     requests[b].first) then
      error "program request does not merge the spilled units of its group";
    end;

    -- Free the merged parts after a QLC program
    if requests[b].kind = PROGRAM_QLC & requests[b].merge.valid then
      r := requests[b].merge.reference;
      for step: 0..GROUP do
        if parts[r].valid then
          parts[r].valid := false;
          if parts[r].merge.valid then
            r := parts[r].merge.reference;
          end;
        end;
      end;
      for q: reference_t do
        if !parts[q].valid then
          undefine parts[q];
          parts[q].valid := false;
        end;
      end;
    end;
    undefine requests[b];
    requests[b].valid := false;

    -- Release the buffer
    if buffers[b].state = BUFFER_REQUESTED then
      clear_buffer(b);
      for u: unit_t do
        undefine buffer_data[b][u];
        buffer_data[b][u].valid := false;
      end;
    end;
  end;
end;

-- Flush, core reset and resume

rule "firmware writes FLUSH"
  FLUSH_RESET & mode = MODE_RUN & !flush_done
==>
begin
  mode := MODE_FLUSH;
end;

ruleset s: slot_t do
  rule "flush writes back dirty descriptor"
    mode = MODE_FLUSH & !cmd_valid & inflight_total() = 0 & !ctx.valid
    & !partial_groups()
    & slots[s].state = SLOT_VALID & slots[s].dirty & desc_write_free()
  ==>
  begin
    send_desc_write(slots[s].zone, slots[s].desc);
    slots[s].dirty := false;
  end;
end;

rule "flush done and core reset"
  mode = MODE_FLUSH & !cmd_valid & inflight_total() = 0 & !ctx.valid
  & !partial_groups() & writes_idle()
  & (forall s: slot_t do !(slots[s].state = SLOT_VALID & slots[s].dirty) end)
  & (!FLUSH_WAITS_RELEASE | !pending_requests())
==>
begin
  assert queued = 0 "core reset with appends queued";
  clear_context();
  for s: slot_t do
    clear_slot(s);
  end;
  for b: buffer_t do
    clear_buffer(b);
  end;
  if !SPILL_REFERENCE_KEPT then
    next_reference := 0;
  end;
  mode := MODE_HALTED;
  flush_done := true;
end;

rule "firmware writes RESUME"
  mode = MODE_HALTED
==>
begin
  mode := MODE_RUN;
end;

rule "idle"
  mode != MODE_FLUSH & !cmd_valid & queued = 0 & inflight_total() = 0 & writes_idle()
  & !pending_requests() & budget = 0
==>
begin
end;

-- Properties

invariant "zone held by at most one slot"
  forall s: slot_t do
    forall r: slot_t do
      (s != r & slots[s].state != SLOT_FREE & slots[r].state != SLOT_FREE)
      -> (slots[s].zone != slots[r].zone)
    end
  end;

invariant "context refers to a slot of its zone"
  ctx.valid -> (slots[ctx.slot].state = SLOT_VALID & slots[ctx.slot].zone = ctx.zone
                & slots[ctx.slot].owned);

invariant "owned slot has its context"
  forall s: slot_t do
    slots[s].owned -> (ctx.valid & ctx.slot = s)
  end;

invariant "partial group keeps its descriptor slot"
  forall b: buffer_t do
    buffers[b].state = BUFFER_OPEN
    -> (slots[buffers[b].slot].state = SLOT_VALID
        & slots[buffers[b].slot].zone = buffers[b].zone
        & slots[buffers[b].slot].has_buffer & slots[buffers[b].slot].buffer = b)
  end;

liveness "every append and request can finish"
  !cmd_valid & queued = 0 & inflight_total() = 0 & writes_idle() & !pending_requests()
  & mode != MODE_FLUSH;
