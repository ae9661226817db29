const
  ADDRESSES: 2;
  SRAMS: 1;                      -- address a lies in SRAM a mod SRAMS
  BUFFER_ENTRIES: 2;             -- 8 in the design, 2 is the smallest size where requests overlap and intake can stall
  LINE_MAX: 3;
  NOTIONAL: 1;
  ADJUST_STEP: 2;
  RAW_VALUE: 1;

  RESERVE_BY_ADDRESS: 0;
  STOP_WHEN_FULL: 1;
  INTAKE_RULE: RESERVE_BY_ADDRESS;
  DRAIN_GUARD: true;
  MERGE_KEEPS_ENTRY: true;
  FORWARD_IN_B1: true;
  SCREENS_ONLY: false;
  CHOICE_SEES_HEAD: true;        -- the choice avoids the head's SRAM, and intake cancels a write into it

type
  address: 0 .. ADDRESSES - 1;
  entry_index: 0 .. BUFFER_ENTRIES - 1;
  line: 0 .. LINE_MAX;
  op_kind: enum { SCREEN, ADJUST_DOWN, ADJUST_UP, LINE_WRITE, RAW_WRITE, RAW_READ };
  request: record
    kind: op_kind;
    addr: address;
  end;

  stage_b0: record
    valid: boolean;
    req: request;
  end;

  stage_b1: record
    valid: boolean;
    req: request;
    sram_data: line;
    hit: boolean;                -- buffer lookup made in B0
    hit_entry: entry_index;
  end;

  stage_b2: record
    valid: boolean;
    req: request;
    value: line;                 -- selected in B1
  end;

  written_line: record
    valid: boolean;
    addr: address;
    value: line;
  end;

var
  queue: request;                -- input queue head, refilled in the cycle it is taken
  queued: boolean;

  b0: stage_b0;
  b1: stage_b1;
  b2: stage_b2;
  last_write: written_line;      -- B2 result of the previous cycle

  buffer: array [entry_index] of written_line;
  fresh: array [entry_index] of boolean;   -- loaded at the end of the previous cycle
  pin: written_line;                        -- SRAM input registers, written at the end of this cycle
  sram: array [address] of line;

  reference: array [address] of line;   -- ghost, operations applied in order as they leave B2

-- OPERATIONS
function sram_of(a: address): 0 .. SRAMS - 1;
begin
  return a % SRAMS;
end;

function is_raw(kind: op_kind): boolean;
begin
  return kind = RAW_WRITE | kind = RAW_READ;
end;

function apply(kind: op_kind; value: line): line;
begin
  switch kind
  case SCREEN:
    if value >= NOTIONAL then return value - NOTIONAL; end;
    return value;
  case ADJUST_DOWN:
    if value < ADJUST_STEP then return 0; end;
    return value - ADJUST_STEP;
  case ADJUST_UP:
    if value + ADJUST_STEP > LINE_MAX then return LINE_MAX; end;
    return value + ADJUST_STEP;
  case LINE_WRITE:
    return LINE_MAX;
  case RAW_WRITE:
    return RAW_VALUE;
  else
    return value;
  end;
end;

function changes_line(kind: op_kind; value: line): boolean;
begin
  switch kind
  case SCREEN:
    return value >= NOTIONAL;
  case ADJUST_DOWN, ADJUST_UP, LINE_WRITE:
    return true;
  else
    return false;
  end;
end;

-- WRITE BUFFER
function entries_free(): 0 .. BUFFER_ENTRIES;
var n: 0 .. BUFFER_ENTRIES;
begin
  n := 0;
  for e: entry_index do
    if !buffer[e].valid then n := n + 1; end;
  end;
  return n;
end;

function buffered(a: address): boolean;
begin
  return exists e: entry_index do buffer[e].valid & buffer[e].addr = a end;
end;

function buffer_empty(): boolean;
begin
  return forall e: entry_index do !buffer[e].valid end;
