Both levels laid out after the walk change (r37, r39, r41)
==========================================================

The walk change (commit 2914cc6) lets a context start its next walk while
the ended walk's last FILL and DONE records drain, so walks ended by END
reach 1342 screens per 1000 cycles at 12 contexts (1234 before). It adds
41 flops and 3 clock gates to each walk context and leaves the partition's
RTL as it was. The change needs both levels laid out again, and the
partition's RTL with the SRAM input registers had never been routed to the
end (run r35), so both levels were built anew from synthesis in clean
clones with an empty HOME, each with its own build folder.

Partition
---------

Run r37 is the partition's flow at commit 6c74b0b (10 threads), where
detailed routing may run 40 iterations instead of 15. Its placement and
global route came out as r35's exactly (``wns max -85.96``, 63 endpoints).
Its router stalled in the band above column 0 (run r38 gives the cause):

.. list-table::
   :header-rows: 1

   * - Iteration
     - 5
     - 10
     - 15
     - 20
     - 22
   * - r37
     - 738
     - 484
     - 234
     - 124
     - 124

It was stopped in its 24th iteration, with no routed database, once the
band spread of run r38 had shown 49 markers after 8 iterations.

Run r39 is the partition's flow at commit 8e61b9c, with the band spread
(6 threads, 44.6 minutes to its views, detailed routing 23.6 minutes). It
repeats r38: global route at ``wns max -93.93`` on 111 endpoints with no
overflow, then 13,328, 3,149, 2,248, 739, 329, 184, 145 and 49 markers after
iterations 0 to 7, 1 from iteration 13 on, and 1 after the 40th. The final
report reads::

   wns max -105.75
   tns max -7349.30
   setup violation count 127
   hold violation count 0
   max slew violation count 100

``signoff run signoff/credit_bank.toml -j 4 --record`` on r39 took 24
minutes and says FAIL on one check that had no pending row:

