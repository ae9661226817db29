Bench and mutants
=================

``signoff run signoff/NAME.toml --only lock,design,bench,mutants`` on both
configurations. The partition is tested where it stands in the top-level bench,
so its mutants are drawn in ``u_bank_0`` and the top's in any unit or bank.

First runs
----------

The bench passed, but the mutant bars (26 of 30 over all modules, 14 of 20 in
control logic) were missed::

   credit_bank  fail all: 80 % (at least 85), 24 of 30 caught
   daphne_me    fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent, 2 set aside)

Most survivors sat in banks 1 to 7 (write-buffer forwarding hits, input-queue
order, the select of lines 2 and 3, the line-write clamp, a multiplier
carry-save bit) or in the after-reset credit count and the SEC-DED bit matches of
bank 0. The directed bank cases had been aimed at a few banks only.

Fix
---

A new run, ``test=banks``, repeats every directed bank case on all eight banks:
notional for all 1,024 one-hot operand pairs against empty lines, dense products
one or two away from a multiple of 2^32, the rate of one bank right after a core
reset (at least 0.9 screens per cycle, which fewer than six credits cannot give),
every single-bit correction of both halves, double errors, every line operation on
every line, and forwarding among more pairs of one SRAM than the write buffer
holds. It clocks the bus at 2 ns, because the inverted ``request_table`` mutant
shows only when the bus is faster than the core's capture of the request.

.. list-table::
   :header-rows: 1

   * - configuration
     - all, before
     - all, after
     - control, after
     - bench CPU (s)
   * - credit_bank
     - 24 / 30
     - 28 / 30
     - 19 / 20
     - 16.7
   * - daphne_me
     - 22 / 30
     - 28 / 30
     - 18 / 20
     - 16.7

Second round
------------

The CI trial at b715d01, whose RTL and bench are those of the fix above, left
three survivors at each level: 28 of 30 and 19 of 20 at both. We took each one
against the interface note and the design plan, looking for a legal stimulus or
a specified output that tells the mutant apart from the design. Every candidate
was hand-applied to a scratch copy of the RTL and run through the whole bench,
and a few probe builds (counters added to a scratch copy, never to ``rtl/``)
showed what the bench reached.

The probes showed that no run had ever made a bank wait for write-buffer room,
and that no write buffer had ever been full. The intake rule, where two of the
partition's survivors sit, was never exercised.

Three changes were made to ``test=banks``:

* Corrected-counter carry. Two pairs of bank 0 with the same lines take turns.
  Each gets a single-bit error by raw write and is then screened at rate 0,
  until the corrected counter of the bank has passed 1,024, and the counter read
  must match the count. One pair is screened while the other is written, and
  only ``OP_ENTRY`` is staged again, so the case takes 44.5 us of simulated
  time. Bank 0 is the instance in which the partition's mutants are drawn. With
  bit 10 of the counter stuck at 0 the run fails::

     BENCH FAIL banks: bank 0 counter 2 reads 0, expected 1024 (cycle 178153, time 209508000)

* Write buffer at its limit. Each ``bank_forwarding`` case now ends with every
  context walking its own pair of the hot SRAM, 16 granted quotes each. The walks
  are opened first and released together. Intake then waits for buffer room 144
  to 187 cycles per bank, the buffer holds up to seven entries, and one line of
  each pair is read back. This takes about 0.95 us per bank.
* Credits after a core reset. The last section now resets the core three times.
  Orders wait on the order link through each reset and are released 0, 3 and 6
  cycles after ``ord_ready`` rises, so every bank takes its first requests at
  cycles that the delay alone sets. After each reset every bank is measured with
  all contexts on it, as before (the later two rounds with shorter streams).

