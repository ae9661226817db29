Credit bank SRAM input registers
================================

We propose to drive every input pin of the four SRAMs of ``credit_bank``
from a register in the logic column beside it. Each column gets the address,
enable and write-enable registers of its two SRAMs and one write-data
register that both of them share. These registers are loaded one cycle
before the SRAM acts, from the request that enters B0 and from a drain
choice made one cycle early. On the read side, each column masks the read
data of its own two SRAMs before anything leaves the column, so one 128-bit
bus per column goes up to the band instead of two.

This is a change after RTL freeze (design plan, section RTL freeze), and it
was described here for review before any RTL was written. The port
behaviour, the same-pair loop and the screen round trip stay as they are.
The RTL now follows the note with its changes after review, and the section
As built at the end gives where it differs and what the first layout run
showed.


Problem
-------

The partition misses setup at the slow corner by 272.4 ps (720 of 5,908
endpoints, TNS -42.6 ns). Run r19 made these figures, and run r23 rebuilt
the partition from a clean checkout with the same ones. Its sign-off
reports 7 router markers at S2's pin edge, at the top of the column between
S2 and S3 (x = 83.8 to 92.1 um, y = 84.6 to 91.0 um), and 318 pins over the
slew limit.

The five worst setup paths of r23's sign-off (timing at SS) all end on SRAM
input pins:

.. list-table::
   :header-rows: 1
   :widths: 38 30 12

   * - Start
     - End
     - Slack
   * - ``b2_kind[1]``
     - S2 ``wd_in[0]``
     - -272.4 ps
   * - ``b2_kind[1]``
     - S3 ``wd_in[0]``
     - -271.3 ps
   * - ``u_write_buffer.g_entry[0].stored_address[0]``
     - S3 ``addr_in[2]``
     - -201.6 ps
   * - ``recent_lines[101]``
     - S3 ``wd_in[120]``
     - -199.8 ps
   * - ``recent_lines[101]``
     - S2 ``wd_in[120]``
     - -196.9 ps

The first path decodes the raw write from ``b2_kind``, and that select
fans out through a chain of AND-OR cells of the drain multiplexer to reach
the write-data bus at 1,212 ps. A BUFx2 then drives 53.4 fF, and the last
wire to S2 takes 268 ps and arrives with 621 ps of slew. The third path is
the drain choice itself. It runs through the address compare, the priority
pick and its fan-out, and then through the drain address multiplexer. The
fourth and fifth run through the check-bit encoder into the drain
multiplexer. Each of them is captured at an SRAM clock pin, which the flow
aims to tap at least 40 ps ahead of the earliest flop that drives the SRAM.
In r23 that pin sits 184 to 198 ps after the edge against 287 to 301 ps for
the launching registers. The macro then asks for another 50 ps of setup.

The cause is the same in every record since run r1. The write data, the
address and the enables of all four SRAMs are formed in the band between
the logic columns, after B1's address compare, the shared drain choice and
the raw-write select. The 4:1 read multiplexer pulls the read data of every
SRAM to the middle of the band as well. The 128-bit buses therefore cross
between the columns through the band and run about 85 um down each column
to the pins. On the macro the read data pins lie 0 to 37 um from its
bottom edge, the write data pins 39 to 76 um, the address 78 to 80 um and
the enables and clock at 83 um (the platform's abstract of
``fakeram_256x128``).

The runs moved the miss without removing it:

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Run
     - Change
     - Worst setup at SS
   * - r1
     - placement, no blockage
     - +61.3 ps placed, overflow 9,396
   * - r3
     - soft column blockage, band moves, shared SRAM nets split per column
     - -50.2 ps placed, overflow 2,241
   * - r11
     - global-route repair on the band moves
     - -70.2 ps, -305 ps at sign-off
   * - r19
     - clock routed first
     - -272.4 ps, 7 markers
   * - r21
     - route ECO on extracted parasitics, every signal routed again
     - -92.7 ps (own extraction), 540 markers

