credit_bank route ECO kept out of S2's pin edge (r34)
=====================================================

In run r33, 496 of the router's 518 markers after iteration 5 lay in the
top of column 2 at S2's pin edge (x = 80 to 100 um, y = 80 to 100 um), the
patch where the flow's own route leaves its 7. The ECO's buffers and
resized cells there brought their nets back to the router in the most
crowded place of the partition.

Change (commit e3cfc45): ``ECO_FROZEN_AREA = 80 80 100 100`` in the
partition's configuration. After repair, the ECO gives every cell in that box whose
footprint changed its own cell back, and removes the buffers that repair
put there (``remove_buffers`` on those names only, each checked to exist,
since an empty or unmatched list strips every buffer). Vt swaps stay. The
nets of the flow's 7 markers are still routed again.

Run: ``make eco-credit_bank NUM_CORES=4`` on r23's build, under the same
machine load as r32 and r33.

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
   * - frozen area undone (estimated)
     - -45.78 ps
     - -0.1 ns
     - +6.84 ps
     - 47 / 3

Repair did as in r33 (setup 208 s). In the box, 3 cells took their own
size back and 16 of the 33 new buffers were removed. 24 cells were then
added, moved or resized and 65 nets unrouted (6 of them for the flow's
markers); 557 wires were put back.

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 5
     - 6
     - 8
     - 9 (stubborn)
     - 11 (stubborn)
     - 13 (stubborn)
     - 14
   * - markers
     - 1,529
     - 507
     - 361
     - 228
     - 134
     - 79
     - 78
     - 12
     - 10
     - 9
     - 9
   * - minutes
     - 5.3
     - 4.0
     - 0.9
     - 2.3
     - 1.3
     - 1.3
     - 4.5
     - 19.7
     - 5.0
     - 2.7
     - 0.5

Pin access took 6 min. The report after iteration 10 holds 12 markers,
all at S2's edge (x = 82.9 to 92.0 um, y = 83.1 to 90.5 um): metal
spacing and end-of-line spacing between wires on M2 to M4 and the
macro's obstruction at x = 85.262 um, spacing to VDD, and shorts on M2
and M3 with ``sram_address[4]``, the same kind as the flow's 7. The run
was stopped in iteration 15 after 67.6 min (4,056 s) with 9 markers: from
iteration 9 on the router's markers fell by one or two in every other
iteration (its stubborn ones, the first of which took 20 min), and its 30
iterations would not have ended before the session's end.

Extracted result
----------------

To read the ECO after routing, the same run was made again with the route
ended after iteration 9 and one attempt (``ECO_ROUTE_END_ITERATION=9
ECO_ROUTE_ATTEMPTS=1``). It repeated r34's marker counts exactly, ended
with 12 markers and wrote ``5_route_eco_markers.odb``, which
``eco_timing.tcl`` extracted (the flow's extraction, which read r23 as
sign-off did; sign-off itself was not run on it):

.. list-table::
   :header-rows: 1

   * - 
     - setup WNS (SS)
     - TNS
     - hold WNS
     - slew / capacitance pins
     - hold cells
   * - r23 (extracted)
     - -272.43 ps
     - -42.6 ns
     - +8.16 ps
     - 318 / 8
     - 389, 0.94% of cell area
   * - ECO, 12 markers (extracted)
     - -160.62 ps
     - -13.2 ns
     - +8.30 ps
     - 137 / 7
     - 396, 0.97%

Routed and extracted, setup reads 115 ps worse than the repair's estimate
of -45.8 ps, so the placement estimates of the changed nets are not a
fair basis for this partition's repair.
