Daphne-ME design plan
=====================

Daphne-ME screens resting quotes for bilateral credit and matches them
against aggressor orders. It is the matching core of the FX venue chip and
sits between the order sequencer, the book engine and the drop-copy
publisher. The design is in ASAP7 and runs on one core clock ``clk`` at
850 MHz (1176 ps). Credit limits, the rate table and the counters are reached
through a 32-bit AHB-Lite port on ``hclk`` at 250 MHz (4000 ps), which is
asynchronous to ``clk``.

The top level ``daphne_me`` holds the walk contexts, the crossbar, the four
external interfaces and the configuration logic. Eight instances of one
hardened partition, ``credit_bank``, hold the credit matrix for 128 parties.
Each instance has four 256x128 single-port SRAMs (``fakeram_256x128`` behind
the wrapper ``sram_256x128``), so the core has 32 macros.

Timing is closed at the SS corner (0.63 V, 100 C) with 5% OCV, and hold is
also closed at FF. Clock uncertainty is 35 ps for setup and 8 ps for hold.
There are two modes, ``func`` and ``shift`` (scan shift at 100 MHz on both
clock ports).


Normal operation
----------------

An order arrives from the sequencer on the order link. ``order_intake``
registers it, reads the rate of its base currency from the rate table and
hands it to a walk context. The context sends an OPEN record to the book
engine, which returns resting quotes best price first.

For each quote the context takes the fill quantity as the smaller of the
remaining order quantity and the quote quantity. It finds the pair entry of
maker and taker and sends one screen request through ``screen_xbar`` to the
bank that owns the entry. The bank converts the fill to USD notional and
compares it with the four remaining lines of the pair. If all four cover it,
all four are decreased by the notional and the screen is granted. Otherwise
the screen is skipped and nothing changes.

The context answers every quote with a RESULT record to the book engine
that carries the consumed quantity, which is zero for a skip. A grant also
leaves on the fill link as a FILL record. The walk goes on until the order
is filled or the book engine has no more quotes for it.

There are ``WALK_CONTEXTS`` contexts. The accepted range is 12 to 24, and
throughput scales roughly with it. Trial synthesis set 12 (section Cell and
area budgets). Each context has one screen in flight. Walks overlap. When no
context is free, an order is handed to a busy context as its next order, and
that context opens the next walk at once, so the latency of the book engine
is hidden behind the current walk.

.. list-table:: Top-level units
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - ``order_intake``
     - Order link input register and order queue. Reads the rate table and
       hands each order to a context. Answers an order of zero quantity with
       a DONE record.
   * - ``walk_context``
     - Current and next order, a 4-slot quote buffer shared by the two
       walks, fill quantity, pair entry and bank, one screen in flight,
       RESULT and fill records, and the order that the fill records name.
       ``WALK_CONTEXTS`` instances.
   * - ``book_port``
     - Packs OPEN, RESULT and CREDIT records into the request link, unpacks
       quote beats and steers them to the contexts.
   * - ``screen_xbar``
     - Round-robin arbitration per bank over the contexts and the
       configuration engine, gated by a credit counter per bank. Banks 2p
       and 2p+1 share one payload multiplexer and take turns when both have
       a winner. Holds the top-side port registers of each bank and returns
       responses by tag.
   * - ``fill_port``
     - Fill record queue and the fill link.
   * - ``cfg_ahb``
     - AHB-Lite slave and staging registers, ``hclk`` domain.
   * - ``cfg_sync``
     - Request and acknowledge handshake between ``hclk`` and ``clk``.
   * - ``cfg_engine``
     - Rate table, configuration requests to the banks, bank error bits,
       ``clk`` domain.
   * - ``credit_bank``
     - 1,024 pair entries in four SRAMs, the screen pipeline, the write
       buffer and the counters. Eight instances, ``u_bank_0`` to
       ``u_bank_7``.


Link records
------------

Order link
~~~~~~~~~~

Each transfer on ``ord_data`` is one order.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:0
     - Order identifier.
   * - 63:32
     - Quantity, unsigned. An order of quantity 0 is answered at once with a
       DONE record and opens no walk.
   * - 95:64
     - Limit price. Passed to the book engine and not interpreted.
   * - 102:96
     - Taker party, 0 to 127.
   * - 103
     - Side. 0 buys the base currency, 1 sells it.
   * - 108:104
     - Base currency, the index into the rate table.
   * - 113:109
     - Quote currency. Passed to the book engine.
   * - 127:114
     - Reserved and ignored.

Book request link
~~~~~~~~~~~~~~~~~

A beat on ``bk_req_data`` carries three 42-bit slots. Slot *s* occupies bits
[42s+41:42s] for s = 0, 1, 2, and bits 127:126 are zero. Bits [2:0] of a
slot give its type, and bits [7:3] and [8] of a non-empty slot hold the
context number and the walk bit.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Type
     - Record
     - Fields inside the slot
   * - 0
     - empty
     - All zero.
   * - 1
     - RESULT
     - [9] last, [41:10] consumed quantity (32 bits).
   * - 2
     - CREDIT
     - [11:9] count, 1 to 4. Other bits zero.
   * - 3
     - OPEN head
     - [9] side, [14:10] base currency, [19:15] quote currency, [22:20]
       initial credits (0 to 4). Other bits zero.
   * - 4
     - OPEN tail
     - [41:10] limit price.

An OPEN always takes slots 0 (head) and 1 (tail) of one beat, and slot 2 of
that beat may carry a RESULT or a CREDIT. A beat with ``bk_req_valid`` high
has at least one non-empty slot, and empty slots may be anywhere. Records of
one context leave in the order in which the context made them, and within a
beat slot 0 comes before slot 1 and slot 1 before slot 2.

Quote link
~~~~~~~~~~

A beat carries up to two quotes for the context named by ``bk_quote_ctx``.
Quote *q* is ``bk_quote_data[64q+63:64q]`` and is present when
``bk_quote_keep[q]`` is set. Quote 0 is the older one.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Quote field
   * - 31:0
     - Quantity.
   * - 38:32
     - Maker party.
   * - 39
     - Walk bit.
   * - 63:40
     - Quote reference (24 bits), copied into the FILL record.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - ``bk_quote_keep``
     - Meaning
   * - 2'b01
     - One quote, in the low half.
   * - 2'b11
     - Two quotes.
   * - 2'b00
     - END marker for the walk given by ``bk_quote_data[39]``. The book
       engine sends no more quotes for that walk. Other data bits are
       ignored.
   * - 2'b10
     - Not used. The book engine must not send it.

Fill link
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 42 43

   * - Bits
     - FILL (kind 1)
     - DONE (kind 2)
   * - 1:0
     - 1
     - 2
   * - 2
     - last, set when this fill completes the order
     - 0
   * - 34:3
     - order identifier
     - order identifier
   * - 66:35
     - fill quantity
     - filled quantity, total over the order
   * - 98:67
     - quote reference in [90:67], zero above
     - remaining quantity
   * - 105:99
     - maker party
     - 0
   * - 112:106
     - taker party
     - taker party
   * - 113
     - side
     - side
   * - 127:114
     - 0
     - 0

An order that is filled completely produces FILL records only, and the last
of them has last set. An order that ends in any other way (an END with
quantity left, or quantity 0 at intake) produces one DONE record and no
FILL with last set.


Walk protocol
-------------

Each order is one walk, named on the link by its context and a walk bit.
A context holds a current order and may hold a next order, so at most two of
its walks are open at once. The rules below are kept by both ends.

Book engine side:

- A walk starts with its OPEN, which gives it the initial credits in the
  head (0 to 4). Every quote uses one credit of its walk, and the book
  engine sends a quote only while the walk has a credit.
- Quotes of a walk are sent best price first.
- After the last quote of a walk the book engine sends one END for it. It
  sends END when the book is exhausted for that walk, or after it receives
  the RESULT of that walk with last set. Quotes that it launched before it
  saw last still arrive before the END.
- It sends two quotes in a beat whenever the walk has two credits.
- A CREDIT can cross the END of its walk on the links. The book engine
  drops a CREDIT for a walk that it has already ended.

Core side:

- The quote buffer is served per walk. The oldest quote of the current walk
  is screened first, and each quote gets one RESULT. Quotes of the next walk
  wait in the buffer and never hold up the current walk.
- The consumed quantity in a RESULT is the granted fill quantity, or 0 for
  a skip. last is set on the RESULT whose grant fills the order.
- A quote of a walk that has sent last is stale, whether it arrives later
  or is still buffered at that point. Stale quotes are dropped without a
  screen and answered in arrival order with a RESULT of consumed 0 and
  last 0.
- A quote whose maker equals the taker, or whose quantity is 0, is answered
  with a RESULT of 0 without a screen.
