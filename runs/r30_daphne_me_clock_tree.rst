The top's clock tree from the causes of r29 (r30, r31, r31b)
============================================================

Run r29 found the top's trunk routed on M4 and M5 along the spine (35 ps
between the partition pins once routed), every top register hanging on
one tap at the root with trees over up to 290 um of spine, clock gates
beside their enable logic driving trees over up to 350 um, and leaf nets
that reach from the centre channel into the spine with 283 ps of clock
slew at their far pin. Runs r30, r31 and r31b rebuild the top's tree from r23's
placed database (``3_place.odb``, copied) through the tree step and the
global route, at 4 threads, pinned, each in its own folder. The machine
was shared (load 17 to 42 on 15 cores), so step times are long.

Changes
-------

Run r30 (``flow/daphne_me/clock.tcl``, ``flow/common/clock_first.tcl``,
``CTS_ARGS`` and ``CLOCK_TRUNK_LAYERS`` in ``flow/daphne_me/config.mk``):

* Each clock gate is put on the register of its own nearest the middle of
  the others and legalized there (38.4 um moved on average).
* The top registers and gates hang on the column of the H-tree nearest
  them in x, on taps fed from the net ahead of each column's leaf buffer,
  so no top tree spans more than one column pitch (146.9 um). Gates that
  still reach more than 150 um kept an early tap of their own per column
  (12 gates).
* The trunk (entry, root, branch and leaf nets) gets a rule of twice the
  width and spacing on M6 and M7 and is routed globally first, alone, on
  M6 and M7 (``CLOCK_TRUNK_LAYERS``), ahead of the other clock nets.
* Sink clusters of at most 12 flops within 30 um (``CTS_ARGS``; the stock
  values are 20 and 50 um), from the 60 ps slew limit: 12 flops and 60 um
  of M4 or M5 wire make about 17 fF, which a BUFx12f drives in about 20 ps
  at the typical corner, with about 15 ps more at the far pin. The tree
  builder was also held to 60 ps with ``configure_cts_characterization
  -max_slew``; the gated nets got exactly the buffers they got in r23 (59
  nets of 13 buffers, 24 of 5 and so on), since the builder ends a leaf at
  15 pins whatever their spread, so that setting had no effect there.

The global route of r30 stopped in the clock route::

   [ERROR DRT-0218] Guide is not connected to design for net clknet_leaf_40_clock_flops_0

The trunk had been routed in detail in a first ``detailed_route`` call,
with the other clock nets special. The second call, for the other clock
nets, did not read the design again (no ``DRT-0150`` in the log) and
still had those nets as special. Run r31 routes the trunk globally alone
first, then the other clock nets globally, and all of them in detail in
one call, with the trunk's own guides put back before it.

Run r31 adds:

* A tree net whose farthest clock pin reads over 60 ps of slew at the
  slow corner on placement estimates is split in two along the longer
  side of its pins, each half behind a BUFx12f at its middle, twice if
  needed: 95 nets, then 6, with 202 buffers.
* Every gate hangs on its column's gate tap, a BUFx12f, whose delay is set
  by the gate with the latest registers; pads ahead of every other gate
  delay it as far as its registers need (the early taps go). In r30 the
  gates on the slower tap brought their registers up to 108 ps after the
  partition registers.

Run r31b feeds each column's gate tap from the root net where it passes
the column (at the west branch buffer for column 0), two buffers ahead of
the leaf net, and leaves out ``configure_cts_characterization``. In r31
the widest gate tree (``u_book_port.u_open_gate``) had no room left after
the column's gate tap and tree (see below).

Tree step
---------

``report_clock.tcl`` on each ``4_cts.odb`` (placement estimates, clock
wire as M5), slow corner; r23 read by the same script:

.. list-table::
   :header-rows: 1

   * - figure
     - r23
     - r30
     - r31
     - r31b
   * - port to root, root to partition pin (ps)
     - 65.2, 191.5
     - 65.2, 193.6
     - 65.2, 196.4
     - 65.2, 198.6
   * - partition pins (ps)
     - 256.2 to 257.1
     - 256.6 to 260.7
     - 258.1 to 263.4
     - 259.7 to 267.7
   * - top flops (ps)
     - 509.7 to 597.7 (skew 88.0)
     - 478.0 to 636.6 (158.6)
     - 503.7 to 635.8 (132.2)
     - 506.6 to 568.4 (61.8)
   * - top flops within 40 ps of the partition registers
     - 99.4%
     - 97.4%
     - 98.5%
     - 100.0%
   * - worst register clock slew, pins over 60 ps
     - 227.0 ps, 947
     - 227.0 ps, 1,000
     - 67.4 ps, 2
     - 67.3 ps, 2
   * - setup WNS after the step's repair
     - -46.1 ps
     - -31.6 ps
     - -55.8 ps
     - -33.7 ps
   * - clock gate enables failing, worst
     - 2, -46.1 ps
     - 2, -31.6 ps
     - 2, -55.8 ps
     - 3, -33.7 ps
   * - clock pads, split buffers
     - 994, none
     - 297, none
     - 1,018, 202
     - 1,831, 202