end;

-- DRAIN CHOICE
-- Made from registered state a cycle before the write. Every request of the model reads an SRAM,
-- so the queue head does whenever it is valid.
function eligible(e: entry_index): boolean;
begin
  if !buffer[e].valid | fresh[e] then return false; end;
  if DRAIN_GUARD & b0.valid & !is_raw(b0.req.kind) & b0.req.addr = buffer[e].addr then return false; end;
  return true;
end;

function other_sram(e: entry_index): boolean;
begin
  return eligible(e) & queued & sram_of(buffer[e].addr) != sram_of(queue.addr);
end;

function candidate(e: entry_index): boolean;
begin
  if CHOICE_SEES_HEAD & exists f: entry_index do other_sram(f) end then
    return other_sram(e);
  end;
  return eligible(e);
end;

function choice_made(): boolean;
begin
  return exists e: entry_index do candidate(e) end;
end;

-- The head's intake cancels a choice that it left in the head's SRAM.
function cancelled(taking: boolean): boolean;
begin
  return CHOICE_SEES_HEAD & taking & !exists e: entry_index do other_sram(e) end;
end;

-- INTAKE
function pipeline_empty(): boolean;
begin
  return !b0.valid & !b1.valid & !b2.valid;
end;

function raw_in_flight(): boolean;
begin
  return (b0.valid & is_raw(b0.req.kind)) | (b1.valid & is_raw(b1.req.kind)) |
         (b2.valid & is_raw(b2.req.kind));
end;

function needs_entry(a: address; ahead: 0 .. 2): boolean;
begin
  -- A request needs no new entry when its address is buffered or an older request has the same address.
  if buffered(a) then return false; end;
  if ahead >= 1 & b2.valid & b2.req.addr = a then return false; end;
  if ahead >= 2 & b1.valid & b1.req.addr = a then return false; end;
  return true;
end;

function entries_reserved(): 1 .. 4;
var n: 1 .. 4;
begin
  n := 1;
  if b2.valid & needs_entry(b2.req.addr, 0) then n := n + 1; end;
  if b1.valid & needs_entry(b1.req.addr, 1) then n := n + 1; end;
  if b0.valid & needs_entry(b0.req.addr, 2) then n := n + 1; end;
  return n;
end;

function intake_allowed(head: request): boolean;
begin
  if raw_in_flight() then return false; end;
  if is_raw(head.kind) then
    return pipeline_empty() & buffer_empty();
  end;
  if INTAKE_RULE = STOP_WHEN_FULL then
    return entries_free() > 0;
  end;
  return entries_free() >= entries_reserved();
end;

-- ONE CLOCK CYCLE
procedure clock(arrive: boolean; incoming: request; pick: entry_index);
var
  drain: boolean;
  operand_value: line;
  result: line;
  writes: boolean;
  b1_value: line;
  hit: boolean;
  hit_entry: entry_index;
  merge_entry: entry_index;
  merged: boolean;
  allocated: boolean;
  next_buffer: array [entry_index] of written_line;
  next_write: written_line;
  raw_write: boolean;
  intake: boolean;
  head: request;
  next_fresh: array [entry_index] of boolean;
  next_pin: written_line;
