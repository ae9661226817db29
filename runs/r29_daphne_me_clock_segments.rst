The top's clock by segment on run r23's routed databases (r29)
===============================================================

The plan gives the clock 60 ps from the port to the root, 170 ps from the
root to a partition pin and 300 ps from the pin to any flop or SRAM clock
pin, 530 ps in all against the 595 ps limit. The flat run of r20 and r23
reads 682.5 ps of insertion and 198.6 ps of skew at the slow corner, with
the partitions' registers at 484 to 620 ps. We split those arrivals into
the plan's segments to see where the time and the spread come from.

Method
------

``scripts/clock_segments.py`` writes both netlists from the routed
databases and reads them in ``sta`` as the flat run does (each partition
instance with its own copy of the partition's SPEF, the top's SDC, the
SRAM's doubled derate), one session a corner. It reports late rising
arrivals at the root buffer's input, at the loads of each partition's
clock port inside the partition, and at every flop and SRAM clock pin. A
hierarchical pin has no arrival of its own, so the pin's arrival is taken
as that at the port's loads less their wire delay in the partition alone,
read with its own SDC in a second session. It also lists the arrival and
slew at each trunk buffer's output. Run on r23's build (copied, 6 minutes
at 2 sessions)::

   python3 scripts/clock_segments.py --top-database build/daphne_me/results/6_final.odb \
     --partition-database build/credit_bank/results/6_final.odb \
     --top-spef build/daphne_me/results/6_final.spef \
     --partition-spef build/credit_bank/results/6_final.spef --out build/checks/clock_segments_r23

Segments
--------

Slow corner (SS), in ps. Each row pair of the two partition rows that
share a column (``u_bank_0`` and ``u_bank_4`` and so on) reads the same
to 0.2 ps, so one row stands for both.

.. list-table::
   :header-rows: 1

   * - placements
     - port to root (60)
     - root to pin (170)
     - pin
     - pin to flops (300)
     - pin to SRAM clock pins
     - registers from the port
   * - ``u_bank_0``, ``u_bank_4``
     - 80.4
     - 225.5
     - 305.9
     - 256.8 to 310.4
     - 210.8 to 222.9
     - 516.8 to 616.4
   * - ``u_bank_1``, ``u_bank_5``
     - 80.4
     - 228.9
     - 309.3
     - 256.8 to 310.5
     - 210.9 to 223.0
     - 520.2 to 619.8
   * - ``u_bank_2``, ``u_bank_6``
     - 80.4
     - 208.8 to 209.0
     - 289.2 to 289.4
     - 257.3 to 311.1
     - 211.5 to 223.6
     - 500.7 to 600.5
   * - ``u_bank_3``, ``u_bank_7``
     - 80.4
     - 193.5 to 193.6
     - 273.9 to 274.0
     - 255.8 to 309.5
     - 210.0 to 222.1
     - 483.9 to 583.5
   * - partition alone, its own SDC
     -
     -
     -
     - 256.1 to 309.8
     - 210.2 to 222.3
     -

Fast corner (FF): port to root 67.8 ps, root to pin 135.3 to 163.6 ps
(pins 203.1 to 231.4 ps, 28.3 ps apart), pin to flops 147.5 to 181.1 ps,
pin to SRAM clock pins 121.7 to 130.1 ps, registers 324.8 to 412.1 ps.
The top's flops read 557.0 to 682.5 ps (slow) and 341.2 to 465.5 ps
(fast).

Every placement is over its budget in all three segments at the slow
corner: the port to root by 20 ps, the root to pin by 24 to 59 ps and the
pin to the latest flop by 10 ps.

Where the spread comes from
---------------------------

The 135.9 ps over which the partitions' registers spread (483.9 to 619.8
ps) is the sum of two parts, with nothing left over:

* 35.4 ps between the partition pins (273.9 to 309.3 ps). At global
  route the same pins lay within 2.3 ps, at 269.4 to 271.7 ps (r20's
  clock report). The trunk's buffers read, at their outputs (arrival /
  slew, ps)::

     clock_entry 25.5/13.8, clock_root 127.9/80.7,
     clock_branch_1_0 256.5/57.6, clock_leaf_0 315.3/38.1, clock_leaf_1 319.3/40.3
     clock_branch_1_1 243.6/38.9, clock_leaf_2 297.7/39.3, clock_leaf_3 284.5/36.1

  The west half comes 12.9 ps after the east half at the branch buffers,
  and the leaves of each half differ by 4.0 and 13.2 ps. The whole
  H-tree lies along the spine at y = 146.5 um, since every branch point
  falls there: the routed database has the root net (293 um) and both
  branch nets (147 um each) on M4, the leaf nets on M3 and M5, and the
  entry (142 um) on M5. The plan put the trunk on M6 and M7; M4 has 1.7
  times the resistance of M6 per um in the platform's rules, and the
  trunk shares the spine with the densest signal wiring. The entry's
  slow edge at the root (167.6 ps) makes the root buffer take 47.5 ps.
* 100.5 ps inside each partition, between its SRAM clock pins (210 to
  224 ps after the pin) and its latest flops (311 ps). This is the
  partition's own tree, which keeps its SRAM clock pins at least 40 ps
  ahead of the flops that drive them: alone it reads 256.1 to 309.8 ps
  and 210.2 to 222.3 ps, within 1.3 ps of the flat run, so the edge that
  the top delivers at the pin changes nothing there.

The top's own flops run from 557.0 to 682.5 ps. The latest,
``g_context[2].u_context.screen_rate[8]``, is the far end of a leaf net of
``u_current_gate`` whose 18 flops span 60 by 66 um, from the centre
channel down into the spine; its pin reads 282.7 ps of slew, the 279.2 ps
of sign-off's clock slew at TT. The path to it has the root, two taps at
the root, four tree buffers, the gate (placed at x = 239 um beside its
enable logic, its first tree buffer 57 um away in the channel at slew 94
to 112 ps) and three more tree buffers.

Conclusions
-----------

* The trunk routed on M4 and M5 costs 20 ps from the port to the root and
  24 to 59 ps from the root to the pins, and its two halves split the
  pins by 35 ps: the trunk needs its own upper layers and a wider rule.
* The partitions' own spread of 100 ps (SRAM clock pins early by design,
  flops over 54 ps) is more than the plan's 40 ps inside a partition and
  cannot be balanced from the top. Without it the partitions would still
  spread over the 35 ps of the pins.
* The top's latest flops sit at the far end of long leaf nets below
  gates that stay beside their enable logic.

Run r30 takes these into the top's tree. Not checked here: hold, the
SRAM pins' margin against their drivers in the flat run, and the typical
corner.
