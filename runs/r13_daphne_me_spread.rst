daphne_me spread over the spine (r13, rejected)
===============================================

Run r10 found the spine's horizontal layers full between x = 100 and 450 um,
with its east end nearly empty, and detailed routing's markers followed that
density. This run tested two changes against it, from synthesis on, at 6
threads:

* ``PLACE_DENSITY`` 0.45 instead of 0.60, to spread the top logic over the
  whole spine and the channels.
* Higher global-route reserves (M2 0.35, M3 0.25, M4 and M5 0.20, against
  0.20, 0.15 and 0.10), since r10's global route ended without overflow on
  a spine that detailed routing left with 60,290 markers.

The partition views came from the routed partition of run r11, whose slow
clock tree path reaches 379.0 ps, against 258.2 ps in the views of r10. This
is a third difference between the runs, so the clock figures below are not
a clean comparison.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - r10
     - r13
   * - detailed placement, setup WNS
     - +30.0 ps
     - -152.9 ps (context ``screen_valid`` to crossbar ``quantity_n``)
   * - cells, area
     - 57,846, 8,100 um2
     - 59,603, 8,289 um2
   * - clock tree, setup / hold (placement estimates)
     - +0.1 ps / +9.9 ps
     - -55.3 ps / +6.1 ps
   * - hold buffers after the tree
     - 6,396
     - 7,337
   * - global route wire length
     - 1,069,465 um
     - 1,345,779 um
   * - global route overflow
     - 0
     - 49 (2,424, 346 and 28 gcells after rounds 5, 10 and 15)
   * - partition clock pins (SS)
     - 244.3 to 416.8 ps
     - 366.7 to 462.2 ps
   * - setup, SS (global-route parasitics)
     - -443.1 ps / -294.6 ns
     - -648.4 ps / -340.1 ns
   * - hold, FF
     - -258.2 ps / -110.5 ns
     - -294.0 ps / -132.7 ns
   * - clock gate enables failing
     - 68 of 124
     - 78 of 124

Spreading the logic made the wire 26% longer and every timing figure worse.
The register trees still come late (top flops on ``clock_flops`` at 829.8
to 1,097.0 ps at the slow corner), and the H-tree from the root to the
partition pins now takes 359.5 ps. Both changes were reverted. The cause of
the late trees, the register-tree nets that leave the spine, is not
addressed by lower cell density, and the next change has to give the clock
its tracks first.
