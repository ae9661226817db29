``make ci`` with its steps side by side
=======================================

``make ci`` ran its 14 steps one after another (``scripts/run_steps.sh``),
although most of them do not read each other's results. The two function
runs, the reference model, the four-state reset check and the IR sum's bad
input read only sources. The partition's early sign-off, the floorplan
check and the scan checks read its globally placed database. The top's
synthesis reads the partition's views, and the top's early sign-off reads
the top's netlist. ``make ci`` now runs ``scripts/run_graph.py``, which
starts a step as soon as the steps it names have passed. Each step writes
its own log in ``build/ci/``, and that log is printed whole when the step
ends, with its pass or fail and its time. A step whose input step failed
is not run and counts as failed. The run ends with a table of start, end
and time for every step and the line ``N passed, N failed``, and it exits
non-zero if any step failed.

Every trial below is ``.ci/run`` in a clean clone with an empty HOME
(``env -i`` with PATH, FLOW_HOME, PDK_ROOT, PYTHON_EXE and CI=true only).
Other engineers' runs shared the 15 cores throughout, so the times are
pessimistic. The load is the one-minute load average, read once a minute
during the trial.

Where the time went
-------------------

Trial 0 ran main's ``make ci`` at d277b6f, with the steps one after
another. It took 2,807 s (46.8 min). The load was 3 at its start, 18 to
20 after 20 minutes, and 28 to 35 over its last 17 minutes. A partition
build of ours, at 4 threads, ran beside its first 16 minutes, and trial 1
beside its last 17.

.. list-table::
   :header-rows: 1

   * - step (trial 0)
     - time
   * - function credit_bank (8 jobs)
     - 298 s
   * - function daphne_me (8 jobs)
     - 760 s
   * - reference model
     - 2 s
   * - credit_bank placement
     - 698 s
   * - early credit_bank
     - 87 s
   * - floorplan check, and on a bad input
     - 1 s, 3 s
   * - daphne_me synthesis
     - 733 s
   * - early daphne_me
     - 139 s
   * - four-state reset, and on a bad input
     - 35 s, 28 s
   * - credit_bank scan shift, and on a bad input
     - 13 s, 10 s
   * - IR sum on a bad input
     - 0 s

The step ``daphne_me synthesis`` spent 466 of its 733 s on the partition.
The stage targets form a chain of phony targets, so the partition's views
started the chain again from synthesis and ran the synthesis, floorplan
and placement checks a second time (87 s). Then came the partition's
detailed placement and its check (207 s), the 3_place timing report
(122 s) and the three view corners one after another (50 s). The top's
synthesis itself took 3 min 53 s (Yosys 3 min 9 s), and its check 34 s.
These times are read from the flow's log files.

Changes
-------

- The steps run as a graph (commits 0579262, 9350ca2). The flow's steps
  still form a chain: partition synthesis, floorplan, global placement,
  detailed placement, views, the top's netlist and the top's early
  sign-off. Everything else runs beside it.
- The partition's flow is run a stage at a time (``stage-synth-LEVEL``,
  ``stage-floorplan-LEVEL``, ``stage-place-LEVEL``,
  ``stage-detail-place-LEVEL``). Each stage check (``check-synth-LEVEL``
  and so on) runs beside the next stage, and none runs twice.
- ``placed-views-credit_bank`` writes the three view corners side by side
  (24 s, was 50 s). The 3_place timing report
  (``placement-timing-credit_bank``) runs beside the views and the top's
  synthesis.
- ``netlist-daphne_me`` makes only the top's Yosys netlist, which early
  sign-off reads. The database and its stage check (``synth-daphne_me``)
  then run beside the early run.
- The flow keeps NUM_CORES 4. The top's function run takes 8 sign-off
  jobs and the partition's 3 (``CI_TOP_JOBS`` and ``CI_PARTITION_JOBS``,
  commit bc4cea2). At 4 threads the placement came out the same in every
  trial, so CI still checks the same partition. The flow's log gives
  3_3_place_gp.odb a sha1 that begins 0c2852baa8833a40377d in trials 0 to
  5 and in the CI trial at 1691a28. The flow uses one core for most of its
  time, and the partition's function run ends at about the time the
  partition is placed.

