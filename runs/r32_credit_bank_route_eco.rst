credit_bank route ECO as a flow stage, every repair move (r32)
=============================================================

The partition of record (run r23, as r19) misses setup by 272.4 ps at SS
on the write-data nets into S2 and S3, breaks the slew limit on 318 pins
and the capacitance limit on 8 at SS, and keeps 7 router markers at S2's
pin edge. The earlier route ECOs never ended clean: r14 restored the wires
of untouched nets and stopped on DRT-1231, r21 routed every signal again
and left 540 markers, r22 at the top left 58,038 after one iteration.

Changes (commit e8f6f4d)
------------------------

The ECO is now a stage, ``make eco-LEVEL``, in place of
``route-eco-LEVEL``:

* ``eco_timing.tcl`` extracts the routed ``5_route.odb`` in a session of
  its own and reports it. Extraction in the ECO's session had rewritten
  the wires (r14), so the ECO itself only reads the SPEF, at both corners.
  On r23 this reads what sign-off read: setup -272.43 ps, hold +8.16 ps,
  318 slew and 8 capacitance pins.
* ``eco.tcl`` removes the fill, starts an incremental global route, runs
  ``repair_design``, setup and hold repair, locks every cell that kept its
  place and footprint around ``detailed_placement``, and unroutes only the
  nets whose pins changed or sit on a new or resized cell, plus the nets of
  the flow's own markers. Wires that the incremental route destroyed on
  untouched nets are put back from copies. A scratch comparison on this
  run's database before routing found all 20,431 kept wires identical to
  r23's.
* Changed nets are estimated by placement (``est::set_parasitics_src
  placement``). From global routes, ``repair_design`` stopped on
  RSZ-0074 (a route reaching one of the net's two pins), and with no source
  set, r21's changed nets had wire-load models (EST-0027).
* The detailed route unroutes the nets named by DRT-1231 or by leftover
  markers and starts again, up to ``ECO_ROUTE_ATTEMPTS`` (3) times, and
  the stage fails on any marker left. It writes ``6_1_fill.odb``, and the
  stock final report and GDS follow, so the level's ``6_final`` files are
  the ECO's.

Run
---

``make eco-credit_bank NUM_CORES=4`` in a worktree with r23's build, on a
machine whose load stood at 22 to 27 on 15 cores (the router got 1.3 to
2.2 cores).

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (SS)
     - TNS
     - hold WNS
     - slew / capacitance pins
   * - before (extracted)
     - -272.43 ps
     - -42.6 ns
     - +8.16 ps
     - 318 / 8
   * - repaired (changed nets estimated)
     - +0.56 ps
     - 0
     - +10.04 ps
     - 47 / 1

``repair_design`` took 10 s (43 slew and 8 capacitance violations, 25
buffers in 47 nets, 3 resized). Setup repair took 298 s: 164 resized (54
up, 108 to another Vt), 16 buffers, 3 clones, 14 pin swaps. Hold repair
added 7 buffers. 101 cells were added, moved or resized and 252 nets
unrouted (6 of them for the flow's markers); 305 wires were put back.

The router's pin access took 5 min and each iteration 4 to 11 min:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 5
     - 7
     - 9
     - 11
   * - markers
     - 5,829
     - 2,210
     - 1,789
     - 1,309
     - 1,121
     - 785
     - 603
     - 406

The run was stopped in iteration 12 after 1 h 37 min (5,834 s), since at
about 15% an iteration it would not have reached zero within its 30
iterations. No figure after routing exists.
