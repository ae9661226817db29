daphne_me route ECO on the routed top of r20 (r22)
==================================================

Run r20's top routes without a marker but misses setup by 528.3 ps and
hold by 31.5 ps, and nothing repairs it after global route. The route ECO
had stopped at the top in run r15 with GRT-0228 in its incremental global
route.

Run: worktree with r20's ``5_2_route.odb`` and ``5_1_grt.sdc`` and r19's
partition views, ``make route-eco-daphne_me NUM_CORES=4`` (repair kinds
design, setup and hold; only the changed nets routed again;
``ROUTE_ECO_END_ITERATION`` 8).

First attempt (commit 6d501ca): ``repair_design`` stopped at once::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin
   'g_context\[8\].u_context.u_next_gate.u_icg/ENA' is dont_touch. Cannot
   insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net9571

The top's ``clock.tcl`` marks every clock driver dont_touch, so that
timing repair does not swap clock buffers and gates to SLVT. Fix (commit
95e04f4): the ECO frees the dont_touch cells for its repair and gives any
that the repair resized its own cell back afterwards.

Second attempt (95e04f4), on the extracted parasitics of r20:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS
     - TNS
     - hold WNS
   * - before repair (extracted)
     - -528.3 ps
     - -110.7 ns
     - -31.0 ps
   * - after repair, changed nets estimated
     - -47.6 ps
     - -0.3 ns
     - -1.0 ps

``repair_design`` found 723 slew and 2 capacitance violations and
inserted 512 buffers in 699 nets (31 s). Setup repair (955 s) resized 775
cells (194 up, 581 to another Vt), swapped pins on 26 and cloned 5, and
ended with RSZ-0062. Hold repair (125 s) inserted 1,918 buffers for 1,516
endpoints and ended with RSZ-0064. 2,678 dont_touch cells were freed; none
had been resized. 2,706 cells were added, moved or resized, 5,665 nets
lost their wires, and 1,007 wires were restored. The incremental global
route got through without GRT-0228.

The detailed router's first iteration (4 threads) took about 70 minutes
and left 58,038 markers. The run was stopped in its second iteration,
since its eight iterations would not have ended within the working
session, to free its cores for a CI run. Its routing is not judged; the
repair's figures above stand on the resizer's estimates only.
