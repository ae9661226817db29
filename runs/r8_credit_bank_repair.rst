credit_bank repair on global-route parasitics (r8)
==================================================

Run r6 routed the partition with no repair after the clock tree, and
sign-off found setup missing by 1,058 ps at the slow corner. Its global route
already read -967 ps (TNS -182.8 ns). We read the worst paths on the r6
global-route database before changing anything.

Cause
-----

* The read mux's last stage is a one-pair gate: an AOI221 on the data pins of
  S0 and S1 that also takes the AO22 of S2 and S3 from the other column. The
  band rule kept it low over its own column (``_22107_`` at y = 62.6 um), so
  the S2/S3 result ran up column 2, across the band and down column 1, and
  the mux output went back up to the ECC gates. The worst path carried 55 and
  37 fF on two single-fanout x1 gates, 234 and 803 ps of delay.
* Timing-driven placement had already buffered some of these nets. The band
  rule then saw an ECC gate low in column 2 (``_21956_``) joined only to a
  buffer in the band, not to the gate in column 1 behind it, and left it low.
* The SRAM clock taps were chosen on placement estimates with no margin. At
  global route S3's clock pin was reached at 382 ps, and the flops that its
  read data reaches at 258 ps, which cost the read paths 124 ps. The tap net
  (``clkbuf_leaf_5_clk``) drove all four SRAM buffers across 93 um.
* Nothing was repaired on global-route parasitics. The step's incremental
  reroute, once over 20 minutes in the congested band, takes about 15 s now
  that global routing ends with no overflow.

Fixes
-----

* ``SKIP_INCREMENTAL_REPAIR = 0``: the stock global-route step repairs
  design, setup and hold on its own parasitics. ``global_route.tcl`` frees the
  HB delay cells again after the step resets the dont-use list.
* ``band_cells.tcl`` raises a one-pair gate into the band when it also takes a
  net from the other column, looks through buffers and inverters when it
  tests for a crossing, and spreads moved gates over the band's first 24
  rows (327 gates raised, 250 moved).
* The split buffers on the shared SRAM inputs are BUFx4f. Repair with buffer
  removal took them out and drove all four SRAMs from one buffer (96 fF,
  1,087 ps of slew), so buffer removal is skipped.
* ``repair_after_tree.tcl`` tries each ungated tap from the latest down and
  takes the first whose estimated arrival at the SRAM clock pin is 40 ps ahead
  of the earliest flop that drives the SRAM, through a BUFx8.

Runs
----

All runs used 4 threads and started from r6's databases (e3 and e4 from its
clock-tree or placed database, the others from its I/O placement). Slacks
are at the slow corner on global-route parasitics, first as the step's
repair left them and then from the step's own final estimate, after its last
incremental reroute.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup after repair (ps)
     - final WNS (ps) / TNS (ns)
     - hold after repair (ps, fast)
   * - r6
     - no repair at global route
     - not run
     - -967 / -182.8
     - not run
   * - e3
     - r6's tree, repair at global route
     - -212.8
     - -214.5 / -22.2
     - -19.4 (BUFx2 only)
   * - e4
     - e3 with the SRAM taps 40 ps ahead
     - -233.0
     - -256.1 / -19.1
     - +3.8
   * - e6
     - e4 with one-pair gates raised and crossings seen through buffers
     - -13.4
     - -344.4 / -21.1
     - -37.1
   * - e7
     - e6 with the split buffers kept (dont_touch), HB cells at global route
     - -3.1
     - -254.6 / -18.7
     - +10.1
   * - e9
     - e7 with moved gates over 24 rows and buffer removal skipped
     - +0.3
     - -75.8 / -1.1
     - -51.9 on one scan input

Every global route above ended with no overflow after at most 20 rounds. A
run with crossings seen through buffers but without raised gates (e5) had 515
edges of overflow and was stopped.

In e6 the final estimate fell from -13 to -344 ps because buffer removal had
joined the split SRAM write-data nets into one. In e7 the worst path was
again a read-mux net detoured in the band (a 193 um global route between
gates 56 um apart). A fresh global route of e7's database in a new session
read -456 ps, so the figures after global route move by a few hundred ps
with the routes chosen, and only the routed database decides.

Detailed routing of e7 stalled at 50 to 69 markers after 20 iterations, all
within x = 80 to 100 um, y = 80 to 90 um, where the raised gates stood at 91
to 101% density (they had been stacked on 8 rows by a counter that did not
count them). e9 spreads them.

Detailed routing of e9 (4 threads), violations after each iteration:

.. list-table::
   :header-rows: 1

   * - 0
     - 1
     - 2
     - 3
     - 5
     - 10
     - 14
     - 17
     - 25
     - 33
     - 41
   * - 14,053
     - 6,657
     - 6,284
     - 2,454
     - 1,258
     - 272
     - 68
     - 11
     - 5
     - 5
     - 5

The last five sit in the same corner as e7's, above the pin side of S2 at
the top of column 2 (x = 80 to 100 um, y = 80 to 90 um), where r6 left its
one marker too. The early iterations took 2 to 6 minutes each; from about
iteration 15 on, one worker did the work in that corner. At the time of
writing the run had not ended, so e9 has no final database, views or
sign-off run yet, and the partition's sign-off figures are still those of
r6.

Not done
--------

* Hold that repair leaves at global route (one scan input in e9) has no
  repair of its own. A scripted stage that puts HB4 cells at the pins after
  the step, inside an incremental reroute, crashed OpenROAD with a floating
  point exception in a trial session, and is not in the flow.
* The flops of the partition spread over 155 ps at the slow corner in e9's
  global route (230 to 385 ps, 1% to 99%), against 40 ps planned. The SRAM
  clock pins are reached at 229 to 284 ps there.
