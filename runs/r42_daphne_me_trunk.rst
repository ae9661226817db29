The top's clock trunk at three times its width, held through the detailed route (r42, r48, r49)
==============================================================================================

Run r41's sign-off found the top's clock root net open and 10 deck markers
on the clock trunk. Both came from the trunk's own rule and from what the
detailed router did with the trunk's wires. The runs here start from
r41's placement (commit 10405ce; nothing under ``flow/`` or ``rtl/``
changed after it until these runs), on r39's routed partition views, at 8
threads.

The open in r41
---------------

The trunk nets are routed first, alone, on M6 and M7 with the rule
``clock_trunk`` (``flow/common/clock_first.tcl``). In r41's database after
that step (``5_1_grt.odb``) the root net ran on M6 from x = 223.6 to 293.3
um at y = 146.96 um, from the root buffer's via stack to the stack that
drops to ``clock_gates_1``. After the detailed route (``5_2_route.odb``)
that 70 um piece was gone: only the M6 landing pads of the two via stacks
were left, which the sign-off run reported as the two M6 minimum-area
markers, and the root net's west part (``clock_branch_1_0``,
``clock_gates_0``, ``clock_gates_1``) no longer reached the root buffer.
The detailed router had been given the trunk as routed wires, ripped this
piece up while it cleared markers nearby, and did not lay it again; its
own count, which does not look at connections, ended at 0.

The 10 deck markers (M6.W.3, M7.W.3) lie where the rule's width, twice the
minimum, is an even multiple of it, which the deck forbids.

Run r42: three times the width, the trunk FIXED
-----------------------------------------------

Commit a5d058a: the rule is ``-width {M6:M7 *3}`` (spacing still twice
the minimum), and before the detailed route the trunk nets' wires are
written again as FIXED, which the detailed router does not change. The
tree step read as in r41 (setup -10.8 ps, hold +8.5 ps at the fast
corner). Global route: setup -309.0 ps (r41: -325.5 ps). The detailed
route ended with no marker after 11 iterations (44,549, 7,249, 5,403, 817,
218, 100, 36, 36, 6, 6, 6 and 0), 59 minutes while other runs shared the
machine.

``signoff run signoff/daphne_me.toml -j 8 --record`` at commit a5d058a
(45 minutes):

.. list-table::
   :header-rows: 1

   * - Check
     - r42
     - r41
   * - lvs
     - no open; 1 short, ``clock_entry_net`` to ``u_fill_port.order_id[7]``
     - ``clock_root_net`` open
   * - routing
     - 205 M6 spacing markers between signals and trunk nets, and the same
       short
     - the open, 4 M6 spacing and 2 M6 minimum-area markers
   * - parasitics
     - pass
     - ``clock_root_net`` partly annotated
   * - drc (354 windows)
     - 2 markers of M6.AUX.3 (M6 may not bend) at (292.6, 146.5) um, where
       the short is; no M6.W.3 or M7.W.3
     - 8 M6.W.3 and 2 M7.W.3
   * - slack, setup at SS
     - -430.1 ps, 1,554 endpoints, 177.4 ns; -62.9 ps at TT
     - -389.6 ps, 1,100 endpoints, 121.5 ns; -36.2 ps at TT
   * - slack, hold at FF
     - -51.6 ps, 94 endpoints
     - -49.5 ps, 172 endpoints
   * - clocks, slew at TT
     - 88.0 ps on 181 of 11,755 pins
     - 86.0 ps on 164
   * - electrical, slew at SS
     - 1,233 pins over, 9 over capacitance
     - 1,159 and 3

The wider trunk is legal, and the root net is connected. But the signals
came within the LEF's spacing of the trunk at 205 places and through it
once. In the router's public source (OpenROAD, ``src/drt/src/io/io.cpp``,
read here, not traced in the installed build) a net's wire is read at the
layer's own width, the wire's RULE entries being passed over, so the
router would have seen the trunk a third as wide as drawn; a FIXED net is
then kept as it reads it.
The flat run (``make flat-timing``) reads 663.6 ps of insertion delay and
240.0 ps of skew at the slow corner, now with the root net whole (r41:
620.2 and 251.8 ps, with it partly unannotated).

Run r48: the trunk held special through the detailed route
-----------------------------------------------------------

