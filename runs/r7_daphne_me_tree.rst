daphne_me clock tree and first global route (r7)
================================================

The top was placed with the current RTL and flow, on partition views written
from the clock-tree database of run r6 (one corner a session), and then taken
through the clock tree and global routing with ``flow/daphne_me/clock.tcl``
as committed. 4 threads.

Placement: 58,289 cells, 8,142 um2 of standard cells and taps, setup WNS
+3.4 ps at the slow corner (placement estimates). The earlier 20 failing
``bk_req_data`` outputs of run r4 pass on these views.

Clock tree
----------

The first trial of the H-tree (an older placement) left the top flops
450.6 to 594.0 ps from the port and clock-gate enables failing by up to
229 ps, and its repair took 81 minutes. The tree now:

* keeps each clock gate where placement put it, beside its enable logic
  (ICGx4), and builds each gated net's own tree;
* hangs the 61 gates whose registers reach more than 150 um away on an early
  tap from the root;
* balances after the tree: buffers behind each tap bring the 90th percentile
  of leaf arrivals onto the partition flops' latency, and BUFx2 pads lift
  early leaves, ahead of the gate where all its leaves need them.

On a copy of run r4's placement with post-tree partition views (slow corner):

.. list-table::
   :header-rows: 1

   * - figure
     - first trial
     - this tree
   * - port to root, root to partition pin
     - 54.7, 168.9 ps
     - 54.8, 170.4 ps
   * - partition pins
     - within 0.9 ps
     - within 0.6 ps
   * - top flops
     - 450.6 to 594.0 ps
     - 489.6 to 593.7 ps, 99.2% within 40 ps of 529.8 ps
   * - tree step
     - about 91 minutes
     - 9.6 minutes

In this run the tree step ended at setup -0.85 ps and hold +5.1 ps (10 ps
margin) after the stock repair, with the chains stitched by clock branch.

Global route
------------

The tree builder gave the root nets the double-spacing rule, and global
routing dropped it on 91 clock nets, restarting its congestion rounds each
time (six restarts in 40 minutes before it was stopped). With
``-apply_ndr none`` it finished in 71 minutes with this overflow, and the
step then stopped on EST-0005 (no global routes for parasitic estimation),
so no routed database was written::

   M2              964986        318809           33.04%             2 /  0 / 698
   M4              955056        355718           37.25%             3 /  0 / 948
   M6             1568837        360137           22.96%             4 /  0 / 2320

The congestion map of the earlier trial put it in the spine and over
partitions 1, 4 and 5, almost all horizontal, which over the partitions is
M6 alone. Not done: layer adjustments on M6 and M7, detailed routing, GDS,
views from the routed partition and the top's sign-off run.
