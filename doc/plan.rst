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

There are ``WALK_CONTEXTS`` contexts, 16 in the package now. Trial
synthesis may set any value from 12 to 24, and throughput scales roughly
with it. Each context has one screen in flight. Walks overlap. When no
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
       RESULT and fill records. ``WALK_CONTEXTS`` instances.
   * - ``book_port``
     - Packs OPEN, RESULT and CREDIT records into the request link, unpacks
       quote beats and steers them to the contexts.
   * - ``screen_xbar``
     - Round-robin arbitration per bank over the contexts and the
       configuration engine, gated by a credit counter per bank. Holds the
       top-side port registers of each bank and returns responses by tag.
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

Core side:

- Quotes of the current walk are screened in arrival order, and each gets
  one RESULT. The consumed quantity is the granted fill quantity, or 0 for
  a skip. last is set on the RESULT whose grant fills the order.
- Quotes of the next walk wait in the quote buffer until that walk becomes
  current.
- A quote that arrives for a walk that has already sent last is stale. It
  is dropped without a screen and answered with a RESULT of consumed 0 and
  last 0.
- A quote whose maker equals the taker, or whose quantity is 0, is answered
  with a RESULT of 0 without a screen.
- A RESULT returns one credit to its walk when the walk has not sent last
  and the RESULT itself does not carry last. Any other RESULT returns none.
- Free buffer slots may be given to a walk that has not sent last by CREDIT
  records.
- The quote buffer is not over-committed. Buffered quotes plus outstanding
  credits of both walks of a context are at most 4 at all times.
- A walk bit is reused only after the END of the earlier walk with that bit
  has arrived. The OPEN of a next order therefore leaves at once unless the
  END of the walk before the current one is still due, and then it leaves
  when that END arrives.

A walk ends in one of two ways:

#. Its RESULT with last set is sent. The order is complete.
#. Its END arrives while none of its quotes is buffered or being screened.
   If quantity is left, the order ends partly filled with a DONE record.

When a walk ends, the next order, if there is one, becomes current. Its OPEN
has already been sent and its first quotes may already be buffered. The
credits that the ended walk still held are released when its END arrives,
and the context passes them on by CREDIT records.

One walk bit is enough for any number of walks because of the reuse rule.
Without it, a third walk could take the bit of a walk whose stale quotes
were still on the link, and those quotes would be screened for the wrong
order.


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

A word in which either half was corrected is written back corrected, unless
stage B2 used forwarded data for it. Forwarded data was encoded by the bank
itself after the SRAM read, so the ECC status of the stale SRAM word is
ignored in that case.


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
     - The request register drives the SRAM address. Forwarding lookup in
       the write buffer and the later stages. Multiplier stage 1.
   * - B1
     - SRAM read, 4:1 read mux, ECC decode of both halves, forwarding
       select from the write buffer and B2, multiplier stage 2.
   * - B2
     - Check and decrement of the four lines, with bypass from B2 itself
       and from the write buffer. The result loads the response output
       register and, when the word changes, the write buffer.

The SRAM model gives 218 ps from clock to read data (a typical-only model,
so this is an estimate), which leaves about 870 ps of B1 for the mux, the
decode and the select.

Same-pair loop
~~~~~~~~~~~~~~

The loop from B2 back to B2 closes in one cycle. It contains the bypassed
line values, four compares with the notional, four subtracts and the select.
Screens on one pair can therefore follow each other cycle by cycle without a
stall, and each one sees the decrement of the one before.

Write buffer
~~~~~~~~~~~~

Reads have priority at the SRAM port, so writes wait in a write buffer.

- The buffer has 8 entries. Each holds a bank address and a 128-bit encoded
  word.
- A write to an address that already has an entry merges into it.
- The buffer forwards to B1 and B2.
- An entry drains to its SRAM in a cycle in which that SRAM is not read.
- An entry does not drain while a request in B0 or B1 holds its address.
  That request read the SRAM before the write, and it must get the new
  value from the buffer.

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
directly and then resumes. Raw data is never forwarded. A raw write writes
back the whole 128-bit word, with the other half as it was stored.

