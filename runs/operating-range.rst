Decoder operating range
=======================

Software sets ``MAGNITUDE`` and ``PUNCTURED`` from the QBER it measures. This
run states what the frozen decoder does around the QBER where decoding
collapses, with the reference model, which follows the specification bit for
bit. It is not a sweep, and nothing in the design was changed for it.

Run
---

.. code-block:: text

   python3 model/operating_range.py --jobs 4

on the working tree at commit 864abb3 with ``model/operating_range.py`` added
(not yet committed), Python 3.11, 49 s on four processes.

Each QBER gets 32 key blocks of 12 positions (seeds 1000 to 1031), with
random keys and errors drawn independently for every bit, so the two
settings and the five QBER values see the same keys. Registers are at their
reset values (offset 1, 10 iterations, 10 iterations after a round, R = 8,
round limit 4) except for two. ``MAGNITUDE`` is 6, the best of 5, 6 and 8 at 1%
in *Position verdict: model study*. ``PUNCTURED`` is 0 without reveal and 32 with
it, four rounds of eight entries. A failed check ends the block, as the
specification's *Failed block* requires, so the positions after it count as
not passed.

Results
-------

.. code-block:: text

   setting      P  QBER  errors  passed  share  first blocks rounds  bits wrong
   no reveal    0  0.8%    16.3     351  91.4%    354     29      0     0     0
   no reveal    0  1.0%    20.6     224  58.3%    245     16      0     0     0
   no reveal    0  1.2%    24.8      66  17.2%    102      3      0     0     0
   no reveal    0  1.4%    28.8      24   6.2%     57      1      0     0     0
   no reveal    0  1.6%    32.8       2   0.5%     11      0      0     0     0
   reveal      32  0.8%    16.3     292  76.0%    304     23     40   320     0
   reveal      32  1.0%    20.6     238  62.0%    251     18     68   544     0
   reveal      32  1.2%    24.8      93  24.2%    108      6    142  1136     0
   reveal      32  1.4%    28.8      19   4.9%     31      1    159  1272     0
   reveal      32  1.6%    32.8       0   0.0%      5      0    152  1216     0

``errors`` is the mean number of Bob's wrong bits in a position of 2,048,
``passed`` and ``share`` count positions output as passed out of 384, and
``first`` counts positions whose first check passed, among those the blocks
reached. ``blocks`` counts blocks whose 12 positions all passed. ``rounds`` and
``bits`` are the reveal rounds requested and the schedule entries they cover.
``wrong`` counts passed positions whose key words differ from Alice's key,
and the script fails if any does.

What it shows
-------------

Without reveal, nine positions in ten pass at 0.8%, about half at 1.0% and
hardly any from 1.4% on, so the collapse lies between 1.0% and 1.4%. Reveal
with 32 punctured bits gains 14 positions at 1.0% and 27 at 1.2%, and loses 59
at 0.8%, where the punctured bits cost more than the rounds give back. Every
reveal round is paid in time, ``REVEAL_ITERATIONS`` x 2,400 = 24,000 cycles
with a full window, so a position that needs one round takes about 48,000
cycles against the 28,000 budget. From 1.4% on, most rounds are spent on
positions that fail anyway. No passed position had a wrong bit. That zero is
this run's result and no guarantee, because a passed position's rows can match
Alice's syndrome while some of its bits are wrong (*Jaufen-LDPC
specification*, section *Window schedule*).

Not covered
-----------

* The model, not the RTL, was run. The RTL matches the model on the bench's
  cases only.
* Errors are independent and uniform. Bursts or a QBER that drifts within a
  block were not tried.
* One magnitude (6), one offset (1), ten iterations, and only P = 0 and
  P = 32 with R = 8. Other settings were not run.
* 384 positions a point give about 2.5% of statistical spread at a share of
  50%.
* Every reveal answer arrives. Timeouts and lost answers were not modelled.
* Blocks of 12 positions. Since the first failure ends a block, longer blocks
  pass a smaller share at the same QBER.
