Daphne-ME ports and registers
=============================

The core ``daphne_me`` has three 128-bit valid/ready links to its neighbours,
an AHB-Lite slave for configuration, and clock, reset and scan ports. Inside
it, eight ``credit_bank`` partitions take requests from the top over a
registered request and response interface. This note gives what is seen at
these ports and in the registers. The record layouts and the walk protocol
are in the design plan (sections Link records and Walk protocol).

All signals are active high unless named ``_n``. A valid/ready transfer takes
place at a rising clock edge at which both valid and ready are high. Once
valid is raised, valid and data stay unchanged until the transfer.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 8 76

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Core clock, 1176 ps. Clocks the order, book and fill links and the
       partitions.
   * - ``hclk``
     - in
     - AHB-Lite clock, 4000 ps, asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - Core reset, active low, asserted and released at any time. Low for
       at least 40 ``clk`` cycles.
   * - ``hresetn``
     - in
     - Bus reset, active low, asserted and released at any time. Low for at
       least 8 ``hclk`` cycles.

Each reset passes through a two-flop synchronizer of its own clock on both
edges. Counting the rising edges of that clock from a change of the reset
pin, the first being the first edge after the change, the synchronizer
output follows the pin at the second edge. The registers behind it therefore
take their reset values at the third edge after the reset falls and at every
edge up to the second after it rises, and the third edge after the rise is
the first at which they run. A change too close to an edge may be taken at
that edge or at the next. The partitions follow the top by two ``clk``
cycles. With ``scan_mode`` high the synchronizers are bypassed, and the
registers act at the first edge after a change.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset pin
     - Seen at the ports
   * - ``rst_n`` falls
     - The core runs normally at the first two ``clk`` edges. ``ord_ready``,
       ``bk_quote_ready``, ``bk_req_valid`` and ``fill_valid`` are low after
       the third.
   * - ``rst_n`` rises
     - ``ord_ready`` and ``bk_quote_ready`` stay low after the first two
       ``clk`` edges and are high after the third.
   * - ``hresetn`` falls
     - A transfer whose address phase ends at the second ``hclk`` edge is
       served. One at the third gets ERROR.
   * - ``hresetn`` rises
     - Transfers at the first and second ``hclk`` edges get ERROR. One at
       the third is served.


Order link
----------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``ord_valid``
     - in
     - 1
     - An order is offered.
   * - ``ord_ready``
     - out
     - 1
     - The core takes it. Driven from a flop.
   * - ``ord_data``
     - in
     - 128
     - Order record.

``ord_ready`` comes from a skid register, so that it is driven from a flop.
Orders are taken in arrival order. Each becomes one walk, except an order of
quantity 0, which is answered with a DONE record on the fill link.
``ord_ready`` is low while the core is in reset.


Book engine
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``bk_req_valid``
     - out
     - 1
     - A request beat is offered. Driven from a flop.
   * - ``bk_req_ready``
     - in
     - 1
     - The book engine takes it.
   * - ``bk_req_data``
     - out
     - 128
     - Three 42-bit slots of OPEN, RESULT and CREDIT records.
   * - ``bk_quote_valid``
     - in
     - 1
     - A quote beat is offered.
   * - ``bk_quote_ready``
     - out
     - 1
     - High whenever the core is out of reset. Driven from a flop.
   * - ``bk_quote_data``
     - in
     - 128
     - Up to two 64-bit quotes.
   * - ``bk_quote_ctx``
     - in
     - 5
     - Context that the beat is for.
   * - ``bk_quote_keep``
     - in
     - 2
     - Which quotes are present. 2'b00 is an END marker.

The core takes a quote beat in any cycle in which it is out of reset,
because the credits of the walk protocol guarantee buffer space. The book
engine must not send a quote without a credit of its walk, nor the keep
value 2'b10. The core does not detect either, and the outcome is undefined.

When ``bk_req_ready`` is low the core holds the beat and the records behind
it wait. ``bk_req_valid`` is low while the core is in reset.

The book engine must treat ``rst_n`` as a reset of the link. After it the
core has no walk open, and quotes and END markers of earlier walks must not
be sent.


Fill link
---------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``fill_valid``
     - out
     - 1
     - A fill record is offered. Driven from a flop.
   * - ``fill_ready``
     - in
     - 1
     - The publisher takes it.
   * - ``fill_data``
     - out
     - 128
     - FILL or DONE record.

