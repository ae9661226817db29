The band above column 0 spread out (r38)
========================================

Runs r35 and r37 (the flow at commit 6c74b0b, 10 threads) give the same
placement and global route, and their detailed routes fall slowly: 738
markers after iteration 5 and 620 after iteration 8, against r23's 348 and
110. In r37's report after iteration 5, 700 of the 738 markers have their
centre at x = 40 to 52 um and y = 85 to 98 um, and 676 of them at x = 42
to 49 um and y = 86 to 98 um. That is over the last 8 um of column 0,
above S1's pins (x = 49.82 um, below y = 85.1 um) rather than beside them.
We read r37's databases to find out why, changed the band moves and ran the
partition again from r37's input to global placement. With the change,
the flow's detailed route ends with 1 marker, at S2's pin edge, at a cost
of 7.9 ps on the read select at global route.

Cause
-----

The band moves put 410 gates into the band's first 48 rows: 260 gates on
one pair's SRAM pins that also reach the other column, and 150 gates that
join both columns. A raised gate keeps its x clamped to its own column, and
a gate that global placement had left over S1 or in column 1 is clamped to
its column's inner edge and spread over 8 um there. A moved gate keeps its x
from global placement. After the moves, 307 of the 410 gates stand at
x = 40 to 48 um (r37's ``3_3_place_gp.odb``, compared with the positions
written just before the band moves in a run of the same step, whose
database was identical to r37's). Most are the column 0 read multiplexer on
``rd_out`` of S0 and S1, whose outputs go to the decoder low in column 1,
and the AOI221 and AO221 gates into which synthesis merged the band's OR of
the two column words.

The cell and pin density of the patch x = 40 to 52 um, y = 85 to 98 um
(156 um2), from our own OpenROAD session on r37's databases:

.. list-table::
   :header-rows: 1

   * - Stage (r37)
     - Cell area in the patch
     - Pins per um2
     - Densest 4 um bin
   * - Global placement, before the band moves
     - 58.4%
     - 14.8
     - 82%
   * - After the band moves
     - 82.7%
     - 22.0
     - 121%
   * - Detailed placement
     - 80.8%
     - 21.6
     - 96% (412 pins)
   * - Global route, after its repair
     - 84.1%
     - 21.6
     - 98%

The band as a whole stands at 41.9% after detailed placement with 10.4 pins
per um2, and its median 4 um bin at 57.6% with 13.9 pins per um2. Of the
328 gates on ``rd_out``, 181 stand in the band and 149 of them in the
patch.

The global route has no overflow, but the patch takes far more of it than
the rest of the band. We counted the step's route guides that cover each
gcell (0.57 um square). That is not the router's own usage figure, but it
compares places: the patch holds on M2 to M5 16.2, 15.9, 11.0 and 7.6
guides a gcell against 10.0, 9.0, 6.0 and 3.6 in the rest of the band. At
the router's pitches a gcell spans 14.6 tracks of M2, 15.8 of M3 and 11.9
of M4 and M5, before the reserve. The markers are where those cells are.
Of r37's 700 in the patch after iteration 5, 295 are on M2, 227 on M3 and
131 on M4, and most are end-of-line keep-outs (304), shorts (138) and metal
spacing (135).

Change
------

The band moves now spread every gate that they put into the band over
24 um centred on its column's inner edge (x = 47.8 um for column 0 and
87.3 um for column 1), half over the column and half over the SRAM beside
it, where the band has no blockage. The x offset steps by 97 sites over the
span's 444, so that every site is used, and the row is chosen as before.
Nothing else in the flow changed. The same gates are moved (150 moved, 267
over their column, 260 of them raised), and 104 of the 410 now stand at
x = 40 to 48 um.