- A RESULT returns one credit to its walk when the walk has not sent last,
  its END has not arrived and the RESULT itself does not carry last. Any
  other RESULT returns none.
- When the END of a walk arrives, the outstanding credits of that walk
  become free slots. Free slots may be given by CREDIT records to a walk
  that has not sent last and whose END has not arrived.
- The quote buffer is not over-committed. Buffered quotes plus outstanding
  credits of both walks of a context are at most 4 at all times.
- A walk bit is reused only after the END of the earlier walk with that bit
  has arrived and every quote of that walk has been answered. A context
  takes a next order only then, so the OPEN leaves at hand-off, and the book
  engine has received all RESULTs of the earlier walk with that bit before
  it sees the OPEN. While no context can take an order, the order waits in
  ``order_intake``.

A walk ends in one of two ways:

#. Its RESULT with last set is sent. The order is complete.
#. Its END arrives while none of its quotes is buffered or being screened.
   If quantity is left, the order ends partly filled with a DONE record.

When a walk ends, the next order, if there is one, becomes current. Its OPEN
has already been sent and its first quotes may already be buffered.

One walk bit is enough for any number of walks because of the reuse rule.
Waiting for the END alone is not enough. The protocol models showed that a
stale quote of the earlier walk can still be buffered when its END arrives,
and a new walk with the same bit would take it as its own (section Protocol
models).


Pair mapping
------------

Parties are numbered 0 to 127. For maker *m* and taker *t* with m ≠ t, let
d = (t − m) mod 128.

- If d < 64 the entry is row *m*, column *d*.
- If d > 64 the entry is row *t*, column 128 − d.
- If d = 64 the entry is row min(m, t), column 64.

The entry index is row × 64 + column − 1. Its bits [2:0] select the bank and
bits [12:3] give the bank address. Bits [1:0] of the bank address select the
SRAM and bits [9:2] the word. One party's pairs therefore spread over all
eight banks. The 8,128 pairs use 8,128 of the 8,192 entries, and the 64
unused ones are column 64 of rows 64 to 127.

The row party is party A of the entry. Lines 0 to 3 are A-to-B gross, A-to-B
settlement-date, B-to-A gross and B-to-A settlement-date. A screen checks
and decreases all four lines, so the orientation matters only to software.

.. list-table:: Mapping examples
   :header-rows: 1

   * - Maker
     - Taker
     - d
     - Row, column
     - Entry
     - Bank
     - Bank address
     - SRAM, word
   * - 5
     - 10
     - 5
     - 5, 5
     - 324
     - 4
     - 40
     - 0, 10
   * - 10
     - 5
     - 123
     - 5, 5
     - 324
     - 4
     - 40
     - 0, 10
   * - 100
     - 36
     - 64
     - 36, 64
     - 2,367
     - 7
     - 295
     - 3, 73
   * - 127
     - 0
     - 1
     - 127, 1
     - 8,128
     - 0
     - 1,016
     - 0, 254

A quote whose maker equals the taker is answered at the context and does not
reach a bank.


Notional and grant rule
-----------------------

The notional of a screen is ceil(quantity × rate / 2^32), from the 32-bit
fill quantity and the 32-bit rate of the order's base currency. It is
computed to 29 bits and saturates at 2^28, a value that no 28-bit line can
cover. The rate is an unsigned fraction scaled by 2^32, and software picks
the units of quantities and lines so that it fits.

A screen is granted when all four lines are at least the notional, and then
all four decrease by it. Otherwise it is skipped and nothing changes. A rate
of 0 means that the rate has not been loaded, and the bank skips any
screen that carries it.

Examples:

- Quantity 1,000,000 at rate 32'h8000_0000 (0.5) gives 500,000.
- Quantity 3 at rate 32'h5555_5556 gives a product of 33'h1_0000_0002 and a
  notional of 2, because the result is rounded up.
- Quantity 2^31 at rate 2^30 gives 2^29, which saturates to 2^28 and is
  skipped even when all four lines are full.

A context takes the rate when its order is handed to it and keeps it for
the whole walk.


Bank entry and SEC-DED
----------------------

A bank holds 1,024 pair entries, 256 in each SRAM. An entry is one 128-bit
word. Half 0 is bits [63:0] and holds lines 0 and 1, half 1 is bits [127:64]
and holds lines 2 and 3. Within a half, bits [27:0] are the first line,
[55:28] the second line and [63:56] the check bits c[7:0].

Each half is protected by a (64,56) Hsiao code.

- Data bit *i* (i = 0 to 55, bits [55:0] of the half) has the column H_i,
  the *i*-th 8-bit value of weight 3 in increasing numeric order. There are
  56 such values, so H_0 = 8'b0000_0111, H_1 = 8'b0000_1011,
  H_2 = 8'b0000_1101, H_3 = 8'b0000_1110, H_4 = 8'b0001_0011 and
  H_55 = 8'b1110_0000.
- Check bit c[j] is the XOR of the data bits *i* whose H_i[j] is 1.
- On a read the syndrome S is the stored check bits XOR the check bits
  recomputed from the stored data.
- S = 0 is clean. S of weight 1 is a flipped check bit and is corrected.
  S equal to some H_i is a flipped data bit *i* and is corrected. Any other
  S is uncorrectable.

Two encoded halves for cross-checks: lines 1,000 and 0 give
64'h1200_0000_0000_03E8, and lines 5,000 and 12,345 give
64'h1000_0303_9000_1388. All-zero and all-one halves are both code words.

A word in which a half was corrected is written back corrected, unless the
other half is uncorrectable or forwarded data replaced the SRAM word.
Forwarded data is newer than the stale SRAM word, so the ECC status of that
word is ignored in that case.


Bank pipeline
-------------

A bank takes at most one request per cycle from its input queue and passes
it through three stages.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - B0
     - The SRAM input registers in the request's column drive the SRAM.
       Forwarding lookup in the write buffer. Multiplier stage 1.
   * - B1
     - SRAM read, read select in the columns and the band, ECC decode of
       both halves, forwarding select, multiplier stage 2.
   * - B2
     - Check and decrement of the four lines, or the line operation. The
       result loads the response register and, when the word changes, the
       write buffer.

The request reaches B0 through the partition input register and the input
queue, which is bypassed when it is empty. A request at the partition port
in cycle n therefore gives its response at the port in cycle n+5.

Every SRAM input is driven by a register in the logic column beside the
SRAM, loaded in the cycle before the access from the request entering B0,
the write chosen in the buffer or a raw write in B2. Each column masks the
read data of its two SRAMs with its own read registers, and the band ORs the
two column words (note Credit bank SRAM input registers).

The forwarding select in B1 takes the newest of four sources: the result
leaving B2 in the same cycle, the previous B2 result (held in a register),
the write buffer entry found in B0, and the corrected SRAM word.

The SRAM model gives 218 ps from clock to read data (a typical-only model,
so this is an estimate), which leaves about 870 ps of B1 for the mux, the
decode and the select.

Same-pair loop
~~~~~~~~~~~~~~

The loop from the B2 register back to itself closes in one cycle. It
contains four compares with the notional, four subtracts, the result select
and the forwarding select of B1, which loads the result into the B2 register
of the request behind. Screens on one pair can therefore follow each other
cycle by cycle without a stall, and each one sees the decrement of the one
before.

Write buffer
~~~~~~~~~~~~

Reads have priority at the SRAM port, so writes wait in a write buffer.

- The buffer has 8 entries. Each holds a bank address, four lines and 16
  check bits. The check bits are encoded in the cycle after the entry is
  loaded, which keeps the encoder out of the B2 loop.
- A write to an address that already has an entry merges into it. A merge
  into an entry in the cycle in which that entry drains keeps the entry
  valid with the merged lines.
- The buffer forwards to the B1 select.
- At most one entry is chosen per cycle, from registered state, and the
  SRAM input registers of its column write it in the next cycle. The write
  never goes to the SRAM that the request entering B0 reads. The head's
  intake cancels a write that would.
- An entry is not chosen while the request in B0 holds its address, or in
  the cycle after it is loaded. The request in B0 reads the SRAM before the
  write and must get the new value from the buffer in B1.

The bank takes a request from its queue into B0 only while the free entries
of the buffer number at least one plus the requests in B0 to B2. A request
counts as needing no entry when its address already has a buffer entry or
matches an older request in B0 to B2. With 8 entries a same-pair stream
holds one merged entry and does not stall, and up to seven writes to other
addresses of the same SRAM can wait behind it.

Raw barriers
~~~~~~~~~~~~

A raw write or raw read is a barrier. The bank stops taking requests,
waits until B0 to B2 and the write buffer are empty, accesses the SRAM
without the buffer and then resumes. A raw write loads the SRAM input
registers at the end of its B2 cycle and writes in the next cycle, which the
barrier leaves idle. Raw data is never forwarded. A raw write writes
back the whole 128-bit word, with the other half as it was stored.

