credit_bank route ECO with every signal routed again (r21)
===========================================================

Run r19 left the partition 272.4 ps short of setup at the slow corner
(720 endpoints, TNS -42.6 ns), repaired only on global-route parasitics
that read the clock without its wires. Run r14 had shown that repair on
extracted parasitics of the routed partition recovers most of such a miss
(r11: -305 to -125 ps), but its detailed route, with the wires of
untouched nets restored, left 1,833 markers after four iterations and
stopped in the fifth on a pin without an access point (DRT-1231).

Changes (commits f805c1a and 6d501ca, in ``flow/common/route_eco.tcl``):

* ``ROUTE_ECO_REWIRE=signals`` removes every signal wire after the
  incremental global route, so that the detailed router routes them all
  again from their guides; the clock nets keep their wires.
* The repair starts with ``repair_design`` (slew and load), ahead of setup
  and hold, since r19 broke the slew limit on 318 pins.

Run: worktree at 6d501ca on r19's routed database (``5_2_route.odb``),
``ROUTE_ECO_REWIRE=signals make route-eco-credit_bank
ROUTE_ECO_END_ITERATION=15 NUM_CORES=4``. A first start at f805c1a
(without ``repair_design``) was stopped during its setup repair.

Repair
------

On the extracted parasitics of r19 (``eco: slack before repair``): setup
-272.43 ps, hold +7.65 ps, TNS -42.6 ns. ``repair_design`` found 43 slew
and 8 capacitance violations and inserted 23 buffers in 47 nets (11 s).
Setup repair took 751 s: 560 cells resized (225 up, 335 to another Vt),
pins swapped on 34, 7 cloned; ``makeBufferedNet failed`` (RSZ-0075) on
more than 1,000 tries, and it ended with RSZ-0062 (not all repaired).
Hold repair inserted 25 buffers. With the changed nets estimated: setup
-21.57 ps, hold +10.00 ps, TNS -28.0 ps. 195 cells were added, moved or
resized, and 476 nets lost their pins' wires; then all 19,762 signal
wires were removed.

Routing and result
------------------

The detailed router ran its 15 iterations in 3 h 5 min (4 threads; the
last hour shared three of its cores with run r20):

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 5
     - 10
     - 14 (last)
   * - r19's route (from the flow's global route)
     - 13,234
     - 3,018
     - 2,021
     - 786
     - 348
     - 26
     - 7
   * - r21 (from the ECO's guides)
     - 16,126
     - 4,683
     - 3,264
     - 2,153
     - 1,608
     - 1,082
     - 540

Extracted after the route (``eco: slack after repair``): setup -92.66 ps,
hold -8.83 ps, TNS -4.1 ns, against -272.43 ps, +7.65 ps and -42.6 ns
before. The 540 markers (204 end-of-line keep-out, 125 shorts, 101 metal
spacing; 222 on M2, 165 on M3, 117 on M4; 28 with a clock net) lie in
the patch at the top of column 2 beside S2's pin side (x = 80 to 100 um,
y = 80 to 100 um), where r19 left its 7 and where the band's moved gates
pack one logic cone. The repair up-sized 225 cells and added 55 buffers;
which of them sit in that patch was not counted.

The fill and final stages ran; the GDS and the sign-off run did not (the
run was stopped after the final stage to free its cores for r20's
sign-off). The figures above are the ECO's own extraction, not
sign-off's.

Conclusions
-----------

* Repair on extracted parasitics takes the partition's setup from -272 ps
  to -93 ps once routed, in line with r14.
* Routing every signal again from the ECO's guides does not converge in
  the crowded patch. Left for a later run: a fresh global route after the
  repair, which in r19 led to 7 markers, and keeping the repair from
  growing cells in that patch.
* The route ECO is still not part of the flow; the partition of record
  stays r19.
