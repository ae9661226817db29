Protocol models
===============

Two Murphi models check the parts of Daphne-ME whose ordering and replay rules
are the main job of the block: the walk protocol between a walk context and
the book engine, and the credit bank pipeline with its write buffer. They are
written at the smallest size at which requests collide and are checked with
rumur. ``make model`` builds and runs them together with a set of variants
that must fail. The rules themselves are in the design plan (sections Walk
protocol and Bank pipeline), and the decisions listed below go into it.


Walk protocol model
-------------------

``formal/walk_protocol.m`` holds one walk context, the book engine, one credit
bank behind the crossbar and the configuration engine. Each side is a state
machine that takes messages from an ordered link, and a message that its state
does not expect stops the run as an error.

- The context has a current and a next order, each a walk of 2 units with
  its own walk bit, and a quote buffer of 2 slots. It sends OPEN with the free
  slots as initial credits, CREDIT records for slots that come free, and one
  RESULT per quote. It answers stale quotes with a RESULT of 0 and takes quotes
  of the current walk to the bank one at a time.
- The book engine opens a walk on OPEN and sends quotes of 0, 1 or 2 units
  while the walk has a credit, at most 3 per walk. It sends END at any time
  (book exhausted) and always after a RESULT with last.
- The bank has an input queue of 2 entries, 2 credits and a two-stage
  pipeline. It may grant or skip any screen, returns a credit for each request
  that leaves its queue, and starts in reset with the top's counter at 0.
- The configuration engine issues line operations to the same bank through
  the same credits, one at a time.

Ghost fields carry an order number (modulo 4) and a quote number with every
quote, RESULT and screen, so that ownership and order can be checked.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Property
     - Kind
     - Holds when
   * - quote buffer overflow
     - assertion
     - a quote never arrives at a full buffer
   * - quote buffer never over-committed
     - invariant
     - buffered quotes plus the outstanding credits of both walks are at
       most the buffer size
   * - quote screened for another order
     - assertion
     - every screened quote belongs to the current order
   * - RESULT out of order, RESULT without a quote, fill after last
     - assertion
     - the book engine gets exactly one RESULT per quote, in the order it
       sent them, and only zero RESULTs after last
   * - unexpected messages
     - assertion
     - OPEN, CREDIT, quote, END and bank responses arrive only in states that
       expect them
   * - bank credits conserved, bank input queue overflow
     - invariant, assertion
     - the top's counter, the queue and the credits still owed add up to the
       queue size
   * - context returns to idle
     - liveness
     - from every reachable state, all walks can end and every credit can
       return
   * - deadlock
     - verifier
     - every reachable state has a rule that changes it

Covers confirm that the model reaches the colliding cases: stale quotes
answered, quotes of both walks in the buffer at once, a next walk waiting for
an END, an order ending partly filled, and a line operation sent while a
screen is in the bank.

What the model leaves out:

- More than one context. Arbitration between contexts is left to the
  testbench, since each context keeps its own walks.
- The design's 4 buffer slots. Two slots are the smallest size at which a
  walk can leave a stale quote. With one slot a walk never has more than one
  quote out, so the quote that fills an order is always its last. The design
  size was run once for safety only (see Results).
- Beat packing on both links, line values and the notional. The model tries
  both a grant and a skip for every screen.
- Quotes with maker equal to taker. They take the same path as a quote of
  0 units.
- A core reset during traffic. Only the release of the bank after reset is
  modelled.


Bank pipeline model
-------------------

``formal/bank_pipeline.m`` is one bank, cycle by cycle. One rule is one clock
cycle, and its parameters are the request that arrives in that cycle and the
entry chosen to drain. Every register is computed from the state at the start
of the cycle, as in the RTL.

