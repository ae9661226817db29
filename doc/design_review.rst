Design review
=============

The plan was reviewed before any design work, working concrete cases
through it step by step. The first review had three readings, each looking
for one kind of fault: ordinary operation, then limits, errors and mode
changes, then budgets. Findings that two readings reached from different
sides are merged into one row. A second review of the plan, after the walk
protocol and the bank were reworked, added six cases.

Every finding of the two reviews was fixed in the plan. A fault is serious
when it gives a wrong result, loses or invents credit, or misses a target,
and minor when it costs margin or throughput. The last column names the
bench run (by its plusarg), the protocol model or the flow run that covers
the case. The protocol models have been run, and their results are in the
note Protocol models. A flow run named by its number has been made, and its
record is listed in Runs. The others are planned. Later findings, made
while the specification and the bench were written, and the review of a
change proposed after RTL freeze are listed at the end.


First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Screens X and Z on one pair enter B0 two cycles apart. Z reads the
       SRAM while X is in B2, X's write enters the write buffer and drains
       in the next cycle, and Z reaches B2 with X neither in the bypass nor
       in the buffer. Two grants of 600 pass against a line of 1,000. A
       registered full flag lets one more read in the same way.
     - serious
     - A buffer entry does not drain while a request in B0 or B1 holds its
       address. The forwarding select moves to B1.
     - ``test=same_pair``, ``make model`` (bank_pipeline)
   * - 2
     - Granted screens to different pairs of one SRAM arrive every cycle.
       Reads keep the port, nothing drains, and the fourth write reaches B2
       with no free entry, because stopping when full reacts three requests
       late.
     - serious
     - A request enters B0 only while the buffer has a free entry for it
       and for each request already in B0 to B2.
     - ``test=same_pair``, ``test=random``, ``make model``
       (bank_pipeline)
   * - 3
     - Software reads a line of 1,000, a grant of 300 passes, and software
       writes 1,500 to raise the limit by 500. The 300 of exposure is
       forgotten.
     - serious
     - Line adjust, a signed delta applied in B2 in order with screens.
     - ``test=config``
   * - 4
     - Quantity 2^31 at rate 2^30 gives a notional of 2^29, which saturated
       to 2^28 − 1 is covered by four full lines, so twice the line is
       granted. Rate 0 gives notional 0 and trades through blocked pairs.
     - serious
     - The notional is kept to 29 bits and saturates at 2^28, which no line
       covers. A screen with rate 0 is skipped.
     - ``test=config``, ``test=random``
   * - 5
     - At about 6.8 screens per order a context idles for the order
       hand-over, the OPEN, the book latency and the first quote. With a
       9-cycle round trip the core reaches 1.67 screens per cycle even with
       no book latency.
     - serious
     - Overlapped walks, with a next order per context and an early OPEN.
       The workload states its screens per order, book latency and grant
       ratio.
     - ``test=workload`` (throughput). The walk_protocol model checks the
       overlapped walks for correctness only.
   * - 6
     - Four credits only just cover a four-cycle credit loop, and the
       registered counter adds a cycle, which holds a bank to 0.8 requests
       per cycle.
     - minor
     - 6 queue entries and 6 credits per bank.
     - ``test=workload``, ``test=backpressure``
   * - 7
     - Credits returned one per RESULT and refilled at once make every beat
       carry one quote, so 1.7 screens per cycle need 1.7 quote beats per
       cycle.
     - minor
     - Two quotes per beat whenever the walk has two credits.
     - ``test=workload``
   * - 8
     - Context 3 fills order O1 on quotes q1 and q2 while q3 and q4 are
       already on the link. O2 goes to context 3 and screens q3 and q4 with
       another side or limit, and its new credits overfill the 4-quote
       buffer.
     - serious
     - A walk bit in OPEN that every quote echoes. Stale quotes are dropped
       with a RESULT of 0. Credits are counted per walk.
     - ``test=walks``, ``make model`` (walk_protocol)
   * - 9
     - ``hresetn`` alone during a transfer clears the staging registers
       while the ``clk`` side is still capturing them, which gives a mixed
       line value, and an old acknowledge can complete the first command
       after the reset. With ``rst_n`` alone a pending access holds the bus
       for the whole reset.
     - serious
     - Staging registers are not reset. The acknowledge echoes a sequence
       bit. Remote accesses answer ERROR while the core is in reset.
     - ``test=bus_reset``, ``test=core_reset``, ``test=both_resets``
   * - 10
     - A raw write with a flipped bit is forwarded past the decoder,
       granted as credit and written back clean. A corrected stale SRAM
       word is written back over a newer value in the buffer.
     - serious
     - The ECC status of the SRAM word is ignored when B2 uses forwarded
       data. Raw accesses are barriers and are never forwarded.
     - ``test=ecc``. The bank_pipeline model has no ECC.
   * - 11
     - Credits that reset to 4 let a request reach a bank that is still in
       reset. The request and its credit are lost.
     - minor
     - The top credit counters reset to 0, and each bank returns its 6
       credits when its own reset ends.
     - ``test=core_reset``
   * - 12
     - A granted write can sit in the write buffer when ``rst_n`` clears
       it, after its fill has already left.
     - minor
     - Each bank drains its write buffer before its state clears, and the
       minimum ``rst_n`` length covers the drain.
     - ``test=core_reset``, ``test=both_resets``
   * - 13
     - The SRAMs alone put about 1.5 W/mm2 into a partition. Point sources
       on a 50 um alternating grid leave bumps of one rail 71 to 100 um
       apart, and a mesh fed that way reads 2.7% at 1.6 W/mm2 even with
       twice the bumps, against a 3% total.
     - serious
     - Pads are modelled by their footprint, each rail on its own 50 um
       grid. The limit is split into 2.5% at the top and 0.5% in the
       partition.
     - credit_bank run r19 (0.13% on VDD and 0.12% on VSS against 0.5%),
       daphne_me run r20 (1.21% on VDD and 2.68% on VSS against 2.5%,
       ``make ir-sum`` 2.80% against 3%), daphne_me run r24 (the plan's
       pads as sources, with each partition's current along its straps:
       0.67% and 0.81%)
   * - 14
     - Quote buffers, order state, rate table and port registers come to
       about 9,700 flops at 16 contexts, and the crossbar to about 5,000
       cells, so the top holds 15,000 cells before any datapath against a
       plan of 20,000.
     - serious
     - Contexts are kept lean. Trial synthesis gave 57,767 cells at 16
       contexts, so ``WALK_CONTEXTS`` is set to 12. The top is still over
       its 20,000-cell estimate.
     - daphne_me run r1 (synth_stat)
   * - 15
     - With 52% counted as standard-cell density, the band above the SRAMs
       is 12 um, about 160 M4 tracks after adjustment, against 276 nets
       that cross between the logic columns plus the ports.
     - serious
     - Utilization is counted as OpenROAD counts it, with macros, which
       gives a band of about 32 um. The floorplan script counts the
       crossing tracks.
     - credit_bank placement run r1 (51.9% utilization), routing planned
   * - 16
     - The insertion budget started at the clock root and left out the
       138 um from the port. With derate both levels at their caps exceed
       595 ps.
     - minor
     - Budget of 60, 170 and 300 ps, counted from the port.
     - daphne_me run r7 (port to root 54.8 ps, root to partition pin
       170.4 ps at the slow corner), credit_bank run r19 (partition pin to
       registers 256 to 310 ps), flat run of daphne_me r20 with
       credit_bank r19 (682.5 ps from the port against 595 ps, missed)
   * - 17
     - The halo was not stated, and the platform default of 10 um leaves no
       room for the logic columns.
     - minor
     - 2 um on the pin sides and 1 um elsewhere.
     - floorplan check, credit_bank placement run r1
   * - 18
     - The typical-only SRAM view needs 50 ps of hold on 552 inputs at
       every corner, nearly 10% of the cell area in BUFx2.
     - minor
     - HB delay cells are allowed for hold repair. SRAM clock pins are
       never later than the flops that drive them.
     - credit_bank placement run (planned)


Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - A context ends walk A (bit 0) with last while quotes of A are still
       on the link, makes its next walk B (bit 1) current and takes a third
       order. With a one-bit tag the third walk gets bit 0 again, and the
       late quotes of A are screened for it.
     - serious
     - The book engine sends one END per walk after its last quote. A walk
       bit is reused only after the END of the earlier walk with that bit
       has arrived and every quote of that walk has been answered. The
       models showed that the END alone is not enough (the variant
       walk_reuse_after_end fails).
     - ``test=walks`` (cases W1 and W2), ``make model`` (walk_protocol)
   * - 20
     - Software lowers a line of 100 by 300 while grants are in flight.
       The adjust clamps at 0 and 200 of the decrease is dropped without
       notice, so a later increase restores more credit than was taken.
     - serious
     - A line adjust returns the unapplied magnitude, and software
       subtracts it from later increases.
     - ``test=config``
   * - 21
     - Software repairs an entry with an uncorrectable half by writing one
       of its lines. The bank cannot decode the half, so it can neither
       keep the other line nor re-encode the word, and the entry cannot be
       repaired without raw access.
     - serious
     - A line write stores its own line, sets to 0 every other line of any
       uncorrectable half and re-encodes the whole word, with status bit 1
       reported. A line adjust on such a word changes nothing.
     - ``test=ecc``
   * - 22
     - With four 32-bit RESULT records per beat, the type, context, walk
       and last fields leave too few bits for the consumed quantity, so a
       large fill is reported wrong to the book engine.
     - serious
     - The request link carries three 42-bit slots per beat, and a RESULT
       holds the full 32-bit quantity.
     - ``test=workload``, ``test=random``
   * - 23
     - The reset synchronizer asserted its output asynchronously into flops
       that have only a synchronous reset. The assertion reaches them at
       any point of the cycle, so some clear a cycle before others, for
       example a credit counter before its bank.
     - serious
     - Both edges of each reset are synchronized by two plain flops in its
       domain, and synchronous resets are driven only from their output.
     - The crossings check of sign-off (reset scheme) passed on the final
       netlist of daphne_me runs r20 and r23: ``rst_n`` and ``hresetn``
       each reach one synchronizer first stage and nothing else.
       ``test=core_reset`` and ``test=bus_reset`` check that both resets
       act at the third edge of their clock after each change, and
       ``test=both_resets`` checks the behaviour at each reset. The race
       itself cannot be shown in RTL simulation.
   * - 24
     - The intake rule needs one free entry plus one for each of three
       requests in flight. A same-pair stream keeps its SRAM read every
       cycle, so its one buffer entry cannot drain, and with 4 entries any
       other pending write stalls the stream that was meant not to stall.
     - serious
     - 8 buffer entries with merging. A request whose address already has
       an entry, or is ahead in the pipeline, needs no new one.
     - ``test=same_pair`` (correctness, and the rate of a same-pair
       stream from every context on the fill link: 200 screens in 200
       cycles alone, then one bank cycle for each of six line writes to
       other pairs of its SRAM), ``make same-pair-seven`` (the same with
       seven writes, fails, see finding 26), ``test=banks`` (at least 0.9
       screens per cycle on one bank, distinct pairs), ``make model``
       (bank_pipeline).


