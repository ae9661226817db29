credit_bank placement (r1)
==========================

``make detail-place-credit_bank`` on the floorplan of the specification: the four
SRAMs along the south edge as S0 (MY), logic column, S1 (R0) and S2 (MY), logic
column, S3 (R0), halos of 2 um on the pin sides and 1 um elsewhere, ports on the
north edge, scan flops swapped in after the floorplan and four chains stitched by
location after global placement.

From ``reports/3_place_summary.txt``::

   setup WNS 61.3 ps
   setup TNS 0.0 ps
         61.3  b1_kind[2]$_DFF_P_/QN -> u_sram_3.u_macro/wd_in[100]
         70.1  b1_sram[0]$_DFF_P_/QN -> b2_corrected$_DFF_P_/D
         94.5  scan_en -> b2_addr[6]$_DFF_P_/SE
        114.0  u_sram_0.u_macro/rd_out[10] -> b2_lines[46]$_DFF_P_/D
   cells 20726, standard cell and tap area 2836 um2
   utilization 51.6%
   SLVT 11.2% of cells

The global routing estimate behind that timing reports a total overflow of 9,396
(6,930 on M2, 2,465 on M4). Of the 645 nets that cross between the two logic
columns, 392 have every pin below the band above the SRAMs, and the router sent
them straight over the SRAMs, where M2 to M4 have no capacity, instead of up
through the band. The columns beside S0's and S3's pins are nearly empty: the
shared 4:1 read mux and the shared write data pull all SRAM traffic to the
middle. A first 2:1 read mux and a write-data register per SRAM pair would let
each column serve its own two SRAMs; that RTL change has not been made.

The partition meets the placed-timing target (within 59 ps of the period) with
61 ps to spare. The worst paths are the write-buffer drain into the far SRAM and
the SRAM read select into B2; the same-pair loop is not among the ten worst.
A clock-tree run on this placement (``make cts-credit_bank``) gave setup
WNS +16.6 ps and hold +9.6 ps at the fast corner after 2,040 hold buffers (4.8%
of cell area). Hanging the SRAM clock pins on a leaf net first made them 250 ps
late, so every SRAM input needed hold buffers and setup failed by 18 ps; each
SRAM now gets its own buffer, tapped on the ungated tree no later than the
earliest flop that drives it. Skew between gated and ungated flops is still
217 ps (latency 129 to 346 ps) against the 40 ps share of the partition.
Routing was not run.

.. image:: r1/credit_bank_placed.png
   :width: 50%