The link carries at most one record per cycle. FILL records of one order
leave in grant order, and its last record is either the FILL with last set or
its DONE. The order of records between orders is free. ``fill_valid`` is low
while the core is in reset, and records not yet sent when ``rst_n`` falls
are lost.


AHB-Lite
--------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``ahb_hsel``
     - in
     - 1
     - Slave select.
   * - ``ahb_haddr``
     - in
     - 16
     - Byte address. Bits [1:0] are ignored.
   * - ``ahb_htrans``
     - in
     - 2
     - NONSEQ and SEQ start a transfer, IDLE and BUSY do not.
   * - ``ahb_hwrite``
     - in
     - 1
     - Write.
   * - ``ahb_hsize``
     - in
     - 3
     - Only 3'b010 (32 bits) is supported.
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data, in the data phase.
   * - ``ahb_hready``
     - in
     - 1
     - Bus ready. A transfer starts when ``ahb_hsel``, ``ahb_htrans[1]`` and
       ``ahb_hready`` are high.
   * - ``ahb_hreadyout``
     - out
     - 1
     - Slave ready. Driven from a flop.
   * - ``ahb_hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR. Driven from a flop.
   * - ``ahb_hrdata``
     - out
     - 32
     - Read data. Driven from a flop.

Local registers answer with no wait state. A remote register holds
``ahb_hreadyout`` low in the data phase until the ``clk`` side has answered.
Counted from the edge that ends the address phase to the edge at which
``ahb_hreadyout`` is sampled high, at 250 MHz ``hclk`` and 850 MHz ``clk``:

- a rate or error-bit access has a data phase of more than 5 ``hclk`` and
  3 ``clk`` cycles and of at most 6 ``hclk`` and 4 ``clk`` cycles, that is
  6 or 7 ``hclk`` cycles;
- a bank operation without contention (its request wins arbitration at
  once, and its bank has credit and nothing queued ahead of it) runs 7
  ``clk`` cycles longer in the core: more than 5 ``hclk`` and 10 ``clk``
  cycles and at most 6 ``hclk`` and 11 ``clk`` cycles, that is 8 or 9
  ``hclk`` cycles. With contention there is no fixed upper bound, because a
  bank operation waits for round-robin arbitration and bank credits.

These bounds, and those of ``STATUS[0]`` below, count two edges for each
synchronizer. A synchronizer whose input changes close to its clock edge
may take one edge more. An ERROR is the usual two-cycle response, and it
may follow wait states.

.. list-table:: Responses
   :header-rows: 1
   :widths: 60 40

   * - Transfer
     - Response
   * - Local register, or an unmapped address (reads 0, writes ignored)
     - OKAY, no wait state
   * - Write to a read-only register
     - OKAY, ignored
   * - ``ahb_hsize`` other than 32 bits, at any address, local registers and
       unmapped addresses included
     - ERROR, no effect
   * - Remote register, core out of reset
     - OKAY after wait states
   * - Remote register while ``STATUS[0]`` is 1
     - ERROR, no effect
   * - ``OP_COMMAND`` write with kind 0 or 7
     - ERROR, no command
   * - Any transfer while the slave is in reset, including the two ``hclk``
       cycles after ``hresetn`` rises
     - ERROR, no effect

A remote access that is pending when ``rst_n`` falls ends with OKAY if its
acknowledge crossed first, and with ERROR otherwise. A bank operation that
ends with ERROR this way may or may not have taken effect in the bank, and
software reads the entry back.


Scan
----

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Shift enable, also the test enable of the clock gates.
   * - ``scan_mode``
     - in
     - 1
     - Test mode. Bypasses the reset synchronizers.
   * - ``scan_in``
     - in
     - 40
     - Chain inputs. Chain 4p+k is chain k of partition p, chains 32 to 38
       are top chains on ``clk`` and chain 39 is on ``hclk``.
   * - ``scan_out``
     - out
     - 40
     - Chain outputs, numbered as ``scan_in``.

In ``func`` mode ``scan_en`` and ``scan_mode`` are held at 0, and in
``shift`` mode at 1.


Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Clock
     - Input and output delay (max)
   * - ``ord_*``
     - ``clk``
     - 530 ps
   * - ``bk_*``
     - ``clk``
     - 765 ps
   * - ``fill_*``
     - ``clk``
     - 590 ps
   * - ``ahb_*``
     - ``hclk``
     - 1.6 ns
   * - ``scan_in``, ``scan_out``
     - own chain clock
     - half the period