No step was dropped. The stage checks, views, timing report and synthesis
are the same scripts on the same databases as before. ``make signoff``
and the chain targets (``synth-LEVEL`` to ``final-LEVEL``,
``abstract-credit_bank``, the partition's LEF rule) are unchanged. The
only exception is the timing report's command, which ``detail-place-LEVEL``
and ``placement-timing-LEVEL`` now share.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - commit
     - runner
     - total
     - load (mean, range)
   * - 0
     - d277b6f (main)
     - one step after another
     - 2,807 s
     - 3 at the start, 28 to 35 at the end
   * - 1
     - 0579262
     - graph, stage chain run again with stamps
     - 1,403 s
     - 32 (19 to 38)
   * - 2
     - 9350ca2
     - graph, a stage at a time
     - 1,254 s
     - 35 (18 to 41)
   * - 3
     - bc4cea2 (main at 93f88b8 merged)
     - as 2, jobs 8 and 3
     - 1,112 s
     - 35 (16 to 45)
   * - 4
     - bc4cea2
     - as 3
     - 969 s
     - 21 (14 to 26)
   * - 5
     - e940b65 (main at 97b47cd merged)
     - as 3
     - 1,032 s
     - 21 (11 to 29)

Trial 1 let the views step start the stage chain again and skip a check
whose stamp was newer than its database (``FLOW_RECHECK=0``). Trial 2
replaced that with the single-stage targets, which need no stamps. In
trial 2 the top's function run (7 jobs) ended last, at 1,254 s, while the
flow's last step had ended at 1,033 s. Its jobs were then raised to 8 and
the partition's lowered to 3. Trial 4 repeated trial 3 at a lower load.
Trial 5 is the branch's last code, with main's bench changes merged.

Trial 5, step by step (seconds from the start of ``make ci``):

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
     - time
     - in trial 0
   * - function credit_bank (3 jobs)
     - 0
     - 469
     - 469
     - 298 (8 jobs)
   * - function daphne_me (8 jobs)
     - 0
     - 885
     - 885
     - 760
   * - reference model
     - 0
     - 1
     - 1
     - 2
   * - credit_bank synthesis
     - 0
     - 117
     - 117
     - 698 for the three stages and their checks
   * - credit_bank synthesis stage check
     - 117
     - 140
     - 23
     -
   * - credit_bank floorplan
     - 117
     - 225
     - 108
     -
   * - credit_bank floorplan stage check
     - 225
     - 252
     - 27
     -
   * - credit_bank placement
     - 225
     - 576
     - 351
     -
   * - credit_bank placement stage check
     - 576
     - 611
     - 35
     -
   * - early credit_bank
     - 576
     - 657
     - 81
     - 87
   * - floorplan check, and on a bad input
     - 576
     - 579
     - 3, 3
     - 1, 3
   * - credit_bank scan shift, and on a bad input
     - 576
     - 596
     - 20, 19
     - 13, 10
   * - credit_bank detailed placement
     - 576
     - 771
     - 195
     - 733 for these six steps
   * - credit_bank detailed placement stage check
     - 771
     - 829
     - 58
     -
   * - credit_bank placement timing
     - 771
     - 883
     - 112
     -
   * - credit_bank views
     - 771
     - 795
     - 24
     -
   * - daphne_me synthesis
     - 795
     - 955
     - 160
     -
   * - daphne_me synthesis stage check
     - 955
     - 1,007
     - 52
     -
   * - early daphne_me
     - 955
     - 1,031
     - 76
     - 139
   * - four-state reset, and on a bad input
     - 0
     - 27
     - 26, 27
     - 35, 28
   * - IR sum on a bad input
     - 0
     - 1
     - 1
     - 0

``24 passed, 0 failed``, ``ci exit 0 after 1032 s``. The mutants of the
top took 882 s of its function run, the partition's 467 s.

What is left
------------

The flow's chain is now the longest path. It ended at 1,031 s in trial 5
and at 968 s in trial 4, and the top's function run at 885 s and 777 s.
Global placement (``3_3_place_gp``) alone took 4 min 7 s to 5 min 55 s at
4 threads in trials 0 to 5, against 2 min 57 s in the CI trial at
1691a28. The top's Yosys run took 2 min 9 s to 3 min 9 s on one thread. We did not try more
threads for global placement, because we have not checked that its
result stays the same at another thread count, and because the function
runs hold 11 of the 15 cores while it runs.

Under loads of 30 to 45 (trial 3) the top's function run ended last, at
1,110 s. Its mutant simulations and its coverage build belong to the
sign-off command, and only their job count is ours to set. No trial ran
with the machine to itself, where CI runs when it gates a landing.