Configuration operations
~~~~~~~~~~~~~~~~~~~~~~~~

Configuration operations travel the same pipeline in order with screens, so
they are atomic against them. Their response fields are given below. A
response also carries ``rsp_status``, where bit 0 means a corrected error was
seen and bit 1 means an uncorrectable one.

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
       [63:32] unapplied magnitude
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

Counter indices are 0 grants, 1 skips, 2 corrected errors, 3 uncorrectable
errors and 4 the sticky error ({[31] valid, [9:0] bank address}). Indices 5
to 7 read 0. Counters are 32 bits and wrap. Every screen counts once as a
grant or a skip. The error counters count every request that decodes a word
and finds a corrected or an uncorrectable half, at most one of each per
request. The sticky error holds the address of the first uncorrectable word
seen by any decoding request since it was last cleared.

A line adjust clamps the result to 0 and 2^28 − 1 and returns the part of
the delta that could not be applied. Software subtracts it from later
increases, so that a limit change made while grants are in flight loses no
credit. For example line 100 with delta −300 gives 0, clamped at 0, with
200 unapplied.

Uncorrectable halves
~~~~~~~~~~~~~~~~~~~~

- A screen on a word with an uncorrectable half is skipped and changes
  nothing.
- A line write on an uncorrectable half stores its own line, sets the other
  line of that half to 0 and re-encodes the half. Status bit 1 is reported.
  Zero is the safe value for a line whose content is lost.
- A line adjust on an uncorrectable half changes nothing and reports status
  bit 1, because it needs the old value.
- A line read on an uncorrectable half returns the stored bits of the line
  and reports status bit 1.
- The other half of the word is written back as it was read, corrected if
  it was correctable and unchanged if not.

At power-up the SRAMs hold random data. Software initializes each entry by
writing its four lines. The first write to each half may report status bit 1,
and the write of the second line then finds a clean half.


Screen round trip and throughput
--------------------------------

A context has one screen in flight. The round trip below runs from the cycle
in which a request wins arbitration to the cycle in which its context can
win again.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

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
     - B0.
   * - 3
     - bank
     - B1.
   * - 4
     - bank
     - B2, which loads the partition response register.
   * - 5
     - spine
     - The response crosses to the top-side response register.
   * - 6
     - spine
     - Context update, which computes and registers the next request.
   * - 7
     - spine
     - Next arbitration.

As drawn the round trip is 7 cycles. We plan for 8, keeping one cycle for
whichever stage the first placement shows to be long. The limit is 9 cycles
without contention.

Peak throughput is ``WALK_CONTEXTS`` divided by the round trip, 16 / 8 = 2.0
screens per cycle. Bank conflicts and the time between walks bring it down,
and the requirement is at least 1.7 sustained at 16 contexts. The workload
run reports ``FIGURE screens_per_kcycle`` and ``FIGURE walk_contexts``, and
states its screens per order, its book latency (4 cycles) and its grant
ratio.

Credit loop
~~~~~~~~~~~

Flow control from the top to each bank is by credits. The top spends a
credit in cycle 0. The bank takes the request into B0 in cycle 2 and returns
``rsp_credit``, which reaches the top-side register in cycle 4 and can be
spent again from cycle 5. Each bank has a 6-entry input queue and the top
holds 6 credits per bank, which covers the loop at one request per cycle.

Link loads
~~~~~~~~~~

The links limit the sustained rate as follows, for *S* screens per cycle, *w*
screened quotes per walk and *k* stale quotes per walk.

- The quote link carries two quotes per beat at best, and each walk also
  costs one END beat. It needs S/2 + S(1 + k/2)/w beats per cycle, which
  must stay below 1. At S = 1.7 and k = 1 this holds from w = 17, and at
  k = 2 from w = 23. Walks shorter than that, or beats with one quote, lower
  the sustained rate.
- The request link needs one RESULT slot per quote and two OPEN slots per
  walk. At S = 1.7, w = 17 and k = 1 this is about 2.0 slots per cycle, or
  0.7 beats per cycle.
