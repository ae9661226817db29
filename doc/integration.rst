Daphne-ME integration notes
===========================

The core ``daphne_me`` is one hard block of the FX venue chip. It sits
between the order sequencer (north), the book engine (west) and the
drop-copy publisher (east), and takes the AHB-Lite bus, the clocks, the
resets and scan from the south. Inside it, eight ``credit_bank`` partitions
stand in two rows of four around a horizontal spine of top logic. The
figures below are read from run r23, ``make signoff`` from a clean
checkout at commit 3a15e2f, whose layout equals that of runs r19 (partition)
and r20 (top) to the last digit read. Ports and registers are specified in
the interface note, and the design itself in the design plan.

The chip receives from that build the GDS (``6_final.gds``, partitions
merged), the DEF (``6_final.def``), the netlist (``6_final.v``), the SPEF
(``6_final.spef``) and the SDC (``constraints/daphne_me.sdc``). The flow
writes no LEF abstract and no Liberty model of the top (see Open items).


Outline and edges
-----------------

The die is 586.116 um by 293.058 um (171,766 um2), with the core area 1.08
um inside it. The outline is derived in the design plan (section Outline at
freeze).

.. list-table:: Outline as built (run r23)
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Place
   * - South row, banks 0 to 3 (R0)
     - x = 5.184, 152.064, 298.944 and 445.824 um, y = 5.0 to 130.28 um
   * - North row, banks 4 to 7 (MX)
     - same x, y = 162.778 to 288.058 um
   * - Partition outline
     - 135.108 um by 125.28 um, port edge toward the spine
   * - Spine
     - y = 130.28 to 162.778 um (32.498 um)
   * - Channels between partitions
     - 11.772 um, three in each row
   * - Margins
     - 5.184 um west and east, 5.0 um south and north

Top signals use M2 to M7, and only M6 and M7 pass over the partitions. M8
and M9 hold the bump straps (section Power grid and bumps). No chip signal
is routed over the block.


Pins
----

Each interface leaves on the edge of its neighbour (``flow/daphne_me/pins.tcl``).
The pin placer puts the pins inside those regions for wire length, so the
bits of a bus are not in order along the edge. From y = 76.56 um up, for
example, the book pins begin with ``bk_req_data[101]``, ``[102]``,
``[104]`` and ``[105]``. The place of every pin is in the PINS section of
the DEF. Signal pins are 0.069 um by 0.032 um (M6) or 0.032 um by 0.069 um
(M7) and sit at 0.128 um pitch within a group. ``clk`` is 0.064 um by 0.5 um and FIXED, and
the other pins are PLACED.

.. list-table:: Pins by interface (run r23)
   :header-rows: 1
   :widths: 28 9 8 43 12

   * - Ports
     - Edge
     - Layer
     - Span along the edge (um)
     - Pins
   * - ``ord_*``
     - north
     - M7
     - x = 283.41 to 297.62 (112 pins), 350.86 to 353.04 (18)
     - 130
   * - ``bk_req_*``
     - west
     - M6
     - y = 76.56 to 196.62, mostly 76.56 to 82.83 (50) and 178.32 to
       196.62 (48)
     - 130
   * - ``bk_quote_*``
     - west
     - M6
     - y = 115.73 to 179.73, mostly 133.90 to 151.82 (105)
     - 137
   * - ``fill_*``
     - east
     - M6
     - y = 96.66 to 196.50, mostly 177.55 to 196.50 (108)
     - 130
   * - ``ahb_*``
     - south
     - M7
     - x = 233.10 to 233.36 (3), 342.03 to 353.04 (87)
     - 90
   * - ``clk``
     - south
     - M7
     - x = 293.136, in the centre channel
     - 1
   * - ``hclk``, ``scan_mode``, ``rst_n``, ``hresetn``
     - south
     - M7
     - x = 312.59 to 312.98
     - 4
   * - ``scan_en``
     - south
     - M7
     - x = 273.17
     - 1
   * - ``scan_in``, ``scan_out``
     - south
     - M7
     - x = 66.58 to 519.70, eight pins under each partition column and the
       top chains near x = 292 to 306
     - 80
   * - ``VDD``, ``VSS``
     - top face
     - M9
     - 1.6 um straps over the whole height, 36 of VDD and 33 of VSS
     -