In run r23 the band moves put 250 gates that join both SRAM pairs into the
band and raised 327 more, and 56 SRAM input nets that reach both pairs were
split by a buffer above each column. Those buffers stand on the band's
bottom row, and that row beside S2's pins is also where the markers of r19
and r21 lie.


Design
------

The SRAMs stand as two facing pairs, S0 (MY), column 0, S1 (R0), then
S2 (MY), column 1, S3 (R0). SRAM *k* holds the entries whose address bits
[1:0] equal *k*, so column *c* serves S(2c) and S(2c+1), and address bit
[1] selects the column.

Each column gets a new unit, ``bank_sram_column`` (instances
``u_column_0`` and ``u_column_1``). It holds the registers below and the
first stage of the read multiplexer. The SRAM instances keep their names
``u_sram_0`` to ``u_sram_3`` in ``credit_bank``, because the floorplan, the
band moves and the clock repair find them by name.

.. list-table:: New registers
   :header-rows: 1
   :widths: 20 8 40 32

   * - Register
     - Width
     - Loaded from
     - When
   * - ``pin_address[k]``, k = 0 to 3
     - 8
     - the B0-bound request's address [9:2] when it reads SRAM k, else the
       chosen entry's address [9:2] when it drains into SRAM k, else
       ``b2_addr[9:2]`` of a raw write to SRAM k
     - in every cycle in which SRAM k is used in the next cycle, held
       otherwise
   * - ``pin_enable[k]``
     - 1
     - SRAM k is read or written in the next cycle
     - every cycle, cleared by ``clear``
   * - ``pin_write[k]``
     - 1
     - SRAM k is written in the next cycle
     - every cycle, cleared by ``clear``
   * - ``pin_data[c]``, c = 0 and 1
     - 128
     - the chosen entry's word, or the raw word of a raw write in B2
     - when a drain candidate lies in column c or a raw write is in B2,
       held otherwise
   * - ``b1_read[k]``
     - 1
     - ``pin_enable[k]`` and not ``pin_write[k]``
     - every cycle

All of them sit in the column of their SRAM. ``pin_address``,
``pin_enable`` and ``pin_write`` drive ``addr_in``, ``ce_in`` and
``we_in`` directly, and ``pin_data[c]`` drives ``wd_in`` of both SRAMs of
column c. A column therefore holds 2 × 8 + 2 + 2 + 128 + 2 = 150 flops,
and the partition gains 300. The B1 register ``b1_sram`` (4 bits) goes, so
the net gain is 296.

Only one write reaches the SRAMs in any cycle, as now, so a column needs one
write-data register. A read of one SRAM of a column and a write of the other
in the same cycle are allowed, so the address and the enables are per SRAM.

The word in ``pin_data`` has the layout that the drain writes today:
check bits [15:8], lines [111:56], check bits [7:0] and lines [55:0] from
bit 127 down. A raw write's word is formed from the B2 registers exactly as
``raw_word`` is today.

Every SRAM input is now formed one cycle earlier than today. The table
gives the source of each and what the earlier cycle costs.

.. list-table:: SRAM inputs one cycle ahead
   :header-rows: 1
   :widths: 16 26 30 28

   * - Input
     - Source today, cycle w
     - Source in cycle w - 1
     - Consequence
   * - read
     - B0 register
     - input queue head and ``intake``
     - none
   * - drain
     - entry picked in w from the entries valid in w
     - entry chosen in w - 1 from the entries valid in w - 1
     - a write that B2 stores in w - 1 waits one cycle more
   * - raw write
     - B2 registers
     - not available in B1 without the stored half making a round trip
       through the band
     - written in the cycle after B2, which the barrier leaves idle
   * - B1 read select
     - ``b1_sram`` in the band
     - ``b1_read`` in the column
     - none


Read for a new request
----------------------

The request that enters B0 is known one cycle ahead. It is the head of the
input queue (``head_request``, which is the partition input register when
the queue is empty), and it moves when ``intake`` is high. The SRAM that it
reads is

   ``take_read[k] = intake & (~head_kind[2] | head_raw) & head_addr[1:0] == k``

