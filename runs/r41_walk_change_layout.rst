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
