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
own ``route`` and ``finish`` targets and the stage checks, so that the
tree's timing report ran beside the global route. Stage times on this
machine: synthesis 2 minutes, floorplan 3, placement 35 (global placement
25), tree 18 and its timing report 14, global route 41 (r41 at 8 threads on another
machine: placement 17, tree 7, global route 22). It repeats r41's
placement and r42's tree and global route: setup -10.8 ps and hold +8.5 ps
at the fast corner after the tree, setup -309.0 ps at global route,
overflow 68 after 15 extra rounds. Its detailed route left 44,377
markers after iteration 0 (r42: 44,549) and was stopped in
its second iteration, about 50 minutes after it began; no GDS was written, so no
top GDS with the 0.032 um clock pin is judged here.
