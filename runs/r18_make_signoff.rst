``make signoff`` from a clean checkout (r18)
============================================

Run r18 is ``make signoff`` in a clean clone at commit 273e86a, with an
empty HOME, continued over three working sessions. Each part ran with
the thread count named below; the stages are those of the record of r16
(section on ``make signoff`` from a clean clone) up to the partition's
views.

Partition
---------

Built at 4 threads; up to the clock tree its databases are r11's, since
the flow's stages there have not changed. The flow's stage times (from its logs): synthesis
1 min 22 s, floorplan 1 min 22 s, placement 7 min 12 s, clock tree 8 min
12 s, global route 33 min 8 s, detailed route 1 h 42 min 27 s, fill and
final report 3 min 17 s; the checks after each stage and the views add a
few minutes each. Its sign-off run (``signoff run
signoff/credit_bank.toml -j 4`` with its own ``--out``, 41 minutes) says
OPEN, every miss under a pending row:

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - r18
   * - setup, slow / typical
     - -305 ps / -23.5 ps
     - -300.7 ps (487 endpoints) / -19.0 ps (3)
   * - hold, fast / typical
     - -20.6 ps
     - -24.7 ps (121 endpoints) / -3.3 ps (7)
   * - router markers; routing shorts; deck markers; LVS shorts
     - 107; 21; 5; 10
     - 130; 28; 4; 22
   * - clock latency, skew, port skew, clock slew (slow corner but slew)
     - 81 ps port skew, 161.9 ps slew
     - 311 ps, 158 ps, 84 ps, 161.9 ps
   * - slew and capacitance limits, slow corner
     - 135 and 7 pins over
     - 133 and 7 pins over
   * - power on the workload; IR drop
     - 27.4 mW; 0.18%
     - 27.4 mW; 0.17%

All routing markers and shorts lie in the top of column 2, as in r11.
The 22 LVS shorts include two between VDD and signal nets (``net2520``,
``u_sram_0.write_data[66]``), seen as M4 shorts at 100.6, 95.3 um and
97.8, 92.1 um.

Top
---

At the start of this session the views step rewrote the partition's
views, since it ran on every call; the top's flow read them as new and
began again from synthesis. The views step now runs only when the routed
partition or the view script is newer than the views (commit 4fb1053).
The top ran at 11 threads, 1 h 37 min from its synthesis (3 minutes)
to the end of its global route with the checks: floorplan 3 min 16 s,
placement 24 min 10 s,
clock tree 12 min 16 s (setup -29.5 ps after its repair, hold +11.0 /
+9.1 ps, 7,102 hold buffers), global route 29 min 20 s. The step's own
report at global route (clock nets without parasitics): overflow 4,
setup -286.0 ps / TNS -21.2 ns at the slow corner, 16 of 124 clock gate
enables failing (worst -165.6 ps), hold -23.1 ps slow and -14.0 ps fast.
Detailed routing took 3 h 11 min at 11 threads (r16: 2 h 18 min) and
stopped after its 12 iterations with 700 markers
(r16: 254; 1,017 after iteration 10, 808 after 11). The session ended
during the routed check that follows.

Resumed steps
-------------

In the next session the remaining steps of ``make signoff`` at 273e86a
ran from the clone as they stand in its Makefile, starting with the
top's step (``scripts/run_steps.sh`` with the same step list from
"daphne_me to GDS" on, 4 threads and 4 sign-off jobs, cores 0 to 3),
since calling ``make signoff`` again would have rewritten the partition's
views at that commit and restarted the top:

* daphne_me to GDS: passed in 2,721 s (the checks of every stage again,
  then fill, final report, GDS and the final check from the routed
  database).
* sign-off credit_bank: 1,815 s, OPEN with the same misses as the
  partition's earlier run above.
* sign-off daphne_me: stopped by hand after 2 h 17 min, while its drc
  check ran, to free the cores for run r20's sign-off (r20 is the same
  top flow with a changed global-route reserve, and routes clean). The
  steps after it (scan shifts, four-state reset, SLVT share, hold-buffer
  area, flat timing, IR sum, floorplan check) did not run.

So ``make signoff`` has still not run from end to end in one go. By
parts, at the thread counts above: partition to GDS about 2 h 40 min
(4 threads, the flow's stage times above and the checks), its views
2 min, top to GDS 1 h 37 min to the end of global route, 3 h 11 min of
detailed route (11 threads) and the resumed step's 45 min at 4 threads
(which repeats the checks of the earlier stages), partition sign-off 30
to 41 min at 4 jobs; the top's sign-off takes longer than the 2 h 17 min
that ran.
