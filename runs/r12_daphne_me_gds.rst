daphne_me routed to GDS and signed off (r12)
============================================

The top's global-route database of run r10 (committed settings, r10a) was
taken through detailed routing, fill and GDS, then through ``signoff`` and
the flat run across both levels. It is the first top-level GDS. The
partition inside it is run r11 (views and GDS from its routed database).
Detailed routing ran on 8 threads, pinned.

Detailed routing
----------------

Detailed routing stops after iteration 3 (``DETAILED_ROUTE_END_ITERATION``)::

   [INFO DRT-0199]   Number of violations = 60290.    (iteration 0, 32 min)
   [INFO DRT-0199]   Number of violations = 27615.    (iteration 1, 33 min)
   [INFO DRT-0199]   Number of violations = 25710.    (iteration 2, 21 min)
   [INFO DRT-0199]   Number of violations = 11341.    (iteration 3, 23 min)

All but 74 of the 11,341 markers lie in the spine, 11,048 of them between
x = 100 and 300 um, where r10 found every horizontal layer full. The most
common are end-of-line keep-out on M2 (1,968), M4 (1,493) and M3 (946) and
shorts on M2 (1,662), M4 (818) and M3 (567). The fourth iteration still
removed more than half of them, so the cap, not the router, ended the run.

.. image:: r12/daphne_me_routed.png

Net names
---------

The first ``signoff`` run stopped in every check that reads the final
netlist::

   ERROR: Cannot add cell `\clock_branch_1_0' because a signal with the same
   name was already created

``clock.tcl`` gives each tree buffer it builds a net of its own name, and
yosys can't read a wire and an instance of one name. The same nets read as
unannotated in the parasitics check (585 nets, ``clock_root`` first), since
the SPEF names them by their instances. ``unique_names.tcl`` now renames such
nets with a ``_net`` suffix at the end of the tree step. For r12 it ran on
the routed database (``make unique-names-daphne_me``, 650 nets), and fill,
the final report and GDS were made again from there.

Sign-off
--------

``signoff run signoff/daphne_me.toml -j 10 --record`` on the renamed
database took 77 minutes, 70 of them in the deck DRC of 354 windows:
SIGNOFF FAIL, 16 checks passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -444.1 ps at SS (2,605 of 23,370 endpoints, worst into a
       context's clock gate enable), -100.0 ps at TT; hold -187.9 ps at SS
       and -215.2 ps at FF (1,746 endpoints, context to crossbar arbiter)
   * - clocks
     - port skew 216 ps at SS (``u_order_intake.capture_valid``), clock
       slew 348 ps at TT on 1,358 of 11,258 pins
   * - routing, lvs, drc
     - the router's markers above; 512 shorts traced from the GDS; 1,631
       deck markers on 13 rules (M4.AUX.3 503, M4.S.2 502, M4.S.1 422), in
       the same part of the spine
   * - levels
     - the partition's own run (r11) says FAIL
   * - electrical
     - 736 pins over the slew limit and 1 over capacitance at SS
   * - gatesim
     - 12 of 24: every test of the synthesized netlist fails from its first
       seed (register 0x000 reads 0)
   * - power, ir
     - not run: the workload fails on the final netlist the same way
   * - structure
     - 21 constant outputs and 17 unread inputs not listed; now listed
       with their reasons from the record formats, and a run with
       ``--only structure`` passes
   * - crossings
     - 303 crossings between ``hclk`` and ``clk`` not listed; now listed
       as the configuration handshake's synchronizers, the two reset
       synchronizers and the request and response fields that they
       qualify, and a run with ``--only crossings`` passes
   * - macros
     - the partition LEF differs from the one the layout was made with
       (implant obstructions), since r10 used views of the partition's
       tree and sign-off reads those of its routed database
   * - passed
     - rtl, equiv, size, placement, design, bench, coverage, mutants,
       parasitics, corners, exceptions, constrained, sdc, grid, lock, goals

Gate-level failure
~~~~~~~~~~~~~~~~~~

The bench reads 0 from every register of the synthesized netlist with its
first seed. Synthesis recoded the bus state machine of ``cfg_ahb`` one-hot
(five flops). Its bus reset depends on the state, so yosys found no reset
state, and the all-zero code has no transition at all::

   _72746_ (AND4x1, the four QN) -> _72747_ (OR3x1) -> _72748_ (NAND2x1) -> u_cfg_ahb.state[0] D

A start in 00000 stays there through the reset and answers every transfer
OKAY with zero data. Forcing the five flops at time 0 reproduces the failure
with code 00000 and with no other code, and a bounded proof on the netlist
(``sat -seq 8``) finds the same start. The routed netlist carries the same
flops and passed only because its random starts did not draw 00000. The RTL
leaves every start value, because its reset assigns IDLE.

Synthesis now keeps the RTL's state encoding (``-nofsm``). The trial netlist
then has 44,690 cells and three binary state flops, and the same proof holds
from every start. ``signoff run --only gatesim`` on a copy of the top's
configuration that names the trial netlist as its synthesized netlist passed
24 of 24 (the final netlist in it is still r12's). The r12 layout carries
the one-hot flops, so its gatesim miss stands until the top is run again.

Flat run
--------

``make flat-timing`` on both final netlists and SPEF files, in both modes at
both corners:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
     - insertion delay
     - skew
   * - func, slow
     - -444.1 ps
     - -187.9 ps
     - 858.8 ps
     - 389.8 ps
   * - func, fast
     - +82.3 ps
     - -215.2 ps
     - 601.1 ps
     - 294.4 ps

Hold across the partition ports fails in every instance at the fast corner,
worst -170.3 ps in ``u_bank_6``. The partition flops' clock runs from 469
to 773 ps at the slow corner, the top's from 563 to 859 ps. The first flat
run also failed on 2,592 unannotated drivers. Every one of them drives a net
without a load (tree dummy loads, tie cells left unconnected, unread
inputs), so the check now counts such drivers apart, and the second run
finds no unannotated driver with a load. Its timing figures are the same. Run once
with the partition's SPEF left out (``flat_timing.py --partition-spef ''
--without-parasitics``), the check fails on 168,264 unannotated drivers
with loads.

What is open
------------

* The clock: every miss above follows from the late register trees of r10,
  whose upper nets leave the full spine. Neither routing order nor a
  spread placement (run r13) has fixed that yet.
* The top has to be run again from synthesis for ``-nofsm``.
* Detailed routing needs more iterations or a less crowded spine.
