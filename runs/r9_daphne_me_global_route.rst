daphne_me global route without overflow (r9)
=============================================

The global route of run r7 ran 71 minutes, ended with 3,989 edges of
overflow (M2 698, M4 948, M6 2,320, with M7 at 9% usage) and then stopped
with ``[ERROR EST-0005] Run global_route before estimating parasitics``, so
no routed database was written.

Cause
-----

* The congestion rounds restarted twice, each time the router dropped the
  ``clock_trunk`` rule on a trunk net (``GRT-0273`` for ``clock_root`` and
  ``clock_branch_1_0``), about 20 minutes a restart.
* Antenna repair ran after a global route that accepted overflow, rerouted,
  and left no routes for the parasitic estimate (EST-0005). The platform has
  no diode cell.
* All overflow was horizontal, at x = 120 to 320 um. Each of the 12 walk
  contexts spreads over 330 um of the spine (its flops from x = 65 to 395 um),
  and 1,600 to 1,850 nets cross the spine's middle cuts, about 850 of them
  inside single contexts, against about 1,100 horizontal tracks. The rest
  went onto M6 over the partitions within 30 um of the spine, which the flat
  adjustment of 0.25 left at 3 to 6 tracks a gcell, while M6 further out and
  M7 stayed idle.

Fixes
-----

* No double-spacing rule on the trunk nets (``clock.tcl``).
* ``SKIP_ANTENNA_REPAIR = 1`` at the top, as in the partition.
* Layer adjustments of 0.20, 0.15, 0.10 and 0 on M2, M3, M4 to M5 and M6 to
  M7 (``setup.tcl``). M6 and M7 have no pins to reach over the partitions,
  and their straps are already taken out of the resources.
* The clock wire estimate uses M5, since the guides put the tree mostly on
  M4 and M5 (26 and 21 mm, against 11 and 14 mm on M6 and M7).

Runs
----

Quick global routes of r7's tree database, without pin access:

.. list-table::
   :header-rows: 1

   * - adjustment M2 / M3 / M4-M5 / M6-M7
     - rounds
     - overflow
   * - 0.25 on every layer
     - 6
     - 11,356
   * - 0.25 / 0.20 / 0.15 / 0.05
     - 6
     - 3,775
   * - 0.25 / 0.20 / 0.15 / 0.05
     - about 29
     - 0
   * - 0.20 / 0.15 / 0.10 / 0
     - 21
     - 0

Whole flow runs with these settings, 15 rounds, on the routed partition
views of run r6:

.. list-table::
   :header-rows: 1

   * - run
     - placement density, tree
     - global route / step (min)
     - overflow
     - setup SS WNS / TNS
     - hold FF WNS / TNS
   * - r9a
     - 0.60, r7's tree with the rule taken off by a scratch hook
     - 11.8 / 24.0
     - 0
     - -388.0 ps / -321.0 ns
     - -204.7 ps / -62.9 ns
   * - r9b
     - 0.45, new tree
     - 13.1 / 19.5
     - 73
     - -430.7 ps / -445.1 ns
     - -236.7 ps / -267.4 ns
   * - r9
     - 0.60, new tree (the committed files)
     - 16.5 / 31.4
     - 88 (M4 50, M6 24, M5 14)
     - -336.0 ps / -219.0 ns
     - -198.5 ps / -185.3 ns

Density 0.45 gave no routing gain, so the density stays at 0.60. On
placement estimates after the tree, r9 had setup -4.4 ps and hold +4.4 ps.

Timing at global route
----------------------

* The routed-partition views give a partition clock latency of 385 ps (the
  views from the partition's tree gave 259 ps), so the tree aims the top
  flops at 610 to 637 ps, already over the 595 ps limit on insertion delay.
* The H-tree's delay to the partition pins at global route is within about
  8 ps of the tree step's estimate, but its branches route unequally and the
  eight pins spread by 54 ps.
* The top register trees come out late: in r9 the top flops sit at 709 to
  1,032 ps (mean 842 ps) at global route against 640 ps at the tree step,
  197 ps behind the partition registers, with none within 40 ps. Ungated
  flops are off as much as gated ones (+154 to +322 ps). The cause was not
  found.

Detailed routing was tried on r9a's database as a test of routability only,
with 4 threads: 61,374 violations after iteration 0 (29.7 minutes) and 26,281
after iteration 1 (31.9 minutes), mostly end-of-line keep-out and shorts on
M2 and M4 and spacing on M3. It was stopped in iteration 2. The top has no
routed database, GDS or sign-off run.