Commits 251d66f and 218aec3: before the detailed route the trunk nets
stay special, with the copies of their wires at the rule's width that the
first part of ``clock_first.tcl`` made for the global route, so the
router routes the signals around them at their drawn width and leaves
them alone. The same file, sourced again after the route
(``POST_DETAIL_ROUTE_TCL``), removes the copies and makes them ordinary
nets with their own wires. The held nets lose their guides for the
route: with them, the global router's guide reader stopped with signal 11
in ``GlobalRouter::mergeSegments`` (r48's first start). r48 starts from
r42's global route, whose inputs this does not change.

r48's first start stopped there; its second routed to 3 markers after 12
iterations (44,377, 7,394, 5,356, 802, 274, 110, 68, 33, 13, 13, 5, 3 and
3), none of them on the trunk, and then stopped in the file sourced after
the route: the held nets had no wire left, since the router destroys the
wires of the nets that it holds special. No database was written.

Run r49: the trunk's wires kept aside
-------------------------------------

Commit 4d0408a: ``clock_first.tcl`` keeps the held nets' wires as lists of
their entries before the route and writes them back after it (seen to
give back the same DEF for the eight trunk nets on r42's global-route
database, with their wires destroyed in between), and the top's detailed
route may run 20 iterations. r49 starts again from r42's global route:
the route repeated r48's counts and ended with no marker after iteration
13, in 42 minutes at 8 threads (CI ran beside it for 9 of them); the
flow's final report reads setup -413.0 ps at the slow corner on 1,551
endpoints and 125 hold endpoints failing.

``signoff run signoff/daphne_me.toml -j 12 --record`` at commit 4d0408a,
with r41's rows for the open and the trunk markers removed from
``signoff/pending`` (commit 6acec17):

.. list-table::
   :header-rows: 1

   * - Check
     - r49
     - r41
   * - lvs, routing, parasitics
     - pass (no open, no short, no marker)
     - ``clock_root_net`` open, 6 M6 markers on the trunk
   * - drc (354 of 1,770 windows)
     - pass
     - 8 M6.W.3 and 2 M7.W.3 on the trunk
   * - slack, setup at SS
     - -413.0 ps, 1,537 of 24,400 endpoints, 171.4 ns; -47.7 ps at TT (4)
     - -389.6 ps, 1,100 endpoints, 121.5 ns; -36.2 ps at TT
   * - slack, hold
     - -51.2 ps at FF (88 endpoints), -32.1 ps at SS (2), -42.2 ps at TT (32)
     - -49.5 ps at FF (172)
   * - clocks, slew at TT
     - 91.6 ps on 152 of 11,755 pins
     - 86.0 ps on 164
   * - electrical, slew at SS
     - 1,251 pins over, 8 over capacitance
     - 1,159 and 3
   * - ir, VSS
     - 2.6934% at ``u_bank_4``'s centre ('tool:' row, tried again)
     - 2.6934%
   * - bench, coverage, mutants, gatesim, equiv, rtl, lock-free items
     - pass
     - pass

The run took 31 minutes and says OPEN: 23 checks pass, and ir, slack,
clocks, electrical and levels are open, every miss under its row, whose
figures now are r49's.

Our own checks on r49 with r39, step by step as ``make signoff`` runs
them (commit 4d0408a):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - hand-off views, and the check on a bad input
     - written in 7 minutes; the check passes (r41: failed on
       ``clock_root/Y`` without parasitics); the bad input fails as it
       should
   * - the top's scan shift
     - pass (40 chains of 291 to 1,638)
   * - SLVT share, hold buffer area, and their bad inputs
     - pass (top 8.1%, overall 12.0%; top 4.03%)
   * - flat timing, and a bad input
     - fails on the pending misses: insertion 660.3 ps and skew 244.1 ps
       (slow), skew 183.0 ps (fast), setup -413.0 ps, hold -47.3 ps (func,
       slow), -52.3 ps (shift, slow) and -51.2 ps (fast), across partition
       ports -0.6 ps in ``u_bank_1`` (fast); the bad input fails as it
       should
   * - IR sum, and a bad input
     - pass (VSS 2.822% over both levels)
   * - top IR with each partition's current along its straps, and a bad
       input
     - pass (VDD 0.614%, VSS 0.613%)
   * - floorplan check
     - pass

With the root net whole, the flat run's insertion delay reads 40 ps more
than r41's, read with it partly unannotated. Setup is lost at global route
as before: -10.8 ps after the tree, -309.0 ps at global route, -413.0 ps
routed; the top's route ECO was not run. The picture is
``runs/r49/daphne_me_routed.png`` (``make runs-picture-daphne_me RUN=r49
PICTURE_STAGE=6_final PICTURE_NAME=routed PICTURE_RESOLUTION=0.3`` in the
run's worktree).