The model has two words, each with one line of 0 to 3, because all four lines
of an entry change together. Word *a* lies in SRAM *a* mod ``SRAMS``, so the
base model has both words in one SRAM and ``bank_two_srams`` one word in each
of two. Requests are a screen of notional 1, a
line adjust of -2 or +2 clamped to 0 and 3, a line write of 3, a raw write of
1 and a raw read. A skipped screen stands for every request that writes
nothing.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Stage
     - Work in the model
   * - Input queue
     - One entry, refilled in the cycle its head is taken. This stands for
       the 6-entry queue with credits in hand, so a request can enter B0 in
       every cycle.
   * - B0
     - The SRAM is read in every cycle with B0 valid, from the SRAM input
       registers loaded in the cycle before. The buffer is searched for the
       address, and the hit is registered with its entry number.
   * - B1
     - Forwarding select, newest first: the result leaving B2 in this cycle,
       the result B2 produced in the previous cycle, the current value of the
       entry hit in B0, the SRAM data. The same-pair loop closes here, so B2
       has no bypass of its own.
   * - B2
     - Check, decrement, adjust with clamping or write. A changed word goes
       to the write buffer.
   * - Write buffer
     - Two entries (8 in the design), merged by address. The choice is made
       from the state at the start of the cycle, among the entries that are
       valid, were not loaded in the previous cycle and whose address B0 does
       not hold. With the queue head valid, an entry of another SRAM goes
       first where there is one. Otherwise the head's intake in the same
       cycle cancels the write and the entry stays. The model takes any
       candidate, the design the lowest. A write that merges into the chosen
       entry in that cycle keeps the entry valid with the merged word.
   * - SRAM input registers
     - One write register. The chosen entry leaves the buffer into it, and
       it writes the SRAM at the end of the next cycle. A raw write loads it
       at the end of its B2 cycle.
   * - Intake
     - A request enters B0 only while the free entries are at least one
       for the new request plus one for each request in B0 to B2 that needs
       an entry. A request needs none when its address is buffered or
       matches an older request in B0 to B2.
   * - Raw barrier
     - A raw request enters B0 only when B0 to B2 and the buffer are empty,
       and nothing follows it until it leaves B2.

With two words and merging, the intake rule can hold a request back only
with one or two entries. With one entry no two requests are ever in flight
together, so the model uses two, the smallest size at which requests overlap
and the rule still binds.

A ghost copy of both lines applies each request in order as it leaves B2.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Property
     - Kind
     - Holds when
   * - grant beyond the line
     - assertion
     - a screen is granted only when the reference line covers it, so no
       line goes below zero
   * - B2 works on the latest value
     - assertion
     - every request in B2 sees the reference value, so no decrement is lost
   * - every line matches the reference
     - invariant
     - the buffer entry, else the write register when it holds the word,
       else the SRAM word, equals the reference
   * - pin write and B0 read on one SRAM
     - assertion
     - the write register never writes the SRAM that B0 reads in that cycle
   * - raw read returns the reference value
     - assertion
     - a raw read sees every earlier write
   * - write buffer overflow, input queue overflow
     - assertion
     - a write always finds its entry or a free one
   * - forwarded entry still holds its address
     - assertion
     - the entry hit in B0 is still valid for that address in B1
   * - pipeline empties
     - liveness
     - from every reachable state the queue, B0 to B2 and the buffer can
       empty

Covers confirm every B1 source, merges, a merge into a chosen entry, a
choice held by the lookup, a write cancelled by intake, a pin write while
B2 holds its address, intake held by the buffer rule, a raw request waiting
for the drain, a skipped screen and clamping at both ends.

With two entries, no run reaches a choice that passes over an entry in the
head's SRAM for one in another SRAM. An entry is chosen in the first cycle
in which it may be, unless B0 holds its address, and while the head waits
the intake rule never lets a second entry become a candidate beside it. That
branch of the choice is checked only by the assertions on the chosen entry
and on the SRAM port, and by the bench. A run by hand with three entries and
two SRAMs, on one thread, was stopped after 64 minutes with 18,110,000 states
explored, 9,519,933 still queued and no error found. It did not finish, so it
shows nothing about that branch.

What the model leaves out:

- ECC. Words are always clean, so the rules for corrected words and raw
  writes with flipped bits are not checked here.
- The other SRAMs of the bank beyond two, and the read select in the
  columns.
- The multiplier, line and counter reads, response fields and counters.
- The credit loop to the top. The walk protocol model has it.
- Core reset with its write-buffer drain.


Results
-------

All figures are from one ``make model`` run with rumur 2025.02.02 and gcc at
``-O2 -mcx16``, after the SRAM input registers were added to the bank
model. The models ran on 2 threads and the variants on 1. Time is the
verifier's wall-clock time, and most of it is the liveness check. The machine
was shared with layout runs, so the times are longer than on an idle one
(``walk_protocol`` took 37 s before).

