-- Assigner pipeline cycles

const
  ZONES: 2;
  CONTEXTS: 1;
  SLOTS: 1;
  TAGS: 2;
  MAX_LENGTH: 2;
  CAPACITY: 3;
  APPENDS: 3;
  STAGED_UNITS: 2;
  MAX_AGE: 15;
  LATENCY: 4;

  -- Deliberate faults, each removes one rule
  FAULT_DRAIN_SKIPS_ASSIGNED: false;
  FAULT_EVICT_UNDER_C2: false;
  FAULT_INFLIGHT_AT_C3: false;

type
  zone_t: 0..ZONES-1;
  context_index_t: 0..CONTEXTS-1;
  slot_t: 0..SLOTS-1;
  tag_t: 0..TAGS-1;
  length_t: 1..MAX_LENGTH;
  pointer_t: 0..CAPACITY;
  unit_index_t: 0..MAX_LENGTH-1;
  age_t: 0..MAX_AGE;
  inflight_t: 0..TAGS;
  staged_count_t: 0..STAGED_UNITS;
  due_count_t: 0..TAGS;

  op_t: record
    valid: boolean;
    tag: tag_t;
    zone: zone_t;
    length: length_t;
    context: context_index_t;
    slot: slot_t;
    offset: pointer_t;
    accepted: boolean;
    age: age_t;
    stalled: boolean;
  end;

  context_t: record
    valid: boolean;
    zone: zone_t;
    slot: slot_t;
    wp: pointer_t;
  end;

  slot_rec_t: record
    valid: boolean;
    zone: zone_t;
    wp: pointer_t;
    inflight: inflight_t;
  end;

  tag_entry_t: record
    assigned: boolean;
    slot: slot_t;
    offset: pointer_t;
    accepted: boolean;
  end;

  tag_ghost_t: record
    busy: boolean;
    zone: zone_t;
    length: length_t;
  end;

  unit_t: record
    tag: tag_t;
    index: unit_index_t;
  end;

  due_t: record
    tag: tag_t;
    staged: 0..MAX_LENGTH;
  end;

var
  budget: 0..APPENDS;
  c0: op_t;
  c1: op_t;
  c2: op_t;
  c3: op_t;
  contexts: array[context_index_t] of context_t;
  slots: array[slot_t] of slot_rec_t;
  dram: array[zone_t] of pointer_t;
  tags: array[tag_t] of tag_entry_t;
  ghost: array[tag_t] of tag_ghost_t;
  expected: array[tag_t] of pointer_t;
  staged: array[staged_count_t] of unit_t;
  staged_count: staged_count_t;
  due: array[due_count_t] of due_t;
  due_count: due_count_t;
  drained: array[tag_t] of 0..MAX_LENGTH;
  opening: boolean;
  opening_zone: zone_t;
  given: array[zone_t] of pointer_t;

-- Helpers

procedure clear_op(var op: op_t);
begin
  undefine op;
  op.valid := false;
end;

function match(z: zone_t): boolean;
begin
  return exists k: context_index_t do contexts[k].valid & contexts[k].zone = z end;
end;

function match_index(z: zone_t): context_index_t;
begin
  for k: context_index_t do
    if contexts[k].valid & contexts[k].zone = z then
      return k;
    end;
  end;
  error "no matching context";
end;

function free_tag_exists(): boolean;
begin
  return exists t: tag_t do !ghost[t].busy end;
end;

function free_tag(): tag_t;
begin
  for t: tag_t do
    if !ghost[t].busy then
      return t;
    end;
  end;
  error "no free tag";
end;

function slot_of(z: zone_t): slot_t;
begin
  for s: slot_t do
    if slots[s].valid & slots[s].zone = z then
      return s;
    end;
  end;
  error "zone has no slot";
end;

function slot_referenced(s: slot_t): boolean;
begin
  return exists k: context_index_t do contexts[k].valid & contexts[k].slot = s end;
end;

-- A context that C1 or C2 uses this cycle cannot be evicted
function context_in_use(k: context_index_t): boolean;
begin
  if c2.valid & c2.context = k & !FAULT_EVICT_UNDER_C2 then
    return true;
  end;
  if c1.valid & contexts[k].valid & contexts[k].zone = c1.zone then
    return true;
  end;
  return false;
end;

function slot_for_open(z: zone_t): boolean;
begin
  return (exists s: slot_t do slots[s].valid & slots[s].zone = z end)
       | (exists s: slot_t do
            !slots[s].valid
            | (slots[s].inflight = 0 & !slot_referenced(s))
          end);
end;