begin
  -- INTAKE, from registered state
  intake := false;
  if queued then
    head := queue;
    intake := intake_allowed(head);
    cover "intake held by the buffer rule" !intake & !raw_in_flight() & !is_raw(head.kind);
    cover "raw request waits for the drain" !intake & is_raw(head.kind) & pipeline_empty();
  end;
  drain := choice_made() & !cancelled(intake);
  cover "intake cancels the chosen write" choice_made() & cancelled(intake);

  -- PIN WRITE of the choice made in the previous cycle
  if pin.valid then
    assert !(b0.valid & sram_of(b0.req.addr) = sram_of(pin.addr)) "pin write and B0 read on one SRAM";
    sram[pin.addr] := pin.value;
  end;

  undefine next_write;
  next_write.valid := false;
  writes := false;
  raw_write := false;

  -- B2 check and update
  if b2.valid then
    if is_raw(b2.req.kind) then
      if b2.req.kind = RAW_WRITE then
        raw_write := true;
        reference[b2.req.addr] := RAW_VALUE;
      else
        assert b2.value = reference[b2.req.addr] "raw read returns the reference value";
      end;
    else
      operand_value := b2.value;
      if !FORWARD_IN_B1 then
        -- Self-bypass and buffer read in B2, as first planned
        if last_write.valid & last_write.addr = b2.req.addr then
          operand_value := last_write.value;
        elsif buffered(b2.req.addr) then
          for e: entry_index do
            if buffer[e].valid & buffer[e].addr = b2.req.addr then
              operand_value := buffer[e].value;
            end;
          end;
        end;
      end;

      if b2.req.kind = SCREEN & changes_line(SCREEN, operand_value) then
        assert reference[b2.req.addr] >= NOTIONAL "grant beyond the line";
      end;
      assert operand_value = reference[b2.req.addr] "B2 works on the latest value";
      cover "screen skipped" b2.req.kind = SCREEN & operand_value < NOTIONAL;
      cover "adjust clamped at zero" b2.req.kind = ADJUST_DOWN & operand_value < ADJUST_STEP;
      cover "adjust clamped at the maximum" b2.req.kind = ADJUST_UP & operand_value + ADJUST_STEP > LINE_MAX;
      result := apply(b2.req.kind, operand_value);
      writes := changes_line(b2.req.kind, operand_value);
      reference[b2.req.addr] := apply(b2.req.kind, reference[b2.req.addr]);
      if writes then
        next_write.valid := true;
        next_write.addr := b2.req.addr;
        next_write.value := result;
      end;
    end;
  end;

  -- B1 forwarding select
  if b1.valid then
    if is_raw(b1.req.kind) | !FORWARD_IN_B1 then
      b1_value := b1.sram_data;
    elsif b2.valid & !is_raw(b2.req.kind) & b2.req.addr = b1.req.addr then
      cover "B1 takes the result leaving B2" true;
      b1_value := result;
    elsif last_write.valid & last_write.addr = b1.req.addr then
      cover "B1 takes the previous B2 result" true;
      b1_value := last_write.value;
    elsif b1.hit then
      cover "B1 takes a buffer entry" true;
      assert buffer[b1.hit_entry].valid & buffer[b1.hit_entry].addr = b1.req.addr
        "forwarded entry still holds its address";
      b1_value := buffer[b1.hit_entry].value;
    else
      b1_value := b1.sram_data;
    end;
  end;

  -- B0 lookup
  hit := false;
  if b0.valid then
    for e: entry_index do
      if buffer[e].valid & buffer[e].addr = b0.req.addr then
        hit := true;
        hit_entry := e;
      end;
    end;
  end;

  -- WRITE BUFFER choice, merge and allocation
  cover "choice held by the lookup"
    exists e: entry_index do buffer[e].valid & !fresh[e] & !eligible(e) end;
  next_buffer := buffer;
  undefine next_pin;
  next_pin.valid := false;
  for e: entry_index do next_fresh[e] := false; end;
  if drain then
    assert candidate(pick) "chosen entry not a candidate";
    next_pin := buffer[pick];
    undefine next_buffer[pick];
    next_buffer[pick].valid := false;
    cover "pin write meets a request in B2 on its address" b1.valid & b1.req.addr = buffer[pick].addr;
  end;
  if writes then
    merged := false;
    for e: entry_index do
      if buffer[e].valid & buffer[e].addr = next_write.addr then
        merged := true;
        merge_entry := e;
      end;
    end;
    if merged then
      cover "write merged" true;
      next_fresh[merge_entry] := true;
      if !(drain & pick = merge_entry) then
        next_buffer[merge_entry].value := next_write.value;
      elsif MERGE_KEEPS_ENTRY then
        -- The drain writes the older word, and the entry stays valid with the merged one.
        cover "merge into a draining entry" true;
        next_buffer[merge_entry] := next_write;
      end;
    else
      allocated := false;
      for e: entry_index do
        if !allocated & !buffer[e].valid then
          allocated := true;
          next_fresh[e] := true;
          next_buffer[e] := next_write;
        end;
      end;
      assert allocated "write buffer overflow";
    end;
  end;
  -- A raw write loads the pin registers at the end of its B2 cycle.
  if raw_write then
    assert !drain & !intake "SRAM port taken by a raw write";
    next_pin.valid := true;
    next_pin.addr := b2.req.addr;
    next_pin.value := RAW_VALUE;
  end;

  -- ADVANCE
  if b1.valid then
    b2.valid := true;
    b2.req := b1.req;
    b2.value := b1_value;
  else
    undefine b2;
    b2.valid := false;
  end;

  if b0.valid then
    b1.valid := true;
    b1.req := b0.req;
    b1.sram_data := sram[b0.req.addr];
    b1.hit := hit;
    if hit then b1.hit_entry := hit_entry; else undefine b1.hit_entry; end;
  else
    undefine b1;
    b1.valid := false;
  end;

  if intake then
    b0.valid := true;
    b0.req := head;
    undefine queue;
    queued := false;
  else
    undefine b0;
    b0.valid := false;
  end;

  buffer := next_buffer;
  fresh := next_fresh;
  pin := next_pin;
  last_write := next_write;

  -- INPUT QUEUE
  if arrive then
    assert !queued "input queue overflow";
    queue := incoming;
    queued := true;
  end;
