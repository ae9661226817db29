daphne_me with a larger M2 and M3 reserve at global route, on partition r19 (r20)
==================================================================================

Why
---

Run r18's top (the same flow, on r18's partition views) left 700 markers
after its 12 detailed-route iterations, 3 h 11 min at 11 threads (r16:
254 after 2 h 18 min). Read from ``5_route_drc.rpt``: 553 of the 700 lie
in 40 x 40 um at the centre of the spine (x = 260 to 300 um, y = 120 to
160 um); 390 are on M2, 160 on M3 and 102 on M4; 297 are end-of-line
keep-out and 183 shorts; 84 touch a clock net. The cells there
(``5_1_grt.odb``, a 12 x 10 um window at 278 to 290, 137 to 147 um) are
409, among them 48 scan flops, all ``record_quantity`` bits of the twelve
contexts, and 60 OA222x2, 37 OA22x2 and 29 OA211x2 that select among the
contexts. Cell density there is 50 to 56% in 10 um bins, no higher than
elsewhere in the spine, and the pin count per 25 um2 (430 to 463) is high
but not the highest (557 at 365, 155 um, without markers). Global routing
had read 22% of M2 and 20% of M3 in use over the die, with no overflow in
that window: it counted M2 as free up to 80% and M3 up to 85%, while pin
access in the window takes most of both.

Change
------

Commit a7193c8: the top's ``PRE_GLOBAL_ROUTE_TCL`` is now
``flow/daphne_me/global_route.tcl``, which sets the layer adjustment of
M2 to 0.50 and of M3 to 0.30 (was 0.20 and 0.15, from the top's
``setup.tcl``) for the global-route step only, and then sources
``clock_first.tcl`` as before. Placement reads the old values, so its
routability estimate is unchanged.

Run
---

Worktree at a7193c8 (10 threads for the top). The partition is run
r19's routed database, copied, with its views written there (``make
routed-views-credit_bank``, one corner a session). The top was built
from synthesis with ``make final-daphne_me ABSTRACT_STAGE=6_final``, 3 h
20 min in all. Stage times from the flow's logs: synthesis 2 min 40 s,
floorplan 3 min 35 s, placement 27 min 40 s, clock tree 12 min 3 s
(setup -46.1 ps and hold +10.6 / +9.7 ps on estimates after the repair,
6,430 hold buffers; r18: 7,102), global route 32 min 29 s, detailed
route 1 h 16 min 22 s, fill and final report 12 min 10 s, GDS 31 s.

Global route: the derated resources of M2 fell from 1,026,877 to 642,285
and of M3 from 1,382,125 to 1,150,299. After the 15 congestion rounds
overflow was 12 (r18: 4), 10 of it on M6; wire length 986,605 um (r18:
934,951 um, +5.5%).

Detailed route:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 8
     - end
   * - r18 (stock reserve, 11 threads)
     - 59,891
     - 13,991
     - 10,439
     - 4,747
     - 3,015
     - 2,472
     - 1,515
     - 700 after 12, 3 h 11 min
   * - r20 (10 threads)
     - 41,258
     - 6,379
     - 5,113
     - 704
     - 111
     - 7
     - 0
     - 0 after 9, 1 h 16 min

Timing
------

Without repair after global route (``SKIP_INCREMENTAL_REPAIR``), setup at
global route read much worse than r18's. ``make clock-report-daphne_me``
on ``5_1_grt.odb`` (clock nets with their own wires): setup -464.7 ps,
TNS -75.1 ns at the slow corner, 43 of 124 clock gate enables failing
(worst -402.5 ps); hold -13.7 ps slow, -9.8 ps fast. (r18's step report,
which reads the clock without parasitics: -286.0 ps, -21.2 ns.) The worst
path starts at ``g_context[8].u_context.g_slot[1].held[39]``, whose QN
drives 66.5 fF on a net of three pins between 145 and 190 um in x: the
global route's guides for it sum to 455 um of box half-perimeter for a
pin span of about 60 um. Whether the reserve or the new placement made
the detours was not separated.

The clock across both levels at global route (same report, slow corner):
partition pins at 269.4 to 271.7 ps from the port, the partitions'
registers at 540.3 ps with r19's view (r16 with r11's view: 636.5 ps),
the top's flops 520.7 to 618.9 ps, 98.9% within 40 ps of the partition
registers.

Sign-off and own checks
-----------------------

``signoff run signoff/daphne_me.toml -j 6`` in the worktree (its own
``--out``, 107 minutes, an empty HOME) says FAIL:

* routing, lvs, drc and ir fail only on the pending rows of r16 under
  which nothing fails any more: no router marker, no LVS short, no deck
  marker on the 354 windows drawn of 1,770, and 0.59% on VDD. The
  routing, LVS and DRC rows are removed; the IR drop is not credited: the
  run counted 12.1 mW
  in all (r16's record: 231 mW), since no run of the partition had judged
  its GDS in the run's folder (a partition run started beside it stopped
  with an error in gatesim, whose synthesis netlist had not been copied
  into the worktree), so the eight copies counted no power. The IR row
  stayed, and the second pass below judges it.