function age_next(a: age_t): age_t;
begin
  if a = MAX_AGE then
    return a;
  end;
  return a + 1;
end;

startstate
begin
  budget := APPENDS;
  clear_op(c0);
  clear_op(c1);
  clear_op(c2);
  clear_op(c3);
  for k: context_index_t do
    undefine contexts[k];
    contexts[k].valid := false;
  end;
  for s: slot_t do
    undefine slots[s];
    slots[s].valid := false;
    slots[s].inflight := 0;
  end;
  for z: zone_t do
    dram[z] := 0;
    given[z] := 0;
  end;
  for t: tag_t do
    undefine tags[t];
    tags[t].assigned := false;
    undefine ghost[t];
    ghost[t].busy := false;
    undefine expected[t];
    drained[t] := 0;
  end;
  undefine staged;
  staged_count := 0;
  undefine due;
  due_count := 0;
  opening := false;
  undefine opening_zone;
end;

-- One core clock cycle. The inputs are a command, a data unit from ingress,
-- a drain step and the end of a descriptor fill.
ruleset send: boolean; z: zone_t; len: length_t; data: boolean; drain: boolean;
        fill: boolean do
  rule "clock"
    (send | (z = 0 & len = 1))
    & (!send | (budget > 0 & free_tag_exists()))
  ==>
  var n1: op_t;
  var n2: op_t;
  var stall: boolean;
  var found: boolean;
  var k: context_index_t;
  var t: tag_t;
  var s: slot_t;
  var wp: pointer_t;
  var u: unit_t;
  var next_contexts: array[context_index_t] of context_t;
  var next_slots: array[slot_t] of slot_rec_t;
  var next_tags: array[tag_t] of tag_entry_t;
  begin
    next_contexts := contexts;
    next_slots := slots;
    next_tags := tags;
    clear_op(n1);
    clear_op(n2);

    -- C3 writes the tag entry and sets its assigned flag
    if c3.valid then
      t := c3.tag;
      next_tags[t].assigned := true;
      next_tags[t].slot := c3.slot;
      next_tags[t].offset := c3.offset;
      next_tags[t].accepted := c3.accepted;
      if FAULT_INFLIGHT_AT_C3 then
        next_slots[c3.slot].inflight := next_slots[c3.slot].inflight + 1;
      end;
      if !c3.stalled then
        assert c3.age + 1 = LATENCY "append without contention missed the tag store latency";
      end;
    end;

    -- C2 selects the write pointer, checks capacity and writes it back
    if c2.valid then
      k := c2.context;
      if !contexts[k].valid | contexts[k].zone != c2.zone then
        error "C2 uses a context that no longer holds its zone";
      end;
      n2 := c2;
      wp := contexts[k].wp;
      n2.slot := contexts[k].slot;
      if wp + c2.length <= CAPACITY then
        assert wp = given[c2.zone] "offset given twice or skipped in a zone";
        n2.offset := wp;
        n2.accepted := true;
        expected[c2.tag] := wp;
        given[c2.zone] := wp + c2.length;
        next_contexts[k].wp := wp + c2.length;
      else
        n2.offset := wp;
        n2.accepted := false;
      end;
      if !FAULT_INFLIGHT_AT_C3 then
        next_slots[n2.slot].inflight := next_slots[n2.slot].inflight + 1;
      end;
      n2.age := age_next(n2.age);
    end;

    -- C1 compares the zone with every context, a miss stalls C0 and C1
    stall := false;
    if c1.valid then
      if match(c1.zone) then
        n1 := c1;
        n1.context := match_index(c1.zone);
        n1.age := age_next(n1.age);
      else
        stall := true;
        if !opening then
          opening := true;
          opening_zone := c1.zone;
        end;
      end;
    end;

    -- Evict a context that C1 and C2 do not use
    if opening & !(exists r: context_index_t do !contexts[r].valid end) then
      found := false;
      for r: context_index_t do
        if !found & !context_in_use(r) then
          k := r;
          found := true;
        end;
      end;
      if found then
        next_slots[contexts[k].slot].wp := contexts[k].wp;
        undefine next_contexts[k];
        next_contexts[k].valid := false;
      end;

    -- Fill ends, so the slot and a free context are loaded
    elsif opening & fill & slot_for_open(opening_zone) then
      found := false;
      for r: slot_t do
        if !found & slots[r].valid & slots[r].zone = opening_zone then
          s := r;
          found := true;
        end;
      end;
      for r: slot_t do
        if !found & !slots[r].valid then
          s := r;
          found := true;
        end;
      end;
      for r: slot_t do
        if !found & slots[r].inflight = 0 & !slot_referenced(r) then
          s := r;
          found := true;
        end;
      end;
      if !(slots[s].valid & slots[s].zone = opening_zone) then
        if slots[s].valid then
          dram[slots[s].zone] := slots[s].wp;
        end;
        next_slots[s].valid := true;
        next_slots[s].zone := opening_zone;
        next_slots[s].wp := dram[opening_zone];
        next_slots[s].inflight := 0;
      end;
      found := false;
      for r: context_index_t do
        if !found & !contexts[r].valid then
          k := r;
          found := true;
        end;
      end;
      next_contexts[k].valid := true;
      next_contexts[k].zone := opening_zone;
      next_contexts[k].slot := s;
      next_contexts[k].wp := next_slots[s].wp;
      opening := false;
      undefine opening_zone;
    end;

    -- Drain takes the oldest staged unit once its tag entry is assigned
    if drain & staged_count > 0 then
      u := staged[0];
      t := u.tag;
      if tags[t].assigned | FAULT_DRAIN_SKIPS_ASSIGNED then
        if !tags[t].assigned then
          error "drain reads a tag entry that C3 has not written";
        end;
        s := tags[t].slot;
        if !slots[s].valid | slots[s].zone != ghost[t].zone then
          error "tag entry names a slot that holds another zone";
        end;
        if tags[t].accepted & tags[t].offset != expected[t] then
          error "tag entry holds another append's offset";
        end;
        drained[t] := drained[t] + 1;
        for i: 0..STAGED_UNITS-1 do
          if i < staged_count - 1 then
            staged[i] := staged[i + 1];
          end;
        end;
        staged_count := staged_count - 1;
        undefine staged[staged_count];

        -- Retire the tag after its last unit
        if drained[t] = ghost[t].length then
          assert next_slots[s].inflight > 0 "retire without an append in flight";
          next_slots[s].inflight := next_slots[s].inflight - 1;
          undefine next_tags[t];
          next_tags[t].assigned := false;
          undefine ghost[t];
          ghost[t].busy := false;
          undefine expected[t];
          drained[t] := 0;
        end;
      end;
    end;

    -- Ingress stages the next unit of the oldest command with data due
    if data & due_count > 0 & staged_count < STAGED_UNITS then
      t := due[0].tag;
      staged[staged_count].tag := t;
      staged[staged_count].index := due[0].staged;
      staged_count := staged_count + 1;
      due[0].staged := due[0].staged + 1;
      if due[0].staged = ghost[t].length then
        for i: 0..TAGS-1 do
          if i < due_count - 1 then
            due[i] := due[i + 1];
          end;
        end;
        due_count := due_count - 1;
        undefine due[due_count];
      end;
    end;

    -- Advance the stages, a stall holds C0 and C1 and leaves C2 empty
    c3 := n2;
    if stall then
      clear_op(c2);
      c1.stalled := true;
      c1.age := age_next(c1.age);
      if c0.valid then
        c0.stalled := true;
        c0.age := age_next(c0.age);
      end;
    else
      c2 := n1;
      c1 := c0;
      if c1.valid then
        c1.age := age_next(c1.age);
      end;
      clear_op(c0);
    end;

    -- C0 registers a command when it is free
    if send & !c0.valid then
      t := free_tag();
      c0.valid := true;
      c0.tag := t;
      c0.zone := z;
      c0.length := len;
      c0.age := 0;
      c0.stalled := false;
      ghost[t].busy := true;
      ghost[t].zone := z;
      ghost[t].length := len;
      due[due_count].tag := t;
      due[due_count].staged := 0;
      due_count := due_count + 1;
      budget := budget - 1;
    end;

    contexts := next_contexts;
    slots := next_slots;
    tags := next_tags;
  end;
end;

-- Properties

invariant "zone in at most one context"
  forall j: context_index_t do
    forall k: context_index_t do
      (j != k & contexts[j].valid & contexts[k].valid) -> contexts[j].zone != contexts[k].zone
    end
  end;

invariant "zone in at most one slot"
  forall r: slot_t do
    forall s: slot_t do
      (r != s & slots[r].valid & slots[s].valid) -> slots[r].zone != slots[s].zone
    end
  end;

invariant "context refers to the slot of its zone"
  forall k: context_index_t do
    contexts[k].valid -> (slots[contexts[k].slot].valid
                          & slots[contexts[k].slot].zone = contexts[k].zone)
  end;

liveness "every append completes"
  !c0.valid & !c1.valid & !c2.valid & !c3.valid & staged_count = 0 & due_count = 0
  & (forall t: tag_t do !ghost[t].busy end);