Later findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - Every walk costs one END beat on the quote link. The workload at 12
       contexts needs 0.57 quote beats and 0.13 END beats per screen
       (8.00 screens per order), which caps the link at 1.43 screens per
       cycle. Scaled to 16 contexts, 1.75 screens per cycle would need
       1.22 beats per cycle, so the linear scaling of the goal overstates
       16 contexts.
     - serious for 16 contexts
     - None in this RTL. At 12 contexts the link carries 0.75 quote beats
       and about 0.16 END beats per cycle. An END that shares a beat with a
       quote (keep = 2'b10, now reserved) is the change that would remove
       the END cost.
     - ``test=workload``, which prints the link loads
   * - 30
     - A same-pair stream with seven writes to other addresses of its SRAM
       waiting in the write buffer stalls 3 cycles after the seventh
       arrives, although the plan lets up to seven wait without a stall.
       The intake counts one free entry for the incoming request even
       when its address already has an entry or matches a request in B0
       to B2, as the plan's rule is worded ("at least one plus the
       requests in B0 to B2"). With six writes waiting the stream does not
       stall.
     - minor
     - None in this RTL. Either the incoming request is counted as
       needing no entry in those cases, or the plan's figure becomes six.
     - ``make same-pair-seven`` fails on it (listed miss), with 1 stall
       cycle once the SRAM input registers are in the RTL (commit b64a006). The sign-off
       run of ``test=same_pair`` stops at six writes, since a failing run
       stops coverage and mutants.
   * - 31
     - The interface gives each bank a reset flop of its own, placed beside
       it. Synthesis merged the eight equal flops into one, which drove the
       reset pins of all eight banks from up to 285 um (run r23's netlist).
     - minor
     - Each flop is its own always block with a ``keep`` attribute (a
       change after the freeze, listed in the plan). Synthesis then keeps
       eight flops, ``bank_reset_n[0]`` to ``[7]``.
     - ``make synth-daphne_me`` (eight flops); the bench, 16 of 16 runs;
       ``make x-after-reset``. Not yet laid out.


Review of the SRAM input registers
----------------------------------

The note Credit bank SRAM input registers proposes, after RTL freeze, to
drive every SRAM input of ``credit_bank`` from a register in the logic column
beside it, loaded one cycle ahead, and to mask the read data in each column.
It was reviewed against the frozen RTL and the partition's sign-off timing of
run r23 (SS and FF) before any RTL was written. Each case was worked through
cycle by cycle with the queue head, ``intake``, B0 to B2, the buffer's valid
bits and check bits, the choice, the pin registers and each SRAM port: a
same-pair stream of grants and skips, with and without a pending write of its
own entry; a drain and a read of one address in both orders and with the head
waiting for buffer room; ``rst_n`` during a drain with a full buffer, and the
bank after it; a corrected word written back, alone and with a screen of the
same pair one and three cycles behind; and the note's open questions. The
pipeline cases were also run once in a trial copy of the bank_pipeline model
with a pin write register added, outside ``make model``. Rows 26 to 29 are the
faults found. The note keeps its text as proposed, with its reset count
corrected and a section Changes after review that takes in rows 26 and 27
and states row 28.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26
     - A screen to S2 is at the queue head, the lowest eligible entry is for
       S2 and the next one for S0. ``intake`` then picks, through the final
       2:1 select, which of the two words and addresses loads ``pin_data``,
       which is 2 × 138 loads across both columns. In r23 ``intake`` reaches
       ``rsp_credit`` with 234 ps of slack and the B0 clock gate with 168 ps.
       The select adds a fan-out like that of the drain pick (263 ps in r23's
       third path), an AND-OR and the wire down a column (150 to 220 ps in
       r23's third and fourth paths). ``pin_data`` misses by about 200 ps.
     - serious
     - The choice is made from registered state alone: ``drain_second`` when
       the head is valid, reads an SRAM and ``drain_second`` exists, and
       ``drain_first`` otherwise. ``intake`` only cancels a write of
       ``drain_first`` into the head's SRAM, through ``pin_enable``,
       ``pin_write`` and the valid clear of that entry, and selects
       ``pin_address`` of that SRAM (about 50 loads in all). Writes fall in
       the same cycles as in the note. Only the entry chosen while the head
       waits can differ.
     - Flow run of the amended RTL through placement, with ``intake``'s
       endpoints reported at SS. Bank pipeline model with the pin write
       register, whose choice is any eligible entry. ``test=same_pair``,
       ``test=banks``.
   * - 27
     - r23's third path runs from ``stored_address`` of entry 0 through
       the address compare (0.39 to 0.58 ns after the edge), the pick
       (0.69 ns), its fan-out (0.95 ns), the drain address multiplexer
       (1.25 ns) and the address select (1.34 ns), then down the column to
       S3 (1.50 ns). The change keeps each stage and ends the path on
       ``pin_address[3]`` beside the pins, so the wire stays. A column
       register is clocked like the registers that launch these paths (287
       to 301 ps with the late derate, about 260 to 270 ps with the early
       one), against 184 to 198 ps at the SRAM clock pins, and needs 12 to
       33 ps of setup (SDFHx1 at SS) instead of the macro's 50 ps. That
       gains about 100 ps, so -201.6 ps becomes about -100 ps. The encoder
       paths from ``recent_lines`` (-199.8 and -196.9 ps) end near -100 ps
       as well, before row 26's select is added.
     - serious
     - The compare and the encoder leave the cycle of the choice. B0's match
       vector is registered: in the cycle before B0, ``head_addr`` is
       compared with each entry's address, or with ``b2_addr`` for an entry
       that loads at the end of that cycle, and ``lookup_hit`` becomes
       ``b0_line & valid & match``. This is the same vector, and it also
       shortens ``intake``. An entry is not chosen in the cycle after its
       load, so its word and check bits come from its own registers and the
       encoder ends on ``stored_checks``. In r23 the compare took 189 ps of
       the third path, and the encoder with its fan-out 548 ps of the fourth.
       Only the two-bit compare with the head's SRAM for ``drain_second``
       stays in the choice. By the same count the address path then ends
       near zero slack and the encoder path well clear of it, which only a
       flow run can confirm. Cost: 8 flops and one comparator, and a store in
       cycle t reaches its SRAM at the end of t+3, one cycle later than in
       the note.
     - Flow run as in row 26, with the paths from ``stored_address`` and
       ``recent_lines`` into the pin registers reported. Bank pipeline model
       with the pin write register and fresh entries held. ``test=banks``
       and ``test=workload`` measured again.
   * - 28
     - Of the 720 endpoints that miss setup at SS in r23, 312 are not SRAM
       inputs: the read select into B2 (``b1_sram`` to ``b2_corrected``
       -169.3 ps, to ``b2_lines`` -140.9 ps, 97 endpoints), the SRAM read
       data into B2 (-110.1 ps, 18), B2 into the write buffer (``b2_lines``
       to the entries -95.9 ps, 166, and 16 more from ``b2_lines`` to the
       valid bits and from ``b2_uncorrectable``) and B2 into ``recent_lines``
       (-71.2 ps, 15). The change moves the read select beside the pins,
       which brings the ``b1_sram`` paths to about the read data figure. The
       read data still climbs the column to the decoder in the band, and B2
       into the buffer is not touched, so the partition still misses by
       about 110 ps after the change.
     - serious
     - None in this change. The note states these misses, and the decision
       to go ahead counts on a later change for the read data and the B2
       store, or on a listed miss.
     - Flow run as in row 26, with these endpoint groups reported.
   * - 29
     - ``rst_n`` falls with a full buffer. ``reset_active`` is first high in
       cycle r, the last store leaves B2 at the end of r+2, and by the plan's
       count the last entry is chosen in r+10 and written at the end of
       r+11. With ``DRAIN_CYCLES`` at 12, ``clear`` is first high in r+12 and
       clears the pin registers only at its end, so an entry chosen in r+11
       is still written at the end of r+12. Today's spare cycle remains, and
       the note's 13 buys a second one at the cost of a cycle of the minimum
       ``rst_n`` length (37 of 40).
     - minor
     - ``DRAIN_CYCLES`` stays 12 and the minimum length table stays at 36
       cycles. The note is corrected (Reset during a drain). With row 27 the
       last choice is still in r+10, because only the entry loaded at the end
       of r+2 waits a cycle.
     - ``test=core_reset`` and ``test=both_resets`` at the minimum length,
       with eight writes to one SRAM in the buffer and the SRAM contents
       compared with the reference after the reset.

The cases below were worked through without a fault.

- Same-pair stream. Grants A1 to A4, taken in cycles 1 to 4, run one per
  cycle as in the note's table. Each takes the previous result in B1 by the
  bypass, entry e is loaded in 4 and merged in 5 to 7, held by B0's lookup
  in 5 and chosen in 6 to 8. A skip that merges into e in the cycle in which
  e is chosen leaves e invalid with unchanged lines, and the grant behind it
  allocates a new entry that drains after the pin write. With a write of e
  pending in the pin registers, a screen of that pair enters B0 no earlier
  than the cycle after the write and reads the new word, and a screen in B2
  in the write cycle took its lines a cycle earlier from e or the recent
  result and stores into a new entry.
- Drain against a read of one address. With the read taken first, e is held
  by ``take_read``, then by the lookup, and the read takes e's lines in B1,
  where e is chosen to be written at the end of the next cycle. With e
  chosen first, it is written before the read reaches B0. With the head
  waiting for room, the choice frees an entry and the head is taken in the
  next cycle. A pin write and a B0 read never use one SRAM in the same
  cycle.
- Reset. B0 in r still reads from pin registers loaded in r-1, from r+1 an
  entry is chosen in every cycle, and ``clear`` clears the valid bits and
  the pin enables together, so a choice in a clear cycle writes nothing.
  Before the first ``clear`` after power-up the SRAMs can be written with
  unknown words, as today.
- ECC write-back. A corrected store in cycle 4 is chosen in 5 with the
  encoder's check bits and written at the end of 6. A screen one cycle
  behind takes the corrected lines by the bypass with status 0, merges into
  e in 5 while e is chosen, and the SRAM gets the corrected word at the end
  of 6 and the screen's at the end of 7, each with its own check bits. The
  note's case of a screen three cycles behind holds. With row 27 the entry
  is written once, at the end of 8.
- B1 compare dropped from the drain guard. Counted from the write cycle, the
  change guards the same stages as today: B0 by its SRAM, and B1 by the
  lookup of the cycle before. A B1 request whose entry is chosen took its
  lines in that cycle, and the intake sum does not grow. ``buffer_empty``
  in ``raw_ready`` needs no pin term, and the raw write one cycle after B2
  meets no other access.
- Hold on the SRAM inputs. No fault is shown. r23's worst SRAM input at FF
  holds with 40.8 ps (``b0_request`` to ``addr_in[7]`` of S1) through the
  address multiplexer that the change removes. The SRAM clock stays ahead of
  the pin registers, and the flow's hold at FF on the 552 inputs decides,
  with HB cells allowed.
- SRAM writes during scan shift. The chains drive ``ce_in`` and ``we_in``
  during shift with and without the change, and no function depends on SRAM
  contents across a scan test. Gating them with ``scan_en`` would put logic
  back on both pins, so they are left as today.
- Area. The second candidate multiplexer comes to about 86 um2 (138 bits of
  four AO22 and an OR4), the new flops to 108 um2, and the whole change with
  row 27 to about 190 to 220 um2. That gives 53.0 to 53.2% of the fixed
  outline, within the floorplan check's 53.5%.

The trial model has 2 words and 2 buffer entries, and its choice is free
among the eligible entries, so it covers the note's choice and row 26's. With
rumur 2025.02.02 it found no error, with every cover hit and the pipeline
able to empty, with both words in one SRAM (2,100,020 states), with one word
in each of two SRAMs (2,184,468 states) and with fresh entries held as in
row 27 (2,305,264 states). With a choice that ignores the entering request it
failed after 7 cycles on the assertion that a pin write and a B0 read never
use one SRAM in the same cycle. The model has no ECC, reset or read columns,
which were worked by hand only.