Run r38 took r37's ``3_2_place_iop.odb`` and ran global placement, resizing,
detailed placement, the tree and the global-route step in a worktree at 3
threads. Its positions after the band moves equal those that the new
script gives on r37's global placement. Detailed routing of that global route was first ended after
iteration 8 with a marker report after every iteration
(``DETAILED_ROUTE_ARGS=-droute_end_iter 8 -verbose 1
-drc_report_iter_step 1``), then run again with the flow's own settings (40
iterations, a report every fifth). Both gave the same counts up to
iteration 8. The second was followed by the flow's fill step and an
extraction and timing session of our own with the flow's ECO timing script
(``eco_timing.tcl`` with ``ECO_TIMING_STAGE=5_route
ECO_TIMING_EXTRACT=1``), which is how r23's routed figures in the table
were read.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r37 (r35)
     - r38
   * - Patch after detailed placement, cells / pins per um2
     - 80.8% / 21.6
     - 71.3% / 18.6
   * - Densest 4 um bin of the band after detailed placement
     - 96% (x = 41 to 45 um, y = 94 to 98 um)
     - 87% (x = 49 to 53 um, y = 86 to 90 um)
   * - Patch at global route, cells
     - 84.1%
     - 74.2%
   * - Band over S1 (x = 52 to 66 um) and left of the patch (x = 28 to 40 um), y = 85 to 98 um, at global route
     - 61.9% and 63.9%
     - 68.8% and 66.8%
   * - Guides a gcell in the patch, M2 / M3 / M4 / M5
     - 16.2 / 15.9 / 11.0 / 7.6
     - 14.0 / 13.9 / 9.3 / 6.8
   * - Utilization, floorplan check
     - 52.6%, 2,993 um2
     - 52.6%, 2,993 um2
   * - Setup after placement (estimate)
     - -127.7 ps, -5.9 ns
     - -101.1 ps, -6.6 ns
   * - Global-route overflow, wire
     - 0 after 10 extra rounds, 242,304 um
     - 0 after 9 extra rounds, 246,056 um
   * - Repair at global route, start and end (its own estimate)
     - -559.0 ps on 184 endpoints, +1.1 ps
     - -445.1 ps on 173 endpoints, -26.1 ps
   * - Setup at global route, WNS / TNS / endpoints
     - -86.0 ps / -2.8 ns / 63
     - -93.9 ps / -4.6 ns / 111
   * - Hold at global route (fast corner), hold buffers added there
     - +10.0 ps (``pin_data[19]`` to S2 ``wd_in[19]``), 68
     - +10.3 ps (``req_quantity[5]`` to ``in_request[37]``), 35
   * - Slew / capacitance violations at global route
     - 92 / 2
     - 30 / 0
   * - Design area at global route
     - 8,831 um2
     - 8,826 um2
   * - Router's markers at the end
     - 124 after iteration 22, the log ends in iteration 23 without a routed database
     - 1 after 40 iterations (34.8 min)
   * - Setup after routing (SS, own extraction), WNS / TNS / endpoints
     - not routed (r23: -272.4 ps / -42.6 ns)
     - -105.7 ps / -7.3 ns / 127
   * - Hold after routing, worse of both corners (own extraction)
     - not routed (r23: +8.2 ps)
     - +6.5 ps (FF)
   * - Slew / capacitance pins after routing
     - not routed (r23: 318 / 8)
     - 100 / 0

Setup and hold are the global-route step's own report
(``5_global_route.rpt``), with the clock nets read without parasitics, as
in r35. The router's markers after each iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - r23
     - 13,234
     - 3,018
     - 2,021
     - 786
     - 522
     - 348
     - 272
     - 140
     - 110
   * - r37 (as r35)
     - 14,493
     - 3,559
     - 2,566
     - 1,050
     - 844
     - 738
     - 702
     - 625
     - 620
   * - r38
     - 13,328
     - 3,149
     - 2,248
     - 739
     - 329
     - 184
     - 145
     - 49
     - 49

