The partition's route ECO on r39 (r43, r44, r45, r47)
=====================================================

Four runs of ``make eco-credit_bank`` (6 threads) on the routed database
of run r39 (commit 8e61b9c), each in a build folder of its own with a copy
of r39's results. None ended without a new router marker, so none gives
the partition's views, and ``make signoff`` still runs without the ECO.

Repair
------

The repair is the same in all four: setup by Vt swaps only
(``ECO_SETUP_SEQUENCE = vt_swap``), then hold and the electrical limits, on
the ECO's own extraction of r39's route at both corners, with the changed
nets estimated from placement. The ECO's log reads:

.. list-table::
   :header-rows: 1

   * - Figure (SS for setup and slew, FF for hold)
     - r39 as routed
     - after the repair
   * - worst setup slack
     - -105.75 ps
     - -0.48 ps
   * - setup TNS
     - -7,349.3 ps
     - -0.5 ps
   * - worst hold slack
     - +6.54 ps
     - +10.05 ps (22 hold buffers)
   * - pins over the slew limit
     - 100
     - 40

These are the repair's estimates, read before the changed nets are routed
again; no run routed them to the end, so they are not sign-off figures.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What differs
     - Cells changed, nets routed again
     - Markers after each attempt (new, as the flow left them)
     - End
   * - r43
     - a9753f3
     - the ECO as it stood: any marker fails it
     - 37, 83
     - 2 listed (net3298 and net2302), then 4 listed
     - stopped in the third attempt
   * - r44
     - 85aa8da
     - ``CLOCK_LEAF_REACH = 20``: three leaf buffers moved 26.5 to 28.4
       um, among them column 0's ``data_clk`` leaf of r39's clock slew row
     - 40, 89
     - attempt 1 stopped on DRT-1231 at
       ``u_write_buffer.g_entry[0].stored_address[9]``/SE, whose net lost
       its wire; attempt 2: 122 new, 1
     - stopped in the third attempt
   * - r45
     - d1adf50
     - no leaf move; a marker the same as one that the flow's route left
       no longer fails the ECO
     - 37, 83
     - 1 and 1, 2 and 1, 2 and 1
     - fails: 2 new markers
   * - r47
     - d1adf50, ``ECO_FROZEN_AREA="68 80 100 100"`` on the command line
     - the frozen area reaches S2's left edge, which took out 6 new
       buffers (hold +6.69 ps on the estimate)
     - 34, 77
     - 1 and 1, 2 and 1, 3 and 1
     - fails: 3 new markers

The marker that the flow's route left (an M4 short between S2's
obstruction and ``net2302`` at (85.24, 81.22) um) came back at the same
place in every attempt of every run. The new markers of r43, r45 and r47
are M3 spacing markers against S2's obstruction at its top edge
(y = 85.104 um), on nets that the repair made: in r45 ``net3298`` at x =
73.7 um, driven by the repair buffer ``wire3302`` at (73.1, 86.3) um in the
band just above S2 towards column 1 at (101.8, 49.5) um; in r47
``net3294`` at x = 76.1 to 79.2 um. The flow's own route of the same
design left no marker there (run r39), so the cause lies in how the ECO's
route reaches S2's top edge, not in the design; it was not traced
further. r44's leaf move put column 0's data-clock leaf among its
registers in the band above S1, and the 122 new markers of its second
attempt lie around it (x = 50 to 60 um, y = 85 to 90 um) and at S2's edge
(x = 80 to 90 um).

The marker rule of r45 was seen to tell the two kinds apart on a report
of r43, the one after 30 iterations of its second attempt
(``eco_marker_keys`` in ``flow/common/eco_report.tcl``, read in tclsh
against r39's ``5_route_drc.rpt``): 4 markers listed, 3 distinct, 2 new
and 1 as the flow left it; on r39's own report, 0 new and 1. A report
whose marker has no box fails to read.

Not tried: keeping the repair's new cells a few micrometres off the SRAMs'
edges, or a routing blockage along S2's top edge for the ECO's route. The
partition's rows for setup, electrical limits, clock slew and its router
marker stay as they were for r39.