The third change answers a regression. The bank 1 credit-counter mutant
(``~intake`` inverted in ``credits_owed``) had been caught only by chance, and
the first two changes moved the timing of the reset so that it survived (daphne_me
control 18 of 20 in a run of this bench without the third change). That mutant
pulses a credit in every cycle until six requests have been taken, so the top's
three-bit counter ends wrong by the number of those cycles, modulo 8. A probe
gave the counter after each prelude delay of 0 to 7 cycles as 5, 5, 6, 7, 1, 1,
3 and 3. The rate check sees 4 credits or fewer (0.2 screens per cycle at 1
credit, 0.6 at 3) but not 5 or 7: the credit loop is five cycles, and the
barriers of the stream are too short to fill seven queue entries. With the
delays 0, 3 and 6 the mutant applied to each bank in turn was caught in seven
of the eight banks, and in bank 1 (0.598 screens per cycle). In bank 5 the
counter came to 5, 6 and 5, which the ports cannot tell from 6.

The banks run grows from 243 us to 306 us of simulated time.

.. list-table::
   :header-rows: 1

   * - configuration
     - all, b715d01
     - control, b715d01
     - all, this run
     - control, this run
     - bench CPU (s), b715d01
     - bench CPU (s), this run
   * - credit_bank
     - 28 / 30
     - 19 / 20
     - 28 / 30
     - 20 / 20
     - 26.1
     - 28.6
   * - daphne_me
     - 28 / 30
     - 19 / 20
     - 28 / 30
     - 19 / 20
     - 33.3
     - 26.1

