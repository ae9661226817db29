const
  QUOTE_SLOTS: 2;                -- 4 in the design, 2 is the smallest size that leaves stale quotes
  WALK_QUOTES: 3;                -- quotes the book offers one walk at most
  ORDER_UNITS: 2;
  REQUEST_DEPTH: 3;              -- book request link records in flight
  QUOTE_DEPTH: QUOTE_SLOTS + 2;  -- credited quotes plus one END per walk
  BANK_CREDITS: 2;
  BANK_STAGES: 2;
  CREDITS_AT_RESET: 0;

  REUSE_AFTER_ANSWERS: 0;
  REUSE_AFTER_END: 1;
  REUSE_AT_ONCE: 2;
  WALK_REUSE: REUSE_AFTER_ANSWERS;
  SHARED_FIFO: false;
  BOOK_DROPS_LATE_CREDIT: true;

type
  walk_bit: 0 .. 1;
  order_id: 0 .. 3;              -- ghost, walk bit is its low bit
  quote_seq: 0 .. WALK_QUOTES - 1;
  units: 0 .. ORDER_UNITS;
  slot_count: 0 .. QUOTE_SLOTS;

  request_kind: enum { OPEN, RESULT, CREDIT };
  request: record
    kind: request_kind;
    walk: walk_bit;
    credits: slot_count;         -- OPEN, CREDIT
    last: boolean;               -- RESULT
    consumed: units;             -- RESULT
    order: order_id;             -- OPEN, ghost
    seq: quote_seq;              -- RESULT, ghost
  end;

  quote_kind: enum { QUOTE, END_OF_WALK };
  quote: record
    kind: quote_kind;
    walk: walk_bit;
    quantity: units;
    order: order_id;             -- ghost
    seq: quote_seq;              -- ghost
  end;

  order_slot: record
    present: boolean;
    order: order_id;
    remaining: units;
    opened: boolean;
  end;

  buffered_quote: record
    walk: walk_bit;
    quantity: units;
    order: order_id;
    seq: quote_seq;
    screening: boolean;
  end;

  book_phase: enum { IDLE, LIVE, ENDED, CLOSED };
  book_walk: record
    phase: book_phase;
    order: order_id;
    credits: slot_count;
    sent: 0 .. WALK_QUOTES;
    answered: 0 .. WALK_QUOTES;
    last_seen: boolean;
  end;

  requester: enum { CONTEXT, CONFIG };
  bank_request: record
    tag: requester;
    order: order_id;             -- ghost
    seq: quote_seq;              -- ghost
  end;

var
  -- LINKS
  request_link: array [0 .. REQUEST_DEPTH - 1] of request;
  request_count: 0 .. REQUEST_DEPTH;
  quote_link: array [0 .. QUOTE_DEPTH - 1] of quote;
  quote_count: 0 .. QUOTE_DEPTH;

  -- CONTEXT
  current_order: order_slot;
  next_order: order_slot;
  next_id: order_id;
  walk_open: array [walk_bit] of boolean;    -- OPEN sent, END not yet received
  last_sent: array [walk_bit] of boolean;    -- RESULT with last sent
  outstanding: array [walk_bit] of slot_count;
  buffer: array [0 .. QUOTE_SLOTS - 1] of buffered_quote;
  buffered: slot_count;
  screen_busy: boolean;
  response_valid: boolean;
  response_grant: boolean;

  -- BOOK ENGINE
  book: array [walk_bit] of book_walk;

  -- CROSSBAR AND BANK
  bank_credit: 0 .. BANK_CREDITS;
  bank_in_reset: boolean;
  bank_owed: 0 .. BANK_CREDITS;
  bank_queue: array [0 .. BANK_CREDITS - 1] of bank_request;
  bank_queue_count: 0 .. BANK_CREDITS;
  bank_pipe: array [0 .. BANK_STAGES - 1] of bank_request;
  bank_pipe_count: 0 .. BANK_STAGES;
  config_busy: boolean;

-- HELPERS
function smaller(a: units; b: units): units;
begin
  if a < b then return a; else return b; end;
end;

function free_slots(): slot_count;
begin
  return QUOTE_SLOTS - buffered - outstanding[0] - outstanding[1];
end;

