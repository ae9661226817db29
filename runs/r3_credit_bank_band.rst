credit_bank routing over the SRAMs (r3)
=======================================

The first partition placement (r1) met timing but its global routing estimate
overflowed by 9,396. A global route of r1's clock-tree database (30 iterations,
``make do-5_1_grt``) still ended with::

   [INFO GRT-0096] Final congestion report:
   M2              298148        103144           34.59%             1 /  0 / 4785
   M4              291910         83932           28.75%             1 /  0 / 1945
   Total          1226515        371467           30.29%             2 /  0 / 6730
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflowed edge lay over S1 and S2, at all heights from 0 to 85 um, and
the nets named there were the SRAM read data. The SRAMs block M2 to M4, so a
net between the logic columns can only cross in the band above them, yet the
router routed the read data of S0 and S1 straight across to read-mux gates
that global placement had put low in the other column or in the middle of the
band. The router's pattern routes go straight across when the detour through
the band costs as much wire, and it cannot repair them afterwards.

Diagnosis
---------

We traced pins of the congested nets on the placed databases:

* Synthesis already pairs the read mux: each gate takes the data of S0 and
  S1, or of S2 and S3. The placer put the S2 and S3 gates above the middle of
  the band, next to the ECC decoder, so their inputs ran over S2.
* Write data and the SRAM address reach all four SRAMs. The placer's timing
  repair buffered them with one buffer low in each column, and the Steiner
  tree between those buffers crosses at the pin height.

Fixes, in the order tried
-------------------------

All runs start from the same synthesized netlist and stop after detailed
placement; the figures come from the placement timing report and its global
routing estimate (10 iterations).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - overflow
   * - r1
     - as placed before
     - +61.3
     - 9,396
   * - p1
     - hard blockage over both columns below the band, density 0.70
     - detailed placement failed (346 cells)
     -
   * - p2
     - partial blockage of 25% instead
     - detailed placement failed (101 cells)
     -
   * - p3
     - soft blockage over the columns
     - +84.9
     - 2,858
   * - p4
     - p3, and gates that join both pairs moved into the band after global
       placement
     - -163.7
     - 2,088
   * - p5
     - p4 without the blockage, density 0.60
     - -229.9
     - 2,128
   * - p6
     - p4, and gates on one pair's pins kept over that pair's column
     - -49.7
     - 2,206
   * - p8
     - p6, and a gate that shares a net with a gate low in the other column
       also moved into the band
     - -119.9
     - 1,731
   * - p7
     - p6, and the write data and address nets that reach all four SRAMs
       split by a buffer above each column
     - -50.2
     - 2,241
   * - p9
     - p8 with the moved gates spread over the lower 12 um of the band
     - -129.3
     - 1,807
   * - p11
     - p7 again, the flow as committed
     - -50.2
     - 2,241

The hard and partial blockages left repair buffers on long column nets where
the detailed placer could not legalize them. The soft blockage and the moves in
``flow/credit_bank/band_cells.tcl`` (POST_GLOBAL_PLACE_TCL) cut the read-data
overflow to nothing; what is left is write data and the band's middle, where the
read mux, the ECC decoder and B2 meet. The negative slack after the moves is the
SRAM read path and the B1 mux select, which drive gates that now sit further
away; the clock-tree stage repairs setup.

The flow keeps the soft blockage, the moves of p7 and a placement density of
0.70, since p8 and p9 took a fifth off the overflow but 80 ps off the read
path. Global routing finishes with the remaining overflow
(``-allow_congestion``) for detailed routing to clear, without repair or
antenna repair at that stage, whose reroutes stopped on the overflow. Runs p1 to p9 were made
in scratch folders; only the committed flow files rebuild them. Not tried: an
RTL change that registers the read data or the write data per SRAM pair, which
would add a cycle to the bank pipeline.
