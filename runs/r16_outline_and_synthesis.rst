Outline at freeze, FSM recoding and the top on the new die (r16)
================================================================

Three changes after run r15, each from a report:

* the outline derived at RTL freeze (the plan, section Outline at freeze)
  into the flow settings;
* synthesis of the top with state machines recoded again, the ``cfg_ahb``
  bus state alone kept in its encoding, after the ``rtl`` miss of r15;
* slew and load repaired with 20% to spare at the top.

Runs r16a and r16b are partition runs of ``make signoff`` from clean
clones, stopped in global routing. Run r16 is the top on the new die, built
against the views of partition run r11.

The ``rtl`` miss of r15
-----------------------

``signoff run --only rtl`` on r15's *synthesized* netlist (``files.odb``
pointed at ``1_synth.odb`` in a scratch copy of the configuration) gives
the same result as on the final netlist: 67 RTL registers and 60 netlist
registers without a partner (among them the ``request_slot`` registers of
all twelve contexts, under the same names on both sides), and five
``bk_req_data`` outputs and the ``rst_n`` pins of banks 1 to 7 unmatched.
So the flow after synthesis is not the cause.

The netlist of r12, which passed ``rtl``, came from synthesis with FSM
recoding on; r15's with ``-nofsm``. Yosys' ``fsm_detect`` on the top's RTL
(after ``proc``, ``flatten`` and ``opt``) finds two state registers,
``u_cfg_engine.state`` and ``u_cfg_ahb.state``; ``request_slot`` is not
one of them. With ``(* fsm_encoding = "none" *)`` on the ``cfg_ahb`` state
it finds ``u_cfg_engine.state`` alone.

Trial: the top synthesized from the RTL with that attribute and without
``-nofsm`` (scratch build, same flow otherwise). In the netlist
``u_cfg_ahb.state`` keeps its three bits and ``u_cfg_engine.state`` is one-hot
in four. ``signoff run --only rtl,gatesim`` on that synthesized netlist::

   PASS  rtl          6 of 6 items passed, 968 s
   PASS  gatesim      24 of 24 items passed, 1351 s

The attribute and the synthesis setting were committed together (the plan
lists the attribute under changes after the freeze). The first layout
with them is r16 below. Why the ``rtl`` check could not pair the
``-nofsm`` netlist was not found; the pairing of the recoded netlist is
what the check now proves.

The 52.0% partition outline (r16a, r16b)
----------------------------------------

The outline of 52.0% is 8 sites narrower than r11's (134.676 um against
135.108 um). Placement is the same at 3 and 11 threads (the CI clone and
the release clone printed the same band counts):

.. list-table::
   :header-rows: 1

   * - figure
     - r11 (135.108 um)
     - r16a, r16b (134.676 um)
   * - logic columns
     - 32.02 um, 28.02 um of rows
     - 31.81 um, 27.81 um of rows
   * - band moves after global placement
     - 250 gates that join both pairs, 327 raised (the CI clone at c4871cf)
     - 456 gates that join both pairs, 339 raised
   * - gates joining both pairs still below the band after placement
     - 35
     - 62
   * - global route of the placement alone (one thread, the layer
       adjustments of ``setup.tcl``, no timing)
     - no congestion
     - 386 congested gcells, at the top of column 2 (x = 80 to 120 um,
       y = 80 to 90 um) and over S2
   * - endpoints under the hold margin after the tree, hold buffers
     - 137 at 10 ps, 376 buffers
     - r16a: 2,352 at 25 ps, 579 buffers; r16b: 133 at 10 ps, 440 buffers
   * - congested gcells in the global router's reports, rounds 5, 10, 15,
       20, 25, 30, 35, 40
     - 619, 18, 19, none after round 17
     - r16a: 2,072, 1,333, 1,369, 1,135, 1,919, 1,328, 1,697, 1,250;
       r16b: 1,961, 1,173, 1,298, 992, 1,911, 1,176 (stopped in round 34)

