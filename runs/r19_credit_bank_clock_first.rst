The partition's clock routed first (r19)
========================================

Why the partition's registers spread
------------------------------------

Sign-off of the partition that run r18 built from a clean checkout reads a
clock latency of 311 ps and a skew of 158 ps at the slow corner, against
300 ps and 40 ps (Daphne-ME specification, clock budgets). The
registers' clock arrivals were read in ``sta`` from the flow's routed
database and SPEF, and from its tree database with placement estimates
(scratch scripts, slow corner, arrival from the ``clk`` port):

.. list-table::
   :header-rows: 1

   * - registers, by the clock gate above them
     - after the tree (estimate)
     - routed (r18's partition)
   * - input queue's six entries (510)
     - 259.2 to 266.8 ps
     - 257.6 to 265.4 ps
   * - ungated (279)
     - 274.9 to 287.8 ps
     - 275.2 to 302.0 ps
   * - write buffer's eight entries (976)
     - 259.8 to 284.9 ps
     - 314.1 to 418.7 ps
   * - ``b2`` stage and ``recent`` (371)
     - 268.9 to 286.3 ps
     - 397.9 to 426.1 ps
   * - the other gates (``b0``, ``b1``, response, multiplier, write
       buffer checks; 528)
     - 260.7 to 296.6 ps
     - 274.2 to 333.0 ps
   * - all registers (2,664)
     - 259.2 to 296.6 ps
     - 257.6 to 426.1 ps
   * - SRAM clock pins (4)
     - 198.7 to 218.7 ps
     - 218.9 to 308.3 ps

The tree as built was within 40 ps; routing added up to 140 ps to some
branches. On r11's routed partition the path to ``b2_lines[26]`` shows
where: the leaf buffer ``clkbuf_leaf_2_clk``, which drives four clock
gates and an SRAM's clock buffer, takes 106.5 ps with 31.5 fF, against
38.5 ps with 14.3 fF after the tree; ``clkbuf_1_1__f_clk`` above it sees
33.2 fF against 11.3 fF. Those two nets run 144 um and 122 um on M4 and
M5, 2 to 2.5 times the half perimeter of their pins (51 um and 48 um);
their global-route guides already take that length (94 and 53 gcells on M4
and M5). The cells did not move after the tree. The clock nets, held to M4
and M5, were routed around the signals' congestion, as the top's were
before run r15.

Trial: the clock nets routed alone
----------------------------------

On r18's tree database, the 466 clock nets were routed alone, globally
and in detail (20 iterations, 0 violations left), with every signal net
held back, then extracted with the platform's RC rules and read in ``sta``
at the slow corner (scratch script, 10 minutes at 4 threads). The same
tree then reaches the registers within 227.4 to 265.1 ps (write buffer's
entries 232.5 to 257.8 ps, ``b2`` and ``recent`` 241.1 to 255.3 ps) and
the SRAM clock pins at 175.2 to 191.5 ps, before every register. Signal wires were
absent, so their coupling is not in these figures.

Change
------

The partition now uses the top's clock-first route (``clock_first.tcl``,
sourced at the end of its ``global_route.tcl``, and as
``PRE_DETAIL_ROUTE_TCL``). Three changes came from the partition's own
global-route step, which, unlike the top's, repairs and legalizes cells
after routing:

* every placed cell on a clock net is held FIRM from the clock's route to
  the detailed route, so that legalization cannot move a pin away from its
  routed wire. Held untouchable as well, the cells stopped
  ``repair_design`` on a clock gate's enable (``RSZ-3006``), so they are
  not. Registers keep their size in that step (``SDF*`` not usable), and
  any held cell whose master or place has changed all the same has its
  clock nets' wires removed before the detailed route, to be routed again
  from their guides;
* the incremental reroutes of the step's repair end with
  ``-allow_congestion``, like the first route; the first attempt stopped
  there with ``GRT-0116``;
* the step's repair reads the clock nets without parasitics, since they
  are special wires there (as at the top).

Run r19
-------

Run r19 is the partition from r18's tree database with this change, in a
worktree, at 4 threads.

