The top repaired inside its global-route step (r27)
===================================================

Run r26 found every class of the top's setup misses lost at global
route, and nothing repairs the top after that step. Run r25 ran the
step's stock repair with every dont_touch cell freed: it reached -215 ps
on its estimate and crashed after 1,570 passes of ``repair_timing``
(signal 11 in ``drt::io::Writer::updateDbAccessPoints``), with no
database written.

Repair in a run of its own, given up
------------------------------------

We first tried the repair as a run of its own on r23's ``5_1_grt.odb``,
reading the guides kept in the database (``grt::have_routes``), so that
the global route need not run again. Three attempts failed:

- With the clock nets made ordinary nets again with their own guides and
  the stock ``pin_access`` first, 1,000 pins lay outside their nets'
  guides (EST-0026), and ``repair_design`` stopped on one::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'place9347/Y' and net 'net9338' at grid (179265, 134235): found route
    to 1 pins, expected 2

- Without ``pin_access``, ``repair_design`` reached net 17,000 of 57,043
  and stopped in its incremental reroute::

    [ERROR GRT-0183] Net net20688: heap underflow during 3D maze routing.

- With the clock nets left special, as the step leaves them, loading the
  guides crashed (signal 11 in ``grt::GlobalRouter::mergeSegments``).

Change tried
------------

The repair ran inside the step, as in r25, with three limits. These
changes were made in the worktree of the run and are not in the flow:

- ``SKIP_INCREMENTAL_REPAIR = 0``, and ``setup.tcl``'s wrapper of
  ``global_route`` passes the step's incremental reroutes with
  ``-allow_congestion`` added to each end.
- ``global_route.tcl`` traces the step's ``global_route``: when it
  returns, the 124 clock gates lose their dont_touch (RSZ-3006 had
  stopped on a gate's enable) and the database is written as
  ``5_1_grt_unrepaired.odb``. Every ICG cell is dont_use, so none can be
  resized; clock buffers and pads stay dont_touch. A
  ``POST_GLOBAL_ROUTE_TCL`` of its own marks the gates again before the
  database is written and then runs the clock report.
- ``global_route.tcl`` wraps ``repair_timing`` to add ``-max_passes 300``.
  In r25 the worst slack had stopped moving after 190 rows of the
  repair's table. The option bounds the passes per endpoint, not the
  rows: the run went past row 900.

Run
---

The global-route step from r23's tree database, 5 threads on 5 cores of
a machine at load 25 to 40, with the reserve of run r28 at the spine's
centre (the same run). The clock's own route took 41 min, the signals'
global route 18 min 40 s (overflow 152, see r28).

``repair_design`` (3,414 s)::

  [INFO RSZ-0034] Found 381 slew violations.
  [INFO RSZ-0036] Found 1 capacitance violations.
  [INFO RSZ-0039] Resized 62 instances.
  [INFO RSZ-0038] Inserted 577 buffers in 372 nets.

The incremental reroute after it took 161 s and left no GRT-0304.
``repair_timing`` then started from the step's own estimate, which reads
the clock nets without parasitics, since they are special wires in the
step::

  [INFO RSZ-0094] Found 599 endpoints with setup violations.
       0* | ... | -256.962 |   -47199.7 |   -41245.7 |    599 | u_screen_xbar.g_bank\[4\].quantity_n\[29\]$_DFF_P_/D
     270* | ... | -114.686 |   -33602.2 |   -16907.5 |    599 | u_book_port.u_request_skid...
     940* | ... | -109.913 |   -27451.8 |   -11422.1 |    599 | g_context\[3\].u_context.screen_addr\[4\]$_DFF_P_/D
  Signal 11 received
   2# grt::GlobalRouter::findPinAccessPointPositions(grt::Pin const&, ...)
   3# grt::GlobalRouter::findOnGridPositions(grt::Pin const&, bool&, odb::Point&, bool)
   4# grt::GlobalRouter::findPins(grt::Net*)
   5# grt::GlobalRouter::updateDirtyNets(...)
   6# grt::GlobalRouter::updateDirtyRoutes(bool)
   7# est::EstimateParasitics::updateParasitics()
   8# rsz::RepairSetup::repairSetup_Legacy(...)
  Elapsed time: 2:25:34[h:]min:sec.

No database after the repair was written. ``5_1_grt_unrepaired.odb`` was.

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - at the crash (row 940)
   * - setup WNS, step's estimate (clock without parasitics)
     - -257.0 ps
     - -109.9 ps
   * - setup TNS, step's estimate
     - -47.2 ns
     - -27.5 ns
   * - setup WNS, ``setup_classes.tcl`` (clock with its own guides)
     - -350.3 ps
     - not read
   * - cells changed by ``repair_timing``
     - none
     - 526 resized, 82 buffers, 9 removed, 5 cloned, 28 pin swaps

Reading
-------

- The repair itself works at the top: ``repair_design`` and its reroute
  pass once only the clock gates are freed, and ``repair_timing`` gains
  147 ps of worst slack and 20 ns of summed slack on the step's estimate
  in its first 940 rows.
- Both crashes of the step's repair (r25 after 1,570 rows, this run after
  940) are in the router's pin-access code, called from the incremental
  update of nets that the repair changed: ``updateDbAccessPoints`` in
  r25, ``findPinAccessPointPositions`` here. The step never runs
  ``pin_access``: ``clock_first.tcl`` skips it, because with the clock
  nets special it stopped in ``odb::dbITerm::setAccessPoint``. So the
  changed nets' pins on cells without access points are the likely
  cause. Not tried: ``pin_access`` before ``clock_first.tcl`` makes any
  net special, which would give every pin its access points while all
  nets are ordinary.
- Repair as a run of its own on the step's database failed three ways
  (above), all in the router's incremental state built from guides.
- Not in the flow: the step's repair stays off, since with it the step
  writes no database.