.. list-table::
   :header-rows: 1
   :widths: 22 40 14 10 14

   * - Run
     - Size
     - States
     - Time
     - Result
   * - ``walk_protocol``
     - 2 slots, 2 walk bits, 3 quotes per walk, 2 bank credits
     - 2,550,064
     - 106 s
     - no error
   * - ``bank_pipeline``
     - 2 words in one SRAM, 2 buffer entries, lines 0 to 3
     - 2,305,264
     - 831 s
     - no error
   * - ``bank_two_srams``
     - as ``bank_pipeline``, one word in each of two SRAMs
     - 2,521,584
     - 615 s
     - no error

The walk protocol model at the design's 4 slots was run once by hand on 2
threads, with the liveness property removed. It explored 100,365,042 states
in 773 s with no error and every cover hit. A run of that size with the
liveness property did not finish its liveness pass within 15 minutes, so
liveness is checked at 2 slots only.

Each variant is the model with some constants changed, and must fail with
the property named.

.. list-table::
   :header-rows: 1
   :widths: 24 36 28 12

   * - Variant
     - Change
     - Fails with
     - Steps
   * - ``walk_reuse_at_once``
     - walk bit reused without waiting for END (the old rule)
     - quote screened for another order
     - 22
   * - ``walk_reuse_after_end``
     - walk bit reused after END only
     - OPEN on a walk bit still in use
     - 20
   * - ``walk_shared_fifo``
     - buffer served strictly oldest first
     - context returns to idle
     - 43
   * - ``walk_late_credit``
     - book engine refuses a CREDIT after its END
     - CREDIT for a walk that has ended
     - 11
   * - ``walk_credits_at_reset``
     - top credit counter reset to full
     - bank credits conserved
     - 1
   * - ``bank_drain_race``
     - no drain guard, self-bypass and buffer read in B2 (as first planned)
     - B2 works on the latest value
     - 8
   * - ``bank_merge_drain``
     - a merge into a chosen entry leaves it invalid
     - every line matches the reference
     - 7
   * - ``bank_stop_when_full``
     - 4 entries, 5 words, screens only, intake stops when the buffer is full
     - write buffer overflow
     - 9
   * - ``bank_choice_ignores_head``
     - the choice takes any eligible entry, and intake cancels nothing
     - pin write and B0 read on one SRAM
     - 8

The old-rule variant reports up to 50 errors, because its first error is
another symptom of the same fault (case W1 below).


What the models found
---------------------

- The reuse rule of the plan is not enough. A walk bit that waits only for
  the END of the earlier walk can be reused while a stale quote of that walk
  is still in the buffer. The new walk then takes it as its own, or its
  RESULT reaches the book engine after the new OPEN.
- A CREDIT can cross the END of its walk on the links, so the book engine
  receives a CREDIT for a walk that it has already ended. This is normal
  traffic and must not be treated as an error.
- A quote buffer served strictly in arrival order deadlocks. A quote of the
  next walk can sit ahead of the current walk's quote with no slot free.
- The drain rule of the plan does not say what happens when B2 merges into
  an entry in the cycle in which it drains. If the valid bit simply follows
  the drain, two screens of one pair back to back lose the second decrement.
- Either half of the fix for design review case 1 closes the drain race on
  its own at this size. With the drain guard removed the model still passes
  (504,402 states in 71 s), and so it does with the self-bypass and buffer
  read moved back to B2 (545,794 states in 80 s). Both were one-off runs by
  hand with the constant changed and the covers of the unused paths removed.
- Nothing else failed. The intake rule, merging, the raw barrier and clamped
  adjusts behaved as the plan states.


Decisions for the specification
-------------------------------

Walk protocol:

- A walk bit is reused only after the END of the earlier walk with that bit
  has arrived and every quote of that walk has been answered.
- Quotes of a walk that are still buffered when the walk sends last are stale
  as well. Stale quotes are answered with a RESULT of 0 and last 0 in arrival
  order, whether or not their walk is current.
- The quote buffer is served per walk. The oldest quote of the current walk
  goes first, and quotes of the next walk wait without holding it up.