In r31 the latest top registers are the 51 of ``u_book_port.u_open_gate``
(up to +104.5 ps from the partition registers at 531.4 ps). Read gate by
gate on r31's tree database, that gate is clocked at 391.9 ps and its own
tree takes 243.9 ps to its latest register; its registers span 190 by
101 um (reach 198 um from the gate), from the west channel across the
spine into the centre channel. The next latest gate's tree takes 207.4
ps (``g_context[2]``'s ``u_current_gate``, 104 registers), and the median
gate's latest register is at 543.7 ps.

Global route
------------

Run r31's global route (``do-grt``, 52 minutes): the trunk's eight nets
were routed globally alone (902 um, on M6 and M7 but for the stacks at
its pins), the other 2,980 clock nets after them (83,139 um), and all of
them in detail with none of the router's markers left after the fourth
iteration (3,920, 55, 23, 0). Run r31b's took 47 minutes (3,796 clock
nets; 3,762, 21, 2, 0 markers).

``make clock-report-daphne_me`` on each ``5_1_grt.odb`` (clock on its own
guides, global-route parasitics):

.. list-table::
   :header-rows: 1

   * - figure
     - r23
     - r31
     - r31b
   * - port to root, slow (60 ps)
     - 65.7 ps
     - 44.4 ps
     - 44.4 ps
   * - root to partition pin, slow (170 ps)
     - 204.9 ps
     - 161.4 ps
     - 162.1 ps
   * - partition pins, slow / fast
     - 269.4 to 271.7 / 185.6 to 188.2 ps
     - 204.2 to 207.5 / 124.5 to 127.7 ps
     - 205.2 to 208.1 / 125.4 to 128.7 ps
   * - top flops, slow
     - 520.7 to 618.9 ps (skew 98.1)
     - 451.9 to 599.6 ps (skew 147.7)
     - 452.0 to 545.7 ps (skew 93.7)
   * - top flops, fast
     - 319.4 to 414.9 ps (skew 95.5)
     - 271.0 to 402.3 ps (skew 131.3)
     - 271.7 to 344.8 ps (skew 73.2)
   * - top flop mean from the partition registers, slow; within 40 ps
     - +10.9 ps; 98.9%
     - +16.7 ps; 95.8%
     - +28.8 ps; 82.8%
   * - both levels, slow, with r29's partition from its pin: insertion, skew
     - 618.9 ps, 139.5 ps
     - 599.6 ps, 185.4 ps
     - 545.7 ps, 130.5 ps
   * - worst register clock slew, pins over 60 ps
     - 260.8 ps, 1,182
     - 81.6 ps, 150
     - 81.5 ps, 152
   * - setup WNS / TNS, slow
     - -464.7 ps / -75.1 ns
     - -397.7 ps / -64.4 ns
     - -327.0 ps / -64.8 ns
   * - hold WNS, slow / fast
     - -13.7 / -9.8 ps
     - -16.0 / -21.2 ps
     - -23.5 / -29.3 ps
   * - clock gate enables failing, worst
     - 43 of 124, -402.5 ps
     - 40 of 124, -397.7 ps
     - 36 of 124, -327.0 ps
   * - overflow, wire
     - 12, 986,605 um
     - 16, 994,240 um
     - 23, 1,000,770 um

The row for both levels adds r29's reading of the partition from its pin
(SRAM clock pins 210.0 ps, flops up to 311.1 ps after it) to each run's
pins; it is an estimate at this stage, not a flat run.

* The trunk meets both of its budgets and takes about 64 ps off every
  partition pin, and the clock slew falls from 260.8 to 81.5 ps.
* In r31 the gates hung two buffers after the root, and the widest gate
  trees had no room left: ``u_open_gate`` up to +124.1 ps. With the gate
  taps on the root net (r31b) no gate is late by more than +69.5 ps, the
  top's spread falls to 93.7 ps, and the estimate across both levels
  reads 545.7 ps of insertion and 130.5 ps of skew (r23: 618.9, 139.5).
* The top's registers sit 28.8 ps after the partition registers on
  average (+4.5 ps at the tree step): the gated trees grew by about 20 ps
  more than the ungated ones from the placement estimate to the global
  route, and the tree step balances on the estimate. The skew is then
  set by the partitions' early SRAM clock pins (415 ps) against the latest
  top registers (546 ps).