Power grid and bumps
--------------------

The grid is built by ``flow/daphne_me/pdn.tcl``. The bump map of the chip
was not given, so the block assumes one, and its IR figures hold for that
map only.

.. list-table:: Top grid as built (run r23)
   :header-rows: 1
   :widths: 16 30 54

   * - Layer
     - Straps
     - Use
   * - M1, M2
     - 0.018 um rails at 0.54 um
     - standard cell rows
   * - M5
     - 0.12 um at 5.4 um pitch
     - top cells, stopped at the partitions' 1 um halo
   * - M6
     - 0.288 um at 5.4 um pitch
     - drops onto the partitions' M5 supply straps (M5 to M6 vias)
   * - M7
     - 0.544 um at 10.8 um pitch
     -
   * - M8, M9
     - 1.6 um, three per rail under each row and column of pads, 5.6 um
       apart
     - bump straps

Bump pads are 16 um squares on M9. VDD pads are centred at x = 25 + 50i and
y = 25 + 50j um, VSS pads at x = 50 + 50i and y = 50 + 50j um, and pads that
would overhang the die are left out. That gives 72 VDD pads (12 by 6) and 55
VSS pads (11 by 5). Sign-off feeds each pad at nine points on the straps
under it (``make bump-sources`` writes them into the top's sign-off
configuration).

.. list-table:: Power and static IR drop at 0.7 V
   :header-rows: 1
   :widths: 50 30 20

   * - Figure
     - Value
     - Run
   * - Power of the block on the workload
     - 230.8 mW, of which 8 x 27.34 mW in the partitions
     - r23
   * - Current per rail, per pad on average
     - 330 mA, 4.6 mA per VDD pad and 6.0 mA per VSS pad
     - r23
   * - Top drop by ``signoff``, VDD and VSS
     - 1.21% and 2.68% (18.8 mV at ``u_bank_4``), limit 2.5%
     - r23
   * - Top drop with each partition's current along its straps (``make
       ir-top-spread``)
     - VDD 0.671%, VSS 0.810%
     - r23, r24
   * - Partition drop, VDD and VSS
     - 0.130% and 0.120%, limit 0.5%
     - r23
   * - Both levels summed (``make ir-sum``)
     - VDD 1.343%, VSS 2.802%, limit 3%
     - r23

``signoff`` feeds each partition's current into the centre of each of its
supply straps, which puts the 2.68% on VSS. Run r24 traced it, and the
'tool:' row of ``signoff/pending`` carries it.


Clock
-----

``clk`` enters at x = 293.136 um on the south edge, in the centre channel.
A buffer 3 um inside the edge takes the port and drives 146.5 um up the
channel to the root buffer at (293.1, 146.5) um in the centre of the spine.
From there an H-tree of BUFx12f buffers runs along the spine with branches
of 146.9 um and 73.4 um, and the last 16.5 um reach the clock pin at the
centre of each partition's port edge. The top's registers hang on taps of the
root, and their arrival was set to the partitions' registers at the slow
corner after the tree (``flow/daphne_me/clock.tcl``). ``hclk`` enters at x =
312.59 um and has its own tree. The arrivals below are late ones, from the
flat run of both final netlists with each instance's SPEF and from the
sign-off runs of the two levels.

.. list-table:: Clock arrival from the ``clk`` pin (run r23)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Point
     - Slow
     - Fast
     - Source
   * - Partition clock pins
     - 296.0 to 331.4 ps
     - 216.0 to 244.3 ps
     - flat timing
   * - Partition pin to the partition's registers, mean
     - 263.6 ps
     - 151.1 ps
     - partition sign-off
   * - Mean at the top's registers, which the port budgets count from
     - 548.8 ps
     - 344.0 ps
     - top sign-off
   * - Latest register (insertion delay), limit 595 ps
     - 682.5 ps
     - 465.5 ps
     - flat timing
   * - Skew over both levels, limit 100 ps
     - 198.6 ps
     - 140.7 ps
     - flat timing