function buffered_for(w: walk_bit): slot_count;
var n: slot_count;
begin
  n := 0;
  for i: 0 .. QUOTE_SLOTS - 1 do
    if i < buffered then
      if buffer[i].walk = w then n := n + 1; end;
    end;
  end;
  return n;
end;

-- A buffered stale quote would be adopted by the new walk, and its RESULT would reach the book
-- after the new OPEN, so the bit also waits until the old walk's quotes are all answered.
function walk_bit_free(w: walk_bit): boolean;
begin
  switch WALK_REUSE
  case REUSE_AFTER_ANSWERS:
    return !walk_open[w] & buffered_for(w) = 0;
  case REUSE_AFTER_END:
    return !walk_open[w];
  else
    return true;
  end;
end;

function walk_of(o: order_slot): walk_bit;
begin
  return o.order % 2;
end;

procedure send_request(r: request);
begin
  assert request_count < REQUEST_DEPTH "request link full";
  request_link[request_count] := r;
  request_count := request_count + 1;
end;

procedure send_result(w: walk_bit; consumed: units; last: boolean; seq: quote_seq);
var r: request;
begin
  undefine r;
  r.kind := RESULT;
  r.walk := w;
  r.consumed := consumed;
  r.last := last;
  r.seq := seq;
  send_request(r);
end;

procedure pop_request();
begin
  for i: 0 .. REQUEST_DEPTH - 2 do
    if i + 1 < request_count then
      request_link[i] := request_link[i + 1];
    end;
  end;
  request_count := request_count - 1;
  undefine request_link[request_count];
end;

procedure send_quote(q: quote);
begin
  assert quote_count < QUOTE_DEPTH "quote link full";
  quote_link[quote_count] := q;
  quote_count := quote_count + 1;
end;

procedure pop_quote();
begin
  for i: 0 .. QUOTE_DEPTH - 2 do
    if i + 1 < quote_count then
      quote_link[i] := quote_link[i + 1];
    end;
  end;
  quote_count := quote_count - 1;
  undefine quote_link[quote_count];
end;

procedure remove_buffered(slot: 0 .. QUOTE_SLOTS - 1);
begin
  for i: 0 .. QUOTE_SLOTS - 2 do
    if i >= slot & i + 1 < buffered then
      buffer[i] := buffer[i + 1];
    end;
  end;
  buffered := buffered - 1;
  undefine buffer[buffered];
end;

procedure return_credit(w: walk_bit);
begin
  -- After END the book ignores returned credits, so the context stops counting them too.
  if walk_open[w] then
    outstanding[w] := outstanding[w] + 1;
  end;
end;

procedure retire_current();
begin
  current_order := next_order;
  undefine next_order;
  next_order.present := false;
end;

procedure enter_bank(r: bank_request);
begin
  assert !bank_in_reset "request reached a bank in reset";
  assert bank_credit > 0 "request sent without a bank credit";
  assert bank_queue_count < BANK_CREDITS "bank input queue overflow";
  bank_credit := bank_credit - 1;
  bank_queue[bank_queue_count] := r;
  bank_queue_count := bank_queue_count + 1;
end;

procedure close_book_walk(w: walk_bit);
begin
  if book[w].phase = ENDED & book[w].answered = book[w].sent then
    undefine book[w];
    book[w].phase := CLOSED;
  end;
end;

startstate "reset"
begin
  undefine request_link;
  request_count := 0;
  undefine quote_link;
  quote_count := 0;

  undefine current_order;
  current_order.present := false;
  undefine next_order;
  next_order.present := false;
  next_id := 0;
  for w: walk_bit do
    walk_open[w] := false;
    last_sent[w] := false;
    outstanding[w] := 0;
    undefine book[w];
    book[w].phase := IDLE;
  end;
  undefine buffer;
  buffered := 0;
  screen_busy := false;
  response_valid := false;
  undefine response_grant;

  -- Credits reset to zero and the bank hands its credits over when its own reset ends.
  bank_credit := CREDITS_AT_RESET;
  bank_in_reset := true;
  bank_owed := 0;
  undefine bank_queue;
  bank_queue_count := 0;
  undefine bank_pipe;
  bank_pipe_count := 0;
  config_busy := false;
end;