Global routing: the clock route and its copy took 3 minutes; the signals
were left with no overflow after 27 extra rounds (r18: 16); the whole step
took 38 minutes (r18: 33). 3,358 cells were held; none had changed at the detailed route.
The repair, reading the clock without parasitics, started from -483 ps
(447 endpoints) and ended at -179.3 ps (257 endpoints, TNS -5.7 ns), with
13 hold buffers; r18's same step, with the clock's global-route
parasitics, went from -272 ps (1,454 endpoints) to -70.2 ps (40
endpoints). These readings are not comparable with each other: without
wire parasitics the clock arrives at each register differently.

Detailed routing took 1 hour 8 minutes at 4 threads (r18: 1 hour 42
minutes) and left 7 markers after 15 iterations (r18: 130), all at S2's
pin edge in the top of column 2 (x = 83.8 to 92.1 um, y = 84.6 to 91.0
um); after iteration 9 it had 66 (r18: 387). The routed and final checks
pass. The flow's final report reads setup -272.4 ps, TNS -42.6 ns, and no
hold violation (r18: -300.7 ps, -36.0 ns, 129).

The stages before the clock tree were rebuilt once in the worktree by a
mistaken ``finish`` call (synthesis to placement, 11 minutes) before it
was stopped; the netlist and placed database it wrote have the same MD5
sums as r18's, and the tree, route and routed databases were not touched.

Sign-off of r19 (``signoff run signoff/credit_bank.toml -j 4``, own
``--out``, 29 minutes) against r18's:

.. list-table::
   :header-rows: 1

   * - figure
     - r18
     - r19
   * - clock latency (mean register arrival, slow)
     - 310.7 ps
     - 263.6 ps
   * - clock skew
     - 158.3 ps
     - 50.7 ps
   * - port skew (limit 58.8 ps)
     - 83.6 ps, failing
     - 20.5 ps
   * - clock slew (limit 60 ps)
     - 161.9 ps, failing
     - 44.4 ps
   * - setup, slow / typical
     - -300.7 ps (487 endpoints) / -19.0 ps
     - -272.4 ps (720 endpoints) / +39.9 ps
   * - hold, fast / typical / slow
     - -24.7 / -3.3 / +27.0 ps
     - +8.2 / +16.6 / +28.9 ps
   * - router markers, routing shorts, deck markers, LVS shorts
     - 130, 28, 4, 22
     - 7, 0, 0, 0
   * - pins over the slew / capacitance limit, slow
     - 133 / 7
     - 318 / 8
   * - cell area, power, IR drop
     - 3,051.8 um2, 27.4 mW, 0.17%
     - 3,003.4 um2, 27.3 mW, 0.13%

Every item of the run passed or stood under a pending row except the rows
that no longer fail (hold, routing shorts, LVS shorts, the deck, port
skew, clock slew), which are removed, and the record of r11's
slacks in ``runs/signoff.csv``. In ``sta`` on the routed database and its
SPEF (scratch script, slow corner) the registers see the clock 256.1 to
309.8 ps after the port (r18: 257.6 to 426.1 ps): the input queue's
entries 256.1 to 264.0 ps, the write buffer's entries 269.9 to 303.5 ps,
``b2`` and ``recent`` 283.2 to 302.7 ps; the SRAM clock pins 210.2 to
222.3 ps, before every register. Against the clock-alone trial, the
signal wires beside the clock added 29 to 47 ps to the branches.

More pins break the slew limit (318 against 133), and setup has more
failing endpoints (720 against 487) with a smaller worst miss; neither was
traced in this run. The partition's skew of 50.7 ps is still over its
40 ps budget, with the input queue's entries earliest.

The top has not been built on r19's views. Its tree is balanced to the
partition's registers through those views, so the insertion delay and the
skew across both levels wait for a top run on them.

The layout picture is ``runs/r19/credit_bank_routed.png`` (``make
runs-picture-credit_bank RUN=r19 PICTURE_STAGE=6_final
PICTURE_NAME=routed PICTURE_RESOLUTION=0.16`` in the run's worktree).

With the pending rows updated, a second sign-off run on the same layout
with ``--record`` (29 minutes at 4 jobs) says OPEN: routing (the 7
markers), setup at the slow corner and the electrical limits stand under
their pending rows, and every other check passes. Its figures are in
``runs/signoff.csv``.