The minimum delays are 0. The order, book and fill ports are registered at
the boundary with no logic in front of or behind the register. The book
engine launches late to save a walk cycle, which leaves about 375 ps of
logic at each end of the book link. ``rst_n`` and ``hresetn`` reach only the
first stage of their synchronizers.


Registers
---------

The registers are reached through the AHB-Lite port with word accesses.
Offsets are byte addresses. "Local" registers live in the ``hclk`` domain,
and "remote" ones are reached through the handshake into ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 13 17 9 9 52

   * - Offset
     - Name
     - Access
     - Where
     - Content
   * - 0x000
     - ``ID``
     - RO
     - local
     - 32'h4450_4D45.
   * - 0x004
     - ``STATUS``
     - RO
     - local
     - [0] core in reset, [1] the last remote word access was answered
       ERROR.
   * - 0x010
     - ``OP_ENTRY``
     - RW
     - staging
     - [12:0] entry index, bank in [2:0] and bank address in [12:3].
   * - 0x014
     - ``OP_SELECT``
     - RW
     - staging
     - [1:0] line, [0] half for raw operations, [2] clear the sticky error
       on a counter read.
   * - 0x018
     - ``OP_DATA0``
     - RW
     - staging
     - Line value, signed delta, raw bits [31:0], or the counter index in
       [2:0].
   * - 0x01C
     - ``OP_DATA1``
     - RW
     - staging
     - Raw bits [63:32].
   * - 0x020
     - ``OP_COMMAND``
     - WO
     - remote
     - [2:0] operation kind, 1 to 6. The write completes when the bank has
       answered. A read is local and returns 0 with no wait state, also
       while ``STATUS[0]`` is 1.
   * - 0x024
     - ``OP_RESULT0``
     - RO
     - local
     - Response data [31:0] of the last bank operation.
   * - 0x028
     - ``OP_RESULT1``
     - RO
     - local
     - Response data [63:32] of the last bank operation.
   * - 0x02C
     - ``OP_STATUS``
     - RO
     - local
     - [1:0] response status of the last bank operation. [0] corrected,
       [1] uncorrectable.
   * - 0x030
     - ``ERROR_BANKS``
     - RW1C
     - remote
     - [7:0] sticky. Bit *b* is set when bank *b* answers any request with
       an uncorrectable error. Writing 1 clears a bit.
   * - 0x100 + 4n
     - ``RATE[n]``
     - RW
     - remote
     - Rate of currency *n*, n = 0 to 31, 32 bits. Reset value 0.

Unlisted bits read 0 and ignore writes. The staging registers have no reset
value, are kept through ``hresetn`` and must be written before the first
command. ``OP_RESULT0``, ``OP_RESULT1``, ``OP_STATUS`` and ``STATUS[1]`` clear
on ``hresetn``. ``STATUS[1]`` is set when a 32-bit access to a remote register is
answered ERROR: while ``STATUS[0]`` is 1, on an ``OP_COMMAND`` write of kind 0
or 7, or when a core reset cuts a pending access. It is cleared when such an
access completes with OKAY. Narrow accesses and local registers leave it
unchanged. ``ERROR_BANKS`` and the rate table
clear on ``rst_n``.

A write to ``OP_COMMAND`` sends one request to a bank, built as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Request field
     - Source
   * - bank
     - ``OP_ENTRY[2:0]``
   * - kind
     - ``OP_COMMAND[2:0]``
   * - tag
     - 31
   * - address
     - ``OP_ENTRY[12:3]``, or ``OP_DATA0[2:0]`` for a counter read
   * - select
     - ``OP_SELECT[2:0]``
   * - quantity
     - ``OP_DATA0``
   * - rate
     - ``OP_DATA1``

The operations and their response data are listed in the design plan
(section Configuration operations). ``OP_RESULT0`` and ``OP_RESULT1`` carry
the response data, and ``OP_STATUS`` the response status. A command answered
ERROR leaves all three unchanged. A bank operation
with an uncorrectable error still completes with OKAY on the bus.

``STATUS[0]`` rises within 3 ``clk`` and 3 ``hclk`` cycles after ``rst_n``
falls. With no remote access pending, it falls within 3 ``clk`` and 3
``hclk`` cycles after ``rst_n`` rises. A remote access that was pending
across the core reset keeps it at 1 until the ``clk`` side has seen the
request withdrawn.


Partition ports
---------------