r16a (commit a81da8d, hold repaired to 25 ps) ended its 40 rounds in 20
minutes with a total overflow of 1,612 (M2 1,154, M3 139, M4 209, M5
110). Of the 1,592 congested gcells in its report, 1,414 had no capacity
left: nets between the two logic columns run across S1 and S2, where M2
and M4 are blocked. The incremental reroute after the step's
``repair_design`` had not ended after about an hour, and the run was
stopped. The message of commit 1782b6f puts this congestion at the top
of column 2 and blames the hold buffers; it lay over S1 and S2, and r16b
(commit 1782b6f, hold back at 10 ps) shows the same rounds with 440 hold
buffers, so the placement of the narrower outline is the cause, not the
hold margin. r16b was stopped in round 34.

What was not tried: spreading the band further, or a second band pass
after repair, on this outline. The partition keeps r11's outline (51.8%,
within the floorplan check's 52 ± 1.5%), and the die follows from it
(586.116 by 293.058 um, channels of 11.772 um, spine 32.498 um). The
hold margins, raised in a81da8d, are back at 10 ps at both levels
(commits 1782b6f and aaf44f9).

Logs and databases of r16a and r16b were kept outside the repository;
the figures above are read from their global-route reports and logs.

The top on the new die (r16)
----------------------------

Built from commit 67fec3e against partition r11's views (the partition's
settings are r11's again), with ``make final-daphne_me`` at 11 threads in a
worktree whose ``build/credit_bank`` is r11's folder.

Its synthesized netlist equals that of the FSM trial above line for line,
apart from the ``src`` attributes of ``cfg_ahb.sv`` (the comment above the
state moved them by four lines), so the trial's ``rtl`` and ``gatesim``
passes hold for it: 44,631 cells (r15: 44,682).

``make floorplan-check`` on the placed databases passes at both levels:
partition 51.8%, top die 586.116 by 293.058 um with margins of 5.184 um,
channels of 11.772 um and a 32.5 um spine.

.. list-table::
   :header-rows: 1

   * - figure
     - r15
     - r16
   * - setup after detailed placement (ideal clock, global-route estimate)
     - -14.5 ps
     - +62.3 ps, TNS 0; overflow 5 in the estimate
   * - setup after the tree and its repair (placement parasitics)
     - -112.9 ps
     - -71.5 ps, TNS -132 ps; 206 endpoints before repair, worst on a
       clock gate enable in the book port's skid register
   * - hold after the tree, slow / fast
     - +9.9 / +9.0 ps, 7,897 hold buffers
     - +10.1 / +9.0 ps, 7,204 hold buffers
   * - top clock arrivals after the tree (flops / clock gates), slow
     - gates 638.9 ps (618.3 to 710.5)
     - flops 635.4 ps (590.1 to 660.6), gates 637.2 ps (611.5 to 670.4),
       target 634.5 ps (partition pins at 255.4 ps plus the view's 379.0 ps)

Global route (15 rounds, 25 min at 11 threads) left a total overflow of
5 (M2 1, M4 1, M6 3; r15: 2). ``make clock-report-daphne_me`` on the
global-route database, with the clock nets restored from their own route:

.. list-table::
   :header-rows: 1

   * - figure
     - r15
     - r16
   * - partition clock pins, slow
     - 260.6 to 267.8 ps, skew 7.3 ps
     - 242.1 to 269.7 ps, skew 27.6 ps
   * - top flops, slow
     - 629.6 to 739.6 ps, mean 663.9 ps, skew 110.0 ps
     - 609.6 to 711.5 ps, mean 661.2 ps, skew 101.9 ps
   * - top flops within 40 ps of the partition registers, slow
     - 96.9% (partition registers at 644.5 ps)
     - 95.7% (partition registers at 257.5 + 379.0 = 636.5 ps)
   * - same, fast
     - 90.7%
     - 96.9% (428.9 ps)
   * - clock slew
     - 308.3 ps worst, 1,629 pins over 60 ps
     - 256.1 ps worst, 1,278 pins over 60 ps
   * - setup, slow (WNS / TNS)
     - -184.4 ps / -34.8 ns; 46 of 124 clock gate enables failing
     - -179.0 ps / -23.6 ns; 27 of 124 clock gate enables failing, worst
       -179.0 ps
   * - hold, slow / fast (WNS)
     - -22.6 / -25.4 ps
     - -31.2 / -29.2 ps (TNS -0.07 / -0.46 ns)

Three things changed together between r15 and r16 (the die, the
synthesis, the slew margin), so the tables do not credit any one of
them. The clock target still rests on the partition's 379.0 ps tree path,
so the insertion delay limit of 595 ps stays out of reach on this tree.

r16 to GDS, sign-off and the flat run
-------------------------------------

The detailed routing started on December 24 died with the working
session. It was run again from the global-route database with the
stock detailed-route, fill and finish steps (``do-5_2_route`` onwards,
then ``finish``) at 11 threads: 2 hours 18 minutes for 12 iterations,
then 9 minutes for the final report and 26 seconds for the GDS merge.
The routed check (``check_stage.tcl`` on ``5_2_route.odb``) passed, and
so did the final one.

``signoff run signoff/daphne_me.toml -j 9 --record`` read the partition's
run from ``build/signoff/credit_bank``. That run was made again on r11's
layout with the current RTL (``signoff run signoff/credit_bank.toml -j 6``,
20 minutes): OPEN, with r11's figures unchanged (setup -305 ps at SS,
hold -20.6 ps at FF, 21 shorts) and every miss under its pending row;
``rtl`` 7 of 7. The top's run took 62 minutes at 9 jobs; the deck's
run inside ``drc`` took 52 of them, beside the other checks::

   FAIL  rtl          6 of 7 items passed, 1357 s
   FAIL  ir           0 of 2 items passed, 1041 s
   FAIL  clocks       14 of 17 items passed, 1060 s
   SIGNOFF FAIL daphne_me (not signed off): 20 passed; failed: rtl, ir,
   clocks; open: routing, drc, lvs, slack, electrical, levels

