credit_bank routing through the band (r6)
=========================================

Detailed routing of run r5 stalled with 1,451 violations after 19 iterations
(about 10 minutes each by then). Its global route after the clock tree had
3,603 edges of overflow, half of them over S1 and S2 and half in the middle of
the band. We measured the placed database of that flow (run b1 below) before
changing anything.

Cause
-----

* The soft blockage covered each column up to the band, so the band held
  2,769 um2 of the 2,861 um2 of standard cells. Every net between the two
  halves of the band crosses the middle, and 1,215 to 1,477 nets crossed
  vertical cuts between x = 58 and 85 um, against about 1,390 horizontal
  tracks after the router's adjustments.
* The clock tree step added 1,798 hold buffers, 1,272 of them on scan
  inputs. Chains were stitched by location alone, so consecutive flops sat on
  different branches of the tree (the write buffer's eight gated entries lie
  interleaved bit by bit), and each hop saw the skew between branches. A
  typical hop at the fast corner: launch clock 135.8 ps, capture clock
  151.3 ps, 30.0 ps clock to QN, 8 ps uncertainty, 5.9 ps hold time and the
  10 ps margin, hence one 15 ps buffer.
* The global router's adjustment of 0.25 on every layer understated M4 and
  M5, which carry only SRAM pins and straps besides signals.

Fixes
-----

* The column blockage now stops 40 um below the band, and placement density
  is 0.65 (``COLUMN_OPEN_HEIGHT``, ``PLACE_DENSITY``).
* Chains keep the flops of one clock net together, ordered by location
  within it (``flow/common/scan_stitch.tcl``). Hold buffers fell to 408.
* Adjustments are 0.30, 0.25, 0.10 and 0.15 on M2 to M5.
* Global routing gets 40 rounds of congestion repair. After 15, one read-mux
  net between the columns was still routed over S1 and S2 (58 edges), and it
  cleared in round 17.

Runs
----

All runs used 4 threads. Overflow at placement comes from a global route of
the placed database with 15 rounds, without clock nets.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow, placed (0.25 / new adjustments)
     - overflow after the tree
     - hold buffers
     - setup / hold after the tree (ps)
   * - b1
     - flow of r5, whole columns blocked, density 0.70
     - 2,114 / 1,151
     - 3,658
     - 1,798
     - +2.5 / +9.9
   * - x1
     - no column blockage, density 0.60
     - 8,410 / 6,527
     - not run
     - not run
     - not run
   * - x2
     - columns open 40 um below the band, density 0.65
     - 1,493 / 761
     - 1,783
     - not counted
     - +0.3 / +10.0
   * - b3
     - x2, scan stitched by clock branch
     - not run
     - 59
     - 408
     - +1.1 / +10.0
   * - b4
     - b3, and every gate with a net into the other column moved into the
       band
     - not run
     - 8
     - not counted
     - +0.0 / +9.7

Detailed routing, violations after each iteration:

.. list-table::
   :header-rows: 1

   * - run
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - later
   * - r5
     - 23,858
     - 11,232
     - 10,300
     - 5,675
     - 4,444
     - 3,906
     - 1,451 after 19
   * - b3
     - 12,227
     - 4,651
     - 3,913
     - 789
     - 434
     - 252
     - 93 after 9, 14 after 13 to 15 (stopped)
   * - b4
     - 12,120
     - 4,938
     - 4,893
     - 1,811
     - 1,343
     - 1,030
     - 628 after 9 (stopped)

The 14 that were left in b3 were the read-mux net over S1 and S2, shorted
to the SRAM obstructions on M4, and a few spacing errors at the upper left
corner of column 2. The b4 rule moved the one-pair gates of that net into
the band at their own x, which piled them at the band's lower edge over
column 2, where the router then stalled.

Run r6 is b3 with 40 rounds of congestion repair, made by ``make
final-credit_bank`` (its databases up to the clock tree equal b3's, by the
flow's checksums). Global routing ended with no overflow after 20 rounds,
and detailed routing with one violation after 53 iterations (35 minutes).
The layout reached GDS, and ``signoff`` ran on it:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - drc, lvs, equiv, rtl, gatesim, grid, placement, macros, ir, power
     - pass
   * - routing
     - 1 M3 spacing marker, ``sram_address[15]`` at the upper edge of S2
   * - slack
     - setup -1,058 ps at SS (939 of 5,908 endpoints), hold -33 ps at SS on
       3 scan inputs
   * - electrical
     - 632 pins over the slew limit, 70 over capacitance

The setup and slew misses are the one-pair gates that b3 left low in each
column with a net to the other column. With the band free, the router took
those nets up one column, across and down the other (58.9 fF on the worst),
where placement estimates had a straight line. Placement and the clock tree
never saw it, because nothing was repaired after global routing.

Picture: ``runs/r6/credit_bank_routed.png`` (``make runs-picture-credit_bank
RUN=r6 PICTURE_STAGE=6_final PICTURE_NAME=routed PICTURE_RESOLUTION=0.2``).

Not committed
-------------

* Run b5 moved such a gate into the band above the mean x of its pins,
  spread over ten rows. Its tree ended at -0.04 ps setup and +9.5 ps hold,
  and global routing at no overflow, but detailed routing was slow to close
  at the upper left corner of column 2, where the ECC decoder's XOR trees
  for S2 and S3 sit at 83% to 92% of the area. It reached 16 violations after
  27 iterations and 8 after 43, and the 44th iteration was still running
  after 13 minutes when it was stopped. No layout or timing after routing exists
  from it, so the committed rule is still that of r6.
* A repair after detailed routing on extracted parasitics (setup, hold, slew
  and capacitance, then new guides and detailed routing of the touched
  nets) was tried on a copy of r6. With incremental global routing in a
  fresh session it ran for over 40 minutes without finishing. With a full
  global route instead, detailed routing crashed (segmentation fault, after
  "checkConnectivity break" on the 3,323 nets whose wires had been
  removed). Neither is in the flow.

The flow scripts of these runs differ from the committed ones only in the
settings named above. Scratch runs b1 to b4 and x1 and x2 are not kept.
