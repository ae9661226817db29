daphne_me rebuilt with the clock routed first (r15)
===================================================

The top was built again from synthesis with the committed settings of
commit b715d01: synthesis keeps the RTL's state encoding (``-nofsm``, see
run r12), the partition views are those of run r11's routed database, and
the global-route step now routes the clock nets before the signals
(``flow/common/clock_first.tcl``). Every step ran on 8 threads, pinned.
The run is judged at global route first, then after detailed routing,
GDS and sign-off.

Cause
-----

In run r10 the top's register trees came 150 to 290 ps late because their
upper nets, competing with the signals for the spine's horizontal tracks,
left the spine over the partitions. The same clock nets routed alone put
95.7% of the top flops within 40 ps of the partition registers (run r10,
scratch session). Two ways of routing the clock ahead of the signals had
failed there (incremental routing of held-back signals, and region
adjustments).

Change
------

``clock_first.tcl`` is sourced before the global route and before the
detailed route:

* Before the global route, every signal net is made special, the clock
  nets are routed globally and then in detail, alone
  (``CLOCK_ROUTE_END_ITERATION`` = 20; r15's clock reached 0 violations in
  four iterations: 4,014, 25, 9, 0). Each clock net's wire is copied, segment
  by segment, via by via and patch by patch, into special wires of the same
  net; the clock nets are made special, the signals ordinary again, and the
  clock guides are written to ``5_1_clock_guides.txt``. The global router
  takes special wires out of its capacity, so the signals are routed around
  the finished clock.
* The flow's ``pin_access`` in the global-route step is skipped. With the
  clock nets special it stopped in a trial on r12's tree database::

     Signal 11 received
      2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
      3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

* Before the detailed route, the copies are removed and the clock nets are
  ordinary nets again with their wires and guides; the detailed router
  keeps wired nets through its first iterations.

``report_clock.tcl``, run alone on a global-route database
(``CLOCK_DATABASE``), does the same restore in memory, so that the router's
parasitics cover the clock. Inside the step the clock nets are special
wires without parasitics, and the step's own clock report (partition pins
at 88.1 ps, no wire) does not describe the clock.

Results at global route
-----------------------