* slack (OPEN): setup -528.3 ps at SS, 1,089 of 23,366 endpoints, 108.6
  ns summed, and -67.3 ps at TT (20 endpoints); hold -31.5 ps at FF (459
  endpoints), -27.2 ps at SS and -26.2 ps at TT, worst from ``ord_data``
  inputs into ``u_order_intake.capture_data`` (r16: -258.9 ps setup, -48.4
  ps hold).
* electrical (OPEN): 1,099 pins over the slew limit and 7 over
  capacitance at SS, worst 973 ps at ``_42138_/B`` behind the 66 fF net
  above (r16: 758 and 6).
* clocks (OPEN): clock slew 279.2 ps at TT on 1,088 of 11,256 clock pins
  (r16: 306.1 ps, 1,242); latency, skew and port skew pass.
* levels (OPEN): no run of the partition had judged this GDS.
* record (FAIL): power, setup slack and wire length differ from r16's
  recorded figures.
* Everything else passes: equiv, rtl, gatesim, bench, coverage, mutants,
  crossings, sdc, constrained, exceptions, corners, parasitics, macros,
  grid, structure, placement, power, size.

Own checks in the worktree:

* ``make flat-timing`` (r20 with partition r19) fails, as expected with
  these misses: setup -528.3 ps (func, slow), hold -31.9 / -35.5 ps (func /
  shift, slow) and -20.7 / -26.6 ps (fast), insertion delay 682.5 ps
  (slow) against 595 ps, skew 198.6 ps (slow) and 140.7 ps (fast) against
  100 ps; hold across partition ports fails only in ``u_bank_1`` at the
  fast corner (-0.8 ps). Registers by level at the slow corner: top 557 to
  682 ps, partitions 484 to 620 ps (r16 with r11: insertion 768.2 ps,
  skew 278.7 ps).
* ``make slvt-share`` passes: partition 16.4%, top 6.9%, overall 14.0%.
* ``make hold-buffer-area`` passes: partition 0.94%, top 5.34%.
* ``make scan-shift-credit_bank`` and ``make scan-shift-daphne_me`` pass
  (4 chains of 666 flops; 40 chains of 291 to 1,567 flops, 32,568 scan
  flops, simulation 276 s).
* ``make x-after-reset`` passes (54 control signals known in every cycle).
* ``make floorplan-check`` passes at both levels (partition 51.8%; its
  placed database copied from r19's build).
* ``make ir-sum`` was not run on the first pass, whose top figure lacks
  the partitions' power; see the second pass.

Second sign-off pass
--------------------

In the same worktree, with the partition's synthesis netlist copied in:
the partition's own run on r19's GDS (``-j 10``, 14 minutes) says OPEN on
routing, slack and electrical, with r19's figures (setup -272.4 ps, hold
+8.2 ps, latency 263.6 ps, skew 50.7 ps, 27.3 mW, IR 0.13%). Then the top
with ``--record`` (``-j 10``, its own ``--out``, reading the pending file
as changed after the first pass): each partition now counts with its own
run's 27.3 mW; VDD drops 1.21%, which passes, and VSS 2.68% against 2.5%,
at 18.8 mV inside ``u_bank_4`` (72.5, 225.4 um), as in r16 (2.69%), which
stays pending. Routing, LVS, drc (the same 354 windows), power and every
other check pass; slack, electrical and clocks are OPEN with the same
figures as the first run, and levels is OPEN since the partition's run
says OPEN. Verdict: SIGNOFF OPEN, in 60 minutes at 10 jobs; its 18
figures are in ``runs/signoff.csv`` (power 230.8 mW, setup -0.528 ns,
hold -0.0315 ns, cell area 8,779.7 um2, wire 920,422 um).

``make ir-sum`` on the two runs (``IR_TOP_REPORT`` naming the top's
second run) passes: VSS 2.682% + 0.120% = 2.802%, VDD 1.213% + 0.130% =
1.343%, against 3%.

Conclusions
-----------

* The reserve on M2 and M3 at global route is what the spine's centre
  needed for detailed routing: no marker after 9 iterations in 1 h 16 min
  at 10 threads, against 700 after 12 in 3 h 11 min at 11.
* Setup is worse by 270 ps, on nets that the global route took round.
  Nothing repairs the top after global route; the route ECO is tried on
  this database as run r22.
* On r19's views the clock across both levels improves (insertion 768 to
  683 ps, skew 279 to 199 ps at the slow corner) but misses both limits.

The layout picture is ``runs/r20/daphne_me_routed.png`` (``make
runs-picture-daphne_me RUN=r20 PICTURE_STAGE=6_final PICTURE_NAME=routed
PICTURE_RESOLUTION=0.3`` in the run's worktree).