Configuration operations
~~~~~~~~~~~~~~~~~~~~~~~~

Configuration operations travel the same pipeline in order with screens, so
they are atomic against them. Their response fields are given below.

.. list-table::
   :header-rows: 1
   :widths: 6 16 34 44

   * - Kind
     - Operation
     - Request fields
     - Response data
   * - 0
     - SCREEN
     - quantity, rate
     - grant, and [28:0] the notional (for information)
   * - 1
     - LINE_WRITE
     - sel[1:0] line, quantity the value (above 2^28 − 1 stores 2^28 − 1)
     - [27:0] stored value
   * - 2
     - LINE_ADJUST
     - sel[1:0] line, quantity a signed 32-bit delta
     - [27:0] new value, [28] clamped at 0, [29] clamped at 2^28 − 1,
       [63:32] unapplied magnitude. A flag is set only when part of the
       delta is unapplied, so a result of exactly 0 or 2^28 − 1 sets
       neither.
   * - 3
     - LINE_READ
     - sel[1:0] line
     - [27:0] value
   * - 4
     - COUNTER_READ
     - addr[2:0] counter index, sel[2] clears the sticky error after the
       read (index 4 only)
     - [31:0] value
   * - 5
     - RAW_WRITE
     - sel[0] half, {rate, quantity} the 64-bit half as written
     - 0
   * - 6
     - RAW_READ
     - sel[0] half
     - [63:0] the half as stored, without correction
   * - 7
     - no operation
     - none
     - 0. Nothing changes.

Bits of the response data outside the listed fields are 0.

Every response carries ``rsp_status``, which describes the whole 128-bit
word.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``rsp_status``
     - Meaning
   * - 2'b00
     - Both halves clean. Also the value whenever forwarded data replaced
       the SRAM word, and always for raw operations, counter reads and
       kind 7.
   * - 2'b01
     - A half was corrected and neither half is uncorrectable.
   * - 2'b10
     - At least one half is uncorrectable.

Counter indices are 0 grants, 1 skips, 2 corrected errors, 3 uncorrectable
errors and 4 the sticky error ({[31] valid, [9:0] bank address}). Indices 5
to 7 read 0. Counters are 32 bits and wrap. Every screen counts once as a
grant or a skip. The corrected counter adds one for each response that
carries status bit 0, and the uncorrectable counter one for each response
that carries status bit 1. Only screens and line operations set these bits.
The sticky error holds the address of the first uncorrectable word met by a
screen or a line operation since it was last cleared.

A line adjust clamps the result to 0 and 2^28 − 1 and returns the part of
the delta that could not be applied. Software subtracts it from later
increases, so that a limit change made while grants are in flight loses no
credit. For example line 100 with delta −300 gives 0, clamped at 0, with
200 unapplied.

Uncorrectable halves
~~~~~~~~~~~~~~~~~~~~

The rules below apply when either half of the word is uncorrectable, and
every such response carries status bit 1.

- A screen is skipped, counts as a skip and changes nothing.
- A line write stores its own line and sets to 0 every other line of any
  uncorrectable half, which includes both lines of the other half when that
  half is uncorrectable. A correctable other half is stored corrected. The
  whole word is re-encoded clean. Zero is the safe value for a line whose
  content is lost.
- A line adjust changes nothing, because it needs the old value. It returns
  its line in [27:0] and zero in [63:28].
- A line read returns its line.
- The line that an adjust or a read returns is corrected when its own half
  is correctable, and as stored when its half is uncorrectable.
- Screens, adjusts and reads write no corrected half back.

At power-up the SRAMs hold random data. Software initializes each entry by
writing its four lines. The first write may report status bit 1, and it
leaves the word clean for the other three.


Screen round trip and throughput
--------------------------------

A context has one screen in flight. The round trip below runs from the cycle
in which a request wins arbitration to the cycle in which its context can
win again.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Cycle
     - Place
     - Work
   * - 0
     - spine
     - Arbitration per bank over the ready requests. The winner loads the
       top-side bank port register.
   * - 1
     - bank
     - The request crosses to the partition input register.
   * - 2
     - bank
     - Input queue, bypassed when empty. The request loads the B0 register.
   * - 3
     - bank
     - B0.
   * - 4
     - bank
     - B1.
   * - 5
     - bank
     - B2, which loads the partition response register.
   * - 6
     - spine
     - The response crosses to the top-side response register.
   * - 7
     - spine
     - Context update. After a skip the next request is registered.
   * - 8
     - spine
     - After a skip, next arbitration. After a grant, the next request is
       registered from the reduced remaining quantity.
   * - 9
     - spine
     - After a grant, next arbitration.

The round trip is 8 cycles after a skip and 9 after a grant. After a grant
the context waits one cycle for the reduced remaining quantity, so that no
subtractor sits between the response and the request register. The limit of
9 cycles without contention is met exactly on grants, and no cycle is left
in reserve.

These figures hold while the context's RESULT or CREDIT record leaves on the
book request link in the cycle after the update, because a context updates
only once its previous record has left. Contexts share that link even when
they use separate banks. Contexts with equal index modulo 3 share one slot of
a request beat, and a beat with an OPEN carries one other record, so with two
or more contexts busy a skip is sometimes followed by 9 cycles. The
requirement's limit, from issue to grant, does not depend on the link.

The request register holds the quantity of the quote and a flag that the
quote covers the remaining quantity of the order. The cap at the remaining
quantity is a multiplexer behind the register, so the path from the
request register through the crossbar to the bank port register contains no
compare or subtractor.

Peak throughput is ``WALK_CONTEXTS`` divided by the mean round trip. At a
grant ratio of one half this is 12 / 8.5 = 1.41 screens per cycle at 12
contexts. Bank conflicts, the sharing of one payload multiplexer by two
banks and the time between walks bring it down.

Between walks a context loses 2 cycles. The next walk registers its first
request 2 cycles after the last response of the ended walk, whether that
walk ended by its END or by a grant that filled the order. The ended walk's
last FILL and its DONE leave the context while the next walk runs, because
fill records name the order from a copy of their own, which follows the
current order once they have left.

The goal is at least 1.7 screens per cycle at 16 contexts, with throughput
taken as proportional to the number of contexts. The workload run
(``test=workload`` in the sign-off bench check) has two parts and gave the
figures below at 12 contexts (seed 1, RTL of commit 2914cc6). In the first
part every order is filled by the last of its quotes, and the book engine
sends the END 4 cycles after that quote's RESULT. It sends two quotes in a
beat while the walk has two credits and two quotes left, and a single quote
when it is the walk's last, when no quote of the walk is unanswered, or
when a credit has waited 12 cycles. In the second part
(``test=workload_end`` when run alone) every order has quantity 0xFFFFFFFF
and a book of 8 quotes, four of quantity 1, which are granted, and four of
quantity 2^31, whose notional saturates and which are skipped, so every walk
ends by its END. The book engine there sends a single quote only when it is
the walk's last or when no quote of the walk is unanswered, and otherwise
waits for two credits. It sends the END 4 cycles after the last quotes. The
second part fails below 1275 screens per 1000 cycles, the goal scaled to 12
contexts.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Workload figure
     - Filled by the last quote
     - Ended by END
   * - Bench figure
     - ``screens_per_kcycle`` 1357
     - ``end_walk_screens_per_kcycle`` 1342
   * - Window
     - 16,000 cycles after 2,000
     - 30,000 cycles after 4,000
   * - Screens per order
     - 8.02
     - 8.00
   * - Book engine latency
     - 4 cycles
     - 4 cycles
   * - Grant ratio
     - 0.498
     - 0.500
   * - Quote link, beats with quotes per cycle
     - 0.77
     - 0.75
   * - Request link, beats per cycle
     - 0.99
     - 0.99
   * - Scaled to 16 contexts, × 16 / 12
     - 1809, against 1700
     - 1789, against 1700

The scaled figure overstates 16 contexts, because the quote link would not
carry that rate (section Link loads).

Credit loop
~~~~~~~~~~~

Flow control from the top to each bank is by credits. The top spends a
credit in cycle 0. The bank takes the request into B0 in cycle 2 and returns
``rsp_credit``, which reaches the top-side register in cycle 4 and can be
spent again from cycle 5. Each bank has a 6-entry input queue and the top
holds 6 credits per bank, which covers the loop at one request per cycle.

Link loads
~~~~~~~~~~

The quote link carries at most two quotes per beat, and every walk also
costs one END beat. In the first part of the workload run the beats with
quotes came to 0.77 per cycle, or 0.57 per screen. The END beats add
1 / 8.02 = 0.12 per screen, about 0.17 per cycle, so the link was busy in
about 0.94 of the cycles.

