Trial synthesis (r1)
====================

The first synthesis of both levels ran in the flow (``make synth-credit_bank``,
``make synth-daphne_me``) with ``WALK_CONTEXTS`` at the planned 16. Cell counts
are from ``reports/synth_stat.txt`` of each level.

.. list-table::
   :header-rows: 1

   * - level
     - plan (cells)
     - synthesized (cells)
     - flops and clock gates
   * - credit_bank
     - 20,000
     - 18,676
     - 2,692
   * - daphne_me, 16 contexts
     - 20,000
     - 57,767
     - 11,608

The partition is on its estimate. The top is almost three times its estimate.
A mapping of each top-level unit on its own (Yosys and ABC on the slow RVT
library, no buffering, so smaller than the flow's count) shows where the cells go:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - walk_context (each)
     - 1,547
     - 675
   * - screen_xbar
     - 6,155
     - 996
   * - cfg_engine
     - 5,749
     - 1,193
   * - fill_port
     - 2,332
     - 248
   * - book_port
     - 2,112
     - 457
   * - cfg_ahb
     - 1,218
     - 284
   * - order_intake
     - 663
     - 231

The contexts are 61% of the top. Their state (two orders, four quotes, the
remaining quantity, the pending request and records) is about 675 flops each,
which the plan's estimate of 9,700 flops for the whole top did not allow for.
The same mapping gave 40,550 cells at 16 contexts, 36,886 at 14 and 33,414 at 12.

Decision
--------

``WALK_CONTEXTS`` is set to 12, the lowest accepted value and so the nearest to
20,000 cells at the top. The top stays over its estimate. No function was cut
and nothing was added to reach a size. The throughput goal scales the measured
rate to 16 contexts (bench run ``test=workload``: 1327 screens per 1000 cycles,
1769 scaled, against 1700).