- The book engine accepts a CREDIT for a walk whose END it has sent and drops
  it. It takes an OPEN with bit b only after it has sent END for the earlier
  walk with bit b and received all of that walk's RESULTs.
- When the END of a walk arrives, its outstanding credits become free slots,
  and later RESULTs of that walk return no credit to it. Counting them is
  also safe (an earlier version of the model did and passed), but it keeps
  the slots idle until the next END with that bit.
- A screen response goes to a register in its own context, so a full request
  link never holds up the bank.

Bank pipeline:

- The forwarding select is in B1, with the priorities in the table above.
  B0 registers the lookup, and B1 reads the current value of the hit entry.
- A write that merges into an entry in the cycle in which that entry drains
  keeps the entry valid with the merged word, while the drain writes the
  older word. Holding the drain while B2 holds the address works as well
  (an earlier version of the model, with one entry, did that and passed).
- An entry that drains in a cycle is not free for the write of that cycle.
- The intake rule counts one entry for the new request in every case, and
  every request in B0 to B2 that needs one, whether or not it will write,
  because the grant is not known at intake.
- We keep both the drain guard and the forwarding select in B1, as the plan
  states, although the model shows that each is enough on its own.


Testbench cases
---------------

Each counterexample is a case that the testbench must contain. The sizes
below are the design's.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Case
     - Bench run
     - Sequence and expected outcome
   * - W1
     - ``walks``
     - Design review case 19. Orders A (bit 0) and B (bit 1) go to one
       context. The book engine sends two quotes for A and ends B at once.
       The first quote of A fills it while the second is still buffered or
       on the link, and a third order C arrives. C's OPEN with bit 0 must
       wait for END(A) and for the zero RESULT of A's second quote, and that
       quote must never be screened for C. Under the old rule the END of A
       can also close C's walk.
   * - W2
     - ``walks``
     - As W1, but the book engine sends END(A) right after A's two quotes,
       so END(A) has arrived when C is handed over. C's OPEN must still wait
       until A's second quote has been answered.
   * - W3
     - ``walks``
     - With the buffer full, a quote of the next walk arrives ahead of a
       quote of the current walk. The current walk must go on screening,
       and both walks must end.
   * - W4
     - ``walks``
     - Both walks of a context are open. One ends on a book END, and the
       context passes the freed slots to the other by CREDIT while the book
       engine ends that walk too. The book model must drop the CREDIT
       without an error, and the context must go on to its next walks.
   * - W5
     - ``core_reset``
     - Design review case 11. After ``rst_n`` the first request to each
       bank waits for its 6 credit pulses, and a bank never holds more than
       6 requests that have not been taken into B0.
   * - B1
     - ``same_pair``
     - Design review case 1. Two granted screens of one pair enter B0 two
       cycles apart with nothing in between, so the first one's entry could
       drain while the second is in B1. The second must see the first's
       decrement. Repeat with gaps of one and three cycles.
   * - B2
     - ``same_pair``
     - Two granted screens of one pair back to back with no request behind
       them, so that the first one's entry drains in the cycle in which the
       second merges into it, then a line read. The line must show both
       decrements.
   * - B3
     - ``same_pair``
     - Design review case 2. In the model, with 4 entries and intake that
       stops when the buffer is full, five granted screens to five words
       and a sixth request on consecutive cycles overflow the buffer when
       the fifth write reaches B2. The bench sends granted screens to nine
       different pairs of one SRAM on consecutive cycles, then one more
       request to keep the SRAM read. Intake must stall, no write may be
       lost, and every line must match the reference model.
   * - C1
     - ``config``
     - A line adjust on a pair directly behind a granted screen of the same
       pair (gaps of zero, one and two cycles), clamped at 0 and at the
       maximum, and a line operation sent while a screen to the same bank is
       in flight. The models reach these cases without failure, and the
       bench must reach them too.


Running the models
------------------

``make model`` needs the Debian package rumur. It writes the models, the
generated C, the verifiers and their logs to ``build/model_check``, and it
fails when a model reports an error or when a variant passes or fails with
another property. It takes about three minutes and is not part of CI. A
model that runs for more than five minutes is cut down, and this note says
what it leaves out.
