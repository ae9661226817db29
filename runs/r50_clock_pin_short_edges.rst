The top's clock pin at M7's minimum width, and gaps at short edges on M1 to M3 (r50, r51)
======================================================================================

The top's GDS as the flow at commit ff97c59 builds it breaks the design
rule manual's M7.W.3 at (293.136, 0.500) um: no M7 width may be an even
multiple of the minimum, 0.032 um. The shape there is the ``clk`` pin,
which ``flow/daphne_me/pins.tcl`` placed 0.064 um wide and 0.5 um long on
M7, at the die's south edge under the root buffer. By the deck's text,
M7.W.3 takes the horizontal edges of M7 shapes less than 641 nm tall and
marks those of 64, 128, ... nm, which the pin's two 64 nm ends are. ``signoff``'s drc check draws
354 of the top's windows of 10 um; r49's run did not draw the pin's window,
and ``--seed 1`` draws it.

Commit 5ceaef8 places the pin 0.032 um wide, as wide as the wire that the
router draws to it; its edges then lie on the 32 nm grid of M7's tracks
(0.016 um + 0.064 um steps), where the 0.064 um pin's lay 16 nm off it.
The other top pins are the pin placer's, 0.032 by 0.069 um on M7 and
0.069 by 0.032 um on M6 (read in r51's placed database). The partition's
clock pin is 0.024 um wide on M5, M5's minimum.

Gaps at short edges
-------------------

The manual's M1-M3 design rules (Table 3.12.1, for M1, M2 and M3) set the
spacing by the lengths of the two facing edges: S.1 18 nm when both are
over 36 nm, S.2 25 nm from an edge of 36 nm or less to one over 36 nm
(tip to side), S.3 27 nm between two of 24 to 36 nm, S.4 31 nm between
two under 24 nm, S.5 31 nm between one of 24 to 36 nm and one under 24
nm. The flow's KLayout deck writes each of these as a space check whose
markers it keeps only where they touch no edge of the other length class
(for S.2: no edge of 36 nm and over). A gap between two wires ends where
the wires end, so its marker touches their ends or sides of the other
class, and is dropped.

``scripts/short_edge_gaps.py`` measures the five rules itself: each layer
from datatype 0, merged over the whole hierarchy, KLayout's space check
with the projection metric on whole edges, each pair classed by the
lengths of its two whole edges. Pairs that the kit's cells make alone are
left out; on M1, S.2, S.4 and S.5 are counted and not judged, as
``signoff`` judges M1.S.2 and M1.S.4-5 for no stock block (vias onto the
cells' pins). ``make short-edge-gaps`` runs it on both levels' GDS, and
``make short-edge-gaps-bad`` adds one M2 pair for each rule, 2 nm under its
spacing, below the partition's die, and must find all five. Both are in
``make signoff``.

The flow's stock design ``gcd`` on ASAP7 (the flow's own example, built
in a folder outside the repository) shows the same kinds: 8 M3.S.2 gaps of
21 nm, and 84, 19 and 10 M1.S.2, S.4 and S.5 gaps from vias onto pins.

Run r50: the partition
----------------------

The partition's flow from synthesis in a clean clone at commit 5ceaef8, 6
threads (nothing of the partition's flow changed after r39): 1 hour 59
minutes to GDS on this machine, its detailed route 68 minutes (r39: 23.6
minutes), with 13,328, 3,149, 2,248, 739, 329, 184, 145 and 49 markers
after iterations 0 to 7 and 1 after the 40th, as r39. Its views took 2
minutes. ``signoff run signoff/credit_bank.toml -j 3 --record`` wrote the
same 17 figures as r39's run and says OPEN on routing, slack, clocks and
electrical, as r39 (49 minutes, beside the top's flow).

``make short-edge-gaps`` on r50's GDS (1 minute 54 seconds)::

   credit_bank M1.S.2 (not judged): 3055 gaps, smallest 18.0 nm
   credit_bank M1.S.4 (not judged): 2225 gaps, smallest 19.0 nm
   credit_bank M1.S.5 (not judged): 902 gaps, smallest 18.0 nm
   credit_bank M1: no judged gap under its spacing
   credit_bank M2: no judged gap under its spacing
   credit_bank M3.S.2: 1832 gaps, smallest 21.0 nm between edges of 50626.0 and 34.0 nm at (31.457, 80.190) um

``make short-edge-gaps-bad`` on r50's GDS fails, as it should, and finds
the five added M2 pairs (S.1 16 nm, S.2 23 nm, S.3 25 nm, S.4 and S.5 29
nm) beside the 1,832 M3.S.2 gaps.

All 1,832 M3.S.2 gaps are 21 nm between a 34 nm edge and a longer one.
At one of them, (31.457, 85.050) um, read in r50's database: the 34 nm edge
is the west end of an M3 piece of 90 by 34 nm (x = 31.467 to 31.557 um)
in VDD's via stack from the M2 rail at y = 85.05 um up to the M5 strap at
x = 31.452 to 31.572 um, and the long edge is a signal wire on the next M3
track (x = 31.428 to 31.446 um). The technology LEF gives M3 a spacing of
18 nm, and an end-of-line spacing (also 18 nm) only to edges under 25 nm,
so the router keeps that track next to every such stack. A router rule of
25 nm for ends up to 36 nm (a copy of the platform with that technology
LEF) and both levels laid out again with it are not done.

Run r51: the top
----------------

The top's flow from synthesis at commit 5ceaef8 on r50's views, 12
threads, in a work tree of its own: ``make final-daphne_me
ABSTRACT_STAGE=6_final`` through the tree and its check, then the flow's
own ``route`` target, so that the tree's timing report ran beside the
global route. Stage times on this machine: synthesis 2 minutes, floorplan
3, placement 35 (global placement 25), tree 18 and its timing report 14,
global route 41 (r41 at 8 threads on another machine: placement 17, tree
7, global route 22). It repeats r41's placement and r42's tree and global
route: setup -10.8 ps and hold +8.5 ps at the fast corner after the tree,
setup -309.0 ps at global route, overflow 68 after 15 extra rounds. That
first detailed route (44,377 markers after iteration 0, r42: 44,549) was
stopped in its second iteration at the end of its session.

In the next session the same build folder still held r51's global-route
database, and nothing under ``flow/`` had changed since commit 5ceaef8
(the commits after it touch the README, the records, the pending file
and ``scripts/short_edge_gaps.py``). The flow's own targets
``do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc``, the route's
stage check, ``do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
do-gds`` and the final stage check ran from that database, at 12 threads,
with the make variables of ``flow/flow.mk``; the ``do-`` targets leave
out make's date checks, which would have started the flow again from
synthesis in a new checkout. Detailed route 84 minutes, markers after
iterations 0 to 13::

   44377 7394 5356 802 274 110 68 33 13 13 5 3 3 0

Finish 12 minutes. The flow's final report: worst setup slack -413.04 ps,
total -172.1 ns; both stage checks pass. ``make slvt-share`` and ``make
hold-buffer-area`` on r50 and r51 give r39's and r49's figures (top 8.1%
SLVT, 4.03% hold buffers). The layout picture is
``runs/r51/daphne_me_routed.png`` (``make runs-picture-daphne_me RUN=r51
PICTURE_STAGE=6_final PICTURE_NAME=routed PICTURE_RESOLUTION=0.3``).

The clock pin in r51's GDS (read with KLayout, outside the repository):
on M7's pin datatype (70/251) the pin is 0.032 by 0.5 um, x = 293.120 to
293.152 um, y = 0 to 0.5 um. On M7's drawing datatype (70/0), which the
deck reads, the only shape in that column is the router's wire, 0.032 um
wide, from y = 0.436 to 1.195 um; the flow's DEF-to-GDS map writes every
pin on the pin datatype alone, and the other pins' wires also begin
inside their pins (at y = 0.034 um in pins of 0 to 0.069 um). No M7 shape
near the pin is 0.064 um wide.

``signoff run signoff/daphne_me.toml --only drc --seed 1 -j 14 --out
build/signoff/daphne_me.drc_seed1`` (62 minutes; a first run at 5 jobs
was stopped after 70 windows and run again at 14)::

   PASS  drc          3 of 3 items passed, 3716 s
           note: the deck ran on 354 of the die's 1770 windows; --seed draws others
           note: 242150 markers lie in 18 rules that stock blocks break too, and are not judged

Window 200 of that run is the one that holds the pin's M7 (the only
window whose GDS has M7 at x = 293.10 to 293.17 um, y = 0.40 to 0.60 um);
its report holds only V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2 and
V6.M7.AUX.2 markers, rules that stock blocks break too, and no M7.W.3.

``signoff run signoff/daphne_me.toml -j 6 --record`` beside it (5 jobs)
was stopped after 58 minutes, in its ``drc`` check (55 of 354 windows
done) and its ``mutants`` check, since the two ``drc`` runs at about 2.4
minutes a window would not have ended in the session; ``runs/signoff.csv``
is therefore r49's. The 28 checks that had ended gave r49's verdicts: 21
pass; ir, slack, clocks and electrical open with r49's figures (setup
-413.0 ps at SS and -47.7 ps at TT, hold -51.2 ps at FF, 1,251 pins over
the slew limit and 8 over capacitance at SS, clock slew 91.686 ps at TT on
152 pins, VSS drop 2.6934%); frozen, rebuilt and antenna have nothing to
judge. ``mutants``, ``levels``, ``goals``, ``faults`` and ``drc`` with its
default windows did not end.

``make short-edge-gaps`` on r50's and r51's GDS (38 minutes)::

   daphne_me M1.S.2 (not judged): 32951 gaps, smallest 18.0 nm
   daphne_me M1.S.4 (not judged): 25883 gaps, smallest 19.0 nm
   daphne_me M1.S.5 (not judged): 10454 gaps, smallest 18.0 nm
   daphne_me M1: no judged gap under its spacing
   daphne_me M2: no judged gap under its spacing
   daphne_me M3.S.2: 17299 gaps, smallest 21.0 nm between edges of 2152.0 and 34.0 nm at (314.524, 147.420) um

with the partition's lines as in r50. Every M3.S.2 gap of the top is 21
nm between a 34 nm edge and a longer one. Split by the partitions'
outlines (their placements in the top's DEF and the 135.108 by 125.28 um
size of their LEF): 14,656 lie inside the eight partitions, eight times
r50's 1,832, and 2,643 in the top's own layout. Eight of the top's own,
picked at random, each are the end of a 90 by 34 nm M3 piece with vias on
both sides beside an 18 nm wide wire; the top's grid joins its M2 rails
to its M5 straps (``flow/daphne_me/pdn.tcl``), and its DEF lists such 90
nm M3 pieces in those via stacks among the supply nets' shapes. ``make
short-edge-gaps-bad`` on r50's GDS fails again, as it should, and finds
the five added pairs (2 minutes 11 seconds).

The deck retried: ``signoff run signoff/credit_bank.toml --only drc -j 2
--out build/signoff/credit_bank.drc_retry`` on r50's GDS (signoff 1.6d,
37 of the die's 182 windows) passes: its 19,835 markers lie in 11 rules
that stock blocks break too, none of them an M3 rule, and the deck's
M3.S.2 line still keeps a marker only where it touches no edge of 36 nm
and over.
