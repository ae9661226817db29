daphne_me placement (r2)
========================

``make detail-place-daphne_me FLOW_WORK=build/flow/r2`` at 12 walk contexts, with
the partition rebuilt through detailed placement and its timing views written
from that database. The die is 580.4 by 290.6 um (2:1), the partitions
135.1 by 125.3 um in two rows of four with 10 um channels and a 30 um spine, the
north row mirrored (MX). The run before it (r1, 16 contexts) placed at
-428 ps and -500 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - r1 (16 contexts)
     - r2 (12 contexts)
   * - synthesized cells
     - 57,767
     - 47,281
   * - setup WNS after detailed placement (ps)
     - -428.4
     - -333.1
   * - setup TNS (ns)
     - -499.7
     - -618.0
   * - design area, with the partitions (um2)
     - not recorded
     - 144,082 (86% of the core)

Lines from ``reports/3_detailed_place.rpt``::

   Startpoint: g_context[9].u_context.request_valid$_SDFFE_PN0P_
   Endpoint: g_context[9].u_context.credits_out[0][2]$_SDFFCE_PN0P_
                                  -333.06   slack (VIOLATED)
   Startpoint: scan_en (input port clocked by hclk)
   Endpoint: g_context[1].u_context.next_rate[0]$_DFF_P_
                                  -139.05   slack (VIOLATED)

Global placement reported a routing overflow of 185 over 6,266 tiles (1.2%),
all in the spine.

Diagnosis
---------

* The worst path starts at a context's request flop, goes through the
  per-bank round-robin grant in ``screen_xbar`` and back into the same context's
  quote-credit update (four OR4 levels, then a 3-bit add) in one cycle. With the
  contexts spread along 560 um of spine, the grant fan-in alone is about 600 ps.
  The fix is in the RTL: register the taken signal in the context and update the
  credits a cycle later, which is off the screen loop.
* ``scan_en`` reaches about 11,600 flops through a buffer tree of about 650 ps.
  It is a static strap in both sign-off modes (held by case analysis), so the path
  does not count there, but the flow's own repair sees it.
* The spine holds 47,000 cells in 30 um by 560 um plus the channels, which is
  the overflow. Placed timing is therefore not yet within 59 ps of the period.

Not done here: the RTL change above (it changes the context's credit timing,
which needs the bench and mutant runs again), the clock tree, routing and hold.

.. image:: r2/daphne_me_placed.png
   :width: 100%
