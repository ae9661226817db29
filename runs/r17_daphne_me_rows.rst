Rows clear of the partitions' halo (r17)
========================================

One change after run r16, from its IR report: the rows of the top end
1.3 um short of the partitions in y (``MACRO_ROWS_HALO_Y``; the partition
instance halos, which the row cutter reads, now come from
``MACRO_ROWS_HALO_X`` and ``MACRO_ROWS_HALO_Y``), commit 273e86a. The
cause is in the record of r16: the spine's top VDD rail lay 0.048 um
under the end of the M5 straps and took 8 via stacks where every other
rail read near it takes 109, and signoff read 4.24% of drop on it.

Run r17 is the top at commit cc747f0 against partition r11's views, with
``make final-daphne_me`` at 8 threads in a worktree whose
``build/credit_bank`` is r11's folder. Its synthesized netlist is r16's,
byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - r16
     - r17
   * - row sites after cutting (``ODB-0303``)
     - 2,045,478
     - 2,004,838 (2.0% fewer)
   * - VDD via stacks from M2 to M5 on the spine's rails (floorplan
       database)
     - 109 on the rails read below the top one at y = 161.73 um, which had 8
     - 109 on each rail read within about 1 um of the spine's edges
       (y = 131.76 to 132.30 um and 160.11 to 161.46 um)
   * - setup after detailed placement (ideal clock)
     - +62.3 ps
     - +12.7 ps, worst from context 8's ``screen_bank`` into the
       crossbar's rate register of bank 0
   * - setup after the tree and its repair
     - -71.5 ps, TNS -132 ps
     - -34.2 ps, TNS -61.3 ps, worst from the ``bk_req_ready`` port into
       the book port's skid clock gate enable
   * - hold after the tree, slow / fast; hold buffers
     - +10.1 / +9.0 ps; 7,204
     - +9.7 / +9.3 ps; 6,900
   * - tree step
     - about 24 minutes at 11 threads
     - 12 minutes at 8 threads

Global routing took 29 minutes at 8 threads. The step's own report
(``report_clock.tcl`` inside the step, clock nets without parasitics,
the same reading for both runs):

.. list-table::
   :header-rows: 1

   * - figure
     - r16
     - r17
   * - total overflow, wire length
     - 5, 907,702 um
     - 4, 937,718 um
   * - setup, slow (WNS / TNS)
     - -180.9 ps / -12.6 ns
     - -242.3 ps / -25.8 ns
   * - clock gate enables failing, worst
     - 18 of 124, -148.4 ps
     - 21 of 124, -213.5 ps
   * - hold, slow / fast (WNS)
     - -47.1 / -29.2 ps
     - -21.4 / -16.1 ps

The placement differs from r16's, so these figures move for that reason
as well as for the rows; they are not credited to the change, and setup
at global route is 61 ps worse than r16's. Detailed routing started after
this record was written. The IR drop is judged only by a sign-off run on
the routed layout, which r17 has not reached.

Detailed routing of r17 ended twice without a result: the first attempt
stopped with the machine, and the second, resumed from the saved
global-route database, was stopped after a minute so that the machine
could serve run r18, which carries the same rows change from a clean
checkout together with the partition that ``make signoff`` builds. r17
has no routed database and no sign-off run.
