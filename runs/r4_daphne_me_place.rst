daphne_me placement after the context changes (r4)
==================================================

``make detail-place-daphne_me`` at 12 walk contexts, on the partition views of
run r2 and the RTL of this commit, with the flow's free scan enable given the
whole period (it never changes at speed, and sign-off holds it by case
analysis). Run r2 missed placed timing by 333 ps.

Changes in the RTL
------------------

* ``walk_context``: each quote slot carries flags written with the quote
  (quantity zero, maker equal to the taker of its walk), so the oldest-quote
  pick only selects a flop. The slot in flight is a one-hot register, the
  quote-credit counts are prepared as kept, plus one and plus the free slots
  and only selected late, and the request register holds the quote quantity
  with a flag that it covers the order. This removes the 32-bit zero test,
  the 7-bit compare and the 3-bit add from the cone of ``request_valid``.
* ``fill_port`` chooses the next record a cycle ahead and holds it until it is
  taken, which removes the path from ``order_intake`` and the contexts
  through the arbiter into the fill skid register. A FILL leaves one cycle
  later. ``order_intake`` chooses its context a cycle ahead in the same way.
* Registers whose value goes straight to another flop or a pin are held
  inverted, since the scan flop has only QN. This saved about 1,500 inverters.

The round trip stays at 8 cycles after a skip and 9 after a grant. The
workload run gives 1313 screens per 1000 cycles (1751 scaled to 16
contexts); the one-cycle fill choice accounts for the drop from 1327.

From ``reports/3_place_summary.txt``::

   setup WNS -41.3 ps
   setup TNS -472.4 ps
      -41.3  u_book_port.u_request_skid.out_data_n[29]$_DFF_P_/QN -> bk_req_data[29]
      -39.8  u_book_port.u_request_skid.out_data_n[19]$_DFF_P_/QN -> bk_req_data[19]
   cells 58340, standard cell and tap area 8177 um2
   global route: Total  8416482  1665756  19.79%  13 / 5 / 3301

.. list-table::
   :header-rows: 1

   * - figure
     - r2
     - r4
   * - setup WNS (ps)
     - -333.1
     - -41.3
   * - setup TNS (ns)
     - -618.0
     - -0.47 (20 endpoints)
   * - synthesized cells
     - 47,281
     - 44,964
   * - placed cells
     - 64,189
     - 58,340
   * - global-route overflow (estimate)
     - 1,272
     - 3,301

The top is within 59 ps of the period. The worst paths left are the 20 book
request outputs, whose skid register sits about 350 um from the west pins
because its inputs come from contexts along the spine; the register-to-register
paths have at least 26 ps of slack. The top is still over the 40,000-cell
limit. The overflow rose with the spine's density and is judged again at the
clock-tree stage. Mutants after the change: 28 of 30 and 19 of 20 at the top.

.. image:: r4/daphne_me_placed.png
   :width: 100%
