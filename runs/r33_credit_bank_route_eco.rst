credit_bank route ECO with setup repaired by Vt swaps only (r33)
================================================================

Run r32's router was still at 406 markers after 12 iterations. Its setup
repair had resized, buffered, cloned and swapped pins, and every such cell
takes its nets back to the router. A Vt swap keeps the footprint, so it
needs no routing at all.

Change: ``ECO_SETUP_SEQUENCE = vt_swap`` in the partition's configuration,
which the ECO passes to ``repair_timing`` as its move sequence (commit
e3cfc45).

Run: ``make eco-credit_bank NUM_CORES=4`` on r23's build, under the same
machine load as r32.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (SS)
     - TNS
     - hold WNS
     - slew / capacitance pins
   * - before (extracted)
     - -272.43 ps
     - -42.6 ns
     - +8.16 ps
     - 318 / 8
   * - repaired (changed nets estimated)
     - -49.02 ps
     - -0.1 ns
     - +10.04 ps
     - 47 / 3

``repair_design`` did as in r32. Setup repair (185 s) resized 221 cells,
213 of them to another Vt and 8 up (the sequence does not hold back its
last pass), swapped pins on 2 and ended with RSZ-0062. Hold repair added 8
buffers. 43 cells were added, moved or resized and 112 nets unrouted.

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - markers
     - 3,056
     - 1,318
     - 1,165
     - 759
     - 619
     - 518
     - 405
     - 373

The router's report after iteration 5 puts 496 of its 518 markers in x =
80 to 100 um, y = 80 to 100 um: the top of column 2 at S2's pin edge,
where r19 and r23 left their 7 and r21 its 540. The nets with most markers
were VDD (29), ``net3001`` (27), ``net4637`` (23) and ``_02710_`` (19),
one of the flow's marker nets. The run was stopped in iteration 8 after
40 min (2,426 s) to try run r34, which keeps the ECO out of that patch.
