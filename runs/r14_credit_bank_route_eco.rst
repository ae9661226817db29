credit_bank route ECO on the routed partition (r14)
===================================================

Run r11 finished the partition without its route ECO, because the ECO's
setup repair stopped at once::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   '_24345_/Y' and net '_03988_' at grid (68685, 96615): found route to 1
   pins, expected 5

This run takes r11's routed database (the router's result, 107 markers)
through the ECO again, after four faults in ``route_eco.tcl`` were fixed.

Causes and fixes
----------------

* On a routed design ``repair_timing`` switches its parasitics source to
  detailed routing, and then rebuffers along the global router's routes.
  ``global_route -start_incremental`` on a database read from disk holds no
  routes, so every net that repair touched had only its driver's gcell.
  The guides that the detailed router used are still in the database (all
  21,204 nets, 27 guides on ``_03988_``), and ``grt::have_routes`` loads
  them, as the stock detailed-route step does.
* ``extract_parasitics`` rewrites the order of every wire, which the router
  then reads as broken wires (12,761 markers in a 20 um square that had
  none). The wires are copied before extraction and put back after the
  SPEF is read.
* The incremental global route destroys the wires of every net that repair
  marks dirty, including Vt swaps and moves that repair undoes (633 nets in
  one run). Those wires are copied before repair and restored, and only
  nets whose pins changed, or that sit on a new, moved or resized cell, are
  routed again.
* ``detailed_route`` no longer takes routing layers (DRT-0509). They come
  from ``set_routing_layers`` in the global-route settings.

Results
-------

Repair on extracted parasitics added 94 buffers and 13 hold buffers,
resized 589 cells (377 of them to another Vt), swapped pins on 66 and
cloned 7. 1,326 nets were routed again and 625 wires restored. The
detailed router then ran 4 iterations (``ROUTE_ECO_END_ITERATION`` = 3), on
6 threads in 35 minutes for the whole ECO:

.. list-table::
   :header-rows: 1

   * - figure
     - r11, routed
     - after repair (changed nets estimated)
     - after the ECO (extracted)
   * - setup WNS, SS
     - -305.0 ps
     - -153.2 ps
     - -125.2 ps
   * - setup TNS, SS
     - -35.5 ns
     - -0.9 ns
     - -3.8 ns
   * - hold WNS
     - -20.9 ps
     - +10.0 ps
     - +4.3 ps
   * - router markers
     - 107
     -
     - 1,833 (8,961, 3,133, 2,708 after iterations 0 to 2)

A second run from the same input with ``ROUTE_ECO_END_ITERATION`` = 20, on
8 threads, repeated those counts exactly and stopped in iteration 4 at
1,651 markers (90%)::

   [ERROR DRT-1231] Pin u_write_buffer.g_entry\[5\].stored_lines\[75\]$_DFF_P_/D
   does not have access point

The flop kept its place, its cell and the wire of its D net
(``result_lines[75]``) through repair, in r11's database and in the ECO's
result alike. Why the router found no access point for an unchanged pin
in the iteration where it first rips up old wires has not been found out.

The router skips nets that still have wires in its first three iterations,
so the 1,326 new nets carry most of these markers and the old patch at the
top of column 2 is reached only from iteration 3 on. The ECO's timing is
the best the partition has had after routing, but its layout is dirtier
than r11's, so r11 stays the partition of record.