* Setup at the slow corner improves from -464.7 to -327.0 ps, and the
  failing enables from 43 to 36. Hold on the global-route estimate is
  worse (-29.3 ps fast against -9.8 ps).

The worst enable of r31, ``g_context[0].u_context.u_request_gate``, missed
by 397.7 ps: its gate was clocked at 340.5 ps (four pads after the
column's gate tree), the enable launched at 481.7 ps by
``u_screen_xbar.response_tag[1][3]``, and its 1,297 ps of data path ended
in two long nets, 100.9 ps and 181.8 ps of wire, the last one at 564 ps
of slew into ``ENA``. The gate moved about 60 um from its enable logic to
its registers, and the global route took the enable net round in the
spine. Of r31's 40 failing enables, 12 are the contexts' request gates.

.. image:: r31b/daphne_me_grt_clock.png

The clock nets of r31b at global route (``PICTURE_CLOCK=1 make
runs-picture-daphne_me FLOW_WORK=build/r31b RUN=r31b PICTURE_STAGE=5_1_grt
PICTURE_NAME=grt_clock PICTURE_RESOLUTION=0.4``): the trunk, light blue,
runs on M6 along the spine and on M7 to the partition pins, seen on the
right where no top logic covers it.

Trial r31c
----------

At r31b's tree step the west partition pins came 7 to 8 ps after the east
ones: column 0's gate tap sits at the west branch buffer and loads only
that half of the root net. Trial r31c hung column 0's 11 gates on
column 1's tap instead (tree step only): the pins
then lay within 1.2 ps, but the top's flops spread over 74.1 ps (r31b:
61.8 ps), setup read -56.3 ps (r31b: -33.7 ps), and at r31b's global
route the pins lay within 2.9 ps all the same. It was not taken.

What went into the flow
-----------------------

The flow of r31b: ``flow/daphne_me/clock.tcl`` (gates among their
registers, column taps for the flops, gate taps on the root net, the
trunk's rule and mark, the split of slow tree nets, the gates' branch
balanced on its latest leaf), ``flow/common/clock_first.tcl`` (the trunk
routed globally first, one detailed route for every clock net, the trunk
copied at its rule's width), ``CTS_ARGS`` and ``CLOCK_TRUNK_LAYERS`` in
``flow/daphne_me/config.mk``, and the tap names in
``flow/daphne_me/report_clock.tcl``. ``flow/common/picture.tcl`` draws
the clock nets alone with ``PICTURE_CLOCK=1``. The partition also sources
``clock_first.tcl``; it has no trunk nets, so its path is as before, but
it was not run again.

A detailed route of r31b's global-route database was started at 4
threads to see the clock restored before it: ``clock_first.tcl`` made the
3,804 clock nets ordinary nets again with their 73,435 guides, none left
for rerouting, and the router accepted the trunk's rule and wires. It was
stopped at 80% of its first iteration after 53 minutes, at 25,604
markers (r23's route: 23,992 at 80%, 41,258 at the end of that iteration),
so its routing is not judged.

Not run: a complete detailed route, the flat run and sign-off on the new tree, so
insertion and skew across both levels are estimates from the global
route, and the clock slew is the report's reading at the slow corner,
not sign-off's at the typical one.

Still open
----------

* The top's registers land about 29 ps late against the partition
  registers at global route, since the balance uses placement estimates.
  Balancing again on the global route's parasitics, or padding the gated
  trees for their growth, is not done.
* The partitions' own spread (SRAM clock pins 100 ps ahead of their
  latest flops, r29) sets most of the skew across both levels.
* 36 enables fail at global route, up to 327 ps. Gates with wide trees
  are clocked early, and a moved gate's enable net is long and was
  routed round the spine. Cloning a gate with its enable register per
  column would shorten both: read on r23's placement, 37 of the 124
  gates have registers over more than 200 um of half perimeter
  (``u_book_port.u_open_gate``: 51 registers over 190 by 101 um, which
  fall into 9 within 6 by 6 um, 33 within 4 by 83 um and 9 within 36 by
  100 um by column; the twelve contexts' ``u_current_gate`` and
  ``u_next_gate``, 104 registers over about 120 by 110 um, into two
  groups of 37 to 67 within 69 by 116 um; the twelve ``u_fill_gate``, 65 registers over
  about 215 by 40 um, into three groups of 12 to 29). That is an RTL
  change, not made.
* Hold on the global-route estimate is worse than r23's (-29.3 ps fast).
* The clock gate enables and setup at global route also depend on the
  spine's routing detours, which this run did not change.