All ports of ``credit_bank`` are registered inside the partition, and the
top registers its side of each one. The one exception is ``rsp_data``, which
the top keeps only for responses tagged 31. It is selected by tag between
the partition output flop and a single top register.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 68

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous core reset, active low. The top drives it from the
       synchronized core reset through one flop per bank.
   * - ``scan_en``
     - in
     - 1
     - Shift enable and clock gate test enable.
   * - ``scan_in``
     - in
     - 4
     - Chain inputs.
   * - ``scan_out``
     - out
     - 4
     - Chain outputs. Tied low in the RTL and stitched in the flow.
   * - ``req_valid``
     - in
     - 1
     - A request in this cycle.
   * - ``req_kind``
     - in
     - 3
     - Operation, 0 SCREEN to 6 RAW_READ. Kind 7 is a no-operation with
       response data 0 and status 0.
   * - ``req_tag``
     - in
     - 5
     - Context number, or 31 for the configuration engine.
   * - ``req_addr``
     - in
     - 10
     - Bank address, or the counter index in [2:0] for a counter read.
   * - ``req_sel``
     - in
     - 3
     - Line in [1:0], half in [0] for raw operations, clear of the sticky
       error in [2].
   * - ``req_quantity``
     - in
     - 32
     - Fill quantity, line value, signed delta, or raw bits [31:0].
   * - ``req_rate``
     - in
     - 32
     - Rate, or raw bits [63:32].
   * - ``rsp_valid``
     - out
     - 1
     - A response in this cycle.
   * - ``rsp_tag``
     - out
     - 5
     - Tag of the request.
   * - ``rsp_grant``
     - out
     - 1
     - The screen was granted. 0 for other operations.
   * - ``rsp_status``
     - out
     - 2
     - Error status of the whole 128-bit word. [1] either half is
       uncorrectable, [0] a half was corrected and neither is
       uncorrectable. Both are 0 when forwarded data replaced the word, and
       for raw operations and counter reads.
   * - ``rsp_data``
     - out
     - 64
     - Response data of the operation.
   * - ``rsp_credit``
     - out
     - 1
     - One pulse per request taken from the input queue into B0.

The request fields are valid in the cycle in which ``req_valid`` is high and
ignored otherwise. There is no ready signal. The top sends a request only
while it holds a credit for the bank, and the input queue has 6 entries.

Responses leave in request order, one per request, each valid for one
cycle. When the queue is empty, no raw barrier waits and the write buffer
has room for the request, a request at the input port in cycle *n* gives
``rsp_credit`` at the output port in cycle n+2 and the response in cycle
n+5. Otherwise the request waits in the queue, and its credit and response
come as many cycles later as it waited. ``rsp_credit`` and ``rsp_valid`` are
independent and may be high in the same cycle.

While ``rst_n`` is low the partition takes no request and sends no response
and no credit. After it rises the partition pulses ``rsp_credit`` 6 times,
one per cycle, sharing the pulse with credits of requests that it takes. The
top credit counters reset to 0.


When requests meet
------------------

The outcomes below hold wherever two requests meet on one address or
resource. Where the order is given as free, the testbench must not assume
one.

Two screens on one pair
   They are applied in the order in which they arrive at the bank, and the
   later one sees the decrement of the earlier, with no stall between them.
   Two contexts that send them in the same cycle to one bank are ordered by
   the arbiter.

A configuration operation and a screen on one entry
   They are ordered by arrival at the bank and are atomic against each
   other. A line write, adjust or read sees every screen that arrived before
   it and none after it. A counter read counts every screen that arrived
   before it. A raw operation waits for all earlier requests to finish and
   holds later ones until it is done.

Requests to other entries of one SRAM
   They keep their order of arrival at the bank, and each response shows
   its own entry as every earlier request left it. Reads have priority at
   the SRAM port, so the writes of a stream to one SRAM wait in the write
   buffer and are forwarded from there. When the buffer has no room for the
   next request, the bank stops taking requests until an entry drains
   (design plan, section Write buffer). No request is lost or reordered,
   and only its credit and response come later.

Configuration writes against screens in flight
   A line write or adjust completes on the bus only after its bank has
   answered it. Every screen that reaches the bank after that is judged
   against the new value. A screen that reached the bank before the write
   is applied first. A line write then replaces the line, and a line adjust
   applies its delta to the decremented value. A screen that is between its
   context and the bank while the write is pending may fall on either side.
   A rate write never changes a screen in flight, because each screen
   carries the rate that its context took at hand-off.

