The top's setup misses by class and stage (r26)
===============================================

Run r23's top (the same as r20) misses setup by 528.3 ps at the slow
corner after routing. To see where each group of paths loses its slack,
we classed every failing endpoint of r23's databases at four stages with
``flow/daphne_me/setup_classes.tcl``. It reads a database with the SDC,
the slow and fast libraries and the layer RC of the flow, and times it at
the slow corner:

- ``3_place`` and ``4_cts`` on placement parasitics, as the flow's own
  timing reports do (clocks propagated after the tree);
- ``5_1_grt`` on the global router's guides, with the clock nets given
  back their own wires and guides from the clock-first route, as the
  clock report does;
- ``6_final`` with ``6_final.spef``.

Each failing endpoint takes the first class whose rule it matches:
clock-gate enable (an ICG endpoint), book request skid (a register of
``u_book_port.u_request_skid`` or a ``bk_req`` port), crossbar to bank
ports (a partition input driven from ``u_screen_xbar``), bank ports to
top (the start is a partition output), crossbar registers, fill link,
order link, context internals (start and end in the same walk context),
into contexts (the end in a context, the start elsewhere) and
configuration. Per class the script gives the count, the worst slack, the
summed slack and, on the worst path, the net with the most wire
capacitance together with its pin span. Over its span such a net would
hold about 0.17 fF/um. It also counts the nets of all failing paths whose
wire capacitance stands for more than 50 um of wire beyond their span,
by where they lie.

It runs on one database of the build at a time::

  make setup-classes-daphne_me CLASS_DATABASE=6_final.odb CLASS_SPEF=6_final.spef

The table goes to ``reports/<stage>_setup_classes.txt`` with the worst
path of each class, and every failing endpoint to
``reports/<stage>_setup_endpoints.txt``.

Classes by stage
----------------

Failing endpoints and worst slack (ps) at the slow corner:

.. list-table::
   :header-rows: 1

   * - class
     - placed
     - tree
     - global route
     - routed
   * - context internals
     - 0
     - 0
     - 212, -464.7
     - 285, -528.3
   * - clock-gate enable
     - 0
     - 2, -46.1
     - 45, -402.5
     - 50, -447.0
   * - order link
     - 0
     - 0
     - 14, -295.5
     - 14, -247.2
   * - crossbar registers
     - 0
     - 0
     - 217, -221.6
     - 376, -282.4
   * - into contexts
     - 0
     - 0
     - 125, -208.0
     - 188, -261.6
   * - book request skid
     - 0
     - 0
     - 99, -171.8
     - 159, -258.4
   * - bank ports to top
     - 0
     - 0
     - 9, -166.5
     - 19, -338.7
   * - fill link
     - 0
     - 0
     - 32, -128.9
     - 57, -294.3
   * - configuration
     - 0
     - 0
     - 1, -1.2
     - 74, -41.5
   * - crossbar to bank ports
     - 0
     - 0
     - 0
     - 0
   * - all (WNS, TNS)
     - 0 (+16.1 ps)
     - 2 (-46.1 ps, -0.06 ns)
     - 754 (-464.7 ps, -75.1 ns)
     - 1,222 (-528.3 ps, -110.7 ns)

The routed count is larger than the 1,089 endpoints of the sign-off run,
since the flow leaves the scan enable free and sign-off holds it low.

The longest net of each class's worst path:

.. list-table::
   :header-rows: 1

   * - class
     - global route
     - routed
   * - context internals, clock-gate enable, order link
     - ``_09193_`` (``g_context[8]`` ``held[39]``), 65.0 fF over 61 um
     - 64.6 fF
   * - crossbar registers
     - ``_16963_``, 62.2 fF over 119 um
     - 59.6 fF
   * - book request skid
     - ``net11014``, 43.3 fF over 114 um
     - ``net10660``, 51.1 fF over 133 um
   * - bank ports to top
     - ``net12998``, 40.0 fF over 118 um
     - 49.6 fF
   * - fill link
     - ``net12515``, 37.0 fF over 72 um
     - ``net10819``, 57.9 fF over 128 um

Reading
-------

- Placement meets setup and the tree leaves two clock-gate enables at
  -46.1 ps. Every class is lost at global route: 752 endpoints fail there
  that did not after the tree, and detailed routing adds 468 more and
  64 ps of worst slack, on the same nets.
- The losses are wire, not logic depth. The worst net, a flop output of
  three pins 61 um apart, carries 65 fF, about 380 um of wire. Of the
  2,811 nets on the failing paths at global route, 278 carry more than
  50 um of wire beyond their span, 178 of them in the spine and the rest
  in the channels between partitions. By the x of their centre: 19 at 100
  to 150 um, 93 at 150 to 200 um, 96 at 200 to 250 um, 57 at 250 to
  300 um and 13 further east. Most of them lie west of the 40 by 40 um
  window at the spine's centre (x = 260 to 300 um) where run r18's
  markers were. Routed, 573 of the 3,747 path nets carry more than 50 um
  beyond their span, 229 of them at x = 200 to 250 um.
- The reserve of half of M2 and 30% of M3 over the whole die (run r20)
  cuts the horizontal tracks of the whole spine, not just the centre, and
  the router then takes nets round. Which layers the detours use was not
  read.
  Runs r27 and r28 test the repair after global route and a reserve at
  the centre alone.
- No path from the crossbar into a partition port fails at any stage. The
  partition ports lose on the way out: ``rsp_tag`` and response data from
  the banks into the crossbar's registers (bank ports to top).
- The book request skid loses on the select path: a context's
  ``book_valid`` reaches the arbiter in the channel at x = 146 um (y = 175
  to 188 um), the select fans out from a buffer at x = 278 um to the
  request multiplexer at x = 291 um in the channel south of the spine
  (y = 112 to 117 um), and the multiplexer's output crosses back to the
  skid's input logic at x = 147 um, y = 87 um, deep in the west channel.
  Three nets of that path carry 40 to 44 fF over spans of 82 to 127 um.

The places of the book path's cells were read from r23's
``5_1_grt.odb``.
