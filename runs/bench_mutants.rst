Bench and mutants
=================

``signoff run signoff/NAME.toml --only lock,design,bench,mutants`` on both
configurations. The partition is tested where it stands in the top-level bench,
so its mutants are drawn in ``u_bank_0`` and the top's in any unit or bank.

First runs
----------

The bench passed, but the mutant bars (26 of 30 over all modules, 14 of 20 in
control logic) were missed::

   credit_bank  fail all: 80 % (at least 85), 24 of 30 caught
   daphne_me    fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent, 2 set aside)

Most survivors sat in banks 1 to 7 (write-buffer forwarding hits, input-queue
order, the select of lines 2 and 3, the line-write clamp, a multiplier
carry-save bit) or in the after-reset credit count and the SEC-DED bit matches of
bank 0. The directed bank cases had been aimed at a few banks only.

Fix
---

A new run, ``test=banks``, repeats every directed bank case on all eight banks:
notional for all 1,024 one-hot operand pairs against empty lines, dense products
one or two away from a multiple of 2^32, the rate of one bank right after a core
reset (at least 0.9 screens per cycle, which fewer than six credits cannot give),
every single-bit correction of both halves, double errors, every line operation on
every line, and forwarding among more pairs of one SRAM than the write buffer
holds. It clocks the bus at 2 ns, because the inverted ``request_table`` mutant
shows only when the bus is faster than the core's capture of the request.

.. list-table::
   :header-rows: 1

   * - configuration
     - all, before
     - all, after
     - control, after
     - bench CPU (s)
   * - credit_bank
     - 24 / 30
     - 28 / 30
     - 19 / 20
     - 16.7
   * - daphne_me
     - 22 / 30
     - 28 / 30
     - 18 / 20
     - 16.7

Remaining survivors
-------------------

* Fill skid register load term: changes ``fill_data`` only while ``fill_valid`` is
  low, where the interface defines no value.
* ``use_recent`` in bank 3's read select: the write-buffer entry already holds the
  previous B2 result at the same edge, so a probe build found no cycle where the
  two sources differed.
* ``request_quantity`` load condition in ``cfg_ahb``: wrong only in the cycle before
  the request rises, while an AHB master holds its write data.
* Intake-rule terms (two in the partition, one in bank 2 at the top): they add or
  remove a stall cycle, and the write buffer never overflows either way.
* Bit 10 of the corrected-error counter: needs 1,024 corrections in one bank.
* The bank 1 credit counter mutant was caught in this run through the rate check,
  which depends on the timing after each reset, so another draw could miss it.

Not run yet: coverage (from RTL freeze) and gate-level simulation (no final
netlist).