A counter read and the sticky error
   A counter read that clears the sticky error (index 4) is ordered with the
   screens by arrival. An uncorrectable word met by a screen that arrives
   after the read sets the sticky error again, and the next read returns it.

Contexts on one bank
   Each bank arbiter grants one request per cycle while it has a credit,
   round-robin over the contexts and the configuration engine, starting
   after the last winner. A waiting requester is granted before any other
   requester is granted twice. The order between requests of different
   contexts is free, and the testbench must not assume one.

Two banks of one pair
   Banks 2p and 2p+1 share one payload multiplexer. When both have a winner
   in the same cycle they issue in turn, and the winner that waits keeps its
   place in its own arbiter. Each of the two banks therefore issues at
   least every second cycle while it has a winner.

A rate write against running walks
   The new rate applies to orders handed to a context after the write has
   completed on the bus. Orders handed before the write started keep the
   old rate for their whole walk. An order handed while the write is
   pending may get either.

Two walks of one context
   A quote is screened only for the walk named by its walk bit, and only
   when that walk is current. The oldest quote of the current walk goes
   first, and quotes of the next walk wait in the buffer without holding it
   up. A quote of a walk that has sent last, whether buffered then or
   arriving later, is answered with a RESULT of 0 and is not screened. A
   walk bit is reused only after the END of the earlier walk with that bit
   has arrived and every quote of that walk has been answered (design plan,
   section Walk protocol).

Records of several contexts on the book link
   Records of one context leave in the order in which the context made
   them, and within a beat slot 0 comes before slot 1 and slot 1 before
   slot 2. The order between contexts is free. A CREDIT can cross the END
   of its walk, and the book engine drops a CREDIT for a walk that it has
   already ended.

AHB-Lite accesses during a pending command
   The bus waits. A remote access holds ``ahb_hreadyout`` low until it
   completes, and the next transfer cannot start before that. Staging
   registers therefore cannot change under a command.

Bank error bits
   A bank that reports an uncorrectable error in the same cycle in which
   software clears its bit of ``ERROR_BANKS`` leaves the bit set.

The two clocks
   ``clk`` and ``hclk`` are asynchronous, and every access from the bus to
   the ``clk`` side passes the request and acknowledge handshake (design
   plan, section Crossings between hclk and clk). The outcome of a remote
   access therefore does not depend on the phase of the clocks, and only
   its number of wait states does. A remote read returns the value in the
   ``clk`` cycle in which the command runs there, and a later change is
   seen by the next read. ``STATUS[0]`` reaches the bus through a two-flop
   synchronizer, so a read near a change of the core reset may return
   either value.

A bus reset against a pending command
   The transfer ends with the bus reset and gets no response. A command
   that the ``clk`` side had started completes there without an
   acknowledge, and an acknowledge that arrives after the reset is ignored,
   because its sequence bit does not match. The command may therefore have
   taken effect or not, and software reads the entry back.

Both resets
   ``rst_n`` and ``hresetn`` may overlap in any way and be released in
   either order, and each side then behaves as under its own reset (section
   Accesses during and after reset). At power-up they need not overlap
   either. The staging registers keep their values through both. The
   sequence bit of the handshake is cleared only while the bus is in reset
   and ``STATUS[0]`` is set, and may otherwise start at either value; since
   the ``clk`` side echoes the sequence bit that each request carries, the
   first command after both resets is matched with its own acknowledge
   either way. A remote access
   is served only once the bus is out of reset and ``STATUS[0]`` has
   fallen.


Accesses during and after reset
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - During reset
     - First cycle after reset
   * - Order link
     - ``ord_ready`` low, no order taken.
     - ``ord_ready`` rises once the core runs. An order offered earlier
       waits and is taken then.
   * - Quote link
     - ``bk_quote_ready`` low, no beat taken.
     - As the order link.
   * - Request link, fill link
     - ``bk_req_valid`` and ``fill_valid`` low.
     - Records start with the first orders after reset.
   * - AHB-Lite during ``hresetn``
     - A transfer while the slave is in reset gets ERROR.
     - Transfers in the two ``hclk`` cycles after ``hresetn`` rises get
       ERROR. Later ones are served, and a remote one may wait until an
       earlier command has been withdrawn.
   * - AHB-Lite during ``rst_n``
     - Local registers are served. Remote registers get ERROR.
     - Remote registers get ERROR until ``STATUS[0]`` falls.
   * - Partition
     - No request taken, no response, no credit.
     - Six credits, one per cycle. The top sends nothing before the first
       credit arrives.