- At this packing the link carries at most 1 / (0.57 + 0.12) = 1.45 screens
  per cycle.
- The 1.81 screens per cycle scaled to 16 contexts would need 1.25 beats per
  cycle. Even with two quotes in every beat they would need
  1.81 / 2 + 1.81 / 8.02 = 1.13 beats per cycle.
- The scaled figure therefore overstates 16 contexts for walks of about 8
  screens. Built at 16 contexts for simulation, the core reaches 1518
  screens per 1000 cycles in the first part and 1598 in the second
  (seed 1), below 1700, so the goal at 16 contexts is missed.
- An END that shares a beat with a quote (keep = 2'b10, now reserved) is
  the change that would remove the END cost. It changes the interface with
  the book engine and is not in this RTL. Without END beats the limit at
  this packing would be 1 / 0.57 = 1.76.

The request link carries up to three records per beat. ``book_port`` sends a
beat whenever a record waits, and ``bk_req_ready`` stayed high in the
workload, so its beats carried one or two records at 0.99 beats per cycle.
When ``bk_req_ready`` is low the records wait and later beats carry up to
three.

The fill link carries one record per cycle. The workload therefore skips
about half of its screens for credit. A full fill queue holds the contexts
that have a record to write. ``fill_port`` chooses the next record a cycle
ahead and holds the choice until the record is taken, so a FILL record
reaches the link three cycles after the context update of its grant at the
earliest.


Crossings between hclk and clk
------------------------------

All traffic between the two clocks goes through ``cfg_sync`` as a
four-phase handshake.

#. The ``hclk`` side loads a request bundle (command, address, write data, a
   snapshot of the staging registers and a sequence bit) and raises req in
   the next cycle. The bundle stays stable until the acknowledge.
#. The ``clk`` side synchronizes req with a 2-flop synchronizer and runs the
   command once per rising req.
#. It loads an acknowledge bundle (read data, status and the echoed
   sequence bit), holds it stable and raises ack.
#. It drops ack after it sees req low.

The ``hclk`` side accepts an acknowledge only with its own sequence bit, and
raises a new req only while the synchronized ack is low. The sequence bit
toggles with each command.

The ``clk`` side acknowledges a command only if req has stayed high since
the command started. If req fell while the command ran, the command still
completes but gets no acknowledge, and the next rising req starts the next
command. This is what lets the ``hclk`` side be reset in the middle of a
transfer.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 30 15 55

   * - Signal
     - Direction
     - Treatment
   * - req
     - hclk to clk
     - ``sync_2ff`` on the clk side.
   * - request bundle
     - hclk to clk
     - Held stable, sampled only after the synchronized req.
   * - ack
     - clk to hclk
     - ``sync_2ff`` on the hclk side.
   * - acknowledge bundle
     - clk to hclk
     - Held stable, sampled only after the synchronized ack.
   * - core-in-reset status
     - clk to hclk
     - ``sync_2ff`` on the hclk side.

Every path between the clocks is bounded by ``set_max_delay
-ignore_clock_latency`` of one ``clk`` period (1.176 ns) and carries
``set_false_path -hold``. The bundles need no more. A request bundle is
loaded at least one ``hclk`` cycle (4 ns) before req rises, and it is sampled
two ``clk`` edges after req is first seen, more than 5 ns after it was
loaded. An acknowledge bundle is loaded no later than ack rises and is
sampled only after ack has passed two ``hclk`` flops, at least 4 ns later.


Resets
------

Each domain has an active-low reset, ``rst_n`` for ``clk`` and
``hresetn`` for ``hclk``. Each is synchronized on both edges by a
``reset_sync`` of two plain flops clocked by its domain
(``u_core_reset_sync`` and ``u_bus_reset_sync``). The ASAP7 scan flops have
no asynchronous reset, so the assertion is also timed to the clock.
Synchronous resets are driven only from the synchronizer output and from
registered copies of it. Datapath flops use a synchronous reset or none.
With ``scan_mode`` set, the synchronizer is bypassed and the raw reset is
used.

No port accepts a transfer while the logic behind it is in reset. A
synchronizer output rises on the second rising edge after its raw reset
rises, and the logic behind it runs from the edge after that. The banks
leave reset two ``clk`` cycles after the top.

rst_n alone
~~~~~~~~~~~

- ``ord_ready`` and ``bk_quote_ready`` go low, and ``bk_req_valid`` and
  ``fill_valid`` go low.
- Each bank stops taking requests. The input queue is discarded, the
  requests already in B0 to B2 complete into the write buffer, and the
  buffer drains to the SRAMs. Then the bank state clears. Every grant
  that left B2 is therefore in the SRAM. No response or credit leaves a bank
  while its reset is low.
- SRAM contents are kept. The rate table clears to 0, so all screens are
  skipped until software loads the rates again. Counters, sticky errors,
  the bank error bits and the top credit counters clear.
- Fills still inside the core may be lost, and their decrements stay. This
  errs on the side of less credit.
- The book engine must drop the state of all walks of the core. The core
  starts again with no walks open.
- The ``hclk`` side sees the core-in-reset status through its synchronizer.
  A remote AHB-Lite access that is pending then ends with ERROR, and new
  remote accesses get ERROR until the status clears. The ``clk`` side of
  ``cfg_sync`` executes nothing after its reset until it has seen req low,
  and the status stays set until then.
- After the banks leave reset, each returns its 6 credits, one per cycle.
  The top credit counters start from 0, so no request reaches a bank that is
  still in reset.

hresetn alone
~~~~~~~~~~~~~

- The AHB-Lite slave returns to idle and req drops. A transfer that starts
  while the slave is in reset, including the two ``hclk`` cycles after
  ``hresetn`` rises, is refused with ERROR.
- The staging registers are kept, and so is the sequence bit.
- A command that was pending completes in the core without an acknowledge,
  or its late acknowledge is ignored because the sequence bit does not
  match.
- The core and its traffic are not affected.

Both together
~~~~~~~~~~~~~

Both sides are reset as above, in any overlap and either release order.
At power-up too the two resets need not overlap. The sequence bit is
cleared only while both are in reset (the bus in reset while the
core-in-reset status is set), so after resets applied apart it may start
at either value. That does no harm, because the ``clk`` side answers with
the sequence bit that the request carries. The staging registers have no
reset value and must be written before the first command.

Minimum lengths
~~~~~~~~~~~~~~~

``rst_n`` must be low for at least 40 ``clk`` cycles. The count covers the
bank drain and the handshake with the ``hclk`` side.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Step
     - clk cycles
   * - Raw ``rst_n`` sampled by the first synchronizer stage
     - 1
   * - Two synchronizer stages
     - 2
   * - Reset pipeline to the banks (top port register, partition port
       register)
     - 2
   * - Requests already in B0 to B2 complete
     - 3
   * - Write buffer drain, 8 entries in one SRAM at one write per cycle
     - 8
   * - Bank state cleared
     - 1
   * - Core-in-reset status register and its ``hclk`` synchronizer
       (3 ``hclk`` cycles of 4 ns)
     - 12
   * - The ``hclk`` side ends a pending access and drops req (1 ``hclk``
       cycle)
     - 4
   * - req low through the ``clk`` side synchronizer
     - 3
   * - Total
     - 36

The drain and the handshake both start at the synchronizer output and run
side by side. We add them anyway, so that the minimum does not depend on how
they overlap, and round the sum up to 40.

``hresetn`` must be low for at least 8 ``hclk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Step
     - hclk cycles
   * - Raw ``hresetn`` sampled by the first synchronizer stage
     - 1
   * - Two synchronizer stages
     - 2
   * - req and the slave state cleared
     - 1
   * - req low through the ``clk`` side synchronizer and ack dropped
       (4 ``clk`` cycles, 4.7 ns)
     - 2
   * - ack low through the ``hclk`` synchronizer
     - 2
   * - Total
     - 8

The last two steps make sure that the ``clk`` side has seen req low and
dropped any acknowledge before the bus is used again.


Scan
----

The design has full scan with 40 chains, split by clock domain and balanced.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Content
   * - 0 to 31
     - ``clk``
     - Four per partition. Chain 4p+k of the top is chain k of partition p,
       wired straight through in the RTL.
   * - 32 to 38
     - ``clk``
     - Top flops, tied low in the RTL and stitched in the flow.
   * - 39
     - ``hclk``
     - Top flops of the ``hclk`` domain.

No chain may hold more than about 2,500 flops. By the estimates made before
synthesis a partition has about 2,500 flops, or 625 per chain, and the top
has about 9,700 on ``clk`` at 16 contexts, or 1,400 per chain. The ``hclk``
domain holds a few hundred. As built (run r23, ``make
scan-shift-daphne_me``) a partition has 2,664 flops in four chains of 666,
the top 10,965 flops on ``clk`` in chains 32 to 38 of about 1,567 and 291
on ``hclk`` in chain 39, 32,568 scan flops in all. The longest chain is
therefore 63% of the limit. With the SRAM input registers the partition has
2,968 flops in four chains of 742 (run r35's placed partition, ``make
scan-shift-credit_bank``), and the top was not built on it.
No chain ends on the first stage of a synchronizer.

