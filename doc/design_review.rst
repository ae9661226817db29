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
while the specification and the bench were written, are listed at the end.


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
   * - 26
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
     - ``make same-pair-seven`` fails on it (listed miss). The sign-off
       run of ``test=same_pair`` stops at six writes, since a failing run
       stops coverage and mutants.
