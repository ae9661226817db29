Runs
====

One row per flow run that decided something. Slacks are at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 35 ps of setup uncertainty, from the
flow's own timing after the stage named. Hold is not judged before the clock
tree. Overflow is the global router's total overflow (from the estimate that
placement timing uses). Area is standard cells and taps.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - contexts
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
   * - r1
     - credit_bank
     - n/a
     - detailed placement, scan stitched
     - +61.3
     - 0
     - not run
     - 9,396
     - not run
     - 20,726
     - 2,836
   * - r1
     - credit_bank
     - n/a
     - clock tree, hold repaired
     - +16.6
     - 0
     - +9.6 ps (fast)
     - not run
     - not run
     - not recorded
     - hold buffers 4.8%
   * - r1
     - daphne_me
     - 16
     - detailed placement
     - -428.4
     - -499.7
     - not run
     - not recorded
     - not run
     - 57,767 (synthesis)
     - not recorded
   * - r2
     - daphne_me
     - 12
     - detailed placement
     - -333.1
     - -618.0
     - not run
     - 185 (1.2% of tiles)
     - not run
     - 47,281 (synthesis)
     - see record
   * - r3
     - credit_bank
     - n/a
     - detailed placement (run p11 of the record, the flow as committed)
     - -50.2
     - -1.2
     - not run
     - 2,241
     - not run
     - 21,044
     - 2,863
   * - r3
     - credit_bank
     - n/a
     - clock tree, hold repaired (level balancing, no root rules; on the
       placement of run p9)
     - +1.1
     - 0
     - +9.6 ps (fast)
     - 3,602
     - not run
     - not recorded
     - 1,753 hold buffers
   * - r4
     - daphne_me
     - 12
     - detailed placement
     - -41.3
     - -0.47
     - not run
     - 3,301
     - not run
     - 58,340 (44,964 synthesis)
     - 8,177
   * - r5
     - credit_bank
     - n/a
     - detailed routing, iteration 5, not finished
     - not measured
     - not measured
     - not measured
     - 3,603
     - 3,906 (router's count)
     - not recorded
     - not recorded
   * - r6
     - credit_bank
     - n/a
     - GDS, sign-off (figures in runs/signoff.csv)
     - -1,058 (SS), -590 (TT), -349 (FF)
     - -216.7
     - -49.4 ps (FF), -32.8 ps (SS)
     - 0
     - 1 (router's checker); deck DRC and LVS pass
     - 19,803 placed
     - 2,926 (utilization 52.6%)
   * - r7
     - daphne_me
     - 12
     - clock tree, then global route (on partition views of r6's clock tree)
     - -0.85
     - not recorded
     - +5.1 ps
     - 3,989 (M6 2,320)
     - not run
     - 58,289 placed
     - 8,142 (placed)
   * - r9
     - daphne_me
     - 12
     - global route (on partition views of r6's routed database)
     - -336.0
     - -219.0
     - -198.5 ps (FF)
     - 88 (M4 50, M6 24, M5 14)
     - not run
     - not recorded
     - not recorded
   * - r10
     - daphne_me
     - 12
     - global route (on partition views of the rebuilt clock tree)
     - -443.1
     - -294.6
     - -258.2 ps (FF)
     - 0
     - 27,615 after 2 router iterations (test, stopped)
     - 57,846 placed
     - 8,100 (placed)
   * - r11
     - credit_bank
     - n/a
     - GDS, sign-off (figures in runs/signoff.csv), no route ECO
     - -305.0 (SS), -23.5 (TT)
     - -35.5
     - -20.6 ps (FF)
     - 0
     - 107 (router's count); 21 shorts, 5 deck DRC markers, 10 LVS shorts
     - not recorded
     - 3,052 (utilization 53%)
   * - r12
     - daphne_me
     - 12
     - GDS from r10a's global route, sign-off (figures in runs/signoff.csv), flat run
     - -444.1 (SS), -100.0 (TT)
     - -347.2
     - -215.2 ps (FF)
     - 0
     - 11,341 (router's count, 4 iterations); 512 LVS shorts
     - 55,982 standard cells
     - 8,785
   * - r13
     - daphne_me
     - 12
     - global route, logic spread (PLACE_DENSITY 0.45), rejected
     - -648.4
     - -340.1
     - -294.0 ps (FF)
     - 49
     - not run
     - 59,603 placed
     - 8,289 (placed)
   * - r14
     - credit_bank
     - n/a
     - route ECO on r11's routed database, 4 router iterations
     - -125.2
     - -3.8
     - +4.3 ps
     - n/a
     - 1,833 (router's count)
     - not recorded
     - not recorded
   * - r15
     - daphne_me
     - 12
     - global route, clock routed first, from synthesis with ``-nofsm``
     - -184.4
     - -34.8
     - -25.4 ps (FF)
     - 2
     - 4,201 after the router's iteration 3 (r12: 11,341)
     - not recorded
     - not recorded
   * - r15
     - daphne_me
     - 12
     - GDS after 12 router iterations, sign-off (figures in runs/signoff.csv), flat run
     - -313.1 (SS), met (TT)
     - -102.9
     - -63.7 ps (FF)
     - 2
     - 171 (router's count); 33 deck markers, 28 LVS shorts
     - 58,148 standard cells
     - 8,963
   * - r16
     - daphne_me
     - 12
     - GDS after 12 router iterations on the die of r11's outline, synthesis recoding state machines, sign-off (figures in runs/signoff.csv), flat run
     - -258.9 (SS), +67.3 (TT)
     - -59.1
     - -48.4 ps (FF)
     - 5
     - 254 (router's count); 72 deck markers, 40 LVS shorts
     - 56,608 standard cells
     - 8,797
   * - r16a
     - credit_bank
     - n/a
     - global route of the 52.0% outline (134.676 um), hold repaired to 25 ps; stopped in the incremental reroute
     - not recorded
     - not recorded
     - not recorded
     - 1,612 after 40 rounds (r11: none after 17)
     - not run
     - 579 hold buffers after the tree
     - not recorded
   * - r16b
     - credit_bank
     - n/a
     - same outline, hold repaired to 10 ps; stopped in round 34 of the global route
     - not recorded
     - not recorded
     - not recorded
     - 992 to 1,961 congested gcells in rounds 5 to 30
     - not run
     - 440 hold buffers after the tree
     - not recorded
   * - r17
     - daphne_me
     - 12
     - global route (step's report, clock without parasitics), rows ending 1.3 um short of the partitions in y; -34.2 ps after the tree
     - -242.3 (r16 at the same reading: -180.9)
     - -25.8
     - -16.1 ps (FF)
     - 4
     - not run
     - 6,900 hold buffers after the tree
     - not recorded
   * - r18
     - credit_bank
     - n/a
     - GDS from a clean checkout (``make signoff`` at 273e86a, 4 threads), sign-off run
     - -300.7 (SS), -19.0 (TT)
     - -36.0
     - -24.7 ps (FF)
     - 0 after 16 extra rounds
     - 130 (router's count); 4 deck markers, 22 LVS shorts
     - 20,832 placed
     - 3,052
   * - r18
     - daphne_me
     - 12
     - global route (step's report, clock without parasitics), rebuilt from synthesis against r18's partition views
     - -286.0
     - -21.2
     - -14.0 ps (FF)
     - 4
     - not run
     - 7,102 hold buffers after the tree
     - not recorded
   * - r19
     - credit_bank
     - n/a
     - GDS with the clock routed first (from r18's tree database, 4 threads), sign-off run
     - -272.4 (SS), +39.9 (TT)
     - -42.6
     - +8.2 ps (FF)
     - 0 after 27 extra rounds
     - 7 (router's count); no deck marker, no LVS short
     - 20,260 placed
     - 3,003
   * - r20
     - daphne_me
     - 12
     - GDS on r19's views with the larger M2 and M3 reserve at global route (10 threads), sign-off and flat run
     - -528.3 (SS), -67.3 (TT)
     - -108.6
     - -31.5 ps (FF)
     - 12 after 15 rounds
     - 0 (router's count, 9 iterations); no LVS short
     - 6,430 hold buffers after the tree
     - 8,780
   * - r21
     - credit_bank
     - n/a
     - route ECO on r19's routed database, every signal routed again (4 threads), own extraction
     - -92.7 (SS)
     - -4.1
     - -8.8 ps (slow, the ECO's one corner)
     - not run
     - 540 (router's count, 15 iterations)
     - 195 cells added, moved or resized
     - not recorded
   * - r23
     - both
     - 12
     - ``make signoff`` from a clean clone at 3a15e2f in one go (14 threads, 14 sign-off jobs), both levels to GDS, sign-off and own checks
     - -272.4 (partition, SS), -528.3 (top, SS)
     - -42.2, -108.6
     - +8.2 ps, -31.5 ps (FF)
     - as r19 and r20
     - 7 and 0 (router's count); no LVS short
     - as r19 and r20
     - as r19 and r20
   * - r25
     - daphne_me
     - 12
     - global-route step again from r20's tree with the step's repair on (2 threads, scratch)
     - -214.0 (SS, global-route estimate; the step crashed in repair_timing, signal 11)
     - -47.3
     - not judged
     - 12 after 15 rounds before the repair
     - not run
     - 855 buffers and 110 resized by repair_design
     - not recorded
   * - r26
     - daphne_me
     - 12
     - failing setup endpoints of r23's databases classed at placement, tree, global route and routed (``setup_classes.tcl``, no flow run)
     - +16.1, -46.1, -464.7, -528.3
     - 0, -0.06, -75.1, -110.7
     - not judged
     - as r20
     - as r20
     - as r20
     - as r20
   * - r27
     - daphne_me
     - 12
     - global-route step from r23's tree with its repair on, only the clock gates freed, with r28's reserve (5 threads); ``repair_timing`` crashed after 940 rows (signal 11 in the router's pin-access code), no database after repair; not in the flow
     - -109.9 (step's estimate, clock without parasitics; -257.0 before repair)
     - -27.5
     - not judged
     - 152 before the repair
     - not run
     - 577 buffers and 62 resized by repair_design
     - not recorded
   * - r28
     - daphne_me
     - 12
     - global route from r23's tree with the M2 and M3 reserve in a 50 um window at the spine's centre alone (5 threads), read before the repair of r27; not in the flow (the region adjustment gave M3 3.3 times its resources)
     - -350.3
     - -30.2
     - not judged
     - 152
     - not run
     - not recorded
     - not recorded
   * - r29
     - both
     - 12
     - clock segments on r23's routed databases (flat, both corners), no flow run
     - as r23
     - as r23
     - as r23
     - as r23
     - as r23
     - as r23
     - as r23
   * - r30
     - daphne_me
     - 12
     - clock tree from r23's placement with column taps, gates among their registers and the trunk on M6 and M7 (4 threads); global route stopped on DRT-0218 in the clock route
     - -31.6 (tree step, estimate)
     - -0.04
     - +9.3 ps (fast, estimate)
     - not reached
     - not run
     - 297 clock pads
     - not recorded
   * - r31
     - daphne_me
     - 12
     - global route, as r30 with slow tree nets split and the gates' taps balanced on their latest leaf (4 threads, clock report on the step's database)
     - -397.7
     - -64.4
     - -21.2 ps (FF)
     - 16
     - not run
     - 1,018 clock pads, 202 split buffers
     - not recorded
   * - r31b
     - daphne_me
     - 12
     - global route, as r31 with the gate taps on the root net (4 threads, clock report on the step's database)
     - -327.0
     - -64.8
     - -29.3 ps (FF)
     - 23
     - not run
     - 1,831 clock pads, 202 split buffers
     - not recorded
   * - r31c
     - daphne_me
     - 12
     - clock tree only, as r31b with column 0's gates on column 1's tap (not taken)
     - -56.3 (tree step, estimate)
     - -0.09
     - +3.6 ps (fast, estimate)
     - not reached
     - not run
     - not recorded
     - not recorded
   * - r32
     - credit_bank
     - n/a
     - route ECO stage on r23's routed database, every repair move (4 threads), stopped in the route
     - +0.6 (SS, estimated after repair)
     - 0
     - +10.0 ps (estimated)
     - not run
     - 406 after 12 iterations
     - 101 cells added, moved or resized
     - not recorded
   * - r33
     - credit_bank
     - n/a
     - route ECO stage, setup by Vt swaps only (4 threads), stopped in the route
     - -49.0 (SS, estimated after repair)
     - -0.1
     - +10.0 ps (estimated)
     - not run
     - 373 after 8 iterations
     - 43 cells added, moved or resized
     - not recorded
   * - r34
     - credit_bank
     - n/a
     - route ECO stage with the top of column 2 frozen (4 threads), stopped in the route
     - -45.8 (SS, estimated after repair)
     - -0.1
     - +6.8 ps (estimated)
     - not run
     - 9 after 15 iterations, all at S2's pin edge
     - 24 cells added, moved or resized
     - not recorded
   * - r35
     - credit_bank
     - n/a
     - global route with its repair, RTL with SRAM input registers, flow as in r23 (3 threads); detailed route stopped in its 10th iteration
     - -86.0 (SS, global-route estimate, clock without parasitics)
     - -2.8
     - +10.0 ps (FF)
     - 0 after 10 extra rounds
     - 582 after 9 iterations (router's count; r23: 66), not finished
     - 19,329 (synthesis)
     - 2,993 placed
   * - r36
     - credit_bank
     - n/a
     - as r35 from the floorplan, no column blockage and no raise of gates on SRAM pins (3 threads); stopped in the global-route step's repair
     - -239.3 (SS, after placement)
     - -11.9
     - not judged
     - 10,344 after 40 extra rounds
     - not run
     - as r35
     - 2,990 placed
   * - r37
     - credit_bank
     - n/a
     - flow at 6c74b0b from synthesis in a clean clone, detailed routing up to 40 iterations (10 threads); stopped in the 24th iteration
     - -86.0 (SS, global-route estimate)
     - -2.8
     - +10.0 ps (FF)
     - 0 after 10 extra rounds
     - 124 after 22 iterations (router's count), not finished
     - 19,329 (synthesis)
     - 2,993 placed
   * - r37
     - daphne_me
     - 12
     - walk change (554475e) from synthesis on r37's placed partition views (11 threads), to GDS; sign-off with r39's partition in its folder
     - -494.1 (SS, sign-off), -244.2 (TT)
     - -215.6
     - -111.0 ps (SS), -102.2 ps (FF)
     - 81 after 15 extra rounds
     - 0 after 10 iterations (router's count); sign-off: 1 M6 spacing marker on the clock trunk, 2 LVS shorts, one into u_bank_1 past the placed partition's obstruction
     - 44,896 (synthesis)
     - 9,835 after the tree
   * - r38
     - credit_bank
     - n/a
     - as r37 from its global placement, band moves spread over 24 um across each column's inner edge (3 threads); detailed route with fill
     - -105.7 (SS, own extraction after routing; -93.9 at global route)
     - -7.3
     - +6.5 ps (FF, own extraction)
     - 0 after 9 extra rounds
     - 1 after 40 iterations, at S2's pin edge (router's count); 49 after 8 (r37: 620)
     - as r35
     - 2,993 placed
   * - r39
     - credit_bank
     - n/a
     - flow at 8e61b9c (band spread) from synthesis in a clean clone (6 threads), to GDS, views and sign-off
     - -105.7 (SS, sign-off)
     - -7.3
     - +6.5 ps
     - 0 after 9 extra rounds
     - 1 after 40 iterations (router's count), an M4 short at S2's pin edge; no deck marker, no LVS short
     - 19,329 (synthesis)
     - 3,143 final
   * - r40
     - credit_bank
     - n/a
     - global route, each column's masked read word kept as its own net in synthesis (4 threads); stopped in the step's repair
     - -273.9 (SS, after placement)
     - -14.4
     - not judged
     - 21,564 after 40 extra rounds
     - not run
     - 19,314 (synthesis)
     - 2,947 placed
   * - r41
     - daphne_me
     - 12
     - walk change (10405ce) from synthesis on r39's routed partition views in a clean clone (8 threads), to GDS, sign-off and own checks at ce4829a
     - -389.6 (SS, sign-off), -36.2 (TT)
     - -121.5
     - -49.5 ps (FF)
     - 75 after 15 extra rounds
     - 0 after 9 iterations (router's count); sign-off: clock root net open, 6 M6 markers and 10 deck markers on the clock trunk
     - 44,888 (synthesis)
     - 9,129 final
   * - r42
     - daphne_me
     - 12
     - r41's placement, clock trunk at three times its width and FIXED for the detailed route (a5d058a, 8 threads), to GDS, sign-off and own checks
     - -430.1 (SS, sign-off), -62.9 (TT)
     - -177.4
     - -51.6 ps (FF)
     - 68 after 15 extra rounds
     - 0 after 11 iterations (router's count); sign-off: no open, 205 M6 spacing markers against the trunk and 1 LVS short (``clock_entry_net``), 2 M6.AUX.3 deck markers, no M6.W.3 or M7.W.3
     - 44,888 (synthesis)
     - 9,129 final
   * - r43
     - credit_bank
     - n/a
     - route ECO on r39's routed database (a9753f3, 6 threads): Vt-swap setup, hold and slew repair, 37 cells and 83 nets routed again; stopped in the third attempt
     - -0.48 (SS, the repair's estimate; r39: -105.75)
     - -0.0005
     - +10.05 ps (FF, estimate)
     - n/a
     - 2 and then 4 markers listed after the first two attempts (router's count), new ones at S2's top edge
     - 19,329 (synthesis)
     - not written
   * - r44
     - credit_bank
     - n/a
     - as r43 with clock leaf buffers moved among their registers (85aa8da, ``CLOCK_LEAF_REACH = 20``); stopped in the third attempt
     - -0.48 (SS, estimate)
     - -0.0005
     - +10.05 ps (FF, estimate)
     - n/a
     - 122 new markers after the second attempt, round the moved leaf in the band above S1
     - as r43
     - not written
   * - r45
     - credit_bank
     - n/a
     - as r43, markers that the flow's route left no longer failing it (d1adf50); fails
     - -0.48 (SS, estimate)
     - -0.0005
     - +10.05 ps (FF, estimate)
     - n/a
     - 2 new markers after 3 attempts (M3 spacing at S2's top edge), 1 as the flow left it
     - as r43
     - not written
   * - r47
     - credit_bank
     - n/a
     - as r45 with the frozen area from S2's left edge (``ECO_FROZEN_AREA="68 80 100 100"``); fails
     - -0.48 (SS, estimate)
     - -0.0005
     - +6.69 ps (FF, estimate)
     - n/a
     - 3 new markers after 3 attempts (M3 spacing at S2's top edge), 1 as the flow left it
     - as r43
     - not written
   * - r48
     - daphne_me
     - 12
     - r42 from its global route, the trunk held special through the detailed route (218aec3, 8 threads); stopped after the route, whose writer had destroyed the held nets' wires
     - not judged
     - not judged
     - not judged
     - as r42
     - 3 after 12 iterations (router's count), none on the trunk
     - as r42
     - not written
   * - r49
     - daphne_me
     - 12
     - as r48 with the trunk's wires kept aside through the detailed route and up to 20 iterations (4d0408a, 8 threads), to GDS, sign-off and own checks
     - -413.0 (SS, sign-off), -47.7 (TT)
     - -171.4
     - -51.2 ps (FF)
     - as r42
     - 0 after 13 iterations (router's count); sign-off: no marker, no open, no short, no deck marker on 354 windows
     - as r42
     - 9,129 final
   * - r50
     - credit_bank
     - n/a
     - flow at 5ceaef8 (unchanged since r39) from synthesis in a clean clone (6 threads), to GDS, views, sign-off and the gap check
     - -105.7 (SS, sign-off)
     - -7.3
     - +6.5 ps
     - as r39
     - as r39 (1 after 40 iterations); own check: 1,832 M3.S.2 gaps of 21 nm at supply via stacks
     - 19,329 (synthesis)
     - 3,143 final
   * - r51
     - daphne_me
     - 12
     - top at 5ceaef8, clock pin 0.032 um wide, from synthesis on r50's views (12 threads); to global route in one session, then from its global-route database to GDS, the drc check with ``--seed 1`` and the gap check; its full sign-off run stopped for time in ``drc`` and ``mutants``
     - -413.0 (SS, sign-off), -47.7 (TT); -309.0 at global route
     - -172.1 (flow's final report)
     - -51.2 ps (FF, sign-off)
     - 68 after 15 extra rounds
     - 0 after iterations 0 to 13 (router's count); sign-off: no open, no short, no routing marker; no judged deck marker on the 354 windows of ``--seed 1``, the clock pin's among them; own check: 17,299 M3.S.2 gaps of 21 nm (2,643 in the top's own layout)
     - 44,896 with the 8 partitions (synthesis report)
     - 9,129 final (``make hold-buffer-area``)

Records:

* ``r1_trial_synthesis.rst``: cell counts of the first synthesis and the choice of
  ``WALK_CONTEXTS``.
* ``r1_credit_bank_place.rst``: the partition on its floorplan.
* ``r2_daphne_me_place.rst``: the top at 12 contexts, against r1 at 16.
* ``r3_credit_bank_band.rst``: keeping the partition's column nets off the SRAMs.
* ``r4_daphne_me_place.rst``: the top within 59 ps of the period after the context changes.
* ``r5_credit_bank_route.rst``: the partition's first detailed routing.
* ``r6_credit_bank_route.rst``: routing through the band, and the partition's first GDS and sign-off run.
* ``r7_daphne_me_tree.rst``: the top's clock tree and first global route.
* ``r8_credit_bank_repair.rst``: repair on global-route parasitics and the read mux's last stage in the band.
* ``r9_daphne_me_global_route.rst``: the top's global route without overflow.
* ``r10_daphne_me_route.rst``: why the top's register trees come late at global route.
* ``r11_credit_bank_route.rst``: the partition routed with the band spread and a route ECO.
* ``r12_daphne_me_gds.rst``: the top's first GDS, sign-off and flat run, and the one-hot bus state that reset cannot leave.
* ``r13_daphne_me_spread.rst``: spreading the top logic over the spine, rejected.
* ``r14_credit_bank_route_eco.rst``: the route ECO run through on the routed partition.
* ``r15_daphne_me_clock_first.rst``: the top rebuilt with the clock routed before the signals, judged at global route and after GDS, sign-off and the flat run.
* ``r16_outline_and_synthesis.rst``: the 52.0% partition outline that did not route globally, FSM recoding with the ``cfg_ahb`` state kept, and the top on the die that follows from r11's outline, routed to GDS with sign-off and the flat run.
* ``r17_daphne_me_rows.rst``: the top with its rows clear of the partitions' halo, after the spine rail of r16 without vias, through global route.
* ``r18_make_signoff.rst``: ``make signoff`` from a clean checkout at 273e86a: the partition to GDS and its sign-off run, and the top rebuilt on its views.
* ``r19_credit_bank_clock_first.rst``: why the partition's registers spread over 170 ps once routed, and the partition with its clock nets routed first.
* ``r20_daphne_me_layer_reserve.rst``: why r18's top routing left 700 markers at the spine's centre, and the top on r19's views with a larger M2 and M3 reserve at global route, to sign-off and the flat run.
* ``r21_credit_bank_route_eco.rst``: the partition's route ECO with every signal routed again.
* ``r22_daphne_me_route_eco.rst``: the route ECO on r20's routed top, past RSZ-3006 and the incremental global route.
* ``r23_make_signoff.rst``: ``make signoff`` from a clean checkout at 3a15e2f in one go, with its step times.
* ``r24_daphne_me_ir_spread.rst``: why r20's top dropped 2.68% on VSS at the partitions' centres, and the own IR check with each partition's current along its straps.
* ``r25_daphne_me_grt_repair.rst``: the top's global-route step with its repair on, past RSZ-3006 and the incremental reroute.
* ``r26_daphne_me_setup_classes.rst``: the top's failing setup endpoints by class at placement, tree, global route and after routing, and the nets that the global route took round.
* ``r27_daphne_me_grt_repair.rst``: the top's global-route repair with only the clock gates freed, and the crashes in the router's pin-access code.
* ``r28_daphne_me_centre_reserve.rst``: the top's M2 and M3 reserve at the spine's centre alone, against the reserve over the whole die.
* ``ci_parallel.rst``: ``make ci`` with its steps side by side, and its step times before and after.
* ``r35_credit_bank_sram_inputs.rst``: the partition with SRAM input registers in its logic columns, through global route, and the trial without the column blockage (r36).
* ``r38_credit_bank_band_route.rst``: why detailed routing stalled in the band above column 0 (r35, r37), and the band moves spread across each column's inner edge.
* ``r40_credit_bank_band_or.rst``: the band's OR of the two column words kept as its own gate in synthesis, and the global route that did not clear.
* ``r41_walk_change_layout.rst``: both levels laid out again after the walk change, the partition with the band spread (r37, r39, r41), with their sign-off runs.
* ``r42_daphne_me_trunk.rst``: why r41's clock root net was open, and the top's trunk at three times its width, FIXED (r42) and then held special through the detailed route (r48, r49).
* ``r43_credit_bank_route_eco.rst``: the partition's route ECO on r39, with leaf buffers moved, with only new markers failing it, and with a larger frozen area (r43, r44, r45, r47).
* ``r50_clock_pin_short_edges.rst``: the top's clock pin at M7's minimum width (M7.W.3), and the own check of gaps at short edges on M1 to M3, with run r50 (the partition as r39) and run r51 (the top from synthesis).
* ``r29_daphne_me_clock_segments.rst``: the clock across both levels by the plan's segments on r23, and where the partitions' 136 ps of spread comes from.
* ``r30_daphne_me_clock_tree.rst``: the top's tree rebuilt from r29's causes (runs r30, r31, r31b and trial r31c), judged at the tree step and at global route.
* ``r32_credit_bank_route_eco.rst``: the route ECO as a flow stage on r23's partition, with every repair move.
* ``r33_credit_bank_route_eco.rst``: the route ECO with setup repaired by Vt swaps only, and where its markers lie.
* ``r34_credit_bank_route_eco.rst``: the route ECO kept out of the top of column 2, down to 9 markers at S2's pin edge.
* ``bench_mutants.rst``: the mutant runs of both sign-off configurations, the bench cases added for survivors, and the reasons for those left.