-- ORDER INTAKE
rule "order arrives"
  !next_order.present
==>
var o: order_slot;
begin
  o.present := true;
  o.order := next_id;
  o.remaining := ORDER_UNITS;
  o.opened := false;
  next_id := (next_id + 1) % 4;
  if current_order.present then
    next_order := o;
  else
    current_order := o;
  end;
end;

-- CONTEXT: OPEN AND CREDIT
rule "open current walk"
  current_order.present & !current_order.opened &
  request_count < REQUEST_DEPTH & walk_bit_free(walk_of(current_order))
==>
var r: request;
    w: walk_bit;
begin
  w := walk_of(current_order);
  undefine r;
  r.kind := OPEN;
  r.walk := w;
  r.order := current_order.order;
  r.credits := free_slots();
  walk_open[w] := true;
  last_sent[w] := false;
  outstanding[w] := outstanding[w] + r.credits;
  current_order.opened := true;
  send_request(r);
end;

rule "open next walk"
  next_order.present & !next_order.opened &
  request_count < REQUEST_DEPTH & walk_bit_free(walk_of(next_order))
==>
var r: request;
    w: walk_bit;
begin
  w := walk_of(next_order);
  undefine r;
  r.kind := OPEN;
  r.walk := w;
  r.order := next_order.order;
  r.credits := free_slots();
  walk_open[w] := true;
  last_sent[w] := false;
  outstanding[w] := outstanding[w] + r.credits;
  next_order.opened := true;
  send_request(r);
end;

ruleset w: walk_bit do
  rule "grant free slots"
    walk_open[w] & !last_sent[w] & free_slots() > 0 & request_count < REQUEST_DEPTH &
    ((current_order.present & current_order.opened & walk_of(current_order) = w) |
     (next_order.present & next_order.opened & walk_of(next_order) = w))
  ==>
  var r: request;
  begin
    undefine r;
    r.kind := CREDIT;
    r.walk := w;
    r.credits := free_slots();
    outstanding[w] := outstanding[w] + r.credits;
    send_request(r);
  end;
end;

-- CONTEXT: QUOTE LINK
rule "quote arrives"
  quote_count > 0 & quote_link[0].kind = QUOTE
==>
var q: quote;
begin
  q := quote_link[0];
  assert walk_open[q.walk] "quote for a walk that is not open";
  assert outstanding[q.walk] > 0 "quote without a credit";
  assert buffered < QUOTE_SLOTS "quote buffer overflow";
  outstanding[q.walk] := outstanding[q.walk] - 1;
  buffer[buffered].walk := q.walk;
  buffer[buffered].quantity := q.quantity;
  buffer[buffered].order := q.order;
  buffer[buffered].seq := q.seq;
  buffer[buffered].screening := false;
  buffered := buffered + 1;
  pop_quote();
end;

rule "end arrives"
  quote_count > 0 & quote_link[0].kind = END_OF_WALK
==>
var w: walk_bit;
begin
  w := quote_link[0].walk;
  assert walk_open[w] "END for a walk that is not open";
  walk_open[w] := false;
  outstanding[w] := 0;
  pop_quote();
end;

-- CONTEXT: STALE QUOTES
ruleset i: 0 .. QUOTE_SLOTS - 1 do
  rule "answer stale quote"
    i < buffered & last_sent[buffer[i].walk] & request_count < REQUEST_DEPTH &
    !(exists j: 0 .. QUOTE_SLOTS - 1 do j < i & last_sent[buffer[j].walk] end)
  ==>
  begin
    cover "stale quote answered" true;
    send_result(buffer[i].walk, 0, false, buffer[i].seq);
    remove_buffered(i);
  end;
end;