- The fill link carries one record per cycle. The workload therefore skips
  about half of its screens for credit. A full fill queue holds the contexts
  that have a record to write.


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
The sequence bit is cleared only while both are in reset (the bus in reset
while the core-in-reset status is set), so it has a known value after
power-up. The staging registers have no reset value and must be
written before the first command.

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

No chain may hold more than about 2,500 flops. At the estimates below a
partition has about 2,500 flops, or 625 per chain, and the top has about
9,700 on ``clk``, or 1,400 per chain. The ``hclk`` domain holds a few hundred.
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
fixed at RTL freeze so that this is 52%. The sizes below assume 2,200 um2
of standard cells per partition, an estimate that the first synthesis will
replace.

Partition
~~~~~~~~~

The SRAM macro is 16.72 um by 84 um (1,404 um2), with all signal pins on
one long side on M4.

- Core area (2,200 + 4 × 1,404) / 0.52 = 15,035 um2. We take 128 um by
  118 um (15,104 um2, 51.8%).
- The four SRAMs sit on the edge away from the ports as two facing pairs,
  S0 (MY), logic column, S1 (R0) and S2 (MY) back to back, logic column,
  S3 (R0). Each pair has its pins toward the logic column between them.
- Halos are 2 um on the pin side and 1 um elsewhere. The platform default of
  10 um would leave no logic columns.
- Across the width the macros and halos take 4 × (16.72 + 3) = 78.9 um,
  which leaves two logic columns of about 24.5 um.
- Up the height the macros and halos take 84 + 2 = 86 um, which leaves a
  band of 32 um on the port side. The band holds the port registers, the
  input queue and the multiplier.
- The standard cells fill 2,200 / (15,104 − 4 × 19.72 × 86) = 26% of the
  area left for them, so the outline is set by the macros and the band.

The SRAMs block M1 to M4, and M5 runs vertically, so every net between the
two logic columns crosses in the band. The band gives 32 / 0.048 = 666 M4
tracks, or 500 after the global router's 0.25 layer adjustment. About 276
nets cross between the columns, plus the port nets that spread along the
band. The floorplan script counts the crossing tracks on the placed design.

Partition signals and power use M1 to M5. The 171 signal pins sit on M5 on
the port edge, with the clock pin at the centre of that edge. The power pins
are the M5 straps.

Die
~~~

The die is 2:1. Banks 0 to 3 form the south row (R0) and banks 4 to 7 the
north row (MX), west to east. Both rows face a horizontal spine of top logic.

- Width 4 × 128 + 3 × 10 + 2 × 5 = 552 um, with 10 um channels between
  partitions (12 um at most) and 5 um margins at the die edges.
- Height 2 × 118 + 30 + 2 × 5 = 276 um, with a 30 um spine.
- Partition origins (lower left) are x = 5, 143, 281 and 419 um, at y = 5 um
  for the south row and y = 153 um for the north row. The spine runs from
  y = 123 um to y = 153 um.

The spine and the channels give about 23,300 um2 for top cells (542 × 30
in the spine, 6 × 10 × 118 in the channels), against an estimate of
4,500 um2.

Along the spine ``book_port`` sits at the west end, ``fill_port`` at the east
end, and the contexts and ``order_intake`` in the middle. The top port
registers of each bank sit under the pins of that bank. ``cfg_ahb`` and
``cfg_sync`` sit at the south end of the centre channel.

.. list-table:: Top pins
   :header-rows: 1
   :widths: 30 20 50

   * - Interface
     - Edge
     - Layer and place
   * - order link
     - north
     - M7, centred on the centre channel. Reaches the spine on M7 over the
       north partitions.
   * - book engine
     - west
     - M6, centred on the spine.
   * - fill link
     - east
     - M6, centred on the spine.
   * - AHB-Lite, clocks, resets, scan
     - south
     - M7. ``clk`` enters in the centre channel.

Top signals use M1 to M7 and only M6 and M7 over partitions. M8 and M9 carry
power only.


Clocking
--------