``report_clock.tcl`` on r15's ``5_1_grt.odb`` (router parasitics, clock on
the guides of its own route), against run r10a (committed settings then,
its own synthesis and views of the partition's tree database):

.. list-table::
   :header-rows: 1

   * - figure
     - r10a
     - r15
   * - partition clock pins, slow
     - 244.3 to 416.8 ps, skew 172.5 ps
     - 260.6 to 267.8 ps, skew 7.3 ps
   * - top flops, slow
     - 540.2 to 873.7 ps, mean 617.7 ps, skew 333.5 ps
     - 629.6 to 739.6 ps, mean 663.9 ps, skew 110.0 ps
   * - top flops within 40 ps of the partition registers, slow
     - 54.0%
     - 96.9% (partition registers at 265.4 + 379.0 = 644.5 ps)
   * - same, fast
     - not recorded
     - 90.7% (partition registers at 182.7 + 253.4 = 436.1 ps)
   * - setup, slow (WNS / TNS)
     - -443.1 ps / -294.6 ns
     - -184.4 ps / -34.8 ns; 46 of 124 clock gate enables failing, worst -139.5 ps
   * - hold, slow / fast (WNS)
     - not recorded / -258.2 ps (TNS -110.5 ns)
     - -22.6 ps / -25.4 ps (TNS -0.08 / -0.38 ns)
   * - clock slew
     - 341.2 ps worst, 1,520 pins over 60 ps
     - 308.3 ps worst (``u_book_port.open_price_q[30]``), 1,629 pins over 60 ps
   * - overflow
     - 0
     - 2 (M6)

The run differs from r10a in three ways, so the table does not isolate the
clock-first change: a new synthesis (44,690 cells with ``-nofsm``), a new
placement and tree, and partition views with a clock path of 379.0 ps
(routed r11) instead of 258.2 ps (r11's tree). The spread of the partition
pins and of the top flops, and the share within 40 ps, are what the
clock-first route was for; both now come close to what the clock routed
alone gave in run r10.

Still missed at global route: the register trees land at 644.5 ps from the
port at the slow corner (top flops up to 739.6 ps), over the 595 ps
insertion limit, because the partition's own tree path is 379.0 ps; setup
into the clock gates' enables; and the clock slew on 1,629 pins.

Detailed routing
----------------

The router's first run of r15 (8 threads, ``DETAILED_ROUTE_END_ITERATION``
= 3) ended with 4,201 markers, but the session closed during its antenna
check and its database was lost. It was run again from ``5_1_grt.odb`` on
12 threads, pinned, with the cap at iteration 12. Iterations 0 to 3 gave
the same counts as at 8 threads. An earlier version of this record put the
4,201 after iteration 2; it is the count after iteration 3.

.. list-table::
   :header-rows: 1

   * - iteration
     - r12
     - r15
     - r15 time (min)
   * - 0
     - 60,290
     - 60,228
     - 22
   * - 1
     - 27,615
     - 14,283
     - 20
   * - 2
     - 25,710
     - 11,077
     - 10
   * - 3
     - 11,341 (end)
     - 4,201
     - 11
   * - 4 to 8
     -
     - 2,533, 1,750, 1,339, 1,080, 902
     - 6 to 7 each
   * - 9 to 12
     -
     - 707, 339, 238, 171
     - 7 to 13 each

The step took 2 hours 22 minutes (peak 12.3 GB). Fill, the final report and
the GDS merge then took 12 minutes on 4 threads.

.. image:: r15/daphne_me_routed.png

The wires over the inner partitions are spine nets on M6 and M7, the
layers that pass over the partitions, as in r12.

Sign-off
--------

``signoff run signoff/daphne_me.toml -j 12 --record`` on r15's GDS, with
the partition of run r11, took 51 minutes::

   SIGNOFF FAIL daphne_me (not signed off): 17 passed; failed: gatesim,
   rtl, macros, power, ir; open: routing, drc, lvs, slack, clocks,
   electrical, levels

gatesim, macros, power and ir fail only because their pending rows no
longer match a miss: the gate-level bench passes on the synthesized and the
final netlist, the partition views match those of its routed database, and
power (231.4 mW at TT on the workload) and IR drop (VDD 1.24%, VSS 2.43%)
ran for the first time at the top.

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - r15
   * - setup, SS (WNS, endpoints)
     - -444.1 ps, 2,605
     - -313.1 ps, 1,051 of 23,362 (TNS -102.9 ns)
   * - setup, TT
     - -100.0 ps
     - met
   * - hold, FF (WNS, endpoints)
     - -215.2 ps, 1,746
     - -63.7 ps, 620
   * - pins over the slew limit, SS
     - 736
     - 710 (worst 814 ps)
   * - clock slew, TT
     - 348 ps, 1,358 pins over 60 ps
     - 274.6 ps, 1,640 of 11,254 pins
   * - port skew, SS
     - 216 ps, 9 of 507 registers
     - 86.8 ps, 7 of 508 registers (limit 58.8 ps)
   * - router markers
     - 11,341
     - 171
   * - deck DRC markers
     - 1,631
     - 33 (M4.AUX.3 11, M4.S.1 10, M4.S.2 6, M5.S.2 4, V4.S.1-2-3 2)
   * - LVS shorts
     - 512
     - 28

The worst setup path runs from ``u_cfg_engine.cfg_req_valid`` to
``u_screen_xbar.g_bank[4].rate_n[14]``: 1,350 ps of data path, of which
the buffer chains of long spine nets take about 750 ps (151 ps into one
buffer with 1.6 fF of load, 263 ps of slew at the end point). The worst
hold paths run from ``scan_in`` ports to scan inputs of the contexts.

The ``rtl`` check fails for the first time: 2,167 of 11,222 registers'
next states, 5 outputs (``bk_req_data``) and the reset pins of banks 1 to 7
differ from the RTL. It finds no partner for 67 RTL registers (first
``u_screen_xbar.response_tag[4]``) and 60 unnamed netlist registers
(first ``_74603_``). ``equiv`` (final against synthesized netlist) passes,
and so does the gate-level bench on both netlists. Synthesis merged the
eight ``bank_reset_n`` registers into one, as it did in r12. The same
``signoff`` version passes r12's final netlist, synthesized with the
one-hot recoding, in a run of ``--only rtl`` (pending row aside), so the
miss comes with the ``-nofsm`` synthesis. The cause has not been
found; synthesis that keeps the register names (the ``signoff`` manual
suggests ``splitnets`` and ``rename -wire`` ahead of flop mapping) would
make the matching clearer.

Flat run and own checks
-----------------------

``make flat-timing`` (both final netlists, each instance's SPEF):

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - r15
   * - insertion delay, slow / fast
     - 858.8 / 601.1 ps
     - 782.8 / 527.1 ps
   * - skew over both levels, slow / fast
     - 389.8 / 294.4 ps
     - 291.2 / 199.3 ps
   * - setup, func slow
     - -444.1 ps
     - -313.1 ps
   * - hold, func fast
     - -215.2 ps
     - -76.4 ps
   * - hold across partition ports, fast (func / shift)
     - fails in 8 instances, worst -170.3 ps
     - fails in 3 / 7 instances, worst -5.0 / -23.8 ps

The top's flops arrive at 651 to 783 ps (slow) and the partitions' at 492
to 719 ps. ``make ir-sum`` passes (VSS 2.43% + 0.16% = 2.59%, limit 3%),
``make slvt-share`` passes (top 7.3%, overall 14.3%) and ``make
hold-buffer-area`` passes (top 6.42%).

Route ECO
---------

``make route-eco-daphne_me`` on the routed database (8 threads) read the
extracted setup and hold as -313.1 and -50.3 ps and stopped in setup repair
after 400 iterations::

   [WARNING GRT-0304] Fail to restore routing segments from guides for net
   _02675_. The following pins are not covered: ...
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed.
   (153, 277) usage=65534 limit=3300

The usage of 65,534 is an edge count that went below zero in the
incremental global route, after routes were loaded from guides that do not
cover every pin. Before this run the ECO could not have routed at the top at all, since
the top's ``setup.tcl`` makes the incremental route a no-op;
``route_eco.tcl`` now calls the router under the name that file keeps.
The GRT-0228 stop is not solved, so r15 has no route ECO.

Files: ``flow/common/clock_first.tcl``, ``flow/daphne_me/config.mk``
(``PRE_GLOBAL_ROUTE_TCL``, ``PRE_DETAIL_ROUTE_TCL``,
``CLOCK_ROUTE_END_ITERATION``), ``flow/daphne_me/report_clock.tcl``.
Report: ``make clock-report-daphne_me`` (log ``clock_grt_alone.log``).
