The band's OR of the column words as its own gate (r40)
=======================================================

At global route, the partition's worst setup paths are the read select into
B2 (run r38: -93.9 ps on 111 endpoints). Synthesis merged the band's OR of
the two column words into AOI221 and AO221 gates that take one pair's
``rd_out`` and ``b1_read`` and the other column's masked bit, and the worst
path of r35 and r38 passes one of them. Run r40 keeps each column's masked
word as a net of its own, so that only a 2-input OR per bit joins the two
columns. Synthesis does keep it, but placement then spreads the read select
and the write path differently, and global routing does not clear. The
change does not go into the partition's next run.

Change
------

The ``column_word`` output of ``bank_sram_column`` carries a ``keep``
attribute. The flow flattens the design (``SYNTH_HIERARCHICAL=0``), cleans
it with ``opt -purge`` and maps it with ABC. The attribute holds through all
three: the synthesized netlist (``1_2_yosys.v``) keeps all 256 nets
``g_column[c].u_column.column_word[b]``, and no gate takes logic from both
sides of one. The function is unchanged.

We traced the read select in both netlists with a script of our own. Run
r39 is a run of the flow from synthesis at commit 8e61b9c, which has the
same RTL and flow as r38 and gives r38's figures at global route exactly
(``wns max -93.93``, ``tns max -4576.09``, 111 endpoints).

.. list-table::
   :header-rows: 1

   * - Synthesized read select
     - r39
     - r40
   * - Gates on one pair's ``rd_out`` or ``b1_read`` that also take the other pair's word
     - 90 (68 AOI221, 22 AO221)
     - 0
   * - Gate that drives a column word bit
     - no such net
     - one AO22 on its own pair's ``rd_out`` and ``b1_read`` (200 of 256 behind a buffer in the netlist, gone in the placed database)
   * - OR of the two words
     - merged into the gates above for 90 bits, the other 38 not traced
     - 128 gates (100 NOR2, 28 OR2), each taking one bit of each column, which has no other load
   * - Cells, synthesized area
     - 19,329, 8,220 um2
     - 19,314, 8,182 um2

Run
---

Run r40 took the partition from synthesis through the tree with ``make
cts-credit_bank NUM_CORES=4`` and then ran the flow's global-route step
(``do-5_1_grt``) at 4 threads in a worktree, on a machine shared with other
runs.

The band moves then put 852 gates that join both SRAM pairs into the band
(r39: 150) and raised 271 gates on one pair's pins (r39: 260)::

   band: 852 gates that join both SRAM pairs moved into the band, 150 gates on one pair's pins moved over its column, 271 of them raised into the band

After the moves, column 0's AO22 gates all stand in the band (x = 36 to
60 um). The
128 OR gates stay where global placement put them, beside the decoder in
column 1 from y = 3 to 64 um (median 48 um, 49 of them below 30 um). The
moves leave a gate whose far input already stands in the band, and column
0's AO22 gates stand there. Each bit of column 0 therefore runs from the
band down column 1. Global placement also changed away from the read
select. The write-buffer entries reach x = 34 um (r39: 51 um), and the
column registers stand at a median height of 69 um (r39: 81 um).

After placement the worst path runs from column 0's ``b1_read[0]`` at
(37.7, 89.1) um through an inverter at (42.4, 74.5) um and a buffer at
(42.3, 41.6) um, left low in column 0, to an AO22 in the band at
(56.8, 95.6) um, then to its OR at (88.7, 7.8) um and the decoder at about
(97, 48) um, and ends on ``b2_lines[9]`` at -273.9 ps.

The global route left 21,564 of overflow after its 40 extra rounds, with
419,229 um of wire::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              269157        141238           52.47%             9 /  2 / 11173
   M3              362059        230613           63.69%             2 /  8 / 4923
   M4              328414        122824           37.40%             8 /  1 / 3809
   M5              295306         89497           30.31%             2 /  6 / 1659
   Total          1254936        584172           46.55%            21 / 17 / 21564

Its report after round 40 lists 11,534 congested gcells. Of these, 7,950
lie over the SRAMs (7,810 of them without capacity, since M2 to M4 are
blocked there), 3,002 in the band and 524 in column 1. Over the SRAMs, 885
gcells hold a ``write_word`` net and 636 a ``column_word`` net, which
therefore run straight across the SRAMs between the columns. The step's
routing took 824 s. Its repair then ran for 6 minutes in its first
``repair_design``, which logged no line after its start (20,604 nets
remaining), and was stopped, because parasitics from a route with that
overflow mean little. Run r40 therefore has no timing at global
route and was not routed in detail.

Results
-------

Slacks are at the slow corner, from the flow's own reports. Run r39's
placement and global route give r38's figures. The band
densities are cell area in the window after detailed placement, from our own
OpenROAD session on both databases (r38's record gives 71.3% for the first
window by its own count).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r39 (as r38)
     - r40
   * - Band above column 0, x = 40 to 52 um, y = 85 to 98 um
     - 71.1%
     - 78.3%
   * - Band at column 1's inner edge, x = 80 to 95 um, y = 85 to 98 um
     - 61.4%
     - 81.5%
   * - Placement summary: cells, area, utilization
     - 21,458, 3,009 um2, 52.7%
     - 21,092, 2,947 um2, 52.3%
   * - Setup after placement (estimate), WNS / TNS
     - -101.1 ps / -6.6 ns
     - -273.9 ps / -14.4 ns
   * - Overflow of the placement report's global route
     - 0
     - 11,368
   * - Setup and hold after the tree and its repair (estimate)
     - +0.9 ps, +10.0 ps (fast)
     - 0.0 ps, +10.1 ps (fast)
   * - Overflow and wire of the tree report's global route
     - 0, 257,734 um
     - 13,744, 358,989 um
   * - Global-route overflow, wire
     - 0 after 9 extra rounds, 246,056 um
     - 21,564 after 40 extra rounds, 419,229 um
   * - Setup at global route, WNS / TNS / endpoints
     - -93.9 ps / -4.6 ns / 111
     - not reached
   * - Hold, slew and capacitance at global route
     - +10.3 ps (fast), 30, 0
     - not reached

The sum of the half-perimeters of the signal nets after the tree is
205,713 um against r39's 171,665 um. Most of the increase is in nets of two
to four pins between 20 and 60 um long, among them 482 register outputs of
four pins longer than 20 um (r39: 48), 464 of them in the write buffer.

The function run (``make function-credit_bank SIGNOFF_JOBS=3``) passes on
this RTL: the bench 15 of 15, coverage 100% of lines and branches, and 28
of 30 and 20 of 20 mutants caught. The two survivors are the intake-rule
terms (``need_0`` and ``need_1``) that the mutant runs' record lists.

Not checked
-----------

- Setup, hold, slew and capacitance at global route, and the detailed
  route, since the step was stopped in its repair.
- Whether the band moves, with the OR gates put into the band above column
  1, would clear the route. Only the flow as it stands was run.
- Which part of the placement change comes from the kept nets and which from
  the different start of global placement. Only one placement was run, and
  the write path, which the change does not touch, moved as much as the
  read select.