.. list-table::
   :header-rows: 1

   * - Check
     - r39
     - r23
   * - slack, setup at SS
     - -105.7 ps, 127 of 6,518 endpoints, 7.35 ns summed
     - -272.4 ps, 720 of 5,908, 42.6 ns
   * - slack, hold
     - +6.5 ps
     - +8.2 ps
   * - electrical, slew at SS
     - 100 pins over
     - 318 pins over, 8 over capacitance
   * - routing
     - 1 marker (M4 short between S2's obstruction and ``net2302``)
     - 7 markers
   * - clocks, slew at TT
     - 74.2 ps on 10 of 2,968 clock pins (fails, at most 60 ps)
     - met
   * - drc, lvs, equiv, rtl, gatesim, bench, coverage, mutants, ir, power
     - pass
     - pass
   * - cell area, power
     - 3,143.2 um2, 27.4 mW
     - 3,003.4 um2, 27.3 mW

Of the 127 failing endpoints in the sign-off run's list, 115 are on the
read select into B2 from a column's ``b1_read`` (worst -105.7 ps), 8 on
column registers from the input queue's count, ``b0_valid`` and
``b1_addr`` (worst -40.2 ps), and 4 on the write buffer from ``b2_lines``
(worst -9.2 ps).

The clock slew is on column 0's data clock: the leaf buffer
``clkbuf_4_4__f_g_column[0].u_column.data_clk`` stands at x = 83.6 um, at
column 1's edge, and drives 14 ``write_data`` flops at x = 36.2 to 45.0 um.
It now has a pending row. Moving such a leaf buffer to its sinks after the
tree was not tried.

Run again at commit ce4829a, with that row, the partition's sign-off says
OPEN: 24 checks pass, and routing, slack, clocks and
electrical are open under their rows. Clock latency is 259.0 ps and skew
46.5 ps at the slow corner, utilization 53.9%, and the partition drops
0.13% on its supplies at 27.4 mW.

Top
---

Run r37 built the top from synthesis at commit 554475e on r37's placed
partition views (11 threads), so that it could start while the partition
routed. It routed with no marker after 10 iterations, but its sign-off run,
with r39's partition in its folder, found what such a start costs: the
routed partition's obstructions reach 0.5 um further out than the placed
ones on M1 to M5, and two of the top's wires run into that margin, one of
them (``ahb_hwdata[20]``) into ``u_bank_1`` as an LVS short. Its hold
against the routed views was -111.0 ps at the slow corner, on partition
outputs. r37's top is not used further.

Run r41 built the top from synthesis at commit 10405ce on r39's routed
views (8 threads, 2 hours 2 minutes). The flow's stage times: placement
17 minutes, tree 7 minutes, global route 22 minutes, detailed route 45
minutes (43,655, 7,492, 5,427, 802, 193, 62, 29, 29 and 0 markers after
iterations 0 to 8), fill and final report 5 minutes. Its own timing
reports:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Hold WNS (FF)
   * - placement
     - +6.3 ps
     - not judged
   * - tree
     - -10.8 ps
     - +8.5 ps
   * - global route
     - -325.5 ps (860 endpoints)
     - 103 endpoints failing
   * - final report
     - -389.6 ps (1,111 endpoints)
     - 200 endpoints failing

The top's tree by column (run r31b) was routed in detail here for the
first time. ``signoff run signoff/daphne_me.toml -j 10 --record`` at
commit ce4829a reads:

.. list-table::
   :header-rows: 1

   * - Check
     - r41
     - r23
   * - slack, setup
     - -389.6 ps at SS on 1,100 of 24,400 endpoints (121.5 ns), -36.2 ps at TT
     - -528.3 ps at SS, -67.3 ps at TT
   * - slack, hold
     - -49.5 ps at FF on 172 endpoints, -47.3 ps at SS, -35.3 ps at TT
     - -31.5 ps at FF on 459
   * - clocks, slew at TT
     - 86.0 ps on 164 of 11,755 pins
     - 279.2 ps on 1,088
   * - electrical, slew at SS
     - 1,159 pins over, 3 over capacitance
     - 1,099 and 7
   * - lvs
     - fails: ``clock_root_net`` open from ``clock_gates_1/A`` to ``clock_gates_3/A``
     - no short, no open
   * - routing
     - fails: the same open, 4 M6 spacing markers on two branch nets, 2 M6 minimum-area markers on the root net
     - 0 markers
   * - parasitics
     - fails: ``clock_root_net`` not or partly annotated at every corner
     - pass
   * - drc (354 of 1,770 windows)
     - fails: 8 M6.W.3 and 2 M7.W.3 markers on the trunk
     - no marker
   * - ir, VSS
     - 2.693% at ``u_bank_4``'s centre ('tool:' row)
     - 2.685%
   * - bench, coverage, mutants, gatesim, equiv, rtl, lock-free items
     - pass
     - pass

The verdict is FAIL on routing, drc, lvs and parasitics, which had no
pending rows; they now have. The deck's M6.W.3 and M7.W.3 rule forbids a
width that is an even multiple of the minimum, and the trunk's rule
(``create_ndr -width {M6:M7 *2}`` in ``flow/daphne_me/clock.tcl``) sets
exactly twice. The open and the M6 markers lie on the trunk nets too, at
the gate taps near the spine's centre (x = 219 to 293 um), where the root
net drops from M6 to the taps' M1 pins. r37's top, with the same flow, had
no open, and the router's own count reported none of these. Neither was
traced further in this session.

Our own checks on r39 and r41 (commit ce4829a), step by step as
``make signoff`` runs them:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - hand-off views, and the check on a bad input
     - written in 6 minutes; the check fails on the top's SPEF (``clock_root/Y`` without parasitics at every corner); the bad input fails as it should
   * - scan shift, both levels and a bad input
     - pass (partition 4 chains of 742, top 40 chains of 291 to 1,638)
   * - four-state reset, and a bad input
     - pass
   * - SLVT share, and a bad input
     - pass (partition 13.4%, top 8.1%, overall 12.0%)
   * - hold buffer area, and a bad input
     - pass (partition 0.95%, top 4.03%)
   * - flat timing, and a bad input
     - fails on the pending misses: insertion 620.2 ps and skew 251.8 ps (slow), hold -66.6 ps (func, slow) and -49.5 ps (fast), across partition ports -1.1 ps in ``u_bank_1`` (fast)
   * - IR sum, and a bad input
     - pass (VSS 2.822% over both levels)
   * - top IR with each partition's current along its straps, and a bad input
     - pass (VDD 0.601%, VSS 0.614%)
   * - floorplan check
     - pass
   * - same-pair stream with seven writes waiting
     - fails, 1 stall cycle (listed miss)
   * - throughput at 16 contexts
     - fails, 1598 against 1700 (listed miss)

Not checked: the partition's route ECO and the top's on these layouts; a
partition or top rebuilt with the trunk at three times its width; the
cause of the root net's open; a ``make signoff`` in one go on this RTL.