-- CONTEXT: SCREENING
ruleset i: 0 .. QUOTE_SLOTS - 1 do
  rule "take next quote"
    current_order.present & current_order.opened & !screen_busy &
    i < buffered & buffer[i].walk = walk_of(current_order) & !last_sent[buffer[i].walk] &
    !(exists j: 0 .. QUOTE_SLOTS - 1 do j < i & buffer[j].walk = walk_of(current_order) end) &
    (SHARED_FIFO -> i = 0) &
    (buffer[i].quantity = 0 -> request_count < REQUEST_DEPTH) &
    (buffer[i].quantity > 0 -> bank_credit > 0)
  ==>
  var r: bank_request;
  begin
    assert buffer[i].order = current_order.order "quote screened for another order";
    if buffer[i].quantity = 0 then
      send_result(buffer[i].walk, 0, false, buffer[i].seq);
      return_credit(buffer[i].walk);
      remove_buffered(i);
    else
      r.tag := CONTEXT;
      r.order := buffer[i].order;
      r.seq := buffer[i].seq;
      enter_bank(r);
      buffer[i].screening := true;
      screen_busy := true;
    end;
  end;
end;

ruleset i: 0 .. QUOTE_SLOTS - 1 do
  rule "send screen result"
    response_valid & i < buffered & buffer[i].screening & request_count < REQUEST_DEPTH
  ==>
  var fill: units;
      last: boolean;
      w: walk_bit;
  begin
    w := buffer[i].walk;
    if response_grant then
      fill := smaller(current_order.remaining, buffer[i].quantity);
    else
      fill := 0;
    end;
    current_order.remaining := current_order.remaining - fill;
    last := current_order.remaining = 0;
    send_result(w, fill, last, buffer[i].seq);
    remove_buffered(i);
    screen_busy := false;
    response_valid := false;
    undefine response_grant;
    if last then
      last_sent[w] := true;
      retire_current();
    else
      return_credit(w);
    end;
  end;
end;

rule "walk ends at END"
  current_order.present & current_order.opened & !walk_open[walk_of(current_order)] &
  buffered_for(walk_of(current_order)) = 0 & !screen_busy
==>
begin
  cover "order done partly filled" current_order.remaining < ORDER_UNITS;
  retire_current();
end;

-- BOOK ENGINE
rule "book takes OPEN"
  request_count > 0 & request_link[0].kind = OPEN
==>
var w: walk_bit;
begin
  w := request_link[0].walk;
  -- The book engine of the old protocol starts a new walk on any OPEN once the earlier one has ended.
  if WALK_REUSE = REUSE_AT_ONCE then
    assert book[w].phase != LIVE | book[w].last_seen "OPEN on a live walk";
  else
    assert book[w].phase = IDLE | book[w].phase = CLOSED "OPEN on a walk bit still in use";
  end;
  undefine book[w];
  book[w].phase := LIVE;
  book[w].order := request_link[0].order;
  book[w].credits := request_link[0].credits;
  book[w].sent := 0;
  book[w].answered := 0;
  book[w].last_seen := false;
  pop_request();
end;

rule "book takes RESULT"
  request_count > 0 & request_link[0].kind = RESULT
==>
var r: request;
begin
  r := request_link[0];
  assert book[r.walk].phase = LIVE | book[r.walk].phase = ENDED "RESULT for a walk that is not open";
  assert book[r.walk].answered < book[r.walk].sent "RESULT without a quote";
  assert r.seq = book[r.walk].answered "RESULT out of order";
  book[r.walk].answered := book[r.walk].answered + 1;
  if book[r.walk].last_seen then
    assert r.consumed = 0 & !r.last "fill after last";
  elsif r.last then
    book[r.walk].last_seen := true;
    book[r.walk].credits := 0;
  elsif book[r.walk].phase = LIVE then
    assert book[r.walk].credits < QUOTE_SLOTS "book credits above the buffer size";
    book[r.walk].credits := book[r.walk].credits + 1;
  end;
  close_book_walk(r.walk);
  pop_request();
end;

rule "book takes CREDIT"
  request_count > 0 & request_link[0].kind = CREDIT
==>
var r: request;
begin
  r := request_link[0];
  -- A CREDIT can cross the END on the link, so it is dropped once END has been sent.
  if BOOK_DROPS_LATE_CREDIT then
    assert book[r.walk].phase != IDLE "CREDIT for a walk that was never opened";
  else
    assert book[r.walk].phase = LIVE "CREDIT for a walk that has ended";
  end;
  if book[r.walk].phase = LIVE & !book[r.walk].last_seen then
    assert book[r.walk].credits + r.credits <= QUOTE_SLOTS "book credits above the buffer size";
    book[r.walk].credits := book[r.walk].credits + r.credits;
  end;
  pop_request();