``clk`` enters at the south edge in the centre channel and reaches a root
buffer at the centre of the spine, 138 um away. An H-tree on M6 and M7 with
three levels of equal branches (138 um, 69 um and 15 um) reaches the eight
partition clock pins, so each pin is 222 um of wire from the root. The
top registers hang on a tree from the same root that is balanced to
the partition flops.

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


Partition port budgets
----------------------

Every path between the top and a partition runs from one flop to one flop.
On the way in it starts at the top bank port register, crosses a top wire
and ends at the partition input register. On the way out it starts at the
partition output register and ends at the top response register. The top
register is placed under the partition pins, but the budget allows the
placer to pull it toward the crossbar, up to about 140 um along or across
the spine plus a 10 um channel. The longest wire is therefore taken as
150 um.

We give 60% of the 1176 ps period to the outside of the partition and 40% to
the inside, for inputs and outputs alike. The outside share depends on the
placement and the inside share does not, so the larger share goes to the
top. Clock uncertainty is taken inside.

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
     - 706 ps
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
     - 706 ps

The partition SDC therefore has a maximum input delay and a maximum output
delay of 706 ps on all signal ports except ``clk``.

For hold, the top flop may be clocked up to 40 ps before the partition flop
and its fastest clock to output at FF is about 30 ps. The minimum input
delay is 30 − 40 = −10 ps. The top register may be clocked up to 40 ps after
the partition flop, so the minimum output delay is −40 ps. Each side then
needs less than 20 ps of added delay to meet hold.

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
(15.8 mV) and 0.5% in the partition (3.2 mV), because the drops of the two
levels add. Each SRAM is taken at 4 mW, an estimate, which is 16 mW and
25 mA per partition and 128 mW for the core. The power of the logic comes
from the activity of the workload run.


Cell and area budgets
---------------------

All figures here are estimates until the first synthesis and will be
updated from the runs.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - ``credit_bank`` (each)
     - ``daphne_me`` top
   * - Cells
     - 20,000
     - 20,000
   * - Flops
     - about 2,500
     - about 9,700 at 16 contexts
   * - Standard-cell area
     - 2,200 um2
     - 4,500 um2
   * - Cell limit
     - 40,000
     - 40,000

The core comes to about 180,000 cells. A scan flop (SDFHx1) is 0.36 um2, so
the 2,500 flops of a partition take about 900 um2 and the rest of its cells
about 1,300 um2. At the top the quote buffers, order state, rate table and
port registers come to about 9,700 flops (3,500 um2), and the crossbar alone
to about 5,000 cells. The top is therefore tight at 20,000 cells. Contexts
are kept lean, and trial synthesis sets ``WALK_CONTEXTS`` and corrects the
planned size if it is still off.

Further limits per level and overall:

- SLVT cells at most 32% of cells. Flops and clock buffers are LVT.
- Hold buffers under 10% of cell area. The HB delay cells are allowed for
  hold repair, because each of the 552 SRAM inputs of a partition needs
  about 50 ps of hold at every corner in the typical-only SRAM model.
- Placed timing at the trial netlist within 59 ps of the period at the slow
  corner, with scan, clock gates, OCV and uncertainty.


Protocol models
---------------

The walk protocol and the bank pipeline are checked with two Murphi models
before their RTL is written, run by ``make model``.

- ``walk_protocol`` has one context with two walks, a book engine with
  credits, and messages that a state does not expect counted as errors. It
  checks that a quote is screened only for its own walk, that the quote
  buffer is not over-committed, that each quote gets one RESULT, and that
  there is no deadlock.
- ``bank_pipeline`` models one bank cycle by cycle with its tables, the
  forwarding paths and the write buffer, and only the stalls and bypasses
  given above. It checks that no decrement is lost, that a word read after
  a grant sees it, and that the intake rule keeps the buffer from
  overflowing.

The models have not been run yet. Their results, what each leaves out to
stay under five minutes, and any decision their writer had to make will be
added here, and each counterexample becomes a bench test.


RTL freeze
----------

RTL freeze has not been declared yet. At freeze the partition outline is
fixed and the outline targets join the limits.