and registered it equals today's ``sram_read[k]``. Counter reads and
kind 7 read no SRAM, as now. ``intake`` depends only on registered state
(the buffer's valid bits, the stage registers and the queue), so it is
available in the cycle before B0.

A screen at the partition port in cycle n goes as follows (k is its SRAM,
c its column):

.. list-table:: Read
   :header-rows: 1
   :widths: 8 42 50

   * - Cycle
     - Now
     - With the change
   * - n
     - request at the port
     - same
   * - n+1
     - input register, queue bypassed, ``intake``, B0 register loaded
     - same, and ``pin_address[k]``, ``pin_enable[k]`` (set) and
       ``pin_write[k]`` (clear) loaded
   * - n+2
     - B0. The B0 register drives SRAM k through the address multiplexer.
       Buffer lookup, multiplier stage 1. SRAM k reads at the end.
     - B0. The pin registers drive SRAM k. The B0 register does the lookup
       and the multiplier. SRAM k reads at the end, and ``b1_read[k]`` is
       set.
   * - n+3
     - B1. 4:1 multiplexer in the band, decode, forwarding select
     - B1. Column c masks S(2c) and S(2c+1) with ``b1_read``, the band ORs
       the two column words, then decode and forwarding select as now
   * - n+4
     - B2, response register, write buffer
     - same
   * - n+5
     - response at the port
     - same

The first stage of the read multiplexer is

   ``column_word[c] = rd_out[2c] & b1_read[2c] | rd_out[2c+1] & b1_read[2c+1]``

and the band takes ``column_word[0] | column_word[1]``. The band stage has
no select, because a column that was not read gives zero. ``b1_read`` is
needed because the macro's read data changes on a write cycle and holds
otherwise. ``bank_read_path`` then takes the two column words in place of
``sram_data`` and ``sram_select``, and is otherwise unchanged.


Drain write
-----------

A write is chosen one cycle before it reaches its SRAM, and the entry
leaves the buffer at the end of the cycle in which it is chosen. For one
cycle the write then lives only in ``pin_data``, ``pin_address`` and
``pin_write`` of its SRAM.

The entry written in cycle w must not collide with the read of B0 in
cycle w, and must respect the guard of the drain rule in cycle w. In the
choice cycle w - 1 both are known. B0 in cycle w is the head taken now,
whose SRAM is in ``take_read``, and B1 in cycle w is the request in B0 now.
The choice in cycle w - 1 is therefore made over

   ``eligible[e] = valid[e] & ~lookup_hit[e]``

and picks the lowest eligible entry whose SRAM is not the one in
``take_read``. The address guard of the request entering B0 is implied,
because a request to the same address reads the same SRAM. ``hold_match``
(B1's compare) leaves the choice. The request in B1 in cycle w - 1 is in B2
in cycle w, and today's rule does not guard B2 either.

``intake`` is the latest input of the choice, so it must not sit on the
select of the 128-bit multiplexer. The buffer forms two candidates from
registered state:

- ``drain_first`` is the lowest eligible entry.
- ``drain_second`` is the lowest eligible entry whose address [1:0]
  differs from ``head_addr[1:0]``.

The choice is ``drain_second`` when the head is taken and reads an SRAM
(``|take_read``), and ``drain_first`` otherwise. Both give exactly the
lowest eligible entry outside the SRAM that B0 will read. Each candidate
has its own AND-OR multiplexer over the eight entries (address, lines and
check bits), and ``intake`` drives only the final 2:1 select, the valid
update of the chosen entry and the enables and address selects of the pin
registers.

The valid update keeps its present form, ``valid <= (valid & ~drain_pick) |
(load & store)``, with ``drain_pick`` the final choice. A merge into the
chosen entry in the same cycle still keeps it valid with the merged lines.
The check bits of an entry loaded in the previous cycle still come from the
encoder output, which now ends at ``pin_data`` instead of ``wd_in``.

For a write that B2 stores in cycle t to address A in SRAM k:

.. list-table:: Drain write
   :header-rows: 1
   :widths: 8 42 50

   * - Cycle
     - Now
     - With the change
   * - t
     - B2 stores, entry e loaded at the end
     - same
   * - t+1
     - e valid, check bits on the encoder output. e drains if neither B0
       nor B1 holds A and B0 does not read SRAM k. SRAM k is written at the
       end and e goes invalid.
     - e valid, check bits on the encoder output. e is chosen if B0 does
       not hold A and the request entering B0 does not read SRAM k. At the
       end ``pin_data[c]``, ``pin_address[k]``, ``pin_enable[k]`` and
       ``pin_write[k]`` are loaded and e goes invalid.
   * - t+2
     - nothing, the SRAM holds the word
     - the pin registers drive SRAM k, which is written at the end

An entry cannot be chosen in the cycle in which B2 loads it, because
``store`` follows the late grant. Here, and for the raw write below, "a
cycle ahead" is impossible. Every drain write therefore reaches its SRAM
one cycle later than today. The buffer's occupancy is not lengthened by it, because an
entry still leaves the buffer at the end of the cycle in which it is
picked.


Raw write
---------

A raw write is built from the B2 registers, and B1 cannot supply it without
sending the stored half from the band back down to the column within B1.
The raw write therefore loads the pin registers at the end of its B2 cycle
u and writes its SRAM at the end of u+1. The raw barrier makes that cycle
free. Intake is stopped while the raw request is in B0 to B2, so no request
reads in u+1, and the buffer was empty when it entered, so no drain is
chosen in u. The next request reads in u+2 at the earliest and sees the
written word. The response of the raw write leaves from B2 as now.

``pin_data`` takes ``drain_word | raw_word & raw_write``, since the drain
word is zero whenever a raw write is in B2. ``raw_write`` then gates the
raw word only and no longer selects the 128-bit bus, which takes
``b2_kind`` off the select of r23's worst path.


Forwarding and the drain rule
-----------------------------

The plan's rule still holds at the SRAM. No entry is written while a
request in B0 or B1 holds its address. What changes is that the compare is
made one cycle early, against the request entering B0 and the request in
B0.

No request ever needs the write held in the pin registers. Let that write
reach SRAM k at the end of cycle w.

- A request in B0 in cycle w reads a different SRAM, because the choice
  excluded SRAM k.
- A request in B0 in cycle w - 1 (B1 in cycle w) does not hold the
  address, because the choice in w - 1 excluded entries that B0 hit.
- A request in B1 in cycle w - 1 (B2 in cycle w) took its lines in w - 1,
  while the entry was still valid.
- A request in B0 in cycle w + 1 or later reads the SRAM after the write.

The forwarding select in B1 therefore keeps its four sources, and the
pin registers are not a fifth. The table lists every place where the RTL
compares an address with a pending write.

.. list-table:: Address compares
   :header-rows: 1
   :widths: 26 34 40

   * - Compare
     - Used for
     - With the change
   * - ``lookup_hit`` (B0 against the entries)
     - forwarding, ``need_0``, drain guard
     - unchanged, and it is now the only address guard of the choice
   * - ``hold_match`` (B1 against the entries)
     - ``need_1``, drain guard
     - ``need_1`` only
   * - ``update_match`` (B2 against the entries)
     - merge, ``need_2``
     - unchanged. A B2 request whose entry was chosen in the cycle before
       allocates a new entry, which drains after the pin write.
   * - ``sram_busy`` (B0's SRAM)
     - drain choice
     - replaced by ``take_read``, the SRAM of the request entering B0
   * - ``recent_addr == b1_addr``, ``b1_addr == b2_addr``
     - recent result, bypass
     - unchanged
   * - B0, B1 and B2 addresses in ``need_0`` and ``need_1``
     - intake
     - unchanged
   * - ``buffer_empty`` in ``raw_ready``
     - raw barrier
     - unchanged. A write chosen in the cycle before a raw request is taken
       reaches the SRAM before the raw request's B0.

The intake rule stays correct. When the entry of a request in B1 is chosen,
the request counted no need in B1 and counts one in B2 in the next cycle,
and the chosen entry is free in that same cycle, so the sum of used entries
and needs does not grow.

Writes reach each SRAM in the order in which they are chosen, one cycle
after the choice, and a buffer entry for an address is always newer than a
write of that address already in the pin registers.


Latency
-------

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Now
     - With the change
   * - Same-pair update (B2 back to B2 of the next request)
     - 1 cycle
     - 1 cycle
   * - Screen round trip, skip / grant
     - 8 / 9 cycles
     - 8 / 9 cycles
   * - Request at the port to ``rsp_credit`` / response
     - n+2 / n+5
     - n+2 / n+5
   * - B2 store to SRAM write, earliest
     - end of t+1
     - end of t+2
   * - Raw write, B2 to SRAM write
     - end of B2
     - end of the cycle after B2
   * - Bank drain after reset, by the plan's count
     - 11 cycles
     - 12 cycles

The same-pair loop does not contain an SRAM, and its path from B2 through
the B1 select back to B2 is not touched. The grant path gains no cycle,
because the read of B0 is issued in the same cycle from the pin registers
and the rest of the pipeline is unchanged.

Nothing changes at the partition ports in the interface's terms. Responses
keep their order, contents, status and latency, and credits keep their
rule. The exact cycles of intake stalls under a full buffer can differ from
today, because the choice now looks at the next B0 instead of the present
B0 and B1. The design plan (section Screen round trip and throughput)
gives the sign-off bench's workload figures as measured with this change.


Worked cases
------------

Same-pair stream
~~~~~~~~~~~~~~~~

Granted screens A1 to A4 on one pair (address A in SRAM k) are taken in
cycles 1 to 4, and nothing else is in the bank.

.. list-table::
   :header-rows: 1
   :widths: 7 9 9 9 20 26 20

   * - Cycle
     - B0
     - B1
     - B2
     - Entry e (address A)
     - Choice for the next cycle
     - SRAM k
   * - 1
     -
     -
     -
     -
     - none, buffer empty
     -
   * - 2
     - A1
     -
     -
     -
     - none
     - read A1
   * - 3
     - A2
     - A1
     -
     -
     - none
     - read A2
   * - 4
     - A3
     - A2, bypass A1
     - A1
     - loaded with A1's result
     - none
     - read A3
   * - 5
     - A4
     - A3, bypass A2
     - A2
     - A2's result merged
     - none, B0 hits e
     - read A4
   * - 6
     -
     - A4, bypass A3
     - A3
     - A3's result merged, stays valid
     - e (A2's result, encoder check bits)
     -
   * - 7
     -
     -
     - A4
     - A4's result merged, stays valid
     - e (A3's result)
     - write A2's result
   * - 8
     -
     -
     -
     - invalid at the end
     - e (A4's result)
     - write A3's result
   * - 9
     -
     -
     -
     -
     -
     - write A4's result

The stream runs at one request per cycle. Today e drains in cycles 7 and 8
(B1 holds A in cycle 6), and SRAM k ends with A4's result at the end of
cycle 8 instead of 9.

Drain meeting a read of the same address
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Entry e holds address A of SRAM k in cycle s, and a line read R to A
arrives. Nothing else is in B0 to B2.

- R is taken in cycle s. The choice in s excludes SRAM k, and e stays.
  In s+1 R reads the SRAM in B0 and hits e, so e is not chosen. In s+2 R
  takes e's lines in B1 (``b1_hit``), and e is chosen. In s+3 R is in B2
  and the pin registers write e into SRAM k.
- R is taken in cycle s+1. e is chosen in s and written at the end of s+1.
  R reads SRAM k at the end of s+2, misses the buffer and takes the new
  word from the SRAM.
- R is the head in s but is held back (``intake`` low, for example by the
  buffer rule). The choice takes ``drain_first``, so e is chosen and
  written at the end of s+1, before R can reach B0.

Design review case 1 (screens X and Z on one pair, two cycles apart) runs
as follows. X stores e at the end of cycle c while Z reads the stale word
in B0. In c+1 Z takes X's result from the recent register in B1, and e may
be chosen because B1 is no longer guarded. In c+2 Z is in B2 with the
right lines, and its own result allocates a new entry while the pin
registers write X's result.

Reset during a drain
~~~~~~~~~~~~~~~~~~~~

``reset_active`` is first high in cycle r. Intake stops in r and the queue
is flushed at its end. B0 in r still reads, from pin registers loaded in
r - 1. Only the choice in r can be held, by the lookup of that request.
From r+1 no request is in B0 or enters it, so an entry is chosen in every
cycle in which one is valid. The last store from B2 is at the end of r+2.

By the plan's count (section Minimum lengths), three cycles complete B0 to
B2 and eight entries drain one per cycle, so the last entry is chosen in
r+10 and written at the end of r+11. ``clear`` is high from r+12 with
``DRAIN_CYCLES`` at 12, and it clears the pin registers only at the end of
r+12, so an entry chosen in r+11 is still written. ``DRAIN_CYCLES`` therefore
stays 12 with one cycle to spare, as today, and the plan's minimum ``rst_n``
length keeps its count of 36 cycles against 40.

``clear`` wins over every load of ``pin_enable`` and ``pin_write``, so a
choice made in a clear cycle writes nothing. The write buffer's valid bits
are cleared in the same cycle.

ECC write-back
~~~~~~~~~~~~~~

The word at address A in SRAM k has one flipped data bit in half 0. A line
read R to A is taken in cycle 1.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Cycle
     - Work
   * - 1
     - ``pin_address[k]`` and ``pin_enable[k]`` loaded from the head at the
       end
   * - 2
     - B0. SRAM k is read, the buffer holds nothing for A.
   * - 3
     - B1. ``b1_read[k]`` passes S(k) in its column. Half 0 is corrected,
       the source is the SRAM, so ``corrected`` is set.
   * - 4
     - B2. Status 2'b01, ``store`` is set because the word was corrected and
       neither half is damaged. Entry e is loaded with the corrected lines,
       and ``recent_lines`` takes them.
   * - 5
     - e is valid with ``last_load`` set, so its check bits are the
       encoder's output for ``recent_lines``, fresh for both halves. e is
       chosen (nothing in B0 holds A), and ``pin_data[c]`` takes the
       corrected and re-encoded word.
   * - 6
     - SRAM k is written at the end (today at the end of cycle 5).

If a request to A is taken in cycle 4, it hits e in B0 in cycle 5, so e
is not chosen there. In cycle 6 it takes the corrected lines in B1 from the
recent result, with status 2'b00, and e is chosen and then written at the
end of cycle 7.


Reset, clock gating and scan
----------------------------

``pin_enable``, ``pin_write`` and ``b1_read`` reset synchronously. The
first two take ``clear``, like the buffer's valid bits, and not
``reset_active``, because the drain must go on until the timer expires.
``b1_read`` follows ``pin_enable`` one cycle later. ``pin_address`` and
``pin_data`` have no reset, like the other datapath registers. The SRAMs
only see the enables, and before the first ``clear`` after power-up they
are as undefined as today's ``sram_read`` and ``drain_valid``.

``pin_data[c]`` sits behind its own ``clock_gate``, enabled when a
candidate lies in column c or a raw write is in B2. That enable needs no
``intake``, and a load that no write follows is harmless because
``pin_write`` decides. ``pin_address[k]`` holds through a multiplexer when
SRAM k is idle.

The new flops are scan flops in the partition's four chains, which are
stitched after synthesis as now. The partition had 2,664 registers in
run r19, so a chain grows from about 666 to about 740 flops, far from the
limit of about 2,500. The new clock gates take ``scan_en`` as test enable.
The SRAM inputs become scan-controllable, and the logic that feeds them
becomes observable at the pin registers, where today it ends on the macro.
As today, the chains shift through the flops that drive ``ce_in`` and
``we_in``, so the SRAMs may be written during shift.


Physical effect
---------------

After the change, no net connects the pins of S0 or S1 with those of S2 or
S3, and no SRAM input is driven by logic.

- Write side. Today the write word, the four addresses and the enables are
  formed in the band and driven to all four SRAMs. Afterwards each SRAM pin
  is driven by a register in its own column, within the column's 28 um of
  rows. The band drives one bus per column (the word, three 8-bit address
  sources and a few selects), which ends on one flop per bit and has the
  whole cycle. The split of shared SRAM input nets in the band moves has
  nothing left to split, and its buffers on the band's bottom row go.
- Read side. The masking of the first stage uses a select register in the
  column, so the cone can sit beside the read-data pins at 0 to 37 um. One
  128-bit bus per column goes up to the band instead of the read data of
  both SRAMs.
- Timing. r23's five worst paths end on column registers instead of SRAM
  pins. Their capture clock is a register clock instead of the SRAM clock
  (184 to 198 ps after the edge in r23), and the macro's 50 ps setup leaves
  them. ``b2_kind`` leaves the write-data select and ``b1_addr`` leaves the
  drain choice. The bus from the band to a column still has to be met in
  one cycle, now without the SRAM's share.

The new critical paths are expected to be the drain choice into
``pin_data`` (entry address, B0 compare, pick, multiplexer, column wire),
``intake`` into the final select and the pin enables, the encoder into the
check bits of ``pin_data``, and the read path from ``rd_out`` through the
column and band stages into B2.

The area grows by 296 flops, 108 um2 at the 0.3645 um2 of an SDFHx1, plus
the second candidate multiplexer and two clock gates. Our estimate of the
total, not taken from synthesis, is 150 to 200 um2. On r11's 2,867 um2 of
standard cells and taps this gives 52.8 to 53.1% in the fixed outline,
within the 52 ± 1.5% of the floorplan check.


Work that follows approval
--------------------------

- RTL. ``bank_sram_column`` (new), ``credit_bank`` (SRAM ports,
  ``take_read``, raw write), ``bank_write_buffer``
  (candidates, choice, ports ``sram_busy`` replaced by ``head_addr[1:0]``
  and ``|take_read``), ``bank_read_path`` (column words).
- Model. ``bank_pipeline`` needs a pin write register, a choice that sees
  the intake of the same cycle, a guard on B0 only, the raw write one cycle
  after B2, and the invariant "every line matches the reference" extended
  to a word whose only copy is in the pin registers. A new assertion says
  that the pin write and the B0 read never use the same SRAM in one cycle,
  and a variant whose choice ignores the entering request must fail on it.
- Bench. Assertions that in every cycle ``pin_enable[k] & ~pin_write[k]``
  equals the old ``sram_read[k]`` (decoded from the B0 register) and that
  ``pin_address[k]`` then equals ``b0_addr[9:2]``, the cases of this note,
  and a core reset with a full buffer.
- Documents. Design plan sections Bank pipeline, Write buffer, Raw
  barriers, Minimum lengths, Scan, Partition and Protocol models, and the
  note Protocol models.
- Flow. The soft column blockage keeps global placement out of each
  column up to 40 um below the band, which covers the read-data pins and
  the lowest write-data pins. The first read stage and the pin registers of
  ``wd_in`` need rows there, so the blockage must be lowered or dropped.
  The split of shared SRAM nets in the band moves can go.


Changes after review
--------------------

The review of this note (Design review, section Review of the SRAM input
registers) found that the drain choice would still miss setup into the pin
registers. We take its fixes into the design, and they replace the text
above where the two differ.

- The choice uses registered state alone. It is ``drain_second`` when the
  head is valid, reads an SRAM and ``drain_second`` exists, and
  ``drain_first`` otherwise. ``intake`` only cancels a write of
  ``drain_first`` into the head's SRAM, through ``pin_enable``,
  ``pin_write`` and the valid clear of that entry, and it selects
  ``pin_address`` of that SRAM. No 128-bit select carries ``intake``.
- B0's match vector is a register. In the cycle before B0, ``head_addr`` is
  compared with the address of each entry, or with ``b2_addr`` for an entry
  that loads at the end of that cycle, and ``lookup_hit`` is
  ``b0_line & valid & match``.
- An entry is not chosen in the cycle after its load, so the encoder ends
  on ``stored_checks`` and every chosen word comes from the entry's own
  registers. A store in cycle t reaches its SRAM at the end of t+3 at the
  earliest. The worked cases above show the choice without this rule, and
  with it each drain write there lands at least one cycle later.

Of r23's 720 failing endpoints, 312 are not SRAM inputs. The read select
paths among them (-169.3 ps) move to the columns and are expected to end
near the read data figure. The change does not reach the others: the SRAM
read data into B2 (-110.1 ps), B2 into the write buffer (-95.9 ps) and B2
into ``recent_lines`` (-71.2 ps). The
partition is therefore not expected to meet setup at SS with this change
alone.

The same section answers the open questions below on the B1 compare, the
late ``intake``, hold on the SRAM inputs and SRAM writes during scan shift.


Open questions
--------------

- Is dropping B1's compare from the drain guard acceptable? The argument
  above and the intake count say it is safe. The model would have to show
  it before the RTL changes.
- The final 2:1 select and the enables carry ``intake``. If that is still
  too late, the alternative is to let the choice ignore the entering
  request and have the read win, holding the write in the pin registers.
  That makes them a fifth forwarding source in B1, an entry for the intake
  count and a term in ``raw_ready``, and it deepens the same-pair loop's
  select. We would rather not.
- Two drains per cycle, one per column, now cost little more than two
  candidates already do. They would change the buffer's occupancy and the
  bank's throughput under write pressure, so they are left out here.
- The flow taps the SRAM clock at least 40 ps ahead of its drivers where
  it can, and the macro needs 50 ps of hold. With the drivers now next to the pins, hold on
  the 552 SRAM inputs may need delay cells.
- Utilization reaches 52.8 to 53.1% by our estimate against the 53.5% at
  the top of the floorplan check's range, with hold buffers not counted.
- Should ``ce_in`` and ``we_in`` be gated by ``scan_en``, so that shift
  leaves the SRAM contents alone? Today they are not.


As built
--------

The RTL takes the design with the changes after review. It differs from the
text in three details, none of them visible at the ports.

- The choice is one one-hot pick, ``drain_second`` or ``drain_first`` by the
  registered select, that drives a single AND-OR multiplexer over the eight
  entries. Two candidate multiplexers and a final 2:1 select would give the
  same word, and they were not built, to save area.
- ``pin_data[c]`` loads when ``drain_first`` or ``drain_second`` lies in
  column c, or a raw write is in B2.
- Synthesis names the ``pin_data`` registers after the column's
  ``write_data`` port (``g_column[c].u_column.write_data``), and the enables
  after ``chip_enable`` and ``write_enable``.

Synthesis gives 2,968 registers against 2,664, the 296 of this note and the
8 flops of B0's match vector, and each scan chain holds 742 flops. Run r39
took the partition to GDS and sign-off, with the band moves spread over
24 um across each column's inner edge. Setup at the slow corner is
-105.7 ps on 127 endpoints (r23: -272.4 ps on 720), read from the
sign-off run's endpoint list:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Paths
     - Endpoints
     - Worst slack
   * - A column's ``b1_read`` through the read select into B2
     - 115
     - -105.7 ps
   * - Input queue count, ``b0_valid`` and ``b1_addr`` into column registers
     - 8
     - -40.2 ps
   * - ``b2_lines`` into the write buffer
     - 4
     - -9.2 ps

Hold is met at +6.5 ps, and detailed routing leaves 1 marker at S2's pin
edge (r23: 7).