In ``shift`` mode ``scan_en`` and ``scan_mode`` are held at 1 by case
analysis, and in ``func`` mode at 0. The clock gates are instances of the
``clock_gate`` wrapper around the ASAP7 ICG, with ``scan_en`` as the test
enable.


Floorplan
---------

Utilization in this project is the area of standard cells, taps and macros
over the core area, as OpenROAD reports it. A project script measures it on
the placed database before clock tree synthesis. The partition outline is
fixed at RTL freeze so that this is 52%. It was first sized for 2,200 um2 of
standard cells, an estimate made before synthesis. The sizes below are
derived from credit_bank placement run r1 instead, which placed 2,880 um2 of
standard cells and taps.

Partition
~~~~~~~~~

The SRAM macro is 16.72 um by 84 um (1,404 um2), with all signal pins on
one long side on M4.

- Core area (2,880 + 4 × 1,404) / 0.52 = 16,338 um2. The flow takes a core
  of 132.95 um by 123.12 um (16,369 um2) inside an outline of 135.108 um by
  125.28 um. Run r1 placed it at 51.9%.
- The four SRAMs sit on the edge away from the ports as two facing pairs,
  S0 (MY), logic column, S1 (R0) and S2 (MY) back to back, logic column,
  S3 (R0). Each pair has its pins toward the logic column between them.
- Halos are 2 um on the pin side and 1 um elsewhere. The platform default of
  10 um would leave no logic columns.
- Across the width the macros and the 2 um gap between S1 and S2 take
  4 × 16.72 + 2 = 68.9 um, which leaves two logic columns of 32.0 um, or
  28.0 um of rows inside the pin-side halos.
- Up the height the macros and their halo take 84 + 1 = 85 um, which leaves
  a band of 38.1 um on the port side. The band holds the port registers,
  the input queue and the multiplier.
- The standard cells and taps fill 2,880 / (16,369 − 4 × 19.72 × 85) = 30%
  of the area left for them, so the outline is set by the macros and the
  band.

The SRAMs block M1 to M4, and M5 runs vertically, so every net between the
two logic columns crosses in the band. The band gives 38.1 / 0.048 = 794 M4
tracks, or about 715 after the global router's 0.10 adjustment on M4, and
about 740 M2 tracks after 0.30. About 276 nets cross between the columns (an
estimate made before synthesis), plus the port nets that spread along the
band. The floorplan script counts the crossing tracks.

With the columns blocked up to the band, placement put 97% of the standard
cell area in the band, and 1,215 to 1,477 nets crossed vertical cuts through
its middle (run r6, placement b1). The blockage now stops 40 um below the
band, so the upper part of each column takes the logic of its own pair.
Gates that join both pairs are moved into the band after global placement,
and write data and address nets get one buffer above each column.

Partition signals and power use M1 to M5. The 171 signal pins sit on M5 on
the port edge, with the clock pin at the centre of that edge. The power pins
are the M5 straps.

As built (run r23) the partition keeps the outline of run r11 (section
Outline at freeze): a core of 132.948 um by 123.12 um (16,368.6 um2) inside
135.108 um by 125.28 um. The placed database reads 51.8% in the floorplan
check. The final layout holds 3,003.4 um2 of cells and 5,617.9 um2 of
SRAMs, 52.7% of the core, after the tree, hold repair and the repair at
global route.

Die
~~~

The die is 2:1. Banks 0 to 3 form the south row (R0) and banks 4 to 7 the
north row (MX), west to east. Both rows face a horizontal spine of top logic.

- Width 4 × 135.108 + 3 × 10 + 2 × 5 = 580.4 um, with 10 um channels
  between partitions (12 um at most) and 5 um margins at the die edges.
- Height 2 × 125.28 + 30 + 2 × 5 = 290.6 um, with a 30 um spine.
- Partition origins (lower left) are at about x = 5, 150, 295 and 440 um,
  snapped to 0.432 um so that the partition M5 pins stay on the top tracks.
  They are at y = 5 um for the south row and y = 160.28 um for the north
  row. The spine runs from y = 130.28 um to y = 160.28 um.

These figures are the first plan, used by the runs up to r15; the outline
derived at RTL freeze replaces them (section Outline at freeze).

.. list-table:: Die as built (run r23)
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - 586.116 um by 293.058 um, core 1.08 um inside it
   * - Partition origins
     - x = 5.184, 152.064, 298.944 and 445.824 um; y = 5.0 um (south row)
       and 162.778 um (north row)
   * - Channels, margins
     - 11.772 um; 5.184 um west and east, 5.0 um south and north
   * - Spine
     - y = 130.28 to 162.778 um, 32.498 um

The core area less the eight partitions leaves 169,808.6 − 8 × 16,926.3 =
34,398 um2 for the top's cells (spine 583.956 × 32.498 = 18,977 um2,
channels 6 × 11.772 × 125.28 = 8,849 um2, the rest along the die edges).
The top's 8,779.7 um2 of cells in its final layout fill 25.5% of it (run
r23). The 4,500 um2 estimated before synthesis did not hold, for the reasons
given in section Cell and area budgets.

Along the spine ``book_port`` sits at the west end, ``fill_port`` at the east
end, and the contexts and ``order_intake`` in the middle. The top port
registers of each bank sit under the pins of that bank. ``cfg_ahb`` and
``cfg_sync`` sit at the south end of the centre channel.

As built (run r23) placement kept only part of this order. Measured by the
mean place of each unit's flops, ``book_port`` lies at x = 121 um and the
contexts at x = 218 um, but ``order_intake`` sits at the north end of the
centre channel (285, 256 um), ``fill_port`` at x = 284 um, 300 um from its
pins, and ``cfg_ahb``, ``cfg_sync`` and ``cfg_engine`` in the spine at x =
365 to 416 um. The request registers of each bank gather under the pins of
its bank pair, but the response registers of banks 0 and 1 lie at x = 200
to 390 um, beside the configuration engine and the contexts, up to 308 um
from the pins that feed them (section Partition port budgets).

.. list-table:: Top pins
   :header-rows: 1
   :widths: 22 10 34 34

   * - Interface
     - Edge
     - Layer and place
     - As built (run r23)
   * - order link
     - north
     - M7, centred on the centre channel. Reaches the spine on M7 over the
       north partitions.
     - M7, x = 283.41 to 353.04 um
   * - book engine
     - west
     - M6, centred on the spine.
     - M6, y = 76.56 to 196.62 um
   * - fill link
     - east
     - M6, centred on the spine.
     - M6, y = 96.66 to 196.50 um
   * - AHB-Lite, clocks, resets, scan
     - south
     - M7. ``clk`` enters in the centre channel.
     - M7; ``clk`` at x = 293.136 um, in the centre channel; AHB-Lite at x
       = 233.10 to 353.04 um, scan at x = 66.58 to 519.70 um

The place of every pin is in the integration notes.

Top signals use M1 to M7 and only M6 and M7 over partitions. M8 and M9 carry
power only.


Clocking
--------

``clk`` enters at the south edge in the centre channel and reaches a root
buffer at the centre of the spine, 145 um away. An H-tree on M6 and M7 with
three levels of equal branches (145 um, 72 um and 15 um) reaches the eight
partition clock pins, so each pin is 232 um of wire from the root. The
trunk is routed before every other net, on M6 and M7 at three times the
width and twice the spacing, and is held apart while the signals are
routed in detail. The top registers are balanced to the partition flops and
hang on the column of the H-tree nearest them, so that no top tree spans
more than one column pitch: the ungated flops on a tap beside the
column's leaf buffer, and the clock gates, each placed among its own
registers, on a tap on the root net where it passes the column.

.. list-table:: Insertion delay, with the 5% late derate
   :header-rows: 1

   * - Segment
     - Budget
   * - Port to root
     - 60 ps
   * - Root to partition pin
     - 170 ps
   * - Partition pin to any flop or SRAM clock pin
     - 300 ps
   * - Total, against 595 ps
     - 530 ps

.. list-table:: Skew
   :header-rows: 1

   * - Between
     - Budget
   * - Flops and SRAM clock pins inside a partition
     - 40 ps
   * - Partition clock pins
     - 20 ps
   * - Top flops and partition flops
     - 40 ps
   * - Total, against 100 ps
     - 100 ps

The SRAM clock pins are taken off the macro tree and hung on the register
tree. The stock tree clocks them far earlier than the flops around them, and
an SRAM clock pin must never be later than the flops that drive its inputs.

