The top's M2 and M3 reserve at the spine's centre alone (r28)
=============================================================

Run r20 keeps half of M2 and 30% of M3 out of the global route over the
whole die, for the markers that run r18 left at the spine's centre. Run
r26 found the top's setup lost at global route on nets that the router
took round, most of them at x = 150 to 300 um, west of that centre. We
tried the same reserve in the spine's centre alone.

Change tried
------------

``flow/daphne_me/global_route.tcl`` with the die-wide values of
``setup.tcl`` (M2 0.20, M3 0.15) and a region of the spine's full height
and 50 um across at its centre::

  set_global_routing_region_adjustment {255 130.28 305 162.778} -layer M2 -adjustment 0.50
  set_global_routing_region_adjustment {255 130.28 305 162.778} -layer M3 -adjustment 0.30

Run: the global-route step from r23's tree database, with the step's
repair of run r27 in the same run; the figures below are read before that
repair, from ``5_1_grt_unrepaired.odb``. 5 threads on 5 cores of a
machine at load 25 to 40: the clock's own route took 41 min, the signals'
global route 18 min 40 s.

Tool lines
----------

The router's resources after the adjustments::

  Layer     Direction    Resources     Resources    Reduction (%)
  M2         Horizontal    1390315       1040371          25.17%
  M3         Vertical      1741615       5718036        -228.32%

M3 came out with 3.3 times the resources that it has without any
reserve, so the region adjustment of M3 gave the window's M3 edges far
more capacity than their tracks. The signals' route reported::

  M2             1005048        215352           21.43%             2 /  0 / 39
  M3             5675256        269108            4.74%             0 /  1 /  1
  M4             1088598        292950           26.91%             3 /  0 / 69
  M6             2218061        356619           16.08%             2 /  0 / 43
  Total         15224420       1423173            9.35%             7 /  1 / 152
  [INFO GRT-0018] Total wirelength: 946082 um

Of the 111 congested gcells in ``congestion.rpt``, 52 lie at x = 250 to
300 um, y = 140 to 160 um, and the rest at the same x in the channel
south and north of the spine.

Result before repair
--------------------

``setup_classes.tcl`` at the slow corner, global-route parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - r23 (r20's reserve on the whole die)
     - reserve at the centre
   * - setup WNS
     - -464.7 ps
     - -350.3 ps
   * - setup TNS
     - -75.1 ns
     - -30.2 ns
   * - failing endpoints
     - 754
     - 493
   * - path nets with over 50 um beyond their span
     - 278 of 2,811
     - 158 of 2,050
   * - context internals
     - 212, -464.7 ps
     - 131, -350.3 ps
   * - clock-gate enable
     - 45, -402.5 ps
     - 32, -190.2 ps
   * - crossbar registers
     - 217, -221.6 ps
     - 187, -164.8 ps
   * - book request skid
     - 99, -171.8 ps
     - 38, -116.1 ps
   * - fill link
     - 32, -128.9 ps
     - 53, -227.4 ps
   * - overflow
     - 12
     - 152
   * - wire length
     - 986,605 um
     - 946,082 um

Reading
-------

- A smaller reserve outside the centre gains 114 ps of worst slack and
  45 ns of summed slack at global route, 4.1% of wire, and 120 fewer
  nets taken round. The reserve over the whole die is a large part of
  r20's setup loss.
- The fill link got worse (-128.9 to -227.4 ps): its worst net, 66 fF
  over a 46 um span, crosses the congested centre.
- The result rests on a wrong M3 capacity in the window, and its
  overflow of 152 sits in and beside that window, where r18's detailed
  route failed. Its detailed route was not run.

The flow keeps r20's reserve over the whole die. A local reserve needs
another means than the region adjustment of this OpenROAD build, for
example a partial placement blockage over the window with the die-wide
values of ``setup.tcl``, and then a detailed route to judge it.
