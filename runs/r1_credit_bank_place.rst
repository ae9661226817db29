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

The global routing estimate behind that timing reports 9 overflowed edges
(4 on M2, 1 on M3, 4 on M4) out of 1.2 million, all in the band above the SRAMs.

The partition meets the placed-timing target (within 59 ps of the period) with
61 ps to spare. The worst paths are the write-buffer drain into the far SRAM and
the SRAM read select into B2; the same-pair loop is not among the ten worst.
The clock tree, routing and hold were not run here.

.. image:: r1/credit_bank_placed.png
   :width: 50%