The ``rtl`` item that failed is ``pending/*``: "nothing fails under the
pending row ``daphne_me:rtl:*``: remove the row". So the ``rtl`` check passes
on r16's final netlist, which r15's did not (2,167 next states
unproved), and the row is removed. The same holds for the row of port
skew, which passes at r16. The gate-level bench passed (24 of 24), and
the mutants (2 of 2).

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - r15
     - r16
   * - router markers after iterations 0, 3 and 12
     - 60,228, 4,201, 171
     - 55,881, 3,738, 254 (in the spine, x = 190 to 305 um, y = 132 to 155
       um: 72 shorts, 60 spacing, 53 end-of-line keep-out, 48 recheck)
   * - setup at SS, TT
     - -313.1 ps (1,051 endpoints), met
     - -258.9 ps (962 endpoints, 59.1 ns summed), +67.3 ps; worst from
       ``u_screen_xbar.response_tag[0][17]`` into the request gate's
       clock gate enable of context 8
   * - hold at FF, SS
     - -63.7 ps (620 endpoints), -62.5 ps
     - -48.4 ps (490 endpoints, worst from the rate table into context
       11), -31.4 ps (7 endpoints, on ``scan_in[36]``)
   * - clock: latency at SS, skew of the top's registers, slew at TT
     - port skew 86.8 ps over 58.8 ps, slew 274.6 ps (1,640 pins)
     - 647.0 ps, 136.2 ps, port skew within its limit, slew 306.1 ps
       (1,242 of 11,256 pins over 60 ps)
   * - slew and capacitance misses at SS
     - 710 and 1
     - 758 and 6
   * - deck markers, LVS shorts
     - 33, 28
     - 72, 40
   * - power, IR drop (VDD, VSS)
     - 231.4 mW; 1.24%, 2.43%
     - 231.0 mW; 4.24%, 2.69% (limit 2.5%)
   * - wire length, cell area
     - 899,742 um, 8,963 um2
     - 863,549 um, 8,797 um2
   * - hold buffers (our check)
     - 7,897, 6.42% of cell area
     - 7,204, 5.97%
   * - SLVT share (our check), top and overall
     - 7.3%, 14.3%
     - 6.9%, 14.3%

The VDD drop lies on one rail. Read along x = 195 to 215 um, every VDD
rail of the spine stays above 0.6981 V except the top one at y = 161.73
um, at 0.6703 V. On the floorplan database that rail has 8 via stacks
from M2 to M5, where the rails below it have 109: the top's M5 straps
stop at the partitions' 1 um halo (y = 161.778 um), 0.048 um above the
rail, too close for a via (r15's top rail lay 0.25 um below the halo
edge). The flow now takes the partition halos that cut the rows from
``MACRO_ROWS_HALO_X`` and ``MACRO_ROWS_HALO_Y`` and ends the rows 1.3 um
short of the partitions in y; a floorplan of r16's netlist with that
setting has 109 via stacks on each VDD and VSS rail within about 1 um
of the spine's edges, the rails that were read (commit 273e86a). No
layout has been routed with it yet. The VSS drop of 2.69% is worst
inside ``u_bank_4`` (r15: 2.43% inside ``u_bank_0``); its cause was not
traced.

Our own checks on r16 with partition r11: scan shift through all 40
chains of the top (32,568 scan flops, chains of 291 to 1,567) passed in
284 s; the four-state reset check passed; SLVT share and hold-buffer
area passed (above); the IR sum fails on VDD (4.24% + 0.18% = 4.42%,
limit 3%; VSS 2.85%).

The flat run (``make flat-timing``, both final netlists with each
instance's SPEF):

.. list-table::
   :header-rows: 1

   * - figure
     - r15 with r11
     - r16 with r11
   * - setup, func slow
     - -313.1 ps
     - -305.0 ps
   * - hold, func slow / shift slow / func fast / shift fast
     - -102.9 / -135.9 / -76.4 / -95.2 ps
     - -73.9 / -78.8 / -48.4 / -54.1 ps
   * - insertion delay, slow / fast
     - 782.8 / 527.1 ps
     - 768.2 / 528.8 ps (limit 595 ps)
   * - skew over both levels, slow / fast
     - 291.2 / 199.3 ps
     - 278.7 / 204.1 ps (limit 100 ps)
   * - clock arrivals at slow: top registers, partition registers
     - 651 to 783 ps, 492 to 719 ps
     - 632 to 768 ps, 490 to 717 ps
   * - partition instances failing hold across their ports, func / shift
       fast
     - 3 / 7 of 8
     - 1 / 5 of 8 (worst -22.9 ps in ``u_bank_0``)

The top's registers still arrive up to 51 ps after the partition's
latest, and the partition's registers themselves spread over 204 ps, so
neither the insertion delay nor the skew can meet its limit with the
partition's present tree.

The layout picture is ``runs/r16/daphne_me_routed.png``.

``make signoff`` from a clean clone at 67fec3e
----------------------------------------------

A clone at 67fec3e (4 threads, empty HOME) ran the partition to its
routed database over two working sessions: global routing 52 minutes
(part of it on one core beside a CI trial), detailed routing 1 hour 53
minutes. Its ``5_2_route.odb`` has the same MD5 sum as r11's (ee5364ed),
so the partition rebuilds exactly from the committed files at another
thread count. The step then failed in the routed check::

   CHECK FAIL (route): supply pin load_slew3930/VDD is not on a POWER net
   ...
   CHECK FAIL (route): 1954 more supply pins unconnected

The global-route step's repair adds buffers without joining them to the
supplies; the final report's ``global_connect`` joined them only later,
so r11's GDS and sign-off were not affected, and the routed check had not
been run on a routed partition before. The same database with
``global_connect`` passes the check. The partition now runs
``connect_supplies.tcl`` after global routing (commit 4bf7b22). The
clone was brought to that commit and run again from the partition's
global route: 33 minutes, then detailed routing in 1 hour 42 minutes at
4 threads. The routed and final checks pass now, and the views were
written (87 s). With its supplies joined the router takes another path,
so this partition differs from r11 (the flow's final report, slow
corner):

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - clean run at 4bf7b22
   * - router markers after 15 iterations
     - 107
     - 130
   * - setup WNS, TNS
     - -305.0 ps, -35.5 ns
     - -300.7 ps, -36.0 ns
   * - hold violations counted by the final report
     - 100
     - 129

No sign-off run has read this partition yet. The top's step of the same
run had been started once the partition's step failed; it read views
written from placement and was stopped (the top's step now asks for the
routed partition's views, commit 54be251). After the supply fix the
clone was brought to commit 273e86a, and its top's step was building
when this record was written.