The mean at the typical corner is 416.4 ps. On ``hclk`` the mean arrival is
195.1 ps (slow), 156.5 ps (typical) and 135.1 ps (fast). The chip must clock
each neighbour's port registers at the block's mean arrival, or the
difference comes off the port budgets below.


Resets
------

``rst_n`` and ``hresetn`` are active low and may be asserted and released
at any time. Each goes straight to the first flop of its own two-flop
synchronizer (``u_core_reset_sync`` on ``clk``, ``u_bus_reset_sync`` on
``hclk``, placed near (361, 143) um), so both edges take effect through the
clock. The clocks must therefore run while a reset is low. The SDC bounds
each reset pin to its synchronizer by one period of its clock without clock
latency, with slack of 1,017.8 ps on ``rst_n`` and 3,845.1 ps on
``hresetn`` at the slow corner (run r23).

The minimum lengths are 40 ``clk`` cycles for ``rst_n`` and 8 ``hclk``
cycles for ``hresetn``, derived in the design plan (section Resets). The
synchronized core reset reaches each partition through a flop of its own
(``bank_reset_n``), so the banks leave reset two ``clk`` cycles after the
top. In run r23 synthesis had merged those eight flops into one at (322.7,
158.8) um, up to 285 um from the bank pins that it drives. The RTL now keeps
them apart, so that each can be placed at its bank. In run r41 five of the
eight stand within 26 um of their bank's ``rst_n`` pin, and
``bank_reset_n[3]``, ``[5]`` and ``[7]`` stand 304, 184 and 80 um from
theirs (Manhattan distance from the flop's origin to the pin); the flow
gives these flops no placement of their own.

With ``scan_mode`` at 1 both synchronizers are bypassed.


Scan
----

.. list-table:: Scan chains (run r23, ``make scan-shift-daphne_me``)
   :header-rows: 1
   :widths: 18 14 68

   * - Chains
     - Clock
     - Content
   * - 0 to 31
     - ``clk``
     - chain 4p + k is chain k of partition p, 666 flops each
   * - 32 to 38
     - ``clk``
     - the top's 10,965 flops, about 1,567 a chain
   * - 39
     - ``hclk``
     - the top's 291 flops of the bus domain

The block holds 32,568 scan flops. In ``func`` mode ``scan_en`` and
``scan_mode`` are held at 0, and in ``shift`` mode both at 1, with both
clocks at 100 MHz. The scan ports have half the period of their chain's
clock outside the block (588 ps in ``func``, 5 ns in ``shift``), and the
functional ports keep their budgets in ``shift``. The top chains are
stitched in placement order after global placement, so the chain order
comes from the netlist of the build, not from the RTL.


Port budgets
------------

The functional ports are registered at the boundary, and ``bk_req_ready``
and ``fill_ready`` also drive the enables of the clock gates of their skid
registers. The budget is the part of the period left
outside the block, on the path from a neighbour's register to the pin or
from the pin to a neighbour's register. It counts from the mean clock
arrival at the block's registers (section Clock), at each corner. The minimum
delay is 0, so inputs must hold until that edge and the neighbour's hold
time must be met at it. The SDC assumes a BUFx4 driving each input and 4 fF
on each output.

.. list-table:: Budgets the neighbours must meet (``constraints/daphne_me.sdc``)
   :header-rows: 1
   :widths: 14 9 17 14 46

   * - Ports
     - Clock
     - Outside, in and out
     - Inside
     - Measured at the block's side (run r23, sign-off)
   * - ``ord_*``
     - ``clk``
     - 530 ps
     - 611 ps
     - setup +297.5 ps (slow); hold -31.5 ps (fast) on ``ord_data[105]``
   * - ``bk_*``
     - ``clk``
     - 765 ps
     - 376 ps
     - setup -43.1 ps (slow) on ``bk_req_ready``, +87.4 ps on
       ``bk_quote_data``, +93.9 ps on ``bk_req_data``; hold -1.0 ps (fast)
       on ``bk_quote_data`` and ``bk_quote_ctx``
   * - ``fill_*``
     - ``clk``
     - 590 ps
     - 551 ps
     - setup +26.5 ps (slow) on ``fill_data[15]``, +29.4 ps on
       ``fill_ready`` (flat timing); hold +103.6 ps (fast)
   * - ``ahb_*``
     - ``hclk``
     - 1,600 ps
     - 2,365 ps
     - setup +1,633.2 ps (slow); hold +25.5 ps (fast)
   * - ``scan_in``, ``scan_out``
     - chain's
     - half the period
     -
     - hold -23.9 ps (fast) on ``scan_in[33]``
   * - ``rst_n``, ``hresetn``
     - own
     - no budget
     -
     - bounded by one period to the synchronizer (section Resets)

The inside column is the period less the budget and the 35 ps of setup
uncertainty. The book engine launches late, to save a walk cycle, so the
book link leaves only 376 ps inside the block at each end. The quote beat
and ``bk_req_valid`` fit in it, but ``bk_req_ready`` also drives the enables
of the clock gates of the request skid register and misses by 43.1 ps at
the slow corner. The hold misses on ``ord_data``, the quote link and the scan
inputs are inside the block, under the top's hold row in ``signoff/pending``.


What rests on the typical-only SRAM views
-----------------------------------------

The kit's ``fakeram_256x128`` has a Liberty view at the typical corner only,
and its GDS cell is empty. The following figures are therefore estimates:

- All SRAM timing at the slow and fast corners is the typical table with
  twice the derate (10% early and late). This covers the partition's setup
  miss on the write data into S2, the about 50 ps of hold on each of
  the 552 SRAM inputs of a partition, and the 218 ps clock to read data that
  leaves about 870 ps of B1.
- SRAM power is the view's 2.42 mW per macro plus the 4 mW per macro that
  the sign-off configuration adds, 25.7 of each partition's 27.34 mW and
  205 of the block's 230.8 mW (run r23). The IR drop figures follow from it.
- DRC and LVS saw the SRAMs as empty cells. The chip's real memory, with its
  own pins, blockages and supply hook-up, replaces them at integration.


Open items
----------

The block is not signed off. Run r23 says SIGNOFF OPEN at both levels, every
miss under a row of ``signoff/pending``:

- Top setup -528.3 ps at the slow corner, 1,089 endpoints, on nets that the
  global route took round; the top has no repair after global route. Hold
  -31.5 ps at the fast corner.
- Top slew (1,099 pins over the limit at the slow corner) and clock slew
  (279.2 ps at the typical corner against 60 ps).
- Partition setup -272.4 ps at the slow corner on the write data into S2,
  7 router markers at S2's pin edge, 318 pins over the slew limit.
- Insertion delay 682.5 ps against 595 ps and skew 198.6 ps against 100 ps
  across both levels, and hold across the partition ports -0.8 ps in
  ``u_bank_1`` at the fast corner (flat timing).
- The top's VSS drop by ``signoff``, 2.68% against 2.5% (a 'tool:' row;
  our own check reads 0.810%).

Further items for the chip:

- The pins are PLACED by the pin placer of each build and move with the
  placement. They must be fixed before the chip takes them.
- The flow writes no LEF abstract and no timing model of the top. The chip
  has to abstract the block from its DEF and time it flat.
- The bump map is assumed (section Power grid and bumps).
- Across the partition ports the flat run of r23 misses setup by 347.9 ps
  (``u_bank_4``) and 332.2 ps (``u_bank_0``), from ``rsp_tag`` and
  ``rsp_valid`` through the tag compare into the configuration response
  register, whose logic the placer put about 300 um from those banks
  (design plan, section Partition port budgets).
- Only the ``func`` and ``shift`` modes are timed. Capture with
  ``scan_mode`` at 1 and ``scan_en`` at 0 is not a mode of the SDC.
- Throughput scaled to 16 contexts is optimistic, since every walk costs
  one END beat on the quote link (design review, later finding).
