credit_bank detailed routing, first attempt (r5)
================================================

The clock-tree database of run r3 (the p9 placement variant, before the
committed p11 moves) was routed with the flow's global-route settings of this
commit: overflow left to detailed routing, no repair or antenna repair at
global route, 6 threads for detailed routing (the make targets use 4).

Global route, from the run's log::

   M2              298103         99078           33.24%             3 /  1 / 2627
   M4              291910         90626           31.05%             3 /  0 / 933
   Total          1226470        384035           31.31%             9 /  5 / 3603

Detailed routing, violations after each iteration:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
   * - 0
     - 23,858
   * - 1
     - 11,232
   * - 2
     - 10,300
   * - 3
     - 5,675
   * - 4
     - 4,444
   * - 5
     - 3,906

Each iteration took about 5 minutes. The router was still running when this
record was written, so no routed database, GDS, DRC count, extraction or
sign-off run exists from it. Earlier attempts at this stage stopped in the
flow's global-route step: with the tree's root rules every congestion round
restarted after dropping them (over 40 minutes), and the incremental reroutes
after repair and after antenna repair stopped on the accepted overflow or left
no routes for parasitic estimation. Those are the settings that
``flow/credit_bank/config.mk`` and ``flow/credit_bank/global_route.tcl`` now
carry.