All partitions have the same tree, and the H-tree gives each partition pin
the same insertion, so one partition clock tree serves all eight placements.

As built (run r23) the entry buffer stands 3 um inside the south edge and
the root at (293.1, 146.5) um, 146.5 um from the port. The H-tree branches
are 146.9 um, 73.4 um and 16.5 um, so each partition pin is 236.8 um of
wire from the root (``clock.tcl`` prints them). The top's registers hang
on taps of the root and were brought to the partitions' registers at the
slow corner after the tree. The flat run of r23 (both final netlists, each
instance's SPEF) reads the late arrivals below.

.. list-table:: Clock as built, slow corner (run r23)
   :header-rows: 1
   :widths: 46 18 36

   * - Segment
     - Budget
     - As built
   * - Port to root output
     - 60 ps
     - 127.9 ps
   * - Root to partition pin
     - 170 ps
     - 168.1 to 203.5 ps (pins at 296.0 to 331.4 ps)
   * - Partition pin to its registers
     - 300 ps
     - mean 263.6 ps (partition sign-off), latest 288.4 ps (``u_bank_1``)
   * - Latest register over both levels, against 595 ps
     - 530 ps
     - 682.5 ps, a top register; partitions' latest 619.8 ps
   * - Skew inside a partition, registers
     - 40 ps
     - 50.7 ps (partition sign-off)
   * - Skew between partition pins
     - 20 ps
     - 35.4 ps
   * - Skew over both levels, against 100 ps
     - 100 ps
     - 198.6 ps (top 557.0 to 682.5 ps, partitions 483.9 to 619.8 ps)

At the fast corner the latest register is at 465.5 ps and the skew over
both levels is 140.7 ps (top 341.2 to 465.5 ps, partitions 324.8 to 412.1
ps). The SRAM clock pins come 210 to 222 ps after the partition pin,
before every register, as planned (run r19). The port to root segment
alone takes more than twice its budget, and the top registers spread over
125 ps, so neither the insertion delay nor the skew meets its limit on this
tree.


Partition port budgets
----------------------

Every path between the top and a partition runs from one flop to one flop,
with one exception given below. On the way in it starts at the top bank
port register, crosses a top wire and ends at the partition input register.
On the way out it starts at the partition output register and ends at the
top response register. The top register is placed under the partition
pins, but the budget allows the placer to pull it toward the crossbar, up
to about 140 um along or across the spine plus a 10 um channel. The longest
wire is therefore taken as 150 um.

We give 60% of the 1176 ps period to the outside of the partition, 705.6 ps,
and 40% to the inside, for inputs and outputs alike. The outside share
depends on the placement and the inside share does not, so the larger share
goes to the top. Clock uncertainty is taken inside.

.. list-table:: Input path (top register to partition input register)
   :header-rows: 1
   :widths: 70 15 15

   * - Item
     - Estimate
     - Budget
   * - Top flop clock to output (SS Liberty, 40 ps clock slew, 5.8 fF,
       with 5% derate)
     - 100 ps
     -
   * - 150 um of wire with one repeater, from the flow's wire RC
     - 130 ps
     -
   * - Skew between top and partition flops
     - 40 ps
     -
   * - Outside, 0.60 × 1176
     - 270 ps
     - 705 ps
   * - Port to input register, one buffer
     - 30 ps
     -
   * - Setup of the input register
     - 30 ps
     -
   * - Setup uncertainty
     - 35 ps
     -
   * - Inside, 0.40 × 1176
     - 95 ps
     - 470 ps

.. list-table:: Output path (partition output register to top register)
   :header-rows: 1
   :widths: 70 15 15

   * - Item
     - Estimate
     - Budget
   * - Partition flop clock to output, with derate
     - 100 ps
     -
   * - Output register to port
     - 30 ps
     -
   * - Setup uncertainty
     - 35 ps
     -
   * - Inside, 0.40 × 1176
     - 165 ps
     - 470 ps
   * - 150 um of wire with one repeater
     - 130 ps
     -
   * - Setup of the top register
     - 30 ps
     -
   * - Skew between partition and top flops
     - 40 ps
     -
   * - Outside, 0.60 × 1176
     - 200 ps
     - 705 ps

The partition SDC therefore sets a maximum input delay and a maximum output
delay of 0.6 times the period on all signal ports except ``clk``, and
sign-off holds the ports to 0.705 ns.

The configuration response data is the exception. The top keeps
``rsp_data`` only for responses tagged 31, and one register serves all eight
banks. The data therefore passes a tag compare on ``rsp_tag`` and an
eight-way AND-OR between the partition output flop and that register, and
its wire from the farthest bank is longer than the 150 um taken above. It
has the same 705 ps outside budget, and flat timing checks it.

For hold, the top flop may be clocked up to 40 ps before the partition flop
and its fastest clock to output at FF is about 30 ps, which would give a
minimum input delay of 30 − 40 = −10 ps. The top register may be clocked up
to 40 ps after the partition flop, which would give a minimum output delay
of −40 ps. The partition SDC bounds both minimum delays at 0, as the
sign-off port budget does. The partition thus closes hold against a zero
minimum delay, and the rest, up to 40 ps, must be met on the top side of
the boundary nets. Flat timing with extracted parasitics checks it.

These values are stated against the clock at the flops on both sides,
because the top tree is balanced to the partition flops. The SDC therefore
refers them to the mean clock arrival at the partition registers, measured
at each corner, and not to the clock pin. Referred to the pin they would let
hold repair pad the ports for latency that the top tree already matches. In
``shift`` mode the same shares apply to the 10 ns period.

The geometry of all placements is the same up to mirroring, and each
partition pin has the same insertion, so this one set of budgets serves all
eight placements. Flat timing with extracted parasitics checks the real
paths in each of them.

As built
~~~~~~~~

``constraints/credit_bank.sdc`` carries the budgets: every signal port but
``clk`` has a maximum input or output delay of 0.6 × 1176 = 705.6 ps and a
minimum of 0, against the mean clock arrival at the partition's registers
(``at_mean_arrival clk``), and sign-off holds the ports to 0.705 ns
(``signoff/credit_bank.toml``). That mean lies 263.6 ps after the
partition's clock pin at the slow corner, 192.1 ps at the typical and
151.1 ps at the fast (partition sign-off, run r23). In the flat run of r23
the eight clock pins see the clock 296.0 to 331.4 ps (slow) and 216.0 to
244.3 ps (fast) after the core's ``clk`` port, so the reference of the
budgets falls at 555.6 to 592.0 ps and 365.7 to 394.4 ps.

The table gives each port group with the farthest top cell on its nets,
measured from the partition pin through any buffers (Manhattan distance in
the top's final database), and the margin left against the budget, the
worst over all bits and all eight placements. The margins come from the
flat run of r23 (both final netlists, each instance's SPEF, ``func`` mode),
read in ``sta`` by a scratch query at one corner a session, at the first
and last cell inside each pin:

- input, setup: 705.6 ps less the latest arrival at the first cell inside
  the pin, counted from the mean late arrival at the partition's
  registers; hold: the earliest arrival there, counted from the mean early
  arrival;
- output, setup: the top's required time at the partition's output buffer
  less the time that the budget leaves it (period + mean late arrival −
  35 ps − 705.6 ps); hold: the time up to which the budget holds the
  output (mean early arrival + 8 ps) less the top's hold required time.

A negative margin means that the top takes more than its share, and the
path then lives on the part of the partition's share that the partition
left unused. The slack of the whole path is given beside it.

.. list-table:: Partition port budgets as built (run r23; margins and slacks in ps)
   :header-rows: 1
   :widths: 26 6 16 13 13 14

   * - Port group
     - Dir
     - Farthest top cell
     - Slow, setup / hold margin
     - Fast, setup / hold margin
     - Path slack, setup slow / hold fast
   * - ``req_valid``
     - in
     - 286.9 um (bank 4)
     - +380.5 / +89.1
     - +488.5 / +22.1
     - +508.8 / +39.6
   * - ``req_kind``, ``req_tag``, ``req_addr``, ``req_sel``
     - in
     - 119.6 um
     - +497.1 / +39.7
     - +619.5 / −9.6
     - +695.2 / +1.7
   * - ``req_quantity``, ``req_rate``
     - in
     - 140.3 um
     - +459.9 / +40.3
     - +605.8 / −9.3
     - +666.9 / −0.8
   * - ``rst_n``
     - in
     - 285.4 um
     - +278.8 / +229.4
     - +435.7 / +127.3
     - +465.2 / +149.2
   * - ``scan_in``
     - in
     - 163.2 um (from the port)
     - −32.2 / +34.8
     - +18.0 / +16.8
     - +174.1 / +16.7
   * - ``scan_en``
     - in
     - 408.6 um (from the port)
     - held by case analysis
     - held by case analysis
     -
   * - ``rsp_valid`` to its response register
     - out
     - 282.1 um
     - +277.8 / −22.5
     - +393.2 / −0.7
     - +541.7 / +63.6
   * - ``rsp_credit``
     - out
     - 298.8 um
     - +254.4 / −49.6
     - +410.4 / −33.4
     - +477.8 / +40.8
   * - ``rsp_grant``, ``rsp_status``
     - out
     - 308.3 um
     - +281.5 / −55.0
     - +401.8 / −31.6
     - +521.6 / +32.7
   * - ``rsp_tag`` to its response register
     - out
     - 307.5 um
     - +174.1 / −51.7
     - +327.0 / −15.3
     - +421.9 / +54.8
   * - ``rsp_valid``, ``rsp_tag``, ``rsp_data`` into the configuration
       response register
     - out
     - 323.3 um
     - −585.5 / −6.6
     - −236.9 / +16.3
     - −347.9 / +69.1
   * - ``scan_out``
     - out
     - 163.2 um (to the port)
     - −76.5 / +40.1
     - −23.6 / +26.6
     - +114.7 / +80.2

What the table shows against the derivation above:

- The request registers lie within 140.3 um of their pins, inside the 150
  um taken, except the valid register of bank 4 at 286.9 um, and keep 380
  to 620 ps of setup margin. At the fast corner the top delivers address,
  quantity and rate bits of ``u_bank_1`` up to 9.6 ps before the
  reference, against the budget's 0, and ``req_quantity[30]`` there misses
  hold by 0.8 ps (the flat timing row of ``signoff/pending``).
- The top cells on the response nets lie up to 308.3 um from the pins of
  ``u_bank_0`` and 292.6 um from those of ``u_bank_4``, twice the distance
  taken, and 138 to 170 um from banks 1, 3, 5 and 7, since placement drew
  the response registers toward the contexts and the configuration engine
  (section Die). Their own paths still keep 174 ps or more of margin at
  the slow corner.
- The configuration response, the exception above, does not meet its
  budget: ``rsp_valid`` and ``rsp_tag`` pass the tag compare before the
  AND-OR, and from ``u_bank_0`` and ``u_bank_4`` the path misses setup by
  up to 347.9 ps at the slow corner. ``rsp_data`` alone keeps 49.0 ps of
  margin.
- On hold the outputs need up to 55.0 ps (slow) and 33.4 ps (fast) beyond
  the budget's zero minimum delay on the top side, more than the 40 ps
  allowed there at the slow corner. The partition's own clock to output
  covers it, and every response path keeps 32.7 ps or more of hold slack
  at the fast corner.
- The single reset flop of r23 (section RTL freeze) drives ``rst_n`` from
  285 um and still keeps 278.8 ps.
- In ``func`` the scan ports carry no data. Their budget counts in
  ``shift``, where 0.6 × 10 ns leaves several nanoseconds on every path.
  ``scan_en`` is a static strap in both modes.


Power
-----

VDD and VSS meshes on M8 and M9 are fed from the chip bumps. Until
integration gives the real map we take 16 um pads on M9, with VDD pads on a
50 um grid and VSS pads on a second 50 um grid offset by 25 um in each
direction. That is about 50 pads of each rail. Each pad is modelled as
points on the M9 straps under its footprint, and these points are the power
sources of the top in sign-off. M6 and M7 straps carry the supply down to the
M5 pins of the partitions.

The static IR-drop limit of 3% per rail is split into 2.5% at the top
and 0.5% in the partition, because the drops of the two levels add.
Sign-off judges the drop at the typical corner's 0.7 V, so these are 17.5 mV
and 3.5 mV (this plan first gave them at 0.63 V, 15.8 mV and 3.2 mV). Each
SRAM is taken at 4 mW, an estimate, which is 16 mW and 25 mA per partition
and 128 mW for the core. The power of the logic comes from the activity of
the workload run.

.. list-table:: Grid as built (run r23)
   :header-rows: 1
   :widths: 22 38 40

   * - Layer
     - Top
     - Partition
   * - M1, M2
     - 0.018 um rails at 0.54 um
     - the same
   * - M5
     - 0.12 um at 5.4 um pitch, stopped at the partitions' halo
     - 0.12 um at 2.88 um pitch over the whole height; these straps are
       the partition's supply pins
   * - M6
     - 0.288 um at 5.4 um pitch, joined to the partitions' M5 straps
     -
   * - M7
     - 0.544 um at 10.8 um pitch
     -
   * - M8, M9
     - 1.6 um straps, three per rail under each row and column of pads,
       5.6 um apart
     -

Pads that would overhang the die are left out, so the top has 72 VDD pads
(12 by 6) and 55 VSS pads (11 by 5), each fed at nine points in sign-off.
As built (run r23, the layout of runs r19 and r20) the figures are:

- Power 230.8 mW, of which 27.34 mW in each partition. Sign-off adds the
  4 mW of each SRAM to the 2.42 mW of its typical view, so the SRAMs take
  25.7 mW of a partition.
- Top drop by ``signoff``: VDD 1.21%, VSS 2.68% (18.8 mV at the centre of
  ``u_bank_4``), against 2.5%. The solver feeds each partition's current
  into the centres of its straps (run r24). With that current along the
  straps our own check reads VDD 0.671% and VSS 0.810%.
- Partition drop: VDD 0.130%, VSS 0.120%, against 0.5%.
- Both levels summed: VDD 1.343%, VSS 2.802%, against 3%.

Over both levels that leaves 0.2 points of the 3% on VSS as ``signoff``
reads the top, and 2.1 points with the spread current (0.810% + 0.120%).


Cell and area budgets
---------------------

The planned size of the top is 44,623 cells at 12 contexts, the count that
synthesis gives (run r16, the sign-off figure, which leaves out the eight
partition instances). It replaces the estimate of 20,000 cells made before
synthesis. The function is the one this plan specifies, with nothing added
to reach the count and nothing taken out to cut it. The estimate counted
the registers and the crossbar and left about 5,300 cells for the rest,
which synthesis shows to be far too few:

- The top holds 11,256 registers at 12 contexts (run r23): 7,848 in the
  contexts (654 each, 260 of them in the quote buffer), 1,188 in
  ``cfg_engine`` (1,024 in the rate table), 964 in ``screen_xbar``, 450 in
  ``book_port``, 282 in ``cfg_ahb``, 257 in ``fill_port``, 243 in
  ``order_intake`` and 24 others (``cfg_sync``, the reset flops and five
  that synthesis left unnamed).
- The library's flop (DFFHQNx1) has an inverted output and no load
  enable. Synthesis adds 4,131 inverters and 3,719 buffers, and every
  register that loads under a condition takes its multiplexer in logic.
- The remaining 25,500 or so cells select among those registers: the
  request, RESULT and fill records of the contexts, the arbiters and
  payload multiplexers of the crossbar and the reads of the rate table.

.. list-table::
   :header-rows: 1
   :widths: 28 18 30 24

   * - Item
     - Estimate
     - Result
     - Run
   * - ``credit_bank`` cells
     - 20,000
     - 18,672 synthesized, 20,260 in the final layout
     - r23 (first placement r1: 18,762 and 20,993)
   * - ``credit_bank`` standard cells and taps
     - 2,200 um2
     - 2,880 um2 placed (51.9%), 3,003.4 um2 final
     - r1, r23
   * - ``daphne_me`` cells at 16 contexts
     - 20,000
     - 57,767 synthesized
     - r1 (synth_stat)
   * - ``daphne_me`` cells at 12 contexts
     - 20,000, now planned at 44,623
     - 44,623 synthesized, 56,050 in the final layout
     - r16, r23
   * - ``daphne_me`` standard-cell area
     - 4,500 um2
     - 8,779.7 um2 final
     - r23
   * - Flops
     - about 2,500 per partition, about 9,700 at the top at 16 contexts
     - 2,664 per partition, 11,256 at the top at 12 contexts
     - r23

Sign-off plans 40,000 cells per level and bars a synthesized netlist of more
than 1.5 times that, 60,000 cells. We first read 40,000 as the limit. The top
at 16 contexts was nearly three times its estimate and over 40,000, so
``WALK_CONTEXTS`` is set to 12, the lowest accepted value. At 12 contexts the
top is at 74% of the bar. The core comes to 8 × 20,260 + 56,050 = 218,130
cells in its final layout (run r23), 21% more than the 180,000 cells that
were planned.

Before synthesis the estimate went as follows. A scan flop (SDFHx1) is
0.36 um2, so the 2,500 flops of a partition take about 900 um2 and the rest
of its cells about 1,300 um2. At the top the quote buffers, order state, rate
table and port registers come to about 9,700 flops (3,500 um2) at 16
contexts, and the crossbar alone to about 5,000 cells. Since then the
crossbar lets banks 2p and 2p+1 share one payload multiplexer, which saved
about 4,200 cells in trial synthesis.

Further limits per level and overall:

- SLVT cells at most 32% of cells. Flops and clock buffers are LVT.
- Hold buffers under 10% of cell area. The HB delay cells are allowed for
  hold repair, because each of the 552 SRAM inputs of a partition needs
  about 50 ps of hold at every corner in the typical-only SRAM model.
- Placed timing at the trial netlist within 59 ps of the period at the slow
  corner, with scan, clock gates, OCV and uncertainty.


Protocol models
---------------

The walk protocol and the bank pipeline are checked with two Murphi models.
``make model`` runs them with rumur, together with variants that must fail.
The sizes, state counts, what each model leaves out and the bench cases
taken from the counterexamples are in the note Protocol models.

- ``walk_protocol`` has one context with two walks and a quote buffer of two
  slots, a book engine with credits, one bank and the configuration engine.
  A message that a state does not expect is an error.
- ``bank_pipeline`` models one bank cycle by cycle with two words, two write
  buffer entries, the SRAM input registers, the forwarding select and only
  the stalls and bypasses given above. Its variant ``bank_two_srams`` puts
  the two words in two SRAMs. It leaves out ECC, so the rules for corrected and
  uncorrectable words are covered by the bench alone.

In the ``make model`` run recorded there (section Results), both models
ran without error and every variant failed with the property expected of
it. The walk protocol model also ran once at the design's 4 slots, without
the liveness check, and found no error. What the models
found is now part of this plan:

- A walk bit that waits only for the END of its earlier walk can be reused
  while a stale quote of that walk is still buffered (variant
  ``walk_reuse_after_end``). The reuse rule therefore also waits until every
  quote of the earlier walk has been answered.
- A quote buffer served strictly oldest first deadlocks when a quote of the
  next walk sits ahead of the current walk with no slot free (variant
  ``walk_shared_fifo``). The buffer is served per walk.
- A CREDIT can cross the END of its walk, so the book engine must drop it
  instead of treating it as an error (variant ``walk_late_credit``).
- A merge into a write buffer entry in the cycle in which that entry drains
  must keep the entry valid, or the second of two back-to-back screens of
  one pair is lost (variant ``bank_merge_drain``).


RTL freeze
----------

The RTL is frozen at commit 810babc, the last change under ``rtl/``. Every
later change needs a reason from a report, a review or a failing test.

Changes after the freeze:

- ``cfg_ahb``: the bus state carries ``fsm_encoding = "none"``, an
  attribute with no change of function. Synthesis had kept every state
  machine in the RTL's encoding (``-nofsm``) since the recoded ``cfg_ahb``
  state failed the gate-level bench (run r12), and the ``rtl`` check of
  run r15 then left 2,167 register next states unproved, on the
  synthesized netlist as on the final one. With the attribute and
  recoding on, ``signoff run --only rtl,gatesim`` on the synthesized
  netlist passes both checks (6 of 6 and 24 of 24 items).
- ``daphne_me``: each of the eight ``bank_reset_n`` flops is its own
  always block with a ``keep`` attribute, with no change of function.
  Synthesis had merged the eight into one flop (seen in runs r12, r15 and
  r23), which in run r23 stood at (322.7, 158.8) um and drove the reset
  pins of all banks, up to 285 um away, against the one flop per bank that
  the interface gives. Yosys does not merge cells that carry ``keep``. The
  synthesized netlist now has the eight flops, ``bank_reset_n[0]`` to
  ``[7]``, with 44,723 cells in all against 44,631 (the mapping moved
  slightly). The bench passes (``signoff run --only lock,design,bench``,
  16 of 16 items), and so do the ``rtl`` check on that synthesized
  netlist (6 of 6 items) and ``make x-after-reset``. Runs r37 and r41
  laid the top out with it; the integration notes (section Resets) give
  where run r41 placed the eight flops.
- ``credit_bank``: SRAM input registers in the logic columns
  (``bank_sram_column``), with the read select split between the columns
  and the band, as the note Credit bank SRAM input registers gives it with
  its changes after review. From run r1 to run r23 the write data, the
  addresses and the enables of all four SRAMs were formed in the band and
  the read data of every SRAM was pulled up to it, so the 128-bit buses
  crossed between the columns through the band and ran down each column to
  the pins. The partition's worst setup paths ended there in every run
  (r23: -272.4 ps at SS into ``wd_in[0]`` of S2, five worst paths all on
  SRAM inputs), and the router's last markers stood at S2's pin edge. The
  bank's responses, credits and latencies at its ports do not change.
- ``walk_context``: the next walk does not wait for the ended walk's
  records. Fill records name a copy of the order of their own, the
  remaining quantity of a walk that ends by END is kept for its DONE, and
  the next order moves up as the walk ends, so the ended walk's last FILL
  and DONE drain while the next walk runs. The round trip inside a walk is
  unchanged; section Screen round trip and throughput gives the workload
  figures. Per context the change adds 39 flops, 2 state flops and 3 clock
  gates. The flow synthesizes the top to 44,888 cells at 12 contexts (run
  r41), against 44,723 before the change, and runs r37 and r41 laid the
  top out with it.

Before the change of ``credit_bank``, the runs on this RTL were taken to
call for no change of logic, because their misses lie in wiring and clock
distribution rather than in logic depth:

- The partition placed at -50.2 ps with the band moves (run r3) and ended
  its global-route repair at -70.2 ps (run r11). Its routed misses run into
  ``wd_in`` of S2 and S3 through repair buffers on 46 fF nets, for example
  ``rebuffer4470/Y`` 287.1 ps into ``u_sram_3.u_macro/wd_in[29]`` (run r11).
- The top placed at +30.0 ps and reached +0.1 ps after its clock tree on
  placement estimates (run r10). Its global-route misses (-443.1 ps) come
  from register-tree nets that detour out of the full spine, for example
  ``clknet_0_clock_flops`` at 12.1 fF estimated and 68.0 fF routed.

Outline at freeze
~~~~~~~~~~~~~~~~~

The outline is derived from the placed partition of run r11, measured by
the floorplan check: 2,867 um2 of standard cells and taps and 5,618 um2 of
SRAMs in a core of 16,369 um2, or 51.8%.

- The core for 52.0% would be 8,485 / 0.52 = 16,317 um2. Its height stays
  at 123.12 um, which the SRAMs, their halo and the band set, so its width
  would be 132.53 um, or 2,454 sites of 0.054 um (132.516 um). With the
  1.08 um ring that outline is 134.676 um by 125.28 um.
- That outline was placed and routed globally in runs r16a and r16b. Its
  placement left the global router 1,000 to 2,000 congested gcells in
  every round up to the 40th, most over S1 and S2 where M2 and M4 have no
  capacity, while the placement of run r11 cleared in 17 rounds. A global
  route of the placement alone, before the tree, already left 386
  congested gcells against none for run r11's placement. Global placement
  put 456 gates that join both SRAM pairs into the band (run r11: 250).
- The partition therefore keeps the outline of run r11, 2,462 sites wide:
  135.108 um by 125.28 um, 16,926 um2, at 51.8%, within the 52 ± 1.5% of
  the floorplan check.
- The channels are taken as wide as the limit of 12 um allows, because
  the spine's horizontal layers were full in run r10. The partitions' left
  edges stand on the 0.432 um grid (section Die), so the step from one
  partition to the next is a whole number of 0.432 um: 340 steps are
  146.88 um, a channel of 11.772 um (341 steps would give 12.204 um). The
  first partition stands at 5.184 um, the first grid point past the 5 um
  margin, and the east margin is the same.
- The die is 2 × 5.184 + 4 × 135.108 + 3 × 11.772 = 586.116 um wide and,
  at 2:1, 293.058 um tall, which leaves a spine of 32.498 um between rows
  at 5 um from the south and north edges. The die is 171,766 um2.

Earlier versions of this section took the 52.0% outline with three
channels of exactly 12 um (die 584.704 um by 292.352 um), which on the
0.432 um grid would have left one channel at 12.204 um, and then that
outline with 11.772 um channels (die 584.388 um by 292.194 um), which
runs r16a and r16b could not route globally.

.. list-table:: Areas at freeze
   :header-rows: 1

   * - Level
     - Outline
     - die_area_um2
   * - ``credit_bank``
     - 135.108 um by 125.28 um
     - 16,926
   * - ``daphne_me``
     - 586.116 um by 293.058 um
     - 171,766

The layout runs up to r15 use the die of the first plan (580.432 um by
290.56 um, 10 um channels). The flow settings take the die above from run
r16 on; the section Die keeps the first plan.
