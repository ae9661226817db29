The partition with SRAM input registers (r35, r36)
===================================================

What changed
------------

The partition's RTL now drives every SRAM input from a register in the
logic column beside the SRAM, as the note Credit bank SRAM input registers
gives it with its changes after review. Each column (``bank_sram_column``,
``g_column[c].u_column``) holds the address, enable and write-enable
registers of its two SRAMs, one write-data register for both, and the first
stage of the read select, masked by its own read registers. The drain choice
is made from registered state a cycle before the write. ``intake`` only
cancels a write into the head's SRAM and selects that SRAM's address
register, B0's match vector is registered from the queue head, and an entry
is not chosen in the cycle after its load.

Synthesis gives 19,329 cells against r23's 18,676, 2,968 registers against
2,664 (the note's 296 and the 8 match flops) and 30 clock gates against 28.
The synthesized area grows by 145 um2.

On r35's synthesized netlist, ``signoff run signoff/credit_bank.toml --only
gatesim -j 3`` passed all 12 bench runs from each of its four starts. Its
item for the final netlist fails, because no final layout exists. ``make
scan-shift-credit_bank`` on r35's placed partition shifts four chains of 742
flops, and the early sign-off run on it (``--early``) passes the constraint,
exception and SDC checks.

Both runs were made in a worktree at 3 threads, from synthesis through the
clock tree with ``make cts-credit_bank`` and then the flow's global-route
step (``do-5_1_grt``), on a machine shared with other runs, this change's
function checks among them. Neither run went on to detailed routing.

Run r35
-------

Run r35 uses the flow as it stands: the soft column blockage up to 40 um
below the band, and the band moves, which keep a gate on one pair's SRAM
pins over its column and raise it into the band when a net of it reaches the
other column. The band moves raised 260 such gates (r23: 327) and moved 150
others into the band (r23: 250). No SRAM input net reaches both pairs any
more, so none was split (r23: 56).

Most ``pin_data`` registers stand in their column beside the write-data pins
(181 of 256 below the band, at a median height of 78.3 um). The
``pin_address`` and enable registers and ``b1_read`` stand at the foot of the
band, and 181 of the 328 gates on ``rd_out`` stand in the band.

The global route has no overflow after 10 extra rounds (r23: 27), with
242,304 um of wire (r23: 259,689 um). The step's repair, which reads the
clock nets without parasitics, started from -559.0 ps on 184 endpoints
(r23: -483.0 ps on 447) and ended at +1.1 ps with no failing endpoint
(r23: -179.3 ps on 257), and it added 68 hold buffers (r23: 13). The
step's own report after the repair (``5_global_route.rpt``) reads::

   wns max -85.96
   tns max -2828.56
   setup violation count 63
   hold violation count 0
   max slew violation count 92
   max cap violation count 2

All 63 failing endpoints are the read select into B2. Its worst path runs
from ``b1_read[1]`` of column 0 through an inverter and a buffer of fanout
30 to an AOI221 at (44.0, 89.9) um, just above column 0 (225.5 ps).
Synthesis merged the band's OR of the two column words into that gate, so it
also takes column 1's masked bit from (88.1, 89.4) um. Its output then runs
through five wire buffers across the top of the band and down column 1 to
the decoder's first XOR at (89.6, 56.2) um (265 ps), and the path ends on
``b2_lines[1]`` at -86.0 ps. The SRAM read data of S2 takes the same wire
from the AOI221 on and meets the same endpoint at +0.3 ps.

The closest path into a column register runs from the queue's
``read_index[0]`` through the head address, the second candidate and its
word select to ``pin_data[59]`` of column 1 (+2.6 ps). It is the
path that the review expected near zero slack. The column register is
clocked 149.4 ps after the edge against 212.1 ps for the queue, and it
needs 58.2 ps of setup at the 339 ps slew of its input wire.

Detailed routing of r35 was started afterwards (``do-5_2_route`` at 3
threads) and stopped at the deadline, 1 hour 29 minutes in, during its 10th
iteration, so r35 has no routed database. Its markers after each iteration
against r23's:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - r23
     - 13,234
     - 3,018
     - 2,021
     - 786
     - 522
     - 348
     - 272
     - 140
     - 110
     - 66
   * - r35
     - 14,493
     - 3,559
     - 2,566
     - 1,050
     - 844
     - 738
     - 702
     - 625
     - 620
     - 582

The router's report after iteration 5 puts 586 of its 738 markers in the
band above column 0, at x = 43 to 49 um and y = 88 to 96 um, beside S1's
pin edge, where the raised gates on ``rd_out`` stand. Most are end-of-line
keep-outs (308), shorts (159) and metal spacing (146). At this rate the 15
iterations of the flow would not have cleared them.

A second detailed route of the same global-route database at 6 threads
(worktree at commit b64a006) gave the same counts through iteration 9
(582), then 484 after iteration 10 and 364 after 11. It was stopped there
at the end of the session, so r35 still has no routed database.

Run r36
-------

Run r36 tried to place the column's new logic at the SRAM pin edge, as the
note's flow item suggests. The column blockage was dropped
(``COLUMN_DENSITY`` empty), and the band moves kept every gate on one pair's
SRAM pins, and every register that drives them through a buffer or an
inverter, over its column at its placed height instead of raising it into
the band. The run took r35's synthesis and started at the floorplan.

The gates on ``rd_out`` then all stood beside the read-data pins (3.8 to
37.0 um), but ``b1_read`` stayed at the foot of the band, and global
placement filled column 1 down to the bottom of the SRAMs. After placement
the worst setup path was ``b1_read[0]`` into ``b2_lines[27]`` at -239.3 ps,
and the timing report's global route had 5,085 of overflow (r35: 0). The
flow's global route left 10,344 of overflow after 40 extra rounds, most on
M2 (6,505) and M3 (2,203). The step was stopped in its repair_design,
because parasitics from a route with that overflow mean little, so r36 has
no timing at global route. The two script changes are not kept, and the
flow stays as in r35.

Before and after
----------------

Slacks are at the slow corner. At global route they are the step's final
report, read with the clock nets without parasitics. The classes below come
from an OpenROAD session of our own on the step's database with the signal
guides read back, which gave the step's WNS, TNS and failing count again for
r23 and r35. Restoring the clock nets' guides as well stopped the global
router (signal 11 in mergeSegments), so they were cleared first, as the
clock nets are special wires in that database.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - r23 (r19's layout)
     - r35
     - r36
   * - Cells after synthesis
     - 18,676
     - 19,329
     - as r35
   * - Utilization, floorplan check (limit 53.5%)
     - 51.8%, 2,867 um2
     - 52.6%, 2,993 um2
     - 52.6%, 2,990 um2
   * - Utilization after the tree
     - 52.7%, 3,006 um2
     - 53.6%, 3,162 um2
     - 53.8%, 3,180 um2
   * - Setup after placement (estimate)
     - -122.1 ps
     - -127.7 ps
     - -239.3 ps
   * - Global-route overflow
     - 0 after 27 extra rounds
     - 0 after 10 extra rounds
     - 10,344 after 40, stopped
   * - Setup at global route, WNS / TNS / endpoints
     - -232.2 ps / -16.5 ns / 340
     - -86.0 ps / -2.8 ns / 63
     - not reached
   * - Hold at global route, fast corner
     - +10.1 ps
     - +10.0 ps
     - not reached
   * - Hold into SRAM inputs at global route, fast corner
     - +33.4 ps (``b0_request[76]`` to S1 ``addr_in[7]``)
     - +10.0 ps (``pin_data[19]`` to S2 ``wd_in[19]``)
     - not reached
   * - Hold buffers, after the tree and at global route
     - 376 and 13 (389 in the database)
     - 375 and 68 (443)
     - 386 after the tree
   * - Slew / capacitance violations at global route
     - 182 / 0
     - 92 / 2
     - not reached
   * - Design area at global route
     - 8,686 um2 (53.1%)
     - 8,831 um2 (54.0%)
     - not reached
   * - Setup after routing and sign-off
     - -272.4 ps, 720 endpoints
     - not run
     - not run

The worst path of each class at global route (slack, and the failing
endpoints whose worst path is of that class):

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Class
     - r23
     - r35
   * - Into ``wd_in``
     - -232.2 ps (``b1_valid`` to S3 ``wd_in[0]``), 139 endpoints; S0 -47.9,
       S1 -94.6, S2 -221.0 ps
     - +68.2 ps (``pin_data[28]`` to S1 ``wd_in[28]``); S0 +69.6, S2 +752.8,
       S3 +743.0 ps
   * - Into ``addr_in``, ``ce_in``, ``we_in``
     - -109.6 ps (``stored_address[0]`` of entry 0 to S2 ``addr_in[0]``), 15
       endpoints
     - +687.4 ps or more
   * - Into the column registers
     - none
     - ``pin_data`` +2.6 ps, ``pin_address`` +23.4 ps, enables +76.9 ps
   * - SRAM read data into B2
     - -188.7 ps (S3 ``rd_out[29]`` to ``b2_corrected``), 58 endpoints
     - +0.3 ps (S2 ``rd_out[31]`` to ``b2_lines[1]``)
   * - Read select into B2
     - -182.7 ps (``b1_sram[2]`` to ``b2_corrected``), 48 endpoints
     - -86.0 ps (``b1_read[1]`` of column 0 to ``b2_lines[1]``), 63 endpoints
   * - B2 into the write buffer
     - -49.6 ps, 76 endpoints
     - +99.2 ps
   * - B2 into ``recent_lines``
     - -37.7 ps, 4 endpoints
     - +112.1 ps

The SRAM inputs, the SRAM read data and both B2 classes that the review
expected to stay (design review row 28) meet at global route in r35. The
miss that remains is the read select. The decoder's first gates stand low in
column 1, so a read word crosses the band and comes down a column before it
is decoded, and each ``b1_read`` reaches its 128 masking gates through a
buffer tree.

The layout pictures are ``runs/r35/credit_bank_grt.png`` (``make
runs-picture-credit_bank RUN=r35 PICTURE_STAGE=5_1_grt PICTURE_NAME=grt
PICTURE_RESOLUTION=0.16``) and ``runs/r36/credit_bank_tree.png`` (the same
with ``FLOW_WORK=build/r36``, ``PICTURE_STAGE=4_cts`` and
``PICTURE_NAME=tree``). In the r35 picture the coloured wires are the
clock nets, which the step routes before the signals.

Not run
-------

- The end of detailed routing (stopped in iteration 10 with 582 markers),
  the route ECO, fill, the final report and GDS. The routed setup (r23:
  -272.4 ps), the slew limit and the clock skew are not known for the new
  RTL.
- Sign-off, the partition's views and the top on them.
- Hold of the 552 SRAM inputs after routing. At global route the step
  repaired hold to its 10 ps margin, with S2's write-data pins among the
  endpoints that it buffered (68 hold buffers against 13 in r23).
- A run that keeps the blockage and moves only the read select and
  ``b1_read`` down to the read-data pins.
