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

Detailed routing (12 iterations, 11 threads) started at 01:57 UTC on
December 25 and had not ended when this record was written; the router's
counts, GDS, sign-off and the flat run of r16 are still to come.

Three things changed together between r15 and r16 (the die, the
synthesis, the slew margin), so the table does not credit any one of
them. The clock target still rests on the partition's 379.0 ps tree path,
so the insertion delay limit of 595 ps stays out of reach on this tree.