end;

ruleset w: walk_bit; quantity: units do
  rule "book sends quote"
    book[w].phase = LIVE & !book[w].last_seen &
    book[w].credits > 0 & book[w].sent < WALK_QUOTES
  ==>
  var q: quote;
  begin
    q.kind := QUOTE;
    q.walk := w;
    q.quantity := quantity;
    q.order := book[w].order;
    q.seq := book[w].sent;
    send_quote(q);
    book[w].sent := book[w].sent + 1;
    book[w].credits := book[w].credits - 1;
  end;
end;

ruleset w: walk_bit do
  rule "book sends END"
    book[w].phase = LIVE
  ==>
  var q: quote;
  begin
    undefine q;
    q.kind := END_OF_WALK;
    q.walk := w;
    send_quote(q);
    book[w].phase := ENDED;
    book[w].credits := 0;
    close_book_walk(w);
  end;
end;

-- BANK
rule "bank leaves reset"
  bank_in_reset
==>
begin
  bank_in_reset := false;
  bank_owed := BANK_CREDITS;
end;

rule "bank returns credit"
  bank_owed > 0
==>
begin
  assert bank_credit < BANK_CREDITS "bank credit counter overflow";
  bank_owed := bank_owed - 1;
  bank_credit := bank_credit + 1;
end;

rule "bank takes request"
  bank_queue_count > 0 & bank_pipe_count < BANK_STAGES
==>
begin
  bank_pipe[bank_pipe_count] := bank_queue[0];
  bank_pipe_count := bank_pipe_count + 1;
  for i: 0 .. BANK_CREDITS - 2 do
    if i + 1 < bank_queue_count then
      bank_queue[i] := bank_queue[i + 1];
    end;
  end;
  bank_queue_count := bank_queue_count - 1;
  undefine bank_queue[bank_queue_count];
  bank_owed := bank_owed + 1;
end;

ruleset grant: boolean do
  rule "bank responds"
    bank_pipe_count > 0
  ==>
  var r: bank_request;
  begin
    r := bank_pipe[0];
    for i: 0 .. BANK_STAGES - 2 do
      if i + 1 < bank_pipe_count then
        bank_pipe[i] := bank_pipe[i + 1];
      end;
    end;
    bank_pipe_count := bank_pipe_count - 1;
    undefine bank_pipe[bank_pipe_count];

    if r.tag = CONTEXT then
      assert screen_busy & !response_valid "screen response not expected";
      assert exists i: 0 .. QUOTE_SLOTS - 1 do
        i < buffered & buffer[i].screening & buffer[i].order = r.order & buffer[i].seq = r.seq
      end "screen response for another quote";
      response_valid := true;
      response_grant := grant;
    else
      assert config_busy "configuration response not expected";
      config_busy := false;
    end;
  end;
end;

-- CONFIGURATION ENGINE
rule "line operation issued"
  !config_busy & bank_credit > 0
==>
var r: bank_request;
begin
  undefine r;
  r.tag := CONFIG;
  enter_bank(r);
  config_busy := true;
  cover "line operation behind a screen" screen_busy;
end;

-- PROPERTIES
invariant "quote buffer never over-committed"
  buffered + outstanding[0] + outstanding[1] <= QUOTE_SLOTS;

invariant "one screen in flight"
  (screen_busy -> exists i: 0 .. QUOTE_SLOTS - 1 do i < buffered & buffer[i].screening end) &
  (response_valid -> screen_busy);

invariant "bank credits conserved"
  !bank_in_reset ->
    bank_credit + bank_queue_count + bank_owed = BANK_CREDITS;

cover "both walks hold quotes"
  buffered_for(0) > 0 & buffered_for(1) > 0;

cover "next walk waits for END"
  next_order.present & !next_order.opened & walk_open[walk_of(next_order)];

liveness "context returns to idle"
  !current_order.present & !next_order.present & request_count = 0 & quote_count = 0 &
  buffered = 0 & !walk_open[0] & !walk_open[1] & book[0].phase != LIVE & book[0].phase != ENDED &
  book[1].phase != LIVE & book[1].phase != ENDED & !screen_busy &
  !bank_in_reset & bank_credit = BANK_CREDITS & !config_busy;