The first route of r38 took 23.4 min at 3 threads. The patch held 298 of its
markers after iteration 1, 76 after iteration 5 (r37: 700) and 8 after
iterations 7 and 8. Of the 49 markers left after iteration 8, 34 lie just
right of S1's pin edge, at x = 51.2 to 54.6 um and y = 90.3 to 98.0 um,
where the change filled the band most: the four 4 um bins there stand at
76 to 88% at global route, against 64 to 70% in r37. Nine are at
S2's pin edge (x = 80 to 90 um, y = 80 to 90 um), where r19 left its 7.
Five stand at the foot of the band above column 0 (x = 46.0 to 47.6 um,
y = 87.1 to 88.3 um) and one at (54.2, 89.8) um. They are end-of-line keep-outs (16), shorts
(15), metal spacing (7), end-of-line spacing (6) and cut spacing (5), on
M2 (17), M3 (16), M4 (11) and V3 (5).

The flow's own route of r38 went on to 11 markers after iterations 9
and 10, 2 after 11 and 12, and 1 from iteration 13 to the end of its 40.
That marker is a short on M4 between ``net2302`` (``place2307`` to S2's
``addr_in[6]``) and S2's obstruction at (85.24, 81.2) um, on S2's pin edge,
where r19 and r34 also left their last markers. It took 34.8 min. The stage check of the routed
database (``check_stage.tcl``, stage ``route``) passes.

After routing, 115 of the 127 failing endpoints at the slow corner start
at ``b1_read`` of a column (the worst at -105.7 ps, column 1's
``b1_read[0]`` into ``b2_lines[5]``). The other 12 start at ``b2_lines``,
the input queue's count, ``b0_valid`` and ``b1_addr``. The worst hold path
runs from a write-buffer entry into column 1's ``write_data[121]``
(+6.5 ps), below the 10 ps that the step's repair aims for.

The setup cost
--------------

The worst path at global route is still the read select into B2, now from
``b1_read[0]`` of column 1. It passes an inverter of fanout 13 (154 ps) to
column 1's AO22 at (95.5, 93.8) um, then the AO221 that holds the band's
OR at (39.9, 93.8) um (r37: 45.5 um), and back through two wire buffers to
the decoder's XNOR at (93.4, 54.7) um, ending on ``b2_corrected`` at
-93.9 ps. The merged OR stands on column 0's side, because its other inputs
are S0's and S1's ``rd_out``, and the change spread those gates 12 um to
either side of column 0's edge, this one 5.6 um further from column 1.
After placement the worst path is S0's ``rd_out[77]`` into ``b2_lines``
(-101.1 ps), since part of column 0's read multiplexer now stands over S1,
up to x = 59.8 um, further from S0's pins at x = 17.8 um.

A change in synthesis would remove this crossing. If the band's OR of the
two column words were kept as its own gate (for example, a kept cell or a
boundary around the read select), the column gates would each take only
their own pair's ``rd_out`` and stay over their column, and the band moves
would put the OR alone into the band as a gate that joins both columns.
It has not been tried. The evidence is that all 63 failing endpoints of
r35 at global route are on the read select, and that the worst path of r37
and of r38 there passes through such a merged gate (AOI221 ``_21435_`` in
r37, AO221 ``_21307_`` in r38) with one input from the far column.

Not checked
-----------

- The route ECO, the final report, clock skew, GDS, the DRC deck, LVS and
  sign-off of r38. Its routed timing comes from our own session, not from
  the flow's final report.
- Which class the 111 failing endpoints at global route belong to. Only
  the step's worst path was read there.
- Whether a narrower span, or one that leaves the 4 um beside S1's pin
  edge free, keeps the read select closer to r37's figure. Only the 24 um
  span was run.
- The marker counts of r37 after iterations 1 to 4 and 6 to 8 by place,
  since its flow writes the report only after every fifth iteration.

The gates pulled in from over an SRAM are spread less than their comment
says. The stride of 37 sites divides the 148 sites of ``spread_sites``, so
those gates stand at only four x offsets, 2 um apart. It was left as it is.