CPU times are the sum over the twelve runs as ``signoff`` reports them, and
they move by several seconds with the load on the machine (the b715d01 figures
come from a run at 8 jobs, this run's from 1 job). Run back to back on one
core, the bench before and after these changes took 21.1 s and 23.5 s.

This run caught the corrected-counter mutant in the partition and the bank 1
credit-counter mutant at the top again, both in ``test=banks``.

Remaining survivors
-------------------

* Fill skid register load term (``rtl/skid_register.sv`` line 29, instance
  ``u_fill_port.u_fill_skid``). Stuck at 1, the output register also loads in
  cycles in which no record enters it, and those are exactly the cycles after
  which ``fill_valid`` is low. ``fill_data`` therefore changes only while
  ``fill_valid`` is low, and the next record overwrites it before
  ``fill_valid`` rises. The interface note defines ``fill_data`` only with
  ``fill_valid`` high, so no check of the bench can tell this mutant apart
  unless the interface first gives a value for the idle cycles.
* ``use_recent`` in bank 3's read select (``rtl/bank_read_path.sv`` line 58).
  The mutant selects the write-buffer lines together with the recent B2 result
  when both match, and the two are then always equal. The buffer hit was found
  in B0 for the same address, that entry cannot drain while the request holds
  its address, and the B2 result that became the recent result was loaded into
  the same entry at the same edge (a merge writes the lines whether or not it
  stores them). The mutant is equivalent. A probe compared the two sources in
  every cycle in which both were selected, up to 38 times per bank in one run,
  over all twelve runs, and found no difference.
* ``request_quantity`` load condition in ``cfg_ahb`` (``rtl/cfg_ahb.sv`` line
  254). Inverted, it loads the quantity in every cycle except the one that
  launches the request. The quantity is then wrong from the launch edge to the
  next ``hclk`` edge, and the request to the ``clk`` side rises at that edge at
  the earliest. By then the mutant has loaded the right value, because AHB-Lite
  holds the write data through the wait states and the staging registers cannot
  change under a pending command. The ``clk`` side takes the bundle only on
  ``command_start``, two ``clk`` edges after the request at the soonest. We
  tried a master that drives random ``ahb_hwdata`` outside write data phases and
  in the wait states of reads, in a scratch copy of the bench. Every run passed.
  A copy of the design's register showed the mutant's quantity different in
  2,245 to 69,448 bus cycles in each of the five runs tried, for writes always
  with the request low, and never when the ``clk`` side took it. For reads it
  did differ when taken, but no read uses the quantity. The bench's master was
  left as it is.
* Intake-rule terms (``need_0`` and ``need_1``, ``rtl/credit_bank.sv`` lines 365
  and 366, partition). One counts an entry that the request in B1 does not need,
  the other drops the entry reserved for the request in B0. Hand-applied, both
  pass the new limit case with at most seven entries in the buffer. A request
  that B0 did not count is counted one cycle later in B1, so intake stops before
  a ninth write, and the empty B0 that follows lets the buffer drain. Both only
  move a wait for room by a cycle. The bench sees the top-level ports alone, and
  the interface note leaves their timing under load free. Its cycle timing at
  the partition port (credit two cycles and response five cycles after a
  request that finds the queue empty) does not hold near the buffer limit even
  in the design: a probe saw such a request held for buffer room 2 to 9 times
  per bank in the limit case.
* The bank credit-counter mutant, where the counter happens to end at 5 or 6
  after every reset of a run, as in bank 5 above.

Not run yet: coverage (from RTL freeze) and gate-level simulation (no final
netlist).

Same-pair stream and reset edges
--------------------------------

Two checks were added to the bench. ``test=same_pair`` ends with every
context streaming grants on one pair, read as FILL records per cycle on the
fill link: 200 screens in 200 cycles alone, then one bank cycle for each line
write to another pair of the same SRAM. ``test=core_reset`` and
``test=bus_reset`` begin with the edges at which each reset acts, at the
ports.

With seven writes waiting the stream stalls 3 cycles (design review, finding
30), and a first function run at ed4b857 with that case in ``test=same_pair``
stopped coverage and mutants at the top::

   ERROR mutants      0 of 1 items passed, 288 s
           error run: with no mutant on, run test=same_pair of daphne_me_tb does not pass on the RTL as Yosys reads it: ...

The sign-off run therefore takes ``+stream_writes=6``, and ``make
same-pair-seven`` runs seven as an own check, which fails. Each part was
also seen to fail on a scratch copy of the RTL, never committed: the stream
alone with intake held off whenever B0 to B2 all hold line requests (200
screens in 267 cycles), six writes with the buffer limit lowered by one
entry (3 stall cycles), and the reset edges with each synchronizer one stage
shorter or longer on either edge.

``make function-credit_bank function-daphne_me SIGNOFF_JOBS=3`` at 6c85095,
and again at c65ee5e with the same figures and survivors (``--out`` under
``build/signoff/LEVEL.function``, SIGNOFF PARTIAL with every item passed):

.. list-table::
   :header-rows: 1

   * - configuration
     - all, before
     - control, before
     - all, this run
     - control, this run
     - lines, branches
   * - credit_bank
     - 28 / 30
     - 19 / 20
     - 28 / 30
     - 20 / 20
     - 100%, 100%
   * - daphne_me
     - 28 / 30
     - 19 / 20
     - 28 / 30
     - 19 / 20
     - 99.5%, 99.4%

The before columns are those of the README (``make ci``). The survivors are
those listed above: the two intake-rule terms in the partition, and at the
top the fill skid load term, ``use_recent`` in bank 3 and the
``request_quantity`` load condition. The twelve runs took 26.5 s of CPU.

SRAM input registers
--------------------

With the partition's SRAM input registers in the RTL (run r35's RTL), the
first partition run of ``make function-credit_bank SIGNOFF_JOBS=3`` caught
27 of 30 and 20 of 20 in control. The new survivor was bit 7 of S0's
address, stuck at 0 at the macro pin (``g_column[0].u_column.address[7]``).
No run wrote two words of one SRAM that differ in that bit alone and read
them back from the SRAM.

``test=banks`` now ends with every SRAM of every bank getting word 0 and its
eight one-hot words by raw write, each with a value of its own, and reading
all nine back. A stuck address bit then returns another word. Hand-applied
to a scratch copy of the RTL, the mutant fails with::

   BENCH FAIL banks: raw read of entry 0 half 0 returned 0900000000000009, expected 0700000000000001

The case adds 27 us of simulated time to the run (333 us in all).

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 18 18

   * - configuration
     - all
     - control
     - lines
     - branches
   * - credit_bank
     - 28 / 30
     - 20 / 20
     - 200 / 200
     - 77 / 77
   * - daphne_me
     - 28 / 30
     - 19 / 20
     - 844 / 848
     - 323 / 325

The survivors are those listed above: the two intake-rule terms in the
partition, and the fill skid load term, ``use_recent`` of bank 3 and the
``request_quantity`` load condition at the top. Every bench run passed in
both configurations (15 and 16 items). The top's coverage misses
``rtl/cfg_ahb.sv`` lines 236 to 239, and as branches the case item on line
236 and the ``else`` of ``rtl/cfg_sync.sv`` line 66.
