Jaufen-LDPC release 2.0
=======================

Release 2.0 is the block laid out whole again, with release 1.1's registers
``REVEAL_ROUNDS`` and ``PASSED`` in its RTL and three repairs that releases
1.0, 1.1 and 1.2 need:

* a request counts as sent, and runs the answer timeout, only once it has
  moved on ``rvl_out`` (specification, *Timeout and retry*);
* a syndrome request carries the block number in bits [19:16], so that a late
  answer to an earlier block's request matches no request of the next 15
  blocks (*Link protocol*);
* the die's notch is the northeast quarter of the bounding rectangle, with its
  corner at (1,261.92, 1,171.80) um (*Outline*).

The function is otherwise 1.1's, and the flow settings are 1.0's. The
outline, the ``key_out`` pins and the abstract change, so 2.0 is no drop-in
for 1.x (integration notes, *Changes in release 2.0*).

What is built
-------------

``make`` builds the flow to the final database and GDS in ``build/flow``.
``make signoff`` adds the feed points, the views, the whole sign-off run of
``signoff/jaufen_ldpc.toml`` and the own checks. The 1.1 ECO and the 1.2
derivative are no longer part of the build. They run at commit 1ac7030.

Sign-off
--------

``make signoff RECORD=1`` on the development build (layout inputs of commit
689ac18, views committed at 136a9b7) gave::

    SIGNOFF PASS jaufen_ldpc: 31 passed; not applicable: frozen, levels, record

with every own check passing (scan shift, four-state netlist, check-layout,
feed points). Setup slack is +0.523 ns (slow), hold +0.031 ns (fast), power
113.6 mW on the workload, IR drop 0.213% and 0.19%, clock pin edge 72.4 ps at
most, bench 16 of 16, faults 20 of 20, gatesim 24 of 24, mutants 28 of 30 and
19 of 20, coverage 97.5% and 97.3%, DRC and LVS clean. A clean clone built
the same inputs to a byte-identical final DEF. ``--release`` was not run.
The run is recorded in runs/signoff-2.0.rst.

Views
-----

``views/jaufen_ldpc.lef`` and ``views/jaufen_ldpc.{slow,typ,fast}.lib``, written
by ``make views`` from the development build's final database (commit
136a9b7). Sign-off's ``rebuilt`` check compared them with the build's own
views and found them equal. Their port arcs agree with the block's timing of
the same paths within 3.3 ps at every corner (``make compare-views``).

Open items
----------

The open items are listed in the README, *Open items*. tb/pending holds no
row of ``jaufen_ldpc``.