end;

startstate "reset"
begin
  undefine queue;
  queued := false;
  undefine b0;
  b0.valid := false;
  undefine b1;
  b1.valid := false;
  undefine b2;
  b2.valid := false;
  undefine last_write;
  last_write.valid := false;
  for e: entry_index do
    undefine buffer[e];
    buffer[e].valid := false;
    fresh[e] := false;
  end;
  undefine pin;
  pin.valid := false;
  for a: address do
    sram[a] := LINE_MAX;
    reference[a] := LINE_MAX;
  end;
end;

-- CYCLES
function intake_now(): boolean;
begin
  return queued & intake_allowed(queue);
end;

-- The design takes the lowest candidate, and the model any of them.
function drain_choice(pick: entry_index): boolean;
begin
  if choice_made() then
    return candidate(pick);
  end;
  return pick = 0;
end;

ruleset pick: entry_index do
  rule "idle cycle"
    drain_choice(pick)
  ==>
  var none: request;
  begin
    undefine none;
    clock(false, none, pick);
  end;
end;

ruleset kind: op_kind; a: address; pick: entry_index do
  rule "cycle with a request"
    (!queued | intake_now()) &
    (SCREENS_ONLY -> kind = SCREEN) &
    drain_choice(pick)
  ==>
  var incoming: request;
  begin
    incoming.kind := kind;
    incoming.addr := a;
    clock(true, incoming, pick);
  end;
end;

-- PROPERTIES
invariant "every line matches the reference"
  forall a: address do
    (buffered(a) -> exists e: entry_index do
       buffer[e].valid & buffer[e].addr = a & buffer[e].value = reference[a] end) &
    (!buffered(a) & pin.valid & pin.addr = a -> pin.value = reference[a]) &
    (!buffered(a) & !(pin.valid & pin.addr = a) -> sram[a] = reference[a])
  end;

invariant "one entry per address"
  forall e: entry_index do forall f: entry_index do
    (e != f & buffer[e].valid & buffer[f].valid) -> buffer[e].addr != buffer[f].addr
  end end;

liveness "pipeline empties"
  !queued & pipeline_empty() & buffer_empty() & !pin.valid;
